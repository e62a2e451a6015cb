# -----------------------------------------------------------------------------
# eco_logic.tcl : gatesyn synthesis of a revision's added logic
# -----------------------------------------------------------------------------
# Environment, set by tools/eco.mk:
#   ECO_LOGIC_RTL   source file of the added logic
#   ECO_LOGIC_TOP   its module
#   ECO_LOGIC_OUT   netlist to write
#   ECO_LOGIC_SDC   delay budget of the logic, may be empty
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# The same cells as the layout may use, in RVT
set_dont_use -quiet {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_L *_ASAP7_75t_SL}

read_rtl -top $::env(ECO_LOGIC_TOP) $::env(ECO_LOGIC_RTL)

# Without a budget the logic is built for area
if {[info exists ::env(ECO_LOGIC_SDC)] && $::env(ECO_LOGIC_SDC) ne ""} {
  if {![file exists $::env(ECO_LOGIC_SDC)]} {
    error "no file $::env(ECO_LOGIC_SDC)"
  }
  read_sdc -read_dir [file dirname [file normalize $::env(ECO_LOGIC_SDC)]] [file normalize $::env(ECO_LOGIC_SDC)]
}
synthesize -effort medium
report_checks -path_count 3
write_netlist $::env(ECO_LOGIC_OUT)
