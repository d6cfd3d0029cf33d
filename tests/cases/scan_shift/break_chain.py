#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import scan_chains  # noqa: E402


def find_statement(text, name):
    for pattern in (re.escape("\\" + name) + r"\s+\(", r"(?<=\s)" + re.escape(name) + r"\s*\("):
        match = re.search(pattern, text)
        if match:
            return match.start(), text.index(");", match.end()) + 2
    sys.exit(f"break_chain: no instance {name} in the netlist")


def connection(text, name, pin):
    start, end = find_statement(text, name)
    match = re.search(r"\." + pin + r"\((.*?)\)", text[start:end], re.S)
    if not match:
        sys.exit(f"break_chain: {name} has no pin {pin}")
    return start + match.start(1), start + match.end(1), match.group(1).strip()


# An escaped name ends at white space, so every net written back is followed by a space.
def reconnect(text, name, pin, net):
    begin, end, _ = connection(text, name, pin)
    return text[:begin] + net + " " + text[end:]


def add_wire(text, name):
    header = text.index(";", text.index("module ")) + 1
    return text[:header] + f"\n wire {name};" + text[header:]


def add_before_endmodule(text, line):
    end = text.rindex("endmodule")
    return text[:end] + line + "\n" + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a stitched netlist with one scan chain broken.")
    parser.add_argument("fault", choices=["skip", "invert", "cut"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    chains, _ = scan_chains.read_report(arguments.report, arguments.chains)
    order = chains[arguments.chain]
    position = arguments.position
    if not 0 < position < len(order) - 1:
        sys.exit(f"break_chain: position {position} is not inside chain {arguments.chain}")
    flop = order[position]
    text = open(arguments.netlist).read()

    # SKIP ONE FLOP
    # The next flop takes its scan input from where this one takes it, so the chain is one shorter.
    if arguments.fault == "skip":
        _, _, scan_input = connection(text, flop, "SCD")
        text = reconnect(text, order[position + 1], "SCD", scan_input)
        note = f"{flop} left out of chain {arguments.chain}"

    # INVERT ONE LINK
    elif arguments.fault == "invert":
        _, _, scan_input = connection(text, flop, "SCD")
        text = reconnect(text, flop, "SCD", "scan_case_inverted")
        text = add_wire(text, "scan_case_inverted")
        text = add_before_endmodule(
            text, f" sky130_fd_sc_hd__inv_1 scan_case_inverter (.A({scan_input} ), .Y(scan_case_inverted));")
        note = f"inverter added before {flop} in chain {arguments.chain}"

    # CUT THE CHAIN SHORT
    # The scan output leaves the chain at this flop, and the flops after it drive nothing.
    else:
        _, _, output = connection(text, flop, "Q")
        port = f"scan_out[{arguments.chain}]"
        assign = re.compile(r"assign\s+" + re.escape(port) + r"\s*=\s*[^;]+;")
        if assign.search(text):
            text = assign.sub(lambda _: f"assign {port} = {output} ;", text, count=1)
        else:
            driven = re.compile(r"\.(\w+)\(\s*" + re.escape(port) + r"\s*\)")
            if not driven.search(text):
                sys.exit(f"break_chain: nothing drives {port}")
            text = driven.sub(r".\1(scan_case_open)", text, count=1)
            text = add_wire(text, "scan_case_open")
            text = add_before_endmodule(text, f" assign {port} = {output} ;")
        note = f"chain {arguments.chain} ends at {flop}, position {position}"

    open(arguments.output, "w").write(text)
    print(f"break_chain: {note}")


if __name__ == "__main__":
    main()
