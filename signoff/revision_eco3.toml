# -----------------------------------------------------------------------------
# revision_eco3.toml : design and built files of revision eco3
# -----------------------------------------------------------------------------
# The design description names the patched copy that make eco3 writes
name   = "balkhash_fle-eco3"
design = "build/eco3/design.json"

# =============================================================================
# Built files
# =============================================================================
# The layout is a script on the base's routed database (make eco3_layout)
[files]
synth = "build/eco3/synth/balkhash_fle.v"
def   = "build/eco3/final/balkhash_fle.def"
gds   = "build/eco3/final/balkhash_fle.gds"

# =============================================================================
# Frozen against the base
# =============================================================================
[frozen]
start  = "build/balkhash_fle/final/balkhash_fle.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "revision eco3 is a script on the base's routed database, with macros, pins and the clock tree frozen; it adds gates to the key check of fle_coalesce and no flop"

# =============================================================================
# Size of the edit
# =============================================================================
[[goal]]
figure = "cells_added"
max    = 150

# 1% of the base's 117,493 placed standard cells, rounded down (run r18,
# fillers, taps and macros left out)
[[goal]]
figure = "cells_moved"
max    = 1174
