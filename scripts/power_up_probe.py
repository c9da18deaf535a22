#!/usr/bin/env python3
"""Runs the RTL bench from many random starts with a probe bound into its
north neighbour, and prints the axil_clk edge of each column-bus transfer that
the neighbour counted before the macro's reset had acted (before edge A3 of
the reset sequence).

By default a case passes when every start passes the bench. With --explain
(the criterion of the diagnosis made on release 1.1's bench) it passes when
every failure is explained by such an early transfer. --all runs every run
that design.json lists, each judged on its own."""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

PROBE = "scripts/power_up_probe.sv"
MODELS = ["sim/ICGx1_ASAP7_75t_L.sv", "sim/fakeram7_256x256.v", "sim/fakeram_256x128.v"]
# edge 1 is A0: the bench holds south_axil_reset_n low from time zero
EDGE_A2 = 3
TRANSFER = re.compile(r"^PROBE transfer edge (\d+) write_count (\d+) read_count (\d+) north_reset_n (\S+)$")
RST = re.compile(r"^PROBE rst edge (\d+)$")
EXPECT = "north traffic without a request"


class Miss(Exception):
    pass


def build(design, work, jobs):
    bench = design["bench"]
    files = MODELS + design["files"] + bench["files"] + [PROBE]
    for path in files:
        if not os.path.isfile(path):
            raise Miss(f"missing file {path}")
    os.makedirs(work, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"), "-j", str(jobs),
               "--top-module", bench["top"], "-Mdir", os.path.join(work, "obj"), "-o", "bench"] + files
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Miss(f"verilator: {error}")
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    binary = os.path.join(work, "obj", "bench")
    if result.returncode != 0 or not os.path.isfile(binary):
        raise Miss(f"verilator exited {result.returncode}; see {work}/build.log")
    return binary


def run(binary, plusargs, start, period_ns, work, tag):
    name, arguments = start
    command = [binary, "+verilator+seed+1"] + plusargs + [f"+period_ns={period_ns}"] + arguments
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return name, {"error": "time-out"}
    text = result.stdout + result.stderr
    with open(os.path.join(work, f"run.{tag}.{name}.log"), "w") as log:
        log.write(" ".join(command) + "\n" + text)
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    verdict_lines = [line for line in lines if line in ("BENCH PASS",) or line.startswith("BENCH FAIL")]
    transfers = []
    rst_edge = None
    for line in lines:
        if line.startswith("PROBE"):
            found = TRANSFER.match(line)
            if found:
                transfers.append(int(found.group(1)))
                continue
            found = RST.match(line)
            if found:
                rst_edge = int(found.group(1))
                continue
            return name, {"error": f"can't read '{line}'"}
    if not verdict_lines:
        return name, {"error": f"no BENCH PASS or BENCH FAIL (exit {result.returncode})"}
    if rst_edge is None:
        return name, {"error": "no PROBE rst line: the probe did not run"}
    passed = not failures and "BENCH PASS" in lines
    return name, {"passed": passed, "failure": failures[0] if failures else "",
                  "transfers": transfers, "rst_edge": rst_edge}


def judge(plusargs, results, explain):
    errors = {name: result["error"] for name, result in results.items() if "error" in result}
    good = {name: result for name, result in results.items() if "error" not in result}
    failed = {name: result for name, result in good.items() if not result["passed"]}
    early = {name for name, result in good.items() if any(edge <= EDGE_A2 for edge in result["transfers"])}
    late = {name for name, result in good.items() if any(edge > EDGE_A2 for edge in result["transfers"])}
    early_rst = sorted({result["rst_edge"] for result in good.values()})
    for name, result in failed.items():
        print(f"power_up_probe: {plusargs}: {name}: {result['failure']}; transfers at edges "
              f"{result['transfers'][:8] or 'none'}; rst first high at edge {result['rst_edge']}")
    for name, error in errors.items():
        print(f"power_up_probe: {plusargs}: {name}: {error}")
    for name in sorted(early - set(failed)):
        print(f"power_up_probe: {plusargs}: {name}: passed, with a transfer counted before edge A3 "
              f"({[edge for edge in good[name]['transfers'] if edge <= EDGE_A2]})")
    if explain:
        unexplained = {name for name in failed
                       if name not in early or name in late or EXPECT not in failed[name]["failure"]}
        for name in sorted(late):
            print(f"power_up_probe: {plusargs}: {name}: a transfer at or after edge A3 ({good[name]['transfers']})")
        for name in sorted(unexplained):
            print(f"power_up_probe: {plusargs}: {name}: failure not explained by a transfer before edge A3")
        verdict = "PASS" if not errors and not unexplained and not late and good else "FAIL"
        print(f"power_up_probe: {verdict}, {plusargs}: {len(results)} starts, {len(failed)} failed, "
              f"{len(early)} with a north transfer before edge A3 (edges 1 to {EDGE_A2}), "
              f"{len([name for name in failed if name in early])} of the failures among them, {len(late)} with a transfer from A3 on, {len(errors)} unread; "
              f"rst first seen high at edges {early_rst}")
    else:
        verdict = "PASS" if not errors and not failed and good else "FAIL"
        print(f"power_up_probe: {verdict}, {plusargs}: {len(results)} starts, {len(failed)} failed, "
              f"{len(early)} with a north transfer counted before edge A3 (edges 1 to {EDGE_A2}), {len(errors)} unread; "
              f"rst first seen high at edges {early_rst}")
    return verdict == "PASS"


def main():
    global EXPECT
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/power_up_probe")
    parser.add_argument("--plusargs", default="+test=reset_clk")
    parser.add_argument("--all", action="store_true", help="every run of design.json in place of --plusargs")
    parser.add_argument("--explain", action="store_true",
                        help="pass when every failure comes from a transfer before edge A3")
    parser.add_argument("--expect", default="north traffic without a request",
                        help="with --explain, the text of the bench failure that a power-up transfer explains")
    parser.add_argument("--starts", type=int, default=300, help="random starts, seeds 1 to N")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    EXPECT = arguments.expect
    passed = True
    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        binary = build(design, arguments.work, arguments.jobs)
        period_ns = design["clocks"][0]["period_ns"]
        runs = design["bench"]["plusargs"] if arguments.all else [arguments.plusargs]
        if not runs:
            raise Miss("no runs to make")
        starts = [(f"seed{seed}", ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"])
                  for seed in range(1, arguments.starts + 1)]
        starts.append(("ones", ["+verilator+rand+reset+1"]))
        for plusargs in runs:
            tag = re.sub(r"[^A-Za-z0-9_=.-]", "_", plusargs)
            results = {}
            with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
                for name, result in pool.map(
                        lambda start: run(binary, plusargs.split(), start, period_ns, arguments.work, tag), starts):
                    results[name] = result
            passed = judge(plusargs, results, arguments.explain) and passed
    except (Miss, OSError, KeyError, ValueError) as error:
        print(f"power_up_probe: FAIL, {error}")
        return 1
    if arguments.all:
        print(f"power_up_probe: {'PASS' if passed else 'FAIL'}, {len(runs)} runs of {arguments.design}, "
              f"{len(starts)} starts each")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
