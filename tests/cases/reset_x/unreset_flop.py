#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a netlist in which the flop that drives "
                                     "one output port has no reset and holds its own value.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--top", default="barbtail_dir")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    netlist = scan_chains.Netlist(arguments.netlist, arguments.top)
    drivers = scan_chains.drivers_of(netlist, scan_chains.output_pins(arguments.liberty))
    flop, pin, _ = scan_chains.source_of(netlist, drivers, arguments.port)
    if flop == "port" or pin not in ("Q", "Q_N"):
        sys.exit(f"unreset_flop: {arguments.port} is driven by {flop} {pin}, not by a flop")

    # The reset pin is tied inactive and D takes the flop's own output, so the flop keeps the
    # unknown value that it starts with.
    text = open(arguments.netlist).read()
    match = re.search(re.escape("\\" + flop) + r"\s+\(", text) or re.search(r"(?<=\s)" + re.escape(flop) + r"\s*\(", text)
    if not match:
        sys.exit(f"unreset_flop: no instance {flop} in the netlist")
    start = match.start()
    end = text.index(");", match.end()) + 2
    statement = text[start:end]
    output = re.search(r"\." + pin + r"\((.*?)\)", statement, re.S).group(1).strip()
    statement, tied = re.subn(r"\.(RESET_B|SET_B)\((.*?)\)", r".\1(1'b1)", statement, flags=re.S)
    statement, fed_back = re.subn(r"\.D\((.*?)\)", lambda _: f".D({output} )", statement, flags=re.S)
    if fed_back != 1:
        sys.exit(f"unreset_flop: {flop} has no D pin")
    open(arguments.output, "w").write(text[:start] + statement + text[end:])
    print(f"unreset_flop: {flop} drives {arguments.port}; {tied} reset pins tied off, D fed from its own output")


if __name__ == "__main__":
    main()
