# Bit-exact model of the Fusilier-DFE datapath and burst controller.

from dataclasses import dataclass, field

from rls import RLS_PINIT_DEFAULT, magnitude, rls_iteration, rls_restart

# BURST FORMAT
PREAMBLE_SYMBOLS = 64
NODE_ID_BITS = 5  # 7 on the derivative
HEADER_SYMBOLS = 2 * NODE_ID_BITS
GUARD_SYMBOLS = 16
TRAIN_START = 27  # first training symbol, from n0
RLS_INTERVAL = 16
HUNT_RESUME = 21  # symbols after the last payload symbol

# RECENTRING
SKIP_SYMBOLS = 4  # dropped by a recentring skip
SKIP_LEAD = 7  # first dropped symbol, from the newest symbol the correlator has counted
LOOKAHEAD = 16  # symbols from a match of preamble bits 0 to 47 to n0
LOOKAHEAD_HOLD = 24  # symbols without recentring after such a match

# UPDATE DELAYS, in symbols from the error to the first symbol that uses it
FFE_UPDATE_DELAY = 8
DFE_TAP1_UPDATE_DELAY = 3
DFE_TAP_UPDATE_DELAY = 4
RLS_WEIGHT_DELAY = 16
RLS_PEAK_START = 11  # first symbol, from n0, in the signal peak after the restart

# RESTORE, first symbol that uses the restored values, from n0
RESTORE_FFE = 14
RESTORE_WEIGHTS = 11
RESTORE_DFE_TAPS = 10
RESTORE_DFE_TAP1 = 9
RESTORE_FIRST = min(RESTORE_FFE, RESTORE_WEIGHTS, RESTORE_DFE_TAPS, RESTORE_DFE_TAP1)

DFE_TAPS = 8
NODES = 1 << NODE_ID_BITS
WEIGHT_DEFAULT = 0x0AAB
COEFF_CENTRE = 0x4000

# REGISTER ADDRESSES
ADDR_ID = 0x00
ADDR_IRQ_STATUS = 0x03
ADDR_NODE = 0x0C
ADDR_PVALID_LO = 0x0D
ADDR_PVALID_HI = 0x0E
ADDR_PVALID = (ADDR_PVALID_LO, ADDR_PVALID_HI, 0x68, 0x69, 0x6A, 0x6B, 0x6C, 0x6D)  # 16 nodes each
ADDR_W0 = 0x10
ADDR_B1 = 0x18
ADDR_FFE = 0x20  # + 16 i + k

# CTRL FIELDS
CTRL_RX_EN = 1 << 0
CTRL_FFE_ADAPT = 1 << 1
CTRL_DFE_ADAPT = 1 << 2
CTRL_RLS_EN = 1 << 3
CTRL_SAVE_EN = 1 << 4
CTRL_RESTORE_EN = 1 << 5
CTRL_DD_ADAPT = 1 << 6

CHIP_ID = {5: 0x46D501, 7: 0x46D581}


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sgn(value):
    return 1 if value >= 0 else -1


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ffe_store_bits(ffe_taps):
    return min(16, 128 // ffe_taps)


def default_coeffs(ffe_taps):
    coeffs = [0] * ffe_taps
    coeffs[ffe_taps // 2 - 1] = COEFF_CENTRE
    return coeffs


# The constants give the positions of a 5-bit node ID. With a wider ID every
# position after the header moves by two symbols for each further bit, and
# all latencies counted from the node ID stay as they are.
@dataclass(frozen=True)
class Positions:
    node_bits: int = NODE_ID_BITS

    @property
    def nodes(self):
        return 1 << self.node_bits

    @property
    def header(self):
        return 2 * self.node_bits

    @property
    def shift(self):
        return self.header - HEADER_SYMBOLS

    @property
    def train_start(self):
        return TRAIN_START + self.shift

    @property
    def restore_ffe(self):
        return RESTORE_FFE + self.shift

    @property
    def restore_weights(self):
        return RESTORE_WEIGHTS + self.shift

    @property
    def restore_dfe_taps(self):
        return RESTORE_DFE_TAPS + self.shift

    @property
    def restore_dfe_tap1(self):
        return RESTORE_DFE_TAP1 + self.shift

    @property
    def restore_first(self):
        return RESTORE_FIRST + self.shift

    @property
    def rls_peak_start(self):
        return RLS_PEAK_START + self.shift

    def pvalid_addresses(self):
        return ADDR_PVALID[:self.nodes // 16]


@dataclass
class Registers:
    ctrl: int = 0
    mu: int = 0x23
    amp: int = 0x100
    rls: int = 0x04
    rls_pinit: int = RLS_PINIT_DEFAULT
    pre: int = 0x3C
    train: int = 0x08
    payload: int = 0x10

    @property
    def step_ffe(self):
        return 1 << (self.mu & 7)

    @property
    def step_dfe(self):
        return 1 << ((self.mu >> 4) & 7)

    @property
    def lambda_exp(self):
        return self.rls & 7

    @property
    def train_symbols(self):
        return 32 * (self.train & 0xFF)

    @property
    def payload_symbols(self):
        return 64 * (self.payload & 0xFF)


@dataclass
class Burst:
    n0: int
    node: int
    profile_valid: int = 0
    first_payload: int = 0
    decisions: list = field(default_factory=list)


class FusilierModel:

    def __init__(self, registers, training_store, ffe_taps=8, node_bits=NODE_ID_BITS):
        self.regs = registers
        self.positions = Positions(node_bits)
        self.node_bits = node_bits
        self.nodes = 1 << node_bits
        self.store = list(training_store) + [0] * (256 - len(training_store))
        self.taps = ffe_taps
        self.coeffs = [default_coeffs(ffe_taps) for _ in range(3)]
        self.weights = [WEIGHT_DEFAULT] * 3
        self.dfe = [0] * (DFE_TAPS + 1)  # index 1..8
        self.p = rls_restart(registers.rls_pinit)
        self.y_peak = 0
        self.peak_from = 0
        self.pvalid = 0
        self.ffe_bank = [dict() for _ in range(3)]
        self.dfe_bank = dict()
        self.last_node = 0
        self.last_node_valid = 0
        self.bursts_completed = 0
        self.irq_status = 0
        self.history = [[0] * ffe_taps for _ in range(3)]
        self.decisions = [0] * DFE_TAPS  # d[n-1] first

    # TRAINING STORE

    def preamble_bit(self, index):
        return (self.store[index // 32] >> (index % 32)) & 1

    def training_bit(self, index):
        word = self.store[2 + index // 32]
        return (word >> (index % 32)) & 1

    # BURST DETECTION

    def find_bursts(self, early, skips=()):
        """skips holds the symbols that carry the skip mark, so that four
        wildcards enter the window ahead of them."""
        pattern = [self.preamble_bit(i) for i in range(PREAMBLE_SYMBOLS)]
        window = [0] * PREAMBLE_SYMBOLS
        bursts = []
        hunt_from = 0
        hold = 0
        self.recentre_allowed = []
        header = self.positions.header
        burst_length = self.positions.train_start + self.regs.train_symbols + self.regs.payload_symbols
        threshold = self.regs.pre & 0x7F
        symbols = len(early)
        for n in range(symbols):
            raw = early[n][0] + early[n][1] + early[n][2]
            if n in skips:
                window = window[SKIP_SYMBOLS + 1:] + [None] * SKIP_SYMBOLS
            else:
                window = window[1:]
            window.append(1 if raw >= 0 else 0)

            # recentring lookahead
            ahead = LOOKAHEAD + sum(1 for i in range(LOOKAHEAD, PREAMBLE_SYMBOLS)
                                    if window[i] is None or window[i] == pattern[i - LOOKAHEAD])
            if ahead >= threshold:
                hold = LOOKAHEAD_HOLD
            elif hold:
                hold -= 1
            self.recentre_allowed.append(n >= hunt_from and hold == 0)

            if n < hunt_from or not self.regs.ctrl & CTRL_RX_EN:
                continue
            matches = sum(1 for i in range(PREAMBLE_SYMBOLS)
                          if window[i] is None or window[i] == pattern[i])
            if matches < threshold:
                continue
            if n + header >= symbols:
                break
            node = 0
            for j in range(self.node_bits):
                pair = [n + 1 + 2 * j, n + 2 + 2 * j]
                total = sum(early[k][i] for k in pair for i in range(3))
                node |= (1 if total >= 0 else 0) << j
            bursts.append(Burst(n0=n, node=node))
            hunt_from = n + burst_length + HUNT_RESUME
        return bursts

    # PROFILES

    def profile_words(self):
        bits = ffe_store_bits(self.taps)
        ffe_words = []
        for i in range(3):
            packed = 0
            for k in range(self.taps):
                upper = to_unsigned(self.coeffs[i][k], 16) >> (16 - bits)
                packed |= upper << (bits * k)
            ffe_words.append((packed & (2 ** 64 - 1), packed >> 64))
        packed = 0
        for k in range(1, DFE_TAPS + 1):
            packed |= to_unsigned(self.dfe[k], 10) << (10 * (k - 1))
        for i in range(3):
            packed |= to_unsigned(self.weights[i], 16) << (80 + 16 * i)
        return ffe_words, (packed & (2 ** 64 - 1), packed >> 64)

    def save(self, node):
        ffe_words, dfe_words = self.profile_words()
        for i in range(3):
            self.ffe_bank[i][2 * node] = ffe_words[i][0]
            self.ffe_bank[i][2 * node + 1] = ffe_words[i][1]
        self.dfe_bank[2 * node] = dfe_words[0]
        self.dfe_bank[2 * node + 1] = dfe_words[1]
        self.pvalid |= 1 << node

    def stored_profile(self, node):
        if not self.pvalid >> node & 1:
            return ([default_coeffs(self.taps) for _ in range(3)],
                    [WEIGHT_DEFAULT] * 3, [0] * (DFE_TAPS + 1))
        bits = ffe_store_bits(self.taps)
        coeffs = []
        for i in range(3):
            packed = self.ffe_bank[i][2 * node] | self.ffe_bank[i][2 * node + 1] << 64
            row = []
            for k in range(self.taps):
                upper = (packed >> (bits * k)) & ((1 << bits) - 1)
                row.append(to_signed(upper << (16 - bits), 16))
            coeffs.append(row)
        packed = self.dfe_bank[2 * node] | self.dfe_bank[2 * node + 1] << 64
        taps = [0] + [to_signed(packed >> (10 * (k - 1)), 10) for k in range(1, DFE_TAPS + 1)]
        weights = [to_signed(packed >> (80 + 16 * i), 16) for i in range(3)]
        return coeffs, weights, taps

    # DATAPATH

    def run(self, early, late, skips=()):
        regs = self.regs
        bursts = self.find_bursts(early, set(skips))
        events = {}

        def at(symbol, action):
            events.setdefault(symbol, []).append(action)

        train_symbols = regs.train_symbols
        payload_symbols = regs.payload_symbols
        phase = {}
        for burst in bursts:
            start = burst.n0 + self.positions.train_start
            burst.first_payload = start + train_symbols
            for n in range(start, start + train_symbols):
                phase[n] = ('train', burst, n - start)
            for n in range(burst.first_payload, burst.first_payload + payload_symbols):
                phase[n] = ('payload', burst, n - start)
            at(burst.n0 + self.positions.restore_first, ('restore', burst))
            at(burst.first_payload + payload_symbols + RLS_WEIGHT_DELAY, ('end', burst))

        pending_ffe = {}
        pending_dfe1 = {}
        pending_dfe = {}
        pending_weights = {}
        restored = {}
        completed = []

        for n in range(len(early)):
            for action in events.get(n, []):
                kind, burst = action
                if kind == 'restore':
                    pending_weights.clear()
                    self.restore(burst, n, restored)
                else:
                    completed.append(burst)
                    self.finish(burst)

            # restored values come into force stage by stage
            for stage, values in restored.pop(n, []):
                if stage == 'dfe1':
                    self.dfe[1] = values
                elif stage == 'dfe':
                    self.dfe[2:] = values
                elif stage == 'weights':
                    self.weights = list(values)
                else:
                    self.coeffs = [list(row) for row in values]

            for update in pending_ffe.pop(n, []):
                self.apply_ffe_update(*update)
            for update in pending_dfe1.pop(n, []):
                self.apply_dfe_update(update, 1, 2)
            for update in pending_dfe.pop(n, []):
                self.apply_dfe_update(update, 2, DFE_TAPS + 1)
            if n in pending_weights:
                self.weights = list(pending_weights.pop(n))

            # FFE
            y = []
            for i in range(3):
                self.history[i] = [late[n][i], early[n][i]] + self.history[i][:-2]
                total = sum(self.coeffs[i][k] * self.history[i][k] for k in range(self.taps))
                y.append(sat(total >> 10, 12))

            # combiner and DFE
            weights = list(self.weights)
            z = sat(sum(weights[i] * y[i] for i in range(3)) >> 13, 14)
            feedback = sum(self.dfe[k] * (2 * self.decisions[k - 1] - 1)
                           for k in range(1, DFE_TAPS + 1))
            u = z - feedback
            d = 1 if u >= 0 else 0

            # reference and error
            kind, burst, index = phase.get(n, (None, None, 0))
            if kind == 'train':
                reference = self.training_bit(index)
            else:
                reference = d
            error = u - (regs.amp & 0xFFF) * (2 * reference - 1)
            if kind == 'payload':
                burst.decisions.append(d)

            # adaptation
            adapting = kind == 'train' or (kind == 'payload' and regs.ctrl & CTRL_DD_ADAPT)
            if adapting and regs.ctrl & CTRL_FFE_ADAPT:
                samples = [list(self.history[i][:self.taps]) for i in range(3)]
                pending_ffe.setdefault(n + FFE_UPDATE_DELAY, []).append((error, samples, weights))
            if adapting and regs.ctrl & CTRL_DFE_ADAPT:
                update = (error, list(self.decisions))
                pending_dfe1.setdefault(n + DFE_TAP1_UPDATE_DELAY, []).append(update)
                pending_dfe.setdefault(n + DFE_TAP_UPDATE_DELAY, []).append(update)
            if adapting and regs.ctrl & CTRL_RLS_EN and index % RLS_INTERVAL == 0:
                self.p, w_new = rls_iteration(self.p, tuple(weights), tuple(y), error,
                                              regs.lambda_exp, self.y_peak)
                pending_weights[n + RLS_WEIGHT_DELAY] = w_new
            if n >= self.peak_from:
                self.y_peak |= magnitude(y)

            self.decisions = [d] + self.decisions[:-1]

        self.pending_left = sum(len(v) for v in (pending_ffe, pending_dfe1, pending_dfe,
                                                  pending_weights, restored))
        return completed

    def restore(self, burst, n, restored):
        regs = self.regs
        burst.profile_valid = self.pvalid >> burst.node & 1
        self.last_node = burst.node
        self.last_node_valid = burst.profile_valid
        self.irq_status |= 2
        self.p = rls_restart(regs.rls_pinit)
        self.y_peak = 0
        self.peak_from = burst.n0 + self.positions.rls_peak_start
        if not regs.ctrl & CTRL_RESTORE_EN:
            return
        coeffs, weights, taps = self.stored_profile(burst.node)
        n0 = burst.n0
        positions = self.positions
        restored.setdefault(n0 + positions.restore_dfe_tap1, []).append(('dfe1', taps[1]))
        restored.setdefault(n0 + positions.restore_dfe_taps, []).append(('dfe', taps[2:]))
        restored.setdefault(n0 + positions.restore_weights, []).append(('weights', weights))
        restored.setdefault(n0 + positions.restore_ffe, []).append(('ffe', coeffs))

    def finish(self, burst):
        if self.regs.ctrl & CTRL_SAVE_EN:
            self.save(burst.node)
        self.bursts_completed = (self.bursts_completed + 1) & 0xFFFF
        self.irq_status |= 1

    def apply_ffe_update(self, error, samples, weights):
        step = self.regs.step_ffe
        for i in range(3):
            if weights[i] == 0:
                continue
            sign = sgn(error) * sgn(weights[i])
            for k in range(self.taps):
                self.coeffs[i][k] = sat(self.coeffs[i][k] - step * sign * sgn(samples[i][k]), 16)

    def apply_dfe_update(self, update, first, last):
        error, decisions = update
        step = self.regs.step_dfe
        for k in range(first, last):
            self.dfe[k] = sat(self.dfe[k] + step * sgn(error) * (2 * decisions[k - 1] - 1), 10)

    # REGISTER VIEW

    def register_values(self):
        values = {}
        for i in range(3):
            values[ADDR_W0 + i] = to_unsigned(self.weights[i], 16)
        for k in range(1, DFE_TAPS + 1):
            values[ADDR_B1 + k - 1] = to_unsigned(self.dfe[k], 10)
        for i in range(3):
            for k in range(self.taps):
                values[ADDR_FFE + 16 * i + k] = to_unsigned(self.coeffs[i][k], 16)
        values[ADDR_NODE] = (self.last_node | self.last_node_valid << self.node_bits
                             | self.bursts_completed << 8)
        for group, address in enumerate(self.positions.pvalid_addresses()):
            values[address] = (self.pvalid >> (16 * group)) & 0xFFFF
        values[ADDR_IRQ_STATUS] = self.irq_status
        values[ADDR_ID] = CHIP_ID[self.node_bits]
        return values
