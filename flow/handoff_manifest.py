#!/usr/bin/env python3
"""Hand-off folder of one level from its finished layout, its views checked against each other, and its manifest."""

import argparse
import gzip
import hashlib
import os
import re
import shutil
import statistics
import subprocess
import sys

import klayout.db as db

import handoff_pins

KIT_CORNERS = {'slow': 'SS', 'typical': 'TT', 'fast': 'FF'}

# what reads each kind of file besides this script, and what no check covers
NOTES = {
    ('csf_port', 'gds'): 'flow/gds.py with the kit\'s cell layouts; streamed into the top\'s GDS, and read by the '
                         'sign-off\'s DRC and LVS (signoff/csf_port.toml)',
    ('naknek_csf', 'gds'): 'flow/gds.py with csf_port\'s GDS; read by the sign-off\'s DRC and LVS (signoff/naknek_csf.toml). '
                           'fakeregfile_128x64 has no layout in the kit and stays an empty cell',
    ('csf_port', 'lef'): 'read by the top\'s layout and sign-off ([[macro]] csf_port in signoff/naknek_csf.toml)',
    ('naknek_csf', 'lef'): 'nothing in the project reads it: checked here alone',
    ('csf_port', 'view'): 'flow/views.tcl, one session a corner. The top\'s layout reads the slow and fast views, its '
                          'sign-off all three ([[macro]] csf_port). The flat timing check (checks/flat_timing.tcl) '
                          'times the partitions from their netlist and SPEF instead and compares inside hold with the '
                          'partition alone, so the views meet flat timing only where both top figures pass. Not checked: '
                          'exceptions with -through or -to are left out of the views, which can make them tighter',
    ('naknek_csf', 'view'): 'flow/handoff_views.tcl (flow/views.tcl with the macros read), one session a corner, with '
                            'csf_port\'s view of the corner and the register file\'s typical view derated by the SDC, so '
                            'its figures are estimates. It is written in the func mode, so scan_clk has no arc and the chip\'s '
                            'shift timing is not covered. Nothing in the project reads it: checked here alone, and never '
                            'against flat timing',
    ('csf_port', 'netlist'): 'read by the flat timing, scan and four-state checks (checks/checks.mk)',
    ('naknek_csf', 'netlist'): 'the eight csf_port instances are cells, whose netlist is csf_port\'s own; read by the '
                               'flat timing, scan and four-state checks (checks/checks.mk)',
    'spef': 'extracted by the finish stage with the kit\'s one set of rules, so the three corners hold the same '
            'parasitics; read by the views and the flat timing check',
    ('naknek_csf', 'spef'): 'the top\'s own nets; the partitions\' parasitics are in csf_port\'s hand-off. Extracted with '
                            'the kit\'s one set of rules, so the three corners hold the same parasitics',
    'sdc': 'read without a warning by every layout stage (flow/open.tcl) and by the sign-off\'s timing of both modes. '
           'They source /opt/signoff/sdc.tcl, which the hand-off does not carry',
    'pins': 'the pins of the finished DEF, measured, in the groups of the pin order file',
}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True)
    parser.add_argument('--finish', required=True, help="the finish stage's folder")
    parser.add_argument('--views', nargs=3, required=True, metavar=('SLOW', 'TYPICAL', 'FAST'), help='timing views')
    parser.add_argument('--stamp', required=True, help="the finish stage's stamp as this checkout gives it")
    parser.add_argument('--order', required=True, help='pin order file')
    parser.add_argument('--doc', required=True, help='document with the pin order tables')
    parser.add_argument('--sdc', nargs='+', required=True, help="the level's SDC of each mode")
    parser.add_argument('--platform', required=True)
    parser.add_argument('--allow-empty', nargs='*', default=[], help='cells without layout in the GDS')
    parser.add_argument('--block', help="for a top, the partition's master, whose views its own were written with")
    parser.add_argument('--block-views', nargs=3, default=[], metavar=('SLOW', 'TYPICAL', 'FAST'))
    parser.add_argument('--out', required=True)
    return parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as data:
        for chunk in iter(lambda: data.read(1 << 20), b''):
            digest.update(chunk)
    return digest.hexdigest()


def expand(name, width):
    """Bits of a port declared with a range, high:low, or the name alone."""
    if not width:
        return [name]
    high, low = (int(value) for value in width)
    return [f'{name}[{index}]' for index in range(min(high, low), max(high, low) + 1)]


def lef_macro(path, macro):
    """Size and signal pins of a macro in a LEF."""
    size = None
    pins = {}
    inside = False
    pin = None
    for line in open(path):
        fields = line.split()
        if fields[:1] == ['MACRO']:
            inside = fields[1] == macro
        elif inside and fields[:1] == ['SIZE']:
            size = (float(fields[1]), float(fields[3]))
        elif inside and fields[:1] == ['PIN']:
            pin = fields[1]
            pins[pin] = {}
        elif inside and pin and fields[:1] in (['DIRECTION'], ['USE']):
            pins[pin][fields[0]] = fields[1]
        elif inside and fields[:2] == ['END', pin]:
            pin = None
    signal = {name: value.get('DIRECTION') for name, value in pins.items() if value.get('USE') not in ('POWER', 'GROUND')}
    return size, signal


def netlist_ports(path, module):
    """Ports of a module in a netlist, bit by bit, and the modules and instance masters that it holds."""
    ports = {}
    modules = []
    masters = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r'\s*module\s+(\S+?)\s*[(;]', line)
            if match:
                current = match.group(1)
                modules.append(current)
                continue
            if current != module:
                continue
            match = re.match(r'\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);', line)
            if match:
                for name in match.group(4).split(','):
                    for bit in expand(name.strip(), match.group(2) and (match.group(2), match.group(3))):
                        ports[bit] = match.group(1)
                continue
            match = re.match(r'\s*(\S+)\s+(\S+)\s*\($', line) or re.match(r'\s*(\S+)\s+(\S+)\s*\(\s*\.', line)
            if match and match.group(1) not in ('module', 'assign', 'wire', 'endmodule'):
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return ports, modules, masters


def liberty_view(path, header=False):
    """Library, cell, nominal corner and pins of a timing view, with the clock-to-output delay of each output,
    or with header set, the library's own attributes alone."""
    opener = gzip.open if path.endswith('.gz') else open
    view = dict(pins={}, cells=[])
    pin = None
    timing = None
    late = True
    with opener(path, 'rt') as text:
        for line in text:
            stripped = line.strip()
            match = re.match(r'library\s*\(\s*"?([^")]+)"?\s*\)', stripped)
            if match:
                view['library'] = match.group(1)
            match = re.match(r'(nom_voltage|nom_temperature)\s*:\s*([-0-9.]+)', stripped)
            if match:
                view[match.group(1)] = float(match.group(2))
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', stripped)
            if match and header:
                break
            if match:
                view['cells'].append(match.group(1))
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
            if match:
                pin = dict(direction=None, arcs=[], clock_to_output=[])
                view['pins'][match.group(1)] = pin
            if pin is None:
                continue
            match = re.match(r'direction\s*:\s*(\w+)', stripped)
            if match:
                pin['direction'] = match.group(1)
            if stripped.startswith('timing()') or stripped.startswith('timing ()'):
                timing = None
                late = True
            match = re.match(r'timing_type\s*:\s*(\w+)', stripped)
            if match:
                timing = match.group(1)
                pin['arcs'].append(timing)
            if stripped.startswith('sdf_cond'):
                late = False
            if timing == 'rising_edge' and late and stripped.startswith('cell_rise'):
                pin['reading'] = True
            elif pin.get('reading'):
                first = re.search(r'"\s*([-0-9.eE+]+)', stripped)
                if first:
                    pin['clock_to_output'].append(float(first.group(1)))
                    pin['reading'] = False
    return view


def kit_corner(platform, corner):
    """Nominal voltage and temperature of the kit's cells at a corner."""
    view = liberty_view(os.path.join(platform, 'lib', 'NLDM', f'asap7sc7p5t_SEQ_RVT_{KIT_CORNERS[corner]}_nldm_220123.lib'), header=True)
    return view.get('nom_voltage'), view.get('nom_temperature')


def git(*command):
    result = subprocess.run(['git', *command], capture_output=True, text=True)
    return result.stdout.rstrip() if result.returncode == 0 else None


def main():
    args = arguments()
    level = args.level
    out = args.out
    results = []

    def result(kind, ok, text):
        results.append((kind, ok, text))
        print(f'handoff {level}: {"PASS" if ok else "FAIL"} {kind}: {text}')

    # files of the finished layout
    finish = {name: os.path.join(args.finish, name) for name in
              [f'{level}.gds', f'{level}.lef', f'{level}.v', f'{level}.def', 'inputs.sha']
              + [f'{level}_{corner}.spef' for corner in KIT_CORNERS]}
    missing = [path for path in list(finish.values()) + args.views + args.sdc + args.block_views if not os.path.exists(path)]
    if missing:
        print(f'handoff {level}: FAIL, missing {" ".join(missing)}')
        return 1
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(os.path.join(out, 'constraints'))

    # run of origin
    layout_stamp = open(finish['inputs.sha']).read().split()[0]
    checkout_stamp = open(args.stamp).read().split()[0]
    result('run', layout_stamp == checkout_stamp,
           f"finish inputs.sha {layout_stamp[:16]} {'equals' if layout_stamp == checkout_stamp else 'differs from'} "
           f"this checkout's {checkout_stamp[:16]}")
    commit = git('rev-parse', 'HEAD') or 'unknown'
    changed = (git('status', '--porcelain', '--untracked-files=no') or '').splitlines()

    # pins against the pin order file and the document
    lines = handoff_pins.read_order(args.order)
    design = handoff_pins.read_def(finish[f'{level}.def'])
    faults = handoff_pins.check(lines, design)
    result('pins', not faults, f'{len(design["pins"])} pins against {args.order}'
           + (f': {"; ".join(faults[:3])}' if faults else ''))
    with open(os.path.join(out, 'pins.rst'), 'w') as report:
        report.write(handoff_pins.table(lines, f'{level} pins as laid out', design))
    title = f'{level} pins'
    result('pin order table', handoff_pins.table(lines, title) in open(args.doc).read(),
           f'the table "{title}" of {args.order} in {args.doc}')

    # abstract, netlist and layout agree on the outline and the pins
    die = design['die']
    dbu = design['dbu']
    size, lef_pins = lef_macro(finish[f'{level}.lef'], level)
    outline = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
    result('lef', size is not None and all(abs(a - b) < 1e-3 for a, b in zip(size, outline))
           and set(lef_pins) == set(design['pins']),
           f'macro {level} {size} um against the die {outline}, {len(lef_pins)} signal pins against the DEF\'s {len(design["pins"])}')
    ports, modules, masters = netlist_ports(finish[f'{level}.v'], level)
    directions = {'INPUT': 'input', 'OUTPUT': 'output', 'INOUT': 'inout'}
    wrong = sorted(name for name in set(ports) | set(lef_pins) if ports.get(name) != directions.get(lef_pins.get(name)))
    text = f'module {level} with {len(ports)} ports, as the LEF\'s pins in name and direction'
    if wrong:
        text += f', except {" ".join(wrong[:5])}'
    ok = level in modules and not wrong
    if args.block:
        ok = ok and args.block not in modules and masters.get(args.block, 0) > 0
        text += f'; {masters.get(args.block, 0)} instances of {args.block}, whose netlist is its own hand-off\'s'
    result('netlist', ok, text)

    # timing views: one cell with the LEF's pins, the kit's corner, and clock-to-output falling from slow to fast
    medians = {}
    for corner, path in zip(KIT_CORNERS, args.views):
        view = liberty_view(path)
        voltage, temperature = kit_corner(args.platform, corner)
        pins = view['pins']
        untimed = sorted(name for name, pin in pins.items() if not pin['arcs'])
        outputs = [min(pin['clock_to_output']) for pin in pins.values() if pin['direction'] == 'output' and pin['clock_to_output']]
        medians[corner] = round(statistics.median(outputs), 1) if outputs else None
        ok = (view.get('library') == f'{level}_{corner}' and view['cells'] == [level] and set(pins) == set(lef_pins)
              and (view.get('nom_voltage'), view.get('nom_temperature')) == (voltage, temperature) and outputs)
        result(f'{corner} view', ok,
               f"library {view.get('library')}, cells {view['cells']}, {len(pins)} pins against the LEF's {len(lef_pins)}, "
               f"{view.get('nom_voltage')} V {view.get('nom_temperature')} C against the kit's {voltage} V {temperature} C, "
               f"{len(untimed)} pins without an arc{' (' + ' '.join(untimed[:4]) + ')' if untimed else ''}, "
               f"median clock-to-output {medians[corner]} ps over {len(outputs)} outputs")
    ordered = None not in medians.values() and medians['fast'] < medians['typical'] < medians['slow']
    result('view corners', ordered, 'median clock-to-output ' + ', '.join(f'{corner} {value}' for corner, value in medians.items())
           + ' ps, which must fall from slow to fast')

    # parasitics
    spefs = [finish[f'{level}_{corner}.spef'] for corner in KIT_CORNERS]
    names = []
    for path in spefs:
        with open(path) as spef:
            head = ''.join(spef.readline() for _ in range(20))
        match = re.search(r'\*DESIGN\s+"?([^"\s]+)', head)
        names.append(match.group(1) if match else None)
    result('spef', names == [level] * 3, f'design {names} in the slow, typical and fast files')

    # layout stream
    layout = db.Layout()
    layout.read(finish[f'{level}.gds'])
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cell().dbbox() if len(tops) == 1 else None
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in args.allow_empty)
    ok = tops == [level] and box is not None and abs(box.width() - outline[0]) < 1e-3 and abs(box.height() - outline[1]) < 1e-3
    ok = ok and not empty and (not args.block or layout.cell(args.block) is not None and not layout.cell(args.block).is_empty())
    result('gds', ok, f'top cells {tops}, outline {box} against the die, cells without layout: '
           f'{" ".join(empty) or "none"}{" but " + " ".join(args.allow_empty) if args.allow_empty else ""}')

    # constraints of both modes with the files that they source from constraints/
    sdcs = list(args.sdc)
    external = set()
    for path in sdcs:
        for name in re.findall(r'^\s*source\s+(\S+.*)$', open(path).read(), re.M):
            local = re.search(r'([\w.]+\.sdc)\]?\s*$', name)
            if '$here' in name or 'info script' in name:
                sibling = os.path.join(os.path.dirname(path), local.group(1))
                if sibling not in sdcs:
                    sdcs.append(sibling)
            else:
                external.add(name.strip())
    for path in sdcs:
        shutil.copy2(path, os.path.join(out, 'constraints', os.path.basename(path)))
    result('sdc', all(os.path.exists(path) for path in sdcs),
           f'{len(sdcs)} files, and outside the hand-off: {" ".join(sorted(external)) or "none"}')

    # hand-off files
    copies = [(finish[f'{level}.gds'], f'{level}.gds'), (finish[f'{level}.lef'], f'{level}.lef'),
              (finish[f'{level}.v'], f'{level}.v')]
    copies += [(path, f'{level}_{corner}.lib') for corner, path in zip(KIT_CORNERS, args.views)]
    copies += [(path, os.path.basename(path)) for path in spefs]
    for source, name in copies:
        shutil.copy2(source, os.path.join(out, name))
    files = [name for _, name in copies] + [os.path.join('constraints', os.path.basename(path)) for path in sdcs] + ['pins.rst']
    sources = dict((name, source) for source, name in copies)
    sources.update((os.path.join('constraints', os.path.basename(path)), path) for path in sdcs)
    kinds = {'.gds': 'gds', '.lef': 'lef', '.v': 'netlist', '.lib': 'view', '.spef': 'spef', '.sdc': 'sdc', '.rst': 'pins'}

    with open(os.path.join(out, 'manifest.tsv'), 'w') as manifest:
        manifest.write(f'# level\t{level}\n')
        manifest.write(f'# commit\t{commit}\n')
        state = 'as the commit'
        if changed:
            state = f'{len(changed)} files changed from the commit: ' + ' '.join(entry[3:] for entry in changed[:12])
        manifest.write(f'# checkout\t{state}\n')
        manifest.write(f'# finish inputs.sha\t{layout_stamp}\n')
        manifest.write(f'# this checkout\'s finish inputs.sha\t{checkout_stamp}\n')
        if args.block_views:
            manifest.write(f'# views written with {args.block}\t'
                           + ' '.join(f'{os.path.basename(path)} {sha256(path)}' for path in args.block_views) + '\n')
        for kind, ok, text in results:
            manifest.write(f'# check {kind}\t{"PASS" if ok else "FAIL"}\t{text}\n')
        manifest.write('file\tbytes\tsha256\tfrom\tread and checked by\n')
        for name in files:
            path = os.path.join(out, name)
            kind = kinds[os.path.splitext(name)[1]]
            manifest.write(f'{name}\t{os.path.getsize(path)}\t{sha256(path)}\t{sources.get(name, "flow/handoff_pins.py")}\t'
                           f'{NOTES.get((level, kind), NOTES.get(kind, ""))}\n')
    failed = [kind for kind, ok, _ in results if not ok]
    print(f'handoff {level}: {len(files)} files in {out}, {len(results) - len(failed)} checks passed'
          + (f', failed: {" ".join(failed)}' if failed else ''))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
