# -----------------------------------------------------------------------------
# func.sdc : functional mode at 850 MHz
# -----------------------------------------------------------------------------
set fle_mode    func
set core_period 1176

source [file join [file dirname [file normalize [info script]]] common.sdc]
