#!/usr/bin/env python3
"""usage: grade_design.py DESIGN_JSON GRADE_SDC OUTPUT [FLOW_CONFIG]

Writes the design description of a speed grade or outline: DESIGN_JSON with the period and
target of clk taken from func_clock_period in the functional constraints GRADE_SDC, those
constraints as the flow's SDC, and FLOW_CONFIG, where given, as the flow's settings."""
import json
import re
import sys

if len(sys.argv) not in (4, 5):
    sys.exit(__doc__.splitlines()[0])
design_path, sdc_path, output_path = sys.argv[1:4]
flow_config = sys.argv[4] if len(sys.argv) == 5 else None

periods = re.findall(r"^set func_clock_period ([0-9.]+)\s*$", open(sdc_path).read(), re.MULTILINE)
if len(periods) != 1:
    sys.exit(f"grade_design: {sdc_path} sets func_clock_period {len(periods)} times, not once")
period_ns = float(periods[0])

design = json.load(open(design_path))
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"grade_design: {design_path} has {len(clocks)} clocks on port clk, not one")
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns
design["flow"]["sdc"] = [sdc_path]
if flow_config is not None:
    design["flow"]["config"] = flow_config

with open(output_path, "w") as output:
    output.write(json.dumps(design, indent=2) + "\n")
