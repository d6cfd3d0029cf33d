#!/usr/bin/env python3
"""usage: kit_views.py SRAM_LEF SRAM_LIB OUT_DIR"""
import pathlib
import re
import sys


def lef_with_gate_area(text, gate_area):
    # The kit's LEF has no antenna values, so nets into the SRAM pass the antenna check in the
    # layout and fail in the GDS. Give every input pin a gate area and let the flow repair.
    out = []
    pin_is_input = False
    for line in text.splitlines():
        if re.match(r"\s*VERSION\s+5\.4\s*;", line):
            line = "VERSION 5.7 ;"
        stripped = line.strip()
        if stripped.startswith("PIN "):
            pin_is_input = False
        if stripped == "DIRECTION INPUT ;":
            pin_is_input = True
        if stripped.startswith("PORT") and pin_is_input:
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}ANTENNAGATEAREA {gate_area} ;")
            pin_is_input = False
        out.append(line)
    return "\n".join(out) + "\n"


def lib_without_pin_slew(text):
    # Drop the 0.04 ns max_transition of the address and mask buses, which no cell can meet;
    # the library's default limit still applies there.
    kept = [line for line in text.splitlines() if not re.match(r"\s*max_transition\s*:", line)]
    return "\n".join(kept) + "\n"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    lef, lib, out_dir = (pathlib.Path(arg) for arg in sys.argv[1:])
    out_dir.mkdir(parents=True, exist_ok=True)
    lef_text = lef.read_text()
    lib_text = lib.read_text()
    new_lef = lef_with_gate_area(lef_text, 0.06)
    new_lib = lib_without_pin_slew(lib_text)
    inputs = len(re.findall(r"DIRECTION INPUT ;", lef_text))
    if new_lef.count("ANTENNAGATEAREA") != inputs or inputs == 0:
        sys.exit(f"kit_views: {lef}: gave {new_lef.count('ANTENNAGATEAREA')} of {inputs} input pins a gate area")
    if "max_transition" in new_lib.replace("default_max_transition", ""):
        sys.exit(f"kit_views: {lib}: a pin slew limit is left")
    (out_dir / lef.name).write_text(new_lef)
    (out_dir / lib.name).write_text(new_lib)


if __name__ == "__main__":
    main()
