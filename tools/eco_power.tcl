# laypnr's power recovery also swaps pins, rebuilds logic and adds or takes out buffers, which the ECO leaves alone:
# it only sizes cells. It shifts a cell that it sizes up where the row is full (-skip_cell_moves has no effect
# here), and the stage puts such cells back.
repair_timing -recover_power 100 -setup_margin $repair_margin -skip_pin_swap -skip_remap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal
