#!/usr/bin/env python3
# ============================================================================
# check_current_density.py
# Supply current density against the derated LEF DC limits
# ============================================================================
"""Usage: check_current_density.py [--odb DATABASE] [--lef LEF] [--selftest] [FOLDER]

FOLDER is a sign-off output folder (default build/signoff/ratingen) with
ir/VDD.current.csv and ir/VSS.current.csv. Widths and cut counts come from
DATABASE (default FOLDER/layout/final.odb), the one the currents were solved on.
--selftest raises one row of the real currents over the limit in a small copy of
the files and must fail.
"""

import argparse
import collections
import csv
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
KIT_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
REPORT = ROOT / "build/checks/current_density.txt"
SELFTEST_DIR = ROOT / "build/checks/selftest"

# ----------------------------------------------------------------------------
# Limit
# ----------------------------------------------------------------------------
# 70% of the LEF limit, halved for 125 C over 15 years, at 1.25 times the peak
# power, is 0.28 of the LEF limit at the workload's own current.
DERATING = 0.7 * 0.5 / 1.25
NETS = ("VDD", "VSS")
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------
def read_lef(path):
    """Layers in stack order: name, type, minimum width in um, DC limit."""
    if not path.is_file():
        raise CheckError(f"{path} does not exist")
    layers = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        found = re.match(r"LAYER\s+(\S+)\s*$", line)
        if found:
            current = {"name": found[1], "type": None, "width": None, "limit": None}
            continue
        if current is None:
            continue
        if re.match(rf"END\s+{re.escape(current['name'])}\s*$", line):
            layers.append(current)
            current = None
        elif found := re.match(r"TYPE\s+(\S+)\s*;", line):
            current["type"] = found[1]
        elif found := re.match(r"WIDTH\s+([0-9.eE+-]+)\s*;", line):
            current["width"] = float(found[1])
        elif line.startswith("DCCURRENTDENSITY"):
            found = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;$", line)
            if not found:
                raise CheckError(f"{path}:{number}: unparsed DCCURRENTDENSITY line '{line}'")
            current["limit"] = float(found[1])
    return [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]


def cut_between(layers, lower, upper):
    names = [layer["name"] for layer in layers]
    if lower not in names or upper not in names:
        return None
    low, high = sorted((names.index(lower), names.index(upper)))
    if high - low != 2 or layers[low + 1]["type"] != "CUT":
        return None
    return names[low + 1]


# ----------------------------------------------------------------------------
# Currents
# ----------------------------------------------------------------------------
def read_currents(path):
    if not path.is_file():
        raise CheckError(f"{path} does not exist")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != COLUMNS:
            raise CheckError(f"{path}: columns {header}, expected {COLUMNS}")
        for number, fields in enumerate(reader, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = fields
                rows.append((layer0, float(x0), float(y0), layer1, float(x1), float(y1), float(current)))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line {fields}") from None
            if not all(math.isfinite(value) for value in rows[-1] if isinstance(value, float)):
                raise CheckError(f"{path}:{number}: value not finite {fields}")
    if not rows:
        raise CheckError(f"{path} holds no rows")
    return rows


# ----------------------------------------------------------------------------
# Supply shapes of the database
# ----------------------------------------------------------------------------
class Shapes:
    """Boxes of one net per layer, binned for lookup by point."""

    BIN_UM = 20.0

    def __init__(self, dbu):
        self.dbu = dbu
        self.bins = collections.defaultdict(lambda: collections.defaultdict(list))

    def add(self, layer, box, kind, cuts=0):
        entry = (box, kind, cuts)
        size = self.BIN_UM * self.dbu
        for column in range(int(box[0] // size), int(box[2] // size) + 1):
            for row in range(int(box[1] // size), int(box[3] // size) + 1):
                self.bins[layer][(column, row)].append(entry)

    def at(self, layer, x, y):
        size = self.BIN_UM * self.dbu
        return [entry for entry in self.bins[layer].get((int(x // size), int(y // size)), [])
                if entry[0][0] <= x <= entry[0][2] and entry[0][1] <= y <= entry[0][3]]

    def near(self, layer, x0, y0, x1, y1, margin):
        """Boxes that meet the rectangle of two points, grown by margin."""
        size = self.BIN_UM * self.dbu
        low_x, high_x = min(x0, x1) - margin, max(x0, x1) + margin
        low_y, high_y = min(y0, y1) - margin, max(y0, y1) + margin
        seen = {}
        for column in range(int(low_x // size), int(high_x // size) + 1):
            for row in range(int(low_y // size), int(high_y // size) + 1):
                for entry in self.bins[layer].get((column, row), []):
                    box = entry[0]
                    if box[0] <= high_x and low_x <= box[2] and box[1] <= high_y and low_y <= box[3]:
                        seen[id(entry)] = entry
        return list(seen.values())

    def run_across(self, layer, x, y, vertical):
        """Merged extent of the boxes on the line through (x, y), in y when vertical, else in x."""
        low_index, high_index = (1, 3) if vertical else (0, 2)
        entries = self.at(layer, x, y)
        if not entries:
            return None
        low = min(entry[0][low_index] for entry in entries)
        high = max(entry[0][high_index] for entry in entries)
        grown = True
        while grown:
            grown = False
            for probe in (low - 1, high + 1):
                for entry in self.at(layer, x, probe) if vertical else self.at(layer, probe, y):
                    if entry[0][low_index] < low or entry[0][high_index] > high:
                        low = min(low, entry[0][low_index])
                        high = max(high, entry[0][high_index])
                        grown = True
        return high - low


def read_shapes(odb, path, nets):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    shapes = {}
    for name in nets:
        net = block.findNet(name)
        if net is None:
            raise CheckError(f"net {name} is not in {path}")
        found = Shapes(dbu)
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    x, y = box.getViaXY()
                    cuts = collections.Counter()
                    for part in via.getBoxes():
                        layer = part.getTechLayer()
                        if layer.getType() == "CUT":
                            cuts[layer.getName()] += 1
                        else:
                            found.add(layer.getName(), (x + part.xMin(), y + part.yMin(), x + part.xMax(),
                                                        y + part.yMax()), "grid")
                    for layer, count in cuts.items():
                        found.add(layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "grid", count)
                else:
                    found.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "grid")
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            kind = "macro" if master.isBlock() else "cell" if master.isCore() else "pad"
            for layer, rect in iterm.getGeometries():
                if layer is None:
                    continue
                box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                found.add(layer.getName(), box, kind, 1 if layer.getType() == "CUT" else 0)
        shapes[name] = found
    return shapes, dbu


def kind_of(entries):
    kinds = {entry[1] for entry in entries}
    return "grid" if "grid" in kinds else sorted(kinds)[0]


def wire_width(shapes, layer, x0, y0, x1, y1):
    """Conductor width across the segment at its middle, in database units."""
    xm, ym = (x0 + x1) / 2, (y0 + y1) / 2
    holding = shapes.at(layer, xm, ym)
    if not holding:
        return None, ""
    widths = []
    if y0 == y1 or x0 != x1:
        widths.append(shapes.run_across(layer, xm, ym, vertical=True))
    if x0 == x1 or y0 != y1:
        widths.append(shapes.run_across(layer, xm, ym, vertical=False))
    widths = [width for width in widths if width]
    return (min(widths) if widths else None), kind_of(holding)


def via_cuts(shapes, cut, x0, y0, x1, y1):
    """Cuts of the via that joins the two nodes.

    The solver's via rows may join nodes a few microns apart, on each metal's
    own node grid, so the via is the nearest one that meets both nodes' box.
    """
    xm, ym = (x0 + x1) / 2, (y0 + y1) / 2

    def distance(entry):
        box = entry[0]
        return abs((box[0] + box[2]) / 2 - xm) + abs((box[1] + box[3]) / 2 - ym)

    for margin in (0, 2 * shapes.dbu):
        candidates = [entry for entry in shapes.near(cut, x0, y0, x1, y1, margin) if entry[2] > 0]
        grid = [entry for entry in candidates if entry[1] == "grid"]
        if grid:
            return min(grid, key=distance)[2], "grid"
        if candidates:
            # Cuts drawn in a pin count one by one.
            return len(candidates), kind_of(candidates)
    return None, ""


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def judge(folder, odb_path, lef_path, odb):
    layers = read_lef(lef_path)
    by_name = {layer["name"]: layer for layer in layers}
    currents = {net: read_currents(folder / "ir" / f"{net}.current.csv") for net in NETS}
    if not odb_path.is_file():
        raise CheckError(f"{odb_path} does not exist")
    shapes, dbu = read_shapes(odb, odb_path, NETS)

    result = {"layers": layers, "worst": {}, "inside": {}, "over": collections.Counter(),
              "rows": collections.Counter(), "fallback": collections.Counter(), "over_rows": []}
    for net in NETS:
        for number, (layer0, x0, y0, layer1, x1, y1, current) in enumerate(currents[net], 2):
            points = [round(value * dbu) for value in (x0, y0, x1, y1)]
            if layer0 == layer1:
                layer = layer0
                if layer not in by_name or by_name[layer]["type"] != "ROUTING":
                    raise CheckError(f"{net} row {number}: unknown layer {layer}")
                width, kind = wire_width(shapes[net], layer, *points)
                if width is None:
                    # Width unknown: held at the layer's minimum, the narrowest it can be.
                    width, kind = by_name[layer]["width"] * dbu, "unresolved"
                    result["fallback"][layer] += 1
                density = abs(current) * 1000 / (width / dbu)
                unit = "mA/um"
            else:
                layer = cut_between(layers, layer0, layer1)
                if layer is None:
                    raise CheckError(f"{net} row {number}: no cut layer between {layer0} and {layer1}")
                cuts, kind = via_cuts(shapes[net], layer, *points)
                if cuts is None:
                    cuts, kind = 1, "unresolved"
                    result["fallback"][layer] += 1
                density = abs(current) * 1000 / cuts
                unit = "mA/cut"
            if by_name[layer]["limit"] is None:
                raise CheckError(f"no DCCURRENTDENSITY for {layer} in {lef_path}")
            limit = DERATING * by_name[layer]["limit"]
            ratio = density / limit
            entry = (ratio, density, limit, unit, net, kind, layer0, x0, y0, layer1, x1, y1, current)
            # Pins of cells and macros are the libraries' own metal and are not held here.
            table = "inside" if kind in ("cell", "macro") else "worst"
            if layer not in result[table] or ratio > result[table][layer][0]:
                result[table][layer] = entry
            if table == "worst":
                result["rows"][layer] += 1
                if ratio > 1.0:
                    result["over"][layer] += 1
                    result["over_rows"].append(entry)
    if not result["worst"]:
        raise CheckError("no row on the supply grid")
    # A few unresolved rows are held conservatively; many mean a different database.
    total = sum(len(rows) for rows in currents.values())
    unresolved = sum(result["fallback"].values())
    if unresolved > 0.01 * total:
        raise CheckError(f"{unresolved} of {total} rows meet no supply shape of {odb_path}, "
                         "which cannot be the database the currents were solved on")
    return result


def compare_lefs(flow_lef, kit_lef):
    if not kit_lef.is_file():
        return f"Kit LEF {kit_lef} not found, not compared."
    flow = {layer["name"]: layer["limit"] for layer in read_lef(flow_lef)}
    kit = {layer["name"]: layer["limit"] for layer in read_lef(kit_lef)}
    differ = sorted(name for name in flow.keys() | kit.keys() if flow.get(name) != kit.get(name))
    if differ:
        return f"The kit's LEF {kit_lef} differs on {', '.join(differ)}."
    return f"The kit's LEF {kit_lef} has the same DC limits."


def describe(entry):
    _, _, _, _, net, kind, layer0, x0, y0, layer1, x1, y1, current = entry
    return f"{net} {kind} {layer0} ({x0:.2f} {y0:.2f}) {layer1} ({x1:.2f} {y1:.2f}) {current * 1000:.3f} mA"


def report_lines(folder, odb_path, lef_path, result):
    lines = [
        f"Currents of {folder / 'ir'} on {odb_path}.",
        f"DC limits from {lef_path}, the flow's technology LEF (flow/kit.tcl).",
        compare_lefs(lef_path, KIT_LEF),
        f"Allowed: {DERATING:.2f} x the LEF limit, in mA per um of width on wires and mA per cut on vias.",
        "",
        f"{'layer':<10} {'rows':>8} {'worst':>9} {'allowed':>9} {'unit':<7} {'ratio':>6} {'over':>6} "
        f"{'min-w':>6}  worst segment",
    ]
    for layer in result["layers"]:
        name = layer["name"]
        if name in result["worst"]:
            ratio, density, limit, unit = result["worst"][name][:4]
            lines.append(f"{name:<10} {result['rows'][name]:>8} {density:>9.4f} {limit:>9.4f} {unit:<7} "
                         f"{ratio:>6.3f} {result['over'][name]:>6} {result['fallback'][name]:>6}  "
                         f"{describe(result['worst'][name])}")
    lines += ["", "Grid rows are straps, rails and their vias, pad rows the pads' supply pins. Rows counted "
              "under min-w had no width or via in the database and are held at the layer's minimum width or "
              "one cut."]
    if result["inside"]:
        lines += ["", "Not held: the worst rows inside cell and macro supply pins.",
                  f"{'layer':<10} {'ratio':>6}  row"]
        for layer in result["layers"]:
            if layer["name"] in result["inside"]:
                entry = result["inside"][layer["name"]]
                lines.append(f"{layer['name']:<10} {entry[0]:>6.3f}  {describe(entry)}")
    return lines


def run(arguments):
    import odb

    folder = Path(arguments.folder)
    odb_path = Path(arguments.odb) if arguments.odb else folder / "layout/final.odb"
    lef_path = Path(arguments.lef)
    output = []
    marked = None
    if arguments.selftest:
        folder, marked = make_selftest(folder, odb_path, lef_path, odb, output)

    result = judge(folder, odb_path, lef_path, odb)
    output += report_lines(folder, odb_path, lef_path, result)
    over_rows = sorted(result["over_rows"], key=lambda entry: -entry[0])
    highest = max(entry[0] for entry in result["worst"].values())
    output += ["", f"FIGURE current_density_ratio {highest:.4f}"]
    if marked is not None:
        caught = any(entry[4:5] + entry[6:12] == marked for entry in over_rows)
        output.append(f"selftest: {'caught' if caught else 'missed'} the raised row")
    for entry in over_rows[:20]:
        ratio, density, limit, unit = entry[:4]
        output.append(f"CURRENT_DENSITY FAIL {describe(entry)}: {density:.4f} {unit}, "
                      f"{ratio:.3f} of the allowed {limit:.4f}")
    if over_rows:
        output.append(f"CURRENT_DENSITY FAIL: {len(over_rows)} rows over {DERATING:.2f} x the LEF limit")
        return 1, output
    output.append(f"CURRENT_DENSITY PASS: worst {highest:.3f} of {DERATING:.2f} x the LEF limit")
    return 0, output


# ----------------------------------------------------------------------------
# Self-test input
# ----------------------------------------------------------------------------
def make_selftest(folder, odb_path, lef_path, odb, output):
    """Small copy of the currents, the largest rows of each net, one of them raised over the limit."""
    result = judge(folder, odb_path, lef_path, odb)
    worst = max(result["worst"].values())
    ratio, net, current = worst[0], worst[4], worst[12]
    marked = (net,) + worst[6:12]
    target = SELFTEST_DIR / "ir"
    target.mkdir(parents=True, exist_ok=True)
    for name in NETS:
        rows = read_currents(folder / "ir" / f"{name}.current.csv")
        keep = sorted(rows, key=lambda row: -abs(row[6]))[:50]
        if name == net:
            keep = [row for row in keep if (name,) + row[:6] != marked] + [marked[1:] + (current * 1.5 / ratio,)]
        with (target / f"{name}.current.csv").open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(COLUMNS)
            writer.writerows(keep)
    output += [f"selftest: {describe(worst)} raised to 1.5 times the allowed in {target}", ""]
    return SELFTEST_DIR, marked


def main():
    parser = argparse.ArgumentParser(add_help=True)
    parser.add_argument("folder", nargs="?", default=str(ROOT / "build/signoff/ratingen"))
    parser.add_argument("--odb")
    parser.add_argument("--lef", default=str(FLOW_LEF))
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-exit", __file__] + sys.argv[1:]
        return subprocess.run(command, check=False).returncode

    try:
        status, output = run(arguments)
    except CheckError as error:
        status, output = 2, [f"CURRENT_DENSITY FAIL cannot run: {error}"]
    except Exception as error:  # a crash must fail, never pass
        status, output = 2, [f"CURRENT_DENSITY FAIL cannot run: {type(error).__name__}: {error}"]
    report = SELFTEST_DIR / "current_density.txt" if arguments.selftest else REPORT
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(output) + "\n")
    print("\n".join(output))
    return status


if __name__ == "__main__":
    sys.exit(main())
