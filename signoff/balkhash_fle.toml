# -----------------------------------------------------------------------------
# balkhash_fle.toml : sign-off configuration of the engine
# -----------------------------------------------------------------------------
include = ["signoff/balkhash_fle.limits.toml", "signoff/revision_$variant.toml"]

# The variant is the revision (base, eco1 or eco2) and selects the design
# description and the built files, for example -D variant=eco1
[vars]
variant = "base"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# The shipped model has the wrong ports
[[macro]]
name  = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# =============================================================================
# Port budgets in the other mode
# =============================================================================
# The mode SDCs time every port in both modes, so each port gets the budget of
# its interface in the mode that the specification leaves without one.
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name      = ["miss_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.590]

[[timing.port]]
name     = ["hit_*", "hold_q_*"]
modes    = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name      = ["hold_a_*"]
modes     = ["shift"]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = ["cmd_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = ["host_in_*", "host_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]

# =============================================================================
# Crossings
# =============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_ref_tick.tick_gray"]
reason = "the microsecond tick counted in a 3-bit Gray code, one bit changing a tick, into two synchroniser stages"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1"]
modes  = ["func"]
reason = "assertion and release synchronised to core_clk by two flops without a reset; in scan the pin drives the reset directly"

[[crossing]]
scheme = "reset"
from   = ["ref_rst_n"]
to     = ["u_ref_reset.stage1"]
modes  = ["func"]
reason = "assertion and release synchronised to ref_clk by two flops without a reset; in scan the pin drives the reset directly"
