#!/usr/bin/env python3
"""Cell pairs of sky130_fd_sc_hd whose nitride poly cut (NPC, GDS layer 95/20) breaks the 0.27 um spacing
of npc.2 when the two cells abut in a row.

An analysis for the choice of the flow's dont-use cells and placement padding, not a sign-off check: the
layout's DRC is the signoff command's. Each cell's NPC within 0.3 um of its left and right edges is taken
from the kit's cell GDS (read in place, not copied), the right edge of the left cell is put against the left
edge of the right cell, and klayout's space check (which counts notches) is run on the merged shapes. Cells in
a row share their orientation (N or FS), and a mirror in y does not change a pair's result, so one
orientation is checked.

Usage: npc_abutment.py [GDS]   (default: $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds)
Prints one line per bad pair, left cell first, then a count. Exits 1 when the GDS holds no cell with NPC.
"""
import os
import sys

import klayout.db as db

SPACE_DBU = 270  # npc.2: 0.27 um at 1 nm a unit
REACH_DBU = 300


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.environ['PDK_ROOT'], 'sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds')
    layout = db.Layout()
    layout.read(path)
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit(f'{path}: database unit {layout.dbu} um, expected 0.001')
    npc = layout.layer(95, 20)
    boundary = layout.layer(236, 0)
    cells = {}
    for cell in layout.each_cell():
        if not cell.name.startswith('sky130_fd_sc_hd__'):
            continue
        shapes = db.Region(cell.begin_shapes_rec(npc)).merged()
        if shapes.is_empty():
            continue
        box = db.Region(cell.begin_shapes_rec(boundary)).bbox()
        if box.empty():
            box = cell.bbox()
        shapes.move(-box.left, -box.bottom)
        width = box.width()
        left = shapes & db.Region(db.Box(-10, -1000, REACH_DBU, 10000))
        right = shapes & db.Region(db.Box(width - REACH_DBU, -1000, width + 10, 10000))
        cells[cell.name] = (width, left, right)
    if not cells:
        sys.exit(f'{path}: no sky130_fd_sc_hd cell with NPC shapes')
    names = sorted(cells)
    bad = 0
    for a in names:
        width_a, _, right_a = cells[a]
        if right_a.is_empty():
            continue
        for b in names:
            _, left_b, _ = cells[b]
            if left_b.is_empty():
                continue
            merged = (right_a + left_b.moved(width_a, 0)).merged()
            if merged.space_check(SPACE_DBU, False, db.Metrics.Euclidian).count():
                print(a, b)
                bad += 1
    print(f'{bad} bad pairs among {len(cells)} cells with NPC')


if __name__ == '__main__':
    main()
