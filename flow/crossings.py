import argparse
import csv
import re
import sys

MAX_DELAY = re.compile(r"^Info: Max delay (\S+(?: \S+)?)\s+-> (\S+(?: \S+)?)\s*: ([0-9.]+) ns$")


def clock_name(text):
    text = text.strip()
    if text == "<async>":
        return text
    for prefix in ("posedge ", "negedge ", "$glbnet$"):
        text = text.replace(prefix, "")
    return text.replace("$TRELLIS_IO_IN", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--bounds", required=True)
    arguments = parser.parse_args()

    with open(arguments.bounds) as handle:
        bounds = {(row["from"], row["to"]): float(row["bound_ns"]) for row in csv.DictReader(handle)}

    # MEASURED CROSSINGS
    # The routed figures come last in the log and replace the placer estimates.
    measured = {}
    with open(arguments.log) as handle:
        for line in handle:
            if line.startswith("Info: Max delay"):
                match = MAX_DELAY.match(line.rstrip("\n"))
                if not match:
                    sys.exit("unparsed line: " + line.strip())
                pair = (clock_name(match.group(1)), clock_name(match.group(2)))
                measured[pair] = float(match.group(3))
    if not measured:
        sys.exit("no cross-domain delays in " + arguments.log)

    # CHECK AGAINST BOUNDS
    failures = 0
    for pair, delay in sorted(measured.items()):
        bound = bounds.get(pair)
        if bound is None:
            verdict = "UNLISTED"
            failures += 1
        elif delay > bound:
            verdict = "FAIL"
            failures += 1
        else:
            verdict = "pass"
        bound_text = "-" if bound is None else f"{bound:.2f}"
        print(f"{verdict:8s} {pair[0]:>14s} -> {pair[1]:<14s} {delay:6.2f} ns  bound {bound_text}")
    print(f"{len(measured) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
