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

for name in right_edge:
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
