// -----------------------------------------------------------------------------
// fle_csr.sv : configuration registers and event counters
// -----------------------------------------------------------------------------
module fle_csr
  import fle_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Register access
  input  logic                csr_write,
  input  logic                csr_read,
  input  logic [7:0]          csr_address,
  input  logic [31:0]         csr_write_data,
  output logic [31:0]         csr_read_data,

  // Status
  input  logic [COUNTERS-1:0] count_event,
  input  logic [4:0]          deferred_count,
  input  logic [7:0]          epoch,
  input  logic [15:0]         sweep_cycles,

  // Configuration
  output logic                cfg_learn_enable,
  output logic [15:0]         cfg_class_mask,
  output logic [3:0]          cfg_kick_limit,
  output logic [6:0]          cfg_idle_timeout,
  output logic [15:0]         cfg_epoch_us,
  output logic [7:0]          cfg_linger_cycles,
  output logic [4:0]          cfg_hold_lead,
  output logic [2:0]          cfg_apply_cycles,
  output logic                cfg_sweep_enable
);

  localparam logic [3:0] KICK_LIMIT_MAX   = 4'd10;
  localparam logic [4:0] HOLD_LEAD_MAX    = 5'd16;
  localparam logic [2:0] APPLY_CYCLES_MAX = 3'd4;

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------
  logic write_learn;
  logic write_kick;
  logic write_idle;
  logic write_epoch_us;
  logic write_linger;
  logic write_lock_timing;
  logic write_scan;

  assign write_learn       = csr_write & (csr_address == REG_LEARN_CTRL);
  assign write_kick        = csr_write & (csr_address == REG_KICK_LIMIT);
  assign write_idle        = csr_write & (csr_address == REG_IDLE_TIMEOUT);
  assign write_epoch_us    = csr_write & (csr_address == REG_EPOCH_US);
  assign write_linger      = csr_write & (csr_address == REG_LINGER);
  assign write_lock_timing = csr_write & (csr_address == REG_LOCK_TIMING);
  assign write_scan        = csr_write & (csr_address == REG_SCAN_CTRL);

  // ---------------------------------------------------------------------------
  // Clamped write values
  // ---------------------------------------------------------------------------
  logic [3:0]  kick_value;
  logic [6:0]  idle_value;
  logic [15:0] epoch_us_value;
  logic [4:0]  hold_value;
  logic [2:0]  apply_value;

  assign kick_value     = (csr_write_data[3:0] > KICK_LIMIT_MAX) ? KICK_LIMIT_MAX : csr_write_data[3:0];
  assign idle_value     = (csr_write_data[6:0] == 7'd0) ? 7'd1 : csr_write_data[6:0];
  assign epoch_us_value = (csr_write_data[15:0] == 16'd0) ? 16'd1 : csr_write_data[15:0];
  assign hold_value     = (csr_write_data[4:0] > HOLD_LEAD_MAX) ? HOLD_LEAD_MAX : csr_write_data[4:0];
  assign apply_value    = (csr_write_data[10:8] > APPLY_CYCLES_MAX) ? APPLY_CYCLES_MAX : csr_write_data[10:8];

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  logic learn_clk;
  logic idle_clk;
  logic epoch_us_clk;
  logic linger_clk;
  logic lock_timing_clk;

  fle_icg u_learn_gate (
    .clk         (clk),
    .enable      (write_learn | rst),
    .test_enable (scan_en),
    .gated_clk   (learn_clk)
  );

  always_ff @(posedge learn_clk) begin
    if (rst) begin
      cfg_learn_enable <= 1'b1;
      cfg_class_mask   <= '0;
    end else begin
      cfg_learn_enable <= csr_write_data[0];
      cfg_class_mask   <= csr_write_data[31:16];
    end
  end

  fle_icg u_idle_gate (
    .clk         (clk),
    .enable      (write_idle | rst),
    .test_enable (scan_en),
    .gated_clk   (idle_clk)
  );

  always_ff @(posedge idle_clk) begin
    if (rst)
      cfg_idle_timeout <= 7'd64;
    else
      cfg_idle_timeout <= idle_value;
  end

  fle_icg u_epoch_us_gate (
    .clk         (clk),
    .enable      (write_epoch_us | rst),
    .test_enable (scan_en),
    .gated_clk   (epoch_us_clk)
  );

  always_ff @(posedge epoch_us_clk) begin
    if (rst)
      cfg_epoch_us <= 16'd1000;
    else
      cfg_epoch_us <= epoch_us_value;
  end

  fle_icg u_linger_gate (
    .clk         (clk),
    .enable      (write_linger | rst),
    .test_enable (scan_en),
    .gated_clk   (linger_clk)
  );

  always_ff @(posedge linger_clk) begin
    if (rst)
      cfg_linger_cycles <= 8'd16;
    else
      cfg_linger_cycles <= csr_write_data[7:0];
  end

  fle_icg u_lock_timing_gate (
    .clk         (clk),
    .enable      (write_lock_timing | rst),
    .test_enable (scan_en),
    .gated_clk   (lock_timing_clk)
  );

  always_ff @(posedge lock_timing_clk) begin
    if (rst) begin
      cfg_hold_lead    <= 5'd8;
      cfg_apply_cycles <= 3'd4;
    end else begin
      cfg_hold_lead    <= hold_value;
      cfg_apply_cycles <= apply_value;
    end
  end

  // Narrow registers keep plain load enables, where a gate would cost more
  // than it saves.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_kick_limit   <= 4'd8;
      cfg_sweep_enable <= 1'b1;
    end else begin
      if (write_kick)
        cfg_kick_limit <= kick_value;
      if (write_scan)
        cfg_sweep_enable <= csr_write_data[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------
  logic [31:0] counter [COUNTERS];

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    fle_icg u_counter_gate (
      .clk         (clk),
      .enable      (count_event[index] | rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // SCAN_DEFERRED adds the scanner's count of the cycle, the others one
    always_ff @(posedge counter_clk) begin
      if (rst)
        count <= '0;
      else if (index == CNT_SCAN_DEFERRED)
        count <= count + 32'(deferred_count);
      else
        count <= count + 32'd1;
    end

    assign counter[index] = count;
  end

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    read_value = '0;
    if (csr_address[7:4] == REG_COUNT_BASE[7:4]) begin
      read_value = counter[csr_address[3:0]];
    end else begin
      case (csr_address)
        REG_ID:           read_value = ENGINE_ID;
        REG_LEARN_CTRL:   read_value = {cfg_class_mask, 15'd0, cfg_learn_enable};
        REG_KICK_LIMIT:   read_value = {28'd0, cfg_kick_limit};
        REG_IDLE_TIMEOUT: read_value = {25'd0, cfg_idle_timeout};
        REG_EPOCH_US:     read_value = {16'd0, cfg_epoch_us};
        REG_LINGER:       read_value = {24'd0, cfg_linger_cycles};
        REG_LOCK_TIMING:  read_value = {21'd0, cfg_apply_cycles, 3'd0, cfg_hold_lead};
        REG_SCAN_CTRL:    read_value = {31'd0, cfg_sweep_enable};
        REG_EPOCH:        read_value = {24'd0, epoch};
        REG_SWEEP_CYCLES: read_value = {16'd0, sweep_cycles};
        default:          read_value = '0;
      endcase
    end
  end

  // Read data holds until the next read, and the host interface builds its
  // READ_DATA beat from it without a copy.
  fle_icg u_read_gate (
    .clk         (clk),
    .enable      (csr_read | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst)
      csr_read_data <= '0;
    else
      csr_read_data <= read_value;
  end

endmodule
