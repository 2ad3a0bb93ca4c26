#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_correlation.py : summary of the clock arrival table
# ------------------------------------------------------------------------------

import statistics
import sys

# Port registers within 5% of the clock period (ps, second argument) of the
# mean arrival
PERIOD = float(sys.argv[2]) if len(sys.argv) > 2 else 943.0
LIMIT = 0.05 * PERIOD

rows = [line.rstrip("\n").split("\t") for line in open(sys.argv[1])]
header, rows = (rows[0], rows[1:]) if rows else ([], [])
columns = header[3:]
if not rows or "extracted" not in columns:
    sys.exit("clock_correlation.py: no extracted arrivals in the table")

print(f"{'clock':8} {'estimate':10} {'mean':>7} {'mean error':>10} {'pin error sd':>12} "
      f"{'pin error max':>13} {'port off mean':>13} {'ports over':>10}")
for clock in ("clk", "axi_clk"):
    sinks = [row for row in rows if row[1] == clock and row[2] != "macro"]
    extracted = [float(row[header.index("extracted")]) for row in sinks]
    extracted_mean = statistics.mean(extracted)
    for column in columns:
        values = [float(row[header.index(column)]) for row in sinks]
        mean = statistics.mean(values)
        errors = [(value - mean) - (routed - extracted_mean) for value, routed in zip(values, extracted)]
        ports = [value - mean for value, row in zip(values, sinks) if row[2] == "port"]
        worst = max(map(abs, ports)) if ports else 0.0
        print(f"{clock:8} {column:10} {mean:7.1f} {mean - extracted_mean:10.1f} {statistics.pstdev(errors):12.1f} "
              f"{max(map(abs, errors)):13.1f} {worst:13.1f} {sum(abs(p) > LIMIT for p in ports):10d}")
