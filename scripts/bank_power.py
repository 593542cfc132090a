#!/usr/bin/env python3
# ============================================================================
# bank_power.py
# Power of each register bank from the sign-off report
# ============================================================================
"""Usage: bank_power.py [--units] DUMP INSTANCES_TSV [BANKS_TSV] > table

DUMP is the connectivity from scripts/bank_power.tcl, INSTANCES_TSV the
per-instance power of the sign-off power run, BANKS_TSV the enable activity
from scripts/enable_activity.sh."""

import collections
import re
import sys

FLOP = re.compile(r"sg13g2_s?df")
CLOCK_CELL = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp|mux2|dlygate)")


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def bank_of(name):
    name = name.replace("\\", "")
    name = re.sub(r"_reg$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    return ".".join(parts[:2]) if parts[0] == "u_core" and len(parts) > 2 else parts[0]


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
units_only = sys.argv[1:2] == ["--units"]
arguments = sys.argv[2:] if units_only else sys.argv[1:]
if len(arguments) not in (2, 3):
    fail(__doc__)

masters, inputs, outputs, driver, loads = {}, {}, {}, {}, collections.defaultdict(list)
with open(arguments[0]) as dump:
    for line in dump:
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 2:
            fail(f"unparsed dump line: {line!r}")
        name, master = fields[0], fields[1]
        masters[name] = master
        inputs[name], outputs[name] = {}, {}
        for pin in fields[2:]:
            match = re.fullmatch(r"([^:]+):(INPUT|OUTPUT|INOUT)=(.+)", pin)
            if not match:
                fail(f"unparsed pin {pin!r} of {name}")
            terminal, direction, net = match.groups()
            if direction == "OUTPUT":
                outputs[name][terminal] = net
                driver[net] = name
            else:
                inputs[name][terminal] = net
                loads[net].append((name, terminal))
if not masters:
    fail("empty dump")

power = {}
with open(arguments[1]) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header[:2] != ["instance", "cell"] or "total_w" not in header:
        fail("instances table has no instance, cell and total_w columns")
    total_column = header.index("total_w")
    for line in table:
        fields = line.rstrip("\n").split("\t")
        power[fields[0]] = float(fields[total_column])
if not power:
    fail("empty instances table")


def watts(name):
    key = name.replace("\\", "")
    if key not in power and name not in power:
        fail(f"no power figure for {name}")
    return power.get(key, power.get(name))


# ----------------------------------------------------------------------------
# Clock network: every cell between a clock root and a flip-flop clock pin
# ----------------------------------------------------------------------------
flops = [name for name, master in masters.items() if FLOP.match(master)]
clock_cells = set()
sinks_below = collections.Counter()
paths = {}
for flop in flops:
    net = inputs[flop].get("CLK")
    if net is None:
        fail(f"flip-flop {flop} has no clock net")
    path = []
    while net in driver:
        cell = driver[net]
        if not CLOCK_CELL.match(masters[cell]) or cell in path:
            break
        path.append(cell)
        clock_input = "GATE" if "slgcp" in masters[cell] else None
        pins = inputs[cell]
        if "slgcp" in masters[cell] or "lgcp" in masters[cell]:
            net = pins.get("CLK")
        elif "mux2" in masters[cell]:
            net = pins.get("A1") if pins.get("A1") else pins.get("A0")
        else:
            net = pins.get("A")
    paths[flop] = path
    for cell in path:
        clock_cells.add(cell)
        sinks_below[cell] += 1

# Macro clock pins count as sinks too, so that the trunk is shared fairly
for name, master in masters.items():
    if master.startswith("RM_IHPSG13"):
        net = inputs[name].get("A_CLK")
        path = []
        while net in driver and CLOCK_CELL.match(masters[driver[net]]) and driver[net] not in path:
            cell = driver[net]
            path.append(cell)
            pins = inputs[cell]
            net = pins.get("CLK") or pins.get("A1") or pins.get("A")
        paths[name] = path
        for cell in path:
            sinks_below[cell] += 1

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
banks = collections.OrderedDict()
for flop in sorted(flops):
    key = bank_of(flop)
    bank = banks.setdefault(key, {"unit": unit_of(flop), "flops": 0, "flop_w": 0.0,
                                  "feedback_w": 0.0, "feedback": 0, "clock_w": 0.0,
                                  "gated": False})
    bank["flops"] += 1
    bank["flop_w"] += watts(flop)
    bank["clock_w"] += sum(watts(cell) / sinks_below[cell] for cell in paths[flop])
    bank["gated"] |= any("slgcp" in masters[cell] for cell in paths[flop])

    # Feedback cell: drives D and reads the flop's own output
    d_net = inputs[flop].get("D")
    own = set(outputs[flop].values())
    cell = driver.get(d_net)
    if cell and own & set(inputs[cell].values()):
        bank["feedback"] += 1
        bank["feedback_w"] += watts(cell)

activity = {}
if len(arguments) == 3:
    with open(arguments[2]) as table:
        header = table.readline().rstrip("\n").split("\t")
        for column in ("bank", "load_fraction"):
            if column not in header:
                fail(f"enable table has no {column} column")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            activity[row["bank"]] = float(row["load_fraction"])

# ----------------------------------------------------------------------------
# Units: combinational cells go to the unit of the first register whose D cone
# holds them, walking back from the registers in name order
# ----------------------------------------------------------------------------
if units_only:
    owner = {}
    feedback_cells = set()
    for flop in sorted(flops):
        cell = driver.get(inputs[flop].get("D"))
        if cell and set(outputs[flop].values()) & set(inputs[cell].values()):
            feedback_cells.add(cell)
    for flop in sorted(flops):
        unit = unit_of(flop)
        stack = [inputs[flop].get("D")]
        while stack:
            cell = driver.get(stack.pop())
            if cell is None or cell in owner or cell in clock_cells or FLOP.match(masters[cell]):
                continue
            if not masters[cell].startswith("sg13g2_") or "IOPad" in masters[cell]:
                continue
            owner[cell] = unit
            stack.extend(inputs[cell].values())
    table = collections.defaultdict(lambda: collections.Counter())
    for key, bank in banks.items():
        row = table[bank["unit"]]
        row["flops"] += bank["flops"]
        row["flop_w"] += bank["flop_w"]
        row["clock_w"] += bank["clock_w"]
    for cell, unit in owner.items():
        table[unit]["feedback_w" if cell in feedback_cells else "logic_w"] += watts(cell)
    print("unit\tflops\tclock_mw\tflop_mw\tfeedback_mw\tlogic_mw\ttotal_mw")
    for unit, row in sorted(table.items(), key=lambda item: -(item[1]["flop_w"] + item[1]["clock_w"])):
        total = row["flop_w"] + row["clock_w"] + row["feedback_w"] + row["logic_w"]
        print(f"{unit}\t{row['flops']}\t{row['clock_w'] * 1e3:.3f}\t{row['flop_w'] * 1e3:.3f}\t"
              f"{row['feedback_w'] * 1e3:.3f}\t{row['logic_w'] * 1e3:.3f}\t{total * 1e3:.3f}")
    unowned = sum(watts(name) for name in masters if name not in owner and name not in clock_cells
                  and not FLOP.match(masters[name]) and masters[name].startswith("sg13g2_")
                  and "IOPad" not in masters[name])
    print(f"# logic outside any register's cone {unowned * 1e3:.3f} mW", file=sys.stderr)
    sys.exit(0)

columns = ["unit", "bank", "flops", "gated", "feedback", "load_fraction",
           "flop_mw", "feedback_mw", "clock_mw", "total_mw"]
print("\t".join(columns))
for key, bank in sorted(banks.items(), key=lambda item: -(item[1]["flop_w"] + item[1]["clock_w"])):
    load = activity.get(key)
    total = bank["flop_w"] + bank["feedback_w"] + bank["clock_w"]
    print("\t".join(str(value) for value in [
        bank["unit"], key, bank["flops"], "yes" if bank["gated"] else "no", bank["feedback"],
        "" if load is None else f"{load:.4f}",
        f"{bank['flop_w'] * 1e3:.4f}", f"{bank['feedback_w'] * 1e3:.4f}",
        f"{bank['clock_w'] * 1e3:.4f}", f"{total * 1e3:.4f}"]))

clock_total = sum(watts(cell) for cell in clock_cells)
print(f"# flops {len(flops)}, clock cells {len(clock_cells)}, clock power {clock_total * 1e3:.3f} mW",
      file=sys.stderr)
