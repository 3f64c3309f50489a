# 1.25 GHz grade: the 1.125 GHz grade's settings with the differences below
GRADE := 1250
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The gather's data gate is enabled from its own valid copy at the east end,
# which draws the gate away from its registers (runs top-20 c and g0).
export TOP_GATES_AT_SINKS = u_gather.u_gate_data.u_icg
