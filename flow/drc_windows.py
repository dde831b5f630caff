import argparse
import glob
import sys
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

# A window's GDS holds every shape that touches it, so the bounding box of its
# shapes smaller than LARGE tells one window from another exactly. Straps and
# rails that cross the die are left out, since they are cut to the die.
LARGE = 20.0


def signature(name):
    layout = db.Layout()
    layout.read(name)
    top = layout.top_cell()
    left = bottom = float('inf')
    right = top_edge = float('-inf')
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() >= LARGE or box.height() >= LARGE:
                continue
            left = min(left, box.left)
            bottom = min(bottom, box.bottom)
            right = max(right, box.right)
            top_edge = max(top_edge, box.top)
    if left == float('inf'):
        sys.exit(f'drc_windows: {name} has no shape smaller than {LARGE} um')
    return (round(left, 3), round(bottom, 3), round(right, 3), round(top_edge, 3))


def judged(folder):
    files = glob.glob(f'{folder}/window*.gds')
    if not files:
        sys.exit(f'drc_windows: no windows in {folder}')
    return {signature(name) for name in files}, len(files)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--windows', type=int, required=True, help="windows of 10 um on the die")
    parser.add_argument('--jobs', type=int, default=1)
    parser.add_argument('folders', nargs='+', help="sign-off drc folders, one a seed")
    args = parser.parse_args()

    with ProcessPoolExecutor(args.jobs) as pool:
        results = list(pool.map(judged, args.folders))

    union = set()
    for folder, (windows, files) in zip(args.folders, results):
        if len(windows) != files:
            sys.exit(f'drc_windows: {folder} holds {files} windows but {len(windows)} distinct ones')
        new = len(windows - union)
        union |= windows
        print(f'{folder}: {files} windows, {new} new, {len(union)} in all')
    print(f'judged {len(union)} of {args.windows} windows')


if __name__ == '__main__':
    main()
