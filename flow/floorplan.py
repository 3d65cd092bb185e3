# Placement regions, run by nextpnr-ecp5 before placement.

# TRANSMITTERS
# The hand-off from core_clock to sclk_right is not timed by nextpnr, so the held group registers
# and their select logic are kept in the columns next to the right-edge pads to bound that route.
ctx.createRectangularRegion("transmit_edge", 116, 0, 125, 95)

for name, cell in ctx.cells:
    if name.startswith("transmitters."):
        ctx.constrainCellToRegion(name, "transmit_edge")
