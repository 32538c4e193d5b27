import os
import re
import sys

import odb

BLOCK = os.environ.get("BLOCK", "rsd_top")
BUILD_DIR = os.environ.get("BUILD_DIR", f"build/{BLOCK}")
STAGE = os.environ.get("STAGE", "2_floorplan")
OUTPUT = os.environ.get("OUTPUT", f"signoff/{BLOCK}.power.toml")
VSRC = os.environ.get("VSRC", "")


def fail(message):
    print(f"bumps: {message}")
    sys.exit(1)


# SETTINGS
with open(f"flow/{BLOCK}/setup.tcl") as handle:
    power = {name: float(value) for name, value in re.findall(r"^set power\((\w+)\) (\S+)", handle.read(), re.M)}
for name in ("bump_pitch", "pad", "point_step", "volts"):
    if name not in power:
        fail(f"power({name}) is not set in flow/{BLOCK}/setup.tcl")
pitch, pad, point_step = power["bump_pitch"], power["pad"], power["point_step"]

with open(f"flow/{BLOCK}/floorplan.tcl") as handle:
    found = re.search(r"add_pdn_stripe -grid top -layer M9 -width (\S+) -spacing (\S+) -pitch (\S+) -offset (\S+)",
                      handle.read())
if not found:
    fail(f"no M9 straps in flow/{BLOCK}/floorplan.tcl")
width, spacing, strap_pitch, offset = (float(value) for value in found.groups())

# DATABASE
database = odb.dbDatabase.create()
odb.read_db(database, f"{BUILD_DIR}/{STAGE}.odb")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
die_width, die_height = die.dx() / dbu, die.dy() / dbu

straps = {}
for net_name in ("VDD", "VSS"):
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            straps[round((box.xMin() + box.xMax()) / 2)] = (net_name, (box.xMax() - box.xMin()) / dbu, box.yMin() / dbu,
                                                           box.yMax() / dbu)

# Each pair of straps stands where floorplan.tcl puts it, and its two nets are read from the
# database, since pdngen chooses which comes first.
expected = []
first = core.xMin() / dbu + offset
while first + width / 2 <= core.xMax() / dbu:
    expected += [first, first + width + spacing]
    first += strap_pitch
centres = {"VDD": [], "VSS": []}
for centre in expected:
    key = round(centre * dbu)
    if key not in straps:
        fail(f"no M9 strap at x = {centre:.3f} um in {STAGE}.odb")
    net_name, strap_width, bottom, top = straps.pop(key)
    if abs(strap_width - width) > 0.001 or bottom > die.yMin() / dbu + pad or top < die.yMax() / dbu - pad:
        fail(f"the M9 strap at x = {centre:.3f} um is {strap_width:.3f} um wide from {bottom:.3f} to {top:.3f} um")
    centres[net_name].append(centre)
if straps:
    fail(f"{len(straps)} M9 straps in {STAGE}.odb that floorplan.tcl does not place")
print(f"bumps: {len(centres['VDD'])} VDD and {len(centres['VSS'])} VSS straps on M9, pitch {strap_pitch} um")

# BUMPS
# Rows of one rail each, half a pitch apart and alternating, so that every rail has a bump
# every pitch in both directions. The rows are laid symmetric about the die's middle, where
# the SRAMs' centre line is.
middle_x, middle_y = die_width / 2, die_height / 2
bumps = []
row = -round(middle_y / (pitch / 2))
while True:
    y = middle_y + pitch / 4 + row * pitch / 2
    if y + pad / 2 > die_height:
        break
    if y - pad / 2 >= 0:
        net_name = "VDD" if row % 2 == 0 else "VSS"
        shift = 0 if row % 2 == 0 else pitch / 2
        column = -round(middle_x / pitch) - 1
        while True:
            x = middle_x + shift + column * pitch
            if x + pad / 2 > die_width:
                break
            if x - pad / 2 >= 0:
                bumps.append([net_name, x, y, "grid"])
            column += 1
    row += 1

# Over each SRAM pair, a VDD bump on the west SRAM and a VSS bump on the east one, on their
# centre line. Grid bumps whose pads come too close give way to them.
srams = sorted((inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256"),
               key=lambda box: box.xMin())
if len(srams) % 2:
    fail(f"{len(srams)} SRAMs do not form pairs")
extra = []
for west, east in zip(srams[0::2], srams[1::2]):
    for net_name, box in (("VDD", west), ("VSS", east)):
        extra.append([net_name, (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu, "sram"])
bumps += extra

# Each bump moves to the nearest place, with its pad on the die, where the pad covers as
# many straps of its own net as it can: a strap's centre, or the middle between two straps.
def covered(net_name, x):
    return [centre for centre in centres[net_name] if abs(centre - x) + width / 2 <= pad / 2]


for bump in bumps:
    straps_x = centres[bump[0]]
    places = straps_x + [(left + right) / 2 for left, right in zip(straps_x, straps_x[1:])]
    places = [x for x in places if pad / 2 <= x <= die_width - pad / 2]
    most = max(len(covered(bump[0], x)) for x in places)
    bump[1] = min((x for x in places if len(covered(bump[0], x)) == most), key=lambda x: abs(x - bump[1]))
clearance = pad + 2.0
bumps = [bump for bump in bumps if bump[3] == "sram" or all(
    abs(bump[1] - other[1]) >= clearance or abs(bump[2] - other[2]) >= clearance for other in bumps if other[3] == "sram")]
for index, bump in enumerate(bumps):
    for other in bumps[index + 1:]:
        if abs(bump[1] - other[1]) < pad and abs(bump[2] - other[2]) < pad:
            fail(f"pads at {bump[1]:.2f}, {bump[2]:.2f} and {other[1]:.2f}, {other[2]:.2f} um overlap")

# SOURCE POINTS
# Points every point_step um along each strap of its net under each pad.
count = int(pad / point_step) + 1
points = {"VDD": [], "VSS": []}
for net_name, x, y, kind in bumps:
    for centre in covered(net_name, x):
        for step in range(count):
            points[net_name].append((centre, y - pad / 2 + step * point_step))

summary = {net_name: (sum(1 for bump in bumps if bump[0] == net_name and bump[3] == "grid"),
                      sum(1 for bump in bumps if bump[0] == net_name and bump[3] == "sram")) for net_name in points}
with open(OUTPUT, "w") as handle:
    handle.write(f"# Generated by scripts/bumps.py from {BUILD_DIR}/{STAGE}.odb and the M9 straps in\n"
                 f"# flow/{BLOCK}/floorplan.tcl. Run it again rather than edit this file.\n")
    for net_name, (grid, sram) in summary.items():
        handle.write(f"# {net_name}: {grid} bumps on the {pitch:g} um grid and {sram} over the SRAM pairs, "
                     f"{count} points along each strap under its {pad:g} um pad\n")
    handle.write("\n[power]\n")
    for net_name in ("VDD", "VSS"):
        handle.write(f"sources.{net_name} = [\n")
        handle.write("".join(f'  ["M9", {x:.3f}, {y:.3f}],\n' for x, y in points[net_name]))
        handle.write("]\n")
print(f"bumps: {OUTPUT}, " + ", ".join(f"{net_name} {grid} + {sram} bumps ({len(points[net_name])} points)"
                                       for net_name, (grid, sram) in summary.items()))

# The same points for OpenROAD's analyze_power_grid, one file for each net.
if VSRC:
    for net_name in ("VDD", "VSS"):
        volts = power["volts"] if net_name == "VDD" else 0.0
        with open(f"{VSRC}.{net_name}", "w") as handle:
            handle.write("".join(f"{x:.3f},{y:.3f},{point_step:g},{volts:g}\n" for x, y in points[net_name]))
    print(f"bumps: {VSRC}.VDD and {VSRC}.VSS")
