# Floorplan of the whole design, run by nextpnr before placement
# The link units sit on the edges of their banks, the block RAMs of the core
# on fixed stretches of the four block RAM rows, and the core reset drivers in
# the middle of the die. doc/floorplan.rst gives the plan and its reasons.


def region(name, x0, y0, x1, y1):
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    regions[name] = (x0, y0, x1, y1)


def drivers(cell, ports):
    found = []
    for port in ports:
        if port in cell.ports and cell.ports[port].net is not None:
            driver = cell.ports[port].net.driver
            if driver is not None and driver.cell is not None:
                found.append(driver.cell)
    return found


def users(cell, ports):
    found = []
    for port in ports:
        if port in cell.ports and cell.ports[port].net is not None:
            net_users = cell.ports[port].net.users
            for index in range(len(net_users)):
                if net_users[index].cell is not None:
                    found.append(net_users[index].cell)
    return found


# Cells that the packer places together, so that a region holds all of them.
# The packer ties a flip-flop to the LUT on its data input, a carry cell to
# its neighbours in the chain and a distributed RAM to its write cell. A
# region on one member alone left the placer with no legal place for the
# others on some seeds.
RAM_WRITE_INPUTS = ("WAD0", "WAD1", "WAD2", "WAD3", "WD", "WRE", "WCK")
RAM_WRITE_OUTPUTS = ("WADO0", "WADO1", "WADO2", "WADO3", "WDO0", "WDO1", "WDO2", "WDO3", "WCKO", "WREO")


def packed_with(cell):
    if cell.type == "TRELLIS_FF":
        return [c for c in drivers(cell, ("DI",)) if c.type == "TRELLIS_COMB"]
    if cell.type == "TRELLIS_COMB":
        group = [c for c in drivers(cell, ("FCI",)) if c.type == "TRELLIS_COMB"]
        group += [c for c in users(cell, ("FCO",)) if c.type == "TRELLIS_COMB"]
        group += [c for c in drivers(cell, RAM_WRITE_INPUTS) if c.type == "TRELLIS_RAMW"]
        return group
    if cell.type == "TRELLIS_RAMW":
        return [c for c in users(cell, RAM_WRITE_OUTPUTS) if c.type == "TRELLIS_COMB"]
    return []


# Constrain a cell with everything packed with it. A group of which one
# member already has a region goes wholly to that region, because the
# regions of two units need not overlap. The counters of the core registers,
# for example, are packed with carry cells named after the spill unit.
placed = {}


def constrain(cell, name):
    group, work = [], [cell]
    seen = set()
    while work:
        member = work.pop()
        if member.name in seen:
            continue
        seen.add(member.name)
        group.append(member)
        work.extend(packed_with(member))
    for member in group:
        if member.name in placed:
            name = placed[member.name]
            break
    count = 0
    for member in group:
        if member.name not in placed:
            placed[member.name] = name
            ctx.constrainCellToRegion(member.name, name)
            count += 1
    return count


regions = {}

# Link units
# The registers of each link unit that run on a link clock sit on the edge
# of its banks. The unit's registers on clk_core stay free, because they work
# with the scheduler core in the middle of the die.
region("links_left", 1, 1, 30, 68)
region("links_right", 96, 1, 125, 68)

side_clocks = {
    "links_left": ("clk_link_left", "clk_rx[0]", "clk_rx[1]"),
    "links_right": ("clk_link_right", "clk_rx[2]", "clk_rx[3]"),
}

link_registers = {name: 0 for name in side_clocks}
for cell_name, cell in ctx.cells:
    if not cell_name.startswith("link[") or cell.type != "TRELLIS_FF" or "CLK" not in cell.ports:
        continue
    net = cell.ports["CLK"].net
    if net is None:
        continue
    for side, clocks in side_clocks.items():
        if any(net.name.endswith(clock) for clock in clocks):
            constrain(cell, side)
            link_registers[side] += 1

# Block RAM rows
# The device has four rows of 52 block RAMs, at tile rows 22, 46, 70 and 82,
# each running the whole width of the die. The RAMs of single-cycle loops
# (flow table, link memory, ready lists) take the middle of rows 22 and 46.
# The event store, registered on both sides and with a transit stage on its
# read path, takes the two lower rows, where it spans the die between the
# ingress side of the core and the spill unit at the bottom. The link units'
# ingress buffers take the ends of row 46 beside their banks, and their retry
# buffers the ends of row 22, next to the transmit pins in the upper banks.
RAM_GROUPS = [
    # region, tile columns, tile rows, cell name prefixes
    ("ram_retry_left", 1, 12, 22, 22, ("link[0].unit.transmitter.", "link[1].unit.transmitter.")),
    ("ram_retry_right", 113, 125, 22, 22, ("link[2].unit.transmitter.", "link[3].unit.transmitter.")),
    ("ram_store_left", 1, 64, 70, 82, ("core.store.bank[0].", "core.store.bank[1].")),
    ("ram_store_right", 69, 125, 70, 82, ("core.store.bank[2].", "core.store.bank[3].")),
    ("ram_flows_0", 40, 64, 46, 46, "core.flows.bank[0]."),
    ("ram_flows_1", 69, 93, 46, 46, "core.flows.bank[1]."),
    ("ram_lists", 42, 89, 22, 22, ("core.links.", "core.lists.")),
    ("ram_registers", 26, 40, 22, 22, ("core.registers.", "core.link_registers.")),
    ("ram_spill", 42, 82, 82, 82, "core.spill."),
    ("ram_links_left", 1, 30, 46, 46, ("link[0].", "link[1].")),
    ("ram_links_right", 96, 125, 46, 46, ("link[2].", "link[3].")),
]

ram_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        ram_sites[(location.x, location.y)] = bel

ram_count = {}
for name, x0, x1, y0, y1, prefixes in RAM_GROUPS:
    region(name, x0, y0, x1, y1)
    ram_count[name] = 0

unassigned = []
for cell_name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    for name, x0, x1, y0, y1, prefixes in RAM_GROUPS:
        if cell_name.startswith(prefixes):
            placed[cell_name] = name
            ctx.constrainCellToRegion(cell_name, name)
            ram_count[name] += 1
            break
    else:
        unassigned.append(cell_name)

# stop on a RAM with no stretch or a stretch too short
if unassigned:
    raise RuntimeError(f"floorplan: block RAMs with no region: {', '.join(unassigned)}")
for name, x0, x1, y0, y1, prefixes in RAM_GROUPS:
    sites = sum(1 for (x, y) in ram_sites if y0 <= y <= y1 and x0 <= x <= x1)
    print(f"floorplan: {ram_count[name]} block RAMs in {name}, {sites} sites")
    if ram_count[name] > sites:
        raise RuntimeError(f"floorplan: {name} holds {sites} block RAMs, {ram_count[name]} assigned")

# Core reset drivers
# The two core resets reach about 3,000 registers each. From the corner
# where the placer left them they took up to 6.5 ns of routing to the far
# sinks, so their drivers sit in the middle of the die.
region("core_middle", 58, 42, 70, 54)
for net_name in ("core_reset", "core_power_on_reset"):
    if net_name not in ctx.nets:
        raise RuntimeError(f"floorplan: no net {net_name}")
    driver = ctx.nets[net_name].driver.cell
    constrain(driver, "core_middle")

# SRAM reset domain
# The SRAM domain's reset registers sat with the other reset synchronizers
# at the top left, and their route of 5.8 ns to the SRAM controller at the
# bottom right failed clk_sram on a routed seed. Their input is
# asynchronous, so the whole synchronizer moves beside the controller.
region("sram_reset", 84, 70, 110, 90)
sram_reset_cells = 0
for cell_name, cell in ctx.cells:
    if cell_name.startswith("ring.clocks.sram_domain.") and cell.type in ("TRELLIS_FF", "TRELLIS_COMB"):
        sram_reset_cells += constrain(cell, "sram_reset")
if sram_reset_cells == 0:
    raise RuntimeError("floorplan: no cells of the SRAM reset domain")

# Enqueue and spill unit
# The spill unit stands between the ingress slices and the enqueue unit and
# works with the SRAM controller at the bottom right. Both units sit at the
# bottom of the core, above the store rows that the enqueue unit writes, so
# that nothing packed with them, such as the counters they feed, pulls part
# of them away. A region at the top for the register counters once split
# them, with 4.2 ns of routing inside the refill handshake.
region("enqueue_spill", 40, 50, 108, 92)

for cell_name, cell in ctx.cells:
    if cell_name.startswith(("core.enqueue.", "core.spill.")) and cell.type in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW"):
        constrain(cell, "enqueue_spill")

# Queue lists
# With the rate shaper the queue lists grew by half and took the middle of
# the enqueue and spill region, which pushed the enqueue unit and the
# ingress slices apart and left up to 10 ns of routing in the spill
# handshake. The lists keep the bottom left of the core, where they sat
# before the shaper.
region("lists", 40, 74, 84, 92)
lists_cells = 0
for cell_name, cell in ctx.cells:
    if cell_name.startswith("core.lists.") and cell.type in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW"):
        lists_cells += constrain(cell, "lists")
if lists_cells == 0:
    raise RuntimeError("floorplan: no cells of the queue lists")

# In-flight lists and completion slices
# The completion slices sat beside the link units while the in-flight lists
# filled the top of the die, so the completion take crossed 40 columns in
# one cycle. The slices' inputs are registers, so the slices move to the
# in-flight lists and the long wire is left to the completion FIFOs.
region("inflight", 58, 6, 92, 46)
inflight_cells = 0
for cell_name, cell in ctx.cells:
    if cell_name.startswith(("core.inflight.", "core.completion_input[")) and \
            cell.type in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW"):
        inflight_cells += constrain(cell, "inflight")
if inflight_cells == 0:
    raise RuntimeError("floorplan: no cells of the in-flight lists")

counts = {name: 0 for name in regions}
for name in placed.values():
    counts[name] += 1
for name, count in counts.items():
    print(f"floorplan: {count} cells constrained to {name} {regions[name]}")
for side, count in link_registers.items():
    print(f"floorplan: {count} link-clock registers in {side}")
