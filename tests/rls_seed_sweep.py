#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / 'model'))

import channel  # noqa: E402
import fusilier_model as fm  # noqa: E402

PREAMBLE = (0x5F756066, 0x999A866A)
CTRL = (fm.CTRL_RX_EN | fm.CTRL_FFE_ADAPT | fm.CTRL_DFE_ADAPT | fm.CTRL_RLS_EN
        | fm.CTRL_SAVE_EN | fm.CTRL_RESTORE_EN | fm.CTRL_DD_ADAPT)
REGISTERS = dict(ctrl=CTRL, mu=0x24, pre=0x38, train=8)
FFE_TAPS = 6
IDLE = 64
TAIL = 256
NODE = 3
WEIGHT_LIMITS = (0x7FFF, -0x8000)


def one_pulse(link, aperture):
    return channel.Channel(pulses=(link.pulses[aperture],) * 3, main=link.main,
                           gains=link.gains, amplitude=link.amplitude)


def links():
    committed = [('turbid', channel.TURBID, channel.RECEIVER_NOISE),
                 ('clear', channel.CLEAR, channel.RECEIVER_NOISE),
                 ('common', channel.COMMON, channel.COMMON_NOISE)]
    shared = []
    for name, link in (('turbid', channel.TURBID), ('clear', channel.CLEAR)):
        for aperture in range(3):
            shared.append((f'{name} pulse {aperture} x3', one_pulse(link, aperture),
                           channel.RECEIVER_NOISE))
    return committed + shared


# Weight writes of the RLS engine, as the model issues them.
writes = []
iteration = fm.rls_iteration


def recorded_iteration(*arguments):
    p, w_new = iteration(*arguments)
    writes.append(w_new)
    return p, w_new


fm.rls_iteration = recorded_iteration


def run(link, noise, seed, payload_blocks):
    registers = fm.Registers(**REGISTERS, payload=payload_blocks)
    rng = np.random.default_rng(seed)
    store = list(PREAMBLE) + [int(v) for v in rng.integers(0, 2 ** 32, registers.train, dtype=np.uint64)]

    # one burst, the guard shortened by the decision delay of the default tap
    guard = fm.GUARD_SYMBOLS - 1
    preamble = [(PREAMBLE[i // 32] >> (i % 32)) & 1 for i in range(fm.PREAMBLE_SYMBOLS)]
    header = [(NODE >> (i // 2)) & 1 for i in range(fm.HEADER_SYMBOLS)]
    training = [(store[2 + i // 32] >> (i % 32)) & 1 for i in range(registers.train_symbols)]
    payload = [int(bit) for bit in rng.integers(0, 2, registers.payload_symbols)]
    bits = preamble + header + [int(bit) for bit in rng.integers(0, 2, guard)] + training + payload
    stream = channel.Stream(IDLE + len(bits) + TAIL, rng, noise)
    stream.add(IDLE, bits, link)
    early, late = stream.samples()

    model = fm.FusilierModel(registers, store, FFE_TAPS)
    writes.clear()
    bursts = model.run(early, late)
    signed = [[fm.to_signed(value, 16) for value in w] for w in writes]
    at_limit = sum(1 for w in signed if any(value in WEIGHT_LIMITS for value in w))
    peak = max((abs(value) for w in signed for value in w), default=0)
    errors = sum(1 for burst in bursts for d, bit in zip(burst.decisions, payload) if d != bit)
    return len(bursts), len(writes), at_limit, peak, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seeds', type=int, default=24)
    parser.add_argument('--payload-blocks', type=int, default=16)
    arguments = parser.parse_args()

    failures = 0
    print(f'{"channel":20s} {"seeds":>5s} {"at limit":>8s} {"largest weight":>14s} {"bit errors":>10s}')
    for name, link, noise in links():
        saturated = []
        largest = 0
        bit_errors = 0
        for seed in range(1, arguments.seeds + 1):
            found, iterations, at_limit, peak, errors = run(link, noise, seed, arguments.payload_blocks)
            if found != 1 or iterations == 0:
                print(f'FAIL {name} seed {seed}: {found} bursts found, {iterations} RLS iterations')
                failures += 1
            if at_limit:
                saturated.append(seed)
            largest = max(largest, peak)
            bit_errors += errors
        failures += len(saturated)
        print(f'{name:20s} {arguments.seeds:5d} {len(saturated):8d} {largest / 2 ** 13:14.3f} {bit_errors:10d}'
              + (f'  seeds {saturated}' if saturated else ''))
    print(f'SWEEP {"PASS" if failures == 0 else "FAIL"} ({failures} runs with a weight at the limit of Q2.13 or no burst)')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
