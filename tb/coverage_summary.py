#!/usr/bin/env python3
import argparse
import os
import re
import sys


# Each entry names a file below the RTL folder, the text of one source line in double quotes and
# the reason no input reaches it. A text that several lines share takes the occurrence after the
# file name, as in file.v#2.
PROCEDURAL = re.compile(r"\b(always|always_ff|always_comb|initial|function|task)\b")
ENTRY = re.compile(r'^([^\s#]+)(?:#([1-9][0-9]*))?\s+"(.*)"\s+(\S.*)$')


def read_unreachable(path):
    entries = []
    problems = []
    with open(path) as list_file:
        for number, line in enumerate(list_file, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            found = ENTRY.match(line.rstrip("\n"))
            if not found or not found.group(3).strip():
                problems.append("%s:%d: needs a file, the line's text in quotes and a reason" % (path, number))
                continue
            occurrence = int(found.group(2)) if found.group(2) else 0
            entries.append((number, found.group(1), occurrence, found.group(3).strip(), found.group(4).strip()))
    return entries, problems


def read_info(path, root):
    lines = {}
    current = None
    with open(path) as info:
        for line in info:
            line = line.strip()
            if line.startswith("SF:"):
                source = os.path.realpath(line[3:])
                current = source if source.startswith(root + os.sep) else None
                if current:
                    lines.setdefault(current, {})
            elif line.startswith("DA:") and current:
                fields = line[3:].split(",")
                if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                    raise ValueError("unreadable line in %s: %s" % (path, line))
                hits = lines[current]
                hits[int(fields[0])] = hits.get(int(fields[0]), 0) + int(fields[1])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Line coverage of every RTL file from a merged lcov file.")
    parser.add_argument("info")
    parser.add_argument("--under", required=True, help="only files below this folder count")
    parser.add_argument("--minimum", type=float, default=90.0, help="percent required of every file and of the whole")
    parser.add_argument("--unreachable", help="list of source lines that no input can reach")
    parser.add_argument("--sources", nargs="*", default=[], help="RTL files that must appear in the coverage")
    arguments = parser.parse_args()

    root = os.path.realpath(arguments.under)
    problems = []

    # COVERAGE DATA
    try:
        lines = read_info(arguments.info, root)
    except (OSError, ValueError) as error:
        print("FAIL  coverage data: %s" % error)
        return 1
    if not lines:
        print("FAIL  no RTL file below %s in %s" % (root, arguments.info))
        return 1
    # A file of only continuous assignments and instances has no line to cover. Any other file
    # that is missing from the data fails.
    for source in arguments.sources:
        path = os.path.realpath(source)
        if path in lines:
            continue
        try:
            with open(path) as text:
                code = re.sub(r"//.*|/\*.*?\*/", "", text.read(), flags=re.S)
        except OSError:
            code = "always"
        if PROCEDURAL.search(code):
            problems.append("%s has no coverage data" % os.path.relpath(path, root))
        else:
            print("     -          -       %s, no procedural lines" % os.path.relpath(path, root))

    # UNREACHABLE LINES
    # A listed line must exist once in its file, be a coverage point and never be hit, so the list
    # cannot hide a line that tests reach or that has gone.
    excluded = {}
    listed_once = set()
    if arguments.unreachable:
        try:
            entries, list_problems = read_unreachable(arguments.unreachable)
        except OSError as error:
            print("FAIL  list of unreachable lines: %s" % error)
            return 1
        problems += list_problems
        for number, name, occurrence, text, reason in entries:
            where = "%s:%d" % (arguments.unreachable, number)
            path = os.path.realpath(os.path.join(root, name))
            try:
                with open(path) as source:
                    matches = [index for index, line in enumerate(source, 1) if line.strip() == text]
            except OSError:
                problems.append("%s: no file %s" % (where, name))
                continue
            if occurrence and occurrence <= len(matches):
                matches = [matches[occurrence - 1]]
            elif occurrence:
                problems.append("%s: %s has %d lines reading \"%s\", no occurrence %d" %
                                (where, name, len(matches), text, occurrence))
                continue
            if len(matches) != 1:
                problems.append("%s: %s has %d lines reading \"%s\", needs exactly one or an occurrence" %
                                (where, name, len(matches), text))
                continue
            seen = (path, matches[0])
            if seen in listed_once:
                problems.append("%s: %s line %d is listed twice" % (where, name, matches[0]))
                continue
            listed_once.add(seen)
            counts = lines.get(path, {})
            if matches[0] not in counts:
                problems.append("%s: %s line %d is no coverage point" % (where, name, matches[0]))
            elif counts[matches[0]] > 0:
                problems.append("%s: %s line %d is listed as unreachable but was hit %d times" %
                                (where, name, matches[0], counts[matches[0]]))
            else:
                excluded.setdefault(path, set()).add(matches[0])

    # PER FILE
    total = hit = listed = 0
    for path in sorted(lines):
        counts = lines[path]
        skipped = excluded.get(path, set())
        points = [number for number in counts if number not in skipped]
        covered = sum(1 for number in points if counts[number] > 0)
        total += len(points)
        hit += covered
        listed += len(skipped)
        name = os.path.relpath(path, root)
        if not points:
            problems.append("%s has no coverage point left" % name)
            continue
        percent = 100.0 * covered / len(points)
        verdict = "ok" if percent >= arguments.minimum else "LOW"
        print("%6.1f %%  %5d of %5d  %-3s %s%s" % (percent, covered, len(points), verdict, name,
                                                 "  (%d unreachable)" % len(skipped) if skipped else ""))
        if verdict == "LOW":
            missed = sorted(number for number in points if counts[number] == 0)
            problems.append("%s at %.1f %%, below %.0f %%, missed lines %s" %
                            (name, percent, arguments.minimum, ",".join(str(number) for number in missed)))

    percent = 100.0 * hit / total if total else 0.0
    if percent < arguments.minimum:
        problems.append("whole RTL at %.1f %%" % percent)
    for problem in problems:
        print("FAIL  %s" % problem)
    verdict = "FAIL" if problems else "PASS"
    print("%s  RTL line coverage %.1f %% (%d of %d lines, %d listed unreachable), every file at least %.0f %% required" %
          (verdict, percent, hit, total, listed, arguments.minimum))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
