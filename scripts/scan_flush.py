#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys

CHAINS = 16
SCAN_PERIOD = 50.0
INJECT_TIME = 12.5
SAMPLE_TIME = 10.0
EXTRA_CYCLES = 8
BUFFER_DEPTH = 32
BUFFER_CELLS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")
INVERTER_CELLS = re.compile(r"sky130_fd_sc_hd__(inv|clkinv)")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def fail(message):
    print(f"scan-flush: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = re.sub(r"//[^\n]*", "", text)
    nets = set()
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"^(input|output|wire)\s*(\[[^]]*\])?\s*(.*)$", statement, re.S)
        if declaration:
            nets.add(plain(declaration.group(3)))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3) + " ")}
        instances[plain(match.group(2))] = (match.group(1), pins)
    if not instances:
        fail(f"no instances parsed from {path}")
    return instances, nets


def output_pins(cell):
    if SCAN_FLOP.match(cell):
        return {"Q", "Q_N"}
    return {"X", "Y", "Q", "GCLK", "HI", "LO", "Q_N"}


def trace_chains(instances):
    loads = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in output_pins(cell):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def scan_loads(net, depth=0):
        found = []
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if pin == "SCD" and SCAN_FLOP.match(cell):
                found.append(name)
            elif depth < BUFFER_DEPTH and BUFFER_CELLS.match(cell) and pin == "A":
                found += scan_loads(pins["X"], depth + 1)
        return found

    def reaches_port(net, port, depth=0):
        if net == port:
            return True
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if depth < BUFFER_DEPTH and BUFFER_CELLS.match(cell) and pin == "A" and reaches_port(pins["X"], port, depth + 1):
                return True
        return False

    def falling_edge(name):
        cell, pins = instances[name]
        if "CLK_N" in pins:
            inverted = True
            net = pins["CLK_N"]
        else:
            inverted = False
            net = pins["CLK"]
        for _ in range(64):
            if net not in drivers:
                break
            driver, _pin = drivers[net]
            driver_cell, driver_pins = instances[driver]
            if INVERTER_CELLS.match(driver_cell):
                inverted = not inverted
            elif not BUFFER_CELLS.match(driver_cell):
                break
            net = driver_pins["A"]
        return inverted

    chains = []
    claimed = set()
    for chain in range(CHAINS):
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        order = []
        net = port_in
        while not reaches_port(net, port_out):
            following = scan_loads(net)
            if len(following) != 1:
                where = order[-1] if order else port_in
                fail(f"chain {chain}: {len(following)} scan inputs follow {where}")
            name = following[0]
            if name in claimed:
                fail(f"chain {chain}: {name} is already on a chain")
            claimed.add(name)
            order.append(name)
            net = instances[name][1].get("Q")
            if not net:
                fail(f"chain {chain}: {name} has no Q net")
        if not order:
            fail(f"chain {chain}: no registers between {port_in} and {port_out}")
        chains.append([(name, falling_edge(name)) for name in order])
    return chains


def check_report(chains, report_path):
    try:
        lines = [line for line in open(report_path) if line.startswith("chain")]
    except OSError as error:
        fail(f"cannot read {report_path}: {error}")
    if len(lines) != CHAINS:
        fail(f"{report_path} lists {len(lines)} chains, expected {CHAINS}")
    for line in lines:
        match = re.match(r"chain\s+(\d+)\s+\w+\s+(\d+) registers\s+first (\S+)\s+last (\S+)", line)
        if not match:
            fail(f"unparsed line in {report_path}: {line.strip()}")
        chain, length = int(match.group(1)), int(match.group(2))
        first, last = plain(match.group(3)), plain(match.group(4))
        order = chains[chain]
        if (length, first, last) != (len(order), order[0][0], order[-1][0]):
            fail(f"chain {chain}: netlist has {len(order)} registers from {order[0][0]} to {order[-1][0]}, "
                 f"{report_path} has {length} from {first} to {last}")


# time at which bit 0 (driven at INJECT_TIME) is captured by each register
def arrival_lags(order):
    lags = []
    time = INJECT_TIME
    for _name, falling in order:
        phase = SCAN_PERIOD / 2 if falling else 0.0
        time = phase + SCAN_PERIOD * (math.floor((time - phase) / SCAN_PERIOD) + 1)
        lags.append(-math.floor((SAMPLE_TIME - time) / SCAN_PERIOD))
    return lags


# Verilog keeps nets and instances in one name space, which the database
# does not, so an instance named like a net is renamed in the simulated copy.
def write_simulation_netlist(netlist, nets, chains, target, text_out):
    renamed = 0
    lines = []
    for line in open(netlist).read().split("\n"):
        match = re.match(r"^(\s*sky130_\S+\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\(.*)$", line)
        if match and plain(match.group(2)) in nets:
            name = match.group(2).strip()
            line = f"{match.group(1)}{name}_cell {match.group(3)}" if name.startswith("\\") else \
                f"{match.group(1)}{name}_cell{match.group(3)}"
            renamed += 1
        lines.append(line)
    text = "\n".join(lines)
    if renamed:
        print(f"scan-flush: {renamed} instances named like nets renamed for the simulator")

    if target:
        chain, position = (int(field) for field in target.split(":"))
        name = chains[chain][position][0]
        match = re.search(r"\s\\" + re.escape(name) + r"\s+\(", text)
        if not match:
            fail(f"cannot find {name} in {netlist}")
        start = match.start()
        end = text.index(";", start)
        statement = re.sub(r"\.SCD\((\\\S+ |[^()]*)\)", ".SCD(1'b0)", text[start:end], count=1)
        if statement == text[start:end]:
            fail(f"no SCD pin on {name}")
        text = text[:start] + statement + text[end:]
        print(f"scan-flush: chain {chain} position {position} ({name}) scan input tied low")

    with open(text_out, "w") as handle:
        handle.write(text)


def write_probes(chains, path, cycles):
    with open(path, "w") as handle:
        handle.write(f"localparam int CYCLES = {cycles};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(len(order) for order in chains)};\n\n")
        for chain, order in enumerate(chains):
            lags = arrival_lags(order)
            handle.write(f"localparam int LENGTH_{chain} = {len(order)};\n")
            handle.write(f"int lag_{chain} [0:{len(order) - 1}];\n")
            handle.write(f"wire [0:{len(order) - 1}] state_{chain} = {{\n")
            handle.write(",\n".join(f"  dut.\\{name} .Q" for name, _falling in order))
            handle.write("\n};\n")
            handle.write(f"initial begin\n")
            for position, lag in enumerate(lags):
                handle.write(f"  lag_{chain}[{position}] = {lag};\n")
            handle.write("end\n\n")
        handle.write("task automatic check_states(input int sample);\n")
        for chain, order in enumerate(chains):
            handle.write(f"  for (int position = 0; position < LENGTH_{chain}; position++) begin\n")
            handle.write(f"    if (sample - lag_{chain}[position] >= 0 && first_broken[{chain}] < 0 &&\n")
            handle.write(f"        state_{chain}[position] !== sent[{chain}][sample - lag_{chain}[position]]) begin\n")
            handle.write(f"      first_broken[{chain}] = position;\n")
            handle.write(f"    end\n  end\n")
        handle.write("endtask\n\n")
        handle.write("task automatic check_outputs(input int sample);\n")
        for chain in range(CHAINS):
            handle.write(f"  check_output({chain}, sample, lag_{chain}[LENGTH_{chain} - 1]);\n")
        handle.write("endtask\n\n")
        handle.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
        for chain in range(CHAINS):
            handle.write(f"    {chain}: return LENGTH_{chain};\n")
        handle.write("  endcase\n  return 0;\nendfunction\n")


def run(command, log_path):
    print("scan-flush: " + " ".join(command))
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--break-link", metavar="CHAIN:POSITION")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    models = [os.path.join(kit, "primitives.v"), os.path.join(kit, "sky130_fd_sc_hd.v")] + args.model
    for path in [args.netlist, args.bench] + models + ([args.report] if args.report else []):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.out, exist_ok=True)

    # chain order from the netlist as written, checked against the stitching report
    instances, nets = read_netlist(args.netlist)
    chains = trace_chains(instances)
    if args.report:
        check_report(chains, args.report)
    for chain, order in enumerate(chains):
        falling = sum(1 for _name, edge in order if edge)
        print(f"scan-flush: chain {chain:2d} traced, {len(order)} registers, {falling} on the falling edge")

    for name in (name for order in chains for name, _falling in order):
        if name in nets:
            fail(f"register {name} is named like a net")
    simulated = os.path.join(args.out, "netlist.v")
    write_simulation_netlist(args.netlist, nets, chains, args.break_link, simulated)

    longest = max(len(order) for order in chains)
    last_lag = max(arrival_lags(order)[-1] for order in chains)
    cycles = longest + EXTRA_CYCLES + last_lag
    if cycles > 4096:
        fail(f"{cycles} shift cycles do not fit the bench's record of 4096")
    probes = os.path.join(args.out, "probes.svh")
    write_probes(chains, probes, cycles)

    image = os.path.join(args.out, "scan_flush.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#0", "-s", "scan_flush_tb",
                       "-I", args.out, "-o", image, args.bench, simulated] + models
    if run(compile_command, os.path.join(args.out, "compile.log")) != 0:
        fail(f"compile failed, see {args.out}/compile.log")
    sim_log = os.path.join(args.out, "sim.log")
    status = run(["vvp", "-n", image, f"+seed={args.seed}"], sim_log)

    # results
    text = open(sim_log).read()
    results = re.findall(r"^chain +(\d+) length +(\d+) (ok|broken at position (-?\d+)(.*))$", text, re.M)
    for line in text.splitlines():
        if line.startswith("chain ") or line.startswith("SCAN FLUSH"):
            print(line)
    if len(results) != CHAINS or not re.search(r"^SCAN FLUSH (PASS|FAIL)", text, re.M):
        fail(f"unparsed simulation result, see {sim_log}")
    broken = [chain for chain, _length, verdict, _position, _rest in results if verdict != "ok"]
    if status != 0 or broken or not re.search(r"^SCAN FLUSH PASS", text, re.M):
        fail(f"chains broken: {' '.join(broken) if broken else 'none reported'} (vvp status {status})")
    print(f"scan-flush: all {CHAINS} chains shift, {sum(len(order) for order in chains)} registers, {cycles} cycles")


if __name__ == "__main__":
    main()
