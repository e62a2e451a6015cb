# -----------------------------------------------------------------------------
# shift.sdc : scan shift mode at 100 MHz
# -----------------------------------------------------------------------------
set fle_mode    shift
set core_period 10000

source [file join [file dirname [file normalize [info script]]] common.sdc]
