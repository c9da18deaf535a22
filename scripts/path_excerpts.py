#!/usr/bin/env python3
import argparse
import os
import re
import sys

CHECKS = {"setup": "max", "hold": "min"}

# every line a path report may hold, apart from the ones that carry a field
NUMBERS = re.compile(r"^\s*(\d+\s+)?(-?\d+\.\d+\s+)*-?\d+\.\d+(\s+[\^v])?\s+\S.*$")
FRAME = re.compile(r"^(\s*|-+|Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description|No paths found\.)$")
CLOCKED = re.compile(r"^\s*\((.*)\)$")


class Unreadable(Exception):
    pass


def read_report(path, mode, corner, check):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: missing report")
    paths = []
    current = None
    for number, line in enumerate(open(path).read().splitlines(), 1):
        where = f"{path}:{number}"
        field = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.+)$", line)
        slack = re.match(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$", line)
        if field:
            key, value = field.groups()
            if key == "Startpoint":
                current = {"mode": mode, "corner": corner, "where": where}
                paths.append(current)
            elif current is None:
                raise Unreadable(f"{where}: {key} before any Startpoint")
            if key in ("Path Group", "Path Type"):
                current[key] = value
                continue
            name = re.match(r"^(\S+)(?:\s+\((.*)\))?$", value)
            if not name:
                raise Unreadable(f"{where}: unparsed line: {line}")
            current[key] = name.group(1)
            current[key + " kind"] = name.group(2) or ""
        elif slack:
            if current is None or "slack" in current:
                raise Unreadable(f"{where}: slack outside a path")
            current["slack"] = float(slack.group(1))
            current["state"] = slack.group(2)
        elif CLOCKED.match(line) and current is not None and "Endpoint" in current and "Path Group" not in current:
            current["Endpoint kind"] = CLOCKED.match(line).group(1)
        elif CLOCKED.match(line) and current is not None and "Endpoint" not in current:
            current["Startpoint kind"] = CLOCKED.match(line).group(1)
        elif not (FRAME.match(line) or NUMBERS.match(line)):
            raise Unreadable(f"{where}: unparsed line: {line}")
    for entry in paths:
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type", "slack"):
            if key not in entry:
                raise Unreadable(f"{entry['where']}: path without {key.lower()}")
        if entry["Path Type"] != CHECKS[check]:
            raise Unreadable(f"{entry['where']}: path type {entry['Path Type']} in a {check} report")
    return paths


def literal(text):
    return f"``{text}``" if text else ""


def table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "",
             "   * - slack (ps)", "     - mode", "     - corner", "     - group", "     - startpoint", "     - endpoint"]
    for entry in rows:
        lines += [f"   * - {1000 * entry['slack']:+.1f}",
                  f"     - {entry['mode']}",
                  f"     - {entry['corner']}",
                  f"     - {entry['Path Group']}",
                  f"     - {literal(entry['Startpoint'])}",
                  f"     - {literal(entry['Endpoint'])}"]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", nargs="?", default="build/signoff/motion_estimator/timing",
                        help="sign-off timing folder, with MODE/CORNER/setup.rpt and hold.rpt")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    try:
        reports = {}
        complete = {}
        for check in CHECKS:
            for corner in args.corners:
                for mode in args.modes:
                    path = os.path.join(args.timing, mode, corner, f"{check}.rpt")
                    paths = read_report(path, mode, corner, check)
                    reports.setdefault((check, corner), []).extend(paths)
                    # below the smallest of the groups' last listed slacks, no path is left out
                    for group in {entry["Path Group"] for entry in paths}:
                        last = max(entry["slack"] for entry in paths if entry["Path Group"] == group)
                        complete[check, corner] = min(complete.get((check, corner), last), last)
    except (Unreadable, OSError) as error:
        print(f"path_excerpts: FAIL {error}", file=sys.stderr)
        return 1

    output = []
    for (check, corner), paths in reports.items():
        if not paths:
            print(f"path_excerpts: FAIL no {check} paths at {corner} in {args.timing}", file=sys.stderr)
            return 1
        worst = sorted(paths, key=lambda entry: entry["slack"])[:args.count]
        bound = min(complete[check, corner], worst[-1]["slack"])
        groups = sorted({entry["Path Group"] for entry in paths})
        title = f"Worst {len(worst)} {check} paths at {corner} ({', '.join(args.modes)})"
        output += table(title, worst)
        output += ["", f"The {check} reports at {corner} list {len(paths)} paths in the groups {', '.join(groups)}. "
                   f"Every path up to {1000 * bound:+.1f} ps is in the table, and a row above "
                   f"that can be preceded by paths that the reports leave out.", ""]
    print("\n".join(output).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
