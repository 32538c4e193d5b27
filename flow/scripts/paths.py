import json
import sys
from collections import defaultdict


def named(point, clock_path):
    """A flop that synthesis left unnamed is known by the gated clock that it hangs on."""
    instance = point.rsplit("/", 1)[0] if "/" in point else ""
    if instance.startswith("_") and clock_path and "." in clock_path[-1].get("net", ""):
        return f"{point} ({clock_path[-1]['net'].rsplit('.', 1)[0]})"
    return point


def unit(point):
    if " (" in point:
        instance = point.split(" (", 1)[1]
    else:
        instance = point.rsplit("/", 1)[0] if "/" in point else ""
    if not instance:
        return "port"
    return instance.split(".", 1)[0] if "." in instance else "(top)"


def structure(check):
    steps = check["source_path"]
    depth = buffers = 0
    cell = wire = length = 0.0
    for previous, step in zip(steps, steps[1:]):
        delay = (step["arrival"] - previous["arrival"]) * 1e12
        if "capacitance" in step:
            depth += 1
            cell += delay
            if step["cell"].startswith(("BUF", "INV", "HB")):
                buffers += 1
        else:
            wire += delay
            length += (abs(step["x"] - previous["x"]) + abs(step["y"] - previous["y"])) * 1e6
    return depth, buffers, cell, wire, length


def main(path):
    checks = json.load(open(path))["checks"]
    rows = []
    for check in checks:
        depth, buffers, cell, wire, length = structure(check)
        start = named(check["startpoint"], check.get("source_clock_path"))
        end = named(check["endpoint"], check.get("target_clock_path"))
        rows.append((check["slack"] * 1e12, start, end, depth, buffers, cell, wire, length))
    rows.sort()

    print(f"{len(rows)} worst endpoints, {sum(r[0] < 0 for r in rows)} failing\n")
    print(f"{'from unit':18} {'to unit':18} {'paths':>5} {'failing':>7} {'worst ps':>8} "
          f"{'depth':>5} {'bufs':>4} {'cell ps':>7} {'wire ps':>7} {'wire um':>7}")
    groups = defaultdict(list)
    for row in rows:
        groups[(unit(row[1]), unit(row[2]))].append(row)
    for (source, target), members in sorted(groups.items(), key=lambda item: item[1][0][0]):
        worst = members[0]
        print(f"{source:18} {target:18} {len(members):5} {sum(r[0] < 0 for r in members):7} "
              f"{worst[0]:8.1f} {worst[3]:5} {worst[4]:4} {worst[5]:7.1f} {worst[6]:7.1f} {worst[7]:7.1f}")

    print(f"\n{'slack ps':>8} {'depth':>5} {'bufs':>4} {'cell ps':>7} {'wire ps':>7} {'wire um':>7}  path")
    for row in rows[:40]:
        print(f"{row[0]:8.1f} {row[3]:5} {row[4]:4} {row[5]:7.1f} {row[6]:7.1f} {row[7]:7.1f}  {row[1]} -> {row[2]}")


if __name__ == "__main__":
    main(sys.argv[1])
