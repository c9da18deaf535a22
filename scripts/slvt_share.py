#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam"}
LIMIT = 0.35


class Miss(Exception):
    pass


def identifier(text):
    if text.startswith("\\"):
        end = re.search(r"\s", text)
        if not end:
            raise Miss(f"can't read '{text[:60]}'")
        return text[:end.start()], text[end.start():].lstrip()
    match = re.match(r"[A-Za-z_][A-Za-z0-9_$]*", text)
    if not match:
        raise Miss(f"can't read '{text[:60]}'")
    return match.group(0), text[match.end():].lstrip()


def netlist_masters(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Miss(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", text, re.S):
        name = match.group(1)
        instances = Counter()
        body = match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            raise Miss(f"{path}: module {name} has no header")
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            master, rest = identifier(statement)
            if master in KEYWORDS:
                continue
            if rest.startswith("#"):
                raise Miss(f"{path}: parameterized instance of {master} is not read")
            instance, rest = identifier(rest)
            if not rest.startswith("("):
                raise Miss(f"{path}: can't read '{statement[:60]}'")
            instances[master] += 1
        modules[name] = instances
    if not modules:
        raise Miss(f"{path}: no module")

    used = set()
    for instances in modules.values():
        used.update(master for master in instances if master in modules)
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Miss(f"{path}: {len(tops)} top modules")

    def flatten(name, seen):
        if name in seen:
            raise Miss(f"{path}: module {name} instantiates itself")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, seen | {name}).items():
                    total[leaf] += count * leaf_count
            else:
                total[master] += count
        return total

    return flatten(tops[0], set())


def database_masters(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(f"read_db {{{path}}}\n")
        script.write("foreach inst [[ord::get_db_block] getInsts] {\n")
        script.write("  puts \"master [[$inst getMaster] getName]\"\n")
        script.write("}\n")
        script.write("puts \"masters listed\"\n")
        script.flush()
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                    capture_output=True, text=True)
        except OSError as error:
            raise Miss(f"openroad: {error.strerror}")
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "masters listed" not in lines:
        raise Miss(f"openroad could not read {path}: {(result.stdout + result.stderr).strip()[-300:]}")
    return Counter(line.split()[1] for line in lines if line.startswith("master "))


def main():
    parser = argparse.ArgumentParser(description="share of SLVT standard cells")
    parser.add_argument("design", help="Verilog netlist or .odb")
    arguments = parser.parse_args()

    try:
        if arguments.design.endswith(".odb"):
            masters = database_masters(arguments.design)
        else:
            masters = netlist_masters(arguments.design)
    except Miss as miss:
        print(f"slvt_share: FAIL, {miss}")
        return 1

    cells = sum(count for master, count in masters.items()
                if STANDARD_CELL.search(master) and not PHYSICAL_ONLY.match(master))
    slvt = sum(count for master, count in masters.items()
               if master.endswith("_ASAP7_75t_SL") and not PHYSICAL_ONLY.match(master))
    if cells == 0:
        print(f"slvt_share: FAIL, no standard cells in {arguments.design}")
        return 1
    share = slvt / cells
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"slvt_share: {verdict}, {slvt} of {cells} standard cells SLVT ({100 * share:.1f}%), limit {100 * LIMIT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"slvt_share: FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
