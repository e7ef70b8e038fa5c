#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / 'tests' / 'cases'

FULL = 0xFFFFFF

# VARIANTS
VARIANTS = {
    'fusilier': {'node_id_bits': 5, 'chip_id': 0x46D501, 'cases': ''},
    'fusilier128': {'node_id_bits': 7, 'chip_id': 0x46D581, 'cases': 'n128_'},
}

# REGISTER MAP
# Address, name, reset value and the bits that a write sets, from the
# interface note's register map. Pulse fields read 0, so they are left out
# of the written bits.
REGISTERS = [
    (0x01, 'CTRL', 0x000000, 0x00077F),
    (0x02, 'STATUS', 0x000000, 0),
    (0x03, 'IRQ_STATUS', 0x000000, 0),
    (0x04, 'IRQ_EN', 0x000000, 0x00007F),
    (0x05, 'MU', 0x000023, 0x000077),
    (0x06, 'AMP', 0x000100, 0x000FFF),
    (0x07, 'RLS', 0x000004, 0x000007),
    (0x08, 'RLS_PINIT', 0x004000, 0xFFFFFF),
    (0x09, 'PRE', 0x00003C, 0x00007F),
    (0x0A, 'TRAIN', 0x000008, 0x0000FF),
    (0x0B, 'PAYLOAD', 0x000010, 0x0000FF),
    (0x0C, 'NODE', 0x000000, 0),
    (0x0D, 'PVALID_LO', 0x000000, 0x00FFFF),
    (0x0E, 'PVALID_HI', 0x000000, 0x00FFFF),
    (0x0F, 'EB', 0x000000, 0),
    (0x10, 'W0', 0x000AAB, 0x00FFFF),
    (0x11, 'W1', 0x000AAB, 0x00FFFF),
    (0x12, 'W2', 0x000AAB, 0x00FFFF),
] + [(0x18 + k, f'B{k + 1}', 0x000000, 0x0003FF) for k in range(8)] + [
    (0x50, 'MEM_ADDR', 0x000000, 0x000FFF),
    (0x51, 'MEM_CMD', 0x000000, 0),
    (0x52, 'MEM_DATA0', 0x000000, 0xFFFFFF),
    (0x53, 'MEM_DATA1', 0x000000, 0xFFFFFF),
    (0x54, 'MEM_DATA2', 0x000000, 0x00FFFF),
    (0x58, 'SNAP', 0x000000, 0x00FF07),
    (0x59, 'SNAP_STATUS', 0x000000, 0),
    (0x60, 'BIST_CTRL', 0x000000, 0x00001E),
    (0x61, 'BIST_STATUS', 0x000000, 0),
]
ADDR_PVALID_2 = 0x68
ADDR_FFE = 0x20
ADDR_MEM_ADDR = 0x50
ADDR_MEM_DATA = (0x52, 0x53, 0x54)

# STATE REGISTERS
# Compared only in the bits that the traffic cannot change: lock and release,
# no BIST, freeze or memory access under way, no buffer, freeze or memory
# error, and BIST done without a failure. BIST_DONE was cleared after BIST.
# IRQ_STATUS bits 1:0 and BURST_STATE follow the bursts, EB the alignment.
STATE_COMPARE = {
    0x02: (0x00038F, 0x00000F),
    0x03: (0x00007C, 0x000000),
    0x0F: (0x000000, 0x000000),
    0x59: (0x000100, 0x000000),
    0x61: (0xFFFFFF, 0x000100),
}

# MEMORIES
# Number, depth and width of each SRAM behind MEM_ADDR. The profile banks
# hold two words per node.
TRAINING = 7


def memories(node_id_bits):
    bank = 2 ** (node_id_bits + 1)
    return [(0, 256, 48), (1, 256, 48), (2, 256, 48), (3, bank, 64), (4, bank, 64),
            (5, bank, 64), (6, bank, 64)]


# Each known word is a rotation of one pattern with both values in every
# nibble position, and lies at the top address, so the highest address bit
# and every data bit are driven.
PATTERN = 0x96C35A0FE1D24B78


def known_word(memory, width):
    shift = 8 * memory
    word = ((PATTERN << shift) | (PATTERN >> (64 - shift))) & (2 ** 64 - 1)
    return word & (2 ** width - 1)


def read_case(path):
    if not path.exists():
        sys.exit(f'{path.relative_to(ROOT)} is missing')
    values = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith('//'):
            continue
        values.append(int(line, 16))
    if not values or values[0] != len(values) - 1:
        sys.exit(f'{path}: the count line does not match the entries')
    return values[1:]


def ffe_taps():
    text = (ROOT / 'rtl' / 'fusilier_pkg.sv').read_text()
    for line in text.splitlines():
        words = line.replace(';', ' ').split()
        if words[:4] == ['localparam', 'int', 'FFE_TAPS', '=']:
            return int(words[4])
    sys.exit('FFE_TAPS not found in rtl/fusilier_pkg.sv')


def build(variant):
    facts = VARIANTS[variant]
    prefix = facts['cases']
    taps = ffe_taps()
    expect = read_case(CASES / f'{prefix}fixed_expect.hex')
    if expect[0] != taps:
        sys.exit(f'{prefix}fixed_expect.hex is for {expect[0]} FFE taps, the package has {taps}')
    writes = read_case(CASES / f'{prefix}fixed_regs.hex')
    training = read_case(CASES / f'{prefix}fixed_train.hex')

    # listed registers with reset values and written bits
    table = {0x00: ('ID', facts['chip_id'], 0)}
    for address, name, reset, written in REGISTERS:
        table[address] = (name, reset, written)
    for i in range(3):
        for k in range(taps):
            reset = 0x004000 if k == taps // 2 - 1 else 0
            table[ADDR_FFE + 16 * i + k] = (f'FFE_{i}_{k}', reset, 0x00FFFF)
    for index in range(2 ** facts['node_id_bits'] // 16 - 2):
        table[ADDR_PVALID_2 + index] = (f'PVALID_{index + 2}', 0, 0x00FFFF)
    values = {address: reset for address, (_, reset, _) in table.items()}

    # case writes in file order, then the known words
    def write(address, data):
        if address in table:
            values[address] = data & table[address][2]

    for entry in writes:
        write(entry >> 24 & 0x7F, entry & FULL)
    words = []
    for memory, depth, width in memories(facts['node_id_bits']):
        word = known_word(memory, width)
        words.append((memory, depth - 1, word))
        write(ADDR_MEM_ADDR, memory << 8 | (depth - 1))
        for index, address in enumerate(ADDR_MEM_DATA):
            write(address, word >> (24 * index) & FULL)
    words.append((TRAINING, len(training) - 1, training[-1]))

    # compare masks
    node_valid_bit = facts['node_id_bits']
    compare = dict(STATE_COMPARE)
    compare[0x0C] = ((FULL << node_valid_bit) & 0xFF, 0)
    entries = []
    for address in sorted(table):
        mask, value = compare.get(address, (FULL, values[address]))
        entries.append(address << 48 | mask << 24 | value)
    word_entries = [memory << 72 | address << 64 | word for memory, address, word in words]
    return entries, word_entries


def write_hex(path, digits, entries, variant):
    command = f'python3 tests/gen_bin_screen.py --variant {variant}'
    with open(path, 'w') as handle:
        handle.write(f'// generated by {command}\n')
        handle.write(f'{len(entries):0{digits}X}\n')
        for entry in entries:
            handle.write(f'{entry:0{digits}X}\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--variant', choices=sorted(VARIANTS), default='fusilier')
    parser.add_argument('--out', type=Path, default=CASES)
    args = parser.parse_args()
    entries, words = build(args.variant)
    args.out.mkdir(parents=True, exist_ok=True)
    write_hex(args.out / f'bin_screen_{args.variant}_regs.hex', 14, entries, args.variant)
    write_hex(args.out / f'bin_screen_{args.variant}_words.hex', 20, words, args.variant)
    print(f'{args.variant}: {len(entries)} register reads, {len(words)} SRAM words')
    return 0


if __name__ == '__main__':
    sys.exit(main())
