# -----------------------------------------------------------------------------
# eco_procs.tcl : procedures shared by the revision scripts
# -----------------------------------------------------------------------------
# Every edit is written to the revision's edit log, one line each:
#   ADDED name master x y, RESIZED name old new, REWIRED pin old_net new_net,
#   MOVED name dx dy (after legalisation)

proc eco_um {value} {
  ord::microns_to_dbu $value
}

# =============================================================================
# Loading
# =============================================================================
# The start is the base's final database with its constraints, read at both
# corners as the flow's own stages do
proc eco_load {database sdc} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $database
  read_sdc $sdc
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_open_log {path} {
  set ::eco_log [open $path w]
  set ::eco_new_insts {}
  set ::eco_changed_insts {}
  set ::eco_touched_nets {}
}

proc eco_note {line} {
  puts $::eco_log $line
  flush $::eco_log
}

# =============================================================================
# Net queries
# =============================================================================
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc eco_pin_net {inst pin} {
  [$inst findITerm $pin] getNet
}

# Repair puts buffers and inverter pairs on long nets, so a signal of the
# synthesised netlist can reach its loads on several nets of one polarity
proc eco_cell_function {inst} {
  regsub {x[p0-9]+f?_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} function
  return $function
}

proc eco_single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# The net and every net that repeats it through buffers and inverter pairs
proc eco_same_nets {net} {
  set same [list $net]
  set front [list [list $net 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry current inverted
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set function [eco_cell_function $inst]
        if {$function ni {BUF INV HB1 HB2 HB3 HB4}} continue
        set output [eco_single_output $inst]
        if {$output eq "" || $output eq "NULL"} continue
        set flip [expr {$function eq "INV" ? !$inverted : $inverted}]
        if {!$flip} {
          lappend same $output
        }
        lappend next [list $output $flip]
      }
    }
    set front $next
  }
  return $same
}

# The gate output that a repeated net copies, back through buffers and
# inverters, with the count of inverters on the way modulo 2. Two nets carry
# the same signal when both parts agree.
proc eco_signal {net} {
  set parity 0
  while 1 {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return [list $net $parity]
    }
    set inst [$driver getInst]
    set function [eco_cell_function $inst]
    if {$function in {BUF HB1 HB2 HB3 HB4}} {
      set net [eco_pin_net $inst A]
    } elseif {$function eq "INV"} {
      set net [eco_pin_net $inst A]
      set parity [expr {!$parity}]
    } else {
      return [list $net $parity]
    }
  }
}

proc eco_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_touched_nets $net] < 0} {
    lappend ::eco_touched_nets $net
  }
}

proc eco_touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      eco_touch $net
    }
  }
}

# =============================================================================
# Edits
# =============================================================================
proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  eco_touch $net
  return $net
}

# A new cell stands at the mean of the given instances' places until
# legalisation finds it a site
proc eco_add_cell {master_name name near} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 940 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set sum_x 0
  set sum_y 0
  foreach other $near {
    lassign [$other getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $near]}]
  set y [expr {$sum_y / [llength $near]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_new_insts $inst
  eco_note "ADDED $name $master_name [format %.3f [expr {$x / 1000.0}]] [format %.3f [expr {$y / 1000.0}]]"
  return $inst
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old   [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    eco_touch $old
  }
  $iterm connect $net
  eco_touch $net
  if {[lsearch -exact $::eco_new_insts $inst] < 0} {
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    eco_note "REWIRED [$inst getName]/$pin $old_name [$net getName]"
  }
}

# A cell swapped for another function on the same pins
proc eco_swap_master {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set old    [[$inst getMaster] getName]
  set ::eco_start_place([$inst getName]) [$inst getLocation]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 941 "[$inst getName] cannot take $master_name"
  }
  lappend ::eco_changed_insts $inst
  eco_touch_inst $inst
  eco_note "RESIZED [$inst getName] $old $master_name"
}

# =============================================================================
# Placement
# =============================================================================
# Fillers in a window round each new or changed cell make room for it, and
# every other cell is locked, so that legalisation moves only the cells of
# the edit. The window is given in microns and rows.
proc eco_clear_fillers {half_width rows} {
  set block      [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach inst [concat $::eco_new_insts $::eco_changed_insts] {
    lassign [$inst getLocation] x y
    lappend boxes [list [expr {$x - [eco_um $half_width]}] [expr {$y - $rows * $row_height}] \
                        [expr {$x + [eco_um $half_width]}] [expr {$y + ($rows + 1) * $row_height}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    foreach window $boxes {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  utl::info FLW 942 "eco: $removed fillers taken out round the edit"
}

proc eco_legalise {} {
  set block [ord::get_db_block]
  set edit  [concat $::eco_new_insts $::eco_changed_insts]
  set held  {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $edit $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement

  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # A swap keeps the origin, so a mirrored cell of another width moves too
  foreach inst $::eco_changed_insts {
    lassign $::eco_start_place([$inst getName]) x0 y0
    lassign [$inst getLocation] x1 y1
    if {$x0 != $x1 || $y0 != $y1} {
      eco_note "MOVED [$inst getName] [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]"
    }
  }
  foreach inst [concat $::eco_new_insts $::eco_changed_insts] {
    eco_touch_inst $inst
  }
  check_placement
}

# =============================================================================
# Routing
# =============================================================================
# Wires of the touched nets go, and the incremental global route and the
# detailed route that follows rebuild only them
proc eco_destroy_wires {} {
  set count 0
  foreach net $::eco_touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  utl::info FLW 943 "eco: wires of $count touched nets removed"
}

# Worst paths of each corner, and the worst and total slack over both
proc eco_report_timing {title report_file {endpoints {}}} {
  set report [open $report_file a]
  puts $report "== $title"
  close $report
  foreach corner {slow fast} {
    foreach delay {max min} {
      report_checks -path_delay $delay -scenes $corner -group_path_count 3 -format end >> $report_file
      if {[llength $endpoints] > 0} {
        report_checks -path_delay $delay -scenes $corner -to $endpoints -group_path_count 3 \
          -format end >> $report_file
      }
    }
  }
  report_worst_slack -max >> $report_file
  report_worst_slack -min >> $report_file
  report_tns -max >> $report_file
  report_tns -min >> $report_file
}

# =============================================================================
# Removal and added logic
# =============================================================================
proc eco_remove_cell {inst} {
  eco_touch_inst $inst
  eco_note "REMOVED [$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

# Cells of a small flat netlist, its ports joined to the nets in the dict
# and its wires made anew, every name under the prefix
proc eco_add_netlist {path prefix ports near} {
  set file [open $path]
  set text [read $file]
  close $file
  set nets $ports
  foreach {-> master name pins} [regexp -all -inline {(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set inst [eco_add_cell $master "${prefix}_[string trim $name {\\_}]" $near]
    foreach {-> pin net_name} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
      set net_name [string trim $net_name]
      if {![dict exists $nets $net_name]} {
        dict set nets $net_name [eco_new_net "${prefix}_net[string trim $net_name {\\_}]"]
      }
      eco_connect $inst $pin [dict get $nets $net_name]
    }
  }
}
