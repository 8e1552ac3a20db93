#!/usr/bin/env python3
"""The routed nets of the change from the routing session's DEF, in place of the same nets of the edited DEF."""
import argparse
import re
import sys


def fail(message):
    print(f"revision splice: {message}", file=sys.stderr)
    sys.exit(1)


def nets_section(lines, path):
    """Index of the NETS line, of its END, and each net's statement as a range of lines."""
    try:
        start = next(index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
        end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    except StopIteration:
        fail(f"{path} has no NETS section")
    statements = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            fail(f"{path}: line {index + 1} starts no net")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"{path}: net {match.group(1)} has no end")
        statements[match.group(1)] = (first, index + 1)
        index += 1
    return start, end, statements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    edited = open(args.edited).read().splitlines()
    routed = open(args.routed).read().splitlines()
    with open(args.nets) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not names:
        fail(f"{args.nets} names no net")
    _, _, edited_nets = nets_section(edited, args.edited)
    _, _, routed_nets = nets_section(routed, args.routed)

    replaced = {}
    for name in names:
        if name not in edited_nets:
            fail(f"net {name} is not in {args.edited}")
        if name not in routed_nets:
            fail(f"net {name} was not routed in {args.routed}")
        first, last = routed_nets[name]
        if "ROUTED" not in " ".join(routed[first:last]):
            fail(f"net {name} has no wire in {args.routed}")
        replaced[edited_nets[name][0]] = (edited_nets[name][1], routed[first:last])

    output = []
    index = 0
    while index < len(edited):
        if index in replaced:
            last, statement = replaced[index]
            output += statement
            index = last
        else:
            output.append(edited[index])
            index += 1
    with open(args.output, "w") as stream:
        stream.write("\n".join(output) + "\n")
    print(f"revision splice: {len(names)} nets taken from {args.routed}")


if __name__ == "__main__":
    main()
