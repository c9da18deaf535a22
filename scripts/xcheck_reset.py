#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

CLK_PS = 909
AXIL_PS = 1818
RESET_AXIL_CYCLES = 8
AFTER_AXIL_CYCLES = 32
DATA_BUSES = {"vec_tdata", "south_axil_rdata", "north_axil_awaddr", "north_axil_wdata",
              "north_axil_wstrb", "north_axil_araddr"}
RESET_PINS = ("reset_n", "south_axil_reset_n")


class Miss(Exception):
    pass


def top_ports(files, top):
    for path in files:
        try:
            text = open(path).read()
        except OSError as error:
            raise Miss(f"{path}: {error.strerror}")
        text = re.sub(r"//[^\n]*", "", text)
        match = re.search(rf"\bmodule\s+{top}\b\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S)
        if not match:
            continue
        ports = []
        for declaration in match.group(2).split(","):
            found = re.fullmatch(r"\s*(input|output)\s+(?:logic|wire)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)\s*", declaration)
            if not found:
                raise Miss(f"{path}: can't read port '{declaration.strip()}' of {top}")
            ports.append((found.group(1), found.group(2) or "", found.group(3)))
        return ports
    raise Miss(f"no module {top} in the design files")


def bench(top, ports, checked):
    clk_half = CLK_PS / 2
    quarter = CLK_PS / 4
    lines = ["`timescale 1ps/10fs", "module xcheck_reset_bench;"]
    for direction, width, name in ports:
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} {width} {name};")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")

    # both clocks from one process, so that every axil_clk rising edge is a clk rising edge
    lines += ["  initial begin",
              "    clk = 0;",
              "    axil_clk = 0;",
              "    forever begin",
              f"      #{clk_half} clk = 1;",
              "      axil_clk = 1;",
              f"      #{clk_half} clk = 0;",
              f"      #{clk_half} clk = 1;",
              "      axil_clk = 0;",
              f"      #{clk_half} clk = 0;",
              "    end",
              "  end"]

    # every other input idle and known
    lines.append("  initial begin")
    for direction, _, name in ports:
        if direction == "input" and name not in ("clk", "axil_clk"):
            lines.append(f"    {name} = '0;")
    lines += [f"    repeat ({2 * RESET_AXIL_CYCLES}) @(posedge clk);",
              f"    #{quarter};",
              "    reset_n = 1;",
              "    south_axil_reset_n = 1;",
              "  end"]

    # reset sequence in clk edges, with Ak of axil_clk at clk edge a0 + 2k
    a0 = 1
    b0 = a0 + 2 * RESET_AXIL_CYCLES
    first = a0 + 2 * 3
    last = b0 + 2 * (4 + AFTER_AXIL_CYCLES) - 1

    # samples a quarter clk period after each clk rising edge
    lines += ["  integer edge_count = 0;",
              "  integer samples = 0;",
              "  always @(posedge clk) begin",
              "    edge_count = edge_count + 1;",
              f"    #{quarter};",
              f"    if (edge_count >= {first} && edge_count <= {last}) begin",
              "      samples = samples + 1;"]
    for name in checked:
        lines.append(f"      if ($isunknown({name})) $display(\"unknown %0d {name} %b\", edge_count, {name});")
    lines += ["    end",
              f"    if (edge_count == {last}) begin",
              "      $display(\"samples %0d\", samples);",
              "      $finish;",
              "    end",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n", first, last


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of the control outputs")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/checks/xcheck_reset")
    parser.add_argument("--models", nargs="*", default=["sim/fakeram7_256x256.v", "sim/fakeram_256x128.v",
                                                        "scripts/icg_cell.v"])
    arguments = parser.parse_args()

    try:
        try:
            design = json.load(open(arguments.design))
        except (OSError, ValueError) as error:
            raise Miss(f"{arguments.design}: {error}")
        top = design.get("top")
        files = design.get("files") or []
        if top != "motion_estimator" or not files:
            raise Miss(f"{arguments.design}: top {top} with {len(files)} files")
        for path in files + arguments.models:
            if not os.path.isfile(path):
                raise Miss(f"{path}: no such file")
        ports = top_ports(files, top)
        names = {name for _, _, name in ports}
        for name in ("clk", "axil_clk") + RESET_PINS:
            if name not in names:
                raise Miss(f"{top} has no input {name}")
        checked = [name for direction, _, name in ports if direction == "output" and name not in DATA_BUSES]
        if not checked:
            raise Miss(f"{top} has no control outputs")

        os.makedirs(arguments.work, exist_ok=True)
        text, first, last = bench(top, ports, checked)
        bench_file = os.path.join(arguments.work, "xcheck_reset_bench.sv")
        with open(bench_file, "w") as handle:
            handle.write(text)
        binary = os.path.join(arguments.work, "bench.vvp")
        command = ["iverilog", "-g2012", "-o", binary, "-s", "xcheck_reset_bench"]
        command += [f"-I{folder}" for folder in design.get("inc") or []]
        command += [f"-D{define}" for define in design.get("defines") or []]
        command += [bench_file] + files + arguments.models
        try:
            build = subprocess.run(command, capture_output=True, text=True)
            if build.returncode != 0:
                lines = [line for line in (build.stdout + build.stderr).splitlines() if line.strip()]
                errors = [line for line in lines if re.search(r": error:|syntax error|Malformed", line)] or lines
                unique = list(dict.fromkeys(errors))
                raise Miss(f"iverilog can't build the design, {len(unique)} errors: " + "; ".join(unique[:6]))
            run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=600)
        except OSError as error:
            raise Miss(f"{error.filename}: {error.strerror}")
        except subprocess.TimeoutExpired:
            raise Miss("the simulation did not finish in 600 s")
    except Miss as miss:
        print(f"xcheck_reset: FAIL, {miss}")
        return 1

    with open(os.path.join(arguments.work, "bench.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    samples = re.search(r"^samples (\d+)$", run.stdout, re.M)
    expected = last - first + 1
    if run.returncode != 0 or not samples or int(samples.group(1)) != expected:
        print(f"xcheck_reset: FAIL, the simulation did not finish, see {arguments.work}/bench.log")
        return 1

    unknown = {}
    for line in run.stdout.splitlines():
        match = re.fullmatch(r"unknown (\d+) (\w+) (\S+)", line.strip())
        if match:
            unknown.setdefault(match.group(2), (int(match.group(1)), match.group(3)))
    for name, (edge, value) in sorted(unknown.items(), key=lambda item: item[1][0]):
        print(f"  {name} is {value} after clk edge {edge}")
    verdict = "FAIL" if unknown else "PASS"
    print(f"xcheck_reset: {verdict}, {len(unknown)} of {len(checked)} control outputs unknown, sampled in "
          f"{expected} clk cycles from axil_clk edge A3 to B{4 + AFTER_AXIL_CYCLES} "
          f"(resets low for {RESET_AXIL_CYCLES} axil_clk cycles from an all-unknown start)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"xcheck_reset: FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
