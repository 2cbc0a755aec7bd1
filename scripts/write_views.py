#!/usr/bin/env python3
# usage: scripts/write_views.py WORK HANDOFF SLEW_CLOCK SLEW_DATA SLEW_RESET
# WORK holds figures_CORNER_MODE.txt of scripts/view_figures.tcl, model_CORNER.lib of write_timing_model and
# ports_CORNER_flat.txt of scripts/clock_table.tcl, whose reset figures are taken at SLEW_RESET. The late and early
# views of every corner and mode and pca_instance.sdc go to HANDOFF.
import re
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
SIDES = ("late", "early")
RESETS = ("rst_n", "hresetn")
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}
GENERATOR = "scripts/write_views.py"


def fail(message):
    sys.exit(f"write_views: FAIL {message}")


# liberty groups as [name, arguments, items], an item being a group or a (text) statement
def parse(text, path):
    tokens = re.findall(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|[{}]|[^{}"]+?(?=[{}"]|$)', text, re.S)
    root = ["", "", []]
    stack = [root]
    pending = ""
    for token in tokens:
        if token.startswith("/*"):
            continue
        if token == "{":
            end = pending.rfind(";") + 1
            flush(stack[-1], pending[:end])
            pending = pending[end:]
            header = re.match(r'\s*([\w.]+)\s*\((.*)\)\s*$', pending, re.S)
            if not header:
                fail(f"{path}: cannot parse '{pending.strip()[:60]}'")
            group = [header.group(1), header.group(2).strip(), []]
            stack[-1][2].append(group)
            stack.append(group)
            pending = ""
        elif token == "}":
            flush(stack[-1], pending)
            pending = ""
            stack.pop()
            if not stack:
                fail(f"{path}: unbalanced braces")
        else:
            pending += token
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root


def flush(group, text):
    for statement in re.findall(r'(?:[^;"]|"[^"]*")+;', text):
        if statement.strip():
            group[2].append(statement.strip())


def emit(group, indent, lines):
    lines.append(f'{indent}{group[0]} ({group[1]}) {{')
    for item in group[2]:
        if isinstance(item, list):
            emit(item, indent + "  ", lines)
        else:
            lines.append(f"{indent}  {item}")
    lines.append(f"{indent}}}")


def groups(group, name):
    return [item for item in group[2] if isinstance(item, list) and item[0] == name]


def statement(group, name):
    for item in group[2]:
        if isinstance(item, str) and re.match(rf"{name}\s*[:(]", item):
            return item
    return None


def pin_name(group):
    return group[1].strip('"')


# figures of one corner and mode
def read_figures(path):
    figures = {"clocks": {}, "checks": {}, "outputs": {}, "gates": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("view "):
        fail(f"{path}: no view line")
    for line in lines[1:]:
        fields = line.split()
        if fields[0] == "clock" and len(fields) == 8:
            figures["clocks"][fields[1]] = {"port": fields[2], "period": float(fields[4]),
                                            "early": float(fields[6]), "late": float(fields[7])}
        elif fields[0] == "pin" and len(fields) == 3:
            figures["gates"][fields[1]] = float(fields[2])
        elif fields[0] == "check" and len(fields) == 7:
            port, clock, kind, edge, slew, value = fields[1:]
            figures["checks"].setdefault((port, clock, kind, edge), {})[float(slew)] = float(value)
        elif fields[0] == "output" and len(fields) == 8:
            port, clock, side, edge, load, delay, slew = fields[1:]
            figures["outputs"].setdefault((port, clock, side, edge), {})[float(load)] = (float(delay), float(slew))
        else:
            fail(f"{path}: cannot parse '{line}'")
    return figures


def read_flat(path):
    flat = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}: cannot parse '{line}'")
        flat[tuple(fields[:3])] = None if fields[3] == "none" else float(fields[3])
    return flat


def number(value):
    return f"{value:.4f}"


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: scripts/write_views.py WORK HANDOFF SLEW_CLOCK SLEW_DATA SLEW_RESET")
    work, handoff = sys.argv[1], sys.argv[2]
    slew_clock, slew_data, slew_reset = (float(value) for value in sys.argv[3:6])
    figures = {(corner, mode): read_figures(f"{work}/figures_{corner}_{mode}.txt")
               for corner in CORNERS for mode in MODES}

    # one list of timing groups for every view
    check_groups = sorted({(port, clock, kind) for view in figures.values() for port, clock, kind, _ in view["checks"]})
    output_groups = sorted({(port, clock) for view in figures.values() for port, clock, _, _ in view["outputs"]})
    clocks = sorted({clock for view in figures.values() for clock in view["clocks"]})
    loads = sorted({load for view in figures.values() for table in view["outputs"].values() for load in table})
    slews = sorted({slew for view in figures.values() for table in view["checks"].values() for slew in table})
    for (corner, mode), view in figures.items():
        if sorted(view["clocks"]) != clocks:
            fail(f"{corner} {mode} has clocks {sorted(view['clocks'])}, others {clocks}")
        for key, table in view["outputs"].items():
            if sorted(table) != loads:
                fail(f"{corner} {mode}: {key[0]} has loads {sorted(table)}, expected {loads}")
        for key, table in view["checks"].items():
            if sorted(table) != slews:
                fail(f"{corner} {mode}: {key[0]} has slews {sorted(table)}, expected {slews}")

    # a group without a path in one mode or for one edge takes the nearest figure that has one
    fills = set()

    def find(corner, mode, table, key, edge):
        other_mode = MODES[1 - MODES.index(mode)]
        other_edge = "fall" if edge == "rise" else "rise"
        for source_mode, source_edge in ((mode, edge), (mode, other_edge), (other_mode, edge), (other_mode, other_edge)):
            found = figures[(corner, source_mode)][table].get(key + (source_edge,))
            if found is not None:
                if (source_mode, source_edge) != (mode, edge):
                    fills.add(f"{corner} {mode} {' '.join(key)} {edge}: from {source_mode} {source_edge}")
                return found
        fail(f"{corner} {mode}: no figure for {' '.join(key)} {edge}")

    for corner in CORNERS:
        model_path = f"{work}/model_{corner}.lib"
        try:
            model = parse(open(model_path).read(), model_path)
        except OSError as error:
            fail(f"cannot read {model_path}: {error}")
        libraries = groups(model, "library")
        if len(libraries) != 1:
            fail(f"{model_path}: {len(libraries)} libraries")
        library = libraries[0]
        cells = groups(library, "cell")
        if len(cells) != 1:
            fail(f"{model_path}: {len(cells)} cells")
        voltage = statement(library, "nom_voltage")
        if voltage is None:
            fail(f"{model_path}: no nom_voltage")
        voltage = re.search(r":\s*([0-9.]+)", voltage).group(1)

        for mode in MODES:
            view = figures[(corner, mode)]
            for side in SIDES:
                name = f"pca_{corner}_{mode}_{side}"
                text = write_library(library, cells[0], name, corner, mode, side, view, voltage, check_groups,
                                     output_groups, loads, slews, find, slew_clock, slew_data)
                with open(f"{handoff}/{name}.lib", "w") as output:
                    output.write(text)

    # reset bounds as the block's sign-off takes them, at the tightest corner, the same in both modes
    bounds = {}
    for corner in CORNERS:
        flat = read_flat(f"{work}/ports_{corner}_flat.txt")
        for reset in RESETS:
            value = flat.get((reset, "input", "max"))
            if value is None:
                fail(f"ports_{corner}_flat.txt has no bound at {reset}")
            bounds[reset] = min(bounds.get(reset, value), value)
    with open(f"{handoff}/pca_instance.sdc", "w") as output:
        output.write(f"# generated by {GENERATOR} from the flat timing of the routed block\n"
                     f"# The timing views hold with {slew_clock:g} ps of slew at clk and hclk and {slew_data:g} ps at the\n"
                     f"# data inputs. Source this file once for each instance, with pca_instance set to its path.\n\n"
                     "# the block's own derates are in its arcs\n")
        for side in ("early", "late"):
            for kind in ("cell_delay", "cell_check"):
                output.write(f"set_timing_derate -{side} -{kind} 1.0 [get_cells $pca_instance]\n")
        output.write(f"\n# Asynchronous resets, bounded as the block's sign-off bounds them, with up to {slew_reset:g} ps of\n"
                     "# slew at the pin.\n")
        for reset in RESETS:
            bound = int(bounds[reset] * 10) / 10
            output.write(f"set_max_delay {bound:.1f} -ignore_clock_latency -to [get_pins $pca_instance/{reset}]\n")
    with open(f"{work}/fills.txt", "w") as output:
        output.write("".join(f"{line}\n" for line in sorted(fills)))
    print(f"write_views: {len(CORNERS) * len(MODES) * len(SIDES)} views in {handoff}, {len(check_groups)} check groups, "
          f"{len(output_groups)} output groups, {len(clocks)} clocks, {len(fills)} figures taken from another mode "
          f"or edge (list in {work}/fills.txt), reset bounds "
          + ", ".join(f"{reset} {int(bounds[reset] * 10) / 10:.1f} ps" for reset in RESETS))


def write_library(library, cell, name, corner, mode, side, view, voltage, check_groups, output_groups, loads, slews,
                  find, slew_clock, slew_data):
    note = (f"written by {GENERATOR} from the flat timing of the routed block, {mode} mode, {side} arcs; "
            f"holds with {slew_clock:g} ps of slew at clk and hclk and {slew_data:g} ps at the data inputs, "
            f"its checks tabled over the slew at the data input")
    index = ", ".join(f"{load:g}" for load in loads)
    head = []
    for item in library[2]:
        if isinstance(item, list):
            if item[0] in ("cell", "lu_table_template"):
                continue
            head.append(item)
        elif item.startswith("comment"):
            head.append(f'comment : "{note}";')
        elif item.startswith("voltage_map"):
            continue
        else:
            head.append(item)
            if item.startswith("nom_voltage"):
                head.append(f"voltage_map (VDD, {voltage});")
                head.append("voltage_map (VSS, 0);")
    head.append(["lu_table_template", "load", [f'variable_1 : total_output_net_capacitance;',
                                               f'index_1 ("{index}");']])
    head.append(["lu_table_template", "slew", [f'variable_1 : constrained_pin_transition;',
                                               f'index_1 ("{", ".join(f"{slew:g}" for slew in slews)}");']])

    checks_by_port = {}
    for port, clock, kind in check_groups:
        checks_by_port.setdefault(port, []).append((clock, kind))
    clock_pins = {view["clocks"][clock]["port"]: clock for clock in view["clocks"]}
    outputs_by_port = {}
    for port, clock in output_groups:
        outputs_by_port.setdefault(port, []).append(clock)
    written = set()

    def constraints(table):
        return ", ".join(number(table[slew]) for slew in slews)

    def convert(pin):
        port = pin_name(pin)
        if port in SUPPLIES:
            return ["pg_pin", f'"{port}"', [f"voltage_name : {port};", f"pg_type : {SUPPLIES[port]};"]]
        items = ["related_power_pin : VDD;", "related_ground_pin : VSS;"]
        output = any(isinstance(item, str) and re.match(r"direction\s*:\s*output", item) for item in pin[2])
        for item in pin[2]:
            if isinstance(item, list):
                if item[0] == "pin":
                    items.append(convert(item))
            elif output and item.startswith("capacitance"):
                # the tables count the load from the port outwards
                items.append("capacitance : 0;")
            elif side == "early" and item.startswith("capacitance") and port in view["gates"]:
                # The early views give an input its gates alone, without the wire inside
                # the block, since a driver sees less than the wire's whole capacitance.
                items.append(f"capacitance : {view['gates'][port]:.4f};")
            else:
                items.append(item)
        if pin[0] == "bus":
            return [pin[0], pin[1], items[2:]]
        if port in clock_pins:
            clock = clock_pins[port]
            for kind, side_of_tree in (("min", "early"), ("max", "late")):
                value = number(view["clocks"][clock][side_of_tree])
                items.append(["timing", "", ["timing_sense : positive_unate;", f"timing_type : {kind}_clock_tree_path;",
                                             ["cell_rise", "scalar", [f'values ("{value}");']],
                                             ["cell_fall", "scalar", [f'values ("{value}");']]]])
        for clock, kind in checks_by_port.get(port, []):
            rise = find(corner, mode, "checks", (port, clock, kind), "rise")
            fall = find(corner, mode, "checks", (port, clock, kind), "fall")
            items.append(["timing", "", [f'related_pin : "{clock}";', f"timing_type : {kind}_rising;",
                                         ["rise_constraint", "slew", [f'values ("{constraints(rise)}");']],
                                         ["fall_constraint", "slew", [f'values ("{constraints(fall)}");']]]])
        for clock in outputs_by_port.get(port, []):
            tables = []
            for edge in ("rise", "fall"):
                table = find(corner, mode, "outputs", (port, clock, side), edge)
                delays = ", ".join(number(table[load][0]) for load in loads)
                slews = ", ".join(number(table[load][1]) for load in loads)
                tables.append(["cell_" + edge, "load", [f'values ("{delays}");']])
                tables.append([edge + "_transition", "load", [f'values ("{slews}");']])
            items.append(["timing", "", [f'related_pin : "{clock}";', "timing_type : rising_edge;", *tables]])
        written.add(port)
        return [pin[0], pin[1], items]

    body = []
    for item in cell[2]:
        if isinstance(item, list):
            if item[0] in ("pin", "bus"):
                body.append(convert(item))
            else:
                body.append(item)
        else:
            body.append(item if item.endswith(";") else item + ";")
    for supply, kind in SUPPLIES.items():
        if supply not in written:
            body.append(["pg_pin", f'"{supply}"', [f"voltage_name : {supply};", f"pg_type : {kind};"]])
    missing = ({port for port, _, _ in check_groups} | {port for port, _ in output_groups}) - written
    if missing:
        fail(f"{name}: arcs on ports that the model lacks: {sorted(missing)[:5]}")

    lines = [f"/* {note} */"]
    emit(["library", name, head + [["cell", '"pca_top"', body]]], "", lines)
    return "\n".join(lines) + "\n"


main()
