#!/usr/bin/env python3
# ============================================================================
# enable_activity.py
# Enable activity of every register bank over the workload's power window
# ============================================================================
"""Usage: scripts/enable_activity.py prepare|instrument|window|report FOLDER [ARGS]

prepare FOLDER               writes the RTL file list, the cell stubs and the
                             bitwise mux map for Yosys, and the simulation models
                             of the kit's macros and cells
instrument FOLDER            reads the flat netlist of scripts/enable_activity.tcl
                             and writes flat.sv: the netlist with one counter per
                             load condition, bank and clock net
window LOG                   prints the power window of a workload run's log
report FOLDER COUNTS LOG     writes banks.tsv and prints the summary by unit

banks.tsv has one row per bank, a named register of the RTL on one clock net
(a register on several gated clocks gives a bank for each, named with the clock):
unit, bank, flops, clock, gated_clock (the clock passes a clock gate),
has_enable, load_cycles (edges of the bank's clock inside the window on which
any of its bits loads), root_cycles (rising edges inside the window of the
clock ahead of any gate: a clock port, or the flop of a divided clock),
load_fraction, enable_groups (distinct load conditions of its bits),
flop_load_fraction (the mean over its bits) and root. Anything that cannot be
read, attributed or counted stops it with an error.
"""

import json
import os
import re
import sys
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "ratingen"
MACROS = {"RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"}
GATE, MUX = "sg13g2_slgcp_1", "sg13g2_mux2_2"
PORTS = ["core_clk", "tnr_clk", "jtag_tck"]

CELLS = """\
// Kit cells and macros kept as instances in the flat netlist
module sg13g2_slgcp_1(output GCLK, input CLK, input GATE, input SCE); endmodule
module sg13g2_mux2_2(output X, input A0, input A1, input S); endmodule
"""

PADS = """\
// Pad cells, passed through in the flat netlist
module sg13g2_IOPadIn(output wire p2c, input wire pad); assign p2c = pad; endmodule
module sg13g2_IOPadOut30mA(output wire pad, input wire c2p); assign pad = c2p; endmodule
module sg13g2_IOPadVdd(); endmodule
module sg13g2_IOPadVss(); endmodule
module sg13g2_IOPadIOVdd(); endmodule
module sg13g2_IOPadIOVss(); endmodule
"""

# A bitwise mux becomes one mux per bit, so that opt_dff finds the hold of each
# word of an array that a process writes at a variable index
BWMUX_MAP = """\
(* techmap_celltype = "$bwmux" *)
module bwmux_to_mux(A, B, S, Y);
  parameter WIDTH = 1;
  input [WIDTH-1:0] A, B, S;
  output [WIDTH-1:0] Y;
  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g
      assign Y[i] = S[i] ? B[i] : A[i];
    end
  endgenerate
endmodule
"""

CELL_MODELS = """\
// Functional models of the kit's clock gate and clock multiplexer
module sg13g2_mux2_2(output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule
module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic open_q;
  always_latch if (!CLK) open_q = GATE | SCE;
  assign GCLK = CLK & open_q;
endmodule
"""

# Load condition of each flip-flop type: enable, and no asynchronous reset or load held
FLOPS = {"$dff": (), "$dffe": ("EN",), "$adff": ("!ARST",), "$adffe": ("EN", "!ARST"),
         "$sdff": (), "$sdffe": ("EN|SRST",), "$sdffce": ("EN",), "$aldff": ("!ALOAD",),
         "$aldffe": ("EN", "!ALOAD"), "$dffsr": (), "$dffsre": ("EN",)}
STATEFUL = re.compile(r"dff|latch|\$sr$|\$mem|\$fsm|\$ff$|^\$_")


def fail(message):
    sys.exit(f"enable_activity: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def prepare(folder):
    design = json.loads(read(os.path.join(ROOT, "design.json")))
    if design["top"] != TOP or set(design["macros"]) != MACROS:
        fail("design.json names another top or other macros than this script models")
    files = [os.path.join(folder, "pads.sv")] + [os.path.join(ROOT, name) for name in design["files"]]
    with open(os.path.join(folder, "rtl.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    flow, pdk = os.environ.get("FLOW_HOME"), os.environ.get("PDK_ROOT")
    if not flow or not pdk:
        fail("FLOW_HOME and PDK_ROOT must be set")
    sram = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    kit = [f"{flow}/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("256x64", "512x64")]
    # Yosys cannot read the kit's timing checks, so it takes the macros' ports alone
    stubs = [CELLS]
    for path in kit + [f"{sram}/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]:
        text = read(path)
        header = re.search(r"^module\s+(\w+)\s*\(.*?\);", text, re.S | re.M)
        ports = re.findall(r"^\s*(?:input|output)\b[^;]*;", text, re.M)
        if not header or header.group(1) not in MACROS or not ports:
            fail(f"cannot read the ports of the macro in {path}")
        stubs.append(header.group(0) + "\n" + "\n".join(ports) + "\nendmodule\n")
    with open(os.path.join(folder, "cells.v"), "w") as handle:
        handle.write("".join(stubs))
    with open(os.path.join(folder, "pads.sv"), "w") as handle:
        handle.write(PADS)
    with open(os.path.join(folder, "bwmux_map.v"), "w") as handle:
        handle.write(BWMUX_MAP)
    kit.append(f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    text = ["/* verilator coverage_off */ /* verilator tracing_off */\n"]
    for path in kit:
        text.append(f"`default_nettype wire\n`timescale 1ns/1ps\n`line 1 \"{path}\" 0\n{read(path)}\n")
    text.append("`default_nettype wire\n`timescale 1ns/1ps\n" + CELL_MODELS)
    with open(os.path.join(folder, "models.sv"), "w") as handle:
        handle.write("".join(text))


class Netlist:
    """The flat netlist of scripts/enable_activity.tcl, bit by bit."""

    def __init__(self, folder):
        module = json.loads(read(os.path.join(folder, "netlist.json")))["modules"].get(TOP)
        if module is None:
            fail(f"no module {TOP} in netlist.json")
        self.cells = module["cells"]
        self.ports = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                self.ports[bit] = (name, port["direction"])
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("upto"):
                fail(f"wire {name} is declared low to high")
            width, offset = len(net["bits"]), net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                ref = "\\" + name + " " + (f"[{offset + index}]" if width > 1 or offset else "")
                self.names[bit].append((bool(net["hide_name"]), name.count("."), name, offset + index, width, ref))
        for bits in self.names.values():
            bits.sort()
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, port)

    def ref(self, bit):
        """Verilog reference of one bit of the written netlist."""
        if isinstance(bit, str):
            if bit not in "01":
                fail(f"undefined constant {bit} on a clock or load condition")
            return "1'b" + bit
        if not self.names[bit]:
            fail(f"net bit {bit} has no name in the netlist")
        return self.names[bit][0][5]

    def label(self, bit):
        """Shortest public name of one bit, for the report."""
        public = [entry for entry in self.names[bit] if not entry[0]]
        if not public:
            return self.ref(bit).strip()
        _, _, name, index, width, _ = public[0]
        return name if width == 1 else f"{name}[{index}]"

    def trace(self, bit):
        """Root of a clock bit: a top input or a flop's output, through clock gates and muxes."""
        path, gated = [bit], False
        while True:
            if bit in self.ports:
                return bit, gated, path
            if bit not in self.driver:
                fail(f"clock net {self.label(bit)} has no driver")
            name, port = self.driver[bit]
            kind = self.cells[name]["type"]
            if kind == GATE and port == "GCLK":
                gated, bit = True, self.cells[name]["connections"]["CLK"][0]
            elif kind == MUX and port == "X":
                bit = self.cells[name]["connections"]["A0"][0]
            elif kind in FLOPS:
                return bit, gated, path
            else:
                fail(f"clock net {self.label(bit)} is driven by a {kind} cell that the trace cannot pass")
            path.append(bit)


def condition(netlist, cell):
    """Verilog expression of a flop cell's load condition, and whether it has an enable."""
    terms = []
    for term in FLOPS[cell["type"]]:
        parts = []
        for port in term.split("|"):
            negate = port.startswith("!")
            port = port.lstrip("!")
            active = int(cell["parameters"][port + "_POLARITY"], 2) == 1
            expr = netlist.ref(cell["connections"][port][0])
            parts.append(f"{expr}" if active != negate else f"!{expr}")
        terms.append("(" + " || ".join(parts) + ")")
    return " && ".join(terms) or "1'b1", "EN" in cell["connections"]


def registers(path):
    """Bits that the processes' flops drive, as (register, index), from the RTLIL after proc."""
    widths, owned, cell = {}, set(), None
    for line in read(path).splitlines():
        words = line.split()
        if words[:1] == ["wire"]:
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            offset = int(words[words.index("offset") + 1]) if "offset" in words else 0
            if "upto" in words:
                fail(f"wire {words[-1]} is declared low to high")
            widths[words[-1]] = (offset, width)
        elif words[:1] == ["cell"]:
            cell = words[1:3]
        elif words[:1] == ["end"]:
            cell = None
        elif words[:2] == ["connect", "\\Q"] and cell and cell[0] in FLOPS:
            spec = line.split(None, 2)[2]
            pattern = r"\\(\S+)(?: \[(\d+)(?::(\d+))?\])?"
            for name, top, bottom in re.findall(pattern, spec):
                offset, width = widths["\\" + name]
                first, last = (offset, offset + width - 1) if not top else (int(bottom or top), int(top))
                owned.update((name, index) for index in range(first, last + 1))
            if re.sub(pattern, "", spec).strip("{} "):
                fail(f"flop {cell[1]} drives a constant or an internal wire after proc: {spec}")
    if not owned:
        fail(f"no flop in {path}")
    return owned


def attribute(netlist, owned, bit):
    """Registers that a flop bit belongs to, as the processes assigned it.

    Yosys merges equal flops. The first name is the bank's: the one nearest the top, then the
    last in order, as the synthesized netlist names most of them."""
    names = sorted({name for _, _, name, index, _, _ in netlist.names[bit] if (name, index) in owned}, reverse=True)
    if not names:
        fail(f"flop bit {netlist.label(bit)} belongs to no register of the RTL")
    return sorted(names, key=lambda name: name.count("."))


def instrument(folder):
    netlist = Netlist(folder)
    owned = registers(os.path.join(folder, "proc.il"))
    groups, banks, merged, clocks = {}, {}, [], {}
    for name, cell in sorted(netlist.cells.items()):
        kind = cell["type"]
        if kind in MACROS or kind in (GATE, MUX):
            continue
        if kind not in FLOPS:
            if STATEFUL.search(kind) or not kind.startswith("$"):
                fail(f"cell {name} of type {kind} is not a flip-flop this script counts")
            continue
        clock = cell["connections"]["CLK"][0]
        edge = "posedge" if int(cell["parameters"]["CLK_POLARITY"], 2) else "negedge"
        load, enabled = condition(netlist, cell)
        group = groups.setdefault((clock, edge, load), len(groups))
        for bit in cell["connections"]["Q"]:
            owners = attribute(netlist, owned, bit)
            if len(owners) > 1:
                merged.append(owners)
            register = owners[0]
            bank = banks.setdefault((register, clock, edge), {"bits": [], "enabled": False})
            bank["bits"].append(group)
            bank["enabled"] |= enabled
    # A register whose words sit behind gates of their own is one bank a clock
    split = {register for register, count in Counter(key[0] for key in banks).items() if count > 1}
    for _, clock, _ in banks:
        root, gated, path = netlist.trace(clock)
        clocks[clock] = (root, gated, path)
    edges = sorted({bit for _, _, path in clocks.values() for bit in path} |
                   {bit for bit, (name, kind) in netlist.ports.items() if name in PORTS and kind == "input"}, key=str)
    for port in PORTS:
        if (port, "input") not in netlist.ports.values():
            fail(f"root clock port {port} is missing from the netlist")

    window = "$realtime > ea_from_ns && $realtime <= ea_to_ns"
    code = ["// Enable activity counters", "real ea_from_ns = 0.0;", "real ea_to_ns = 0.0;", "string ea_counts = \"\";",
            "initial begin",
            "  if (!$value$plusargs(\"ea_from_ns=%f\", ea_from_ns) || !$value$plusargs(\"ea_to_ns=%f\", ea_to_ns) ||",
            "      !$value$plusargs(\"ea_counts=%s\", ea_counts))",
            "    $fatal(1, \"enable activity: +ea_from_ns, +ea_to_ns and +ea_counts are needed\");",
            "end"]
    names = []
    for (clock, edge, load), index in groups.items():
        names.append(f"ea_group_{index}")
        code.append(f"longint unsigned ea_group_{index} = 0;")
        code.append(f"always @({edge} {netlist.ref(clock)}) if ({window} && ({load})) ea_group_{index} += 1;")
    table = []
    for number, ((register, clock, edge), bank) in enumerate(sorted(banks.items(), key=lambda item: item[0][0])):
        loads = sorted(set(bank["bits"]))
        counter = f"ea_group_{loads[0]}"
        if len(loads) > 1:
            counter = f"ea_bank_{number}"
            names.append(counter)
            any_load = " || ".join(f"({key[2]})" for key, index in groups.items() if index in loads)
            code.append(f"longint unsigned {counter} = 0;")
            code.append(f"always @({edge} {netlist.ref(clock)}) if ({window} && ({any_load})) {counter} += 1;")
        root, gated, _ = clocks[clock]
        name = f"{register} ({netlist.label(clock)})" if register in split else register
        table.append({"bank": name, "flops": len(bank["bits"]), "clock": netlist.label(clock),
                      "gated_clock": gated, "has_enable": bank["enabled"], "load": counter,
                      "bits": [f"ea_group_{index}" for index in bank["bits"]], "root": netlist.label(root),
                      "root_counter": f"ea_edge_{edges.index(root)}"})
    for index, bit in enumerate(edges):
        names.append(f"ea_edge_{index}")
        code.append(f"longint unsigned ea_edge_{index} = 0;")
        code.append(f"always @(posedge {netlist.ref(bit)}) if ({window}) ea_edge_{index} += 1;")
    code += ["final begin", "  int ea_file;", "  ea_file = $fopen(ea_counts, \"w\");",
             "  if (ea_file == 0) $display(\"enable activity: cannot write %s\", ea_counts);",
             "  else begin", "    $fwrite(ea_file, \"window %0.3f %0.3f\\n\", ea_from_ns, ea_to_ns);"]
    code += [f"    $fwrite(ea_file, \"{name} %0d\\n\", {name});" for name in names]
    code += ["    $fclose(ea_file);", "  end", "end"]

    text = read(os.path.join(folder, "netlist.v"))
    start = re.search(r"^module \\?" + TOP + r"\b", text, re.M)
    end = text.find("\nendmodule", start.end() if start else 0)
    if not start or end < 0:
        fail(f"no module {TOP} in netlist.v")
    with open(os.path.join(folder, "flat.sv"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text[:end + 1] + "\n".join(code) + "\n" + text[end + 1:])
    mux_checks = []
    for clock, (root, _, path) in clocks.items():
        for bit in path:
            name, port = netlist.driver.get(bit, (None, None))
            if name and netlist.cells[name]["type"] == MUX:
                mux_checks.append([f"ea_edge_{edges.index(bit)}", f"ea_edge_{edges.index(netlist.cells[name]['connections']['A0'][0])}",
                                   netlist.label(bit)])
    with open(os.path.join(folder, "banks.json"), "w") as handle:
        json.dump({"banks": table, "ports": {netlist.label(bit): f"ea_edge_{edges.index(bit)}" for bit in edges
                                             if bit in netlist.ports},
                   "muxes": mux_checks, "merged": merged}, handle, indent=1)
    print(f"enable_activity: {sum(entry['flops'] for entry in table)} flops in {len(table)} banks, "
          f"{len(groups)} load conditions, {len(edges)} clock nets counted")


def window(path):
    """Power window of a workload run, which must have passed."""
    text = read(path)
    found = {key: re.findall(rf"^FIGURE {key} (\d+(?:\.\d+)?)$", text, re.M) for key in ("busy_start_ns", "busy_end_ns")}
    if "\nBENCH PASS\n" not in "\n" + text:
        fail(f"the bench did not print BENCH PASS in {path}")
    if any(len(values) != 1 for values in found.values()):
        fail(f"{path} does not hold one busy_start_ns and one busy_end_ns line")
    start, end = float(found["busy_start_ns"][0]), float(found["busy_end_ns"][0])
    if not end > start:
        fail(f"the power window in {path} is empty: {start} to {end} ns")
    return start, end


def unit_of(bank):
    scope = bank.split(".")[:-1]
    if scope[:1] == ["u_core"] and len(scope) > 1:
        return ".".join(scope[:2])
    return scope[0] if scope else TOP


def report(folder, counts_path, log_path):
    start, end = window(log_path)
    info = json.loads(read(os.path.join(folder, "banks.json")))
    counts = {}
    for line in read(counts_path).splitlines():
        fields = line.split()
        if fields[:1] == ["window"] and len(fields) == 3:
            counts["window"] = (float(fields[1]), float(fields[2]))
        elif len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
        else:
            fail(f"unparsed line in {counts_path}: {line!r}")
    if counts.get("window") != (start, end):
        fail(f"{counts_path} was counted over {counts.get('window')}, the run's window is {(start, end)}")
    needed = {name for bank in info["banks"] for name in bank["bits"] + [bank["load"], bank["root_counter"]]}
    missing = sorted(needed - set(counts))
    if missing:
        fail(f"{len(missing)} counters missing from {counts_path}, first {missing[0]}")
    for port, counter in info["ports"].items():
        if counts[counter] == 0:
            fail(f"no rising edge of {port} in the window {start} to {end} ns")
    for output, selected, label in info["muxes"]:
        if counts[output] != counts[selected]:
            fail(f"clock mux output {label} had {counts[output]} edges, its functional input {counts[selected]}")

    rows, units = [], defaultdict(lambda: [0, 0, 0.0, 0.0])
    for bank in info["banks"]:
        root_cycles = counts[bank["root_counter"]]
        if root_cycles == 0:
            fail(f"bank {bank['bank']}: no edge of its root clock {bank['root']} in the window")
        loads = counts[bank["load"]]
        fraction = loads / root_cycles
        flop_fraction = sum(counts[name] for name in bank["bits"]) / (root_cycles * bank["flops"])
        unit = unit_of(bank["bank"])
        rows.append([unit, bank["bank"], bank["flops"], bank["clock"], "yes" if bank["gated_clock"] else "no",
                     "yes" if bank["has_enable"] else "no", loads, root_cycles, f"{fraction:.6f}",
                     len(set(bank["bits"])), f"{flop_fraction:.6f}", bank["root"]])
        total = units[unit]
        total[0] += bank["flops"]
        total[1] += 1
        total[2] += bank["flops"] * fraction
        total[3] += bank["flops"] * flop_fraction
    header = ["unit", "bank", "flops", "clock", "gated_clock", "has_enable", "load_cycles", "root_cycles",
              "load_fraction", "enable_groups", "flop_load_fraction", "root"]
    with open(os.path.join(folder, "banks.tsv"), "w") as handle:
        for row in [header] + sorted(rows, key=lambda row: (row[0], row[1])):
            handle.write("\t".join(str(field) for field in row) + "\n")

    print(f"window {start:.0f} to {end:.0f} ns; rising edges: " +
          ", ".join(f"{port} {counts[counter]}" for port, counter in sorted(info["ports"].items())))
    print(f"{'unit':24} {'flops':>6} {'banks':>6} {'load_fraction':>14} {'flop_fraction':>14}")
    for unit, (flops, count, weighted, flop_weighted) in sorted(units.items()):
        print(f"{unit:24} {flops:6d} {count:6d} {weighted / flops:14.4f} {flop_weighted / flops:14.4f}")
    flops = sum(total[0] for total in units.values())
    print(f"{'total':24} {flops:6d} {len(rows):6d} {sum(t[2] for t in units.values()) / flops:14.4f} "
          f"{sum(t[3] for t in units.values()) / flops:14.4f}")
    merges = Counter(" = ".join(names) for names in info["merged"])
    for names, count in sorted(merges.items()):
        print(f"note: {count} flops merged by yosys, counted in the first of {names}")
    print(f"wrote {os.path.join(folder, 'banks.tsv')}")


def main():
    args = sys.argv[1:]
    commands = {"prepare": 1, "instrument": 1, "window": 1, "report": 3}
    if not args or commands.get(args[0]) != len(args) - 1:
        sys.exit(__doc__.strip().splitlines()[0])
    if args[0] == "prepare":
        prepare(args[1])
    elif args[0] == "instrument":
        instrument(args[1])
    elif args[0] == "window":
        print("%.3f %.3f" % window(args[1]))
    else:
        report(*args[1:])


if __name__ == "__main__":
    main()
