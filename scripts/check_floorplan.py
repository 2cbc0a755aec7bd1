#!/usr/bin/env python3
import fnmatch
import re
import sys

import odb

TARGET_UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 0.5  # percentage points
ASPECT_TOLERANCE = 0.001  # relative, on the die
FLUSH_TOLERANCE = 0.3  # um, about one row
TAP_SPACING = 14.0  # um, a macro is flush with the core edge or this far off
PIN_CHANNEL = 14.0  # um, least clear width at a macro pin edge
SIGNAL_TOP_LAYER = "M7"


SCAN_CHAINS = 9


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def macro_role(inst):
    name = inst.getName().lower()
    master = inst.getMaster().getName()
    if master == "fakeram_256x128":
        if "zc" in name:
            return "zc"
        if "track" in name:
            return "tracking"
    if master == "fakeram_256x64":
        match = re.search(r"(?:^|[^a-z])e([0-3])(?![0-9])", name) or re.search(r"\[([0-3])\\?\]", name)
        if match:
            return "e" + match.group(1)
    return None


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_floorplan.py SETTINGS [OVERRIDES ...] DATABASE")
    settings = {}
    for path in sys.argv[1:-1]:
        settings.update(read_settings(path))
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[-1])
    block = database.getChip().getBlock()
    tech = database.getTech()
    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    die = block.getDieArea()
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())

    # outline
    aspect = die.dx() / die.dy()
    check(abs(aspect / 1.5 - 1) <= ASPECT_TOLERANCE,
          f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um is 3:2 (ratio {aspect:.4f})")

    # utilization
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macro_area = sum(microns(block, m.getMaster().getWidth()) * microns(block, m.getMaster().getHeight())
                     for m in macros)
    synthesized = float(settings["PCA_SYNTH_AREA_UM2"])
    sized = 100 * (synthesized + macro_area) / core_area
    check(abs(sized - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"first synthesis ({synthesized:.0f} um2) and SRAMs ({macro_area:.0f} um2) fill {sized:.2f}% of the core, "
          f"target {TARGET_UTILIZATION}% +- {UTILIZATION_TOLERANCE}")
    placed_area = sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight())
                      for i in block.getInsts() if i.isPlaced())
    print(f"info  utilization as placed: {100 * placed_area / core_area:.2f}% (cells, taps and SRAMs over the core)")

    # macro orientation and edges
    plan = {}
    for entry in settings["PCA_MACRO_PLAN"].split():
        role, orientation, edges = entry.split(":")
        plan[role] = (orientation, edges.split("+"))
    found = {}
    for inst in macros:
        role = macro_role(inst)
        check(role is not None, f"{inst.getName()} has a role in the plan")
        if role:
            found.setdefault(role, []).append(inst)
    core_edges = {"west": core.xMin(), "east": core.xMax(), "south": core.yMin(), "north": core.yMax()}
    tolerance = FLUSH_TOLERANCE * block.getDbUnitsPerMicron()
    for role, (orientation, edges) in plan.items():
        insts = found.get(role, [])
        check(len(insts) == 1, f"{role}: one SRAM found ({len(insts)})")
        if len(insts) != 1:
            continue
        inst = insts[0]
        box = inst.getBBox()
        check(inst.getOrient() == orientation, f"{role}: orientation {inst.getOrient()}, planned {orientation}")
        sides = {"west": box.xMin(), "east": box.xMax(), "south": box.yMin(), "north": box.yMax()}
        for edge in edges:
            gap = abs(sides[edge] - core_edges[edge])
            check(gap <= tolerance, f"{role}: flush with the {edge} core edge ({microns(block, gap):.3f} um)")
        for edge, side in sides.items():
            gap = microns(block, abs(side - core_edges[edge]))
            check(gap <= FLUSH_TOLERANCE or gap >= TAP_SPACING,
                  f"{role}: {edge} side flush with the core or at least {TAP_SPACING} um off ({gap:.2f} um)")
        if role.startswith("e"):
            check(box.xMin() > (die.xMin() + die.xMax()) / 2, f"{role}: east of the die centre")

    # pin channels: clear of other SRAMs for PIN_CHANNEL in front of each pin edge
    for inst in macros:
        box = inst.getBBox()
        pins_east = inst.getOrient() in ("MY", "R180")
        reach = int(PIN_CHANNEL * block.getDbUnitsPerMicron())
        if pins_east:
            channel = (box.xMax(), box.yMin(), box.xMax() + reach, box.yMax())
        else:
            channel = (box.xMin() - reach, box.yMin(), box.xMin(), box.yMax())
        blocked = [o.getName() for o in macros if o is not inst
                   and o.getBBox().xMin() < channel[2] and channel[0] < o.getBBox().xMax()
                   and o.getBBox().yMin() < channel[3] and channel[1] < o.getBBox().yMax()]
        inside = channel[0] >= core.xMin() and channel[2] <= core.xMax()
        check(inside and not blocked,
              f"{inst.getName()}: pin channel of {PIN_CHANNEL} um {'east' if pins_east else 'west'} is clear")

    # keep-outs: no row inside each SRAM's halo
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    check(halo_x > 0 and halo_y > 0, f"SRAM halos set ({halo_x} x {halo_y} um)")
    for inst in macros:
        box = inst.getBBox()
        dx = int(halo_x * block.getDbUnitsPerMicron()) - 1
        dy = int(halo_y * block.getDbUnitsPerMicron()) - 1
        intruders = 0
        for row in block.getRows():
            rbox = row.getBBox()
            if (rbox.xMin() < box.xMax() + dx and box.xMin() - dx < rbox.xMax()
                    and rbox.yMin() < box.yMax() + dy and box.yMin() - dy < rbox.yMax()):
                intruders += 1
        check(intruders == 0, f"{inst.getName()}: no row within its halo ({intruders} found)")
    # partial during global placement, soft from then on
    limits = [b for b in block.getBlockages() if b.isSoft() or 0 < b.getMaxDensity() < 100]
    check(len(limits) >= len(macros) + 1,
          f"density limits on the pin channels and the centre ({len(limits)} blockages)")

    # pins on their edges and routing layers
    check(settings.get("MAX_ROUTING_LAYER") == SIGNAL_TOP_LAYER,
          f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, planned {SIGNAL_TOP_LAYER}")
    top_level = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    edges = [entry.rsplit(":", 1) for entry in settings["PCA_PIN_EDGES"].split()]
    die_edges = {"west": die.xMin(), "east": die.xMax(), "south": die.yMin(), "north": die.yMax()}
    misplaced, high, unplanned = [], [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        planned = [edge for pattern, edge in edges if fnmatch.fnmatchcase(name, pattern)]
        if not planned:
            unplanned.append(name)
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            misplaced.append(name + " (not placed)")
            continue
        for box in boxes:
            side = {"west": box.xMin(), "east": box.xMax(), "south": box.yMin(), "north": box.yMax()}
            if side[planned[0]] != die_edges[planned[0]]:
                misplaced.append(f"{name} (planned {planned[0]})")
            if box.getTechLayer().getRoutingLevel() > top_level:
                high.append(f"{name} on {box.getTechLayer().getName()}")
    check(not unplanned, f"every port has a planned edge {unplanned[:5]}")
    check(not misplaced, f"every port on its edge {misplaced[:5]}")
    check(not high, f"no signal pin above {SIGNAL_TOP_LAYER} {high[:5]}")
    wires_high = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                wires_high += 1
    check(wires_high == 0, f"no signal wire above {SIGNAL_TOP_LAYER} ({wires_high} found)")

    # scan: every flop a scan flop with its enable on scan_en, and once
    # stitched, nine chains with none ending on a synchronizer's first stage
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential()
             and not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("ICG")]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    check(flops and not plain, f"every flop is a scan flop ({len(flops)} flops, {len(plain)} plain {plain[:3]})")
    reaches = {}

    def from_scan_en(net):
        # through the buffer tree that the flow builds on scan_en
        if net is None:
            return False
        if net.getName() not in reaches:
            reaches[net.getName()] = False
            if any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
                reaches[net.getName()] = True
            else:
                drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
                if len(drivers) == 1 and drivers[0].getMaster().getName().startswith("BUF"):
                    inputs = [iterm for iterm in drivers[0].getITerms() if iterm.isInputSignal()]
                    reaches[net.getName()] = len(inputs) == 1 and from_scan_en(inputs[0].getNet())
        return reaches[net.getName()]

    enables = [inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDF")
               and not from_scan_en(inst.findITerm("SE").getNet())]
    check(not enables, f"every scan enable on scan_en ({len(enables)} not {enables[:3]})")
    def driver_flop(net):
        # back through the port buffers and inverters to the chain's last flop
        for _ in range(8):
            drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                return None
            inst = drivers[0]
            if inst.getMaster().isSequential():
                return inst
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
            if len(inputs) != 1:
                return None
            net = inputs[0].getNet()
        return None

    outputs = {}
    for bterm in block.getBTerms():
        if bterm.getName().startswith("scan_out") and bterm.getNet() is not None:
            outputs[bterm.getName()] = driver_flop(bterm.getNet())
    stitched = [inst for inst in outputs.values() if inst is not None and inst.getMaster().isSequential()]
    if stitched:
        check(len(stitched) == SCAN_CHAINS, f"{SCAN_CHAINS} chains end on scan_out ({len(stitched)} found)")
        ends = [inst.getName() for inst in stitched if "sync" in inst.getName() and "first_stage" in inst.getName()]
        check(not ends, f"no chain ends on a synchronizer's first stage {ends}")
    else:
        print("info  chains not stitched yet, so chain count and ends were not checked")

    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    sys.exit(1 if failures else 0)


main()
