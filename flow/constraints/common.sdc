# -----------------------------------------------------------------------------
# common.sdc : clocks, port budgets and exceptions for every mode
# -----------------------------------------------------------------------------
# The including file sets fle_mode (func, shift or flow) and core_period in ps,
# and fle_views 1 for the timing views.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set ref_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ref_clk  -period $ref_period  [get_ports ref_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have typical views only, so they take twice the derate
set macro_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# Their 50 ps hold requirement comes from the typical view at every corner,
# so hold at their inputs keeps a tenth of it, 5 ps, above the uncertainty.
# The pins give the clocks' setup uncertainty as well, so that neither check
# at them rests on how a timing tool fills in a value that a pin leaves out.
set macro_instances  [get_cells -hierarchical -filter "ref_name =~ fake*"]
set macro_clock_pins [get_pins -of_objects $macro_instances -filter "direction == input && is_clock"]
set_clock_uncertainty -setup 35 $macro_clock_pins
set_clock_uncertainty -hold  13 $macro_clock_pins

# -----------------------------------------------------------------------------
# Scan control
# -----------------------------------------------------------------------------
if {$fle_mode eq "func"} {
  # Functional mode holds scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode holds the reset bypass off
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$fle_mode eq "shift"} {
  # Shift mode holds scan shift on
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode gives the reset pins direct control of the registers
  set_case_analysis 1 [get_ports scan_mode]
}

# -----------------------------------------------------------------------------
# Outside drivers and loads
# -----------------------------------------------------------------------------
# The timing views leave the driver out, because the model would add the
# clock port's driver to every arc of the block
if {![info exists fle_views] || !$fle_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival core_clk]
set outside_ref [at_mean_arrival ref_clk]

# Every port carries its budget in every mode, so that no path is left
# unconstrained. Functional budgets stay in ps in shift too, and scan budgets
# follow the period of the mode.

# -----------------------------------------------------------------------------
# Lookup pipeline, west
# -----------------------------------------------------------------------------
set miss_inputs [get_ports {miss_valid miss_data[*]}]
set_input_delay  {*}$outside -max 530 $miss_inputs
set_input_delay  {*}$outside -min 0   $miss_inputs
set_output_delay {*}$outside -max 590 [get_ports miss_ready]
set_output_delay {*}$outside -min 0   [get_ports miss_ready]

set hit_inputs [get_ports {hit_valid hit_flow[*]}]
set_input_delay  {*}$outside -max 470 $hit_inputs
set_input_delay  {*}$outside -min 0   $hit_inputs

set hold_query_inputs [get_ports {hold_q_valid hold_q_bucket0[*] hold_q_bucket1[*]}]
set_input_delay  {*}$outside -max 470 $hold_query_inputs
set_input_delay  {*}$outside -min 0   $hold_query_inputs

set hold_answer_outputs [get_ports {hold_a_valid hold_a_hold}]
set_output_delay {*}$outside -max 590 $hold_answer_outputs
set_output_delay {*}$outside -min 0   $hold_answer_outputs

# -----------------------------------------------------------------------------
# Flow table commands, north
# -----------------------------------------------------------------------------
set command_outputs [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$outside -max 590 $command_outputs
set_output_delay {*}$outside -min 0   $command_outputs
set_input_delay  {*}$outside -max 590 [get_ports cmd_ready]
set_input_delay  {*}$outside -min 0   [get_ports cmd_ready]

# -----------------------------------------------------------------------------
# Host queues, south
# -----------------------------------------------------------------------------
set host_inputs [get_ports {host_in_valid host_in_last host_in_data[*] host_out_ready}]
set_input_delay  {*}$outside -max 650 $host_inputs
set_input_delay  {*}$outside -min 0   $host_inputs

set host_outputs [get_ports {host_in_ready host_out_valid host_out_last host_out_data[*]}]
set_output_delay {*}$outside -max 650 $host_outputs
set_output_delay {*}$outside -min 0   $host_outputs

# -----------------------------------------------------------------------------
# Scan, east
# -----------------------------------------------------------------------------
# The last chain holds the ref_clk registers, so its ports are timed on ref_clk
set chain_count [llength [get_ports {scan_in[*]}]]
set ref_chain   [expr {$chain_count - 1}]

set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < $ref_chain} {incr chain} {
  lappend core_scan_inputs  {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
if {$fle_mode eq "flow"} {
  lappend core_scan_inputs {*}[get_ports {scan_en scan_mode}]
}

set core_scan_budget [expr {0.30 * $core_period}]
set_input_delay  {*}$outside -max $core_scan_budget $core_scan_inputs
set_input_delay  {*}$outside -min 0                 $core_scan_inputs
set_output_delay {*}$outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$outside -min 0                 $core_scan_outputs

set ref_scan_budget [expr {0.30 * $ref_period}]
set_input_delay  {*}$outside_ref -max $ref_scan_budget [get_ports "scan_in\[$ref_chain\]"]
set_input_delay  {*}$outside_ref -min 0                [get_ports "scan_in\[$ref_chain\]"]
set_output_delay {*}$outside_ref -max $ref_scan_budget [get_ports "scan_out\[$ref_chain\]"]
set_output_delay {*}$outside_ref -min 0                [get_ports "scan_out\[$ref_chain\]"]

if {$fle_mode eq "flow"} {
  # Scan control is static in every sign-off mode. Its paths into the ref_clk
  # registers are bounded by one core period instead of being timed against
  # an unrelated ref_clk edge.
  set_max_delay -ignore_clock_latency -from [get_ports {scan_en scan_mode}] -to [get_clocks ref_clk] $core_period
  # scan_mode reaches the handshake outputs through the reset bypass. Both
  # sign-off modes hold it constant, so the layout bounds those paths by the
  # shift period, as it does the reset pins', not by the output budgets.
  set_max_delay -ignore_clock_latency -from [get_ports scan_mode] -to [all_outputs] 10000
}

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
set reset_ports [get_ports {core_rst_n ref_rst_n}]

# Each reset pin takes its own clock with no delay, so that no input is left
# without one. The bound below replaces the timing that this would give. No
# reference pin: an asynchronous reset does not follow the clock tree, and
# the bound ignores clock latency, so the tree's delay must not be added here.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ref_clk  0 [get_ports ref_rst_n]

# The reset pins are asynchronous. They reach the first stage of the reset
# synchronisers and, in scan, every register and the handshake outputs'
# gates through the bypass. One core period bounds them. The layout leaves
# scan_mode free, so there the bypass paths take the shift period, the only
# mode in which they exist.
set reset_bound $core_period
if {$fle_mode eq "flow"} {
  set reset_bound 10000
}
set_max_delay -ignore_clock_latency -from $reset_ports $reset_bound
# An asynchronous reset has no hold requirement
set_false_path -hold -from $reset_ports

# -----------------------------------------------------------------------------
# Epoch tick crossing, ref_clk to core_clk
# -----------------------------------------------------------------------------
set tick_sync_first [get_cells -hierarchical {u_tick_sync*stage1*}]

# The tick count crosses in Gray code into two-flop synchronisers, so only
# the skew between its bits matters. One core period bounds it.
set_max_delay -ignore_clock_latency -from [get_clocks ref_clk] -to $tick_sync_first $core_period
# The synchronisers' first stage has no hold requirement on the crossing
set_false_path -hold -from [get_clocks ref_clk] -to $tick_sync_first
