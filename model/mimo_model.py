"""Bit-exact transaction model of the Bindura-MIMO equalizer bank."""

from collections import namedtuple

TAPS = 6
LANES = 8
SUBCARRIERS = 8
SKIP_LIMIT = 6
PATHS = ("xx", "xy", "yx", "yy")

TAP_BITS = 14
COEFFICIENT_BITS = 8
SYMBOL_BITS = 7
SPIKE = 4096
LEFT_SHIFT_LIMIT = 14
RIGHT_SHIFT_LIMIT = 6
COUNTER_MAX = 65535

QPSK = 0
QAM16 = 1
CMA = 0
DD = 1
CMA_RADIUS = {QPSK: 512, QAM16: 845}

Settings = namedtuple("Settings", "active format cma_step dd_step threshold")
Entry = namedtuple("Entry", "packet settings x y sequence phase")
LaneResult = namedtuple("LaneResult", "sym_x sym_y err_x err_y")
Output = namedtuple("Output", "subcarrier tag data phase visit")
Visit = namedtuple("Visit", "subcarrier count mode step lane start history_zero window_x window_y "
                            "taps_read taps_new symbols errors sequences")


# Sizes that follow TAPS

def set_taps(taps):
    """The bank is built with TAPS = 6. Tests rebind it within the accepted range."""
    global TAPS, CENTRE, HISTORY, WINDOW
    if taps not in (6, 8, 10):
        raise ValueError("TAPS must be 6, 8 or 10, not %r" % taps)
    TAPS = taps
    CENTRE = taps // 2
    HISTORY = taps - 2
    WINDOW = 16 + HISTORY


set_taps(TAPS)


# Number formats

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Block and packet fields

def decode_block(data):
    x = []
    y = []
    for k in range(8):
        x.append((signed(data >> (12 * k), 6), signed(data >> (12 * k + 6), 6)))
        y.append((signed(data >> (96 + 12 * k), 6), signed(data >> (96 + 12 * k + 6), 6)))
    return x, y


def encode_block(x, y):
    data = 0
    for k in range(8):
        data |= (int(x[k][0]) & 63) << (12 * k)
        data |= (int(x[k][1]) & 63) << (12 * k + 6)
        data |= (int(y[k][0]) & 63) << (96 + 12 * k)
        data |= (int(y[k][1]) & 63) << (96 + 12 * k + 6)
    return data


def decode_packet(data):
    return Settings(active=data & 1,
                    format=(data >> 1) & 1,
                    cma_step=(data >> 2) & 15,
                    dd_step=(data >> 6) & 15,
                    threshold=(data >> 10) & 0xFFFF)


def encode_packet(active, format, cma_step, dd_step, threshold):
    return (active & 1) | (format & 1) << 1 | (cma_step & 15) << 2 | (dd_step & 15) << 6 | (threshold & 0xFFFF) << 10


# Window and start value

def visit_window(history, history_zero, b1, b2):
    if history_zero:
        history = [(0, 0)] * HISTORY
    return list(history) + list(b1) + list(b2)


def next_history(window):
    return window[WINDOW - HISTORY:]


def centre_spike():
    taps = {path: [(0, 0)] * TAPS for path in PATHS}
    taps["xx"][CENTRE] = (SPIKE, 0)
    taps["yy"][CENTRE] = (SPIKE, 0)
    return taps


# Coefficients

def coefficient(t):
    return sat((t + 32) >> 6, COEFFICIENT_BITS)


def coefficients(taps):
    return {path: [(coefficient(t[0]), coefficient(t[1])) for t in taps[path]] for path in PATHS}


# Lane arithmetic

def complex_product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def accumulate(first, second, window_x, window_y, k):
    acc_i = 0
    acc_q = 0
    for j in range(TAPS):
        product = complex_product(first[j], window_x[2 * k + j])
        acc_i += product[0]
        acc_q += product[1]
        product = complex_product(second[j], window_y[2 * k + j])
        acc_i += product[0]
        acc_q += product[1]
    return acc_i, acc_q


def symbol(acc):
    return (sat((acc[0] + 32) >> 6, SYMBOL_BITS), sat((acc[1] + 32) >> 6, SYMBOL_BITS))


def cma_error(y, format):
    r = y[0] * y[0] + y[1] * y[1]
    d = CMA_RADIUS[format] - r
    return (y[0] * d, y[1] * d)


def decision(v, format):
    if format == QPSK:
        return 16 if v >= 0 else -16
    if v < -16:
        return -24
    if v < 0:
        return -8
    if v < 16:
        return 8
    return 24


def dd_error(y, format):
    return (decision(y[0], format) - y[0], decision(y[1], format) - y[1])


def error_code(e):
    if e == 0:
        return (0, 0)
    return (1 if e < 0 else 0, abs(e).bit_length())


def code_value(code):
    sign, exponent = code
    if exponent == 0:
        return 0
    return (-1 if sign else 1) << (exponent - 1)


def code_bits(code):
    return code[0] << 5 | code[1]


def lane_error(y, mode, format):
    e = cma_error(y, format) if mode == CMA else dd_error(y, format)
    return (error_code(e[0]), error_code(e[1]))


def lane(coefs, window_x, window_y, k, mode, format):
    sym_x = symbol(accumulate(coefs["xx"], coefs["xy"], window_x, window_y, k))
    sym_y = symbol(accumulate(coefs["yx"], coefs["yy"], window_x, window_y, k))

    # The y output gives the zero code in CMA, because the update then writes the y-output taps as the
    # counterpart of the x-output taps and has no use for its error.
    err_y = lane_error(sym_y, mode, format) if mode == DD else ((0, 0), (0, 0))
    return LaneResult(sym_x, sym_y, lane_error(sym_x, mode, format), err_y)


# Tap update

def shift(b, k):
    """b times 2^k, the left shift limited to 14 and the right shift to 6, a right shift rounded toward zero."""
    if k >= 0:
        return b * (1 << min(k, LEFT_SHIFT_LIMIT))
    magnitude = abs(b) >> min(-k, RIGHT_SHIFT_LIMIT)
    return -magnitude if b < 0 else magnitude


def term(a, code, negate, mu):
    sign, exponent = code
    if exponent == 0:
        return 0
    b = -a if sign ^ negate else a
    return shift(b, exponent - 1 - mu)


def tap_delta(v, error, mu):
    error_i, error_q = error
    dr = term(v[0], error_i, 0, mu) + term(v[1], error_q, 0, mu)
    di = term(v[0], error_q, 0, mu) + term(v[1], error_i, 1, mu)
    return dr, di


def add_delta(t, d):
    return (sat(t[0] + d[0], TAP_BITS), sat(t[1] + d[1], TAP_BITS))


def update_path(taps, samples, error, mu, k):
    return [add_delta(taps[j], tap_delta(samples[2 * k + j], error, mu)) for j in range(TAPS)]


def orthogonal_counterpart(xx_new, xy_new):
    yy = [(0, 0)] * TAPS
    yx = [(0, 0)] * TAPS
    for j in range(1, TAPS):
        m = TAPS - j
        yy[j] = (xx_new[m][0], sat(-xx_new[m][1], TAP_BITS))
        yx[j] = (sat(-xy_new[m][0], TAP_BITS), xy_new[m][1])
    return yx, yy


def update_taps(taps, window_x, window_y, k, err_x, err_y, mode, mu, orthogonal=True):
    new = {
        "xx": update_path(taps["xx"], window_x, err_x, mu, k),
        "xy": update_path(taps["xy"], window_y, err_x, mu, k),
    }
    if mode == CMA and orthogonal:
        new["yx"], new["yy"] = orthogonal_counterpart(new["xx"], new["xy"])
    else:
        new["yx"] = update_path(taps["yx"], window_x, err_y, mu, k)
        new["yy"] = update_path(taps["yy"], window_y, err_y, mu, k)
    return new


# Output fields

def symbol_bits(sym_x, sym_y):
    return ((sym_x[0] & 127) | (sym_x[1] & 127) << 7 | (sym_y[0] & 127) << 14 | (sym_y[1] & 127) << 21)


def output_data(results):
    data = 0
    for k, result in enumerate(results):
        data |= symbol_bits(result.sym_x, result.sym_y) << (28 * k)
    return data


def output_tag(subcarrier, count):
    return (count & 31) << 3 | subcarrier


# Scheduler ring-head rule

def decide(ring, rptr, skip, active):
    """Return the slot's action for a ring whose written entries are ring[rptr:]."""
    if rptr >= len(ring):
        return ("idle", None)
    h = ring[rptr]
    if h.packet:
        return ("apply", rptr)
    if not active:
        return ("discard", rptr)
    e_index = rptr + 1 + skip
    if e_index >= len(ring):
        return ("hold", None)
    e = ring[e_index]
    if not e.packet:
        return ("visit", e_index)
    if not e.settings.active or skip == SKIP_LIMIT:
        return ("discard_apply", e_index)
    return ("apply_keep", e_index)


# Bank

class Subcarrier:
    def __init__(self, index):
        self.index = index
        self.ring = []
        self.rptr = 0
        self.skip = 0
        self.active = 0
        self.format = QPSK
        self.cma_step = 0
        self.dd_step = 0
        self.threshold = 0
        self.count = 0
        self.start = 0
        self.history_zero = 0
        self.history = ([(0, 0)] * HISTORY, [(0, 0)] * HISTORY)
        self.taps = centre_spike()


class Bank:
    def __init__(self, orthogonal=True):
        # orthogonal=False lets the y-output taps adapt on their own in CMA, which the bank never does; it
        # exists only to show why the counterpart is needed
        self.orthogonal = orthogonal
        self.statistics = {"transfers": 0, "ingress_drops": 0, "held_blocks": 0, "max_skip": 0, "lone_discards": 0}
        self.events = []
        self.reset()

    def reset(self):
        self.mask = [0] * SUBCARRIERS
        self.subcarriers = [Subcarrier(s) for s in range(SUBCARRIERS)]

    # ingress
    def transfer(self, tag, data, phase=0, sequence=None):
        if sequence is None:
            sequence = self.statistics["transfers"]
        self.statistics["transfers"] += 1
        s = tag & 7
        packet = (tag >> 7) & 1
        if packet:
            settings = decode_packet(data)
            self.mask[s] = settings.active
            entry = Entry(1, settings, None, None, sequence, phase)
        else:
            if not self.mask[s]:
                self.statistics["ingress_drops"] += 1
                return []
            x, y = decode_block(data)
            entry = Entry(0, None, x, y, sequence, phase)
        self.subcarriers[s].ring.append(entry)
        return self.drain(s)

    # Slots run as soon as the entries they need are written. A subcarrier's outcome doesn't depend on when its
    # slots fall, so the model can run them eagerly and leave the interleaving of subcarriers to the RTL.
    def drain(self, s):
        sc = self.subcarriers[s]
        outputs = []
        while True:
            action, index = decide(sc.ring, sc.rptr, sc.skip, sc.active)
            if action in ("idle", "hold"):
                break
            if action == "apply":
                self.apply(sc, sc.ring[index].settings)
                sc.rptr = index + 1
            elif action == "discard":
                sc.rptr = index + 1
            elif action == "visit":
                outputs.append(self.visit(sc, sc.ring[sc.rptr], sc.ring[index]))
                sc.skip = 0
                sc.rptr = index + 1
            elif action == "discard_apply":
                self.statistics["lone_discards"] += 1
                self.events.append(("lone_discard", s, sc.ring[sc.rptr].sequence, sc.ring[index].sequence))
                self.apply(sc, sc.ring[index].settings)
                sc.skip = 0
                sc.rptr = index + 1
            elif action == "apply_keep":
                self.statistics["held_blocks"] += 1
                self.events.append(("held_block", s, sc.ring[sc.rptr].sequence, sc.ring[index].sequence))
                self.apply(sc, sc.ring[index].settings)
                sc.skip += 1
                if sc.skip > SKIP_LIMIT:
                    raise RuntimeError("subcarrier %d: more than %d packets behind a held block" % (s, SKIP_LIMIT))
                self.statistics["max_skip"] = max(self.statistics["max_skip"], sc.skip)
        del sc.ring[:sc.rptr]
        sc.rptr = 0
        return outputs

    def apply(self, sc, settings):
        if settings.active and not sc.active:
            sc.count = 0
            sc.start = 1
            sc.history_zero = 1
        sc.active = settings.active
        sc.format = settings.format
        sc.cma_step = settings.cma_step
        sc.dd_step = settings.dd_step
        sc.threshold = settings.threshold

    def visit(self, sc, b1, b2):
        mode = DD if sc.count >= sc.threshold else CMA
        mu = sc.dd_step if mode == DD else sc.cma_step
        k = sc.count % LANES

        window_x = visit_window(sc.history[0], sc.history_zero, b1.x, b2.x)
        window_y = visit_window(sc.history[1], sc.history_zero, b1.y, b2.y)
        sc.history = (next_history(window_x), next_history(window_y))

        taps = centre_spike() if sc.start else sc.taps
        coefs = coefficients(taps)

        results = [lane(coefs, window_x, window_y, lane_index, mode, sc.format) for lane_index in range(LANES)]
        err_y = results[k].err_y
        if mode == CMA and not self.orthogonal:
            # independent y taps adapt from the y output's own CMA error, which the lane doesn't give
            err_y = lane_error(results[k].sym_y, CMA, sc.format)
        new = update_taps(taps, window_x, window_y, k, results[k].err_x, err_y, mode, mu, self.orthogonal)

        record = Visit(sc.index, sc.count, mode, mu, k, sc.start, sc.history_zero, window_x, window_y,
                       taps, new, [(r.sym_x, r.sym_y) for r in results], [(r.err_x, r.err_y) for r in results],
                       (b1.sequence, b2.sequence))
        tag = output_tag(sc.index, sc.count)
        data = output_data(results)

        sc.taps = new
        sc.start = 0
        sc.history_zero = 0
        sc.count = min(sc.count + 1, COUNTER_MAX)
        return Output(sc.index, tag, data, b2.phase, record)
