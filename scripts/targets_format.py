#!/usr/bin/env python3
import argparse
import sys

LIMITS = {
    "utilisation_pct": 53.0,
    "utilisation_tolerance_pct": 1.0,
    "aspect_ratio": 2.0,
    "aspect_tolerance_pct": 1.0,
    "insertion_ps": 350.0,
    "skew_ps": 80.0,
    "slvt_pct": 28.0,
    "gray_spread_ps": 250.0,
    "gray_delay_ps": 600.0,
    "scan_enable_ps": None,
    "buffers": None,
    "spare_distance_um": None,
    "clock_pin_slew_ps": 60.0,
    "mean_arrival_change_ps": 5.0,
}
LANES = 4
BITS = 7


def read_figures(path):
    figures = {"clocks": {}, "gray": [], "notes": {}, "means": {}, "gated": {}}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind in ("corner", "database", "stage", "clock_tree"):
                figures["notes"][kind] = words[1]
            elif kind == "parasitics":
                figures["notes"][kind] = " ".join(words[1:])
            elif kind in ("die_um", "core_um"):
                figures[kind] = (float(words[1]), float(words[2]))
            elif kind == "area_um2":
                figures["area"] = [float(word) for word in words[1:5]]
            elif kind == "cells":
                figures["cells"] = [int(word) for word in words[1:4]]
            elif kind == "clock":
                figures["clocks"][words[1]] = {
                    "sinks": int(words[2]),
                    "macro_pins": int(words[3]),
                    "latest": float(words[4]),
                    "earliest": float(words[5]),
                    "latest_pin": words[6],
                }
            elif kind == "mean_arrival":
                figures["means"][words[1]] = float(words[2])
            elif kind == "gated":
                figures["gated"][words[1]] = {"gate": words[2], "clock": words[3], "lead": words[4],
                                              "mean_lead": words[5], "slew": float(words[6])}
            elif kind == "spares":
                figures["spares"] = (int(words[1]), int(words[2]))
            elif kind == "spare_unit":
                figures.setdefault("spare_units", {})[words[1]] = float(words[2])
            elif kind == "gray":
                bit = {"bus": words[1], "lane": int(words[2]), "bit": int(words[3]), "source": words[4]}
                if words[4] != "none":
                    bit.update(source_clock=words[5], stage_clock=words[6], late=float(words[7]),
                               early=float(words[8]), delay=float(words[9]), register=words[10])
                figures["gray"].append(bit)
    return figures


def gray_buses(figures):
    buses = {}
    for lane in range(LANES):
        for bus, source_clock, stage_clock in (("write", f"lclk{lane}", "cclk"), ("read", "cclk", f"lclk{lane}")):
            bits = [bit for bit in figures["gray"] if bit["bus"] == bus and bit["lane"] == lane]
            problems = []
            if len(bits) != BITS:
                problems.append(f"{len(bits)} of {BITS} bits found")
            for bit in bits:
                if bit["source"] != "expected":
                    problems.append(f"bit {bit['bit']} has source {bit.get('register', 'none')}")
                elif (bit["source_clock"], bit["stage_clock"]) != (source_clock, stage_clock):
                    problems.append(f"bit {bit['bit']} runs {bit['source_clock']} to {bit['stage_clock']}")
            timed = [bit for bit in bits if bit["source"] == "expected"]
            spread = max(bit["late"] for bit in timed) - min(bit["early"] for bit in timed) if timed else None
            delay = max(bit["delay"] for bit in timed) if timed else None
            buses[(bus, lane)] = {"source_clock": source_clock, "stage_clock": stage_clock, "spread": spread,
                                  "delay": delay, "problems": problems}
    return buses


def columns(header, rows):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    return ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in [header] + rows]


def parse_limits(overrides):
    limits = dict(LIMITS)
    for override in overrides:
        name, _, value = override.partition("=")
        if name not in limits or name in ("utilisation_pct", "aspect_ratio"):
            sys.exit(f"targets: no bound named {name} can be set")
        if limits[name] is not None and float(value) > limits[name]:
            sys.exit(f"targets: {name} = {value} would relax the specification's {limits[name]:g}")
        limits[name] = float(value)
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--limit", action="append", default=[])
    parser.add_argument("--scan-enable", help="report of make scan-enable")
    parser.add_argument("--census", help="table of make buffer-census")
    parser.add_argument("--typical", help="figures of the gated macro clock pins at TT")
    parser.add_argument("--reference-slow", help="SS figures of the release whose mean arrivals must hold")
    parser.add_argument("--reference-fast", help="FF figures of that release")
    parser.add_argument("--pending", help="list of open items; a mean arrival listed as mean_arrival_CLOCK stays open")
    arguments = parser.parse_args()
    limits = parse_limits(arguments.limit)
    corners = {"SS": read_figures(arguments.slow), "FF": read_figures(arguments.fast)}
    typical = read_figures(arguments.typical) if arguments.typical else None
    if bool(arguments.reference_slow) != bool(arguments.reference_fast):
        sys.exit("targets: a reference needs both its SS and its FF figures")
    references = None
    if arguments.reference_slow:
        references = {"SS": read_figures(arguments.reference_slow), "FF": read_figures(arguments.reference_fast)}
    slow = corners["SS"]

    pending = set()
    if arguments.pending:
        with open(arguments.pending) as stream:
            pending = {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}
    opened = []

    rows = []
    misses = 0

    def judge(target, limit, values, passed):
        nonlocal misses
        misses += 0 if passed else 1
        rows.append((target, limit, *values, "met" if passed else "MISSED"))

    core_area, cell_area, tap_area, macro_area = slow["area"]
    utilisation = 100.0 * (cell_area + tap_area + macro_area) / core_area
    judge("utilisation (cells, taps, macros / core)",
          f"{limits['utilisation_pct']:.0f} +- {limits['utilisation_tolerance_pct']:g} %",
          (f"{utilisation:.1f} %", ""),
          abs(utilisation - limits["utilisation_pct"]) <= limits["utilisation_tolerance_pct"])

    width, height = slow["die_um"]
    aspect = height / width
    judge("outline height / width", f"{limits['aspect_ratio']:g} +- {limits['aspect_tolerance_pct']:g} %",
          (f"{aspect:.3f} ({width:.2f} x {height:.2f} um)", ""),
          abs(aspect / limits["aspect_ratio"] - 1.0) * 100.0 <= limits["aspect_tolerance_pct"])

    cells, slvt, lvt = slow["cells"]
    slvt_share = 100.0 * slvt / cells
    judge("SLVT cells", f"<= {limits['slvt_pct']:g} %", (f"{slvt_share:.1f} % ({slvt} of {cells})", ""),
          slvt_share <= limits["slvt_pct"])

    for clock in sorted(slow["clocks"]):
        present = [corner for corner in corners.values() if clock in corner["clocks"]]
        if len(present) != len(corners) or slow["notes"].get("clock_tree") != "1":
            judge(f"{clock} clock tree", "built", ("no tree", "no tree"), False)
            continue
        insertion = [corner["clocks"][clock]["latest"] for corner in corners.values()]
        skew = [corner["clocks"][clock]["latest"] - corner["clocks"][clock]["earliest"] for corner in corners.values()]
        sinks = slow["clocks"][clock]["sinks"]
        macro_pins = slow["clocks"][clock]["macro_pins"]
        judge(f"{clock} insertion delay ({sinks} sinks, {macro_pins} macro)", f"<= {limits['insertion_ps']:g} ps",
              tuple(f"{value:.1f} ps" for value in insertion), max(insertion) <= limits["insertion_ps"])
        judge(f"{clock} skew", f"<= {limits['skew_ps']:g} ps", tuple(f"{value:.1f} ps" for value in skew),
              max(skew) <= limits["skew_ps"])

    if limits["spare_distance_um"] is not None:
        count, flops = slow.get("spares", (0, 0))
        units = slow.get("spare_units", {})
        unit, distance = max(units.items(), key=lambda item: item[1]) if units else ("none", float("inf"))
        judge(f"spare cells ({count}, {flops} flops), farthest unit {unit}",
              f"<= {limits['spare_distance_um']:g} um", (f"{distance:.1f} um", ""),
              count > 0 and distance <= limits["spare_distance_um"])

    if arguments.scan_enable:
        latest = None
        reached = []
        with open(arguments.scan_enable) as stream:
            for line in stream:
                words = line.split()
                match = line.startswith("scan flops and clock gates reached:")
                if match:
                    reached.append((int(words[-3]), int(words[-1])))
                elif len(words) == 9 and words[0] in ("cclk", "lclk0", "lclk1", "lclk2", "lclk3"):
                    latest = max(latest or 0.0, float(words[3]))
        if len(reached) != 2 or latest is None:
            sys.exit(f"targets: {arguments.scan_enable} holds no arrival table of both modes")
        limit = limits["scan_enable_ps"]
        judge(f"scan_en arrival, {reached[0][0]} of {reached[0][1]} pins", "<= {:g} ps".format(limit) if limit else "-",
              (f"{latest:.1f} ps", ""), all(a == b for a, b in reached) and (limit is None or latest <= limit))

    if arguments.census:
        inserted = None
        with open(arguments.census) as stream:
            for line in stream:
                if line.startswith("inserted by the flow"):
                    inserted = int(line.split()[4])
        if inserted is None:
            sys.exit(f"targets: {arguments.census} has no count of inserted buffers")
        limit = limits["buffers"]
        judge("inserted buffers (census)", f"<= {limit:g}" if limit else "-", (str(inserted), ""),
              limit is None or inserted <= limit)

    buses = {name: gray_buses(corner) for name, corner in corners.items()}
    gray_rows = []
    for key in buses["SS"]:
        bus, lane = key
        entries = [buses[name][key] for name in corners]
        problems = sorted({problem for entry in entries for problem in entry["problems"]})
        timed = all(entry["spread"] is not None for entry in entries)
        passed = timed and not problems and all(
            entry["spread"] <= limits["gray_spread_ps"] and entry["delay"] <= limits["gray_delay_ps"]
            for entry in entries)
        misses += 0 if passed else 1
        label = f"{bus} pointer {lane}"
        values = []
        for entry in entries:
            values += [f"{entry['spread']:.1f}" if timed else "-", f"{entry['delay']:.1f}" if timed else "-"]
        gray_rows.append((label, entries[0]["source_clock"], entries[0]["stage_clock"], *values,
                          "met" if passed else "MISSED", "; ".join(problems)))

    notes = slow["notes"]
    lines = [
        f"Layout targets of the {notes.get('stage', 'unknown')} database {notes.get('database', '')}",
        f"Parasitics: {notes.get('parasitics', 'none')}. Delays include the constraints' 5% derates.",
        "Insertion delay is the latest clock arrival at a register or macro clock pin, and skew is that",
        "latest arrival less the earliest one. Gray spread is the latest arrival of a bus bit at its first",
        "synchroniser stage less the earliest, and delay runs from the source register's clock pin.",
    ]
    if notes.get("stage") != "routed":
        lines.append("The database is not routed, so the Gray figures are development estimates.")
    if notes.get("clock_tree") != "1":
        lines.append("The clocks have no tree yet and are taken as ideal.")
    lines.append("")
    header = ("target", "limit", "SS", "FF", "result")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())

    lines += ["", f"Gray pointer buses (limits: spread {limits['gray_spread_ps']:g} ps, "
                  f"delay {limits['gray_delay_ps']:g} ps)", ""]
    gray_header = ("bus", "from", "to", "SS spread", "SS delay", "FF spread", "FF delay", "result", "")
    gray_widths = [max(len(str(row[index])) for row in gray_rows + [gray_header]) for index in range(len(gray_header))]
    for row in [gray_header] + gray_rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, gray_widths)).rstrip())
    lines.append("")
    gated_pins = sorted({pin for corner in corners.values() for pin in corner["gated"]})
    if not gated_pins:
        lines.append("No macro clock pin is driven through a clock gate.")
    else:
        slew_limit = limits["clock_pin_slew_ps"]
        lines += [f"Macro clock pins driven through a clock gate (transition limit {slew_limit:g} ps at TT)", "",
                  "Lead is the clock's latest register arrival (late) less the pin's early arrival, as the clock",
                  "stage and the skew target count it. Lead on mean counts from the mean register arrival that",
                  "the SDC views take, with the clock ports undriven.", ""]
        gated_rows = []
        for pin in gated_pins:
            entries = [corner["gated"].get(pin) for corner in corners.values()]
            typical_entry = typical["gated"].get(pin) if typical else None
            problems = []
            if None in entries:
                problems.append("not found at every corner")
            if typical is None:
                problems.append("no TT pass")
            elif typical_entry is None:
                problems.append("not found at TT")
            elif typical_entry["slew"] > slew_limit:
                problems.append(f"transition over {slew_limit:g} ps at TT")
            misses += 1 if problems else 0
            values = []
            for key in ("lead", "mean_lead"):
                values += [entry[key] if entry else "-" for entry in entries]
            values += [f"{entry['slew']:.1f}" if entry else "-" for entry in entries]
            values.append(f"{typical_entry['slew']:.1f}" if typical_entry else "-")
            gate = next(entry["gate"] for entry in entries if entry)
            gated_rows.append((pin, gate, *values, "MISSED" if problems else "met", "; ".join(problems)))
        lines += columns(("pin", "gate", "SS lead", "FF lead", "SS lead on mean", "FF lead on mean",
                          "SS slew", "FF slew", "TT slew", "result", ""), gated_rows)

    lines.append("")
    if not slow["means"]:
        lines.append("No mean clock arrival at the port registers: the clocks have no tree yet.")
        if references:
            misses += 1
            lines.append("Mean arrivals against the reference: MISSED, with no tree to measure")
    else:
        change_limit = limits["mean_arrival_change_ps"]
        lines.append("Mean clock arrival at the port registers, as the SDC views take it for the port budgets (ps)")
        if references:
            lines.append(f"against {references['SS']['notes'].get('database', 'the reference')}, "
                         f"within {change_limit:g} ps at SS and FF")
        lines.append("")
        mean_rows = []
        clocks = set(slow["means"]) | (set(references["SS"]["means"]) if references else set())
        for clock in sorted(clocks):
            values = []
            problems = []
            for name, corner in corners.items():
                value = corner["means"].get(clock)
                values.append(f"{value:.1f}" if value is not None else "-")
                if references:
                    reference = references[name]["means"].get(clock)
                    if value is None or reference is None:
                        problems.append(f"no {name} figure" if value is None else f"no {name} reference")
                        values += [f"{reference:.1f}" if reference is not None else "-", "-"]
                        continue
                    change = value - reference
                    values += [f"{reference:.1f}", f"{change:+.1f}"]
                    if abs(change) > change_limit:
                        problems.append(f"{name} moved {change:+.1f} ps")
            if references:
                key = f"mean_arrival_{clock}"
                if key in pending:
                    if not problems:
                        sys.exit(f"targets: {key} stands in {arguments.pending} but is met")
                    opened.append(key)
                    values += ["MISSED, open", "; ".join(problems)]
                else:
                    misses += 1 if problems else 0
                    values += ["MISSED" if problems else "met", "; ".join(problems)]
            mean_rows.append((clock, *values))
        if references:
            lines += columns(("clock", "SS", "SS reference", "SS change", "FF", "FF reference", "FF change",
                              "result", ""), mean_rows)
        else:
            lines += columns(("clock", "SS", "FF"), mean_rows)

    if misses:
        lines += ["", f"{misses} targets missed"]
    elif opened:
        lines += ["", f"every target met but {', '.join(opened)}, which {arguments.pending} lists as open"]
    else:
        lines += ["", "every target met"]
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    table = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Bus",
        "     - From",
        "     - To",
        "     - Spread at SS (ps)",
        "     - Delay at SS (ps)",
        "     - Spread at FF (ps)",
        "     - Delay at FF (ps)",
        "     - Result",
    ]
    for row in gray_rows:
        label, source_clock, stage_clock, *values, result, problem = row
        cells_out = [label.capitalize(), f"``{source_clock}``", f"``{stage_clock}``", *values,
                     "met" if result == "met" else f"missed{': ' + problem if problem else ''}"]
        table.append(f"   * - {cells_out[0]}")
        table += [f"     - {value}" for value in cells_out[1:]]
    with open(arguments.table, "w") as stream:
        stream.write("\n".join(table) + "\n")

    sys.stdout.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
