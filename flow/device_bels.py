import json
import os

# Run inside nextpnr on an empty netlist. The placed design tells us only the sites it uses, so the
# floorplan report takes every site of the device from here.
output = os.environ.get("DEVICE_BELS", "device_bels.json")

# SITES
sites = {}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    location = ctx.getBelLocation(bel)
    sites.setdefault(kind, {}).setdefault(f"{location.x},{location.y}", 0)
    sites[kind][f"{location.x},{location.y}"] += 1

with open(output, "w") as handle:
    json.dump(sites, handle, sort_keys=True)
print(f"device_bels: {sum(sum(spots.values()) for spots in sites.values())} sites written to {output}")
