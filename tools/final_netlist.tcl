# -----------------------------------------------------------------------------
# final_netlist.tcl : logic netlist of a routed database
# -----------------------------------------------------------------------------
read_db $::env(NETLIST_DB)

# Masters without signal pins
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

puts "netlist leaves out [llength $physical_only] physical-only masters"
write_verilog -remove_cells $physical_only $::env(NETLIST_OUT)
