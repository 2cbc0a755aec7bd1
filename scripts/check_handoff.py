#!/usr/bin/env python3
# usage: scripts/check_handoff.py HANDOFF DEF
# HANDOFF is the folder of views that make handoff writes, DEF the routed layout
# that they were taken from.
import csv
import glob
import os
import re
import subprocess
import sys
import tempfile

from flow_settings import flow_settings, island_gaps, spare_plan

TOP = "pca_top"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CLOCKS = ("clk", "hclk")
SCAN_CHAINS = 9
INTERFACES = ("ingress", "results", "host")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SPARE_COLUMNS = ["instance", "island", "type", "master", "x_um", "y_um", "orient", "tie_net", "clock_net", "use"]
FREE_COLUMNS = ["type", "master", "total", "used", "free", "largest_distance_um"]
SPARE_FAULTS = 20
PHYSICAL = re.compile(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s", re.M)
MODES = ("func", "shift")
SIDES = ("late", "early")
RESETS = ("rst_n", "hresetn")
LIBRARIES = [f"pca_{corner}_{mode}_{side}" for corner in CORNERS for mode in MODES for side in SIDES]
VIEWS = ["pca.gds", "pca.lef", "pca.v", "pca_lvs.v", "pca_func.sdc", "pca_shift.sdc", "pca_instance.sdc",
         "clock_insertion.csv", "scan_en_arrival.csv", "scan_chains.txt", "pca_spares.csv", "pca_spares_free.csv"] \
    + [f"{name}.lib" for name in LIBRARIES] + [f"pca_{corner}.spef" for corner in CORNERS]

faults = []
notes = []


def fault(message):
    faults.append(message)


def run(command, script, label):
    """Runs a tool on a Tcl script and returns its output, or None after a fault."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(command + [handle.name], capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fault(f"{label}: {command[0]} did not run: {error}")
        return None
    finally:
        os.unlink(handle.name)
    output = result.stdout + result.stderr
    errors = [line for line in output.splitlines() if re.match(r"\s*(\[ERROR|Error)", line)]
    if result.returncode != 0 or errors:
        fault(f"{label}: {command[0]} failed: {(errors or output.splitlines()[-1:] or ['no output'])[0].strip()}")
        return None
    return output


def compare(label, expected, found):
    for name in sorted(set(expected) - set(found)):
        fault(f"{label}: port {name} is missing")
    for name in sorted(set(found) - set(expected)):
        fault(f"{label}: {name} is not a port of the netlist")
    for name in sorted(set(expected) & set(found)):
        if expected[name] != found[name]:
            fault(f"{label}: {name} is {found[name]}, the netlist has {expected[name]}")


# netlists
def netlist_ports(path):
    text = open(path).read()
    module = re.search(rf"^module {TOP}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        fault(f"{path}: no module {TOP}")
        return {}, [], text
    ports, declarations = {}, []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in (n.strip() for n in names.split(",")):
            declarations.append((direction, msb, lsb, name))
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports, declarations, text


def check_netlists(folder):
    ports, declarations, text = netlist_ports(f"{folder}/pca.v")
    if PHYSICAL.search(text):
        fault(f"{folder}/pca.v: has the physical cell {PHYSICAL.search(text).group(1)}")
    if os.path.isfile(f"{folder}/pca_lvs.v") and os.path.getsize(f"{folder}/pca_lvs.v"):
        lvs_ports, _, lvs_text = netlist_ports(f"{folder}/pca_lvs.v")
        physical = len(PHYSICAL.findall(lvs_text))
        if physical == 0:
            fault(f"{folder}/pca_lvs.v: no tap, fill or decap cells")
        for name in SUPPLIES:
            if lvs_ports.pop(name, None) is None:
                fault(f"{folder}/pca_lvs.v: no supply port {name}")
        compare(f"{folder}/pca_lvs.v", ports, lvs_ports)
        notes.append(f"pca_lvs.v has {physical} tap, fill and decap cells")
    return ports, declarations


# abstract
def lef_view(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.M | re.S)
    if not macro or macro.group(1) != TOP:
        fault(f"{path}: no MACRO {TOP}")
        return None
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", macro.group(2))
    if not size:
        fault(f"{path}: no SIZE")
        return None
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(2), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        shapes, layer = [], None
        for line in body.splitlines():
            if re.match(r"\s*LAYER (\S+) ;", line):
                layer = line.split()[1]
            elif re.match(r"\s*RECT ", line):
                numbers = [round(float(value) * 1000) for value in line.split()[1:5]]
                shapes.append((layer, tuple(numbers)))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    obstructions = re.search(r"^  OBS\n(.*?)^  END$", macro.group(2), re.M | re.S)
    layers = re.findall(r"LAYER (\S+) ;", obstructions.group(1)) if obstructions else []
    return {"size": (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)),
            "pins": pins, "obstructions": layers}


def def_pins(path):
    text = open(path).read()
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not section or not die or not units or units.group(1) != "1000":
        fault(f"{path}: no PINS, DIEAREA or UNITS of 1000 per micron")
        return None, None
    pins = {}
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not name or not place or place.group(3) != "N":
            fault(f"{path}: cannot place the pin entry '{' '.join(entry.split())[:60]}'")
            continue
        x, y = int(place.group(1)), int(place.group(2))
        shapes = [(layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1))) for layer, x0, y0, x1, y1 in
                  re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        use = re.search(r"\+ USE (\w+)", entry)
        pins[name.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    if len(pins) != int(section.group(1)):
        fault(f"{path}: {len(pins)} pins read, the PINS section has {section.group(1)}")
    return pins, tuple(int(value) for value in die.groups())


def edges(box, width, height):
    x0, y0, x1, y1 = box
    return {side for side, touches in (("west", x0 == 0), ("east", x1 == width),
                                       ("south", y0 == 0), ("north", y1 == height)) if touches}


def check_abstract(folder, layout, ports):
    path = f"{folder}/pca.lef"
    view = lef_view(path)
    if view is None:
        return None
    width, height = view["size"]
    signals = {name: pin["direction"] for name, pin in view["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    compare(path, ports, signals)
    for name, use in SUPPLIES.items():
        pin = view["pins"].get(name)
        if not pin or pin["use"] != use:
            fault(f"{path}: no {name} pin with USE {use}")
        elif {layer for layer, _ in pin["shapes"]} != {"M9"}:
            fault(f"{path}: {name} is not on M9 alone")
    for name in signals:
        for layer, box in view["pins"][name]["shapes"]:
            if not edges(box, width, height):
                fault(f"{path}: {name} on {layer} does not reach the edge of the outline")
    if not view["obstructions"]:
        fault(f"{path}: no obstructions")

    # against the layout
    pins, die = def_pins(layout)
    if pins is not None:
        if die != (0, 0, width, height):
            fault(f"{path}: SIZE {width / 1000} BY {height / 1000}, {layout} has the die {die}")
        for name in sorted(set(pins) | set(view["pins"])):
            if name not in pins or name not in view["pins"]:
                fault(f"{path}: pin {name} is in only one of the abstract and {layout}")
                continue
            lef_shapes, def_shapes = view["pins"][name]["shapes"], pins[name]["shapes"]
            if lef_shapes == def_shapes:
                continue
            lef_layers = sorted({layer for layer, _ in lef_shapes})
            def_layers = sorted({layer for layer, _ in def_shapes})
            lef_edges = sorted(set().union(*(edges(box, width, height) for _, box in lef_shapes)))
            def_edges = sorted(set().union(*(edges(box, width, height) for _, box in def_shapes)))
            fault(f"{path}: {name} is on {'/'.join(lef_layers)} at {'/'.join(lef_edges) or 'no edge'}, "
                  f"{layout} has {'/'.join(def_layers)} at {'/'.join(def_edges) or 'no edge'}"
                  + (" with other shapes" if (lef_layers, lef_edges) == (def_layers, def_edges) else ""))

    # read back into OpenROAD
    technology = f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7/lef/asap7_tech_1x_201209.lef"
    output = run(["openroad", "-no_splash", "-exit"], f"""
read_lef {technology}
read_lef {os.path.abspath(path)}
set master [[ord::get_db] findMaster {TOP}]
if {{$master eq "NULL"}} {{ error "no master {TOP}" }}
puts "abstract [$master getWidth] [$master getHeight] [llength [$master getMTerms]]"
""", path)
    if output is not None:
        found = re.search(r"^abstract (\d+) (\d+) (\d+)$", output, re.M)
        if not found or (int(found.group(1)), int(found.group(2))) != (width, height) \
                or int(found.group(3)) != len(view["pins"]):
            fault(f"{path}: OpenROAD read back {found.group(0) if found else 'nothing'}, "
                  f"expected {width} {height} {len(view['pins'])}")
    return view


# layout
def check_layout(folder):
    path = f"{folder}/pca.gds"
    python = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python3")
    script = f"""
import klayout.db as db
layout = db.Layout()
layout.read("{path}")
tops = layout.top_cells()
box = tops[0].bbox() if tops else db.Box()
print("gds", " ".join(cell.name for cell in tops), box.width() * layout.dbu, box.height() * layout.dbu)
"""
    try:
        result = subprocess.run([python, "-c", script], capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fault(f"{path}: KLayout did not run: {error}")
        return
    found = re.search(r"^gds (\S+) ([0-9.]+) ([0-9.]+)$", result.stdout, re.M)
    if result.returncode != 0 or not found or found.group(1) != TOP:
        last = (result.stdout + result.stderr).strip().splitlines()[-1:] or ["no output"]
        fault(f"{path}: KLayout reads no single top cell {TOP}: {last[0]}")
        return
    notes.append(f"pca.gds has the top cell {TOP} of {float(found.group(2)):.3f} x {float(found.group(3)):.3f} um")


# timing views
def liberty_view(path):
    text = open(path).read()
    library = re.search(r'\blibrary\s*\(\s*"?([^")\s]+)"?\s*\)', text)
    cell = re.search(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
    if not cell or cell.group(1) != TOP:
        fault(f"{path}: no cell {TOP}")
        return None
    pin = r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{(?:\s*related_\w+_pin\s*:\s*\w+\s*;)*\s*direction\s*:\s*(\w+)'
    pins = dict(re.findall(pin, text))
    supplies = dict(re.findall(r'\bpg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?pg_type\s*:\s*(\w+)', text))
    voltages = dict(re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([0-9.]+)\s*\)", text))
    nominal = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    return {"library": library.group(1) if library else None, "pins": pins, "supplies": supplies,
            "voltages": voltages, "nominal": float(nominal.group(1)) if nominal else None,
            "generator": "scripts/write_views.py" in text,
            "arcs": re.findall(r"timing_type\s*:\s*(\w+)", text), "groups": timing_groups(text)}


def timing_groups(text):
    """The (pin, related pin, timing type) of every timing group."""
    found = []
    for pin, body in re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\bbus\s*\(|\bpg_pin\s*\(|\Z)',
                                text, re.S):
        for group in re.findall(r"\btiming\s*\(\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            found.append((pin, related.group(1) if related else "", kind.group(1) if kind else ""))
    return found


def write_wrapper(work, declarations):
    """A netlist with one instance of the view on the netlist's ports."""
    wrapper = f"{work}/wrapper.v"
    with open(wrapper, "w") as handle:
        names = [name for _, _, _, name in declarations]
        handle.write(f"module pca_wrapper ({', '.join(names)});\n")
        for direction, msb, lsb, name in declarations:
            handle.write(f" {direction} {f'[{msb}:{lsb}] ' if msb else ''}{name};\n")
        handle.write(f" {TOP} u_pca ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")
    return wrapper


def check_liberty(folder, name, ports, declarations):
    path = f"{folder}/{name}.lib"
    view = liberty_view(path)
    if view is None:
        return None
    if view["library"] != name:
        fault(f"{path}: library {view['library']}, expected {name}")
    compare(path, ports, view["pins"])
    expected = {"VDD": "primary_power", "VSS": "primary_ground"}
    for name, kind in expected.items():
        if view["supplies"].get(name) != kind:
            fault(f"{path}: no pg_pin {name} of pg_type {kind}")
    if view["nominal"] is None or view["voltages"].get("VDD") is None \
            or float(view["voltages"]["VDD"]) != view["nominal"]:
        fault(f"{path}: no voltage_map VDD at the nom_voltage")
    if not view["generator"]:
        fault(f"{path}: no comment names scripts/write_views.py")
    for arc in ("rising_edge", "setup_rising", "hold_rising"):
        if arc not in view["arcs"]:
            fault(f"{path}: no {arc} arc")
    for pin, related, kind in view["groups"]:
        if pin in RESETS:
            fault(f"{path}: {pin} has a {kind} arc from {related}, where the resets carry no clocked check")

    # read back into OpenSTA on a wrapper of the netlist's ports
    with tempfile.TemporaryDirectory() as work:
        wrapper = write_wrapper(work, declarations)
        output = run(["sta", "-no_splash", "-exit"], f"""
read_liberty {os.path.abspath(path)}
read_verilog {wrapper}
link_design pca_wrapper
set cell [get_lib_cells */{TOP}]
foreach name {{VDD VSS}} {{
  set port [$cell find_liberty_port $name]
  puts "supply $name [expr {{$port ne {{NULL}} && [$port is_pwr_gnd]}}]"
}}
puts "linked [llength [get_ports *]] [llength [get_pins u_pca/*]]"
""", path)
    if output is not None:
        for name in SUPPLIES:
            if f"supply {name} 1" not in output:
                fault(f"{path}: OpenSTA does not read {name} as a supply pin")
        linked = re.search(r"^linked (\d+) (\d+)$", output, re.M)
        if not linked or int(linked.group(1)) != len(ports) or int(linked.group(2)) != len(ports):
            fault(f"{path}: the wrapper links {' and '.join(linked.groups()) + ' pins' if linked else 'nothing'}, "
                  f"expected {len(ports)} signal pins")
    return view


def check_scenes(folder, views, declarations):
    """Every library has the same timing groups, and OpenSTA reads them all as a top does, a scene a corner and mode."""
    reference = views.get(LIBRARIES[0])
    for name, view in views.items():
        if reference is None or view is None:
            continue
        for group in sorted(set(reference["groups"]) - set(view["groups"])):
            fault(f"{name}.lib: missing arc {' '.join(group)} that {LIBRARIES[0]}.lib has")
        for group in sorted(set(view["groups"]) - set(reference["groups"])):
            fault(f"{name}.lib: arc {' '.join(group)} that {LIBRARIES[0]}.lib lacks")
    if len(views) != len(LIBRARIES):
        return
    with tempfile.TemporaryDirectory() as work:
        wrapper = write_wrapper(work, declarations)
        script = "".join(f"read_liberty {os.path.abspath(folder)}/{name}.lib\n" for name in LIBRARIES)
        script += f"read_verilog {wrapper}\nlink_design pca_wrapper\n"
        for mode in MODES:
            script += f"set_mode {mode}\n"
            for corner in CORNERS:
                late, early = (f"{os.path.abspath(folder)}/pca_{corner}_{mode}_{side}.lib" for side in SIDES)
                script += f"define_scene {corner}_{mode} -mode {mode} -liberty_max {late} -liberty_min {early}\n"
            script += (f"create_clock -name clk -period 833 [get_ports clk]\n"
                       f"create_clock -name hclk -period 4000 [get_ports hclk]\n"
                       f"set_input_delay -clock clk 0 [get_ports -filter \"direction == input\" s_axis_*]\n"
                       f"set_output_delay -clock clk 0 [get_ports -filter \"direction == output\" m_axis_*]\n")
        script += ("set ends [llength [find_timing_paths -path_delay min_max -group_path_count 1000]]\n"
                   "puts \"scenes [llength [get_scenes *]] ends $ends\"\n")
        output = run(["sta", "-no_splash", "-exit"], script, "scenes")
    if output is None:
        return
    for line in output.splitlines():
        if line.startswith("Warning 1111"):
            fault(f"scenes: {line.strip()}")
    found = re.search(r"^scenes (\d+) ends (\d+)$", output, re.M)
    if not found or int(found.group(1)) != len(CORNERS) * len(MODES) or int(found.group(2)) == 0:
        fault(f"scenes: OpenSTA did not time the {len(CORNERS) * len(MODES)} scenes of the views")
    else:
        notes.append(f"the {len(LIBRARIES)} timing views read in one OpenSTA session as {found.group(1)} scenes, "
                     f"with {len(reference['groups'])} timing groups in each and no Warning 1111")


def check_instance_constraints(folder):
    path = f"{folder}/pca_instance.sdc"
    text = open(path).read()
    for side in ("early", "late"):
        for kind in ("cell_delay", "cell_check"):
            if not re.search(rf"^set_timing_derate -{side} -{kind} 1\.0 \[get_cells \$pca_instance\]$", text, re.M):
                fault(f"{path}: no {side} {kind} derate of 1.0 on the instance")
    for reset in RESETS:
        bound = re.search(rf"^set_max_delay ([0-9.]+) -ignore_clock_latency -to \[get_pins \$pca_instance/{reset}\]$",
                          text, re.M)
        if not bound:
            fault(f"{path}: no bound on {reset}")
        else:
            notes.append(f"pca_instance.sdc bounds {reset} at {bound.group(1)} ps")


def check_parasitics(folder, corner):
    path = f"{folder}/pca_{corner}.spef"
    nets = ends = 0
    header = {}
    with open(path, errors="replace") as handle:
        first = handle.readline()
        for line in handle:
            if line.startswith("*D_NET "):
                nets += 1
            elif line.startswith("*END"):
                ends += 1
            elif nets == 0 and line.startswith(("*DESIGN ", "*C_UNIT ", "*R_UNIT ")):
                header[line.split()[0]] = line.split(None, 1)[1].strip()
    if not first.startswith("*SPEF"):
        fault(f"{path}: no *SPEF header")
    if header.get("*DESIGN") != f'"{TOP}"':
        fault(f"{path}: *DESIGN {header.get('*DESIGN')}, expected \"{TOP}\"")
    if nets == 0 or nets != ends:
        fault(f"{path}: {nets} *D_NET and {ends} *END")
    return nets


def check_constraints(folder):
    for mode in ("func", "shift"):
        path = f"{folder}/pca_{mode}.sdc"
        if open(path, "rb").read() != open(f"{ROOT}/constraints/pca_{mode}.sdc", "rb").read():
            fault(f"{path}: differs from constraints/pca_{mode}.sdc")


def check_clock_table(folder):
    path = f"{folder}/clock_insertion.csv"
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    header = ["corner", "clock", "sinks", "pins", "min_ps", "mean_ps", "max_ps"]
    if not rows or rows[0] != header:
        fault(f"{path}: the header is not {','.join(header)}")
        return
    table = {}
    for number, row in enumerate(rows[1:], start=2):
        try:
            corner, clock, sinks = row[:3]
            pins = int(row[3])
            low, mean, high = (float(value) for value in row[4:7])
            if len(row) != 7 or pins <= 0 or not 0 <= low <= mean <= high:
                raise ValueError
        except (ValueError, IndexError):
            fault(f"{path}: cannot read line {number}: {','.join(row)}")
            continue
        table[(corner, clock, sinks)] = mean
    corners = [corner for corner in CORNERS.values() if any(key[0] == corner for key in table)]
    clocks = [clock for clock in CLOCKS if any(key[1] == clock for key in table)]
    for missing in [corner for corner in CORNERS.values() if corner not in corners] + \
            [clock for clock in CLOCKS if clock not in clocks]:
        fault(f"{path}: no rows for {missing}")
    for corner in corners:
        wanted = [f"{clock} registers" for clock in clocks if (corner, clock, "registers") not in table]
        wanted += [sinks for sinks in ("srams",) + INTERFACES
                   if not any((corner, clock, sinks) in table for clock in CLOCKS)]
        if wanted:
            fault(f"{path}: no rows for {', '.join(wanted)} at {corner}")


def check_chains(folder):
    path = f"{folder}/scan_chains.txt"
    lengths = {}
    for number, line in enumerate(open(path), start=1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in CLOCKS:
            fault(f"{path}: cannot read line {number}: {line.strip()}")
            continue
        chain, position = int(fields[0]), int(fields[1])
        if position != lengths.get(chain, 0):
            fault(f"{path}: line {number} puts position {position} in chain {chain}, expected {lengths.get(chain, 0)}")
        lengths[chain] = position + 1
    if sorted(lengths) != list(range(SCAN_CHAINS)):
        fault(f"{path}: chains {sorted(lengths)}, expected 0 to {SCAN_CHAINS - 1}")
    return lengths


def kit_pins(masters):
    """Pins of the kit's standard cells by master, each with its direction and use."""
    found = {}
    folder = f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7/lef"
    for path in sorted(glob.glob(f"{folder}/asap7sc7p5t_28_*_1x_*.lef")):
        text = open(path).read()
        for master in sorted(set(masters) - set(found)):
            macro = re.search(rf"^MACRO {re.escape(master)}\n(.*?)^END {re.escape(master)}$", text, re.M | re.S)
            if not macro:
                continue
            pins = {}
            for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", macro.group(1), re.M | re.S):
                direction = re.search(r"DIRECTION (\w+) ;", body)
                use = re.search(r"USE (\w+) ;", body)
                pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL")
            found[master] = pins
    return found


def def_spares(path, prefix, wanted):
    """Placed spares of the DEF by name, which of the wanted nets it has, and the spares' pins with their nets.

    The spares are None without a COMPONENTS section.
    """
    component = re.compile(rf"^\s*- ({re.escape(prefix)}\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) "
                           r"\( (-?\d+) (-?\d+) \) (\w+)")
    net_name = re.compile(r"^\s*- (\S+)")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    spares, nets, pins, section, components = {}, set(), {}, None, False
    net, connecting = None, False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                components = components or section == "COMPONENTS"
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and prefix in line:
                match = component.match(line)
                if match:
                    spares[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
                elif re.match(rf"^\s*- {re.escape(prefix)}", line):
                    fault(f"{path}: cannot place the component '{line.strip()[:60]}'")
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    match = net_name.match(line)
                    net, connecting = match.group(1) if match else None, True
                    if net in wanted:
                        nets.add(net)
                if not connecting:
                    continue
                # the pins come before the first property or the end of the entry
                head = re.split(r"(?:^|\s)\+\s|;", line, maxsplit=1)[0]
                if prefix in head:
                    for instance, pin in connection.findall(head):
                        if not instance.startswith(prefix):
                            continue
                        if pin in pins.setdefault(instance, {}):
                            fault(f"{path}: {instance}/{pin} is on {pins[instance][pin]} and {net}")
                        pins[instance][pin] = net
                if len(head) < len(line.rstrip("\n")):
                    connecting = False
    if not components:
        fault(f"{path}: no COMPONENTS section")
        return None, nets, pins
    return spares, nets, pins


def placement(master, x, y, orient):
    return f"{master} at ({x / 1000:.3f}, {y / 1000:.3f}) {orient}"


def spare_use(text):
    """The pins and nets of a used spare as a sorted list, an empty list for a free one."""
    fields = text.split()
    if fields == ["free"]:
        return []
    pairs = [field.split(":", 1) for field in fields[1:]]
    if fields[:1] != ["used"] or not pairs or any(len(pair) != 2 or not all(pair) for pair in pairs):
        raise ValueError
    return sorted(fields[1:])


def connections(cell, tie_name, pins, nets):
    """Tie net, clock net and use of a spare as its DEF connections give them, and its open inputs."""
    ties, clocks, used, open_inputs = set(), set(), [], []
    for pin, (direction, use) in sorted(pins.items()):
        net = nets.get(pin)
        if use in ("POWER", "GROUND"):
            continue
        if net is None:
            if direction == "INPUT":
                open_inputs.append(pin)
        elif use == "CLOCK":
            clocks.add(net)
        elif net == tie_name and (direction == "INPUT" or cell == "tie"):
            ties.add(net)
        else:
            used.append(f"{pin}:{net}")
    return " ".join(sorted(ties)), " ".join(sorted(clocks)), sorted(used), open_inputs


def use_text(used):
    return " ".join(["used"] + used) if used else "free"


def check_spares(folder, layout):
    path = f"{folder}/pca_spares.csv"
    settings = flow_settings(ROOT)
    prefix = settings["PCA_SPARE_PREFIX"]
    plan = spare_plan(settings)
    problems = []

    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != SPARE_COLUMNS:
        fault(f"{path}: the header is not {','.join(SPARE_COLUMNS)}")
        return None
    listed, islands, wanted, uses, tallies = {}, {}, set(), {}, {}
    for number, row in enumerate(rows[1:], start=2):
        try:
            instance, island, kind, master, x, y, orient, tie_net, clock_net, use = row
            cell = instance[len(f"{prefix}{island}_"):]
            if not re.fullmatch(r"\d{3}", island) or not instance.startswith(f"{prefix}{island}_") \
                    or plan.get(cell, (None,))[0] != kind or instance in listed:
                raise ValueError
            location = (round(float(x) * 1000), round(float(y) * 1000))
            used = spare_use(use)
        except ValueError:
            problems.append(f"{path}: cannot read line {number}: {','.join(row)}")
            continue
        listed[instance] = (master, *location, orient)
        uses[instance] = (cell, f"{prefix}{island}_lo", tie_net, clock_net, used)
        tally = tallies.setdefault(kind, [0, 0])
        tally[0] += 1
        tally[1] += bool(used)
        islands.setdefault(int(island), {})[cell] = master
        wanted.update(tie_net.split() + clock_net.split() + [pair.split(":", 1)[1] for pair in used])

        # A used spare keeps the tie net on its unused inputs, or has none left.
        expected_tie = f"{prefix}{island}_lo"
        if tie_net != expected_tie and not (used and not tie_net):
            problems.append(f"{path}: {instance} lists the tie net '{tie_net}', planned {expected_tie}")
        if kind == "ff" and not clock_net:
            problems.append(f"{path}: {instance} lists no clock net")
        elif kind != "ff" and clock_net:
            problems.append(f"{path}: {instance} lists the clock net {clock_net}, which only a flop has")

    # every island with the planned cells
    if not islands:
        problems.append(f"{path}: no spares listed")
    problems += [f"{path}: {gap}" for gap in island_gaps(islands, plan, prefix)]

    # against the layout
    placed, nets, connected = def_spares(layout, prefix, wanted)
    if placed is not None:
        for instance in sorted(set(listed) | set(placed)):
            if instance not in placed:
                problems.append(f"{path}: {instance} is not in {layout}")
            elif instance not in listed:
                problems.append(f"{path}: {instance} of {layout} is not listed")
            elif listed[instance] != placed[instance]:
                problems.append(f"{path}: {instance} is {placement(*listed[instance])}, {layout} has "
                                f"{placement(*placed[instance])}")
    for net in sorted(wanted - nets):
        problems.append(f"{path}: the net {net} is not in {layout}")

    # connections and use against the layout
    masters = {master for master, _, _, _ in (placed or {}).values()}
    library = kit_pins(masters)
    for master in sorted(masters - set(library)):
        problems.append(f"{layout}: no kit LEF has the spare master {master}, so its pins cannot be checked")
    for instance in sorted(set(listed) & set(placed or {})):
        pins = library.get(placed[instance][0])
        if pins is None:
            continue
        cell, tie_name, tie_net, clock_net, used = uses[instance]
        found = connected.get(instance, {})
        for pin in sorted(set(found) - set(pins)):
            problems.append(f"{layout}: {instance} has no pin {pin}, which is on {found[pin]}")
        ties, clocks, def_used, open_inputs = connections(cell, tie_name, pins, found)
        for pin in open_inputs:
            problems.append(f"{layout}: {instance}/{pin} is on no net")
        if used != def_used:
            problems.append(f"{path}: {instance} is listed {use_text(used)}, {layout} has it {use_text(def_used)}")
        if tie_net != ties:
            problems.append(f"{path}: {instance} lists the tie net '{tie_net}', {layout} has '{ties}'")
        if clock_net != clocks:
            problems.append(f"{path}: {instance} lists the clock net '{clock_net}', {layout} has '{clocks}'")

    # every tie net that still holds spare inputs driven by its own tie cell
    held = {}
    for instance, found in connected.items():
        for pin, net in found.items():
            match = re.fullmatch(rf"{re.escape(prefix)}(\d{{3}})_lo", net)
            if match and instance != f"{prefix}{match.group(1)}_tie":
                held.setdefault(net, []).append(f"{instance}/{pin}")
    for net, members in sorted(held.items()):
        tie = f"{net[:-len('_lo')]}_tie"
        master = (placed or {}).get(tie, ("",))[0]
        if master not in library:
            continue
        outputs = [pin for pin, (direction, _) in library[master].items() if direction == "OUTPUT"]
        if not any(connected.get(tie, {}).get(pin) == net for pin in outputs):
            problems.append(f"{layout}: {net} holds {members[0]} and {len(members) - 1} more spare pins, "
                            f"but not the output of {tie}")

    for problem in problems[:SPARE_FAULTS]:
        fault(problem)
    if len(problems) > SPARE_FAULTS:
        fault(f"{path}: {len(problems) - SPARE_FAULTS} more faults")
    return len(listed), len(islands), tallies


def check_free_spares(folder, tallies):
    path = f"{folder}/pca_spares_free.csv"
    plan = spare_plan(flow_settings(ROOT))
    masters = {kind: master for kind, master in plan.values()}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != FREE_COLUMNS:
        fault(f"{path}: the header is not {','.join(FREE_COLUMNS)}")
        return None
    counts, distances = {}, {}
    for number, row in enumerate(rows[1:], start=2):
        try:
            kind, master, total, used, free, distance = row
            total, used, free = int(total), int(used), int(free)
            if min(total, used, free) < 0 or not re.fullmatch(r"\d+\.\d+|none", distance):
                raise ValueError
        except ValueError:
            fault(f"{path}: cannot read line {number}: {','.join(row)}")
            continue
        if kind not in masters or kind in counts:
            fault(f"{path}: line {number} has the type '{kind}', " +
                  ("listed before" if kind in counts else "which is not in the island plan"))
            continue
        counts[kind] = (total, used, free)
        distances[kind] = distance
        if master != masters[kind]:
            fault(f"{path}: {kind} is {master}, planned {masters[kind]}")
        if used + free != total:
            fault(f"{path}: {kind} has {used} used and {free} free, which is not its total of {total}")
        if tallies is not None and [total, used] != tallies.get(kind, [0, 0]):
            listed, taken = tallies.get(kind, [0, 0])
            fault(f"{path}: {kind} has {total} in all and {used} used, pca_spares.csv lists {listed} and {taken}")
        if (distance == "none") != (free == 0):
            fault(f"{path}: {kind} has {free} free and the largest distance {distance}")
    for kind in masters:
        if kind not in counts:
            fault(f"{path}: no row for {kind}")
    return counts, distances


def check_scan_enable(folder, flops):
    path = f"{folder}/scan_en_arrival.csv"
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    header = ["corner", "se_pins", "earliest_ps", "earliest_pin", "latest_ps", "latest_pin", "gate_pins",
              "gate_earliest_ps", "gate_latest_ps", "clock_earliest_ps", "clock_latest_ps"]
    if not rows or rows[0] != header:
        fault(f"{path}: the header is not {','.join(header)}")
        return
    corners = {}
    for number, row in enumerate(rows[1:], start=2):
        try:
            if len(row) != len(header):
                raise ValueError
            pins, gates = int(row[1]), int(row[6])
            times = [float(row[index]) for index in (2, 4, 7, 8, 9, 10)]
            if not 0 <= times[0] <= times[1] or not 0 <= times[2] <= times[3] or not 0 <= times[4] <= times[5]:
                raise ValueError
        except ValueError:
            fault(f"{path}: cannot read line {number}: {','.join(row)}")
            continue
        corners[row[0]] = pins
        if flops and pins != flops:
            fault(f"{path}: {pins} scan enables reached at {row[0]}, and scan_chains.txt has {flops} flops")
    for corner in ("SS", "TT", "FF"):
        if corner not in corners:
            fault(f"{path}: no row for {corner}")


if len(sys.argv) != 3:
    sys.exit("usage: scripts/check_handoff.py HANDOFF DEF")
folder, layout = sys.argv[1].rstrip("/"), sys.argv[2]

present = []
for name in VIEWS:
    path = f"{folder}/{name}"
    if not os.path.isfile(path):
        fault(f"{path}: missing")
    elif os.path.getsize(path) == 0:
        fault(f"{path}: empty")
    else:
        present.append(name)
if not os.path.isfile(layout):
    fault(f"{layout}: missing")

ports, declarations = {}, []
if "pca.v" in present:
    ports, declarations = check_netlists(folder)
if "pca.lef" in present and os.path.isfile(layout):
    view = check_abstract(folder, layout, ports)
    if view:
        notes.append(f"pca.lef has {len(view['pins'])} pins and obstructions on {len(view['obstructions'])} layers")

if "pca.gds" in present:
    check_layout(folder)

voltages = {}
views = {}
for name in LIBRARIES:
    if f"{name}.lib" in present and ports:
        views[name] = check_liberty(folder, name, ports, declarations)
for corner in CORNERS:
    view = views.get(f"pca_{corner}_func_late")
    if view and view["nominal"] is not None:
        voltages[corner] = view["nominal"]
    if f"pca_{corner}.spef" in present:
        notes.append(f"pca_{corner}.spef has {check_parasitics(folder, corner)} nets")
if len(voltages) == len(CORNERS) and not voltages["slow"] < voltages["typical"] < voltages["fast"]:
    fault(f"{folder}: the Liberty views' nominal supplies {voltages} do not rise from slow to fast")
if ports:
    check_scenes(folder, views, declarations)
if "pca_instance.sdc" in present:
    check_instance_constraints(folder)
if "pca_func.sdc" in present and "pca_shift.sdc" in present:
    check_constraints(folder)
if "clock_insertion.csv" in present:
    check_clock_table(folder)
spares = None
if "pca_spares.csv" in present and os.path.isfile(layout):
    spares = check_spares(folder, layout)
    if spares:
        notes.append(f"pca_spares.csv lists {spares[0]} spare and tie cells in {spares[1]} islands, "
                     f"{sum(used for _, used in spares[2].values())} used, as placed and connected in {layout}")
if "pca_spares_free.csv" in present:
    free = check_free_spares(folder, spares[2] if spares else None)
    if free:
        notes.append("pca_spares_free.csv has free spares and the largest distance to one: " + ", ".join(
            f"{kind} {counts[2]} {free[1][kind]}{' um' if free[1][kind] != 'none' else ''}"
            for kind, counts in free[0].items()))
if "scan_chains.txt" in present:
    lengths = check_chains(folder)
    notes.append(f"scan_chains.txt has {len(lengths)} chains of {min(lengths.values(), default=0)} to "
                 f"{max(lengths.values(), default=0)} flops")
if "scan_en_arrival.csv" in present:
    check_scan_enable(folder, sum(lengths.values()) if "scan_chains.txt" in present else 0)

for message in faults[:100]:
    print(f"check_handoff: {message}")
if faults:
    print(f"check_handoff: FAIL {len(faults)} faults")
    sys.exit(1)
for message in notes:
    print(f"check_handoff: {message}")
print(f"check_handoff: PASS {len(VIEWS)} views, {len(ports)} port bits agree in the netlists, the abstract, "
      f"{layout} and {len(LIBRARIES)} Liberty views")
