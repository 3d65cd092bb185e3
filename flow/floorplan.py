import re

# RIGHT EDGE
# The hand-offs from core_clock to sclk_right are not timed by nextpnr, so the transmitters' held group
# registers and select logic, and the delay-line controls of the neighbor lanes, are kept in the columns
# next to the right-edge pads to bound those routes.
ctx.createRectangularRegion("right_edge", 116, 0, 125, 95)

right_edge_cells = re.compile(r"transmitters\.|receivers\.lanes\[2[4-8]\]\.receiver\.delay_(move|direction)")

for name, cell in ctx.cells:
    if right_edge_cells.match(name):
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

reference_tiles = set()
for site in reference_sites.values():
    column, row = re.match(r"X(\d+)/Y(\d+)/", site).groups()
    reference_tiles.add((int(column), int(row)))

# FLIP-FLOP KEEP-OUT
# nextpnr gives the eight flip-flops of a logic tile one clock and one LSR net. The static legaliser
# places clusters before single cells and never evicts a clustered flip-flop, so on seed 1 the receivers'
# LUT and flip-flop pairs left the right sample register no tile in a shared box, and the legaliser
# looped. It does evict a single flip-flop, even a pinned one, so every other flip-flop is kept out of
# the two reference tiles.
ctx.createRectangularRegion("flip_flops", 3, 0, 126, 95)

for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    if location.x < 3 and (location.x, location.y) not in reference_tiles:
        ctx.addBelToRegion("flip_flops", bel)

for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and "BEL" not in cell.attrs and not right_edge_cells.match(name):
        ctx.constrainCellToRegion(name, "flip_flops")
