#!/usr/bin/env python3
# ============================================================================
# ir_sum_bad.py : faulted IR results for checks/ir_sum.py
# ============================================================================
#
# python3 tests/cases/ir_sum_bad.py TOP_IR SLICE_IR OUT_DIR
# checks/ir_sum.py must fail on every case, with the message named beside
# the case below.

import os
import re
import sys

FILES = ('VDD.log', 'VSS.log', 'VDD.voltage.csv', 'VSS.voltage.csv')
SLICE_ROW = re.compile(r'gen_slice\\\[(\d+)\\\]\.u_slice,')


# Each case has a folder with top/ and slice/, each file either changed or
# linked to its source.
def copy_case(out_dir, name, top, block):
    """Links every input file into OUT_DIR/NAME and returns its folders."""
    folders = {}
    for level, source in (('top', top), ('slice', block)):
        folder = os.path.join(out_dir, name, level)
        os.makedirs(folder, exist_ok=True)
        for file in FILES:
            target = os.path.join(folder, file)
            if os.path.lexists(target):
                os.remove(target)
            os.symlink(os.path.abspath(os.path.join(source, file)), target)
        folders[level] = folder
    return folders


def rewrite(folder, file, source_folder, edit):
    """Writes FILE in FOLDER from its source, each line through EDIT."""
    # The link goes first, so that the source is never written through it.
    target = os.path.join(folder, file)
    os.remove(target)
    with open(os.path.join(source_folder, file)) as source, open(target, 'w') as out:
        for number, line in enumerate(source, 1):
            line = edit(number, line)
            if line is not None:
                out.write(line)


def lowest_row(path):
    lowest = None
    with open(path) as table:
        next(table)
        for number, line in enumerate(table, 2):
            voltage = float(line.rsplit(',', 1)[1])
            if lowest is None or voltage < lowest[1]:
                lowest = (number, voltage)
    return lowest


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: ir_sum_bad.py TOP_IR SLICE_IR OUT_DIR')
    top, block, out_dir = sys.argv[1:]

    # slice_drop, over 2.5%
    # The slice's lowest VDD voltage is 4 mV lower. With run 28's results
    # this takes the VDD sums at slices 0, 2 and 5 over 2.5% (10.86 mV at
    # the top, 2.84 mV in the slice at slice 5).
    folders = copy_case(out_dir, 'slice_drop', top, block)
    number, voltage = lowest_row(os.path.join(block, 'VDD.voltage.csv'))

    def lower(line_number, line):
        if line_number != number:
            return line
        head = line.rsplit(',', 1)[0]
        return f'{head},{voltage - 0.004:.6f}\n'
    rewrite(folders['slice'], 'VDD.voltage.csv', block, lower)

    # no_slice_rows, no gen_slice[N].u_slice rows
    folders = copy_case(out_dir, 'no_slice_rows', top, block)
    rewrite(folders['top'], 'VDD.voltage.csv', top,
            lambda line_number, line: None if SLICE_ROW.match(line) else line)

    # missing_slice, no row of gen_slice[5].u_slice
    def without_last(line_number, line):
        match = SLICE_ROW.match(line)
        return None if match and match.group(1) == '5' else line
    folders = copy_case(out_dir, 'missing_slice', top, block)
    rewrite(folders['top'], 'VSS.voltage.csv', top, without_last)

    # supply_line, no "Supply voltage" line
    folders = copy_case(out_dir, 'supply_line', top, block)
    rewrite(folders['slice'], 'VSS.log', block,
            lambda line_number, line: None if line.startswith('Supply voltage') else line)

    # unparsed_line, not understood
    folders = copy_case(out_dir, 'unparsed_line', top, block)
    rewrite(folders['slice'], 'VSS.voltage.csv', block,
            lambda line_number, line: ','.join(line.split(',')[:3]) + '\n' if line_number == 1000 else line)

    # missing_column, no Voltage column
    folders = copy_case(out_dir, 'missing_column', top, block)
    rewrite(folders['slice'], 'VDD.voltage.csv', block,
            lambda line_number, line: line.replace(',Voltage', ',Volts') if line_number == 1 else line)

    # missing_file, is missing
    folders = copy_case(out_dir, 'missing_file', top, block)
    os.remove(os.path.join(folders['top'], 'VSS.voltage.csv'))

    print(f'ir_sum_bad: 7 cases in {out_dir}, lowest slice VDD voltage {voltage:.6f} V on line {number}')


if __name__ == '__main__':
    main()
