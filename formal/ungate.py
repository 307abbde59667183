import os
from pyosys import libyosys as ys

GATE_CELL = "\\sg13g2_slgcp_1"
ENABLED = {"$dff": "$dffe", "$dffe": "$dffe", "$adff": "$adffe", "$adffe": "$adffe", "$aldff": "$aldffe",
           "$aldffe": "$aldffe"}


def port(cell, name):
    return cell.getPort(ys.IdString(name))


def key(signal):
    bit = signal.as_bit()
    return (bit.wire.name.str(), bit.offset) if bit.wire else None


design = ys.Design()
top = os.environ["FORMAL_TOP"]
overrides = " ".join("-G " + setting for setting in os.environ.get("FORMAL_PARAMETERS", "").split())
ys.run_pass("read_slang --top %s %s %s" % (top, overrides, " ".join(os.environ["FORMAL_SOURCES"].split())), design)
ys.run_pass("hierarchy -top " + top, design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
ys.run_pass("opt_clean", design)
module = design.top_module()

# The front end turns some case statements into ROMs, and a memory would be free
# state in an induction step, so each becomes logic again.
ys.run_pass("memory_map", design)
ys.run_pass("opt_clean", design)
if module.memories:
    raise SystemExit("ungate: a memory is left in the design")

# clock gates by their gated clock net
gates = {}
for cell in list(module.cells_.values()):
    if cell.type.str() == GATE_CELL:
        gates[key(port(cell, "\\GCLK"))] = cell

# each flop on a gated clock takes the root clock and the gate's enable
moved = 0
for cell in list(module.cells_.values()):
    kind = cell.type.str()
    if kind not in ENABLED:
        continue
    gate = gates.get(key(port(cell, "\\CLK")))
    if gate is None:
        continue
    if key(port(gate, "\\CLK")) in gates:
        raise SystemExit("ungate: a clock gate drives another gate")
    enable = module.Or(ys.IdString("$auto$ungate$" + str(moved)), port(gate, "\\GATE"), port(gate, "\\SCE"))
    if cell.hasPort(ys.IdString("\\EN")):
        own = port(cell, "\\EN")
        if not cell.getParam(ys.IdString("\\EN_POLARITY")).as_bool():
            own = module.Not(ys.IdString("$auto$ungate$n" + str(moved)), own)
        enable = module.And(ys.IdString("$auto$ungate$a" + str(moved)), enable, own)
    cell.type = ys.IdString(ENABLED[kind])
    cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
    cell.setPort(ys.IdString("\\EN"), enable)
    cell.setPort(ys.IdString("\\CLK"), port(gate, "\\CLK"))
    moved += 1

for gate in gates.values():
    module.remove(gate)

# nothing may still read a gated clock
for cell in list(module.cells_.values()):
    for name, signal in cell.connections().items():
        for bit in signal.to_sigbit_vector():
            if bit.wire and (bit.wire.name.str(), bit.offset) in gates:
                raise SystemExit("ungate: %s still reads a gated clock" % cell.name.str())
ys.run_pass("opt_clean", design)
print("ungate: %d clock gates removed, %d flops given enables" % (len(gates), moved))
ys.run_pass("write_rtlil " + os.environ["FORMAL_OUT"], design)
