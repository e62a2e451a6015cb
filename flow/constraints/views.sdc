# -----------------------------------------------------------------------------
# views.sdc : functional mode for the block's timing views
# -----------------------------------------------------------------------------
set fle_mode    func
set core_period 1176
set fle_views   1

source [file join [file dirname [file normalize [info script]]] common.sdc]
