# ============================================================================
# eco_wires.py : hold, fingerprint and copy routed wires
# ============================================================================

import hashlib

import odb


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via, *shape.getViaXY()))
            else:
                box = shape.getBox()
                shapes.append(("wire", shape.getTechLayer(),
                               box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def fingerprint(net):
    wire = net.getWire()
    if wire is None:
        return None
    text = repr([(kind, item.getName(), *place) for kind, item, *place in wire_shapes(wire)])
    return hashlib.sha256(text.encode()).hexdigest()


def routed_signal_nets(block):
    return [net for net in block.getNets() if not net.isSpecial() and net.getWire() is not None]


# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# The detailed router rips up and reroutes any regular net near a change, so
# every net that must keep its wires becomes a special net whose wires are
# special wires of the same shapes. The router then sees them as fixed.
# Their old route guides would point it at nets that it no longer routes.
def hold_nets(block, free_names):
    held = 0
    for net in routed_signal_nets(block):
        if net.getName() in free_names:
            continue
        special_wire = odb.dbSWire_create(net, "ROUTED")
        for kind, item, *place in wire_shapes(net.getWire()):
            odb.dbSBox_create(special_wire, item, *place, "NONE")
        net.clearGuides()
        net.setSpecial()
        odb.dbWire_destroy(net.getWire())
        held += 1
    return held


# ----------------------------------------------------------------------------
# Wire copy between databases
# ----------------------------------------------------------------------------

def copy_wire(source_net, target_net):
    """Encode the source net's wire, from another database, on the target net."""
    target_block = target_net.getBlock()
    tech = target_block.getTech()
    decoder = odb.dbWireDecoder()
    decoder.begin(source_net.getWire())
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target_net))
    junctions = {}
    point = None

    def layer(source_layer):
        return tech.findLayer(source_layer.getName())

    def block_via(source_via):
        via = target_block.findVia(source_via.getName())
        if via is None:
            raise RuntimeError(f"via {source_via.getName()} of {source_net.getName()} "
                               "is not in the target block")
        return via

    def instance_term(source_iterm):
        inst = target_block.findInst(source_iterm.getInst().getName())
        return inst.findITerm(source_iterm.getMTerm().getName())

    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(layer(decoder.getLayer()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()],
                                 layer(decoder.getLayer()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()],
                                       layer(decoder.getLayer()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(*point)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(*point)
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(block_via(decoder.getVia()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder's own rectangle getter takes output arguments,
            # which Python cannot pass, so the patch comes from the shape
            patch = odb.dbShape()
            source_net.getWire().getShape(decoder.getJunctionId(), patch)
            box = patch.getBox()
            encoder.addRect(box.xMin() - point[0], box.yMin() - point[1],
                            box.xMax() - point[0], box.yMax() - point[1])
        elif opcode == odb.dbWireDecoder.ITERM:
            encoder.addITerm(instance_term(decoder.getITerm()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        else:
            raise RuntimeError(f"wire opcode {opcode} of {source_net.getName()} is not copied")
        opcode = decoder.next()
    encoder.end()
