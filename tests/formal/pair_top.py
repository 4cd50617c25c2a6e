#!/usr/bin/env python3
"""Top that joins the original and the mutant copy of a unit for an equivalence proof.

Inputs of both copies are shared, and so are the read data of the memory boxes (ports named
*.value). Each product box (ports NAME.a, NAME.b, NAME.p) gives the mutant copy the original's
product when the operands agree and a free value when they do not. Every other output is
compared, and the top's single output flags a difference.
"""

import argparse
import json
import re
import sys


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def load(path, module):
    modules = json.load(open(path))
    if module not in modules["modules"]:
        sys.exit(f"pair_top: {path} has no module {module}")
    modules["modules"] = {module: modules["modules"][module]}
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gold", required=True, help="the original copy, module gold, from write_json")
    parser.add_argument("--gate", required=True, help="the mutant copy, module gate, from write_json")
    parser.add_argument("--out", required=True, help="folder for pair_top.sv and the two copies alone")
    args = parser.parse_args()

    # keep each copy's module alone, without the boxes that both files define
    gold = load(args.gold, "gold")
    gate = load(args.gate, "gate")
    json.dump(gold, open(f"{args.out}/gold_only.json", "w"))
    json.dump(gate, open(f"{args.out}/gate_only.json", "w"))

    ports = gold["modules"]["gold"]["ports"]
    gate_ports = gate["modules"]["gate"]["ports"]
    shape = {name: (port["direction"], len(port["bits"])) for name, port in ports.items()}
    if shape != {name: (port["direction"], len(port["bits"])) for name, port in gate_ports.items()}:
        sys.exit("pair_top: the two copies have different ports")

    widths = {name: width for name, (_, width) in shape.items()}
    inputs = [name for name, (direction, _) in shape.items() if direction == "input"]
    outputs = [name for name, (direction, _) in shape.items() if direction == "output"]
    products = [name[:-2] for name in inputs if name.endswith(".p")]
    words = [name for name in inputs if name.endswith(".value")]
    plain = [name for name in inputs if name not in words and name[:-2] not in products]
    operands = {f"{box}.{pin}" for box in products for pin in "ab"}
    compared = [name for name in outputs if name not in operands]

    lines = ["// Original and mutant copies joined for the proof", "module pair_top ("]
    ports_out = [f"  input  logic [{widths[name] - 1}:0] in_{index}" for index, name in enumerate(plain)]
    ports_out += [f"  input  logic [{widths[name] - 1}:0] word_{index}" for index, name in enumerate(words)]
    ports_out += [f"  input  logic [{widths[box + '.p'] - 1}:0] product_{index}" for index, box in enumerate(products)]
    ports_out += [f"  input  logic [{widths[box + '.p'] - 1}:0] other_{index}" for index, box in enumerate(products)]
    ports_out += ["  output logic trigger"]
    lines.append(",\n".join(ports_out))
    lines += [");", ""]

    # a product agrees between the copies only for equal operands
    for index, box in enumerate(products):
        for copy in ("gold", "gate"):
            for pin in "ab":
                lines.append(f"  logic [{widths[box + '.' + pin] - 1}:0] {copy}_{pin}_{index};")
        lines.append(f"  logic [{widths[box + '.p'] - 1}:0] gate_p_{index};")
        lines.append(f"  assign gate_p_{index} = (gate_a_{index} == gold_a_{index} && gate_b_{index} == gold_b_{index})"
                     f" ? product_{index} : other_{index};")
    for index, name in enumerate(compared):
        lines.append(f"  logic [{widths[name] - 1}:0] gold_out_{index};")
        lines.append(f"  logic [{widths[name] - 1}:0] gate_out_{index};")
    lines.append("")

    for copy in ("gold", "gate"):
        connections = [f"    .{escape(name)}(in_{index})" for index, name in enumerate(plain)]
        connections += [f"    .{escape(name)}(word_{index})" for index, name in enumerate(words)]
        for index, box in enumerate(products):
            product = f"product_{index}" if copy == "gold" else f"gate_p_{index}"
            connections.append(f"    .{escape(box + '.p')}({product})")
            connections.append(f"    .{escape(box + '.a')}({copy}_a_{index})")
            connections.append(f"    .{escape(box + '.b')}({copy}_b_{index})")
        connections += [f"    .{escape(name)}({copy}_out_{index})" for index, name in enumerate(compared)]
        lines.append(f"  {copy} u_{copy} (")
        lines.append(",\n".join(connections))
        lines += ["  );", ""]

    terms = "\n                 | ".join(f"(gold_out_{index} != gate_out_{index})" for index in range(len(compared)))
    lines += [f"  assign trigger = {terms};", "", "endmodule"]
    open(f"{args.out}/pair_top.sv", "w").write("\n".join(lines) + "\n")
    print(f"pair_top: {len(plain)} inputs, {len(words)} shared words, {len(products)} products, "
          f"{len(compared)} compared outputs")


if __name__ == "__main__":
    main()
