#!/usr/bin/env python3
"""Cell counts of the top module from a yosys log"""
import re
import sys

CELLS = ["LUT4", "TRELLIS_COMB", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF", "TRELLIS_DPR16X4",
         "DP16KD", "PDPW16KD", "MULT18X18D", "EHXPLLL", "IDDRX2F", "ODDRX2F", "ODDRX1F",
         "ECLKSYNCB", "CLKDIVF", "DELAYG", "DELAYF"]


def main():
    text = open(sys.argv[1], errors="replace").read()
    # the last statistics block is the flattened top after synth_ecp5
    blocks = text.split("Printing statistics")
    if len(blocks) < 2:
        print("utilization: FAIL: no statistics in the yosys log")
        sys.exit(1)
    last = blocks[-1]
    counts = {}
    for cell in CELLS:
        match = re.search(rf"^\s+(\d+)\s+{cell}\s*$", last, re.M)
        if match:
            counts[cell] = int(match.group(1))
    if not counts:
        print("utilization: FAIL: no ECP5 cells found in the statistics")
        sys.exit(1)
    for cell, count in counts.items():
        print(f"{cell:16s} {count:7d}")
    lut_like = counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0) + 4 * counts.get("TRELLIS_DPR16X4", 0)
    print(f"{'LUT equivalent':16s} {lut_like:7d}  (LUT4 + 2 per CCU2C + 4 per DPR16X4)")
    print(f"{'EBR':16s} {counts.get('DP16KD', 0) + counts.get('PDPW16KD', 0):7d}")


if __name__ == "__main__":
    main()
