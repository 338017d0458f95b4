#!/usr/bin/env python3
# ===========================================================================
# crsic_model.py
# Bit-exact reference model of crsic
# ===========================================================================

import sys

# ---------------------------------------------------------------------------
# Number formats
# ---------------------------------------------------------------------------

D_MIN = 512

SEED = [
    2032, 2001, 1971, 1942, 1913, 1886, 1859, 1833,
    1808, 1783, 1759, 1736, 1713, 1691, 1670, 1649,
    1628, 1608, 1589, 1570, 1551, 1533, 1515, 1498,
    1481, 1464, 1448, 1432, 1417, 1402, 1387, 1372,
    1358, 1344, 1331, 1317, 1304, 1291, 1279, 1266,
    1254, 1242, 1231, 1219, 1208, 1197, 1186, 1176,
    1165, 1155, 1145, 1135, 1125, 1116, 1106, 1097,
    1088, 1079, 1070, 1061, 1053, 1044, 1036, 1028,
]

SQRT2_Q14 = 23170


def rnd(x, k):
    if k == 0:
        return x
    half = 1 << (k - 1)
    if x >= 0:
        return (x + half) >> k
    return -((-x + half) >> k)


def sat(x, w):
    top = (1 << (w - 1)) - 1
    bottom = -(1 << (w - 1))
    return min(max(x, bottom), top)


def usat(x, w):
    return min(max(x, 0), (1 << w) - 1)


def clampd(x):
    return min(max(x, D_MIN), (1 << 17) - 1)


def recip(d):
    assert D_MIN <= d < (1 << 17)
    n = d.bit_length() - 1
    u = d << (16 - n)
    s = SEED[(u >> 10) & 63]
    p = rnd(u * s, 11)
    e = (1 << 17) - p
    rm = rnd(s * e, 12)
    return rm, n


def div(v, rm, n):
    return rnd(v * rm, n + 3)


# ---------------------------------------------------------------------------
# Complex arithmetic, values as (re, im)
# ---------------------------------------------------------------------------

def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def conj(a):
    return (a[0], -a[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_rnd(a, b, k):
    p = cmul(a, b)
    return (rnd(p[0], k), rnd(p[1], k))


def csat(a, w):
    return (sat(a[0], w), sat(a[1], w))


def cdiv(a, rm, n):
    return (div(a[0], rm, n), div(a[1], rm, n))


def crnd(a, k):
    return (rnd(a[0], k), rnd(a[1], k))


def dot_re(a, b):
    return a[0] * b[0] + a[1] * b[1]


# ---------------------------------------------------------------------------
# Pilot sequence
# ---------------------------------------------------------------------------

def c_init_of(cell_id, ns, l, n_cp):
    return (1 << 10) * (7 * (ns + 1) + l + 1) * (2 * cell_id + 1) + 2 * cell_id + n_cp


def gold_bits(cell_id, ns, l, n_cp):
    c_init = c_init_of(cell_id, ns, l, n_cp)
    length = 1600 + 2 * 210
    x1 = [0] * (length + 31)
    x2 = [0] * (length + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(length):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    bits = []
    for m in range(200):
        for half in range(2):
            n = 2 * (m + 10) + half + 1600
            bits.append(x1[n] ^ x2[n])
    return bits


def pilot_value(bit_i, bit_q):
    return (1 - 2 * bit_i, 1 - 2 * bit_q)


# ---------------------------------------------------------------------------
# Solver
# ---------------------------------------------------------------------------

def active_mask(active):
    if isinstance(active, int):
        return [(active >> c) & 1 == 1 for c in range(3)]
    return [bool(a) for a in active]


def solve(active, prev, pilot_bits, y, loading):
    on = active_mask(active)
    equations = 4 if prev else 3
    zero = (0, 0)

    # pilots and samples, unused ones by selection
    x = []
    ys = []
    for e in range(4):
        row = []
        for c in range(3):
            if e < equations and on[c]:
                row.append(pilot_value(*pilot_bits[e][c]))
            else:
                row.append(zero)
        x.append(row)
        ys.append([tuple(y[e][a]) if e < equations else zero for a in range(4)])

    # correlator
    G = [[zero] * 3 for _ in range(3)]
    for r in range(3):
        for c in range(3):
            acc = zero
            for e in range(4):
                acc = cadd(acc, cmul(conj(x[e][r]), x[e][c]))
            G[r][c] = acc
    b = [[zero] * 4 for _ in range(3)]
    for c in range(3):
        for a in range(4):
            acc = zero
            for e in range(4):
                acc = cadd(acc, cmul(conj(x[e][c]), ys[e][a]))
            b[c][a] = acc

    # loaded matrix, Q12
    A = [[(G[r][c][0] << 12, G[r][c][1] << 12) for c in range(3)] for r in range(3)]
    for c in range(3):
        A[c][c] = (A[c][c][0] + loading[c], 0)
    A11 = A[0][0][0]
    A22 = A[1][1][0]
    A33 = A[2][2][0]
    A21 = A[1][0]
    A31 = A[2][0]
    A32 = A[2][1]

    # pivot chain
    d1 = clampd(A11)
    rm1, n1 = recip(d1)
    l21 = csat(cdiv(A21, rm1, n1), 16)
    l31 = csat(cdiv(A31, rm1, n1), 16)
    q2 = rnd(dot_re(l21, A21), 12)
    d2 = clampd(A22 - q2)
    t = csat(csub(A32, cmul_rnd(l31, conj(A21), 12)), 20)
    rm2, n2 = recip(d2)
    l32 = csat(cdiv(t, rm2, n2), 20)
    q3 = rnd(dot_re(l31, A31), 12) + rnd(dot_re(l32, t), 12)
    d3 = clampd(A33 - q3)
    rm3, n3 = recip(d3)

    # substitution per antenna
    names = ("z1", "z2", "z3", "w1", "w2", "w3", "h1", "h2", "h3")
    per_antenna = {name: [] for name in names}
    est = [[None] * 4 for _ in range(3)]
    for a in range(4):
        z1 = b[0][a]
        z2 = csat(csub(b[1][a], cmul_rnd(l21, z1, 12)), 20)
        z3 = csat(csub(csub(b[2][a], cmul_rnd(l31, z1, 12)), cmul_rnd(l32, z2, 12)), 20)
        w1 = csat(cdiv(z1, rm1, n1), 20)
        w2 = csat(cdiv(z2, rm2, n2), 20)
        w3 = csat(cdiv(z3, rm3, n3), 20)
        h3 = w3
        h2 = csat(csub(w2, cmul_rnd(conj(l32), h3, 12)), 20)
        h1 = csat(csub(csub(w1, cmul_rnd(conj(l21), h2, 12)), cmul_rnd(conj(l31), h3, 12)), 20)
        for name, value in zip(names, (z1, z2, z3, w1, w2, w3, h1, h2, h3)):
            per_antenna[name].append(value)
        est[0][a] = csat(h1, 16)
        est[1][a] = csat(h2, 16)
        est[2][a] = csat(h3, 16)

    result = {
        "active": on, "prev": bool(prev), "E": equations, "x": x, "y": ys,
        "loading": list(loading), "G": G, "b": b, "A": A,
        "A11": A11, "A21": A21, "A22": A22, "A31": A31, "A32": A32, "A33": A33,
        "d1": d1, "rm1": rm1, "n1": n1, "l21": l21, "l31": l31,
        "q2": q2, "d2": d2, "t": t, "rm2": rm2, "n2": n2, "l32": l32,
        "q3": q3, "d3": d3, "rm3": rm3, "n3": n3,
        "est": est,
    }
    result.update(per_antenna)
    return result


# ---------------------------------------------------------------------------
# Packet fields
# ---------------------------------------------------------------------------

def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def unpack_antennas(word):
    values = []
    for a in range(4):
        lane = (word >> (32 * a)) & 0xFFFFFFFF
        values.append((signed(lane, 16), signed(lane >> 16, 16)))
    return values


def pack_antennas(values):
    word = 0
    for a, (re, im) in enumerate(values):
        word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * a)
    return word


class Header:
    def __init__(self, ns=0, l=0, ext_cp=0):
        self.ns = ns
        self.l = l
        self.ext_cp = ext_cp

    @classmethod
    def from_data(cls, data):
        return cls((data >> 0) & 31, (data >> 8) & 7, (data >> 16) & 1)

    def n_cp(self):
        return 0 if self.ext_cp else 1

    def follows(self, last):
        # CRS symbol right after last; slot 19 wraps to 0, other slots count on in 5 bits
        if self.ext_cp != last.ext_cp:
            return False
        second = 3 if self.ext_cp else 4
        if self.l == second:
            return last.l == 0 and last.ns == self.ns
        if self.l == 0:
            next_slot = 0 if last.ns == 19 else (last.ns + 1) & 31
            return last.l == second and self.ns == next_slot
        return False


class Config:
    def __init__(self, ids=(0, 0, 0), n_int=0, est_shift=0, res_shift=0, floor=0):
        self.ids = list(ids)
        self.n_int = min(n_int, 2)
        self.est_shift = est_shift
        self.res_shift = res_shift
        self.floor = floor

    @classmethod
    def from_data(cls, data):
        ids = ((data >> 0) & 511, (data >> 16) & 511, (data >> 32) & 511)
        return cls(ids, (data >> 48) & 3, (data >> 56) & 7, (data >> 64) & 7, (data >> 80) & 0xFFFF)

    def active(self):
        return [True, self.n_int >= 1, self.n_int >= 2]

    def mask(self):
        return sum(1 << c for c, on in enumerate(self.active()) if on)

    def same_cells(self, other):
        return self.ids == other.ids and self.n_int == other.n_int


def header_data(ns, l, ext_cp=0):
    return (ns & 31) | ((l & 7) << 8) | ((ext_cp & 1) << 16)


def config_data(ids, n_int, est_shift, res_shift, floor):
    return ((ids[0] & 511) | ((ids[1] & 511) << 16) | ((ids[2] & 511) << 32)
            | ((n_int & 3) << 48) | ((est_shift & 7) << 56) | ((res_shift & 7) << 64)
            | ((floor & 0xFFFF) << 80))


TAG_PILOT = 0
TAG_HEADER = 1
TAG_CONFIG = 2
TAG_RESERVED = 3
TAG_LAST = 4
STATUS_REF = 0xFFFF

_gold_cache = {}


def cached_gold(cell_id, header):
    key = (cell_id, header.ns, header.l, header.n_cp())
    if key not in _gold_cache:
        _gold_cache[key] = gold_bits(cell_id, header.ns, header.l, header.n_cp())
    return _gold_cache[key]


# ---------------------------------------------------------------------------
# Block at transaction level
# ---------------------------------------------------------------------------

class Crsic:
    def __init__(self, record=False):
        self.record = record
        self.out = []
        self.traces = []
        self.beats = 0
        self.estimate_memory = [[None] * 200 for _ in range(3)]
        self.residual_memory = [[None] * 200 for _ in range(3)]
        self.previous_tones = [[None] * 200 for _ in range(2)]
        self._clear()

    def _clear(self):
        self.pending = Config()
        self.config = Config()
        self.header = Header()
        self.open = False
        self.tone_valid = False
        self.state_valid = [False, False, False]
        self.dropped = 0
        self.symbol_prev = False
        self.count = 0
        self.received = [0, 0]
        self.tones = [[None] * 200 for _ in range(2)]
        self.tone_beat = [[None] * 200 for _ in range(2)]
        self.first_estimate = [None, None]
        self.bits = [None, None, None]
        self.previous_bits = [None, None, None]

    # -- ingress ------------------------------------------------------------

    def reset(self):
        self.out.append(("reset",))
        self._clear()

    def beat(self, tag, data):
        index = self.beats
        self.beats += 1
        kind = tag & 3
        last = (tag >> 2) & 1
        if kind == TAG_RESERVED:
            self._drop()
        elif kind == TAG_CONFIG:
            self.pending = Config.from_data(data)
            self._config_status()
        elif kind == TAG_HEADER:
            if self.open:
                self.closing_beat = index
                self._close(error=True)
            self._open(Header.from_data(data))
        elif not self.open:
            self._drop()
        else:
            self._pilot_beat(index, last, data)

    def _drop(self):
        self.dropped = min(self.dropped + 1, 0xFFFF)

    # -- symbols ------------------------------------------------------------

    def _open(self, header):
        new = self.pending
        old = self.config
        self.symbol_prev = (self.tone_valid and header.follows(self.header)
                            and new.same_cells(old))
        for c, on in enumerate(new.active()):
            if not on or new.ids[c] != old.ids[c]:
                self.state_valid[c] = False

        # pilots of this symbol and of the one before
        active = new.active()
        for c in range(3):
            self.bits[c] = cached_gold(new.ids[c], header) if active[c] else None
            if self.symbol_prev and active[c]:
                self.previous_bits[c] = cached_gold(new.ids[c], self.header)
            else:
                self.previous_bits[c] = None

        self.config = new
        self.header = header
        self.tone_valid = False
        self.open = True
        self.count = 0
        self.received = [0, 0]
        self.tones = [[None] * 200 for _ in range(2)]
        self.tone_beat = [[None] * 200 for _ in range(2)]
        self.first_estimate = [None, None]

    def _pilot_beat(self, index, last, data):
        port = self.count % 2
        m = self.count // 2
        self.tones[port][m] = unpack_antennas(data)
        self.tone_beat[port][m] = index
        self.received[port] += 1
        self.count += 1
        self.closing_beat = index

        if m == 2:
            self._pilot(port, 0, 0, False)
            self._pilot(port, 1, 0, False)
        elif 3 <= m <= 198:
            self._pilot(port, m - 1, m - 2, False)
        elif m == 199:
            self._pilot(port, 198, 197, False)
            self._pilot(port, 199, 197, False)

        if self.count == 400:
            self._close(error=not last)
        elif last:
            self._close(error=True)

    def _close(self, error):
        if error:
            # a port with all 200 tones has nothing pending
            for port in range(2):
                k = self.received[port]
                if 3 <= k < 200:
                    self._pilot(port, k - 1, k - 3, True)
        else:
            self.tone_valid = True
            self.previous_tones = self.tones
            for c, on in enumerate(self.config.active()):
                if on:
                    self.state_valid[c] = True
        self._symbol_status(error)
        self.open = False

    # -- status -------------------------------------------------------------

    def _status(self, kind, error, prev, pilots, config):
        header = self.header
        flags = sum(1 << c for c in range(3) if self.state_valid[c])
        data = (kind | (error << 2) | (prev << 3) | (pilots << 16) | (self.dropped << 32)
                | (header.ns << 48) | (header.l << 56) | (header.ext_cp << 59)
                | (config.ids[0] << 64) | (config.ids[1] << 80) | (config.ids[2] << 96)
                | (config.n_int << 112) | (flags << 116))
        tag = 1 | (1 << 11) | (error << 12)
        self.out.append(("beat", tag, data, STATUS_REF))
        self.dropped = 0

    def _symbol_status(self, error):
        self._status(0, int(error), int(self.symbol_prev), self.count, self.config)

    def _config_status(self):
        self._status(1, 0, 0, 0, self.pending)

    # -- pilot datapath -----------------------------------------------------

    def solver_inputs(self, port, m, start):
        config = self.config
        active = config.active()
        prev = self.symbol_prev
        pilot_bits = []
        y = []
        for e in range(3):
            tone = start + e
            pilot_bits.append([self._bit_pair(self.bits[c], tone) for c in range(3)])
            y.append(self.tones[port][tone])
        if prev:
            pilot_bits.append([self._bit_pair(self.previous_bits[c], m) for c in range(3)])
            y.append(self.previous_tones[port][m])
        else:
            pilot_bits.append([(0, 0)] * 3)
            y.append([(0, 0)] * 4)
        entry = 2 * (m // 2) + port
        loading = []
        for c in range(3):
            if self.state_valid[c]:
                total = sum(self.residual_memory[c][entry])
                loading.append(max(config.floor, usat(rnd(total, 2), 16)))
            else:
                loading.append(config.floor)
        return config.mask(), prev, pilot_bits, y, loading

    @staticmethod
    def _bit_pair(bits, tone):
        if bits is None:
            return (0, 0)
        return (bits[2 * tone], bits[2 * tone + 1])

    def _pilot(self, port, m, start, error):
        config = self.config
        inputs = self.solver_inputs(port, m, start)
        solution = solve(*inputs)
        est = solution["est"]
        entry = 2 * (m // 2) + port

        # RB average and recursion
        if m % 2 == 0:
            self.first_estimate[port] = est
            average = est
        else:
            first = self.first_estimate[port]
            assert first is not None
            average = [[crnd(cadd(first[c][a], est[c][a]), 1) for a in range(4)] for c in range(3)]
        f_out = [None] * 3
        r_new = [None] * 3
        f_old = [None] * 3
        r_old = [None] * 3
        for c in range(3):
            if self.state_valid[c]:
                f_old[c] = self.estimate_memory[c][entry]
                r_old[c] = self.residual_memory[c][entry]
                f_out[c] = []
                r_new[c] = []
                for a in range(4):
                    delta = csub(average[c][a], f_old[c][a])
                    f_out[c].append(csat(cadd(f_old[c][a], crnd(delta, config.est_shift)), 16))
                    dsq = usat(rnd(delta[0] * delta[0] + delta[1] * delta[1], 14), 16)
                    r_new[c].append(r_old[c][a] + rnd(dsq - r_old[c][a], config.res_shift))
            else:
                f_out[c] = list(average[c])
                r_new[c] = [0, 0, 0, 0]
        if m % 2 == 1:
            for c in range(3):
                self.estimate_memory[c][entry] = f_out[c]
                self.residual_memory[c][entry] = r_new[c]

        # canceller
        active = config.active()
        pilots = [pilot_value(*self._bit_pair(self.bits[c], m)) if active[c] else (0, 0)
                  for c in range(3)]
        clean = []
        serving = []
        for a in range(4):
            value = self.tones[port][m][a]
            value = csub(value, cmul(pilots[1], f_out[1][a]))
            value = csub(value, cmul(pilots[2], f_out[2][a]))
            clean.append(csat(value, 16))
            scaled = (rnd(f_out[0][a][0] * SQRT2_Q14, 14), rnd(f_out[0][a][1] * SQRT2_Q14, 14))
            serving.append(csat(scaled, 16))

        last = int(port == 1 and m == 199)
        tag = (port << 2) | (m << 3) | (last << 11) | (int(error) << 12) | (int(self.symbol_prev) << 13)
        data = pack_antennas(clean) | (pack_antennas(serving) << 128)
        # a pilot finished at an error close counts from the closing beat
        if error:
            ref = self.closing_beat
        else:
            ref = self.tone_beat[port][start + 2]
        self.out.append(("beat", tag, data, ref))

        if self.record:
            self.traces.append({
                "port": port, "m": m, "start": start, "error": error, "ref": ref,
                "inputs": inputs, "solution": solution, "average": average,
                "f_old": f_old, "r_old": r_old, "f_out": f_out, "r_new": r_new,
                "state_valid": list(self.state_valid), "clean": clean, "serving": serving,
                "tag": tag, "data": data,
            })


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

IN_CTL_BEAT = 0
IN_CTL_RESET = 1
IN_CTL_END = 2
IN_CTL_HOLD_RESET = 3
IN_CTL_SHIFT = 4


def read_in_hex(path):
    records = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            records.append(((value >> 144) & 0xFF, (value >> 136) & 0xFF,
                            (value >> 128) & 0xFF, value & ((1 << 128) - 1)))
    return records


def run_records(records, record=False):
    block = Crsic(record=record)
    expected = []
    for ctl, _gap, tag, data in records:
        if ctl == IN_CTL_BEAT:
            block.beat(tag, data)
        elif ctl in (IN_CTL_RESET, IN_CTL_HOLD_RESET, IN_CTL_SHIFT):
            block.reset()
        elif ctl == IN_CTL_END:
            break
    for item in block.out:
        if item[0] == "reset":
            expected.append((1, 0, 0, 0))
        else:
            expected.append((0, item[3], item[1], item[2]))
    expected.append((2, 0, 0, 0))
    return block, expected


# ---------------------------------------------------------------------------
# Trace of the first pilots of a case
# ---------------------------------------------------------------------------

def solver_buses(inputs):
    mask, prev, pilot_bits, y, loading = inputs
    pilot_bus = 0
    y_bus = 0
    for e in range(4):
        for c in range(3):
            pilot_bus |= pilot_bits[e][c][0] << (6 * e + 2 * c)
            pilot_bus |= pilot_bits[e][c][1] << (6 * e + 2 * c + 1)
        y_bus |= pack_antennas(y[e]) << (128 * e)
    loading_bus = sum(loading[c] << (16 * c) for c in range(3))
    return pilot_bus, y_bus, loading_bus


def estimate_bus(est):
    return sum(pack_antennas(est[c]) << (128 * c) for c in range(3))


def print_trace(block, count, stream=sys.stdout):
    def show(name, value):
        stream.write("  %-8s %s\n" % (name, value))

    for number, trace in enumerate(block.traces[:count]):
        mask, prev, _bits, y, loading = trace["inputs"]
        pilot_bus, y_bus, loading_bus = solver_buses(trace["inputs"])
        solution = trace["solution"]
        stream.write("pilot %d: port %d m %d window %d..%d error %d ref %d state_valid %s\n" % (
            number, trace["port"], trace["m"], trace["start"], trace["start"] + 2,
            int(trace["error"]), trace["ref"], "".join(str(int(v)) for v in trace["state_valid"])))
        show("active", "%d (in_active 3'h%x)" % (mask, mask))
        show("prev", int(prev))
        show("in_pilot", "24'h%06x" % pilot_bus)
        show("in_y", "512'h%0128x" % y_bus)
        show("loading", "48'h%012x %s" % (loading_bus, loading))
        for e in range(4):
            show("y%d" % e, y[e])
        show("x", solution["x"])
        show("G", solution["G"])
        show("b", solution["b"])
        for name in ("A11", "A21", "A22", "A31", "A32", "A33", "d1", "rm1", "n1", "l21", "l31",
                     "q2", "d2", "t", "rm2", "n2", "l32", "q3", "d3", "rm3", "n3"):
            show(name, solution[name])
        for name in ("z1", "z2", "z3", "w1", "w2", "w3", "h1", "h2", "h3"):
            show(name, solution[name])
        show("est", solution["est"])
        show("out_est", "384'h%096x" % estimate_bus(solution["est"]))
        show("average", trace["average"])
        show("f_old", trace["f_old"])
        show("r_old", trace["r_old"])
        show("f_out", trace["f_out"])
        show("r_new", trace["r_new"])
        show("clean", trace["clean"])
        show("serving", trace["serving"])
        show("out_tag", "16'h%04x" % trace["tag"])
        show("out_data", "256'h%064x" % trace["data"])


def main(argv):
    import argparse
    import os
    parser = argparse.ArgumentParser(description="Trace the solver for the first pilots of a case")
    parser.add_argument("--trace", metavar="CASE", required=True,
                        help="case name under tests/cases, or a path to an in.hex file")
    parser.add_argument("-n", "--count", type=int, default=4, help="number of pilots to print")
    parser.add_argument("--skip", type=int, default=0, help="pilots to skip first")
    args = parser.parse_args(argv)
    path = args.trace
    if not os.path.isfile(path):
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        path = os.path.join(root, "tests", "cases", args.trace, "in.hex")
    block, _expected = run_records(read_in_hex(path), record=True)
    block.traces = block.traces[args.skip:]
    print_trace(block, args.count)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
