"""Draws the routed layout with its standard cells coloured by unit, for the README."""
import argparse
import collections
import math
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

# unit groups: legend, colour, first names of the hierarchy
UNITS = [
    ("lane receivers and deskew", (40, 110, 200), ("gen_lane", "u_deskew", "u_descrambler", "u_mtp_framer")),
    ("demapper and write side", (235, 135, 25), ("u_write_side",)),
    ("read side and repackers", (40, 160, 70), ("u_read_side",)),
    ("registers and APB bridge", (150, 70, 180), ("u_registers", "u_apb_bridge", "u_rst_sync_apb")),
    ("OSD stages", (215, 40, 40), ("u_osd_stage1", "u_osd_stage2")),
]
# The SRAM wrapper and the core reset synchronizer own logic, so they stop
# the tracing below, but they are drawn in the neutral colour.
OWNERS_WITHOUT_COLOUR = ("u_stream_ram", "u_rst_sync_core")
NEUTRAL = (222, 222, 222)
NEUTRAL_LEGEND = "clock tree, buffers, taps, fill, other"
SRAM_COLOUR = (70, 80, 100)
SRAM_LEGEND = "SRAMs"
BACKGROUND = (255, 255, 255)
OUTLINE = (60, 60, 60)
TEXT = (30, 30, 30)

# Synthesis names the cells of flattened logic _123_ or remap123. Every other
# name without a unit belongs to the flow: buffers, clock tree, taps, fill.
SYNTHESIS_NAME = re.compile(r"^(_\d+_|remap\d+)$")
SRAM_NAME = re.compile(r"u_sram_b(\d+)_c(\d+)$")
FILL_MASTER = re.compile(r"__(fill|tapvpwrvgnd)_")
ADDED_COLOUR = (20, 20, 20)
ADDED_LEGEND = "cells added by the release 1.1 ECO"
SPARE_NAME = re.compile(r"^spare_g\d+_")
SPARE_COLOUR = (230, 0, 160)
SPARE_LEGEND = "spare cells"
TRUNK_NAME = re.compile(r"^clock_trunk_")
TRUNK_COLOUR = (0, 0, 0)
TRUNK_LEGEND = "core_clk trunk, taps as squares"
ROTATED = {"E", "W", "FE", "FW"}


def fail(message):
    print(f"unit_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path, macros):
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": None}
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                macro["pins"][pin]["use"] = words[1]


def read_def(path):
    units = None
    die = None
    components = []
    nets = []
    declared = {}
    section = None
    current = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif stripped.startswith("COMPONENTS ") or stripped.startswith("NETS "):
                    section = stripped.split()[0].lower()
                    declared[section] = int(stripped.split()[1])
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if not match:
                    fail(f"unparsed component in {path}: {stripped[:80]}")
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x), int(y), orient))
                continue

            # connections come before the first '+' of a net, routes after it
            if stripped.startswith("- "):
                current = []
                nets.append(current)
                stripped = stripped[2:].split(None, 1)[1] if " " in stripped[2:] else ""
            elif current is None:
                continue
            head = stripped.split("+", 1)
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                if instance != "PIN":
                    current.append((instance, pin))
            if len(head) > 1 or stripped.endswith(";"):
                current = None
    if units is None or die is None or not components:
        fail(f"{path} has no units, die area or placed components")
    if declared.get("components") != len(components) or declared.get("nets") != len(nets):
        fail(f"{path}: {len(components)} components and {len(nets)} nets read, "
             f"{declared.get('components')} and {declared.get('nets')} declared")
    return units, die, components, nets


def component_names(path):
    names = set()
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1])
    if not names:
        fail(f"no components in {path}")
    return names


def unit_of(name, owners):
    first = re.sub(r"\[\d+\]", "", name.replace("\\", "").split(".", 1)[0])
    return owners.get(first)


def trace_units(components, nets, macros, owners):
    """Gives each cell of flattened logic the unit of the registers it feeds,
    or else of the registers that feed it."""
    unit = {}
    for name, _, _, _, _ in components:
        owner = unit_of(name, owners)
        if owner is not None:
            unit[name] = owner
    master_of = {name: master for name, master, _, _, _ in components}

    driver = {}
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    loads = {}
    for index, connections in enumerate(nets):
        loads[index] = []
        for instance, pin in connections:
            macro = macros.get(master_of.get(instance, ""))
            if macro is None or pin not in macro["pins"]:
                continue
            direction = macro["pins"][pin]["direction"]
            if direction == "OUTPUT":
                driver[index] = instance
                outputs[instance].append(index)
            elif direction == "INPUT" and macro["pins"][pin]["use"] != "CLOCK":
                inputs[instance].append(index)
                loads[index].append(instance)

    # backward from the owned cells, level by level, through any cell without an owner
    traced = dict(unit)
    frontier = list(unit)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for instance in frontier:
            for net in inputs[instance]:
                source = driver.get(net)
                if source is not None and source not in traced:
                    votes[source][traced[instance]] += 1
        frontier = []
        for source, counter in votes.items():
            traced[source] = counter.most_common(1)[0][0]
            frontier.append(source)

    # forward for logic that feeds no register, such as output ports
    frontier = list(traced)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for instance in frontier:
            for net in outputs[instance]:
                for load in loads[net]:
                    if load not in traced:
                        votes[load][traced[instance]] += 1
        frontier = []
        for load, counter in votes.items():
            traced[load] = counter.most_common(1)[0][0]
            frontier.append(load)

    for name, _, _, _, _ in components:
        if name not in unit and SYNTHESIS_NAME.match(name) and name in traced:
            unit[name] = traced[name]
    return unit


def text_alpha(text, size, left, baseline, width, height):
    """Coverage of a line of text whose baseline starts at (left, baseline),
    in pixels from the picture's top left."""
    grain = 100
    region = db.TextGenerator.default_generator().text(text, 1.0 / grain, size)
    box = region.bbox()
    origin_x = math.floor(left + box.left / grain)
    origin_y = math.floor(baseline - box.top / grain)
    columns = math.ceil(box.width() / grain) + 2
    rows = math.ceil(box.height() / grain) + 2
    region.transform(db.Trans(db.Vector(round((left - origin_x) * grain), round((origin_y + rows - baseline) * grain))))
    coverage = numpy.flipud(numpy.array(region.rasterize(db.Point(0, 0), db.Vector(grain, grain), columns, rows)))
    alpha = numpy.zeros((height, width))
    alpha[origin_y:origin_y + rows, origin_x:origin_x + columns] = coverage / (grain * grain)
    return alpha


def text_width(text, size):
    return db.TextGenerator.default_generator().text(text, 0.01, size).bbox().width() / 100.0


def paint(canvas, alpha, colour):
    alpha = numpy.clip(alpha, 0.0, 1.0)[:, :, None]
    canvas *= 1.0 - alpha
    canvas += alpha * numpy.array(colour, dtype=float)


def write_png(path, canvas, texts):
    pixels = numpy.clip(numpy.rint(canvas), 0, 255).astype(numpy.uint8)
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    for key, value in texts.items():
        data += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
    data += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as picture:
        picture.write(data)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    parser.add_argument("--changed-from", dest="base_def",
                        help="DEF of the layout that an ECO started from: cells new since then are marked")
    arguments = parser.parse_args()

    for path in [arguments.def_file] + arguments.lef:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty input {path}")
    macros = {}
    for path in arguments.lef:
        read_lef(path, macros)
    units, die, components, nets = read_def(arguments.def_file)
    missing = sorted({master for _, master, _, _, _ in components if macros.get(master, {}).get("size") is None})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")

    owners = {}
    for index, (_, _, prefixes) in enumerate(UNITS):
        for prefix in prefixes:
            owners[prefix] = index
    for prefix in OWNERS_WITHOUT_COLOUR:
        owners[prefix] = len(UNITS)
    unit = trace_units(components, nets, macros, owners)

    # cell boxes by group, SRAMs apart
    regions = [db.Region() for _ in UNITS]
    srams = []
    named = collections.Counter()
    traced = collections.Counter()
    for name, master, x, y, orient in components:
        width, height = macros[master]["size"]
        if orient in ROTATED:
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        sram = SRAM_NAME.search(name)
        if sram:
            srams.append((box, int(sram.group(1)), int(sram.group(2))))
            continue
        group = unit.get(name)
        if group is None or group >= len(UNITS):
            continue
        regions[group].insert(box)
        if SYNTHESIS_NAME.match(name):
            traced[group] += 1
        else:
            named[group] += 1
    if len(srams) != 8:
        fail(f"{len(srams)} SRAMs found by name, 8 expected")

    # picture size: the die fills the width less a margin, the legend goes below
    margin = 8
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    pitch = math.ceil(die_width / (arguments.width - 2 * margin))
    columns = math.ceil(die_width / pitch)
    rows = math.ceil(die_height / pitch)
    legend_size = 13
    legend_row = 20
    legend_columns = 2
    legend_entries = [(label, colour) for label, colour, _ in UNITS]
    legend_entries += [(SRAM_LEGEND, SRAM_COLOUR), (NEUTRAL_LEGEND, NEUTRAL)]
    spares = [(x, y) for name, _, x, y, _ in components if SPARE_NAME.match(name)]
    places = {name: (x, y) for name, _, x, y, _ in components}
    trunk_links = []
    for net in nets:
        drivers = [instance for instance, pin in net if TRUNK_NAME.match(instance) and pin in ("X", "Y")]
        if drivers:
            trunk_links += [(places[drivers[0]], places[instance]) for instance, pin in net
                            if TRUNK_NAME.match(instance) and instance != drivers[0]]
    trunk_drivers = {start for start, _ in trunk_links}
    taps = [end for _, end in trunk_links if end not in trunk_drivers]
    legend_rows = math.ceil((len(legend_entries) + (1 if arguments.base_def else 0) + (1 if spares else 0)
                             + (1 if trunk_links else 0)) / legend_columns)
    width = arguments.width
    height = margin + rows + 10 + legend_rows * legend_row + margin
    canvas = numpy.empty((height, width, 3))
    canvas[:, :] = BACKGROUND

    def layout_alpha(region):
        area = numpy.array(region.rasterize(db.Point(die[0], die[1]), db.Vector(pitch, pitch), columns, rows))
        alpha = numpy.zeros((height, width))
        alpha[margin:margin + rows, margin:margin + columns] = numpy.flipud(area) / (pitch * pitch)
        return alpha

    # Logic fills about half of a row, fill and taps the rest, so a pixel
    # whose cells are half a unit's is drawn in that unit's full colour.
    die_box = db.Region(db.Box(die[0], die[1], die[2], die[3]))
    paint(canvas, layout_alpha(die_box), NEUTRAL)
    coverage = [layout_alpha(region) for region in regions]
    total = numpy.sum(coverage, axis=0)
    mixed = numpy.zeros((height, width, 3))
    for alpha, (_, colour, _) in zip(coverage, UNITS):
        mixed += alpha[:, :, None] * numpy.array(colour, dtype=float)
    with numpy.errstate(invalid="ignore", divide="ignore"):
        mixed = numpy.where(total[:, :, None] > 0, mixed / total[:, :, None], 0.0)
    strength = numpy.clip(2.0 * total, 0.0, 1.0)[:, :, None]
    canvas[:] = canvas * (1.0 - strength) + mixed * strength

    # SRAMs with their bank and column
    for box, bank, column in srams:
        paint(canvas, layout_alpha(db.Region(box)), SRAM_COLOUR)
        centre_x = margin + (box.center().x - die[0]) / pitch
        centre_y = margin + rows - (box.center().y - die[1]) / pitch
        lines = [(f"bank {bank}", 18), (f"column {column}", 18)]
        gap = 7
        baseline = centre_y - (sum(0.7 * size for _, size in lines) + gap * (len(lines) - 1)) / 2
        for line, size in lines:
            baseline += 0.7 * size
            left = centre_x - text_width(line, size) / 2
            paint(canvas, text_alpha(line, size, left, baseline, width, height), (255, 255, 255))
            baseline += gap

    def pixel(x, y):
        return margin + rows - 1 - int((y - die[1]) / pitch), margin + int((x - die[0]) / pitch)

    def dots_at(points, half=2):
        dots = numpy.zeros((height, width))
        for x, y in points:
            row, column = pixel(x, y)
            dots[max(row - half, 0):row + half + 1, max(column - half, 0):column + half + 1] = 1.0
        return dots

    # spare cells, each as a small dot
    if spares:
        paint(canvas, dots_at(spares, 1), SPARE_COLOUR)
        legend_entries.append((SPARE_LEGEND, SPARE_COLOUR))

    # the clock trunk as rows and columns from each trunk cell to the cells
    # that it drives, and its taps as squares
    if trunk_links:
        lines = numpy.zeros((height, width))
        for start, end in trunk_links:
            row_a, column_a = pixel(*start)
            row_b, column_b = pixel(*end)
            lines[row_a:row_a + 2, min(column_a, column_b):max(column_a, column_b) + 2] = 1.0
            lines[min(row_a, row_b):max(row_a, row_b) + 2, column_b:column_b + 2] = 1.0
        lines = numpy.maximum(lines, dots_at(taps, 4))
        paint(canvas, lines, TRUNK_COLOUR)
        legend_entries.append((TRUNK_LEGEND, TRUNK_COLOUR))

    # cells that an ECO added, each as a dot large enough to see
    added = []
    if arguments.base_def:
        base_names = component_names(arguments.base_def)
        for name, master, x, y, orient in components:
            if name not in base_names and not FILL_MASTER.search(master):
                added.append((x, y))
        if not added:
            fail(f"no cell of {arguments.def_file} is new against {arguments.base_def}")
        paint(canvas, dots_at(added), ADDED_COLOUR)
        legend_entries.append((ADDED_LEGEND, ADDED_COLOUR))

    # die outline
    outline = numpy.zeros((height, width))
    outline[margin - 1, margin - 1:margin + columns + 1] = 1.0
    outline[margin + rows, margin - 1:margin + columns + 1] = 1.0
    outline[margin - 1:margin + rows + 1, margin - 1] = 1.0
    outline[margin - 1:margin + rows + 1, margin + columns] = 1.0
    paint(canvas, outline, OUTLINE)

    # legend
    entry_width = (width - 2 * margin) // legend_columns
    for index, (label, colour) in enumerate(legend_entries):
        left = margin + (index % legend_columns) * entry_width
        top = margin + rows + 10 + (index // legend_columns) * legend_row
        swatch = numpy.zeros((height, width))
        swatch[top:top + legend_size, left:left + legend_size] = 1.0
        paint(canvas, swatch, colour)
        frame = numpy.zeros((height, width))
        frame[top, left:left + legend_size] = frame[top + legend_size - 1, left:left + legend_size] = 1.0
        frame[top:top + legend_size, left] = frame[top:top + legend_size, left + legend_size - 1] = 1.0
        paint(canvas, frame, OUTLINE)
        baseline = top + legend_size - 2
        paint(canvas, text_alpha(label, legend_size + 2, left + legend_size + 6, baseline, width, height), TEXT)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    write_png(arguments.out, canvas, {
        "Title": f"{os.path.basename(arguments.def_file)}: standard cells by unit, SRAMs by bank and column",
        "Comment": "generated by flow/unit_picture.py (make unit-picture); not edited by hand",
        "Software": "flow/unit_picture.py",
    })
    for index, (label, _, _) in enumerate(UNITS):
        print(f"unit_picture: {label}: {named[index]} cells by name, {traced[index]} traced")
    if spares:
        print(f"unit_picture: {len(spares)} spare cells marked")
    if trunk_links:
        print(f"unit_picture: {len(trunk_links)} trunk links and {len(taps)} taps marked")
    if arguments.base_def:
        print(f"unit_picture: {len(added)} cells new against {arguments.base_def} marked")
    print(f"unit_picture: {width} x {height} pixels, {pitch / units:.2f} um a pixel, written to {arguments.out}")


if __name__ == "__main__":
    main()
