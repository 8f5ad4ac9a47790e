#!/usr/bin/env python3
import csv
import gzip
import json
import os
import re
import struct
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SCALE = 1.25
CHIP_LIMIT_PCT = 3.0
PARTITION_LIMIT_PCT = 1.5
PARTITIONS = {"u_walk0": "R0", "u_walk1": "MY", "u_walk2": "MX", "u_walk3": "R180"}
RAILS = ["VDD", "VSS"]
MAP_PIXELS = 700


class CannotRun(Exception):
    pass


def supply_volts(corner):
    """nom_voltage of the corner's Liberty, the supply of signoff's power and IR run."""
    library = FLOW_HOME / f"platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"
    with gzip.open(library, "rt") as stream:
        for line in stream:
            found = re.search(r"nom_voltage\s*:\s*([\d.]+)", line)
            if found:
                return float(found.group(1))
    raise CannotRun(f"{library} gives no nom_voltage")


def read_drops(path, rail, supply):
    """{instance: (x, y, drop in volts)} from a voltage file of analyze_power_grid."""
    drops = {}
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CannotRun(f"{path}: header {header} not understood")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise CannotRun(f"{path} line {number}: {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise CannotRun(f"{path} line {number}: not a number")
            drop = supply - volts if rail == "VDD" else volts
            if drop < -1e-6 or drop > 0.5 * supply:
                raise CannotRun(f"{path} line {number}: {volts} V does not suit a {supply} V supply")
            drops[row[0].replace("\\", "")] = (x, y, drop)
    if not drops:
        raise CannotRun(f"{path} holds no node")
    return drops


def check_run(run, drops_by_rail):
    """The voltage files must be those of the run's own IR check: their worst drop, with this script's
    supply, equals the ir_drop_mv figure of the run's report.json. A file of another corner or run reads
    another worst drop."""
    report = run / "report.json"
    try:
        figure = float(json.loads(report.read_text())["figures"]["ir_drop_mv"])
    except (KeyError, TypeError, ValueError, json.JSONDecodeError) as error:
        raise CannotRun(f"{report} gives no ir_drop_mv figure ({error})")
    worst = 1000 * max(drop for drops in drops_by_rail.values() for _, _, drop in drops.values())
    if abs(worst - figure) > max(0.05, 0.01 * figure):
        raise CannotRun(f"{run / 'ir'}: worst drop {worst:.2f} mV against the run's {figure:.2f} mV; "
                        "the files suit another corner or run")


def partition_size(lef):
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text())
    if not found:
        raise CannotRun(f"{lef} gives no SIZE")
    return float(found.group(1)), float(found.group(2))


def place(x, y, width, height, orientation, centre):
    """A point of the partition, in its own coordinates, placed in the top at its centre and orientation."""
    x, y = x - width / 2, y - height / 2
    if orientation in ("MY", "R180"):
        x = -x
    if orientation in ("MX", "R180"):
        y = -y
    return centre[0] + x, centre[1] + y


# PNG
def colour(fraction):
    """Blue through green and yellow to red as the drop rises to the limit; white above it."""
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 40, 160)), (0.35, (0, 170, 80)), (0.7, (240, 220, 0)), (1.0, (220, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_map(path, points, width_um, height_um, limit_volts):
    """Each square micron shows the worst drop of the cells in it, grey where there is none, enlarged to
    about MAP_PIXELS on the long side."""
    columns, rows = int(width_um) + 1, int(height_um) + 1
    zoom = max(1, MAP_PIXELS // max(columns, rows))
    worst = {}
    for x, y, drop in points:
        key = (min(columns - 1, max(0, int(x))), min(rows - 1, max(0, int(y))))
        worst[key] = max(drop, worst.get(key, 0.0))
    lines = []
    for row in range(rows - 1, -1, -1):
        line = bytearray(b"\x00")
        for column in range(columns):
            pixel = colour(worst[(column, row)] / limit_volts) if (column, row) in worst else (90, 90, 90)
            line += bytes(pixel) * zoom
        lines += [bytes(line)] * zoom
    columns, rows = columns * zoom, rows * zoom

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(lines), 9))
                     + chunk(b"IEND", b""))


def main():
    walk_run = Path(os.environ.get("CHECK_WALK_RUN", ROOT / "build/signoff/dlu_walk"))
    top_run = Path(os.environ.get("CHECK_TOP_RUN", ROOT / "build/signoff/dlu_top"))
    walk_lef = Path(os.environ.get("CHECK_WALK_LEF", ROOT / "build/dlu_walk/dlu_walk.lef"))
    corner = os.environ.get("CHECK_IR_CORNER", "TT")
    output = Path(os.environ.get("CHECK_OUT", ROOT / "build/checks")) / "ir_map"
    failures = []
    try:
        supply = supply_volts(corner)
        width, height = partition_size(walk_lef)
        output.mkdir(parents=True, exist_ok=True)
        print(f"Supply {supply} V ({corner}, the corner of sign-off's power and IR runs). Drops scale linearly with")
        print(f"current in a resistive grid, so the drops at {SCALE} times peak are the sign-off drops times {SCALE}.")
        print(f"Limits at {SCALE} times peak: {CHIP_LIMIT_PCT}% of the supply from the bumps to any cell, "
              f"{PARTITION_LIMIT_PCT}% inside a partition from its own pins.")
        print(f"{'rail':4} {'figure':34} {'peak mV':>8} {'peak %':>7} {'x1.25 mV':>9} {'x1.25 %':>8} {'limit %':>8}  worst point")
        drops = {run: {rail: read_drops(run / "ir" / f"{rail}.voltage.csv", rail, supply) for rail in RAILS}
                 for run in (walk_run, top_run)}
        for run in (walk_run, top_run):
            check_run(run, drops[run])
        for rail in RAILS:
            walk = drops[walk_run][rail]
            top = drops[top_run][rail]
            missing = [name for name in PARTITIONS if name not in top]
            if missing:
                raise CannotRun(f"{top_run / 'ir' / (rail + '.voltage.csv')} has no node for {', '.join(missing)}")

            # WORST POINTS
            walk_name, (walk_x, walk_y, walk_drop) = max(walk.items(), key=lambda item: item[1][2])
            top_name, (top_x, top_y, top_drop) = max(top.items(), key=lambda item: item[1][2])
            figures = [
                ("dlu_walk from its own pins", walk_drop, PARTITION_LIMIT_PCT, f"{walk_name} at ({walk_x:.1f}, {walk_y:.1f})"),
                ("dlu_top from the bumps", top_drop, CHIP_LIMIT_PCT, f"{top_name} at ({top_x:.1f}, {top_y:.1f})"),
            ]
            for name in PARTITIONS:
                at_pins = top[name][2]
                figures.append((f"{name} pins plus dlu_walk worst", at_pins + walk_drop, CHIP_LIMIT_PCT,
                                f"{at_pins * 1000:.2f} mV at {name} plus {walk_drop * 1000:.2f} mV inside"))
            for label, drop, limit, where in figures:
                scaled = SCALE * drop
                print(f"{rail:4} {label:34} {drop * 1000:8.2f} {100 * drop / supply:7.3f} {scaled * 1000:9.2f} "
                      f"{100 * scaled / supply:8.3f} {limit:8.1f}  {where}")
                if 100 * scaled / supply > limit:
                    failures.append(f"{rail} {label}: {100 * scaled / supply:.3f}% at {SCALE} times peak, over {limit}%")

            # MAPS
            corners = [(top[name][0] + width / 2, top[name][1] + height / 2) for name in PARTITIONS]
            corners += [(x, y) for name, (x, y, _) in top.items() if name not in PARTITIONS]
            die_width, die_height = max(x for x, _ in corners), max(y for _, y in corners)
            for factor, tag in ((1.0, "peak"), (SCALE, "x1.25")):
                limit_volts = supply * CHIP_LIMIT_PCT / 100
                write_map(output / f"dlu_walk_{rail}_{tag}.png", [(x, y, factor * d) for x, y, d in walk.values()],
                          width, height, supply * PARTITION_LIMIT_PCT / 100)
                top_points = [(x, y, factor * d) for name, (x, y, d) in top.items() if name not in PARTITIONS]
                summed = list(top_points)
                for name, orientation in PARTITIONS.items():
                    centre, at_pins = top[name][:2], top[name][2]
                    for x, y, drop in walk.values():
                        placed = place(x, y, width, height, orientation, centre)
                        top_points.append((*placed, factor * at_pins))
                        summed.append((*placed, factor * (at_pins + drop)))
                write_map(output / f"dlu_top_{rail}_{tag}.png", top_points, die_width, die_height, limit_volts)
                write_map(output / f"sum_{rail}_{tag}.png", summed, die_width, die_height, limit_volts)
    except (OSError, CannotRun, StopIteration, ValueError) as error:
        failures.append(f"could not run: {error}")
    print(f"inputs: {walk_run}/ir, {top_run}/ir, {walk_lef}; maps in {output} (colour scale 0 to the level's limit,"
          " white above it, grey where there is no cell)")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"IR MAP FAIL ({len(failures)} problems)")
        return 1
    print(f"IR MAP PASS (both rails within {CHIP_LIMIT_PCT}% summed and {PARTITION_LIMIT_PCT}% in the partition "
          f"at {SCALE} times peak)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
