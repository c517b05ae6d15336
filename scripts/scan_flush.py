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
SAMPLE_TIME = 40.0
EXTRA_CYCLES = 8
BUFFER_DEPTH = 32
BUFFER_CELLS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")
INVERTER_CELLS = re.compile(r"sky130_fd_sc_hd__(inv|clkinv)")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf")
LATCH = re.compile(r"sky130_fd_sc_hd__dlxt[np]_")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def fail(message):
    print(f"scan-flush: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(text, path):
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


# A chain is a list of (name, kind, edge) from scan_in to scan_out: kind is
# "register" or "latch", edge is True for a register that takes data on the
# falling edge of scan_clk and for a latch that is transparent while scan_clk
# is low.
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
            elif pin == "D" and LATCH.match(cell):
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

    def inverted(net):
        parity = False
        for _ in range(64):
            if net not in drivers:
                break
            driver, _pin = drivers[net]
            driver_cell, driver_pins = instances[driver]
            if INVERTER_CELLS.match(driver_cell):
                parity = not parity
            elif not BUFFER_CELLS.match(driver_cell):
                break
            net = driver_pins["A"]
        return parity

    def element(name):
        cell, pins = instances[name]
        if LATCH.match(cell):
            low_open = "GATE_N" in pins
            return name, "latch", low_open != inverted(pins["GATE_N" if low_open else "GATE"])
        if "CLK_N" in pins:
            return name, "register", not inverted(pins["CLK_N"])
        return name, "register", inverted(pins["CLK"])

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
                where = order[-1][0] if order else port_in
                fail(f"chain {chain}: {len(following)} scan inputs follow {where}")
            name = following[0]
            if name in claimed:
                fail(f"chain {chain}: {name} is already on a chain")
            claimed.add(name)
            order.append(element(name))
            net = instances[name][1].get("Q")
            if not net:
                fail(f"chain {chain}: {name} has no Q net")
        if not registers(order):
            fail(f"chain {chain}: no registers between {port_in} and {port_out}")
        chains.append(order)
    return chains


def registers(order):
    return [(name, edge) for name, kind, edge in order if kind == "register"]


def check_report(chains, report_path):
    try:
        lines = [line for line in open(report_path) if line.startswith("chain")]
    except OSError as error:
        fail(f"cannot read {report_path}: {error}")
    if len(lines) != CHAINS:
        fail(f"{report_path} lists {len(lines)} chains, expected {CHAINS}")
    for line in lines:
        match = re.match(r"chain\s+(\d+)\s+\w+\s+(\d+) registers\s+first (\S+)\s+last (\S+)\s+falling (\d+)\s+lockup (\d+)$",
                         line.strip())
        if not match:
            fail(f"unparsed line in {report_path}: {line.strip()}")
        chain, length, falling, latches = (int(match.group(index)) for index in (1, 2, 5, 6))
        first, last = plain(match.group(3)), plain(match.group(4))
        order = registers(chains[chain])
        traced = (len(order), order[0][0], order[-1][0], sum(edge for _name, edge in order),
                  sum(kind == "latch" for _name, kind, _edge in chains[chain]))
        if (length, first, last, falling, latches) != traced:
            fail(f"chain {chain}: netlist has {traced[0]} registers from {traced[1]} to {traced[2]}, "
                 f"{traced[3]} falling, {traced[4]} lockup latches; {report_path} has {length} from {first} to {last}, "
                 f"{falling} falling, {latches} lockup latches")


# Shift cycle at whose end each register holds the bit driven in cycle 0.
# scan_clk rises at the start of every cycle and falls in its middle; scan_in
# changes at INJECT_TIME and the states are read at SAMPLE_TIME, after the
# falling edge. A latch passes a bit at once while open and otherwise when it
# opens.
def arrival_lags(order):
    lags = []
    time = INJECT_TIME
    for _name, kind, edge in order:
        phase = SCAN_PERIOD / 2 if edge else 0.0
        if kind == "latch":
            if (time % SCAN_PERIOD >= SCAN_PERIOD / 2) != edge:
                time = phase + SCAN_PERIOD * (math.floor((time - phase) / SCAN_PERIOD) + 1)
            continue
        time = phase + SCAN_PERIOD * (math.floor((time - phase) / SCAN_PERIOD) + 1)
        lags.append(math.floor((time - SAMPLE_TIME) / SCAN_PERIOD) + 1)
    return lags


# Each register must hold a bit of its own at the end of every cycle, so the
# register at position i holds the bit driven i cycles before the one in the
# first register, and a chain of n registers shifts exactly n bits. The first
# register takes its bit in the cycle that drives it when it runs on the
# falling edge and one cycle later on the rising edge.
def expected_lags(order):
    first = 0 if order[0][1] else 1
    return [first + position for position in range(len(order))]


def shift_faults(chain, order):
    faults = []
    lags = arrival_lags(order)
    for position, (name, _edge) in enumerate(registers(order)):
        step = lags[position] - (lags[position - 1] if position else expected_lags(registers(order))[0] - 1)
        if step == 0:
            faults.append(f"chain {chain} position {position} ({name}) holds the same bit as the register before it")
        elif step != 1:
            faults.append(f"chain {chain} position {position} ({name}) is {step} cycles behind the register before it")
    return faults


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def rewire(text, name, pin, net, path):
    match = re.search(r"\s\\" + re.escape(name) + r"\s+\(", text) or \
        re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not match:
        fail(f"cannot find {name} in {path}")
    start = match.start()
    end = text.index(";", start)
    statement = re.sub(r"\." + pin + r"\((\\\S+ |[^()]*)\)", lambda _match: f".{pin}({net})", text[start:end], count=1)
    if statement == text[start:end]:
        fail(f"no {pin} pin on {name}")
    return text[:start] + statement + text[end:]


# deliberate fault: the lockup latch in front of a register is left out, so
# that register follows the one before the latch directly
def bypass_lockup(text, instances, name, path):
    if name not in instances:
        fail(f"cannot find {name} in {path}")
    scan_input = instances[name][1].get("SCD")
    latches = [latch for latch, (cell, pins) in instances.items() if LATCH.match(cell) and pins.get("Q") == scan_input]
    if len(latches) != 1:
        fail(f"{len(latches)} lockup latches drive the scan input of {name}")
    source = instances[latches[0]][1]["D"]
    print(f"scan-flush: lockup latch {latches[0]} bypassed, {name} takes its scan input from {source}")
    text = rewire(text, latches[0], "D", "1'b0", path)
    return rewire(text, name, "SCD", verilog_name(source), path)


# Verilog keeps nets and instances in one name space, which the database
# does not, so an instance named like a net is renamed in the simulated copy.
def write_simulation_netlist(text, path, nets, chains, target, text_out):
    renamed = 0
    lines = []
    for line in text.split("\n"):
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
        name = registers(chains[chain])[position][0]
        text = rewire(text, name, "SCD", "1'b0", path)
        print(f"scan-flush: chain {chain} position {position} ({name}) scan input tied low")

    with open(text_out, "w") as handle:
        handle.write(text)


def write_probes(chains, path, cycles):
    with open(path, "w") as handle:
        handle.write(f"localparam int CYCLES = {cycles};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(len(registers(order)) for order in chains)};\n\n")
        for chain, order in enumerate(chains):
            order = registers(order)
            lags = expected_lags(order)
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
            handle.write(f"    if (sample - lag_{chain}[position] >= 0 && (first_broken[{chain}] < 0 || position < first_broken[{chain}]) &&\n")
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
    parser.add_argument("--bypass-lockup", metavar="REGISTER")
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
    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error}")
    instances, nets = read_netlist(text, args.netlist)
    if args.bypass_lockup:
        text = bypass_lockup(text, instances, args.bypass_lockup, args.netlist)
        instances, nets = read_netlist(text, args.netlist)
    chains = trace_chains(instances)
    if args.report and not args.bypass_lockup:
        check_report(chains, args.report)
    faults = []
    for chain, order in enumerate(chains):
        length = len(registers(order))
        falling = sum(edge for _name, edge in registers(order))
        latches = sum(kind == "latch" for _name, kind, _edge in order)
        shifts = arrival_lags(order)[-1] - expected_lags(registers(order))[0] + 1
        print(f"scan-flush: chain {chain:2d} traced, {length} registers, {falling} on the falling edge, "
              f"{latches} lockup latches, shifts {shifts} bits")
        faults += shift_faults(chain, order)
    for fault in faults:
        print(f"scan-flush: {fault}")

    for name in (name for order in chains for name, _kind, _edge in order):
        if name in nets:
            fail(f"register {name} is named like a net")
    simulated = os.path.join(args.out, "netlist.v")
    write_simulation_netlist(text, args.netlist, nets, chains, args.break_link, simulated)

    longest = max(len(registers(order)) for order in chains)
    last_lag = max(expected_lags(registers(order))[-1] for order in chains)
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
    broken = []
    for chain, _length, verdict, position, _rest in results:
        if verdict != "ok":
            order = registers(chains[int(chain)])
            where = order[int(position)][0] if int(position) < len(order) else "scan_out"
            print(f"scan-flush: chain {chain} first holds a wrong bit at position {position} ({where})")
            broken.append(chain)
    if status != 0 or broken or faults or not re.search(r"^SCAN FLUSH PASS", text, re.M):
        fail(f"chains broken: {' '.join(broken) if broken else 'none in simulation'}, "
             f"{len(faults)} registers without a bit of their own (vvp status {status})")
    print(f"scan-flush: all {CHAINS} chains shift one bit a register, "
          f"{sum(len(registers(order)) for order in chains)} registers, {cycles} cycles")


if __name__ == "__main__":
    main()
