# -----------------------------------------------------------------------------
# flow_checks_bad.sdc : functional mode with a misspelled register name
# -----------------------------------------------------------------------------
set fle_mode    func
set core_period 1176

source [file join [file dirname [file normalize [info script]]] .. .. flow constraints common.sdc]

# The synchronisers are u_tick_sync, so this exception matches no register
set_false_path -hold -to [get_cells -hierarchical {u_tick_sink*stage1*}]
