# -----------------------------------------------------------------------------
# pins.tcl : port placement by interface and edge
# -----------------------------------------------------------------------------
set block  [ord::get_db_block]
set die    [$block getDieArea]
set height [ord::dbu_to_microns [$die dy]]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc edge_range {edge low high} {
  format "%s:%.2f-%.2f" $edge $low $high
}

# -----------------------------------------------------------------------------
# West edge, lookup pipeline
# -----------------------------------------------------------------------------
# Hold pins face the in-flight table, misses and hits the coalescing queue
set hold_region [edge_range left [expr {0.64 * $height}] [expr {0.82 * $height}]]
set miss_region [edge_range left [expr {0.20 * $height}] [expr {0.62 * $height}]]
set hit_region  [edge_range left [expr {0.08 * $height}] [expr {0.18 * $height}]]

set_io_pin_constraint -pin_names [ports_matching {hold_q_* hold_a_*}] -region $hold_region
set_io_pin_constraint -pin_names [ports_matching {miss_*}]            -region $miss_region
set_io_pin_constraint -pin_names [ports_matching {hit_*}]             -region $hit_region

set_io_pin_constraint -group -order -pin_names [ports_matching {miss_data*}]

# -----------------------------------------------------------------------------
# North edge, flow table commands
# -----------------------------------------------------------------------------
set_io_pin_constraint -pin_names [ports_matching {cmd_*}] -region top:10-115
set_io_pin_constraint -group -order -pin_names [ports_matching {cmd_data*}]

# -----------------------------------------------------------------------------
# South edge, host queues
# -----------------------------------------------------------------------------
set_io_pin_constraint -pin_names [ports_matching {host_in_* host_out_*}] -region bottom:10-115
set_io_pin_constraint -group -order -pin_names [ports_matching {host_in_data*}]
set_io_pin_constraint -group -order -pin_names [ports_matching {host_out_data*}]

# -----------------------------------------------------------------------------
# East edge, clocks, resets and scan
# -----------------------------------------------------------------------------
# The middle channel opens here, between the two rows of macros
set east_region [edge_range right [expr {0.42 * $height}] [expr {0.58 * $height}]]
set_io_pin_constraint -pin_names [ports_matching {*clk *rst_n scan_*}] -region $east_region

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 5
