import argparse
import glob
import re
import sys

import klayout.db as db


def judged(folder, columns, rows, width, height):
    """Grid cells of the windows that one sign-off run cut from the die."""
    cells = set()
    files = glob.glob(f'{folder}/window*.gds')
    if not files:
        sys.exit(f'drc_windows: no windows in {folder}')
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        centres = []
        for index in layout.layer_indexes():
            if top.shapes(index).is_empty():
                continue
            box = db.Region(top.shapes(index)).bbox().to_dtype(layout.dbu)
            if box.width() < width / 2 and box.height() < height / 2:
                centres.append(((box.left + box.right) / 2, (box.bottom + box.top) / 2))
        if not centres:
            sys.exit(f'drc_windows: {name} has no shapes inside one window')
        x = sorted(c[0] for c in centres)[len(centres) // 2]
        y = sorted(c[1] for c in centres)[len(centres) // 2]
        cells.add((int(x * columns / width), int(y * rows / height)))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--die', nargs=2, type=float, required=True, metavar=('WIDTH', 'HEIGHT'))
    parser.add_argument('--grid', nargs=2, type=int, required=True, metavar=('COLUMNS', 'ROWS'))
    parser.add_argument('folders', nargs='+', help="sign-off drc folders, one a seed")
    args = parser.parse_args()

    columns, rows = args.grid
    union = set()
    for folder in args.folders:
        cells = judged(folder, columns, rows, *args.die)
        union |= cells
        print(f'{folder}: {len(cells)} windows, {len(union)} in all so far')
    print(f'judged {len(union)} of {columns * rows} windows')
    missing = sorted(set((x, y) for x in range(columns) for y in range(rows)) - union)
    if missing:
        print('never judged (column, row): ' + ' '.join(f'{x},{y}' for x, y in missing))


if __name__ == '__main__':
    main()
