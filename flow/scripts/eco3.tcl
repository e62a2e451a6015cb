# -----------------------------------------------------------------------------
# eco3.tcl : revision eco3 on the base's routed database
# -----------------------------------------------------------------------------
source $::env(FLE_ROOT)/flow/scripts/eco_procs.tcl
source $::env(FLE_ROOT)/flow/scripts/eco3_points.tcl

eco_load $::env(ECO_START_DB) $::env(ECO_START_SDC)
eco_open_log $::env(REPORTS_DIR)/eco_edits.txt
set timing_report $::env(REPORTS_DIR)/eco_timing.rpt
file delete $timing_report

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "eco3: no net $name"
  }
  return $net
}

proc find_gate {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "eco3: no instance $name"
  }
  return $inst
}

proc driver_function {net} {
  set driver [eco_driver $net]
  if {$driver eq ""} {
    return ""
  }
  regsub {x[p0-9]+f?_ASAP7_75t_\w+$} [[[$driver getInst] getMaster] getName] {} function
  return $function
}

# =============================================================================
# Nets of the base
# =============================================================================
# The table of eco3_points.tcl names the entry compare of the key check in
# C1, which synthesis built as an AND-OR tree over the 32 entries with
# ~entry_active_q at one pin of each entry's term, and the nets that the
# new terms need. It is checked against the database before the edit.
set ended       [find_net $ended_net]
set hold        [find_net $linger_hold]
set high_nets   [lmap name $failed_high { find_net $name }]
set low_nets    [lmap name $failed_low { find_net $name }]
set high_select [lmap name $select_high { find_net $name }]
set mid_select  [lmap name $select_middle { find_net $name }]
set low_select  [lmap name $select_low { find_net $name }]

proc register_output {name} {
  eco_pin_net [find_gate $name] QN
}

foreach point $entry_points {
  lassign $point entry gate_name pin inactive_name absent_name last_name extended_name pending_name
  set gate     [find_gate $gate_name]
  set inactive [find_net $inactive_name]
  foreach name [list $last_name $pending_name] {
    find_net $name
  }
  if {[eco_pin_net $gate $pin] ne $inactive} {
    utl::error FLW 972 "eco3: $gate_name/$pin is not on $inactive_name"
  }

  # Entry state straight from the flop, or through two inverters
  set state [register_output "u_coalesce.entry_active_q\[$entry\]\$_DFF_P_"]
  if {$inactive ne $state} {
    set first [[eco_driver $inactive] getInst]
    set second [[eco_driver [eco_pin_net $first A]] getInst]
    if {[driver_function $inactive] ne "INV" || [driver_function [eco_pin_net $first A]] ne "INV"
        || [eco_pin_net $second A] ne $state} {
      utl::error FLW 973 "eco3: $inactive_name is not entry_active_q\[$entry\] inverted"
    }
  }
  if {[find_net $absent_name] ne [register_output "u_coalesce.location_valid_q\[$entry\]\$_DFFE_PP_"]
      || [find_net $extended_name] ne [register_output "u_coalesce.g_entry\[$entry\].extended_q\$_DFFE_PP_"]} {
    utl::error FLW 974 "eco3: entry $entry's location or extension flop does not match"
  }

  # The compare gate must feed the ended net's tree alone
  if {[eco_load_count [eco_pin_net $gate Y]] != 1} {
    utl::error FLW 975 "eco3: $gate_name has more than one load"
  }
}

# =============================================================================
# Timing of the base
# =============================================================================
set ended_driver [[eco_driver $ended] getInst]
set ended_pin    [get_pins [$ended_driver getName]/Y]
set endpoints    [get_fanout -from $ended_pin -endpoints_only -flat]

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_report_timing "base, extracted" $timing_report $endpoints
report_checks -path_delay max -scenes slow -through $ended_pin >> $timing_report

# =============================================================================
# Edit
# =============================================================================
source $::env(FASTROUTE_TCL)
global_route -start_incremental

proc add_gate {master name near inputs output} {
  set cell [eco_add_cell $master $name $near]
  foreach {pin net} $inputs {
    eco_connect $cell $pin $net
  }
  set net [eco_new_net $output]
  eco_connect $cell Y $net
  return $net
}

proc driver_of {net} {
  [eco_driver $net] getInst
}

set compare_gates [lmap point $entry_points { find_gate [lindex $point 1] }]
set last_drivers  [lmap point $entry_points { driver_of [find_net [lindex $point 5]] }]

# Shared nets of each half of the entries. The failure decode, the entry
# select and linger_hold get buffers of their own for the new loads.
foreach half {0 1} {
  set compare_half [lrange $compare_gates [expr {16 * $half}] [expr {16 * $half + 15}]]
  lappend high_buffered [add_gate BUFx4f_ASAP7_75t_R "eco3_failed_high_buffer_$half" $compare_half \
                          [list A [lindex $high_nets $half]] "eco3_failed_high_$half"]
  lappend select_buffered [add_gate BUFx4f_ASAP7_75t_R "eco3_select_high_buffer_$half" $compare_half \
                            [list A [lindex $high_select $half]] "eco3_select_high_$half"]
}
foreach quarter {0 1 2 3} {
  set last_quarter [lrange $last_drivers [expr {8 * $quarter}] [expr {8 * $quarter + 7}]]
  lappend hold_buffered [add_gate BUFx4f_ASAP7_75t_R "eco3_linger_hold_buffer_$quarter" $last_quarter \
                          [list A $hold] "eco3_linger_hold_$quarter"]
}

# update_entry[3:0] where synthesis did not decode it whole
set nibble_nets {}
for {set value 0} {$value < 16} {incr value} {
  set name [lindex $select_nibble $value]
  if {$name ne ""} {
    lappend nibble_nets [find_net $name]
    continue
  }
  lappend nibble_nets [add_gate AND2x2_ASAP7_75t_R "eco3_select_gate_$value" \
                        [list [lindex $compare_gates $value] [lindex $compare_gates [expr {$value + 16}]]] \
                        [list A [lindex $mid_select [expr {$value >> 2}]] B [lindex $low_select [expr {$value & 3}]]] \
                        "eco3_select_$value"]
}

# A failure joins ~entry_active_q at the entry's own term, because the
# decode of insert_done_entry comes early. A linger end comes from the tag
# pending masks late in the cycle, so its terms are ORed in a tree of their
# own that joins the ended net at its last gate.
set linger_terms {}
set pending_nets {}
foreach point $entry_points {
  lassign $point entry gate_name pin inactive_name absent_name last_name extended_name pending_name
  set gate    [find_gate $gate_name]
  set half    [expr {$entry / 16}]
  set driver  [driver_of [find_net $last_name]]
  set flop    [driver_of [find_net $extended_name]]

  set ending [add_gate AO21x1_ASAP7_75t_R "eco3_inactive_gate_$entry" [list $gate] \
               [list A1 [lindex $high_buffered $half] A2 [lindex $low_nets [expr {$entry % 16}]] \
                     B [find_net $inactive_name]] "eco3_inactive_$entry"]
  eco_connect $gate $pin $ending

  set unextended [add_gate NAND2x1_ASAP7_75t_R "eco3_unextended_gate_$entry" [list $driver $flop] \
                   [list A [find_net $extended_name] B [lindex $hold_buffered [expr {$entry / 8}]]] \
                   "eco3_unextended_$entry"]
  lappend linger_terms [add_gate AND5x1_ASAP7_75t_R "eco3_last_gate_$entry" [list $driver $gate] \
                         [list A [lindex $select_buffered $half] B [lindex $nibble_nets [expr {$entry % 16}]] \
                               C [find_net $absent_name] D [find_net $last_name] E $unextended] \
                         "eco3_last_$entry"]
  lappend pending_nets [find_net $pending_name]
}

# Pairs, groups of eight and the ended net
set pair_nets {}
for {set pair 0} {$pair < 16} {incr pair} {
  set first  [expr {2 * $pair}]
  set second [expr {$first + 1}]
  set near   [list [driver_of [lindex $linger_terms $first]] [driver_of [lindex $linger_terms $second]] \
                   [driver_of [lindex $pending_nets $first]] [driver_of [lindex $pending_nets $second]]]
  lappend pair_nets [add_gate AOI22x1_ASAP7_75t_R "eco3_ending_pair_gate_$pair" $near \
                      [list A1 [lindex $linger_terms $first] A2 [lindex $pending_nets $first] \
                            B1 [lindex $linger_terms $second] B2 [lindex $pending_nets $second]] \
                      "eco3_ending_pair_$pair"]
}
set group_nets {}
for {set group 0} {$group < 4} {incr group} {
  set inputs [lrange $pair_nets [expr {4 * $group}] [expr {4 * $group + 3}]]
  lappend group_nets [add_gate AND4x1_ASAP7_75t_R "eco3_ending_group_gate_$group" [lmap net $inputs { driver_of $net }] \
                       [list A [lindex $inputs 0] B [lindex $inputs 1] C [lindex $inputs 2] D [lindex $inputs 3]] \
                       "eco3_ending_group_$group"]
}

set loads {}
foreach iterm [$ended getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}
set ended_new [add_gate AND5x2_ASAP7_75t_R eco3_ended_gate [list $ended_driver] \
                [list A [lindex $group_nets 0] B [lindex $group_nets 1] C [lindex $group_nets 2] \
                      D [lindex $group_nets 3] E $ended] eco3_ended_n]
foreach load $loads {
  eco_connect {*}$load $ended_new
}

# =============================================================================
# Placement
# =============================================================================
eco_clear_fillers 3.0 1
eco_legalise
global_connect
write_db $::env(RESULTS_DIR)/7_1_eco_edit.odb

# =============================================================================
# Routing of the touched nets
# =============================================================================
source $::env(FLE_ROOT)/flow/scripts/eco_route.tcl

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_report_timing "eco3, routed and extracted" $timing_report $endpoints
report_checks -path_delay max -scenes slow -through $ended_pin >> $timing_report

# Worst paths through the new gates
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -through [get_pins eco3_*/Y] \
    -group_path_count 5 -format end >> $timing_report
}
report_checks -path_delay max -scenes slow -through [get_pins eco3_ended_gate/Y] >> $timing_report

close $::eco_log

# No flop is added, so the chains stay as in the base
file copy -force $::env(ECO_BASE_CHAINS) $::env(REPORTS_DIR)/scan_chains.txt
