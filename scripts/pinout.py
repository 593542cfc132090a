#!/usr/bin/env python3
# ============================================================================
# pinout.py
# Pad pinout of the finished layout against the pad plan
# ============================================================================
"""Usage: pinout.py [--odb DATABASE] [--run LABEL] [--report FILE] [--doc FILE] [--picture FILE] [--selftest]"""

import argparse
import copy
import datetime
import json
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK_DIR = ROOT / "build/pinout"
PAD_LAYER = "TopMetal2"
PAD_TYPES = ("PAD", "PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER")
PAD_COUNT = 52
SUPPLIES = ("VDD", "VSS", "IOVDD", "IOVSS")
SUPPLY_PINS = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}
MEANING = {"in": "an input", "out": "an output", "power": "a supply", "ground": "a ground"}

# The cell centres may sit up to one site (1 um) off the slot centre, because
# the pad placer rounds each location to the fake I/O site.
SLOT_TOLERANCE_UM = 1.0

# Pad 1 is the north end of the west edge, and the count runs counter-clockwise.
NUMBERING = (("west", 1, True), ("south", 0, False), ("east", 1, False), ("north", 0, True))

FUNCTION = {
    "core_clk": "core clock, 119.07 MHz",
    "rst_n": "chip reset, active low",
    "tnr_clk": "tuner link clock, 37.21 MHz",
    "tnr_data": "tuner link byte, bit {bit}",
    "tnr_frame": "tuner frame start",
    "tnr_agc": "gain codes to the tuner",
    "host_clk": "host clock, core_clk / 8",
    "host_data": "host nibble, bit {bit}",
    "host_frame": "host packet frame",
    "jtag_tck": "TAP clock",
    "jtag_tms": "TAP mode select",
    "jtag_tdi": "TAP data in",
    "jtag_tdo": "TAP data out",
    "jtag_trst_n": "TAP reset, active low",
    "test_mode": "scan test mode",
    "scan_en": "scan enable",
    "scan_in": "scan chain {bit} in",
    "scan_out": "scan chain {bit} out",
    "VDD": "core supply",
    "VSS": "core ground",
    "IOVDD": "I/O supply",
    "IOVSS": "I/O ground",
}


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def expand(names):
    ports = []
    for name in names:
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if bus:
            high, low = int(bus[2]), int(bus[3])
            step = -1 if high >= low else 1
            ports += [f"{bus[1]}[{bit}]" for bit in range(high, low + step, step)]
        else:
            ports.append(name)
    return ports


def rst_table(path, header):
    """Rows of the simple table whose header matches, continuation lines joined to their row."""
    lines = path.read_text().splitlines()
    for index in range(1, len(lines) - 1):
        if not re.match(header, lines[index]) or not re.fullmatch(r"=+( +=+)*", lines[index - 1]):
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index - 1])]
        spans[-1] = (spans[-1][0], 10000)
        rows = []
        for line in lines[index + 2:]:
            if re.fullmatch(r"=+( +=+)*", line):
                return rows
            cells = [line[start:end].strip() for start, end in spans]
            if cells[0] or not rows:
                rows.append(cells)
            else:
                rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
    raise ValueError(f"no table headed '{header}' in {path.relative_to(ROOT)}")


def search(pattern, path, flags=0):
    found = re.search(pattern, path.read_text(), flags)
    if not found:
        raise ValueError(f"{path.relative_to(ROOT)} has no text matching '{pattern}'")
    return found


def read_plan():
    """The pad plan from the flow, with one finding for each place where its sources disagree."""
    findings = []
    pads_tcl = ROOT / "flow/pads.tcl"
    block = search(r"set pad_edges \{(.*?)\n\}", pads_tcl, re.S)[1]
    edges = {edge: names.split() for edge, names in re.findall(r"(\w+)\s+\{([^}]*)\}", block)}
    masters = dict(re.findall(r"(\w+)\s+(\S+)", search(r"array set supply_master \{(.*?)\}", pads_tcl, re.S)[1]))
    numbers = {name: float(search(rf"set {name}\s+([\d.]+)", pads_tcl)[1])
               for name in ("seal_ring", "bond_pad", "io_length", "pads_on_edge")}
    spec = ROOT / "doc/spec.rst"
    cells = search(r"Inputs use ``(\S+)`` and outputs ``(\S+)``", spec)
    plan = {
        "edges": edges,
        "supply_master": masters,
        "input_cell": cells[1],
        "output_cell": cells[2],
        "bond_master": search(r"place_bondpad -bond (\S+)", pads_tcl)[1],
        **numbers,
    }

    # Ports and their direction, clock and state
    interface = ROOT / "doc/interface.rst"
    ports = {}
    for pin, direction, clock, _, state in rst_table(interface, r"Pin\s+Dir\s+Clock"):
        for port in expand([pin]):
            ports[port] = {"direction": direction, "clock": clock, "state": state}
    plan["ports"] = ports

    # Supplies as the board sees them
    integration = ROOT / "doc/integration.rst"
    supply_rows = {row[0]: row for row in rst_table(integration, r"Supply\s+Nominal\s+Signed-off range")}
    for name in ("VDD, VSS", "IOVDD, IOVSS"):
        if name not in supply_rows:
            raise ValueError(f"doc/integration.rst has no supply row {name}")
    core, pads = supply_rows["VDD, VSS"], supply_rows["IOVDD, IOVSS"]
    plan["voltages"] = {"VDD": f"{core[1]}, {core[2]}", "IOVDD": f"{pads[1]}, {pads[2]}"}

    # Other statements of the same plan
    signals = {edge: {name for name in names if name not in masters} for edge, names in edges.items()}
    supplies = {edge: {kind: names.count(kind) for kind in masters} for edge, names in edges.items()}
    every_signal = set().union(*signals.values())
    if every_signal != set(ports):
        findings.append(f"flow/pads.tcl and doc/interface.rst differ in {sorted(every_signal ^ set(ports))}")
    for edge, names in edges.items():
        if len(names) != plan["pads_on_edge"]:
            findings.append(f"flow/pads.tcl has {len(names)} pads on the {edge} edge, {plan['pads_on_edge']:g} planned")
        for name in names:
            if name not in masters and name not in ports:
                findings.append(f"flow/pads.tcl places {name}, which is neither a supply nor a port")
    if sum(len(names) for names in edges.values()) != PAD_COUNT:
        findings.append(f"flow/pads.tcl has {sum(len(names) for names in edges.values())} pads, {PAD_COUNT} planned")

    order = {edge.lower(): [name.strip() for name in names.split(",")]
             for edge, names in rst_table(ROOT / "doc/floorplan.rst", r"Edge\s+Pads in order")}
    for edge, names in edges.items():
        if order.get(edge) != names:
            findings.append(f"doc/floorplan.rst lists the {edge} edge as {order.get(edge)}, flow/pads.tcl as {names}")

    for edge, text, counts in rst_table(spec, r"Edge\s+Signals\s+Supplies"):
        edge = edge.lower()
        named = set(expand([name.strip() for name in re.sub(r"\([^)]*\)", "", text).split(",")]))
        stated = {kind: int(number) for number, kind in re.findall(r"(\d+) (\w+)", counts)}
        if named != signals.get(edge):
            findings.append(f"doc/spec.rst puts {sorted(named)} on the {edge} edge, "
                            f"flow/pads.tcl {sorted(signals.get(edge, []))}")
        if stated != {kind: number for kind, number in supplies.get(edge, {}).items() if number}:
            findings.append(f"doc/spec.rst gives {stated} supply pads on the {edge} edge, "
                            f"flow/pads.tcl {supplies.get(edge)}")

    for row, kinds in ((core, ("VDD", "VSS")), (pads, ("IOVDD", "IOVSS"))):
        stated = [int(number) for number in re.findall(r"\d+", row[3])]
        built = [sum(counts.get(kind, 0) for counts in supplies.values()) for kind in kinds]
        if stated != built:
            findings.append(f"doc/integration.rst gives {stated} pads for {row[0]}, flow/pads.tcl {built}")

    sys.path.insert(0, str(ROOT / "scripts"))
    import check_floorplan
    if check_floorplan.PADS_PER_EDGE != plan["pads_on_edge"]:
        findings.append(f"scripts/check_floorplan.py holds {check_floorplan.PADS_PER_EDGE} pads per edge")
    for edge in edges:
        if check_floorplan.PAD_SIGNALS.get(edge) != signals[edge]:
            findings.append(f"scripts/check_floorplan.py puts {sorted(check_floorplan.PAD_SIGNALS.get(edge, []))} "
                            f"on the {edge} edge, flow/pads.tcl {sorted(signals[edge])}")
        wanted = {masters[kind]: number for kind, number in supplies[edge].items() if number}
        if check_floorplan.PAD_SUPPLIES.get(edge) != wanted:
            findings.append(f"scripts/check_floorplan.py counts {check_floorplan.PAD_SUPPLIES.get(edge)} "
                            f"on the {edge} edge, flow/pads.tcl {wanted}")
    return plan, findings


def read_constraints():
    """Clocks, I/O delays, board load and input driver of each mode's constraints."""
    modes = {}
    ports = r"\[get_ports (?:\{([^}]*)\}|(\S+?))\]"
    for mode in ("func", "shift"):
        path = ROOT / f"constraints/{mode}.sdc"
        text = path.read_text()
        for name, value in re.findall(r"^set (\w+) ([\d.]+)\s*$", text, re.M):
            text = re.sub(rf"\${name}\b", value, text)
        found = {"clock": {}, "generated": set(), "delay": {}, "minimum": set()}
        for period, braced, bare in re.findall(rf"^create_clock -name \S+ -period ([\d.]+) {ports}", text, re.M):
            for pattern in (braced or bare).split():
                found["clock"][pattern] = float(period)
        for braced, bare in re.findall(rf"^create_generated_clock .*{ports}\s*$", text, re.M):
            found["generated"].update((braced or bare).split())
        delays = re.findall(rf"^set_(input|output)_delay -clock (\S+) -(max|min) ([\d.]+) {ports}\s*$", text, re.M)
        if len(delays) != len(re.findall(r"^set_(?:input|output)_delay", text, re.M)):
            raise ValueError(f"{path.relative_to(ROOT)} has I/O delays in a form that is not read")
        for kind, clock, bound, value, braced, bare in delays:
            for pattern in (braced or bare).split():
                if bound == "max":
                    found["delay"][pattern] = (kind, float(value), clock)
                else:
                    found["minimum"].add(float(value))
        load = re.search(r"^set_load ([\d.]+) \[all_outputs\]", text, re.M)
        driver = re.search(r"^set_driving_cell -lib_cell (\S+) .*\[all_inputs\]", text, re.M)
        if not load or not driver:
            raise ValueError(f"{path.relative_to(ROOT)} sets no load on every output or no driver on every input")
        found["load"], found["driver"] = float(load[1]), driver[1]
        modes[mode] = found
    return modes


def lookup(table, port):
    for pattern, value in table.items():
        if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port):
            return value
    return None


def budget(port, plan, modes):
    """Board budget of a port: functional constraints, or the tester's for ports that serve the scan test only."""
    if port in SUPPLIES:
        return plan["voltages"].get(port, "ground")
    func, shift = modes["func"], modes["shift"]
    info = plan["ports"][port]
    load = f", {func['load']:g} pF" if info["direction"] == "out" else ""
    if lookup(func["clock"], port) is not None:
        return f"clock, {lookup(func['clock'], port):g} ns period"
    if port in func["generated"]:
        return f"forwarded clock{load}"
    if "functional use" in info["state"]:
        parts = ["tied low in use"] if info["state"].startswith("low") else []
        tester = lookup(shift["delay"], port)
        if tester:
            parts.append(f"tester {tester[1]:g} ns, {tester[2]}{load}")
        return ", ".join(parts) or "none stated"
    delay = lookup(func["delay"], port)
    if delay:
        return f"{delay[0]} {delay[1]:g} ns, {delay[2]}{load}"
    if info["clock"] == "(async)":
        return "asynchronous, none stated"
    return "none stated"


def function(name):
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if bus:
        return FUNCTION[bus[1]].format(bit=bus[2])
    return FUNCTION[name]


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
def extract(database, output, bond_master):
    """Pads, bond pads and port pins of the database, written as JSON (runs under openroad -python)."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / micron, rect.yMin() / micron, rect.xMax() / micron, rect.yMax() / micron]

    def pad_shapes(iterm):
        return [box(rect) for layer, rect in iterm.getGeometries() if layer.getName() == PAD_LAYER]

    # The pad terminal is the one with a top-metal shape on the cell's outer edge.
    def pad_terminal(master):
        return [mterm.getName() for mterm in master.getMTerms()
                if any(shape.getTechLayer() is not None and shape.getTechLayer().getName() == PAD_LAYER
                       and shape.yMin() == 0 for mpin in mterm.getMPins() for shape in mpin.getGeometry())]

    data = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()), "pads": [], "bond_pads": [],
            "corners": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = str(master.getType())
        if master.getName() == bond_master:
            data["bond_pads"].append({"instance": inst.getName(),
                                      "shapes": [shape for iterm in inst.getITerms() for shape in pad_shapes(iterm)]})
        elif kind == "PAD_SPACER" and master.getWidth() == master.getHeight():
            data["corners"].append(box(inst.getBBox()))
        elif kind in PAD_TYPES:
            terminals = pad_terminal(master)
            pad = {"instance": inst.getName(), "master": master.getName(),
                   "status": str(inst.getPlacementStatus()), "box": box(inst.getBBox()),
                   "terminals": terminals, "pins": {}, "shapes": [], "ports": []}
            for iterm in inst.getITerms():
                net = iterm.getNet()
                pad["pins"][iterm.getMTerm().getName()] = net.getName() if net is not None else None
            if len(terminals) == 1:
                iterm = inst.findITerm(terminals[0])
                pad["shapes"] = pad_shapes(iterm)
                net = iterm.getNet()
                for bterm in net.getBTerms() if net is not None else []:
                    pins = [box(shape) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
                    pad["ports"].append({"name": bterm.getName(), "io": str(bterm.getIoType()), "pins": pins})
            data["pads"].append(pad)
    Path(output).write_text(json.dumps(data))


def read_database(database, bond_master):
    WORK_DIR.mkdir(parents=True, exist_ok=True)
    output = WORK_DIR / (re.sub(r"\W+", "_", str(database)).strip("_") + ".json")
    output.unlink(missing_ok=True)
    command = ["openroad", "-python", "-no_splash", "-exit", __file__, "--extract", str(output),
               "--odb", str(database), "--bond-master", bond_master]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or not output.exists():
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise RuntimeError(f"openroad exit {result.returncode} reading {database}: {' | '.join(tail)}")
    return json.loads(output.read_text())


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def compare(plan, data):
    """Pinout rows in pad order, and the differences between the database and the plan."""
    findings = []
    die = data["die"]
    side = die[2] - die[0]
    pads = data["pads"]
    if len(pads) != PAD_COUNT:
        findings.append(f"{len(pads)} pad cells in the database, {PAD_COUNT} planned")
    supply_kind = {master: kind for kind, master in plan["supply_master"].items()}
    used_bonds = {}

    rows = []
    for pad in pads:
        row = {"instance": pad["instance"], "cell": pad["master"], "box": pad["box"]}
        label = pad["instance"]
        if pad["status"] not in ("FIRM", "LOCKED", "COVER"):
            findings.append(f"{label} is {pad['status']}, not fixed")
        if len(pad["terminals"]) != 1:
            findings.append(f"{label} ({pad['master']}) has {len(pad['terminals'])} terminals on its outer edge")

        # Bond pad on the pad terminal
        bonds = [bond for bond in data["bond_pads"]
                 if any(touches(shape, own) for shape in bond["shapes"] for own in pad["shapes"])]
        if len(bonds) != 1 or len(bonds[0]["shapes"]) != 1:
            findings.append(f"{label} has {len(bonds)} bond pads on its pad terminal")
            row["bond"] = pad["box"]
        else:
            row["bond"] = bonds[0]["shapes"][0]
            used_bonds.setdefault(bonds[0]["instance"], []).append(label)
        row["x"], row["y"] = centre(row["bond"])

        distances = {"south": row["y"] - die[1], "north": die[3] - row["y"],
                     "west": row["x"] - die[0], "east": die[2] - row["x"]}
        row["edge"] = min(distances, key=distances.get)
        across = 1 if row["edge"] in ("north", "south") else 0
        if distances[row["edge"]] - (row["bond"][across + 2] - row["bond"][across]) / 2 < plan["seal_ring"] - 1e-6:
            findings.append(f"{label} bond pad reaches into the {plan['seal_ring']:g} um seal ring")

        # Name, direction and supply
        terminal = pad["terminals"][0] if len(pad["terminals"]) == 1 else None
        if pad["master"] in supply_kind:
            row["name"] = pad["pins"].get(terminal) or "(none)"
            row["direction"] = "power" if row["name"] in ("VDD", "IOVDD") else "ground"
            row["supply"] = row["name"]
            if row["name"] != supply_kind[pad["master"]]:
                findings.append(f"{label} ({pad['master']}) carries {row['name']}, not {supply_kind[pad['master']]}")
        else:
            names = [port["name"] for port in pad["ports"]]
            row["name"] = names[0] if len(names) == 1 else "(none)"
            if len(names) != 1:
                findings.append(f"{label} pad terminal reaches ports {names}")
            io = pad["ports"][0]["io"] if len(names) == 1 else ""
            row["direction"] = {"INPUT": "in", "OUTPUT": "out"}.get(io, io.lower() or "(none)")
            row["supply"] = "IOVDD/IOVSS"
        for pin, net in pad["pins"].items():
            if pin in SUPPLY_PINS and net != SUPPLY_PINS[pin]:
                findings.append(f"{label} pin {pin} on {net}, not {SUPPLY_PINS[pin]}")
        pins = [shape for port in pad["ports"] for shape in port["pins"] if port["name"] == row["name"]]
        if not any(all(abs(a - b) < 1e-6 for a, b in zip(shape, row["bond"])) for shape in pins):
            findings.append(f"{label} has no pin of port {row['name']} on its bond pad")
        rows.append(row)
    for bond, owners in used_bonds.items():
        if len(owners) > 1:
            findings.append(f"bond pad {bond} touches {owners}")

    # Order and slots on each edge
    ring_start = plan["seal_ring"] + plan["bond_pad"] + plan["io_length"]
    pitch = (side - 2 * ring_start) / plan["pads_on_edge"]
    number = 1
    for edge, axis, descending in NUMBERING:
        placed = sorted((row for row in rows if row["edge"] == edge), key=lambda row: centre(row["bond"])[axis],
                        reverse=descending)
        for row in placed:
            row["pad"] = number
            number += 1
        wanted = plan["edges"].get(edge, [])
        along = sorted(placed, key=lambda row: centre(row["bond"])[axis], reverse=edge in ("west", "east"))
        if len(along) != len(wanted):
            findings.append(f"{len(along)} pads on the {edge} edge, {len(wanted)} planned")
        for slot, (row, name) in enumerate(zip(along, wanted)):
            if row["name"] != name:
                findings.append(f"{edge} edge slot {slot + 1}: {row['name']} in the database, {name} planned")
            slot_centre = ring_start + (slot + 0.5) * pitch
            if edge in ("west", "east"):
                slot_centre = side - slot_centre
            cell_centre = centre(row["box"])
            if abs(cell_centre[axis] - slot_centre) > SLOT_TOLERANCE_UM:
                findings.append(f"{row['name']} centred at {cell_centre[axis]:.3f} um, "
                                f"slot centre {slot_centre:.3f} um")
            if abs(centre(row["bond"])[axis] - cell_centre[axis]) > 1e-6:
                findings.append(f"{row['name']} bond pad off the centre line of its cell")

    # Cell type and direction of each pad
    for row in rows:
        name = row["name"]
        if name in plan["supply_master"]:
            wanted_cell = plan["supply_master"][name]
        elif name in plan["ports"]:
            direction = plan["ports"][name]["direction"]
            wanted_cell = plan["input_cell"] if direction == "in" else plan["output_cell"]
            if row["direction"] != direction:
                findings.append(f"{name} is {MEANING.get(row['direction'], row['direction'])} in the database, "
                                f"{MEANING[direction]} planned")
        else:
            findings.append(f"{row['instance']} carries {name}, which the plan does not name")
            continue
        if row["cell"] != wanted_cell:
            findings.append(f"{name} uses {row['cell']}, {wanted_cell} planned")
    placed_names = [row["name"] for row in rows if row["name"] not in plan["supply_master"]]
    for port in sorted(set(plan["ports"]) - set(placed_names)):
        findings.append(f"port {port} has no pad")
    rows.sort(key=lambda row: row.get("pad", 999))
    return rows, findings, pitch


def mutations(plan):
    """Copies of the plan, each with one change that the database must expose."""
    cases = {}
    swapped = copy.deepcopy(plan)
    west = swapped["edges"]["west"]
    west[1], west[2] = west[2], west[1]
    cases[f"{west[2]} and {west[1]} swapped on the west edge"] = swapped

    moved = copy.deepcopy(plan)
    port = next(name for name in moved["edges"]["east"] if name in moved["ports"])
    moved["edges"]["east"].remove(port)
    moved["edges"]["north"].insert(4, port)
    cases[f"{port} moved to the north edge"] = moved

    retyped = copy.deepcopy(plan)
    port = next(name for name, info in retyped["ports"].items() if info["direction"] == "in")
    retyped["ports"][port]["direction"] = "out"
    cases[f"{port} planned as an output"] = retyped

    dropped = copy.deepcopy(plan)
    port = dropped["edges"]["south"].pop()
    cases[f"{port} left out of the south edge"] = dropped
    return cases


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def table(rows, columns):
    widths = [max(len(title), *(len(str(row[key])) for row in rows)) for title, key in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for (title, _), width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[key]).ljust(width) for (_, key), width in zip(columns, widths)).rstrip())
    lines.append(rule)
    return lines


COLUMNS = [("Pad", "pad"), ("Name", "name"), ("Edge", "edge"), ("X (um)", "x_text"), ("Y (um)", "y_text"),
           ("I/O cell", "cell"), ("Dir", "direction"), ("Supply", "supply"), ("Function", "function"),
           ("Board budget", "budget")]


def write_doc(path, picture, rows, plan, modes, source, die, pitch):
    func = modes["func"]
    tap = sorted({value for pattern, (_, value, clock) in func["delay"].items() if clock == "jtag_tck"})
    minimum = "The minimum delay is 0 ns on every port." if func["minimum"] == {0.0} else \
        "The minimum delays are those of the same constraints."
    paragraphs = [
        [f"The die is {die[2] - die[0]:,.0f} um square and carries {len(rows)} pads, {plan['pads_on_edge']:g} on "
         f"each edge, at a pitch of {pitch:.3f} um between the corner cells. Pad 1 is the northernmost pad of the "
         "west edge, and the numbers run counter-clockwise, down the west edge, along the south edge from west to "
         "east, up the east edge and along the north edge from east to west."],
        [f"The table and the figure are generated by scripts/pinout.py from {source} and are rebuilt with "
         "``make pinout``. They are not edited by hand."],
        ["1. Pads", "======="],
        [f"The coordinates are the centre of each {plan['bond_pad']:g} um bond pad ({plan['bond_master']}), taken "
         f"from its {PAD_LAYER} shape, with the origin at the south-west corner of the die. Signal pads name the I/O "
         "supply pair that powers their driver or receiver, and every pad cell also takes VDD and VSS from the "
         "ring. The pads are listed below."],
        table(rows, COLUMNS),
        ["2. Board budgets", "================"],
        [f"The budgets are the maximum delays of the functional constraints (constraints/func.sdc) at the pin, "
         f"against the clock named. {minimum} Every output is budgeted at {func['load']:g} pF, and every input is "
         f"driven by a cell no stronger than {func['driver']}. Ports that serve the scan test only are tied or unused "
         "in the application and carry the tester's budget of the shift constraints (constraints/shift.sdc) against "
         "scan_clk."],
        ["The tuner and host budgets are those of the demodulator specification (section 5) and the interface "
         f"specification (sections 3.5 and 5.1). The {' and '.join(f'{value:g}' for value in tap)} ns of the TAP "
         "ports are stated only in the constraints. No document gives a delay budget for rst_n or jtag_trst_n, which "
         "are asynchronous, nor a current budget for a supply pad. The integration notes ask for rst_n to be held "
         "low for at least 4 cycles of core_clk and tnr_clk, and for every supply pad to be bonded."],
        ["3. Die", "======"],
        ["The figure shows the die with the pad cells, the bond pads and the pad numbers and names."],
        [f".. figure:: {os.path.relpath(picture, path.parent)}", "   :width: 100%", "",
         f"   Pads of {source}, drawn by scripts/pinout.py."],
    ]
    title = "Ratingen-IBOC pinout"
    lines = [".. " + "=" * 76, f".. {path.name}", ".. Pad pinout, generated by scripts/pinout.py", ".. " + "=" * 76,
             "", "=" * len(title), title, "=" * len(title)]
    for paragraph in paragraphs:
        lines.append("")
        if len(paragraph) == 1:
            lines += textwrap.wrap(paragraph[0], 118)
        else:
            lines += paragraph
    path.write_text("\n".join(lines) + "\n")


def draw(path, data, rows, caption, seal_ring):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("PINOUT")
    colours = {
        "seal": (1, 0xCFC8B8, 0xA09070), "die": (2, 0xF4F1EA, 0xF4F1EA), "ring": (3, 0xE6E6E6, 0xE6E6E6),
        "core": (4, 0xFFFFFF, 0xC8A000), "in": (5, 0x7FB3E0, 0x2060A0), "out": (6, 0xF0A070, 0xB04010),
        "power": (7, 0xB0D890, 0x408020), "io": (8, 0xE8D070, 0x907000),
        "bond": (9, 0x707070, 0x303030), "corner": (10, 0xB8B8B8, 0x808080), "text": (11, 0x000000, 0x000000),
        "lead": (12, 0x909090, 0x909090),
    }
    layers = {name: layout.layer(number, 0) for name, (number, _, _) in colours.items()}

    def rect(layer, values):
        top.shapes(layers[layer]).insert(values if isinstance(values, kdb.DBox) else kdb.DBox(*values))

    def text(value, x, y, halign=kdb.HAlign.HAlignLeft):
        label = kdb.DText(value, kdb.DTrans(kdb.DVector(x, y)))
        label.halign = halign
        label.valign = kdb.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(label)

    # Seal ring, pad ring and core, each drawn over the one before
    die, core = data["die"], data["core"]
    rect("seal", die)
    rect("die", kdb.DBox(*die).enlarged(-seal_ring, -seal_ring))
    corners = data["corners"] or [die]
    rect("ring", [min(box[0] for box in corners), min(box[1] for box in corners),
                  max(box[2] for box in corners), max(box[3] for box in corners)])
    rect("core", core)
    for corner in data["corners"]:
        rect("corner", corner)
    for row in rows:
        kind = "io" if row["supply"] in ("IOVDD", "IOVSS") else "power" if row["supply"] in ("VDD", "VSS") \
            else row["direction"]
        rect(kind if kind in layers else "corner", row["box"])
        rect("bond", row["bond"])

    # Names outside the die, staggered on the north and south edges to keep them apart
    for row in rows:
        label = f"{row['pad']} {row['name']}"
        x, y = centre(row["bond"])
        if row["edge"] == "west":
            text(label, die[0] - 25, y, kdb.HAlign.HAlignRight)
        elif row["edge"] == "east":
            text(label, die[2] + 25, y)
        else:
            reach = 50 + 90 * (row["pad"] % 2)
            if row["edge"] == "north":
                start, end = row["bond"][3], die[3] + reach
            else:
                start, end = row["bond"][1], die[1] - reach
            top.shapes(layers["lead"]).insert(kdb.DPath([kdb.DPoint(x, start), kdb.DPoint(x, end)], 4))
            text(label, x, end + 25 if row["edge"] == "north" else end - 25, kdb.HAlign.HAlignCenter)

    middle = centre(die)
    legend = [("in", "input pad"), ("out", "output pad"), ("power", "core supply pad (VDD, VSS)"),
              ("io", "I/O supply pad (IOVDD, IOVSS)"), ("bond", "bond pad")]
    for index, (kind, name) in enumerate(legend):
        y = middle[1] + 60 - 110 * index
        rect(kind, [middle[0] - 420, y - 30, middle[0] - 340, y + 30])
        text(name, middle[0] - 310, y)
    for index, line in enumerate(caption):
        text(line, middle[0], middle[1] + 520 - 90 * index, kdb.HAlign.HAlignCenter)

    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-point-mode", "false")
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        for name, (number, fill, frame) in colours.items():
            if properties.source_layer == number:
                properties.fill_color, properties.frame_color = fill, frame
                properties.dither_pattern = 0
                properties.width = 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    view.zoom_box(kdb.DBox(*die).enlarged(520, 230))
    view.save_image(str(path), 1400, 1200)


def report_lines(rows, source, pitch):
    lines = [f"Pinout of {source}", ""]
    for row in rows:
        lines.append(f"{row.get('pad', '?'):>3}  {row['name']:<12} {row['edge']:<6} {row['x_text']:>9} "
                     f"{row['y_text']:>9}  {row['cell']:<20} {row['direction']:<7} {row['instance']}")
    lines += ["", f"FIGURE pads {len(rows)}", f"FIGURE pad_pitch_um {pitch:.3f}"]
    return lines


def main():
    parser = argparse.ArgumentParser(add_help=True)
    parser.add_argument("--odb", default=str(ROOT / "build/flow/final/ratingen.odb"))
    parser.add_argument("--run", default="")
    parser.add_argument("--report", default=str(ROOT / "build/checks/pinout.txt"))
    parser.add_argument("--doc")
    parser.add_argument("--picture")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--extract")
    parser.add_argument("--bond-master")
    arguments = parser.parse_args()
    if arguments.extract:
        extract(arguments.odb, arguments.extract, arguments.bond_master)
        return 0

    database = Path(arguments.odb)
    report_path = Path(arguments.report)
    if arguments.selftest:
        report_path = report_path.parent / "selftest" / report_path.name
    report_path.parent.mkdir(parents=True, exist_ok=True)

    def finish(lines, status):
        report_path.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return status

    try:
        shown = database.resolve().relative_to(ROOT)
    except ValueError:
        shown = database
    stamp = ""
    if database.exists():
        stamp = datetime.datetime.fromtimestamp(database.stat().st_mtime, datetime.timezone.utc)
        stamp = f", written {stamp:%Y-%m-%d %H:%M} UTC"
    source = f"{shown} ({arguments.run or 'run not named'}{stamp})"

    # Plan, database and their comparison
    try:
        plan, findings = read_plan()
        modes = read_constraints()
        if not database.exists():
            raise FileNotFoundError(f"{database} does not exist")
        data = read_database(database, plan["bond_master"])
        rows, differences, pitch = compare(plan, data)
        findings += differences
        for row in rows:
            row["x_text"], row["y_text"] = f"{row['x']:.3f}", f"{row['y']:.3f}"
            known = row["name"] in plan["ports"] or row["name"] in SUPPLIES
            row["function"] = function(row["name"]) if known else "(not planned)"
            row["budget"] = budget(row["name"], plan, modes) if known else "(not planned)"
    except Exception as error:  # a crash must fail, never pass
        return finish([f"PINOUT FAIL cannot run: {type(error).__name__}: {error}"], 2)

    lines = report_lines(rows, source, pitch)
    if arguments.selftest:
        caught = 0
        cases = mutations(plan)
        for name, mutated in cases.items():
            found = compare(mutated, data)[1]
            lines += [f"selftest {name}: PINOUT FAIL {finding}" for finding in found]
            if found and not findings:
                caught += 1
            else:
                lines.append(f"selftest: not caught: {name}")
        if findings:
            lines += [f"PINOUT FAIL {finding}" for finding in findings]
            lines.append("selftest: the unmutated plan already fails, so the self-test proves nothing")
            return finish(lines, 2)
        lines.append(f"selftest: caught {caught} of {len(cases)} mutations")
        return finish(lines, 1 if caught == len(cases) else 0)

    lines += [f"PINOUT FAIL {finding}" for finding in findings]
    if findings:
        lines.append(f"PINOUT FAIL: {len(findings)} findings on {shown} and the pad plan, documents not written")
        return finish(lines, 1)
    try:
        if arguments.doc:
            picture = Path(arguments.picture) if arguments.picture else Path(arguments.doc).with_suffix(".png")
            caption = ["Ratingen-IBOC pinout", f"{arguments.run or 'run not named'}, {shown}",
                       "pad 1 at the north end of the west edge, counter-clockwise"]
            draw(picture, data, rows, caption, plan["seal_ring"])
            write_doc(Path(arguments.doc), picture, rows, plan, modes, source, data["die"], pitch)
            lines.append(f"wrote {arguments.doc} and {picture} ({picture.stat().st_size:,} bytes)")
    except Exception as error:
        lines.append(f"PINOUT FAIL cannot write the documents: {type(error).__name__}: {error}")
        return finish(lines, 2)
    lines.append(f"PINOUT PASS: {len(rows)} pads of {shown} match the pad plan")
    return finish(lines, 0)


if __name__ == "__main__":
    sys.exit(main())
