# -----------------------------------------------------------------------------
# cts_post.tcl : macro clocks, small trees, constraints and repair
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# Leaf nets of a clock: nets behind repeaters only, in the clock's own
# polarity, that clock register pins
proc leaf_nets {root_net} {
  set leaves {}
  set queue [list [list $root_net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        set clocks_registers 1
      } elseif {[is_repeater $inst]} {
        set output [$inst findITerm Y]
        set flips  [string match INV* [[$inst getMaster] getName]]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ $flips}]]
        }
      }
    }
    if {$clocks_registers && !$inverted && [net_driver $net] ne ""} {
      lappend leaves $net
    }
  }
  return $leaves
}

# -----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# -----------------------------------------------------------------------------
# A macro clock pin loads as much as 50 register pins, so it would slow the
# edges of a leaf that it joins. Each macro gets a leaf of its own instead,
# driven from the net that feeds the nearest register leaf, by a copy of that
# leaf's driver, so that it is clocked with the registers around it.
set report [open $::env(REPORTS_DIR)/4_macro_clocks.rpt w]
puts $report [format "%-52s %-30s %-22s %6s" macro "register leaf" "driver" "um"]

set macro_pins [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend macro_pins $inst_name [list $pin_name $root_name]
}

set macro_index 0
dict for {inst_name pins} $macro_pins {
  set inst      [$block findInst $inst_name]
  set root_name [lindex $pins 0 1]
  if {![info exists leaves($root_name)]} {
    set leaves($root_name) [leaf_nets [$block findNet $root_name]]
    if {[llength $leaves($root_name)] == 0} {
      utl::error FLW 931 "no leaf net found on $root_name"
    }
  }

  set first_pin [$inst findITerm [lindex $pins 0 0]]
  lassign [pin_location $first_pin] pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaves($root_name) {
    lassign [pin_location [net_driver $net]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  set leaf_driver [[net_driver $best] getInst]
  set feed_net    [[$leaf_driver findITerm A] getNet]
  set master      [$leaf_driver getMaster]
  set buffer      [odb::dbInst_create $block $master macro_clock_buffer_$macro_index]
  set macro_net   [odb::dbNet_create $block macro_clock_$macro_index]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $macro_net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $macro_net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells macro_clock_buffer_$macro_index]

  puts $report [format "%-52s %-30s %-22s %6.1f" $inst_name [$best getName] [$master getName] \
    [ord::dbu_to_microns $best_distance]]
  incr macro_index
}
close $report
utl::info FLW 932 "macro clock pins on the register tree: [llength $::macro_clock_pins] pins, $macro_index leaves"

# -----------------------------------------------------------------------------
# Trees for small clocks
# -----------------------------------------------------------------------------
# The tree builder may leave a clock of ten registers or fewer on its port
# net, which sign-off counts as no tree. Such a clock gets one buffer at the
# centre of its registers.
set small_tree_buffer BUFx4_ASAP7_75t_R

foreach clock [all_clocks] {
  foreach source [get_full_name [get_property $clock sources]] {
    set bterm [$block findBTerm $source]
    if {$bterm eq "NULL"} continue
    set net [$bterm getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] == 0} continue

    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [pin_location $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [ord::dbu_to_microns [expr {$sum_x / [llength $sinks]}]] \
                     [ord::dbu_to_microns [expr {$sum_y / [llength $sinks]}]]]
    insert_buffer -buffer_cell $small_tree_buffer -net [$net getName] -location $centre \
      -buffer_name ${source}_tree -net_name ${source}_leaf
    utl::info FLW 933 "clock $source: one buffer for [llength $sinks] registers"
  }
}

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLE_SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Timing repair may remove the one buffer between a port and its logic, which
# sign-off requires (host_out_ready lost it here in run r16), so each such
# buffer is kept from here on.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {[is_repeater $inst]} {
    $inst setDoNotTouch 1
    incr port_buffers
  }
}
utl::info FLW 934 "$port_buffers port buffers kept through repair"

# -----------------------------------------------------------------------------
# Timing repair, slow and fast corners
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew -setup > $::env(REPORTS_DIR)/4_clock_skew.rpt

repair_timing_helper

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
