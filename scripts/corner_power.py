#!/usr/bin/env python3
# ============================================================================
# corner_power.py
# Workload power and current at the typical and fast corners
# ============================================================================
"""Usage: scripts/corner_power.py POWER_FOLDER DENSITY_JSON

Runs scripts/corner_power.tcl at the typical and the fast corner on the
sign-off power group's database, extraction and activity, and scales the
worst current density of scripts/check_current_density.py by the ratio of
the two core currents. The figure is the project's own, not a sign-off check.
Any missing figure stops it with an error.
"""

import json
import os
import re
import subprocess
import sys

CORNERS = ["typ", "fast"]
FIELDS = r"pins (\d+) default (\d+) corner (\w+) voltage ([\d.]+) total_mw ([\d.]+) pad_mw ([\d.]+) " \
         r"macro_mw ([\d.]+) core_mw ([\d.]+) core_ma ([\d.]+)"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[0])
    folder, density_path = (os.path.abspath(path) for path in sys.argv[1:])
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    with open(density_path) as handle:
        density = json.load(handle)
    worst = max(density["worst"], key=lambda entry: entry["ratio"])

    sessions = {}
    for corner in CORNERS:
        env = dict(os.environ, POWER_DIR=folder, VIEW_CORNER=corner,
                   POWER_RESULT=os.path.join(root, "build", "checks", f"corner_power_{corner}.txt"))
        sessions[corner] = subprocess.Popen(
            ["openroad", "-no_init", "-no_splash", "-exit", "scripts/corner_power.tcl"],
            cwd=root, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

    figures = {}
    errors = []
    for corner, session in sessions.items():
        output, _ = session.communicate()
        for line in output.splitlines():
            if match := re.fullmatch("CORNER_POWER " + FIELDS, line.strip()):
                figures[corner] = {"voltage": float(match[4]), "total": float(match[5]), "pad": float(match[6]),
                                   "macro": float(match[7]), "core": float(match[8]), "current": float(match[9])}
            elif line.startswith("CORNER_POWER"):
                errors.append(f"{corner}: {line.strip()}")
        if session.returncode != 0 or corner not in figures:
            errors.append(f"{corner}: openroad exited with {session.returncode} and no figure")
    if errors:
        sys.exit("corner_power: " + "; ".join(errors))

    # Current density is linear in the current
    scale = figures["fast"]["current"] / figures["typ"]["current"]
    ratio = worst["ratio"] * scale
    rule = "  ".join("=" * width for width in (8, 7, 10, 10, 10, 10, 10))
    print(rule)
    print(f"{'Corner':<8}  {'Supply':<7}  {'Total mW':<10}  {'Pads mW':<10}  {'Macros mW':<10}  {'Core mW':<10}  Core mA")
    print(rule)
    for corner in CORNERS:
        row = figures[corner]
        print(f"{corner:<8}  {row['voltage']:.2f} V   {row['total']:<10.2f}  {row['pad']:<10.2f}  "
              f"{row['macro']:<10.2f}  {row['core']:<10.2f}  {row['current']:.2f}")
    print(rule)
    print()
    print(f"Core current, fast over typical: {scale:.4f}")
    print(f"Worst current density at the typical current: {worst['ratio']:.3f} of the allowed figure "
          f"({worst['layer']}, {worst['net']})")
    print(f"Worst current density at the fast corner's current: {ratio:.3f} of the allowed figure, "
          f"{'under' if ratio < 1.0 else 'not under'} the limit")
    return 0 if ratio < 1.0 else 1


if __name__ == "__main__":
    sys.exit(main())
