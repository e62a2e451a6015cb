# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of balkhash_fle at the slow corner
# -----------------------------------------------------------------------------
# Environment, set by tools/flow.mk:
#   SYNTH_RTL      source files, package first
#   SYNTH_SDC      layout constraints (flow/constraints/flow.sdc)
#   SYNTH_OUT      folder for the netlist, reports and stages
#   NUM_CORES      thread count
#   SYNTH_PARAMS   optional top parameters, NAME=VALUE, for sizing trials

set top       balkhash_fle
set out       $::env(SYNTH_OUT)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir $out $out/reports

set_thread_count $::env(NUM_CORES)

# -----------------------------------------------------------------------------
# Libraries, slow corner
# -----------------------------------------------------------------------------
# RVT comes first and sets the units. LVT and SLVT are offered as well, and
# the leakage price below keeps SLVT under the specification's share.
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# Macros last
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so every register must map to DFFHQN. Scan flops
# and clock gates come only from the layout's swap and from the RTL.
set_dont_use -quiet {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# Registers keep their names and polarity, so that sign-off's register checks
# and the equivalence checker pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
if {[info exists ::env(SYNTH_PARAMS)]} {
  foreach assignment $::env(SYNTH_PARAMS) {
    lappend parameters -parameter $assignment
  }
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# -----------------------------------------------------------------------------
# Estimate for the layout tool
# -----------------------------------------------------------------------------
set_layout_estimate -figures {leak_price 0.08}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synthesize -effort medium -stages $out/stages

report_results                      > $out/reports/results.txt
report_cell_usage                   > $out/reports/cell_usage.txt
report_design_area                  > $out/reports/area.txt
report_checks -path_count 20        > $out/reports/paths.txt
report_memories                     > $out/reports/memories.txt

write_netlist $out/$top.v
