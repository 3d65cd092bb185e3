#!/usr/bin/env python3
import re
import sys

CELLS = [
    ("LUT4 logic", r"LUT4"),
    ("CCU2C", r"CCU2C"),
    ("LUT4 total", None),
    ("FF", r"TRELLIS_FF"),
    ("EBR (DP16KD)", r"DP16KD"),
    ("I/O bits", "port bits"),
    ("PLL (EHXPLLL)", r"EHXPLLL"),
    ("DELAYF", r"DELAYF"),
    ("IDDRX2F", r"IDDRX2F"),
    ("ODDRX2F", r"ODDRX2F"),
    ("ECLKSYNCB", r"ECLKSYNCB"),
    ("CLKDIVF", r"CLKDIVF"),
    ("MULT18X18D", r"MULT18X18D"),
]
DEVICE = {"LUT4 total": 83640, "FF": 83640, "EBR (DP16KD)": 208, "PLL (EHXPLLL)": 4}


def main():
    if len(sys.argv) != 2:
        print("usage: utilization.py <yosys log>", file=sys.stderr)
        return 1
    text = open(sys.argv[1]).read()
    if re.search(r"^ERROR:", text, re.M):
        print("utilization: the synthesis log reports an error", file=sys.stderr)
        return 1

    # The last statistics block is the flattened top after synth_ecp5.
    blocks = re.split(r"=== (?:design hierarchy|l1mu_top) ===", text)
    if len(blocks) < 2:
        print("utilization: no statistics of l1mu_top in the log", file=sys.stderr)
        return 1
    block = blocks[-1]
    counts = {}
    for line in block.splitlines():
        bits = re.match(r"^\s+(\d+)\s+port bits\s*$", line)
        if bits:
            counts["port bits"] = int(bits.group(1))
            continue
        match = re.match(r"^\s+(\d+)\s+(?:[\d.]+\s+)?\$?(\S+)\s*$", line) or re.match(r"^\s+\$?(\S+)\s+(\d+)\s*$", line)
        if not match:
            continue
        first, second = match.groups()
        number, cell = (first, second) if first.isdigit() else (second, first)
        counts[cell] = counts.get(cell, 0) + int(number)
    if "LUT4" not in counts or "TRELLIS_FF" not in counts or "port bits" not in counts:
        print("utilization: LUT4, TRELLIS_FF or port bits missing from the statistics", file=sys.stderr)
        return 1

    print(f"{'Cell':<16}{'Count':>10}{'Device':>10}{'Share':>8}")
    for name, cell in CELLS:
        if cell is None:
            number = counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)
        else:
            number = counts.get(cell, 0)
        device = DEVICE.get(name)
        share = f"{100.0 * number / device:7.1f}%" if device else ""
        print(f"{name:<16}{number:>10}{device if device else '':>10}{share:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
