#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

import clock_plan

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
TIMING = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
COLUMNS = ["from", "to", "launch", "capture", "bound_ns", "bound_rule", "skew_ns", "skew_rule", "kind", "enable", "crossing"]
KINDS = ("level", "reset", "data", "memory", "static", "timed", "output", "control")
ASYNC = "<async>"
CLOCK_TREE = {"DCCA", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_ECLKBUF", "EHXPLLL"}

# A PLL samples its dynamic phase and control inputs without a fabric clock.
PLL_DYNAMIC = r"PHASESEL\d|PHASEDIR|PHASESTEP|PHASELOADREG|STDBY|PLLWAKESYNC|RST|ENCLKOP|ENCLKOS\d?"

# The top and bottom banks' SIOLOGIC has no entries of its own in the database and takes IOLOGIC's.
IO_LOGIC = {"IOLOGIC", "SIOLOGIC"}

# Inputs of a slice half that reach each of its outputs.
COMB_ARCS = {"F": "[A-D]|FCI", "FCO": "[A-D]|FCI", "OFX": "[A-D]|M|FXA|FXB|F1"}


class SignoffError(Exception):
    pass


# CELL TIMING
# Each arc class gets the widest range over the matching arcs of the speed-grade entries, which
# keeps our minimum delays at or below and our maximum delays at or above nextpnr's within a few ps.
class CellTiming:
    def __init__(self, path):
        with open(path) as handle:
            self.cells = json.load(handle)

    def entries(self, prefix, kind):
        found = [entry for name, entries in self.cells.items() if name.startswith(prefix)
                 for entry in entries if entry["type"] == kind]
        if not found:
            raise SignoffError(f"{prefix}: no {kind} entries in the timing database")
        return found

    def path(self, prefix, source=None, sink=None):
        arcs = [entry for entry in self.entries(prefix, "IOPath")
                if (source is None or re.fullmatch(source, entry["from_pin"]))
                and (sink is None or re.fullmatch(sink, entry["to_pin"]))]
        if not arcs:
            raise SignoffError(f"{prefix}: no arc {source} -> {sink} in the timing database")
        low = min(min(arc["rising"][0], arc["falling"][0]) for arc in arcs)
        high = max(max(arc["rising"][2], arc["falling"][2]) for arc in arcs)
        return low, high

    def check(self, prefix, field, pin=".*"):
        entries = [entry for entry in self.entries(prefix, "SetupHold")
                   if isinstance(entry["pin"], str) and re.fullmatch(pin, entry["pin"])]
        if not entries:
            entries = self.entries(prefix, "SetupHold")
        return max(max(entry[field]) for entry in entries)


class Model:
    def __init__(self, timing):
        self.arcs = {
            ("LOGIC", "[A-D]", "F"): timing.path("SLOGICB", "[A-D]\\d", "F\\d"),
            ("LOGIC", "[A-D]", "OFX"): timing.path("SLOGICB", "[A-D]\\d", "OFX\\d"),
            ("LOGIC", "M|F1|FXA|FXB", "OFX"): timing.path("SLOGICB", "M\\d|FX[AB]", "OFX\\d"),
            ("CCU2", "[A-D]", "F"): timing.path("SCCU2C", "[A-D]\\d", "F\\d"),
            ("CCU2", "[A-D]", "FCO"): timing.path("SCCU2C", "[A-D]\\d", "FCO"),
            ("CCU2", "FCI", "F"): timing.path("SCCU2C", "FCI", "F\\d"),
            ("CCU2", "FCI", "FCO"): timing.path("SCCU2C", "FCI", "FCO"),
            ("DPRAM", "[A-D]", "F"): timing.path("SDPRAME", "RAD\\d", "F\\d"),
        }
        self.ram_write = timing.path("SDPRAME", "WCK", "F\\d")
        self.flop = timing.path("SLOGICB", "CLK", "Q\\d")
        self.timing = timing
        self.block_ram = {}
        self.gearbox = timing.path("IOLOGIC", "CLK", "RXDATA\\d")
        self.limit_cache = {}

    # Setup and hold of an input, from its own pin where the database lists it.
    def limits(self, kind, mode, port):
        key = (kind, mode, port)
        if key not in self.limit_cache:
            if kind == "TRELLIS_FF":
                prefix, pin = "SLOGICB", {"M": "M\\d", "DI": "DI\\d"}.get(port, port)
            elif kind == "TRELLIS_COMB":
                prefix, pin = "SDPRAME", {"WD": "WD\\d"}.get(port, port)
            elif kind == "DP16KD":
                prefix, pin = kind, port
            elif kind in IO_LOGIC:
                prefix, pin = "IOLOGIC", port
            else:
                self.limit_cache[key] = (0, 0)
                return self.limit_cache[key]
            self.limit_cache[key] = (self.timing.check(prefix, "setup", pin), self.timing.check(prefix, "hold", pin))
        return self.limit_cache[key]

    # Clock pin that times an input or output port, or None for a combinational or untimed port.
    @staticmethod
    def clock_pin(kind, mode, port):
        if kind == "TRELLIS_FF":
            return None if port == "CLK" else "CLK"
        if kind == "TRELLIS_COMB" and mode == "DPRAM":
            return "WCK" if re.fullmatch(r"WD\d?|WAD\d|WRE|F\d?", port) else None
        if kind == "DP16KD":
            if port in ("CLKA", "CLKB"):
                return None
            return "CLK" + re.sub(r"\d+$", "", port)[-1]
        if kind in IO_LOGIC:
            if re.fullmatch(r"TXDATA\d|TSDATA\d|RXDATA\d|CE|LSR|MOVE|DIRECTION|LOADN", port):
                return "CLK"
        return None

    # Delay range from an input to an output of a combinational cell, or None without an arc.
    def arc(self, kind, mode, source, sink):
        if kind == "TRELLIS_RAMW":
            return (0, 0)
        if kind != "TRELLIS_COMB":
            return None
        group = mode if mode in ("CCU2", "DPRAM") else "LOGIC"
        for (arc_group, inputs, output), delay in self.arcs.items():
            if arc_group == group and output == sink and re.fullmatch(inputs, source):
                return delay
        return None

    def clock_to_output(self, kind, mode):
        if kind == "TRELLIS_FF":
            return self.flop
        if kind == "TRELLIS_COMB":
            return self.ram_write
        if kind == "DP16KD":
            if mode not in self.block_ram:
                self.block_ram[mode] = self.timing.path("DP16KD:" + mode, "CLK[AB]", "DO[AB]\\d+")
            return self.block_ram[mode]
        return self.gearbox


# ROUTED DESIGN
class Design:
    def __init__(self, dump, model, plan):
        self.cells = dump["cells"]
        self.nets = dump["nets"]
        self.model = model
        self.plan = plan
        self.inputs = {}
        for net, (_, _, sinks) in self.nets.items():
            for cell, sink_port, delay in sinks:
                self.inputs.setdefault(cell, []).append((sink_port, net, delay))
        self.insertion_cache = {}
        self.roots = {}

    def kind(self, cell):
        return self.cells[cell][0], self.cells[cell][1]

    def input_net(self, cell, port):
        for sink_port, net, delay in self.inputs.get(cell, []):
            if sink_port == port:
                return net, delay
        return None, 0

    # CLOCK INSERTION
    # The insertion of a clock pin is the routed delay from the clock's PLL or pad through every
    # clock buffer, divider and edge clock cell to the pin. The cells themselves count as zero, and
    # nextpnr gives the global network zero routed delay, so a global clock's insertion is the route
    # from its PLL or pad to its DCCA.
    def upstream(self, net):
        if net in self.insertion_cache:
            return self.insertion_cache[net]
        driver, port, _ = self.nets[net]
        kind = self.cells[driver][0]
        delay, root = 0, (driver, port)
        if kind in CLOCK_TREE and kind != "EHXPLLL":
            for source_port in ("CLKI", "ECLKI", "CLK0"):
                source, source_delay = self.input_net(driver, source_port)
                if source is not None:
                    above, root = self.upstream(source)
                    delay = above + source_delay
                    break
        self.insertion_cache[net] = (delay, root)
        return delay, root

    def upstream_root(self, domain):
        roots = self.roots.get(domain, set())
        if len(roots) != 1:
            raise SignoffError(f"clock {domain} has {len(roots)} roots in the routed design")
        return next(iter(roots))

    def clock_domain(self, net, strict=True):
        name = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
        name = name.split(".")[-1]
        if strict and name not in self.plan:
            raise SignoffError(f"clock net {net} is not a clock of the clock plan")
        return name

    def insertion(self, cell, pin):
        net, delay = self.input_net(cell, pin)
        if net is None:
            return None
        above, root = self.upstream(net)
        domain = self.clock_domain(net)
        self.roots.setdefault(domain, set()).add(root[0])
        return domain, above + delay, root

    # ARRIVAL TIMES
    # Each net carries, per launch clock, the earliest and latest arrival counted from the clock
    # root (launch insertion included) and the same without the launch insertion.
    def launch(self, net):
        driver, port, _ = self.nets[net]
        kind, mode = self.kind(driver)
        if kind in CLOCK_TREE:
            if port == "LOCK":
                return {ASYNC: (0, 0, 0, 0)}
            above, root = self.upstream(net)
            domain = self.clock_domain(net, strict=False)
            self.roots.setdefault(domain, set()).add(root[0])
            return {domain: (above, above, 0, 0)}
        pin = self.model.clock_pin(kind, mode, port)
        if pin is not None:
            clock = self.insertion(driver, pin)
            if clock is None:
                return {}
            domain, insertion, _ = clock
            low, high = self.model.clock_to_output(kind, mode)
            return {domain: (insertion + low, insertion + high, low, high)}
        if kind == "TRELLIS_IO" or kind in IO_LOGIC:
            return {ASYNC: (0, 0, 0, 0)}
        return {}

    def sources(self, net):
        driver, port, _ = self.nets[net]
        kind, mode = self.kind(driver)
        found = []
        for sink_port, source, delay in self.inputs.get(driver, []):
            cell_delay = self.model.arc(kind, mode, sink_port, port)
            if cell_delay is not None:
                found.append((source, delay, cell_delay))
        return found

    def arrivals(self):
        clock_nets = {net for net, (driver, port, _) in self.nets.items()
                      if self.cells[driver][0] in CLOCK_TREE and port != "LOCK"}
        sources = {net: self.sources(net) for net in self.nets}

        # Depth-first order, so every net comes after the nets that drive its cell.
        order, state = [], {}
        for first in self.nets:
            if first in state:
                continue
            stack = [(first, iter(sources[first]))]
            state[first] = 1
            while stack:
                net, remaining = stack[-1]
                for source, _, _ in remaining:
                    if source not in state:
                        state[source] = 1
                        stack.append((source, iter(sources[source])))
                        break
                    if state[source] == 1:
                        raise SignoffError(f"combinational loop through {source}")
                else:
                    stack.pop()
                    state[net] = 2
                    order.append(net)

        arrival = {}
        for net in order:
            times = dict(self.launch(net))
            for source, delay, cell_delay in sources[net]:
                route = 0 if source in clock_nets else delay
                for domain, (early, late, data_early, data_late) in arrival[source].items():
                    times[domain] = merge(times.get(domain), (early + delay + cell_delay[0], late + delay + cell_delay[1],
                                                               data_early + route + cell_delay[0], data_late + route + cell_delay[1]))
            arrival[net] = times
        return arrival, clock_nets

    # ENDPOINTS
    def endpoints(self):
        arrival, clock_nets = self.arrivals()
        records = []
        for cell, pins in self.inputs.items():
            kind, mode = self.kind(cell)
            for port, net, delay in pins:
                if kind == "TRELLIS_IO" and port in ("I", "T") or kind == "EHXPLLL" and re.fullmatch(PLL_DYNAMIC, port):
                    capture, insertion = ASYNC, 0
                else:
                    pin = self.model.clock_pin(kind, mode, port)
                    if pin is None or port == pin:
                        continue
                    clock = self.insertion(cell, pin)
                    if clock is None:
                        continue
                    capture, insertion, _ = clock
                setup, hold = self.model.limits(kind, mode, port)
                route = 0 if net in clock_nets else delay
                for domain, (early, late, data_early, data_late) in arrival[net].items():
                    if domain != ASYNC and domain not in self.plan:
                        raise SignoffError(f"{cell}.{port} is reached from clock net {domain}, which is not in the clock plan")
                    records.append({"cell": cell, "port": port, "net": net, "capture": capture, "launch": domain,
                                    "early": early + delay, "late": late + delay,
                                    "data_early": data_early + route, "data_late": data_late + route,
                                    "insertion": insertion, "setup": setup, "hold": hold})
        return records

    # Launch registers of an endpoint, walked back through combinational cells.
    def launch_cells(self, net, domain, depth=0):
        if depth > 12:
            raise SignoffError(f"fan-in of {net} deeper than 12 cells")
        driver, port, _ = self.nets[net]
        kind, mode = self.kind(driver)
        if domain == ASYNC:
            return [(driver, 0)] if ASYNC in self.launch(net) else [
                found for source, _, _ in self.sources(net) for found in self.launch_cells(source, domain, depth + 1)]
        if kind in CLOCK_TREE:
            return [(driver, self.upstream(net)[0])] if self.clock_domain(net, strict=False) == domain else []
        pin = self.model.clock_pin(kind, mode, port)
        if pin is not None:
            clock = self.insertion(driver, pin)
            return [(driver, clock[1])] if clock and clock[0] == domain else []
        found = []
        for source, _, _ in self.sources(net):
            found += self.launch_cells(source, domain, depth + 1)
        return found


def merge(old, new):
    if old is None:
        return new
    return (min(old[0], new[0]), max(old[1], new[1]), min(old[2], new[2]), max(old[3], new[3]))


# CROSSING TABLE
def load_crossings(path, maximum):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise SignoffError(f"{path}: header must be {','.join(COLUMNS)}, found {reader.fieldnames}")
        rows = list(reader)
    errors = []
    for number, row in enumerate(rows, 2):
        where = f"{path}:{number}"
        for clock in (row["from"], row["to"]):
            if clock != ASYNC and clock not in maximum:
                errors.append(f"{where}: clock {clock} is not in the clock plan")
        for column in ("launch", "capture"):
            try:
                re.compile(row[column])
            except re.error as error:
                errors.append(f"{where}: {column} pattern does not compile: {error}")
        for value, rule in (("bound_ns", "bound_rule"), ("skew_ns", "skew_rule")):
            if bool(row[value]) != bool(row[rule]):
                errors.append(f"{where}: {value} and {rule} go together")
            elif row[value]:
                try:
                    derived = clock_plan.budget_ns(row[rule], maximum)
                except clock_plan.PlanError as error:
                    errors.append(f"{where}: {error}")
                    continue
                if abs(float(row[value]) - derived) > 1e-9:
                    errors.append(f"{where}: {value} {row[value]} does not follow its rule '{row[rule]}', "
                                  f"which gives {derived:.2f}")
        if row["kind"] not in KINDS:
            errors.append(f"{where}: kind '{row['kind']}' is none of {', '.join(KINDS)}")
        try:
            re.compile(row["enable"])
        except re.error as error:
            errors.append(f"{where}: enable pattern does not compile: {error}")
        # The words of a dual-clock block RAM cross inside the block, where no route can be timed.
        if row["kind"] == "memory":
            if row["bound_ns"] or row["skew_ns"]:
                errors.append(f"{where}: a block RAM crossing has no routed path to bound")
        elif not row["bound_ns"] and not row["skew_ns"]:
            errors.append(f"{where}: a crossing needs a bound or a skew limit")
    return rows, errors


# NEXTPNR LOG
def read_log(path):
    with open(path) as handle:
        text = handle.read()
    final = text.rfind("Info: Routing complete")
    if final < 0:
        raise SignoffError(f"{path}: no finished routing in the log")
    tail = text[final:]
    # A failing clock is printed as an error, and as a warning when failures are allowed.
    fmax = re.findall(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)",
                      tail, re.M)
    if not fmax:
        raise SignoffError(f"{path}: no clock frequency report after routing")
    violations = re.findall(r"^Info: (\d+) Hold/min time violations", tail, re.M)
    return fmax, sum(int(count) for count in violations)


def nanoseconds(picoseconds):
    return picoseconds / 1000.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--crossings", default=os.path.join(HERE, "crossings.csv"))
    parser.add_argument("--clocks", default=os.path.join(ROOT, "constraints", "clocks.csv"))
    parser.add_argument("--timing", default=TIMING)
    parser.add_argument("--dump", help="routed delays written by route_dump.py")
    parser.add_argument("--log", help="nextpnr log of the same run")
    parser.add_argument("--summary", help="JSON file for the figures")
    arguments = parser.parse_args()

    try:
        plan, maximum = clock_plan.load(arguments.clocks)
        rows, errors = load_crossings(arguments.crossings, maximum)
        if errors:
            for error in errors:
                print(f"signoff: error: {error}", file=sys.stderr)
            return 1
        if not arguments.dump:
            print(f"signoff: {len(rows)} crossings follow the clock plan")
            return 0
        if not arguments.log:
            raise SignoffError("--log is needed with --dump")
        fmax, nextpnr_violations = read_log(arguments.log)
        with open(arguments.dump) as handle:
            design = Design(json.load(handle), Model(CellTiming(arguments.timing)), plan)
        records = design.endpoints()
        if not records:
            raise SignoffError(f"{arguments.dump}: no timing endpoints")
        return report(design, records, rows, fmax, nextpnr_violations, maximum, arguments.summary)
    except (OSError, ValueError, KeyError, clock_plan.PlanError, SignoffError) as error:
        print(f"signoff: error: {error}", file=sys.stderr)
        return 1


# A block RAM row only has to find its blocks with the write port on the launch clock and the read
# port on the capture clock. The pointer rows bound the handshake that guards the words.
def memory_row(design, row):
    name = f"{row['from']} -> {row['to']} {row['crossing']}"
    blocks = [cell for cell, (kind, _) in design.cells.items() if kind == "DP16KD" and re.match(row["capture"], cell)]
    wrong = []
    for cell in blocks:
        clocks = {design.insertion(cell, pin)[0] for pin in ("CLKA", "CLKB") if design.insertion(cell, pin)}
        if clocks != {row["from"], row["to"]}:
            wrong.append(f"{cell} on {', '.join(sorted(clocks))}")
    if not blocks or wrong:
        print(f"FAIL     {name}: " + (", ".join(wrong) if wrong else f"no block RAM of {row['capture']}"))
        return 1
    print(f"pass     {name}: {len(blocks)} block RAMs, words not timed, guarded by the pointer rows")
    return 0


def report(design, records, rows, fmax, nextpnr_violations, maximum, summary_path):
    failures = 0
    summary = {"hold": {}, "crossings": [], "clocks": {}}

    # HOLD
    print("HOLD")
    clocks = sorted({record["capture"] for record in records if record["capture"] == record["launch"]} - {ASYNC})
    if not clocks:
        raise SignoffError("no register-to-register path on any clock")
    for clock in clocks:
        same = [record for record in records if record["capture"] == clock and record["launch"] == clock]
        worst = min(same, key=lambda record: record["early"] - record["insertion"] - record["hold"])
        slack = nanoseconds(worst["early"] - worst["insertion"] - worst["hold"])
        failing = sum(1 for record in same if record["early"] - record["insertion"] - record["hold"] < 0)
        verdict = "FAIL" if failing else "pass"
        failures += bool(failing)
        print(f"{verdict:8s} {clock:16s} {len(same):6d} endpoints  worst hold slack {slack:6.2f} ns  "
              f"{failing} violations  at {worst['cell']}.{worst['port']}")
        summary["hold"][clock] = {"endpoints": len(same), "slack_ns": round(slack, 3), "violations": failing}
    verdict = "FAIL" if nextpnr_violations else "pass"
    failures += bool(nextpnr_violations)
    print(f"{verdict:8s} nextpnr min-delay analysis reports {nextpnr_violations} hold violations")
    summary["nextpnr_hold_violations"] = nextpnr_violations

    # CLOCKS
    print("CLOCKS")
    reported = {design.clock_domain(name) for name, _, _, _ in fmax}
    for clock in clocks:
        if clock not in reported:
            print(f"FAIL     {clock:16s} has register-to-register paths but no frequency report from nextpnr")
            failures += 1
    for name, achieved, result, target in fmax:
        clock = design.clock_domain(name)
        same = [record for record in records if record["capture"] == clock and record["launch"] == clock]
        worst = max(record["late"] + record["setup"] - record["insertion"] for record in same) if same else 0
        estimate = 1e6 / worst if worst > 0 else float("inf")
        plan = clock_plan.constraint_mhz(maximum[clock])
        verdict = "FAIL" if result != "PASS" or float(target) + 0.01 < plan else "pass"
        failures += verdict == "FAIL"
        print(f"{verdict:8s} {clock:16s} nextpnr {float(achieved):7.2f} MHz at {float(target):7.2f} MHz, "
              f"plan {plan:7.3f} MHz, our bound {estimate:7.2f} MHz")
        summary["clocks"][clock] = {"nextpnr_mhz": float(achieved), "target_mhz": float(target), "bound_mhz": round(estimate, 2)}

    # CROSSINGS
    print("CROSSINGS")
    listed = set()
    for row in rows:
        capture = re.compile(row["capture"])
        launch = re.compile(row["launch"])
        if row["kind"] == "memory":
            failures += memory_row(design, row)
            continue
        group = [record for record in records if record["capture"] == row["to"] and record["launch"] == row["from"]
                 and capture.match(record["cell"])]
        name = f"{row['from']} -> {row['to']} {row['crossing']}"
        if not group:
            print(f"FAIL     {name}: no endpoint of {row['capture']} is reached from {row['from']}")
            failures += 1
            continue
        listed.update(id(record) for record in group)
        pairs = []
        for record in group:
            for cell, insertion in design.launch_cells(record["net"], row["from"]):
                if not launch.match(cell):
                    continue
                if design.cells[cell][0] in CLOCK_TREE:
                    # A clock sampled as data carries its whole route as launch insertion.
                    pairs += [record["early"] - record["insertion"], record["late"] - record["insertion"]]
                else:
                    pairs.append(insertion - record["insertion"])
        if not pairs:
            print(f"FAIL     {name}: no launch register of {row['launch']} found")
            failures += 1
            continue
        delay = max(record["data_late"] + record["setup"] for record in group)
        folded = max(record["late"] + record["setup"] - record["insertion"] for record in group)
        early = min(record["early"] - record["insertion"] - record["hold"] for record in group)
        related = row["from"] != ASYNC and row["to"] != ASYNC and \
            design.upstream_root(row["from"]) == design.upstream_root(row["to"])
        problems = []
        if row["bound_ns"] and nanoseconds(delay) > float(row["bound_ns"]):
            problems.append(f"delay above {row['bound_ns']} ns")
        if row["skew_ns"]:
            if not related:
                problems.append("skew limit on clocks without a common root")
            elif nanoseconds(max(abs(value) for value in pairs)) > float(row["skew_ns"]):
                problems.append(f"skew beyond {row['skew_ns']} ns")
        verdict = "FAIL" if problems else "pass"
        failures += bool(problems)
        skew = f"{nanoseconds(min(pairs)):5.2f} to {nanoseconds(max(pairs)):5.2f} ns" if related else "-"
        print(f"{verdict:8s} {name}: {len(group)} endpoints, delay {nanoseconds(delay):5.2f} ns "
              f"(bound {row['bound_ns'] or '-'}), skew {skew} (limit {row['skew_ns'] or '-'}), "
              f"with skew {nanoseconds(folded):5.2f} ns, hold side {nanoseconds(early):5.2f} ns"
              + (f"  {', '.join(problems)}" if problems else ""))
        summary["crossings"].append({"from": row["from"], "to": row["to"], "crossing": row["crossing"],
                                     "endpoints": len(group), "delay_ns": round(nanoseconds(delay), 3),
                                     "skew_ns": [round(nanoseconds(min(pairs)), 3), round(nanoseconds(max(pairs)), 3)] if related else None,
                                     "folded_ns": round(nanoseconds(folded), 3), "hold_side_ns": round(nanoseconds(early), 3),
                                     "verdict": verdict})

    # UNLISTED CROSSINGS
    unlisted = [record for record in records if record["capture"] != record["launch"] and id(record) not in listed]
    if unlisted:
        failures += 1
        pairs = sorted({(record["launch"], record["capture"]) for record in unlisted})
        print(f"FAIL     {len(unlisted)} crossing endpoints in no listed group, clock pairs "
              + ", ".join(f"{launch} -> {capture}" for launch, capture in pairs))
        for record in unlisted[:10]:
            print(f"         {record['launch']} -> {record['capture']} at {record['cell']}.{record['port']}")
    else:
        print("pass     every crossing endpoint belongs to a listed group")

    if summary_path:
        with open(summary_path, "w") as handle:
            json.dump(summary, handle, indent=1)
    print(f"signoff: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
