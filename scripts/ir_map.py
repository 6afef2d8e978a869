#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy as np

DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)")
SUPPLY = re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# viridis, sampled at nine points
COLORS = np.array([
    (0x44, 0x01, 0x54), (0x47, 0x2d, 0x7b), (0x3b, 0x52, 0x8b), (0x2c, 0x72, 0x8e), (0x21, 0x91, 0x8c),
    (0x28, 0xae, 0x80), (0x5e, 0xc9, 0x62), (0xad, 0xdc, 0x30), (0xfd, 0xe7, 0x25)]) / 255.0
NO_PIN = (0.85, 0.85, 0.85)


class MapError(Exception):
    pass


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise MapError(f"cannot read {path}: {error}")

    check = report.get("checks", {}).get("ir")
    if not check:
        raise MapError(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        name = DROP_ITEM.match(item.get("name", ""))
        if not name:
            continue
        text = DROP_TEXT.match(item.get("text", ""))
        if not text:
            raise MapError(f"{path}: cannot read the item {item.get('name')}: {item.get('text')!r}")
        pct, limit, mv, instance = text.groups()[:4]
        # the report rounds the drop in mV, so it is compared to its last digit
        decimals = len(mv.partition(".")[2])
        drops[name.group(1)] = {"pct": float(pct), "limit_pct": float(limit), "mv": float(mv),
                                "tolerance_mv": 0.5 * 10.0 ** -decimals + 1e-9, "instance": instance}
    if not drops:
        raise MapError(f"{path}: the ir check has no drop item (status {check.get('status')})")
    return report, drops


def read_supply(folder, net):
    path = os.path.join(folder, "ir", f"{net}.log")
    try:
        with open(path) as handle:
            for line in handle:
                found = SUPPLY.match(line.strip())
                if found:
                    return float(found.group(1))
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}")
    raise MapError(f"{path} gives no supply voltage")


def read_voltages(folder, net):
    path = os.path.join(folder, "ir", f"{net}.voltage.csv")
    names, points, volts = [], [], []
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header is None:
                raise MapError(f"{path} is empty")
            if header != VOLTAGE_HEADER:
                raise MapError(f"{path}: unexpected header {header}")
            for row in rows:
                if len(row) != len(VOLTAGE_HEADER):
                    raise MapError(f"{path} line {rows.line_num}: {len(row)} fields, not {len(VOLTAGE_HEADER)}")
                try:
                    points.append((float(row[3]), float(row[4])))
                    volts.append(float(row[5]))
                except ValueError:
                    raise MapError(f"{path} line {rows.line_num}: cannot read {row}")
                names.append(row[0])
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}")
    if not volts:
        raise MapError(f"{path} has no pin")
    return names, np.array(points), np.array(volts)


def read_die(folder):
    path = os.path.join(folder, "layout", "final.def")
    units = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    if units is None:
                        raise MapError(f"{path}: DIEAREA comes before UNITS")
                    numbers = [float(word) / units for word in words if re.fullmatch(r"-?[0-9.]+", word)]
                    corners = list(zip(numbers[0::2], numbers[1::2]))
                    if len(corners) == 2:
                        (x0, y0), (x1, y1) = corners
                        corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                    if len(corners) < 3:
                        raise MapError(f"{path}: cannot read {line.strip()}")
                    return corners
                elif words[:1] == ["COMPONENTS"]:
                    break
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}")
    raise MapError(f"{path} has no DIEAREA")


def colormap(values):
    position = np.clip(values, 0.0, 1.0) * (len(COLORS) - 1)
    low = np.minimum(np.floor(position).astype(int), len(COLORS) - 2)
    weight = (position - low)[..., None]
    return COLORS[low] * (1.0 - weight) + COLORS[low + 1] * weight


# Each cell takes the worst pin inside it, and empty cells take the worst of
# their neighbours for up to two steps, because pins sit on the rows and a
# cell can fall between two rows.
def drop_grid(points, drops, box, cell_um):
    x0, y0, x1, y1 = box
    columns = max(1, int(np.ceil((x1 - x0) / cell_um)))
    rows = max(1, int(np.ceil((y1 - y0) / cell_um)))
    grid = np.full((rows, columns), -1.0)
    column = np.clip(((points[:, 0] - x0) / cell_um).astype(int), 0, columns - 1)
    row = np.clip(((points[:, 1] - y0) / cell_um).astype(int), 0, rows - 1)
    np.maximum.at(grid, (row, column), drops)

    for _ in range(2):
        padded = np.pad(grid, 1, constant_values=-1.0)
        neighbours = np.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(grid < 0, neighbours, grid)
    return grid


def render(path, die, box, grid, cell_um, scale_mv, supply, worst, lines, note):
    x0, y0, x1, y1 = box
    width, height = x1 - x0, y1 - y0

    # screen scale: the map is at most 480 by 360 pixels
    um_per_px = max(width / 480.0, height / 360.0)
    map_px = (int(round(width / um_per_px)), int(round(height / um_per_px)))
    line_px = 15
    top_px = 10 + line_px * len(lines) + 24
    bar_px = 16
    image_px = (map_px[0] + 30 + bar_px + 150, top_px + max(map_px[1], 180) + 30)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ir_map")
    frame = layout.layer(1, 0)
    marker = layout.layer(2, 0)
    texts = layout.layer(3, 0)

    def to_um(px, py):
        return x0 + (px - 10) * um_per_px, y1 - (py - top_px) * um_per_px

    def label(text, px, py):
        x, y = to_um(px, py)
        shape = db.DText(text, db.DTrans(db.DVector(x, y)))
        shape.valign = 1
        cell.shapes(texts).insert(shape)

    # image pixels count from the image's center
    def image(rgb, left, bottom, width_um, height_um):
        rows, columns = rgb.shape[:2]
        picture = lay.Image(columns, rows, db.DCplxTrans(), rgb[..., 0].ravel().tolist(),
                            rgb[..., 1].ravel().tolist(), rgb[..., 2].ravel().tolist())
        picture.matrix = db.Matrix3d(width_um / columns, 0.0, left + width_um / 2,
                                     0.0, height_um / rows, bottom + height_um / 2, 0.0, 0.0, 1.0)
        return picture

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-color", "#000000"),
                       ("text-lazy-rendering", "false"), ("text-font", "0"), ("default-font-size", "0"),
                       ("images-visible", "true"), ("no-stipple", "true")):
        view.set_config(key, value)

    # drop map
    rgb = colormap(np.where(grid < 0, 0.0, grid / scale_mv))
    rgb[grid < 0] = NO_PIN
    rows, columns = grid.shape
    view.insert_image(image(rgb, x0, y0, columns * cell_um, rows * cell_um))
    cell.shapes(frame).insert(db.DPolygon([db.DPoint(x, y) for x, y in die]))

    # color scale
    bar_left = 10 + map_px[0] + 30
    bar_height = max(map_px[1], 180)
    bar_x, bar_y = to_um(bar_left, top_px + bar_height)
    view.insert_image(image(colormap(np.linspace(0.0, 1.0, 64))[:, None, :], bar_x, bar_y,
                            bar_px * um_per_px, bar_height * um_per_px))
    corner_x, corner_y = to_um(bar_left + bar_px, top_px)
    cell.shapes(frame).insert(db.DBox(bar_x, bar_y, corner_x, corner_y))
    for tick in range(5):
        mv = scale_mv * tick / 4
        py = top_px + bar_height - bar_height * tick / 4
        label(f"{mv:.2f} mV  {100.0 * mv / (1000.0 * supply):.3f} %", bar_left + bar_px + 10, py)
    label(f"drop (% of {supply:.2f} V)", bar_left, top_px - 16)

    # worst pin
    angles = np.linspace(0.0, 2.0 * np.pi, 24, endpoint=False)
    ring = [db.DPoint(worst[0] + 6 * um_per_px * np.cos(angle), worst[1] + 6 * um_per_px * np.sin(angle))
            for angle in angles]
    cell.shapes(marker).insert(db.DPath(ring + ring[:1], 0))
    label("worst", 10 + (worst[0] - x0) / um_per_px + 9, top_px + (y1 - worst[1]) / um_per_px - 9)

    for index, text in enumerate(lines):
        label(text, 10, 10 + line_px * index + line_px / 2)
    label(note, 10, top_px + map_px[1] + 14)

    view.show_layout(layout, False)
    view.add_missing_layers()

    # Texts take their color from text-color. Their layer is white, which
    # hides the dot that the view draws at each text's origin.
    styles = {(1, 0): (0x000000, 1), (2, 0): (0xff0000, 2), (3, 0): (0xffffff, 0)}
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        color, line_width = styles[(properties.source_layer, properties.source_datatype)]
        properties.frame_color = color
        properties.fill_color = color
        properties.width = line_width
        properties.dither_pattern = 1
        view.set_layer_properties(node, properties)
        node.next()
    view.max_hier()

    left, bottom = to_um(0, image_px[1])
    right, top = to_um(image_px[0], 0)
    view.save_image_with_options(path, image_px[0], image_px[1], 1, 1, 1, db.DBox(left, bottom, right, top), False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with its ir check")
    parser.add_argument("--workload", required=True, help="workload for the caption")
    parser.add_argument("--output", required=True, help="file prefix, to which _NET.png is added")
    parser.add_argument("--cell-um", type=float, default=0.0, help="map cell size; default: die width / 240")
    arguments = parser.parse_args()

    try:
        if not os.path.isdir(arguments.signoff):
            raise MapError(f"sign-off folder {arguments.signoff} is missing")
        report, drops = read_report(arguments.signoff)
        die = read_die(arguments.signoff)
        supplies = {net: read_supply(arguments.signoff, net) for net in drops}
        supply = max(supplies.values())
        if supply <= 0:
            raise MapError(f"no net of {arguments.signoff} has a supply above 0 V")

        xs = [x for x, _ in die]
        ys = [y for _, y in die]
        box = (min(xs), min(ys), max(xs), max(ys))
        maps = []
        for net, reported in sorted(drops.items()):
            names, points, volts = read_voltages(arguments.signoff, net)
            drops_mv = 1000.0 * (supplies[net] - volts if supplies[net] > 0 else volts)
            worst = int(np.argmax(drops_mv))
            if abs(drops_mv[worst] - reported["mv"]) > reported["tolerance_mv"]:
                raise MapError(f"{net}: the voltage file's worst drop {drops_mv[worst]:.4f} mV at {names[worst]} "
                               f"is not the report's {reported['mv']:g} mV at {reported['instance']}")
            outside = ((points[:, 0] < box[0]) | (points[:, 0] > box[2]) |
                       (points[:, 1] < box[1]) | (points[:, 1] > box[3]))
            if outside.any():
                raise MapError(f"{net}: {int(outside.sum())} pins lie outside the die")
            maps.append((net, reported, names, points, drops_mv, worst))
    except MapError as error:
        print(f"ir_map: FAIL, {error}")
        return 1

    power = report.get("figures", {}).get("power_mw")
    cell_um = arguments.cell_um or (box[2] - box[0]) / 240.0
    for net, reported, names, points, drops_mv, worst in maps:
        grid = drop_grid(points, drops_mv, box, cell_um)
        pct = 100.0 * drops_mv[worst] / (1000.0 * supply)
        lines = [
            f"{report.get('top')}, {arguments.workload}, {net}",
            f"worst drop {drops_mv[worst]:.2f} mV ({pct:.3f} % of {supply:.2f} V) at {names[worst]}",
            f"simulated load (1.0x{f', {power:.1f} mW' if power else ''}), limit {reported['limit_pct']:g} % at this load",
        ]
        note = f"{len(points)} pins in cells of {cell_um:.2f} um, worst per cell; grey: no pin"
        path = f"{arguments.output}_{net}.png"
        render(path, die, box, grid, cell_um, drops_mv[worst], supply, points[worst], lines, note)
        print(f"ir_map: {net} worst {drops_mv[worst]:.4f} mV at {names[worst]} "
              f"({points[worst][0]:g}, {points[worst][1]:g}), report {reported['mv']:g} mV "
              f"({reported['pct']:g} %) at {reported['instance']}; wrote {path}, {os.path.getsize(path)} bytes")
    print(f"ir_map: PASS, {len(maps)} maps of {arguments.signoff}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
