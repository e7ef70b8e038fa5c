#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / 'model'))

import channel  # noqa: E402
import fusilier_model as fm  # noqa: E402

PACKAGE = ROOT / 'rtl' / 'fusilier_pkg.sv'

# Off-peak match count at most 40 for any shift, whatever the idle samples give,
# and no pattern that closes the raw eye of the turbid channel.
PREAMBLE = (0x5F756066, 0x999A866A)

# The raw correlator sees the turbid channel without equalization. With the
# first preamble tried it missed about 7 % of bursts at the reset threshold of
# 60, and this one still reaches only 60 in its worst noise draws, so the
# turbid cases use 56.
PRE_TURBID = 0x38

# An FFE step of 2^-10 lets the pre-cursor taps converge within one training
# burst; at the reset step of 2^-11 short bursts kept payload errors.
MU_CASES = 0x24

# Trained taps stay within 0.5625 of the default profile on these channels.
# Since the first RLS step after a restart scales P by the signal peak, the
# workload's combining weights settle lower and its FFE main taps take up
# the gain, 0.525 from the default (was 0.48), with no payload error.
FFE_DRIFT_LIMIT = 0x2400

# One pulse shape on all three apertures, so that the three FFE outputs, and
# with them the inputs of the RLS engine, are nearly collinear. The case takes
# the seed of the sweep whose first RLS iteration after the restart moves a
# weight furthest, which reaches the Q2.13 limit in the reference model.
ONE_PULSE = channel.Channel(
    pulses=(channel.TURBID.pulses[1],) * 3,
    main=channel.TURBID.main,
    gains=channel.TURBID.gains,
    amplitude=channel.TURBID.amplitude,
)
ONE_PULSE_SEEDS = range(2001, 2013)
WEIGHT_LIMITS = (-2 ** 15, 2 ** 15 - 1)

MIN_GAP = 32
IDLE_BEFORE = 64
TAIL = 256

# The derivative's cases carry its 7-bit node ID and are named with this prefix.
DERIVATIVE_NODE_BITS = 7
DERIVATIVE_PREFIX = 'n128_'

# REGISTERS
ADDR_CTRL = 0x01
ADDR_MU = 0x05
ADDR_AMP = 0x06
ADDR_RLS = 0x07
ADDR_RLS_PINIT = 0x08
ADDR_PRE = 0x09
ADDR_TRAIN = 0x0A
ADDR_PAYLOAD = 0x0B
ADDR_MEM_ADDR = 0x50
ADDR_MEM_CMD = 0x51
ADDR_MEM_DATA = (0x52, 0x53, 0x54)
ADDR_SNAP = 0x58

MEM_FFE_BANK = (3, 4, 5)
MEM_DFE_BANK = 6
MEM_CMD_WRITE = 2

CTRL_ALL = (fm.CTRL_RX_EN | fm.CTRL_FFE_ADAPT | fm.CTRL_DFE_ADAPT | fm.CTRL_RLS_EN
            | fm.CTRL_SAVE_EN | fm.CTRL_RESTORE_EN)


@dataclass
class Plan:
    node: int
    link: channel.Channel
    gap: int = MIN_GAP  # idle symbols before the preamble
    lost: bool = False


@dataclass
class Case:
    name: str
    seed: int
    registers: fm.Registers
    plans: list
    noise: channel.Noise = channel.RECEIVER_NOISE
    snapshot: bool = False
    preload: tuple = ()  # nodes whose profile the setup writes over SPI
    written: bool = False  # setup writes trained taps and weights, no adaptation
    error_free: bool = True
    delay: int = 1
    trace: bool = False  # also write the weights of every RLS iteration
    node_bits: int = fm.NODE_ID_BITS
    final_node: int = None  # NODE[7:0] that the last burst must leave


# The default tap sits on s[2n + 2 - T/2], so d[n] decides the symbol sent one
# or two symbols before the one the correlator and header see at n. The
# transmitter shortens the guard by that much to keep training on its reference.
def decision_delay(ffe_taps):
    centre = 2 - ffe_taps // 2
    return -(centre // 2)


def memory_writes(memory, address, value):
    writes = [(ADDR_MEM_ADDR, memory << 8 | address)]
    for index, register in enumerate(ADDR_MEM_DATA):
        writes.append((register, (value >> (24 * index)) & 0xFFFFFF))
    writes.append((ADDR_MEM_CMD, MEM_CMD_WRITE))
    return writes


def training_bits(store, symbols):
    return [(store[2 + i // 32] >> (i % 32)) & 1 for i in range(symbols)]


def transmit(case, store, rng):
    registers = case.registers
    training = training_bits(store, registers.train_symbols)
    guard_symbols = fm.GUARD_SYMBOLS - case.delay
    header_symbols = fm.Positions(case.node_bits).header
    burst_symbols = (fm.PREAMBLE_SYMBOLS + header_symbols + guard_symbols
                     + registers.train_symbols + registers.payload_symbols)
    symbols = sum(plan.gap for plan in case.plans) + len(case.plans) * burst_symbols + TAIL
    stream = channel.Stream(symbols + (-symbols) % 4, rng, case.noise)

    expected = []
    position = 0
    for plan in case.plans:
        position += plan.gap
        preamble = [(PREAMBLE[i // 32] >> (i % 32)) & 1 for i in range(fm.PREAMBLE_SYMBOLS)]
        if plan.lost:
            preamble = [bit ^ 1 if i % 4 == 1 else bit for i, bit in enumerate(preamble)]
        header = [(plan.node >> (i // 2)) & 1 for i in range(header_symbols)]
        guard = [int(bit) for bit in rng.integers(0, 2, guard_symbols)]
        payload = [int(bit) for bit in rng.integers(0, 2, registers.payload_symbols)]
        stream.add(position, preamble + header + guard + training + payload, plan.link)
        if not plan.lost:
            expected.append((position + fm.PREAMBLE_SYMBOLS - 1, plan.node, payload))
        position += burst_symbols
    early, late = stream.samples()
    return early, late, expected


def build(case, ffe_taps):
    case.delay = decision_delay(ffe_taps)
    rng = np.random.default_rng(case.seed)
    registers = case.registers
    words = registers.train & 0xFF
    store = list(PREAMBLE) + [int(v) for v in rng.integers(0, 2 ** 32, words, dtype=np.uint64)]
    early, late, expected = transmit(case, store, rng)

    node_bits = case.node_bits
    model = fm.FusilierModel(registers, store, ffe_taps, node_bits)
    training = fm.Registers(**{**registers.__dict__, 'ctrl': CTRL_ALL})
    for node in case.preload:
        trained = trained_model(training, store, ffe_taps, node_bits, node, channel.TURBID,
                                channel.RECEIVER_NOISE)
        model.ffe_bank, model.dfe_bank = trained.ffe_bank, trained.dfe_bank
        model.pvalid |= 1 << node
    preload_banks = ([dict(bank) for bank in model.ffe_bank], dict(model.dfe_bank))
    written = None
    if case.written:
        plan = case.plans[0]
        weights = combining_weights(plan.link, registers)
        adapting = fm.Registers(**{**registers.__dict__, 'ctrl': fm.CTRL_RX_EN | fm.CTRL_FFE_ADAPT
                                   | fm.CTRL_DFE_ADAPT})
        trained = trained_model(adapting, store, ffe_taps, node_bits, plan.node, plan.link,
                                channel.RECEIVER_NOISE, weights)
        written = (trained.coeffs, trained.weights, trained.dfe)
        model.coeffs = [list(row) for row in trained.coeffs]
        model.weights = list(trained.weights)
        model.dfe = list(trained.dfe)
    bursts = model.run(early, late)

    # same stream with the default profile and no adaptation
    frozen = fm.Registers(**{**registers.__dict__, 'ctrl': fm.CTRL_RX_EN})
    reference = fm.FusilierModel(frozen, store, ffe_taps, node_bits).run(early, late)
    return store, early, late, model, bursts, expected, (preload_banks, written), reference


# Preloaded and written profiles are what one training burst leaves.
def trained_model(registers, store, ffe_taps, node_bits, node, link, noise, weights=None):
    rng = np.random.default_rng(channel.SEED_BURSTS + node)
    case = Case('preload', 0, registers, [Plan(node, link, IDLE_BEFORE)], noise=noise,
                delay=decision_delay(ffe_taps), node_bits=node_bits)
    early, late, _ = transmit(case, store, rng)
    model = fm.FusilierModel(registers, store, ffe_taps, node_bits)
    if weights:
        model.weights = list(weights)
    model.run(early, late)
    return model


# Weights in proportion to the aperture gains, scaled so that the main cursor
# reaches AMP, as maximum-ratio combining would set them.
def combining_weights(link, registers):
    main = link.amplitude * 2 ** 14 / 2 ** 10
    power = sum(gain * gain for gain in link.gains)
    scale = (registers.amp & 0xFFF) / (main * power)
    return [round(gain * scale * 2 ** 13) for gain in link.gains]


def register_writes(case, profiles):
    registers = case.registers
    reset = fm.Registers()
    writes = []
    (ffe_bank, dfe_bank), written = profiles
    pvalid = 0
    for node in case.preload:
        for address in (2 * node, 2 * node + 1):
            for i in range(3):
                writes += memory_writes(MEM_FFE_BANK[i], address, ffe_bank[i][address])
            writes += memory_writes(MEM_DFE_BANK, address, dfe_bank[address])
        pvalid |= 1 << node
    for group, address in enumerate(fm.Positions(case.node_bits).pvalid_addresses()):
        if (pvalid >> (16 * group)) & 0xFFFF:
            writes.append((address, (pvalid >> (16 * group)) & 0xFFFF))
    for address, name in ((ADDR_MU, 'mu'), (ADDR_AMP, 'amp'), (ADDR_RLS, 'rls'),
                          (ADDR_RLS_PINIT, 'rls_pinit'), (ADDR_PRE, 'pre')):
        if getattr(registers, name) != getattr(reset, name):
            writes.append((address, getattr(registers, name)))
    writes.append((ADDR_TRAIN, registers.train))
    writes.append((ADDR_PAYLOAD, registers.payload))
    if written:
        coeffs, weights, taps = written
        for i in range(3):
            for k, value in enumerate(coeffs[i]):
                writes.append((fm.ADDR_FFE + 16 * i + k, fm.to_unsigned(value, 16)))
            writes.append((fm.ADDR_W0 + i, fm.to_unsigned(weights[i], 16)))
        for k in range(1, fm.DFE_TAPS + 1):
            writes.append((fm.ADDR_B1 + k - 1, fm.to_unsigned(taps[k], 10)))
    if case.snapshot:
        writes.append((ADDR_SNAP, 0x000001))
    writes.append((ADDR_CTRL, registers.ctrl))
    return [address << 24 | data for address, data in writes]


def expected_values(model, ffe_taps, bursts):
    values = model.register_values()
    entries = [ffe_taps, len(bursts), sum(len(burst.decisions) for burst in bursts)]
    entries += [values[fm.ADDR_NODE], values[fm.ADDR_PVALID_LO], values[fm.ADDR_PVALID_HI]]
    entries += [values[fm.ADDR_W0 + i] for i in range(3)]
    entries += [values[fm.ADDR_B1 + k] for k in range(fm.DFE_TAPS)]
    entries += [values[fm.ADDR_FFE + 16 * i + k] for i in range(3) for k in range(ffe_taps)]
    entries.append(values[fm.ADDR_IRQ_STATUS])

    # The wider node ID adds its lines at the end, where the base's reader
    # does not look.
    if model.node_bits != fm.NODE_ID_BITS:
        entries += [values[address] for address in model.positions.pvalid_addresses()[2:]]
        entries.append(values[fm.ADDR_ID])
    return entries


def saved_words(model):
    entries = []
    for node in range(model.nodes):
        if not model.pvalid >> node & 1:
            continue
        for address in (2 * node, 2 * node + 1):
            for i in range(3):
                entries.append(MEM_FFE_BANK[i] << 72 | address << 64 | model.ffe_bank[i][address])
            entries.append(MEM_DFE_BANK << 72 | address << 64 | model.dfe_bank[address])
    return entries


def package_ffe_taps():
    match = re.search(r'localparam\s+int\s+FFE_TAPS\s*=\s*(\d+)', PACKAGE.read_text())
    if not match:
        sys.exit(f'FFE_TAPS not found in {PACKAGE}')
    return int(match.group(1))


def write_hex(path, digits, entries, command):
    with open(path, 'w') as handle:
        handle.write(f'// generated by {command}\n')
        handle.write(f'{len(entries):0{digits}X}\n')
        for entry in entries:
            handle.write(f'{entry:0{digits}X}\n')


def pack_pairs(early, late):
    entries = []
    for n in range(len(early)):
        entry = 0
        for i in range(3):
            pair = fm.to_unsigned(late[n][i], 6) << 6 | fm.to_unsigned(early[n][i], 6)
            entry |= pair << (12 * i)
        entries.append(entry)
    return entries


def pack_decisions(bursts):
    flat = [d for burst in bursts for d in burst.decisions]
    words = []
    for j in range(0, len(flat), 16):
        words.append(sum(bit << i for i, bit in enumerate(flat[j:j + 16])))
    return words


# RLS TRACE
# Records every iteration of the reference model's engine as (first after a
# restart, new weights), in the order of the captures.
class RlsTrace:

    def __init__(self):
        self.iterations = []
        self.original = fm.rls_iteration

    def __enter__(self):
        def traced(p, *arguments):
            p_new, w_new = self.original(p, *arguments)
            self.iterations.append((p[2], tuple(fm.to_signed(v, 16) for v in w_new)))
            return p_new, w_new
        fm.rls_iteration = traced
        return self

    def __exit__(self, *_):
        fm.rls_iteration = self.original


# The captures of a burst come every 16 symbols of its training, and of its
# payload with DD_ADAPT; the weights of capture m are in force from m + 16.
def weight_windows(model, bursts, iterations):
    regs = model.regs
    symbols = regs.train_symbols
    if regs.ctrl & fm.CTRL_DD_ADAPT:
        symbols += regs.payload_symbols
    captures = [burst.n0 + model.positions.train_start + index for burst in bursts
                for index in range(0, symbols, fm.RLS_INTERVAL)]
    if len(captures) != len(iterations):
        return None
    return [(m + fm.RLS_WEIGHT_DELAY, first, weights)
            for m, (first, weights) in zip(captures, iterations)]


def first_iteration_peak(case, ffe_taps):
    with RlsTrace() as trace:
        build(case, ffe_taps)
    firsts = [weights for first, weights in trace.iterations if first]
    return max((abs(w) for weights in firsts for w in weights), default=0)


def one_pulse_seed(ffe_taps, make_case):
    peaks = []
    for seed in ONE_PULSE_SEEDS:
        case = make_case(seed)
        peaks.append((first_iteration_peak(case, ffe_taps), seed))
    limited = [seed for peak, seed in peaks if peak >= 2 ** 15 - 1]
    print(f'{case.name} sweep: first RLS iteration at the Q2.13 limit for seeds {limited}, '
          f'{len(limited)} of {len(peaks)}; peaks {[peak for peak, _ in peaks]}')
    return max(peaks, key=lambda entry: (entry[0], -entry[1]))[1]


def generate(case, ffe_taps, out, command):
    with RlsTrace() as trace:
        store, early, late, model, bursts, expected, profiles, reference = build(case, ffe_taps)
    failures = []
    nodes = [plan.node for plan in case.plans] + list(case.preload)
    outside = [node for node in nodes if not 0 <= node < model.nodes]
    if outside:
        failures.append(f'node IDs {outside} do not fit in {case.node_bits} bits')

    # DETECTION
    found = [(burst.n0, burst.node) for burst in bursts]
    wanted = [(n0, node) for n0, node, _ in expected]
    if found != wanted:
        failures.append(f'bursts found {found}, sent {wanted}')
    if model.pending_left:
        failures.append(f'{model.pending_left} updates still pending at the end of the stream')

    # BIT ERRORS
    errors = 0
    total = 0
    lines = []
    for burst, (_, node, payload) in zip(bursts, expected):
        wrong = sum(1 for d, bit in zip(burst.decisions, payload) if d != bit)
        errors += wrong
        total += len(payload)
        lines.append(f'  burst n0={burst.n0} node={node} valid={burst.profile_valid} '
                     f'errors {wrong}/{len(payload)}')
    ber = errors / total if total else float('nan')
    untrained = sum(1 for burst, (_, _, payload) in zip(reference, expected)
                    for d, bit in zip(burst.decisions, payload) if d != bit)
    print(f'{case.name}: {len(bursts)} bursts, {len(early)} symbols, '
          f'BER {ber:.2e} ({errors}/{total}), without adaptation {untrained / total:.2e}')
    print('\n'.join(lines))
    print(f'  weights {[fm.to_signed(w, 16) for w in model.weights]} '
          f'dfe {model.dfe[1:]}')
    for i in range(3):
        print(f'  ffe{i} {model.coeffs[i]}')
    if case.error_free and errors:
        failures.append(f'{errors} payload decisions differ from the bits sent')
    default = fm.default_coeffs(ffe_taps)
    drift = max(abs(c - default[k]) for row in model.coeffs for k, c in enumerate(row))
    if drift > FFE_DRIFT_LIMIT:
        failures.append(f'an FFE coefficient moved {drift} from the default profile')
    node = model.register_values()[fm.ADDR_NODE] & 0xFF
    print(f'  NODE[7:0] {node:02X}, profile valid {model.pvalid:0{model.nodes // 4}X}')
    if case.final_node is not None and node != case.final_node:
        failures.append(f'NODE[7:0] reads {node:02X} after the last burst, expected {case.final_node:02X}')

    # FILES
    write_hex(out / f'{case.name}_train.hex', 8, store, command)
    write_hex(out / f'{case.name}_regs.hex', 8, register_writes(case, profiles), command)
    write_hex(out / f'{case.name}_stream.hex', 9, pack_pairs(early, late), command)
    write_hex(out / f'{case.name}_decisions.hex', 4, pack_decisions(bursts), command)
    write_hex(out / f'{case.name}_expect.hex', 8, expected_values(model, ffe_taps, bursts), command)
    write_hex(out / f'{case.name}_banks.hex', 20, saved_words(model), command)
    burst_entries = [burst.n0 << 48 | burst.first_payload << 32 | len(burst.decisions) << 16
                     | burst.profile_valid << case.node_bits | burst.node for burst in bursts]
    write_hex(out / f'{case.name}_bursts.hex', 16, burst_entries, command)
    if case.trace:
        windows = weight_windows(model, bursts, trace.iterations)
        if windows is None:
            failures.append(f'{len(trace.iterations)} RLS iterations do not match the captures of the bursts')
            windows = []
        for start, first, weights in windows:
            if first:
                print(f'  first iteration after the restart: weights {list(weights)} from symbol {start}')
        entries = [start << 52 | first << 48 | sum(fm.to_unsigned(w, 16) << (32 - 16 * i)
                                                  for i, w in enumerate(weights))
                   for start, first, weights in windows]
        write_hex(out / f'{case.name}_weights.hex', 16, entries, command)
    return failures


def one_pulse_case(seed):
    return Case(
        name='one_pulse',
        seed=seed,
        registers=fm.Registers(ctrl=CTRL_ALL, mu=MU_CASES, pre=PRE_TURBID, train=8, payload=1),
        plans=[Plan(7, ONE_PULSE, IDLE_BEFORE)],
        error_free=False,
        trace=True,
    )


def cases(ffe_taps):
    workload = Case(
        name='workload',
        seed=channel.SEED_WORKLOAD,
        registers=fm.Registers(ctrl=CTRL_ALL | fm.CTRL_DD_ADAPT, mu=MU_CASES, pre=PRE_TURBID,
                               train=8, payload=128),
        plans=[Plan(3, channel.TURBID, IDLE_BEFORE)],
        snapshot=True,
    )
    bursts = Case(
        name='bursts',
        seed=channel.SEED_BURSTS,
        registers=fm.Registers(ctrl=CTRL_ALL, mu=MU_CASES, pre=PRE_TURBID, train=8, payload=4),
        plans=[
            Plan(5, channel.TURBID, IDLE_BEFORE),
            Plan(9, channel.CLEAR),
            Plan(5, channel.TURBID, lost=True),
            Plan(5, channel.TURBID),
            Plan(9, channel.CLEAR, 200),
            Plan(17, channel.TURBID),
            Plan(12, channel.TURBID),
        ],
        preload=(12,),
    )
    common_noise = Case(
        name='common_noise',
        seed=channel.SEED_COMMON_NOISE,
        registers=fm.Registers(ctrl=CTRL_ALL | fm.CTRL_DD_ADAPT, mu=MU_CASES, train=8, payload=64),
        plans=[Plan(0, channel.COMMON, IDLE_BEFORE)],
        noise=channel.COMMON_NOISE,
    )
    fixed = Case(
        name='fixed',
        seed=channel.SEED_FIXED,
        registers=fm.Registers(ctrl=fm.CTRL_RX_EN, mu=MU_CASES, pre=PRE_TURBID, train=8, payload=8),
        plans=[Plan(21, channel.CLEAR, IDLE_BEFORE), Plan(21, channel.CLEAR)],
        noise=channel.LOW_SNR,
        written=True,
        error_free=False,
    )
    one_pulse = one_pulse_case(one_pulse_seed(ffe_taps, one_pulse_case))
    return [workload, bursts, common_noise, fixed, one_pulse]


def derivative_one_pulse_case(seed):
    return Case(
        name=DERIVATIVE_PREFIX + 'one_pulse',
        seed=seed,
        registers=fm.Registers(ctrl=CTRL_ALL, mu=MU_CASES, pre=PRE_TURBID, train=8, payload=1),
        plans=[Plan(71, ONE_PULSE, IDLE_BEFORE)],
        error_free=False,
        trace=True,
        node_bits=DERIVATIVE_NODE_BITS,
    )


# The base's cases come again with the 7-bit node ID, mostly to nodes above 31.
# Nodes 5, 37, 69 and 101 differ only in ID bits 5 and 6, and node 37 is also
# sent while node 5 holds a profile, so a receiver that drops the upper bits
# restores the wrong profile.
def derivative_cases(ffe_taps):
    bits = DERIVATIVE_NODE_BITS
    prefix = DERIVATIVE_PREFIX
    workload = Case(
        name=prefix + 'workload',
        seed=channel.SEED_WORKLOAD,
        registers=fm.Registers(ctrl=CTRL_ALL | fm.CTRL_DD_ADAPT, mu=MU_CASES, pre=PRE_TURBID,
                               train=8, payload=128),
        plans=[Plan(83, channel.TURBID, IDLE_BEFORE)],
        snapshot=True,
        node_bits=bits,
    )
    bursts = Case(
        name=prefix + 'bursts',
        seed=channel.SEED_BURSTS,
        registers=fm.Registers(ctrl=CTRL_ALL, mu=MU_CASES, pre=PRE_TURBID, train=8, payload=4),
        plans=[
            Plan(0, channel.TURBID, IDLE_BEFORE),
            Plan(31, channel.CLEAR),
            Plan(32, channel.TURBID, lost=True),
            Plan(32, channel.TURBID),
            Plan(31, channel.CLEAR, 200),
            Plan(127, channel.TURBID),
            Plan(100, channel.TURBID),
        ],
        preload=(100,),
        final_node=0x80 | 100,
        node_bits=bits,
    )
    header = Case(
        name=prefix + 'header',
        seed=channel.SEED_HEADER,
        registers=fm.Registers(ctrl=CTRL_ALL, mu=MU_CASES, pre=PRE_TURBID, train=8, payload=4),
        plans=[
            Plan(5, channel.TURBID, IDLE_BEFORE),
            Plan(37, channel.TURBID),
            Plan(69, channel.CLEAR),
            Plan(101, channel.TURBID),
            Plan(5, channel.TURBID),
        ],
        final_node=0x85,
        node_bits=bits,
    )
    unsaved = Case(
        name=prefix + 'unsaved',
        seed=channel.SEED_UNSAVED,
        registers=fm.Registers(ctrl=CTRL_ALL, mu=MU_CASES, pre=PRE_TURBID, train=8, payload=4),
        plans=[Plan(37, channel.TURBID, IDLE_BEFORE)],
        preload=(5,),
        final_node=0x25,
        node_bits=bits,
    )
    common_noise = Case(
        name=prefix + 'common_noise',
        seed=channel.SEED_COMMON_NOISE,
        registers=fm.Registers(ctrl=CTRL_ALL | fm.CTRL_DD_ADAPT, mu=MU_CASES, train=8, payload=64),
        plans=[Plan(64, channel.COMMON, IDLE_BEFORE)],
        noise=channel.COMMON_NOISE,
        node_bits=bits,
    )
    fixed = Case(
        name=prefix + 'fixed',
        seed=channel.SEED_FIXED,
        registers=fm.Registers(ctrl=fm.CTRL_RX_EN, mu=MU_CASES, pre=PRE_TURBID, train=8, payload=8),
        plans=[Plan(85, channel.CLEAR, IDLE_BEFORE), Plan(85, channel.CLEAR)],
        noise=channel.LOW_SNR,
        written=True,
        error_free=False,
        node_bits=bits,
    )
    one_pulse = derivative_one_pulse_case(one_pulse_seed(ffe_taps, derivative_one_pulse_case))
    return [workload, bursts, header, unsaved, common_noise, fixed, one_pulse]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--ffe-taps', type=int, default=None)
    parser.add_argument('--out', type=Path, default=ROOT / 'tests' / 'cases')
    parser.add_argument('--only', nargs='+', metavar='CASE', help='write only these cases')
    args = parser.parse_args()
    ffe_taps = args.ffe_taps or package_ffe_taps()
    command = 'python3 tests/gen_cases.py'
    if args.ffe_taps:
        command += f' --ffe-taps {args.ffe_taps}'
    args.out.mkdir(parents=True, exist_ok=True)
    failed = False
    every_case = cases(ffe_taps) + derivative_cases(ffe_taps)
    unknown = set(args.only or ()) - {case.name for case in every_case}
    if unknown:
        print(f'FAIL unknown cases {sorted(unknown)}')
        return 1
    for case in every_case:
        if args.only and case.name not in args.only:
            continue
        for failure in generate(case, ffe_taps, args.out, command):
            print(f'FAIL {case.name}: {failure}')
            failed = True
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
