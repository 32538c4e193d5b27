#!/usr/bin/env python3
import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

PATTERN_CYCLES = 256
FLUSH_CYCLES = 32
WINDOW = 64
TILES = 8
TILE_CHAINS = 4
TOP_CHAINS = 40
CELL_TYPE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

ICG_MODEL = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class CheckFailed(Exception):
    pass


def need(path, what):
    if not Path(path).is_file():
        raise CheckFailed(f"{what} missing: {path}")
    return Path(path)


def run(command, log, seconds):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"time-out after {seconds} s: {command[0]}, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckFailed(f"{command[0]} exited {result.returncode}, see {log}\n" + "\n".join(tail))


# CHAIN REPORTS
# Each row: chain, clock, flop count, first flop, last flop, after one header line.
def read_chains(path):
    chains = {}
    lines = need(path, "chain report").read_text().splitlines()
    if not lines or not lines[0].split()[:3] == ["chain", "clock", "flops"]:
        raise CheckFailed(f"{path}: no header 'chain clock flops first last'")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckFailed(f"{path}: unreadable row: {line}")
        chains[int(fields[0])] = {"clock": fields[1], "flops": int(fields[2]), "first": fields[3], "last": fields[4]}
    if not chains:
        raise CheckFailed(f"{path}: no chains")
    return chains


def expected_chains(block, chain_report, tile_report):
    own = read_chains(chain_report)
    if block == "rsd_tile":
        expected = own
        count = TILE_CHAINS
    else:
        # Chains 0 to 31 run through the tiles, so their lengths come from the tile's report
        # unless the top's lists them too.
        tile = read_chains(tile_report)
        expected = {}
        for c in range(TILES):
            for k in range(TILE_CHAINS):
                if k not in tile:
                    raise CheckFailed(f"{tile_report}: chain {k} missing")
                expected[TILE_CHAINS * c + k] = dict(tile[k], clock="clk")
        for chain, row in own.items():
            if chain < TILES * TILE_CHAINS and row["flops"] != expected[chain]["flops"]:
                raise CheckFailed(f"{chain_report}: chain {chain} has {row['flops']} flops, the tile's report {expected[chain]['flops']}")
            expected[chain] = row
        count = TOP_CHAINS
    missing = [chain for chain in range(count) if chain not in expected]
    extra = [chain for chain in expected if chain >= count]
    if missing or extra:
        raise CheckFailed(f"chains missing from the reports: {missing}, unknown chains: {extra}")
    return expected


# CELL MODELS
def cell_types(netlists):
    types = {}
    texts = [netlist.read_text() for netlist in netlists]
    defined = {name for text in texts for name in re.findall(r"^\s*module\s+(\S+)", text, re.M)}
    for text in texts:
        for match in CELL_TYPE.finditer(text):
            name = match.group(1)
            if name in KEYWORDS or name in defined:
                continue
            connected = not re.match(r"\s*\)\s*;", text[match.end():match.end() + 40])
            types[name] = types.get(name, False) or connected
    return types


def cell_models(out, types, sram_model):
    libraries = subprocess.run(
        ["tclsh"], input="source flow/lib/kit.tcl\nputs [concat [kit_libs TT LVT] [kit_libs TT SLVT]]\n",
        capture_output=True, text=True, check=True).stdout.split()
    script = out / "cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {need(library, 'Liberty')}\n" for library in libraries)
                      + f"write_verilog -noattr {out / 'cells.v'}\n")
    run(["yosys", "-q", "-s", str(script)], out / "cells.log", 300)
    text = (out / "cells.v").read_text()
    modelled = set(re.findall(r"^module\s+(\S+)\(", text, re.M))

    # Clock gates are modelled by hand, since read_liberty skips a statetable. Cells without a
    # pin in the netlist (taps, fillers) get empty modules.
    extra = []
    files = [out / "cells.v"]
    for name, connected in sorted(types.items()):
        if name in modelled:
            continue
        if name.startswith("ICGx"):
            extra.append(ICG_MODEL.format(name=name))
        elif name == "fakeram7_64x256":
            files.append(need(sram_model, "SRAM model"))
        elif not connected:
            extra.append(f"\nmodule {name} ();\nendmodule\n")
        else:
            raise CheckFailed(f"no model for cell {name}")
    (out / "extra_cells.v").write_text("".join(extra))
    files.append(out / "extra_cells.v")
    return files


# STIMULUS
def stimulus(chains, longest, seed):
    generator = random.Random(seed)
    random_cycles = longest + PATTERN_CYCLES
    flush_cycles = longest + FLUSH_CYCLES
    bits = {}
    for chain in chains:
        pattern = [generator.randint(0, 1) for _ in range(random_cycles)]
        bits[chain] = pattern + [0] * flush_cycles + [1] * flush_cycles
    return bits, random_cycles, flush_cycles


def write_stimulus(path, bits, width):
    cycles = len(next(iter(bits.values())))
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(bits[chain][cycle]) if chain in bits else "0" for chain in reversed(range(width))) + "\n")
    return cycles


# SIMULATION
def simulate(args, out, sources, cycles, block):
    top_define = ["+define+SCAN_TOP"] if block == "rsd_top" else []
    response = out / "response.txt"
    if response.exists():
        response.unlink()
    plusargs = [f"+stimulus={out / 'stimulus.txt'}", f"+response={response}"]
    if args.simulator == "verilator":
        build = out / "obj"
        shutil.rmtree(build, ignore_errors=True)
        run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
             "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--x-assign", "unique", "--x-initial", "unique", f"-GCYCLES={cycles}",
             # The model runs a few thousand cycles, so build time is what counts. Verilator's
             # data-flow optimizer alone took four minutes on the top's netlists.
             "-fno-dfg", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "--Mdir", str(build), "-o", "scan_shift", *top_define, *map(str, sources)],
            out / "build.log", args.build_seconds)
        # Flops start from random values, so an unconnected link cannot pass by chance.
        run([str(build / "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}", *plusargs],
            out / "run.log", args.run_seconds)
    else:
        program = out / "scan_shift.vvp"
        run(["iverilog", "-g2012", "-o", str(program), "-s", "scan_shift_tb", f"-Pscan_shift_tb.CYCLES={cycles}",
             *[define.replace("+define+", "-D") for define in top_define], *map(str, sources)],
            out / "build.log", args.build_seconds)
        run(["vvp", "-n", str(program), *plusargs], out / "run.log", args.run_seconds)
    lines = need(response, "response").read_text().split()
    if len(lines) != cycles:
        raise CheckFailed(f"response has {len(lines)} of {cycles} cycles")
    return lines


# CHECKS
# After the rising edge of cycle t, a chain of n flops shows the bit shifted in at cycle
# t - n + 1, inverted when n is odd.
def check_chain(chain, row, sent, received, random_cycles, flush_cycles):
    length = row["flops"]
    inverted = length % 2
    # Before the first shifted bit arrives, the chain shows its unknown start.
    unknown = [t for t in range(length - 1, len(received)) if received[t] not in "01"]
    if unknown:
        return False, f"unknown value '{received[unknown[0]]}' at cycle {unknown[0]}, {len(unknown)} cycles"

    sent_text = "".join(map(str, sent[:random_cycles]))
    window = "".join(received[random_cycles - WINDOW:random_cycles])
    if length - 1 > random_cycles - WINDOW:
        return False, f"{length} flops exceed the pattern"
    measured = []
    for polarity in (0, 1):
        target = window if not polarity else window.translate(str.maketrans("01", "10"))
        position = sent_text.find(target)
        while position >= 0:
            measured.append((random_cycles - WINDOW - position + 1, polarity))
            position = sent_text.find(target, position + 1)
    if not measured:
        return False, "pattern never comes out"
    if (length, inverted) not in measured:
        delay, polarity = measured[0]
        return False, (f"pattern comes out after {delay} cycles{' inverted' if polarity else ''}, "
                       f"the report gives {length} flops")

    results = []
    for name, start, end in (("pattern", length - 1, random_cycles),
                             ("zeros", random_cycles + length - 1, random_cycles + flush_cycles),
                             ("ones", random_cycles + flush_cycles + length - 1, random_cycles + 2 * flush_cycles)):
        wrong = [t for t in range(start, end) if int(received[t]) != sent[t - length + 1] ^ inverted]
        if wrong:
            return False, f"{name}: {len(wrong)} wrong bits, first at cycle {wrong[0]}"
        results.append(name)
    return True, f"{length} flops on {row['clock']}, {'inverting' if inverted else 'non-inverting'}, " + ", ".join(results)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block", choices=["rsd_tile", "rsd_top"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-chains")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build-seconds", type=int, default=900)
    parser.add_argument("--run-seconds", type=int, default=600)
    args = parser.parse_args()

    build = Path(args.build)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist or build / args.block / "6_final.v")
    chain_report = Path(args.chains or build / args.block / "reports/scan_chains.txt")
    tile_netlist = Path(args.tile_netlist or build / "rsd_tile/6_final.v")
    tile_report = Path(args.tile_chains or build / "rsd_tile/reports/scan_chains.txt")

    try:
        expected = expected_chains(args.block, chain_report, tile_report)
        netlists = [need(netlist, "netlist")]
        if args.block == "rsd_top":
            netlists.append(need(tile_netlist, "tile netlist"))
        sources = [need("tb/scan_shift_tb.sv", "bench"), *netlists]
        sources += cell_models(out, cell_types(netlists), "sim/fakeram7_64x256.sv")

        width = TOP_CHAINS if args.block == "rsd_top" else TILE_CHAINS
        longest = max(row["flops"] for row in expected.values())
        sent, random_cycles, flush_cycles = stimulus(expected, longest, args.seed)
        cycles = write_stimulus(out / "stimulus.txt", sent, width)
        lines = simulate(args, out, sources, cycles, args.block)
    except CheckFailed as error:
        print(f"scan_shift {args.block}: FAIL, {error}")
        return 1

    failed = 0
    for chain in sorted(expected):
        received = [line[width - 1 - chain] for line in lines]
        good, text = check_chain(chain, expected[chain], sent[chain], received, random_cycles, flush_cycles)
        print(f"{'PASS' if good else 'FAIL'} chain {chain}: {text}")
        failed += not good
    passed = len(expected) - failed
    print(f"scan_shift {args.block}: {passed} passed, {failed} failed, {cycles} cycles, {args.simulator}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
