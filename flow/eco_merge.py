# ============================================================================
# eco_merge.py : copy the ECO's new wires into the edited layout
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import copy_wire, def_routes, fingerprint, routed_signal_nets

scratch = os.environ["UOQ_ECO_SCRATCH"]
results = os.environ["RESULTS_DIR"]

tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {scratch}/edited.odb")
block = design.getBlock()

with open(f"{scratch}/changed_nets.txt") as changed_file:
    changed = [line.strip() for line in changed_file if line.strip()]

# A router marker left in the scratch layout stops the ECO
with open(f"{scratch}/route_drc.rpt") as report:
    markers = sum(1 for line in report if line.startswith("violation type"))
if markers:
    sys.exit(f"ECO: {markers} router markers left in {scratch}/route_drc.rpt")

# ----------------------------------------------------------------------------
# New wires
# ----------------------------------------------------------------------------

routed = odb.dbDatabase.create()
for lef in [os.environ["TECH_LEF"], *os.environ["SC_LEF"].split(), *os.environ["ADDITIONAL_LEFS"].split()]:
    odb.read_lef(routed, lef)
odb.read_def(routed.getTech(), f"{scratch}/routed.def")
routed_block = routed.getChip().getBlock()

routes = def_routes(f"{scratch}/routed.def", set(changed))
held_before = {net.getName(): fingerprint(net) for net in routed_signal_nets(block)}
for name in changed:
    source = routed_block.findNet(name)
    if source is None or source.getWire() is None or name not in routes:
        sys.exit(f"ECO: net {name} has no wire in {scratch}/routed.def")
    copy_wire(source, block.findNet(name), routes[name]["rects"])

# Every other net keeps the wires that it had
moved = [name for name, print_ in held_before.items() if fingerprint(block.findNet(name)) != print_]
if moved:
    sys.exit(f"ECO: the wires of {len(moved)} held nets changed, first {moved[:5]}")
unrouted = [name for name in changed if block.findNet(name).getWire() is None]
if unrouted:
    sys.exit(f"ECO: nets {unrouted} are left without wires")

# The copied routes, patches included, read back as the router wrote them
design.evalTclString(f"write_def {scratch}/merged.def")
merged = def_routes(f"{scratch}/merged.def", set(changed))
differ = [name for name in changed if merged.get(name, {}).get("text") != routes[name]["text"]]
if differ:
    sys.exit(f"ECO: the DEF routes of {differ} differ from {scratch}/routed.def")
print(f"ECO: wires copied for {len(changed)} nets, {len(held_before)} nets held")

design.evalTclString(f"write_db {results}/6_1_fill.odb")
