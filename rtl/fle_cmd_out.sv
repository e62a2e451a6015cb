// -----------------------------------------------------------------------------
// fle_cmd_out.sv : command queue, arbiter and north port
// -----------------------------------------------------------------------------
module fle_cmd_out
  import fle_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Inserter chains
  input  logic              chain_valid,
  input  logic [CMD_W-1:0]  chain_data,
  input  logic [5:0]        chain_owner,
  input  logic              chain_last,
  output logic              chain_ready,

  // Scanner deletes
  input  logic              delete_valid,
  input  logic [LOCK_W-1:0] delete_bucket,
  input  logic [3:0]        delete_mask,
  input  logic [1:0]        delete_lock_id,
  output logic              delete_ready,

  // Accepted commands, to the lock table
  output logic              accepted,
  output logic [6:0]        accepted_owner,
  output logic              accepted_last,

  // Start-up
  output logic              flush_done,
  output logic              flush_accepted,

  // North port
  output logic              cmd_valid_q,
  output logic [CMD_W-1:0]  cmd_data_q,
  input  logic              cmd_ready
);

  localparam int CHAIN_DEPTH = 16;
  localparam int CHAIN_BITS  = CMD_W + 7;
  localparam int DELETE_BITS = LOCK_W + 6;

  // Command field boundaries
  localparam int HEAD_LSB = CMD_W - 3 - LOCK_W - 4;

  // ---------------------------------------------------------------------------
  // Chain queue
  // ---------------------------------------------------------------------------
  logic [CHAIN_BITS-1:0] chain_entry [CHAIN_DEPTH];
  logic [3:0]            chain_write_pointer;
  logic [3:0]            chain_read_pointer;
  logic [4:0]            chain_count;
  logic [4:0]            chain_count_next;
  logic                  chain_full_next;
  logic                  chain_push;
  logic                  chain_pop;
  logic [CHAIN_BITS-1:0] chain_head;
  logic                  chain_waiting;

  assign chain_push = chain_valid & chain_ready;
  assign chain_head = chain_entry[chain_read_pointer];

  for (genvar index = 0; index < CHAIN_DEPTH; index++) begin : g_chain_entry
    logic                  entry_clk;
    logic [CHAIN_BITS-1:0] entry_data;

    fle_icg u_entry_gate (
      .clk         (clk),
      .enable      ((chain_push & (chain_write_pointer == index)) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {chain_last, chain_owner, chain_data};
    end

    assign chain_entry[index] = entry_data;
  end

  always_comb begin
    chain_count_next = chain_count;
    if (chain_push && !chain_pop)
      chain_count_next = chain_count + 5'd1;
    else if (chain_pop && !chain_push)
      chain_count_next = chain_count - 5'd1;
  end

  // Flags from the next count, with the pop, and so cmd_ready, entering last
  assign chain_full_next = (chain_count == CHAIN_DEPTH[4:0]) | ((chain_count == CHAIN_DEPTH[4:0] - 5'd1) & chain_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_write_pointer <= '0;
      chain_read_pointer  <= '0;
      chain_count         <= '0;
      chain_ready         <= 1'b0;
      chain_waiting       <= 1'b0;
    end else begin
      if (chain_push)
        chain_write_pointer <= chain_write_pointer + 4'd1;
      if (chain_pop)
        chain_read_pointer <= chain_read_pointer + 4'd1;
      chain_count   <= chain_count_next;
      chain_ready   <= chain_pop | ~chain_full_next;
      chain_waiting <= chain_push | (chain_count[4:1] != 4'd0) | (chain_waiting & ~chain_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Delete queue
  // ---------------------------------------------------------------------------
  // Two entries let the registered ready take a delete every cycle.
  logic [DELETE_BITS-1:0] delete_entry [2];
  logic                   delete_write_pointer;
  logic                   delete_read_pointer;
  logic [1:0]             delete_count;
  logic [1:0]             delete_count_next;
  logic                   delete_full_next;
  logic                   delete_push;
  logic                   delete_pop;
  logic [DELETE_BITS-1:0] delete_head;
  logic                   delete_waiting;

  assign delete_push = delete_valid & delete_ready;
  assign delete_head = delete_entry[delete_read_pointer];

  always_ff @(posedge clk) begin
    if (delete_push)
      delete_entry[delete_write_pointer] <= {delete_lock_id, delete_mask, delete_bucket};
  end

  always_comb begin
    delete_count_next = delete_count;
    if (delete_push && !delete_pop)
      delete_count_next = delete_count + 2'd1;
    else if (delete_pop && !delete_push)
      delete_count_next = delete_count - 2'd1;
  end

  assign delete_full_next = (delete_count == 2'd2) | ((delete_count == 2'd1) & delete_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      delete_write_pointer <= 1'b0;
      delete_read_pointer  <= 1'b0;
      delete_count         <= '0;
      delete_ready         <= 1'b0;
      delete_waiting       <= 1'b0;
    end else begin
      if (delete_push)
        delete_write_pointer <= ~delete_write_pointer;
      if (delete_pop)
        delete_read_pointer <= ~delete_read_pointer;
      delete_count   <= delete_count_next;
      delete_ready   <= delete_pop | ~delete_full_next;
      delete_waiting <= delete_push | delete_count[1] | (delete_waiting & ~delete_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------
  // The choice depends on state only, so cmd_ready reaches no wide logic: it
  // only enables the loads below.
  logic              load;
  logic              select_flush;
  logic              select_chain;
  logic              select_delete;
  logic              select_any;
  logic              chain_open;
  logic              delete_turn;
  logic [LOCK_W-1:0] flush_bucket;

  assign load          = ~cmd_valid_q | cmd_ready;
  assign select_flush  = ~flush_done;
  assign select_chain  = flush_done & chain_waiting & (chain_open | ~delete_waiting | ~delete_turn);
  assign select_delete = flush_done & ~chain_open & delete_waiting & (~chain_waiting | delete_turn);
  assign select_any    = select_flush | select_chain | select_delete;
  assign chain_pop     = load & select_chain;
  assign delete_pop    = load & select_delete;

  // Chain and delete turns
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_open  <= 1'b0;
      delete_turn <= 1'b0;
    end else begin
      if (chain_pop) begin
        chain_open  <= ~chain_head[CHAIN_BITS-1];
        delete_turn <= chain_head[CHAIN_BITS-1];
      end
      if (delete_pop)
        delete_turn <= 1'b0;
    end
  end

  // Flush of every bucket after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_bucket <= '0;
      flush_done   <= 1'b0;
    end else if (load && select_flush) begin
      flush_bucket <= flush_bucket + 1'b1;
      if (&flush_bucket)
        flush_done <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic [CMD_W-1:0] next_data;
  logic [6:0]       next_owner;
  logic             next_last;
  logic             output_clk;
  logic [6:0]       output_owner;
  logic             output_last;
  logic             output_tracked;

  // Deletes only fill the head fields, the rest of their word is zero
  always_comb begin
    next_data = '0;
    if (select_chain)
      next_data = chain_head[CMD_W-1:0];
    else if (select_delete)
      next_data[CMD_W-1:HEAD_LSB] = {CMD_DELETE, delete_head[LOCK_W-1:0], delete_head[LOCK_W+3:LOCK_W]};
    else
      next_data[CMD_W-1:HEAD_LSB] = {CMD_DELETE, flush_bucket, 4'b1111};
  end

  assign next_owner = select_chain ? {1'b0, chain_head[CMD_W+5:CMD_W]} : {1'b1, 4'b0000, delete_head[DELETE_BITS-1:LOCK_W+4]};
  assign next_last  = select_chain ? chain_head[CHAIN_BITS-1] : 1'b1;

  fle_icg u_output_gate (
    .clk         (clk),
    .enable      ((load & select_any) | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cmd_data_q     <= next_data;
    output_owner   <= next_owner;
    output_last    <= next_last;
    output_tracked <= ~select_flush;
  end

  always_ff @(posedge clk) begin
    if (rst)
      cmd_valid_q <= 1'b0;
    else if (load)
      cmd_valid_q <= select_any;
  end

  // ---------------------------------------------------------------------------
  // Accepted commands
  // ---------------------------------------------------------------------------
  // Registered one cycle after the transfer to keep cmd_ready off the lock
  // table. The lock is then held one cycle longer, which is safe.
  always_ff @(posedge clk) begin
    if (rst)
      accepted <= 1'b0;
    else
      accepted <= cmd_valid_q & cmd_ready & output_tracked;
  end

  always_ff @(posedge clk) begin
    accepted_owner <= output_owner;
    accepted_last  <= output_last;
  end

  // The one untracked word left once flush_done is set is the last flush DELETE
  always_ff @(posedge clk) begin
    if (rst)
      flush_accepted <= 1'b0;
    else
      flush_accepted <= flush_done & cmd_valid_q & cmd_ready & ~output_tracked;
  end

endmodule
