# fixed sites for the block RAMs and multipliers that tie a unit to its pins or to
# each other, bound before placement. every group must match exactly its count of
# cells, so a renamed memory stops the run instead of going unplaced
import re

EBR = "DP16KD"
MULT = "MULT18X18D"

# ebr columns of each ebr row, and the multiplier columns of each multiplier row
EBR_COLUMNS = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46,
               49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93,
               96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120]
MULT_COLUMNS = [4, 5, 8, 9, 13, 14, 17, 18, 22, 23, 26, 27, 31, 32, 35, 36, 40, 41, 44, 45,
                49, 50, 53, 54, 58, 59, 62, 63, 69, 70, 73, 74, 78, 79, 82, 83, 87, 88, 91, 92,
                96, 97, 100, 101, 105, 106, 109, 110, 114, 115, 118, 119]


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def run(columns, first, count, row):
    start = columns.index(first)
    return [(x, row) for x in columns[start:start + count]]


# feed fifos beside the receive pins of ports a and b on the left edge, the journal ring
# beside the sdram data pins on the right edge, and the feature engine's reciprocal
# tables and multipliers in one block, each ratio unit's multipliers together
GROUPS = [
    (EBR, r"port_a\.rx_path\.fifo\.mem\.", run(EBR_COLUMNS, 4, 4, 46)),
    (EBR, r"port_b\.rx_path\.fifo\.mem\.", run(EBR_COLUMNS, 13, 4, 46)),
    (EBR, r"journal\.record_crossing\.mem\.", run(EBR_COLUMNS, 105, 7, 70)),
    (EBR, r"core\.u_feature_engine\.ratio\[\d\]\.reciprocal\.", [(x, 22) for x in (51, 60, 64, 75, 73)]),
    (MULT, r"core\.u_feature_engine\.ratio\[[0-3]\]\.", run(MULT_COLUMNS, 49, 13, 10)),
    (MULT, r"core\.u_feature_engine\.(ratio\[4\]|gap_copy|logn_part)", run(MULT_COLUMNS, 49, 14, 34)),
]

# split tables in every open site of row 22 from column 31 to 114, pairs in order,
# around the reciprocal tables. the columns left of 31 stay free for the arbiter, which
# was squeezed against the left edge with the tables from column 15 on
RECIPROCAL_COLUMNS = (51, 60, 64, 73, 75)
GROUPS.append((EBR, r"core\.u_scorer\.u_binning\.pair\[\d+\]\.split_table\.",
               [(x, 22) for x in EBR_COLUMNS if 31 <= x <= 114 and x not in RECIPROCAL_COLUMNS]))

# the book's row RAMs and rebuild buffer, then the scheduler's queue and conflation
# counts, right of the feed fifos in row 46. left free, the placer split the book
# between rows 22 and 46 and pushed the arbiter into the top left corner, 40 rows from
# its feed fifos
GROUPS += [
    (EBR, r"core\.u_book\.(g_row_ram\[\d\]|u_buffer)\.", run(EBR_COLUMNS, 22, 18, 46)),
    (EBR, r"core\.u_scheduler\.", run(EBR_COLUMNS, 62, 2, 46)),
]

# lane groups of four lanes, each lane's two node EBRs and its leaf bank side by side.
# groups 0 to 3 fill row 82, 4 to 6 row 70 left of the journal ring and 7 and 8 row 46
# right of the book, so that the adder tree's pairs of groups are neighbours
LANE_GROUPS = [(82, 4), (82, 31), (82, 58), (82, 87), (70, 4), (70, 31), (70, 58), (46, 69), (46, 96)]
LANES = 35
for group, (row, first) in enumerate(LANE_GROUPS):
    lanes = min(4, LANES - 4 * group)
    GROUPS.append((EBR, rf"core\.u_scorer\.group\[{group}\]\.lane\[\d\]\.u_lane\.(node|leaf)_ram\.",
                   run(EBR_COLUMNS, first, 3 * lanes, row)))

sites = {}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in (EBR, MULT):
        location = ctx.getBelLocation(bel)
        sites[(kind, location.x, location.y)] = bel

# the binding's iterators only work in plain for statements
placed_kinds = {}
for name, cell in ctx.cells:
    if str(cell.type) in (EBR, MULT):
        placed_kinds[name] = (str(cell.type), cell)

bound = set()
for kind, pattern, places in GROUPS:
    cells = sorted(((name, cell) for name, (cell_kind, cell) in placed_kinds.items()
                    if cell_kind == kind and re.match(pattern, name)), key=lambda item: natural(item[0]))
    if len(cells) != len(places):
        raise RuntimeError(f"floorplan: {pattern} matches {len(cells)} {kind} cells, "
                           f"{len(places)} sites are planned")
    for (name, cell), (x, y) in zip(cells, places):
        bel = sites.get((kind, x, y))
        if bel is None or not ctx.checkBelAvail(bel) or name in bound:
            raise RuntimeError(f"floorplan: no free {kind} site at X{x}/Y{y} for {name}")
        ctx.bindBel(bel, cell, STRENGTH_USER)
        bound.add(name)

print(f"floorplan: {len(bound)} cells bound")

# each sdram data pin's output and enable registers in the slices nearest its pad, in
# tiles of their own kind, because every register of a tile must share its clock and its
# set or reset. left to the placer, the enables were placed up to 8.7 ns of route from
# their pads and missed the sdram's setup
FF = "TRELLIS_FF"


def net_name(cell, port):
    if port not in cell.ports or cell.ports[port].net is None:
        return None
    return str(cell.ports[port].net.name)


def control_set(cell):
    modes = {}
    for key, value in cell.params:
        if str(key) in ("CLKMUX", "LSRMUX", "SRMODE"):
            modes[str(key)] = str(value)
    return (net_name(cell, "CLK"), net_name(cell, "LSR"), tuple(sorted(modes.items())))


free_slices = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == FF and str(bel).endswith(".FF0") and ctx.checkBelAvail(bel):
        location = ctx.getBelLocation(bel)
        free_slices[bel] = (location.x, location.y)

pads = []
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_IO" or "B" not in cell.ports:
        continue
    pad_net = cell.ports["B"].net
    if pad_net is not None and re.fullmatch(r"sdram_dq\[\d+\]", str(pad_net.name)):
        pads.append((str(pad_net.name), cell))

if len(pads) != 16:
    raise RuntimeError(f"floorplan: {len(pads)} sdram data pads found, 16 expected")

tile_sets = {}
pad_registers = 0
for pad_name, cell in sorted(pads):
    # the pad's site comes from its LOCATE, which the packer turned into a BEL attribute
    pad_site = ""
    for key, value in cell.attrs:
        if str(key) == "BEL":
            pad_site = str(value)
    match = re.match(r"X(\d+)/Y(\d+)/", pad_site)
    if match is None:
        raise RuntimeError(f"floorplan: {pad_name} has no fixed site")
    pad_x, pad_y = int(match.group(1)), int(match.group(2))

    for port in ("T", "I"):
        net = cell.ports[port].net
        driver = net.driver.cell if net is not None else None
        if driver is None or str(driver.type) != FF:
            raise RuntimeError(f"floorplan: {pad_name} {port} is not driven by a register")
        wanted = control_set(driver)
        fits = [bel for bel, tile in free_slices.items() if tile_sets.get(tile, wanted) == wanted]
        bel = min(fits, key=lambda b: (abs(free_slices[b][0] - pad_x)
                                       + abs(free_slices[b][1] - pad_y), str(b)))
        tile_sets[free_slices.pop(bel)] = wanted
        ctx.bindBel(bel, driver, STRENGTH_USER)
        pad_registers += 1

print(f"floorplan: {pad_registers} sdram data registers bound beside their pads, "
      f"in {len(tile_sets)} tiles")
