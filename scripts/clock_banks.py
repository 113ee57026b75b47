"""Clock gate banks of a synthesized netlist."""
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
parser.add_argument("--clocks", default="clk hclk")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    print(f"clock banks: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    return name.replace("\\", "").strip()


# Read the netlist statement by statement
print(f"clock banks: reading {args.netlist}")
try:
    text = open(args.netlist).read()
except OSError as error:
    fail(str(error))
text = re.sub(r"//[^\n]*", "", text)
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
header = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
alias = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
skipped = ("module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1")

instances = []
aliases = {}
for statement in text.split(";"):
    statement = statement.strip()
    if not statement:
        continue
    first = statement.split()[0]
    if first == "endmodule":
        statement = statement[len(first):].strip()
        if not statement:
            continue
        first = statement.split()[0]
    if first in skipped:
        continue
    if first == "assign":
        match = alias.match(statement)
        if not match:
            fail(f"can't read the assignment '{statement[:80]}'")
        aliases[clean(match.group(1))] = clean(match.group(2))
        continue
    match = header.match(statement)
    if not match:
        fail(f"can't read the statement '{statement[:80]}'")
    pins = {pin: clean(net) for pin, net in connection.findall(match.group(3))}
    if not pins:
        fail(f"instance {clean(match.group(2))} has no named connection")
    instances.append((match.group(1), clean(match.group(2)), pins))
if not instances:
    fail("the netlist holds no instance")


def source(net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


lane = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.")


def unit_of(name):
    match = lane.match(name)
    if match:
        return f"lane {match.group(1)}"
    parts = name.split(".")
    return re.sub(r"^u_", "", parts[0]) if len(parts) > 1 else "top"


# Find the gates and the flip-flops that each clock source drives
clocks = args.clocks.split()
gates = {}
for cell, name, pins in instances:
    if cell == args.gate_cell:
        for pin in ("CLK", "GATE", "GCLK"):
            if pin not in pins:
                fail(f"gate {name} has no {pin} connection")
        gates[source(pins["GCLK"])] = (name, source(pins["CLK"]), pins["GATE"])
load = defaultdict(int)
free = defaultdict(lambda: defaultdict(int))
gated = defaultdict(int)
flops = 0
for cell, name, pins in instances:
    if cell == args.gate_cell or "CLK" not in pins or "Q" not in pins and "Q_N" not in pins:
        continue
    flops += 1
    net = source(pins["CLK"])
    if net in gates:
        load[net] += 1
        gated[unit_of(name)] += 1
    elif net in clocks:
        free[unit_of(name)][net] += 1
    else:
        fail(f"flip-flop {name} is clocked by {net}, which is neither a clock port nor a gate output")
for net, (name, clock, enable) in gates.items():
    if clock not in clocks:
        fail(f"gate {name} takes its clock from {clock}, not from a clock port")
    if load[net] == 0:
        fail(f"gate {name} clocks no flip-flop")
print(f"clock banks: {len(gates)} gates, {flops} flip-flops, {sum(load.values())} of them gated")

# Write the tables
units = sorted(set(gated) | set(free), key=lambda unit: (unit.startswith("lane"), unit))
rows = []
for unit in units:
    unit_gates = sum(1 for name, clock, enable in gates.values() if unit_of(name) == unit)
    rows.append([unit, str(unit_gates), str(gated[unit]), str(free[unit]["clk"] if "clk" in clocks else 0),
                 str(sum(count for net, count in free[unit].items() if net != "clk"))])
rows.append(["total", str(len(gates)), str(sum(gated.values())),
             str(sum(free[unit]["clk"] for unit in free)),
             str(sum(count for unit in free for net, count in free[unit].items() if net != "clk"))])


def table(heads, body):
    widths = [max(len(row[column]) for row in [heads] + body) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines)


lane_rows = defaultdict(dict)
other_rows = []
for net, (name, clock, enable) in sorted(gates.items(), key=lambda item: item[1][0]):
    match = lane.match(name)
    bank = re.sub(r"\.u_cell$", "", name)
    if match:
        lane_rows[lane.sub("", bank)][int(match.group(1))] = (load[net], re.sub(r"^g_lane\[\d+\]\.u_lane\.", "", enable))
    else:
        other_rows.append([unit_of(name), bank, enable, str(load[net])])


def stage_order(bank):
    numbers = [int(number) for number in re.findall(r"\[(\d+)\]", bank)]
    return (0 if "g_stage_gate" in bank else 1, numbers, bank)


lane_count = 1 + max((lane_number for banks in lane_rows.values() for lane_number in banks), default=-1)
lane_body = []
for bank in sorted(lane_rows, key=stage_order):
    counts = [str(lane_rows[bank][number][0]) if number in lane_rows[bank] else "-" for number in range(lane_count)]
    enable = next(iter(lane_rows[bank].values()))[1]
    lane_body.append([bank, enable] + counts)

with open(args.output, "w") as output:
    output.write(f""".. Generated by scripts/clock_banks.py from the synthesized netlist ({args.netlist.split('/')[-1]}),
   with make clock-banks; do not edit.

Clock gate banks
================

The synthesized netlist holds {len(gates)} clock gates ({args.gate_cell}). Of its {flops}
flip-flops, {sum(load.values())} take their clock through a gate.

By unit
-------

{table(["Unit", "Gates", "Gated flip-flops", "Free on clk", "Free on hclk"], rows)}

Lane banks
----------

Each lane holds the same gates. The enable is the gate's input net in the
netlist, which synthesis may have renamed.

{table(["Gate", "Enable"] + [f"Lane {number}" for number in range(lane_count)], lane_body)}

Other banks
-----------

{table(["Unit", "Gate", "Enable", "Flip-flops"], other_rows)}
""")
print(f"clock banks: wrote {args.output}")
