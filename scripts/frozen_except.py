"""Writes the numbered part of the [frozen] except list of the release 1.1 sign-off configuration:
the release 1.0 cells that the ECO layout removed or moved, found by comparing the placed cells of the
two DEF files. Fill and tap cells do not count. The output replaces the lines between the markers
'# cells removed or moved by the ECO, written by scripts/frozen_except.py' and the closing bracket.

usage: python3 scripts/frozen_except.py RELEASE_DEF ECO_DEF CONFIG [--check]"""

import re
import sys

BEGIN = "# cells removed or moved by the ECO, written by scripts/frozen_except.py"
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def components(path):
    cells = {}
    inside = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.search(" ".join(statement.split()))
            statement = ""
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if re.match(r"(FILLER|TAP|PHY_|DECAP)", name) or master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if not cells:
        sys.exit(f"frozen except: no placed cells in {path}")
    return cells


def pattern(name):
    # the sign-off patterns know only '*'; a bracketed name is written literally up to its last
    # bracket, and '*' stands for the rest
    if "]" in name:
        return name[:name.rindex("]") + 1] + "*"
    return name


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    release = components(sys.argv[1])
    eco = components(sys.argv[2])
    removed = sorted(name for name in release if name not in eco)
    moved = sorted(name for name in release if name in eco and release[name][1:] != eco[name][1:])
    names = [f'"{pattern(name)}"' for name in removed + moved]
    lines = [f"    {BEGIN}: {len(removed)} removed, {len(moved)} moved"]
    for start in range(0, len(names), 6):
        lines.append("    " + ", ".join(names[start:start + 6]) + ",")
    with open(sys.argv[3]) as stream:
        text = stream.read()
    head, marker, tail = text.partition("    " + BEGIN)
    if not marker:
        sys.exit(f"frozen except: no marker line in {sys.argv[3]}")
    rest = tail[tail.index("\n]") :] if "\n]" in tail else None
    if rest is None:
        sys.exit(f"frozen except: no closing bracket after the marker in {sys.argv[3]}")
    result = head + "\n".join(lines) + rest
    if len(sys.argv) == 5:
        if result != text:
            sys.exit("frozen except: the configuration's list differs from the layouts")
        print(f"frozen except: {len(removed)} removed and {len(moved)} moved cells, as listed")
        return
    with open(sys.argv[3], "w") as stream:
        stream.write(result)
    print(f"frozen except: {len(removed)} removed and {len(moved)} moved cells written")


if __name__ == "__main__":
    main()
