# -----------------------------------------------------------------------------
# flow_checks.tcl : constraint, macro and supply checks after placement
# -----------------------------------------------------------------------------
# Environment: CHECK_DB (database), CHECK_LIBS (Liberty files), CHECK_SDC
# (one file for each mode, named after its mode) and CHECK_UNCERTAINTY (the
# least hold and setup uncertainty of every clock, in ps).
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set failures 0

proc report_check {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

# The first few items of a list, in parentheses
proc first_of {items} {
  if {[llength $items] == 0} {
    return ""
  }
  set shown [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append shown ", ..."
  }
  return " ($shown)"
}

# =============================================================================
# Clock uncertainty
# =============================================================================
# The constraints as timing holds them, written out by write_sdc, are read
# back in an interpreter of their own, where set_clock_uncertainty records its
# values for each clock or pin that it names and every other command does
# nothing. Each clock and each pin that has an uncertainty must give it for
# both checks, at least the clocks' least, so that no check rests on how a
# timing tool fills in a value that a pin leaves out.
lassign $::env(CHECK_UNCERTAINTY) least_hold least_setup

proc uncertainty_faults {written least_hold least_setup} {
  set reader [interp create -safe]
  $reader eval {
    array set held {}
    proc get_clocks {args} { return [lindex $args end] }
    proc get_pins   {args} { return [lindex $args end] }
    proc get_ports  {args} { return [lindex $args end] }
    proc set_clock_uncertainty {args} {
      global held
      set checks {setup hold}
      set between {}
      set values  {}
      while {[llength $args] > 0} {
        set args [lassign $args word]
        switch -- $word {
          -setup  { set checks setup }
          -hold   { set checks hold }
          -from - -to - -rise_from - -fall_from - -rise_to - -fall_to {
            set args [lassign $args other]
            lappend between "[string trimleft $word -] [join $other]"
          }
          -rise - -fall { }
          default { lappend values $word }
        }
      }
      set objects [join [lrange $values 1 end]]
      if {[llength $between] > 0} {
        set objects [list [join $between " "]]
      }
      foreach object $objects {
        foreach check $checks {
          lappend held($object,$check) [lindex $values 0]
        }
        lappend held(objects) $object
      }
    }
    proc unknown {args} { return "" }
  }
  set written_file [open $written r]
  set text [read $written_file]
  close $written_file
  $reader eval $text
  array set held [$reader eval {array get held}]
  interp delete $reader

  set objects {}
  if {[info exists held(objects)]} {
    set objects [lsort -unique $held(objects)]
  }
  set faults {}
  foreach object $objects {
    foreach check {setup hold} least [list $least_setup $least_hold] {
      if {![info exists held($object,$check)]} {
        lappend faults "$object has no $check uncertainty"
      } elseif {[tcl::mathfunc::min {*}$held($object,$check)] < $least} {
        lappend faults "$object has $check [tcl::mathfunc::min {*}$held($object,$check)] ps"
      }
    }
  }
  return [list [llength $objects] $faults]
}

# =============================================================================
# Constraints by mode
# =============================================================================
# A name that matches nothing is only a warning in STA, and the command it
# feeds then does nothing, so those warnings are collected from the log. The
# tee command takes its command as a list and substitutes nothing in it.
foreach sdc $::env(CHECK_SDC) {
  set mode [file rootname [file tail $sdc]]

  set sdc_log ""
  set read_failed [catch {tee -quiet -variable sdc_log [list read_sdc -mode $mode $sdc]} read_error]
  set unmatched {}
  foreach line [split $sdc_log "\n"] {
    if {[regexp {^\[WARNING STA-\d+\] .*( not found\.|lists is empty\.)} $line]} {
      lappend unmatched [string trim $line]
    }
  }
  if {$read_failed} {
    report_check "constraints $mode" 0 "[file tail $sdc] stops: $read_error"
    continue
  }
  report_check "constraints $mode" [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] commands of [file tail $sdc] match nothing[first_of $unmatched]"

  # Unconstrained endpoints
  set_mode $mode
  set setup_log ""
  tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
  set endpoints {}
  foreach line [split $setup_log "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      lappend endpoints $pin
    }
  }
  set counted 0
  regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_log -> counted
  report_check "endpoints $mode" [expr {$counted == 0 && [llength $endpoints] == 0}] \
    "$counted unconstrained endpoints[first_of $endpoints]"

  # Setup and hold uncertainty on every clock and pin that has one
  set written [file join [file dirname $::env(CHECK_DB)] flow_checks_$mode.sdc]
  write_sdc -no_timestamp $written
  lassign [uncertainty_faults $written $least_hold $least_setup] held_objects faults
  report_check "uncertainty $mode" [expr {$held_objects > 0 && [llength $faults] == 0}] \
    "[llength $faults] faults on $held_objects clocks and pins[first_of $faults]"
}

# =============================================================================
# Macros
# =============================================================================
# Legal means: placed and fixed, inside the core, every edge on the
# manufacturing grid, and no overlap with another macro.
set core      [$block getCoreArea]
set grid      [$tech getManufacturingGrid]
set macros    {}
set illegal   {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name   [$inst getName]
  set status [$inst getPlacementStatus]
  set box    [$inst getBBox]

  if {$status ni {PLACED FIRM LOCKED}} {
    lappend illegal "$name is $status"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge % $grid != 0} {
      lappend illegal "$name off the grid"
      break
    }
  }
}

for {set first 0} {$first < [llength $macros]} {incr first} {
  set box_a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set box_b [[lindex $macros $second] getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
        [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      lappend illegal "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}

report_check "macros" [expr {[llength $macros] > 0 && [llength $illegal] == 0}] \
  "[llength $macros] macros, [llength $illegal] faults[first_of $illegal]"

# =============================================================================
# Supply
# =============================================================================
# Global placement leaves the cells off the rows and rails, so the grid is
# checked as at the floorplan and the cells by their supply pins below
foreach net_name {VDD VSS} {
  set grid_log ""
  set grid_failed [catch {tee -quiet -variable grid_log [list check_power_grid -net $net_name -floorplanning]} grid_error]
  set parts [regexp -all -line {^\[WARNING PSM-\d+\]} $grid_log]
  if {$grid_failed} {
    report_check "grid $net_name" 0 "$grid_error, $parts warnings"
  } else {
    report_check "grid $net_name" [expr {$parts == 0}] "$parts warnings"
  }
}

# Every power pin on VDD and every ground pin on VSS
set supply_pins 0
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type eq "POWER"} {
      set expected VDD
    } elseif {$type eq "GROUND"} {
      set expected VSS
    } else {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_check "supply pins" [expr {$supply_pins > 0 && [llength $unconnected] == 0}] \
  "[llength $unconnected] of $supply_pins not on VDD or VSS[first_of $unconnected]"

# =============================================================================
# Result
# =============================================================================
if {$failures > 0} {
  puts "flow checks: $failures failed"
  exit 1
}
puts "flow checks: all passed"
exit 0
