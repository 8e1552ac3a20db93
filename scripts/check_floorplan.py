#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

UTILISATION = 53.0
UTILISATION_TOLERANCE = 1.0
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.01
MIN_CHANNEL = 14.0
SCAN_CHAINS = 16
LANES = 4
TOP_ROUTING_LAYER = "M7"
MIDDLE_WINDOW = 0.2

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            included = re.match(r"\s*include\s+.*?([\w.]+\.mk)\s*$", line)
            if included:
                settings.update(read_config(os.path.join(os.path.dirname(path), included.group(1))))
                continue
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(platform):
    masters = {}
    layers = []
    files = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not files:
        raise OSError(f"no LEF files under {platform}/lef")
    for path in files:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", text, re.M):
            if match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z_]+(?: [A-Z_]+)?)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                rect = re.search(r"RECT ([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", pin.group(2))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rect": tuple(float(value) for value in rect.groups()) if rect else None,
                }
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters, layers


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "wires": set()}
    with open(path) as stream:
        lines = stream.read().splitlines()
    section = None
    body = []
    for line in lines:
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                layout["die"] = tuple(numbers[:4])
            elif stripped.startswith("ROW "):
                fields = stripped.split()
                layout["rows"].append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
            elif re.match(r"(COMPONENTS|PINS|NETS|BLOCKAGES) \d+", stripped):
                section = stripped.split()[0]
                body = []
            continue
        if stripped == f"END {section}":
            parse_section(layout, section, body)
            section = None
        else:
            body.append(stripped)
    if "die" not in layout or "units" not in layout or not layout["components"]:
        raise ValueError(f"{path} has no die, units or components")
    return layout


def parse_section(layout, section, body):
    for statement in statements(body):
        if section == "COMPONENTS":
            fields = statement.split()
            placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            source = re.search(r"\+ SOURCE (\w+)", statement)
            layout["components"][fields[1]] = {
                "master": fields[2],
                "status": placement.group(1) if placement else "UNPLACED",
                "x": int(placement.group(2)) if placement else None,
                "y": int(placement.group(3)) if placement else None,
                "orient": placement.group(4) if placement else None,
                "source": source.group(1) if source else "NETLIST",
                "pins": {},
            }
        elif section == "PINS":
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            pin = {"use": use.group(1) if use else "SIGNAL", "layer": None}
            if layer and placement:
                x = int(placement.group(2))
                y = int(placement.group(3))
                corners = [int(value) for value in layer.groups()[1:]]
                pin.update(layer=layer.group(1),
                           rect=(x + corners[0], y + corners[1], x + corners[2], y + corners[3]))
            layout["pins"][name] = pin
        elif section == "NETS":
            name = statement.split()[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            layout["nets"][name] = connections
            for connection in connections:
                if connection[0] != "PIN" and connection[0] in layout["components"]:
                    layout["components"][connection[0]]["pins"][connection[1]] = name
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
                layout["wires"].add(layer)
        elif section == "BLOCKAGES":
            rect = re.search(r"PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if rect:
                layout["blockages"].append(tuple(int(value) for value in rect.groups()))


def pin_side(masters, master, orient):
    rects = [pin["rect"] for pin in masters[master]["pins"].values()
             if pin["use"] == "SIGNAL" and pin["rect"]]
    width = masters[master]["width"]
    west = sum(1 for rect in rects if rect[0] <= 0.05)
    east = sum(1 for rect in rects if rect[2] >= width - 0.05)
    side = "west" if west >= east else "east"
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed layout")
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--reference", help="an earlier layout whose ports must keep their edges, order and places")
    parser.add_argument("--pin-tolerance", type=float, default=1.0,
                        help="um a pin may lie from its scaled place in the reference")
    parser.add_argument("--chain-spread", type=float,
                        help="percent by which the longest chain may exceed its clock domain's mean")
    arguments = parser.parse_args()

    try:
        settings = read_config(arguments.config)
        masters, routing_layers = read_lefs(arguments.platform)
        layout = read_def(arguments.def_file)
        reference = read_def(arguments.reference) if arguments.reference else None
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL: cannot read the inputs: {error}")
        return 1

    units = layout["units"]
    components = layout["components"]
    unknown = sorted({item["master"] for item in components.values() if item["master"] not in masters})
    if unknown:
        print(f"FAIL: masters without a LEF view, such as {unknown[0]}")
        return 1

    # settings
    check(float(settings.get("FLOORPLAN_UTILIZATION", 0)) == UTILISATION, "flow utilisation setting is not 53")
    check(float(settings.get("FLOORPLAN_ASPECT_RATIO", 0)) == ASPECT_RATIO, "flow aspect ratio setting is not 2")
    check(int(settings.get("SCAN_CHAINS", 0)) == SCAN_CHAINS, "flow scan chain setting is not 16")
    check(settings.get("MAX_ROUTING_LAYER") == TOP_ROUTING_LAYER, "flow top routing layer is not M7")
    check(settings.get("MIN_ROUTING_LAYER") in routing_layers[:2], "flow bottom routing layer is above M2")

    # outline and utilisation
    die = layout["die"]
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    check(abs(die_height / die_width - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
          f"outline {die_width:.3f} x {die_height:.3f} um is not twice as tall as wide")
    if not layout["rows"]:
        print("FAIL: no rows")
        return 1
    site_width = min(row[3] for row in layout["rows"])
    row_ys = sorted({row[1] for row in layout["rows"]})
    row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
    core = (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[0] + row[2] * row[3] for row in layout["rows"]),
            max(row[1] for row in layout["rows"]) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2

    def area(item):
        master = masters[item["master"]]
        return master["width"] * master["height"]

    macros = {name: item for name, item in components.items() if masters[item["master"]]["class"].startswith("BLOCK")}
    cells = {name: item for name, item in components.items() if name not in macros}
    spares = {name for name in cells if name.startswith("spare_")}
    macro_area = sum(area(item) for item in macros.values())
    netlist_area = sum(area(item) for name, item in cells.items()
                       if item["source"] not in ("TIMING", "DIST") and name not in spares)
    placed_area = sum(area(item) for item in cells.values())
    # the target holds for the routed block: netlist cells count with the growth that the flow expects
    growth = float(settings.get("FLOORPLAN_CELL_GROWTH", 0))
    check(1.0 <= growth <= 1.3, f"flow cell growth setting {growth} is outside 1.0 to 1.3")
    spare_area = float(settings.get("FLOORPLAN_SPARE_AREA", 0))
    check(spare_area > 0 or not spares, f"{len(spares)} spare cells, but the flow counts no spare area")
    utilisation = 100.0 * (netlist_area * growth + spare_area + macro_area) / core_area
    placed_utilisation = 100.0 * (placed_area + macro_area) / core_area
    check(abs(utilisation - UTILISATION) <= UTILISATION_TOLERANCE,
          f"utilisation {utilisation:.2f}% is more than a point from 53%")

    # macros: grid, orientation, columns, channels and keep-outs
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    check(halo_x > 0 and halo_y > 0, "flow sets no keep-out beside macros")
    boxes = {}
    for name, item in macros.items():
        master = masters[item["master"]]
        width, height = master["width"] * units, master["height"] * units
        if item["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (item["x"], item["y"], item["x"] + round(width), item["y"] + round(height))
    buffers = {}
    banks = {}
    for name, item in macros.items():
        lane = re.match(r"u_buffer(\d)[./]u_sram_(lo|hi)[./]u_macro$", name)
        bank = re.match(r"u_interleaver(\d)[./]u_bank_(near|far)[./]u_macro$", name)
        if lane:
            buffers[name] = int(lane.group(1))
        elif bank:
            banks[name] = int(bank.group(1))
        else:
            check(False, f"macro {name} belongs to no column")
    check(len(buffers) == 2 * LANES, f"{len(buffers)} buffer macros, not {2 * LANES}")
    check(len(banks) == 4, f"{len(banks)} bank macros, not 4")
    band = (core[3] - core[1]) / LANES
    middle = (core[1] + core[3]) / 2
    for name, box in boxes.items():
        item = macros[name]
        check(item["status"] == "FIXED", f"macro {name} is not fixed")
        check((box[0] - core[0]) % site_width == 0 and (box[1] - core[1]) % row_height == 0,
              f"macro {name} is off the placement grid")
        check(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3],
              f"macro {name} leaves the core")
        wanted = "east" if name in buffers else "west"
        check(pin_side(masters, item["master"], item["orient"]) == wanted,
              f"macro {name} ({item['orient']}) has its pins away from the logic")
        if name in buffers:
            lane = buffers[name]
            check(core[1] + lane * band <= box[1] and box[3] <= core[1] + (lane + 1) * band,
                  f"macro {name} is outside the band of lane {lane}")
        if name in banks:
            south = banks[name] == 0
            check(box[3] <= middle if south else box[1] >= middle,
                  f"macro {name} is outside the half of line lane {banks[name]}")
        west_edge = core[0]
        east_edge = core[2]
        for other, other_box in boxes.items():
            if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            check(other_box[2] <= box[0] or other_box[0] >= box[2], f"macros {name} and {other} overlap")
            if other_box[2] <= box[0]:
                west_edge = max(west_edge, other_box[2])
            if other_box[0] >= box[2]:
                east_edge = min(east_edge, other_box[0])
        for side, gap in (("west", box[0] - west_edge), ("east", east_edge - box[2])):
            check(gap == 0 or gap / units >= MIN_CHANNEL,
                  f"channel {side} of {name} is {gap / units:.2f} um, under {MIN_CHANNEL} um")
        keep_out = (box[0] - halo_x * units, box[1] - halo_y * units, box[2] + halo_x * units, box[3] + halo_y * units)
        check(any(blockage[0] <= keep_out[0] + 1 and blockage[1] <= keep_out[1] + 1 and
                  blockage[2] >= keep_out[2] - 1 and blockage[3] >= keep_out[3] - 1
                  for blockage in layout["blockages"]),
              f"macro {name} has no placement blockage over its keep-out")
        intruders = [cell for cell, item in cells.items() if item["x"] is not None and
                     item["x"] < keep_out[2] and item["x"] + masters[item["master"]]["width"] * units > keep_out[0] and
                     item["y"] < keep_out[3] and item["y"] + masters[item["master"]]["height"] * units > keep_out[1]]
        check(not intruders, f"{len(intruders)} cells inside the keep-out of {name}, such as {intruders[:1]}")
    for group, count in ((buffers, 1), (banks, 1)):
        check(len({boxes[name][0] for name in group}) == count, "macros of one column are not aligned")

    # pins by the port table
    def side_of(rect):
        if rect[0] <= die[0]:
            return "west"
        if rect[2] >= die[2]:
            return "east"
        if rect[3] >= die[3]:
            return "north"
        if rect[1] <= die[1]:
            return "south"
        return "inside"

    table = [
        (r"host_data(\d)\[\d+\]|lclk(\d)|lane_rst_n(\d)", "west", "band"),
        (r"ft_out\[\d+\]", "west", None),
        (r"ft_in\[\d+\]", "east", None),
        (r"line_data0\[\d+\]", "east", "south"),
        (r"line_data1\[\d+\]", "east", "north"),
        (r"line_valid|cfg_\w+(\[\d+\])?|cclk|core_rst_n", "east", "middle"),
        (r"scan_(en|mode|in\[\d+\]|out\[\d+\])", "north", None),
    ]
    top_index = routing_layers.index(TOP_ROUTING_LAYER)
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not check(pin["layer"] is not None, f"port {name} is not placed"):
            continue
        check(routing_layers.index(pin["layer"]) <= top_index, f"port {name} is on {pin['layer']}")
        centre = (pin["rect"][1] + pin["rect"][3]) / 2
        for pattern, side, place in table:
            match = re.fullmatch(pattern, name)
            if not match:
                continue
            found = side_of(pin["rect"])
            check(found == side, f"port {name} is " + ("inside the die" if found == "inside" else f"on the {found} edge")
                  + f", not on the {side} edge")
            if place == "band":
                lane = int(next(group for group in match.groups() if group is not None))
                check(core[1] + lane * band <= centre <= core[1] + (lane + 1) * band,
                      f"port {name} is outside the band of lane {lane}")
            elif place == "south":
                check(centre <= middle, f"port {name} is not in the south half")
            elif place == "north":
                check(centre >= middle, f"port {name} is not in the north half")
            elif place == "middle":
                check(abs(centre - middle) <= MIDDLE_WINDOW * (core[3] - core[1]) / 2,
                      f"port {name} is not at mid-height")
            break
        else:
            check(False, f"port {name} is not in the port table")
    for name, pin in layout["pins"].items():
        match = re.fullmatch(r"ft_out\[(\d+)\]", name)
        partner = layout["pins"].get(f"ft_in[{match.group(1)}]") if match else None
        if partner and pin.get("rect") and partner.get("rect"):
            check(pin["rect"][1] == partner["rect"][1], f"{name} and its ft_in bit are at different heights")

    # ports on the reference's edges, in its order, at the same share of each edge
    if reference:
        old_die = reference["die"]

        def edge_place(rect, outline, side):
            if side in ("west", "east"):
                return ((rect[1] + rect[3]) / 2 - outline[1]) / (outline[3] - outline[1])
            return ((rect[0] + rect[2]) / 2 - outline[0]) / (outline[2] - outline[0])

        def old_side(rect):
            if rect[0] <= old_die[0]:
                return "west"
            if rect[2] >= old_die[2]:
                return "east"
            if rect[3] >= old_die[3]:
                return "north"
            return "south" if rect[1] <= old_die[1] else "inside"

        old_pins = {name: pin for name, pin in reference["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        new_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        check(set(old_pins) == set(new_pins), "ports differ from the reference layout")
        order = {}
        worst = 0.0
        for name in sorted(set(old_pins) & set(new_pins)):
            old, new = old_pins[name], new_pins[name]
            if not old.get("rect") or not new.get("rect"):
                continue
            side = old_side(old["rect"])
            if not check(side_of(new["rect"]) == side, f"port {name} left the {side} edge of the reference"):
                continue
            length = (die[3] - die[1]) if side in ("west", "east") else (die[2] - die[0])
            offset = abs(edge_place(new["rect"], die, side) - edge_place(old["rect"], old_die, side)) * length / units
            worst = max(worst, offset)
            check(offset <= arguments.pin_tolerance,
                  f"port {name} lies {offset:.2f} um from its place in the reference")
            order.setdefault(side, []).append((edge_place(old["rect"], old_die, side),
                                               edge_place(new["rect"], die, side), name))
        for side, places in order.items():
            old_order = [name for _, _, name in sorted(places)]
            new_order = [name for _, _, name in sorted(places, key=lambda place: (place[1], place[0]))]
            check(old_order == new_order, f"ports on the {side} edge are not in the reference's order")
        print(f"ports against the reference: {len(new_pins)} ports, farthest {worst:.2f} um from its scaled place")

    # routing layers of any wiring already in the layout
    for layer in layout["wires"]:
        check(layer in routing_layers and routing_layers.index(layer) <= top_index, f"signal wiring on {layer}")

    # scan chains, traced through repair buffers
    def is_repeater(master):
        return re.match(r"(BUF|HB|INV)", master) is not None

    def loads(net, seen=None):
        found = []
        for owner, pin in layout["nets"].get(net, []):
            if owner == "PIN":
                found.append(("PIN", pin))
                continue
            item = components[owner]
            if masters[item["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                continue
            if is_repeater(item["master"]):
                found.extend(loads(item["pins"].get("Y"), seen))
            else:
                found.append((owner, pin))
        return found

    def upstream(net, through):
        for _ in range(64):
            source = None
            for owner, pin in layout["nets"].get(net, []):
                if owner == "PIN":
                    return ("PIN", pin)
                if masters[components[owner]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    source = owner
            if source is None:
                return None
            master = components[source]["master"]
            if master.startswith(("DFF", "SDF")) or not through(master):
                return (source, master)
            net = components[source]["pins"].get("CLK" if master.startswith("ICG") else "A")
        return None

    roots = {}

    def clock_root(name):
        if name not in roots:
            root = upstream(components[name]["pins"].get("CLK"), lambda master: True)
            roots[name] = root[1] if root and root[0] == "PIN" else None
        return roots[name]

    # a first synchroniser stage: a flop of another clock within three gates of D,
    # and no functional load but the D of one flop of its own clock
    def first_stage(name):
        clock = clock_root(name)
        nets = [components[name]["pins"].get("D")]
        foreign = False
        for _ in range(3):
            inputs = []
            for net in nets:
                source = upstream(net, lambda master: False)
                if source is None or source[0] == "PIN" or masters[source[1]]["class"].startswith("BLOCK"):
                    continue
                if source[1].startswith(("DFF", "SDF")):
                    foreign = foreign or clock_root(source[0]) != clock
                    continue
                inputs.extend(net for pin, net in components[source[0]]["pins"].items()
                              if masters[source[1]]["pins"].get(pin, {}).get("direction") == "INPUT")
            nets = inputs
        functional = [load for load in loads(components[name]["pins"].get("QN"))
                      if load[1] != "SI" and not (load[0] == "PIN" and load[1].startswith("scan_out"))]
        return (foreign and len(functional) == 1 and functional[0][1] == "D"
                and components[functional[0][0]]["master"].startswith(("DFF", "SDF"))
                and clock_root(functional[0][0]) == clock)

    scan_flops = {name for name, item in components.items() if item["master"].startswith("SDF") and name not in spares}
    on_chain = {}
    chains = 0
    for chain in range(SCAN_CHAINS):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if not check(start in layout["pins"] and end in layout["pins"], f"chain {chain} has no scan ports"):
            continue
        net = next((net for net, connections in layout["nets"].items() if ("PIN", start) in connections), None)
        flops = []
        while True:
            steps = [load for load in loads(net) if load[1] == "SI" or load == ("PIN", end)]
            if len(steps) != 1:
                check(False, f"chain {chain} breaks after {len(flops)} flops")
                break
            if steps[0] == ("PIN", end):
                break
            flop = steps[0][0]
            if flop in on_chain or len(flops) > len(components):
                check(False, f"chain {chain} loops at {flop}")
                break
            flops.append(flop)
            on_chain[flop] = chain
            net = components[flop]["pins"].get("QN")
        if not flops:
            continue
        chains += 1
        wanted = f"lclk{chain // 2}" if chain < 2 * LANES else "cclk"
        others = [flop for flop in flops if clock_root(flop) != wanted]
        check(not others, f"chain {chain} holds {len(others)} flops not on {wanted}, such as {others[:1]}")
        check(not first_stage(flops[-1]), f"chain {chain} ends on a first synchroniser stage, {flops[-1]}")
        stages = [flop for flop in flops[:-1] if first_stage(flop)]
        check(not stages, f"chain {chain} holds {len(stages)} first synchroniser stages, such as {stages[:1]}")
        enable = [flop for flop in flops
                  if upstream(components[flop]["pins"].get("SE"), is_repeater) != ("PIN", "scan_en")]
        check(not enable, f"chain {chain} has {len(enable)} flops whose SE is not on scan_en")
    check(chains == SCAN_CHAINS, f"{chains} scan chains, not {SCAN_CHAINS}")
    loose = sorted(scan_flops - set(on_chain))
    check(not loose, f"{len(loose)} scan flops on no chain, such as {loose[:1]}")
    spare_flops = [name for name, item in components.items() if item["master"].startswith("SDF") and name in spares]
    check(not [name for name in spare_flops if name in on_chain], "a spare flop is on a chain")
    lengths = [list(on_chain.values()).count(chain) for chain in range(SCAN_CHAINS)]
    spreads = []
    for domain, members in (("lclk0", [0, 1]), ("lclk1", [2, 3]), ("lclk2", [4, 5]), ("lclk3", [6, 7]),
                            ("cclk", list(range(2 * LANES, SCAN_CHAINS)))):
        mean = sum(lengths[chain] for chain in members) / len(members)
        spread = 100.0 * (max(lengths[chain] for chain in members) / mean - 1) if mean else 0.0
        spreads.append(f"{domain} {spread:.1f}%")
        if arguments.chain_spread is not None:
            check(spread <= arguments.chain_spread,
                  f"longest {domain} chain is {spread:.1f}% over its mean, above {arguments.chain_spread}%")

    print(f"die {die_width:.3f} x {die_height:.3f} um, core {(core[2] - core[0]) / units:.3f} x "
          f"{(core[3] - core[1]) / units:.3f} um")
    print(f"utilisation {utilisation:.2f}% of netlist cells with growth and macros, {placed_utilisation:.2f}% with taps "
          f"and repair cells ({len(cells)} cells, {len(macros)} macros)")
    print(f"scan chains {chains}, lengths {min(lengths)} to {max(lengths)}, {len(on_chain)} scan flops, "
          f"longest over the domain's mean: {', '.join(spreads)}")
    if spares:
        print(f"spare cells {len(spares)}, {len(spare_flops)} of them flops, none on a chain")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
