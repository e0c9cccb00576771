#!/usr/bin/env python3
"""Pins of a layout's DEF against the level's pin order file, and the table of them in doc/integration.rst."""

import argparse
import re
import sys

EDGES = ('north', 'south', 'west', 'east')
ROTATIONS = {
    'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y), 'W': lambda x, y: (-y, x), 'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y), 'FW': lambda x, y: (y, x), 'FE': lambda x, y: (-y, -x),
}


def read_order(path):
    lines = []
    for number, text in enumerate(open(path), 1):
        fields = text.split()
        if not fields or fields[0].startswith('#') or fields[0] == 'edge':
            continue
        if len(fields) < 7 or fields[0] not in EDGES or not fields[1].isdigit():
            sys.exit(f'{path} line {number}: no edge, order, layer, pitch, from, to and ports')
        edge, order, layer, pitch, start, end = fields[:6]
        lines.append(dict(number=number, edge=edge, order=int(order), layer=layer, pitch=pitch,
                          start=start, end=end, ports=fields[6:]))
    return lines


def read_def(path):
    """Die, units, tracks and signal pins of a DEF, each pin as layer, edge and box."""
    design = dict(pins={}, tracks={})
    section = None
    entry = ''
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    design['dbu'] = int(line.split()[3])
                elif line.startswith('DIEAREA'):
                    numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                    design['die'] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith('TRACKS'):
                    fields = line.split()
                    for layer in fields[fields.index('LAYER') + 1:-1]:
                        design['tracks'][(layer, fields[1])] = (int(fields[2]), int(fields[6]))
                elif line.startswith('PINS '):
                    section = 'pins'
                continue
            if line.startswith('END PINS'):
                break
            entry += line
            if not line.rstrip().endswith(';'):
                continue
            pin_entry, entry = entry, ''
            name = pin_entry.split()[1]
            use = re.search(r'\+ USE (\S+)', pin_entry)
            if use and use.group(1) in ('POWER', 'GROUND'):
                continue
            shape = re.search(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', pin_entry)
            place = re.search(r'\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)', pin_entry)
            if not shape or not place:
                design['pins'][name] = None
                continue
            turn = ROTATIONS[place.group(3)]
            corners = [turn(int(shape.group(2)), int(shape.group(3))), turn(int(shape.group(4)), int(shape.group(5)))]
            x, y = int(place.group(1)), int(place.group(2))
            box = (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                   max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)
            design['pins'][name] = dict(layer=shape.group(1), box=box)
    die = design['die']
    for pin in design['pins'].values():
        if pin is None:
            continue
        box = pin['box']
        pin['edge'] = ('north' if box[3] == die[3] else 'south' if box[1] == die[1] else
                       'west' if box[0] == die[0] else 'east' if box[2] == die[2] else 'inside')
        pin['centre'] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    return design


def bits_of(port, names):
    """Bits of a port, a bus in ascending order or NAME[A:B], among the DEF's pin names."""
    match = re.fullmatch(r'(.*)\[(\d+):(\d+)\]', port)
    low = high = None
    if match:
        port, low, high = match.group(1), *sorted((int(match.group(2)), int(match.group(3))))
    if port in names and low is None:
        return [port]
    found = []
    for name in names:
        bit = re.fullmatch(r'(.*)\[(\d+)\]', name)
        if bit and bit.group(1) == port and (low is None or low <= int(bit.group(2)) <= high):
            found.append((int(bit.group(2)), name))
    return [name for _, name in sorted(found)]


def along(pin, edge):
    return pin['centre'][0] if edge in ('north', 'south') else pin['centre'][1]


def position(text, length):
    """A position of the file in um, where it names no more than the edge's length, else None."""
    if not re.fullmatch(r'[-+*/().0-9a-z_]+', text) or set(re.findall(r'[a-z_]\w*', text)) - {'length'}:
        return None
    return eval(text, {'__builtins__': {}}, {'length': length})


def check(lines, design):
    """Faults of the layout against the file, and the bits of each line."""
    faults = []
    dbu = design['dbu']
    die = design['die']
    names = set(design['pins'])
    listed = {}
    for line in lines:
        line['bits'] = []
        for port in line['ports']:
            bits = bits_of(port, names)
            if not bits:
                faults.append(f'line {line["number"]}: no port {port} in the layout')
            line['bits'] += bits
        for bit in line['bits']:
            if bit in listed:
                faults.append(f'{bit} stands on lines {listed[bit]} and {line["number"]}')
            listed[bit] = line['number']
    for name in sorted(names - set(listed)):
        faults.append(f'{name} is in no line')

    for edge in EDGES:
        on_edge = sorted((line for line in lines if line['edge'] == edge), key=lambda line: line['order'])
        if [line['order'] for line in on_edge] != list(range(1, len(on_edge) + 1)):
            faults.append(f'the {edge} edge has orders {[line["order"] for line in on_edge]}')
        last = None
        for line in on_edge:
            for bit in line['bits']:
                pin = design['pins'][bit]
                if pin is None:
                    faults.append(f'{bit} is not placed')
                    continue
                if pin['edge'] != edge or pin['layer'] != line['layer']:
                    faults.append(f'{bit} lies on {pin["layer"]} on the {pin["edge"]} edge, not {line["layer"]} on the {edge}')
                    continue
                if last is not None and along(pin, edge) <= last:
                    faults.append(f'{bit} of line {line["number"]} does not lie past the pin before it')
                last = along(pin, edge)
                axis = 'X' if edge in ('north', 'south') else 'Y'
                start, step = design['tracks'].get((line['layer'], axis), (None, None))
                if step is None or (along(pin, edge) - start) % step:
                    faults.append(f'{bit} lies off the {line["layer"]} tracks')

        # even spread, or a fixed pitch, each within a track
        for line in on_edge:
            placed = [design['pins'][bit] for bit in line['bits'] if design['pins'][bit]]
            spacing = [along(b, edge) - along(a, edge) for a, b in zip(placed, placed[1:])]
            axis = 'X' if edge in ('north', 'south') else 'Y'
            step = design['tracks'].get((line['layer'], axis), (0, 0))[1]
            length = (die[2] - die[0] if edge in ('north', 'south') else die[3] - die[1]) / dbu
            if line['pitch'] == 'even':
                start, end = position(line['start'], length), position(line['end'], length)
                if spacing and max(spacing) - min(spacing) > step:
                    faults.append(f'line {line["number"]}: spacing from {min(spacing) / dbu} to {max(spacing) / dbu} um is not even')
                if placed and start is not None and end is not None and not (
                        start * dbu - step <= along(placed[0], edge) and along(placed[-1], edge) <= end * dbu + step):
                    faults.append(f'line {line["number"]}: pins lie outside {start} to {end} um')
            elif line['pitch'] != 'inline':
                pitch = float(line['pitch']) * dbu
                start = position(line['start'], length)
                if any(abs(space - pitch) > step for space in spacing):
                    faults.append(f'line {line["number"]}: spacing from {min(spacing) / dbu} to {max(spacing) / dbu} um, not {line["pitch"]}')
                if placed and start is not None and abs(along(placed[0], edge) - (start * dbu + pitch / 2)) > step:
                    faults.append(f'line {line["number"]}: first pin at {along(placed[0], edge) / dbu} um, not {start} + {line["pitch"]} / 2')
    return faults


def port_label(port, bits):
    """A port as the table names it: a whole bus with its range, high bit first."""
    indices = [int(re.fullmatch(r'.*\[(\d+)\]', bit).group(1)) for bit in bits if bit.endswith(']')]
    if '[' in port or not indices or len(indices) != len(bits):
        return port
    return f'{port}[{max(indices)}:{min(indices)}]'


def describe(line):
    """Stretch and pitch of a line as the file sets them, L being the edge's length."""
    start, end = (text.replace('length', 'L') for text in (line['start'], line['end']))
    if line['pitch'] == 'even':
        return f'{start} to {end}', 'even'
    if line['pitch'] == 'inline':
        side = {'north': 'above', 'south': 'below'}.get(line['edge'], 'beside')
        return f'{side} {line["start"]}', f'that of {line["start"]}'
    return f'from {start}', line['pitch']


def table(lines, title, design=None):
    """A list-table of the lines, an instance's inline lines on one edge in one row. With the layout's DEF
    it gives the measured first and last pin and pitch instead of the file's stretch and pitch."""
    rows = []
    for edge in EDGES:
        for line in sorted((line for line in lines if line['edge'] == edge), key=lambda line: line['order']):
            last = rows[-1] if rows else None
            if (last and line['pitch'] == 'inline' and last['edge'] == edge and last['pitch'] == 'inline'
                    and last['start'] == line['start'] and last['layer'] == line['layer']):
                last['orders'].append(line['order'])
                last['lines'].append(line)
            else:
                rows.append(dict(line, orders=[line['order']], lines=[line]))

    if design:
        heads = ('Edge', 'Order', 'Ports', 'Layer', 'First and last pin (um)', 'Pitch (um)')
    else:
        heads = ('Edge', 'Order', 'Ports', 'Layer', 'Stretch (um)', 'Pitch (um)')
    text = [f'.. list-table:: {title}', '   :header-rows: 1', '']
    for index, head in enumerate(heads):
        text.append(f'   {"* -" if index == 0 else "  -"} {head}')
    for row in rows:
        edge = row['edge']
        orders = row['orders']
        order = f'{orders[0]}' if len(orders) == 1 else f'{orders[0]} to {orders[-1]}'
        if design:
            dbu = design['dbu']
            bits = [bit for line in row['lines'] for bit in line['bits']]
            labels = [port_label(port, bits_of(port, set(line['bits']))) for line in row['lines'] for port in line['ports']]
            places = [along(design['pins'][bit], edge) / dbu for bit in bits]
            spacing = []
            for line in row['lines']:
                line_places = [along(design['pins'][bit], edge) / dbu for bit in line['bits']]
                spacing += [b - a for a, b in zip(line_places, line_places[1:])]
            stretch = f'{places[0]:.3f}' if len(places) == 1 else f'{places[0]:.3f} to {places[-1]:.3f}'
            if not spacing:
                pitch = '-'
            elif max(spacing) - min(spacing) < 1e-6:
                pitch = f'{spacing[0]:.3f}'
            else:
                pitch = f'{min(spacing):.3f} to {max(spacing):.3f}'
        else:
            labels = [port for line in row['lines'] for port in line['ports']]
            stretch, pitch = describe(row)
        cells = (edge, order, ', '.join(labels), row['layer'], stretch, pitch)
        for index, cell in enumerate(cells):
            text.append(f'   {"* -" if index == 0 else "  -"} {cell}')
    return '\n'.join(text) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('order', help='pin order file of the level')
    parser.add_argument('--title', default='pins', help='title of the table')
    parser.add_argument('--table', action='store_true', help='print the table of the file for doc/integration.rst')
    parser.add_argument('--doc', help='a document that must hold the table of the file as printed')
    parser.add_argument('--def', dest='def_file', help="the level's DEF, whose pins must follow the file")
    parser.add_argument('--report', help='where to write the table of the pins in the DEF')
    arguments = parser.parse_args()

    lines = read_order(arguments.order)
    status = 0
    if arguments.table:
        print(table(lines, arguments.title), end='')
    if arguments.doc:
        if table(lines, arguments.title) in open(arguments.doc).read():
            print(f'pins: {arguments.doc} holds the table "{arguments.title}" of {arguments.order}')
        else:
            print(f'pins: FAIL, {arguments.doc} has no table "{arguments.title}" as {arguments.order} gives it')
            status = 1
    if arguments.def_file:
        design = read_def(arguments.def_file)
        faults = check(lines, design)
        for fault in faults:
            print(f'pins: {fault}')
        if faults:
            print(f'pins: FAIL, {len(faults)} faults of {arguments.def_file} against {arguments.order}')
            return 1
        print(f'pins: the {len(design["pins"])} pins of {arguments.def_file} follow the edges, layers, tracks, order and '
              f'pitch of {arguments.order}')
        if arguments.report:
            with open(arguments.report, 'w') as report:
                report.write(table(lines, arguments.title, design))
    return status


if __name__ == '__main__':
    sys.exit(main())
