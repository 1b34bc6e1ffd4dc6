#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py        Which of the die's windows sign-off's drc draws covered
# ==============================================================================
# Sign-off's drc check runs its deck on a draw of the die's windows, a grid of
# COLS x ROWS equal squares over the die outline, and leaves each window's
# clip as drc/windowN.gds in its output folder, numbered in the draw's own
# order. A clip holds every shape that touches its window enlarged by the
# margin, written whole cell by cell, and the shapes of one tap cell. A
# clip's window is therefore the one whose enlarged box the most shapes
# touch: the script counts, for each window within two of the centre of the
# clip's fullest layer, the shapes of the clip that do not touch it, and
# takes the window with fewest. It fails if the die
# outline (the boundary layer's box) is missing, if more than MAX_SHARE of
# the clip's shapes lie outside that window, if the next window has fewer
# than twice as many outside, if two clips of one draw fall on one window,
# or if a draw has no clips. It prints each draw's windows and
# how many windows the draws covered together.
#
# usage: drc_windows.py COLS ROWS MARGIN_UM MAX_SHARE DRAW_DIR...
import glob
import os
import sys

import klayout.db as db

BOUNDARY = (235, 0)


def window_of(path, cols, rows, margin, max_share):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top cells")
    top = tops[0]
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None:
        raise SystemExit(f"{path}: no boundary layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    die = db.Region(top.begin_shapes_rec(boundary)).bbox().to_dtype(layout.dbu)
    step_x, step_y = die.width() / cols, die.height() / rows
    regions = []
    for index in layout.layer_indexes():
        if index == boundary:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = False
        if not region.is_empty():
            regions.append(region)
    total = sum(region.count() for region in regions)
    if total == 0:
        raise SystemExit(f"{path}: no shapes")
    # the clip is written cell by cell, so a cell that reaches into the
    # enlarged window brings all its shapes: the window is the one with
    # fewest shapes outside, by a clear lead over the next
    # candidates: windows within two of the centre of the fullest layer
    # among those that span under two windows (straps and macros span more)
    fullest = max((region for region in regions
                   if region.bbox().width() * layout.dbu < 2 * step_x
                   and region.bbox().height() * layout.dbu < 2 * step_y),
                  key=lambda region: region.count(), default=None)
    if fullest is None:
        raise SystemExit(f"{path}: no layer spans under two windows")
    centre = fullest.bbox().to_dtype(layout.dbu).center()
    near_col = int((centre.x - die.left) // step_x)
    near_row = int((centre.y - die.bottom) // step_y)
    counts = []
    for col in range(max(0, near_col - 2), min(cols, near_col + 3)):
        for row in range(max(0, near_row - 2), min(rows, near_row + 3)):
            box = db.DBox(die.left + col * step_x, die.bottom + row * step_y,
                          die.left + (col + 1) * step_x, die.bottom + (row + 1) * step_y)
            zone = db.Region(box.enlarged(margin, margin).to_itype(layout.dbu))
            bound = sorted(counts)[1][0] if len(counts) > 1 else total
            missed = 0
            for region in regions:
                missed += region.count() - region.interacting(zone).count()
                if missed > bound:
                    break
            counts.append((missed, (col, row)))
    counts.sort()
    (fewest, window), (second, other) = counts[0], counts[1]
    if fewest > max_share * total or second < 2 * fewest or second == fewest:
        raise SystemExit(f"{path}: window not decided: {fewest} of {total} shapes outside {window}, "
                         f"{second} outside {other}")
    best = [window]
    return best[0], fewest, total


def main():
    if len(sys.argv) < 6:
        raise SystemExit("usage: drc_windows.py COLS ROWS MARGIN_UM MAX_SHARE DRAW_DIR...")
    cols, rows = int(sys.argv[1]), int(sys.argv[2])
    margin, max_share = float(sys.argv[3]), float(sys.argv[4])
    union = set()
    for draw in sys.argv[5:]:
        clips = sorted(glob.glob(os.path.join(draw, "drc", "window*.gds")),
                       key=lambda path: int(os.path.basename(path)[6:-4]))
        if not clips:
            raise SystemExit(f"{draw}: no window clips")
        seen, worst = {}, 0
        for clip in clips:
            window, missed, total = window_of(clip, cols, rows, margin, max_share)
            worst = max(worst, missed / total)
            if window in seen:
                raise SystemExit(f"{draw}: {clip} and {seen[window]} on one window {window}")
            seen[window] = clip
        new = len(set(seen) - union)
        union |= set(seen)
        names = " ".join(f"{col},{row}" for col, row in sorted(seen))
        print(f"{draw}: {len(seen)} windows, {new} not in an earlier draw, "
              f"at most {100 * worst:.1f}% of a clip's shapes outside its window")
        print(f"  windows (column,row from the south-west): {names}")
    print(f"together: {len(union)} of {cols * rows} windows")


if __name__ == "__main__":
    main()
