#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"([A-Z][A-Z0-9]*)x\w*_ASAP7_75t_(?:R|L|SL|SRAM)")
OUTPUT_PIN = re.compile(r"Y|Q|QN\d*|CON|SN|GCLK|H|L")
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+\s*'\s*[bBhHoOdD]\s*[0-9a-fA-FxXzZ_]+|\d+)|(\S))", re.S)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class Miss(Exception):
    pass


def kind(master):
    match = CELL.fullmatch(master)
    if not match:
        return "unknown"
    family = match.group(1)
    if family.startswith(("DFF", "SDF")):
        return "flop"
    if family in ("BUF", "INV") or re.fullmatch(r"HB\d", family):
        return "buffer"
    if family in ("TIEHI", "TIELO"):
        return "tie"
    return "gate"


def tokenize(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for escaped, simple, number, other in TOKEN.findall(text):
        if escaped:
            name = escaped[1:]
            tokens.append(name if SIMPLE.fullmatch(name) else escaped)
        else:
            tokens.append(simple or number or other)
    return tokens


def constant_bits(token):
    match = re.fullmatch(r"(\d+)\s*'\s*([bBhHoOdD])\s*([0-9a-fA-FxXzZ_]+)", token)
    if not match:
        raise Miss(f"unsized constant {token}")
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "").lower()
    if base == "d":
        bits = format(int(digits), "b") if digits.isdigit() else digits
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(digit * step if digit in "xz" else format(int(digit, 16), f"0{step}b") for digit in digits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def expand(tokens, ranges):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token in ("{", "}", ","):
            continue
        if "'" in token or token.isdigit():
            bits += constant_bits(token)
        elif tokens[position:position + 1] == ["["]:
            close = tokens.index("]", position)
            index = tokens[position + 1:close]
            position = close + 1
            if len(index) == 1 and index[0].isdigit():
                bits.append(f"{token}[{index[0]}]")
            elif len(index) == 3 and index[1] == ":" and index[0].isdigit() and index[2].isdigit():
                bits += [f"{token}[{bit}]" for bit in span(int(index[0]), int(index[2]))]
            else:
                raise Miss(f"can't read index {''.join(index)} of {token}")
        elif token in ranges:
            bits += [f"{token}[{bit}]" for bit in span(*ranges[token])]
        elif token[0] == "\\" or SIMPLE.fullmatch(token):
            bits.append(token)
        else:
            raise Miss(f"can't read '{' '.join(tokens)}'")
    return bits


def span(high, low):
    return range(high, low - 1, -1) if high >= low else range(high, low + 1)


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        raise Miss(f"{path}: {error.strerror}")
    tokens = tokenize(text)
    modules = [index for index, token in enumerate(tokens) if token == "module"]
    if len(modules) != 1:
        raise Miss(f"{path}: {len(modules)} modules, a flat netlist has one")
    if tokens[modules[0] + 1] != top:
        raise Miss(f"{path}: module {tokens[modules[0] + 1]}, not {top}")
    if "endmodule" not in tokens:
        raise Miss(f"{path}: no endmodule")
    header = tokens[modules[0] + 2:tokens.index(";", modules[0])]
    body = tokens[tokens.index(";", modules[0]) + 1:tokens.index("endmodule")]

    statements = []
    start = 0
    for index, token in enumerate(body):
        if token == ";":
            statements.append(body[start:index])
            start = index + 1
    if any(token.strip() for token in body[start:]):
        raise Miss(f"{path}: unfinished statement '{' '.join(body[start:start + 8])}'")

    # declarations
    directions = {}
    ranges = {}
    constants = {}
    for statement in statements:
        if statement[0] not in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        words = [token for token in statement[1:] if token != "wire"]
        bounds = None
        if words[:1] == ["["]:
            if len(words) < 5 or words[2] != ":" or words[4] != "]" or not (words[1].isdigit() and words[3].isdigit()):
                raise Miss(f"{path}: can't read '{' '.join(statement[:10])}'")
            bounds = (int(words[1]), int(words[3]))
            words = words[5:]
        names = words[0::2]
        if not names or any(separator != "," for separator in words[1::2]):
            raise Miss(f"{path}: can't read '{' '.join(statement[:10])}'")
        for name in names:
            if bounds:
                ranges[name] = bounds
            if statement[0] in ("input", "output", "inout"):
                directions[name] = statement[0]
            if statement[0].startswith("supply"):
                constants[name] = "1'b" + statement[0][-1]
    if header[:1] != ["("] or header[-1:] != [")"] or any(separator != "," for separator in header[2:-1:2]):
        raise Miss(f"{path}: can't read the port list of {top}")
    for name in header[1:-1:2]:
        if name not in directions:
            raise Miss(f"{path}: port {name} has no direction")

    # instances and assigns
    connections = {}
    sources = {}
    instances = {}
    for statement in statements:
        if statement[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if statement[0] == "assign":
            if "=" not in statement:
                raise Miss(f"{path}: can't read '{' '.join(statement[:10])}'")
            equal = statement.index("=")
            targets = expand(statement[1:equal], ranges)
            values = expand(statement[equal + 1:], ranges)
            if len(targets) != len(values):
                raise Miss(f"{path}: widths differ in '{' '.join(statement[:10])}'")
            for target, value in zip(targets, values):
                sources.setdefault(target, []).append(("assign", value))
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise Miss(f"{path}: can't read '{' '.join(statement[:10])}'")
        master, name = statement[0], statement[1]
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != "." or statement[position + 2] != "(":
                raise Miss(f"{path}: can't read the pins of {name}")
            depth = 0
            for close in range(position + 2, len(statement)):
                depth += {"(": 1, ")": -1}.get(statement[close], 0)
                if depth == 0:
                    break
            pins[statement[position + 1]] = expand(statement[position + 3:close], ranges)
            position = close + 1
        instances[name] = (master, pins)
        for pin, bits in pins.items():
            if len(bits) > 1 and kind(master) != "unknown":
                raise Miss(f"{path}: {len(bits)} bits on pin {pin} of {name}")
            for bit in bits:
                connections.setdefault(bit, []).append((name, pin))
    return directions, ranges, constants, connections, sources, instances


def trace(bit, netlist):
    directions, _, constants, connections, sources, instances = netlist
    path = []
    net = bit
    while True:
        name = net.split("[")[0]
        if net.startswith("1'b") or net in constants:
            return False, f"constant {constants.get(net, net)}", path
        drivers = list(sources.get(net, []))
        if directions.get(name) in ("input", "inout"):
            drivers.append(("port", name))
        for instance, pin in connections.get(net, []):
            master = instances[instance][0]
            if kind(master) == "unknown":
                return False, f"unknown cell kind {master} {instance} on net {net}", path
            if OUTPUT_PIN.fullmatch(pin):
                drivers.append((instance, pin))
        if not drivers:
            return False, f"no driver on net {net}", path
        if len(drivers) > 1:
            return False, f"{len(drivers)} drivers on net {net}", path
        instance, pin = drivers[0]
        if instance == "assign":
            net = pin
            continue
        if instance == "port":
            return False, f"input port {pin}", path
        master, pins = instances[instance]
        cell = kind(master)
        if cell == "flop":
            return True, f"{master} {instance} {pin}", path
        if cell == "tie":
            return False, f"tie cell {master} {instance}", path
        if cell == "gate":
            return False, f"gate {master} {instance}", path
        if set(pins) - {"A", "Y"} or pin != "Y" or len(pins.get("A", [])) != 1:
            return False, f"can't read buffer {master} {instance}", path
        if len(path) > len(instances):
            return False, "a loop of buffers", path
        path.append(f"{master} {instance}")
        net = pins["A"][0]


def main():
    parser = argparse.ArgumentParser(description="every output port driven by a flop through buffers and inverters")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="motion_estimator")
    arguments = parser.parse_args()

    try:
        netlist = read_netlist(arguments.netlist, arguments.top)
    except Miss as miss:
        print(f"output_registers: FAIL, {miss}")
        return 1
    directions, ranges = netlist[0], netlist[1]
    bits = []
    for name, direction in directions.items():
        if direction == "output":
            bits += [f"{name}[{bit}]" for bit in span(*ranges[name])] if name in ranges else [name]
    if not bits:
        print(f"output_registers: FAIL, {arguments.netlist} has no output ports")
        return 1

    good = 0
    for bit in bits:
        registered, driver, path = trace(bit, netlist)
        if registered:
            good += 1
        else:
            between = f" through {', '.join(path)}" if path else ""
            print(f"FAIL {bit}: {driver}{between}")
    verdict = "PASS" if good == len(bits) else "FAIL"
    print(f"output_registers: {verdict}, {good} of {len(bits)} output bits from a flop")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"output_registers: FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
