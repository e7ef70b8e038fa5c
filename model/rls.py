RLS_PINIT_DEFAULT = 0x004000

P_BITS = 24        # stored mantissa of each P entry, Q2.22
P_FRACTION = 22
P_PRE_BITS = 26    # P entries before normalization
EXPONENT_MAX = 63
RESTART_EXPONENT = 30
SEED_BITS = 6


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def msb(value):
    return value.bit_length() - 1


def magnitude(values):
    """OR of the one's complement magnitudes of 12-bit inputs."""
    total = 0
    for value in values:
        value = wrap(value, 12)
        total |= ~value if value < 0 else value
    return total


def input_shift(bits):
    return 10 - msb(bits) if bits else 10


def lambda_exponent(lambda_exp):
    return min(max(lambda_exp, 3), 7)


def over_lambda(value, shift):
    # 1/lambda as 1 + 2^-L + 2^-2L, exact to 2^-3L
    return value + (value >> shift) + (value >> (2 * shift))


def shift_right(value, amount):
    return value >> amount if amount >= 0 else value << -amount


def seed(index):
    return (2 ** 15 * 2 * 64 + (129 + 2 * index) // 2) // (129 + 2 * index)


SEED_TABLE = [seed(index) for index in range(1 << SEED_BITS)]


def normalize(pre, exponent):
    """Shift the six entries so that the largest diagonal lies in [0.5, 1)."""
    magnitude = 0
    for index in (0, 3, 5):
        value = pre[index]
        magnitude |= ~value if value < 0 else value
    shift = P_FRACTION - 1 - msb(magnitude) if magnitude else P_FRACTION - 1
    shift = min(shift, EXPONENT_MAX - exponent)
    shift = max(shift, -exponent)
    entries = tuple(sat(shift_right(value, -shift), P_BITS) for value in pre)
    return entries, exponent + shift


def rls_restart(pinit):
    pinit &= (1 << 24) - 1
    pre = (pinit, 0, 0, pinit, 0, pinit)
    entries, exponent = normalize(pre, RESTART_EXPONENT)
    return entries, exponent, True, pinit


def rls_iteration(p, w, x, e, lambda_exp, peak=0):
    """p = ((P00, P01, P02, P11, P12, P22), E, first, pinit) with P = Pm * 2^-(E + 2)
    in units of 1/y^2; w in Q2.13; x in units of y; e = e[m]; peak is the
    magnitude() of every y since the last restart, before x."""
    entries, exponent, first, pinit = p
    shift_l = lambda_exponent(lambda_exp)
    pm = [[entries[0], entries[1], entries[2]],
          [entries[1], entries[3], entries[4]],
          [entries[2], entries[4], entries[5]]]

    # INPUT NORMALIZATION
    x = [wrap(value, 12) for value in x]
    a = input_shift(magnitude(x))
    xn = [value << a for value in x]
    minus_e = sat(-wrap(e, 16), 16)

    # A first iteration scales P by the peak of the signal since the restart,
    # not by its own input, which may be a closed-eye symbol.
    if first:
        exponent -= 2 * input_shift(peak | magnitude(x))

    # H = P X
    h = []
    for i in range(3):
        total = sum((pm[i][j] >> 8) * xn[j] for j in range(3))
        h.append(sat(total >> 12, 16))
    hl = [sat(over_lambda(value, shift_l), 16) for value in h]

    # DENOMINATOR
    s = sum(xn[i] * h[i] for i in range(3))
    if s < 0:
        # A negative x^T P x means P is no longer positive definite, so restart P and keep w
        return rls_restart(pinit), tuple(wrap(value, 16) for value in w)
    align = min(exponent + 2 * a - 28, 63)
    aligned = shift_right(s << 6, max(align, 0))
    d = (1 << 16) - (1 << (16 - shift_l)) + max(aligned, 0)
    k = msb(d)
    mantissa = d >> (k - 15)
    exponent_d = k - 16

    # RECIPROCAL
    g0 = SEED_TABLE[(mantissa >> (15 - SEED_BITS)) & ((1 << SEED_BITS) - 1)]
    t = (mantissa >> 1) * g0
    u = (~t & ((1 << 30) - 1)) >> 15
    gh = [sat((((g0 * value) >> 15) * u) >> 14, 16) for value in h]

    # WEIGHTS
    shift_w = min(max(exponent + a + exponent_d - 31, 0), 47)
    w_new = tuple(sat(wrap(w[i], 16) + ((gh[i] * minus_e) >> shift_w), 16)
                  for i in range(3))

    # P UPDATE
    shift_t = min(max(exponent + 2 * a + exponent_d - 34, 0), 63)
    pre = []
    for i, j in ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)):
        term = (gh[i] * hl[j] << 4) >> shift_t
        pre.append(wrap(over_lambda(pm[i][j], shift_l) - term, P_PRE_BITS))
    entries, exponent = normalize(pre, exponent)
    return (entries, exponent, False, pinit), w_new
