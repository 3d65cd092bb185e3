#!/usr/bin/env python3
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Line coverage of the RTL from a merged lcov file.")
    parser.add_argument("info")
    parser.add_argument("--under", required=True, help="only files below this folder count")
    parser.add_argument("--minimum", type=float, default=90.0)
    arguments = parser.parse_args()

    root = os.path.realpath(arguments.under)
    lines = {}
    current = None
    with open(arguments.info) as info:
        for line in info:
            line = line.strip()
            if line.startswith("SF:"):
                path = os.path.realpath(line[3:])
                current = path if path.startswith(root + os.sep) else None
                if current:
                    lines.setdefault(current, {})
            elif line.startswith("DA:") and current:
                number, count = line[3:].split(",")[:2]
                hits = lines[current]
                hits[number] = hits.get(number, 0) + int(count)

    if not lines:
        print("FAIL  no RTL file below %s in %s" % (root, arguments.info))
        return 1

    total = hit = 0
    for path in sorted(lines):
        counts = lines[path]
        covered = sum(1 for count in counts.values() if count > 0)
        total += len(counts)
        hit += covered
        print("%6.1f %%  %5d of %5d  %s" % (100.0 * covered / len(counts), covered, len(counts),
                                             os.path.relpath(path, root)))
    percent = 100.0 * hit / total
    verdict = "PASS" if percent >= arguments.minimum else "FAIL"
    print("%s  RTL line coverage %.1f %% (%d of %d lines), required %.0f %%" % (verdict, percent, hit, total,
                                                                                 arguments.minimum))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
