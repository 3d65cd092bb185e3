#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import clock_plan
import signoff

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
ASYNC = signoff.ASYNC
CONSTANTS = {"0", "1", "x", "z"}

# Register stages searched back from a data group's capture for its handshake, and from the
# handshake for a synchronizer stage. A block RAM's read address comes from registers, so its
# search starts one stage further back.
ENABLE_STAGES = {"data": 0, "memory": 1}
HANDSHAKE_STAGES = 4


class CheckError(Exception):
    pass


# CELL LIBRARY
# Every cell type of the synthesized netlist, with the inputs that each clock pin captures and the
# outputs that it launches. A type missing here fails the check.
COMBINATIONAL = {
    "LUT4": r"[A-D]",
    "PFUMX": r"ALUT|BLUT|C0",
    "L6MUX21": r"D0|D1|SD",
    "CCU2C": r"[A-D][01]|CIN",
    "$_TBUF_": r"A|E",
}

REGISTERS = {
    "TRELLIS_FF": {"CLK": (r"DI|M|CE|LSR", r"Q")},
    "DP16KD": {"CLKA": (r"(DIA|ADA)\d+|CSA\d|CEA|OCEA|WEA|RSTA", r"DOA\d+"),
               "CLKB": (r"(DIB|ADB)\d+|CSB\d|CEB|OCEB|WEB|RSTB", r"DOB\d+")},
    "TRELLIS_DPR16X4": {"WCK": (r"DI\d|WAD\d|WRE", r"DO\d")},
    "IDDRX1F": {"SCLK": (r"RST", r"Q\d")},
    "IDDRX2F": {"SCLK": (r"RST|ALIGNWD", r"Q\d")},
    "ODDRX1F": {"SCLK": (r"D\d|RST", r"Q")},
    "ODDRX2F": {"SCLK": (r"D\d|RST", r"Q")},
}

# The delay cell sits in the I/O logic of its pad, and its controls are taken on the gearbox clock.
DELAY_CONTROLS = r"LOADN|MOVE|DIRECTION"
DELAYS = {"DELAYF", "DELAYG"}

CLOCK_SOURCES = {"EHXPLLL": r"CLKOP|CLKOS\d?", "CLKDIVF": r"CDIVX"}
CLOCK_BUFFERS = {"ECLKSYNCB": ("ECLKO", "ECLKI"), "ECLKBRIDGECS": ("ECSOUT", "CLK0")}

# Clock-tree controls that nextpnr does not time. They must come straight from a register or a constant.
CLOCK_CONTROLS = {"CLKDIVF": r"RST|ALIGNWD", "ECLKSYNCB": r"STOP", "ECLKBRIDGECS": r"SEL|CLK1"}

IGNORED = {"$scopeinfo"}
IO_LOGIC = {"IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F"} | DELAYS


# NETLIST
class Netlist:
    def __init__(self, path, plan):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise CheckError(f"{path}: {len(tops)} top modules")
        module = modules[tops[0]]
        self.plan = plan
        self.cells = {}
        self.driver = {}
        self.sinks = {}
        self.names = {}
        self.ports = {}
        self.pad_bits = {}
        self.inout_bits = set()

        # PORTS
        for port, entry in module["ports"].items():
            bits = entry["bits"]
            for index, bit in enumerate(bits):
                if bit in CONSTANTS:
                    continue
                pad = f"{port}$tr_io" if len(bits) == 1 else f"{port}[{index}]$tr_io"
                self.pad_bits[bit] = pad
                if entry["direction"] == "input":
                    self.driver[bit] = ("port", pad, port)
                elif entry["direction"] == "inout":
                    self.inout_bits.add(bit)
                    self.sinks.setdefault(bit, []).append(("port", pad, "B"))
                else:
                    self.sinks.setdefault(bit, []).append(("port", pad, "I"))
                self.ports[pad] = (port, entry["direction"], bit)

        for name, entry in module["netnames"].items():
            for bit in entry["bits"]:
                if bit not in CONSTANTS:
                    self.names.setdefault(bit, []).append(name)

        # CELLS
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            known = kind in COMBINATIONAL or kind in REGISTERS or kind in DELAYS or kind in CLOCK_SOURCES \
                or kind in CLOCK_BUFFERS
            if not known:
                raise CheckError(f"cell {name} has type {kind}, which the check does not know")
            directions = cell.get("port_directions")
            if not directions:
                raise CheckError(f"cell {name} ({kind}) has no port directions in the netlist")
            self.cells[name] = {"type": kind, "pins": {}, "parameters": cell.get("parameters", {})}
            for bus, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    pin = bus if len(bits) == 1 else f"{bus}{index}"
                    self.connect(name, pin, bit, directions.get(bus))
        self.finish()

    def connect(self, name, pin, bit, direction):
        self.cells[name]["pins"][pin] = bit
        if bit in CONSTANTS:
            return
        if direction == "output":
            if bit in self.driver and bit not in self.inout_bits:
                raise CheckError(f"net {self.net_name(bit)} has two drivers")
            self.driver[bit] = ("cell", name, pin)
        elif direction == "input":
            self.sinks.setdefault(bit, []).append(("cell", name, pin))
        else:
            raise CheckError(f"cell {name} pin {pin} has direction {direction}")

    def finish(self):
        self.clock_cache = {}
        self.source_cache = {}
        self.io_names = {}
        for name, cell in self.cells.items():
            if cell["type"] in IO_LOGIC:
                self.io_names[name] = self.pad_of(name) + "$IOL"

    def net_name(self, bit):
        names = self.names.get(bit, [])
        public = [name for name in names if not name.startswith("$")]
        return min(public or names or [str(bit)], key=len)

    def pin(self, cell, pin):
        return self.cells[cell]["pins"].get(pin, "0")

    # Name of a cell as nextpnr will call it, so one pattern serves both netlists. The I/O logic
    # takes the name of its pad.
    def display(self, cell):
        return self.io_names.get(cell, cell)

    # I/O LOGIC
    def pad_of(self, cell):
        kind = self.cells[cell]["type"]
        if kind in DELAYS:
            bit = self.pin(cell, "A")
        elif kind.startswith("IDDR"):
            bit = self.pin(cell, "D")
            source = self.driver.get(bit)
            if source and source[0] == "cell" and self.cells[source[1]]["type"] in DELAYS:
                bit = self.pin(source[1], "A")
        else:
            bit = self.pin(cell, "Q")
        if bit not in self.pad_bits:
            raise CheckError(f"I/O logic {cell} ({kind}) is not next to a pad")
        return self.pad_bits[bit]

    # CLOCKS
    # A clock is named by the net at its source, a PLL output, a divider or a pad, which must carry
    # exactly one clock of the clock plan. Edge clock buffers pass their input through.
    def clock(self, bit, where):
        if bit in self.clock_cache:
            return self.clock_cache[bit]
        if bit in CONSTANTS:
            raise CheckError(f"{where}: clock pin tied to {bit}")
        planned = {name.split(".")[-1] for name in self.names.get(bit, [])} & set(self.plan)
        source = self.driver.get(bit)
        if source is None:
            raise CheckError(f"{where}: clock net {self.net_name(bit)} has no driver")
        if source[0] == "cell":
            kind = self.cells[source[1]]["type"]
            if kind in CLOCK_BUFFERS and source[2] == CLOCK_BUFFERS[kind][0] and not planned:
                name = self.clock(self.pin(source[1], CLOCK_BUFFERS[kind][1]), where)
                self.clock_cache[bit] = name
                return name
            if not (kind in CLOCK_BUFFERS or (kind in CLOCK_SOURCES and re.fullmatch(CLOCK_SOURCES[kind], source[2]))):
                raise CheckError(f"{where}: clock net {self.net_name(bit)} is driven by {kind} {source[1]}.{source[2]}, "
                                 "not by a PLL, divider, edge clock or pad")
        if len(planned) != 1:
            raise CheckError(f"{where}: clock net {self.net_name(bit)} names {len(planned)} clocks of the clock plan "
                             f"({', '.join(sorted(planned)) or 'none'})")
        name = planned.pop()
        self.clock_cache[bit] = name
        return name

    # Capture clock of a register input, or None for an input that no clock takes.
    def capture_clock(self, cell, pin):
        kind = self.cells[cell]["type"]
        if kind in REGISTERS:
            for clock_pin, (inputs, _) in REGISTERS[kind].items():
                if re.fullmatch(inputs, pin):
                    return self.clock(self.pin(cell, clock_pin), f"{cell}.{clock_pin}")
            return None
        if kind == "DELAYF" and re.fullmatch(DELAY_CONTROLS, pin):
            return self.delay_clock(cell)
        if kind == "EHXPLLL" and re.fullmatch(signoff.PLL_DYNAMIC, pin):
            return ASYNC
        return None

    def delay_clock(self, cell):
        readers = [sink for sink in self.sinks.get(self.pin(cell, "Z"), []) if sink[0] == "cell"]
        gearboxes = [name for _, name, pin in readers if self.cells[name]["type"].startswith("IDDR") and pin == "D"]
        if len(gearboxes) != 1:
            raise CheckError(f"delay {cell} feeds {len(gearboxes)} input gearboxes, its controls have no clock")
        return self.clock(self.pin(gearboxes[0], "SCLK"), f"{gearboxes[0]}.SCLK")

    # LAUNCHES
    # The launch of a net is the register, pad or clock that drives it, or the union over the
    # inputs of a combinational cell. Each launch is a pair of cell name and clock.
    def sources(self, bit):
        if bit in CONSTANTS:
            return frozenset()
        if bit in self.source_cache:
            cached = self.source_cache[bit]
            if cached is None:
                raise CheckError(f"combinational loop through {self.net_name(bit)}")
            return cached
        self.source_cache[bit] = None
        found = set()
        if bit in self.inout_bits:
            # A bidirectional pad is read as the pin, whatever our own tristate buffer drives.
            found.add((self.pad_bits[bit], ASYNC))
        else:
            source = self.driver.get(bit)
            if source is None:
                raise CheckError(f"net {self.net_name(bit)} is read but has no driver")
            if source[0] == "port":
                planned = {name.split(".")[-1] for name in self.names.get(bit, [])} & set(self.plan)
                found.add((source[1], planned.pop() if len(planned) == 1 else ASYNC))
            else:
                found = self.cell_sources(source[1], source[2])
        result = frozenset(found)
        self.source_cache[bit] = result
        return result

    def cell_sources(self, cell, pin):
        kind = self.cells[cell]["type"]
        if kind in COMBINATIONAL:
            found = set()
            for input_pin, bit in self.cells[cell]["pins"].items():
                if re.fullmatch(COMBINATIONAL[kind], input_pin):
                    found |= self.sources(bit)
            return found
        if kind in REGISTERS:
            for clock_pin, (_, outputs) in REGISTERS[kind].items():
                if re.fullmatch(outputs, pin):
                    found = {(cell, self.clock(self.pin(cell, clock_pin), f"{cell}.{clock_pin}"))}
                    if kind == "TRELLIS_DPR16X4":
                        # The read port is combinational from the read address.
                        for input_pin, bit in self.cells[cell]["pins"].items():
                            if re.fullmatch(r"RAD\d", input_pin):
                                found |= self.sources(bit)
                    return found
            raise CheckError(f"{cell}.{pin}: output of {kind} that the check does not know")
        if kind in DELAYS:
            if pin == "Z":
                return set(self.sources(self.pin(cell, "A")))
            return {(cell, self.delay_clock(cell))}
        if kind == "EHXPLLL" and pin == "LOCK":
            return {(cell, ASYNC)}
        if kind in CLOCK_SOURCES or kind in CLOCK_BUFFERS:
            # A clock read as data launches on its own clock, as the phase reference does.
            return {(cell, self.clock(self.pin(cell, pin), f"{cell}.{pin}"))}
        raise CheckError(f"{cell}.{pin}: output of {kind} that the check does not know")

    # ENDPOINTS
    def endpoints(self):
        found = []
        for name, cell in self.cells.items():
            for pin, bit in cell["pins"].items():
                capture = self.capture_clock(name, pin)
                if capture is None:
                    continue
                found.append((name, pin, bit, capture))
        for bit, sinks in self.sinks.items():
            for sink in sinks:
                if sink[0] == "port":
                    found.append((sink[1], sink[2], bit, ASYNC))
        return found

    # Launches that reach a net, or for a bidirectional pad those behind our own tristate buffer.
    def endpoint_sources(self, bit, pin):
        if pin == "B":
            source = self.driver.get(bit)
            return frozenset(self.cell_sources(source[1], source[2])) if source and source[0] == "cell" else frozenset()
        return self.sources(bit)


# CROSSING TABLE
def load_rows(path, maximum):
    rows, errors = signoff.load_crossings(path, maximum)
    for number, row in enumerate(rows, 2):
        where = f"{path}:{number}"
        for column in ("launch", "capture"):
            if re.fullmatch(r"\.\*|\.\+|", row[column]):
                errors.append(f"{where}: {column} pattern '{row[column]}' names no register group")
        if row["kind"] in ("data", "memory") and not row["enable"]:
            errors.append(f"{where}: a {row['kind']} row names its synchronized handshake in the enable column")
        if row["kind"] not in ("data", "memory") and row["enable"]:
            errors.append(f"{where}: only data and memory rows have a handshake")
        if row["kind"] == "output" and row["to"] != ASYNC:
            errors.append(f"{where}: an output row ends at a pad, without a clock")
        if row["to"] == ASYNC and row["kind"] not in ("output", "static", "timed", "control"):
            errors.append(f"{where}: a capture without a clock cannot be a {row['kind']} crossing")
    return rows, errors


def matches(pattern, name):
    return re.match(pattern, name) is not None


# CHECK
class Check:
    def __init__(self, netlist, rows):
        self.netlist = netlist
        self.rows = rows
        self.failures = []
        self.lines = []

    def fail(self, text):
        self.failures.append(text)

    def run(self):
        netlist = self.netlist
        endpoints = netlist.endpoints()

        # CROSSING PATHS
        # Every launch on another clock than the capture's must meet a row of its clock pair whose
        # patterns take both ends.
        self.groups = {id(row): {} for row in self.rows}
        unlisted = []
        for cell, pin, bit, capture in endpoints:
            # An output gearbox is the pad's own register.
            source = netlist.driver.get(bit)
            if capture == ASYNC and source and source[0] == "cell" and \
                    netlist.cells[source[1]]["type"].startswith("ODDR"):
                continue
            for launch, clock in sorted(netlist.endpoint_sources(bit, pin)):
                if clock == capture:
                    continue
                launch_name = netlist.display(launch)
                capture_name = netlist.display(cell)
                row = next((row for row in self.rows if row["from"] == clock and row["to"] == capture
                            and matches(row["capture"], capture_name) and matches(row["launch"], launch_name)), None)
                if row is None:
                    unlisted.append(f"{clock} -> {capture}: {launch_name} -> {capture_name}.{pin}")
                    continue
                self.groups[id(row)].setdefault(cell, []).append((pin, launch, clock))

        # DUAL-CLOCK BLOCK RAMS
        # The words cross inside the block, so the block itself is the capture of a memory row.
        for cell, entry in netlist.cells.items():
            if entry["type"] != "DP16KD":
                continue
            clocks = {port: netlist.clock(netlist.pin(cell, "CLK" + port), f"{cell}.CLK{port}") for port in "AB"}
            if clocks["A"] == clocks["B"]:
                continue
            writes = [port for port in "AB" if netlist.pin(cell, "WE" + port) != "0"]
            if len(writes) != 1:
                self.fail(f"dual-clock block RAM {cell} is written on {len(writes)} ports")
                continue
            write = writes[0]
            read = "B" if write == "A" else "A"
            row = next((row for row in self.rows if row["kind"] == "memory" and row["from"] == clocks[write]
                        and row["to"] == clocks[read] and matches(row["capture"], cell)), None)
            if row is None:
                unlisted.append(f"{clocks[write]} -> {clocks[read]}: block RAM {cell} written and read on two clocks")
                continue
            self.groups[id(row)][cell] = [("AD" + read, cell, clocks[write])]

        # ROWS
        for row in self.rows:
            self.check_row(row)

        for text in unlisted:
            self.fail(f"unlisted crossing {text}")
        self.lines.append(f"{'FAIL' if unlisted else 'pass':8s} {len(unlisted)} crossing paths outside every row")

        # CLOCK-TREE CONTROLS
        for cell, entry in sorted(netlist.cells.items()):
            pattern = CLOCK_CONTROLS.get(entry["type"])
            if not pattern:
                continue
            for pin, bit in sorted(entry["pins"].items()):
                if not re.fullmatch(pattern, pin) or bit in CONSTANTS:
                    continue
                source = netlist.driver.get(bit)
                if source is None or source[0] != "cell" or netlist.cells[source[1]]["type"] != "TRELLIS_FF":
                    self.fail(f"clock-tree control {cell}.{pin} is not driven straight from a register")
                    continue
                clock = netlist.clock(netlist.pin(source[1], "CLK"), source[1])
                self.lines.append(f"untimed  {cell}.{pin} from {source[1]} ({clock}), clock-tree control")
        return self.failures

    def describe(self, row):
        return f"{row['from']} -> {row['to']} {row['crossing']}"

    def check_row(self, row):
        netlist = self.netlist
        group = self.groups[id(row)]
        name = self.describe(row)
        if not group:
            self.fail(f"{name}: no capture of {row['capture']} is reached from {row['from']}")
            self.lines.append(f"FAIL     {name}: no capture found")
            return
        problems = []
        kind = row["kind"]
        if kind == "level":
            problems += self.check_level(row, group)
        elif kind == "reset":
            problems += self.check_reset(group)
        elif kind in ("data", "memory"):
            problems += self.check_data(row, group)
        for problem in problems:
            self.fail(f"{name}: {problem}")
        launches = {launch for pins in group.values() for _, launch, _ in pins}
        verdict = "FAIL" if problems else "pass"
        self.lines.append(f"{verdict:8s} {name}: {kind}, {len(group)} captures from {len(launches)} launches")

    # Each first stage takes its D pin straight from one launch register and is read by one
    # second stage on its own clock only.
    def check_level(self, row, group):
        netlist = self.netlist
        problems = []
        for cell, pins in sorted(group.items()):
            entry = netlist.cells[cell]
            label = netlist.display(cell)
            if entry["type"] != "TRELLIS_FF":
                problems.append(f"{label} is a {entry['type']}, not a flip-flop")
                continue
            if {pin for pin, _, _ in pins} != {"DI"}:
                problems.append(f"{label} takes {row['from']} on {', '.join(sorted({pin for pin, _, _ in pins}))}, "
                                "a synchronizer takes it on D only")
                continue
            bit = netlist.pin(cell, "DI")
            source = netlist.driver.get(bit)
            direct = bit in netlist.inout_bits or source and (source[0] == "port" or netlist.cells[source[1]]["type"] in
                                                              ("TRELLIS_FF", "EHXPLLL", "CLKDIVF"))
            if not direct:
                problems.append(f"{label} takes D through {netlist.cells[source[1]]['type']} {source[1]}, "
                                "not straight from the launch register")
            if entry["parameters"].get("CEMUX", "1").strip() == "CE" and netlist.pin(cell, "CE") not in ("1",):
                problems.append(f"{label} has a clock enable")
            readers = netlist.sinks.get(netlist.pin(cell, "Q"), [])
            capture = netlist.clock(netlist.pin(cell, "CLK"), cell)
            second = [reader for reader in readers if reader[0] == "cell"
                      and netlist.cells[reader[1]]["type"] == "TRELLIS_FF" and reader[2] == "DI"
                      and netlist.clock(netlist.pin(reader[1], "CLK"), reader[1]) == capture]
            if len(readers) != 1 or len(second) != 1:
                others = ", ".join(f"{reader[1]}.{reader[2]}" for reader in readers[:4])
                problems.append(f"{label} has {len(readers)} readers ({others}), the second stage must be the only one")
        return problems

    # The other clock reaches only the asynchronous set or reset of the stages.
    def check_reset(self, group):
        netlist = self.netlist
        problems = []
        for cell, pins in sorted(group.items()):
            entry = netlist.cells[cell]
            label = netlist.display(cell)
            taken = {pin for pin, _, _ in pins}
            if entry["type"] != "TRELLIS_FF" or taken != {"LSR"}:
                problems.append(f"{label} takes the reset on {', '.join(sorted(taken))}, a reset stage on LSR only")
            elif entry["parameters"].get("SRMODE", "LSR_OVER_CE") != "ASYNC":
                problems.append(f"{label} takes the reset synchronously")
        return problems

    # The capture of held data must depend on the row's handshake, a register on the capture clock
    # that a synchronizer stage of another row feeds.
    def check_data(self, row, group):
        netlist = self.netlist
        problems = []
        stages = ENABLE_STAGES[row["kind"]]
        handshakes = set()
        for cell, pins in sorted(group.items()):
            capture = row["to"]
            if netlist.cells[cell]["type"] == "DP16KD":
                read = pins[0][0][-1]
                controls = [pin for pin in netlist.cells[cell]["pins"] if re.fullmatch(rf"AD{read}\d+|CE{read}|OCE{read}", pin)]
            else:
                crossing = {pin for pin, _, _ in pins}
                controls = sorted(crossing | {pin for pin in ("CE", "DI", "M") if pin in netlist.cells[cell]["pins"]})
                if "LSR" in crossing:
                    problems.append(f"{netlist.display(cell)} takes held data on its reset")
            found = self.registers_behind(cell, controls, capture, stages)
            enables = {register for register in found if matches(row["enable"], netlist.display(register))}
            if not enables:
                problems.append(f"{netlist.display(cell)} does not depend on a handshake of {row['enable']} "
                                f"on {capture}")
            handshakes |= enables
        for register in sorted(handshakes):
            if not self.fed_by_synchronizer(register, row["to"]):
                problems.append(f"handshake {register} is not fed from a synchronizer stage on {row['to']} "
                                f"within {HANDSHAKE_STAGES} registers")
        return problems

    # Registers on one clock that reach the given pins, through logic and up to the given number of
    # register stages on that clock.
    def registers_behind(self, cell, pins, clock, stages):
        netlist = self.netlist
        front = set()
        for pin in pins:
            front |= {launch for launch, launch_clock in netlist.sources(netlist.pin(cell, pin)) if launch_clock == clock}
        seen = set(front)
        for _ in range(stages):
            following = set()
            for register in front:
                if netlist.cells.get(register, {}).get("type") != "TRELLIS_FF":
                    continue
                for pin in ("DI", "CE", "M"):
                    following |= {launch for launch, launch_clock in netlist.sources(netlist.pin(register, pin))
                                  if launch_clock == clock}
            front = following - seen
            seen |= following
        return seen

    def fed_by_synchronizer(self, register, clock):
        netlist = self.netlist
        stages = {cell for row in self.rows if row["kind"] == "level" and row["to"] == clock
                  for cell in self.groups[id(row)]}
        if register in stages:
            return True
        return bool(self.registers_behind(register, ["DI", "CE", "M"], clock, HANDSHAKE_STAGES - 1) & stages)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="Yosys JSON after synth_ecp5")
    parser.add_argument("--crossings", default=os.path.join(HERE, "crossings.csv"))
    parser.add_argument("--clocks", default=os.path.join(ROOT, "constraints", "clocks.csv"))
    arguments = parser.parse_args()
    try:
        plan, maximum = clock_plan.load(arguments.clocks)
        rows, errors = load_rows(arguments.crossings, maximum)
        if errors:
            for error in errors:
                print(f"crossing_check: error: {error}", file=sys.stderr)
            return 1
        netlist = Netlist(arguments.netlist, plan)
        check = Check(netlist, rows)
        failures = check.run()
    except (OSError, ValueError, KeyError, clock_plan.PlanError, signoff.SignoffError, CheckError) as error:
        print(f"crossing_check: error: {error}", file=sys.stderr)
        return 1
    for line in check.lines:
        print(line)
    for failure in failures[:40]:
        print(f"FAIL     {failure}")
    if len(failures) > 40:
        print(f"         and {len(failures) - 40} more")
    print(f"crossing_check: {len(rows)} rows, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
