# ===========================================================================
# test_model.py
# Self-checks of the crsic reference model
# ===========================================================================

import math
import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import crsic_model as model

SQRT2 = math.sqrt(2.0)
Q13 = 8192


# ---------------------------------------------------------------------------
# Common steps
# ---------------------------------------------------------------------------

def quantise(value):
    return (model.sat(round(value.real * Q13), 16), model.sat(round(value.imag * Q13), 16))


def received(cell_bits, gains, m):
    # gains[a] is the channel of antenna a; the transmitted pilot is x / sqrt(2)
    x = model.pilot_value(cell_bits[2 * m], cell_bits[2 * m + 1])
    pilot = complex(*x) / SQRT2
    return [quantise(pilot * gain) for gain in gains]


def burst(block, header, tones, last_at=399, count=400):
    block.beat(model.TAG_HEADER, model.header_data(*header))
    for j in range(count):
        tag = model.TAG_PILOT | (model.TAG_LAST if j == last_at else 0)
        block.beat(tag, model.pack_antennas(tones(j // 2, j % 2)))


def beats(block):
    return [item for item in block.out if item[0] == "beat"]


def tag_fields(tag):
    return {"type": tag & 3, "port": (tag >> 2) & 1, "tone": (tag >> 3) & 255,
            "last": (tag >> 11) & 1, "error": (tag >> 12) & 1, "prev": (tag >> 13) & 1}


def status_fields(data):
    return {"kind": data & 3, "error": (data >> 2) & 1, "prev": (data >> 3) & 1,
            "pilots": (data >> 16) & 0xFFFF, "dropped": (data >> 32) & 0xFFFF,
            "ns": (data >> 48) & 31, "l": (data >> 56) & 7, "ext_cp": (data >> 59) & 1,
            "ids": [(data >> 64) & 511, (data >> 80) & 511, (data >> 96) & 511],
            "n_int": (data >> 112) & 3, "state_valid": (data >> 116) & 7}


def within(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def check_formats(solution):
    for name in ("d1", "d2", "d3"):
        assert model.D_MIN <= solution[name] < (1 << 17), name
    for k in "123":
        assert 0 < solution["rm" + k] < (1 << 16)
        assert 9 <= solution["n" + k] <= 16
    for name, width in (("l21", 16), ("l31", 16), ("t", 20), ("l32", 20)):
        assert all(within(part, width) for part in solution[name]), name
    # b and z1 reach +2^18 when all four samples are -1 - 1j full scale, one more than s19
    for name, width in (("z1", 20), ("z2", 20), ("z3", 20), ("w1", 20), ("w2", 20),
                        ("w3", 20), ("h1", 20), ("h2", 20), ("h3", 20)):
        for value in solution[name]:
            assert all(isinstance(part, int) and within(part, width) for part in value), name
    for row in solution["est"]:
        for value in row:
            assert all(isinstance(part, int) and within(part, 16) for part in value)


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

def test_rounding():
    assert [model.rnd(x, 1) for x in (-3, -2, -1, 0, 1, 2, 3)] == [-2, -1, -1, 0, 1, 1, 2]
    assert model.rnd(6, 2) == 2 and model.rnd(-6, 2) == -2 and model.rnd(5, 2) == 1
    assert model.rnd(-7, 0) == -7
    assert model.sat(40000, 16) == 32767 and model.sat(-40000, 16) == -32768
    assert model.usat(-5, 16) == 0 and model.usat(70000, 16) == 65535
    assert model.clampd(3) == model.D_MIN and model.clampd(1 << 20) == (1 << 17) - 1


def test_seed_table():
    assert len(model.SEED) == 64
    for i, seed in enumerate(model.SEED):
        exact = Fraction(2 ** 19, 129 + 2 * i)
        assert seed == math.floor((exact + 1) / 2)
        # nearest integer to 2^18 / (129 + 2i), never a tie because the divisor is odd
        assert abs(2 * (seed * (129 + 2 * i) - 2 ** 18)) < 129 + 2 * i
        assert 1024 <= seed < 4096


def test_reciprocal_whole_range():
    worst = 0.0
    worst_d = None
    for d in range(model.D_MIN, 1 << 17):
        rm, n = model.recip(d)
        assert 0 < rm < (1 << 16)
        assert n == d.bit_length() - 1
        error = abs(rm * d * 2.0 ** (-n - 15) - 1.0)
        if error > worst:
            worst = error
            worst_d = d
    print("reciprocal worst relative error %.3e = 2^%.2f at d = %d"
          % (worst, math.log2(worst), worst_d))
    assert worst < 2.0 ** -13.5


def test_division():
    for d in (512, 1000, 32768, 40000, 131071):
        rm, n = model.recip(d)
        for v in (0, 1, -1, 4096, -77777, 262143, -262144):
            exact = v * 4096 / d
            assert abs(model.div(v, rm, n) - exact) <= 0.5 + abs(exact) * 2.0 ** -13.5


# ---------------------------------------------------------------------------
# Pilot sequence two ways
# ---------------------------------------------------------------------------

def step_matrix(taps):
    # state bit i is x(n + i); the new bit 30 is the sum of the taps
    rows = [1 << (i + 1) for i in range(30)]
    rows.append(sum(1 << tap for tap in taps))
    return rows


def apply_matrix(rows, state):
    result = 0
    for i, row in enumerate(rows):
        result |= (bin(row & state).count("1") & 1) << i
    return result


def multiply(left, right):
    # (left * right) applied to s is left(right(s))
    columns = [apply_matrix(right, 1 << j) for j in range(31)]
    rows = []
    for row in left:
        value = 0
        for j in range(31):
            value |= (bin(row & columns[j]).count("1") & 1) << j
        rows.append(value)
    return rows


def matrix_power(rows, exponent):
    result = [1 << i for i in range(31)]
    while exponent:
        if exponent & 1:
            result = multiply(rows, result)
        rows = multiply(rows, rows)
        exponent >>= 1
    return result


def gold_by_jump(cell_id, ns, l, n_cp):
    c_init = 1024 * (7 * (ns + 1) + l + 1) * (2 * cell_id + 1) + 2 * cell_id + n_cp
    step1 = step_matrix((0, 3))
    step2 = step_matrix((0, 1, 2, 3))
    jump = 1600 + 20
    state1 = apply_matrix(matrix_power(step1, jump), 1)
    state2 = apply_matrix(matrix_power(step2, jump), c_init & 0x7FFFFFFF)
    bits = []
    for _ in range(400):
        bits.append((state1 ^ state2) & 1)
        state1 = apply_matrix(step1, state1)
        state2 = apply_matrix(step2, state2)
    return bits


def test_gold_two_ways():
    for cell_id, ns, l, n_cp in ((0, 0, 0, 1), (301, 7, 4, 1), (503, 19, 4, 1),
                                 (163, 11, 3, 0), (1, 25, 7, 0), (511, 31, 7, 1)):
        direct = model.gold_bits(cell_id, ns, l, n_cp)
        assert len(direct) == 400
        assert direct == gold_by_jump(cell_id, ns, l, n_cp), (cell_id, ns, l, n_cp)
    assert model.gold_bits(301, 0, 0, 1) != model.gold_bits(301, 0, 4, 1)


# ---------------------------------------------------------------------------
# Solver
# ---------------------------------------------------------------------------

GAINS = [0.41 - 0.28j, -0.2 + 0.55j, 0.02 + 0.03j, -0.62 - 0.61j]


def single_cell_equations(bits, start, gains):
    pilot_bits = [[(bits[2 * (start + e)], bits[2 * (start + e) + 1])] * 3 for e in range(3)]
    y = [received(bits, gains, start + e) for e in range(3)]
    pilot_bits.append([(bits[2 * start], bits[2 * start + 1])] * 3)
    y.append(received(bits, gains, start))
    return pilot_bits, y


def test_noise_free_one_cell_solver():
    bits = model.gold_bits(301, 3, 0, 1)
    for start in (0, 57, 197):
        for prev in (0, 1):
            pilot_bits, y = single_cell_equations(bits, start, GAINS)
            solution = model.solve(1, prev, pilot_bits, y, [0, 0, 0])
            check_formats(solution)
            for a, gain in enumerate(GAINS):
                expected = gain / SQRT2 * Q13
                est = solution["est"][0][a]
                assert abs(est[0] - expected.real) <= 1.5 and abs(est[1] - expected.imag) <= 1.5
                assert solution["est"][1][a] == (0, 0) and solution["est"][2][a] == (0, 0)


def test_noise_free_one_cell_block():
    bits = model.gold_bits(301, 3, 0, 1)
    bits_next = model.gold_bits(301, 3, 4, 1)
    block = model.Crsic()
    block.beat(model.TAG_CONFIG, model.config_data((301, 10, 20), 0, 1, 2, 0))
    burst(block, (3, 0), lambda m, p: received(bits, GAINS, m))
    burst(block, (3, 4), lambda m, p: received(bits_next, GAINS, m))
    out = beats(block)
    assert len(out) == 1 + 2 * 401
    for index, (symbol_bits, first) in enumerate(((bits, 1), (bits_next, 402))):
        for tag, data, ref in [item[1:] for item in out[first:first + 400]]:
            fields = tag_fields(tag)
            assert fields["type"] == 0 and fields["prev"] == index
            tone = received(symbol_bits, GAINS, fields["tone"])
            assert data & ((1 << 128) - 1) == model.pack_antennas(tone)
            serving = model.unpack_antennas(data >> 128)
            for a, gain in enumerate(GAINS):
                expected = gain * Q13
                assert abs(serving[a][0] - expected.real) <= 3
                assert abs(serving[a][1] - expected.imag) <= 3


def test_noise_free_three_cells_solver():
    # QPSK columns are often dependent over three tones, so only well-conditioned windows count
    ids = (301, 163, 445)
    bits = [model.gold_bits(cell, 3, 0, 1) for cell in ids]
    before = [model.gold_bits(cell, 2, 4, 1) for cell in ids]
    gains = [[gain * 0.7 ** c * 1j ** c for gain in GAINS] for c in range(3)]
    checked = 0
    for start in range(198):
        for prev in (0, 1):
            pilot_bits = []
            y = []
            for e in range(4):
                tone = start + e if e < 3 else start + 1
                source = bits if e < 3 else before
                pilot_bits.append([(source[c][2 * tone], source[c][2 * tone + 1]) for c in range(3)])
                total = [0j] * 4
                for c in range(3):
                    x = complex(*model.pilot_value(*pilot_bits[e][c])) / SQRT2
                    for a in range(4):
                        total[a] += x * gains[c][a]
                y.append([quantise(value) for value in total])
            solution = model.solve(7, prev, pilot_bits, y, [0, 0, 0])
            check_formats(solution)
            if min(solution["d2"], solution["d3"]) < 4096:
                continue
            checked += 1
            for c in range(3):
                for a in range(4):
                    expected = gains[c][a] / SQRT2 * Q13
                    assert abs(complex(*solution["est"][c][a]) - expected) <= 8, (start, prev, c, a)
    assert checked > 250


def test_all_zero_input():
    # the second symbol adds collinear pilots and a zero floor, so a pivot is clamped
    block = model.Crsic(record=True)
    block.beat(model.TAG_CONFIG, model.config_data((301, 163, 445), 2, 2, 2, 300))
    burst(block, (0, 0), lambda m, p: [(0, 0)] * 4)
    block.beat(model.TAG_CONFIG, model.config_data((301, 301, 445), 2, 2, 2, 0))
    burst(block, (0, 4), lambda m, p: [(0, 0)] * 4)
    out = beats(block)
    pilots = [item for item in out if item[1] & 3 == 0]
    assert len(pilots) == 800
    assert all(item[2] == 0 for item in pilots)
    for trace in block.traces:
        check_formats(trace["solution"])
    assert all(trace["solution"]["d2"] == model.D_MIN for trace in block.traces[400:])


def test_collinear_pilots():
    # interferer 1 carries the serving cell's ID, interferer 2 its own
    bits = model.gold_bits(301, 3, 0, 1)
    other = model.gold_bits(163, 3, 0, 1)
    for loading in ([0, 0, 0], [300, 300, 300], [65535, 65535, 65535]):
        for start in (0, 100, 197):
            pilot_bits = []
            y = []
            for e in range(3):
                tone = start + e
                own = (bits[2 * tone], bits[2 * tone + 1])
                pilot_bits.append([own, own, (other[2 * tone], other[2 * tone + 1])])
                y.append(received(bits, GAINS, tone))
            pilot_bits.append([(0, 0)] * 3)
            y.append([(0, 0)] * 4)
            solution = model.solve(7, 0, pilot_bits, y, loading)
            check_formats(solution)
            if loading[1] == 0:
                assert solution["d2"] == model.D_MIN
            # the collinear pair shares the serving channel between them
            for a, gain in enumerate(GAINS):
                total = model.cadd(solution["est"][0][a], solution["est"][1][a])
                expected = gain / SQRT2 * Q13
                tolerance = 3 + abs(expected) * (0.0 if loading[0] == 0 else 0.6)
                assert abs(complex(*total) - expected) <= tolerance


def test_extreme_inputs_stay_in_format():
    largest = 0
    for pilots in (((1, 1), (0, 0), (1, 0)), ((0, 1), (1, 1), (1, 1))):
        pilot_bits = [list(pilots)] * 4
        for value in ((32767, 32767), (-32768, -32768), (32767, -32768)):
            y = [[value] * 4] * 4
            for loading in ([0, 0, 0], [65535, 0, 7]):
                for mask in (1, 3, 5, 7):
                    solution = model.solve(mask, 1, pilot_bits, y, loading)
                    check_formats(solution)
                    assert solution["z1"] == solution["b"][0]
                    for row in solution["b"]:
                        largest = max(largest, max(max(abs(part) for part in v) for v in row))
    assert largest == 1 << 18


# ---------------------------------------------------------------------------
# Block behaviour
# ---------------------------------------------------------------------------

def flat_tones(m, p):
    return [(100 * m + a, -50 * m - p) for a in range(4)]


def test_output_order_complete_burst():
    block = model.Crsic()
    burst(block, (0, 0), flat_tones)
    out = beats(block)
    order = [(tag_fields(item[1])["port"], tag_fields(item[1])["tone"]) for item in out[:-1]]
    expected = [(0, 0), (0, 1), (1, 0), (1, 1)]
    for m in range(2, 198):
        expected += [(0, m), (1, m)]
    expected += [(0, 198), (0, 199), (1, 198), (1, 199)]
    assert order == expected
    refs = [item[3] for item in out[:-1]]
    assert refs[:4] == [5, 5, 6, 6] and refs[-4:] == [399, 399, 400, 400]
    assert tag_fields(out[-2][1])["last"] == 1 and sum(tag_fields(t[1])["last"] for t in out[:-1]) == 1
    status = status_fields(out[-1][2])
    assert out[-1][3] == model.STATUS_REF and out[-1][1] == 0x0801
    assert status["pilots"] == 400 and status["error"] == 0 and status["state_valid"] == 1


def test_error_closes():
    # cut after 1 to 6 pilots, each closed by the next header
    block = model.Crsic()
    for count in range(1, 7):
        burst(block, (0, 0), flat_tones, last_at=None, count=count)
    block.beat(model.TAG_HEADER, model.header_data(0, 0))
    out = beats(block)
    pilots = [(tag_fields(t)["port"], tag_fields(t)["tone"], tag_fields(t)["error"], ref)
              for _, t, d, ref in out if t & 3 == 0]
    # headers at beats 0, 2, 5, 9, 14, 20 and 27; pilots finished at a close
    # count their latency from the closing header
    assert pilots == [(0, 0, 0, 19), (0, 1, 0, 19), (0, 2, 1, 20),
                      (0, 0, 0, 25), (0, 1, 0, 25), (1, 0, 0, 26), (1, 1, 0, 26),
                      (0, 2, 1, 27), (1, 2, 1, 27)]
    statuses = [status_fields(d) for _, t, d, ref in out if t & 3 == 1]
    assert [s["pilots"] for s in statuses] == [1, 2, 3, 4, 5, 6]
    assert all(s["error"] == 1 and s["state_valid"] == 0 for s in statuses)

    # early last flag, long burst and missing last flag
    block = model.Crsic()
    burst(block, (0, 0), flat_tones, last_at=7)
    out = beats(block)
    assert [tag_fields(t)["error"] for _, t, d, r in out if t & 3 == 0] == [0, 0, 0, 0, 0, 0, 1, 1]
    assert [(tag_fields(t)["port"], tag_fields(t)["tone"]) for _, t, d, r in out[-3:-1]] == [(0, 3), (1, 3)]
    assert status_fields(out[-1][2])["dropped"] == 0
    block = model.Crsic()
    burst(block, (0, 0), flat_tones, last_at=402, count=403)
    block.beat(model.TAG_RESERVED, 0)
    block.beat(model.TAG_CONFIG, 0)
    out = beats(block)
    assert not any(tag_fields(t)["error"] for _, t, d, r in out if t & 3 == 0)
    symbol = status_fields(out[-2][2])
    config = status_fields(out[-1][2])
    assert symbol["error"] == 1 and symbol["pilots"] == 400 and symbol["dropped"] == 0
    assert config["kind"] == 1 and config["dropped"] == 4


def test_previous_tone_rules():
    def run(headers, configs=None):
        block = model.Crsic()
        for index, header in enumerate(headers):
            if configs and configs[index] is not None:
                block.beat(model.TAG_CONFIG, model.config_data(*configs[index]))
            burst(block, header, flat_tones)
        return [status_fields(item[2])["prev"] for item in beats(block) if item[1] & 3 == 1
                and status_fields(item[2])["kind"] == 0]

    assert run([(0, 0), (0, 4), (1, 0), (1, 4)]) == [0, 1, 1, 1]
    assert run([(19, 4), (0, 0), (0, 3)]) == [0, 1, 0]
    assert run([(4, 0), (6, 0), (6, 4, 1)]) == [0, 0, 0]
    assert run([(8, 0, 1), (8, 3, 1), (9, 0, 1)]) == [0, 1, 1]
    same = ((5, 6, 7), 1, 0, 0, 0)
    assert run([(0, 0), (0, 4), (1, 0)], [same, ((5, 6, 8), 1, 0, 0, 0), None]) == [0, 0, 1]
    assert run([(0, 0), (0, 4)], [same, ((5, 6, 7), 2, 0, 0, 0)]) == [0, 0]
    assert run([(0, 0), (0, 4)], [same, ((5, 6, 7), 1, 3, 3, 9)]) == [0, 1]


def test_state_flags_and_reset():
    block = model.Crsic()
    block.beat(model.TAG_CONFIG, model.config_data((1, 7, 13), 3, 0, 0, 0))
    burst(block, (0, 0), flat_tones)
    block.beat(model.TAG_CONFIG, model.config_data((1, 7, 13), 1, 0, 0, 0))
    burst(block, (0, 4), flat_tones, last_at=20)
    block.beat(model.TAG_CONFIG, model.config_data((1, 7, 13), 2, 0, 0, 0))
    block.reset()
    block.beat(model.TAG_PILOT, 0)
    block.beat(model.TAG_CONFIG, model.config_data((2, 7, 13), 2, 0, 0, 0))
    statuses = [status_fields(item[2]) for item in beats(block) if item[1] & 3 == 1]
    assert [s["kind"] for s in statuses] == [1, 0, 1, 0, 1, 1]
    assert [s["state_valid"] for s in statuses] == [0, 7, 7, 3, 3, 0]
    assert statuses[0]["n_int"] == 2 and statuses[0]["ns"] == 0
    assert (statuses[3]["ns"], statuses[3]["l"], statuses[3]["pilots"]) == (0, 4, 21)
    assert statuses[-1]["dropped"] == 1 and statuses[-1]["ids"] == [2, 7, 13]
    assert statuses[-1]["l"] == 0
    assert block.out[-2] == ("reset",)


# ---------------------------------------------------------------------------
# Committed cases
# ---------------------------------------------------------------------------

def test_cases_up_to_date():
    import tempfile
    import make_cases
    root = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        for builder in make_cases.BUILDERS:
            builder().write(scratch)
            for name in ("in.hex", "exp.hex", "meta.txt"):
                with open(os.path.join(scratch, builder.__name__, name)) as fresh:
                    with open(os.path.join(root, builder.__name__, name)) as committed:
                        assert fresh.read() == committed.read(), (builder.__name__, name)


if __name__ == "__main__":
    passed = 0
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
            except AssertionError as error:
                failed += 1
                print("FAILED %s %s" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)
