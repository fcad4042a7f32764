"""Final layout picture"""

import struct
import sys
import time
import zlib

import numpy as np
import klayout.db as db
import klayout.lay as lay

# Usage: $PYTHON_EXE flow/scripts/final_image.py DATA PNG [CAPTION], with DATA from final_image.tcl
data_path, png_path = sys.argv[1:3]
caption = sys.argv[3] if len(sys.argv) > 3 else ""
start = time.time()

ROW_COLOUR = "#e4e4e4"

# Unit groups in legend columns: top instance names, colour and the cell groups of the data
UNITS = [
    ("u_sample_stage", "#1f77b4", ["u_sample_stage"]),
    ("u_desc_input", "#ff7f0e", ["u_desc_input"]),
    ("u_scheduler", "#2ca02c", ["u_scheduler"]),
    ("u_weight_banks", "#9467bd", ["u_weight_banks"]),
    ("u_output", "#8c564b", ["u_output"]),
    ("u_ahb_slave, u_registers, resets", "#bcbd22", ["u_ahb_slave", "u_registers", "u_ahb_reset", "u_core_reset"]),
]
LANES = [
    (f"gen_lane[{lane}].u_lane", colour, [f"gen_lane[{lane}].u_lane"])
    for lane, colour in enumerate(["#e377c2", "#d62728", "#f7b6d2", "#8b1a4a", "#ff9896", "#b5179e"])
]
ADDED = [
    ("clock tree", "#101010", ["clock"]),
    ("port, repair, hold buffers", "#17becf", ["buffer"]),
    ("fill and taps", ROW_COLOUR, ["tap"]),
]
GROUPS = UNITS + LANES + ADDED
MACRO_COLOUR = "#9aa5b1"
MACRO_FRAME = "#3c4650"
OTHER_COLOUR = "#606060"

# Wires by layer: colour and the opacity of one wire. M2 and M3 are faint because they are dense.
WIRE_LAYERS = [
    ("M2", "#000000", 0.025), ("M3", "#000000", 0.025),
    ("M4", "#0a1560", 0.2), ("M5", "#0a1560", 0.2),
    ("M6", "#ffd600", 0.55), ("M7", "#ffd600", 0.55),
]

DIE_WIDTH = 1280
SCALE = 2
MARGIN = 20


def rgb(colour):
    return np.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)], dtype=float)


# Read the data
design = ""
dbu = 1000
die = None
rows = []
macros = []
cells = {}
wires = {}
with open(data_path) as data:
    for line in data:
        words = line.split()
        kind = words[0]
        if kind == "signal" or kind == "clock":
            wires.setdefault(words[1], []).append(words[2:6])
        elif kind == "cell":
            cells.setdefault(words[1].replace("\\", ""), []).append(words[2:6])
        elif kind == "row":
            rows.append(words[1:5])
        elif kind == "macro":
            macros.append((words[1], [int(value) for value in words[2:6]]))
        elif kind == "die":
            die = [int(value) for value in words[1:5]]
        elif kind == "dbu":
            dbu = int(words[1])
        elif kind == "design":
            design = words[1]
        else:
            sys.exit(f"final_image: unknown line in {data_path}: {line.strip()}")
if die is None or not cells or not wires:
    sys.exit(f"final_image: {data_path} has no die, cells or wires")
print(f"final_image: read {sum(map(len, cells.values()))} cells, {len(macros)} macros, "
      f"{sum(map(len, wires.values()))} wire segments")

# Map the die onto a canvas drawn at twice the final size, with y pointing down
pixels_per_dbu = DIE_WIDTH * SCALE / (die[2] - die[0])
width = DIE_WIDTH * SCALE
height = SCALE * int(round((die[3] - die[1]) * pixels_per_dbu / SCALE))


def columns(values):
    return np.clip(np.floor((values - die[0]) * pixels_per_dbu).astype(int), 0, width)


def lines(values):
    return np.clip(np.floor((die[3] - values) * pixels_per_dbu).astype(int), 0, height)


def boxes(entries):
    array = np.array(entries, dtype=np.int64).reshape(-1, 4)
    return columns(array[:, 0]), lines(array[:, 3]), columns(array[:, 2]), lines(array[:, 1])


# Paint the rows, then the cells of each group by index
palette = [rgb("#ffffff"), rgb(ROW_COLOUR), rgb(OTHER_COLOUR)]
index = np.zeros((height, width), dtype=np.uint8)
for x0, y0, x1, y1 in zip(*boxes(rows)):
    index[y0:y1, x0:x1] = 1
known = set()
counts = []
for label, colour, names in GROUPS:
    palette.append(rgb(colour))
    number = len(palette) - 1
    count = 0
    for name in names:
        known.add(name)
        if name in cells:
            count += len(cells[name])
            for x0, y0, x1, y1 in zip(*boxes(cells[name])):
                index[y0:y1, x0:x1] = number
    counts.append(count)
for name in set(cells) - known:
    print(f"final_image: {len(cells[name])} cells of {name} drawn as other cells")
    for x0, y0, x1, y1 in zip(*boxes(cells[name])):
        index[y0:y1, x0:x1] = 2
image = np.array(palette)[index]

# Paint the macros with a darker frame
for name, box in macros:
    x0, y0, x1, y1 = (int(value[0]) for value in boxes([box]))
    frame = 2 * SCALE
    image[y0:y1, x0:x1] = rgb(MACRO_FRAME)
    image[y0 + frame:y1 - frame, x0 + frame:x1 - frame] = rgb(MACRO_COLOUR)


# Lay each wire layer over the cells: count the wires that cross each pixel along the segment and
# blend the layer colour with the opacity of that many wires
def wire_counts(segments):
    array = np.array(segments, dtype=np.int64).reshape(-1, 4)
    xa, ya, xb, yb = columns(array[:, 0]), lines(array[:, 1]), columns(array[:, 2]), lines(array[:, 3])
    counts = np.zeros((height + 1, width + 2), dtype=np.int32)
    across = ya == yb
    row = np.minimum(ya[across], height - 1)
    np.add.at(counts, (row, np.minimum(xa, xb)[across]), 1)
    np.add.at(counts, (row, np.maximum(xa, xb)[across] + 1), -1)
    horizontal = np.cumsum(counts, axis=1)[:height, :width]
    counts = np.zeros((height + 2, width + 1), dtype=np.int32)
    column = np.minimum(xa[~across], width - 1)
    np.add.at(counts, (np.minimum(ya, yb)[~across], column), 1)
    np.add.at(counts, (np.maximum(ya, yb)[~across] + 1, column), -1)
    vertical = np.cumsum(counts, axis=0)[:height, :width]
    return horizontal + vertical


for layer, colour, opacity in WIRE_LAYERS:
    if layer not in wires:
        sys.exit(f"final_image: no wires on {layer}")
    cover = 1.0 - (1.0 - opacity) ** wire_counts(wires[layer])
    image = image * (1.0 - cover[..., None]) + rgb(colour) * cover[..., None]

# Reduce to the final size
image = image.reshape(height // SCALE, SCALE, width // SCALE, SCALE, 3).mean(axis=(1, 3))
die_height, die_width = image.shape[:2]


# Render text with the viewer's own font, black on white, and keep its darkness as a mask.
# Lazy text rendering is turned off, or the viewer leaves out text in so small an image.
def text_mask(text, size):
    layout = db.Layout()
    top = layout.create_cell("text")
    top.shapes(layout.layer(1, 0)).insert(db.DText(text, db.DTrans(4, 4)))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", str(size))
    view.show_layout(layout, False)
    view.add_missing_layers()
    view.max_hier()
    buffer_width = 16 * len(text) + 16
    buffer_height = 48
    pixels = view.get_pixels_with_options(buffer_width, buffer_height, 0, 1, 0,
                                          db.DBox(0, 0, buffer_width, buffer_height)).to_bytes()
    colours = np.frombuffer(pixels[8:], dtype=np.uint8).reshape(buffer_height, buffer_width, 4)[..., :3]
    mask = 1.0 - colours.max(axis=2) / 255.0
    used_rows = np.nonzero(mask.max(axis=1) > 0.05)[0]
    used_columns = np.nonzero(mask.max(axis=0) > 0.05)[0]
    return mask[used_rows[0]:used_rows[-1] + 1, used_columns[0]:used_columns[-1] + 1]


def put(canvas, mask, x, y, colour):
    height, width = mask.shape
    area = canvas[y:y + height, x:x + width]
    cover = mask[:area.shape[0], :area.shape[1], None]
    area[...] = area * (1.0 - cover) + rgb(colour) * cover


def swatch(canvas, x, y, colour, opacity=1.0, stripes=False):
    canvas[y:y + 14, x:x + 26] = rgb("#404040")
    inner = canvas[y + 1:y + 13, x + 1:x + 25]
    inner[...] = rgb(ROW_COLOUR)
    if stripes:
        for top in (1, 5, 9):
            inner[top:top + 2] = inner[top:top + 2] * (1.0 - opacity) + rgb(colour) * opacity
    else:
        inner[...] = rgb(colour)


# Collect the legend in columns: units, lanes, flow cells and macros, wires
texts = {}
for (label, colour, _), count in zip(GROUPS, counts):
    detail = f"{count:,} taps" if label == "fill and taps" else f"{count:,}"
    texts[label] = (text_mask(f"{label}  {detail}", 1), colour)
legend = [
    [("heading", "Units, cells")] + [("cell", label) for label, _, _ in UNITS],
    [("heading", "Lanes, cells")] + [("cell", label) for (label, _, _), count in zip(LANES, counts[len(UNITS):])
                                       if count],
    [("heading", "Flow cells and macros")] + [("cell", label) for label, _, _ in ADDED] + [("macro", "macro")],
    [("heading", "Signal wires, segments")] + [("wire", first) for first in range(0, len(WIRE_LAYERS), 2)],
]
for column in legend:
    texts[column[0][1]] = (text_mask(column[0][1], 1), None)
texts["macro"] = (text_mask(f"SRAM macros  {len(macros)}", 1), MACRO_COLOUR)
for first in range(0, len(WIRE_LAYERS), 2):
    lower, upper = WIRE_LAYERS[first][0], WIRE_LAYERS[first + 1][0]
    total = len(wires[lower]) + len(wires[upper])
    texts[first] = (text_mask(f"{lower}, {upper} wires  {total:,}", 1), WIRE_LAYERS[first][1])
legend_line = 22
legend_widths = [max(texts[key][0].shape[1] + (0 if kind == "heading" else 34) for kind, key in column)
                 for column in legend]

# Build the canvas: caption, die, legend
caption_height = 30
die_left = MARGIN
die_top = MARGIN + caption_height
legend_top = die_top + die_height + MARGIN
canvas_width = die_width + 2 * MARGIN
canvas_height = legend_top + max(map(len, legend)) * legend_line + MARGIN // 2
canvas = np.full((canvas_height, canvas_width, 3), 255.0)
canvas[die_top - 1:die_top + die_height + 1, die_left - 1:die_left + die_width + 1] = rgb("#000000")
canvas[die_top:die_top + die_height, die_left:die_left + die_width] = image

# Write the caption
size = f"{(die[2] - die[0]) / dbu:.2f} x {(die[3] - die[1]) / dbu:.2f} um"
title = f"{design}, {size}: standard cells by unit, SRAM macros and signal wires"
if caption:
    title += f", {caption}"
put(canvas, text_mask(title, 2), MARGIN, MARGIN, "#000000")

# Label each macro by its unit and bank, written upwards
for name, box in macros:
    parts = [part for part in name.split("/") if part != "u_macro"]
    x0, y0, x1, y1 = (int(value[0]) // SCALE for value in boxes([box]))
    masks = [np.rot90(text_mask(part, 1)) for part in parts]
    total = sum(mask.shape[1] for mask in masks) + 4 * (len(masks) - 1)
    x = die_left + (x0 + x1 - total) // 2
    for mask in masks:
        put(canvas, mask, x, die_top + (y0 + y1 - mask.shape[0]) // 2, "#000000")
        x += mask.shape[1] + 4

# Tag each lane at the median of its cells
for lane, (label, colour, names) in enumerate(LANES):
    if names[0] not in cells:
        continue
    x0, y0, x1, y1 = boxes(cells[names[0]])
    mask = text_mask(f"lane {lane}", 2)
    x = die_left + int(np.median(x0 + x1)) // (2 * SCALE) - mask.shape[1] // 2
    y = die_top + int(np.median(y0 + y1)) // (2 * SCALE) - mask.shape[0] // 2
    canvas[y - 3:y + mask.shape[0] + 3, x - 4:x + mask.shape[1] + 4] = rgb("#000000")
    canvas[y - 2:y + mask.shape[0] + 2, x - 3:x + mask.shape[1] + 3] = rgb("#ffffff")
    put(canvas, mask, x, y, "#000000")

# Write the legend, a swatch and a line for each entry, the columns spread over the width
column_gap = (canvas_width - 2 * MARGIN - sum(legend_widths)) // (len(legend) - 1)
if column_gap < 12:
    sys.exit("final_image: the legend is wider than the picture")
x = MARGIN
for column, column_width in zip(legend, legend_widths):
    for line, (kind, key) in enumerate(column):
        mask, colour = texts[key]
        y = legend_top + line * legend_line
        if kind == "heading":
            put(canvas, mask, x, y + 2, "#000000")
            canvas[y + mask.shape[0] + 4, x:x + mask.shape[1]] = rgb("#000000")
            continue
        if kind == "wire":
            swatch(canvas, x, y, colour, min(WIRE_LAYERS[key][2] * 10, 1.0), stripes=True)
        elif kind == "macro":
            swatch(canvas, x, y, colour)
            canvas[y + 1:y + 13, x + 1:x + 25][[0, 1, -2, -1]] = rgb(MACRO_FRAME)
        else:
            swatch(canvas, x, y, colour)
        put(canvas, mask, x + 34, y + 2, "#000000")
    x += column_width + column_gap


# Reduce the picture to 256 colours at 5 bits a channel, each kept as the mean of its pixels, and map
# every other pixel to the nearest of them. The legend's colours are kept first, then the most frequent.
def code(levels):
    return (levels[..., 0] << 10) | (levels[..., 1] << 5) | levels[..., 2]


def indexed(pixels, reserved):
    codes = code((pixels.reshape(-1, 3) >> 3).astype(np.int32))
    unique, inverse, frequency = np.unique(codes, return_inverse=True, return_counts=True)
    wanted = code(np.array([rgb(colour) for colour in reserved], dtype=np.int32) >> 3)
    first = np.nonzero(np.isin(unique, wanted))[0]
    others = np.argsort(-frequency)
    others = others[~np.isin(others, first)]
    kept = np.concatenate([first, others[:256 - len(first)]])
    colours = np.stack([(unique >> 10) & 31, (unique >> 5) & 31, unique & 31], axis=1) * 8 + 4
    choice = np.empty(len(unique), dtype=np.int64)
    for first in range(0, len(unique), 4096):
        block = colours[first:first + 4096, None, :] - colours[None, kept, :]
        choice[first:first + 4096] = np.argmin((block ** 2).sum(axis=2), axis=1)
    flat = pixels.reshape(-1, 3).astype(float)
    means = [np.bincount(inverse, weights=flat[:, channel])[kept] / frequency[kept] for channel in range(3)]
    palette = np.round(np.stack(means, axis=1)).astype(np.uint8)
    return choice[inverse].reshape(pixels.shape[:2]).astype(np.uint8), palette


# Write an indexed PNG
def write_png(path, pixels, reserved):
    indices, palette = indexed(pixels, reserved)
    picture_height, picture_width = indices.shape
    raw = np.hstack([np.zeros((picture_height, 1), dtype=np.uint8), indices]).tobytes()

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", picture_width, picture_height, 8, 3, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette.tobytes())
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


reserved = ["#ffffff", "#000000", ROW_COLOUR, MACRO_COLOUR, MACRO_FRAME] + [colour for _, colour, _ in GROUPS]
reserved += [colour for _, colour, _ in WIRE_LAYERS]
write_png(png_path, np.clip(np.round(canvas), 0, 255).astype(np.uint8), reserved)
print(f"final_image: wrote {png_path}, {canvas_width} x {canvas_height} pixels, in {time.time() - start:.1f} s")
