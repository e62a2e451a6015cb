# -----------------------------------------------------------------------------
# clock_tree.tcl : clock skew and insertion delay from a DEF
# -----------------------------------------------------------------------------
# Run by layout_checks.py in openroad, with CHECK_LEFS, CHECK_LIBS, CHECK_DEF,
# CHECK_SDC and, when extracted, CHECK_SPEF set.

# =============================================================================
# Design
# =============================================================================
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

# Without extraction the wires are estimated from placement
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "PARASITICS extracted"
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
  puts "PARASITICS placement estimate"
}
set_propagated_clock [all_clocks]

# =============================================================================
# Registers on the clock port nets
# =============================================================================
# A built tree leaves only buffers, inverters and clock gates on the port net
set block [ord::get_db_block]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set bterm [$block findBTerm $name]
  set direct 0
  if {$bterm ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
        incr direct
      }
    }
  }
  puts "DIRECT $name $direct"
}

# =============================================================================
# Reports
# =============================================================================
puts "REPORT skew setup"
report_clock_skew -setup -digits 1
puts "REPORT skew hold"
report_clock_skew -hold -digits 1
puts "REPORT latency"
report_clock_latency -digits 1
puts "REPORT end"
