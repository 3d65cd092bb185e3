#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ["id", "file", "anchor", "operator", "check", "status", "draw", "note"]
STATUSES = ("active", "equivalent")
CHECK_TIMEOUT = 300
BUILD_TIMEOUT = 60

# CHECKS BY FILE
# First matching prefix wins. A file without an entry is never drawn.
CHECKS = [
    ("rtl/trigger/duplicate_removal.v", "make -C rtl/trigger/tests/dup test"),
    ("rtl/trigger/border_select.v", "make -C rtl/trigger/tests/dup test"),
    ("rtl/trigger/output_delay.v", "make -C rtl/trigger/tests/dup test"),
    ("rtl/trigger/trigger_path.v", "make -C rtl/trigger/tests/dup test"),
    ("rtl/trigger/", "make -C rtl/trigger/tests/slice test-bench"),
    ("rtl/lanes/", "make -C rtl/lanes/tests test"),
    ("rtl/bus/", "make -C rtl/bus test"),
    ("rtl/timing/", "make -C rtl/timing/tests test"),
    ("rtl/top/", "make -C rtl/top/tests test"),
    ("rtl/ethernet/register_protocol.v", "make -C rtl/ethernet/tests/protocol test"),
    ("rtl/ethernet/packet_", "make -C rtl/ethernet/tests/packet test"),
    ("rtl/ethernet/readout_packer.v", "make -C rtl/ethernet/tests/packet test"),
    ("rtl/ethernet/", "make -C rtl/ethernet/tests/mac test"),
    ("rtl/readout/", "make -C rtl/readout/tests test"),
    ("constraints/pins.csv", "make -C flow pins"),
    ("constraints/banks.csv", "make -C flow pins"),
    ("flow/crossings.csv", "make -C flow test"),
]


# Operators whose fault only a check of the synthesized netlist can see take that check instead.
OPERATOR_CHECKS = {
    "synchronizer_bypass": "make -C flow crossings",
    "static_input_read": "make -C flow crossings",
}

# A check that synthesizes the whole design, or builds and runs both lane benches, needs longer than the others.
CHECK_TIMEOUTS = {"make -C flow crossings": 900, "make -C rtl/lanes/tests test": 600}


class TableError(Exception):
    pass


# VERILOG OPERATORS
# Each operator changes the first place in the line where it applies, so a row always
# gives the same mutant. Lines with strings or block comments are left alone.
def split_code(line):
    if '"' in line or "/*" in line or "*/" in line:
        return None, None
    cut = line.find("//")
    if cut < 0:
        return line, ""
    return line[:cut], line[cut:]


def verilog_operator(function):
    def apply(line):
        code, comment = split_code(line)
        if code is None or not code.strip():
            return None
        changed = function(code)
        if changed is None or changed == code:
            return None
        return changed + comment
    return apply


COMPARE = re.compile(r"===|!==|==|!=|>=|<=|<<|>>|->|(?<![<>=!])<(?![<=])|(?<![<>=\-])>(?![>=])")
COMPARE_SWAP = {"==": "!=", "!=": "==", ">=": "<", "<": ">=", ">": "<="}


def compare_invert(code):
    # A <= is left alone, because it is also the nonblocking assignment.
    for match in COMPARE.finditer(code):
        swap = COMPARE_SWAP.get(match.group(0))
        if swap:
            return code[:match.start()] + swap + code[match.end():]
    return None


def logic_swap(code):
    match = re.search(r"&&|\|\|", code)
    if not match:
        return None
    swap = "||" if match.group(0) == "&&" else "&&"
    return code[:match.start()] + swap + code[match.end():]


SIZED = re.compile(r"\b(\d+)'([sS]?)([dDhHbB])([0-9a-fA-F_]+)\b")
PARAMETER = re.compile(r"\b(?:parameter|localparam)\b[^=]*=\s*(\d+)\s*[,;)]?")


def constant_increment(code):
    for match in SIZED.finditer(code):
        width, signed, base, digits = match.groups()
        radix = {"d": 10, "h": 16, "b": 2}[base.lower()]
        try:
            value = int(digits.replace("_", ""), radix) + 1
        except ValueError:
            continue
        if value >= 2 ** int(width):
            continue
        text = {"d": str(value), "h": format(value, "x"), "b": format(value, "b")}[base.lower()]
        return code[:match.start(4)] + text + code[match.end(4):]
    match = PARAMETER.search(code)
    if match:
        return code[:match.start(1)] + str(int(match.group(1)) + 1) + code[match.end(1):]
    return None


def drop_inversion(code):
    match = re.search(r"~(?![&|^])|!(?!=)", code)
    if not match:
        return None
    return code[:match.start()] + code[match.end():]


SELECT = re.compile(r"\b(\w+)\[([^\[\]]+)\]")


def select_width(index):
    index = index.strip()
    if re.fullmatch(r"\d+", index):
        return "1"
    bounds = re.fullmatch(r"(\d+)\s*:\s*(\d+)", index)
    if bounds:
        return str(abs(int(bounds.group(1)) - int(bounds.group(2))) + 1)
    part = re.fullmatch(r".+\+:\s*(\w+)", index)
    if part:
        return "part " + part.group(1)
    return None


def swap_select(code):
    # Only selects of the same signal and width are swapped, so the mutant stays in range.
    selects = [m for m in SELECT.finditer(code) if select_width(m.group(2))]
    for i, first in enumerate(selects):
        for second in selects[i + 1:]:
            if first.group(1) != second.group(1) or first.group(2).strip() == second.group(2).strip():
                continue
            if select_width(first.group(2)) != select_width(second.group(2)):
                continue
            return (code[:first.start(2)] + second.group(2) + code[first.end(2):second.start(2)]
                    + first.group(2) + code[second.end(2):])
    return None


# CROSSING OPERATORS
# The bypass reads the register in front of a synchronizer stage instead of the stage, and the
# static input read adds a board pad to a register assignment. Both leave an unsynchronized path.
SYNCHRONIZED = re.compile(r"\b(\w+?)_(?:meta_sync|stable_sync|sync_[01])\b")
ASSIGNMENT = re.compile(r"^(\s*[\w\[\]:]+\s*<=\s*)(.+?);(\s*)$")
DECLARATION = re.compile(r"^\s*(?:reg|wire|input|output)\b[^=]*?(\w+)\s*(?:\[[^\]]*\]\s*)?=")
STATIC_INPUT = "geographic_address[0]"


# Only a read is bypassed, never the register that an assignment or a declaration names.
def bypassed_stage(code):
    declared = DECLARATION.match(code)
    if declared:
        start = declared.end()
    elif re.match(r"^\s*(?:reg|wire|input|output)\b", code):
        return None
    else:
        cut = code.find("<=")
        start = cut + 2 if cut >= 0 and ASSIGNMENT.match(code) else 0
    return SYNCHRONIZED.search(code, start)


def synchronizer_bypass(code):
    match = bypassed_stage(code)
    if not match:
        return None
    return code[:match.start()] + match.group(1) + code[match.end():]


def static_input_read(code):
    match = ASSIGNMENT.match(code)
    if not match:
        return None
    return f"{match.group(1)}({match.group(2)}) ^ {STATIC_INPUT};{match.group(3)}"


def declares(lines, name, kinds="reg|wire|input|output"):
    pattern = re.compile(rf"\b(?:{kinds})\b[^;]*\b{re.escape(name)}\b")
    return any(pattern.search(line) for line in lines)


def clock_of_line(lines, number):
    for line in reversed(lines[:number + 1]):
        match = re.search(r"always\s*@\s*\(\s*posedge\s+(\w+)", line)
        if match:
            return match.group(1)
    return None


# A drawn line must give a mutant that builds and lands where the operator means it to.
def bypass_fits(lines, number):
    code, _ = split_code(lines[number])
    match = bypassed_stage(code) if code else None
    if match is None or not declares(lines, match.group(1), "reg"):
        return False
    target = ASSIGNMENT.match(code)
    named = target.group(1) if target else code[:match.start()]
    return not re.search(rf"\b{match.group(1)}\b", named)


def static_read_fits(lines, number):
    return clock_of_line(lines, number) == "core_clock" and declares(lines, STATIC_INPUT.split("[")[0])


FITS = {"synchronizer_bypass": bypass_fits, "static_input_read": static_read_fits}


# CONSTRAINT AND SETTING OPERATORS
def csv_operator(column, change):
    def apply(line):
        if '"' in line or not line.strip() or line.startswith("#"):
            return None
        fields = line.split(",")
        if column >= len(fields):
            return None
        new = change(fields)
        if new is None or new == fields:
            return None
        return ",".join(new)
    return apply


def replace_field(fields, column, value):
    return fields[:column] + [value] + fields[column + 1:]


def pin_ball(fields):
    # The port moves to the complement ball of its own pair.
    if not fields[4] or not re.fullmatch(r"[A-Z]+\d+", fields[1]):
        return None
    return [fields[0], fields[4]] + fields[2:4] + [fields[1]] + fields[5:]


def pin_standard(fields):
    swap = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}
    return replace_field(fields, 5, swap[fields[5]]) if fields[5] in swap else None


def pin_termination(fields):
    swap = {"100": "none", "none": "100"}
    return replace_field(fields, 6, swap[fields[6]]) if fields[6] in swap else None


def pin_frequency(fields):
    match = re.fullmatch(r"\d+(?:\.(\d+))?", fields[8])
    if not match:
        return None
    decimals = len(match.group(1) or "")
    return replace_field(fields, 8, f"{float(fields[8]) + 1:.{decimals}f}")


def bank_voltage(fields):
    swap = {"2.5": "3.3", "3.3": "2.5"}
    return replace_field(fields, 1, swap[fields[1]]) if fields[1] in swap else None


def bound_increment(fields):
    match = re.fullmatch(r"\d+(?:\.(\d+))?", fields[4])
    if not match:
        return None
    decimals = max(1, len(match.group(1) or ""))
    return replace_field(fields, 4, f"{float(fields[4]) + 1.0:.{decimals}f}")


OPERATORS = {
    "compare_invert": verilog_operator(compare_invert),
    "logic_swap": verilog_operator(logic_swap),
    "constant_increment": verilog_operator(constant_increment),
    "drop_inversion": verilog_operator(drop_inversion),
    "swap_select": verilog_operator(swap_select),
    "pin_ball": csv_operator(4, pin_ball),
    "pin_standard": csv_operator(5, pin_standard),
    "pin_termination": csv_operator(6, pin_termination),
    "pin_frequency": csv_operator(8, pin_frequency),
    "bank_voltage": csv_operator(1, bank_voltage),
    "bound_increment": csv_operator(4, bound_increment),
    "synchronizer_bypass": verilog_operator(synchronizer_bypass),
    "static_input_read": verilog_operator(static_input_read),
}

FILE_OPERATORS = [
    (r"rtl/\w+/\w+\.v$", ["compare_invert", "logic_swap", "constant_increment", "drop_inversion", "swap_select",
                          "synchronizer_bypass", "static_input_read"]),
    (r"constraints/pins\.csv$", ["pin_ball", "pin_standard", "pin_termination", "pin_frequency"]),
    (r"constraints/banks\.csv$", ["bank_voltage"]),
    (r"flow/crossings\.csv$", ["bound_increment"]),
]


def operators_for(path):
    for pattern, names in FILE_OPERATORS:
        if re.fullmatch(pattern, path):
            return names
    return []


def check_for(path, operator=None):
    if operator in OPERATOR_CHECKS:
        return OPERATOR_CHECKS[operator]
    for prefix, command in CHECKS:
        if path == prefix or (prefix.endswith("/") and path.startswith(prefix)):
            return command
    return None


# TABLE
def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise TableError(f"{path}: header must be {','.join(COLUMNS)}, found {reader.fieldnames}")
        rows = list(reader)
    seen = set()
    for number, row in enumerate(rows, 2):
        if not row["id"] or row["id"] in seen:
            raise TableError(f"{path}:{number}: missing or repeated id '{row['id']}'")
        seen.add(row["id"])
        if row["operator"] not in OPERATORS:
            raise TableError(f"{path}:{number}: unknown operator '{row['operator']}'")
        if row["status"] not in STATUSES:
            raise TableError(f"{path}:{number}: status must be one of {', '.join(STATUSES)}")
        if row["status"] == "equivalent" and not row["note"].strip():
            raise TableError(f"{path}:{number}: an equivalent row needs its reason in the note")
        if not row["check"].startswith("make "):
            raise TableError(f"{path}:{number}: the check must be a make command")
    return rows


def append_rows(path, rows):
    exists = os.path.exists(path)
    with open(path, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        if not exists:
            writer.writeheader()
        writer.writerows(rows)


def tracked_files(root, paths):
    output = subprocess.run(["git", "-C", root, "ls-files", "-z", "--"] + paths,
                            check=True, capture_output=True).stdout.decode()
    return [name for name in output.split("\0") if name]


# Line numbers, from 0, that the working tree's file adds against a revision.
def added_lines(root, path, revision):
    output = subprocess.run(["git", "-C", root, "diff", "--unified=0", revision, "--", path],
                            check=True, capture_output=True).stdout.decode()
    added = set()
    for hunk in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", output, re.MULTILINE):
        first, count = int(hunk.group(1)), int(hunk.group(2) or "1")
        added.update(range(first - 1, first - 1 + count))
    return added


def find_anchor(lines, anchor):
    return [number for number, line in enumerate(lines) if line.strip() == anchor.strip()]


# DRAW
def draw(arguments):
    rows = read_table(arguments.table) if os.path.exists(arguments.table) else []
    taken = {(row["file"], row["anchor"].strip()) for row in rows}
    candidates = []
    for path in tracked_files(ROOT, arguments.paths):
        names = [name for name in operators_for(path) if not arguments.operators or name in arguments.operators]
        if not names or check_for(path) is None:
            continue
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().split("\n")
        counts = {}
        for line in lines:
            counts[line.strip()] = counts.get(line.strip(), 0) + 1
        added = added_lines(ROOT, path, arguments.since) if arguments.since else None
        for number, line in enumerate(lines):
            # Anchors must be unique in their file, and the header of a table is no anchor.
            if counts[line.strip()] != 1 or (path.endswith(".csv") and number == 0):
                continue
            if added is not None and number not in added:
                continue
            if (path, line.strip()) in taken:
                continue
            for name in names:
                if OPERATORS[name](line) is None or (name in FITS and not FITS[name](lines, number)):
                    continue
                candidates.append((path, line.strip(), name, check_for(path, name)))
    if len(candidates) < arguments.count:
        raise TableError(f"only {len(candidates)} candidate faults left in {' '.join(arguments.paths)}")

    # One fault per line, drawn in a fixed order from the seed.
    generator = random.Random(arguments.seed)
    generator.shuffle(candidates)
    picked, lines_used = [], set()
    for path, anchor, name, command in candidates:
        if (path, anchor) in lines_used:
            continue
        lines_used.add((path, anchor))
        picked.append((path, anchor, name, command))
        if len(picked) == arguments.count:
            break

    numbers = [int(row["id"][1:]) for row in rows if re.fullmatch(r"M\d+", row["id"])]
    next_number = max(numbers, default=0) + 1
    new = []
    for offset, (path, anchor, name, command) in enumerate(picked):
        new.append({"id": f"M{next_number + offset:02d}", "file": path, "anchor": anchor, "operator": name,
                    "check": command, "status": "active", "draw": f"seed {arguments.seed}", "note": ""})
    append_rows(arguments.table, new)
    for row in new:
        print(f"{row['id']} {row['file']} {row['operator']}: {row['anchor']}")
    return 0


# RUN
def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    for name in tracked_files(ROOT, []):
        source = os.path.join(ROOT, name)
        if not os.path.lexists(source):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.islink(source):
            os.symlink(os.readlink(source), target)
        else:
            shutil.copy2(source, target)


def clean_environment():
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "BUILD"):
        environment.pop(name, None)
    environment["TMPDIR"] = "/tmp"
    return environment


def run_check(tree, command, log):
    build = os.path.join(tree, "build", "check")
    os.makedirs(build, exist_ok=True)
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command.split() + [f"BUILD={build}"], cwd=tree, stdout=handle,
                                    stderr=subprocess.STDOUT, env=clean_environment(),
                                    timeout=CHECK_TIMEOUTS.get(command, CHECK_TIMEOUT),
                                    start_new_session=True).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, time.time() - start


def place_fault(tree, row):
    path = os.path.join(tree, row["file"])
    if not os.path.exists(path):
        return f"file {row['file']} is missing"
    with open(path) as handle:
        lines = handle.read().split("\n")
    found = find_anchor(lines, row["anchor"])
    if not found:
        return "anchor not found, re-anchor the row by hand"
    if len(found) > 1:
        return f"anchor found on {len(found)} lines, re-anchor the row by hand"
    mutant = OPERATORS[row["operator"]](lines[found[0]])
    if mutant is None or mutant == lines[found[0]]:
        return f"{row['operator']} does not change the line"
    lines[found[0]] = mutant
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    if row["file"].endswith(".v"):
        # A mutant that no longer parses shows nothing about the checks.
        try:
            parsed = subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv {path}"], capture_output=True,
                                    env=clean_environment(), timeout=BUILD_TIMEOUT)
        except (OSError, subprocess.TimeoutExpired) as error:
            return f"yosys could not parse the mutant: {error}"
        if parsed.returncode != 0:
            return "mutant does not build, retire the row"
    return None


def run_baseline(build, command):
    key = re.sub(r"\W+", "_", command).strip("_")
    tree = os.path.join(build, "baseline", key)
    copy_tree(tree)
    status, seconds = run_check(tree, command, os.path.join(build, "baseline", key + ".log"))
    return command, status, seconds


def run_row(build, row):
    place = os.path.join(build, row["id"])
    tree = os.path.join(place, "tree")
    os.makedirs(place, exist_ok=True)
    copy_tree(tree)
    problem = place_fault(tree, row)
    if problem:
        return "error", problem, 0.0
    status, seconds = run_check(tree, row["check"], os.path.join(place, "check.log"))
    if status is None:
        return "error", f"check timed out after {CHECK_TIMEOUTS.get(row['check'], CHECK_TIMEOUT)} s", seconds
    if status == 0:
        return "not caught", "check passed on the mutant", seconds
    return "caught", f"check exit {status}", seconds


def expected_verdict(row):
    match = re.search(r"expect (caught|not caught|error)", row["note"])
    if not match:
        raise TableError(f"self-test row {row['id']} gives no 'expect <verdict>' in its note")
    return match.group(1)


def run(arguments):
    rows = read_table(arguments.table)
    selftest = read_table(arguments.selftest) if arguments.selftest else []
    for row in selftest:
        expected_verdict(row)
    active = [row for row in rows if row["status"] == "active"]
    if len(active) < 3:
        raise TableError(f"{arguments.table}: {len(active)} active rows, at least three are needed")
    if not 1 <= arguments.jobs <= 8:
        raise TableError("--jobs must be between 1 and 8")
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    commands = sorted({row["check"] for row in active + selftest if row["status"] == "active"})

    # MUTANTS AND BASELINES
    # Each check also runs once on the unchanged tree, because a check that already fails catches nothing.
    # The checks with a long time limit start first, because they set the length of the run.
    def first(command):
        return -CHECK_TIMEOUTS.get(command, CHECK_TIMEOUT)

    queued = sorted((row for row in active + selftest if row["status"] == "active"), key=lambda row: first(row["check"]))
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        baselines = {command: pool.submit(run_baseline, build, command) for command in sorted(commands, key=first)}
        mutants = {id(row): pool.submit(run_row, build, row) for row in queued}
        baseline = {command: future.result() for command, future in baselines.items()}
        verdicts = {key: future.result() for key, future in mutants.items()}

    def judge(row):
        verdict, detail, seconds = verdicts[id(row)]
        _, status, _ = baseline[row["check"]]
        if verdict == "caught" and status != 0:
            reason = "timed out" if status is None else f"exit {status}"
            verdict, detail = "error", f"check also fails on the unchanged tree ({reason})"
        return verdict, detail, seconds

    # REPORT
    for command in commands:
        _, status, seconds = baseline[command]
        state = "passes" if status == 0 else ("times out" if status is None else f"fails, exit {status}")
        print(f"baseline {command}: {state} ({seconds:.0f} s)")

    passed = failed = 0
    for row in rows:
        where = f"{row['id']} {row['file']} {row['operator']}"
        if row["status"] != "active":
            print(f"{where}: {row['status']}, not run ({row['note']})")
            continue
        verdict, detail, seconds = judge(row)
        print(f"{where}: {verdict}, {detail} ({seconds:.0f} s)")
        if verdict == "caught":
            passed += 1
        else:
            failed += 1

    selftest_failed = 0
    for row in selftest:
        verdict, detail, _ = judge(row)
        expected = expected_verdict(row)
        good = verdict == expected
        selftest_failed += 0 if good else 1
        print(f"self-test {row['id']} {row['operator']}: {verdict} ({detail}), "
              f"{'as expected' if good else 'expected ' + expected}")
    if selftest:
        print(f"self-test: {len(selftest) - selftest_failed} of {len(selftest)} rows gave their expected verdict")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and selftest_failed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command")
    drawing = commands.add_parser("draw")
    drawing.add_argument("--table", default="tests/cases/mutation/faults.csv")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--paths", nargs="+", default=["rtl", "constraints", "flow"])
    drawing.add_argument("--operators", nargs="+", choices=sorted(OPERATORS), help="draw only these operators")
    drawing.add_argument("--since", help="draw only lines added since this revision")
    running = commands.add_parser("run")
    running.add_argument("--table", default="tests/cases/mutation/faults.csv")
    running.add_argument("--selftest")
    running.add_argument("--build", default="build/mutation")
    running.add_argument("--jobs", type=int, default=4)

    # The bare form without a command is a run.
    argv = sys.argv[1:]
    if not argv or argv[0] not in ("draw", "run", "-h", "--help"):
        argv = ["run"] + argv
    arguments = parser.parse_args(argv)
    try:
        if arguments.command == "draw":
            return draw(arguments)
        return run(arguments)
    except (OSError, TableError, subprocess.CalledProcessError) as error:
        print(f"mutation: error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
