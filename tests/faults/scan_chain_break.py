#!/usr/bin/env python3
# Deliberate test fault: breaks one scan chain in a copy of the netlist, which the scan flush check must
# reject. "enable" ties the scan enable of the middle flop of chain 7 low, so that it captures its
# functional input in shift while the netlist still traces as stitched. "order" swaps the scan inputs of
# the two middle flops of chain 3, so that one of them leaves the chain. Run from the project's root:
#   tests/faults/scan_chain_break.py enable build/dlp/6_final.v build/dlp/reports/scan_chains.txt FAULTY.v
#   env DLP_NETLIST=FAULTY.v scripts/scan_flush.py
import re
import sys

if len(sys.argv) != 5 or sys.argv[1] not in ("enable", "order"):
    sys.exit("usage: scan_chain_break.py enable|order NETLIST CHAIN_REPORT OUTPUT")
fault, netlist_path, report_path, output_path = sys.argv[1:]

# CHAIN FROM THE REPORT
chain = 7 if fault == "enable" else 3
flops = []
current = None
with open(report_path) as report:
    for line in report:
        header = re.match(r"chain (\d+) ", line)
        if header:
            current = int(header.group(1))
        elif current == chain and line.strip():
            flops.append(re.sub(r"\\(.)", r"\1", line.strip()))
if len(flops) < 4:
    sys.exit(f"scan_chain_break: chain {chain} has {len(flops)} flops in {report_path}")
middle = len(flops) // 2

with open(netlist_path) as netlist:
    text = netlist.read()


def statement(name):
    """Returns the start and end of the instance statement of the named cell."""
    match = re.search(r"\n\s*\w+\s+\\?" + re.escape(name) + r"\s+\(", text)
    if match is None:
        sys.exit(f"scan_chain_break: {name} is not in {netlist_path}")
    return match.start(), text.index(");", match.end()) + 2


def pin_connection(body, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    if match is None:
        sys.exit(f"scan_chain_break: no {pin} connection in {body[:80]}")
    return match


# FAULT
if fault == "enable":
    start, end = statement(flops[middle])
    body = text[start:end]
    enable = pin_connection(body, "SE")
    text = text[:start] + body[:enable.start()] + ".SE(1'b0)" + body[enable.end():] + text[end:]
    print(f"scan_chain_break: scan enable of {flops[middle]} (chain {chain}, flop {middle}) tied low")
else:
    first, second = flops[middle], flops[middle + 1]
    first_start, first_end = statement(first)
    second_start, second_end = statement(second)
    first_body = text[first_start:first_end]
    second_body = text[second_start:second_end]
    first_input = pin_connection(first_body, "SI")
    second_input = pin_connection(second_body, "SI")
    first_body = first_body[:first_input.start()] + second_input.group(0) + first_body[first_input.end():]
    second_body = second_body[:second_input.start()] + first_input.group(0) + second_body[second_input.end():]
    for start, end, body in sorted([(first_start, first_end, first_body), (second_start, second_end, second_body)],
                                   reverse=True):
        text = text[:start] + body + text[end:]
    print(f"scan_chain_break: scan inputs of {first} and {second} (chain {chain}, flops {middle} and "
          f"{middle + 1}) swapped")

with open(output_path, "w") as output:
    output.write(text)
