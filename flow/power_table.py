#!/usr/bin/env python3
"""Power of a signed-off database by class of cell.

Reads a sign-off run's folder (report.json and the power table by instance,
power/instances.tsv) and prints the run record's table: sign-off's own
figures by group, then the power table summed by class of cell. The classes
follow the names and cells that the flow gives:

  clock tree buffers   buffers of the tree: the builder's (clkbuf_*), the
                       levels (ctree_*), the trunks, roots, repeaters, the
                       SRAM branch and the fanout splits
  dummy loads          the builder's dummy loads (clkload*)
  clock delay cells    delay cells of the tree (clock_delay*, axil_clk_delay*)
  clock gates          sg13g2_slgcp_1
  flip-flops           every flop and latch
  SRAMs                the macros
  repair buffers       every other buffer and delay cell (repair, hold, port)
  logic                the rest

Usage: power_table.py SIGNOFF_RUN_FOLDER [--label TEXT]
"""
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

TREE = re.compile(r'^(clkbuf_|ctree_|clock_split|sram_clock|clk_root|clk_trunk|clk_repeater|'
                  r'axil_clk_root|axil_clk_trunk|axil_clk_repeater)')
DUMMY = re.compile(r'^clkload')
TREE_DELAY = re.compile(r'^(clock_delay|axil_clk_delay)')
FLOP = re.compile(r'^sg13g2_(s?df|dl(?!ygate))')
BUFFER = re.compile(r'^sg13g2_(buf|dlygate|inv)')
ORDER = ['clock tree buffers', 'dummy loads', 'clock delay cells', 'clock gates', 'flip-flops',
         'SRAMs', 'repair buffers', 'logic']


def classify(instance, cell):
    name = instance.rsplit('/', 1)[-1]
    if cell.startswith('RM_IHPSG13'):
        return 'SRAMs'
    if 'lgcp' in cell:
        return 'clock gates'
    if DUMMY.match(name):
        return 'dummy loads'
    if TREE_DELAY.match(name):
        return 'clock delay cells'
    if TREE.match(name) and BUFFER.match(cell):
        return 'clock tree buffers'
    if FLOP.match(cell):
        return 'flip-flops'
    if BUFFER.match(cell):
        return 'repair buffers'
    return 'logic'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('folder', type=Path)
    parser.add_argument('--label', default='')
    args = parser.parse_args()
    report_path = args.folder / 'report.json'
    table_path = args.folder / 'power' / 'instances.tsv'
    for path in (report_path, table_path):
        if not path.is_file():
            sys.exit(f'FAIL: {path} is missing')
    figures = json.loads(report_path.read_text())['figures']
    keys = ['power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw']
    missing = [key for key in keys if key not in figures]
    if missing:
        sys.exit(f'FAIL: report.json has no {", ".join(missing)}')

    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    cells = collections.defaultdict(collections.Counter)
    rows = 0
    with table_path.open() as handle:
        reader = csv.DictReader(handle, delimiter='\t')
        expected = {'instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w'}
        if not expected <= set(reader.fieldnames or []):
            sys.exit(f'FAIL: {table_path} lacks the columns {sorted(expected)}')
        for row in reader:
            try:
                values = [float(row[key]) * 1e3 for key in ('internal_w', 'switching_w', 'total_w')]
            except (TypeError, ValueError):
                sys.exit(f'FAIL: unreadable power in {table_path}: {row}')
            kind = classify(row['instance'], row['cell'])
            entry = totals[kind]
            entry[0] += 1
            entry[1] += values[0]
            entry[2] += values[1]
            entry[3] += values[2]
            cells[kind][row['cell']] += 1
            rows += 1
    if rows == 0:
        sys.exit(f'FAIL: {table_path} has no rows')

    print(f'power of {args.label or args.folder}: sign-off figures (mW)')
    for key in keys:
        print(f'  {key:24s} {figures[key]:8.2f}')
    print('power table by class (mW, typical corner, workload activity)')
    print(f'  {"class":20s} {"cells":>6s} {"internal":>9s} {"switching":>9s} {"total":>8s}  cells by type')
    grand = 0.0
    for kind in ORDER:
        count, internal, switching, total = totals.get(kind, [0, 0.0, 0.0, 0.0])
        grand += total
        kinds = ', '.join(f'{cell} {number}' for cell, number in cells[kind].most_common(4))
        print(f'  {kind:20s} {count:6d} {internal:9.2f} {switching:9.2f} {total:8.2f}  {kinds}')
    print(f'  {"all":20s} {rows:6d} {"":9s} {"":9s} {grand:8.2f}')
    if abs(grand - figures['power_mw']) > 0.01 * figures['power_mw']:
        sys.exit(f'FAIL: the table sums to {grand:.2f} mW against power_mw {figures["power_mw"]:.2f}')


if __name__ == '__main__':
    main()
