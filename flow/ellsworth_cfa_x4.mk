export DESIGN_NAME = ellsworth_cfa_x4

# outline at 66% of the area left by the macros and their halos, with a 3:2 die (flow/outline.py)
CORE_WIDTH = 2236.32
CORE_HEIGHT = 1481.76

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
