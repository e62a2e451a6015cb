# -----------------------------------------------------------------------------
# views_layout.tcl : abstract, netlist and parasitics of the block
# -----------------------------------------------------------------------------
# Run with VIEWS_DB, VIEWS_DIR, VIEWS_RULES and VIEWS_CORNERS set.
set views_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set top   [$block getName]

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# The M1 to M4 obstructions over the keep-out only keep the router out. The
# chip routes the monitor there, so they are removed before the abstract is
# written, as the final report does before its DEF.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts [format "VIEWS removed obstruction %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef $views_dir/$top.lef

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
# Taps, fillers and decaps have supply pins only and stay out of the netlist
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
puts "VIEWS netlist leaves out [llength $physical_only] physical-only masters"
write_verilog -remove_cells $physical_only $views_dir/$top.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The kit's rules hold one model, so every corner's file holds the same values
source [file join [file dirname [file normalize [info script]]] final_pre.tcl]
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
foreach corner $::env(VIEWS_CORNERS) {
  write_spef $views_dir/${top}_$corner.spef
}
