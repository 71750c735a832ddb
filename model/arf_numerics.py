# Bit-exact numerics of the filter bank on Python integers

import math

MASK16 = 0xFFFF


# Scalar helpers

def rnd(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def sat(x, w):
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    if x > high:
        return high, True
    if x < low:
        return low, True
    return x, False


def sat_value(x, w):
    return sat(x, w)[0]


def csat(z, w):
    re, re_saturated = sat(z[0], w)
    im, im_saturated = sat(z[1], w)
    return (re, im), re_saturated or im_saturated


def cmul(a, b, n):
    re = a[0] * b[0] - a[1] * b[1]
    im = a[0] * b[1] + a[1] * b[0]
    return rnd(re, n), rnd(im, n)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Complex words: real in bits 15:0, imaginary in bits 31:16

def unpack(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack(z):
    return (z[0] & MASK16) | ((z[1] & MASK16) << 16)


def unpack_beat(data):
    return [unpack(data >> (32 * lane)) for lane in range(4)]


def pack_beat(values):
    data = 0
    for lane, z in enumerate(values):
        data |= pack(z) << (32 * lane)
    return data


# Sine table and phasors

def sine_table():
    table = []
    for i in range(256):
        angle = 2 * math.pi * i / 1024
        table.append((round(32767 * math.cos(angle)), round(32767 * math.sin(angle))))
    return table


def sine_address(phi):
    return ((phi + 32) >> 6) % 1024


def phasor(phi, table):
    address = sine_address(phi)
    quadrant = address >> 8
    c, s = table[address % 256]
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return sat_value(-s, 16), c
    if quadrant == 2:
        return sat_value(-c, 16), sat_value(-s, 16)
    return s, sat_value(-c, 16)


# Steering

def step_phasors(slopes, table):
    # steps[c][k] for k = 1 to 3; steps[c][0] is unused
    steps = []
    for slope in slopes:
        row = [None]
        for k in range(1, 4):
            row.append(phasor((slope * 512 * k) % 65536, table))
        steps.append(row)
    return steps


def steering(f, slopes, offsets, steps, table):
    saturated = False
    e = []
    for c in range(4):
        base = phasor((offsets[c] + slopes[c] * f) % 65536, table)
        row = [base]
        for k in range(1, 4):
            value, flag = csat(cmul(base, steps[c][k], 15), 16)
            row.append(value)
            saturated |= flag
        e.append(row)
    return e, saturated


def build_h(f, cal, e):
    # cal[c][fa] is channel c's response at unambiguous bin fa (Q2.14)
    saturated = False
    h = []
    for c in range(4):
        row = []
        for s in range(4):
            value, flag = csat(cmul(cal[c][f + 512 * s], e[c][s], 16), 18)
            row.append(value)
            saturated |= flag
        h.append(row)
    return h, saturated


# Reciprocal

SEEDS = [(1 << 31) // ((1 << 15) + 512 * j + 256) for j in range(64)]


def shift_round(x, d):
    if d > 0:
        return rnd(x, d)
    return x << -d


def reciprocal(z):
    a, b = z
    n = a * a + b * b
    if n == 0:
        return ((1 << 17) - 1, 0), True

    lead = 36 - n.bit_length()
    u = (n << lead) >> 20
    y0 = SEEDS[(u >> 9) % 64]
    t = u * y0
    e = ((1 << 32) - t) >> 15
    y1 = min((y0 * e + (1 << 15)) >> 16, (1 << 16) - 1)

    re, re_saturated = sat(shift_round(a * y1, 25 - lead), 18)
    im, im_saturated = sat(shift_round(-b * y1, 25 - lead), 18)
    return (re, im), re_saturated or im_saturated


# Loaded Gauss-Jordan solve

def loading(lam):
    return (lam * 46341 + (1 << 15)) >> 16


def sign(x):
    return 1 if x >= 0 else -1


def solve(h, ld):
    """Return (P, pivot_underflow, solve_saturation); P[s][c] weights channel c in segment s."""
    a = [list(row) for row in h]
    underflow = False
    saturated = False

    for k in range(4):
        pivot_re, pivot_im = a[k][k]
        loaded, flag = csat((pivot_re + sign(pivot_re) * ld, pivot_im + sign(pivot_im) * ld), 18)
        saturated |= flag

        r, flag = reciprocal(loaded)
        underflow |= flag

        # row scale
        for j in range(4):
            if j != k:
                a[k][j], flag = csat(cmul(a[k][j], r, 13), 18)
                saturated |= flag

        # elimination
        for i in range(4):
            if i == k:
                continue
            m = a[i][k]
            for j in range(4):
                if j != k:
                    product = cmul(m, a[k][j], 13)
                    a[i][j], flag = csat((a[i][j][0] - product[0], a[i][j][1] - product[1]), 18)
                    saturated |= flag
            product = cmul(m, r, 13)
            a[i][k], flag = csat((-product[0], -product[1]), 18)
            saturated |= flag

        a[k][k] = r

    return a, underflow, saturated


# Apply

def apply(p, x, shift):
    """Return the four output values (segments 0 to 3) and output_saturation for one gate."""
    out = []
    saturated = False
    for s in range(4):
        acc_re = 0
        acc_im = 0
        for c in range(4):
            acc_re += p[s][c][0] * x[c][0] - p[s][c][1] * x[c][1]
            acc_im += p[s][c][0] * x[c][1] + p[s][c][1] * x[c][0]
        value, flag = csat((rnd(acc_re, 13 - shift), rnd(acc_im, 13 - shift)), 16)
        out.append(value)
        saturated |= flag
    return out, saturated


# One bin from its header, tables and loading

def solve_bin(f, slopes, offsets, cal, table, ld, steps=None):
    """Return (P, pivot_underflow, solve_saturation) for bin f of a block."""
    if steps is None:
        steps = step_phasors(slopes, table)
    e, steering_saturated = steering(f, slopes, offsets, steps, table)
    h, h_saturated = build_h(f, cal, e)
    p, underflow, solve_saturated = solve(h, ld)
    return p, underflow, steering_saturated or h_saturated or solve_saturated
