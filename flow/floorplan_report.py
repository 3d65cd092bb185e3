#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

# UNITS
# The prefixes of flow/placement_png.py and flow/unit_sizes.py, first match wins. The clocking unit's
# instance is named clocks in the top level.
UNITS = [
    ("receivers", "Lane receivers", r"receivers\."),
    ("transmitters", "Lane transmitters", r"transmitters\."),
    ("trigger.slice", "Seed-and-search slices", r"trigger\.slice\["),
    ("trigger.removal", "Duplicate removal", r"trigger\.removal\."),
    ("trigger", "Trigger path registers", r"trigger\."),
    ("timing", "Timing unit", r"timing\."),
    ("bus", "Register bus", r"bus\."),
    ("bridge", "Core bridge", r"bridge\."),
    ("registers", "Core registers", r"registers\."),
    ("clocking", "Clocking", r"clocks\."),
    ("monitor", "Clock monitor", r"monitor\."),
    ("resets", "Reset control", r"resets\."),
    ("synchronizers", "Address and grid synchronizers", r"(address_sync|grid_sync)\."),
    ("border", "Border select", r"border\."),
    ("readout", "Readout", r"readout\."),
    ("packer", "Readout packer", r"packer\."),
    ("port_a", "Ethernet port A", r"port_a\."),
    ("port_b", "Ethernet port B", r"port_b\."),
]
TOP_LEVEL = "top level"
PATTERNS = [(key, re.compile(pattern)) for key, _, pattern in UNITS]
LABELS = dict((key, label) for key, label, _ in UNITS)
LABELS[TOP_LEVEL] = "Top-level nets, no unit"

KINDS = ["LUT4", "FF", "EBR", "IO", "DELAYF", "PLL"]
CELL_KIND = {"TRELLIS_COMB": "LUT4", "TRELLIS_FF": "FF", "DP16KD": "EBR", "TRELLIS_IO": "IO", "EHXPLLL": "PLL"}
SITE_KIND = {"TRELLIS_COMB": "LUT4", "TRELLIS_FF": "FF", "DP16KD": "EBR", "TRELLIS_IO": "IO", "EHXPLLL": "PLL"}
FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}
LOG_TYPES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL", "IOLOGIC", "SIOLOGIC"]

BEL = re.compile(r"^X(\d+)/Y(\d+)/(\S+)$")
UTILISATION = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%\s*$")

# A net with more loads than this says nothing about where a cell belongs.
NEIGHBOR_FANOUT = 16


class ReportError(Exception):
    pass


def unit_of(name):
    for key, pattern in PATTERNS:
        if pattern.match(name):
            return key
    return None


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise ReportError(f"cannot read the {what} {path} ({error.strerror})")
    except ValueError as error:
        raise ReportError(f"the {what} {path} is not valid JSON ({error})")


# ROUTED DESIGN
def read_design(path):
    design = load_json(path, "routed design")
    try:
        modules = design["modules"]
        top = modules["top"] if "top" in modules else next(iter(modules.values()))
        cells = top["cells"]
        netnames = top["netnames"]
    except (KeyError, TypeError, StopIteration, AttributeError):
        raise ReportError(f"{path} has no module with cells and netnames")
    if not cells:
        raise ReportError(f"{path} has no cells")

    names_of_bit = defaultdict(list)
    for name, net in netnames.items():
        for bit in net.get("bits", []):
            if isinstance(bit, int):
                names_of_bit[bit].append(name)

    placed = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            raise ReportError(f"{path}: cell {name} is not placed")
        match = BEL.match(bel)
        if not match:
            raise ReportError(f"{path}: cell {name} has an unparsed site {bel}")
        placed[name] = (int(match.group(1)), int(match.group(2)), match.group(3))
    return cells, names_of_bit, placed


def cell_kind(cell):
    kind = CELL_KIND.get(cell["type"])
    if kind:
        return kind
    if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
        move = cell.get("connections", {}).get("MOVE", [])
        if move and isinstance(move[0], int):
            return "DELAYF"
    return None


# ATTRIBUTION
# Cells keep the name of the net they drive, but nextpnr names the carry cells it splits itself
# ($nextpnr_CCU2C_...) and the pads after the top-level ports. Those take the unit of their output
# nets, else of most of their input nets, else of most of their low-fanout neighbours.
def attribute(cells, names_of_bit):
    unit = {}
    how = {}
    for name in cells:
        found = unit_of(name)
        if found:
            unit[name], how[name] = found, "name"

    def bits(cell, direction=None):
        for port, connection in cell.get("connections", {}).items():
            if direction and cell.get("port_directions", {}).get(port) != direction:
                continue
            for bit in connection:
                if isinstance(bit, int):
                    yield bit

    def net_votes(cell, direction):
        votes = Counter()
        for bit in set(bits(cell, direction)):
            found = next((unit_of(net) for net in names_of_bit[bit] if unit_of(net)), None)
            if found:
                votes[found] += 1
        return votes

    for name, cell in cells.items():
        if name in unit:
            continue
        for direction in ("output", "input"):
            votes = net_votes(cell, direction)
            if votes:
                unit[name], how[name] = votes.most_common(1)[0][0], direction + " net"
                break

    users = defaultdict(list)
    for name, cell in cells.items():
        for bit in set(bits(cell)):
            users[bit].append(name)
    for _ in range(4):
        changed = False
        for name, cell in cells.items():
            if name in unit:
                continue
            votes = Counter()
            for bit in set(bits(cell)):
                if len(users[bit]) > NEIGHBOR_FANOUT or any(net.startswith("$glbnet") for net in names_of_bit[bit]):
                    continue
                for other in users[bit]:
                    if other != name and other in unit:
                        votes[unit[other]] += 1
            if votes:
                unit[name], how[name] = votes.most_common(1)[0][0], "neighbour"
                changed = True
        if not changed:
            break

    for name in cells:
        if name not in unit:
            unit[name], how[name] = TOP_LEVEL, "none"
    return unit, how


# FLOORPLAN
# The floorplan runs against this stand-in for nextpnr's context. A region is its rectangle and the
# tiles added to it one site at a time, and a pinned cell is one given a BEL attribute. Cells and nets
# carry the routed design's connections, so rules that follow nets see what nextpnr would show them.
class Reference:
    def __init__(self, cell, port):
        self.cell = cell
        self.port = port


class Net:
    def __init__(self, name):
        self.name = name
        self.driver = Reference(None, None)
        self.users = []


class Port:
    def __init__(self, net):
        self.net = net


# nextpnr's attribute map yields pairs when iterated.
class Attributes(dict):
    def __iter__(self):
        return iter(list(self.items()))


class Cell:
    def __init__(self, name, kind, pins):
        self.name = name
        self.type = kind
        self.attrs = Attributes()
        self.ports = []
        self.pins = pins

    def setAttr(self, key, value):
        self.attrs[key] = value
        if key == "BEL":
            self.pins[self.name] = value


class Site:
    def __init__(self, x, y):
        self.x = x
        self.y = y


class Region:
    def __init__(self, x0, y0, x1, y1):
        self.rectangle = (x0, y0, x1, y1)
        self.tiles = set()

    def contains(self, x, y):
        x0, y0, x1, y1 = self.rectangle
        return (x0 <= x <= x1 and y0 <= y <= y1) or (x, y) in self.tiles


PACKED_SITES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC")


class Context:
    def __init__(self, cells, names_of_bit, sites, names):
        self.pins = {}
        self.cells = []
        self.sites = sorted(set(place for places in sites.values() for place in places))
        self.regions = {}
        self.members = defaultdict(list)

        nets = {}
        for name, cell in cells.items():
            stand_in = Cell(names.get(name, name), cell["type"], self.pins)
            # The packer places the I/O cells from the LPF, so the floorplan sees their sites.
            if cell["type"] in PACKED_SITES and "NEXTPNR_BEL" in cell.get("attributes", {}):
                stand_in.attrs["BEL"] = cell["attributes"]["NEXTPNR_BEL"]
            self.cells.append((stand_in.name, stand_in))
            for port, connection in cell.get("connections", {}).items():
                for bit in connection:
                    if not isinstance(bit, int):
                        continue
                    if bit not in nets:
                        nets[bit] = Net(names_of_bit[bit][0] if names_of_bit[bit] else f"$bit{bit}")
                    net = nets[bit]
                    if cell.get("port_directions", {}).get(port) == "output":
                        net.driver = Reference(stand_in, port)
                    else:
                        net.users.append(Reference(stand_in, port))
                    stand_in.ports.append((port, Port(net)))
        self.nets = [(net.name, net) for net in nets.values()]

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = Region(x0, y0, x1, y1)

    def getBels(self):
        return [Site(x, y) for x, y in self.sites]

    def getBelLocation(self, site):
        return site

    def addBelToRegion(self, name, site):
        if name not in self.regions:
            raise ReportError(f"site X{site.x}/Y{site.y} added to the unknown region {name}")
        self.regions[name].tiles.add((site.x, site.y))

    def constrainCellToRegion(self, cell, region):
        if region not in self.regions:
            raise ReportError(f"cell {cell} constrained to the unknown region {region}")
        self.members[region].append(cell)


def run_floorplan(path, cells, names_of_bit, sites, names=None):
    try:
        source = open(path).read()
    except OSError as error:
        raise ReportError(f"cannot read the floorplan {path} ({error.strerror})")
    context = Context(cells, names_of_bit, sites, names or {})
    try:
        exec(compile(source, path, "exec"), {"ctx": context, "__name__": "floorplan"})
    except (RuntimeError, AttributeError, KeyError, TypeError, ValueError) as error:
        raise ReportError(f"{path} failed on this design ({error})")
    if not context.regions:
        raise ReportError(f"{path} creates no region")
    return context


# CARRY CHAINS
# Cells joined through FCO and FCI share a chain number.
def carry_chains(cells):
    drivers = {}
    for name, cell in cells.items():
        for bit in cell.get("connections", {}).get("FCO", []):
            if isinstance(bit, int):
                drivers[bit] = name
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for name, cell in cells.items():
        for bit in cell.get("connections", {}).get("FCI", []):
            if isinstance(bit, int) and bit in drivers:
                parent[root(name)] = root(drivers[bit])
    chains = defaultdict(set)
    for name, cell in cells.items():
        connections = cell.get("connections", {})
        if any(isinstance(bit, int) for port in ("FCI", "FCO") for bit in connections.get(port, [])):
            chains[root(name)].add(name)
    return {name: members for members in chains.values() for name in members}


# DEVICE
def read_sites(path):
    sites = load_json(path, "device site list")
    if "TRELLIS_COMB" not in sites or "DP16KD" not in sites:
        raise ReportError(f"{path} lists no logic or EBR sites")
    spots = {}
    for kind, places in sites.items():
        spots[kind] = {tuple(int(value) for value in place.split(",")): count for place, count in places.items()}
    return spots


def read_banks(path, package):
    database = load_json(path, "I/O database")
    try:
        balls = database["packages"][package]
        metadata = database["pio_metadata"]
    except KeyError:
        raise ReportError(f"{path} has no package {package} or no PIO metadata")
    bank_of = {(entry["col"], entry["row"], entry["pio"]): entry["bank"] for entry in metadata}
    banks = defaultdict(list)
    for ball, place in balls.items():
        key = (place["col"], place["row"], place["pio"])
        if key in bank_of:
            banks[bank_of[key]].append(key)
    return banks


def read_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read the place-and-route log {path} ({error.strerror})")
    try:
        start = lines.index("Info: Device utilisation:")
    except ValueError:
        raise ReportError(f"{path} has no device utilisation section")
    usage = {}
    for line in lines[start + 1:]:
        match = UTILISATION.match(line)
        if not match:
            break
        usage[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    missing = [kind for kind in LOG_TYPES if kind not in usage]
    if missing:
        raise ReportError(f"{path}: device utilisation lacks {', '.join(missing)}")
    return usage


# TABLES
def table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    for row in text[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def spans(values):
    values = sorted(set(values))
    parts = []
    start = previous = values[0]
    for value in values[1:] + [None]:
        if value is not None and value == previous + 1:
            previous = value
            continue
        parts.append(f"{start}" if start == previous else f"{start}-{previous}")
        if value is not None:
            start = previous = value
    if len(parts) > 8:
        return f"{values[0]}-{values[-1]}, {len(values)} of them"
    return ", ".join(parts)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[round(share * (len(ordered) - 1))]


def spread(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return {
        "box": f"{min(xs)}-{max(xs)} / {min(ys)}-{max(ys)}",
        "core": f"{percentile(xs, 0.05)}-{percentile(xs, 0.95)} / {percentile(ys, 0.05)}-{percentile(ys, 0.95)}",
        "centroid": f"{sum(xs) / len(xs):.1f} / {sum(ys) / len(ys):.1f}",
    }


def share(number, total):
    return f"{100.0 * number / total:.1f} %" if total else "-"


# REPORT
def report(arguments):
    cells, names_of_bit, placed = read_design(arguments.routed)
    sites = read_sites(arguments.sites)
    banks = read_banks(arguments.database, arguments.package)
    usage = read_log(arguments.log)
    unit, how = attribute(cells, names_of_bit)

    # DEVICE TOTALS
    device = dict.fromkeys(KINDS, 0)
    for kind, places in sites.items():
        if kind in SITE_KIND:
            device[SITE_KIND[kind]] += sum(places.values())
    # Every I/O logic site carries one input delay cell.
    device["DELAYF"] = sum(sites.get("IOLOGIC", {}).values()) + sum(sites.get("SIOLOGIC", {}).values())

    # COUNTS BY UNIT
    counts = defaultdict(Counter)
    points = defaultdict(list)
    by_type = Counter()
    for name, cell in cells.items():
        by_type[cell["type"]] += 1
        kind = cell_kind(cell)
        if kind:
            counts[unit[name]][kind] += 1
        if cell["type"] in FABRIC:
            x, y, _ = placed[name]
            points[unit[name]].append((x, y))
    totals = Counter()
    for key in counts:
        totals.update(counts[key])

    # CROSS-CHECK WITH THE LOG
    delay_cells = sum(counts[key]["DELAYF"] for key in counts)
    for kind in LOG_TYPES:
        used, available = usage[kind]
        if by_type[kind] != used:
            raise ReportError(f"{kind}: {by_type[kind]} cells in the routed design, {used} in the log")
        if sum(sites.get(kind, {}).values()) != available:
            raise ReportError(f"{kind}: {sum(sites.get(kind, {}).values())} sites in the device list, {available} in the log")

    # REGIONS
    # A region must hold every cell of a carry chain that it holds a cell of, and the second run, with the
    # cells that nextpnr named itself called after their output nets, must not find more.
    floorplan = run_floorplan(arguments.floorplan, cells, names_of_bit, sites)
    renamed = {}
    for name, cell in cells.items():
        if name.startswith("$nextpnr_"):
            outputs = [bit for port, connection in cell["connections"].items()
                       if cell["port_directions"].get(port) == "output" for bit in connection if isinstance(bit, int)]
            nets = [net for bit in outputs for net in names_of_bit[bit] if not net.startswith("$")]
            if nets:
                renamed[name] = nets[0]
    by_net = run_floorplan(arguments.floorplan, cells, names_of_bit, sites, renamed)
    original = {renamed.get(name, name): name for name in cells}
    chains = carry_chains(cells)

    logic_tiles = set(sites["TRELLIS_COMB"])
    flip_flop_tiles = set(placed[name][:2] for name, cell in cells.items() if cell["type"] == "TRELLIS_FF")
    region_rows = []
    region_units = []
    violations = []
    for region, shape in floorplan.regions.items():
        members = floorplan.members[region]
        if not members:
            raise ReportError(f"region {region} holds no cell")
        member_set = set(members)
        for name in members:
            x, y, bel = placed[name]
            if not shape.contains(x, y):
                violations.append(f"region {region}: {name} placed at X{x}/Y{y}/{bel}, outside it")
        missed = {}
        for name in members:
            for other in chains.get(name, ()):
                if other not in member_set:
                    missed[other] = f"in the carry chain of {name}"
        for name in by_net.members[region]:
            if original[name] not in member_set:
                missed.setdefault(original[name], f"drives {name}")
        for name, reason in sorted(missed.items()):
            violations.append(f"region {region}: {name} {reason} but is not constrained")

        x0, y0, x1, y1 = shape.rectangle
        columns = [x0, x1] + [x for x, _ in shape.tiles]
        rows = [y0, y1] + [y for _, y in shape.tiles]
        left_out = sorted((x, y) for x, y in logic_tiles if not shape.contains(x, y)
                          and min(columns) <= x <= max(columns) and min(rows) <= y <= max(rows))
        inside = [name for name in cells if shape.contains(*placed[name][:2])]
        used = Counter(cell_kind(cells[name]) for name in inside)
        capacity = Counter()
        for kind, places in sites.items():
            if kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
                capacity[SITE_KIND[kind]] += sum(count for place, count in places.items() if shape.contains(*place))
        held = Counter(cell_kind(cells[name]) for name in members)
        # A tile without a flip-flop is the only kind that takes a flip-flop of any clock and LSR net.
        spare = sum(1 for tile in sites["TRELLIS_FF"] if shape.contains(*tile) and tile not in flip_flop_tiles)
        region_rows.append([
            region, f"{min(columns)}-{max(columns)}", f"{min(rows)}-{max(rows)}",
            ", ".join(f"X{x}/Y{y}" for x, y in left_out) or "none", f"{len(members):,}", f"{held['LUT4']:,}",
            f"{held['FF']:,}", len(missed),
            f"{used['LUT4']:,} of {capacity['LUT4']:,} ({share(used['LUT4'], capacity['LUT4'])})",
            f"{used['FF']:,} of {capacity['FF']:,} ({share(used['FF'], capacity['FF'])})",
            f"{used['EBR']} of {capacity['EBR']}", f"{spare:,}",
        ])
        held_units = Counter(unit[name] for name in members)
        free_units = Counter(unit[name] for name in inside if name not in member_set and cells[name]["type"] in FABRIC)
        region_units.append([
            region,
            ", ".join(f"{key} {number:,}" for key, number in held_units.most_common(5)),
            ", ".join(f"{key} {number:,}" for key, number in free_units.most_common(5)) or "none",
        ])

    # PINNED CELLS
    # A pinned cell must sit on its site, and no flip-flop on another clock may share the tile of a pinned
    # flip-flop. A clock that the netlist does not give counts as another clock.
    pin_rows = []
    for name, site in sorted(floorplan.pins.items()):
        match = BEL.match(site)
        if not match:
            raise ReportError(f"{arguments.floorplan}: {name} is pinned to an unparsed site {site}")
        x, y, bel = placed[name]
        if f"X{x}/Y{y}/{bel}" != site:
            violations.append(f"pin {name}: placed at X{x}/Y{y}/{bel}, pinned to {site}")
        tile = (int(match.group(1)), int(match.group(2)))
        sharing = [other for other, spot in placed.items() if spot[:2] == tile and other != name]
        other_ff = [other for other in sharing if cells[other]["type"] == "TRELLIS_FF"]
        if cells[name]["type"] == "TRELLIS_FF":
            own_clock = cells[name].get("connections", {}).get("CLK")
            for other in other_ff:
                other_clock = cells[other].get("connections", {}).get("CLK")
                if own_clock is None or other_clock != own_clock:
                    violations.append(f"pin {name}: flip-flop {other} shares its tile X{tile[0]}/Y{tile[1]} on another clock")
        pin_rows.append([name, site, f"X{x}/Y{y}/{bel}", len(other_ff),
                         sum(1 for other in sharing if cells[other]["type"] == "TRELLIS_COMB")])

    # DEVICE MAP
    def places(kind):
        return sorted(sites.get(kind, {}))

    logic = places("TRELLIS_COMB")
    ebr = places("DP16KD")
    dsp = places("MULT18X18D")
    map_rows = [
        ["Logic slices (LUT4, FF)", spans(x for x, _ in logic), spans(y for _, y in logic), f"{device['LUT4']:,}"],
        ["EBR (DP16KD)", spans(x for x, _ in ebr), spans(y for _, y in ebr), device["EBR"]],
        ["Multipliers (MULT18X18D)", spans(x for x, _ in dsp), spans(y for _, y in dsp), sum(sites["MULT18X18D"].values())],
    ]
    for kind in ("EHXPLLL", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "DCCA"):
        spots = places(kind)
        map_rows.append([kind, spans(x for x, _ in spots), spans(y for _, y in spots), sum(sites[kind].values())])

    column_last = max(x for x, _ in places("TRELLIS_IO"))
    row_last = max(y for _, y in places("TRELLIS_IO"))
    used_pads = Counter()
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            x, y, bel = placed[name]
            used_pads[(x, y, bel[-1])] += 1
    bank_rows = []
    for bank in sorted(banks):
        pads = banks[bank]
        xs = [x for x, _, _ in pads]
        ys = [y for _, y, _ in pads]
        if all(x == 0 for x in xs):
            side, where = "left", f"rows {min(ys)}-{max(ys)}"
        elif all(x == column_last for x in xs):
            side, where = "right", f"rows {min(ys)}-{max(ys)}"
        elif all(y == 0 for y in ys):
            side, where = "top", f"columns {min(xs)}-{max(xs)}"
        elif all(y == row_last for y in ys):
            side, where = "bottom", f"columns {min(xs)}-{max(xs)}"
        else:
            side, where = "mixed", f"columns {min(xs)}-{max(xs)}, rows {min(ys)}-{max(ys)}"
        bank_rows.append([bank, side, where, len(pads), sum(used_pads[pad] for pad in pads)])

    special_rows = []
    for name, cell in sorted(cells.items(), key=lambda item: (item[1]["type"], item[0])):
        if cell["type"] in ("EHXPLLL", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "DCCA"):
            x, y, bel = placed[name]
            special_rows.append([cell["type"], name, f"X{x}/Y{y}/{bel}"])

    # UNIT TABLES
    order = [key for key, _, _ in UNITS] + [TOP_LEVEL]
    unit_rows = []
    place_rows = []
    for key in order:
        if not counts[key] and not points[key]:
            continue
        row = counts[key]
        unit_rows.append([LABELS[key], f"{row['LUT4']:,}", share(row["LUT4"], device["LUT4"]), f"{row['FF']:,}",
                          share(row["FF"], device["FF"]), row["EBR"], row["IO"], row["DELAYF"], row["PLL"]])
        if points[key]:
            figures = spread(points[key])
            place_rows.append([LABELS[key], len(points[key]), figures["box"], figures["core"], figures["centroid"]])
    unit_rows.append(["Design", f"{totals['LUT4']:,}", share(totals["LUT4"], device["LUT4"]), f"{totals['FF']:,}",
                      share(totals["FF"], device["FF"]), totals["EBR"], totals["IO"], totals["DELAYF"], totals["PLL"]])
    unit_rows.append(["Device", f"{device['LUT4']:,}", "", f"{device['FF']:,}", "", device["EBR"], device["IO"],
                      device["DELAYF"], device["PLL"]])
    unit_rows.append(["Design share", "", "", "", "", share(totals["EBR"], device["EBR"]), share(totals["IO"], device["IO"]),
                      share(totals["DELAYF"], device["DELAYF"]), share(totals["PLL"], device["PLL"])])

    slice_points = defaultdict(list)
    slice_counts = defaultdict(Counter)
    for name, cell in cells.items():
        match = re.match(r"trigger\.slice\[(\d+)\]", name) if unit[name] == "trigger.slice" else None
        if not match and unit[name] == "trigger.slice":
            nets = renamed.get(name, name)
            match = re.match(r"trigger\.slice\[(\d+)\]", nets)
        if not match:
            continue
        number = int(match.group(1))
        kind = cell_kind(cell)
        if kind:
            slice_counts[number][kind] += 1
        if cell["type"] in FABRIC:
            slice_points[number].append(placed[name][:2])
    slice_rows = []
    for number in sorted(slice_points):
        figures = spread(slice_points[number])
        slice_rows.append([f"trigger.slice[{number}]", f"{slice_counts[number]['LUT4']:,}", f"{slice_counts[number]['FF']:,}",
                           slice_counts[number]["EBR"], figures["box"], figures["core"], figures["centroid"]])

    methods = Counter(how.values())

    # OUTPUT
    parts = [
        ".. Generated by flow/floorplan_report.py, do not edit.\n",
        f"Routed design ``{arguments.label}``, {len(cells):,} cells.\n",
        "Device map\n~~~~~~~~~~\n",
        table(["Resource", "Columns", "Rows", "Sites"], map_rows),
        table(["Bank", "Side", "Pads at", "Pads in package", "Pads used"], bank_rows),
        "Clock sites used\n~~~~~~~~~~~~~~~~\n",
        table(["Type", "Cell", "Site"], special_rows),
        "Utilization by unit\n~~~~~~~~~~~~~~~~~~~\n",
        table(["Unit", "LUT4", "Share", "FF", "Share", "EBR", "IO", "DELAYF", "PLL"], unit_rows),
        f"Cells attributed by their own name {methods['name']:,}, by their output nets {methods['output net']:,}, "
        f"by their input nets {methods['input net']:,}, by their neighbours {methods['neighbour']:,}, "
        f"to no unit {methods['none']:,}.\n",
        "Placement by unit\n~~~~~~~~~~~~~~~~~\n",
        "Columns / rows of the logic, flip-flop, distributed RAM and EBR cells of each unit. "
        "The core box leaves out the outer 5 % on each axis.\n",
        table(["Unit", "Cells", "Box", "Core box", "Centroid"], place_rows),
        table(["Slice", "LUT4", "FF", "EBR", "Box", "Core box", "Centroid"], slice_rows),
        "Regions\n~~~~~~~\n",
        table(["Region", "Columns", "Rows", "Less", "Constrained", "LUT4", "FF", "Missed", "LUT4 used", "FF used",
               "EBR used", "Tiles without FF"], region_rows),
        "Less lists the logic tiles in a region's box that the region leaves out. Missed counts the cells that the "
        "region leaves out although they share a carry chain with a constrained cell or, named by nextpnr, drive "
        "a net that the region's rule matches. Any such cell fails the report. Tiles "
        "without FF counts the region's logic tiles that hold no flip-flop, the only ones that take a flip-flop "
        "of any clock and LSR net.\n",
        table(["Region", "Constrained cells by unit, largest", "Other cells in the box, largest units"], region_units),
        "Pinned cells\n~~~~~~~~~~~~\n",
        table(["Cell", "Pinned to", "Placed at", "Other FF in tile", "LUT4 in tile"], pin_rows) if pin_rows
        else "No cell is pinned.\n",
    ]
    if violations:
        parts.append("Cells outside their region or off their pin:\n\n" + "".join(f"* {line}\n" for line in violations))
    text = "\n".join(parts)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"floorplan_report: {len(cells):,} cells, {len(floorplan.regions)} regions, {len(floorplan.pins)} pinned cells, "
          f"{delay_cells} delay cells, written to {arguments.output}")
    for line in violations:
        print(f"floorplan_report: {line}", file=sys.stderr)
    return 1 if violations else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--log")
    parser.add_argument("--sites", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--package", default="CABGA554")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--label")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    arguments.log = arguments.log or os.path.join(os.path.dirname(arguments.routed), "pnr.log")
    arguments.label = arguments.label or arguments.routed
    try:
        return report(arguments)
    except ReportError as error:
        print(f"floorplan_report: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
