# -----------------------------------------------------------------------------
# flow.sdc : layout constraints, functional clocks with scan free
# -----------------------------------------------------------------------------
# Synthesis and layout see scan_en and scan_mode unconstrained, so that shift
# paths get hold repair, and the sign-off modes then fix them by case analysis.
set fle_mode    flow
set core_period 1176

source [file join [file dirname [file normalize [info script]]] common.sdc]
