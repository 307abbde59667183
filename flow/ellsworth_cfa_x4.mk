export DESIGN_NAME = ellsworth_cfa_x4

# outline at 66% of the area left by the macros and their halos, with a 3:2 die (flow/outline.py)
CORE_WIDTH = 2406.72
CORE_HEIGHT = 1595.16

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
