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
# seed 2 the transmit group bound in run 13. Each output gearbox therefore gets a box of nine rows
# around its pad for the select logic that feeds it alone. The held group registers stay with
# right_edge, because flip-flops in small boxes stalled the static placer's strict legalisation on all
# four seeds, as the phase-reference box did in run 10.
PAD_ROWS = 4
LOGIC_ROWS = (2, 93)


def attribute(cell, key):
    for name, value in cell.attrs:
        if str(name) == key:
            return str(value)
    return None


def users_of(cell):
    users = []
    for name, info in cell.ports:
        if info.net is not None and info.net.driver.cell is not None and info.net.driver.cell.name == cell.name:
            for user in info.net.users:
                if user.cell is not None:
                    users.append(user.cell)
    return users


def drivers_of(cell):
    drivers = []
    for name, info in cell.ports:
        if info.net is not None and info.net.driver.cell is not None and info.net.driver.cell.name != cell.name:
            drivers.append(info.net.driver.cell)
    return drivers


# A lookup table joins a pad's cone only when the cone or the pad takes all of its users, so any decode
# shared between lanes stays with right_edge.
def output_cone(gearbox):
    cone = {}
    for name, info in gearbox.ports:
        if name.startswith("TXDATA") and info.net is not None:
            driver = info.net.driver.cell
            if driver is not None and driver.type == "TRELLIS_COMB" and right_edge_cells.match(driver.name):
                cone[driver.name] = driver
    pending = list(cone.values())
    while pending:
        current = pending.pop()
        for driver in drivers_of(current):
            if driver.name in cone or driver.type != "TRELLIS_COMB" or not right_edge_cells.match(driver.name):
                continue
            if all(user.name in cone or user.name == gearbox.name for user in users_of(driver)):
                cone[driver.name] = driver
                pending.append(driver)
    return cone


output_pads = {}
for name, cell in ctx.cells:
    if cell.type != "IOLOGIC":
        continue
    cone = output_cone(cell)
    if not cone:
        continue
    site = attribute(cell, "BEL")
    match = re.match(r"X(\d+)/Y(\d+)/", site or "")
    if match is None:
        raise RuntimeError(f"output gearbox {name} has no site before placement ({site})")
    output_pads[name] = (int(match.group(2)), cone)

if any(name.startswith("transmitters.") for name in right_edge) and not output_pads:
    raise RuntimeError("no output gearbox fed by the transmitters")

boxed = set()
for name, (row, cone) in sorted(output_pads.items()):
    region = "output_" + name.split("$")[0]
    ctx.createRectangularRegion(region, 116, max(row - PAD_ROWS, LOGIC_ROWS[0]), 125, min(row + PAD_ROWS, LOGIC_ROWS[1]))
    for member in cone:
        ctx.constrainCellToRegion(member, region)
        boxed.add(member)

for name in right_edge:
    if name not in boxed:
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
