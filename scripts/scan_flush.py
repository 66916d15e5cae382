#!/usr/bin/env python3
# Usage: scripts/scan_flush.py from the project's root. DLP_NETLIST may name another netlist than
# build/dlp/6_final.v, DLP_SCAN_REPORT another chain report than build/dlp/reports/scan_chains.txt,
# and DLP_CHECK_WORK another work folder than build/dlp/checks/scan_flush.
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
RING_CHAIN = 15
PATTERN_CYCLES = 128
SIMULATION_SECONDS = 1200

netlist_path = Path(os.environ.get("DLP_NETLIST", "build/dlp/6_final.v"))
report_path = Path(os.environ.get("DLP_SCAN_REPORT", "build/dlp/reports/scan_chains.txt"))
work = Path(os.environ.get("DLP_CHECK_WORK", "build/dlp/checks/scan_flush"))
cells = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"


def fail(message):
    print(f"FAIL scan_flush: {message}")
    sys.exit(1)


def chain_clock(chain):
    return "ring_clk" if chain == RING_CHAIN else "clk"


# CELL MODELS
# The kit models the RVT flavour only, and LVT and SLVT cells have the same function and pins,
# so every cell is named by its RVT twin. dff.v holds the flow's flop stand-ins for Verilator and
# is left out, because the kit files define those flops already.
def rvt_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


models = sorted(cells.glob("asap7sc7p5t_*.v")) + [cells / "empty.v"] + sorted(Path("tb/models").glob("fakeram*.sv"))
for model in models:
    if not model.is_file():
        fail(f"cell model {model} does not exist")

outputs = {}
for model in models:
    text = re.sub(r"//[^\n]*", "", model.read_text())
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        pins = set()
        for names in re.findall(r"\boutput\s+([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)\s*;", body):
            pins.update(pin.strip() for pin in names.split(","))
        pins.update(re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)\s*[,)]", body))
        outputs[name] = pins

# NETLIST
token_pattern = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)

if not netlist_path.is_file():
    fail(f"{netlist_path} does not exist")
netlist_text = netlist_path.read_text()
tokens = [token for token in token_pattern.findall(netlist_text) if not token.startswith(("//", "/*"))]
position = 0


def take(expected=None):
    global position
    if position >= len(tokens):
        fail(f"{netlist_path} ends inside a statement")
    token = tokens[position]
    if expected is not None and token != expected:
        fail(f"{netlist_path}: expected '{expected}' but read '{token}' at token {position}")
    position += 1
    return token


def peek():
    return tokens[position] if position < len(tokens) else ""


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def bit_names(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# Connection expressions are read into their bit nets, most significant first.
widths = {}


def net_bits():
    token = take()
    if token == "{":
        bits = net_bits()
        while peek() == ",":
            take(",")
            bits += net_bits()
        take("}")
        return bits
    if re.match(r"\d", token):
        return [f"constant {token}"]
    name = identifier(token)
    if peek() == "[":
        take("[")
        high = int(take())
        low = high
        if peek() == ":":
            take(":")
            low = int(take())
        take("]")
        return bit_names(name, high, low)
    if name in widths:
        return bit_names(name, *widths[name])
    return [name]


while peek() and peek() != "module":
    take()
take("module")
module_name = take()
if module_name != "dlp":
    fail(f"{netlist_path} holds module {module_name}, not dlp")
while take() != ";":
    pass

input_ports = set()
instances = {}
aliases = {}


def canonical(net):
    while net in aliases:
        net = aliases[net]
    return net


while peek() != "endmodule":
    if not peek():
        fail(f"{netlist_path} has no endmodule")
    keyword = take()
    if keyword in ("input", "output", "inout", "wire"):
        vector = None
        if peek() == "[":
            take("[")
            high = int(take())
            take(":")
            low = int(take())
            take("]")
            vector = (high, low)
        names = []
        while peek() != ";":
            token = take()
            if token != ",":
                names.append(identifier(token))
        take(";")
        for name in names:
            if vector:
                widths[name] = vector
            if keyword == "input":
                input_ports.update(bit_names(name, *vector) if vector else [name])
    elif keyword == "assign":
        left = net_bits()
        take("=")
        right = net_bits()
        take(";")
        if len(left) != len(right):
            fail(f"{netlist_path}: assign of unequal widths to {left[0]}")
        for target, source in zip(left, right):
            if canonical(target) != canonical(source):
                aliases[canonical(target)] = canonical(source)
    else:
        cell = rvt_name(keyword)
        name = identifier(take())
        pins = {}
        take("(")
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = net_bits() if peek() != ")" else []
            take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        if cell not in outputs:
            fail(f"{netlist_path}: no model of cell {keyword} ({name})")
        instances[name] = (cell, pins)

drivers = {}
for name, (cell, pins) in instances.items():
    for pin in outputs[cell]:
        for bit in pins.get(pin, []):
            drivers.setdefault(canonical(bit), []).append((name, cell, pin))
input_ports = {canonical(port) for port in input_ports}

# CHAINS IN THE NETLIST
# Each chain is traced back from its scan_out through buffers, inverters and scan flops, one
# driver per net, until it reaches a scan input port.
problems = []


def single_bit(name, pin):
    bits = instances[name][1].get(pin, [])
    if len(bits) != 1:
        return None
    return canonical(bits[0])


netlist_chains = {}
for chain in range(CHAINS):
    net = canonical(f"scan_out[{chain}]")
    flops = []
    inversions = 0
    visited = set()
    error = None
    while net not in input_ports:
        if net in visited:
            error = f"loops back to net {net}"
            break
        visited.add(net)
        if net.startswith("constant "):
            error = f"is tied to {net.split()[1]}"
            break
        if net not in drivers:
            error = f"reaches net {net}, which has no driver"
            break
        if len(drivers[net]) > 1:
            names = ", ".join(f"{name} ({cell})" for name, cell, pin in drivers[net])
            error = f"reaches net {net}, which has {len(drivers[net])} drivers: {names}"
            break
        name, cell, pin = drivers[net][0]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = single_bit(name, "SI")
        elif cell.startswith(("BUF", "HB")) and pin == "Y":
            net = single_bit(name, "A")
        elif cell.startswith("INV") and pin == "Y":
            inversions += 1
            net = single_bit(name, "A")
        else:
            error = f"passes through {cell} {name} pin {pin}"
            break
        if net is None:
            error = f"reaches {name}, whose input is not connected"
            break
    if error is None and net != canonical(f"scan_in[{chain}]"):
        error = f"starts at {net}, not scan_in[{chain}]"
    if error is not None:
        problems.append(f"chain {chain} in the netlist {error}")
        continue
    flops.reverse()
    netlist_chains[chain] = (flops, inversions % 2)

owner = {}
for chain, (flops, inversion) in netlist_chains.items():
    for flop in flops:
        if flop in owner:
            problems.append(f"{flop} lies on chains {owner[flop]} and {chain}")
        owner[flop] = chain
scan_flops = [name for name, (cell, pins) in instances.items() if cell.startswith("SDFH")]


# A spare flop stays off the chains, with its test enable and scan input on a tie-low cell.
def tied_low(name, pin):
    net = single_bit(name, pin)
    return net is not None and any(cell.startswith("TIELO") for _, cell, _ in drivers.get(net, []))


spare_flops = [name for name in scan_flops if name.startswith("spare_")]
for name in spare_flops:
    if name in owner:
        problems.append(f"spare flop {name} lies on chain {owner[name]}")
    elif not (tied_low(name, "SE") and tied_low(name, "SI")):
        problems.append(f"spare flop {name} lies on no chain but its SE or SI is not tied low")
off_chain = [name for name in scan_flops if name not in owner and not name.startswith("spare_")]
if len(netlist_chains) == CHAINS and off_chain:
    problems.append(f"{len(off_chain)} of {len(scan_flops) - len(spare_flops)} scan flops lie on no chain, "
                    f"{off_chain[0]} first")

# CHAIN REPORT
# The report of the scan stage must name the same flops in the same order. It writes the names
# as the database holds them, with the brackets escaped.
header_pattern = re.compile(r"chain (\d+) clock (\S+) length (\d+) scan_in\[(\d+)\] -> scan_out\[(\d+)\]")
reported = {}
if not report_path.is_file():
    problems.append(f"chain report {report_path} does not exist")
else:
    current = None
    for number, line in enumerate(report_path.read_text().splitlines(), 1):
        header = header_pattern.fullmatch(line)
        if header:
            chain, clock, length, first, last = header.groups()
            chain = int(chain)
            if chain in reported or int(first) != chain or int(last) != chain:
                problems.append(f"{report_path} line {number} repeats or crosses chain {chain}")
            current = reported.setdefault(chain, {"clock": clock, "length": int(length), "flops": []})
        elif line.startswith("  ") and line.strip() and current is not None:
            current["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))
        elif line.strip():
            problems.append(f"{report_path} line {number} is not understood: {line.strip()[:60]}")
    for chain in sorted(set(reported) - set(range(CHAINS))):
        problems.append(f"{report_path} has a chain {chain}, beyond the {CHAINS} scan ports")
    for chain in range(CHAINS):
        if chain not in reported:
            problems.append(f"{report_path} has no chain {chain}")
            continue
        entry = reported[chain]
        if entry["clock"] != chain_clock(chain):
            problems.append(f"{report_path} puts chain {chain} on {entry['clock']}, not {chain_clock(chain)}")
        if entry["length"] != len(entry["flops"]):
            problems.append(f"{report_path} gives chain {chain} length {entry['length']} but lists "
                            f"{len(entry['flops'])} flops")
        if chain in netlist_chains:
            flops = netlist_chains[chain][0]
            if len(flops) != entry["length"]:
                problems.append(f"chain {chain} has {len(flops)} flops in the netlist and {entry['length']} "
                                f"in {report_path}")
            elif flops != entry["flops"]:
                index = next(index for index, (one, other) in enumerate(zip(flops, entry["flops"])) if one != other)
                problems.append(f"chain {chain} differs from {report_path} at flop {index}: {flops[index]} "
                                f"in the netlist, {entry['flops'][index]} in the report")

# SIMULATION
# Each clock runs long enough to fill its longest chain and then show the PATTERN_CYCLES random
# bits that the testbench applies first. A chain that cannot be traced in the netlist takes its
# length from the report, so that the simulation still shows how it fails.
expected_lengths = {}
for chain in range(CHAINS):
    if chain in netlist_chains:
        expected_lengths[chain] = len(netlist_chains[chain][0])
    elif chain in reported:
        expected_lengths[chain] = reported[chain]["length"]
if len(expected_lengths) < CHAINS:
    for problem in problems:
        print(problem)
    fail(f"{CHAINS - len(expected_lengths)} of {CHAINS} chains have no length in {netlist_path} or "
         f"{report_path}, so nothing was simulated")

work.mkdir(parents=True, exist_ok=True)
simulated_netlist = work / "netlist.v"
simulated_netlist.write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", netlist_text))
core_cycles = max(expected_lengths[chain] for chain in range(RING_CHAIN)) + PATTERN_CYCLES
ring_cycles = expected_lengths[RING_CHAIN] + PATTERN_CYCLES

# Icarus ignores the specify blocks of the kit models and warns about some of them, so the log
# is shown only when the compile fails.
start = time.monotonic()
binary = work / "scan_flush"
for stale in (binary, work / "compile.log", work / "simulation.log"):
    stale.unlink(missing_ok=True)
compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_flush_tb", "tests/scan_flush_tb.sv",
                   str(simulated_netlist)] + [str(model) for model in models]
try:
    compiled = subprocess.run(compile_command, capture_output=True, text=True, timeout=SIMULATION_SECONDS)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"the compile did not finish: {error}")
(work / "compile.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    print(compiled.stdout + compiled.stderr)
    fail(f"{netlist_path} does not compile, see {work / 'compile.log'}")
compile_seconds = time.monotonic() - start

simulate_command = ["vvp", "-n", str(binary), f"+core_cycles={core_cycles}", f"+ring_cycles={ring_cycles}",
                    f"+pattern_cycles={PATTERN_CYCLES}"]
try:
    simulated = subprocess.run(simulate_command, capture_output=True, text=True, timeout=SIMULATION_SECONDS)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"the simulation did not finish: {error}")
log = simulated.stdout + simulated.stderr
(work / "simulation.log").write_text(log)
simulation_seconds = time.monotonic() - start - compile_seconds

# MEASURED CHAINS
measured_pattern = re.compile(r"scan_flush_tb: chain (\d+) clock (\S+) length (\d+) inversion ([01]) samples (\d+)")
missed_pattern = re.compile(r"scan_flush_tb: chain (\d+) clock (\S+) no length up to (\d+) unknown (\d+) of (\d+)")
finished = False
measured = {}
for line in log.splitlines():
    if not line.startswith("scan_flush_tb:"):
        continue
    match = measured_pattern.fullmatch(line)
    missed = missed_pattern.fullmatch(line)
    if match:
        chain, clock, length, inversion, samples = match.groups()
        measured[int(chain)] = (int(length), int(inversion))
    elif missed:
        chain, clock, limit, unknown, samples = missed.groups()
        measured[int(chain)] = None
        problems.append(f"chain {chain} on {clock} repeats scan_in at no length up to {limit} "
                        f"({unknown} of {samples} samples unknown)")
    elif line.startswith("scan_flush_tb: done"):
        finished = True
    else:
        problems.append(f"simulation line not understood: {line}")
if simulated.returncode != 0 or not finished:
    print(log[-2000:])
    problems.append(f"the simulation stopped early, see {work / 'simulation.log'}")

for chain in range(CHAINS):
    if chain not in measured:
        problems.append(f"chain {chain} was not measured")
    elif measured[chain] is not None and chain not in netlist_chains:
        length, measured_inversion = measured[chain]
        problems.append(f"chain {chain} shifts in {length} cycles with inversion {measured_inversion}, but it "
                        f"cannot be traced in the netlist")
    elif measured[chain] is not None:
        flops, inversion = netlist_chains[chain]
        length, measured_inversion = measured[chain]
        if length != len(flops) or measured_inversion != inversion:
            problems.append(f"chain {chain} shifts in {length} cycles with inversion {measured_inversion}, "
                            f"the netlist gives {len(flops)} flops with inversion {inversion}")

# VERDICT
for problem in problems:
    print(problem)
timing = f"compile {compile_seconds:.0f} s, simulation {simulation_seconds:.0f} s"
if problems:
    fail(f"{len(problems)} {'problem' if len(problems) == 1 else 'problems'} in {netlist_path} ({timing})")
lengths = [len(netlist_chains[chain][0]) for chain in range(CHAINS)]
core_lengths = lengths[:RING_CHAIN]
print(f"PASS scan_flush: {CHAINS} chains, {sum(lengths)} scan flops, each chain's length and inversion as in the "
      f"netlist and {report_path.name} (clk chains {min(core_lengths)} to {max(core_lengths)} flops, ring_clk chain "
      f"{lengths[RING_CHAIN]}), {len(spare_flops)} spare flops off the chains, in {netlist_path} ({timing})")
