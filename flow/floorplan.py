# Floorplan of the whole design, run by nextpnr before placement
# Each link unit sits on the edge of its banks, the transmit banks above the
# receive banks, and the scheduler core stays free in the middle.

# regions in tile columns and rows, left and right of the die
regions = {
    "links_left": (1, 1, 30, 68),
    "links_right": (96, 1, 125, 68),
}
for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# constrain the cells of each link unit
link_region = {"link[0]": "links_left", "link[1]": "links_left",
               "link[2]": "links_right", "link[3]": "links_right"}
counts = {name: 0 for name in regions}
for cell_name, cell in ctx.cells:
    region = link_region.get(cell_name.split(".")[0])
    if region is not None:
        ctx.constrainCellToRegion(cell_name, region)
        counts[region] += 1

for name, count in counts.items():
    print(f"floorplan: {count} cells constrained to {name}")
