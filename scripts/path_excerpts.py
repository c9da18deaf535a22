#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

CHECKS = {"setup": "max", "hold": "min"}
INTERNAL_CORNERS = {"setup": "SS", "hold": "FF"}
CLOCKS = ["clk", "axil_clk"]
CLASSES = {"register_to_register": "register to register", "register_to_sram": "register to SRAM",
           "sram_to_register": "SRAM to register"}

# the report gives slack in ns to four digits
AGREEMENT = 0.1

SESSION = r"""
source flow/setup.tcl

set corner $::env(EXCERPT_CORNER)
set side $::env(EXCERPT_SIDE)
set signoff $::env(EXCERPT_SIGNOFF)
source $platform/liberty_suppressions.tcl
foreach file [concat [cell_libraries $corner $vts] [macro_libraries]] {
  read_liberty $file
}
read_db $signoff/layout/final.odb

# The reader escapes every slash inside a name unless the timer uses the
# divider of the SPEF, so it is switched for the read. The constraints' loads
# drop the annotation of their nets, so the file is read again after them.
proc read_parasitics {file} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0 && ![regexp {^\*NAME_MAP|^\*PORTS|^\*D_NET} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}
read_parasitics $signoff/parasitics/$corner.spef
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
read_parasitics $signoff/parasitics/$corner.spef

set flop_clocks [all_registers -edge_triggered -clock_pins]
set flop_data [all_registers -edge_triggered -data_pins]
set sram_clocks {}
set sram_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[sta::is_clock [sta::get_port_pin_error pin $pin]]} {
      lappend sram_clocks $pin
      foreach clock [get_property $pin clocks] {
        puts "excerpt: sram_clock [get_name $clock]"
      }
    } else {
      lappend sram_inputs $pin
    }
  }
}

# worst path of a class for each capturing clock
proc worst {class from to} {
  global side
  set found {}
  foreach end [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
    if {[$end check_role] ni {setup hold}} continue
    set clock [get_name [$end target_clk]]
    if {[dict exists $found $clock]} continue
    dict set found $clock 1
    puts [format "excerpt: path %s %s %.2f %s %s %s" $clock $class [get_property $end slack] \
      [get_name [get_property $end startpoint_clock]] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
}
worst register_to_register $flop_clocks $flop_data
worst register_to_sram $flop_clocks $sram_inputs
worst sram_to_register $sram_clocks $flop_data

# each clock group's worst path, to hold against the sign-off reports
foreach group {clk axil_clk} {
  foreach end [find_timing_paths -path_delay $side -path_group $group -group_path_count 1] {
    puts [format "excerpt: group %s %.2f" $group [get_property $end slack]]
  }
}
puts "excerpt: end"
"""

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


def internal_paths(signoff, threads):
    for needed in ["layout/final.odb", "parasitics/SS.spef", "parasitics/FF.spef"]:
        if not os.path.isfile(os.path.join(signoff, needed)):
            raise Unreadable(f"{os.path.join(signoff, needed)}: missing")
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "session.tcl")
        with open(script, "w") as file:
            file.write(SESSION)
        sessions = {}
        for check, corner in INTERNAL_CORNERS.items():
            environment = dict(os.environ, EXCERPT_CORNER=corner, EXCERPT_SIDE=CHECKS[check],
                               EXCERPT_SIGNOFF=signoff, BUILD_DIR=work)
            log = open(os.path.join(work, f"{check}.log"), "w+")
            command = ["openroad", "-no_init", "-exit", "-threads", str(threads), script]
            sessions[check] = (subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), log)
        results = {}
        for check, (process, log) in sessions.items():
            status = process.wait()
            log.seek(0)
            lines = log.read().splitlines()
            log.close()
            if status != 0 or "excerpt: end" not in lines:
                errors = [line for line in lines if "Error" in line or "ERROR" in line][-3:]
                raise Unreadable(f"{check} session at {INTERNAL_CORNERS[check]} stopped (status {status}): "
                                 + (" | ".join(errors) or (lines[-1] if lines else "no output")))
            paths = {}
            groups = {}
            sram_clocks = set()
            for line in lines:
                words = line.split()
                if words[:2] == ["excerpt:", "path"]:
                    clock, kind, slack, launch, start, end = words[2:]
                    paths[clock, kind] = {"slack": float(slack), "launch": launch, "Startpoint": start, "Endpoint": end}
                elif words[:2] == ["excerpt:", "group"]:
                    groups[words[2]] = float(words[3])
                elif words[:2] == ["excerpt:", "sram_clock"]:
                    sram_clocks.add(words[2])
            results[check] = (paths, groups, sram_clocks)
    return results


def internal_table(timing, threads):
    results = internal_paths(os.path.dirname(os.path.normpath(timing)), threads)
    rows = []
    unclocked = set(CLOCKS)
    for check, (paths, groups, sram_clocks) in results.items():
        corner = INTERNAL_CORNERS[check]
        report = os.path.join(timing, "func", corner, f"{check}.rpt")
        reported = read_report(report, "func", corner, check)
        for clock in CLOCKS:
            listed = [1000 * entry["slack"] for entry in reported if entry["Path Group"] == clock]
            if not listed or clock not in groups:
                raise Unreadable(f"{report}: no {clock} path in the report or in the session")
            if abs(min(listed) - groups[clock]) > AGREEMENT:
                raise Unreadable(f"{check} session at {corner}: {clock} worst {groups[clock]:+.2f} ps, "
                                 f"{report} {min(listed):+.1f} ps")
        if not sram_clocks:
            raise Unreadable(f"{check} session at {corner}: no clock reaches an SRAM")
        unclocked -= sram_clocks
        for clock in CLOCKS:
            for kind in CLASSES:
                if (clock, kind) not in paths:
                    if kind == "register_to_register" or clock in sram_clocks:
                        raise Unreadable(f"{check} session at {corner}: no {CLASSES[kind]} path on {clock}")
                    continue
                entry = paths[clock, kind]
                rows.append([f"{entry['slack']:+.1f}", check, corner, clock, CLASSES[kind],
                             f"{literal(entry['Startpoint'])} ({entry['launch']})", literal(entry["Endpoint"])])
    lines = [".. list-table:: Worst internal paths in func, setup at SS and hold at FF", "   :header-rows: 1", "",
             "   * - slack (ps)", "     - check", "     - corner", "     - clock", "     - class",
             "     - startpoint (clock)", "     - endpoint"]
    for row in rows:
        lines += [f"   * - {row[0]}"] + [f"     - {value}" for value in row[1:]]
    note = ("Each row is the worst path of its class that its clock captures in the functional mode. The paths are "
            "timed in a session of this script on sign-off's layout and parasitics, and each clock's worst slack "
            f"there agrees with the sign-off reports within {AGREEMENT} ps. The SRAM views are typical only, so "
            "the rows through an SRAM are estimates.")
    if unclocked:
        note += f" No SRAM is clocked by {' and '.join(sorted(unclocked))}."
    return lines + ["", note, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", nargs="?", default="build/signoff/motion_estimator/timing",
                        help="sign-off timing folder, with MODE/CORNER/setup.rpt and hold.rpt")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--threads", type=int, default=4)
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
    try:
        output += internal_table(args.timing, args.threads)
    except (Unreadable, OSError) as error:
        print(f"path_excerpts: FAIL {error}", file=sys.stderr)
        return 1
    print("\n".join(output).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
