#!/usr/bin/env python3
"""Write the ASAP7 cell models for a gate-level simulation of the netlist.

The platform has models of the RVT cells only, so each is written again
under its LVT and SLVT names. Modules that tb/models defines are left out.
Flip-flop outputs get a delay of 10 ps: with zero-delay cells, a flop behind
a deeper clock tree would otherwise take its neighbour's new value.
"""

import argparse
import pathlib
import re
import sys

BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", re.M | re.S)
MODULE_NAME = re.compile(r"^\s*module\s+(\w+)", re.M)
THRESHOLDS = ("L", "SL")
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((Q|QN), ", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stdcell", type=pathlib.Path, help="the platform's verilog/stdcell folder")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--replace", nargs="*", type=pathlib.Path, default=[],
                        help="model files whose modules take the platform's place")
    args = parser.parse_args()

    replaced = set()
    for path in args.replace:
        replaced.update(MODULE_NAME.findall(path.read_text()))

    # dff.v holds simplified flip-flops of its own, so it is not read
    sources = sorted(args.stdcell.glob("asap7sc7p5t_*.v")) + [args.stdcell / "empty.v"]
    primitives = {}
    modules = {}
    delayed = 0
    for path in sources:
        if not path.is_file():
            sys.exit(f"cell_models: missing {path}")
        for match in BLOCK.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name not in replaced:
                body = match.group(0)
                if "altos_dff" in body:
                    body, count = FLOP_OUTPUT.subn(r"\1buf #(0.01) (\2, ", body)
                    if count != 1:
                        sys.exit(f"cell_models: {name} has {count} output buffers, expected 1")
                    delayed += 1
                modules[name] = body
    if not modules or not primitives:
        sys.exit(f"cell_models: no cell models found in {args.stdcell}")

    text = ["`timescale 1ns/10ps", ""]
    text += primitives.values()
    for name, body in modules.items():
        text.append(body)
        if not name.endswith("_ASAP7_75t_R"):
            continue
        for threshold in THRESHOLDS:
            twin = name[:-1] + threshold
            if twin not in replaced:
                text.append(re.sub(rf"\b{name}\b", twin, body))
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n\n".join(text) + "\n")
    print(f"cell_models: {len(modules)} cells ({delayed} flip-flops), {len(primitives)} primitives, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
