// -----------------------------------------------------------------------------
// fle_pkg.sv : record, command, packet and register formats
// -----------------------------------------------------------------------------
package fle_pkg;

  // Miss record fields
  localparam int REC_W        = 240;
  localparam int KEY_LSB      = 0;
  localparam int KEY_W        = 160;
  localparam int ACTION_LSB   = 160;
  localparam int ACTION_W     = 32;
  localparam int CLASS_LSB    = 192;
  localparam int CLASS_W      = 4;
  localparam int B0_LSB       = 196;
  localparam int BUCKET_W     = 11;
  localparam int SIG_LSB      = 207;
  localparam int SIG_W        = 14;
  localparam int TAG_LSB      = 221;
  localparam int TAG_W        = 19;

  // Source of an item entering the coalescing stage
  localparam logic [1:0] KIND_MISS     = 2'd0;
  localparam logic [1:0] KIND_REQUEUE  = 2'd1;
  localparam logic [1:0] KIND_SOFTWARE = 2'd2;

  // Flow index {table, bucket, slot} and lock address {table, bucket}
  localparam int FLOW_W       = 14;
  localparam int LOCK_W       = 12;

  // Shadow slot {valid, pinned, signature}
  localparam int SLOT_W       = 16;
  localparam int SLOT_VALID   = 15;
  localparam int SLOT_PINNED  = 14;
  localparam int STAMP_W      = 8;

  // North commands
  localparam int CMD_W        = 224;
  localparam logic [2:0] CMD_INSERT = 3'd1;
  localparam logic [2:0] CMD_MOVE   = 3'd2;
  localparam logic [2:0] CMD_DELETE = 3'd3;

  // Host packet types
  localparam logic [7:0] PKT_NOP          = 8'h00;
  localparam logic [7:0] PKT_WRITE        = 8'h01;
  localparam logic [7:0] PKT_READ         = 8'h02;
  localparam logic [7:0] PKT_INSERT       = 8'h03;
  localparam logic [7:0] PKT_RESET_NOTICE = 8'h80;
  localparam logic [7:0] PKT_READ_DATA    = 8'h81;
  localparam logic [7:0] PKT_EXPIRED      = 8'h82;
  localparam logic [7:0] PKT_INSERT_FAIL  = 8'h83;
  localparam logic [7:0] PKT_RESYNC       = 8'h84;

  // Register addresses
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_LEARN_CTRL   = 8'h01;
  localparam logic [7:0] REG_KICK_LIMIT   = 8'h02;
  localparam logic [7:0] REG_IDLE_TIMEOUT = 8'h03;
  localparam logic [7:0] REG_EPOCH_US     = 8'h04;
  localparam logic [7:0] REG_LINGER       = 8'h05;
  localparam logic [7:0] REG_LOCK_TIMING  = 8'h06;
  localparam logic [7:0] REG_SCAN_CTRL    = 8'h07;
  localparam logic [7:0] REG_EPOCH        = 8'h08;
  localparam logic [7:0] REG_SWEEP_CYCLES = 8'h09;
  localparam logic [7:0] REG_COUNT_BASE   = 8'h10;

  // Statistics counters, offsets from REG_COUNT_BASE
  localparam int CNT_MISS_ACCEPTED   = 0;
  localparam int CNT_MISS_MERGED     = 1;
  localparam int CNT_MISS_ALLOCATED  = 2;
  localparam int CNT_DROP_FULL       = 3;
  localparam int CNT_DROP_CLASS      = 4;
  localparam int CNT_DROP_REQUEUE    = 5;
  localparam int CNT_CHECK_MISMATCH  = 6;
  localparam int CNT_INSERT_DONE     = 7;
  localparam int CNT_INSERT_FAILED   = 8;
  localparam int CNT_MOVES           = 9;
  localparam int CNT_HIT_DROPS       = 10;
  localparam int CNT_SCAN_DEFERRED   = 11;
  localparam int CNT_EXPIRED         = 12;
  localparam int CNT_REPORT_DROPS    = 13;
  localparam int CNT_SWEEPS          = 14;
  localparam int CNT_HOST_ERRORS     = 15;
  localparam int COUNTERS            = 16;

  localparam logic [31:0] ENGINE_ID = 32'h464C_4501;

  // fold11(signature) gives b1 = b0 ^ fold11(signature)
  function automatic logic [BUCKET_W-1:0] fold11(input logic [SIG_W-1:0] signature);
    fold11 = signature[10:0] ^ {8'd0, signature[13:11]};
  endfunction

endpackage
