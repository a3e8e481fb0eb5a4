#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : global-route usage by layer, table and heat map
# ============================================================================

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

# Usage bands of the heat map, in percent of the free tracks
BANDS = [(50, (40, 40, 90)), (80, (40, 140, 60)), (100, (220, 200, 40)),
         (120, (240, 120, 30)), (1e9, (220, 30, 30))]
TILE = 4
PIXELS = 3


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    # A layer may have several track patterns in one direction (M2)
    tracks = defaultdict(lambda: defaultdict(list))
    for axis, start, count, step, layer in re.findall(
            r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        tracks[layer][axis].append(int(start) + int(step) * np.arange(int(count)))
    macros = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text):
        macros.append((name, master, int(x), int(y), orient))
    stripes = []
    section = text[text.find("\nSPECIALNETS"):text.find("END SPECIALNETS")]
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN|RING) "
            r"\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", section):
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        if int(width) > 0:
            stripes.append((layer, int(width), x0, y0, x1, y1))
    return units, die, tracks, macros, stripes


def layer_directions(path):
    """Preferred direction of each routing layer: Y tracks run horizontally."""
    axes = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif words[:1] == ["DIRECTION"] and name:
            axes[name] = "Y" if words[1].startswith("HORIZONTAL") else "X"
    return axes


def read_macro_lef(path):
    sizes = {}
    obstructed = defaultdict(set)
    name = None
    in_obs = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))
        elif words[:1] == ["OBS"]:
            in_obs = True
        elif words[:1] == ["END"] and in_obs:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            obstructed[name].add(words[1])
    return sizes, obstructed


def read_guides(path, layers, origin, gcell, shape):
    """Nets that use each gcell of each layer, a net counted once a gcell."""
    demand = {layer: np.zeros(shape, dtype=np.int32) for layer in layers}
    cells = defaultdict(list)

    def flush():
        for layer, boxes in cells.items():
            if layer not in demand:
                continue
            marks = set()
            for x0, y0, x1, y1 in boxes:
                i0 = max(0, (x0 - origin[0]) // gcell)
                i1 = min(shape[0], -(-(x1 - origin[0]) // gcell))
                j0 = max(0, (y0 - origin[1]) // gcell)
                j1 = min(shape[1], -(-(y1 - origin[1]) // gcell))
                for i in range(i0, i1):
                    for j in range(j0, j1):
                        marks.add((i, j))
            if marks:
                index = np.array(list(marks))
                demand[layer][index[:, 0], index[:, 1]] += 1
        cells.clear()

    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 5:
                cells[words[4]].append(tuple(int(v) for v in words[:4]))
            elif words == [")"]:
                flush()
    flush()
    return demand


def gcell_size(path):
    sizes = defaultdict(int)
    with open(path) as stream:
        for number, line in enumerate(stream):
            words = line.split()
            if len(words) == 5:
                x0, y0, x1, y1 = (int(v) for v in words[:4])
                sizes[min(x1 - x0, y1 - y0)] += 1
            if number > 200000:
                break
    return max(sizes, key=sizes.get)


def capacity(layer, track, die, gcell, shape, stripes, macro_boxes):
    """Free tracks of a layer in each gcell, after supply stripes and macros.

    A gcell counts as covered where its centre lies under a stripe or a
    macro's obstruction, so the gcells at a bank's pin edge stay open.
    """
    axis, positions = track
    count = len(positions)
    step = np.min(np.diff(positions))
    # Tracks of a horizontal layer are given by their y, and run along x
    across = shape[1] if axis == "Y" else shape[0]
    along = shape[0] if axis == "Y" else shape[1]
    blocked = np.zeros((along, count), dtype=bool)
    per_cell = np.zeros((along, across), dtype=float)
    lanes = (positions - die[1 if axis == "Y" else 0]) // gcell
    for layer_name, width, x0, y0, x1, y1 in stripes:
        if layer_name != layer:
            continue
        if axis == "Y" and y0 == y1:
            low, high, a0, a1 = y0 - width / 2, y0 + width / 2, min(x0, x1), max(x0, x1)
        elif axis == "X" and x0 == x1:
            low, high, a0, a1 = x0 - width / 2, x0 + width / 2, min(y0, y1), max(y0, y1)
        else:
            continue
        hit = (positions > low - step) & (positions < high + step)
        g0 = max(0, int(round(a0 / gcell)))
        g1 = min(along, int(round(a1 / gcell)))
        blocked[g0:g1, hit] = True
    for x0, y0, x1, y1, obstructed in macro_boxes:
        if layer not in obstructed:
            continue
        low, high, a0, a1 = (y0, y1, x0, x1) if axis == "Y" else (x0, x1, y0, y1)
        hit = (positions >= low) & (positions <= high)
        g0 = max(0, int(round(a0 / gcell)))
        g1 = min(along, int(round(a1 / gcell)))
        blocked[g0:g1, hit] = True
    for lane in range(across):
        in_lane = lanes == lane
        per_cell[:, lane] = (~blocked[:, in_lane]).sum(axis=1)
    return per_cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7")
    parser.add_argument("--png", required=True)
    options = parser.parse_args()

    units, die, layer_tracks, macros, stripes = read_def(options.def_file)
    axes = layer_directions(options.tech_lef)
    sizes, obstructed = read_macro_lef(options.macro_lef)
    layers = options.layers.split()
    tracks = {layer: (axes[layer], np.unique(np.concatenate(layer_tracks[layer][axes[layer]])))
              for layer in layers}
    gcell = gcell_size(options.guide)
    shape = (-(-(die[2] - die[0]) // gcell), -(-(die[3] - die[1]) // gcell))

    macro_boxes = []
    banks = []
    for name, master, x, y, orient in macros:
        if master not in sizes:
            continue
        width, height = (round(v * units) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macro_boxes.append((x, y, x + width, y + height, obstructed[master]))
        banks.append((name, x, y, x + width, y + height))

    demand = read_guides(options.guide, layers, (die[0], die[1]), gcell, shape)
    usage = {}
    for layer in layers:
        axis = tracks[layer][0]
        free = capacity(layer, tracks[layer], die, gcell, shape, stripes, macro_boxes)
        free_xy = free if axis == "Y" else free.T
        # Pin access inside a bank's obstruction uses no track of the layer
        demand[layer] = np.where(free_xy > 0, demand[layer], 0)
        with np.errstate(divide="ignore", invalid="ignore"):
            usage[layer] = np.where(free_xy > 0, 100.0 * demand[layer] / np.maximum(free_xy, 1),
                                    np.where(demand[layer] > 0, 999.0, 0.0))
        usage[layer + "_free"] = free_xy

    # Tiles of TILE x TILE gcells, each layer's usage over the tile
    tiles = (shape[0] // TILE, shape[1] // TILE)
    tile_usage = {}
    for layer in layers:
        need = demand[layer][:tiles[0] * TILE, :tiles[1] * TILE].reshape(tiles[0], TILE, tiles[1], TILE).sum(axis=(1, 3))
        free = usage[layer + "_free"][:tiles[0] * TILE, :tiles[1] * TILE].reshape(tiles[0], TILE, tiles[1], TILE).sum(axis=(1, 3))
        # A tile mostly under a bank's obstruction is left out, because its
        # few free tracks along the bank's edge would read as a hot spot.
        nominal = TILE * TILE * gcell / np.min(np.diff(tracks[layer][1]))
        with np.errstate(divide="ignore", invalid="ignore"):
            tile_usage[layer] = np.where(free >= nominal / 4, 100.0 * need / np.maximum(free, 1), 0.0)
    worst = np.max(np.stack([tile_usage[layer] for layer in layers]), axis=0)
    worst_layer = np.argmax(np.stack([tile_usage[layer] for layer in layers]), axis=0)

    step_um = TILE * gcell / units
    print(f"congestion: gcell {gcell / units:.3f} um, tiles of {step_um:.2f} um")
    for layer in layers:
        total_need = demand[layer].sum()
        total_free = usage[layer + "_free"].sum()
        print(f"congestion: {layer} {100.0 * total_need / max(total_free, 1):5.1f}% of free tracks, "
              f"{(tile_usage[layer] > 100).sum()} tiles over 100%, peak {tile_usage[layer].max():.0f}%")
    order = np.argsort(worst, axis=None)[::-1][:12]
    for flat in order:
        i, j = np.unravel_index(flat, worst.shape)
        x, y = die[0] / units + i * step_um, die[1] / units + j * step_um
        parts = ", ".join(f"{layer} {tile_usage[layer][i, j]:.0f}%" for layer in layers)
        print(f"congestion: tile ({x:6.1f}, {y:6.1f}) um  peak {worst[i, j]:4.0f}% on "
              f"{layers[worst_layer[i, j]]}  ({parts})")

    # Over each bank, the layers that may cross it
    for name, x0, y0, x1, y1 in sorted(banks, key=lambda bank: (bank[2], bank[1])):
        i0, i1 = (x0 - die[0]) // gcell, -(-(x1 - die[0]) // gcell)
        j0, j1 = (y0 - die[1]) // gcell, -(-(y1 - die[1]) // gcell)
        parts = []
        for layer in layers:
            need = demand[layer][i0:i1, j0:j1].sum()
            free = usage[layer + "_free"][i0:i1, j0:j1].sum()
            if free > 0:
                parts.append(f"{layer} {100.0 * need / free:3.0f}%")
        print(f"congestion: over {name} at ({x0 / units:.1f}, {y0 / units:.1f}) um: {', '.join(parts)}")

    # Heat map: the worst layer of each tile, one panel per layer beside it
    panels = ["worst"] + layers
    columns = 4
    rows = -(-len(panels) // columns)
    width, height = tiles[0] * PIXELS, tiles[1] * PIXELS
    gap = 6
    image = np.full(((height + gap) * rows, (width + gap) * columns, 3), 255, dtype=np.uint8)
    for panel, name in enumerate(panels):
        values = worst if name == "worst" else tile_usage[name]
        colours = np.zeros((tiles[0], tiles[1], 3), dtype=np.uint8)
        lower = -1.0
        for bound, colour in BANDS:
            colours[(values > lower) & (values <= bound)] = colour
            lower = bound
        colours[values <= 0] = (20, 20, 20)
        picture = np.repeat(np.repeat(colours, PIXELS, axis=0), PIXELS, axis=1)
        picture = np.transpose(picture, (1, 0, 2))[::-1]
        for _, x0, y0, x1, y1 in banks:
            a0 = int((x0 - die[0]) / (TILE * gcell) * PIXELS)
            a1 = int((x1 - die[0]) / (TILE * gcell) * PIXELS)
            b0 = height - 1 - int((y0 - die[1]) / (TILE * gcell) * PIXELS)
            b1 = height - 1 - int((y1 - die[1]) / (TILE * gcell) * PIXELS)
            for a in (a0, min(a1, width - 1)):
                picture[max(b1, 0):b0 + 1, a] = 255
            for b in (b0, max(b1, 0)):
                picture[b, a0:a1 + 1] = 255
        row, column = divmod(panel, columns)
        top, left = row * (height + gap), column * (width + gap)
        image[top:top + height, left:left + width] = picture

    ppm = Path(options.png).with_suffix(".ppm")
    with open(ppm, "wb") as stream:
        stream.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
        stream.write(image.tobytes())
    status = subprocess.run(["convert", str(ppm), options.png], capture_output=True, text=True)
    if status.returncode != 0:
        print(status.stderr)
        sys.exit("congestion: FAIL, no picture written")
    ppm.unlink()
    print(f"congestion: map {options.png}, panels {', '.join(panels)} in rows of {columns}, "
          "bands at 50, 80, 100 and 120% of the free tracks, banks outlined")


if __name__ == "__main__":
    main()
