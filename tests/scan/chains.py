#!/usr/bin/env python3
"""Read the chain lengths from the stitch report and write them for the testbench."""

import argparse
import pathlib
import re
import sys

CHAINS = 16
REPORT_LINE = re.compile(r"scan chain (\d+): (\d+) flip-flops, ends at (\S+)")
SCAN_FLOP = re.compile(r"^\s*SDFHx\d+_ASAP7_75t_\w+\s", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=pathlib.Path, help="log of the stitch step")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path, help="SystemVerilog include to write")
    args = parser.parse_args()

    lengths = {}
    for chain, length, _ in REPORT_LINE.findall(args.report.read_text()):
        chain = int(chain)
        if chain in lengths:
            sys.exit(f"chains: chain {chain} reported twice in {args.report}")
        lengths[chain] = int(length)
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"chains: {args.report} reports chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")

    # a stale report shows as a different number of scan flip-flops
    flops = len(SCAN_FLOP.findall(args.netlist.read_text()))
    if flops != sum(lengths.values()):
        sys.exit(f"chains: the netlist has {flops} scan flip-flops, the report's chains {sum(lengths.values())}")

    core = [lengths[k] for k in range(CHAINS - 1)]
    print(f"chains: {flops} scan flip-flops, core chains {min(core)} to {max(core)}, ring chain {lengths[CHAINS - 1]}")
    values = ", ".join(str(lengths[k]) for k in range(CHAINS))
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(
        f"// written by tests/scan/chains.py from {args.report.name}\n"
        f"localparam int CHAINS = {CHAINS};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{values}}};\n")


if __name__ == "__main__":
    main()
