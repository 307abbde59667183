# ECO points: eqcheck compares the released netlist with the resynthesized one, by tools/eco_points.sh with the
# words OUT_DIR TOP RELEASED_NETLIST PATCHED_NETLIST RTL_FILES
ECO_POINTS_CMD = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_LIBERTY="$(EQUIV_LIBERTY)" \
  EQUIV_CLOCKS="$(EQUIV_CLOCKS)" tools/eco_points.sh
