# -----------------------------------------------------------------------------
# pdn.tcl : rails, straps and the M8/M9 supply mesh
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The supply enters on the M9 mesh at the chip's bumps, so M9 carries the
# block's supply pins. M7 stays free for signals.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core_grid -layer M8 -width 1.6   -spacing 1.0   -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6   -spacing 1.0   -pitch 20.0 -offset 4.0

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# M6 and M8 both run east to west, so the mesh lands on the M5 straps through
# stacked vias, which leave M7 to the signals
add_pdn_connect -grid core_grid -layers {M5 M8}
# The default via array between M8 and M9 breaks the spacing rules, so the
# cuts get an explicit pitch
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The M5 straps above run over every macro and take its M4 supply pins
define_pdn_grid -name macro_grid -voltage_domains CORE -macro \
  -cells {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macro_grid -layers {M4 M5}
