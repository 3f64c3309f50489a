# 1.25 GHz grade: the 1.125 GHz grade's settings with the differences below
GRADE := 1250
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The gather's data gate is enabled from its own valid copy at the east end,
# which draws the gate away from its registers (runs top-20 c and g0), and the
# quad hold's data gate settled at the SRAM row's edge on layout c3.
export TOP_GATES_AT_SINKS = u_gather.u_gate_data.u_icg u_quad_hold.u_gate_data.u_icg

# no chain ends on the quad hold's gated registers, which broke port skew
# (41.9 ps against 40 on layout c2)
export SCAN_END_EXCLUDE = *_sync.meta_q* u_gather.* u_fill_parser.* u_quad_hold.*
