# CHAINS BY SIDE
# Antenna A sits toward ADC A on the left, antenna B toward ADC B on the right.
# Every block has a region, because nextpnr's refinement moves the cell whose
# site a block takes into the block's old site without checking that cell's
# region, so blocks left free pushed centre RAMs out of the centre. The
# statistics accumulators go to the left half and the statistics export,
# floor and host port blocks to the right, where the RGMII pins are, as the
# free space of each half allows.
CHAINS = {
    "left": ("u_trim_a.", "u_ddc_a.", "u_chan_a.", "u_stats.acc_mem"),
    "right": ("u_trim_b.", "u_ddc_b.", "u_chan_b.", "u_stats.export_mem", "u_stats.nf_", "u_host."),
}
HARD_TYPES = ("DP16KD", "MULT18X18D")

# CENTRE UNITS
# Rings, burst detection and the detectors, the export queue among them, sit
# between the two chains, which keeps both antennas' ring writes and the
# engines' reads short.
CENTRE = ("u_rings.", "u_burst.", "u_det.")
CENTRE_SLACK = 1.1       # sites per hard block the centre units need

# HARD BLOCK COLUMNS
columns = {kind: set() for kind in HARD_TYPES}
max_x = 0
max_y = 0
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    max_x = max(max_x, loc.x)
    max_y = max(max_y, loc.y)
    kind = ctx.getBelType(bel)
    if kind in columns:
        columns[kind].add(loc.x)

# SPLIT COLUMN
# The die centre is the widest gap between neighbouring RAM or multiplier
# columns in the middle third; the right half starts at the column after it.
hard_columns = sorted(columns["DP16KD"] | columns["MULT18X18D"])
middle = [x for x in hard_columns if max_x / 3 <= x <= 2 * max_x / 3]
gap_width, split = max((right - left, right) for left, right in zip(middle, middle[1:]))

# HARD BLOCKS PER UNIT GROUP
owners = dict(CHAINS, centre=CENTRE)
used = {name: {kind: 0 for kind in HARD_TYPES} for name in owners}
for cell_name, cell in ctx.cells:
    if cell.type in HARD_TYPES:
        for name, prefixes in owners.items():
            if cell_name.startswith(prefixes):
                used[name][cell.type] += 1

# REGIONS
# The centre takes RAM columns on each side of the split, with the
# multiplier columns between them, that hold the centre units' blocks with
# CENTRE_SLACK to spare. Each chain keeps the part of its half outside the
# centre, so the chains cannot crowd the rings out of it. Of the column
# counts that leave every group its blocks, the narrowest centre is taken.
ram_columns = sorted(columns["DP16KD"])
left_all = [x for x in ram_columns if x < split]
right_all = [x for x in ram_columns if x >= split]
bel_columns = {kind: {} for kind in HARD_TYPES}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in HARD_TYPES:
        x = ctx.getBelLocation(bel).x
        bel_columns[kind][x] = bel_columns[kind].get(x, 0) + 1


def sites_in(x0, x1):
    return {kind: sum(n for x, n in bel_columns[kind].items() if x0 <= x <= x1) for kind in HARD_TYPES}


choices = []
for left_count in range(1, len(left_all) + 1):
    for right_count in range(1, len(right_all) + 1):
        x0 = left_all[-left_count]
        x1 = max(x for x in hard_columns if x <= right_all[right_count - 1] + 1)
        room = {"centre": sites_in(x0, x1), "left": sites_in(0, x0 - 1), "right": sites_in(x1 + 1, max_x)}
        if all(room["centre"][kind] >= CENTRE_SLACK * used["centre"][kind] and
               room["left"][kind] >= used["left"][kind] and room["right"][kind] >= used["right"][kind]
               for kind in HARD_TYPES):
            choices.append((x1 - x0, abs(left_count - right_count), x0, x1))
if not choices:
    raise RuntimeError("floorplan: no centre band leaves both chains and the centre units their blocks")
_, _, centre_left, centre_right = min(choices)
regions = {
    "left": (0, centre_left - 1),
    "right": (centre_right + 1, max_x),
    "centre": (centre_left, centre_right),
}
for name, (x0, x1) in regions.items():
    ctx.createRectangularRegion(name, x0, 0, x1, max_y)
sites = {name: sites_in(x0, x1) for name, (x0, x1) in regions.items()}

# DSP BLOCKS OF THE DETECTOR ENGINES
# The four multipliers of a DSP block share its clock selects, and nextpnr
# times every multiplier register of a block from CLK0, so a det_clk
# multiplier in a block with dsp_clk ones is timed on the wrong clock. The
# engines' multipliers get the column of blocks nearest the split, and the
# other multipliers of the centre the columns left of it. A block's
# multipliers sit at z 0, 1, 4 and 5, z columns right of its first, and it
# spans nine columns.
DET_MULTS = ("u_det.",)
BLOCK_COLUMNS = 9

block_rows = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "MULT18X18D":
        loc = ctx.getBelLocation(bel)
        block_rows.setdefault(loc.x - loc.z, set()).add(loc.y)
det_count = 0
for cell_name, cell in ctx.cells:
    if cell.type == "MULT18X18D" and cell_name.startswith(DET_MULTS):
        det_count += 1
centre_left, centre_right = regions["centre"]
det_first = min((x for x in block_rows if centre_left < x and x + BLOCK_COLUMNS - 1 <= centre_right),
                key=lambda x: abs(x + 2.5 - split))
det_sites = 4 * len(block_rows[det_first])
if det_sites < det_count:
    raise RuntimeError(f"floorplan: the engines need {det_count} multipliers, their blocks hold {det_sites}")
mult_regions = {
    "left": regions["left"],
    "right": regions["right"],
    "centre": (centre_left, det_first - 1),
    "det": (det_first, det_first + BLOCK_COLUMNS - 1),
}
for name, (x0, x1) in mult_regions.items():
    ctx.createRectangularRegion(f"{name}_mult", x0, 0, x1, max_y)

# CONSTRAIN THE CHAINS AND THE CENTRE
# A multiplier that no group owns goes with the centre's.
for cell_name, cell in ctx.cells:
    if cell.type == "MULT18X18D":
        if cell_name.startswith(DET_MULTS):
            owner = "det"
        else:
            owner = next((name for name, prefixes in owners.items() if cell_name.startswith(prefixes)), "centre")
        ctx.constrainCellToRegion(cell_name, f"{owner}_mult")
    elif cell.type in HARD_TYPES:
        owner = next((name for name, prefixes in owners.items() if cell_name.startswith(prefixes)), None)
        if owner is None:
            raise RuntimeError(f"floorplan: block RAM {cell_name} belongs to no region")
        ctx.constrainCellToRegion(cell_name, owner)

# RESET BRIDGES AT THEIR GLOBAL BUFFERS
# nextpnr gives the global networks no delay, so the flop that drives each
# reset's DCCA is placed in the logic tile nearest the buffer that nextpnr
# placed during packing (tools/global_check.py). The bridges run on different
# clocks and so take a tile each. A small region instead of a fixed site left
# the static placer's legaliser searching for hours.
BRIDGE_REACH = 4
taken_tiles = set()
for buffer_name in ("u_rst_dsp_global", "u_rst_det_global"):
    buffer = ctx.cells[buffer_name]
    loc = ctx.getBelLocation(buffer.bel)
    driver = buffer.ports["CLKI"].net.driver.cell
    candidates = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF":
            site = ctx.getBelLocation(bel)
            if abs(site.x - loc.x) <= BRIDGE_REACH and abs(site.y - loc.y) <= BRIDGE_REACH:
                candidates.append((abs(site.x - loc.x) + abs(site.y - loc.y), site.y, site.x, site.z, str(bel)))
    free = [site for site in sorted(candidates) if (site[2], site[1]) not in taken_tiles]
    if not free:
        raise RuntimeError(f"floorplan: no logic tile within {BRIDGE_REACH} of {buffer_name}")
    _, y, x, _, bel = free[0]
    taken_tiles.add((x, y))
    driver.setAttr("BEL", bel)
    print(f"floorplan: {driver.name} at {bel}, beside {buffer_name} at x{loc.x}/y{loc.y}")

print(f"floorplan: split at column {split} (gap of {gap_width} columns), device columns 0 to {max_x}")
for name in regions:
    print(f"floorplan: {name:6} x {regions[name][0]}..{regions[name][1]}: "
          f"DP16KD {used[name]['DP16KD']} of {sites[name]['DP16KD']}, "
          f"MULT18X18D {used[name]['MULT18X18D']} of {sites[name]['MULT18X18D']}")

print(f"floorplan: engine multipliers {det_count} in the DSP blocks of columns "
      f"{mult_regions['det'][0]}..{mult_regions['det'][1]}")
for name in regions:
    if used[name]["DP16KD"] == 0:
        raise RuntimeError(f"floorplan: no block RAM of the {name} units found under "
                           f"{', '.join(owners[name])}")
    for kind in HARD_TYPES:
        if used[name][kind] > sites[name][kind]:
            raise RuntimeError(f"floorplan: the {name} units need {used[name][kind]} {kind}, "
                               f"the region holds {sites[name][kind]}")
