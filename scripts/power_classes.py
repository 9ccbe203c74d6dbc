#!/usr/bin/env python3
# ============================================================================
# power_classes.py    workload power of a sign-off run by class
# ============================================================================

import argparse
import re
import statistics
import sys
from collections import defaultdict

MACRO_GROUPS = (
    ('PT', 'u_pt_ram_', ('clk',)),
    ('IT', 'u_it_ram_', ('clk',)),
    ('RA write', 'u_ra_ram_', ('wclk',)),
    ('RA read', 'u_ra_ram_', ('rclk',)),
    ('SB write', 'u_sb_ram_', ('wclk',)),
    ('SB read', 'u_sb_ram_', ('rclk',)),
)

# Flop banks of the plan: name, instance pattern of their registers
FLOP_BANKS = (
    ('context tags, masks and fields', r'^u_core\.u_merge\.(mask|tag|queue|iface|valid|offer|complete)'),
    ('RA write stage', r'^u_core\.u_merge\.ra_w'),
    ('ordering rows', r'^u_core\.u_order\.g_row'),
    ('slot register', r'^u_core\.u_order\.slot_'),
    ('beat pipeline', r'^u_front\.(u_ingress|u_lookup)\.(port|decode|page|chk)_'),
    ('slot queue numbers', r'^u_sb\.u_write\.queue_slots'),
    ('SB output stages', r'^u_sb\.u_read\.(stage1|stage2|sq)_'),
    ('error log', r'^(u_ctrl\.u_errlog\.|u_core\.err)'),
    ('APB registers', r'^u_ctrl\.(u_regs|u_apb)\.'),
)

FLOP_CELL = re.compile(r'^(DFF|SDF|ASYNC|DHL|DLL)')
CLOCK_NAMES = re.compile(r'^(clkbuf|tap_|tree_delay|shift_|u_(core|qe|apb)_clk_mux)')


def fail(message):
    print(f'power_classes: {message}', file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail(f'{path}: unexpected header {header}')
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                fail(f'{path}:{number}: {len(fields)} fields')
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f'{path}:{number}: unreadable power')
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f'{path}: no instances')
    return rows


# Each line sets one pin's toggle rate per second and its share of time high.
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            # The setting loop at the end of the file applies the table.
            if line.startswith('foreach '):
                break
            match = ACTIVITY_LINE.match(line.strip())
            if not match:
                fail(f'{path}:{number}: unparsed line')
            name = re.sub(r'\\(.)', r'\1', match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f'{path}: no activity')
    return activity


def pin_activity(activity, instance, pin):
    key = f'{instance}.{pin}'
    if key not in activity:
        fail(f'no activity for {key}')
    return activity[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--instances', required=True)
    parser.add_argument('--activity', required=True)
    parser.add_argument('--macro-mw', required=True, nargs='+', metavar='MASTER=MW')
    parser.add_argument('--macro-clock-pj', type=float, required=True,
                        help='internal energy of a macro clock pin per transition')
    parser.add_argument('--run', required=True)
    args = parser.parse_args()

    rows = read_instances(args.instances)
    activity = read_activity(args.activity)
    fixed = {}
    for item in args.macro_mw:
        master, _, value = item.partition('=')
        fixed[master] = float(value)

    classes = defaultdict(float)
    macro_count = 0
    group_rows = []

    # Macros
    macros = [row for row in rows if row[1].startswith('fake')]
    for name, prefix, pins in MACRO_GROUPS:
        clock_mw = 0.0
        duties = []
        count = 0
        for row in macros:
            if f'.{prefix}' not in row[0]:
                continue
            count += 1
            for pin in pins:
                rate, _ = pin_activity(activity, row[0], pin)
                clock_mw += rate * args.macro_clock_pj * 1e-12 * 1e3
                enable = {'clk': 'ce_in', 'wclk': 'wen_in', 'rclk': 'ren_in'}[pin]
                duties.append(pin_activity(activity, row[0], enable)[1])
        if not count:
            fail(f'no macro of group {name}')
        group_rows.append((name, count, clock_mw, statistics.mean(duties)))
        classes[f'macro clock pins, {name}'] += clock_mw
    macro_clock = sum(row[2] for row in group_rows)
    macro_internal = sum(row[2] + row[3] for row in macros) * 1e3
    classes['macro data and enable pins'] = macro_internal - macro_clock
    classes['macro leakage'] = sum(row[4] for row in macros) * 1e3
    for row in macros:
        if row[1] not in fixed:
            fail(f'no fixed power for {row[1]}')
        classes['macro fixed power of the limits'] += fixed[row[1]]
        macro_count += 1

    # Flops: the clock pin's share of a cell's internal power is taken from
    # the flops of that cell whose output never toggles, per clock edge. A
    # cell with no such flop takes the intercept of internal energy per edge
    # against output toggles per edge over its flops.
    flops = [row for row in rows if FLOP_CELL.match(row[1])]
    quiet = defaultdict(list)
    points = defaultdict(list)
    clock_rate = {}
    for row in flops:
        rate = pin_activity(activity, row[0], 'CLK')[0]
        clock_rate[row[0]] = rate
        output = 'QN' if f'{row[0]}.QN' in activity else 'Q'
        toggles = pin_activity(activity, row[0], output)[0]
        if rate > 0.0:
            points[row[1]].append((toggles / rate, row[2] / rate))
            if toggles == 0.0:
                quiet[row[1]].append(row[2] / rate)
    clock_energy = {}
    fitted = 0
    for cell, values in points.items():
        if quiet[cell]:
            clock_energy[cell] = statistics.median(quiet[cell])
        elif len({x for x, _ in values}) > 1:
            slope, intercept = statistics.linear_regression([x for x, _ in values], [y for _, y in values])
            clock_energy[cell] = max(0.0, intercept)
            fitted += 1
    bank_rows = []
    bank_of = {}
    for bank, pattern in FLOP_BANKS:
        compiled = re.compile(pattern)
        members = [row for row in flops if compiled.search(row[0]) and row[0] not in bank_of]
        for row in members:
            bank_of[row[0]] = bank
        toggles = []
        for row in members:
            output = 'QN' if f'{row[0]}.QN' in activity else 'Q'
            if clock_rate[row[0]] > 0.0:
                toggles.append(pin_activity(activity, row[0], output)[0] / clock_rate[row[0]])
        bank_rows.append((bank, len(members), toggles))
    for row in flops:
        if row[1] not in clock_energy:
            fail(f'no flop of cell {row[1]} with a quiet output to measure its clock pin')
        clock_w = min(row[2], clock_energy[row[1]] * clock_rate[row[0]])
        classes['flop clock pins'] += clock_w * 1e3
        classes['flop data'] += (row[2] - clock_w + row[3]) * 1e3
        classes['standard-cell leakage'] += row[4] * 1e3

    # Other standard cells
    for row in rows:
        if row[1].startswith('fake') or FLOP_CELL.match(row[1]):
            continue
        dynamic = (row[2] + row[3]) * 1e3
        if CLOCK_NAMES.match(row[0]) or row[1].startswith('ICG'):
            classes['clock trees and gates'] += dynamic
        elif row[0].startswith('hold'):
            classes['hold buffers'] += dynamic
        elif re.match(r'^(rebuffer|split|wire|max_|input|output)', row[0]):
            classes['repair and port buffers'] += dynamic
        elif row[0].startswith(('scan_en_tree', 'test_mode_tree')):
            classes['test control trees'] += dynamic
        else:
            classes['combinational logic'] += dynamic
        classes['standard-cell leakage'] += row[4] * 1e3

    total = sum(classes.values())
    print(f'Workload power by class, run {args.run}, {len(rows)} instances, {macro_count} macros')
    print()
    print(f'{"Class":44s} {"mW":>8s} {"Share":>6s}')
    for name, value in classes.items():
        print(f'{name:44s} {value:8.2f} {100.0 * value / total:5.1f}%')
    print(f'{"total":44s} {total:8.2f}')
    print()
    print('Macro clock pins by group: pins, clock-pin power, enable duty (share of cycles with the enable asserted)')
    print()
    print(f'{"Group":10s} {"Macros":>6s} {"mW":>8s} {"Duty":>6s} {"Idle mW":>8s}')
    for name, count, clock_mw, duty in group_rows:
        print(f'{name:10s} {count:6d} {clock_mw:8.2f} {duty:6.3f} {clock_mw * (1.0 - duty):8.2f}')
    print()
    print('Flop banks: flops, mean and highest output toggles per clock edge (a lower bound of the enable rate)')
    print()
    print(f'{"Bank":32s} {"Flops":>6s} {"Mean":>6s} {"Highest":>8s}')
    for bank, count, toggles in bank_rows:
        if not toggles:
            fail(f'flop bank {bank} matches no flop')
        print(f'{bank:32s} {count:6d} {statistics.mean(toggles):6.3f} {max(toggles):8.3f}')
    others = len(flops) - len(bank_of)
    print(f'{"other flops":32s} {others:6d}')
    print()
    print(f'Flop cells whose clock energy was fitted, having no quiet flop: {fitted}')


if __name__ == '__main__':
    main()
