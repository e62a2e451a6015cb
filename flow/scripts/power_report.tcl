# -----------------------------------------------------------------------------
# power_report.tcl : vectorless power of each instance of a layout
# -----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}

# Slow corner, as the specification's power figures
foreach library [glob $platform/lib/NLDM/*_SS_nldm_*.lib*] {
  if {[string match *FAKE* $library]} {
    continue
  }
  read_liberty $library
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $::env(DEF)
source $::env(SDC)

# Every input toggles in a fifth of the cycles; the map only has to rank places
set_power_activity -input -activity 0.2

report_power
report_power -instances [get_cells *] -digits 7 > $::env(POWER_REPORT)
exit
