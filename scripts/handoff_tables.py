#!/usr/bin/env python3
# Hand-off scan and TAP tables

import argparse
import re
import sys
from pathlib import Path

CHAIN_COLUMNS = ['chain', 'position', 'instance', 'cell', 'kind', 'clock', 'in_pin', 'out_pin', 'inverting']
CHAIN_COUNT = 16


def fail(table, message):
    print(f"FAIL {table}: {message}")
    sys.exit(1)


def read_chains(path):
    # Read the flow's element list, every element in shift order
    if not path.is_file():
        fail('chains', f"{path} is missing")
    chains = {}
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split('\t')
        if header is None:
            if fields != CHAIN_COLUMNS:
                fail('chains', f"{path} line {number} is not the header {' '.join(CHAIN_COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(CHAIN_COLUMNS) or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[4] not in ('flop', 'lockup') or fields[8] not in ('0', '1'):
            fail('chains', f"{path} line {number} cannot be read: {line}")
        element = dict(zip(CHAIN_COLUMNS, fields))
        element['instance'] = element['instance'].replace('\\', '')
        chains.setdefault(int(fields[0]), []).append(element)
    if header is None:
        fail('chains', f"{path} has no header")
    for chain, elements in chains.items():
        positions = [int(element['position']) for element in elements]
        if positions != list(range(len(elements))):
            fail('chains', f"chain {chain} positions are not 0 to {len(elements) - 1} in order")
    return chains


def read_summary(path):
    # Read the flow's summary: chain, scan_in, scan_out, flops, lockups
    if not path.is_file():
        fail('chains', f"{path} is missing")
    rows = {}
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0].split() != ['chain', 'scan_in', 'scan_out', 'flops', 'lockups']:
        fail('chains', f"{path} does not begin with the summary header")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[3].isdigit() or not fields[4].isdigit():
            fail('chains', f"{path} line cannot be read: {line}")
        rows[int(fields[0])] = {'scan_in': fields[1], 'scan_out': fields[2],
                                'flops': int(fields[3]), 'lockups': int(fields[4])}
    return rows


def write_chains(args):
    chains = read_chains(args.chains)
    summary = read_summary(args.summary)
    if sorted(chains) != list(range(CHAIN_COUNT)) or sorted(summary) != list(range(CHAIN_COUNT)):
        fail('chains', f"chains {sorted(chains)} in the element list and {sorted(summary)} in the summary, "
                       f"0 to {CHAIN_COUNT - 1} expected")

    # Check the summary against the element list
    rows = []
    for chain in range(CHAIN_COUNT):
        elements = chains[chain]
        flops = sum(element['kind'] == 'flop' for element in elements)
        lockups = [element for element in elements if element['kind'] == 'lockup']
        row = summary[chain]
        if row['scan_in'] != f"scan_in[{chain}]" or row['scan_out'] != f"scan_out[{chain}]":
            fail('chains', f"chain {chain} runs from {row['scan_in']} to {row['scan_out']}")
        if row['flops'] != flops or row['lockups'] != len(lockups):
            fail('chains', f"chain {chain} has {flops} flops and {len(lockups)} lockups in the element list, "
                           f"{row['flops']} and {row['lockups']} in the summary")
        inverted = sum(int(element['inverting']) for element in elements) % 2
        places = ' '.join(f"{element['position']}:{element['instance']}" for element in lockups) or '-'
        rows.append([str(chain), row['scan_in'], row['scan_out'], str(flops), str(len(lockups)),
                     'yes' if inverted else 'no', elements[0]['clock'], elements[-1]['clock'], places])

    # Write the summary and the elements
    args.output.mkdir(parents=True, exist_ok=True)
    columns = ['chain', 'scan_in', 'scan_out', 'length', 'lockups', 'inverted', 'first_clock', 'last_clock',
               'lockup_positions']
    with open(args.output / 'scan_chains.txt', 'w') as out:
        out.write('# Pupil tracker scan chains\n')
        out.write('# length is the number of shift cycles (flops), lockup latches add none.\n')
        out.write('# inverted tells whether scan_out gives the complement of the bit shifted in at scan_in.\n')
        out.write('\t'.join(columns) + '\n')
        for row in rows:
            out.write('\t'.join(row) + '\n')
    with open(args.output / 'scan_elements.tsv', 'w') as out:
        out.write('# Pupil tracker scan chain elements in shift order, from scan_in (position 0) to scan_out\n')
        out.write('\t'.join(CHAIN_COLUMNS) + '\n')
        for chain in range(CHAIN_COUNT):
            for element in chains[chain]:
                out.write('\t'.join(element[column] for column in CHAIN_COLUMNS) + '\n')
    lengths = [int(row[3]) for row in rows]
    print(f"chains: {CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(int(row[4]) for row in rows)} lockups, written to {args.output}")


def rtl_instructions(path):
    # Instruction codes, IDCODE and status length from the TAP's parameters
    if not path.is_file():
        fail('tap', f"{path} is missing")
    text = path.read_text()
    codes = {name: int(value, 2) for name, value in
             re.findall(r"localparam logic \[3:0\] +(\w+) += 4'b([01]{4});", text)}
    idcode = re.search(r"localparam logic \[31:0\] IDCODE_VALUE += 32'h([0-9A-Fa-f_]+);", text)
    status = re.search(r"localparam int STATUS_BITS = (\d+);", text)
    if not codes or not idcode or not status:
        fail('tap', f"{path} does not give the instruction codes, IDCODE_VALUE and STATUS_BITS")
    return codes, int(idcode.group(1).replace('_', ''), 16), int(status.group(1))


def rst_tables(section, head):
    # Rows of the simple tables in a section whose header begins with the given words
    rows = []
    for rule, header, body in re.findall(r'\n(=+(?:  =+)+)\n(.*?)\n\1\n(.*?)\n\1\n', section, re.S):
        if header.split()[:len(head)] != head:
            continue
        widths = [len(part) for part in rule.split('  ')]
        starts = [sum(widths[:i]) + 2 * i for i in range(len(widths))]
        for line in body.splitlines():
            cells = [line[start:start + width + 2].strip() if i < len(widths) - 1 else line[start:].strip()
                     for i, (start, width) in enumerate(zip(starts, widths))]
            if cells[0]:
                rows.append(cells)
            elif rows:
                rows[-1][-1] += ' ' + cells[-1]
    return rows


def doc_tables(path):
    # The instruction and status tables of the interface document's TAP section
    if not path.is_file():
        fail('tap', f"{path} is missing")
    section = re.search(r'\nTest access port\n-+\n(.*?)\n[^\n]+\n-+\n', path.read_text(), re.S)
    if not section:
        fail('tap', f"{path} has no 'Test access port' section")
    instructions = rst_tables(section.group(1), ['IR', 'instruction'])
    status = rst_tables(section.group(1), ['bits', 'field'])
    if not instructions or not status:
        fail('tap', f"{path} has no instruction table or no MBIST_STATUS table under 'Test access port'")
    return instructions, status


def netlist_status_bits(path):
    # The TAP's shared data shift register in the netlist, one flop a bit
    if not path.is_file():
        fail('tap', f"{path} is missing")
    indices = {int(index) for index in re.findall(r'u_tap\.dr_shift\[(\d+)\]', path.read_text())}
    if not indices:
        fail('tap', f"no u_tap.dr_shift flop in {path}")
    return max(indices) + 1


def write_tap(args):
    codes, idcode, status_bits = rtl_instructions(args.rtl)
    rows, status = doc_tables(args.doc)
    rtl_names = {'EXTEST': 'EXTEST', 'IDCODE': 'IDCODE', 'SAMPLE': 'SAMPLE/PRELOAD',
                 'MBIST_CTRL': 'MBIST_CTRL', 'MBIST_STATUS': 'MBIST_STATUS'}

    # Every instruction of the RTL must stand in the document with its code
    documented = {row[1]: row for row in rows}
    for name, code in codes.items():
        if name not in rtl_names:
            continue
        row = documented.get(rtl_names[name])
        if row is None:
            fail('tap', f"the RTL's {name} is not in the document's instruction table")
        if row[0] != f"{code:04b}":
            fail('tap', f"{name} is {code:04b} in the RTL and {row[0]} in the document")
    if f"0x{idcode >> 16:04X}_{idcode & 0xFFFF:04X}" not in documented['IDCODE'][2]:
        fail('tap', f"IDCODE 0x{idcode:08X} of the RTL is not the document's ({documented['IDCODE'][2]})")
    if f"{status_bits} bits" not in documented['MBIST_STATUS'][2]:
        fail('tap', f"MBIST_STATUS is {status_bits} bits in the RTL, the document says {documented['MBIST_STATUS'][2]}")

    # The status fields must cover every bit once, and the layout must hold as many
    covered = 0
    for bits, field in status:
        span = re.fullmatch(r'(\d+)(?: to (\d+))?', bits)
        if not span or int(span.group(1)) != covered:
            fail('tap', f"the MBIST_STATUS field '{bits}' does not follow bit {covered - 1}")
        covered = int(span.group(2) or span.group(1)) + 1
    if covered != status_bits:
        fail('tap', f"the MBIST_STATUS fields cover {covered} bits, the RTL has {status_bits}")
    if args.netlist:
        flops = netlist_status_bits(args.netlist)
        if flops != status_bits:
            fail('tap', f"the netlist's TAP data register has {flops} bits, the RTL's MBIST_STATUS {status_bits}, "
                        f"so the RTL is not the layout's")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    with open(args.output, 'w') as out:
        out.write('# Pupil tracker TAP instructions\n')
        out.write('# Four-bit IR, shifted LSB first. Test-Logic-Reset selects IDCODE, Capture-IR loads 0001.\n')
        out.write('\t'.join(['ir', 'instruction', 'data_register']) + '\n')
        for row in rows:
            out.write('\t'.join(cell.replace('``', '') for cell in row[:3]) + '\n')
        out.write('\n# MBIST_STATUS fields from bit 0, the first bit out\n')
        out.write('\t'.join(['bits', 'field']) + '\n')
        for bits, field in status:
            out.write(f"{bits}\t{field.replace('``', '')}\n")
    print(f"tap: {len(rows)} instructions, IDCODE 0x{idcode:08X}, MBIST_STATUS {status_bits} bits in {len(status)} fields, "
          f"written to {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    chains = commands.add_parser('chains')
    chains.add_argument('--chains', type=Path, required=True)
    chains.add_argument('--summary', type=Path, required=True)
    chains.add_argument('--output', type=Path, required=True)
    tap = commands.add_parser('tap')
    tap.add_argument('--rtl', type=Path, required=True)
    tap.add_argument('--doc', type=Path, required=True)
    tap.add_argument('--netlist', type=Path, help='netlist whose TAP register must match the RTL')
    tap.add_argument('--output', type=Path, required=True)
    args = parser.parse_args()
    if args.command == 'chains':
        write_chains(args)
    else:
        write_tap(args)


if __name__ == '__main__':
    main()
