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
    in_components = False
    with open(arguments.def_file) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                in_components = True
            elif stripped == "END COMPONENTS":
                in_components = False
            elif in_components and stripped.startswith("- spare_"):
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if not match:
                    sys.exit(f"spare list: {stripped.split()[1]} is not placed on one line")
                name, master, _, x, y, orient = match.groups()
                spares.append((name, master, int(x), int(y), orient))
    if units is None or not spares:
        sys.exit(f"spare list: no units or no spare cell in {arguments.def_file}")

    kinds = {}
    for _, master, _, _, _ in spares:
        kinds[master] = kinds.get(master, 0) + 1
    with open(arguments.output, "w") as stream:
        stream.write(f"spare cells of {arguments.def_file}: {len(spares)}\n")
        stream.write("lower left corner in um, orientation as in the DEF\n\n")
        for master, count in sorted(kinds.items()):
            stream.write(f"{master:32} {count:5}\n")
        stream.write("\n")
        for name, master, x, y, orient in sorted(spares):
            stream.write(f"{name:32} {master:32} {x / units:9.3f} {y / units:9.3f}  {orient}\n")
    print(f"spare list: {len(spares)} cells of {len(kinds)} kinds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
