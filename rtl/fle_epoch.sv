// -----------------------------------------------------------------------------
// fle_epoch.sv : epoch counter from the microsecond tick
// -----------------------------------------------------------------------------
module fle_epoch (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  tick_gray,
  input  logic [15:0] cfg_epoch_us,
  output logic [7:0]  epoch,
  output logic        epoch_advance
);

  logic [2:0]  gray_last;
  logic        gray_changed;
  logic        gray_changed_last;
  logic        tick;
  logic [16:0] micro_next;
  logic [15:0] micro_count;
  logic        epoch_end;

  // Tick detection
  // The last code is loaded in reset too, so a core reset alone sees no tick.
  always_ff @(posedge clk) begin
    gray_last <= tick_gray;
  end

  assign gray_changed = (tick_gray != gray_last);

  always_ff @(posedge clk) begin
    if (rst)
      gray_changed_last <= 1'b0;
    else
      gray_changed_last <= gray_changed;
  end

  // Ticks are 850 cycles apart. Two changes in consecutive cycles can only be a
  // reference reset jumping the code through the synchroniser, so the second is
  // ignored to count that jump at most once.
  assign tick = gray_changed & ~gray_changed_last;

  // Microseconds in the epoch
  assign micro_next = {1'b0, micro_count} + 17'd1;
  assign epoch_end  = (micro_next >= {1'b0, cfg_epoch_us});

  always_ff @(posedge clk) begin
    if (rst)
      micro_count <= '0;
    else if (tick && epoch_end)
      micro_count <= '0;
    else if (tick)
      micro_count <= micro_next[15:0];
  end

  // Epoch and advance pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch         <= '0;
      epoch_advance <= 1'b0;
    end else begin
      epoch_advance <= tick & epoch_end;
      if (tick && epoch_end)
        epoch <= epoch + 8'd1;
    end
  end

endmodule
