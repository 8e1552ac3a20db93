#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import statistics
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L")
MACRO_OUTPUTS = ("rdata_out[", "rd_out[")
CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")
BUFFER = re.compile(r"^(BUF|INV|HB|DLY)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAP|FILL|DECAP)")
ENABLE_REGISTER = re.compile(r"\$_S?DFFE_")
# each macro port as (enable, clock); a write clock is never gated
MACRO_PORTS = {
    "fakeram7_64x256": [("ce_in", "clk")],
    "fakeregfile_64x64": [("ren_in", "rclk"), ("wen_in", "wclk")],
}
LEVERS = {"clk": "bank clock gating", "rclk": "read clock gating"}
CENSUS_CLASSES = {
    "port_buffer": "port buffers",
    "placement_repair": "repair within global placement",
    "design_repair": "slew, capacitance and fanout repair",
    "setup_repair": "setup repair",
    "hold_functional": "hold, functional paths",
    "hold_shift": "hold, shift paths",
    "hold_macro": "hold, macro inputs",
    "hold_port": "hold, ports",
    "scan_enable": "scan enable tree",
    "clock": "clock tree (not counted)",
    "scan_out": "scan output buffers (not counted)",
    "spare": "spare buffers and inverters (not counted)",
    "synthesis": "synthesis (not counted)",
}
TOP_LEVEL = {"clock": "clock tree", "port_buffer": "port buffers", "scan_enable": "scan enable tree",
             "scan_out": "scan output buffers", "spare": "spare cells"}
# a group is worth a gate only if it holds in most cycles, and gets one only from 16 bits up
HOLD_SHARE = 0.5
MINIMUM_BITS = 16
# groups whose load enable is on in most cycles, so that a gate on it would stop nothing
ENABLE_MOSTLY_ON = {
    "u_config.response_data": "loads the read value in every cycle in which no response waits",
    "u_deskew.lookup_valid": "is cleared in every cycle of identification mode 0",
}


def fail(message):
    sys.exit(f"power budget: {message}")


def mw(watts):
    return 1e3 * watts


def row(label, values, width=44):
    return f"  {label:<{width}}" + "".join(f"{value:>11}" for value in values)


# inputs

def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"no {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    keys = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
    missing = [key for key in keys if key not in figures]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    return figures


def read_instances(path):
    instances = {}
    with open(path) as stream:
        if stream.readline().split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} does not start with the per-instance header")
        for line in stream:
            name, cell, *powers = line.rstrip("\n").split("\t")
            instances[name] = (cell, *map(float, powers))
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def read_layout(path):
    masters, nets = {}, {}
    section, net = None, None
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith(("COMPONENTS ", "NETS ", "END ")):
                section = None if text.startswith("END") else text.split()[0]
            elif section == "COMPONENTS" and text.startswith("- "):
                words = text.split()
                source = words[words.index("SOURCE") + 1] if "SOURCE" in words else ""
                masters[words[1].replace("\\", "")] = (words[2], source)
            elif section == "NETS":
                if text.startswith("- "):
                    _, name, *rest = text.split(None, 2)
                    net = nets.setdefault(name.replace("\\", ""), [])
                    text = rest[0] if rest else ""
                if net is not None:
                    net += [(name.replace("\\", ""), pin) for name, pin in connection.findall(text.split("+")[0])]
                    if "+" in text or text.endswith(";"):
                        net = None
    if not masters or not nets:
        fail(f"{path} has no components or nets")
    return masters, nets


def read_liberty(power_dir, wanted):
    listed = re.search(r"set ::so::libs \[list (.*)\]", (power_dir / "power.tcl").read_text())
    if not listed:
        fail(f"{power_dir}/power.tcl names no Liberty files")
    cells = {}
    for path in re.findall(r'"([^"]+)"', listed[1]):
        with (gzip.open if path.endswith(".gz") else open)(path, "rt") as stream:
            text = stream.read()
        unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
        scale = 1e-12 if unit and unit[1].lower() == "pf" else 1e-15
        voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text)[1])
        starts = [(match.start(), match[1]) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for number, (start, name) in enumerate(starts):
            if name in wanted:
                end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
                cells[name] = read_cell(text[start:end], scale, voltage)
        if wanted <= set(cells):
            return cells
    fail(f"no Liberty view of {', '.join(sorted(wanted - set(cells)))}")


def read_cell(body, scale, voltage):
    cell = {"voltage": voltage, "caps": {}, "edge_j": {}}
    pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
    for number, match in enumerate(pins):
        block = body[match.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
        cap = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", block)
        if cap:
            cell["caps"][match[1]] = float(cap[1]) * scale
        # the macro views' clock energies are in pJ, as the power command reads them
        energies = re.findall(r"(rise|fall)_power\s*\([^)]*\)\s*\{\s*(?:index_1[^;]*;\s*)?values\s*\(\s*\"([\d.]+)",
                              block)
        if re.search(r"clock\s*:\s*true", block) and energies:
            cell["edge_j"][match[1]] = {kind: float(value) * 1e-12 for kind, value in energies}
    return cell


def read_census(path):
    counts = {}
    for line in Path(path).read_text().splitlines()[2:]:
        match = re.match(r"^(.*?)\s+(\d+)\s+[\d.]+(\s+\d+\s+[+-]\d+)?$", line)
        if match:
            counts[match[1]] = int(match[2])
    holds = {}
    for line in Path(path).with_name(Path(path).stem + "_hold.txt").read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            holds[words[0]] = words[1]
    return counts, holds


def read_clocks(power_dir):
    ports = re.findall(r"create_clock -name \S+ .*\[get_ports \{?(\w+)\}?\]", (power_dir / "mode.sdc").read_text())
    if not ports:
        fail(f"{power_dir}/mode.sdc creates no clock")
    return ports


# netlist

class Design:
    def __init__(self, masters, nets):
        self.masters = masters
        self.nets = nets
        self.pins = defaultdict(dict)
        self.driver = {}
        for net, connections in nets.items():
            for name, pin in connections:
                self.pins[name][pin] = net
                if name != "PIN" and (pin in OUTPUT_PINS or pin.startswith(MACRO_OUTPUTS)):
                    self.driver[net] = name

    def master(self, name):
        return self.masters[name][0]

    def is_macro(self, name):
        return "_ASAP7_" not in self.master(name)

    def data_inputs(self, name):
        return [net for pin, net in self.pins[name].items()
                if pin not in OUTPUT_PINS + CLOCK_PINS and not pin.startswith(MACRO_OUTPUTS)]

    def clock_registers(self, name):
        return [sink for sink, pin in self.nets.get(self.pins[name].get("Y"), [])
                if pin == "CLK" and REGISTER.match(self.master(sink))]

    def trace_clocks(self, ports):
        # from each clock port through buffers and clock gates, as the buffer census traces it
        self.clock_cells, self.cell_root, self.sink_root, self.sink_gate = set(), {}, {}, {}
        for port in ports:
            queue = [(net, None) for net, connections in self.nets.items() if ("PIN", port) in connections]
            while queue:
                net, gate = queue.pop()
                for name, pin in self.nets[net]:
                    if name == "PIN" or pin in OUTPUT_PINS or name in self.clock_cells:
                        continue
                    if BUFFER.match(self.master(name)):
                        self.clock_cells.add(name)
                        self.cell_root[name] = port
                        queue.append((self.pins[name]["Y"], gate))
                    elif self.master(name).startswith("ICG") and pin == "CLK":
                        self.clock_cells.add(name)
                        self.cell_root[name] = port
                        queue.append((self.pins[name]["GCLK"], name))
                    elif pin in CLOCK_PINS:
                        self.sink_root[(name, pin)] = port
                        self.sink_gate[(name, pin)] = gate


def census_class(name, master, source, clock_cells, holds):
    if name in clock_cells:
        return "clock"
    for prefix, kind in (("scan_out_buffer_", "scan_out"), ("scan_en_tree_", "scan_enable"), ("spare_", "spare")):
        if name.startswith(prefix):
            return kind
    if source != "TIMING":
        return "synthesis"
    for pattern, kind in ((r"(input|output)\d+", "port_buffer"),
                          (r"(load_slew|max_cap|max_length|fanout|split|wire)\d+", "design_repair"),
                          (r"(rebuffer|remap|clone|gain)\d+", "setup_repair")):
        if re.fullmatch(pattern, name):
            return kind
    if re.fullmatch(r"hold\d+|eco_hold_\d+_\d+", name) and name in holds:
        return holds[name]
    fail(f"buffer {name} ({master}) is in no census class")


def yes_no(flags):
    return "yes" if all(flags) else "part" if any(flags) else "no"


def register_group(name):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$_[A-Z0-9_]+_$", "", name))


class Budget:
    def __init__(self, folder, layout, census, limits):
        self.folder = folder
        power_dir = folder / "power"
        self.figures = read_report(folder)
        self.instances = read_instances(power_dir / "instances.tsv")
        self.activity = read_activity(folder / "activity" / "activity.tcl")
        self.census_counts, self.holds = read_census(census)
        self.clocks = read_clocks(power_dir)
        self.design = design = Design(*read_layout(layout))
        self.total_mw = self.figures["power_mw"]
        unknown = set(self.instances) - set(design.masters)
        if unknown:
            fail(f"{len(unknown)} instances of the power table are not in the layout, first {sorted(unknown)[0]}")

        # the table and the specification's fixed macro figures make the command's total
        fixed = tomllib.loads(Path(limits).read_text()).get("power", {}).get("macro_mw", {})
        self.macros = sorted(name for name in self.instances if design.is_macro(name))
        self.fixed_w = {name: 1e-3 * fixed.get(design.master(name), 0.0) for name in self.macros}
        table_mw = mw(sum(power[4] for power in self.instances.values()) + sum(self.fixed_w.values()))
        if abs(table_mw - self.total_mw) > 0.001 * self.total_mw:
            fail(f"the instances and fixed macro figures give {table_mw:.3f} mW, the report {self.total_mw:.3f} mW")

        # the traced clock network is the command's clock class
        design.trace_clocks(self.clocks)
        clock_mw = mw(sum(self.instances[name][4] for name in design.clock_cells))
        if abs(clock_mw - self.figures["clock_power_mw"]) > 0.01 * self.figures["clock_power_mw"]:
            fail(f"the traced clock network draws {clock_mw:.3f} mW, the clock class "
                 f"{self.figures['clock_power_mw']:.3f} mW")
        self.frequency = {port: self.density(port) / 2 for port in self.clocks}
        self.icgs = sorted(name for name in design.clock_cells if design.master(name).startswith("ICG"))
        self.tree = sorted(design.clock_cells - set(self.icgs))
        self.registers = sorted(name for name in self.instances
                                if REGISTER.match(self.instances[name][0]) and not name.startswith("spare_"))
        for name in self.registers:
            if (name, "CLK") not in design.sink_root:
                fail(f"register {name} has no clock from a clock port")
        self.cells = read_liberty(power_dir, {design.master(name) for name, _ in design.sink_root}
                                  | {design.master(name) for name in design.clock_cells})
        self.voltage = self.cells[design.master(self.tree[0])]["voltage"]
        self.measure_clock_pins()
        self.measure_gate()
        self.levers = {}

    def density(self, pin):
        if pin not in self.activity:
            fail(f"no activity for {pin}")
        return self.activity[pin][0]

    def duty(self, pin):
        self.density(pin)
        return self.activity[pin][1]

    def pin_load_w(self, name, pin, rate):
        cap = self.cells[self.design.master(name)]["caps"].get(pin)
        if cap is None:
            fail(f"no capacitance of {self.design.master(name)} pin {pin}")
        return 0.5 * cap * self.voltage ** 2 * rate

    def percent(self, watts):
        return f"{100 * mw(watts) / self.total_mw:.2f}"

    def measure_clock_pins(self):
        # a register whose data, scan input and output never move draws only its clock pin's internal energy
        energies = defaultdict(list)
        for name in self.registers:
            rate = self.density(f"{name}.CLK")
            still = all(self.density(f"{name}.{pin}") == 0 for pin in self.design.pins[name]
                        if pin not in CLOCK_PINS + ("SE",))
            if still and rate > 0:
                energies[self.instances[name][0]].append(self.instances[name][1] / rate)
        if not energies:
            fail("no register holds still in the run, so a clock pin's energy cannot be measured")
        self.clock_energy = {cell: (statistics.median(values), len(values)) for cell, values in energies.items()}
        self.any_clock_energy = statistics.median(value for values in energies.values() for value in values)

    def clock_pin_internal_w(self, name):
        energy = self.clock_energy.get(self.instances[name][0], (self.any_clock_energy,))[0]
        return min(energy * self.density(f"{name}.CLK"), self.instances[name][1])

    def clock_pin_w(self, name):
        return self.clock_pin_internal_w(name) + self.pin_load_w(name, "CLK", self.density(f"{name}.CLK"))

    def measure_gate(self):
        # a new gate: the ICG's power against its enable duty, fitted to the design's own gates, its clock
        # pin's load, and a leaf buffer that switches while the gate is open
        points = [(self.activity[f"{name}.ENA"][1], self.instances[name][1] + self.instances[name][3])
                  for name in self.icgs if f"{name}.ENA" in self.activity]
        if len(points) < 2:
            fail("fewer than two clock gates with activity, so a gate's cost cannot be measured")
        mean_x = statistics.fmean(x for x, _ in points)
        mean_y = statistics.fmean(y for _, y in points)
        spread = sum((x - mean_x) ** 2 for x, _ in points)
        self.icg_slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread if spread else 0.0
        self.icg_closed = mean_y - self.icg_slope * mean_x
        self.icg_pin = statistics.median(self.pin_load_w(name, "CLK", 1.0) for name in self.icgs)
        self.leaf_energy = statistics.median(self.instances[name][1] / self.density(f"{name}.Y") for name in self.tree
                                             if self.design.clock_registers(name) and self.density(f"{name}.Y") > 0)

    def gate_cost_w(self, share, rate):
        return self.icg_closed + self.icg_slope * share + self.icg_pin * rate + self.leaf_energy * share * rate

    def sums(self, names, fixed=False):
        powers = [mw(sum(self.instances[name][column] for name in names)) for column in (1, 2, 3, 4)]
        if fixed:
            extra = mw(sum(self.fixed_w.get(name, 0.0) for name in names))
            powers[0] += extra
            powers[3] += extra
        return powers

    # sections

    def classes(self):
        lines = ["Power by the command's classes", row("", ["mW", "%"])]
        for key in ("power", "clock_power", "sequential_power", "combinational_power", "macro_power",
                    "internal_power", "switching_power", "leakage_power"):
            value = self.figures[key + "_mw"]
            lines.append(row(key.replace("_power", "") if key != "power" else "total",
                             [f"{value:.3f}", f"{100 * value / self.total_mw:.1f}"]))
        views = mw(sum(self.instances[name][4] for name in self.macros))
        lines.append(f"  macro class: views {views:.3f} mW, the specification's fixed figures "
                     f"{mw(sum(self.fixed_w.values())):.3f} mW")
        return lines

    def census(self):
        if self.census_counts.get(CENSUS_CLASSES["placement_repair"], 0):
            fail("the census counts repair buffers of global placement, which cannot be told from setup repair here")
        self.buffer_class = {}
        for name, (cell, *_) in self.instances.items():
            if BUFFER.match(cell):
                master, source = self.design.masters[name]
                self.buffer_class[name] = census_class(name, master, source, self.design.clock_cells, self.holds)
        lines = ["Power by inserted-buffer class (the buffer census)",
                 row("class", ["cells", "internal", "switching", "leakage", "total mW", "%"])]
        for key, title in CENSUS_CLASSES.items():
            names = [name for name, kind in self.buffer_class.items() if kind == key]
            if self.census_counts.get(title) != len(names):
                fail(f"census class '{title}' counts {self.census_counts.get(title)} cells, {len(names)} here")
            lines.append(self.sum_row(title, names))
        rest = [name for name, (cell, *_) in self.instances.items()
                if name not in self.buffer_class and not PHYSICAL.match(cell)]
        lines.append(self.sum_row("no buffer: registers, logic, macro views", rest))
        fixed = sum(self.fixed_w.values())
        lines.append(row("macros: the specification's fixed figures",
                         [len(self.macros), f"{mw(fixed):.3f}", "", "", f"{mw(fixed):.3f}", self.percent(fixed)]))
        return lines

    def sum_row(self, label, names, fixed=False):
        powers = self.sums(names, fixed)
        return row(label, [len(names)] + [f"{value:.3f}" for value in powers]
                   + [f"{100 * powers[3] / self.total_mw:.2f}"])

    def units(self):
        # a cell that synthesis named is charged to the unit whose registers, macros or named cells its output
        # reaches first, found by a search backwards from them, level by level
        unit = {name: "top level: " + TOP_LEVEL[kind] for name, kind in self.buffer_class.items() if kind in TOP_LEVEL}
        unit.update({name: "top level: spare cells" for name in self.instances if name.startswith("spare_")})
        frontier = []
        for name, (cell, *_) in sorted(self.instances.items()):
            if name not in unit and "." in name and not PHYSICAL.match(cell):
                unit[name] = name.split(".")[0]
                frontier += [(net, unit[name]) for net in self.design.data_inputs(name)]
        while frontier:
            following = []
            for net, owner in frontier:
                name = self.design.driver.get(net)
                if name in self.instances and name not in unit:
                    unit[name] = owner
                    following += [(net, owner) for net in self.design.data_inputs(name)]
            frontier = following
        members = defaultdict(list)
        for name, (cell, *_) in self.instances.items():
            if not PHYSICAL.match(cell):
                members[unit.get(name, "top level: other logic")].append(name)
        lines = ["Power by unit (macro rows include the specification's fixed figures as internal power)",
                 row("unit", ["cells", "internal", "switching", "leakage", "total mW", "%"])]
        for name, names in sorted(members.items(), key=lambda item: -sum(self.sums(item[1], True))):
            lines.append(self.sum_row(name, names, fixed=True))
        lines.append("  cells named by synthesis are charged to the unit whose registers, macros or named cells")
        lines.append("  their outputs reach first")
        return lines

    def clock_network(self):
        design = self.design
        loads, counts = defaultdict(float), defaultdict(int)
        for (name, pin), _ in design.sink_root.items():
            kind = "macro" if design.is_macro(name) else "register" if REGISTER.match(design.master(name)) else "gate"
            loads[kind] += self.pin_load_w(name, pin, self.density(f"{name}.{pin}"))
            counts[kind] += 1
        for name in design.clock_cells:
            pin = "CLK" if name in self.icgs else "A"
            loads["gate"] += self.pin_load_w(name, pin, self.density(f"{name}.{pin}"))
        wire = sum(self.instances[name][2] for name in design.clock_cells) - sum(loads.values())
        if wire < 0:
            fail("the clock nets' pin loads exceed their switching power")
        register_internal = sum(map(self.clock_pin_internal_w, self.registers))
        clock_w = 1e-3 * self.figures["clock_power_mw"]
        macro_pins = [sum(edges.values()) * self.density(f"{name}.{pin}") / 2 for name in self.macros
                      for pin, edges in self.cells[design.master(name)]["edge_j"].items()]
        parts = [
            ("tree buffers: internal, leakage", len(self.tree),
             sum(self.instances[name][1] + self.instances[name][3] for name in self.tree)),
            ("clock gates: internal, leakage", len(self.icgs),
             sum(self.instances[name][1] + self.instances[name][3] for name in self.icgs)),
            ("nets: register clock pin load", counts["register"], loads["register"]),
            ("nets: macro clock pin load", counts["macro"], loads["macro"]),
            ("nets: tree and gate input load", len(design.clock_cells), loads["gate"]),
            ("nets: wire", "", wire),
            ("clock class of the command", "", clock_w),
            ("register clock pins: internal (sequential)", len(self.registers), register_internal),
            ("clock network without the macro pins", "", clock_w + register_internal),
            ("macro clock pins: the views' edge energy (macro)", len(macro_pins), sum(macro_pins)),
            ("clock network with the macro pins", "", clock_w + register_internal + sum(macro_pins)),
        ]
        lines = ["Clock network", row("part", ["cells", "mW", "% total"])]
        lines += [row(label, [count, f"{mw(value):.3f}", self.percent(value)]) for label, count, value in parts]
        lines.append("  a register's clock pin draws the median internal energy per clock transition of the registers")
        lines.append("  whose data, scan input and output never move:")
        lines += [f"    {cell} {1e15 * energy:.3f} fJ over {count}"
                  for cell, (energy, count) in sorted(self.clock_energy.items())]
        lines.append(f"  a pin's load is 0.5 C V^2 per transition, with Liberty's capacitance at {self.voltage} V; "
                     "the wire is the rest")
        lines.append("  of the clock cells' switching power")
        lines.append(row("registers by clock (clock pin internal and load)", ["count", "gated", "mW"]))
        for port in self.clocks:
            names = [name for name in self.registers if design.sink_root[(name, "CLK")] == port]
            gated = sum(1 for name in names if design.sink_gate[(name, "CLK")])
            lines.append(row(port, [len(names), gated, f"{mw(sum(map(self.clock_pin_w, names))):.3f}"]))
        return lines

    def macro_ports(self):
        lines = ["Macro ports: share of cycles accessed (the enable's duty) and the views' clock pin power",
                 row("macro clock pin", ["enable", "accessed", "clock GHz", "pin mW", "idle mW"], 52)]
        self.levers.update({lever: 0.0 for lever in LEVERS.values()})
        for name in self.macros:
            master = self.design.master(name)
            if master not in MACRO_PORTS:
                fail(f"macro {name} ({master}) has no known ports")
            views_w = 0.0
            for enable, clock in MACRO_PORTS[master]:
                share = self.duty(f"{name}.{enable}")
                rate = self.density(f"{name}.{clock}")
                edges = self.cells[master]["edge_j"].get(clock)
                if not edges:
                    fail(f"the view of {master} charges no energy on {clock}")
                pin_w = sum(edges.values()) * rate / 2
                views_w += pin_w
                lines.append(row(f"{name}.{clock}", [enable, f"{share:.3f}", f"{rate / 2e9:.4f}", f"{mw(pin_w):.3f}",
                                                      f"{mw((1 - share) * pin_w):.3f}"], 52))
                if clock in LEVERS:
                    # once gated, the pin's own net switches only in open cycles
                    net = self.design.pins[name][clock]
                    net_w = (self.instances[self.design.driver[net]][2] if len(self.design.nets[net]) == 2
                             else self.pin_load_w(name, clock, rate))
                    self.levers[LEVERS[clock]] += (1 - share) * (pin_w + net_w) - self.gate_cost_w(share, rate)
            if views_w > self.instances[name][1]:
                fail(f"the view's clock charge of {name} exceeds its internal power in the table")
        return lines

    def register_groups(self):
        groups = defaultdict(list)
        for name in self.registers:
            groups[register_group(name)].append(name)
        lines = ["Register groups (flops by RTL register name)",
                 row("group", ["bits", "clock", "gated", "enable", "load min", "load max", "mW", "clk pin mW",
                               "saving mW"], 58)]
        self.candidates, self.without_enable, self.undecided = [], [], []
        for group, names in sorted(groups.items()):
            port = self.design.sink_root[(names[0], "CLK")]
            shares = [min(1.0, self.density(f"{name}.{'QN' if 'QN' in self.design.pins[name] else 'Q'}")
                          / self.frequency[port]) for name in names]
            low, high = max(shares), min(1.0, sum(shares))
            gated = yes_no([bool(self.design.sink_gate[(name, "CLK")]) for name in names])
            enable = yes_no([bool(ENABLE_REGISTER.search(name)) for name in names])
            pin_w = sum(map(self.clock_pin_w, names))
            rate = 2 * self.frequency[port]
            saving = (1 - high) * pin_w - self.gate_cost_w(high, rate)
            best = (1 - low) * pin_w - self.gate_cost_w(low, rate)
            if gated == "no" and high <= HOLD_SHARE and saving > 0:
                found = self.candidates if enable == "yes" else self.without_enable
                found.append((group, len(names), high, saving, best))
            else:
                if gated == "no" and enable == "yes" and low <= HOLD_SHARE and best > 0:
                    self.undecided.append(best)
                saving = 0.0
            lines.append(row(group, [len(names), port, gated, enable, f"{low:.3f}", f"{high:.3f}",
                                     f"{mw(sum(self.instances[name][4] for name in names)):.4f}", f"{mw(pin_w):.4f}",
                                     f"{mw(saving):.4f}" if saving else "-"], 58))
        lines.append("  load share per cycle of the group's clock: at least the busiest bit's output transitions per")
        lines.append("  cycle, at most their sum over the bits, since a cycle that loads a new value changes a bit.")
        lines.append("  enable: synthesis mapped the bits with a load enable ($_DFFE_ names), which a gate would take.")
        lines.append(f"  A saving is given for ungated groups that load in at most {HOLD_SHARE:.0%} of cycles at the")
        lines.append("  upper bound and pay for an ICG and a leaf buffer there")
        self.taken = [candidate for candidate in self.candidates
                      if candidate[1] >= MINIMUM_BITS and candidate[0] not in ENABLE_MOSTLY_ON]
        self.levers["register group gating"] = sum(candidate[3] for candidate in self.taken)
        return lines

    def tree_sizes(self):
        # a tree buffer may take the next smaller size where that size already drives as large a net here
        load, energy = {}, defaultdict(list)
        for name in self.tree:
            rate = self.density(f"{name}.Y")
            if rate > 0:
                load[name] = 2 * self.instances[name][2] / (self.voltage ** 2 * rate)
                energy[self.design.master(name)].append(self.instances[name][1] / rate)
        sizes = sorted(energy, key=lambda master: statistics.median(energy[master]))
        saving, resized = 0.0, defaultdict(int)
        for larger, smaller in zip(sizes[1:], sizes):
            limit = max(load[name] for name in load if self.design.master(name) == smaller)
            step = statistics.median(energy[larger]) - statistics.median(energy[smaller])
            cap_step = self.cells[larger]["caps"]["A"] - self.cells[smaller]["caps"]["A"]
            for name in load:
                if self.design.master(name) == larger and load[name] <= limit:
                    rate = self.density(f"{name}.Y")
                    saving += step * rate + 0.5 * cap_step * self.voltage ** 2 * rate
                    kind = "leaves" if self.design.clock_registers(name) else "repeaters"
                    resized[(self.design.cell_root[name], kind)] += 1
        self.tree_saving = saving
        counts = ", ".join(f"{port} {resized[(port, 'leaves')]} leaves and {resized[(port, 'repeaters')]} repeaters"
                           for port in self.clocks)
        return (f"one size down where a smaller size already drives as large a net in these trees ({counts}; "
                f"sizes by energy {' < '.join(sizes)})")

    def lever_table(self, tree_note):
        total = sum(self.levers.values())
        goal = max(5.0, 100 * mw(total) / self.total_mw)
        lines = ["Levers: predicted saving in this run's window", row("lever", ["mW", "% total"])]
        lines += [row(lever, [f"{mw(value):.3f}", self.percent(value)]) for lever, value in self.levers.items()]
        lines.append(row("all levers", [f"{mw(total):.3f}", self.percent(total)]))
        lines.append(f"  goal: at least {goal:.1f}% below {self.total_mw:.3f} mW, that is at most "
                     f"{self.total_mw * (1 - goal / 100):.3f} mW")
        lines.append("  macro levers: (1 - access share) x the view's clock pin power and the pin net's switching,")
        lines.append("  less the new gate")
        lines.append(f"  a new gate: ICG {1e6 * self.icg_closed:.3f} uW closed and {1e6 * self.icg_slope:.3f} uW more "
                     f"per unit of enable duty (fitted to the {len(self.icgs)} ICGs),")
        lines.append(f"  its clock pin load ({2e15 * self.icg_pin / self.voltage ** 2:.2f} fF), and a leaf buffer of "
                     f"{1e15 * self.leaf_energy:.3f} fJ per transition while open")
        optimistic = sum(candidate[4] for candidate in self.taken)
        without = sum(candidate[3] for candidate in self.without_enable)
        small = [candidate for candidate in self.candidates if candidate[1] < MINIMUM_BITS]
        lines += [
            f"  register groups: {len(self.taken)} groups of {MINIMUM_BITS} bits or more with a load enable, "
            f"{mw(optimistic):.3f} mW at the",
            "  lower load bound. Their enable is taken to rise only in cycles that load a new value, and the hold",
            "  multiplexer that a gate replaces is not counted. Not counted either:",
            f"    {len(small)} smaller groups with a load enable, {mw(sum(c[3] for c in small)):.3f} mW, "
            "under 10 uW a gate",
        ]
        for group, reason in ENABLE_MOSTLY_ON.items():
            lines.append(f"    {group}, whose enable {reason}")
        lines += [
            f"    {len(self.without_enable)} groups without an enable, {mw(without):.3f} mW with a new enable each",
            f"    {len(self.undecided)} groups with an enable that hold in most cycles only at the lower bound, up to "
            f"{mw(sum(self.undecided)):.3f} mW",
            row("largest groups", ["bits", "load max", "mW"], 58),
        ]
        for group, bits, share, saving, _ in sorted(self.taken, key=lambda candidate: -candidate[3])[:15]:
            lines.append(row(f"  {group}", [bits, f"{share:.3f}", f"{mw(saving):.4f}"], 58))
        lines.append(f"  clock tree, not counted: {mw(self.tree_saving):.3f} mW with {tree_note}, but the leaf sizes")
        lines.append("  are kept for holding each clock's mean arrival to the reference's.")
        lines.append("  Skew, insertion and each clock's mean arrival at its port registers decide at the clock stage")
        return lines

    def report(self):
        header = [f"power budget of {self.folder}",
                  f"activity over {self.figures['workload_ns']:.4f} ns of the workload run (the power window)",
                  "clock frequencies: " + ", ".join(f"{port} {self.frequency[port] / 1e9:.4f} GHz"
                                                    for port in self.clocks)]
        sections = [header, self.classes(), self.census(), self.units(), self.clock_network(), self.macro_ports(),
                    self.register_groups()]
        sections.append(self.lever_table(self.tree_sizes()))
        return "\n\n".join("\n".join(lines) for lines in sections) + "\n"


def main():
    parser = argparse.ArgumentParser(description="power budget of a routed design from a sign-off power run")
    parser.add_argument("signoff", help="sign-off output folder (report.json, power/, activity/)")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--census", required=True, help="buffer census table, with its _hold.txt beside it")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--out", help="budget file, else standard output")
    arguments = parser.parse_args()
    text = Budget(Path(arguments.signoff), arguments.layout, arguments.census, arguments.limits).report()
    if arguments.out:
        Path(arguments.out).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
