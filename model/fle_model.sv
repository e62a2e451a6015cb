// -----------------------------------------------------------------------------
// fle_model.sv : reference model of flow table and registers
// -----------------------------------------------------------------------------
package fle_model;
  import fle_pkg::*;

  localparam int SLOTS   = 16384;
  localparam int BUCKETS = 4096;

  // ---------------------------------------------------------------------------
  // Hashes and field helpers
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [10:0] other_bucket(input logic [10:0] bucket, input logic [13:0] signature);
    return bucket ^ fold11(signature);
  endfunction

  // Bank {table, bucket[10]} and row bucket[9:2] of a flow index
  function automatic int bank_of(input int location);
    return (location >> 12) & 3;
  endfunction

  function automatic int bucket_of(input int location);
    return location >> 2;
  endfunction

  // ---------------------------------------------------------------------------
  // Flow, as the lookup pipeline offers it
  // ---------------------------------------------------------------------------
  class fle_flow;
    int             id;
    logic [159:0]   key;
    logic [31:0]    action;
    logic [3:0]     traffic_class;
    logic [10:0]    b0;
    logic [13:0]    signature;
    logic [18:0]    tag;
    bit             pinned;
    bit             by_software;
    bit             by_miss;
    logic [31:0]    former_action;
    bit             action_changed;

    // Life in the table, in bench cycles
    int             inserts;
    int             expiries;
    int             failures;
    int             replaces;
    logic [31:0]    failed_action;
    bit             failed_pinned;
    longint         first_offer;
    longint         insert_cycle;
    longint         hit_cycle;
    longint         delete_cycle;

    function new(int flow_id);
      logic [63:0] h0;
      logic [63:0] h1;
      h0 = mix64(64'(flow_id));
      h1 = mix64(h0);
      id            = flow_id;
      key           = {h0, h1[63:32], 32'(flow_id)};
      action        = h1[31:0];
      traffic_class = 4'd0;
      b0            = h0[10:0];
      signature     = h0[24:11];
      tag           = h1[50:32];
      pinned        = 1'b0;
      by_software   = 1'b0;
      by_miss       = 1'b0;
      former_action = '0;
      action_changed = 1'b0;
      inserts       = 0;
      expiries      = 0;
      failures      = 0;
      replaces      = 0;
      failed_action = '0;
      failed_pinned = 1'b0;
      first_offer   = -1;
      insert_cycle  = -1;
      hit_cycle     = -1;
      delete_cycle  = -1;
    endfunction

    // New action of a software insert, the one before still legal in an earlier INSERT
    function void change_action(logic [31:0] value);
      former_action  = action;
      action_changed = 1'b1;
      action         = value;
    endfunction

    // The last software INSERT taken decides the flow's action and pinned bit. The engine takes one
    // at a time, so an older INSERT never writes after a newer one.
    function bit holds_software_state(logic [31:0] slot_action, bit slot_pinned);
      return by_software && slot_action == action && slot_pinned == pinned;
    endfunction

    function logic [10:0] b1();
      return other_bucket(b0, signature);
    endfunction

    function logic [REC_W-1:0] record();
      logic [REC_W-1:0] value;
      value = '0;
      value[KEY_LSB    +: KEY_W]    = key;
      value[ACTION_LSB +: ACTION_W] = action;
      value[CLASS_LSB  +: CLASS_W]  = traffic_class;
      value[B0_LSB     +: BUCKET_W] = b0;
      value[SIG_LSB    +: SIG_W]    = signature;
      value[TAG_LSB    +: TAG_W]    = tag;
      return value;
    endfunction

    // Candidate location bucket {table, bucket} for a table
    function int home(int table_index);
      return table_index == 0 ? int'(b0) : (2048 + int'(b1()));
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Flow table as the north commands build it
  // ---------------------------------------------------------------------------
  class fle_table;
    int             slot_flow [SLOTS];
    logic [31:0]    slot_action [SLOTS];
    bit             slot_pinned [SLOTS];
    int             location_of [int];
    int             occupied;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (slot_flow[i])
        slot_flow[i] = -1;
      location_of.delete();
      occupied = 0;
    endfunction

    function int find(int flow_id);
      if (location_of.exists(flow_id))
        return location_of[flow_id];
      return -1;
    endfunction

    function int bucket_fill(int bucket);
      int count;
      count = 0;
      for (int s = 0; s < 4; s++)
        if (slot_flow[bucket * 4 + s] >= 0)
          count++;
      return count;
    endfunction

    // INSERT with legality checks; returns an empty string when legal. An INSERT onto the location
    // that already holds the same flow replaces its action and pinned bit.
    function string insert(fle_flow flow, int location, bit check);
      int bucket;
      bucket = bucket_of(location);
      if (check) begin
        if (slot_flow[location] >= 0 && slot_flow[location] != flow.id)
          return $sformatf("INSERT of flow %0d into occupied location %0d (flow %0d)", flow.id, location,
                           slot_flow[location]);
        if (location_of.exists(flow.id) && location_of[flow.id] != location)
          return $sformatf("INSERT of flow %0d, already at location %0d", flow.id, location_of[flow.id]);
        if (bucket != flow.home(0) && bucket != flow.home(1))
          return $sformatf("INSERT of flow %0d into bucket %0d, not b0 %0d or b1 %0d", flow.id, bucket,
                           flow.home(0), flow.home(1));
      end
      if (location_of.exists(flow.id)) begin
        slot_flow[location_of[flow.id]] = -1;
        location_of.delete(flow.id);
        occupied--;
      end
      if (slot_flow[location] >= 0) begin
        location_of.delete(slot_flow[location]);
        occupied--;
      end
      occupied++;
      slot_flow[location] = flow.id;
      location_of[flow.id] = location;
      return "";
    endfunction

    // Action and pinned bit that an INSERT wrote
    function void set_data(int location, logic [31:0] action, bit pinned);
      slot_action[location] = action;
      slot_pinned[location] = pinned;
    endfunction

    // MOVE with legality checks; the flow's bucket pair is given by the caller
    function string move(int from_location, int to_location, fle_flow flow, bit check);
      int bucket;
      bucket = bucket_of(to_location);
      if (check) begin
        if (slot_flow[from_location] < 0)
          return $sformatf("MOVE from empty location %0d", from_location);
        if (slot_flow[to_location] >= 0)
          return $sformatf("MOVE of flow %0d into occupied location %0d (flow %0d)", slot_flow[from_location],
                           to_location, slot_flow[to_location]);
        if (bucket != flow.home(0) && bucket != flow.home(1))
          return $sformatf("MOVE of flow %0d into bucket %0d, not b0 %0d or b1 %0d", flow.id, bucket,
                           flow.home(0), flow.home(1));
        if (bucket_of(from_location) == bucket)
          return $sformatf("MOVE of flow %0d within bucket %0d", flow.id, bucket);
      end
      if (slot_flow[from_location] < 0)
        return "";
      if (slot_flow[to_location] >= 0) begin
        location_of.delete(slot_flow[to_location]);
        occupied--;
      end
      slot_flow[to_location]   = slot_flow[from_location];
      slot_action[to_location] = slot_action[from_location];
      slot_pinned[to_location] = slot_pinned[from_location];
      slot_flow[from_location] = -1;
      location_of[flow.id] = to_location;
      return "";
    endfunction

    // DELETE empties every slot of the mask
    function void delete_slots(int bucket, logic [3:0] mask);
      for (int s = 0; s < 4; s++) begin
        if (mask[s] && slot_flow[bucket * 4 + s] >= 0) begin
          location_of.delete(slot_flow[bucket * 4 + s]);
          slot_flow[bucket * 4 + s] = -1;
          occupied--;
        end
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Register file with its clamps
  // ---------------------------------------------------------------------------
  class fle_registers;
    logic [31:0]    learn_ctrl;
    logic [3:0]     kick_limit;
    logic [6:0]     idle_timeout;
    logic [15:0]    epoch_us;
    logic [7:0]     linger;
    logic [4:0]     hold_lead;
    logic [2:0]     apply_cycles;
    logic           sweep_enable;

    function new();
      reset();
    endfunction

    function void reset();
      learn_ctrl   = 32'h0000_0001;
      kick_limit   = 4'd8;
      idle_timeout = 7'd64;
      epoch_us     = 16'd1000;
      linger       = 8'd16;
      hold_lead    = 5'd8;
      apply_cycles = 3'd4;
      sweep_enable = 1'b1;
    endfunction

    function void write(logic [7:0] address, logic [31:0] data);
      case (address)
        REG_LEARN_CTRL:   learn_ctrl   = data & 32'hFFFF_0001;
        REG_KICK_LIMIT:   kick_limit   = data[3:0] > 4'd10 ? 4'd10 : data[3:0];
        REG_IDLE_TIMEOUT: idle_timeout = data[6:0] == 7'd0 ? 7'd1 : data[6:0];
        REG_EPOCH_US:     epoch_us     = data[15:0] == 16'd0 ? 16'd1 : data[15:0];
        REG_LINGER:       linger       = data[7:0];
        REG_LOCK_TIMING: begin
          hold_lead    = data[4:0] > 5'd16 ? 5'd16 : data[4:0];
          apply_cycles = data[10:8] > 3'd4 ? 3'd4 : data[10:8];
        end
        REG_SCAN_CTRL:    sweep_enable = data[0];
        default: ;
      endcase
    endfunction

    // Expected read value; known is 0 for registers that the bench tracks itself
    function logic [31:0] expected(logic [7:0] address, output bit known);
      known = 1'b1;
      case (address)
        REG_ID:           return ENGINE_ID;
        REG_LEARN_CTRL:   return learn_ctrl;
        REG_KICK_LIMIT:   return {28'd0, kick_limit};
        REG_IDLE_TIMEOUT: return {25'd0, idle_timeout};
        REG_EPOCH_US:     return {16'd0, epoch_us};
        REG_LINGER:       return {24'd0, linger};
        REG_LOCK_TIMING:  return {21'd0, apply_cycles, 3'd0, hold_lead};
        REG_SCAN_CTRL:    return {31'd0, sweep_enable};
        default: begin
          if (address == REG_EPOCH || address == REG_SWEEP_CYCLES
              || (address >= REG_COUNT_BASE && address < REG_COUNT_BASE + COUNTERS)) begin
            known = 1'b0;
            return '0;
          end
          return '0;
        end
      endcase
    endfunction

    // Miss outcome at M1: 1 when the class filter drops it
    function bit class_drop(logic [3:0] traffic_class);
      return !learn_ctrl[0] || learn_ctrl[16 + traffic_class];
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Ageing
  // ---------------------------------------------------------------------------
  // Age of a stamp at an epoch, modulo 256
  function automatic int age(int epoch_now, int stamp);
    return (epoch_now - stamp) & 255;
  endfunction

  function automatic bit expired(int epoch_now, int stamp, int idle_timeout);
    return age(epoch_now, stamp) >= idle_timeout;
  endfunction

endpackage
