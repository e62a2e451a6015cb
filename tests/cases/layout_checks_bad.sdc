# -----------------------------------------------------------------------------
# layout_checks_bad.sdc : clock of the bad layout case
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 1176 [get_ports core_clk]
