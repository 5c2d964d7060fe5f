"""List the die windows that sign-off's drc check judged, and their union."""

import glob
import os
import sys

import klayout.db as db

# Read each run's window clips and place their centres on the die's grid of
# windows
SPAN_UM = 30.0


def windows(folder, pitch):
    found = set()
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not paths:
        sys.exit(f"drc_windows: no window clips in {folder}/drc")
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        # Take the layers that the clip cuts to its window, leaving out the
        # rows' rails, the straps and the die boundary, which run across it
        box = db.DBox()
        top = layout.top_cell()
        for layer in layout.layer_indexes():
            extent = top.dbbox_per_layer(layer)
            if not extent.empty() and max(extent.width(), extent.height()) < SPAN_UM:
                box += extent
        if box.empty():
            sys.exit(f"drc_windows: nothing cut to a window in {path}")
        found.add((int(box.center().x // pitch), int(box.center().y // pitch)))
    return found, len(paths)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drc_windows.py DIE_WIDTH_UM WINDOWS_IN_DIE RUN_FOLDER...")
    total = int(sys.argv[2])
    pitch = float(sys.argv[1]) / round(total ** 0.5)
    union = set()
    for folder in sys.argv[3:]:
        judged, clips = windows(folder, pitch)
        union |= judged
        print(f"drc_windows: {folder}: {clips} clips on {len(judged)} windows of the grid")
    print(f"drc_windows: {len(union)} of {total} windows judged in all ({100.0 * len(union) / total:.1f}%)")


if __name__ == "__main__":
    main()
