// -----------------------------------------------------------------------------
// fle_key_store.sv : coalescing key store, four register files
// -----------------------------------------------------------------------------
module fle_key_store
  import fle_pkg::*;
(
  input  logic             clk,

  // Allocation write
  input  logic             write,
  input  logic [5:0]       write_entry,
  input  logic [REC_W-1:0] write_record,
  input  logic             write_pinned,

  // Reads, inserter first
  input  logic             record_read,
  input  logic [5:0]       record_entry,
  input  logic             check_read,
  input  logic [5:0]       check_entry,
  output logic             check_granted,

  // Read data, valid the cycle after the read
  output logic [REC_W-1:0] read_record,
  output logic             read_pinned
);

  localparam int SLICES  = 4;
  localparam int SLICE_W = 64;

  logic                             read;
  logic [5:0]                       read_entry;
  logic [SLICES*SLICE_W-1:0]        write_word;
  logic [SLICES*SLICE_W-1:0]        read_word;

  // ---------------------------------------------------------------------------
  // Read port arbiter
  // ---------------------------------------------------------------------------
  assign check_granted = check_read & ~record_read;
  assign read          = record_read | check_read;
  assign read_entry    = record_read ? record_entry : check_entry;

  // ---------------------------------------------------------------------------
  // Register files
  // ---------------------------------------------------------------------------
  // Word layout {pinned, 15'b0, record}
  assign write_word = {write_pinned, {(SLICES*SLICE_W-REC_W-1){1'b0}}, write_record};

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    fle_rf_key u_rf (
      .clk           (clk),
      .read          (read),
      .read_address  (read_entry),
      .read_data     (read_word[slice*SLICE_W +: SLICE_W]),
      .write         (write),
      .write_address (write_entry),
      .write_data    (write_word[slice*SLICE_W +: SLICE_W])
    );
  end

  // The padding bits read back as zero and are not used
  assign read_record = read_word[REC_W-1:0];
  assign read_pinned = read_word[SLICES*SLICE_W-1];

endmodule
