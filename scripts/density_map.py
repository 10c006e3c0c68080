#!/usr/bin/env python3
# Metal density map and fill checks

import argparse
import csv
import fnmatch
import struct
import sys
import time
import zlib
from pathlib import Path

import numpy as np
import klayout.db as db

# Layer numbers are those of the kit's layer map (drawing 0, filler 22, slit 24).
LAYERS = [
    ("Metal1", 8),
    ("Metal2", 10),
    ("Metal3", 30),
    ("Metal4", 50),
    ("Metal5", 67),
    ("TopMetal1", 126),
    ("TopMetal2", 134),
]
DRAWING = 0
FILLER = 22
SLIT = 24
PR_BOUNDARY = (189, 0)
DIE_AREA = (189, 4)

# The kit's density rules (window and die density) are left to the sign-off
# DRC, which runs the kit's deck on the filled GDS.

# Viridis at nine evenly spaced points
COLOUR_NODES = np.array([
    (68, 1, 84), (71, 44, 122), (59, 81, 139), (44, 113, 142), (33, 144, 141),
    (39, 173, 129), (92, 200, 99), (170, 220, 50), (253, 231, 37),
], dtype=float)

EPSILON = 1e-9


def parse_box(text):
    values = [float(value) for value in text.split(",")]
    if len(values) != 4:
        raise argparse.ArgumentTypeError(f"expected x1,y1,x2,y2 in um, got {text!r}")
    x1, y1, x2, y2 = values
    return db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def parse_arguments():
    parser = argparse.ArgumentParser(description="Per-layer metal density map, effective density and fill checks.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--out", type=Path, default=Path("build/density"), help="output folder")
    parser.add_argument("--die", type=parse_box, help="die box in um (default: prBoundary, DIEAREA or the top cell's box)")
    parser.add_argument("--pixel", type=float, default=10.0, help="raster pitch in um")
    parser.add_argument("--window", type=float, default=100.0, help="map window in um")
    parser.add_argument("--weighting", choices=("champs", "box"), default="champs",
                        help="weighting function of the effective density")
    parser.add_argument("--planarization-length", type=float, default=2566.0,
                        help="side of the weighting window in um")
    parser.add_argument("--outside", default="mean",
                        help="density taken outside the die: mean, periodic or a fraction such as 0.4")
    parser.add_argument("--step-limit", type=float, default=20.0,
                        help="largest density difference of adjacent windows across an edge, in points")
    parser.add_argument("--macro-pattern", default="RM_IHPSG13_*", help="cell names of the SRAM macros")
    parser.add_argument("--macro", type=parse_box, action="append", default=[],
                        help="extra macro outline in um (repeatable)")
    parser.add_argument("--no-macros", action="store_true", help="accept a layout without macros")
    parser.add_argument("--keepout", action="append", default=[],
                        help="keep-out box x1,y1,x2,y2 in um (repeatable), or none "
                             "(default: the 300 um square at the die's south-east corner)")
    parser.add_argument("--keepout-size", type=float, default=300.0)
    return parser.parse_args()


# Layout reading

def find_top(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"density: no cell {name} in the layout")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("density: the layout has %d top cells, give --top" % len(tops))
    return tops[0]


def find_die(layout, top, given):
    if given is not None:
        return given, "given"
    boundary = layout.find_layer(*PR_BOUNDARY)
    if boundary is not None and not db.Region(top.begin_shapes_rec(boundary)).is_empty():
        return db.Region(top.begin_shapes_rec(boundary)).bbox().to_dtype(layout.dbu), "prBoundary"
    die_area = layout.find_layer(*DIE_AREA)
    if die_area is not None and not top.shapes(die_area).is_empty():
        return top.dbbox_per_layer(die_area), "DIEAREA"
    return top.dbbox(), "top cell box"


def find_macros(layout, top, pattern):
    """Place every outermost cell whose name matches, below the top cell."""
    matching = {cell.cell_index() for cell in layout.each_cell() if fnmatch.fnmatchcase(cell.name, pattern)}
    leads_to_macro = set()
    for index in layout.each_cell_bottom_up():
        children = layout.cell(index).each_child_cell()
        if index in matching or any(child in leads_to_macro for child in children):
            leads_to_macro.add(index)

    outlines = []

    def walk(cell, transformation):
        for instance in cell.each_inst():
            child = instance.cell_index
            if child not in leads_to_macro:
                continue
            for placement in instance.cell_inst.each_cplx_trans():
                combined = transformation * placement
                if child in matching:
                    outlines.append((layout.cell(child).name, combined * layout.cell(child).bbox()))
                else:
                    walk(layout.cell(child), combined)

    if top.cell_index() not in matching:
        walk(top, db.ICplxTrans())
    return outlines


def metal_region(layout, top, number, store):
    parts = []
    for datatype in (DRAWING, FILLER):
        index = layout.find_layer(number, datatype)
        if index is not None:
            parts.append(db.Region(top.begin_shapes_rec(index), store))
    if not parts:
        return db.Region()
    region = parts[0]
    for part in parts[1:]:
        region += part
    region.merge()
    slit = layout.find_layer(number, SLIT)
    if slit is not None:
        region -= db.Region(top.begin_shapes_rec(slit), store)
    # Hand back a flat copy whose polygons no longer overlap, so that later
    # clips and areas need no second merge.
    flat = db.Region()
    flat.insert(region)
    flat.merged_semantics = False
    return flat


# Rasters

class Grid:
    """Pixel raster of the die, anchored at its lower-left corner."""

    def __init__(self, die, pixel, dbu):
        self.dbu = dbu
        self.die = die.to_itype(dbu)
        self.pixel = int(round(pixel / dbu))
        self.nx = -(-self.die.width() // self.pixel)
        self.ny = -(-self.die.height() // self.pixel)
        self.die_pixels = self.raster(db.Region(self.die))

    def raster(self, region):
        clipped = region & db.Region(self.die)
        clipped.merged_semantics = False
        step = db.Vector(self.pixel, self.pixel)
        values = clipped.rasterize(self.die.p1, step, step, self.nx, self.ny)
        return np.array(values, dtype=float).T

    def block_sums(self, pixels, block):
        nx = -(-self.nx // block)
        ny = -(-self.ny // block)
        padded = np.zeros((nx * block, ny * block))
        padded[:self.nx, :self.ny] = pixels
        return padded.reshape(nx, block, ny, block).sum(axis=(1, 3))


def to_pixels(length, grid, name):
    count = length / (grid.pixel * grid.dbu)
    if abs(count - round(count)) > 1e-6:
        sys.exit(f"density: {name} {length} um is not a multiple of the {grid.pixel * grid.dbu} um pixel")
    return int(round(count))


def integral_image(pixels):
    result = np.zeros((pixels.shape[0] + 1, pixels.shape[1] + 1))
    result[1:, 1:] = pixels.cumsum(axis=0).cumsum(axis=1)
    return result


# Effective density

def weighting_kernel(kind, half):
    offsets = np.arange(-half, half + 1)
    if kind == "box":
        kernel = np.ones((offsets.size, offsets.size))
    else:
        distance = np.abs(offsets)[:, None] + np.abs(offsets)[None, :]
        kernel = 1.0 / np.where(distance == 0, 0.5, distance)
    return kernel / kernel.sum()


def effective_density(density, kernel, outside):
    half = kernel.shape[0] // 2
    if outside == "periodic":
        padded = np.pad(density, half, mode="wrap")
    else:
        value = density.mean() if outside == "mean" else float(outside)
        padded = np.pad(density, half, mode="constant", constant_values=value)
    shape = (padded.shape[0] + kernel.shape[0] - 1, padded.shape[1] + kernel.shape[1] - 1)
    product = np.fft.rfft2(padded, shape) * np.fft.rfft2(kernel, shape)
    full = np.fft.irfft2(product, shape)
    return full[2 * half:2 * half + density.shape[0], 2 * half:2 * half + density.shape[1]]


def edge_windows(boxes, die, window, dbu):
    """Pairs of windows that face each other across the outline's edges, one inside and one outside."""
    region = db.Region()
    for box in boxes:
        region.insert(box.to_itype(dbu))
    region.merge()
    pairs = []
    for edge in region.edges().each():
        edge = edge.to_dtype(dbu)
        length = edge.length()
        if length == 0 or (edge.dx() != 0 and edge.dy() != 0):
            continue
        along_x, along_y = edge.dx() / length, edge.dy() / length
        # The merged outline runs clockwise, so its inside lies on the right of each edge.
        inward_x, inward_y = along_y, -along_x
        count = max(1, int(round(length / window)))
        for index in range(count):
            start = index * length / count
            stop = (index + 1) * length / count
            a = db.DPoint(edge.p1.x + along_x * start, edge.p1.y + along_y * start)
            b = db.DPoint(edge.p1.x + along_x * stop, edge.p1.y + along_y * stop)
            inside = db.DBox(a, b + db.DVector(inward_x * window, inward_y * window)) & die
            outside = db.DBox(a, b - db.DVector(inward_x * window, inward_y * window)) & die
            # Skip a pair that the die edge cuts to a sliver, because a strip
            # a few microns wide is no density window.
            full = (stop - start) * window
            if inside.empty() or outside.empty() or min(inside.area(), outside.area()) < full / 2:
                continue
            pairs.append((inside, outside, db.DEdge(a, b)))
    return pairs


def box_density(box, grid, integral, die_integral):
    """Density in a box whose sides are taken to the nearest pixel line."""
    size = grid.pixel * grid.dbu
    die = grid.die.to_dtype(grid.dbu)
    x1, x2 = (int(round((value - die.left) / size)) for value in (box.left, box.right))
    y1, y2 = (int(round((value - die.bottom) / size)) for value in (box.bottom, box.top))
    x2, y2 = max(x2, x1 + 1), max(y2, y1 + 1)
    area = integral[x2, y2] - integral[x1, y2] - integral[x2, y1] + integral[x1, y1]
    total = die_integral[x2, y2] - die_integral[x1, y2] - die_integral[x2, y1] + die_integral[x1, y1]
    return area / total if total > 0 else 0.0


# Picture

def colour(values):
    position = np.clip(values, 0.0, 1.0) * (len(COLOUR_NODES) - 1)
    lower = np.minimum(np.floor(position).astype(int), len(COLOUR_NODES) - 2)
    fraction = (position - lower)[..., None]
    return (COLOUR_NODES[lower] * (1 - fraction) + COLOUR_NODES[lower + 1] * fraction).astype(np.uint8)


def draw_text(image, text, left, top, height, ink=(0, 0, 0)):
    # Take the glyphs from KLayout's own text generator and rasterize them, so
    # that the picture needs no font file.
    generator = db.TextGenerator.default_generator()
    glyphs = generator.text(text, 0.001)
    if glyphs.is_empty():
        return
    box = glyphs.bbox()
    pixel = int(round(generator.dheight() / 0.001 / height))
    width = -(-box.width() // pixel) + 1
    rows = -(-box.height() // pixel) + 1
    glyphs.merged_semantics = False
    coverage = np.array(glyphs.merged().rasterize(db.Point(box.left, box.bottom), db.Vector(pixel, pixel),
                                                  db.Vector(pixel, pixel), width, rows), dtype=float)
    alpha = np.clip(coverage / (pixel * pixel), 0.0, 1.0)[::-1, :, None]
    bottom = min(top + rows, image.shape[0])
    right = min(left + width, image.shape[1])
    alpha = alpha[:bottom - top, :right - left]
    target = image[top:bottom, left:right].astype(float)
    image[top:bottom, left:right] = (target * (1 - alpha) + np.array(ink) * alpha).astype(np.uint8)


def draw_box(image, x1, y1, x2, y2, ink, dashed=False):
    height, width = image.shape[:2]
    x1, x2 = max(x1, 0), min(x2, width - 1)
    y1, y2 = max(y1, 0), min(y2, height - 1)
    if x1 > x2 or y1 > y2:
        return
    mask_x = np.ones(x2 - x1 + 1, dtype=bool)
    mask_y = np.ones(y2 - y1 + 1, dtype=bool)
    if dashed:
        mask_x = (np.arange(x2 - x1 + 1) // 4) % 2 == 0
        mask_y = (np.arange(y2 - y1 + 1) // 4) % 2 == 0
    for y in (y1, y2):
        image[y, x1:x2 + 1][mask_x] = ink
    for x in (x1, x2):
        image[y1:y2 + 1, x][mask_y] = ink


def write_png(path, image):
    height, width = image.shape[:2]
    rows = np.concatenate([np.zeros((height, 1), dtype=np.uint8), image.reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    body = chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b"")
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + body)


def text_width(text, height):
    return int(len(text) * height * 0.75) + 2


def draw_map(path, name, panels, outlines, keepouts, failures, die, window):
    nx, ny = panels[0][1].shape
    scale = max(2, min(40, 420 // max(nx, ny)))
    margin, gap, text = 12, 24, 13
    panel_width, panel_height = nx * scale, ny * scale
    slot = max([panel_width] + [text_width(label, text) for label, _ in panels])
    width = max(2 * margin + len(panels) * slot + (len(panels) - 1) * gap, text_width(name, text) + 2 * margin)
    height = margin + 2 * (text + 8) + panel_height + 14 + 2 * text + margin
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    draw_text(image, name, margin, margin, text)
    panel_top = margin + 2 * (text + 8)

    def to_image(x, y, left):
        return (left + int(round((x - die.left) / window * scale)),
                panel_top + panel_height - 1 - int(round((y - die.bottom) / window * scale)))

    for number, (label, values) in enumerate(panels):
        left = margin + number * (slot + gap)
        draw_text(image, label, left, margin + text + 8, text)
        picture = np.repeat(np.repeat(colour(values), scale, axis=0), scale, axis=1)
        image[panel_top:panel_top + panel_height, left:left + panel_width] = picture.transpose(1, 0, 2)[::-1]
        for box in outlines:
            x1, y2 = to_image(box.left, box.bottom, left)
            x2, y1 = to_image(box.right, box.top, left)
            draw_box(image, x1, y1, x2, y2, (255, 255, 255))
        for box in keepouts:
            x1, y2 = to_image(box.left, box.bottom, left)
            x2, y1 = to_image(box.right, box.top, left)
            draw_box(image, x1, y1, x2, y2, (255, 255, 255), dashed=True)
        if number == 0:
            for edge in failures:
                x1, y1 = to_image(min(edge.p1.x, edge.p2.x), max(edge.p1.y, edge.p2.y), left)
                x2, y2 = to_image(max(edge.p1.x, edge.p2.x), min(edge.p1.y, edge.p2.y), left)
                image[max(y1 - 1, 0):y2 + 2, max(x1 - 1, 0):x2 + 2] = (230, 0, 0)

    # Draw the colour bar
    bar_top = panel_top + panel_height + 8
    bar_width = min(panel_width, width - 2 * margin)
    ramp = colour(np.linspace(0.0, 1.0, bar_width))
    image[bar_top:bar_top + 8, margin:margin + bar_width] = ramp[None, :, :]
    for percent in (0, 25, 50, 75, 100):
        x = margin + int(round(percent / 100 * (bar_width - 1)))
        image[bar_top + 8:bar_top + 11, x] = 0
        label = f"{percent}%"
        draw_text(image, label, max(margin, min(x - 4 * len(label), image.shape[1] - 9 * len(label))),
                  bar_top + 13, text - 2)
    write_png(path, image)


# Checks

class Report:
    def __init__(self):
        self.checked = 0
        self.failed = []

    def line(self, rule, layer, text, passed, detail=""):
        self.checked += 1
        verdict = "pass" if passed else "FAIL"
        if not passed:
            self.failed.append(f"{rule} {layer}")
        print(f"  {rule:<10} {layer:<10} {text:<46} {verdict}  {detail}".rstrip(), flush=True)


def main():
    arguments = parse_arguments()
    started = time.time()
    arguments.out.mkdir(parents=True, exist_ok=True)
    if arguments.outside not in ("mean", "periodic"):
        try:
            float(arguments.outside)
        except ValueError:
            sys.exit(f"density: --outside takes mean, periodic or a fraction, not {arguments.outside!r}")

    # Read the layout
    layout = db.Layout()
    layout.read(str(arguments.gds))
    top = find_top(layout, arguments.top)
    die, die_source = find_die(layout, top, arguments.die)
    print(f"density: {arguments.gds} top {top.name}, die {die.width():.1f} x {die.height():.1f} um from {die_source}"
          f" ({time.time() - started:.1f} s)", flush=True)

    grid = Grid(die, arguments.pixel, layout.dbu)
    window_pixels = to_pixels(arguments.window, grid, "window")
    die_windows = grid.block_sums(grid.die_pixels, window_pixels)
    die_integral = integral_image(grid.die_pixels)

    # Find macros and keep-outs
    report = Report()
    macros = find_macros(layout, top, arguments.macro_pattern)
    outlines = [box.to_dtype(layout.dbu) for _, box in macros] + arguments.macro
    names = sorted({name for name, _ in macros})
    print(f"density: {len(outlines)} macro outlines ({', '.join(names) or 'none'})", flush=True)
    if arguments.keepout == ["none"]:
        keepouts = []
    elif arguments.keepout:
        keepouts = [parse_box(text) for text in arguments.keepout]
    else:
        size = arguments.keepout_size
        keepouts = [db.DBox(die.right - size, die.bottom, die.right, die.bottom + size)]
    for box in keepouts:
        print(f"density: keep-out {box.left:.1f},{box.bottom:.1f} to {box.right:.1f},{box.top:.1f} um", flush=True)

    macro_pairs = edge_windows(outlines, die, arguments.window, layout.dbu)
    keepout_pairs = edge_windows(keepouts, die, arguments.window, layout.dbu)
    print(f"density: {len(macro_pairs)} window pairs across SRAM edges, {len(keepout_pairs)} across the keep-out",
          flush=True)

    # Set up the weighting window
    half = max(0, int(round((arguments.planarization_length / arguments.window - 1) / 2)))
    kernel = weighting_kernel(arguments.weighting, half)
    side = (2 * half + 1) * arguments.window
    print(f"density: {arguments.window:g} um windows, {arguments.weighting} weighting over {side:g} um"
          f" (planarization length {arguments.planarization_length:g} um), outside the die: {arguments.outside}",
          flush=True)

    map_rows = []
    limit = arguments.step_limit / 100.0
    store = db.DeepShapeStore()
    store.threads = 2

    for name, number in LAYERS:
        layer_started = time.time()
        region = metal_region(layout, top, number, store)
        pixels = grid.raster(region)
        areas = grid.block_sums(pixels, window_pixels)
        density = np.divide(areas, die_windows, out=np.zeros_like(areas), where=die_windows > 0)
        effective = effective_density(density, kernel, arguments.outside)
        overall = pixels.sum() / grid.die_pixels.sum()
        print(f"{name}: window {100 * density.min():.1f} to {100 * density.max():.1f} %, effective "
              f"{100 * effective.min():.1f} to {100 * effective.max():.1f} %, die {100 * overall:.1f} % "
              f"({time.time() - layer_started:.1f} s)", flush=True)

        integral = integral_image(pixels)

        # Check steps across macro and keep-out edges
        failures = []
        for label, boxes, pairs, missing in (
                ("SRAM edge", outlines, macro_pairs, "no macro outline found"),
                ("keep-out", keepouts, keepout_pairs, "no keep-out given")):
            if not boxes:
                if label == "SRAM edge" and not arguments.no_macros:
                    report.line(label, name, missing, False)
                else:
                    print(f"  {label:<10} {name:<10} not checked, {missing}", flush=True)
                continue
            if not pairs:
                report.line(label, name, "no window pair across an edge", False)
                continue
            steps = [(abs(box_density(inside, grid, integral, die_integral)
                          - box_density(outside, grid, integral, die_integral)), edge)
                     for inside, outside, edge in pairs]
            bad = [edge for step, edge in steps if step > limit + EPSILON]
            failures += bad
            worst, edge = max(steps, key=lambda item: item[0])
            where = f"{(edge.p1.x + edge.p2.x) / 2:g},{(edge.p1.y + edge.p2.y) / 2:g} um"
            report.line(label, name, f"max step {100 * worst:.1f} points <= {arguments.step_limit:g}",
                        not bad, f"{len(bad)} of {len(steps)} pairs, worst at {where}" if bad else "")

        for (x, y), value in np.ndenumerate(density):
            x1 = die.left + x * arguments.window
            y1 = die.bottom + y * arguments.window
            map_rows.append([name, x, y, f"{x1:.3f}", f"{y1:.3f}", f"{min(x1 + arguments.window, die.right):.3f}",
                             f"{min(y1 + arguments.window, die.top):.3f}", f"{100 * value:.2f}",
                             f"{100 * effective[x, y]:.2f}"])

        picture = arguments.out / f"density_{name}.png"
        draw_map(picture, f"{name}  {top.name}",
                 [(f"window {arguments.window:g} um, {100 * density.min():.0f} to {100 * density.max():.0f} %", density),
                  (f"effective {side:g} um, {100 * effective.min():.0f} to {100 * effective.max():.0f} %",
                   effective)],
                 outlines, keepouts, failures, die, arguments.window)

    # Write the tables
    with open(arguments.out / "density_windows.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layer", "column", "row", "x_min_um", "y_min_um", "x_max_um", "y_max_um",
                         "density_percent", "effective_density_percent"])
        writer.writerows(map_rows)
    print(f"density: wrote {len(LAYERS)} maps and the window table to {arguments.out}"
          f" ({time.time() - started:.1f} s)", flush=True)

    if report.failed:
        print(f"density: FAIL, {len(report.failed)} of {report.checked} checks: {', '.join(report.failed)}")
        return 1
    print(f"density: PASS, {report.checked} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
