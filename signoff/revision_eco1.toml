# -----------------------------------------------------------------------------
# revision_eco1.toml : design and built files of revision eco1
# -----------------------------------------------------------------------------
# The design description names the patched copy that make eco1 writes
name   = "balkhash_fle-eco1"
design = "build/eco1/design.json"

# =============================================================================
# Built files
# =============================================================================
# The layout is a script on the base's routed database (make eco1_layout)
[files]
synth = "build/eco1/synth/balkhash_fle.v"
def   = "build/eco1/final/balkhash_fle.def"
gds   = "build/eco1/final/balkhash_fle.gds"

# =============================================================================
# Frozen against the base
# =============================================================================
[frozen]
start  = "build/balkhash_fle/final/balkhash_fle.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_csr.cfg_threshold*"]
reason = "revision eco1 is a script on the base's routed database; its four threshold flops join the existing clock leaf of LEARN_CTRL's clock gate, with no new tree buffer, so the clock tree gains only these sinks"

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
