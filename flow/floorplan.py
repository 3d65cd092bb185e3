import re


# NETLIST
def port_net(cell, port):
    for name, info in cell.ports:
        if name == port:
            return info.net
    return None


def carry_chain(cell):
    chain = {cell.name: cell}
    pending = [cell]
    while pending:
        current = pending.pop()
        linked = []
        incoming = port_net(current, "FCI")
        if incoming is not None and incoming.driver.cell is not None and incoming.driver.port == "FCO":
            linked.append(incoming.driver.cell)
        outgoing = port_net(current, "FCO")
        if outgoing is not None:
            for user in outgoing.users:
                if user.port == "FCI":
                    linked.append(user.cell)
        for other in linked:
            if other.name not in chain:
                chain[other.name] = other
                pending.append(other)
    return chain


# RIGHT EDGE
# The hand-offs from core_clock to sclk_right are not timed by nextpnr, so the transmitters' held group
# registers and select logic, and the delay-line controls of the neighbor lanes, are kept in the columns
# next to the right-edge pads to bound those routes.
ctx.createRectangularRegion("right_edge", 116, 0, 125, 95)

right_edge_cells = re.compile(r"transmitters\.|receivers\.lanes\[2[4-8]\]\.receiver\.delay_(move|direction)")

# nextpnr adds a carry cell of its own at each end of a chain and names it $nextpnr_CCU2C_<n>, so a
# matched cell brings its whole chain into the region.
right_edge = {}
for name, cell in ctx.cells:
    if right_edge_cells.match(name):
        right_edge.update(carry_chain(cell))

# OUTPUT PADS
# Inside right_edge the placer may still put a gearbox's group select 30 rows from its pad, which cost
# seed 2 the transmit group bound in run 13. Boxes of seven and nine rows around each pad stalled the
# static placer's strict legalisation or displaced enough cells to miss the core clock, so each select is
# pinned instead. Data bit n of a gearbox takes slice n of the logic tile beside its pad, the lookup
# table with the PFUMX on K0 and the one feeding the PFUMX's F1 on K1. The held group registers stay
# with right_edge and follow their selects.
PAD_COLUMN = 124
SLICES = "ABCD"


def attribute(cell, key):
    for name, value in cell.attrs:
        if str(name) == key:
            return str(value)
    return None


def port_driver(cell, port):
    net = port_net(cell, port)
    return net.driver.cell if net is not None else None


pinned_selects = {}
for name, cell in ctx.cells:
    if cell.type != "IOLOGIC":
        continue
    selects = []
    for port, info in cell.ports:
        match = re.fullmatch(r"TXDATA(\d)", port)
        if match and info.net is not None and info.net.driver.cell is not None:
            driver = info.net.driver.cell
            if driver.type == "TRELLIS_COMB" and right_edge_cells.match(driver.name):
                selects.append((int(match.group(1)), driver))
    if not selects:
        continue
    site = attribute(cell, "BEL")
    match = re.match(r"X(\d+)/Y(\d+)/", site or "")
    if match is None:
        raise RuntimeError(f"output gearbox {name} has no site before placement ({site})")
    row = int(match.group(2))
    for bit, select in selects:
        tile = f"X{PAD_COLUMN}/Y{row}/SLICE{SLICES[bit]}"
        pinned_selects[select.name] = (select, f"{tile}.K0")
        partner = port_driver(select, "F1")
        if partner is not None and partner.type == "TRELLIS_COMB":
            pinned_selects[partner.name] = (partner, f"{tile}.K1")

if any(name.startswith("transmitters.") for name in right_edge) and not pinned_selects:
    raise RuntimeError("no output gearbox fed by the transmitters")

for name, (cell, site) in pinned_selects.items():
    cell.setAttr("BEL", site)

for name in right_edge:
    if name not in pinned_selects:
        ctx.constrainCellToRegion(name, "right_edge")

# PHASE REFERENCE
# The 40 MHz phase reference leaves the crossing PLL (X1/Y4) on fabric routing, and its sampling
# margin depends on that route. Each grid's sample register is pinned to a tile of its own beside the
# PLL, so the route is short and the same on every seed.
reference_sites = {
    "left_grid": "X2/Y6/SLICEA.FF0",
    "right_grid": "X2/Y7/SLICEA.FF0",
}
pinned = set()

for name, cell in ctx.cells:
    match = re.match(r"clocks\.(left_grid|right_grid)\.reference_sample", name)
    if match:
        cell.setAttr("BEL", reference_sites[match.group(1)])
        pinned.add(match.group(1))

if pinned != set(reference_sites):
    raise RuntimeError(f"no reference_sample register of {', '.join(sorted(set(reference_sites) - pinned))}")

# POWER-UP RESET
# The power-up hold joins the board_reset_n pad (X18/Y0) and the system PLL's lock (X125/Y4) and sets the
# three synchronizer stages asynchronously, a route bounded by one system period. The hold and the stages
# share one tile halfway between the two sources, so neither route crosses the device twice.
hold_site = "X71/Y5/SLICED.K0"
stage_sites = ["X71/Y5/SLICEA.FF0", "X71/Y5/SLICEA.FF1", "X71/Y5/SLICEB.FF0"]

holds = {}
for name, cell in ctx.cells:
    if name == "board_reset_n$tr_io":
        pad_net = port_net(cell, "O")
        if pad_net is not None:
            for user in pad_net.users:
                if user.cell.type == "TRELLIS_COMB":
                    holds[user.cell.name] = user.cell

found = []
for name, hold in holds.items():
    stages = {}
    hold_net = port_net(hold, "F")
    if hold_net is not None:
        for user in hold_net.users:
            if user.port == "LSR" and user.cell.type == "TRELLIS_FF":
                stages[user.cell.name] = user.cell
    if stages:
        found.append((hold, stages))

if len(found) != 1 or len(found[0][1]) != len(stage_sites):
    raise RuntimeError(f"expected one power-up hold on the board_reset_n pad with {len(stage_sites)} synchronizer "
                       f"stages, found {', '.join(f'{hold.name} with {len(stages)}' for hold, stages in found) or 'none'}")

hold, stages = found[0]
hold.setAttr("BEL", hold_site)
for name, site in zip(sorted(stages), stage_sites):
    stages[name].setAttr("BEL", site)
