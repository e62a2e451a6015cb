# -----------------------------------------------------------------------------
# eco2.tcl : revision eco2 on the base's routed database
# -----------------------------------------------------------------------------
source $::env(FLE_ROOT)/flow/scripts/eco_procs.tcl

eco_load $::env(ECO_START_DB) $::env(ECO_START_SDC)
eco_open_log $::env(REPORTS_DIR)/eco_edits.txt
set timing_report $::env(REPORTS_DIR)/eco_timing.rpt
file delete $timing_report

set block [ord::get_db_block]
set db    [ord::get_db]

# =============================================================================
# Expiry registers of the age compare
# =============================================================================
# merge_expired takes lane_expired, which now also needs the lane's pinned
# bit clear. The pinned bit comes straight from the shadow macro's output.
set slot_bits   16
set pinned_bit  14
set expiry_regs {}
foreach cell [get_cells -quiet {g_bank[*].u_bank.merge_expired[*]$_DFF_P_}] {
  lappend expiry_regs [sta::sta_to_db_inst $cell]
}
if {[llength $expiry_regs] != 64} {
  utl::error FLW 950 "eco2: [llength $expiry_regs] expiry registers found, 64 expected"
}

set endpoints [lmap reg $expiry_regs { get_pins [$reg getName]/D }]

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_report_timing "base, extracted" $timing_report $endpoints

# =============================================================================
# Edit
# =============================================================================
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# The gate before D is turned into its complement where the kit has one in
# use, so that one NOR2 adds the pinned bit. Elsewhere an inverter on the
# pinned bit feeds an AND2.
set complement {
  AOI21x1 AO21x1
  AO21x1  AOI21x1
  OA21x2  OAI21x1
  OAI21x1 OA21x2
}

foreach reg $expiry_regs {
  # The database escapes the brackets of the generate blocks
  regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.merge_expired\\?\[(\d+)\\?\]} [$reg getName] -> bank lane
  set macro  [$block findInst "g_bank\[$bank\].u_bank.u_shadow.u_macro"]
  set pinned [eco_pin_net $macro "rd_out\[[expr {$slot_bits * $lane + $pinned_bit}]\]"]
  set data   [eco_pin_net $reg D]
  set driver [[eco_driver $data] getInst]
  set suffix "${bank}_${lane}"

  if {[eco_load_count $data] != 1} {
    utl::error FLW 951 "eco2: [$data getName] has other loads than [$reg getName]"
  }

  regexp {^(\w+?)_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> function vt
  set expired [eco_new_net "eco2_expired_$suffix"]
  if {[dict exists $complement $function]} {
    eco_swap_master $driver "[dict get $complement $function]_ASAP7_75t_$vt"
    set gate [eco_add_cell NOR2x1_ASAP7_75t_R "eco2_pinned_gate_$suffix" [list $driver $reg]]
    eco_connect $gate A $data
    eco_connect $gate B $pinned
  } else {
    set inverter [eco_add_cell INVx1_ASAP7_75t_R "eco2_pinned_inv_$suffix" [list $driver $reg]]
    set unpinned [eco_new_net "eco2_unpinned_$suffix"]
    eco_connect $inverter A $pinned
    eco_connect $inverter Y $unpinned
    set gate [eco_add_cell AND2x2_ASAP7_75t_R "eco2_pinned_gate_$suffix" [list $driver $reg]]
    eco_connect $gate A $data
    eco_connect $gate B $unpinned
  }
  eco_connect $gate Y $expired
  eco_connect $reg D $expired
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
eco_report_timing "eco2, routed and extracted" $timing_report $endpoints

close $::eco_log

# No flop is added, so the chains stay as in the base
file copy -force $::env(ECO_BASE_CHAINS) $::env(REPORTS_DIR)/scan_chains.txt
