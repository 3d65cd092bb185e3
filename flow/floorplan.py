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
# margin depends on that route. Both sample registers sit in the columns beside the PLL, so the route
# is short and the same on every seed. A box of 8 by 10 tiles let the placer spread the left lanes'
# lock control into it and cost seeds 2 and 3 their core or system clock, so the box stays small.
ctx.createRectangularRegion("phase_reference", 2, 2, 6, 8)

for name, cell in ctx.cells:
    if re.match(r"clocks\.(left|right)_grid\.reference_sample", name):
        ctx.constrainCellToRegion(name, "phase_reference")
