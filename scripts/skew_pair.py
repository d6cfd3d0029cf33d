#!/usr/bin/env python3
"""usage: skew_pair.py SIGNOFF_OUT

Names, for each mode, corner and clock of a sign-off run, the earliest and latest register clock
pins and their spread, from the clock pin latencies that the run's timing writes (the sink rows of
timing/MODE/CORNER/sta.tsv). The largest spread is marked."""
import pathlib
import sys

if len(sys.argv) != 2:
    sys.exit(__doc__.splitlines()[0])
timing = pathlib.Path(sys.argv[1]) / "timing"
tables = sorted(timing.glob("*/*/sta.tsv"))
if not tables:
    sys.exit(f"skew_pair: no timing tables under {timing}")

rows = []
for table in tables:
    mode, corner = table.parts[-3], table.parts[-2]
    spans = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "sink":
            continue
        if len(fields) != 4:
            sys.exit(f"skew_pair: {table}: unread sink row {line!r}")
        clock, pin, latency = fields[1], fields[2], float(fields[3])
        low, high = spans.get(clock, ((pin, latency), (pin, latency)))
        spans[clock] = (min(low, (pin, latency), key=lambda x: x[1]), max(high, (pin, latency), key=lambda x: x[1]))
    if not spans:
        sys.exit(f"skew_pair: {table}: no sink rows")
    for clock, (low, high) in sorted(spans.items()):
        rows.append((high[1] - low[1], mode, corner, clock, low, high))

worst = max(rows)
print(f"{'mode':6} {'corner':13} {'clock':8} {'spread':>7}  earliest pin (ns), latest pin (ns)")
for row in rows:
    spread, mode, corner, clock, low, high = row
    mark = "  <- largest" if row == worst else ""
    print(f"{mode:6} {corner:13} {clock:8} {spread:7.3f}  {low[0]} ({low[1]:.3f}), {high[0]} ({high[1]:.3f}){mark}")
