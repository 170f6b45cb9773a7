# ============================================================================
# eco_r11.py : release 1.1 edit, IDCODE version 1 to 2
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import def_routes, hold_nets

source = os.environ["UOQ_ECO_SOURCE"]
scratch = os.environ["UOQ_ECO_SCRATCH"]
os.makedirs(scratch, exist_ok=True)

tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {source}/6_final.odb")
block = design.getBlock()


def fail(message):
    sys.exit(f"ECO r11: {message}")


# ============================================================================
# Data register bits 28 to 30
# ============================================================================

# The register's flops have QN only, so each bit's QN net carries its
# complement. Version 1 captures 0001 into bits 31:28 and version 2 captures
# 0010, so bits 28 and 29 change and bit 30 feeds bit 29's shift path.
def register_bit(bit):
    prefix = f"u_tap.dr_q\\[{bit}\\]"
    flops = [inst for inst in block.getInsts()
             if inst.getName().startswith(prefix) and inst.getMaster().getName().startswith("DFFASRHQN")]
    if len(flops) != 1:
        fail(f"expected one DFFASRHQN flop named {prefix}*, found {[f.getName() for f in flops]}")
    return flops[0]


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None or iterm.getNet() is None:
        fail(f"{inst.getName()}/{name} is not connected")
    return iterm


def driver(net):
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        fail(f"net {net.getName()} has {len(drivers)} drivers")
    return drivers[0]


def unbuffered(net):
    """The net behind any chain of buffers that drives this one."""
    inst = driver(net)
    while inst.getMaster().getName().startswith("BUF"):
        net = pin(inst, "A").getNet()
        inst = driver(net)
    return net


def expect(inst, master, connections):
    """Stop unless the cell is of the master and its pins are on those nets."""
    if not inst.getMaster().getName().startswith(master):
        fail(f"{inst.getName()} is {inst.getMaster().getName()}, expected {master}")
    for name, net in connections.items():
        if pin(inst, name).getNet() != net:
            fail(f"{inst.getName()}/{name} is on {pin(inst, name).getNet().getName()}, "
                 f"expected {net.getName()}")


flops = {bit: register_bit(bit) for bit in (28, 29, 30)}
complement = {bit: pin(flop, "QN").getNet() for bit, flop in flops.items()}
next_state = {bit: pin(flops[bit], "D").getNet() for bit in (28, 29)}

# Bit 29 captures 0: D = OAI22(~q29, hold, shift, ~q30), which holds q29
# while hold is low, takes q30 while shift is low and is 0 while both are high
bit29_capture = driver(next_state[29])
expect(bit29_capture, "OAI22", {"A1": complement[29], "B2": complement[30], "Y": next_state[29]})
hold = pin(bit29_capture, "A2").getNet()

# Bit 28 captures 1: D = AO21(hold, AOI21(~q29, ~capture, clear), NOR2(~q28, hold)),
# which holds q28 while hold is low, and is 1 in Capture-DR with IDCODE
bit28_capture = driver(next_state[28])
expect(bit28_capture, "AO21", {"Y": next_state[28]})
bit28_load = driver(pin(bit28_capture, "A2").getNet())
bit28_hold = driver(pin(bit28_capture, "B").getNet())
if unbuffered(pin(bit28_capture, "A1").getNet()) != unbuffered(hold):
    fail(f"{bit28_capture.getName()}/A1 and {bit29_capture.getName()}/A2 are not on one hold select")
expect(bit28_load, "AOI21", {"A1": complement[29]})
expect(bit28_hold, "NOR2", {"A": complement[28]})

print(f"ECO r11: bit 28 capture {bit28_capture.getName()} {bit28_load.getName()} "
      f"{bit28_hold.getName()}, bit 29 capture {bit29_capture.getName()}")

# ============================================================================
# Edit
# ============================================================================


def reconnect(inst, name, net):
    iterm = pin(inst, name)
    iterm.disconnect()
    iterm.connect(net)


# The capture-1 cells move up to bit 29: their shift input takes ~q30 and
# their hold input ~q29
reconnect(bit28_load, "A1", complement[30])
reconnect(bit28_hold, "A", complement[29])

# The capture-0 cell moves down to bit 28: its hold input takes ~q28 and
# its shift input ~q29
reconnect(bit29_capture, "A1", complement[28])
reconnect(bit29_capture, "B2", complement[29])

# Each flop takes the other cone's output
reconnect(flops[28], "D", next_state[29])
reconnect(flops[29], "D", next_state[28])

changed = sorted({complement[28].getName(), complement[29].getName(), complement[30].getName(),
                  next_state[28].getName(), next_state[29].getName()})

# ============================================================================
# Scratch layout for the router
# ============================================================================

# The changed nets lose their wires, the edited layout is kept for the merge,
# and every other net is held for the router's scratch copy
for name in changed:
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
with open(f"{scratch}/changed_nets.txt", "w") as changed_file:
    changed_file.write("\n".join(changed) + "\n")
design.evalTclString(f"write_db {scratch}/edited.odb")

routes = def_routes(f"{source}/6_final.def", {net.getName() for net in block.getNets()})
held = hold_nets(block, set(changed), routes)
design.evalTclString(f"write_def {scratch}/held.def")
print(f"ECO r11: {len(changed)} nets to route ({' '.join(changed)}), {held} nets held")
