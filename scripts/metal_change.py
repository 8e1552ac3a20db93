#!/usr/bin/env python3
"""Wires, vias and layers that a metal-only change adds and removes, from the DEF before and after."""
import argparse
import re
import sys
from collections import Counter, defaultdict

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS", "GROUPS")


def fail(message):
    print(f"metal change: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Header lines and the text of each section, and the nets with their pins and routing."""
    header = []
    sections = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        current = None
        lines = []
        ended = False
        for line in stream:
            if line.startswith("#"):
                continue
            word = line.split()[0] if line.split() else ""
            if current is None:
                if word in SECTIONS:
                    current, lines = word, []
                elif word == "END" and line.split()[1:] == ["DESIGN"]:
                    ended = True
                else:
                    header.append(line.rstrip())
            elif word == "END" and line.split()[1:2] == [current]:
                sections[current] = lines
                current = None
            else:
                lines.append(line.rstrip())
    if not ended or current is not None:
        fail(f"{path} is cut short")
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in sections:
            fail(f"{path} has no {name} section")
    return header, sections


def split_statements(lines, path, section):
    statements = []
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            statements.append(" ".join(buffer))
            buffer = []
    if buffer:
        fail(f"{path}: {section} ends inside a statement")
    return statements


def via_layers(sections):
    """Cut and metal layers of the vias that the DEF defines; the technology's VIAnm are added on demand."""
    layers = {}
    for statement in split_statements(sections.get("VIAS", []), "DEF", "VIAS"):
        name = statement.split()[1]
        found = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement))
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if match:
            found.update(match.groups())
        layers[name] = sorted(found)
    return layers


def layers_of_via(name, defined):
    if name in defined:
        return defined[name]
    match = re.fullmatch(r"VIA(\d)(\d)\w*", name)
    if not match:
        fail(f"via {name} is neither defined in the DEF nor named after its layers")
    low, high = match.groups()
    return [f"M{low}", f"V{low}", f"M{high}"]


def parse_net(statement, path):
    """Pins and routing elements of one net: (layer, kind, shape) items, with the length of each wire."""
    body = statement.rstrip(";").strip()
    match = re.match(r"- (\S+)\s*(.*)$", body)
    if not match:
        fail(f"{path}: cannot read the net '{body[:80]}'")
    name, rest = match.groups()
    parts = re.split(r"\s\+\s(?=[A-Z])", " " + rest)
    pins = []
    elements = []
    for part in parts:
        part = part.strip()
        if not part:
            continue
        if part.startswith("("):
            pins += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part)
            continue
        if part.startswith(("+ ROUTED", "ROUTED", "+ FIXED", "FIXED", "+ COVER", "COVER", "+ NOSHIELD", "NOSHIELD")):
            routing = re.sub(r"^\+?\s*(ROUTED|FIXED|COVER|NOSHIELD)\s+", "", part)
            for segment in re.split(r"\sNEW\s", " " + routing):
                elements += parse_segment(segment.strip(), name, path)
            continue
        if re.match(r"\+?\s*(USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY|ORIGINAL|PATTERN|ESTCAP|SHIELDNET|FIXEDBUMP|FREQUENCY)\b", part):
            continue
        fail(f"{path}: net {name}: cannot read '{part[:60]}'")
    return name, sorted(pins), elements


def parse_segment(text, net, path):
    tokens = re.findall(r"\([^)]*\)|\S+", text)
    if not tokens:
        return []
    layer = tokens[0]
    index = 1
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        index += 2 if tokens[index] != "TAPER" else 1
    elements = []
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            values = token.strip("()").split()
            if len(values) not in (2, 3):
                fail(f"{path}: net {net}: cannot read the point {token}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and (x, y) != point:
                if x != point[0] and y != point[1]:
                    fail(f"{path}: net {net}: a diagonal wire on {layer}")
                ends = tuple(sorted([point, (x, y)]))
                elements.append((layer, "wire", ends, abs(x - point[0]) + abs(y - point[1])))
            point = (x, y)
            index += 1
        elif token == "RECT":
            values = tokens[index + 1].strip("()").split()
            if point is None or len(values) != 4:
                fail(f"{path}: net {net}: cannot read a RECT")
            box = (point[0] + int(values[0]), point[1] + int(values[1]), point[0] + int(values[2]), point[1] + int(values[3]))
            elements.append((layer, "rect", box, 0))
            index += 2
        elif token == "VIRTUAL":
            values = tokens[index + 1].strip("()").split()
            point = (int(values[0]), int(values[1]))
            index += 2
        elif token == "MASK":
            index += 2
        elif re.fullmatch(r"[A-Za-z_][\w\-]*", token):
            if point is None:
                fail(f"{path}: net {net}: via {token} without a point")
            elements.append((token, "via", point, 0))
            index += 1
        else:
            fail(f"{path}: net {net}: cannot read '{token}'")
    if point is None:
        fail(f"{path}: net {net}: a route on {layer} without a point")
    return elements


def read_nets(sections, path):
    nets = {}
    for statement in split_statements(sections["NETS"], path, "NETS"):
        name, pins, elements = parse_net(statement, path)
        nets[name] = (pins, Counter(elements))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--changed", required=True, help="nets that the change connects or cuts, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    header_before, before = read_def(args.before)
    header_after, after = read_def(args.after)
    with open(args.changed) as stream:
        changed = {line.strip() for line in stream if line.strip()}
    if not changed:
        fail(f"{args.changed} names no net")

    problems = []
    if [line for line in header_before if not line.startswith("NETS")] != \
            [line for line in header_after if not line.startswith("NETS")]:
        problems.append("the header (die, rows or tracks) differs")
    for section in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS"):
        if before.get(section) != after.get(section):
            problems.append(f"the {section} section differs")

    nets_before = read_nets(before, args.before)
    nets_after = read_nets(after, args.after)
    defined = via_layers(after)
    added = sorted(set(nets_after) - set(nets_before))
    removed = sorted(set(nets_before) - set(nets_after))
    other_pins = sorted(name for name in set(nets_before) & set(nets_after) if nets_before[name][0] != nets_after[name][0])
    rerouted = sorted(name for name in set(nets_before) & set(nets_after)
                      if nets_before[name][1] != nets_after[name][1])
    strays = sorted(name for name in set(added) | set(removed) | set(other_pins) | set(rerouted) if name not in changed)
    if strays:
        problems.append(f"{len(strays)} nets change that the change does not name: {' '.join(strays[:10])}")

    length = defaultdict(lambda: [0, 0])
    vias = defaultdict(lambda: [0, 0])
    net_lines = []
    layers_changed = set()
    for name in sorted(set(nets_before) | set(nets_after)):
        old = nets_before.get(name, ([], Counter()))[1]
        new = nets_after.get(name, ([], Counter()))[1]
        if old == new:
            continue
        gone = old - new
        come = new - old
        net_length = [0, 0]
        for side, items in ((0, come), (1, gone)):
            for (layer, kind, shape, size), count in items.items():
                if kind == "via":
                    for touched in layers_of_via(layer, defined):
                        layers_changed.add(touched)
                    vias[layer][side] += count
                else:
                    layers_changed.add(layer)
                    length[layer][side] += size * count
                    net_length[side] += size * count
        state = "new" if name in added else "cut" if name in removed else "rerouted"
        net_lines.append((name, state, net_length))

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(header_after))
    if not units:
        fail(f"{args.after} gives no units")
    scale = float(units.group(1))
    report = [
        f"metal change from {args.before} to {args.after}",
        "",
        f"nets: {len(added)} new, {len(removed)} gone, {len(other_pins)} with other pins, {len(rerouted)} with other wires",
        f"layers changed: {' '.join(sorted(layers_changed, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 99)))}",
        "",
        f"{'layer':8} {'wire added um':>14} {'removed um':>11}",
    ]
    for layer in sorted(length):
        report.append(f"{layer:8} {length[layer][0] / scale:14.3f} {length[layer][1] / scale:11.3f}")
    report += ["", f"{'via':8} {'added':>6} {'removed':>8}"]
    for name in sorted(vias):
        report.append(f"{name:8} {vias[name][0]:6d} {vias[name][1]:8d}")
    report += ["", f"{'net':32} {'state':9} {'added um':>9} {'removed um':>10}"]
    for name, state, (come, gone) in net_lines:
        report.append(f"{name:32} {state:9} {come / scale:9.3f} {gone / scale:10.3f}")
    if problems:
        report += [""] + [f"not metal only: {problem}" for problem in problems]
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report[:4]))
    if problems:
        for problem in problems:
            print(f"metal change: not metal only: {problem}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
