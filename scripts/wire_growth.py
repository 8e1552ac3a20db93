#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\(([^)]*)\)|(\S+)")
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK")
MACRO_OUTPUTS = ("rd_out[", "rdata_out[")

# a net takes the first role whose pattern matches a register, macro or port in its fan-in
ROLES = (
    ("unique marker table", r"\.gen_table\."),
    ("buffer read words", r"^u_buffer\d\.read_register$"),
    ("configuration request", r"^u_config\.request_word$"),
    ("deskew control", r"^u_deskew\."),
    ("configuration registers", r"^u_config\."),
    ("buffer control", r"^u_buffer\d\."),
)


class Layout:
    def __init__(self, path):
        self.path = path
        self.nets = {}
        self.places = {}
        with open(path) as stream:
            text = stream.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        nets = re.search(r"^NETS (\d+) ;$(.*?)^END NETS$", text, re.M | re.S)
        if not (units and die and nets):
            sys.exit(f"wire growth: {path} has no units, die area or NETS section")
        self.units = int(units[1])
        self.die = tuple(int(value) for value in die.groups())
        components = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
        if components:
            for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         components[1], re.M):
                self.places[name] = (int(x), int(y))
        entries = [entry for entry in re.split(r"\s;\s*$", nets[2], flags=re.M) if entry.strip()]
        if len(entries) != int(nets[1]):
            sys.exit(f"wire growth: {path} declares {nets[1]} nets and holds {len(entries)}")
        for entry in entries:
            self.read_net(entry)
        self.trace_sources()

    def read_net(self, entry):
        head, *paths = re.split(r"\n\s+(?:NEW|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)) ", entry)
        words = head.split()
        if words[0] != "-":
            sys.exit(f"wire growth: {self.path} has a net entry that does not start with '-': {head[:80]}")
        name = words[1]
        use = re.search(r"\+ USE (\S+)", head)
        segments = []
        for path in paths:
            segments += self.read_path(name, path.split(" + ")[0])
        route = hashlib.sha1("\n".join(sorted(path.strip() for path in paths)).encode()).hexdigest()
        self.nets[name] = {"pins": frozenset(re.findall(r"\( (\S+) (\S+) \)", head)), "route": route,
                           "clock": bool(use and use[1] == "CLOCK"), "segments": segments,
                           "length": sum(segment[-1] for segment in segments)}

    def read_path(self, name, path):
        tokens = iter(TOKEN.findall(path))
        layer = next(tokens, ("", ""))[1]
        if not layer:
            sys.exit(f"wire growth: net {name} has a wire without a layer: {path.strip()[:80]}")
        segments = []
        last = None
        drawn = True
        for point, word in tokens:
            if point:
                x, y = point.split()[:2]
                if last is None and "*" in (x, y):
                    sys.exit(f"wire growth: net {name} starts a wire with '*': {path.strip()[:80]}")
                here = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last and drawn and here != last:
                    if here[0] != last[0] and here[1] != last[1]:
                        sys.exit(f"wire growth: net {name} has a diagonal wire: {path.strip()[:80]}")
                    low, high = sorted([last, here])
                    segments.append((layer, *low, *high, high[0] - low[0] + high[1] - low[1]))
                last = here
                drawn = True
            elif word == "VIRTUAL":
                drawn = False
            elif word in ("MASK", "TAPERRULE", "RECT"):
                next(tokens)
            elif word != "TAPER":
                cut = re.fullmatch(r"VIA(\d)(\d)", word)
                if cut:
                    layer = f"M{cut[2]}" if layer == f"M{cut[1]}" else f"M{cut[1]}"
        return segments

    def trace_sources(self):
        # registers, clock gates and macros end a trace; every other cell passes it on to its inputs
        drivers = {}
        inputs = defaultdict(list)
        stops = set()
        for name, net in self.nets.items():
            for instance, pin in net["pins"]:
                if pin == "CLK" or "[" in pin:
                    stops.add(instance)
                if instance == "PIN":
                    drivers.setdefault(name, ("PIN", pin))
                elif pin in OUTPUT_PINS or pin.startswith(MACRO_OUTPUTS):
                    drivers[name] = (instance, pin)
                else:
                    inputs[instance].append(name)
        self.sources = {}
        for start in self.nets:
            stack = [start]
            while stack:
                name = stack[-1]
                if name in self.sources:
                    stack.pop()
                    continue
                instance, pin = drivers.get(name, ("", ""))
                if not instance:
                    self.sources[name] = frozenset({"undriven"})
                elif instance == "PIN":
                    self.sources[name] = frozenset({"port " + re.sub(r"\[\d+\]", "", pin)})
                elif instance in stops:
                    self.sources[name] = frozenset({re.sub(r"\[\d+\]", "", instance.replace("\\", "").split("$")[0])})
                else:
                    waiting = [net for net in inputs[instance] if net not in self.sources and net not in stack]
                    if waiting:
                        stack += waiting
                        continue
                    self.sources[name] = frozenset().union(*(self.sources.get(net, ()) for net in inputs[instance]))
                stack.pop()

    def role(self, name):
        for role, pattern in ROLES:
            if any(re.search(pattern, source) for source in self.sources[name]):
                return role
        return "other"

    def box(self, name):
        pins = self.nets[name]["pins"]
        if self.nets[name]["clock"] or any(instance == "PIN" or "[" in pin for instance, pin in pins):
            return None
        places = [self.places[instance] for instance, _ in pins]
        return (max(x for x, _ in places) - min(x for x, _ in places)
                + max(y for _, y in places) - min(y for _, y in places))


def binned(segments, size, lengths):
    for _, x0, y0, x1, y1, length in segments:
        across = y0 == y1
        start, end, fixed = (x0, x1, y0) if across else (y0, y1, x0)
        while start < end:
            step = min(end, (start // size + 1) * size)
            key = (start // size, fixed // size) if across else (fixed // size, start // size)
            lengths[key] += step - start
            start = step
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--bin", type=float, default=20.0, help="bin size in um")
    parser.add_argument("--top", type=int, default=10)
    arguments = parser.parse_args()

    before = Layout(arguments.before)
    after = Layout(arguments.after)
    if before.units != after.units or before.die != after.die:
        sys.exit("wire growth: the two layouts differ in units or die area")
    scale = float(after.units)

    def um(value):
        return value / scale

    new = [name for name in after.nets if name not in before.nets]
    removed = [name for name in before.nets if name not in after.nets]
    common = [name for name in after.nets if name in before.nets]
    changed = [name for name in common if before.nets[name]["route"] != after.nets[name]["route"]
               or before.nets[name]["pins"] != after.nets[name]["pins"]]
    changed_set = set(changed)
    unchanged = [name for name in common if name not in changed_set]
    repinned = [name for name in changed if before.nets[name]["pins"] != after.nets[name]["pins"]]
    rerouted = [name for name in changed if before.nets[name]["pins"] == after.nets[name]["pins"]]

    def length(layout, names):
        return sum(layout.nets[name]["length"] for name in names)

    total_before = length(before, before.nets)
    total_after = length(after, after.nets)
    growth = total_after - total_before
    lines = ["signal wire of the NETS section, clock nets included and special nets left out",
             f"  before  {um(total_before):12,.1f} um  {len(before.nets)} nets  {arguments.before}",
             f"  after   {um(total_after):12,.1f} um  {len(after.nets)} nets  {arguments.after}",
             f"  growth  {um(growth):+12,.1f} um  ({100.0 * growth / total_before:+.1f}%)",
             f"  clock nets  {um(length(before, [n for n in before.nets if before.nets[n]['clock']])):,.1f} um before, "
             f"{um(length(after, [n for n in after.nets if after.nets[n]['clock']])):,.1f} um after",
             "", f"{'nets':<32}{'count':>7}{'before um':>13}{'after um':>13}{'growth um':>13}"]

    def row(label, count, length_before, length_after):
        lines.append(f"{label:<32}{count:>7}{um(length_before):>13,.1f}{um(length_after):>13,.1f}"
                     f"{um(length_after - length_before):>+13,.1f}")

    row("new", len(new), 0, length(after, new))
    row("removed", len(removed), length(before, removed), 0)
    row("changed, other pins", len(repinned), length(before, repinned), length(after, repinned))
    row("changed, same pins", len(rerouted), length(before, rerouted), length(after, rerouted))
    row("unchanged", len(unchanged), length(before, unchanged), length(after, unchanged))
    row("all", len(after.nets), total_before, total_after)
    if length(after, new) - length(before, removed) + length(after, changed) - length(before, changed) != growth:
        sys.exit("wire growth: the classes do not add up to the growth")

    lines += ["", "routed length against the half perimeter of the cells' box (signal nets without macro or port pins)",
              "", f"{'nets':<32}{'count':>7}{'routed um':>13}{'box um':>13}{'ratio':>13}"]
    for label, layout, names in (("new", after, new), ("changed, before", before, changed),
                                 ("changed, after", after, changed), ("unchanged", after, unchanged)):
        boxed = [(name, layout.box(name)) for name in names]
        boxed = [(name, box) for name, box in boxed if box is not None]
        routed = length(layout, [name for name, _ in boxed])
        boxes = sum(box for _, box in boxed)
        lines.append(f"{label:<32}{len(boxed):>7}{um(routed):>13,.1f}{um(boxes):>13,.1f}{routed / boxes:>13.3f}")

    roles = defaultdict(lambda: [0, 0, 0, 0, 0, 0])
    for name in new:
        roles[after.role(name)][0] += 1
        roles[after.role(name)][1] += after.nets[name]["length"]
    for name in removed:
        roles[before.role(name)][2] += 1
        roles[before.role(name)][3] -= before.nets[name]["length"]
    for name in changed:
        roles[after.role(name)][4] += 1
        roles[after.role(name)][5] += after.nets[name]["length"] - before.nets[name]["length"]
    lines += ["", "growth by the first role that matches the net's fan-in: nets and um", "",
              f"{'role':<26}{'new':>7}{'um':>11}{'removed':>9}{'um':>11}{'changed':>9}{'um':>11}{'growth um':>12}"]
    order = [role for role, _ in ROLES] + ["other"]
    for role in sorted(roles, key=order.index):
        figures = roles[role]
        lines.append(f"{role:<26}{figures[0]:>7}{um(figures[1]):>+11,.1f}{figures[2]:>9}{um(figures[3]):>+11,.1f}"
                     f"{figures[4]:>9}{um(figures[5]):>+11,.1f}{um(figures[1] + figures[3] + figures[5]):>+12,.1f}")

    lines += ["", f"longest new nets (top {arguments.top})", ""]
    for name in sorted(new, key=lambda name: -after.nets[name]["length"])[:arguments.top]:
        net = after.nets[name]
        lines.append(f"  {name:<28}{um(net['length']):>8,.1f} um  {len(net['pins']):>3} pins  {after.role(name)}")
    lines += ["", f"changed nets that grew most (top {arguments.top})", ""]
    for name in sorted(changed, key=lambda name: before.nets[name]["length"] - after.nets[name]["length"])[:arguments.top]:
        old, net = before.nets[name], after.nets[name]
        lines.append(f"  {name:<28}{um(old['length']):>8,.1f} to {um(net['length']):>6,.1f} um  "
                     f"{len(old['pins']):>3} to {len(net['pins']):>3} pins  {after.role(name)}")

    size = int(arguments.bin * scale)
    area_before = defaultdict(int)
    area_after = defaultdict(int)
    from_new = defaultdict(int)
    for name in before.nets:
        binned(before.nets[name]["segments"], size, area_before)
    for name in after.nets:
        binned(after.nets[name]["segments"], size, area_after)
    for name in new:
        binned(after.nets[name]["segments"], size, from_new)
    grown = {key: area_after[key] - area_before[key] for key in area_after.keys() | area_before.keys()}
    if sum(grown.values()) != growth:
        sys.exit("wire growth: the bins do not add up to the growth")

    columns = range(after.die[0] // size, (after.die[2] - 1) // size + 1)
    rows = range((after.die[3] - 1) // size, after.die[1] // size - 1, -1)
    lines += ["", f"growth per {arguments.bin:g} um bin in um, north at the top, lower left corner of each bin", "",
              "    y \\ x" + "".join(f"{column * arguments.bin:>8g}" for column in columns)]
    for line_row in rows:
        lines.append(f"{line_row * arguments.bin:>9g}" + "".join(f"{um(grown.get((column, line_row), 0)):>+8.0f}"
                                                                for column in columns))
    lines += ["", f"bins that grew most (top {arguments.top}): um before, after, growth, and on new nets", ""]
    for key in sorted(grown, key=lambda key: -grown[key])[:arguments.top]:
        x, y = key[0] * arguments.bin, key[1] * arguments.bin
        lines.append(f"  x {x:>4g} to {x + arguments.bin:<4g} y {y:>4g} to {y + arguments.bin:<4g}"
                     f"{um(area_before[key]):>9,.0f}{um(area_after[key]):>9,.0f}{um(grown[key]):>+9,.0f}"
                     f"{um(from_new[key]):>9,.0f}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
