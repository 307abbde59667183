export DESIGN_NAME = ellsworth_cfa_x4

# outline at 66% of the area left by the macros and their halos, with a 3:2 die (flow/outline.py)
CORE_WIDTH = 2406.72
CORE_HEIGHT = 1595.16

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# placement: four lane bands hold the densest logic. The placer's minimum feasible density is 0.623 here, and a
# target just above it spreads the lanes evenly enough that none starts over 70%; at 0.64 the two middle bands
# started at 70.3 and 70.5%. With the lane screen at 94%, 0.63 pulled one lane 1 multiplier cone (S12 to S13) to
# the north-east corner (placed slack -0.446 ns); 0.635 places the lanes at 69.6 to 69.8% with +0.136 ns.
export PLACE_DENSITY = 0.635

# ECO: the flow reads up to 11.0 ps more hold than the sign-off on release 1.2's layout of the derivative
export ECO_HOLD_ALLOWANCE = 0.011
