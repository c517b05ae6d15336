#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

TOP = "rate_switch_sdf_tb"
NODES = ("switch_mux", "test_mux", "clk_cmp_out")
SOURCES = ("clk_pll", "clk_osc")
SRAM_CELL = re.compile(r"sky130_sram_")
DIODE_CELL = re.compile(r"^sky130_fd_sc_hd__diode_\d+$")
SIMULATION_HOURS = 4

# Icarus rounds every annotated delay to 1 ps, so a simulated path of some
# 25 delays may differ from the timer's sum by a few picoseconds
TOLERANCE = 0.02


def fail(message):
    print(f"rate-switch-sdf: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Icarus reads a dot in an SDF name as hierarchy, escaped or not, so the
# simulated netlist and SDF replace every dot in a name by an underscore
def simulator_name(name):
    return name.replace(".", "_")


def sdf_escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def sdf_unescape(token):
    return re.sub(r"\\(.)", r"\1", token)


def write_netlist(source, target):
    text = read(source)
    nets = set(plain(name) for name in re.findall(
        r"^\s*(?:input|output|wire)\s*(?:\[[^]]*\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*;", text, re.M))
    instances = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if cell != "module":
            instances[plain(name)] = cell
    if not instances or not nets:
        fail(f"no instances or nets parsed from {source}")

    # nets and instances share one name space in Verilog
    names = nets | set(instances)
    if len(names) != len(nets) + len(instances):
        fail(f"{source} has instances named like nets: {sorted(nets & set(instances))[:5]}")
    if len(set(simulator_name(name) for name in names)) != len(names):
        fail(f"replacing dots by underscores merges names in {source}")

    text = re.sub(r"\\(\S+)(\s)", lambda match: "\\" + simulator_name(match.group(1)) + match.group(2), text)
    with open(target, "w") as handle:
        handle.write(text)
    return instances


# The SDF is rewritten with the simulator's names. Each line is kept with
# what it annotates, so that the simulator's messages, which give the line,
# can be traced to a cell or wire. The sram cells are left out, since their
# models have no delays to annotate and Icarus stops reading the whole file
# at their bus pin names. Wires into an antenna diode's DIODE pin are left
# out and counted: a diode drives nothing, so no waveform depends on them,
# and Icarus cannot insert those that start on a bit of an input bus port
# (51 wires from m_axi_rdata in run 018 stopped the check). Every other wire
# that the simulator cannot insert still fails the check.
def write_sdf(source, target, instances, slow_arc):
    text = read(source)
    output = []
    places = {}
    srams = []
    cells = 0
    interconnects = 0
    diode_wires = 0
    slowed = 0

    def rename(token):
        name = sdf_unescape(token)
        if name not in instances:
            fail(f"{source}: instance {name} is not in the netlist")
        return sdf_escape(simulator_name(name))

    def rename_end(token):
        match = re.match(r"^((?:\\.|[^\\/])+)/(\S+)$", token)
        if not match:
            return token, token
        return rename(match.group(1)) + "/" + match.group(2), sdf_unescape(match.group(1))

    def add_cell(block):
        nonlocal cells, interconnects, diode_wires, slowed
        cell_type = None
        instance = None
        for line in block:
            match = re.match(r'^\s*\(CELLTYPE "([^"]+)"\)', line)
            if match:
                cell_type = match.group(1)
            match = re.match(r"^\s*\(INSTANCE\s*(\S*?)\)\s*$", line)
            if match and match.group(1):
                instance = sdf_unescape(match.group(1))
        if cell_type is None:
            fail(f"{source}: a CELL without CELLTYPE near line {len(output)}")
        if SRAM_CELL.match(cell_type):
            srams.append(instance)
            return
        if instance is not None:
            cells += 1
        for line in block:
            number = len(output) + 1
            match = re.match(r"^(\s*)\(INSTANCE (\S+)\)\s*$", line)
            if match:
                line = f"{match.group(1)}(INSTANCE {rename(match.group(2))})"
            match = re.match(r"^(\s*)\(INTERCONNECT (\S+) (\S+) (.*)$", line)
            if match:
                start, start_name = rename_end(match.group(2))
                end, end_name = rename_end(match.group(3))
                end_pin = re.match(r"^(.*)/DIODE$", sdf_unescape(match.group(3)))
                if end_pin and DIODE_CELL.match(instances.get(end_pin.group(1), "")):
                    if not match.group(4).rstrip().endswith(")"):
                        fail(f"{source}: an INTERCONNECT into {end_name} spans lines")
                    diode_wires += 1
                    continue
                line = f"{match.group(1)}(INTERCONNECT {start} {end} {match.group(4)}"
                places[number] = ("wire", f"{start_name} {end_name}", None)
                interconnects += 1
            elif instance is not None and re.match(r"^\s*\(", line):
                places[number] = ("cell", instance, cell_type)
                match = re.match(r"^(\s*)\(IOPATH (\S+) (\S+) ", line)
                if slow_arc and instance == slow_arc[0] and match and match.group(2) == slow_arc[1]:
                    value = f"({slow_arc[2]}:{slow_arc[2]}:{slow_arc[2]})"
                    line = f"{match.group(1)}(IOPATH {match.group(2)} {match.group(3)} {value} {value})"
                    slowed += 1
            output.append(line)

    depth = 0
    block = None
    for line in text.split("\n"):
        if block is None and depth == 1 and line.strip().startswith("(CELL"):
            block = []
        depth += line.count("(") - line.count(")")
        if block is None:
            output.append(line)
            continue
        block.append(line)
        if depth == 1:
            add_cell(block)
            block = None
    if depth != 0 or block is not None:
        fail(f"{source}: unbalanced parentheses")

    if slow_arc and slowed == 0:
        fail(f"no IOPATH from {slow_arc[1]} in {slow_arc[0]} to slow down")
    if slowed:
        print(f"rate-switch-sdf: delay from {slow_arc[1]} of {slow_arc[0]} set to {slow_arc[2]} ns")
    with open(target, "w") as handle:
        handle.write("\n".join(output))
    return places, cells, interconnects, diode_wires, srams


def read_timer(path):
    timer = {}
    for line in read(path).split("\n"):
        match = re.match(r"^timer (\S+) (\S+) (rise|fall) (-?[\d.]+)$", line)
        if match:
            timer[match.group(1), match.group(2), match.group(3)] = float(match.group(4))
    expected = [(source, node, edge) for source in SOURCES for node in NODES for edge in ("rise", "fall")]
    missing = [key for key in expected if key not in timer]
    if missing:
        fail(f"{path} has no timer arrival for {missing[0]}")
    return timer


def compile_bench(bench, netlist, sram_models, delays, out_dir):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    models = [os.path.join(kit, "primitives.v"), os.path.join(kit, "sky130_fd_sc_hd.v"), *sram_models]
    for path in [bench, netlist, *models]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    target = os.path.join(out_dir, f"{TOP}.vvp")
    command = ["iverilog", "-g2012", "-gspecify", "-ginterconnect", f"-T{delays}", "-s", TOP, "-o", target, bench, netlist,
               *models]
    log = os.path.join(out_dir, "compile.log")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        fail(f"cannot run iverilog: {error}")
    text = read(log)
    if status != 0 or not os.path.isfile(target):
        fail(f"compile failed, see {log}")
    timing_checks = text.count("Timing checks are not supported")
    print(f"rate-switch-sdf: compiled with the kit's timing views and {delays} delays, "
          f"{timing_checks} timing check statements dropped by Icarus")
    return target


def run_bench(program, sdf, plusargs, out_dir):
    log = os.path.join(out_dir, "sim.log")
    errors = os.path.join(out_dir, "sim.err")
    command = ["vvp", "-n", program, f"+sdf={sdf}", *plusargs]
    try:
        with open(log, "w") as out, open(errors, "w") as err:
            status = subprocess.run(command, stdout=out, stderr=err, timeout=SIMULATION_HOURS * 3600).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {SIMULATION_HOURS} hours")
    except OSError as error:
        fail(f"cannot run vvp: {error}")
    if status != 0:
        fail(f"vvp exited with {status}, see {log} and {errors}")
    return read(log).split("\n"), read(errors).split("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--corner", required=True)
    parser.add_argument("--delays", choices=("min", "max"), required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--slow-arc", nargs=3, metavar=("INSTANCE", "PIN", "NS"))
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    netlist = os.path.join(args.out, "netlist.v")
    sdf = os.path.join(args.out, "annotate.sdf")
    instances = write_netlist(args.netlist, netlist)
    places, cells, interconnects, diode_wires, srams = write_sdf(args.sdf, sdf, instances, args.slow_arc)
    timer = read_timer(args.timer)
    program = compile_bench(args.bench, netlist, args.model, args.delays, args.out)
    log, errors = run_bench(program, sdf, args.plusargs, args.out)

    # the simulator's SDF messages
    timing_checks = 0
    unannotated = []
    unparsed = []
    intermodpaths = 0
    for line in errors:
        if line.startswith("VPI error: Could not insert intermodpath!"):
            intermodpaths += 1
        elif line.strip() and not re.match(r"^\s+port[12] = ", line):
            unparsed.append(line)

    results = []
    for line in log:
        match = re.match(r"^SDF (ERROR|WARNING): (.*?):(\d+): (.*)$", line)
        if match:
            number = int(match.group(3))
            message = match.group(4)
            place = places.get(number)
            if place is None:
                unparsed.append(line)
            elif place[0] == "cell" and message == "TIMINGCHECK not supported.":
                timing_checks += 1
            else:
                unannotated.append(f"{place[1]}: {message}")
            continue
        results.append(line)

    # bench figures
    shortest = {}
    insertion = {}
    counts = {}
    stimulus = checks = None
    bench_errors = []
    done = False
    for line in results:
        shortest_line = re.match(r"^shortest (\S+) (\S+) (high|low) ([\d.]+) at ([\d.]+)$", line)
        insertion_line = re.match(r"^insertion (\S+) (\S+) (rise|fall) ([\d.]+) ([\d.]+)$", line)
        count_line = re.match(r"^node (\S+) pulses (\d+) unknown (\d+) unmatched (\d+) queued (\d+)$", line)
        if shortest_line:
            key = shortest_line.group(1, 2, 3)
            shortest[key] = (float(shortest_line.group(4)), float(shortest_line.group(5)))
        elif insertion_line:
            key = insertion_line.group(1, 2, 3)
            insertion[key] = (float(insertion_line.group(4)), float(insertion_line.group(5)))
        elif count_line:
            counts[count_line.group(1)] = tuple(int(field) for field in count_line.groups()[1:])
        elif re.match(r"^stimulus rounds \d+ ", line):
            stimulus = line
        elif re.match(r"^checks enable_changes \d+ overlaps \d+$", line):
            checks = line
        elif line.startswith("bench error: "):
            bench_errors.append(line)
        elif line == "bench done":
            done = True
        elif line.strip() and "$finish called" not in line:
            unparsed.append(line)

    problems = []
    if not done or stimulus is None or checks is None:
        problems.append("the bench did not finish")
    problems += bench_errors
    if intermodpaths:
        problems.append(f"the simulator could not insert {intermodpaths} wire delays, see sim.err")
    problems += [f"unparsed line: {line}" for line in unparsed[:10]]
    problems += [f"not annotated: {item}" for item in unannotated[:10]]
    if len(unannotated) > 10:
        problems.append(f"and {len(unannotated) - 10} more places not annotated")

    for node in NODES:
        for kind in ("handover", "pll", "osc"):
            for level in ("high", "low"):
                if (node, kind, level) not in shortest:
                    problems.append(f"no {kind} {level} pulse measured at {node}")

    pulse_counts = set()
    for node in NODES:
        if node not in counts:
            problems.append(f"no pulse count for {node}")
            continue
        pulses, unknown, unmatched, queued = counts[node]
        pulse_counts.add(pulses)
        if pulses == 0 or unknown or unmatched or queued:
            problems.append(f"{node}: {pulses} pulses, {unknown} unknown, {unmatched} unmatched, {queued} left in the queue")
    if len(pulse_counts) > 1:
        problems.append(f"the nodes saw different pulse counts: {sorted(pulse_counts)}")

    # annotation of the clock path, against the timer
    rows = []
    for source in SOURCES:
        for node in NODES:
            for edge in ("rise", "fall"):
                expected = timer[source, node, edge]
                measured = insertion.get((source, node, edge))
                if measured is None:
                    problems.append(f"no steady {source} edge measured at {node}")
                    continue
                worst = max(abs(measured[0] - expected), abs(measured[1] - expected))
                if worst > TOLERANCE:
                    problems.append(f"{source} to {node} {edge}: simulated {measured[0]:.3f} to {measured[1]:.3f} ns, "
                                    f"timer {expected:.3f} ns")
                rows.append((source, node, edge, measured, expected))

    misses = []
    for (node, kind, level), (width, at) in sorted(shortest.items()):
        if width < args.limit:
            misses.append(f"{node} {kind} {level} pulse {width:.3f} ns at {at:.3f} ns")

    # report
    print()
    print(f"corner {args.corner} with {args.delays} delays, netlist {args.netlist}, SDF {args.sdf}")
    print(f"SDF cells {cells}, wires {interconnects}; not annotated: {len(srams)} srams (models without delays), "
          f"{diode_wires} wires into antenna diodes (they drive nothing), "
          f"{timing_checks} timing check groups (none in Icarus), {len(unannotated)} others")
    print(stimulus)
    print(checks)
    print()
    print(f"{'node':<12} {'class':<10} {'level':<6} {'shortest':>9} {'at (ns)':>12}")
    for node in NODES:
        for kind in ("handover", "pll", "osc"):
            for level in ("high", "low"):
                if (node, kind, level) in shortest:
                    width, at = shortest[node, kind, level]
                    print(f"{node:<12} {kind:<10} {level:<6} {width:>9.3f} {at:>12.3f}")
    print()
    print(f"{'source':<8} {'node':<12} {'edge':<5} {'simulated':>19} {'timer':>7}")
    for source, node, edge, measured, expected in rows:
        print(f"{source:<8} {node:<12} {edge:<5} {measured[0]:>9.3f} {measured[1]:>9.3f} {expected:>7.3f}")
    print()

    for problem in problems:
        print(f"error: {problem}")
    for miss in misses:
        print(f"below {args.limit:.1f} ns: {miss}")
    if problems or misses:
        print(f"RATE SWITCH SDF FAIL {args.corner}")
        sys.exit(1)
    print(f"RATE SWITCH SDF PASS {args.corner}")


if __name__ == "__main__":
    main()
