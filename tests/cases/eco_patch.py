"""Writes a case for the comparison of a change made by hand with spare cells (flow/eco_changes.py
--patched): a layout whose spare gates are wired to the new function, once rightly and once with one
input of the wrong polarity, which random patterns cannot tell apart.

The old netlist feeds register r0 from input a, the new one from a OR p, where p is a product of 30
inputs of alternating polarity. The layout is the old netlist with spare inverters, AND gates and an OR
gate on a tie cell; the patched layouts wire them to p and join it to a at r0."""

import os
import sys

WIDTH = 30


def header(lines):
    inputs = ["clk", "a"] + [f"x{index}" for index in range(WIDTH)]
    lines.append(f"module case_top ({', '.join(inputs + ['q'])});")
    lines += [f"  input {name};" for name in inputs]
    lines.append("  output q;")


def product(lines, body, prefix, wrong):
    """The product of the inputs, odd ones inverted; with wrong set, input 3 is taken as it is."""
    terms = []
    for index in range(WIDTH):
        if index % 2:
            lines.append(f"  wire {prefix}n{index};")
            source = f"x{index}" if not (wrong and index == 3) else "x2"
            body.append(f"  INVx1_ASAP7_75t_R {prefix}not{index} (.A({source}), .Y({prefix}n{index}));")
            terms.append(f"{prefix}n{index}" if not (wrong and index == 3) else "x3")
        else:
            terms.append(f"x{index}")
    step = 0
    while len(terms) > 1:
        merged = []
        for first, second in zip(terms[0::2], terms[1::2]):
            lines.append(f"  wire {prefix}p{step};")
            body.append(f"  AND2x2_ASAP7_75t_R {prefix}and{step} (.A({first}), .B({second}), .Y({prefix}p{step}));")
            merged.append(f"{prefix}p{step}")
            step += 1
        if len(terms) % 2:
            merged.append(terms[-1])
        terms = merged
    return terms[0], step


def netlist(kind):
    lines = []
    body = []
    header(lines)
    data = "a"
    if kind == "new":
        term, _ = product(lines, body, "", False)
        lines.append("  wire d;")
        body.append(f"  OR2x2_ASAP7_75t_R join (.A(a), .B({term}), .Y(d));")
        data = "d"
    elif kind in ("layout", "good", "wrong"):
        lines.append("  wire tie;")
        body.append("  TIELOx1_ASAP7_75t_R spare_tie (.L(tie));")
        if kind == "layout":
            for index in range(1, WIDTH, 2):
                body.append(f"  INVx1_ASAP7_75t_R spare_not{index} (.A(tie));")
            for step in range(WIDTH - 1):
                body.append(f"  AND2x2_ASAP7_75t_R spare_and{step} (.A(tie), .B(tie));")
            body.append("  OR2x2_ASAP7_75t_R spare_join (.A(tie), .B(tie));")
        else:
            term, _ = product(lines, body, "spare_", kind == "wrong")
            lines.append("  wire d;")
            body.append(f"  OR2x2_ASAP7_75t_R spare_join (.A(a), .B({term}), .Y(d));")
            data = "d"
    body.append(f"  DFFHQNx1_ASAP7_75t_R \\r0$_DFF_P_  (.CLK(clk), .D({data}), .QN(q));")
    return "\n".join(lines + body + ["endmodule", ""])


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for kind in ("old", "new", "layout", "good", "wrong"):
        with open(f"{folder}/{kind}.v", "w") as stream:
            stream.write(netlist(kind))


if __name__ == "__main__":
    main()
