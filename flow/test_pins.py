#!/usr/bin/env python3
import csv
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
PINS = os.path.join(ROOT, "constraints", "pins.csv")
BANKS = os.path.join(ROOT, "constraints", "banks.csv")
FAULTS = os.path.join(ROOT, "tests", "cases", "flow", "pin_faults.csv")


def read(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        return reader.fieldnames, list(reader)


def write(path, fields, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def top_header(rows, drop=None):
    groups = {}
    for row in rows:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", row["port"])
        name, bit = (match.group(1), int(match.group(2))) if match else (row["port"], None)
        if name == drop:
            continue
        direction = {"in": "input", "out": "output", "inout": "inout"}[row["direction"]]
        entry = groups.setdefault(name, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    ports = []
    for name, (direction, bits) in groups.items():
        width = f"[{max(bits)}:0] " if bits else ""
        ports.append(f"  {direction} wire {width}{name}")
    return "module l1mu_top (\n" + ",\n".join(ports) + "\n);\nendmodule\n"


def run(directory, pins, banks, top=None):
    lpf = os.path.join(directory, "board.lpf")
    if os.path.exists(lpf):
        os.remove(lpf)
    command = [sys.executable, os.path.join(HERE, "pins.py"), "--pins", pins, "--banks", banks, "--lpf", lpf]
    if top:
        command += ["--top", top]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stderr, os.path.exists(lpf)


def main():
    pin_fields, pin_rows = read(PINS)
    bank_fields, bank_rows = read(BANKS)
    passed = failed = 0

    def report(name, good, detail=""):
        nonlocal passed, failed
        passed += good
        failed += not good
        print(f"{'pass' if good else 'FAIL'}  {name}{'  ' + detail if detail and not good else ''}")

    with tempfile.TemporaryDirectory() as directory:
        pins = os.path.join(directory, "pins.csv")
        banks = os.path.join(directory, "banks.csv")
        top = os.path.join(directory, "top.v")

        # CLEAN TABLE
        write(pins, pin_fields, pin_rows)
        write(banks, bank_fields, bank_rows)
        with open(top, "w") as handle:
            handle.write(top_header(pin_rows))
        code, error, written = run(directory, pins, banks, top)
        report("committed table", code == 0 and written, error.strip())

        # PORT MISSING FROM THE TOP LEVEL
        with open(top, "w") as handle:
            handle.write(top_header(pin_rows, drop="led"))
        code, error, written = run(directory, pins, banks, top)
        report("pin without top-level port", code == 1 and not written and "led[0]: pin has no top-level port" in error, error.strip())

        # PLANTED FAULTS
        _, faults = read(FAULTS)
        for fault in faults:
            rows = [dict(row) for row in (pin_rows if fault["table"] == "pins" else bank_rows)]
            key = "port" if fault["table"] == "pins" else "bank"
            hits = [row for row in rows if row[key] == fault["key"]]
            if len(hits) != 1:
                report(fault["case"], False, f"key {fault['key']} not found")
                continue
            hits[0][fault["field"]] = fault["value"]
            write(pins, pin_fields, rows if fault["table"] == "pins" else pin_rows)
            write(banks, bank_fields, rows if fault["table"] == "banks" else bank_rows)
            code, error, written = run(directory, pins, banks)
            report(fault["case"], code == 1 and not written and fault["expect"] in error,
                   f"rc {code}, expected '{fault['expect']}', got: {error.strip()[:300]}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
