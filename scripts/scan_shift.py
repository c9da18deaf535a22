#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys

CHAINS = 8
PERIOD_PS = 5000
SETTLE_CYCLES = 4
OVERLAP = 64
VT_TAGS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Miss(Exception):
    pass


# netlist

def read_identifier(text, position):
    if text[position] == "\\":
        end = position
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[position + 1:end], end
    match = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*(\s*\[\s*\d+\s*\])?").match(text, position)
    if not match:
        raise Miss(f"can't read the netlist at '{text[position:position + 60]}'")
    return re.sub(r"\s+", "", match.group(0)), match.end()


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].strip()
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\s*\[\s*\d+\s*\])?", expression):
        return re.sub(r"\s+", "", expression)
    return None


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Miss(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise Miss(f"{path}: {len(modules)} modules, a flat netlist has one")
    top, body = modules[0]
    body = body[body.index(";") + 1:] if ";" in body else ""

    ports = {}
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)", statement, re.S)
            if not match:
                raise Miss(f"{path}: can't read '{statement[:60]}'")
            for name in match.group(4).split(","):
                name = name.strip().lstrip("\\").strip()
                ports[name] = (match.group(1), match.group(2), match.group(3))
        elif keyword in ("wire", "reg", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            target = net_name(match.group(1)) if match else None
            source = net_name(match.group(2)) if match else None
            if target is None:
                raise Miss(f"{path}: can't read '{statement[:60]}'")
            aliases[target] = source
        else:
            master, position = read_identifier(statement, 0)
            while position < len(statement) and statement[position].isspace():
                position += 1
            name, position = read_identifier(statement, position)
            rest = statement[position:].strip()
            if not (rest.startswith("(") and rest.endswith(")")):
                raise Miss(f"{path}: can't read instance {name}")
            pins = {}
            for pin, expression in re.findall(r"\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(((?:[^()]|\([^()]*\))*)\)", rest):
                pins[pin] = expression
            instances[name] = (master, pins)
    if not instances:
        raise Miss(f"{path}: no instances")
    return top, ports, instances, aliases


# liberty

def strip_comments(text):
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S)


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise Miss("unbalanced braces in Liberty")


def groups(text):
    found = []
    position = 0
    header = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)\s*\(([^)]*)\)\s*\{")
    while True:
        match = header.search(text, position)
        if not match:
            return found
        end = block_end(text, match.end() - 1)
        found.append((match.group(1), match.group(2).strip().strip('"'), text[match.end():end]))
        position = end + 1


def attributes(text):
    flat = text
    for _, _, body in groups(text):
        flat = flat.replace(body, "")
    return {key: value.strip().strip('"') for key, value in
            re.findall(r"([A-Za-z_][A-Za-z0-9_]*)\s*:\s*(\"[^\"]*\"|[^;]*);", flat)}


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            tree = disjunction()
            if take() != ")":
                raise Miss(f"can't read function '{text}'")
        elif token == "!":
            tree = ("not", primary())
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            tree = ("var", token)
        else:
            raise Miss(f"can't read function '{text}'")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def exclusive():
        tree = primary()
        while peek() == "^":
            take()
            tree = ("xor", tree, primary())
        return tree

    def conjunction():
        tree = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, exclusive())
        return tree

    def disjunction():
        tree = conjunction()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, conjunction())
        return tree

    tree = disjunction()
    if peek() is not None:
        raise Miss(f"can't read function '{text}'")
    return tree


def verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1])} {operator} {verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def read_cells(masters, lib_dir):
    wanted = {}
    for master in masters:
        match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", master)
        if not match:
            raise Miss(f"cell {master} is neither an ASAP7 cell nor a given model")
        wanted.setdefault(VT_TAGS[match.group(1)], set()).add(master)
    cells = {}
    for tag, names in wanted.items():
        files = [file for file in glob.glob(f"{lib_dir}/asap7sc7p5t_*_{tag}_TT_nldm_*.lib*") if "FAKE" not in file]
        if not files:
            raise Miss(f"no {tag} Liberty files in {lib_dir}")
        for file in files:
            opener = gzip.open if file.endswith(".gz") else open
            with opener(file, "rt") as handle:
                text = handle.read()
            for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
                if match.group(1) in names and match.group(1) not in cells:
                    end = block_end(text, match.end() - 1)
                    cells[match.group(1)] = strip_comments(text[match.end():end])
    return cells


def cell_model(name, body):
    cell = {"name": name, "pins": {}, "state": None}
    top = attributes(body)
    for kind, argument, content in groups(body):
        if kind == "pin":
            for pin in argument.replace('"', "").split(","):
                cell["pins"][pin.strip()] = attributes(content)
        elif kind in ("ff", "latch"):
            names = [part.strip() for part in argument.split(",")]
            cell["state"] = (kind, names, attributes(content))
        elif kind == "statetable" and "clock_gating_integrated_cell" not in top:
            raise Miss(f"cell {name}: statetable is not modelled")
    inputs = [pin for pin, values in cell["pins"].items() if values.get("direction") == "input"]
    outputs = [pin for pin, values in cell["pins"].items() if values.get("direction") == "output"]
    cell["inputs"], cell["outputs"] = inputs, outputs

    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    gating = top.get("clock_gating_integrated_cell")
    if gating:
        roles = {}
        for pin, values in cell["pins"].items():
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if values.get(role) == "true":
                    roles[role] = pin
        if gating != "latch_posedge_precontrol" or len(roles) != 4:
            raise Miss(f"cell {name}: clock gate {gating} is not modelled")
        clock, enable, test, out = (roles[role] for role in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                                              "clock_gate_test_pin", "clock_gate_out_pin"))
        lines += ["  reg open_latch;",
                  f"  always @({clock} or {enable} or {test})",
                  f"    if (!{clock})",
                  f"      open_latch = {enable} | {test};",
                  f"  assign {out} = {clock} & open_latch;"]
        cell["gate"] = True
    else:
        state = cell["state"]
        if state:
            kind, names, values = state
            lines.append(f"  reg {names[0]};")
            if len(names) > 1:
                lines.append(f"  wire {names[1]} = ~{names[0]};")
            if "clear" in values or "preset" in values:
                raise Miss(f"cell {name}: asynchronous clear or preset is not modelled")
            if kind == "ff":
                clock = parse_function(values["clocked_on"])
                edge = f"negedge {verilog(clock[1])}" if clock[0] == "not" else f"posedge {verilog(clock)}"
                lines.append(f"  always @({edge})")
                lines.append(f"    {names[0]} <= {verilog(parse_function(values['next_state']))};")
            else:
                enable = verilog(parse_function(values["enable"]))
                data = verilog(parse_function(values["data_in"]))
                lines.append("  always @*")
                lines.append(f"    if ({enable})")
                lines.append(f"      {names[0]} = {data};")
        for pin in outputs:
            function = cell["pins"][pin].get("function")
            if function is None:
                raise Miss(f"cell {name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog(parse_function(function))};")
    lines.append("endmodule")
    cell["verilog"] = "\n".join(lines) + "\n"
    return cell


def stage_kind(cell, pin):
    """('buffer', inverts) or ('flop', inverts, scan input) or None"""
    if cell.get("gate"):
        return None
    function = cell["pins"][pin].get("function")
    if function is None:
        return None
    tree = parse_function(function)
    state = cell["state"]
    if state is None:
        if len(cell["inputs"]) != 1:
            return None
        source = cell["inputs"][0]
        low, high = evaluate(tree, {source: 0}), evaluate(tree, {source: 1})
        if low == high:
            return None
        return ("buffer", low == 1)
    kind, names, values = state
    if kind != "ff" or "SI" not in cell["inputs"] or "SE" not in cell["inputs"]:
        return None
    next_state = parse_function(values["next_state"])
    results = []
    for scan_in in (0, 1):
        inputs = {pin: 0 for pin in cell["inputs"]}
        inputs.update(SE=1, SI=scan_in)
        stored = evaluate(next_state, inputs)
        inputs.update({names[0]: stored, names[1]: 1 - stored})
        results.append(evaluate(tree, inputs))
    if results[0] == results[1]:
        return None
    return ("flop", results[0] == 1, "SI")


def trace(index, instances, aliases, drivers, cells):
    start = f"north_scan_out[{index}]"
    net = start
    length = 0
    inverted = False
    visited = set()
    while True:
        if net == f"south_scan_in[{index}]":
            return length, inverted
        if net in visited:
            raise Miss(f"chain {index} loops at net {net}")
        visited.add(net)
        if net in aliases:
            if aliases[net] is None:
                raise Miss(f"chain {index}: net {net} is tied or driven by an expression")
            net = aliases[net]
            continue
        if net not in drivers:
            raise Miss(f"chain {index}: net {net} has no driver")
        instance, pin = drivers[net]
        master, pins = instances[instance]
        kind = stage_kind(cells[master], pin) if master in cells else None
        if kind is None:
            raise Miss(f"chain {index} passes through {instance} ({master}) pin {pin}")
        inverted ^= kind[1]
        if kind[0] == "flop":
            length += 1
            source = pins.get(kind[2])
        else:
            source = pins.get(cells[master]["inputs"][0])
        net = net_name(source) if source is not None else None
        if net is None:
            raise Miss(f"chain {index}: {instance} pin {kind[2] if kind[0] == 'flop' else 'input'} is not on a net")


# simulation

def testbench(top, ports, cycles, pattern_file):
    lines = ["`timescale 1ps/1ps", "module scan_shift_bench;"]
    connections = []
    for name, (direction, msb, lsb) in ports.items():
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width}{name};")
        connections.append(f"    .{name}({name})")
    lines.append(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );")
    lines += [f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];",
              "  integer cycle;",
              "  initial begin",
              f"    $readmemb(\"{pattern_file}\", pattern);"]
    for name, (direction, msb, lsb) in ports.items():
        if direction == "input":
            value = "1'b1" if name in ("test_mode", "scan_enable", "reset_n", "south_axil_reset_n") else "0"
            lines.append(f"    {name} = {value};")
    lines += ["    for (cycle = 0; cycle < " + str(SETTLE_CYCLES + cycles) + "; cycle = cycle + 1) begin",
              "      $display(\"out %0d %b\", cycle, north_scan_out);",
              f"      south_scan_in = cycle < {SETTLE_CYCLES} ? {CHAINS}'d0 : pattern[cycle - {SETTLE_CYCLES}];",
              f"      #{PERIOD_PS // 2} clk = 1;",
              "      axil_clk = 1;",
              f"      #{PERIOD_PS // 2} clk = 0;",
              "      axil_clk = 0;",
              "    end",
              "    $display(\"shift done\");",
              "    $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


def measured_lag(driven, seen):
    count = len(driven)
    for lag in range(0, count - OVERLAP + 1):
        for inverted in (0, 1):
            if all(seen[lag + step] == str(driven[step] ^ inverted) for step in range(count - lag)):
                return lag, bool(inverted)
    return None, None


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/checks/scan_shift", help="folder for the bench and its log")
    parser.add_argument("--models", nargs="*", default=["sim/fakeram7_256x256.v", "sim/fakeram_256x128.v"],
                        help="simulation models of the macros")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    arguments = parser.parse_args()

    try:
        top, ports, instances, aliases = read_netlist(arguments.netlist)
        for port in ("clk", "axil_clk", "test_mode", "scan_enable", "south_scan_in", "north_scan_out"):
            if port not in ports:
                raise Miss(f"{arguments.netlist}: no port {port}")
        model_modules = set()
        for file in arguments.models:
            try:
                model_modules.update(re.findall(r"^\s*module\s+(\w+)", open(file).read(), re.M))
            except OSError as error:
                raise Miss(f"{file}: {error.strerror}")
        masters = {master for master, _ in instances.values()} - model_modules
        physical = {master for master in masters if PHYSICAL_ONLY.match(master)}
        library = read_cells(masters - physical, arguments.lib_dir)
        missing = sorted(masters - physical - set(library))
        if missing:
            raise Miss(f"no Liberty cell for {', '.join(missing[:5])}")
        cells = {name: cell_model(name, body) for name, body in library.items()}

        drivers = {}
        for instance, (master, pins) in instances.items():
            if master not in cells:
                continue
            for pin in cells[master]["outputs"]:
                net = net_name(pins.get(pin, ""))
                if net is not None:
                    drivers[net] = (instance, pin)
        chains = [trace(index, instances, aliases, drivers, cells) for index in range(CHAINS)]
        scan_flops = sum(1 for master, _ in instances.values()
                         if master in cells and any(stage_kind(cells[master], pin) and stage_kind(cells[master], pin)[0] == "flop"
                                                    for pin in cells[master]["outputs"]))
    except Miss as miss:
        print(f"scan_shift: FAIL, {miss}")
        return 1

    os.makedirs(arguments.work, exist_ok=True)
    cycles = max(length for length, _ in chains) + OVERLAP + 1
    generator = random.Random(7)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    pattern_file = os.path.abspath(os.path.join(arguments.work, "pattern.txt"))
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(CHAINS))) + "\n")
    with open(os.path.join(arguments.work, "cells.v"), "w") as handle:
        for name in sorted(cells):
            handle.write(cells[name]["verilog"])
        for name in sorted(physical):
            handle.write(f"module {name} ();\nendmodule\n")
    with open(os.path.join(arguments.work, "bench.v"), "w") as handle:
        handle.write(testbench(top, ports, cycles, pattern_file))

    binary = os.path.join(arguments.work, "bench.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_bench",
               os.path.join(arguments.work, "bench.v"), os.path.join(arguments.work, "cells.v"),
               arguments.netlist] + arguments.models
    try:
        build = subprocess.run(command, capture_output=True, text=True)
        if build.returncode != 0:
            raise Miss(f"iverilog: {(build.stdout + build.stderr).strip()[:400]}")
        run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    except OSError as error:
        print(f"scan_shift: FAIL, {error.filename}: {error.strerror}")
        return 1
    except Miss as miss:
        print(f"scan_shift: FAIL, {miss}")
        return 1
    with open(os.path.join(arguments.work, "bench.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    samples = {}
    for line in run.stdout.splitlines():
        match = re.fullmatch(r"out (\d+) ([01xzXZ]{%d})" % CHAINS, line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2).lower()
    if run.returncode != 0 or "shift done" not in run.stdout or len(samples) != SETTLE_CYCLES + cycles:
        print(f"scan_shift: FAIL, the simulation did not finish, see {arguments.work}/bench.log")
        return 1

    misses = 0
    figures = []
    for index, (length, inverted) in enumerate(chains):
        seen = [samples[SETTLE_CYCLES + cycle][CHAINS - 1 - index] for cycle in range(cycles)]
        lag, lag_inverted = measured_lag(patterns[index], seen)
        good = lag == length and lag_inverted == inverted
        misses += not good
        print(f"chain {index}: {length} flops traced, {'inverting' if inverted else 'not inverting'}, "
              f"pattern arrived after {lag if lag is not None else 'no'} cycles"
              f"{'' if lag is None else ', inverted' if lag_inverted else ', not inverted'}: {'ok' if good else 'MISS'}")
        figures.append(str(length))
    on_chains = sum(length for length, _ in chains)
    if on_chains != scan_flops:
        print(f"{scan_flops - on_chains} scan flops are on no chain")
        misses += 1
    verdict = "PASS" if misses == 0 else "FAIL"
    print(f"scan_shift: {verdict}, {CHAINS - min(misses, CHAINS)} of {CHAINS} chains shift in exactly their length "
          f"({'/'.join(figures)} flops), {on_chains} of {scan_flops} scan flops on chains")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan_shift: FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
