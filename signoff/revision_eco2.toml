# -----------------------------------------------------------------------------
# revision_eco2.toml : design and built files of revision eco2
# -----------------------------------------------------------------------------
# The design description names the patched copy that make eco2 writes
name   = "balkhash_fle-eco2"
design = "build/eco2/design.json"

# =============================================================================
# Built files
# =============================================================================
# The layout is a script on the base's routed database (make eco2_layout)
[files]
synth = "build/eco2/synth/balkhash_fle.v"
def   = "build/eco2/final/balkhash_fle.def"
gds   = "build/eco2/final/balkhash_fle.gds"

# =============================================================================
# Frozen against the base
# =============================================================================
[frozen]
start  = "build/balkhash_fle/final/balkhash_fle.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "revision eco2 is a script on the base's routed database, with macros, pins and the clock tree frozen"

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
