# -----------------------------------------------------------------------------
# revision_eco1.toml : design and built files of revision eco1
# -----------------------------------------------------------------------------
# The design description names the patched copy that make eco1 writes
design = "build/eco1/design.json"

# =============================================================================
# Built files
# =============================================================================
# Open: the layout of the revision, a script on the base's routed database,
# is not written yet. These paths are where it is to leave its results.
[files]
synth = "build/eco1/synth/balkhash_fle.v"
def   = "build/eco1/final/balkhash_fle.def"
gds   = "build/eco1/final/balkhash_fle.gds"

# =============================================================================
# Frozen against the base
# =============================================================================
# Open: the start database and the kept items are set with the layout script.
# Macros, pins and the clock tree are frozen, and new flops join existing
# clock leaves and scan chains.
# [frozen]
# start = "build/balkhash_fle/final/balkhash_fle.odb"
# keep  = ["pins", "pin_order", "outline"]
