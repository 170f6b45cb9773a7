# ============================================================================
# eco_trial.py : release 1.0's ECO with only its changed nets routed
# ============================================================================

# A trial, outside the release flow: release 1.0's repair as eco.tcl makes
# it (eco_trial_repair.tcl), with the routed block's wires put back on every
# net whose pins are unchanged and only the other nets routed again.

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import copy_wire, def_routes, hold_nets

scratch = os.environ["UOQ_ECO_SCRATCH"]

tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {scratch}/repaired.odb")
block = design.getBlock()

routed = odb.dbDatabase.create()
odb.read_db(routed, f"{os.environ['UOQ_ECO_SOURCE']}/6_final.odb")
routed_block = routed.getChip().getBlock()
routes = def_routes(f"{os.environ['UOQ_ECO_SOURCE']}/6_final.def",
                    {net.getName() for net in routed_block.getNets()})


def pins(net):
    return sorted((iterm.getInst().getName(), iterm.getMTerm().getName(),
                   *iterm.getInst().getLocation(), iterm.getInst().getOrient())
                  for iterm in net.getITerms())


# ============================================================================
# Wires of the routed block
# ============================================================================

# Nets named in UOQ_ECO_FREE are routed again too, such as a held
# neighbour that the router could not pass in an earlier try
free = set(os.environ.get("UOQ_ECO_FREE", "").split())

changed = []
kept = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    base = routed_block.findNet(net.getName())
    if net.getName() not in free and base is not None and pins(base) == pins(net):
        # An unchanged net without a wire, such as an unread input, stays so
        if base.getWire() is not None:
            copy_wire(base, net, routes[net.getName()]["rects"])
            kept += 1
    else:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        changed.append(net.getName())

with open(f"{scratch}/changed_nets.txt", "w") as changed_file:
    changed_file.write("\n".join(changed) + "\n")
design.evalTclString(f"write_db {scratch}/edited.odb")

held = hold_nets(block, set(changed), routes)
design.evalTclString(f"write_def {scratch}/held.def")
print(f"ECO trial: {kept} nets keep the routed block's wires, {len(changed)} to route, {held} held")
