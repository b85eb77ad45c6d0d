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
    cells = sorted((name, cell) for name, (cell_kind, cell) in placed_kinds.items()
                   if cell_kind == kind and re.match(pattern, name))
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
