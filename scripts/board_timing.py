#!/usr/bin/env python3
# ============================================================================
# board_timing.py
# Board timing table of the integration notes
# ============================================================================
"""Usage: scripts/board_timing.py DATABASE SIGNOFF_FOLDER [func|shift]

Runs scripts/board_timing.tcl once for each corner on the sign-off command's
extraction and prints the board timing table of the integration notes for the
functional mode (section 4) or the shift mode (section 6), with the worst
slack over the corners. In the functional mode it adds the edge of each
output pad into the board load at every corner. Any missing slack or edge
stops it with an error.
"""

import os
import re
import subprocess
import sys

CORNERS = ["slow", "typ", "fast"]

# Table rows: group of board_timing.tcl, pins, clock, outside delay, board
ROWS = {}
ROWS["func"] = [
    ("tnr_in", "tnr_data[7:0], tnr_frame", "tnr_clk, rise", "17.5 ns", "sg13g2_buf_4 drive"),
    ("tnr_agc", "tnr_agc", "tnr_clk, rise", "17.5 ns", "10 pF"),
    ("host", "host_data[3:0], host_frame", "host_clk, rise", "30 ns", "10 pF"),
    ("jtag_in", "jtag_tms, jtag_tdi", "jtag_tck, rise", "40 ns", "sg13g2_buf_4 drive"),
    ("jtag_tdo", "jtag_tdo", "jtag_tck, rise", "40 ns", "10 pF"),
    ("scan_out", "scan_out[1:0]", "core_clk, rise", "0 ns", "10 pF"),
]
ROWS["shift"] = [
    ("scan_in", "scan_in[1:0], scan_en", "scan_clk, rise", "16 ns", "sg13g2_buf_4 drive"),
    ("shift_in", "tnr_data[7:0], tnr_frame, jtag_tms, jtag_tdi", "scan_clk, rise", "16 ns", "sg13g2_buf_4 drive"),
    ("scan_out", "scan_out[1:0]", "scan_clk, rise", "16 ns", "10 pF"),
    ("shift_out", "tnr_agc, host_clk, host_data[3:0], host_frame, jtag_tdo", "scan_clk, rise", "16 ns", "10 pF"),
]


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["func"], ["shift"]):
        sys.exit(__doc__.strip().splitlines()[0])
    database, signoff = sys.argv[1:3]
    mode = sys.argv[3] if len(sys.argv) == 4 else "func"
    rows = ROWS[mode]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    sessions = {}
    for corner in CORNERS:
        env = dict(os.environ, BOARD_ODB=os.path.abspath(database), BOARD_SIGNOFF=os.path.abspath(signoff),
                   VIEW_CORNER=corner, BOARD_MODE=mode)
        sessions[corner] = subprocess.Popen(
            ["openroad", "-no_init", "-no_splash", "-exit", "scripts/board_timing.tcl"],
            cwd=root, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

    slack = {}
    edges = {}
    errors = []
    for corner, session in sessions.items():
        output, _ = session.communicate()
        for line in output.splitlines():
            match = re.fullmatch(r"BOARD (\w+) (\w+) (max|min) (-?[\d.]+)", line.strip())
            edge_match = re.fullmatch(r"EDGE (\w+) (\S+) (\S+) ([\d.]+)", line.strip())
            if match:
                slack[match.group(2), match.group(3), match.group(1)] = float(match.group(4))
            elif edge_match:
                edges.setdefault(edge_match.group(2), {})[edge_match.group(1)] = float(edge_match.group(4))
            elif line.startswith("BOARD") or line.startswith("EDGE"):
                errors.append(f"{corner}: {line.strip()}")
        if session.returncode != 0:
            errors.append(f"{corner}: openroad exited with {session.returncode}")
    for group, *_ in rows:
        for kind in ("max", "min"):
            for corner in CORNERS:
                if (group, kind, corner) not in slack:
                    errors.append(f"{corner}: no {kind} slack for {group}")
    if mode == "func":
        if not edges:
            errors.append("no output pad edge")
        for port, by_corner in edges.items():
            for corner in CORNERS:
                if corner not in by_corner:
                    errors.append(f"{corner}: no edge for {port}")
    if errors:
        sys.exit("board_timing: " + "; ".join(errors))

    widths = (max(28, max(len(row[1]) for row in rows)), 16, 7, 18, 10, 10)
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print(f"{'Pins':<{widths[0]}}  {'Clock at the pin':<16}  {'Outside':<7}  {'Board':<18}  {'Setup':<10}  Hold")
    print(rule)
    for group, pins, clock, outside, board in rows:
        setup = min(slack[group, "max", corner] for corner in CORNERS)
        hold = min(slack[group, "min", corner] for corner in CORNERS)
        setup_text = f"{setup:+.3f} ns"
        print(f"{pins:<{widths[0]}}  {clock:<16}  {outside:<7}  {board:<18}  {setup_text:<10}  {hold:+.3f} ns")
    print(rule)
    print()
    print("Worst corner of each figure:")
    for group, pins, *_ in rows:
        setup = min(CORNERS, key=lambda corner: slack[group, "max", corner])
        hold = min(CORNERS, key=lambda corner: slack[group, "min", corner])
        print(f"  {pins}: setup {setup}, hold {hold}")
    if mode != "func":
        return

    # Output pad edges into the board load
    print()
    rule = "  ".join("=" * width for width in (14, 10, 10, 10))
    print(rule)
    print(f"{'Output':<14}  {'Slow':<10}  {'Typical':<10}  Fast")
    print(rule)
    for port in sorted(edges):
        values = [f"{edges[port][corner]:.3f} ns" for corner in CORNERS]
        print(f"{port:<14}  {values[0]:<10}  {values[1]:<10}  {values[2]}")
    print(rule)


if __name__ == "__main__":
    main()
