# -----------------------------------------------------------------------------
# revision_base.toml : design and built files of the base
# -----------------------------------------------------------------------------
design = "design.json"

[files]
synth = "build/balkhash_fle/synth/balkhash_fle.v"
def   = "build/balkhash_fle/final/balkhash_fle.def"
gds   = "build/balkhash_fle/final/balkhash_fle.gds"
