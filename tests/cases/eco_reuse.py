"""Writes a case for the ECO stage's comparison (flow/eco_changes.py): three small netlists in which
random patterns cannot tell a changed register input from an old net.

The old netlist, which also stands for the layout, feeds register r0 from input a. The new one feeds
it from a XOR p, where p is a product of 30 inputs of alternating polarity, which is 1 in one pattern
of 2**30. The comparison must find the end changed and must not reuse net a for it."""

import os
import sys

WIDTH = 30


def netlist(changed):
    inputs = ["clk", "a"] + [f"x{index}" for index in range(WIDTH)]
    lines = [f"module case_top ({', '.join(inputs + ['q'])});"]
    lines += [f"  input {name};" for name in inputs]
    lines.append("  output q;")
    body = []
    data = "a"
    if changed:
        terms = []
        for index in range(WIDTH):
            if index % 2:
                lines.append(f"  wire nx{index};")
                body.append(f"  INVx1_ASAP7_75t_R not{index} (.A(x{index}), .Y(nx{index}));")
                terms.append(f"nx{index}")
            else:
                terms.append(f"x{index}")
        step = 0
        while len(terms) > 1:
            merged = []
            for first, second in zip(terms[0::2], terms[1::2]):
                lines.append(f"  wire p{step};")
                body.append(f"  AND2x2_ASAP7_75t_R and{step} (.A({first}), .B({second}), .Y(p{step}));")
                merged.append(f"p{step}")
                step += 1
            if len(terms) % 2:
                merged.append(terms[-1])
            terms = merged
        lines.append("  wire d;")
        body.append(f"  XOR2xp5_ASAP7_75t_R mix (.A(a), .B({terms[0]}), .Y(d));")
        data = "d"
    body.append(f"  DFFHQNx1_ASAP7_75t_R \\r0$_DFF_P_  (.CLK(clk), .D({data}), .QN(q));")
    return "\n".join(lines + body + ["endmodule", ""])


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for name, changed in (("old", False), ("new", True), ("layout", False)):
        with open(f"{folder}/{name}.v", "w") as stream:
            stream.write(netlist(changed))


if __name__ == "__main__":
    main()
