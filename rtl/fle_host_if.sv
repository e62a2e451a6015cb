// -----------------------------------------------------------------------------
// fle_host_if.sv : host packet parser and report sender
// -----------------------------------------------------------------------------
module fle_host_if
  import fle_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Host to engine
  input  logic              host_in_valid,
  input  logic              host_in_last,
  input  logic [63:0]       host_in_data,
  output logic              host_in_ready_q,

  // Engine to host
  output logic              host_out_valid_q,
  output logic              host_out_last_q,
  output logic [63:0]       host_out_data_q,
  input  logic              host_out_ready,

  // Register access
  output logic              csr_write,
  output logic              csr_read,
  output logic [7:0]        csr_address,
  output logic [31:0]       csr_write_data,
  input  logic [31:0]       csr_read_data,

  // Software inserts
  output logic              sw_insert_valid,
  output logic [REC_W-1:0]  sw_insert_record,
  output logic              sw_insert_pinned,
  input  logic              sw_insert_ready,

  // Expiry reports
  input  logic              expired_valid,
  input  logic [LOCK_W-1:0] expired_bucket,
  input  logic [3:0]        expired_mask,
  input  logic [7:0]        epoch,

  // Failed inserts
  input  logic              fail_valid,
  input  logic [REC_W-1:0]  fail_record,
  input  logic              fail_pinned,
  output logic              fail_ready,

  // Events
  output logic              report_dropped,
  output logic              host_error
);

  localparam int REPORT_DEPTH = 4;
  localparam int REPORT_BITS  = LOCK_W + 4 + 8;
  localparam int FAIL_DEPTH   = 2;
  localparam int FAIL_BITS    = REC_W + 1;
  localparam int RESYNC_BEATS = 4;

  // ---------------------------------------------------------------------------
  // Host input port
  // ---------------------------------------------------------------------------
  logic        port_valid;
  logic        port_last;
  logic [63:0] port_data;
  logic        port_ready_seen;
  logic        port_beat;

  always_ff @(posedge clk) begin
    port_valid <= host_in_valid;
    port_last  <= host_in_last;
    port_data  <= host_in_data;
  end

  // Ready as presented at the capture edge qualifies the captured beat
  always_ff @(posedge clk) begin
    if (rst)
      port_ready_seen <= 1'b0;
    else
      port_ready_seen <= host_in_ready_q;
  end

  assign port_beat = port_valid & port_ready_seen;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  logic [64:0] skid_entry [2];
  logic        skid_write_pointer;
  logic        skid_read_pointer;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_push;
  logic        skid_pop;
  logic        skid_waiting;
  logic        head_valid;
  logic        head_last;
  logic [63:0] head_data;
  logic        consume;

  // The port beat goes straight to the parser when the buffer is empty
  assign skid_waiting = (skid_count != 2'd0);
  assign head_valid   = skid_waiting | port_beat;
  assign {head_last, head_data} = skid_waiting ? skid_entry[skid_read_pointer] : {port_last, port_data};
  assign skid_pop     = consume & skid_waiting;
  assign skid_push    = port_beat & (skid_waiting | ~consume);

  always_ff @(posedge clk) begin
    if (skid_push)
      skid_entry[skid_write_pointer] <= {port_last, port_data};
  end

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push && !skid_pop)
      skid_count_next = skid_count + 2'd1;
    else if (skid_pop && !skid_push)
      skid_count_next = skid_count - 2'd1;
  end

  // One beat may already be in flight to the port flops while ready is high,
  // and one more arrives at the next edge, so ready stays high only while the
  // buffer can take both.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer  <= 1'b0;
      skid_count         <= '0;
      host_in_ready_q    <= 1'b0;
    end else begin
      if (skid_push)
        skid_write_pointer <= ~skid_write_pointer;
      if (skid_pop)
        skid_read_pointer <= ~skid_read_pointer;
      skid_count      <= skid_count_next;
      host_in_ready_q <= (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~host_in_ready_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Parser
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_INSERT1,
    PARSE_INSERT2,
    PARSE_INSERT3,
    PARSE_DISCARD
  } parse_state_t;

  parse_state_t parse_state;
  parse_state_t parse_state_next;
  logic [7:0]   head_type;
  logic         header;
  logic         type_nop;
  logic         type_write;
  logic         type_read;
  logic         type_insert;
  logic         single_beat;
  logic         read_pending;
  logic         stall;
  logic         packet_error;
  logic [3:0]   insert_slice_load;
  logic         insert_complete;
  logic [7:0]   read_address;

  assign head_type   = head_data[63:56];
  assign header      = (parse_state == PARSE_HEADER);
  assign type_nop    = (head_type == PKT_NOP);
  assign type_write  = (head_type == PKT_WRITE);
  assign type_read   = (head_type == PKT_READ);
  assign type_insert = (head_type == PKT_INSERT);
  assign single_beat = type_nop | type_write | type_read;

  // A pending insert holds every later packet, so packets execute in order.
  // A READ also waits until the previous READ_DATA has left.
  assign stall   = sw_insert_valid | (header & type_read & read_pending);
  assign consume = head_valid & ~stall;

  // Register access
  assign csr_address    = head_data[55:48];
  assign csr_write_data = head_data[31:0];
  assign csr_write      = consume & header & type_write & head_last;
  assign csr_read       = consume & header & type_read & head_last;

  always_comb begin
    parse_state_next  = parse_state;
    packet_error      = 1'b0;
    insert_slice_load = '0;
    insert_complete   = 1'b0;
    case (parse_state)
      PARSE_HEADER: begin
        if (type_insert && !head_last) begin
          insert_slice_load[0] = 1'b1;
          parse_state_next     = PARSE_INSERT1;
        end else if (!(single_beat && head_last)) begin
          packet_error     = 1'b1;
          parse_state_next = head_last ? PARSE_HEADER : PARSE_DISCARD;
        end
      end
      PARSE_INSERT1: begin
        insert_slice_load[1] = 1'b1;
        packet_error         = head_last;
        parse_state_next     = head_last ? PARSE_HEADER : PARSE_INSERT2;
      end
      PARSE_INSERT2: begin
        insert_slice_load[2] = 1'b1;
        packet_error         = head_last;
        parse_state_next     = head_last ? PARSE_HEADER : PARSE_INSERT3;
      end
      PARSE_INSERT3: begin
        insert_slice_load[3] = 1'b1;
        insert_complete      = head_last;
        packet_error         = ~head_last;
        parse_state_next     = head_last ? PARSE_HEADER : PARSE_DISCARD;
      end
      default: begin
        parse_state_next = head_last ? PARSE_HEADER : PARSE_DISCARD;
      end
    endcase
  end

  // Beats are discarded up to the first last beat after reset, so that a packet
  // cut by the reset is never parsed.
  always_ff @(posedge clk) begin
    if (rst)
      parse_state <= PARSE_DISCARD;
    else if (consume)
      parse_state <= parse_state_next;
  end

  // Left unregistered so that the error counter has counted the packet before
  // a READ that follows it executes.
  assign host_error = consume & packet_error;

  // ---------------------------------------------------------------------------
  // Software insert record
  // ---------------------------------------------------------------------------
  logic [3:0]  slice_clk;
  logic [48:0] record_slice0;
  logic [63:0] record_slice1;
  logic [63:0] record_slice2;
  logic [63:0] record_slice3;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice_gate
    fle_icg u_slice_gate (
      .clk         (clk),
      .enable      ((consume & insert_slice_load[slice]) | rst),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[slice])
    );
  end

  always_ff @(posedge slice_clk[0]) begin
    record_slice0 <= head_data[48:0];
  end

  always_ff @(posedge slice_clk[1]) begin
    record_slice1 <= head_data;
  end

  always_ff @(posedge slice_clk[2]) begin
    record_slice2 <= head_data;
  end

  always_ff @(posedge slice_clk[3]) begin
    record_slice3 <= head_data;
  end

  assign sw_insert_pinned = record_slice0[48];
  assign sw_insert_record = {record_slice0[47:0], record_slice1, record_slice2, record_slice3};

  always_ff @(posedge clk) begin
    if (rst)
      sw_insert_valid <= 1'b0;
    else if (consume && insert_complete)
      sw_insert_valid <= 1'b1;
    else if (sw_insert_ready)
      sw_insert_valid <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Expiry report queue
  // ---------------------------------------------------------------------------
  logic [REPORT_BITS-1:0] report_entry [REPORT_DEPTH];
  logic [1:0]             report_write_pointer;
  logic [1:0]             report_read_pointer;
  logic [2:0]             report_count;
  logic [2:0]             report_count_next;
  logic                   report_push;
  logic                   report_pop;
  logic                   report_waiting;
  logic [REPORT_BITS-1:0] report_head;
  logic                   report_room;

  assign report_push    = expired_valid & report_room;
  assign report_waiting = (report_count != 3'd0);
  assign report_head    = report_entry[report_read_pointer];

  always_ff @(posedge clk) begin
    if (report_push)
      report_entry[report_write_pointer] <= {expired_bucket, expired_mask, epoch};
  end

  always_comb begin
    report_count_next = report_count;
    if (report_push && !report_pop)
      report_count_next = report_count + 3'd1;
    else if (report_pop && !report_push)
      report_count_next = report_count - 3'd1;
  end

  // The scanner never waits, so a report offered while the queue is full is
  // dropped here and counted.
  always_ff @(posedge clk) begin
    if (rst) begin
      report_write_pointer <= '0;
      report_read_pointer  <= '0;
      report_count         <= '0;
      report_room        <= 1'b0;
      report_dropped       <= 1'b0;
    end else begin
      if (report_push)
        report_write_pointer <= report_write_pointer + 2'd1;
      if (report_pop)
        report_read_pointer <= report_read_pointer + 2'd1;
      report_count   <= report_count_next;
      report_room  <= (report_count_next != REPORT_DEPTH[2:0]);
      report_dropped <= expired_valid & ~report_room;
    end
  end

  // ---------------------------------------------------------------------------
  // Failed insert queue
  // ---------------------------------------------------------------------------
  // A failed insert is taken while there is room, which frees its context at
  // once, so the inserts behind it do not wait for host_out_ready. An entry
  // leaves when its fourth beat is loaded.
  logic [FAIL_BITS-1:0] fail_entry [FAIL_DEPTH];
  logic                 fail_write_pointer;
  logic                 fail_read_pointer;
  logic [1:0]           fail_count;
  logic [1:0]           fail_count_next;
  logic                 fail_push;
  logic                 fail_pop;
  logic                 fail_waiting;
  logic                 fail_head_pinned;
  logic [REC_W-1:0]     fail_head_record;

  assign fail_push    = fail_valid & fail_ready;
  assign fail_waiting = (fail_count != 2'd0);
  assign {fail_head_pinned, fail_head_record} = fail_entry[fail_read_pointer];

  for (genvar entry = 0; entry < FAIL_DEPTH; entry++) begin : g_fail_entry
    logic                 entry_clk;
    logic [FAIL_BITS-1:0] stored;

    fle_icg u_fail_gate (
      .clk         (clk),
      .enable      ((fail_push & (fail_write_pointer == 1'(entry))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {fail_pinned, fail_record};
    end

    assign fail_entry[entry] = stored;
  end

  always_comb begin
    fail_count_next = fail_count;
    if (fail_push && !fail_pop)
      fail_count_next = fail_count + 2'd1;
    else if (fail_pop && !fail_push)
      fail_count_next = fail_count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_write_pointer <= 1'b0;
      fail_read_pointer  <= 1'b0;
      fail_count         <= '0;
      fail_ready         <= 1'b0;
    end else begin
      if (fail_push)
        fail_write_pointer <= ~fail_write_pointer;
      if (fail_pop)
        fail_read_pointer <= ~fail_read_pointer;
      fail_count <= fail_count_next;
      fail_ready <= (fail_count_next != FAIL_DEPTH[1:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Output arbiter
  // ---------------------------------------------------------------------------
  logic       load;
  logic [2:0] reset_beats;
  logic       notice_pending;
  logic       fail_open;
  logic [1:0] fail_beat;
  logic [1:0] fail_beat_select;
  logic       select_fail_next;
  logic       select_notice;
  logic       select_read;
  logic       select_fail_start;
  logic       select_report;
  logic       select_fail;
  logic       select_any;

  assign load              = ~host_out_valid_q | host_out_ready;
  assign notice_pending    = (reset_beats != 3'd0);
  assign select_fail_next  = fail_open;
  assign select_notice     = ~fail_open & notice_pending;
  assign select_read       = ~fail_open & ~notice_pending & read_pending;
  assign select_fail_start = ~fail_open & ~notice_pending & ~read_pending & fail_waiting;
  assign select_report     = ~fail_open & ~notice_pending & ~read_pending & ~fail_waiting & report_waiting;
  assign select_fail       = select_fail_next | select_fail_start;
  assign select_any        = select_fail | select_notice | select_read | select_report;
  assign report_pop        = load & select_report;
  assign fail_pop          = load & select_fail & (fail_beat_select == 2'd3);
  assign fail_beat_select  = fail_open ? fail_beat : 2'd0;

  // Resync and reset notice
  // The host is not reset with the core and may hold the start of a packet
  // that the reset cut. RESYNC ends it at five beats or more, a length that no
  // packet has, so the host discards it and RESET_NOTICE starts a new packet.
  always_ff @(posedge clk) begin
    if (rst)
      reset_beats <= 3'(RESYNC_BEATS + 1);
    else if (load && select_notice)
      reset_beats <= reset_beats - 3'd1;
  end

  // Read data slot
  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else if (csr_read)
      read_pending <= 1'b1;
    else if (load && select_read)
      read_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (csr_read)
      read_address <= csr_address;
  end

  // Failed insert beats
  always_ff @(posedge clk) begin
    if (rst) begin
      fail_open <= 1'b0;
      fail_beat <= '0;
    end else begin
      if (load && select_fail) begin
        fail_beat <= fail_beat_select + 2'd1;
        fail_open <= (fail_beat_select != 2'd3);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic [63:0] fail_data;
  logic [63:0] next_data;
  logic        next_last;
  logic        output_clk;

  always_comb begin
    case (fail_beat_select)
      2'd0:    fail_data = {PKT_INSERT_FAIL, 7'd0, fail_head_pinned, fail_head_record[239:192]};
      2'd1:    fail_data = fail_head_record[191:128];
      2'd2:    fail_data = fail_head_record[127:64];
      default: fail_data = fail_head_record[63:0];
    endcase
  end

  always_comb begin
    next_data = '0;
    if (select_fail)
      next_data = fail_data;
    else if (select_notice && reset_beats == 3'd1)
      next_data = {PKT_RESET_NOTICE, 56'd0};
    else if (select_notice && reset_beats == 3'(RESYNC_BEATS + 1))
      next_data = {PKT_RESYNC, 56'd0};
    else if (select_notice)
      next_data = '0;
    else if (select_read)
      next_data = {PKT_READ_DATA, read_address, 16'd0, csr_read_data};
    else
      next_data = {PKT_EXPIRED, report_head, 32'd0};
  end

  always_comb begin
    if (select_fail)
      next_last = (fail_beat_select == 2'd3);
    else if (select_notice)
      next_last = (reset_beats <= 3'd2);
    else
      next_last = 1'b1;
  end

  fle_icg u_output_gate (
    .clk         (clk),
    .enable      ((load & select_any) | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    host_out_data_q <= next_data;
    if (rst)
      host_out_last_q <= 1'b0;
    else
      host_out_last_q <= next_last;
  end

  always_ff @(posedge clk) begin
    if (rst)
      host_out_valid_q <= 1'b0;
    else if (load)
      host_out_valid_q <= select_any;
  end

endmodule
