#!/usr/bin/env python3
# usage: scripts/two_instance_top.py [--stated-slew] HANDOFF WORK
# HANDOFF holds pca.v, the SPEF of each corner, clock_insertion.csv, the late and early views of every corner and
# mode and pca_instance.sdc. The top netlist, its constraints, the session logs, the slack tables and
# two_instance_top.txt go to WORK.
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import time

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = {"func": {"clk": 833, "hclk": 4000}, "shift": {"clk": 10000, "hclk": 10000}}
UNCERTAINTY = {"clk": (30, 10), "hclk": (120, 10)}
BANKS = (0, 1)
REGISTER = "DFFHQNx1_ASAP7_75t_R"
LIMIT_PS = 5.0
HOLD_MISS_PS = 10.0
SESSIONS = 2
TIMEOUT_S = 3600
TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "two_instance_top.tcl")

# neighbour groups with the block clock and the clock table row of each
NEIGHBOURS = {
    "fft": ("clk", "ingress"),
    "capture": ("clk", "results"),
    "host": ("hclk", "host"),
    "tester": ("clk", "registers"),
    "tester_h": ("hclk", "registers"),
}


def fail(message):
    print(f"two_instance_top: FAIL {message}")
    sys.exit(1)


def neighbour_of(port, bit):
    if port.startswith("s_axis_"):
        return "fft"
    if port.startswith("m_axis_"):
        return "capture"
    if port.startswith("ahb_") or port == "irq":
        return "host"
    if port in ("scan_in", "scan_out"):
        return "tester_h" if bit == 8 else "tester"
    if port in ("scan_en", "rst_n"):
        return "tester"
    if port == "hresetn":
        return "tester_h"
    fail(f"pca.v: no neighbour for port {port}")


# port declarations of module pca_top as {name: (direction, msb, lsb)}
def read_ports(path):
    ports = {}
    inside = False
    try:
        with open(path) as netlist:
            for line in netlist:
                text = line.strip()
                if text.startswith("module pca_top"):
                    inside = True
                    continue
                if not inside or not text or text.startswith("//"):
                    continue
                declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;$", text)
                if declaration:
                    direction, msb, lsb, name = declaration.groups()
                    ports[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
                elif ports and not text.startswith(("input", "output", "inout")) and not text.endswith((",", ");")):
                    break
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not ports:
        fail(f"{path}: no port declarations of module pca_top")
    for name in ("clk", "hclk", "rst_n", "hresetn", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"{path}: pca_top has no port {name}")
    if any(direction == "inout" for direction, _, _ in ports.values()):
        fail(f"{path}: pca_top has an inout port")
    return ports


def bits(ports):
    for name, (direction, msb, lsb) in sorted(ports.items()):
        if msb is None:
            yield name, None, direction
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                yield name, bit, direction


def read_insertion(path):
    means = {}
    try:
        with open(path) as table:
            for row in csv.DictReader(table):
                means[(row["corner"], row["clock"], row["sinks"])] = float(row["mean_ps"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    for pvt in CORNERS.values():
        for clock, sinks in NEIGHBOURS.values():
            if (pvt, clock, sinks) not in means:
                fail(f"{path}: no row for {pvt} {clock} {sinks}")
    return means


# slews at which the views hold, from their comments and from pca_instance.sdc
def read_slews(handoff):
    pattern = r"with ([0-9.]+) ps of slew at clk and hclk and ([0-9.]+) ps at the\s+(?:#\s*)?data inputs"
    found = {}
    paths = [f"{handoff}/pca_instance.sdc"] + [f"{handoff}/{view_name(corner, mode, side)}.lib"
                                               for corner in CORNERS for mode in MODES for side in ("late", "early")]
    for path in paths:
        try:
            with open(path) as view:
                head = view.read(4096)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        stated = re.search(pattern, head)
        if not stated:
            fail(f"{path}: no stated slew")
        found[path] = (float(stated.group(1)), float(stated.group(2)))
    if len(set(found.values())) != 1:
        fail("the views state different slews: " + ", ".join(f"{os.path.basename(p)} {s}" for p, s in found.items()))
    return found[paths[0]]


def view_name(corner, mode, side):
    return f"pca_{corner}_{mode}_{side}"


def net(bank, port, bit):
    return f"bank{bank}_{port}" if bit is None else f"bank{bank}_{port}[{bit}]"


def register(bank, port, bit):
    neighbour = neighbour_of(port, bit)
    group = "tester" if neighbour == "tester_h" else neighbour
    return f"{group}{bank}_{port}" + ("" if bit is None else f"_{bit}")


def clock_port(bank, neighbour):
    return {"fft": "fft_clk", "capture": "capture_clk", "host": "host_hclk", "tester": "tester_clk",
            "tester_h": "tester_hclk"}[neighbour] + str(bank)


def write_netlist(path, ports):
    top_ports = []
    for bank in BANKS:
        top_ports += [f"clk{bank}", f"hclk{bank}", f"rst{bank}_n", f"hreset{bank}_n"]
        top_ports += [clock_port(bank, neighbour) for neighbour in NEIGHBOURS]
    lines = [f"module pca_asic ({', '.join(top_ports)});"]
    lines += [f"  input {name};" for name in top_ports]
    for bank in BANKS:
        lines.append("")
        for name, (direction, msb, lsb) in sorted(ports.items()):
            if name in ("clk", "hclk"):
                continue
            width = "" if msb is None else f"[{msb}:{lsb}] "
            lines.append(f"  wire {width}bank{bank}_{name};")
        connections = []
        for name in sorted(ports):
            if name in ("clk", "hclk"):
                connections.append(f".{name}({name}{bank})")
            else:
                connections.append(f".{name}(bank{bank}_{name})")
        lines.append(f"  pca_top u_bank{bank} ({', '.join(connections)});")

        # neighbour registers, launching into each input and capturing each output
        for name, bit, direction in bits(ports):
            if name in ("clk", "hclk"):
                continue
            clock = clock_port(bank, neighbour_of(name, bit))
            instance = register(bank, name, bit)
            if direction == "input":
                data = {"rst_n": f"rst{bank}_n", "hresetn": f"hreset{bank}_n"}.get(name, "")
                lines.append(f"  {REGISTER} {instance} (.CLK({clock}), .D({data}), .QN({net(bank, name, bit)}));")
            else:
                lines.append(f"  {REGISTER} {instance} (.CLK({clock}), .D({net(bank, name, bit)}), .QN());")
    lines.append("endmodule")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def write_constraints(path, corner, mode, means, slew_clock):
    pvt = CORNERS[corner]
    periods = MODES[mode]
    lines = ["# times in ps"]
    for bank in BANKS:
        families = {"clk": [f"clk{bank}"], "hclk": [f"hclk{bank}"]}
        lines += ["", f"# bank {bank}, block clocks"]
        for clock in ("clk", "hclk"):
            lines.append(f"create_clock -name {clock}{bank} -period {periods[clock]} [get_ports {clock}{bank}]")
        lines.append(f"set_propagated_clock [get_clocks {{clk{bank} hclk{bank}}}]")
        lines.append(f"set_input_transition {slew_clock:g} [get_ports {{clk{bank} hclk{bank}}}]")

        lines.append(f"# bank {bank}, neighbours at the mean arrival of their interface")
        for neighbour, (clock, sinks) in NEIGHBOURS.items():
            name = clock_port(bank, neighbour)
            lines.append(f"create_clock -name {name} -period {periods[clock]} [get_ports {name}]")
            lines.append(f"set_clock_latency {means[(pvt, clock, sinks)]:.1f} [get_clocks {name}]")
            families[clock].append(name)

        lines.append(f"# bank {bank}, uncertainty")
        for clock, (setup, hold) in UNCERTAINTY.items():
            lines.append(f"set_clock_uncertainty -setup {setup} [get_clocks {{{' '.join(families[clock])}}}]")
            lines.append(f"set_clock_uncertainty -hold {hold} [get_clocks {{{' '.join(families[clock])}}}]")

        # The block's crossings are bounded between its own two clocks only. The neighbours' clocks are
        # synchronous to both, so a neighbour path is timed against the block pin's own clock.
        lines.append(f"# bank {bank}, crossings between clk and hclk")
        for launch, capture in ((f"clk{bank}", f"hclk{bank}"), (f"hclk{bank}", f"clk{bank}")):
            lines.append(f"set_max_delay 833 -ignore_clock_latency -from [get_clocks {launch}] -to [get_clocks {capture}]")
            lines.append(f"set_false_path -hold -from [get_clocks {launch}] -to [get_clocks {capture}]")

        if mode == "func":
            lines.append(f"# bank {bank}, scan_en low")
            lines.append(f"set_case_analysis 0 [get_pins {register(bank, 'scan_en', None)}/QN]")

    lines += ["", "# the top's own cells",
              "set_timing_derate -early -cell_delay 0.95", "set_timing_derate -late -cell_delay 1.05",
              "set_timing_derate -early -net_delay 0.95", "set_timing_derate -late -net_delay 1.05"]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def write_pins(path, ports):
    lines = []
    for bank in BANKS:
        for name, bit, direction in bits(ports):
            if name in ("clk", "hclk"):
                continue
            port = name if bit is None else f"{name}[{bit}]"
            lines.append(f"{bank} {port} {direction} {register(bank, name, bit)}")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def run_session(work, kind, corner, mode, handoff, means, driver_slew, capture_late=None):
    name = f"{kind}_{corner}_{mode}"
    environment = dict(os.environ, PCA_TOP_KIND=kind, PCA_TOP_CORNER=corner, PCA_TOP_MODE=mode,
                       PCA_TOP_HANDOFF=handoff, PCA_TOP_NETLIST=f"{work}/pca_asic.v",
                       PCA_TOP_SDC=f"{work}/pca_asic_{corner}_{mode}.sdc", PCA_TOP_PINS=f"{work}/pins.txt",
                       PCA_TOP_BOUNDARY=f"{work}/boundary_{corner}.spef", PCA_TOP_TABLE=f"{work}/slack_{name}.txt")
    if driver_slew is not None:
        environment["PCA_TOP_DRIVER_SLEW"] = str(driver_slew)
    if capture_late is not None:
        environment.update(PCA_TOP_CAPTURE_LATE=str(capture_late), PCA_TOP_HOLD_MISS=str(HOLD_MISS_PS),
                           PCA_TOP_RESULTS_MEAN=str(means[(CORNERS[corner], "clk", "results")]))
    if os.path.exists(environment["PCA_TOP_TABLE"]):
        os.remove(environment["PCA_TOP_TABLE"])
    start = time.time()
    log = f"{work}/{name}.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run(["sta", "-no_splash", "-threads", "4", "-exit", TCL], env=environment,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        return name, time.time() - start, f"did not finish ({error})"
    with open(log) as output:
        text = output.read()
    done = f"two_instance_top: {kind} {corner} {mode}: "
    if result.returncode != 0 or done not in text or not os.path.exists(environment["PCA_TOP_TABLE"]):
        stated = re.findall(r"two_instance_top: FAIL .*|^Error.*", text, re.M)
        return name, time.time() - start, f"failed (exit {result.returncode}: {' '.join(stated[-2:]) or 'see ' + log})"
    return name, time.time() - start, None


def read_table(path):
    rows = {}
    extra = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "capture_late":
                extra["capture_late"] = float(fields[1])
                continue
            if len(fields) != 8:
                fail(f"{path}: cannot parse '{line.strip()}'")
            bank, port, direction, check, slack, endpoint, clock, slew = fields
            rows[(bank, port, check)] = {"direction": direction, "slack": None if slack == "none" else float(slack),
                                         "endpoint": endpoint, "clock": clock,
                                         "slew": None if slew == "-" else float(slew)}
    return rows, extra


def compare(views, flat, checks):
    pairs = []
    for key in sorted(set(views) | set(flat)):
        if key[2] not in checks:
            continue
        view = views.get(key, {}).get("slack")
        whole = flat.get(key, {}).get("slack")
        row = views.get(key) or flat.get(key)
        pairs.append({"key": key, "direction": row["direction"], "view": view, "flat": whole,
                      "endpoint": flat.get(key, {}).get("endpoint", "-"),
                      "slew": views.get(key, {}).get("slew"), "flat_slew": flat.get(key, {}).get("slew"),
                      "difference": None if view is None or whole is None else view - whole})
    return pairs


def port_label(pair):
    return f"{pair['key'][0]}/{pair['key'][1]}"


# the two instances time alike, so a port that gives both the same figures is listed once
def merged(pairs):
    rows = {}
    for pair in pairs:
        figures = (pair["key"][1], round(pair["view"], 2), round(pair["flat"], 2))
        if figures in rows:
            rows[figures]["label"] = f"u_bank*/{pair['key'][1]}"
        else:
            rows[figures] = dict(pair, label=port_label(pair))
    return list(rows.values())


def describe(pairs, title, lines, stated_slew):
    compared = [pair for pair in pairs if pair["difference"] is not None]
    lines.append(f"{title}: {len(compared)} pins compared, "
                 f"{sum(pair['view'] is None and pair['flat'] is None for pair in pairs)} without a path in either run, "
                 f"{sum(pair['view'] is not None and pair['flat'] is None for pair in pairs)} in the views only, "
                 f"{sum(pair['view'] is None and pair['flat'] is not None for pair in pairs)} in flat timing only")
    if not compared:
        return None
    worst_view = min(compared, key=lambda pair: pair["view"])
    worst_flat = min(compared, key=lambda pair: pair["flat"])
    low = min(pair["difference"] for pair in compared)
    high = max(pair["difference"] for pair in compared)
    lines.append(f"  views minus flat from {low:+.2f} to {high:+.2f} ps")
    lines.append(f"  worst slack in the views {worst_view['view']:.2f} ps at {port_label(worst_view)}, "
                 f"in flat timing {worst_flat['flat']:.2f} ps at {port_label(worst_flat)} ({worst_flat['endpoint']})")
    beyond = [pair for pair in compared if pair["difference"] > LIMIT_PS]
    if beyond:
        slow = sum(pair["flat_slew"] is not None and pair["flat_slew"] > stated_slew for pair in beyond)
        lines.append(f"  {len(beyond)} pins beyond {LIMIT_PS:g} ps on the unsafe side"
                     + (f", {slow} of them driven slower than the stated {stated_slew:g} ps" if slow else ""))
    for heading, unsafe in (("views above flat (unsafe)", True), ("views below flat (safe)", False)):
        ranked = sorted(merged(compared), key=lambda pair: pair["difference"], reverse=unsafe)
        ranked = [pair for pair in ranked if (pair["difference"] > 0 if unsafe else pair["difference"] < 0)][:10]
        if not ranked:
            continue
        lines.append(f"  largest differences, {heading}:")
        for pair in ranked:
            slew = "" if pair["flat_slew"] is None else f"  driver slew {pair['flat_slew']:.1f} ps"
            lines.append(f"    {pair['label']:28} views {pair['view']:9.2f}  flat {pair['flat']:9.2f}  "
                         f"difference {pair['difference']:+7.2f}{slew}  flat endpoint {pair['endpoint']}")
    return low, high, worst_view["view"], worst_flat["flat"], beyond


# read_spef -path annotates a net across an instance's edge without its pin in the top, so OpenSTA sees
# no wire at an input, whose driver is in the top, and no neighbour load at an output. Each such net
# is written again under its top name with that pin in place of the port. Read after the instances'
# SPEF, it replaces their annotation of the net.
def boundary_ends(ports):
    ends = {}
    for bank in BANKS:
        for name, bit, direction in bits(ports):
            port = name if bit is None else f"{name}[{bit}]"
            if name in ("clk", "hclk"):
                ends[(bank, port)] = (f"{name}{bank}", f"*P {name}{bank} I")
            elif direction == "input":
                ends[(bank, port)] = (net(bank, name, bit), f"*I {register(bank, name, bit)}:QN O")
            else:
                ends[(bank, port)] = (net(bank, name, bit), f"*I {register(bank, name, bit)}:D I")
    return ends


def read_port_nets(path, wanted):
    names = {}
    found = {}
    header = []
    section = None
    current = None
    try:
        with open(path) as spef:
            for line in spef:
                text = line.rstrip("\n")
                if section is None:
                    if text.startswith("*NAME_MAP"):
                        section = "names"
                    elif text.strip():
                        header.append('*DESIGN "pca_asic"' if text.startswith("*DESIGN ") else text)
                    continue
                if section == "names":
                    if not text.startswith(("*PORTS", "*D_NET")):
                        if text.startswith("*"):
                            key, _, name = text.partition(" ")
                            names[key] = name
                        continue
                    section = "nets"
                if text.startswith("*D_NET"):
                    current = [text]
                    continue
                if current is None:
                    continue
                current.append(text)
                if text.startswith("*END"):
                    for entry in current[2:4]:
                        port = re.match(r"\*P (\S+) ", entry)
                        if port and port.group(1) in wanted:
                            found[port.group(1)] = current
                            break
                    current = None
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not found:
        fail(f"{path}: no net reaches a port")
    return names, found, header


def write_boundary(path, spef_path, ends):
    ports = {port for _, port in ends}
    names, nets, header = read_port_nets(spef_path, ports)
    lines = header + [""]
    for (bank, port), (net_name, connection) in sorted(ends.items()):
        if port not in nets:
            continue
        block = nets[port]
        net_id, total = block[0].split()[1:3]
        end = connection.split()[1]

        def node(name):
            if name == port:
                return end
            owner, _, pin = name.partition(":")
            if owner == net_id:
                return f"{net_name}:{pin}"
            if owner in names:
                return f"u_bank{bank}/{names[owner]}:{pin}"
            fail(f"{spef_path}: unknown node {name} in the net of {port}")

        connections = []
        grounded = {}
        resistors = []
        own = {port}
        section = None
        for text in block[1:-1]:
            fields = text.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif section == "*CONN" and fields[0] == "*P":
                if fields[1] != port:
                    fail(f"{spef_path}: the net of {port} reaches the port {fields[1]} too")
                connections.append(connection)
            elif section == "*CONN" and fields[0] == "*I":
                own.add(fields[1])
                connections.append(" ".join([fields[0], node(fields[1]), *fields[2:]]))
            elif section == "*CAP" and len(fields) == 3:
                grounded[node(fields[1])] = grounded.get(node(fields[1]), 0.0) + float(fields[2])
            elif section == "*CAP" and len(fields) == 4:
                # coupling to another net is grounded on this net's node, as OpenSTA does by default
                mine = [name for name in fields[1:3] if name in own or name.startswith(net_id + ":")]
                if mine:
                    grounded[node(mine[0])] = grounded.get(node(mine[0]), 0.0) + float(fields[3])
            elif section == "*RES" and len(fields) == 4:
                resistors.append(f"{len(resistors) + 1} {node(fields[1])} {node(fields[2])} {fields[3]}")
            else:
                fail(f"{spef_path}: cannot parse '{text}' in the net of {port}")
        lines += [f"*D_NET {net_name} {total}", "*CONN", *connections, "*CAP"]
        lines += [f"{index} {name} {value:.6g}" for index, (name, value) in enumerate(grounded.items(), 1)]
        lines += ["*RES", *resistors, "*END", ""]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return sum(port in nets for _, port in ends), sorted(ports - set(nets))


def main():
    arguments = sys.argv[1:]
    stated = "--stated-slew" in arguments
    arguments = [argument for argument in arguments if argument != "--stated-slew"]
    if len(arguments) != 2:
        sys.exit("usage: scripts/two_instance_top.py [--stated-slew] HANDOFF WORK")
    handoff, work = (os.path.abspath(path) for path in arguments)
    started = time.time()
    os.makedirs(work, exist_ok=True)
    needed = ["pca.v", "clock_insertion.csv", "pca_instance.sdc"]
    needed += [f"pca_{corner}.spef" for corner in CORNERS]
    needed += [f"{view_name(corner, mode, side)}.lib" for corner in CORNERS for mode in MODES for side in ("late", "early")]
    for name in needed:
        path = f"{handoff}/{name}"
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"cannot read {path}")

    # top netlist, constraints and boundary nets
    ports = read_ports(f"{handoff}/pca.v")
    means = read_insertion(f"{handoff}/clock_insertion.csv")
    slew_clock, slew_data = read_slews(handoff)
    driver_slew = slew_data if stated else None
    write_netlist(f"{work}/pca_asic.v", ports)
    write_pins(f"{work}/pins.txt", ports)
    boundary = {}
    for corner in CORNERS:
        boundary[corner] = write_boundary(f"{work}/boundary_{corner}.spef", f"{handoff}/pca_{corner}.spef",
                                             boundary_ends(ports))
        for mode in MODES:
            write_constraints(f"{work}/pca_asic_{corner}_{mode}.sdc", corner, mode, means, slew_clock)

    # sessions, two at a time
    # The views' hold case waits for flat timing at FF, which sets the lateness of the capture clock.
    times = {}
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=SESSIONS) as pool:
        pending = {pool.submit(run_session, work, "flat", "fast", "func", handoff, means, driver_slew, "auto")}
        pending |= {pool.submit(run_session, work, kind, corner, mode, handoff, means, driver_slew)
                    for kind in ("flat", "views") for corner in CORNERS for mode in MODES
                    if (corner, mode) != ("fast", "func")}
        while pending:
            done, pending = concurrent.futures.wait(pending, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                name, seconds, problem = future.result()
                times[name] = seconds
                print(f"two_instance_top: session {name} took {seconds:.0f} s" + (f", {problem}" if problem else ""))
                if problem:
                    problems.append(f"session {name} {problem}")
                elif name == "flat_fast_func":
                    _, extra = read_table(f"{work}/slack_{name}.txt")
                    if "capture_late" not in extra:
                        problems.append("flat_fast_func gave no lateness for the hold case")
                    else:
                        pending.add(pool.submit(run_session, work, "views", "fast", "func", handoff, means,
                                                driver_slew, extra["capture_late"]))
    if problems:
        fail("; ".join(problems))
    report(work, handoff, means, slew_clock, slew_data, stated, boundary, times, started)


def report(work, handoff, means, slew_clock, slew_data, stated, boundary, times, started):
    lines = [f"Two instances of pca_top, views and flat timing of {handoff}",
             f"The views state {slew_clock:g} ps of slew at clk and hclk and {slew_data:g} ps at the data inputs.",
             "Every neighbour drives its block input at the stated slew." if stated else
             "Every neighbour drives its block input at the slew of its own register and load.",
             f"Every check of the views must lie within {LIMIT_PS:g} ps of flat timing or below it.", ""]
    lines.append("Each neighbour group has a top clock port of its own with an ideal clock of the block clock's period "
                 "and waveform, whose latency is the mean arrival of its row of clock_insertion.csv. The block's clk "
                 "and hclk are propagated from their own top ports.")
    lines.append("Neighbour clock latency (ps):")
    for corner, pvt in CORNERS.items():
        lines.append(f"  {pvt}: " + ", ".join(f"{neighbour} {means[(pvt, clock, sinks)]:.1f} ({clock} {sinks})"
                                              for neighbour, (clock, sinks) in NEIGHBOURS.items()))
    for corner in CORNERS:
        written, unconnected = boundary[corner]
        lines.append(f"Flat timing reads pca_{corner}.spef for each instance and {written} nets across the "
                     f"instances' edges again under their top names" + (f", no net at {', '.join(unconnected)}"
                                                                        if unconnected else ""))
    failures = []
    summary = []
    for corner in CORNERS:
        for mode in MODES:
            views, views_extra = read_table(f"{work}/slack_views_{corner}_{mode}.txt")
            flat, flat_extra = read_table(f"{work}/slack_flat_{corner}_{mode}.txt")
            title = f"{CORNERS[corner]} {mode}"
            lines += ["", title, "=" * len(title)]
            groups = [(("setup",), "setup", "input"), (("setup",), "setup", "output"),
                      (("hold",), "hold", "input"), (("hold",), "hold", "output"), (("bound",), "bound", "input"),
                      (("bound",), "bound", "output")]
            if "capture_late" in flat_extra:
                groups.append((("hold_late",), "hold with the capture clock late", "output"))
            for checks, kind, direction in groups:
                pairs = [pair for pair in compare(views, flat, checks) if pair["direction"] == direction]
                if not pairs and kind == "bound" and direction == "output":
                    continue
                heading = f"{title} {kind}, {direction}s"
                figures = describe(pairs, heading, lines, slew_data)
                if figures is None:
                    failures.append(f"{heading}: nothing compared")
                    continue
                low, high, worst_view, worst_flat, beyond = figures
                summary.append(f"{heading}: {sum(pair['difference'] is not None for pair in pairs)} pins, "
                               f"views minus flat {low:+.1f} to {high:+.1f} ps, worst slack views {worst_view:.1f}, "
                               f"flat {worst_flat:.1f} ps")
                if beyond:
                    largest = max(beyond, key=lambda pair: pair["difference"])
                    failures.append(f"{heading}: {len(beyond)} pins beyond {LIMIT_PS:g} ps, largest "
                                    f"{largest['difference']:+.1f} ps at {port_label(largest)}")
                absent = [port_label(pair) for pair in pairs if pair["view"] is None and pair["flat"] is not None]
                if absent:
                    failures.append(f"{heading}: no check in the views at {len(absent)} pins timed flat, "
                                    f"{', '.join(absent[:4])}")
            slews = {name: [row["slew"] for row in table.values() if row["slew"] is not None]
                     for name, table in (("views", views), ("flat", flat))}
            if all(slews.values()):
                lines.append("neighbour slew at the block inputs' drivers: " + ", ".join(
                    f"{name} {min(values):.1f} to {max(values):.1f} ps" for name, values in slews.items()))

            # hold case at the results interface
            if "capture_late" in flat_extra:
                late = flat_extra["capture_late"]
                if views_extra.get("capture_late") != late:
                    failures.append(f"{title}: the views were timed with another lateness of the capture clock")
                missed = [key for key, row in flat.items() if key[2] == "hold_late" and row["direction"] == "output"
                          and row["slack"] is not None and row["slack"] < 0]
                seen = [key for key, row in views.items() if key[2] == "hold_late" and row["direction"] == "output"
                        and row["slack"] is not None and row["slack"] < 0]
                lines.append(f"capture clock {late:g} ps late: {len(missed)} results pins miss hold in flat timing, "
                             f"{len(seen)} in the views")
                summary.append(f"{title} capture clock {late:g} ps late: hold misses flat {len(missed)}, "
                               f"views {len(seen)}")
                if not missed:
                    failures.append(f"{title}: flat timing finds no hold miss with the capture clock {late:g} ps late")
                unseen = sorted(set(missed) - set(seen))
                if unseen:
                    failures.append(f"{title}: the views miss {len(unseen)} of the hold misses, "
                                    + ", ".join(f"{key[0]}/{key[1]}" for key in unseen[:4]))

    lines += ["", "Sessions (s): " + ", ".join(f"{name} {seconds:.0f}" for name, seconds in sorted(times.items())),
              f"Run time: {time.time() - started:.0f} s", ""]
    lines.append("Result: " + ("FAIL" if failures else "PASS"))
    lines += [f"  {failure}" for failure in failures]
    with open(f"{work}/two_instance_top.txt", "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in summary:
        print(f"two_instance_top: {line}")
    if failures:
        for failure in failures:
            print(f"two_instance_top: {failure}")
        fail(f"{len(failures)} problems, report in {work}/two_instance_top.txt")
    print(f"two_instance_top: PASS, report in {work}/two_instance_top.txt")


if __name__ == "__main__":
    main()
