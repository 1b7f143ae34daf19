"""IR drop report of a level from its sign-off run and the own shift check."""

import argparse
import csv
import json
import math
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


def power_kinds(figures):
    """Logic, clock tree, macros and total in mW of a sign-off run."""
    logic = sum(figures.get(f"{key}_power_mw", 0.0) for key in ("sequential", "combinational", "pad"))
    return (logic, figures.get("clock_power_mw", 0.0), figures["macro_power_mw"], figures["power_mw"])


def own_kinds(own):
    """Logic, clock tree, macros and total in mW of an own check report."""
    for key in ("logic_mw", "clock_mw", "macros_mw", "power_mw"):
        if key not in own:
            fail(f"{own['report']} has no {key}; run the own check again")
    return tuple(float(own[key]) for key in ("logic_mw", "clock_mw", "macros_mw", "power_mw"))


def own_figures(report):
    text = read_text(report)
    figures = {"report": report}
    for key in ("power_mw", "activity", "corner", "logic_mw", "clock_mw", "macros_mw"):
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
    parser.add_argument("--instance-power", help="the own check in func with the sign-off power table; "
                        "for the partition, ir_func_instance_power.rpt beside --func unless given")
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
    instance_power = None
    sources = f"{run}, {args.func} and {args.shift}"
    if not args.partition:
        instance_power = args.instance_power or os.path.join(os.path.dirname(args.func), "ir_func_instance_power.rpt")
        sources = f"{run}, {args.func}, {args.shift} and {instance_power}"
    lines = [
        f"# Generated by {GENERATOR} from {sources}, do not edit",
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
    solver = {}
    for rail in ("VDD", "VSS"):
        worst, nodes = worst_drop(f"{run}/ir/{rail}.voltage.csv", rail, supply)
        solver[rail] = worst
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
    kinds = {"func": power_kinds(figures)}
    for mode, path in (("func", args.func), ("shift", args.shift)):
        own = own_figures(path)
        kinds["own" if mode == "func" else "shift"] = own_kinds(own)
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

    # grid model against the solver
    # The partition's own check with every instance at its figure in the
    # sign-off power table, so that only the grid models can differ
    if instance_power:
        own = own_figures(instance_power)
        lines += [
            "",
            f"func          own check with the sign-off instance power {instance_power}: {own['verdict']}",
            f"power         {own.get('power_mw', '?')} mW, {own.get('activity', '')}",
            f"{'rail':<6}{'run':<10}{'worst drop':>11}{'share':>9}  place",
        ]
        ratios = []
        for rail in ("VDD", "VSS"):
            millivolts, percent, x, y, layer = own[rail]
            drop, solver_x, solver_y, solver_layer, instance = solver[rail]
            solver_percent = 100.0 * drop / supply
            apart = math.hypot(float(x) - solver_x, float(y) - solver_y)
            ratios.append(percent / solver_percent)
            lines += [
                f"{rail:<6}{'own':<10}{millivolts:>8.2f} mV{percent:>8.3f}%  ({x}, {y}) um on {layer}",
                f"{rail:<6}{'sign-off':<10}{drop * 1e3:>8.2f} mV{solver_percent:>8.3f}%  "
                f"({solver_x:.2f}, {solver_y:.2f}) um on {solver_layer}, {instance}",
                f"{rail:<6}{'ratio':<10}{ratios[-1]:>11.2f}{'':>9}  worst nodes {apart:.2f} um apart",
            ]
        if all(0.8 <= ratio <= 1.2 for ratio in ratios):
            lines.append("The two agree within 20% at the same power, so the grid models match and the functional")
            lines.append("drops above differ by activity alone.")
        else:
            lines.append("The two differ by more than 20% at the same power, so the grid models differ.")

    # power by kind
    # Logic holds the sequential and combinational cells, the clock tree the
    # cells of the clock network, and macros are SRAMs in the partition and
    # partition copies in the top.
    macros = "partitions" if args.partition else "SRAMs"
    labels = (("func", "func, sign-off on the workload"), ("own", "func, own check at 0.5"), ("shift", "shift, own check at 0.5"))
    lines += ["", f"{'power by kind, mW':<32}{'logic':>8}{'clock':>8}{macros:>11}{'total':>9}"]
    for key, label in labels:
        lines.append(f"{label:<32}" + "".join(f"{value:>{width}.2f}" for value, width in zip(kinds[key], (8, 8, 11, 9))))
    if args.partition:
        if not copies:
            fail(f"{run}/power/instances.tsv holds no partition copies")
        partition = {}
        for line in read_text(args.partition).splitlines():
            found = re.match(r"^power (func|own|shift) ([0-9. ]+)$", line)
            if found:
                partition[found.group(1)] = [float(value) for value in found.group(2).split()]
        lines += ["", f"{'block, top and ' + str(copies) + ' partitions, mW':<32}{'logic':>8}{'clock':>8}{'SRAMs':>11}{'total':>9}"]
        block = {}
        for key, label in labels:
            if key not in partition:
                fail(f"{args.partition} has no {key} power by kind")
            top_logic, top_clock, counted, total = kinds[key]
            part_logic, part_clock, part_srams, part_total = partition[key]
            if abs(counted - copies * part_total) > 0.05 * copies:
                fail(f"the top's {key} run counts {counted:.2f} mW of partitions, "
                     f"the partition's report {copies} x {part_total:.2f} mW; run both again")
            block[key] = (top_logic + copies * part_logic, top_clock + copies * part_clock, copies * part_srams, total)
            lines.append(f"{label:<32}" + "".join(f"{value:>{width}.2f}" for value, width in zip(block[key], (8, 8, 11, 9))))
        lines.append(f"shift draws {block['shift'][3] / block['func'][3]:.2f} of the workload's power and "
                     f"{block['shift'][3] / block['own'][3]:.2f} of the own functional run's")

    # levels added
    # A static drop scales with the current, so 2.4% at the workload is the
    # specification's 3% at 1.25 times full load.
    if args.partition:
        partition = {}
        for line in read_text(args.partition).splitlines():
            found = re.match(r"^drop (func|own|shift) (VDD|VSS)\s+([0-9.]+)", line)
            if found:
                partition[(found.group(1), found.group(2))] = float(found.group(3))
        # The stand-in row takes the solver's place only while its top row
        # is over the top's share.
        stand_in = any(drops[("func", rail)] > 2.0 for rail in ("VDD", "VSS"))
        lines += ["", "top and partition drops added (top share 2.0%, partition 0.4%)",
                  "  func: sign-off at both levels. own: the own check at both levels."]
        rows = [("func", "func", "func"), ("own", "own", "own")]
        if stand_in:
            lines += ["  stand-in: the top's own check with the partition's sign-off drop, in place of",
                      "  the solver's top row while that row is over the top's 2.0%."]
            rows.append(("stand-in", "own", "func"))
        rows.append(("shift", "shift", "shift"))
        lines.append(f"{'mode':<9}{'rail':<6}{'top':>8}{'part':>8}{'sum':>8}{'x 1.25':>9}  verdict")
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
        lines.append("  The solver's voltage file gives each partition copy one row, for the node that")
        lines.append("  it reports for the copy, so a partition's area is blank in the func maps but")
        lines.append("  for that point.")
    for name, rail, mode, scale in maps:
        lines.append(f"  {name:<26} {mode} {rail}, red at {scale * 1e3:.2f} mV")
    lines.append("")
    for (mode, rail), percent in sorted(drops.items()):
        lines.append(f"drop {mode} {rail} {percent:.3f}")
    for key in ("func", "own", "shift"):
        lines.append(f"power {key} " + " ".join(f"{value:.2f}" for value in kinds[key]))

    with open(os.path.join(args.out, f"{level}.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, f"{level}_maps.txt"), "w") as handle:
        handle.write(f"# Generated by {GENERATOR}, do not edit\n")
        for name, rail, mode, scale in maps:
            handle.write(f"{name}: {level} {mode} drop on {rail}, {width_um:.1f} x {height_um:.1f} um, red at {scale * 1e3:.2f} mV\n")
    print("\n".join(lines))


main()
