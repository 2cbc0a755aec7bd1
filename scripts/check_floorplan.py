#!/usr/bin/env python3
import fnmatch
import math
import re
import sys

import odb

sys.path.insert(0, sys.path[0] + "/../flow")
from sram_roles import macro_role, macro_slice  # noqa: E402
from flow_settings import island_gaps, read_settings, spare_plan  # noqa: E402
from spare_distance import BUCKET, centre, largest_distances, outside_macros, physical  # noqa: E402

UTILIZATION_TOLERANCE = 0.5  # percentage points
ASPECT_TOLERANCE = 0.001  # relative, on the die
FLUSH_TOLERANCE = 0.3  # um, about one row
TAP_SPACING = 14.0  # um, a macro is flush with the core edge or this far off
PIN_CHANNEL = 14.0  # um, least clear width at a macro pin edge
SIGNAL_TOP_LAYER = "M7"


SCAN_CHAINS = 9
SHOWN = 10  # findings printed of each kind


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def traces_to_clock(net, seen):
    """True when the net is the clk port's or hangs below it through buffers alone."""
    name = net.getName()
    if name not in seen:
        seen[name] = False
        if any(bterm.getName() == "clk" for bterm in net.getBTerms()):
            seen[name] = True
        else:
            drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) == 1 and drivers[0].getMaster().getName().startswith(("BUF", "HB")):
                inputs = [iterm for iterm in drivers[0].getITerms() if iterm.isInputSignal()]
                seen[name] = len(inputs) == 1 and inputs[0].getNet() is not None \
                    and traces_to_clock(inputs[0].getNet(), seen)
    return seen[name]


def tcl_round(value):
    return math.floor(value + 0.5) if value >= 0 else math.ceil(value - 0.5)


def planned_islands(block, settings, plan):
    """Island origins as flow/spares.tcl places them on the grid, replayed step for step."""
    prefix = settings["PCA_SPARE_PREFIX"]
    columns, grid_rows = (int(value) for value in settings["PCA_SPARE_GRID"].split())
    database = block.getDb()
    core = block.getCoreArea()

    # island width, the cells in two rows balanced by width
    widths = sorted((database.findMaster(master).getWidth() for _, master in plan.values()), reverse=True)
    lower_width = upper_width = 0
    for width in widths:
        if lower_width <= upper_width:
            lower_width += width
        else:
            upper_width += width
    island_width = max(lower_width, upper_width)

    # free stretches of each row, less the cells that were fixed before the spares
    site = block.getRows()[0].getSite()
    site_width, row_height = site.getWidth(), site.getHeight()
    stretches, taken = {}, {}
    for row in block.getRows():
        box = row.getBBox()
        stretches.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    for inst in block.getInsts():
        if inst.getPlacementStatus() not in ("LOCKED", "FIRM", "COVER") or inst.getName().startswith(prefix):
            continue
        box = inst.getBBox()
        for y in range(box.yMin(), box.yMax(), row_height):
            taken.setdefault(y, []).append((box.xMin(), box.xMax()))

    def free(y, x):
        for low, high in stretches[y]:
            if low <= x and x + island_width <= high:
                return not any(x < span_high and span_low < x + island_width for span_low, span_high in taken.get(y, ()))
        return False

    pitch_x = (core.xMax() - core.xMin()) / columns
    pitch_y = (core.yMax() - core.yMin()) / grid_rows
    islands = []
    for row in range(grid_rows):
        for column in range(columns):
            target_x = core.xMin() + (column + 0.5) * pitch_x
            target_y = core.yMin() + (row + 0.5) * pitch_y
            best = None
            for y in sorted(stretches):
                if y + row_height not in stretches:
                    continue
                dy = abs(y + row_height - target_y)
                if best is not None and dy >= best[0]:
                    continue
                start = tcl_round((target_x - island_width / 2 - core.xMin()) / site_width) * site_width + core.xMin()
                step = 0
                while step * site_width < pitch_x:
                    found = False
                    for x in (start - step * site_width, start + step * site_width):
                        if free(y, x) and free(y + row_height, x):
                            cost = dy + abs(x + island_width / 2 - target_x)
                            if best is None or cost < best[0]:
                                best = (cost, x, y)
                            found = True
                    if found:
                        break
                    step += 1
            if best is None:
                continue
            _, x, y = best
            if any(abs(other_x - x) < pitch_x / 2 and abs(other_y - y) < pitch_y / 2 for other_x, other_y in islands):
                continue
            islands.append((x, y))
            for row_y in (y, y + row_height):
                taken.setdefault(row_y, []).append((x, x + island_width))
    return islands


def check_spares(block, settings, report):
    prefix = settings["PCA_SPARE_PREFIX"]
    plan = spare_plan(settings)
    limit = float(settings["PCA_SPARE_DISTANCE_UM"])
    dbu = block.getDbUnitsPerMicron()
    pattern = re.compile(rf"^{re.escape(prefix)}(\d{{3}})_(.+)$")

    # islands against the plan
    islands, unplanned, cells = {}, [], []
    cell_area = spare_area = 0
    scan_nets = set()
    # Global placement leaves some cells over an SRAM, which legalization
    # moves out, so those are measured from the SRAM's nearest edge.
    macros = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
              for box in (inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock())]
    core_area = block.getCoreArea()
    core_box = (core_area.xMin(), core_area.yMin(), core_area.xMax(), core_area.yMax())
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if physical(master):
            continue
        area = master.getWidth() * master.getHeight()
        cell_area += area
        match = pattern.match(name)
        if match and match.group(2) in plan:
            islands.setdefault(int(match.group(1)), {})[match.group(2)] = inst
            spare_area += area
        elif name.startswith(prefix):
            unplanned.append(f"{name}: not a cell of the island plan")
        else:
            cells.append((*outside_macros(*centre(inst), macros, core_box), name))
            scan_input = inst.findITerm("SI") if master.isSequential() else None
            if scan_input is not None and scan_input.getNet() is not None:
                scan_nets.add(scan_input.getNet().getName())
    missing = []
    if not islands:
        missing.append(f"no instance named {prefix}NNN_<cell> of the island plan")
    missing += island_gaps({number: {cell: inst.getMaster().getName() for cell, inst in island.items()}
                            for number, island in islands.items()}, plan, prefix)
    report(f"every island has the planned {len(plan)} cells", missing + unplanned)
    planned = len(planned_islands(block, settings, plan))
    columns, grid_rows = settings["PCA_SPARE_GRID"].split()
    count = [] if len(islands) == planned else [f"spare islands: {len(islands)} found, {planned} planned on the"
                                                 f" {columns} by {grid_rows} grid"]
    report(f"{planned} islands, as many as the {columns} by {grid_rows} grid places", count)

    # placement and dont_touch
    spares = [(number, cell, inst) for number, island in sorted(islands.items()) for cell, inst in island.items()]
    report("every spare placed FIRM", [f"{inst.getName()}: {inst.getPlacementStatus()}"
                                       for _, _, inst in spares if inst.getPlacementStatus() != "FIRM"])
    clock_port = block.findBTerm("clk")
    tree_built = clock_port is not None and clock_port.getNet() is not None and not any(
        iterm.getInst().getMaster().isSequential() for iterm in clock_port.getNet().getITerms())
    untouched = [f"{inst.getName()}: no dont_touch" for _, _, inst in spares
                 if not inst.isDoNotTouch() and (tree_built or not inst.getMaster().isSequential())]
    tie_nets = {}
    for net in block.getNets():
        if net.getName().startswith(prefix):
            tie_nets[net.getName()] = net
            if not net.isDoNotTouch():
                untouched.append(f"{net.getName()}: no dont_touch")
    report("every spare and tie net dont_touch (the tree is built, so the flops too)" if tree_built else
           "every spare but the flops and every tie net dont_touch (the flops only after the tree)", untouched)

    # inputs on the island's own tie net, flops on the ungated clock, outputs open
    wrong_inputs, clocks, outputs, scan = [], [], [], []
    seen = {}
    for number, cell, inst in spares:
        tie_name = f"{prefix}{number:03d}_lo"
        sequential = inst.getMaster().isSequential()
        for mterm in inst.getMaster().getMTerms():
            if sequential and mterm.getName() in ("SI", "SE"):
                scan.append(f"{inst.getName()}: {inst.getMaster().getName()} has the scan pin {mterm.getName()}")
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            net = iterm.getNet()
            pin = f"{inst.getName()}/{mterm.getName()}"
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            if net is not None and net.getName() in scan_nets:
                scan.append(f"{pin}: on {net.getName()}, the net of a scan flop's SI")
            if mterm.getIoType() == "OUTPUT":
                if cell == "tie":
                    if net is None or net.getName() != tie_name:
                        wrong_inputs.append(f"{pin}: drives {net.getName() if net else 'no net'}, not {tie_name}")
                elif net is not None and net.getITermCount() + net.getBTermCount() > 1:
                    outputs.append(f"{pin}: on {net.getName()} with {net.getITermCount() - 1} more pins"
                                   f" and {net.getBTermCount()} ports")
            elif sequential and mterm.getSigType() == "CLOCK":
                if net is None or not traces_to_clock(net, seen):
                    clocks.append(f"{pin}: on {net.getName() if net else 'no net'}, which does not come from the clk"
                                  f" port through buffers alone")
            elif net is None or net.getName() != tie_name:
                wrong_inputs.append(f"{pin}: on {net.getName() if net else 'no net'}, not {tie_name}")
    for name, net in sorted(tie_nets.items()):
        match = re.match(rf"^{re.escape(prefix)}(\d{{3}})_lo$", name)
        if not match or int(match.group(1)) not in islands:
            wrong_inputs.append(f"{name}: a net with the spare prefix on no island")
            continue
        island = f"{prefix}{match.group(1)}_"
        for bterm in net.getBTerms():
            wrong_inputs.append(f"{name}: carries the port {bterm.getName()}")
        for iterm in net.getITerms():
            inst = iterm.getInst()
            mterm = iterm.getMTerm()
            tie = inst.getName() == island + "tie" and mterm.getIoType() == "OUTPUT"
            spare_input = inst.getName().startswith(island) and mterm.getIoType() == "INPUT" \
                and mterm.getSigType() != "CLOCK"
            if not (tie or spare_input):
                wrong_inputs.append(f"{name}: carries {inst.getName()}/{mterm.getName()}")
    for number in islands:
        if f"{prefix}{number:03d}_lo" not in tie_nets:
            wrong_inputs.append(f"{prefix}{number:03d}_lo: missing")
    report("every spare input on its own island's tie net, and the tie nets on nothing else", wrong_inputs)
    report("every spare flop clocked from the clk port through buffers alone", clocks)
    report("every spare output open", outputs)
    report("no spare flop with scan pins, and no spare on the net of a scan flop's SI", scan)

    # distance from every standard cell to the nearest spare of each type
    kinds = list(dict.fromkeys(kind for kind, _ in plan.values() if kind != "tie"))
    points = {kind: [centre(inst) for _, cell, inst in spares if plan[cell] == (kind, inst.getMaster().getName())]
              for kind in kinds}
    counts = {kind: len(points[kind]) for kind in kinds}
    worst = {kind: (distance, cell and (cell[2], cell[0] / dbu, cell[1] / dbu))
             for kind, (distance, cell) in largest_distances(cells, points, BUCKET * dbu).items()}
    far = []
    for kind in kinds:
        distance, cell = worst[kind]
        if not counts[kind]:
            far.append(f"{kind}: no spare of this type")
        elif distance / dbu > limit:
            far.append(f"{kind}: {cell[0]} at ({cell[1]:.2f}, {cell[2]:.2f}) um is {distance / dbu:.2f} um from the"
                       f" nearest, limit {limit:g}")
    report(f"every standard cell within {limit:g} um of a spare of each type", far)
    if not cells:
        report("standard cells found for the spare distance", ["none found"])

    spread = ", ".join(f"{kind} {worst[kind][0] / dbu:.2f} um at {worst[kind][1][0]} ({worst[kind][1][1]:.2f},"
                       f" {worst[kind][1][2]:.2f})" for kind in kinds if worst[kind][1] is not None)
    tally = ", ".join(f"{kind} {sum(1 for _, cell, _ in spares if plan[cell][0] == kind)}" for kind in kinds + ["tie"])
    print(f"info  spares: {len(islands)} islands, {tally}; {spare_area / dbu ** 2:.1f} um2, "
          f"{100 * spare_area / max(cell_area, 1):.2f}% of {cell_area / dbu ** 2:.1f} um2 of standard cells "
          f"(spares in, SRAMs, taps, fillers and decaps out); largest distance centre to centre: {spread or 'none'}")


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

    def report(label, findings):
        if not findings:
            print("pass  " + label)
        for finding in findings[:SHOWN]:
            print("FAIL  " + finding)
        if len(findings) > SHOWN:
            print(f"FAIL  {len(findings) - SHOWN} more like these ({label})")
        failures.extend(findings)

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
    target = float(settings.get("PCA_TARGET_UTILIZATION", "nan"))
    sized = 100 * (synthesized + macro_area) / core_area
    check(abs(sized - target) <= UTILIZATION_TOLERANCE,
          f"first synthesis ({synthesized:.0f} um2) and SRAMs ({macro_area:.0f} um2) fill {sized:.2f}% of the core, "
          f"target {target}% +- {UTILIZATION_TOLERANCE}")
    placed_area = sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight())
                      for i in block.getInsts() if i.isPlaced())
    print(f"info  utilization as placed: {100 * placed_area / core_area:.2f}% (cells, taps and SRAMs over the core)")

    # macro orientation and edges, each role of one SRAM or of the slices of its wrapper
    plan = {}
    for entry in settings["PCA_MACRO_PLAN"].split():
        role, orientations, edges = entry.split(":")
        plan[role] = (orientations.split(","), edges.split("+"))
    slices = {role: int(count) for role, count in
              (entry.split(":") for entry in settings.get("PCA_MACRO_SLICES", "").split())}
    found = {}
    for inst in macros:
        role = macro_role(inst)
        check(role is not None, f"{inst.getName()} has a role in the plan")
        if role:
            found.setdefault(role, []).append(inst)
    core_edges = {"west": core.xMin(), "east": core.xMax(), "south": core.yMin(), "north": core.yMax()}
    tolerance = FLUSH_TOLERANCE * block.getDbUnitsPerMicron()
    channels = []
    for role, (orientations, edges) in plan.items():
        insts = sorted(found.get(role, []), key=macro_slice)
        count = slices.get(role, 1)
        check(len(insts) == count, f"{role}: {count} SRAM {'slices' if count > 1 else 'macro'} found ({len(insts)})")
        check([macro_slice(inst) for inst in insts] == list(range(len(insts))),
              f"{role}: slices numbered 0 to {len(insts) - 1}")
        if len(insts) != count or count % len(orientations):
            check(count % len(orientations) == 0, f"{role}: {count} slices fill {len(orientations)} columns")
            continue
        rows = count // len(orientations)
        columns = {}
        for inst in insts:
            column = macro_slice(inst) // rows
            columns.setdefault(column, []).append(inst)
            planned = orientations[column]
            check(inst.getOrient() == planned, f"{inst.getName()}: orientation {inst.getOrient()}, planned {planned}"
                  if count > 1 else f"{role}: orientation {inst.getOrient()}, planned {planned}")
            box = inst.getBBox()
            sides = {"west": box.xMin(), "east": box.xMax(), "south": box.yMin(), "north": box.yMax()}
            for edge, side in sides.items():
                gap = microns(block, abs(side - core_edges[edge]))
                check(gap <= FLUSH_TOLERANCE or gap >= TAP_SPACING,
                      f"{inst.getName()}: {edge} side flush with the core or at least {TAP_SPACING} um off ({gap:.2f} um)")
            if role.startswith("e"):
                check(box.xMin() > (die.xMin() + die.xMax()) / 2, f"{inst.getName()}: east of the die centre")
        # the slices of one column stacked without a gap, the columns side by side
        for column, stack in columns.items():
            stack.sort(key=lambda inst: inst.getBBox().yMin())
            for lower, upper in zip(stack, stack[1:]):
                gap = microns(block, upper.getBBox().yMin() - lower.getBBox().yMax())
                planned_gap = float(settings.get("PCA_MACRO_STACK_GAP", "0"))
                check(planned_gap <= gap <= planned_gap + FLUSH_TOLERANCE,
                      f"{role}: column {column} slices stacked {gap:.3f} um apart, planned {planned_gap:g} um")
        boxes = [inst.getBBox() for inst in insts]
        sides = {"west": min(b.xMin() for b in boxes), "east": max(b.xMax() for b in boxes),
                 "south": min(b.yMin() for b in boxes), "north": max(b.yMax() for b in boxes)}
        for edge in edges:
            gap = abs(sides[edge] - core_edges[edge])
            check(gap <= tolerance, f"{role}: flush with the {edge} core edge ({microns(block, gap):.3f} um)")
        # channels as flow/macros.tcl sets their density: in front of a column
        # whose pins face out of the role, or between two facing columns
        reach = int(float(settings.get("PCA_PIN_CHANNEL", "20")) * block.getDbUnitsPerMicron())
        index = 0
        while index < len(orientations):
            stack = columns[index]
            low = min(inst.getBBox().yMin() for inst in stack)
            high = max(inst.getBBox().yMax() for inst in stack)
            east = orientations[index] in ("MY", "R180")
            edge_x = (max if east else min)(inst.getBBox().xMax() if east else inst.getBBox().xMin() for inst in stack)
            if east and index + 1 < len(orientations) and orientations[index + 1] not in ("MY", "R180"):
                facing = columns[index + 1]
                low = min(low, *(inst.getBBox().yMin() for inst in facing))
                high = max(high, *(inst.getBBox().yMax() for inst in facing))
                channels.append((role, edge_x, low, min(inst.getBBox().xMin() for inst in facing), high))
                index += 2
                continue
            if east:
                channels.append((role, edge_x, low, edge_x + reach, high))
            elif index == 0 or orientations[index - 1] not in ("MY", "R180"):
                channels.append((role, edge_x - reach, low, edge_x, high))
            index += 1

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
    # partial during global placement, soft from then on; one on each channel and one on the centre
    limits = [b for b in block.getBlockages() if b.isSoft() or 0 < b.getMaxDensity() < 100]
    for role, x1, y1, x2, y2 in channels:
        covered = [b for b in limits if b.getBBox().xMin() <= x1 + tolerance and b.getBBox().xMax() >= x2 - tolerance
                   and b.getBBox().yMin() <= y1 + tolerance and b.getBBox().yMax() >= y2 - tolerance]
        check(covered, f"{role}: density limit on the channel at x = {microns(block, x1):.2f} to {microns(block, x2):.2f} um")
    check(len(limits) >= len(channels) + 1,
          f"density limits on the {len(channels)} pin channels and the centre ({len(limits)} blockages)")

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
    spare_prefix = settings.get("PCA_SPARE_PREFIX") or None
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential()
             and not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("ICG")
             and not (spare_prefix and inst.getName().startswith(spare_prefix))]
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

    # spare islands, whose flops are left out of the scan checks above
    if spare_prefix:
        check_spares(block, settings, report)
    else:
        print("info  PCA_SPARE_PREFIX not set, so no spare islands were checked")

    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    sys.exit(1 if failures else 0)


main()
