import argparse
import json
import re
import sys


def utilization(path):
    counts = {}
    section = None
    with open(path) as text:
        for line in text:
            if line.strip().startswith("==="):
                section = line.strip()
            match = re.match(r"\s+(\d+)\s+(\w+)\s*$", line)
            if match and section == "=== search_slice ===":
                counts[match.group(2)] = int(match.group(1))
    return counts


def worst_path(report):
    path = report["critical_paths"][0]["path"]
    logic = sum(step["delay"] for step in path if step["type"] in ("clk-to-q", "logic", "setup"))
    routing = sum(step["delay"] for step in path if step["type"] == "routing")
    return path[0]["from"]["cell"], path[-1]["to"]["cell"], len([s for s in path if s["type"] == "logic"]), logic, routing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frequency", type=float, required=True)
    parser.add_argument("--utilization", required=True)
    parser.add_argument("--block-rams", type=int, default=8)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    failures = []

    # SYNTHESIS COUNTS
    counts = utilization(arguments.utilization)
    for cell in ("LUT4", "TRELLIS_FF", "DP16KD"):
        if cell not in counts:
            failures.append(f"{arguments.utilization}: no {cell} count")
    luts = counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)
    print(f"LUT4 {counts.get('LUT4', 0)}, CCU2C {counts.get('CCU2C', 0)} (LUT4 equivalent {luts}), "
          f"FF {counts.get('TRELLIS_FF', 0)}, DP16KD {counts.get('DP16KD', 0)}, "
          f"TRELLIS_DPR16X4 {counts.get('TRELLIS_DPR16X4', 0)}, MULT18X18D {counts.get('MULT18X18D', 0)}")
    if counts.get("DP16KD", 0) != arguments.block_rams:
        failures.append(f"{counts.get('DP16KD', 0)} DP16KD, expected {arguments.block_rams}")
    for cell in ("TRELLIS_DPR16X4", "MULT18X18D"):
        if counts.get(cell, 0):
            failures.append(f"{counts[cell]} {cell} inferred")

    # ROUTED TIMING
    for name in arguments.reports:
        try:
            with open(name) as text:
                report = json.load(text)
            achieved = report["fmax"]["clock"]["achieved"]
            start, end, levels, logic, routing = worst_path(report)
        except (OSError, ValueError, KeyError, IndexError) as error:
            failures.append(f"{name}: unreadable report ({error})")
            continue
        verdict = "met" if achieved >= arguments.frequency else "FAILED"
        print(f"{name}: {achieved:.2f} MHz against {arguments.frequency:.0f} MHz, {verdict}; worst path "
              f"{start} -> {end}, {levels} LUT levels, {logic:.2f} ns cells, {routing:.2f} ns routing")
        if achieved < arguments.frequency:
            failures.append(f"{name}: {achieved:.2f} MHz")

    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
