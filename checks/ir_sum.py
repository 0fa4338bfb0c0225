#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : slice and top static IR drops added per rail
# ============================================================================
#
# python3 checks/ir_sum.py TOP SLICE LIMIT REPORT [--slices N]

import argparse
import csv
import os
import re
import sys

RAILS   = ('VDD', 'VSS')
COLUMNS = ('Instance', 'X location', 'Y location', 'Voltage')
INPUTS  = ('VDD.log', 'VSS.log', 'VDD.voltage.csv', 'VSS.voltage.csv')

# Tie cells named after a slice (gen_slice[0].u_slice_40) are top cells,
# so the slice instance is matched in full.
SLICE_NAME      = re.compile(r'gen_slice\[(\d+)\]\.u_slice')
SLICE_PARAMETER = re.compile(r'parameter\s+SLICES\s*=\s*(\d+)')
SUPPLY_LINE     = re.compile(r'Supply voltage\s*:\s*(\S+)\s*V\s*$')

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CheckError(Exception):
    """An input that the check cannot read."""


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def ir_folder(path):
    if os.path.isdir(os.path.join(path, 'ir')):
        path = os.path.join(path, 'ir')
    elif not os.path.isdir(path):
        raise CheckError(f'{path}: no such folder')
    for file in INPUTS:
        if not os.path.isfile(os.path.join(path, file)):
            raise CheckError(f'{os.path.join(path, file)} is missing')
    return path


def slice_count(rtl):
    if not os.path.isfile(rtl):
        raise CheckError(f'{rtl} is missing, give the slice count with --slices')
    with open(rtl) as source:
        match = SLICE_PARAMETER.search(source.read())
    if not match:
        raise CheckError(f'{rtl}: no SLICES parameter, give the slice count with --slices')
    return int(match.group(1))


def supply(folder, rail):
    path = os.path.join(folder, f'{rail}.log')
    with open(path) as log:
        for line in log:
            match = SUPPLY_LINE.search(line)
            if match:
                try:
                    return float(match.group(1))
                except ValueError:
                    raise CheckError(f'{path}: supply voltage not understood: {line.strip()}')
    raise CheckError(f'{path}: no "Supply voltage" line')


def rows(path):
    """Instance, x, y and voltage of each row, streamed."""
    with open(path, newline='') as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header is None:
            raise CheckError(f'{path} is empty')
        for column in COLUMNS:
            if column not in header:
                raise CheckError(f'{path}: no {column} column')
        fields = [header.index(column) for column in COLUMNS]
        count = 0
        try:
            for row in reader:
                if len(row) != len(header):
                    raise CheckError(f'{path}: line {reader.line_num} not understood: {",".join(row)}')
                instance, x, y, voltage = (row[field] for field in fields)
                try:
                    yield instance.replace('\\', ''), float(x), float(y), float(voltage)
                except ValueError:
                    raise CheckError(f'{path}: line {reader.line_num} not understood: {",".join(row)}')
                count += 1
        except csv.Error as error:
            raise CheckError(f'{path}: line {reader.line_num} not understood: {error}')
        if count == 0:
            raise CheckError(f'{path} has no rows')


def worse(rail, first, second):
    """The lower voltage on VDD, the higher on VSS."""
    if first is None:
        return second
    if rail == 'VDD':
        return second if second[3] < first[3] else first
    return second if second[3] > first[3] else first


def drop(rail, row, volts):
    return volts - row[3] if rail == 'VDD' else row[3]


# ----------------------------------------------------------------------------
# Worst rows
# ----------------------------------------------------------------------------

# The top's analysis has one row per slice and rail, a node in the middle
# of the slice's pin shapes that draws the slice's whole current.
def slice_rows(path, rail, count):
    """The top's worst row at each slice."""
    worst = {}
    for row in rows(path):
        match = SLICE_NAME.fullmatch(row[0])
        if match:
            index = int(match.group(1))
            worst[index] = worse(rail, worst.get(index), row)
    if not worst:
        raise CheckError(f'{path}: no gen_slice[N].u_slice rows')
    extra = sorted(index for index in worst if index >= count)
    if extra:
        raise CheckError(f'{path}: rows of gen_slice[{extra[0]}].u_slice, {count} slices expected')
    missing = [index for index in range(count) if index not in worst]
    if missing:
        raise CheckError(f'{path}: {len(worst)} slices, {count} expected, '
                         f'no row of gen_slice[{missing[0]}].u_slice')
    return worst


def slice_worst(path, rail):
    """The slice's own worst row."""
    worst = None
    for row in rows(path):
        worst = worse(rail, worst, row)
    return worst


# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------

# The slice's own analysis holds its pins at the ideal supply, and the top's
# gives the voltage where each slice draws its current, so the drops add.
def check(top, block, limit, count):
    lines = [f"{'rail':<5} {'slice':<22} {'top mV':>7} {'slice mV':>9} {'sum mV':>7} "
             f"{'sum %':>6} {'limit %':>8}"]
    sums = []

    # Rate VSS against the VDD supply, because the VSS logs give the ground
    # level (0 V) as their supply.
    volts = supply(top, 'VDD')
    slice_volts = supply(block, 'VDD')
    if slice_volts != volts:
        raise CheckError(f'supply voltages differ: top {volts} V, slice {slice_volts} V')
    if volts <= 0:
        raise CheckError(f'{top}/VDD.log: supply voltage {volts} V')
    for folder in (top, block):
        ground = supply(folder, 'VSS')
        if ground != 0:
            raise CheckError(f'{folder}/VSS.log: ground level {ground} V, 0 V expected')

    for rail in RAILS:
        own = slice_worst(os.path.join(block, f'{rail}.voltage.csv'), rail)
        own_drop = drop(rail, own, volts) * 1000
        at_slices = slice_rows(os.path.join(top, f'{rail}.voltage.csv'), rail, count)
        for index in range(count):
            top_drop = drop(rail, at_slices[index], volts) * 1000
            total = top_drop + own_drop
            percent = total / (volts * 1000) * 100
            ok = percent <= limit
            sums.append((percent, rail, at_slices[index][0], ok))
            lines.append(f'{rail:<5} {at_slices[index][0]:<22} {top_drop:7.3f} {own_drop:9.3f} '
                         f'{total:7.3f} {percent:6.3f} {limit:8.2f}  {"PASS" if ok else "FAIL"}')

    failing = [item for item in sums if not item[3]]
    percent, rail, name, ok = max(sums)
    worst = f'worst {percent:.3f}% on {rail} at {name}'
    if failing:
        verdict = f'ir_sum: FAIL {len(failing)} of {len(sums)} sums over {limit}%, {worst}'
    else:
        verdict = f'ir_sum: PASS {len(sums)} sums within {limit}%, {worst}'
    return lines, verdict, not failing


def main():
    parser = argparse.ArgumentParser(description='Slice and top static IR drops added per rail.')
    parser.add_argument('top', help="cpe_top's sign-off folder or its ir folder")
    parser.add_argument('slice', help="cpe_slice's sign-off folder or its ir folder")
    parser.add_argument('limit', type=float, help='total drop per rail, percent of the supply')
    parser.add_argument('report', help='report file to write')
    parser.add_argument('--slices', type=int, help='slice count, else the SLICES parameter of rtl/cpe_top.v')
    arguments = parser.parse_args()

    lines = []
    inputs = [f'# top   {os.path.abspath(arguments.top)}', f'# slice {os.path.abspath(arguments.slice)}']
    try:
        top = ir_folder(arguments.top)
        block = ir_folder(arguments.slice)
        if arguments.slices is None:
            count = slice_count(os.path.join(REPOSITORY, 'rtl', 'cpe_top.v'))
        elif arguments.slices < 1:
            raise CheckError(f'--slices {arguments.slices}: at least one slice expected')
        else:
            count = arguments.slices
        lines, verdict, ok = check(top, block, arguments.limit, count)
    except (CheckError, OSError) as error:
        verdict, ok = f'ir_sum: FAIL {error}', False

    for line in lines:
        print(line)
    print(verdict)
    with open(arguments.report, 'w') as report:
        report.write('# Generated by checks/ir_sum.py\n')
        report.write(''.join(line + '\n' for line in inputs + lines + [verdict]))
    sys.exit(0 if ok else 1)


if __name__ == '__main__':
    main()
