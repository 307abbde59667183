# hold aim of the table hold ECO's repair over the released margin. Its timing reads the sign-off's corner scaling
# of capacitance, on which the flow read at most 10.5 ps more hold than the sign-off on the release 1.1 layouts
# (run 024), so the released allowances of 30 and 35 ps, sized for unscaled parasitics, do not apply here.
TABLE_HOLD_ALLOWANCE = 0.011
