# -----------------------------------------------------------------------------
# class_filter.sdc : delay budget of the class filter
# -----------------------------------------------------------------------------
# The threshold and mask flops hang on the clock gate of LEARN_CTRL, whose leaf
# is about 135 ps later than the registers of the M1 lookup, and the lookup
# needs the filtered mask some 420 ps before its clock edge. Built for area the
# filter was six gates deep (310 ps by the synthesis estimate), which made the
# eco1 layout miss setup by 31 ps, so the filter is held to 200 ps.
set_max_delay 200 -from [all_inputs] -to [all_outputs]
