#!/usr/bin/env python3
# ============================================================================
# check_current_density.py
# Supply current density against the derated LEF DC limits
# ============================================================================
"""Usage: check_current_density.py [--odb DATABASE] [--lef LEF] [--report TEXT] [--json FILE]
                                [--selftest] [FOLDER]

FOLDER is a sign-off output folder (default build/signoff/ratingen) with
ir/VDD.current.csv and ir/VSS.current.csv. Widths and cut counts come from
DATABASE (default FOLDER/layout/final.odb), the one the currents were solved on.
The report gives the worst row of every metal and cut layer and of the pad
connections at 1.25 times the solved current. --json writes the same rows for
scripts/emir_report.py. --selftest raises one row of the real currents over the
limit in a small copy of the files and must fail.
"""

import argparse
import collections
import csv
import json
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
SCALE = 1.25
ALLOWED = 0.7 * 0.5
DERATING = ALLOWED / SCALE
NETS = ("VDD", "VSS")
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


Row = collections.namedtuple("Row", "ratio density limit unit net kind name layer "
                                    "layer0 x0 y0 layer1 x1 y1 current")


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

    def add(self, layer, box, kind, cuts=0, name=""):
        entry = (box, kind, cuts, name)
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


SHAPE_NAMES = {"STRIPE": "strap", "FOLLOWPIN": "rail", "RING": "ring"}


def read_shapes(odb, path, nets):
    """Supply shapes by net: grid wires and vias, links of the grid to pad pins, and pins."""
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

        # Pins first, so that grid shapes on a pad pin can be told apart
        for iterm in net.getITerms():
            instance = iterm.getInst()
            master = instance.getMaster()
            kind = "macro" if master.isBlock() else "cell" if master.isCore() else "pad"
            label = f"{instance.getName()} ({master.getName()})" if kind != "cell" else instance.getName()
            for layer, rect in iterm.getGeometries():
                if layer is None:
                    continue
                box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                found.add(layer.getName(), box, kind, 1 if layer.getType() == "CUT" else 0, label)

        def on_pad(layer, box):
            return any(entry[1] == "pad" for entry in found.near(layer, box[0], box[1], box[2], box[3], 0))

        for swire in net.getSWires():
            for box in swire.getWires():
                shape = SHAPE_NAMES.get(box.getWireShapeType(), box.getWireShapeType().lower())
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    x, y = box.getViaXY()
                    cuts = collections.Counter()
                    metals = []
                    for part in via.getBoxes():
                        layer = part.getTechLayer()
                        if layer.getType() == "CUT":
                            cuts[layer.getName()] += 1
                        else:
                            metals.append((layer.getName(), (x + part.xMin(), y + part.yMin(), x + part.xMax(),
                                                             y + part.yMax())))
                    kind = "link" if any(on_pad(*metal) for metal in metals) else "grid"
                    label = f"{shape} via {via.getName()}"
                    for layer, part in metals:
                        found.add(layer, part, kind, 0, label)
                    for layer, count in cuts.items():
                        found.add(layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), kind, count,
                                  f"{label}, {count} cuts")
                else:
                    layer = box.getTechLayer().getName()
                    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    kind = "link" if on_pad(layer, rect) else "grid"
                    label = (f"{shape} ({rect[0] / dbu:.2f} {rect[1] / dbu:.2f})-"
                             f"({rect[2] / dbu:.2f} {rect[3] / dbu:.2f})")
                    found.add(layer, rect, kind, 0, label)
        shapes[name] = found
    return shapes, dbu


KIND_ORDER = ("link", "grid", "pad", "macro", "cell")


def kind_of(entries):
    """Kind of a row and the shape it is named by, grid wires ahead of via enclosures."""
    kind = min(entries, key=lambda entry: KIND_ORDER.index(entry[1]))[1]
    grid = [entry for entry in entries if entry[1] in ("grid", "link")]
    named = [entry for entry in grid if " via " not in entry[3]] or grid or \
        [entry for entry in entries if entry[1] == kind]
    name = named[0][3]
    if kind == "link":
        name += "".join(f" on {pad}" for pad in sorted({entry[3] for entry in entries if entry[1] == "pad"}))
    return kind, name


def wire_width(shapes, layer, x0, y0, x1, y1):
    """Conductor width across the segment at its middle, in database units."""
    xm, ym = (x0 + x1) / 2, (y0 + y1) / 2
    holding = shapes.at(layer, xm, ym)
    if not holding:
        return None, "", ""
    widths = []
    if y0 == y1 or x0 != x1:
        widths.append(shapes.run_across(layer, xm, ym, vertical=True))
    if x0 == x1 or y0 != y1:
        widths.append(shapes.run_across(layer, xm, ym, vertical=False))
    widths = [width for width in widths if width]
    return (min(widths) if widths else None), *kind_of(holding)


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
        grid = [entry for entry in candidates if entry[1] in ("grid", "link")]
        if grid:
            nearest = min(grid, key=distance)
            return nearest[2], nearest[1], nearest[3]
        if candidates:
            # Cuts drawn in a pin count one by one.
            return len(candidates), *kind_of(candidates)
    return None, "", ""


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

    result = {"layers": layers, "worst": {}, "pad": {}, "inside": {}, "over": collections.Counter(),
              "rows": collections.Counter(), "pad_rows": collections.Counter(),
              "fallback": collections.Counter(), "over_rows": []}
    for net in NETS:
        for number, (layer0, x0, y0, layer1, x1, y1, current) in enumerate(currents[net], 2):
            points = [round(value * dbu) for value in (x0, y0, x1, y1)]
            if layer0 == layer1:
                layer = layer0
                if layer not in by_name or by_name[layer]["type"] != "ROUTING":
                    raise CheckError(f"{net} row {number}: unknown layer {layer}")
                width, kind, name = wire_width(shapes[net], layer, *points)
                if width is None:
                    # Width unknown: held at the layer's minimum, the narrowest it can be.
                    width, kind, name = by_name[layer]["width"] * dbu, "unresolved", name
                    result["fallback"][layer] += 1
                density = abs(current) * 1000 / (width / dbu)
                unit = "mA/um"
            else:
                layer = cut_between(layers, layer0, layer1)
                if layer is None:
                    raise CheckError(f"{net} row {number}: no cut layer between {layer0} and {layer1}")
                cuts, kind, name = via_cuts(shapes[net], layer, *points)
                if cuts is None:
                    cuts, kind, name = 1, "unresolved", ""
                    result["fallback"][layer] += 1
                density = abs(current) * 1000 / cuts
                unit = "mA/cut"
            if by_name[layer]["limit"] is None:
                raise CheckError(f"no DCCURRENTDENSITY for {layer} in {lef_path}")
            limit = DERATING * by_name[layer]["limit"]
            ratio = density / limit
            entry = Row(ratio, density, limit, unit, net, kind, name, layer, layer0, x0, y0, layer1, x1, y1,
                        current)
            # Pins of cells and macros are the libraries' own metal and are not held here.
            tables = ["inside"] if kind in ("cell", "macro") else ["worst"]
            if kind in ("pad", "link"):
                tables.append("pad")
                result["pad_rows"][layer] += 1
            for table in tables:
                if layer not in result[table] or ratio > result[table][layer].ratio:
                    result[table][layer] = entry
            if tables[0] == "worst":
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
    return (f"{entry.net} {entry.kind} {entry.layer0} ({entry.x0:.2f} {entry.y0:.2f}) {entry.layer1} "
            f"({entry.x1:.2f} {entry.y1:.2f}) {entry.current * 1000:.3f} mA")


def table_lines(layers, rows, counts, result=None):
    """One line per layer at 1.25 times the solved current, then the shape of each worst row."""
    lines = [f"{'layer':<10} {'rows':>8} {'x1.25':>9} {'allowed':>9} {'unit':<7} {'ratio':>6}"
             + (f" {'over':>6} {'min-w':>6}" if result else "") + "  worst segment"]
    names = []
    for layer in layers:
        name = layer["name"]
        if name not in rows:
            continue
        entry = rows[name]
        line = (f"{name:<10} {counts[name]:>8} {entry.density * SCALE:>9.4f} {entry.limit * SCALE:>9.4f} "
                f"{entry.unit:<7} {entry.ratio:>6.3f}")
        if result:
            line += f" {result['over'][name]:>6} {result['fallback'][name]:>6}"
        lines.append(f"{line}  {describe(entry)}")
        names.append(f"{name:<10} {entry.name or 'no shape in the database'}")
    return lines + ["", f"{'layer':<10} shape of the worst segment"] + names


def report_lines(folder, odb_path, lef_path, result):
    lines = [
        f"Currents of {folder / 'ir'} on {odb_path}.",
        f"DC limits from {lef_path}, the flow's technology LEF (flow/kit.tcl).",
        compare_lefs(lef_path, KIT_LEF),
        f"Allowed: {ALLOWED:.2f} x the LEF limit at {SCALE} times the solved current, in mA per um of width on "
        f"wires and mA per cut on vias ({DERATING:.2f} x the limit at the solved current).",
        "",
        "Every held row: straps, rails, rings, their vias and the pad connections.",
    ]
    lines += table_lines(result["layers"], result["worst"], result["rows"], result)
    lines += ["", "Grid rows are straps, rails, rings and their vias. Link rows are grid shapes that meet a pad "
              "pin, pad rows lie in the supply pins of the bond pads and I/O cells. Rows counted under min-w had "
              "no width or via in the database and are held at the layer's minimum width or one cut."]
    if result["pad"]:
        lines += ["", "Pad connections: rows in pad pins and in the grid shapes that meet them."]
        lines += table_lines(result["layers"], result["pad"], result["pad_rows"])
    if result["inside"]:
        lines += ["", "Not held: the worst rows inside cell and macro supply pins.",
                  f"{'layer':<10} {'ratio':>6}  row"]
        for layer in result["layers"]:
            if layer["name"] in result["inside"]:
                entry = result["inside"][layer["name"]]
                lines.append(f"{layer['name']:<10} {entry.ratio:>6.3f}  {describe(entry)}, {entry.name}")
    lines += ["", "Macro currents come from the SRAM abstracts' Liberty, so rows that carry them are estimates."]
    return lines


def write_json(path, folder, odb_path, lef_path, result, status):
    def rows(table):
        return [dict(entry._asdict(), density_scaled=entry.density * SCALE, allowed_scaled=entry.limit * SCALE,
                     type=layer["type"], rows=(result["pad_rows"] if table == "pad" else result["rows"])
                     [layer["name"]], over=result["over"][layer["name"]] if table == "worst" else None)
                for layer in result["layers"] if (entry := result[table].get(layer["name"]))]
    data = {"folder": str(folder), "odb": str(odb_path), "lef": str(lef_path), "scale": SCALE,
            "allowed": ALLOWED, "status": status, "worst": rows("worst"), "pad": rows("pad"),
            "inside": rows("inside"), "over_rows": len(result["over_rows"]),
            "unresolved": sum(result["fallback"].values())}
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(data, indent=1) + "\n")


def run(arguments):
    import odb

    folder = Path(arguments.folder)
    odb_path = Path(arguments.odb) if arguments.odb else folder / "layout/final.odb"
    lef_path = Path(arguments.lef)
    output = []
    marked = None
    if arguments.selftest:
        place = Path(arguments.report).parent / "selftest" if arguments.report else SELFTEST_DIR
        folder, marked = make_selftest(folder, odb_path, lef_path, odb, output, place)

    result = judge(folder, odb_path, lef_path, odb)
    output += report_lines(folder, odb_path, lef_path, result)
    over_rows = sorted(result["over_rows"], key=lambda entry: -entry.ratio)
    highest = max(entry.ratio for entry in result["worst"].values())
    output += ["", f"FIGURE current_density_ratio {highest:.4f}"]
    if marked is not None:
        caught = any(key(entry) == marked for entry in over_rows)
        output.append(f"selftest: {'caught' if caught else 'missed'} the raised row")
    for entry in over_rows[:20]:
        output.append(f"CURRENT_DENSITY FAIL {describe(entry)}: {entry.density * SCALE:.4f} {entry.unit} at "
                      f"{SCALE} x, {entry.ratio:.3f} of the allowed {entry.limit * SCALE:.4f}")
    status = 1 if over_rows else 0
    if arguments.json:
        write_json(Path(arguments.json), folder, odb_path, lef_path, result, "fail" if over_rows else "pass")
    if over_rows:
        output.append(f"CURRENT_DENSITY FAIL: {len(over_rows)} rows over {ALLOWED:.2f} x the LEF limit at "
                      f"{SCALE} x the solved current")
        return status, output
    output.append(f"CURRENT_DENSITY PASS: worst {highest:.3f} of {ALLOWED:.2f} x the LEF limit at "
                  f"{SCALE} x the solved current")
    return status, output


def key(entry):
    return (entry.net, entry.layer0, entry.x0, entry.y0, entry.layer1, entry.x1, entry.y1)


# ----------------------------------------------------------------------------
# Self-test input
# ----------------------------------------------------------------------------
def make_selftest(folder, odb_path, lef_path, odb, output, place):
    """Small copy of the currents, the largest rows of each net, one of them raised over the limit."""
    result = judge(folder, odb_path, lef_path, odb)
    worst = max(result["worst"].values(), key=lambda entry: entry.ratio)
    ratio, net, current = worst.ratio, worst.net, worst.current
    marked = key(worst)
    target = place / "ir"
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
    return place, marked


def main():
    parser = argparse.ArgumentParser(add_help=True)
    parser.add_argument("folder", nargs="?", default=str(ROOT / "build/signoff/ratingen"))
    parser.add_argument("--odb")
    parser.add_argument("--lef", default=str(FLOW_LEF))
    parser.add_argument("--report")
    parser.add_argument("--json")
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
    report = Path(arguments.report) if arguments.report else \
        SELFTEST_DIR / "current_density.txt" if arguments.selftest else REPORT
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(output) + "\n")
    print("\n".join(output))
    return status


if __name__ == "__main__":
    sys.exit(main())
