# 1.25 GHz grade: the 1.125 GHz grade's settings with the differences below
GRADE := 1250
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Every clock gate of the top stands at the centre of its registers before
# the tree. Placement drew the gather's data gate to its new enable's driver
# (layouts c and g0 of run top-20), the quad hold's data gate to the SRAM row's
# edge (c3) and the fill parser's away from its port registers (c4), and each
# time those registers came 23 to 105 ps off the mean.
export TOP_GATES_AT_SINKS = *u_icg

# no chain ends on the quad hold's gated registers, which broke port skew
# (41.9 ps against 40 on layout c2)
export SCAN_END_EXCLUDE = *_sync.meta_q* u_gather.* u_fill_parser.* u_quad_hold.*

# The routed hold repair pads only the ends under its margin. On layout c5,
# padding the others too put in 1,441 delay cells and slowed 2,576 where three
# ends were under the margin, and the block held 7,722 (run top-22).
export TOP_ROUTED_HOLD_ENDS = missed
