#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import traceback

CELLS = ('sg13g2_decap_4', 'sg13g2_decap_8', 'sg13g2_fill_8')
CORNERS = (
    ('tt', 1.20, 25),
    ('tt', 1.08, 25),
    ('tt', 1.20, 125),
    ('ss', 1.08, 125),
    ('ff', 1.32, -40),
)
# merged n-well of two flipped rows (1.75 um to 5.81 um over a 7.56 um row pair, as in the cells' layout),
# 1 mm along the rows
NWELL = ('nwell_strip', 'ddnwpsub w=4.06u l=1000u')
FIGURES = ('leakage', 'c_100meg', 'c_1g', 'charge')
# A failed operating point still leaves figures in the log, from ngspice's fall-back to a transient start,
# so any of these lines fails the deck.
TROUBLE = re.compile(r'^.*(error|singular matrix|stepping failed|failed!).*$', re.M | re.I)
# share of the supply by which the droop step falls, for the large-signal capacitance
DROOP = 0.05


class Failure(Exception):
    pass


def read_subckts(path, names):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f'cannot read {path}: {error.strerror}')
    joined = []
    for line in lines:
        if line.startswith('+') and joined:
            joined[-1] += ' ' + line[1:].strip()
        else:
            joined.append(line)
    subckts = {}
    current = None
    for line in joined:
        words = line.split()
        if not words:
            continue
        keyword = words[0].lower()
        if keyword == '.subckt' and len(words) > 1 and words[1] in names:
            current = words[1]
            subckts[current] = {'pins': words[2:], 'lines': [line], 'devices': 0}
        elif current is not None:
            subckts[current]['lines'].append(line)
            if keyword == '.ends':
                current = None
            elif not line.startswith('*'):
                subckts[current]['devices'] += 1
    missing = [name for name in names if name not in subckts]
    if missing:
        raise Failure(f'no subcircuit {", ".join(missing)} in {path}')
    for name, subckt in subckts.items():
        if sorted(subckt['pins']) != ['VDD', 'VSS']:
            raise Failure(f'{name} has pins {" ".join(subckt["pins"])}, not VDD and VSS alone')
    return subckts


def deck_text(name, source, circuit, corner):
    corner_name, supply, temperature = corner
    low = supply * (1 - DROOP)
    return '\n'.join([
        f'{name} supply capacitance and leakage, {corner_name} {supply:.2f} V {temperature} C',
        f'* from {source}',
        *circuit,
        f'.temp {temperature}',
        f'vsupply vdd 0 dc {supply} ac 1 pwl(0 {supply} 1n {supply} 1.1n {low:.4f} 4n {low:.4f})',
        '.control',
        'op',
        'let leakage = -i(vsupply)',
        'print leakage',
        'ac lin 10 100meg 1g',
        'let capacitance = -imag(i(vsupply)) / (2 * pi * frequency)',
        'meas ac c_100meg find capacitance at=100e6',
        'meas ac c_1g find capacitance at=1e9',
        'tran 2p 4n',
        'meas tran charge integ i(vsupply) from=0.5n to=4n',
        '.endc',
        '.end',
    ]) + '\n'


def run_deck(path, environment):
    try:
        result = subprocess.run(['ngspice', '-b', os.path.basename(path)], cwd=os.path.dirname(path),
                                capture_output=True, text=True, timeout=300, env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    log = result.stdout + result.stderr
    with open(path[:-3] + '.log', 'w') as handle:
        handle.write(log)
    return result.returncode, log


def parse_figures(log):
    found = {}
    for line in log.splitlines():
        match = re.match(r'^\s*(\w+)\s*=\s*([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?)', line)
        if match and match.group(1) in FIGURES:
            found[match.group(1)] = float(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('work')
    parser.add_argument('--pdk-root', default=os.environ.get('PDK_ROOT', ''))
    parser.add_argument('--netlist')
    parser.add_argument('--cells', nargs='+', default=list(CELLS))
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()
    try:
        return measure(args)
    except Failure as failure:
        print(f'FAIL decap_cap: {failure}')
        return 1
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print('FAIL decap_cap: the script stopped on an error, see the trace above')
        return 1


def measure(args):
    kit = os.path.join(args.pdk_root, 'ihp-sg13g2')
    netlist = args.netlist or os.path.join(kit, 'libs.ref', 'sg13g2_stdcell', 'spice', 'sg13g2_stdcell.spice')
    spiceinit = os.path.join(kit, 'libs.tech', 'ngspice', '.spiceinit')
    models = os.path.join(kit, 'libs.tech', 'ngspice', 'models', 'cornerMOSlv.lib')
    diodes = os.path.join(kit, 'libs.tech', 'ngspice', 'models', 'cornerDIO.lib')
    for path in (netlist, spiceinit, models, diodes):
        if not os.access(path, os.R_OK):
            raise Failure(f'cannot read {path}')
    if shutil.which('ngspice') is None:
        raise Failure('ngspice is not on the path')
    subckts = read_subckts(netlist, args.cells)

    # The kit's start-up file loads the device models and takes the kit's place from PDK_ROOT and PDK.
    # ngspice runs two threads a deck by default, so the copy pins one and the jobs are all the threads.
    os.makedirs(args.work, exist_ok=True)
    with open(spiceinit) as source, open(os.path.join(args.work, '.spiceinit'), 'w') as copy:
        copy.write(source.read().rstrip('\n') + '\nset num_threads=1\n')
    environment = dict(os.environ, PDK='ihp-sg13g2', PDK_ROOT=os.path.abspath(args.pdk_root))

    subjects = []
    for cell in args.cells:
        subckt = subckts[cell]
        ports = ' '.join('vdd' if pin == 'VDD' else '0' for pin in subckt['pins'])
        subjects.append((cell, subckt['devices'], f'the cell netlist {netlist}', models, 'mos',
                         subckt['lines'] + [f'xcell {ports} {cell}']))
    name, instance = NWELL
    subjects.append((name, 1, f'the n-well diode of {diodes}', diodes, 'dio', [f'xwell vdd 0 {instance}']))

    decks = []
    for name, devices, source, library, prefix, circuit in subjects:
        for corner in CORNERS:
            corner_name, supply, temperature = corner
            stem = f'{name}_{corner_name}_{supply:.2f}V_{temperature}C'.replace('.', 'p').replace('-', 'm')
            path = os.path.join(os.path.abspath(args.work), stem + '.sp')
            with open(path, 'w') as handle:
                handle.write(deck_text(name, source, [f'.lib {library} {prefix}_{corner_name}'] + circuit, corner))
            decks.append((name, devices, corner, path))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = list(pool.map(lambda deck: run_deck(deck[3], environment), decks))

    print(f'netlist {netlist}')
    print(f'models  {models}, {diodes}')
    print(f'{"item":<16} {"devices":>7} {"corner":<7} {"V":>5} {"temp":>4} {"C 100MHz fF":>11} {"C 1GHz fF":>9} '
          f'{"C droop fF":>10} {"leak nA":>8} {"leak pW":>8}')
    failed = []
    for (name, devices, (corner_name, supply, temperature), path), (status, log) in zip(decks, runs):
        figures = parse_figures(log or '')
        missing = [figure for figure in FIGURES if figure not in figures]
        trouble = TROUBLE.search(log or '')
        reasons = []
        if status != 0:
            reasons.append(f'ngspice exit {status}')
        if missing:
            reasons.append(f'not parsed: {", ".join(missing)}')
        if trouble:
            reasons.append(f'log says "{trouble.group(0).strip()[:80]}"')
        if reasons:
            failed.append(f'{os.path.basename(path)}: {"; ".join(reasons)} (log {path[:-3]}.log)')
            values = ['n/a'] * 5
        else:
            droop = abs(figures['charge']) / (supply * DROOP)
            leakage = figures['leakage'] + 0.0  # -0 shown as 0
            values = [f'{figures["c_100meg"] * 1e15:.2f}', f'{figures["c_1g"] * 1e15:.2f}', f'{droop * 1e15:.2f}',
                      f'{leakage * 1e9:.4f}', f'{leakage * supply * 1e12:.1f}']
        print(f'{name:<16} {devices:>7} {corner_name:<7} {supply:5.2f} {temperature:>4} '
              f'{values[0]:>11} {values[1]:>9} {values[2]:>10} {values[3]:>8} {values[4]:>8}')
    if failed:
        for line in failed:
            print(f'FAIL decap_cap: {line}')
        return 1
    print(f'PASS decap_cap: {len(decks)} decks, every figure parsed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
