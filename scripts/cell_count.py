#!/usr/bin/env python3
import argparse
import collections
import re
import sys

UNITS = [
    ("history units", re.compile(r"^u_history\d+$")),
    ("ring stages", re.compile(r"^u_ring_stage\d+$")),
    ("AXI slave", re.compile(r"^u_axi$")),
    ("registers", re.compile(r"^u_regs$")),
]
GLUE = "core reset and glue"
TILES = "tiles"
PORTS = "ports"

# CELLS ADDED BY THE FLOW
ADDED = [
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkdelay)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(place|rebuffer|load_slew|wire|clone|split)\d*$")),
    ("ties", re.compile(r"^tie_")),
    ("scan buffers", re.compile(r"^scan_buffer")),
    ("spare cells", re.compile(r"^spare_")),
]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
MACRO_OUTPUTS = re.compile(r"^(rd_out|rec_|scan_out|hist_|drop_pulse)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_netlist(path):
    cells = {}
    statement = None
    with open(path) as netlist:
        for line in netlist:
            if statement is None:
                match = INSTANCE.match(line)
                if not match or match.group(1) in KEYWORDS:
                    continue
                statement = [match.group(1), match.group(2).lstrip("\\").strip(), line[match.end():]]
            else:
                statement[2] += line
            if statement[2].rstrip().endswith(");"):
                cell_type, name, body = statement
                pins = {pin: NET.findall(expression) for pin, expression in PIN.findall(body)}
                cells[name] = (cell_type, pins)
                statement = None
    return cells


def unit_of_name(name):
    top = name.split(".")[0]
    if any(pattern.match(top) for _, pattern in UNITS):
        return top
    if top.startswith("u_tile"):
        return TILES
    if name.startswith("core_rst_n"):
        return GLUE
    return None


def group_of(unit):
    return next((group for group, pattern in UNITS if pattern.match(unit)), unit)


def is_output(cell_type, pin):
    if "_ASAP7_75t_" in cell_type:
        return pin in CELL_OUTPUTS
    return bool(MACRO_OUTPUTS.match(pin))


def assign_units(cells):
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (cell_type, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if is_output(cell_type, pin):
                    drivers[net] = name
                else:
                    sinks[net].append(name)

    units = {}
    for name in cells:
        unit = unit_of_name(name)
        if unit is not None:
            units[name] = unit

    # Synthesis flattens the top, and only registers and some nets keep their unit in their
    # names. Any other cell goes to the unit named by its output net, else to the one unit that
    # it feeds, else to the one unit that feeds it.
    for name, (cell_type, pins) in cells.items():
        if name in units:
            continue
        for pin, nets in pins.items():
            if is_output(cell_type, pin) and nets:
                unit = unit_of_name(nets[0].lstrip("\\"))
                if unit is not None and unit != TILES:
                    units[name] = unit

    def outputs(name):
        cell_type, pins = cells[name]
        return [net for pin, nets in pins.items() if is_output(cell_type, pin) for net in nets]

    def inputs(name):
        cell_type, pins = cells[name]
        return [net for pin, nets in pins.items() if not is_output(cell_type, pin) for net in nets]

    changed = True
    while changed:
        changed = False
        for name in cells:
            if name in units:
                continue
            fed = set()
            for net in outputs(name):
                if not sinks[net]:
                    fed.add(PORTS)
                fed.update(units.get(sink) for sink in sinks[net])
            if None in fed:
                continue
            fed.discard(TILES)
            fed.discard(PORTS)
            if len(fed) == 1:
                units[name] = fed.pop()
                changed = True
    changed = True
    while changed:
        changed = False
        for name in cells:
            if name in units:
                continue
            feeding = {units.get(drivers.get(net)) for net in inputs(name) if net in drivers}
            if None in feeding:
                continue
            feeding.discard(TILES)
            if len(feeding) == 1:
                units[name] = feeding.pop()
                changed = True
    for name in cells:
        units.setdefault(name, GLUE)
    return units


def register_of(name, unit):
    return re.sub(r"(\[\d+\])?\$.*$", "", name)[len(unit) + 1:]


def feeding_registers(cells, units, unit):
    sinks = collections.defaultdict(list)
    for name, (cell_type, pins) in cells.items():
        for pin, nets in pins.items():
            if not is_output(cell_type, pin):
                for net in nets:
                    sinks[net].append((name, pin))
    own = [name for name in cells if units[name] == unit]
    registers = {name: register_of(name, unit) for name in own if name.startswith(unit + ".")}

    # Each cell takes the register that its outputs reach. Scan inputs do not count.
    changed = True
    while changed:
        changed = False
        for name in own:
            if name in registers:
                continue
            cell_type, pins = cells[name]
            reached = set()
            for pin, nets in pins.items():
                if not is_output(cell_type, pin):
                    continue
                for net in nets:
                    for sink, sink_pin in sinks[net]:
                        if units.get(sink) != unit:
                            continue
                        if sink.startswith(unit + ".") and sink_pin in ("SE", "SI"):
                            continue
                        reached.add(registers.get(sink, "?"))
            if "?" in reached:
                continue
            if not reached:
                registers[name] = "outside the unit"
            else:
                registers[name] = reached.pop() if len(reached) == 1 else "several registers"
            changed = True

    # The fan-in of a register counts every cell whose outputs reach it, also through others.
    reaching = {}

    def reached_by(name):
        if name not in reaching:
            found = set()
            cell_type, pins = cells[name]
            for pin, nets in pins.items():
                if not is_output(cell_type, pin):
                    continue
                for net in nets:
                    for sink, sink_pin in sinks[net]:
                        if units.get(sink) != unit:
                            continue
                        if sink.startswith(unit + "."):
                            if sink_pin not in ("SE", "SI"):
                                found.add(registers[sink])
                        else:
                            found |= reached_by(sink)
            reaching[name] = found
        return reaching[name]

    alone = collections.Counter()
    fan_in = collections.Counter()
    logic = [name for name in own if not name.startswith(unit + ".")]
    for name in logic:
        alone[registers.get(name, "unresolved")] += 1
        fan_in.update(reached_by(name))
    print(f"cell_count: cells of {unit} that are not registers, by the register that they feed")
    print(f"{'register':34s}{'alone':>8s}{'fan-in':>8s}")
    for register in sorted(set(alone) | set(fan_in), key=lambda register: -max(alone[register], fan_in[register])):
        print(f"{register:34s}{alone[register]:8d}{fan_in[register]:8d}")
    print(f"{'all':34s}{len(logic):8d}")


def kind_of(cell_type):
    if cell_type == "rsd_tile":
        return "tile"
    if cell_type.startswith("fakeram"):
        return "SRAM"
    if cell_type.startswith("SDF") or cell_type.startswith("DFF"):
        return "flops"
    if cell_type.startswith("ICG"):
        return "clock gates"
    if cell_type.startswith("TIE"):
        return "ties"
    if cell_type.startswith(("BUF", "HB", "CKINV")):
        return "buffers"
    return "logic"


def table(counts, title):
    columns = ["flops", "clock gates", "logic", "buffers", "ties"]
    rows = [unit for unit, _ in UNITS] + [GLUE] + [added for added, _ in ADDED]
    print(title)
    header = f"{'unit':26s}" + "".join(f"{column:>12s}" for column in columns) + f"{'total':>10s}{'without':>10s}"
    print(header)
    totals = collections.Counter()
    for row in rows:
        if not counts[row]:
            continue
        line = counts[row]
        total = sum(line[column] for column in columns)
        bare = total - line["buffers"] - line["ties"]
        totals.update({column: line[column] for column in columns})
        print(f"{row:26s}" + "".join(f"{line[column]:12d}" for column in columns) + f"{total:10d}{bare:10d}")
    total = sum(totals[column] for column in columns)
    bare = total - totals["buffers"] - totals["ties"]
    print(f"{'top':26s}" + "".join(f"{totals[column]:12d}" for column in columns) + f"{total:10d}{bare:10d}")
    print("'without' leaves out buffers and ties")


def main():
    parser = argparse.ArgumentParser(description="The top's own cells by unit")
    parser.add_argument("synthesized", help="the top's synthesized netlist (1_synth.v)")
    parser.add_argument("--final", help="the top's final netlist (6_final.v), counted with the units of synthesis")
    parser.add_argument("--registers", metavar="UNIT", help="break the logic of one unit (such as u_history0) down by the register that it feeds")
    args = parser.parse_args()

    cells = read_netlist(args.synthesized)
    if not cells:
        sys.exit(f"cell_count: no cells in {args.synthesized}")
    units = assign_units(cells)
    counts = collections.defaultdict(collections.Counter)
    macros = collections.Counter()
    for name, (cell_type, _) in cells.items():
        kind = kind_of(cell_type)
        if kind in ("tile", "SRAM"):
            macros[kind] += 1
        else:
            counts[group_of(units[name])][kind] += 1
    table(counts, f"cell_count: {args.synthesized}, {macros['tile']} tiles and {macros['SRAM']} SRAMs not counted")

    if args.registers:
        print()
        feeding_registers(cells, units, args.registers)

    if args.final:
        final = read_netlist(args.final)
        counts = collections.defaultdict(collections.Counter)
        for name, (cell_type, _) in final.items():
            kind = kind_of(cell_type)
            if kind in ("tile", "SRAM"):
                continue
            row = group_of(units[name]) if name in units else None
            if row is None:
                row = next((added for added, pattern in ADDED if pattern.match(name)), GLUE)
            counts[row][kind] += 1
        print()
        table(counts, f"cell_count: {args.final}, cells of synthesis by their unit, cells added by the flow by kind")


if __name__ == "__main__":
    main()
