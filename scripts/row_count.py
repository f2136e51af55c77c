"""Counts what the south row must carry on the layout after the clock tree.

Reads a DEF of the tree's database, the LEF views and the router's first
report of the route after the tree. The south row is the band between the
core's lower edge and the lower SRAM row, from the west edge of the first
SRAM column to the east edge of the column given. It writes:

- the cells placed in the row by kind, with their area and pins;
- the nets across vertical cuts through the row, by kind, with how many of
  them are driven by repair buffers, against the row's horizontal tracks
  after the global router's layer adjustments;
- the excess of the router's report in the row, by layer direction.

Net kinds come from the registers that a net's logic cone starts and ends
at, traced through combinational cells, so a net between repair buffers
takes the kind of the logic that it carries.
"""
import argparse
import collections
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}
REGISTER = re.compile(r"__(s?e?df|dl[xr]t)")
GATE = re.compile(r"__sdlclkp_")
REPAIR = re.compile(r"^(rebuffer|split|wire|max_length|load_slew|hold|input|output)\d+$")
STAGING = re.compile(r"^u_write_side\.u_writer\.gen_stream\[(\d+|\*)\]\.gen_entry\[(\d+|\*)\]\.")


def fail(message):
    print(f"row_count: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "RECT" and macro and pin and pin not in pins[macro]:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    pins[macro][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return sizes, pins


def read_tracks(tech_lef):
    layers = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words[:1] == ["DIRECTION"]:
                layers.setdefault(layer, {})["direction"] = words[1]
            elif layer and words[:1] == ["PITCH"]:
                layers.setdefault(layer, {})["pitch"] = float(words[1])
    return layers


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    section = None
    text = ""
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith(("COMPONENTS", "PINS", "NETS")) and section is None:
                section = line.split()[0]
                continue
            if line.startswith("END ") and section and line.split()[1] == section:
                section = None
                continue
            if section is None:
                continue
            text += line
            if ";" not in line:
                continue
            record, text = text.replace("\n", " "), ""
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", record)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units, orient)
            elif section == "PINS":
                name = record.split()[1]
                match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
                if match:
                    ports[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
            elif section == "NETS":
                name = record.split()[1]
                head = record.split("+ ROUTED")[0]
                use = re.search(r"\+ USE (\w+)", record)
                nets[name] = (re.findall(r"\( (\S+) (\S+) \)", head), use.group(1) if use else "SIGNAL")
    if units is None:
        fail(f"{path} has no UNITS line")
    if not components or not nets:
        fail(f"{path} has no components or no nets")
    return components, ports, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF views")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--congestion", required=True, help="the router's report of its first route")
    parser.add_argument("--settings", required=True, help="the flow's settings, for the layer adjustments")
    parser.add_argument("--last-column", type=int, default=1, help="last SRAM column under which the row is counted")
    parser.add_argument("--cuts", default="300,450,600", help="x of the vertical cuts, um")
    args = parser.parse_args()

    sizes, lef_pins = read_lef_sizes(args.lef)
    layers = read_tracks(args.tech_lef)
    components, ports, nets = read_def(args.def_path)
    with open(args.settings) as handle:
        match = re.search(r"^array set layer_adjustment \{([^}]*)\}", handle.read(), re.M)
    if not match:
        fail(f"{args.settings} sets no layer_adjustment array")
    words = match.group(1).split()
    adjustments = {words[i]: float(words[i + 1]) for i in range(0, len(words) - 1, 2)}

    # SRAM columns and the row
    blocks = [(x, y, master, orient) for master, x, y, orient in components.values() if master in lef_pins
              and sizes.get(master, (0, 0))[0] > 100]
    if not blocks:
        fail("no SRAM in the DEF")

    def box(master, x, y, orient):
        width, height = sizes[master]
        if orient in ("N", "S", "FN", "FS"):
            return x, y, x + width, y + height
        return x, y, x + height, y + width

    boxes = [box(master, x, y, orient) for x, y, master, orient in blocks]
    columns = sorted({(round(b[0], 3), round(b[2], 3)) for b in boxes})
    if args.last_column >= len(columns):
        fail(f"there are {len(columns)} SRAM columns, no column {args.last_column}")
    x_low, x_high = columns[0][0], columns[args.last_column][1]
    y_high = min(b[1] for b in boxes)
    rows_y = [y for master, x, y, orient in components.values() if "tapvpwrvgnd" in master]
    y_low = min(rows_y) if rows_y else 0.0
    print(f"South row: x {x_low:.1f} to {x_high:.1f} um, y {y_low:.1f} to {y_high:.1f} um "
          f"(SRAM columns 0 to {args.last_column})")

    height = y_high - y_low
    print("\nHorizontal tracks across a vertical cut of the row, after the layer adjustments:")
    total = 0
    for layer in sorted(layers):
        info = layers[layer]
        if info.get("direction") != "HORIZONTAL" or "pitch" not in info or not layer.startswith("met"):
            continue
        if layer not in adjustments:
            continue
        tracks = height / info["pitch"]
        left = tracks * (1 - adjustments[layer])
        total += left
        print(f"  {layer}  pitch {info['pitch']:.2f} um  {tracks:6.0f} tracks  {left:6.0f} left")
    if total == 0:
        fail("no horizontal layer with an adjustment was given")
    print(f"  total  {total:6.0f} left")

    def location(inst, pin):
        if inst == "PIN":
            return ports.get(pin)
        component = components.get(inst)
        if not component:
            return None
        master, x, y, orient = component
        if master in lef_pins and pin.replace("\\", "") in lef_pins[master] and sizes[master][0] > 100:
            px, py = lef_pins[master][pin.replace("\\", "")]
            width = sizes[master][0]
            if orient == "E":
                return x + py, y + width - px
            if orient == "FW":
                return x + py, y + px
            if orient == "N":
                return x + px, y + py
            fail(f"SRAM orientation {orient} is not handled")
        width, height_ = sizes.get(master, (0, 0))
        if orient in ("N", "S", "FN", "FS"):
            return x + width / 2, y + height_ / 2
        return x + height_ / 2, y + width / 2

    # connectivity
    driver = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for name, (connections, use) in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if pin in OUTPUTS:
                driver[name] = (inst, pin)
                outputs[inst].append(name)
            else:
                loads[name].append((inst, pin))
                inputs[inst].append(name)

    def master_of(inst):
        return components[inst][0] if inst in components else ""

    def register_group(inst):
        return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*", "", inst.replace("\\", "")))

    sys.setrecursionlimit(200000)
    forward_memo = {}
    backward_memo = {}

    def forward(net):
        if net in forward_memo:
            return forward_memo[net]
        forward_memo[net] = frozenset()
        found = set()
        for inst, pin in loads[net]:
            master = master_of(inst)
            if REGISTER.search(master) or master in lef_pins and sizes[master][0] > 100:
                found.add(register_group(inst))
            elif not GATE.search(master):
                for out in outputs[inst]:
                    found |= forward(out)
        forward_memo[net] = frozenset(found)
        return forward_memo[net]

    def backward(net):
        if net in backward_memo:
            return backward_memo[net]
        backward_memo[net] = frozenset()
        found = set()
        source = driver.get(net)
        if source:
            inst = source[0]
            master = master_of(inst)
            if REGISTER.search(master) or master in lef_pins and sizes[master][0] > 100:
                found.add(register_group(inst))
            elif not GATE.search(master):
                for into in inputs[inst]:
                    if nets[into][1] == "SIGNAL":
                        found |= backward(into)
        backward_memo[net] = frozenset(found)
        return backward_memo[net]

    def clock_root(net):
        for _ in range(64):
            source = driver.get(net)
            if not source:
                return "core_clk"
            inst, pin = source
            if pin == "GCLK":
                return inst
            into = [n for n in inputs[inst] if nets[n][1] == "CLOCK"]
            if not into:
                return "core_clk"
            net = into[0]
        fail(f"clock net {net} has no root within 64 levels")

    def net_kind(name):
        connections, use = nets[name]
        pins = [pin for inst, pin in connections]
        if use == "CLOCK":
            root = clock_root(name).replace("\\", "")
            if STAGING.match(root):
                return "clock: write staging branches"
            if root == "core_clk":
                return "clock: core_clk above the gates"
            return "clock: other gated branches"
        if "SCE" in pins or any(inst == "PIN" and pin.startswith(("scan_en", "test_mode"))
                                for inst, pin in connections):
            return "scan enable and test mode"
        if all(pin in OUTPUTS or pin == "SCD" for pin in pins):
            return "scan links"
        ends = forward(name)
        starts = backward(name)
        if any(STAGING.match(group) for group in ends):
            return "data into the write staging"
        if any(STAGING.match(group) for group in starts):
            return "data out of the write staging"
        if any(group.startswith("u_write_side.") for group in starts | ends):
            return "write select, address and control"
        return "other"

    # cells in the row
    cell_rows = collections.defaultdict(lambda: [0, 0.0, 0])
    clock_cells = set()
    for name, (connections, use) in nets.items():
        if use == "CLOCK":
            source = driver.get(name)
            if source and not GATE.search(master_of(source[0])):
                clock_cells.add(source[0])
    pin_count = collections.Counter()
    for name, (connections, use) in nets.items():
        for inst, pin in connections:
            pin_count[inst] += 1
    for inst, (master, x, y, orient) in components.items():
        if not (x_low <= x < x_high and y_low <= y < y_high):
            continue
        if re.search(r"__(tapvpwrvgnd|fill|decap)", master) or master not in sizes:
            continue
        if inst.startswith("spare_"):
            kind = "spare cells"
        elif REGISTER.search(master):
            kind = "registers"
        elif GATE.search(master):
            kind = "clock gates"
        elif inst in clock_cells:
            kind = "clock tree cells"
        elif REPAIR.match(inst):
            kind = "repair buffers"
        else:
            kind = "other logic"
        width, height_ = sizes[master]
        row = cell_rows[kind]
        row[0] += 1
        row[1] += width * height_
        row[2] += pin_count[inst]
    area = (x_high - x_low) * (y_high - y_low)
    used = sum(row[1] for row in cell_rows.values())
    print(f"\nCells in the row ({area:,.0f} um2, {100 * used / area:.1f}% used):")
    print(f"  {'kind':24s} {'cells':>6s} {'area um2':>9s} {'share':>6s} {'pins':>6s}")
    for kind in ("registers", "clock gates", "clock tree cells", "repair buffers", "spare cells", "other logic"):
        count, cell_area, pins = cell_rows.get(kind, [0, 0.0, 0])
        print(f"  {kind:24s} {count:6d} {cell_area:9.0f} {100 * cell_area / used:5.1f}% {pins:6d}")

    # nets across the cuts
    cuts = [float(value) for value in args.cuts.split(",")]
    crossing = {cut: collections.Counter() for cut in cuts}
    repaired = {cut: collections.Counter() for cut in cuts}
    for name, (connections, use) in nets.items():
        if use in ("POWER", "GROUND"):
            continue
        points = [location(inst, pin) for inst, pin in connections]
        points = [point for point in points if point]
        if len(points) < 2:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        if min(ys) >= y_high:
            continue
        kind = None
        for cut in cuts:
            if min(xs) < cut < max(xs):
                kind = kind or net_kind(name)
                crossing[cut][kind] += 1
                source = driver.get(name)
                if source and REPAIR.match(source[0]):
                    repaired[cut][kind] += 1
    kinds = sorted({kind for counts in crossing.values() for kind in counts},
                   key=lambda kind: -sum(crossing[cut][kind] for cut in cuts))
    print(f"\nNets across vertical cuts of the row (driven by a repair buffer in brackets), "
          f"against {total:.0f} tracks:")
    print("  " + f"{'kind':36s}" + "".join(f"{'x = %.0f' % cut:>14s}" for cut in cuts))
    for kind in kinds:
        print("  " + f"{kind:36s}" + "".join(
            f"{'%d (%d)' % (crossing[cut][kind], repaired[cut][kind]):>14s}" for cut in cuts))
    print("  " + f"{'all':36s}" + "".join(
        f"{'%d (%d)' % (sum(crossing[cut].values()), sum(repaired[cut].values())):>14s}" for cut in cuts))

    # the router's excess in the row
    excess = collections.Counter()
    records = 0
    direction = None
    with open(args.congestion) as handle:
        for line in handle:
            match = re.match(r"violation type: (Horizontal|Vertical) congestion", line)
            if match:
                direction = match.group(1).lower()
                continue
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                over = int(match.group(2)) - int(match.group(1))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                records += 1
                x1, y1, x2, y2 = (float(value) for value in match.groups())
                if x_low <= (x1 + x2) / 2 < x_high and (y1 + y2) / 2 < y_high + 8:
                    excess[direction] += over
    if records == 0:
        fail(f"no gcell record in {args.congestion}")
    print(f"\nRouter's excess in the row and its halo: {excess['horizontal']} horizontal, "
          f"{excess['vertical']} vertical (usage over capacity, summed over {records} reported gcells)")


if __name__ == "__main__":
    main()
