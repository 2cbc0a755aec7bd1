import odb

Decoder = odb.dbWireDecoder
RECT_OPCODE = 14


class WireError(Exception):
    pass


def decode(wire):
    """The wire's steps, with layers, vias and rules by name."""
    steps = []
    decoder = Decoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        index = decoder.getJunctionId()
        if opcode == Decoder.END_DECODE:
            return steps
        if opcode == Decoder.PATH:
            steps.append(("path", index, decoder.getLayer().getName(), decoder.getWireType()))
        elif opcode == Decoder.JUNCTION:
            steps.append(("junction", index, decoder.getJunctionValue(), decoder.getWireType()))
        elif opcode == Decoder.SHORT:
            steps.append(("short", index, decoder.getJunctionValue(), decoder.getLayer().getName(),
                          decoder.getWireType()))
        elif opcode == Decoder.VWIRE:
            steps.append(("vwire", index, decoder.getJunctionValue(), decoder.getLayer().getName(),
                          decoder.getWireType()))
        elif opcode == Decoder.RULE:
            rule = decoder.getRule()
            steps.append(("rule", index, rule.getNonDefaultRule().getName(), rule.getLayer().getName()))
        elif opcode == Decoder.POINT:
            x, y = decoder.getPoint()
            steps.append(("point", index, x, y))
        elif opcode == Decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            steps.append(("point_ext", index, x, y, extension))
        elif opcode == Decoder.TECH_VIA:
            steps.append(("tech_via", index, decoder.getTechVia().getName()))
        elif opcode == Decoder.VIA:
            steps.append(("via", index, decoder.getVia().getName()))
        elif opcode == Decoder.RECT:
            # the decoder's rectangle has no binding here, so it is read from
            # the wire's own data: the opcode and its three operands
            if wire.getOpcode(index) & 0x1F != RECT_OPCODE:
                raise WireError(f"rectangle at {index} of {wire.getNet().getName()} not found")
            steps.append(("rect", index) + tuple(wire.getData(index + offset) for offset in range(4)))
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            steps.append(("iterm", index, iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif opcode == Decoder.BTERM:
            steps.append(("bterm", index, decoder.getBTerm().getName()))
        else:
            raise WireError(f"opcode {opcode} in {wire.getNet().getName()} not handled")


def find_via(block, name):
    via = block.getDataBase().getTech().findVia(name)
    if via:
        return via
    return block.findVia(name)


def copy_block_via(source, block):
    """A block via of the router's session, made again in the revision."""
    via = odb.dbVia_create(block, source.getName())
    if source.hasParams():
        via.setViaParams(source.getViaParams())
    else:
        for box in source.getBoxes():
            layer = block.getDataBase().getTech().findLayer(box.getTechLayer().getName())
            odb.dbBox_create(via, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return via


def encode(net, steps, source_block=None, shift=(0, 0)):
    """Writes the steps as the net's wire, which must not exist yet."""
    block = net.getBlock()
    tech = block.getDataBase().getTech()
    if net.getWire():
        raise WireError(f"{net.getName()} already has a wire")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    dx, dy = shift
    pending = None

    def rule_for(step):
        ndr = block.findNonDefaultRule(step[2])
        if ndr is None:
            raise WireError(f"rule {step[2]} of {net.getName()} not in the revision")
        return ndr.getLayerRule(tech.findLayer(step[3]))

    def start(path, rule=None):
        kind = path[0]
        if kind == "path":
            layer = tech.findLayer(path[2])
            if rule:
                encoder.newPath(layer, path[3], rule)
            else:
                encoder.newPath(layer, path[3])
        elif kind == "junction":
            if rule:
                encoder.newPath(junctions[path[2]], path[3], rule)
            else:
                encoder.newPath(junctions[path[2]], path[3])
        elif kind == "short":
            layer = tech.findLayer(path[3])
            if rule:
                encoder.newPathShort(junctions[path[2]], layer, path[4], rule)
            else:
                encoder.newPathShort(junctions[path[2]], layer, path[4])
        else:
            layer = tech.findLayer(path[3])
            if rule:
                encoder.newPathVirtualWire(junctions[path[2]], layer, path[4], rule)
            else:
                encoder.newPathVirtualWire(junctions[path[2]], layer, path[4])

    for step in steps:
        kind = step[0]
        if kind in ("path", "junction", "short", "vwire"):
            if pending:
                start(pending)
            pending = step
            continue
        if kind == "rule":
            if not pending:
                raise WireError(f"rule without a path in {net.getName()}")
            start(pending, rule_for(step))
            pending = None
            continue
        if pending:
            start(pending)
            pending = None
        if kind == "point":
            junctions[step[1]] = encoder.addPoint(step[2] + dx, step[3] + dy)
        elif kind == "point_ext":
            junctions[step[1]] = encoder.addPoint(step[2] + dx, step[3] + dy, step[4])
        elif kind == "tech_via":
            junctions[step[1]] = encoder.addTechVia(tech.findVia(step[2]))
        elif kind == "via":
            via = block.findVia(step[2])
            if via is None:
                if source_block is None:
                    raise WireError(f"via {step[2]} of {net.getName()} not in the revision")
                via = copy_block_via(source_block.findVia(step[2]), block)
            junctions[step[1]] = encoder.addVia(via)
        elif kind == "rect":
            encoder.addRect(*step[2:6])
        elif kind == "iterm":
            inst = block.findInst(step[2])
            iterm = inst.findITerm(step[3]) if inst else None
            if iterm is None:
                raise WireError(f"pin {step[2]}/{step[3]} of {net.getName()} not in the revision")
            encoder.addITerm(iterm)
        elif kind == "bterm":
            bterm = block.findBTerm(step[2])
            if bterm is None:
                raise WireError(f"port {step[2]} of {net.getName()} not in the revision")
            encoder.addBTerm(bterm)
    if pending:
        start(pending)
    encoder.end()
    return wire


def subtract(box, cut):
    """The pieces of a box (x1, y1, x2, y2) outside another."""
    if cut[0] >= box[2] or cut[2] <= box[0] or cut[1] >= box[3] or cut[3] <= box[1]:
        return [box]
    pieces = []
    if box[0] < cut[0]:
        pieces.append((box[0], box[1], cut[0], box[3]))
    if cut[2] < box[2]:
        pieces.append((cut[2], box[1], box[2], box[3]))
    low_x, high_x = max(box[0], cut[0]), min(box[2], cut[2])
    if box[1] < cut[1]:
        pieces.append((low_x, box[1], high_x, cut[1]))
    if cut[3] < box[3]:
        pieces.append((low_x, cut[3], high_x, box[3]))
    return pieces


def via_layers(via):
    return sorted({box.getTechLayer().getName() for box in via.getBoxes()})


def wire_shapes(wire):
    """Segments and vias from odb's own path walk, and the rectangles that it skips."""
    shapes = []
    walk = odb.dbWirePathItr()
    walk.begin(wire)
    path = odb.dbWirePath()
    while walk.getNextPath(path):
        piece = odb.dbWirePathShape()
        while walk.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                shapes.append(("via", via.getName(), x, y))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax()))
    layer = None
    x = y = None
    for step in decode(wire):
        kind = step[0]
        if kind == "path":
            layer = step[2]
        elif kind in ("short", "vwire"):
            layer = step[3]
        elif kind in ("point", "point_ext"):
            x, y = step[2], step[3]
        elif kind == "junction":
            # a rectangle right after a junction would need the junction's point
            x = y = None
        elif kind == "rect":
            if x is None:
                raise WireError(f"rectangle without a point in {wire.getNet().getName()}")
            shapes.append((layer, x + step[2], y + step[3], x + step[4], y + step[5]))
    return shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                shapes.append(("via", via.getName(), x, y))
            else:
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(),
                               box.xMax(), box.yMax()))
    return shapes


def net_shapes(net):
    shapes = special_shapes(net)
    if net.getWire():
        shapes += wire_shapes(net.getWire())
    return sorted(shapes)


def shape_layers(shape, block):
    if shape[0] == "via":
        return via_layers(find_via(block, shape[1]))
    return [shape[0]]
