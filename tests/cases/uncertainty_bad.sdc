# -----------------------------------------------------------------------------
# uncertainty_bad.sdc : functional mode whose macro clock pins keep a hold
# uncertainty alone
# -----------------------------------------------------------------------------
set fle_mode    func
set core_period 1176

source [file join [file dirname [file normalize [info script]]] .. .. flow constraints common.sdc]

# Timing then takes no setup uncertainty at the macros' clock pins
unset_clock_uncertainty -setup $macro_clock_pins
