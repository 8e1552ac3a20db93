#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="spare cells of a layout with their places")
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    units = None
    spares = []
    section = None
    nets = {}
    pins = {}
    statement = ""
    with open(arguments.def_file) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif re.match(r"(COMPONENTS|NETS) \d+", stripped):
                section = stripped.split()[0]
            elif stripped in ("END COMPONENTS", "END NETS"):
                section = None
            elif section == "NETS":
                statement += " " + stripped
                if stripped.endswith(";"):
                    name = statement.split()[1]
                    connections = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
                    nets[name] = connections
                    for owner, pin in connections:
                        pins[(owner, pin)] = name
                    statement = ""
            elif section == "COMPONENTS" and stripped.startswith("- spare_"):
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if not match:
                    sys.exit(f"spare list: {stripped.split()[1]} is not placed on one line")
                name, master, _, x, y, orient = match.groups()
                spares.append((name, master, int(x), int(y), orient))
    if units is None or not spares:
        sys.exit(f"spare list: no units or no spare cell in {arguments.def_file}")

    # the clock port behind a spare flop's tree: from each net to the input of the cell that drives it
    def clock_of(name):
        net = pins.get((name, "CLK"))
        for _ in range(64):
            if net is None:
                return "none"
            connections = nets.get(net, [])
            ports = [pin for owner, pin in connections if owner == "PIN"]
            if ports:
                return ports[0]
            drivers = [owner for owner, pin in connections if pin in ("Y", "GCLK")]
            if len(drivers) != 1:
                return "none"
            net = pins.get((drivers[0], "A"), pins.get((drivers[0], "CLK")))
        return "none"

    # a spare cell is taken once a pin other than its clock leaves its group's tie nets, and a tie cell
    # once it drives a taken cell
    tie_net = re.compile(r"spare_\d+_tie_(high|low)_net$")
    nets_of = {}
    for (owner, pin), net in pins.items():
        if pin != "CLK":
            nets_of.setdefault(owner, []).append(net)
    used = {name for name, master, _, _, _ in spares
            if not master.startswith("TIE") and any(not tie_net.match(net) for net in nets_of.get(name, []))}
    for name, master, _, _, _ in spares:
        if master.startswith("TIE"):
            if any(owner in used for net in nets_of.get(name, []) for owner, _ in nets.get(net, [])):
                used.add(name)

    kinds = {}
    for _, master, _, _, _ in spares:
        kinds[master] = kinds.get(master, 0) + 1
    with open(arguments.output, "w") as stream:
        stream.write(f"spare cells of {arguments.def_file}: {len(spares)}\n")
        stream.write("lower left corner in um, orientation as in the DEF, and the clock of each spare flop\n\n")
        for master, count in sorted(kinds.items()):
            stream.write(f"{master:32} {count:5}\n")
        stream.write("\n")
        for name, master, x, y, orient in sorted(spares):
            clock = clock_of(name) if master.startswith("SDF") else "-"
            if clock == "none":
                sys.exit(f"spare list: the clock of {name} is not traced to a port")
            state = (" taken" if name in used else " free") if used else ""
            stream.write(f"{name:32} {master:32} {x / units:9.3f} {y / units:9.3f}  {orient:3} {clock}{state}\n")
        if used:
            stream.write(f"\n{len(used)} cells taken; free cells of each group that gave any\n\n")
            groups = sorted({re.match(r"spare_(\d+)_", name).group(1) for name in used})
            for group in groups:
                free = {}
                for name, master, _, _, _ in spares:
                    if name.startswith(f"spare_{group}_") and name not in used:
                        free[master] = free.get(master, 0) + 1
                listed = ", ".join(f"{count} {master}" for master, count in sorted(free.items()))
                stream.write(f"group {group}: {listed}\n")
    print(f"spare list: {len(spares)} cells of {len(kinds)} kinds, {len(used)} taken")
    return 0


if __name__ == "__main__":
    sys.exit(main())
