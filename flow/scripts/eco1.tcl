# -----------------------------------------------------------------------------
# eco1.tcl : revision eco1 on the base's routed database
# -----------------------------------------------------------------------------
source $::env(FLE_ROOT)/flow/scripts/eco_procs.tcl

eco_load $::env(ECO_START_DB) $::env(ECO_START_SDC)
eco_open_log $::env(REPORTS_DIR)/eco_edits.txt
set timing_report $::env(REPORTS_DIR)/eco_timing.rpt
file delete $timing_report

set block [ord::get_db_block]

proc find_inst {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    utl::error FLW 960 "eco1: no single cell $name"
  }
  sta::sta_to_db_inst $cell
}

proc function_of {inst} {
  regsub {x[p0-9]+f?_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} function
  return $function
}

# Fan-in cone of a pin as a set of instance names, registers excluded
proc fanin_cone {inst pin depth} {
  set cone {}
  set front [list [eco_pin_net $inst $pin]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      set driver [eco_driver $net]
      if {$driver eq ""} continue
      set source [$driver getInst]
      if {[[$source getMaster] isBlock] || [string match SDF* [[$source getMaster] getName]]} continue
      dict set cone [$source getName] 1
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return $cone
}

# =============================================================================
# Nets of the base
# =============================================================================
# Write data bits come inverted from the host interface's mux of its port
# register and skid entries, and positive behind the inverter on that net
proc write_data_nets {bit} {
  set skid0 [eco_pin_net [find_inst "u_host_if.skid_entry\[0\]\[$bit\]\$_DFFE_PP_"] QN]
  set skid1 [eco_pin_net [find_inst "u_host_if.skid_entry\[1\]\[$bit\]\$_DFFE_PP_"] QN]
  foreach iterm [$skid0 getITerms] {
    set inst [$iterm getInst]
    if {[function_of $inst] ne "OA332"} continue
    set inputs [lmap other [$inst getITerms] { $other getNet }]
    if {[lsearch -exact $inputs $skid1] < 0} continue
    set inverted [eco_pin_net $inst Y]
    foreach load [$inverted getITerms] {
      if {[$load isInputSignal] && [function_of [$load getInst]] eq "INV"} {
        return [list $inverted [eco_pin_net [$load getInst] Y]]
      }
    }
  }
  utl::error FLW 961 "eco1: write data bit $bit not found"
}

set mask_regs {}
for {set class 0} {$class < 16} {incr class} {
  lappend mask_regs [find_inst "u_csr.cfg_class_mask\[$class\]\$_DFF_P_"]
}

# The read path ANDs each mask bit with the LEARN_CTRL select, which already
# holds the core reset, in one group of a gate of read data bit 16
set read_16    [find_inst {u_csr.csr_read_data[16]$_DFF_P_}]
set cone_16    [fanin_cone $read_16 D 4]
set mask_0_net [eco_pin_net [lindex $mask_regs 0] QN]
set learn_select_n ""
foreach net [eco_same_nets $mask_0_net] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![dict exists $cone_16 [$inst getName]] || [eco_cell_function $inst] in {BUF INV}} continue
    regexp {^([A-Z])} [[$iterm getMTerm] getName] -> group
    set learn_select_n [eco_pin_net $inst ${group}1]
  }
}
if {$learn_select_n eq ""} {
  utl::error FLW 962 "eco1: LEARN_CTRL read select not found"
}

# The core reset, after its scan bypass, is the input of LEARN_CTRL's enable
# OR that comes from the bypass mux of the reset synchroniser's last flop
set mux_outputs {}
set front [list [eco_pin_net [find_inst {u_core_reset.stage2$_DFF_P_}] QN]]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set output [eco_single_output [$iterm getInst]]
      if {$output eq "" || $output eq "NULL"} continue
      if {[eco_cell_function [$iterm getInst]] in {BUF INV HB1 HB2 HB3 HB4}} {
        lappend next $output
      } else {
        lappend mux_outputs $output
      }
    }
  }
  set front $next
}

lassign [eco_signal [eco_pin_net [find_inst {u_csr.cfg_learn_enable$_DFF_P_}] D]] enable_net enable_parity
set enable_gate [[eco_driver $enable_net] getInst]
set shared {}
foreach iterm [$enable_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[lindex [eco_signal [$iterm getNet]] 0] in $mux_outputs} {
    lappend shared [$iterm getNet]
  }
}
if {[llength $shared] != 1 || $enable_parity || [function_of $enable_gate] ne "OR2"} {
  utl::error FLW 963 "eco1: core reset not found at the LEARN_CTRL enable register"
}
set reset_branch [lindex $shared 0]

# =============================================================================
# Timing of the base
# =============================================================================
set read_regs {}
for {set bit 8} {$bit <= 12} {incr bit} {
  lappend read_regs [find_inst "u_csr.csr_read_data\[$bit\]\$_DFF_P_"]
}
set endpoints [lmap reg $read_regs { get_pins [$reg getName]/D }]

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_report_timing "base, extracted" $timing_report $endpoints

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# =============================================================================
# Threshold registers
# =============================================================================
# Four scan flops on the clock leaf of LEARN_CTRL nearest to them, with
# D = write data [8 + bit] unless bit 12 is set or the core is in reset
set scan_master SDFHx1_ASAP7_75t_R
lassign [write_data_nets 12] write_12_n write_12

# The reset reaches the enable register's OR on a buffered branch, which
# takes one more load here and not the four gates below
set reset_buffer [eco_add_cell BUFx2_ASAP7_75t_R eco1_reset_buffer [list $enable_gate]]
set reset [eco_new_net eco1_reset]
eco_connect $reset_buffer A $reset_branch
eco_connect $reset_buffer Y $reset

set threshold_regs {}
set threshold_n    {}
for {set bit 0} {$bit < 4} {incr bit} {
  set name [format {u_csr.cfg_threshold\[%d\]$_DFF_P_} $bit]
  set reg  [eco_add_cell $scan_master $name [lrange $mask_regs [expr {4 * $bit}] [expr {4 * $bit + 3}]]]
  lappend threshold_regs $reg

  lassign [$reg getLocation] x y
  set best ""
  foreach mask_reg $mask_regs {
    set leaf [eco_pin_net $mask_reg CLK]
    lassign [[[eco_driver $leaf] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best  $distance
      set clock $leaf
    }
  }
  eco_connect $reg CLK $clock

  lassign [write_data_nets [expr {8 + $bit}]] write_n write
  set gate [eco_add_cell NOR3x1_ASAP7_75t_R "eco1_threshold_gate_$bit" [list $reg]]
  set data [eco_new_net "eco1_threshold_d_$bit"]
  eco_connect $gate A $reset
  eco_connect $gate B $write_12
  eco_connect $gate C $write_n
  eco_connect $gate Y $data
  eco_connect $reg D $data

  set output [eco_new_net "eco1_threshold_n_$bit"]
  eco_connect $reg QN $output
  lappend threshold_n $output
}

# =============================================================================
# Scan chains
# =============================================================================
# Each new flop goes into a core_clk chain just ahead of the chain flop
# nearest to it, so that chain grows by one
# Chain lines are kept as read, since the names hold escapes
set chains {}
set chain_file [open $::env(ECO_BASE_CHAINS)]
while {[gets $chain_file line] >= 0} {
  lappend chains $line
}
close $chain_file

foreach reg $threshold_regs {
  lassign [$reg getLocation] x y
  set best ""
  foreach line $chains {
    regexp {^(\d+) (\d+) (\S+) (.*)$} $line -> chain position domain name
    if {$domain ne "core_clk" || $position == 0} continue
    set member [$block findInst $name]
    if {$member eq "NULL"} continue
    lassign [$member getLocation] member_x member_y
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best  $distance
      set after $line
    }
  }
  regexp {^(\d+) (\d+) (\S+) (.*)$} $after -> chain position domain name
  set member [$block findInst $name]
  eco_connect $reg SI [eco_pin_net $member SI]
  eco_connect $reg SE [eco_pin_net $member SE]
  eco_connect $member SI [eco_pin_net $reg QN]

  set renumbered {}
  foreach line $chains {
    regexp {^(\d+) (\d+) (\S+) (.*)$} $line -> line_chain line_position line_domain line_name
    if {$line_chain == $chain && $line_position >= $position} {
      if {$line_position == $position} {
        lappend renumbered "$chain $position $domain [$reg getName]"
      }
      set line "$line_chain [expr {$line_position + 1}] $line_domain $line_name"
    }
    lappend renumbered $line
  }
  set chains $renumbered
  eco_note "CHAINED [$reg getName] chain $chain position $position ahead of $name"
}

set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $chain_file [join $chains \n]
close $chain_file

# =============================================================================
# Read path of LEARN_CTRL [12:8]
# =============================================================================
# Each read data bit ends in an inverter, a NAND2 or an OR, which gives way
# to an OAI21 or OAI211 that also passes the field while LEARN_CTRL is
# selected. An OR is first replaced by the NOR of its inputs, which feeds the
# OAI21. Bit 12 reads 1 for a threshold of 16, which the flops hold as 0.
set zero [eco_add_cell AND4x1_ASAP7_75t_R eco1_threshold_zero_gate $threshold_regs]
set zero_net [eco_new_net eco1_threshold_zero]
foreach pin {A B C D} output $threshold_n {
  eco_connect $zero $pin $output
}
eco_connect $zero Y $zero_net
set zero_inv [eco_add_cell INVx1_ASAP7_75t_R eco1_threshold_zero_inv [list $zero]]
set zero_n [eco_new_net eco1_threshold_zero_n]
eco_connect $zero_inv A $zero_net
eco_connect $zero_inv Y $zero_n

foreach reg $read_regs field_n [concat $threshold_n [list $zero_n]] bit {8 9 10 11 12} {
  # A hold buffer ahead of the register stays, and the new gate drives it
  set data [eco_pin_net $reg D]
  set buffered 0
  while {[eco_cell_function [[eco_driver $data] getInst]] in {BUF HB1 HB2 HB3 HB4}} {
    set data [eco_pin_net [[eco_driver $data] getInst] A]
    set buffered 1
  }
  set last [[eco_driver $data] getInst]
  switch [function_of $last] {
    INV {
      set gate [eco_add_cell OAI21x1_ASAP7_75t_R "eco1_read_$bit" [list $last $reg]]
      eco_connect $gate B [eco_pin_net $last A]
    }
    NAND2 {
      set gate [eco_add_cell OAI211xp5_ASAP7_75t_R "eco1_read_$bit" [list $last $reg]]
      eco_connect $gate B [eco_pin_net $last A]
      eco_connect $gate C [eco_pin_net $last B]
    }
    OR2 - OR3 - OR4 - OR5 {
      set width [string index [function_of $last] end]
      set nor_master [dict get {2 NOR2x1 3 NOR3x1 4 NOR4xp75 5 NOR5xp2} $width]_ASAP7_75t_R
      set nor [eco_add_cell $nor_master "eco1_read_nor_gate_$bit" [list $last $reg]]
      set nor_net [eco_new_net "eco1_read_nor_$bit"]
      foreach pin [lrange {A B C D E} 0 [expr {$width - 1}]] {
        eco_connect $nor $pin [eco_pin_net $last $pin]
      }
      eco_connect $nor Y $nor_net
      set gate [eco_add_cell OAI21x1_ASAP7_75t_R "eco1_read_$bit" [list $last $reg]]
      eco_connect $gate B $nor_net
    }
    default {
      utl::error FLW 964 "eco1: read data bit $bit ends in neither an inverter, a NAND2 nor an OR"
    }
  }
  eco_connect $gate A1 $learn_select_n
  eco_connect $gate A2 $field_n
  if {$buffered} {
    eco_remove_cell $last
    eco_connect $gate Y $data
  } else {
    set data [eco_new_net "eco1_read_d_$bit"]
    eco_connect $gate Y $data
    eco_connect $reg D $data
    eco_remove_cell $last
  }
}

# =============================================================================
# Class filter ahead of the mask lookup
# =============================================================================
# Mask bit k reaches the lookup of M1 as mask[k] | (k >= threshold), from the
# synthesised class filter. The read path and the scan chain, with its hold
# buffers, keep the bare mask bit. Class 0 is never at or above a threshold
# of 1 to 16.
# The filter stands by the lookup, whose path from M1 is the tight one
set ports {}
set lookup {}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set ports "threshold_n\[$bit\]" [lindex $threshold_n $bit]
}
# Repair may have put buffers and inverters between a mask flop and both
# the read path and the lookup, so the gates that use the bit are found
# behind them, with the count of inverters on the way
proc mask_users {net} {
  set users {}
  set front [list [list $net 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry current parity
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set function [eco_cell_function [$iterm getInst]]
        if {$function in {BUF HB1 HB2 HB3 HB4 INV}} {
          set flip [expr {$function eq "INV" ? !$parity : $parity}]
          lappend next [list [eco_single_output [$iterm getInst]] $flip]
        } else {
          lappend users [list $iterm $parity]
        }
      }
    }
    set front $next
  }
  return $users
}

for {set class 1} {$class < 16} {incr class} {
  set mask_net [eco_pin_net [lindex $mask_regs $class] QN]
  set filtered [eco_new_net "eco1_filtered_mask_$class"]
  dict set ports "mask_n\[$class\]" $mask_net
  dict set ports "filter_n\[$class\]" $filtered

  set read_reg  [find_inst "u_csr.csr_read_data\[[expr {16 + $class}]\]\$_DFF_P_"]
  set read_cone [fanin_cone $read_reg D 6]
  set inverted  ""
  foreach user [mask_users $mask_net] {
    lassign $user iterm parity
    set inst [$iterm getInst]
    if {[dict exists $read_cone [$inst getName]] || [[$iterm getMTerm] getName] eq "SI"} continue
    if {$parity} {
      if {$inverted eq ""} {
        set inverter [eco_add_cell INVx1_ASAP7_75t_R "eco1_filtered_inv_$class" [list $inst]]
        set inverted [eco_new_net "eco1_filtered_mask_p_$class"]
        eco_connect $inverter A $filtered
        eco_connect $inverter Y $inverted
      }
      eco_connect $inst [[$iterm getMTerm] getName] $inverted
    } else {
      eco_connect $inst [[$iterm getMTerm] getName] $filtered
    }
    lappend lookup $inst
  }
}
eco_add_netlist $::env(ECO_LOGIC_NETLIST) eco1_class_filter $ports $lookup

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
eco_report_timing "eco1, routed and extracted" $timing_report \
  [concat $endpoints [lmap reg $threshold_regs { get_pins [$reg getName]/D }]]

# Worst paths through the class filter
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -through [get_pins eco1_class_filter_*/Y] \
    -group_path_count 5 -format end >> $timing_report
}
report_checks -path_delay max -scenes slow -through [get_pins eco1_class_filter_*/Y] >> $timing_report

close $::eco_log
