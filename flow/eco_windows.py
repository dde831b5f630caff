import argparse
import glob
import json
import math
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
ROUTE_START = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}
HALO = 1.5


def fail(message):
    sys.exit(f'eco_windows: {message}')


# LEF
def read_lef(names):
    """Cell sizes, routing layer widths and via extents, in um."""
    sizes, widths, vias = {}, {}, {}
    for name in names:
        macro = layer = via = None
        for line in open(name):
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'SIZE' and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == 'VIA' and len(words) > 1:
                via = words[1]
                vias[via] = 0.0
            elif words[0] == 'LAYER' and len(words) > 1 and via is None and macro is None:
                layer = words[1]
            elif words[0] == 'WIDTH' and layer and layer not in widths and via is None:
                widths[layer] = float(words[1])
            elif words[0] == 'RECT' and via:
                vias[via] = max([vias[via]] + [abs(float(word)) for word in words[1:5]])
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == via:
                    via = None
                elif words[1] == layer:
                    layer = None
                elif words[1] == macro:
                    macro = None
    if not sizes:
        fail('no cell sizes in the LEF files')
    return sizes, widths, vias


# DEF
def sections(name):
    text = open(name).read()
    die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text, re.M)
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    if not die or not units:
        fail(f'{name} has no DIEAREA or UNITS')
    found = {}
    for section in ('VIAS', 'NONDEFAULTRULES', 'COMPONENTS', 'NETS'):
        match = re.search(rf'^{section} \d+ ;\n(.*?)^END {section}', text, re.M | re.S)
        if match:
            found[section] = match.group(1)
    for section in ('COMPONENTS', 'NETS'):
        if section not in found:
            fail(f'{name} has no {section} section')
    scale = int(units.group(1))
    return found, scale, [int(value) / scale for value in die.groups()]


def statements(body):
    """DEF statements of a section, each a list of words, keyed by name."""
    result = {}
    for statement in body.split(';'):
        words = statement.split()
        if len(words) >= 2 and words[0] == '-':
            result[words[1]] = words
    return result


def def_vias(found, scale):
    extents = {}
    for name, words in statements(found.get('VIAS', '')).items():
        numbers = [abs(int(word)) / scale for word in words if re.fullmatch(r'-?\d+', word)]
        if 'RECT' in words and numbers:
            extents[name] = max(numbers)
    return extents


def def_widths(found, scale):
    widths = {}
    for words in statements(found.get('NONDEFAULTRULES', '')).values():
        for index, word in enumerate(words[:-3]):
            if word == 'LAYER' and words[index + 2] == 'WIDTH':
                layer = words[index + 1]
                widths[layer] = max(widths.get(layer, 0.0), int(words[index + 3]) / scale)
    return widths


def routing(words):
    """The words of a net's wiring, from ROUTED to the next option."""
    for index, word in enumerate(words):
        if word in ROUTE_START and words[index - 1] == '+':
            end = index + 1
            while end < len(words) and words[end] != '+':
                end += 1
            return words[index + 1:end]
    return []


def wire_boxes(words, scale, widths, vias):
    """Boxes of a net's wires and vias, each grown by half its width."""
    boxes = []
    if not words:
        return boxes
    for part in ' '.join(words).split(' NEW '):
        tokens = part.replace('(', ' ( ').replace(')', ' ) ').split()
        layer = tokens[0]
        if layer not in widths:
            fail(f'no width for layer {layer}')
        half = widths[layer] / 2
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == '(' and point is not None and tokens[index - 1] == 'RECT':
                dx1, dy1, dx2, dy2 = (int(value) / scale for value in tokens[index + 1:index + 5])
                boxes.append((point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                index += 6
                continue
            if token == '(':
                values = tokens[index + 1:tokens.index(')', index)]
                x = point[0] if values[0] == '*' else int(values[0]) / scale
                y = point[1] if values[1] == '*' else int(values[1]) / scale
                if point is not None:
                    boxes.append((min(point[0], x) - half, min(point[1], y) - half,
                                  max(point[0], x) + half, max(point[1], y) + half))
                else:
                    boxes.append((x - half, y - half, x + half, y + half))
                point = (x, y)
                index += len(values) + 2
                continue
            if token in ('TAPER', 'RECT', 'VIRTUAL'):
                index += 1
                continue
            if token in ('MASK', 'STYLE', 'TAPERRULE'):
                index += 2
                continue
            if token not in vias:
                fail(f'unknown via or word {token} in a route')
            if point is None:
                fail(f'via {token} before any point')
            size = vias[token]
            boxes.append((point[0] - size, point[1] - size, point[0] + size, point[1] + size))
            index += 1
    return boxes


def cell_box(words, sizes, scale):
    master = words[2]
    if master not in sizes:
        fail(f'no LEF size for {master}')
    place = words.index('(')
    x, y = int(words[place + 1]) / scale, int(words[place + 2]) / scale
    orient = words[place + 4]
    width, height = sizes[master] if orient in ('N', 'S', 'FN', 'FS') else sizes[master][::-1]
    return (x, y, x + width, y + height)


# WINDOWS
class Grid:
    def __init__(self, die, size, expected):
        left, bottom, right, top = die
        if (left, bottom) != (0.0, 0.0):
            fail('the die does not start at the origin')
        self.columns = math.ceil(right / size - 1e-9)
        self.rows = math.ceil(top / size - 1e-9)
        if self.columns * self.rows != expected:
            fail(f'{self.columns} x {self.rows} windows of {size} um, not {expected}')
        self.width, self.height = right / self.columns, top / self.rows

    def touched(self, box):
        left, bottom, right, top = box
        first_column = max(0, math.floor(left / self.width))
        last_column = min(self.columns - 1, math.floor(right / self.width))
        first_row = max(0, math.floor(bottom / self.height))
        last_row = min(self.rows - 1, math.floor(top / self.height))
        return {(column, row) for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)}

    def box(self, window):
        column, row = window
        return (column * self.width, row * self.height, (column + 1) * self.width, (row + 1) * self.height)


def window_of(task):
    """The grid window that holds nearly all small shapes of a window's GDS."""
    name, grid = task
    layout = db.Layout()
    layout.read(name)
    top = layout.top_cell()
    counts = {}
    shapes = 0
    # A window's GDS holds whole cells that reach into it, so nearly every small
    # shape lies inside the box grown by HALO, and a neighbour's grown box
    # misses many of them.
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() >= 1.0 or box.height() >= 1.0:
                continue
            shapes += 1
            for window in grid.touched((box.right - HALO, box.top - HALO, box.left + HALO, box.bottom + HALO)):
                counts[window] = counts.get(window, 0) + 1
    if not shapes:
        fail(f'{name} has no shape smaller than 1 um')
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    best, held = ranked[0]
    runner = ranked[1][1] if len(ranked) > 1 else 0
    if held < 0.99 * shapes or runner >= held:
        fail(f'{name} is not one window of the grid ({held} and {runner} of {shapes} small shapes)')
    return best


def drc_run(folder, grid, jobs):
    files = sorted(glob.glob(f'{folder}/window*.gds'))
    if not files:
        fail(f'no windows in {folder}')
    with ProcessPoolExecutor(jobs) as pool:
        windows = list(pool.map(window_of, [(name, grid) for name in files]))
    if len(set(windows)) != len(files):
        fail(f'{folder} holds {len(files)} windows but {len(set(windows))} distinct ones')
    return set(windows)


def label(window):
    return f'{window[0]},{window[1]}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True, help="final DEF of the released top")
    parser.add_argument('--after', required=True, help="final DEF of the ECO'd top")
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--windows', type=int, required=True, help="windows of 10 um on the die")
    parser.add_argument('--size', type=float, default=10.0)
    parser.add_argument('--jobs', type=int, default=1)
    parser.add_argument('--save', help="write the ECO's windows and each drc run's to this file")
    parser.add_argument('folders', nargs='*', help="sign-off drc folders, each as FOLDER or NAME=FOLDER")
    args = parser.parse_args()

    sizes, widths, vias = read_lef(args.lef)
    before, scale_before, die_before = sections(args.before)
    after, scale, die = sections(args.after)
    if die != die_before or scale != scale_before:
        fail('the two DEFs have different dies or units')
    for layer, width in def_widths(after, scale).items():
        widths[layer] = max(widths.get(layer, 0.0), width)
    vias.update(def_vias(after, scale))
    grid = Grid(die, args.size, args.windows)

    # CELLS
    old_cells = statements(before['COMPONENTS'])
    new_cells = statements(after['COMPONENTS'])
    added = sorted(name for name in new_cells if name not in old_cells and not PHYSICAL.match(new_cells[name][2]))
    removed = sorted(name for name in old_cells if name not in new_cells and not PHYSICAL.match(old_cells[name][2]))
    changed = sorted(name for name in new_cells if name in old_cells and not PHYSICAL.match(new_cells[name][2])
                     and new_cells[name] != old_cells[name])

    # NETS
    old_nets = statements(before['NETS'])
    new_nets = statements(after['NETS'])
    rerouted = sorted(name for name, words in new_nets.items()
                      if routing(words) and (name not in old_nets or routing(old_nets[name]) != routing(words)))

    if not added and not removed and not changed and not rerouted:
        fail(f'{args.before} and {args.after} hold the same cells and wires')
    if changed:
        fail(f'{len(changed)} released cells were moved or resized, e.g. {changed[0]}')

    eco = {}
    print(f'die {die[2]} x {die[3]} um, {grid.columns} x {grid.rows} windows of '
          f'{grid.width:.3f} x {grid.height:.3f} um')
    print(f'cells added {len(added)}, removed {len(removed)}, nets rerouted {len(rerouted)}')
    for name in added:
        box = cell_box(new_cells[name], sizes, scale)
        windows = grid.touched(box)
        eco[f'cell {name}'] = windows
        print(f'cell {name} {new_cells[name][2]} ({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f}) '
              f'windows {" ".join(label(w) for w in sorted(windows))}')
    for name in rerouted:
        windows = set()
        for box in wire_boxes(routing(new_nets[name]), scale, widths, vias):
            windows |= grid.touched(box)
        eco[f'net {name}'] = windows
        print(f'net {name} windows {" ".join(label(w) for w in sorted(windows))}')
    targets = set().union(*eco.values())
    print(f'ECO windows {len(targets)}: {" ".join(label(w) for w in sorted(targets))}')
    for window in sorted(targets):
        print(f'window {label(window)} ({" ".join(f"{value:.3f}" for value in grid.box(window))})')

    # The pieces that differ: cells and fill added or taken out, and wire and
    # via shapes that only one of the two layouts has.
    changes = set()
    for name, words in list(old_cells.items()) + list(new_cells.items()):
        if old_cells.get(name) != new_cells.get(name):
            changes |= grid.touched(cell_box(words, sizes, scale))
    for name in set(old_nets) | set(new_nets):
        old_route = routing(old_nets.get(name, []))
        new_route = routing(new_nets.get(name, []))
        if old_route == new_route:
            continue
        old_boxes = set(wire_boxes(old_route, scale, widths, vias))
        new_boxes = set(wire_boxes(new_route, scale, widths, vias))
        for box in old_boxes ^ new_boxes:
            changes |= grid.touched(box)
    print(f'windows of changed shapes {len(changes)}: {" ".join(label(w) for w in sorted(changes))}')
    if changes - targets:
        fail(f'changes outside the ECO windows: {" ".join(label(w) for w in sorted(changes - targets))}')

    # DRC RUNS
    runs = []
    covered = set()
    named = [item.split('=', 1) if '=' in item else (os.path.normpath(item), item) for item in args.folders]
    for name, folder in named:
        windows = drc_run(folder, grid, args.jobs)
        held = windows & targets
        # A run stopped after cutting holds windows that were never judged.
        report = os.path.join(os.path.dirname(os.path.normpath(folder)), 'report.json')
        reports = glob.glob(f'{folder}/window*.lyrdb')
        judged = os.path.exists(report) and len(reports) == len(windows)
        runs.append({'name': name, 'judged': judged, 'windows': sorted(windows)})
        if judged:
            new = held - covered
            covered |= held
            print(f'{name} (judged): {len(windows)} windows, ECO windows {len(held)}, {len(new)} new, '
                  f'{len(covered)} in all: {" ".join(label(w) for w in sorted(held))}')
        else:
            print(f'{name} (cut, not judged): {len(windows)} windows, ECO windows {len(held)}: '
                  f'{" ".join(label(w) for w in sorted(held))}')
    if named:
        left = sorted(targets - covered)
        print(f'ECO windows judged: {len(covered)} of {len(targets)}'
              + (f'; in none: {" ".join(label(w) for w in left)}' if left else ''))

    if args.save:
        os.makedirs(os.path.dirname(args.save) or '.', exist_ok=True)
        with open(args.save, 'w') as handle:
            json.dump({'grid': [grid.columns, grid.rows, grid.width, grid.height],
                       'eco': {key: sorted(value) for key, value in eco.items()},
                       'windows': sorted(targets), 'judged': sorted(covered), 'runs': runs}, handle, indent=1)


if __name__ == '__main__':
    main()
