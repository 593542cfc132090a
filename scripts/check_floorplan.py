#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design and flow settings against the floorplan targets
# ============================================================================
"""Usage: check_floorplan.py [--final [--selftest]] [DATABASE]  (default build/flow/gpl/ratingen.odb)

Runs itself under `openroad -python` to read the database. Prints one line per
finding and exits non-zero on any finding. --final reads the finished database
(default build/flow/final/ratingen.odb), holds utilization to the upper end of
the range only, and writes build/checks/floorplan_final.txt. --selftest lowers
that bound below the measured utilization and must fail.
"""

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_DB = ROOT / "build/flow/gpl/ratingen.odb"
FINAL_DB = ROOT / "build/flow/final/ratingen.odb"
FINAL_REPORT = ROOT / "build/checks/floorplan_final.txt"
SELFTEST_REPORT = ROOT / "build/checks/selftest/floorplan_final.txt"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The core is sized for 53% of the finished layout. Before the clock tree and
# hold repair the placed design stands 3 to 6 points lower. Release 1.2's
# targets hold the finished layout within half a point of 53%.
UTILIZATION = 0.53
UTILIZATION_RANGE = (0.47, 0.53)
FINAL_RANGE = (0.525, 0.535)
HALO_UM = 40.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_FLOP = "sg13g2_sdfrbp_1"
CHAINS = 2

MACRO_ORIENT = {
    "ENV": "R0", "DLY0": "R0", "DLY1": "R0",
    "FFT0": "R0", "FFT1": "R0", "FFT2": "MX", "FFT3": "MX",
    "EQ0": "R0", "EQ1": "R0", "EQ2": "MX", "EQ3": "MX",
}
PIN_SIDE = {"R0": "south", "MX": "north"}

PAD_SIGNALS = {
    "north": {"core_clk", "rst_n"},
    "west": {"tnr_clk", "tnr_frame", "tnr_agc"} | {f"tnr_data[{bit}]" for bit in range(8)},
    "east": {"host_clk", "host_frame"} | {f"host_data[{bit}]" for bit in range(4)},
    "south": {"jtag_tck", "jtag_tms", "jtag_tdi", "jtag_tdo", "jtag_trst_n", "test_mode", "scan_en",
              "scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"},
}
PAD_SUPPLIES = {
    "north": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVdd": 4, "sg13g2_IOPadIOVss": 3},
    "west": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1},
    "east": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 2, "sg13g2_IOPadIOVss": 3},
    "south": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1},
}
PADS_PER_EDGE = 13


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
def check_settings(findings):
    scripts = {path.name: path.read_text() for path in (ROOT / "flow").glob("*.tcl")}
    for name, text in scripts.items():
        for low, high in re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", text):
            if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
                findings.append(f"{name}: signals routed on {low}-{high}, outside {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}")
    settings = {
        "utilization": (scripts.get("floorplan.tcl", ""), UTILIZATION),
        "macro_halo": (scripts.get("floorplan.tcl", ""), HALO_UM),
        "chain_count": (scripts.get("chains.tcl", ""), CHAINS),
    }
    for variable, (text, target) in settings.items():
        found = re.search(rf"^set\s+{variable}\s+(\S+)", text, re.M)
        if not found:
            findings.append(f"flow setting {variable} not found")
        elif abs(float(found[1]) - target) > 1e-9:
            findings.append(f"flow setting {variable} is {found[1]}, target {target}")
    found = re.search(r"^set\s+scan_flop\s+(\S+)", scripts.get("kit.tcl", ""), re.M)
    if not found or found[1] != SCAN_FLOP:
        findings.append(f"scan flip-flop is {found[1] if found else 'unset'}, target {SCAN_FLOP}")


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
def check_database(path, findings, final=False, report=None, selftest=False):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    insts = list(block.getInsts())

    def area(box):
        return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / micron / micron

    # Utilization, without fill and decap cells
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if inst.getMaster().isCore()
             and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
    cell_area = sum(area(inst.getBBox()) for inst in cells)
    macro_area = sum(area(inst.getBBox()) for inst in macros)
    utilization = (cell_area + macro_area) / area(core)
    low, high = UTILIZATION_RANGE
    if final:
        report.append(f"Utilization and pads of {path}")
        low, high = FINAL_RANGE
        if selftest:
            high = round(0.9 * utilization, 4)
            report.append(f"selftest: utilization held to at most {high}")
        report += [
            f"{'quantity':<24} {'value':>14}",
            f"{'standard cells':<24} {len(cells):>14,}",
            f"{'cell area, um2':<24} {cell_area:>14,.0f}",
            f"{'macro area, um2':<24} {macro_area:>14,.0f}",
            f"{'core area, um2':<24} {area(core):>14,.0f}",
            f"{'utilization':<24} {utilization:>14.4f}",
            f"{'ratio to target':<24} {utilization / UTILIZATION:>14.3f}",
            f"{'target':<24} {UTILIZATION:>14.3f}",
            f"{'held to':<24} {low:>6.3f} to {high:.3f}",
        ]
        if not low <= utilization <= high:
            findings.append(f"utilization {utilization:.4f}, held to {low} to {high}")
    else:
        print(f"utilization {utilization:.4f} (sized at {UTILIZATION}, held to {low} to {high})")
        if not low <= utilization <= high:
            findings.append(f"utilization {utilization:.4f}, held to {low} to {high}")

    # Macros: orientation, pin side, keep-out
    halo = int(HALO_UM * micron)
    seen = set()
    keep_outs = []
    for inst in macros:
        found = re.search(r"\.([A-Z]+[0-9]*)\.u_sram$", inst.getName())
        if not found or found[1] not in MACRO_ORIENT:
            findings.append(f"macro {inst.getName()} is not in the plan")
            continue
        name, orient = found[1], inst.getOrient()
        seen.add(name)
        if orient != MACRO_ORIENT[name]:
            findings.append(f"{name} placed {orient}, plan {MACRO_ORIENT[name]}")
        box = inst.getBBox()
        ys = [shape.yMin() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"
              for shape in [iterm.getBBox()]]
        side = "south" if all(y - box.yMin() < box.yMax() - y for y in ys) else \
               "north" if all(y - box.yMin() > box.yMax() - y for y in ys) else "mixed"
        if side != PIN_SIDE[MACRO_ORIENT[name]]:
            findings.append(f"{name} pins face {side}, plan {PIN_SIDE[MACRO_ORIENT[name]]}")
        keep_outs.append((name, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    for name in sorted(set(MACRO_ORIENT) - seen):
        findings.append(f"macro {name} missing")

    def inside(box, keep_out):
        _, x0, y0, x1, y1 = keep_out
        return box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()

    for keep_out in keep_outs:
        rows = [row.getName() for row in block.getRows() if inside(row.getBBox(), keep_out)]
        if rows:
            findings.append(f"{len(rows)} rows inside the keep-out of {keep_out[0]}, first {rows[0]}")

    def covers(blockage, keep_out):
        box = blockage.getBBox()
        _, x0, y0, x1, y1 = keep_out
        return (box.xMin() <= max(x0, core.xMin()) and box.yMin() <= max(y0, core.yMin())
                and box.xMax() >= min(x1, core.xMax()) and box.yMax() >= min(y1, core.yMax()))

    blockages = [blockage for blockage in block.getBlockages() if not blockage.isSoft()]
    for keep_out in keep_outs:
        if not any(covers(blockage, keep_out) for blockage in blockages):
            findings.append(f"no placement blockage covers the keep-out of {keep_out[0]}")

    # Cells are held to the keep-outs once they are legal, that is on rows.
    row_ys = {row.getOrigin()[1] for row in block.getRows()}
    legal = all(inst.getLocation()[1] in row_ys for inst in cells if inst.isPlaced())
    if legal:
        intruders = [(inst.getName(), keep_out[0]) for inst in cells if inst.isPlaced()
                     for keep_out in keep_outs if inside(inst.getBBox(), keep_out)]
        for name, macro in intruders[:10]:
            findings.append(f"cell {name} inside the keep-out of {macro}")
        if len(intruders) > 10:
            findings.append(f"{len(intruders) - 10} more cells inside keep-outs")
    else:
        print("note: placement not legal yet, so keep-outs are judged by rows and blockages only")

    # Pads: edge of every signal pad and supply counts
    def edge_of(inst):
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        distances = {"south": y - die.yMin(), "north": die.yMax() - y, "west": x - die.xMin(), "east": die.xMax() - x}
        return min(distances, key=distances.get)

    pads = [inst for inst in insts if inst.getMaster().getName().startswith("sg13g2_IOPad")]
    counts = {edge: {} for edge in PAD_SIGNALS}
    for inst in pads:
        if not inst.isPlaced():
            findings.append(f"pad {inst.getName()} is not placed")
            continue
        edge, master = edge_of(inst), inst.getMaster().getName()
        counts[edge][master] = counts[edge].get(master, 0) + 1
        term = inst.findITerm("pad")
        if term is not None and term.getNet() is not None:
            ports = {bterm.getName() for bterm in term.getNet().getBTerms()}
            for port in ports:
                wanted = [side for side, names in PAD_SIGNALS.items() if port in names]
                if wanted != [edge]:
                    findings.append(f"pad of {port} on the {edge} edge, plan {wanted}")
    if final:
        report += ["", f"{'edge':<8} {'pads':>5} {'VDD':>5} {'VSS':>5} {'IOVDD':>6} {'IOVSS':>6}"]
        for edge in PAD_SIGNALS:
            number = counts[edge].get
            report.append(f"{edge:<8} {sum(counts[edge].values()):>5} {number('sg13g2_IOPadVdd', 0):>5} "
                          f"{number('sg13g2_IOPadVss', 0):>5} {number('sg13g2_IOPadIOVdd', 0):>6} "
                          f"{number('sg13g2_IOPadIOVss', 0):>6}")
        report.append(f"{'total':<8} {len(pads):>5}")
    for edge in PAD_SIGNALS:
        total = sum(counts[edge].values())
        if total != PADS_PER_EDGE:
            findings.append(f"{total} pads on the {edge} edge, plan {PADS_PER_EDGE}")
        for master, number in PAD_SUPPLIES[edge].items():
            if counts[edge].get(master, 0) != number:
                findings.append(f"{counts[edge].get(master, 0)} {master} on the {edge} edge, plan {number}")

    # Signal wiring stays on the signal layers
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("SIGNAL", "CLOCK") and wire is not None:
            layers = set()
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                if decoder.getLayer() is not None:
                    layers.add(decoder.getLayer().getName())
            if layers - set(SIGNAL_LAYERS) - {name.replace("Metal", "Via") for name in SIGNAL_LAYERS}:
                findings.append(f"net {net.getName()} routed on {sorted(layers)}")

    # Scan chains: from each scan_in pad through SCD and Q, over buffers and lockup latches, to its scan_out pad
    def pad_core_net(port):
        bterm = block.findBTerm(port)
        for iterm in bterm.getNet().getITerms():
            if iterm.getMTerm().getName() == "pad":
                for pin in ("p2c", "c2p"):
                    inner = iterm.getInst().findITerm(pin)
                    if inner is not None:
                        return inner.getNet()
        return None

    def loads(net):
        """Scan inputs and pad inputs fed by the net, through buffers and lockup latches."""
        found = []
        for iterm in net.getITerms() if net is not None else []:
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            lockup = master.startswith("sg13g2_dllrq") and iterm.getMTerm().getName() == "D"
            if master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate") or lockup:
                output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
                found += loads(output.getNet())
            elif iterm.getMTerm().getName() in ("SCD", "c2p"):
                found.append(iterm)
        return found

    scan_flops = {inst.getName() for inst in insts if inst.getMaster().getName() == SCAN_FLOP}
    on_chain = set()
    lengths = []
    for chain in range(CHAINS):
        net, length, end = pad_core_net(f"scan_in[{chain}]"), 0, None
        while net is not None and length <= len(scan_flops):
            scan_inputs = [iterm for iterm in loads(net) if iterm.getMTerm().getName() == "SCD"]
            pad_inputs = [iterm for iterm in loads(net) if iterm.getMTerm().getName() == "c2p"]
            if pad_inputs:
                end = pad_inputs[0].getInst()
            if len(scan_inputs) != 1:
                if len(scan_inputs) > 1:
                    findings.append(f"chain {chain} forks after {length} flip-flops")
                break
            inst = scan_inputs[0].getInst()
            if inst.getName() in on_chain:
                findings.append(f"{inst.getName()} on two chains or a loop")
                break
            on_chain.add(inst.getName())
            length += 1
            net = inst.findITerm("Q").getNet()
        expected = pad_core_net(f"scan_out[{chain}]")
        if end is None or expected is None or end.findITerm("c2p").getNet().getName() != expected.getName():
            findings.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)
    print(f"scan chains {lengths}, scan flip-flops {len(scan_flops)}")
    if len(scan_flops) == 0:
        findings.append("no scan flip-flops")
    missing = scan_flops - on_chain
    if missing:
        findings.append(f"{len(missing)} scan flip-flops on no chain, e.g. {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        findings.append(f"chain lengths {lengths} differ by more than one")
    return utilization


def write_report(report, status, path=FINAL_REPORT):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return status


def main():
    arguments = sys.argv[1:]
    final = "--final" in arguments
    selftest = final and "--selftest" in arguments
    arguments = [argument for argument in arguments if argument not in ("--final", "--selftest")]
    path = Path(arguments[0]) if arguments else FINAL_DB if final else DEFAULT_DB
    try:
        import odb  # noqa: F401
    except ImportError:
        if not path.exists():
            print(f"FLOORPLAN FAIL: {path} does not exist")
            return 1
        options = (["--final"] if final else []) + (["--selftest"] if selftest else [])
        command = ["openroad", "-python", "-exit", __file__] + options + [str(path)]
        return subprocess.run(command, check=False).returncode
    findings = []
    report = []
    if final:
        try:
            check_settings(findings)
            utilization = check_database(path, findings, final, report, selftest)
        except Exception as error:  # a crash must fail, never pass
            report.append(f"FLOORPLAN FAIL cannot run: {type(error).__name__}: {error}")
            return write_report(report, 2, SELFTEST_REPORT if selftest else FINAL_REPORT)
        report += ["", f"FIGURE utilization_pct {100 * utilization:.2f}"]
        report += [f"FLOORPLAN FAIL {finding}" for finding in findings]
        report.append(f"FLOORPLAN {'FAIL' if findings else 'PASS'}: {len(findings)} findings in {path}")
        return write_report(report, 1 if findings else 0, SELFTEST_REPORT if selftest else FINAL_REPORT)
    check_settings(findings)
    check_database(path, findings)
    for finding in findings:
        print(f"FLOORPLAN FAIL {finding}")
    print(f"FLOORPLAN {'FAIL' if findings else 'PASS'}: {len(findings)} findings in {path}")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
