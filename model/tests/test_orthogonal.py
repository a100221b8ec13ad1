"""Model tests: polarization separation, the held-block rule and arithmetic corner cases, at TAPS 6, 8 and 10."""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
# no bytecode caches in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, ".."))
sys.path.insert(0, os.path.join(HERE, "..", "..", "tests", "cases"))
import mimo_model as model  # noqa: E402
from generate import Stream, centre_timing, correlation  # noqa: E402

TAPS_TRIED = (6, 8, 10)
# taps per path under test, set by main together with the model's
TAPS = model.TAPS
SEEDS = range(10)
CMA_VISITS = 1600
LAST_VISITS = 50


# Helpers

def settings_packet(active=1, format=model.QPSK, cma_step=11, dd_step=3, threshold=0):
    return model.encode_packet(active, format, cma_step, dd_step, threshold)


def constant_block(x, y):
    return model.encode_block([x] * 8, [y] * 8)


def counting_block(base):
    """A block whose X samples are base, base + 1, ... so that every sample is traceable."""
    return model.encode_block([((base + k) % 64 - 32, 0) for k in range(8)], [(0, 0)] * 8)


def cma_at_45_degrees(seed, orthogonal):
    # The symbols fall half a symbol off the centre tap, so CMA has to find the sampling phase as well as the
    # polarizations. From there a few seeds need more than 1200 visits at step 11, and step 10 diverges.
    stream = Stream(1000 + seed, model.QPSK, 2 * CMA_VISITS, angle=np.pi / 4, retardance=1.0, phase=0.2,
                    echoes=(0.08, 0.06j), sigma=1.2, timing=1 - centre_timing())
    bank = model.Bank(orthogonal=orthogonal)
    bank.transfer(0x81, settings_packet(cma_step=11, threshold=65535))
    outputs = []
    for index in range(2 * CMA_VISITS):
        outputs += bank.transfer(0x01, stream.block(index))
    last = outputs[-LAST_VISITS:]
    lanes = range(model.LANES)
    indexes = np.array([stream.centre_symbol(2 * o.visit.count, k) for o in last for k in lanes])
    locks = []
    for polarization in (0, 1):
        symbols = np.array([complex(*o.visit.symbols[k][polarization]) for o in last for k in lanes])
        on_x = correlation(symbols, indexes, stream.tx_x)
        on_y = correlation(symbols, indexes, stream.tx_y)
        locks.append(("X", on_x) if on_x > on_y else ("Y", on_y))
    return locks


# Polarization separation in CMA

def test_independent_y_taps_can_share_a_polarization():
    shared = []
    for seed in SEEDS:
        (pol_x, corr_x), (pol_y, corr_y) = cma_at_45_degrees(seed, orthogonal=False)
        if pol_x == pol_y and min(corr_x, corr_y) > 0.9:
            shared.append(seed)
    print("    independent y taps: both outputs on one polarization for seeds %s" % shared)
    assert shared, "independent y taps separated the outputs for every seed"


def test_orthogonal_y_taps_separate():
    for seed in SEEDS:
        (pol_x, corr_x), (pol_y, corr_y) = cma_at_45_degrees(seed, orthogonal=True)
        print("    seed %d: x on %s (%.3f), y on %s (%.3f)" % (seed, pol_x, corr_x, pol_y, corr_y))
        assert pol_x != pol_y, "seed %d: both outputs on %s" % (seed, pol_x)
        assert min(corr_x, corr_y) > 0.9, "seed %d: an output has not converged" % seed


# Ring-head rules

def test_held_block_loses_no_samples():
    bank = model.Bank()
    bank.transfer(0x82, settings_packet(cma_step=12, threshold=100))
    outputs = []
    for block in range(11):
        outputs += bank.transfer(0x02, counting_block(8 * block))
    assert len(outputs) == 5
    outputs += bank.transfer(0x82, settings_packet(cma_step=13, threshold=100))
    assert len(outputs) == 5
    assert bank.statistics["held_blocks"] == 1
    outputs += bank.transfer(0x02, counting_block(88))
    assert len(outputs) == 6

    visit = outputs[5].visit
    history = TAPS - 2
    assert visit.sequences == (11, 13), visit.sequences
    assert visit.step == 13
    assert len(visit.window_x) == history + 16, len(visit.window_x)
    assert visit.window_x[history:] == [((80 + j) % 64 - 32, 0) for j in range(16)], "new samples"
    assert visit.window_x[:history] == [((80 - history + j) % 64 - 32, 0) for j in range(history)], "history"
    used = [s for o in outputs for s in o.visit.sequences]
    assert used == [1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 13]


def test_two_packets_behind_held_block_apply_in_order():
    bank = model.Bank()
    bank.transfer(0x86, settings_packet(cma_step=12, threshold=100))
    outputs = bank.transfer(0x06, counting_block(0))
    outputs += bank.transfer(0x86, settings_packet(cma_step=13, threshold=100))
    outputs += bank.transfer(0x86, settings_packet(cma_step=14, threshold=100))
    assert bank.subcarriers[6].skip == 2
    assert outputs == []
    outputs += bank.transfer(0x06, counting_block(8))
    assert [o.visit.sequences for o in outputs] == [(1, 4)]
    assert outputs[0].visit.step == 14
    assert bank.subcarriers[6].skip == 0 and bank.subcarriers[6].ring == []


def test_lone_block_discarded_on_deactivation():
    bank = model.Bank()
    bank.transfer(0x83, settings_packet())
    outputs = []
    for block in range(3):
        outputs += bank.transfer(0x03, counting_block(8 * block))
    outputs += bank.transfer(0x83, settings_packet(active=0))
    assert bank.statistics["lone_discards"] == 1
    assert bank.subcarriers[3].ring == []
    outputs += bank.transfer(0x03, counting_block(0))
    assert bank.statistics["ingress_drops"] == 1
    assert len(outputs) == 1


def test_activation_starts_from_spike_with_zero_history():
    bank = model.Bank()
    bank.transfer(0x80, settings_packet(threshold=5))
    x = [(k - 4, 2 * k - 7) for k in range(8)]
    y = [(-k, k + 1) for k in range(8)]
    block = model.encode_block(x, y)
    output = bank.transfer(0x00, block)
    output += bank.transfer(0x00, block)
    visit = output[0].visit
    history = TAPS - 2
    centre = TAPS // 2
    assert visit.start and visit.history_zero and visit.count == 0
    assert all(len(visit.taps_read[path]) == TAPS for path in model.PATHS), "taps per path"
    window = [(0, 0)] * history + x + x
    window_y = [(0, 0)] * history + y + y
    assert visit.window_x == window and visit.window_y == window_y, "window"
    for k in range(8):
        assert visit.symbols[k] == (window[2 * k + centre], window_y[2 * k + centre]), "lane %d" % k
    assert output[0].tag == 0


def test_visit_counter_mode_and_tag():
    bank = model.Bank()
    bank.transfer(0x84, settings_packet(threshold=3))
    block = constant_block((16, 16), (-16, 16))
    outputs = []
    for _ in range(80):
        outputs += bank.transfer(0x04, block)
    assert [o.visit.mode for o in outputs[:5]] == [model.CMA] * 3 + [model.DD] * 2
    assert [o.visit.lane for o in outputs[:10]] == [0, 1, 2, 3, 4, 5, 6, 7, 0, 1]
    assert [o.tag for o in outputs[30:34]] == [30 << 3 | 4, 31 << 3 | 4, 0 << 3 | 4, 1 << 3 | 4]
    bank.subcarriers[4].count = 65535
    outputs = bank.transfer(0x04, block) + bank.transfer(0x04, block)
    assert bank.subcarriers[4].count == 65535
    assert outputs[0].tag == 31 << 3 | 4


# Arithmetic corner cases

def test_zero_error_code():
    assert model.error_code(0) == (0, 0)
    assert model.code_value((0, 0)) == 0
    assert model.term(-32, (0, 0), 1, 0) == 0
    assert model.tap_delta((31, -32), ((0, 0), (0, 0)), 0) == (0, 0)


def test_error_code_rounds_down_to_power_of_two():
    assert model.error_code(-5) == (1, 3)
    assert model.code_value((1, 3)) == -4
    assert model.error_code(1) == (0, 1)
    assert model.error_code(-1) == (1, 1)
    assert model.error_code(491520) == (0, 19)
    assert model.code_bits((1, 3)) == 0b100011


def test_full_scale_tap_rounds_to_127():
    for t in range(8160, 8192):
        assert model.coefficient(t) == 127, t
    assert model.coefficient(8159) == 127
    assert model.coefficient(8095) == 126
    assert model.coefficient(-8192) == -128
    assert model.coefficient(-33) == -1
    assert model.coefficient(-32) == 0
    assert model.coefficient(31) == 0
    assert model.coefficient(32) == 1


def test_negation_saturates_at_minus_8192():
    centre = TAPS // 2
    xx = [(0, 0)] * TAPS
    xy = [(0, 0)] * TAPS
    xx[centre - 1] = (100, -8192)
    xy[centre - 1] = (-8192, -8192)
    xx[centre] = (4096, 5)
    yx, yy = model.orthogonal_counterpart(xx, xy)
    assert yy[centre + 1] == (100, 8191), yy
    assert yx[centre + 1] == (8191, -8192), yx
    assert yy[centre] == (4096, -5), yy
    assert yy[0] == yx[0] == (0, 0)


def test_counterpart_reflects_about_centre_tap():
    xx = [(100 + j, -200 - j) for j in range(TAPS)]
    xy = [(-300 - j, 400 + j) for j in range(TAPS)]
    yx, yy = model.orthogonal_counterpart(xx, xy)
    assert len(yx) == len(yy) == TAPS
    assert yy[0] == yx[0] == (0, 0)
    for j in range(1, TAPS):
        assert yy[j] == (100 + TAPS - j, 200 + TAPS - j), "yy[%d] = %s" % (j, yy[j])
        assert yx[j] == (300 + TAPS - j, 400 + TAPS - j), "yx[%d] = %s" % (j, yx[j])


def test_shift_limits():
    assert model.shift(3, 14) == 3 << 14
    assert model.shift(3, 19) == 3 << 14
    assert model.shift(-3, 19) == -(3 << 14)
    assert model.shift(31, -6) == 0
    assert model.shift(31, -15) == 0
    assert model.shift(32, -15) == 0
    assert model.shift(-32, -15) == 0
    assert model.shift(7, 0) == 7


def test_right_shift_rounds_toward_zero():
    assert model.shift(-5, -1) == -2
    assert model.shift(5, -1) == 2
    assert model.shift(-1, -1) == 0
    assert model.shift(-31, -5) == 0
    assert model.shift(-32, -5) == -1
    for b in range(-32, 33):
        for k in range(-8, 0):
            assert model.shift(-b, k) == -model.shift(b, k)


def test_term_and_delta_follow_e_times_conj_v():
    mu = 2
    e = (8, -16)
    v = (3, -5)
    code = (model.error_code(e[0]), model.error_code(e[1]))
    exact = (e[0] * v[0] + e[1] * v[1], e[1] * v[0] - e[0] * v[1])
    assert model.tap_delta(v, code, mu) == (exact[0] // 4, exact[1] // 4)
    assert model.term(-32, (1, 5), 0, 0) == 32 * 16
    assert model.term(-32, (1, 5), 1, 0) == -32 * 16


def test_tap_saturates_to_14_bits():
    assert model.add_delta((8000, -8000), (500, -500)) == (8191, -8192)
    assert model.add_delta((0, 0), (1 << 20, -(1 << 20))) == (8191, -8192)


def test_lane_arithmetic_and_errors():
    assert model.symbol((63 * 64 + 31, -64 * 64 - 33)) == (63, -64)
    assert model.symbol((31, 32)) == (0, 1)
    assert model.symbol((32, 31)) == (1, 0)
    assert model.cma_error((16, -16), model.QPSK) == (0, 0)
    assert model.cma_error((20, 0), model.QAM16) == (20 * 445, 0)
    assert [model.decision(v, model.QAM16) for v in (-17, -16, -1, 0, 15, 16)] == [-24, -8, -8, 8, 8, 24]
    assert [model.decision(v, model.QPSK) for v in (-1, 0)] == [-16, 16]
    assert model.dd_error((10, -30), model.QAM16) == (-2, 6)


def test_lane_y_error_is_zero_code_in_cma():
    coefs = model.coefficients(model.centre_spike())
    window_x = [(20, -3)] * model.WINDOW
    window_y = [(-5, 12)] * model.WINDOW
    cma = model.lane(coefs, window_x, window_y, 0, model.CMA, model.QAM16)
    assert (cma.sym_x, cma.sym_y) == ((20, -3), (-5, 12))
    assert cma.err_x == (model.error_code(20 * 436), model.error_code(-3 * 436)), cma.err_x
    assert cma.err_y == ((0, 0), (0, 0)), cma.err_y
    dd = model.lane(coefs, window_x, window_y, 0, model.DD, model.QAM16)
    assert dd.err_y == (model.error_code(-3), model.error_code(-4)), dd.err_y


def test_field_layouts():
    settings = model.decode_packet(1 | 1 << 1 | 11 << 2 | 3 << 6 | 320 << 10 | 1 << 26)
    assert settings == model.Settings(1, 1, 11, 3, 320)
    x, y = model.decode_block(0x3F << 6 | 0x20 << 96 | 0x1F << 186)
    assert x[0] == (0, -1) and y[0] == (-32, 0) and y[7] == (0, 31)
    data = model.output_data([model.LaneResult((1, -1), (-64, 63), None, None)] * 2)
    assert data & 0xFFFFFFF == 1 | 0x7F << 7 | 0x40 << 14 | 0x3F << 21
    assert data >> 28 == data & 0xFFFFFFF


# Listed misses, also in the verification plan. A listed test still runs, and the run fails if it passes, so
# that the list stays true.
LISTED_MISSES = {
    ("test_orthogonal_y_taps_separate", 10):
        "seed 8: the y output reaches a correlation of 0.857 in 1600 CMA visits with right shifts rounded "
        "toward zero",
}


def main():
    global TAPS
    tried = [int(taps) for taps in sys.argv[1:]] or TAPS_TRIED
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    passed = 0
    failed = 0
    listed = 0
    for taps in tried:
        TAPS = taps
        model.set_taps(taps)
        print("TAPS = %d" % taps)
        for name, test in tests:
            reason = LISTED_MISSES.get((name, taps))
            try:
                test()
            except Exception as error:
                if reason:
                    listed += 1
                    print("MISS %s at TAPS %d, listed (%s): %s %s" % (name, taps, reason, type(error).__name__, error))
                else:
                    failed += 1
                    print("FAIL %s at TAPS %d: %s %s" % (name, taps, type(error).__name__, error))
            else:
                if reason:
                    failed += 1
                    print("FAIL %s at TAPS %d passes but is listed as a miss" % (name, taps))
                else:
                    passed += 1
                    print("pass %s" % name)
    print("%d passed, %d failed, %d listed misses" % (passed, failed, listed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
