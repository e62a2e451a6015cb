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
# The supply enters on the M9 mesh at the chip's bumps, so every M9 strap
# carries a block pin. M6 and M7 stay free for signals.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core_grid -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.0

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
# The mesh lands on the M5 straps through stacked vias. There are no M6
# straps, because the stack is left out wherever one of the other net lies
# under an M8 strap, which cut some M8 straps off from the cells below.
# A 0.08 um pitch keeps the V6 and V7 cuts 48 nm apart, where the deck asks
# for 45. Each stack takes the M6 and M7 tracks under its pads, and at seven
# rows (0.56 um) it closed whole global-routing cells on M6, the only free
# horizontal layer over the macros, where global routing overflowed by one
# or two tracks (runs r12 to r14). Four rows leave most of those tracks.
add_pdn_connect -grid core_grid -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 4
# The default via array between M8 and M9 breaks the spacing rules, so the
# cuts get an explicit pitch
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Key store register files
# -----------------------------------------------------------------------------
# Each register file draws about 6.7 mW at SS on an 8.36 x 28 um footprint,
# six to ten times the density of the SRAMs. Its M4 rails get six strap
# pairs of their own, each tied to every M8 strap above it. The files are
# placed mirrored with their pins east, so the pairs end 1.3 um short of the
# pin edge and the router still reaches the pins from M5.
define_pdn_grid -name key_store_grid -voltage_domains CORE -macro \
  -cells fakeregfile_64x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid key_store_grid -layer M5 -width 0.312 -spacing 0.288 -pitch 1.2 \
  -offset 0.3 -number_of_straps 6

# Two cuts keep the M4 landing 24 nm tall. A wider array fills the 96 nm
# rail, an even multiple of the M4 width that the deck rejects (M4.W.3).
add_pdn_connect -grid key_store_grid -layers {M4 M5} -max_columns 2
add_pdn_connect -grid key_store_grid -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 4

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# The core grid's M5 straps run over every SRAM and take its M4 supply pins
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {fakeram7_256x256 fakeram_256x128} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram_grid -layers {M4 M5}
