#!/usr/bin/env python3
"""Slack of the ECO's paths before and after, from the per-corner tables."""
import sys

folder = sys.argv[1]
corners = sys.argv[2:]
rows = []
for corner in corners:
    tables = {}
    for side in ("base", "eco"):
        path = f"{folder}/{side}_{corner}.txt"
        try:
            lines = open(path).read().split("\n")[1:]
        except OSError:
            sys.exit(f"eco paths: no table {path}")
        tables[side] = {tuple(line.split()[:3]): line.split()[3:] for line in lines if line.strip()}
    if set(tables["base"]) != set(tables["eco"]) or not tables["eco"]:
        sys.exit(f"eco paths: the tables at {corner} cover other paths")
    for key in sorted(tables["eco"]):
        rows.append(list(key) + tables["base"][key] + tables["eco"][key])
header = ["scene", "register", "path", "setup 1.2", "hold 1.2", "setup ECO", "hold ECO"]
widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
for row in [header] + rows:
    print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
worst = min(float(value) for row in rows for value in row[5:] if value != "none")
print(f"eco paths: worst slack after the ECO {worst:.3f} ns over {len(rows)} paths")
sys.exit(1 if worst < 0 else 0)
