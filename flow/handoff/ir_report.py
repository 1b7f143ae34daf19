"""IR drop report of a level from its sign-off run and the own shift check."""

import argparse
import csv
import json
import os
import re
import struct
import sys
import zlib

GENERATOR = "flow/handoff/ir_report.py"


def fail(text):
    print(f"ir_report: {text}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def limit_pct(path):
    found = re.search(r"^ir_drop_pct\s*=\s*([0-9.]+)", read_text(path), re.M)
    if not found:
        fail(f"{path} has no ir_drop_pct")
    return float(found.group(1))


def supply_volts(log):
    found = re.search(r"Supply voltage\s*:\s*(\S+) V", read_text(log))
    if not found:
        fail(f"{log} gives no supply voltage")
    return float(found.group(1))


def worst_drop(path, rail, supply):
    """Worst node of a voltage file, and every node as (x, y, drop in V)."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    nodes = []
    worst = None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            x = float(row["X location"])
            y = float(row["Y location"])
            nodes.append((x, y, drop))
            if worst is None or drop > worst[0]:
                worst = (drop, x, y, row["Layer"], row["Instance"])
    if worst is None:
        fail(f"{path} holds no nodes")
    return worst, nodes


def power_by_cell(path):
    """Total power in mW of each cell type in the sign-off instance table."""
    totals = {}
    counts = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cell = row["cell"]
            totals[cell] = totals.get(cell, 0.0) + float(row["total_w"]) * 1e3
            counts[cell] = counts.get(cell, 0) + 1
    return totals, counts


def own_figures(report):
    text = read_text(report)
    figures = {"report": report}
    for key in ("power_mw", "activity", "corner"):
        found = re.search(rf"^{key}\s+(.+)$", text, re.M)
        if found:
            figures[key] = found.group(1)
    figures["macros"] = re.findall(r"^macros\s+(.+)$", text, re.M)
    for rail in ("VDD", "VSS"):
        found = re.search(rf"^{rail}\s+worst drop ([0-9.]+) mV, ([0-9.]+)% of the supply, at \(([-0-9.]+), ([-0-9.]+)\) um on (\S+)", text, re.M)
        if not found:
            fail(f"{report} has no drop for {rail}")
        figures[rail] = (float(found.group(1)), float(found.group(2)), found.group(3), found.group(4), found.group(5))
    verdict = text.strip().splitlines()[-1]
    figures["verdict"] = verdict
    return figures


# map pictures
# Each pixel takes the worst drop of the nodes in it. Blue is no drop, red
# the worst drop of the map, and a pixel without nodes stays white.
def colour(fraction):
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 190, 220)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(path, nodes, width_um, height_um):
    bin_um = max(width_um, height_um) / 240.0
    zoom = 4
    columns = max(1, int(width_um / bin_um) + 1)
    bins = max(1, int(height_um / bin_um) + 1)
    grid = [[None] * columns for _ in range(bins)]
    for x, y, drop in nodes:
        column = min(columns - 1, max(0, int(x / bin_um)))
        row = min(bins - 1, max(0, bins - 1 - int(y / bin_um)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    worst = max(drop for _, _, drop in nodes) or 1.0
    rows = []
    for line in grid:
        row = []
        for drop in line:
            pixel = (255, 255, 255) if drop is None else colour(max(0.0, drop) / worst)
            row.extend(pixel * zoom)
        rows.extend([row] * zoom)
    width = columns * zoom
    # colour scale under the map, from no drop on the left to the worst
    bar = []
    for column in range(width):
        bar.extend(colour(column / max(1, width - 1)))
    rows.extend([[255] * 3 * width] * 4 + [bar] * 12)
    write_png(path, width, len(rows), rows)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--func", required=True, help="the level's own check report in func")
    parser.add_argument("--shift", required=True, help="the level's own check report in shift")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--die", required=True, help="die width and height in um, as W,H")
    parser.add_argument("--partition", help="the partition's report of this generator, for the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    level = args.level
    width_um, height_um = (float(value) for value in args.die.split(","))
    run = args.signoff.rstrip("/")
    report = json.loads(read_text(f"{run}/report.json"))
    figures = report["figures"]
    for key in ("power_mw", "macro_power_mw", "ir_drop_pct"):
        if key not in figures:
            fail(f"{run}/report.json has no figure {key}")
    limit = limit_pct(args.limits)
    supply = supply_volts(f"{run}/ir/VDD.log")
    totals, counts = power_by_cell(f"{run}/power/instances.tsv")
    lines = [
        f"# Generated by {GENERATOR} from {run}, {args.func} and {args.shift}, do not edit",
        f"{level} static IR drop",
        "",
        f"supply        VDD {supply:.2f} V against VSS, TT corner",
        f"limit         {limit:.2f}% of the supply on each rail, the level's share of 2.4% at the workload",
        "",
        f"func          sign-off run {run}, verdict {report.get('verdict', 'unknown')}",
        f"power         {figures['power_mw']:.2f} mW on the workload test, mode func, TT",
    ]
    cells = figures["power_mw"] - figures["macro_power_mw"]
    lines.append(f"  cells       {cells:.2f} mW (sequential {figures.get('sequential_power_mw', 0):.2f}, "
                 f"combinational {figures.get('combinational_power_mw', 0):.2f}, clock {figures.get('clock_power_mw', 0):.2f})")
    liberty = 0.0
    copies = 0
    for cell in sorted(totals):
        if cell.startswith("fakeregfile"):
            liberty += totals[cell]
            lines.append(f"  SRAMs       {totals[cell]:.2f} mW from Liberty in {counts[cell]} x {cell}")
        elif cell == "bcjr_part":
            copies = counts[cell]
    added = figures["macro_power_mw"] - liberty
    if copies:
        lines.append(f"  partitions  {added:.2f} mW, {copies} copies at {added / copies:.2f} mW each, the partition's own sign-off power")
    elif added > 0:
        lines.append(f"  SRAMs       {added:.2f} mW added, the specification's 1.2 mW per 128x64 and 0.8 mW per 64x64 (power.macro_mw)")
    else:
        lines.append("  partitions  not counted: the run gives the partition copies no power")

    drops = {}
    maps = []
    for rail in ("VDD", "VSS"):
        worst, nodes = worst_drop(f"{run}/ir/{rail}.voltage.csv", rail, supply)
        percent = 100.0 * worst[0] / supply
        drops[("func", rail)] = percent
        lines.append(f"{rail:<13} worst drop {worst[0] * 1e3:.2f} mV, {percent:.3f}%, at ({worst[1]:.2f}, {worst[2]:.2f}) um "
                     f"on {worst[3]}, {worst[4]}")
        name = f"{level}_func_{rail}.png"
        scale = drop_map(os.path.join(args.out, name), nodes, width_um, height_um)
        maps.append((name, rail, "func", scale))

    # own checks
    # The project's own run in each mode, on the same grid and tool, with
    # every flop toggling at 0.5 a cycle
    for mode, path in (("func", args.func), ("shift", args.shift)):
        own = own_figures(path)
        stem = os.path.splitext(path)[0]
        key = "own" if mode == "func" else "shift"
        lines += [
            "",
            f"{mode:<13} own check {path}: {own['verdict']}",
            f"power         {own.get('power_mw', '?')} mW, {own.get('activity', '')}",
        ]
        for text in own["macros"]:
            lines.append(f"  macros      {text}")
        for rail in ("VDD", "VSS"):
            millivolts, percent, x, y, layer = own[rail]
            drops[(key, rail)] = percent
            lines.append(f"{rail:<13} worst drop {millivolts:.2f} mV, {percent:.3f}%, at ({x}, {y}) um on {layer}")
            _, nodes = worst_drop(f"{stem}.{rail}.voltage.csv", rail, supply)
            name = f"{level}_{key}_{rail}.png"
            scale = drop_map(os.path.join(args.out, name), nodes, width_um, height_um)
            maps.append((name, rail, f"{mode} own check" if mode == "func" else mode, scale))

    # levels added
    # A static drop scales with the current, so 2.4% at the workload is the
    # specification's 3% at 1.25 times full load.
    if args.partition:
        partition = {}
        for line in read_text(args.partition).splitlines():
            found = re.match(r"^drop (func|own|shift) (VDD|VSS)\s+([0-9.]+)", line)
            if found:
                partition[(found.group(1), found.group(2))] = float(found.group(3))
        lines += ["", "top and partition drops added (top share 2.0%, partition 0.4%)",
                  "  func: sign-off at both levels. own: the own check at both levels.",
                  "  stand-in: the top's own check with the partition's sign-off drop, in place of",
                  "  the solver's top row while that row is open.",
                  f"{'mode':<9}{'rail':<6}{'top':>8}{'part':>8}{'sum':>8}{'x 1.25':>9}  verdict"]
        rows = (("func", "func", "func"), ("own", "own", "own"), ("stand-in", "own", "func"), ("shift", "shift", "shift"))
        for label, top_mode, part_mode in rows:
            for rail in ("VDD", "VSS"):
                if (part_mode, rail) not in partition:
                    fail(f"{args.partition} has no {part_mode} drop for {rail}")
                top = drops[(top_mode, rail)]
                part = partition[(part_mode, rail)]
                total = top + part
                verdict = "within 2.4% (3% at 1.25 x)" if total <= 2.4 else "over 2.4% (3% at 1.25 x)"
                if top > 2.0:
                    verdict += ", top over its 2.0%"
                if part > 0.4:
                    verdict += ", partition over its 0.4%"
                lines.append(f"{label:<9}{rail:<6}{top:>7.3f}%{part:>7.3f}%{total:>7.3f}%{total * 1.25:>8.3f}%  {verdict}")

    lines += ["", "maps (worst drop in red, no drop in blue, scale bar beneath)"]
    if args.partition:
        lines.append("  The sign-off solver takes each partition copy as one current node of the top's")
        lines.append("  grid, so a partition's area is blank in the func maps but for that node.")
    for name, rail, mode, scale in maps:
        lines.append(f"  {name:<26} {mode} {rail}, red at {scale * 1e3:.2f} mV")
    lines.append("")
    for (mode, rail), percent in sorted(drops.items()):
        lines.append(f"drop {mode} {rail} {percent:.3f}")

    with open(os.path.join(args.out, f"{level}.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, f"{level}_maps.txt"), "w") as handle:
        handle.write(f"# Generated by {GENERATOR}, do not edit\n")
        for name, rail, mode, scale in maps:
            handle.write(f"{name}: {level} {mode} drop on {rail}, {width_um:.1f} x {height_um:.1f} um, red at {scale * 1e3:.2f} mV\n")
    print("\n".join(lines))


main()
