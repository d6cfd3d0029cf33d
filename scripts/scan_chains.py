#!/usr/bin/env python3
import argparse
import re
import sys

BALANCE_PCT = 5.0
BUFFERS = ("buf_", "clkbuf_", "dlygate", "dlymetal", "clkdlybuf", "bufbuf_")
INVERTERS = ("inv_", "clkinv_", "clkinvlp_", "bufinv_")
PREFIX = "sky130_fd_sc_hd__"
SCAN_FLOP = PREFIX + "sdf"


class NetlistError(Exception):
    pass


# NETLIST READING
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.=:#*]")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(0)
    leftover = TOKEN.sub(" ", text).split()
    if leftover:
        raise NetlistError(f"unreadable text in netlist: {leftover[0]!r}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_expression(tokens, position):
    """Returns the bit nets of one connection expression and the position after it."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = read_expression(tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token[0].isdigit():
        return [token], position + 1
    name = plain(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] != "]":
            raise NetlistError(f"part select of {name} is not handled")
        name = f"{name}[{index}]"
        position += 3
    return [name], position


class Netlist:
    def __init__(self, path, top):
        self.cells = {}          # instance -> master
        self.pins = {}           # instance -> {pin: [bit nets]}
        self.aliases = {}        # assigned net -> source net
        self.ports = {}          # port bit -> direction
        text = open(path).read()
        start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not start:
            raise NetlistError(f"no module {top} in {path}")
        end = text.find("endmodule", start.end())
        tokens = list(tokens_of(text[start.end():end]))
        statement = tokens.index(";") + 1
        while statement < len(tokens):
            statement = self._statement(tokens, statement)

    def _statement(self, tokens, position):
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            position += 1
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                name = plain(tokens[position])
                if keyword != "wire":
                    if width:
                        low, high = sorted(width)
                        for bit in range(low, high + 1):
                            self.ports[f"{name}[{bit}]"] = keyword
                    else:
                        self.ports[name] = keyword
                position += 1
                if tokens[position] == ",":
                    position += 1
            return position + 1
        if keyword == "assign":
            target, position = read_expression(tokens, position + 1)
            if tokens[position] != "=":
                raise NetlistError("assign without '='")
            source, position = read_expression(tokens, position + 1)
            if len(target) != len(source):
                raise NetlistError(f"assign of {len(source)} bits to {len(target)}")
            for left, right in zip(target, source):
                self.aliases[left] = right
            return position + 1
        master = keyword
        instance = plain(tokens[position + 1])
        position += 2
        if tokens[position] == "#":
            raise NetlistError(f"parameters on instance {instance} are not handled")
        if tokens[position] != "(":
            raise NetlistError(f"unexpected {tokens[position]!r} after {master} {instance}")
        position += 1
        connections = {}
        while tokens[position] != ")":
            if tokens[position] != ".":
                raise NetlistError(f"instance {instance} is connected by position")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                connections[pin] = []
            else:
                connections[pin], position = read_expression(tokens, position)
            position += 1
            if tokens[position] == ",":
                position += 1
        if tokens[position + 1] != ";":
            raise NetlistError(f"instance {instance} is not closed")
        self.cells[instance] = master
        self.pins[instance] = connections
        return position + 2

    def net(self, instance, pin):
        bits = self.pins[instance].get(pin)
        if not bits or len(bits) != 1:
            raise NetlistError(f"{instance} pin {pin} is not connected to one net")
        return bits[0]


def output_pins(liberty_paths):
    outputs = {}
    cell = pin = None
    for path in liberty_paths:
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r'\s*direction\s*:\s*"?output"?', line):
                outputs[cell].add(pin)
    if not outputs:
        raise NetlistError("no cells read from the Liberty files")
    return outputs


def drivers_of(netlist, outputs):
    drivers = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
    for instance, master in netlist.cells.items():
        for pin in outputs.get(master, ()):
            for bit in netlist.pins[instance].get(pin, []):
                if bit in drivers:
                    raise NetlistError(f"net {bit} has two drivers")
                drivers[bit] = (instance, pin)
    for target, source in netlist.aliases.items():
        if target in drivers:
            raise NetlistError(f"net {target} has two drivers")
        drivers[target] = ("alias", source)
    return drivers


def kind_of(master):
    if not master.startswith(PREFIX):
        return None
    short = master[len(PREFIX):]
    if short.startswith(BUFFERS):
        return "buffer"
    if short.startswith(INVERTERS):
        return "inverter"
    return None


def source_of(netlist, drivers, net):
    """Follows a net back through buffers, inverters and assigns. Returns the driving instance
    (or port), its pin and the number of inversions on the way."""
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"loop through net {net}")
        seen.add(net)
        if net not in drivers:
            raise NetlistError(f"net {net} has no driver")
        instance, pin = drivers[net]
        if instance == "alias":
            net = pin
            continue
        if instance == "port":
            return "port", pin, inversions
        kind = kind_of(netlist.cells[instance])
        if kind is None:
            return instance, pin, inversions
        if kind == "inverter":
            inversions += 1
        net = netlist.net(instance, "A")


# CHAIN TRACING
def trace_chains(netlist, outputs, count, scan_in, scan_out, scan_enable):
    drivers = drivers_of(netlist, outputs)
    chains = []
    problems = []
    for chain in range(count):
        flops = []
        inverting_links = 0
        net = f"{scan_out}[{chain}]"
        if netlist.ports.get(net) != "output":
            raise NetlistError(f"no output port {net}")
        while True:
            instance, pin, inversions = source_of(netlist, drivers, net)
            if inversions % 2:
                inverting_links += 1
            if instance == "port":
                if pin != f"{scan_in}[{chain}]":
                    problems.append(f"chain {chain} starts at port {pin}, not {scan_in}[{chain}]")
                break
            master = netlist.cells[instance]
            if not master.startswith(SCAN_FLOP):
                problems.append(f"chain {chain} reaches {instance} ({master}) pin {pin}, which is no scan flop")
                break
            if instance in flops:
                problems.append(f"chain {chain} loops at {instance}")
                break
            flops.append(instance)
            net = netlist.net(instance, "SCD")
        flops.reverse()
        chains.append((flops, inverting_links))

    # Every scan flop must sit on exactly one chain, shifting when the scan enable is high.
    placed = {}
    for chain, (flops, _) in enumerate(chains):
        for flop in flops:
            if flop in placed:
                problems.append(f"{flop} is on chains {placed[flop]} and {chain}")
            placed[flop] = chain
    for instance, master in sorted(netlist.cells.items()):
        if not master.startswith(SCAN_FLOP):
            continue
        if instance not in placed:
            problems.append(f"scan flop {instance} is on no chain")
        enable, pin, inversions = source_of(netlist, drivers, netlist.net(instance, "SCE"))
        if enable != "port" or pin != scan_enable or inversions % 2:
            problems.append(f"scan enable of {instance} comes from {enable} {pin} with {inversions} inversions")
    return chains, problems


# CHAIN REPORT
def read_report(path, count):
    summary = {}
    listed = {}
    current = None
    patterns = {
        "summary": re.compile(r"chain (\d+) length (\d+) first (\S+) at \([-\d.]+, [-\d.]+\) last (\S+) at \([-\d.]+, [-\d.]+\)$"),
        "domains": re.compile(r"core domain flops \d+, ring domain flops \d+$"),
        "totals": re.compile(r"flops (\d+), chains (\d+), longest (\d+), shortest (\d+), spread [\d.]+ %$"),
        "header": re.compile(r"chain (\d+)$"),
        "flop": re.compile(r"  (\S+)$"),
    }
    totals = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        for name, pattern in patterns.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise NetlistError(f"{path}:{number}: line not understood: {line!r}")
        if name == "summary":
            summary[int(match.group(1))] = (int(match.group(2)), match.group(3).replace("\\", ""),
                                            match.group(4).replace("\\", ""))
        elif name == "totals":
            totals = [int(value) for value in match.groups()]
        elif name == "header":
            current = int(match.group(1))
            listed[current] = []
        elif name == "flop":
            if current is None:
                raise NetlistError(f"{path}:{number}: flop before any chain header")
            listed[current].append(match.group(1).replace("\\", ""))
    problems = []
    if sorted(summary) != list(range(count)) or sorted(listed) != list(range(count)):
        raise NetlistError(f"{path}: expected chains 0 to {count - 1}, found {sorted(summary)} and {sorted(listed)}")
    if totals is None:
        raise NetlistError(f"{path}: no totals line")
    for chain in range(count):
        length, first, last = summary[chain]
        flops = listed[chain]
        if length != len(flops) or not flops or flops[0] != first or flops[-1] != last:
            problems.append(f"chain report: chain {chain} says {length} flops from {first} to {last}, "
                            f"but lists {len(flops)}")
    if totals[0] != sum(len(flops) for flops in listed.values()) or totals[1] != count:
        problems.append(f"chain report: totals line says {totals[0]} flops in {totals[1]} chains")
    return [listed[chain] for chain in range(count)], problems


def balance(name, lengths):
    longest = max(lengths)
    shortest = min(lengths)
    spread = 100.0 * (longest - shortest) / longest if longest else 100.0
    verdict = "PASS" if spread <= BALANCE_PCT and shortest > 0 else "FAIL"
    line = (f"{verdict} scan chain balance ({name}): longest {longest}, shortest {shortest}, "
            f"spread {spread:.2f} % (limit {BALANCE_PCT:.0f} %)")
    return verdict == "PASS", line


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist, compares them "
                                     "with the chain report and checks their balance.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="barbtail_dir")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--plusargs", help="file of plusargs with the chain lengths, for the testbench")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        outputs = output_pins(arguments.liberty)
        traced, problems = trace_chains(netlist, outputs, arguments.chains, arguments.scan_in,
                                        arguments.scan_out, arguments.scan_enable)
        reported, report_problems = read_report(arguments.report, arguments.chains)
    except (NetlistError, OSError) as error:
        print(f"FAIL scan chains: {error}")
        return 1
    problems += report_problems

    # COMPARISON
    for chain, ((flops, inverting_links), listed) in enumerate(zip(traced, reported)):
        print(f"chain {chain}: traced {len(flops)} flops, report {len(listed)}, inverting links {inverting_links}")
        if flops != listed:
            where = next((index for index, (left, right) in enumerate(zip(flops, listed)) if left != right),
                         min(len(flops), len(listed)))
            seen = flops[where] if where < len(flops) else "the end"
            expected = listed[where] if where < len(listed) else "the end"
            problems.append(f"chain {chain} differs from the chain report at position {where}: "
                            f"netlist has {seen}, report has {expected}")

    # BALANCE
    balanced = True
    for name, lengths in (("netlist", [len(flops) for flops, _ in traced]),
                          ("chain report", [len(listed) for listed in reported])):
        passed, line = balance(name, lengths)
        balanced &= passed
        print(line)

    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    if problems or not balanced:
        print(f"FAIL scan chains: {len(problems)} differences or faults{'' if balanced else ', unbalanced'}")
        return 1

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+chains={arguments.chains}\n")
            for chain, (flops, _) in enumerate(traced):
                handle.write(f"+chain_length{chain}={len(flops)}\n")
    print(f"PASS scan chains: {arguments.chains} chains, {sum(len(flops) for flops, _ in traced)} flops, "
          "netlist equal to the chain report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
