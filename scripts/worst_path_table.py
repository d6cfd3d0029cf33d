#!/usr/bin/env python3
"""Tabulate the worst setup and hold path of each path group, for every mode and corner of a sign-off run."""
import argparse
import pathlib
import re
import sys

PATH = re.compile(r"^Startpoint: (?P<start>\S+).*?^Endpoint: (?P<end>\S+).*?^Path Group: (?P<group>.+?)$"
                  r".*?^\s+(?P<slack>-?\d+\.\d+)\s+slack \((?P<state>MET|VIOLATED)\)", re.M | re.S)


def worst_by_group(report):
    text = report.read_text()
    paths = [match.groupdict() for match in PATH.finditer(text)]
    if not paths or len(paths) != text.count("\nStartpoint: ") + text.startswith("Startpoint: "):
        raise ValueError(f"{report}: {len(paths)} paths read of {text.count('Startpoint: ')}")
    worst = {}
    for path in paths:
        path["slack"] = float(path["slack"])
        if path["group"] not in worst or path["slack"] < worst[path["group"]]["slack"]:
            worst[path["group"]] = path
    return sorted(worst.values(), key=lambda path: path["slack"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=pathlib.Path, help="the timing folder of a sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"])
    args = parser.parse_args()

    rows = []
    try:
        for mode in args.modes:
            for corner in args.corners:
                for check in ("setup", "hold"):
                    for path in worst_by_group(args.timing / mode / corner / f"{check}.rpt"):
                        rows.append((mode, corner, check, path["group"], f"{path['slack']:.3f}", path["start"], path["end"]))
    except (OSError, ValueError) as error:
        print(f"FAIL worst path table: {error}")
        return 1

    print(".. list-table::\n   :header-rows: 1\n")
    for row in [("mode", "corner", "check", "path group", "slack (ns)", "startpoint", "endpoint")] + rows:
        cells = list(row[:5]) + [f"``{name}``" if rows and row is not None and name not in ("startpoint", "endpoint") else name
                                 for name in row[5:]]
        print("   * - " + "\n     - ".join(cells))
    violated = [row for row in rows if float(row[4]) < 0]
    print(f"\nworst path table: {len(rows)} groups over {len(args.modes) * len(args.corners)} mode and corner pairs, "
          f"{len(violated)} violated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
