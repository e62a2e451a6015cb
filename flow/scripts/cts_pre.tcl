# -----------------------------------------------------------------------------
# cts_pre.tcl : clock wire values and macro clock pins off the tree
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock wires
# -----------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um, while the tree's trunks run on
# M5 at about 19, so the tree is planned with M5's values.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------
# The tree builder would put the SRAMs and register files on a tree of their
# own, clocked well ahead of the registers that they talk to. Their clock pins
# leave the clock nets here and join the register tree after it is built.
set ::macro_clock_pins {}

foreach clock [all_clocks] {
  foreach source [get_full_name [get_property $clock sources]] {
    set bterm [$block findBTerm $source]
    if {$bterm eq "NULL"} continue
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} continue
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}

utl::info FLW 930 "macro clock pins taken off the clock nets: [llength $::macro_clock_pins]"
