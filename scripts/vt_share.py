#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

# Taps, ties, fill and decap carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|TIEHI|TIELO|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def netlist_cells(path):
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match:
                yield match.group(1)


def database_cells(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_db {{{os.path.abspath(path)}}}\n"
                     "foreach inst [[ord::get_db_block] getInsts] { puts \"cell [[$inst getMaster] getName]\" }\n")
    try:
        output = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, check=True).stdout
    finally:
        os.unlink(script.name)
    for line in output.splitlines():
        if line.startswith("cell "):
            yield line.split()[1]


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist or database")
    parser.add_argument("design", help="a Verilog netlist (.v) or an OpenROAD database (.odb)")
    parser.add_argument("--max", type=float, default=28.0, help="highest SLVT share allowed, in percent")
    args = parser.parse_args()

    cells = database_cells(args.design) if args.design.endswith(".odb") else netlist_cells(args.design)
    counts = collections.Counter()
    for cell in cells:
        match = FLAVOUR.search(cell)
        if match and not PHYSICAL.match(cell):
            counts[NAMES[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share: no standard cells in {args.design}")
    share = 100.0 * counts["SLVT"] / total
    flavours = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    verdict = "ok" if share <= args.max else "FAILED"
    print(f"vt_share: {verdict}, SLVT {share:.1f}% of {total} logic cells (at most {args.max:g}%); {flavours}")
    sys.exit(0 if share <= args.max else 1)


if __name__ == "__main__":
    main()
