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
# The wire path iterator leaves out the router's patches, so they come from
# the DEF of the same layout (def_routes), or the router would not see them.
def hold_nets(block, free_names, routes):
    held = 0
    tech = block.getTech()
    for net in routed_signal_nets(block):
        if net.getName() in free_names:
            continue
        special_wire = odb.dbSWire_create(net, "ROUTED")
        for kind, item, *place in wire_shapes(net.getWire()):
            odb.dbSBox_create(special_wire, item, *place, "NONE")
        for layer, *box in routes.get(net.getName(), {}).get("patches", []):
            odb.dbSBox_create(special_wire, tech.findLayer(layer), *box, "NONE")
        net.clearGuides()
        net.setSpecial()
        odb.dbWire_destroy(net.getWire())
        held += 1
    return held


# ----------------------------------------------------------------------------
# Wire copy between databases
# ----------------------------------------------------------------------------

def def_routes(def_path, names):
    """Each named net's routing statements and patches, from a DEF's NETS section."""
    routes = {}
    net_name = None
    in_nets = False
    with open(def_path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                in_nets = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not in_nets:
                continue
            if words[0] == "-":
                net_name = words[1] if words[1] in names else None
                if net_name is not None:
                    routes[net_name] = {"text": [], "rects": [], "patches": []}
            if net_name is None:
                continue
            if words[0] in ("+", "NEW") and ("ROUTED" in words or words[0] == "NEW"):
                routes[net_name]["text"].append(" ".join(words).rstrip(" ;"))
            if "RECT" in words:
                at = words.index("RECT")
                rect = tuple(int(word) for word in words[at + 2:at + 6])
                routes[net_name]["rects"].append(rect)
                layer_at = words.index("NEW" if words[0] == "NEW" else "ROUTED") + 1
                point_at = words.index("(", layer_at)
                x, y = int(words[point_at + 1]), int(words[point_at + 2])
                routes[net_name]["patches"].append((words[layer_at], x + rect[0], y + rect[1],
                                                    x + rect[2], y + rect[3]))
            if words[-1] == ";":
                net_name = None
    return routes


# Python cannot take the decoder's rectangle, whose getter has output
# arguments, so a net's patches come in their order from the DEF that the
# source database was read from
def copy_wire(source_net, target_net, rects=()):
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
    patches = list(rects)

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

    # A path of a net with a non-default rule carries the rule as the next
    # opcode, and the encoder takes it with the path
    def path_rule():
        if decoder.peek() != odb.dbWireDecoder.RULE:
            return ()
        decoder.next()
        source_rule = decoder.getRule()
        rule = target_block.findNonDefaultRule(source_rule.getNonDefaultRule().getName())
        if rule is None:
            raise RuntimeError(f"rule of {source_net.getName()} is not in the target block")
        return (rule.getLayerRule(layer(source_rule.getLayer())),)

    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.PATH:
            path_layer, wire_type = layer(decoder.getLayer()), decoder.getWireType()
            encoder.newPath(path_layer, wire_type, *path_rule())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            junction, wire_type = junctions[decoder.getJunctionValue()], decoder.getWireType()
            encoder.newPath(junction, wire_type, *path_rule())
        elif opcode == odb.dbWireDecoder.SHORT:
            junction, path_layer = junctions[decoder.getJunctionValue()], layer(decoder.getLayer())
            wire_type = decoder.getWireType()
            encoder.newPathShort(junction, path_layer, wire_type, *path_rule())
        elif opcode == odb.dbWireDecoder.VWIRE:
            junction, path_layer = junctions[decoder.getJunctionValue()], layer(decoder.getLayer())
            wire_type = decoder.getWireType()
            encoder.newPathVirtualWire(junction, path_layer, wire_type, *path_rule())
        elif opcode == odb.dbWireDecoder.POINT:
            junctions[decoder.getJunctionId()] = encoder.addPoint(*decoder.getPoint())
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            junctions[decoder.getJunctionId()] = encoder.addPoint(*decoder.getPoint_ext())
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(block_via(decoder.getVia()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            if not patches:
                raise RuntimeError(f"{source_net.getName()} has more patches than its DEF")
            encoder.addRect(*patches.pop(0))
        elif opcode == odb.dbWireDecoder.ITERM:
            encoder.addITerm(instance_term(decoder.getITerm()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        else:
            raise RuntimeError(f"wire opcode {opcode} of {source_net.getName()} is not copied")
        opcode = decoder.next()
    encoder.end()
    if patches:
        raise RuntimeError(f"{source_net.getName()} has fewer patches than its DEF")
