# Floorplan regions
import collections

# Logic columns X2 to X124 and rows Y2 to Y93 of the LFE5U-85F. Rows 10, 34
# and 58 hold the multipliers and rows 22, 46, 70 and 82 the EBRs, so none
# of them has a slice.
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
RAM = ("DP16KD",)
FILL_LIMIT = 0.60

# Regions as X0, Y0, X1, Y1 in tiles, with the EBR sites they add by row and
# column range. The RAMs of the coalescer have a region of their own: the
# annealer can swap a constrained cell out of its region, and it then
# searches for a site around the nearest point of the region's bounding
# box, so a logic region must not be widened by EBR sites beyond its logic
# or that search never ends. The store engine's RAMs take the left end of
# the coalescer rows together, because the placer otherwise splits them
# between both ends and the engine spans the band.
REGIONS = {
    "rx_word": dict(box=(2, 35, 20, 93), ebr=()),
    "tx_word": dict(box=(118, 23, 124, 81), ebr=()),
    "coalescer": dict(box=(21, 21, 117, 93), ebr=()),
    "store_ram": dict(box=None, ebr=(((46, 70, 82), (17, 30)),)),
    "coalescer_ram": dict(box=None, ebr=(((46, 70, 82), (31, 124)),)),
    "outer_ram": dict(box=None, ebr=(((22,), (2, 124)), ((46, 70, 82), (2, 16)))),
}

# Units by cell name prefix and cell types, the first match wins. Only units
# that the placer already puts near their region are constrained, because
# the static placer's legaliser walks every other cell to its region.
UNITS = [
    ("rx.lanes[", "rx_word", LOGIC_TYPES),
    ("rx.train.", "rx_word", LOGIC_TYPES),
    ("rx.frame.", "rx_word", LOGIC_TYPES),
    ("core_rst_rx", "rx_word", LOGIC_TYPES),
    ("tx.fifo.", "tx_word", LOGIC_TYPES),
    ("tx.gearbox.", "tx_word", LOGIC_TYPES),
    ("core.", "coalescer", LOGIC_TYPES),
    ("core.store.", "store_ram", RAM),
    ("core.", "coalescer_ram", RAM),
    ("", "outer_ram", RAM),
]


# Read the device and the packed design from ctx, which nextpnr provides
# to a --pre-place script
def region_bels():
    bels = collections.defaultdict(list)
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in LOGIC_TYPES + RAM:
            continue
        loc = ctx.getBelLocation(bel)
        for name, region in REGIONS.items():
            box = region["box"]
            inside = box is not None and box[0] <= loc.x <= box[2] and box[1] <= loc.y <= box[3]
            if kind in RAM:
                for rows, (low, high) in region["ebr"]:
                    inside = inside or (loc.y in rows and low <= loc.x <= high)
            if inside:
                bels[name].append((bel, kind))
    return bels


def assign_cells():
    cells = collections.defaultdict(list)
    matched = collections.Counter()
    for name, cell in ctx.cells:
        if cell.type not in LOGIC_TYPES + RAM:
            continue
        for prefix, region, kinds in UNITS:
            if name.startswith(prefix) and cell.type in kinds:
                cells[region].append((name, cell.type))
                matched[prefix, region] += 1
                break
    for prefix, region, kinds in UNITS:
        if not matched[prefix, region]:
            raise RuntimeError("floorplan: no cell matches %r for region %s" % (prefix, region))
    return cells


# Count the sites of every region
print("floorplan: reading the device")
bels = region_bels()

# Sort the cells into regions
cells = assign_cells()

# Check the fill of every region before it is used
failed = []
for name in REGIONS:
    sites = collections.Counter(kind for _, kind in bels[name])
    used = collections.Counter(kind for _, kind in cells[name])
    figures = []
    for kind in LOGIC_TYPES + RAM:
        if not used[kind]:
            continue
        fill = used[kind] / float(sites[kind]) if sites[kind] else float("inf")
        figures.append("%s %d of %d (%.0f%%)" % (kind, used[kind], sites[kind], 100 * fill))
        limit = 1.0 if kind in RAM else FILL_LIMIT
        if fill > limit:
            failed.append("%s %s at %.0f%%, limit %.0f%%" % (name, kind, 100 * fill, 100 * limit))
    print("floorplan: %-9s %s" % (name, ", ".join(figures)))
if failed:
    raise RuntimeError("floorplan: region over its fill limit: " + "; ".join(failed))

# Create the regions and constrain their cells
for name, region in REGIONS.items():
    ctx.createRectangularRegion(name, *(region["box"] or (0, 0, -1, -1)))
    for bel, kind in bels[name]:
        if kind in RAM:
            ctx.addBelToRegion(name, bel)
    for cell, _ in cells[name]:
        ctx.constrainCellToRegion(cell, name)
    print("floorplan: %-9s %d cells constrained" % (name, len(cells[name])))
