# laypnr's hold repair also pads the ends that already meet the margin, against coupling and variation. On the
# released layout that took 2,800 buffers where 172 reach the ECO's aim, so the repair is held to the ends that miss.
repair_timing -hold -hold_margin $target -hold_missed_only
