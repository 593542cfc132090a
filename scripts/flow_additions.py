#!/usr/bin/env python3
# ============================================================================
# flow_additions.py
# Cells that the flow adds to the synthesized netlist
# ============================================================================
"""Usage: scripts/flow_additions.py FLOW_FOLDER [OUT_FOLDER] [--reuse]

Writes flow_additions.txt to OUT_FOLDER, build/flow_additions by default.
--reuse takes the stage lists and repair replays already in OUT_FOLDER
instead of running OpenROAD again.
"""

import collections
import math
import os
import re
import subprocess
import sys

TOP = "ratingen"
REPLAYS = ["gpl", "place", "cts_tree", "grt_repair"]
REPAIR = re.compile(r"(wire|fanout|load_slew|max_cap)\d+$")
HOLD = re.compile(r"hold\d+$")
STAGE_NAMES = {
    "floorplan": "floorplan", "gpl": "global placement", "place": "placement", "cts_tree": "clock tree",
    "cts": "shift hold", "grt_repair": "global route", "grt": "global route", "route": "detailed route",
}
CLOCK_PADS = {"u_pad_core_clk": "core_clk", "u_pad_tnr_clk": "tnr_clk", "u_pad_jtag_tck": "jtag_tck"}
FANOUT_LIMIT = 8


def fail(message):
    sys.exit(f"flow_additions: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def run_openroad(root, out, log, **settings):
    env = dict(os.environ, TOP=TOP, THREADS="1", **settings)
    with open(log, "w") as channel:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/flow_additions.tcl"],
                                cwd=root, env=env, stdout=channel, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"openroad stopped with status {status}, see {log}")


def read_dump(path, with_nets):
    cells, pins, nets, skipped, closed = {}, {}, {}, {}, False
    if not os.path.isfile(path):
        fail(f"no list {path}")
    with open(path) as lines:
        for line in lines:
            kind, _, rest = line.rstrip("\n").replace("\\", "").partition(" ")
            fields = rest.split(" ")
            if kind == "I" and len(fields) == 5:
                cells[fields[0]] = (fields[1], fields[2], float(fields[3]), float(fields[4]))
            elif kind == "P" and len(fields) == 4:
                pins[fields[0], fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "N" and len(fields) >= 2:
                if with_nets:
                    nets[fields[0]] = [tuple(pin.rsplit(":", 2)) for pin in fields[2:]]
            elif kind == "S" and len(fields) == 3:
                skipped[fields[0], fields[1]] = int(fields[2])
            elif kind == "E":
                closed = True
            else:
                fail(f"{path}: unparsed line {line[:80]!r}")
    if not closed or not cells:
        fail(f"{path} is incomplete")
    return {"cells": cells, "pins": pins, "nets": nets, "skipped": skipped}


def read_synth(folder):
    netlist = os.path.join(folder, "synth", f"{TOP}.v")
    stat = os.path.join(folder, "synth", "synth_stat.txt")
    for path in (netlist, stat):
        if not os.path.isfile(path):
            fail(f"no synthesis output {path}")
    cells = {}
    with open(netlist) as lines:
        for line in lines:
            found = re.match(r"\s+(sg13g2_\w+)\s+(\S+)\s*\(", line)
            if found and not found.group(1).startswith("sg13g2_IOPad"):
                cells[found.group(2).lstrip("\\")] = found.group(1)
    text = open(stat).read()
    total = re.search(r"^\s*(\d+)\s+\S+\s+cells$", text, re.M)
    others = sum(int(count) for count, name in re.findall(r"^\s*(\d+)\s+-\s+(\S+)", text, re.M)
                 if name.startswith(("sg13g2_IOPad", "RM_IHPSG13")))
    if not total or int(total.group(1)) - others != len(cells):
        fail(f"{netlist} holds {len(cells)} standard cells, which {stat} does not confirm")
    return cells


def read_replay(path):
    buffers, closed = [], False
    if not os.path.isfile(path):
        fail(f"no replay {path}")
    for line in open(path):
        fields = line.replace("\\", "").split()
        if fields and fields[0] == "B" and len(fields) == 4:
            buffers.append((fields[1], fields[2], fields[3]))
        elif fields and fields[0] == "E":
            closed = True
        else:
            fail(f"{path}: unparsed line {line[:80]!r}")
    if not closed:
        fail(f"{path} is incomplete")
    return buffers


# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, dump):
        self.cells, self.pins, self.nets = dump["cells"], dump["pins"], dump["nets"]
        self.net_of, self.driver = {}, {}
        for net, pins in self.nets.items():
            for inst, pin, direction in pins:
                self.net_of[inst, pin] = net
                if direction == "OUTPUT" and inst != "PORT" or direction == "INPUT" and inst == "PORT":
                    self.driver[net] = (inst, pin)

    def loads(self, net):
        return [(inst, pin) for inst, pin, direction in self.nets.get(net, [])
                if (inst, pin) != self.driver.get(net)]

    def output_net(self, inst):
        for pin in ("X", "Y", "Q", "GCLK", "L_HI", "L_LO", "p2c"):
            if (inst, pin) in self.net_of:
                return self.net_of[inst, pin]
        return None

    def root(self, inst, new):
        """Driver pin above a new buffer, through other new buffers"""
        while True:
            net = self.net_of.get((inst, "A"))
            if net not in self.driver:
                return f"NONE:{net}"
            inst, pin = self.driver[net]
            if inst not in new:
                return f"{inst}:{pin}"

    def endpoints(self, inst):
        """Pins below a cell, through buffers and delay cells"""
        found, pending = [], [inst]
        while pending:
            for load, pin in self.loads(self.output_net(pending.pop())):
                if re.search(r"_(buf|dlygate)", self.cells.get(load, ("",))[0]):
                    pending.append(load)
                else:
                    found.append((load, pin))
        return found

    def position(self, inst, pin):
        if (inst, pin) in self.pins:
            return self.pins[inst, pin]
        return self.cells[inst][2:] if inst in self.cells else None

    def clock_of(self, inst):
        """Clock pad above a clock cell, through buffers, gates, muxes and dividers"""
        for _ in range(400):
            if inst in CLOCK_PADS:
                return CLOCK_PADS[inst]
            pin = next((pin for pin in ("A", "A0", "CLK") if (inst, pin) in self.net_of), None)
            driver = self.driver.get(self.net_of.get((inst, pin)))
            if driver is None:
                return "unknown"
            inst = driver[0]
        return "unknown"


def unit(inst):
    parts = inst.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    return "pads" if inst.startswith("u_pad_") else "top"


def units_of(pins, limit=3):
    counts = collections.Counter(unit(inst) for inst, _ in pins if inst != "PORT")
    text = " ".join(f"{name}:{count}" for name, count in counts.most_common(limit))
    return text + (f" and {len(counts) - limit} more" if len(counts) > limit else "")


def root_class(netlist, root):
    """Kind of a repaired net, from its pre-repair loads"""
    inst, _, pin = root.partition(":")
    net = netlist.net_of.get((inst, pin)) if inst != "PORT" else None
    if net is None:
        return "logic", None
    pins = collections.Counter(pin for _, pin in netlist.loads(net))
    if inst == "u_pad_test_mode":
        return "test_mode", net
    if inst == "u_pad_scan_en" or pins["SCE"] > len(netlist.loads(net)) / 2:
        return "scan enable", net
    if pins["RESET_B"] > len(netlist.loads(net)) / 2:
        return "reset", net
    return "logic", net


def reach(netlist, root):
    """What a repaired net reaches: a test or reset net, SRAM inputs, or logic"""
    kind, net = root_class(netlist, root)
    if kind != "logic" or net is None:
        return kind
    srams = {inst for inst, _ in netlist.loads(net) if netlist.cells.get(inst, ("",))[0].startswith("RM_")}
    return "two or more SRAMs" if len(srams) > 1 else "one SRAM" if srams else "logic only"


def tally(groups, by_root, netlist, name, buffer_root, column):
    prefix = REPAIR.match(name).group(1)
    kind, net = root_class(netlist, buffer_root) if prefix == "fanout" else ("", None)
    groups[prefix, kind][column] += 1
    if net and column in ("final", "removed") and by_root[buffer_root]["loads"] == 0:
        by_root[buffer_root]["loads"] = len(netlist.loads(net))
        groups[prefix, kind]["bound"] += max(0, math.ceil((len(netlist.loads(net)) - FANOUT_LIMIT) / (FANOUT_LIMIT - 1)))
    by_root[buffer_root][column] += 1
    by_root[buffer_root][prefix, column] += 1


# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------
NAMED = [
    ("floorplan", r"tie_\d+$", "tie cells"),
    ("gpl", r"scan_lockup_\d+$", "scan lockup latch"),
    ("place", r"macro_in_buf", "SRAM input buffers"),
    ("place", r"macro_out_buf", "SRAM output buffers"),
    ("cts_tree", r"clkbuf_", "clock tree buffers"),
    ("cts_tree", r"clkload", "clock tree dummy loads"),
    ("cts_tree", r"core_clk_delay_", "clock tap balance delays"),
    ("cts_tree", r"core_clk_|jtag_tck_driver$|tnr_clk_pad_|clock_far_\d+$|.+_c\d+$|.+_split_\d+$",
     "clock trunks and taps"),
    ("cts_tree", r"clock_skew_\d+_\d+$", "useful skew stages"),
    ("cts_tree", r"chain_end_clock_", "scan chain end clock buffers"),
    ("cts_tree", r"host_launch_hold_\d+$", "host launch hold delays"),
    ("cts", r"scan_en_delay_\d+$", "scan enable delay cells"),
    ("cts", r"host_launch_scan_delay_\d+$", "host launch scan leg delays"),
]
CLOCK_KINDS = ["clock trunks and taps", "clock tree buffers", "clock tree dummy loads", "clock tap balance delays"]


def kind_of(stage, name, cell_type):
    if stage in ("eco_shift", "eco_route", "eco"):
        return "ECO cells"
    if cell_type == "CORE_ANTENNACELL":
        return "antenna diodes"
    if REPAIR.match(name):
        return "electrical repair"
    if HOLD.match(name):
        return "hold buffers"
    for where, pattern, kind in NAMED:
        if where == stage and re.match(pattern, name):
            return kind
    return "unattributed"


def launch_registers(netlist):
    """Registers below the host launch clock multiplexer, through buffers"""
    found, pending = set(), [netlist.output_net("u_core.u_host_tx.u_launch_mux.u_cell")]
    if pending[0] is None:
        fail("no host launch clock multiplexer in the final database")
    while pending:
        for inst, pin in netlist.loads(pending.pop()):
            if pin == "CLK":
                found.add(inst)
            elif re.search(r"_(buf|inv)_", netlist.cells[inst][0]):
                pending.append(netlist.output_net(inst))
    return found


def hold_class(netlist, ends, launch):
    if ends and all(inst in launch for inst, _ in ends):
        return "host_launch registers"
    if any(netlist.cells.get(inst, ("",))[0].startswith("RM_") for inst, _ in ends):
        return "SRAM pins"
    pins = collections.Counter(pin if pin in ("D", "SCD", "SCE", "RESET_B") else "logic" for _, pin in ends)
    if not pins:
        return "no load"
    pin = pins.most_common(1)[0][0]
    return "logic gate inputs" if pin == "logic" else f"register {pin} pins"


# ----------------------------------------------------------------------------
# Stage logs
# ----------------------------------------------------------------------------
# RSZ-0048 is the long-wire repair of the clock tree builder (4 buffers in
# run 46's clock tree stage)
RSZ_BUFFERS = r"RSZ-00(?:38|48)\] Inserted (\d+) buffers"
RSZ_HOLD = r"RSZ-0032\] Inserted (\d+) hold buffers"
RSZ_SETUP = r"RSZ-00(?:40|49)\] \w+ (\d+)"
DIODES = r"GRT-0015\] Inserted (\d+) diodes"
CLOCK_SPLITS = r"(?!core_clk_)(.+_c\d+|.+_split_\d+|clock_far_\d+)$"


def log_checks(folder, inserted, added, removed, resized):
    """Each stage log's own count beside the database's"""
    def found(log, pattern):
        path = os.path.join(folder, log)
        if not os.path.isfile(path):
            fail(f"no log {path}")
        return re.findall(pattern, open(path).read(), re.M)

    def count(log, pattern, required=True):
        values = found(log, pattern)
        if required and not values:
            fail(f"{log} holds no line for {pattern}")
        return sum(int(value) for value in values)

    for log, anchor in (("logs/eco_shift.log", r"^ECO shift"), ("logs/eco.log", r"^ECO misses on the sign-off")):
        if not found(log, anchor):
            fail(f"{log} holds no line for {anchor}")
    splits = sum(1 for name in added["cts_tree"] if re.match(CLOCK_SPLITS, name))
    setup_logs = ["logs/place.log", "logs/cts.log", "logs/grt.log", "logs/eco.log"]
    setup_cells = sum(1 for stage in added for name in added[stage] if re.match(r"(clone|rebuffer|split)\d+$", name))
    return [
        ("floorplan", "tie cells", count("reports/floorplan.txt", r"^tie cells\s+(\d+)"), inserted["tie cells", "floorplan"]),
        ("gpl", "repair buffers", count("logs/gpl.log", RSZ_BUFFERS), inserted["electrical repair", "gpl"]),
        ("gpl", "lockup latches", len(found("logs/gpl.log", r"^Chain \d+: tuner segment")),
         inserted["scan lockup latch", "gpl"]),
        ("place", "SRAM output buffers", count("logs/place.log", r"^Macro output buffers: (\d+)"),
         inserted["SRAM output buffers", "place"]),
        ("place", "SRAM input buffers", count("logs/place.log", r"^Macro input buffers: (\d+)"),
         inserted["SRAM input buffers", "place"]),
        ("place", "repair buffers", count("logs/place.log", RSZ_BUFFERS), inserted["electrical repair", "place"]),
        ("place", "buffers removed", count("logs/place.log", r"RSZ-0059\] Removed (\d+) buffers"), len(removed["place"])),
        ("several", "setup repair clones and buffers", sum(count(log, RSZ_SETUP, False) for log in setup_logs), setup_cells),
        ("cts_tree", "CTS buffers", count("logs/cts.log", r"CTS-0018\]\s+Created (\d+) clock buffers")
         + len(found("logs/cts.log", r"CTS-0011\].* for registers")), inserted["clock tree buffers", "cts_tree"]),
        ("cts_tree", "CTS dummy loads", count("logs/cts.log", r"CTS-0207\]\s+Dummy loads inserted (\d+)"),
         inserted["clock tree dummy loads", "cts_tree"]),
        ("cts_tree", "channel, fanout and far clock buffers",
         count("logs/cts.log", r"^CTS clock nets split across channels: (\d+)")
         + count("logs/cts.log", r"^CTS clock net .* split into (\d+)$", False)
         + count("logs/cts.log", r"^CTS far register clock pins on a buffer of their own: (\d+)"), splits),
        ("cts_tree", "tap balance delays", count("logs/cts.log", r"^CTS tap \w+ latency [\d.]+ ns, (\d+) delay buffers"),
         inserted["clock tap balance delays", "cts_tree"]),
        ("cts_tree", "useful skew stages", count("logs/cts.log", r"^CTS useful skew: \d+ leaf nets, (\d+) buffers"),
         inserted["useful skew stages", "cts_tree"]),
        ("cts_tree", "scan chain end clock buffers", len(found("logs/cts.log", r"^CTS chain end ")),
         inserted["scan chain end clock buffers", "cts_tree"]),
        ("cts_tree", "host launch hold delays", count("logs/cts.log", r"^CTS host launch registers: (\d+) delay cells"),
         inserted["host launch hold delays", "cts_tree"]),
        ("cts_tree", "repair buffers", count("logs/cts.log", RSZ_BUFFERS), inserted["electrical repair", "cts_tree"]),
        ("cts_tree", "hold buffers", count("logs/cts.log", RSZ_HOLD), inserted["hold buffers", "cts_tree"]),
        ("cts", "host launch scan leg delays", count("logs/shift_hold.log", r"^SHIFT launch scan leg: (\d+) delay buffers"),
         inserted["host launch scan leg delays", "cts"]),
        ("cts", "scan enable delay cells", count("logs/shift_hold.log", r"^Scan enable delay cells: (\d+)"),
         inserted["scan enable delay cells", "cts"]),
        ("cts", "hold buffers", count("logs/shift_hold.log", RSZ_HOLD), inserted["hold buffers", "cts"]),
        ("grt_repair", "repair buffers", count("logs/grt.log", RSZ_BUFFERS), inserted["electrical repair", "grt_repair"]),
        ("grt_repair", "hold buffers", count("logs/grt.log", RSZ_HOLD), inserted["hold buffers", "grt_repair"]),
        ("grt", "antenna diodes", count("logs/grt.log", DIODES), inserted["antenna diodes", "grt"]),
        ("route", "antenna diodes", count("logs/route.log", DIODES), inserted["antenna diodes", "route"]),
        # The shift session's hold repair prints no count of its buffers in
        # this OpenROAD (run 46: 256 cells, 0 in its table), so the stage's
        # own count of new and resized cells stands in
        ("eco_shift", "new or resized cells", count("logs/eco_shift.log", r"^ECO: (\d+) new or resized cells", False),
         len(added["eco_shift"]) + resized["eco_shift"]),
        ("eco_route", "new or resized cells", count("logs/eco.log", r"^ECO: (\d+) new or resized cells", False),
         len(added["eco_route"]) + resized["eco_route"]),
        ("eco", "new cells", count("logs/eco.log", RSZ_BUFFERS, False) + count("logs/eco.log", RSZ_HOLD, False)
         + count("logs/eco.log", DIODES, False), len(added["eco_route"]) + len(added["eco"])),
    ]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(header, rows):
    text = [[f"{cell:,}" if isinstance(cell, int) else "-" if cell is None else str(cell) for cell in row]
            for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    numeric = [bool(rows) and all(isinstance(row[column], (int, type(None))) for row in rows)
               for column in range(len(header))]
    lines = []
    for index, row in enumerate(text):
        cells = [cell.rjust(width) if numeric[column] and index else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


ELECTRICAL_WHY = {
    "fanout": "kit max fanout 8 on {kind} nets",
    "wire": "transition on long wires",
    "load_slew": "transition at the loads",
    "max_cap": "capacitance at the driver",
}


def electrical_rows(stage, groups):
    margin = "" if stage == "gpl" else ", 20% margins"
    rows = []
    for (prefix, kind), counts in sorted(groups.items()):
        cells, kit = counts["final"], counts["kit"]
        why = ELECTRICAL_WHY[prefix].format(kind=kind)
        if prefix == "fanout":
            why += f", which alone needs at least {counts['bound']:,}"
        if prefix != "fanout" or kit < cells:
            why += f"; kit limits alone{margin}: {kit:,}, the rest only for the flow's 0.5 ns limit"
        rows.append([f"electrical repair, {prefix}", stage, cells, min(cells, kit), why])
    return rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    args = [arg for arg in sys.argv[1:] if arg != "--reuse"]
    if len(args) not in (1, 2):
        sys.exit(__doc__.strip().splitlines()[0])
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = os.path.abspath(args[0])
    out = os.path.abspath(args[1]) if len(args) == 2 else os.path.join(root, "build", "flow_additions")
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    settings = {"ADDITIONS_FLOW": folder, "ADDITIONS_OUT": out, "BUILD_DIR": folder}

    if "--reuse" not in sys.argv[1:]:
        run_openroad(root, out, os.path.join(out, "logs", "dump.log"), ADDITIONS_MODE="dump", **settings)
        for stage in REPLAYS:
            for limit in ("flow", "kit"):
                run_openroad(root, out, os.path.join(out, "logs", f"replay_{stage}_{limit}.log"), ADDITIONS_MODE="replay",
                             ADDITIONS_STAGE=stage, ADDITIONS_LIMIT=limit, **settings)

    stages = open(os.path.join(out, "dump", "stages.txt")).read().split()
    if stages[-1] != "final":
        fail("the stage list does not end with the final database")
    with_nets = {"pdn", "final"} | set(REPLAYS) | {stages[stages.index(stage) - 1] for stage in REPLAYS} | {"cts"}
    dumps = {stage: read_dump(os.path.join(out, "dump", f"{stage}.txt"), stage in with_nets) for stage in stages}
    netlists = {stage: Netlist(dumps[stage]) for stage in with_nets}
    synth = read_synth(folder)
    replays = {(stage, limit): read_replay(os.path.join(out, "replay", f"{stage}_{limit}.txt"))
               for stage in REPLAYS for limit in ("flow", "kit")}

    # Stage by stage
    origin = {name: "synth" for name in synth}
    added, removed, resized = {}, {}, {}
    previous = dict(synth)
    for stage in stages:
        current = {name: cell[0] for name, cell in dumps[stage]["cells"].items() if cell[1].startswith("CORE")}
        added[stage] = [name for name in current if name not in previous]
        removed[stage] = [(name, origin[name]) for name in previous if name not in current]
        resized[stage] = sum(1 for name in current if name in previous and previous[name] != current[name])
        for name in added[stage]:
            origin[name] = stage
        previous = current
    final = previous
    final_cells = dumps["final"]["cells"]
    new_final = [name for name in final if origin[name] != "synth"]
    kinds = collections.Counter((kind_of(origin[name], name, final_cells[name][1]), origin[name]) for name in new_final)
    inserted = collections.Counter((kind_of(stage, name, dumps[stage]["cells"][name][1]), stage)
                                   for stage in stages for name in added[stage])

    # Electrical repair, as built and replayed
    electrical, roots = {}, {}
    for stage in REPLAYS:
        built, earlier = netlists[stage], netlists[stages[stages.index(stage) - 1]]
        new = set(added[stage])
        electrical[stage] = collections.defaultdict(collections.Counter)
        roots[stage] = collections.defaultdict(collections.Counter)
        for name in added[stage]:
            if REPAIR.match(name):
                tally(electrical[stage], roots[stage], earlier, name, built.root(name, new),
                      "final" if name in final else "removed")
        for limit in ("flow", "kit"):
            for name, _, buffer_root in replays[stage, limit]:
                tally(electrical[stage], roots[stage], earlier, name, buffer_root, limit)

    # Hold buffers by endpoint
    launch = launch_registers(netlists["final"])
    holds = {}
    for stage in ("cts_tree", "cts", "grt_repair"):
        holds[stage] = collections.Counter(
            hold_class(netlists[stage], netlists[stage].endpoints(name), launch)
            for name in added[stage] if HOLD.match(name) and name in final)

    # Clock cells by clock
    clocks = collections.Counter()
    for name in new_final:
        kind = kind_of(origin[name], name, final_cells[name][1])
        if kind in CLOCK_KINDS:
            clocks[kind, netlists["final"].clock_of(name)] += 1

    # Tie loads
    tie_loads = collections.Counter()
    for name in final:
        if final[name] in ("sg13g2_tiehi", "sg13g2_tielo"):
            tie_loads[final[name]] += len(netlists["final"].loads(netlists["final"].output_net(name)))
    tie_need = sum(math.ceil(count / FANOUT_LIMIT) for count in tie_loads.values())

    # Clock sinks against the fanout limit
    sinks = collections.Counter()
    final_netlist = netlists["final"]
    clock_cells = {name for name in new_final if kind_of(origin[name], name, final_cells[name][1]) in CLOCK_KINDS}
    for net in final_netlist.nets:
        driver = final_netlist.driver.get(net)
        if driver and driver[0] in clock_cells:
            sinks[final_netlist.clock_of(driver[0])] += sum(1 for inst, _ in final_netlist.loads(net)
                                                             if inst not in clock_cells)

    checks = log_checks(folder, inserted, added, removed, resized)

    # Kinds, with the limit that requires each
    rows = [["tie cells", "floorplan", kinds["tie cells", "floorplan"], min(kinds["tie cells", "floorplan"], tie_need),
             f"kit max fanout 8: {tie_need:,} ties for {sum(tie_loads.values()):,} tie loads; the rest only because "
             "every SRAM gets ties of its own"],
            ["scan lockup latch", "gpl", kinds["scan lockup latch", "gpl"], kinds["scan lockup latch", "gpl"],
             "shift-mode hold into the tuner chain segment"]]
    rows += electrical_rows("gpl", electrical["gpl"])
    rows += [["SRAM input buffers", "place", kinds["SRAM input buffers", "place"], kinds["SRAM input buffers", "place"],
              "SRAM input max_transition 0.595 ns (kit SRAM Liberty); placed at every input whose driver is over "
              "100 um away, not for a measured violation"],
             ["SRAM output buffers", "place", kinds["SRAM output buffers", "place"], kinds["SRAM output buffers", "place"],
              "SRAM A_DOUT max_capacitance 64 fF (kit SRAM Liberty); placed at every output with a load over "
              "100 um away, not for a measured violation"]]
    rows += electrical_rows("place", electrical["place"])
    rows += [["setup repair", "several", 0, 0, f"sizing and pin swaps only, no clone; the placement stage removed "
              f"{len(removed['place'])} buffers"]]
    clock_why = {
        "clock trunks and taps": "clock distribution round the SRAM bands (fanout 8, clock slew)",
        "clock tree buffers": "kit max fanout 8 at {sinks:,} clock sinks, which alone needs at least {leaves:,} "
                              "leaf drivers, and clock slew",
        "clock tree dummy loads": "no limit: load balance of the tree builder (-dont_use_dummy_load leaves them out)",
        "clock tap balance delays": "functional setup and hold between the region trees, no kit limit",
    }
    for kind in CLOCK_KINDS:
        for (clock_kind, clock), count in sorted(clocks.items()):
            if clock_kind == kind:
                required = 0 if kind == "clock tree dummy loads" else count
                why = clock_why[kind].format(sinks=sinks[clock], leaves=math.ceil(sinks[clock] / FANOUT_LIMIT))
                rows.append([f"{kind}, {clock}", "cts_tree", count, required, why])
    rows += [["useful skew stages", "cts_tree", kinds["useful skew stages", "cts_tree"],
              kinds["useful skew stages", "cts_tree"], "functional setup of registers under 0.3 ns on placement "
              "parasitics whose own paths keep 1.5 ns (the MAC lanes' product registers), no kit limit"],
             ["scan chain end clock buffers", "cts_tree", kinds["scan chain end clock buffers", "cts_tree"],
              kinds["scan chain end clock buffers", "cts_tree"], "scan_out timed within the core period outside "
              "the shift mode: each chain's last register clocked ahead of its region's tap"],
             ["host launch hold delays", "cts_tree", kinds["host launch hold delays", "cts_tree"],
              kinds["host launch hold delays", "cts_tree"], "hold at the host data registers on host_launch, which "
              "every stage's hold repair leaves alone"]]
    rows += electrical_rows("cts_tree", electrical["cts_tree"])
    hold_why = {
        "cts_tree": "hold, functional mode with scan_en free, both corners, 0.05 ns margin",
        "cts": "hold, shift mode, both corners, 0.1 ns margin",
        "grt_repair": "hold, functional mode with scan_en free, both corners, 0.1 ns margin",
    }
    for stage in ("cts_tree", "cts", "grt_repair"):
        for kind, count in sorted(holds[stage].items()):
            if kind == "host_launch registers":
                rows.append([f"hold buffers, {kind}", stage, count, 0, "no limit: with both corners in one session "
                             "host_launch takes the slow latency at the fast corner, a miss that sign-off does not have "
                             "and that the ECO stage excludes"])
            else:
                rows.append([f"hold buffers, {kind}", stage, count, count, hold_why[stage]])
        if stage == "cts":
            rows += [["scan enable delay cells", "cts", kinds["scan enable delay cells", "cts"],
                      kinds["scan enable delay cells", "cts"], "hold from scan_en at the fast corner, shift mode"],
                     ["host launch scan leg delays", "cts", kinds["host launch scan leg delays", "cts"],
                      kinds["host launch scan leg delays", "cts"], "sign-off rule of the project, not the kit: "
                      "shift-mode port registers within 3% of the scan period of the mean clock arrival"]]
            rows += electrical_rows("grt_repair", electrical["grt_repair"])
    for stage in ("grt", "route"):
        rows.append(["antenna diodes", stage, kinds["antenna diodes", stage], kinds["antenna diodes", stage],
                     "kit antenna ratio rule"])
    eco = sum(count for (kind, _), count in kinds.items() if kind == "ECO cells")
    rows.append(["ECO", "eco_shift, eco", eco, None if eco else 0,
                 f"changes only where the sign-off extraction shows a miss: {len(added['eco_shift']):,} new cells of "
                 f"the shift hold repair, {len(added['eco_route']) + len(added['eco']):,} new and "
                 f"{resized['eco_route']:,} resized cells of the functional session"])
    unattributed = sorted(name for name in new_final if kind_of(origin[name], name, final_cells[name][1]) == "unattributed")
    if unattributed:
        rows.append(["unattributed", "several", len(unattributed), None, " ".join(unattributed[:10])])
    for row in rows:
        row[1] = STAGE_NAMES.get(row[1], row[1])
        row.insert(4, None if row[3] is None else row[2] - row[3])
    total = sum(row[2] for row in rows)
    if total != len(new_final):
        fail(f"the kinds hold {total} cells, the final database {len(new_final)} added cells")
    required = sum(row[3] or 0 for row in rows)
    avoidable = sum(row[4] or 0 for row in rows)
    rows.append(["total", "", total, required, avoidable, "" if total == required + avoidable else "with cells not judged"])

    # Replay totals
    replay_rows = []
    for stage in REPLAYS:
        counts = collections.Counter()
        for groups in electrical[stage].values():
            counts.update(groups)
        replay_rows.append([STAGE_NAMES[stage], counts["final"] + counts["removed"], counts["flow"], counts["kit"],
                            counts["final"] + counts["removed"] - counts["kit"]])

    # Nets with the most repair buffers in global placement
    placed, earlier = netlists["gpl"], netlists["pdn"]
    reaches = collections.defaultdict(collections.Counter)
    for buffer_root, counts in roots["gpl"].items():
        group = reaches[reach(earlier, buffer_root)]
        group["nets"] += counts["final"] + counts["removed"] > 0
        group["built"] += counts["final"] + counts["removed"]
        group["kit"] += counts["kit"]
    reach_rows = [[name, counts["nets"], counts["built"], counts["kit"], counts["built"] - counts["kit"]]
                  for name, counts in sorted(reaches.items(), key=lambda item: -item[1]["built"])]
    net_rows = []
    for buffer_root, counts in sorted(roots["gpl"].items(), key=lambda item: -(item[1]["final"] + item[1]["removed"]))[:30]:
        inst, _, pin = buffer_root.partition(":")
        net = earlier.net_of.get((inst, pin))
        if net is None:
            fail(f"no net on {buffer_root} in the power grid database")
        loads = earlier.loads(net)
        points = [placed.position(load, load_pin) for load, load_pin, _ in earlier.nets[net]]
        xs, ys = [point[0] for point in points if point], [point[1] for point in points if point]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        kinds_text = " ".join(f"{prefix}:{counts[prefix, 'final'] + counts[prefix, 'removed']}"
                              for prefix in ("fanout", "wire", "load_slew", "max_cap")
                              if counts[prefix, "final"] + counts[prefix, "removed"])
        net_rows.append([net, f"{inst}/{pin}" if inst != "PORT" else f"port {pin}", earlier.cells.get(inst, ("port",))[0],
                         len(loads), round(length), counts["final"] + counts["removed"], counts["kit"], kinds_text,
                         units_of(loads)])

    fill = dumps["final"]["skipped"]
    removed_text = ", ".join(f"{name} (from {STAGE_NAMES.get(stage_of, 'synthesis')}, removed in "
                             f"{STAGE_NAMES.get(stage, stage)})" for stage in stages for name, stage_of in removed[stage])
    text = [
        f"Cells that the flow adds to the synthesized netlist, {folder}",
        "",
        f"The synthesized netlist holds {len(synth):,} standard cells (the sign-off's synth_cells figure also counts "
        f"its 30 signal pad cells). The final database holds {len(final):,} standard cells, antenna diodes included. "
        f"The stages inserted {sum(len(added[stage]) for stage in stages):,} cells and removed "
        f"{sum(len(removed[stage]) for stage in stages)}: {removed_text}. So {len(new_final):,} cells of the final "
        f"database are not in the synthesized netlist, and the count grew by {len(final) - len(synth):,}.",
        "",
        "Cells by kind, on the final database. A cell is required when a limit of the kit, a timing check of a mode "
        "or a sign-off rule asks for it, and avoidable when none does.",
        "",
        table(["Kind", "Stage", "Cells", "Required", "Avoidable", "Limit or reason"], rows),
        "",
        "Electrical repair, inserted as built and replayed with the flow's limits and with the kit's limits alone. The "
        "placement, clock tree and global route replays start from the stage database without its repair buffers, "
        "so they repeat the stage's repair only approximately.",
        "",
        table(["Stage", "As built", "Replay, flow", "Replay, kit", "Only for 0.5 ns"], replay_rows),
        "",
        "Repair buffers of global placement by what their net reaches.",
        "",
        table(["Net reaches", "Nets", "As built", "Replay, kit", "Only for 0.5 ns"], reach_rows),
        "",
        "Nets that took the most repair buffers in global placement, with length on the globally placed database.",
        "",
        table(["Net", "Driver", "Cell", "Fanout", "HPWL um", "Buffers", "Kit replay", "Kinds", "Loads by unit"], net_rows),
        "",
        "Counts that the stage logs give, beside the databases' counts.",
        "",
        table(["Stage", "Figure", "Log", "Database", "Result"],
              [[stage, what, log, db, "agrees" if log == db else "DIFFERS"] for stage, what, log, db in checks]),
        "",
        "Cells of the final database that are not counted, since they add no logic.",
        "",
        table(["Class", "Cell", "Count"], [[cell_type, master, count] for (cell_type, master), count in sorted(fill.items())]),
    ]
    with open(os.path.join(out, "flow_additions.txt"), "w") as report:
        report.write("\n".join(text) + "\n")
    print("\n".join(text))
    if any(log != db for _, _, log, db in checks):
        fail("a stage log and its database disagree")


if __name__ == "__main__":
    main()
