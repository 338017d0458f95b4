#!/usr/bin/env python3
# ===========================================================================
# make_cases.py
# Test case generator for the crsic testbench
# ===========================================================================

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import crsic_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

SUBCARRIER_HZ = 15e3
SLOT_S = 0.5e-3
Q13 = 8192


# ---------------------------------------------------------------------------
# Radio channel
# ---------------------------------------------------------------------------

class Cell:
    def __init__(self, rng, cell_id, level_db):
        self.id = cell_id
        self.amplitude = 10.0 ** (level_db / 20.0)
        self.shift = cell_id % 6
        self.paths = {}
        for port in range(2):
            for antenna in range(4):
                self.paths[port, antenna] = self._paths(rng)

    @staticmethod
    def _paths(rng):
        # three paths within 0.5 us, exponential profile, Doppler up to 30 Hz
        paths = []
        total = 0.0
        for index in range(3):
            delay = 0.0 if index == 0 else rng.uniform(0.05e-6, 0.5e-6)
            power = math.exp(-delay / 0.2e-6)
            phase = rng.uniform(0.0, 2.0 * math.pi)
            doppler = rng.uniform(-30.0, 30.0)
            paths.append([math.sqrt(power) * cmath.exp(1j * phase), delay, doppler])
            total += power
        for path in paths:
            path[0] /= math.sqrt(total)
        return paths

    def gain(self, port, antenna, m, time):
        frequency = (6 * m + (self.shift + 3 * port) % 6) * SUBCARRIER_HZ
        value = 0j
        for weight, delay, doppler in self.paths[port, antenna]:
            value += weight * cmath.exp(2j * math.pi * (doppler * time - frequency * delay))
        return self.amplitude * value


class Air:
    def __init__(self, seed, cells, serving_rms=0.55, snr_db=25.0):
        self.rng = random.Random(seed)
        self.cells = [Cell(self.rng, cell_id, level) for cell_id, level in cells]
        self.serving_rms = serving_rms
        self.noise = serving_rms * 10.0 ** (-snr_db / 20.0) / math.sqrt(2.0)

    def gauss(self):
        # Box-Muller on the generator's uniform draws, stable across Python versions
        u1 = 1.0 - self.rng.random()
        u2 = self.rng.random()
        return math.sqrt(-2.0 * math.log(u1)) * math.cos(2.0 * math.pi * u2)

    def tone(self, header, port, m):
        symbols = 6 if header.ext_cp else 7
        time = (header.ns + header.l / symbols) * SLOT_S
        values = []
        for antenna in range(4):
            total = 0j
            for cell in self.cells:
                bits = model.cached_gold(cell.id, header)
                x = complex(*model.pilot_value(bits[2 * m], bits[2 * m + 1]))
                total += x / math.sqrt(2.0) * cell.gain(port, antenna, m, time)
            total *= self.serving_rms
            total += complex(self.gauss(), self.gauss()) * self.noise
            values.append(quantise(total))
        return values


def quantise(value):
    return (model.sat(int(math.floor(value.real * Q13 + 0.5)), 16),
            model.sat(int(math.floor(value.imag * Q13 + 0.5)), 16))


def inverse(matrix):
    size = len(matrix)
    work = [list(row) + [1.0 if i == j else 0.0 for j in range(size)] for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(work[row][column]))
        work[column], work[pivot] = work[pivot], work[column]
        scale = work[column][column]
        work[column] = [value / scale for value in work[column]]
        for row in range(size):
            if row != column:
                factor = work[row][column]
                work[row] = [value - factor * top for value, top in zip(work[row], work[column])]
    return [row[size:] for row in work]


def worst_case_tones(header, previous, ids, cells):
    # Full-scale samples signed so that one estimate per antenna grows as far as the
    # window's conditioning allows, on the disjoint windows of pilots 1, 4, 7 and so on.
    tones = {}
    for port in range(2):
        for k in range(66):
            start = 3 * k
            rows = []
            for e in range(4):
                tone = start + e if e < 3 else start + 1
                source = header if e < 3 else previous
                row = []
                for c in range(cells):
                    bits = model.cached_gold(ids[c], source)
                    row.append(complex(*model.pilot_value(bits[2 * tone], bits[2 * tone + 1])))
                rows.append(row)
            gram = [[sum(rows[e][r].conjugate() * rows[e][c] for e in range(4)) + (0.05 if r == c else 0.0)
                     for c in range(cells)] for r in range(cells)]
            solver = inverse(gram)
            weights = [[sum(solver[c][r] * rows[e][r].conjugate() for r in range(cells)) for e in range(4)]
                       for c in range(cells)]
            for e in range(3):
                tones[port, start + e] = []
            for antenna in range(4):
                target = weights[antenna % cells]
                sign = 1 if (k + antenna // 2) % 2 == 0 else -1
                for e in range(3):
                    w = target[e] * sign
                    if antenna < 2:
                        re, im = w.real, -w.imag
                    else:
                        re, im = w.imag, w.real
                    tones[port, start + e].append((32767 if re > 0 else -32768, 32767 if im > 0 else -32768))
        for tone in (198, 199):
            tones[port, tone] = [(-32768, -32768)] * 4
    return lambda port, m: tones[port, m]


# ---------------------------------------------------------------------------
# Case records
# ---------------------------------------------------------------------------

RESETS = (model.IN_CTL_RESET, model.IN_CTL_HOLD_RESET, model.IN_CTL_SHIFT)


def expected_records(records):
    # The model lists a status without a reference, so the beat being played
    # when it appears is taken: the configuration beat or the closing beat.
    block = model.Crsic()
    expected = []
    for ctl, _gap, tag, data in records:
        index = block.beats
        if ctl == model.IN_CTL_BEAT:
            block.beat(tag, data)
        elif ctl in RESETS:
            block.reset()
        elif ctl == model.IN_CTL_END:
            break
        for item in block.out[len(expected):]:
            if item[0] == "reset":
                expected.append((1, 0, 0, 0))
            elif item[1] & 3 == 1:
                expected.append((0, index, item[1], item[2]))
            else:
                expected.append((0, item[3], item[1], item[2]))
    expected.append((2, 0, 0, 0))
    return expected


class Case:
    def __init__(self, name, seed, gap=0, max_gap=None, description=""):
        self.name = name
        self.rng = random.Random(seed)
        self.fixed_gap = gap
        self.max_gap = max_gap
        self.description = description
        self.records = []
        self.notes = []

    def next_gap(self):
        if self.max_gap is None:
            return self.fixed_gap
        return self.rng.randint(0, self.max_gap)

    def beat(self, tag, data, gap=None):
        self.records.append((model.IN_CTL_BEAT, self.next_gap() if gap is None else gap, tag, data))

    def config(self, ids, n_int, est_shift=2, res_shift=3, floor=4, gap=None):
        self.beat(model.TAG_CONFIG, model.config_data(ids, n_int, est_shift, res_shift, floor), gap)

    def header(self, ns, l, ext_cp=0, gap=None):
        self.beat(model.TAG_HEADER, model.header_data(ns, l, ext_cp), gap)
        return model.Header(ns, l, ext_cp)

    def pilots(self, air, header, first=0, count=400, last_at=399, inserts=None, tones=None, gaps=None):
        inserts = inserts or {}
        gaps = gaps or {}
        for j in range(first, first + count):
            for tag, data in inserts.get(j, []):
                self.beat(tag, data)
            # beats past the 400th repeat the band from its start
            m = (j // 2) % 200
            port = j % 2
            values = tones(port, m) if tones else air.tone(header, port, m)
            tag = model.TAG_PILOT | (model.TAG_LAST if j == last_at else 0)
            self.beat(tag, model.pack_antennas(values), gaps.get(j))

    def symbol(self, air, ns, l, ext_cp=0, **options):
        header = self.header(ns, l, ext_cp)
        self.pilots(air, header, **options)
        return header

    def reset(self, cycles):
        self.records.append((model.IN_CTL_RESET, cycles, 0, 0))

    def hold_reset(self, cycles):
        self.records.append((model.IN_CTL_HOLD_RESET, cycles, 0, 0))

    def shift(self, cycles, reset, separation=0, idle=0):
        assert 1 <= cycles <= 255 and 1 <= reset <= 255 and 0 <= separation <= 2 and 0 <= idle <= 65535
        self.records.append((model.IN_CTL_SHIFT, cycles, 0, reset | (separation << 8) | (idle << 16)))

    def note(self, text):
        self.notes.append(text)

    # -- output -------------------------------------------------------------

    def write(self, root=CASES):
        records = self.records + [(model.IN_CTL_END, 0, 0, 0)]
        expected = expected_records(records)
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "in.hex"), "w") as handle:
            handle.write("// Generated by model/make_cases.py: "
                         "{ctl[7:0], gap[7:0], tag[7:0], data[127:0]}\n")
            for ctl, gap, tag, data in records:
                handle.write("%02x%02x%02x%032x\n" % (ctl, gap, tag, data))
        with open(os.path.join(folder, "exp.hex"), "w") as handle:
            handle.write("// Generated by model/make_cases.py: "
                         "{ctl[7:0], ref[15:0], tag[15:0], data[255:0]}\n")
            for ctl, ref, tag, data in expected:
                handle.write("%02x%04x%04x%064x\n" % (ctl, ref, tag, data))

        summary = self.summary(records, expected)
        with open(os.path.join(folder, "meta.txt"), "w") as handle:
            handle.write("Generated by model/make_cases.py, case %s.\n\n" % self.name)
            handle.write(self.description.strip() + "\n\n")
            if self.max_gap is None:
                handle.write("- gap of %d cycle%s ahead of every beat\n"
                             % (self.fixed_gap, "" if self.fixed_gap == 1 else "s"))
            else:
                handle.write("- random gap of 0 to %d cycles ahead of every beat\n" % self.max_gap)
            for text in self.notes:
                handle.write("- %s\n" % text)
            handle.write("\n%s\n" % summary)
        return summary

    def summary(self, records, expected):
        beats = [r for r in records if r[0] == model.IN_CTL_BEAT]
        kinds = [r[2] & 3 for r in beats]
        resets = sum(1 for r in records if r[0] in RESETS)
        outputs = [e for e in expected if e[0] == 0]
        pilots = sum(1 for e in outputs if e[2] & 3 == 0)
        statuses = len(outputs) - pilots
        errors = sum(1 for e in outputs if e[2] & 3 == 1 and (e[2] >> 12) & 1)
        prev = sum(1 for e in outputs if e[2] & 3 == 0 and (e[2] >> 13) & 1)
        # two cycles a beat at best, plus the drain ahead of each header
        cycles = sum(max(2, r[1] + 1) for r in beats) + 80 * kinds.count(model.TAG_HEADER)
        cycles += sum(r[1] + 8 for r in records if r[0] in (model.IN_CTL_RESET, model.IN_CTL_HOLD_RESET))
        cycles += sum(r[1] + (r[3] & 0xFF) + ((r[3] >> 8) & 0xFF) + (r[3] >> 16) + 8
                      for r in records if r[0] == model.IN_CTL_SHIFT)
        return ("%-10s in %5d beats (%d headers, %d config, %d pilot, %d reserved), %d resets; "
                "out %4d pilots (%d prev), %3d status (%d error); about %d cycles"
                % (self.name, len(beats), kinds.count(model.TAG_HEADER), kinds.count(model.TAG_CONFIG),
                   kinds.count(model.TAG_PILOT), kinds.count(model.TAG_RESERVED), resets,
                   pilots, prev, statuses, errors, cycles))


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

SERVING = 301
NEAR = 163
FAR = 445
OTHER = 97
FOURTH = 19


def plural(count, noun):
    return "%d %s%s" % (count, noun, "" if count == 1 else "s")


def config_beat(ids, n_int, est_shift, res_shift, floor):
    return (model.TAG_CONFIG, model.config_data(ids, n_int, est_shift, res_shift, floor))


def three_cells(seed, levels=(-4.0, -8.0)):
    return Air(seed, [(SERVING, 0.0), (NEAR, levels[0]), (FAR, levels[1])])


def workload():
    case = Case("workload", 101, gap=0, description="""
Full-rate traffic: one configuration with two interferers, then four
consecutive CRS symbols of normal cyclic prefix at gap 0. The second to
fourth symbols use the previous symbol's tones and the stored state.
""")
    air = three_cells(1101, (-3.5, -7.0))
    case.config((SERVING, NEAR, FAR), 2)
    for ns, l in ((0, 0), (0, 4), (1, 0), (1, 4)):
        case.symbol(air, ns, l)
    case.note("cells %d (serving), %d at -3.5 dB, %d at -7 dB, SNR 25 dB" % (SERVING, NEAR, FAR))
    case.note("configuration: est_shift 2, res_shift 3, floor 4")
    return case


def pace3():
    case = Case("pace3", 103, gap=2, description="""
Gap 2 between beats. The first symbol runs with no interferer. A
configuration beat in its middle enables one interferer at the next header.
In the second symbol a configuration beat is replaced by a later one before
the header, which enables two interferers and changes interferer 1's cell
ID. The third symbol closes with its last pilot beat at gap 4, followed by a
configuration beat at gap 2 that only raises the loading floor, so the
fourth symbol still uses the third one's tones.

The bench holds the first, second and fourth bursts to the source's own
pace, 1,197 cycles for 400 pilot beats, plus the ingress stalls of each
configuration beat and of tones 2 and 199 inside them. The third burst
ends at gap 4 and is not held to it.
""")
    air = Air(1103, [(SERVING, 0.0), (NEAR, -5.0), (FAR, -9.0), (OTHER, -6.0)])
    case.config((SERVING, NEAR, FAR), 0, 1, 2, 2)
    header = case.header(2, 0)
    case.pilots(air, header, inserts={181: [config_beat((SERVING, NEAR, FAR), 1, 1, 2, 2)]})
    header = case.header(2, 4)
    case.pilots(air, header, inserts={
        100: [config_beat((SERVING, FOURTH, FAR), 1, 3, 3, 600)],
        301: [config_beat((SERVING, OTHER, FAR), 2, 2, 3, 6)],
    })
    case.symbol(air, 3, 0, gaps={399: 4})
    case.config((SERVING, OTHER, FAR), 2, 2, 3, 9)
    case.symbol(air, 3, 4)
    case.note("air: %d (serving), %d at -5 dB, %d at -9 dB, %d at -6 dB" % (SERVING, NEAR, FAR, OTHER))
    case.note("symbol (2,0): n_int 0; (2,4): n_int 1 with interferer %d; (3,0): n_int 2, "
              "interferer 1 now %d (state of cell 1 cleared, no previous tones); (3,4): floor 9, "
              "same cells, previous tones of (3,0)" % (NEAR, OTHER))
    case.note("last pilot beat of (3,0) at gap 4, then the configuration beat at gap 2")
    return case


def pace4():
    case = Case("pace4", 104, gap=3, description="""
Gap 3 between beats, three consecutive symbols with two interferers. The
testbench runs it with a random out_ready.
""")
    air = Air(1104, [(OTHER, 0.0), (FOURTH, -3.0), (1, -10.0)])
    case.config((OTHER, FOURTH, 1), 3, 1, 1, 10)
    for ns, l in ((9, 0), (9, 4), (10, 0)):
        case.symbol(air, ns, l)
    case.note("cells %d (serving), %d at -3 dB, %d at -10 dB; n_int written as 3" % (OTHER, FOURTH, 1))
    return case


def irregular():
    case = Case("irregular", 105, max_gap=7, description="""
Random gaps of 0 to 7 cycles ahead of every beat, two consecutive symbols
with two interferers. The testbench drops out_ready on the first of
back-to-back output beats.
""")
    air = three_cells(1105, (-6.0, -9.0))
    case.config((SERVING, NEAR, FAR), 2, 4, 2, 1)
    case.symbol(air, 17, 4)
    case.symbol(air, 18, 0)
    return case


def resets():
    case = Case("resets", 106, gap=0, description="""
Resets in the middle of traffic. A reset cuts the first burst, and the rest
of that burst follows without a header and is dropped. A one-cycle reset
comes while out_ready is held low. Headers are offered in the first cycle
after the later resets end, so they run with the all-zero configuration.
""")
    air = three_cells(1106)
    case.config((SERVING, NEAR, FAR), 2)
    header = case.header(0, 0)
    case.pilots(air, header, count=150)
    case.reset(3)
    case.pilots(air, header, first=150, count=100)
    case.config((SERVING, NEAR, FAR), 1, 1, 1, 5)
    case.symbol(air, 0, 4)
    header = case.header(1, 0)
    case.pilots(air, header, count=131)
    case.hold_reset(24)
    case.header(1, 4, gap=0)
    case.pilots(air, model.Header(1, 4))
    case.reset(1)
    header = case.header(2, 0, gap=0)
    case.pilots(air, header, count=120, last_at=119)
    case.note("reset of 3 cycles after 150 pilot beats, 100 headless beats dropped")
    case.note("one-cycle reset after 131 pilot beats with out_ready held low for 24 cycles")
    case.note("one-cycle reset right after the 400th pilot beat of symbol (1,4)")
    return case


def malformed():
    case = Case("malformed", 107, gap=0, description="""
Malformed bursts in a row, each closed by the next header: a short burst,
a long burst, a burst that lacks the last flag, bursts cut after 1 to 5
pilots, an early header and reserved-type beats. Good symbols follow the
short burst and the chain.
""")
    air = three_cells(1107, (-5.0, -8.0))
    case.config((SERVING, NEAR, FAR), 2, 2, 2, 6)
    case.symbol(air, 0, 0, count=121, last_at=120)
    case.symbol(air, 0, 4)
    stray = model.pack_antennas([(11, -12)] * 4)
    case.beat(model.TAG_PILOT, stray)
    case.beat(model.TAG_PILOT | model.TAG_LAST, stray)
    case.symbol(air, 1, 0, count=404, last_at=403)
    case.symbol(air, 1, 4, last_at=None)
    for count, (ns, l) in zip(range(1, 6), ((2, 0), (2, 4), (3, 0), (3, 4), (4, 0))):
        case.symbol(air, ns, l, count=count, last_at=None)
    reserved = (model.TAG_RESERVED | model.TAG_LAST, model.pack_antennas([(1, 2), (3, 4), (5, 6), (7, 8)]))
    same = config_beat((SERVING, NEAR, FAR), 2, 2, 2, 6)
    case.symbol(air, 4, 4, count=251, last_at=None, inserts={100: [reserved], 200: [same]})
    case.symbol(air, 5, 0, inserts={300: [reserved]})
    case.note("(0,0): last flag on pilot beat 121 of 400; (0,4) good, then two stray pilots")
    case.note("(1,0): 404 pilot beats, last flag on the 404th; (1,4): 400 beats without last flag")
    case.note("(2,0) to (4,0): cut after 1 to 5 pilot beats; (4,4): early header after 251 beats, "
              "a reserved beat and a repeated configuration inside")
    case.note("(5,0): good symbol with a reserved beat before pilot beat 300")
    return case


def edge():
    case = Case("edge", 108, gap=0, description="""
Corner cases of the arithmetic. The first symbol after reset has one
interferer, which carries the serving cell's cell ID (collinear pilots,
pivot at D_MIN). The second symbol is all zero with two interferers. The
third holds full-scale samples whose signs drive one estimate per antenna as
far as the window allows, and the fourth is -1 - 1j full scale on every
tone, so the correlation reaches 2^18 and the estimates, the serving output
and the cleaned pilots saturate.
""")
    air = Air(1108, [(SERVING, 0.0), (NEAR, -4.0), (FAR, -7.0)], serving_rms=0.6)
    case.config((SERVING, SERVING, NEAR), 1, 1, 1, 0)
    case.symbol(air, 25, 0)
    case.config((SERVING, NEAR, FAR), 2, 0, 1, 0)
    case.symbol(air, 3, 0, tones=lambda port, m: [(0, 0)] * 4)
    worst = worst_case_tones(model.Header(3, 4), model.Header(3, 0), (SERVING, NEAR, FAR), 3)
    case.symbol(air, 3, 4, tones=worst)
    case.symbol(air, 4, 0, tones=lambda port, m: [(-32768, -32768)] * 4)
    case.note("(25,0): slot number above 19, configuration (%d, %d, %d) n_int 1, floor 0"
              % (SERVING, SERVING, NEAR))
    case.note("(3,0) all zero with n_int 2 and est_shift 0")
    case.note("(3,4) worst-case signs and (4,0) -1 - 1j full scale, both with previous tones")
    return case


def gaps():
    case = Case("gaps", 109, gap=1, description="""
Symbol sequences without a predecessor. Slot 4 symbol 0 is followed by slot
6 symbol 0 (an MBSFN-like gap), which keeps the stored state but not the
tones. Interferer 2 is switched off for a short burst and on again with the
same cell ID, so its state must be invalid on return. The last two symbols
use the extended cyclic prefix, the second of them with previous tones.
""")
    air = three_cells(1109, (-4.5, -6.0))
    case.config((SERVING, NEAR, FAR), 2, 2, 2, 4)
    case.symbol(air, 4, 0)
    case.symbol(air, 6, 0)
    case.config((SERVING, NEAR, FAR), 1, 2, 2, 4)
    case.symbol(air, 6, 4, count=40, last_at=None)
    case.config((SERVING, NEAR, FAR), 2, 7, 0, 4)
    case.symbol(air, 7, 0, 1)
    case.symbol(air, 7, 3, 1)
    case.note("(4,0) and (6,0) full, (6,4) cut after 40 pilot beats with interferer 2 off")
    case.note("(7,0) and (7,3) extended CP with est_shift 7 and res_shift 0")
    return case


def history():
    case = Case("history", 110, gap=0, description="""
Stored state and previous tones over a long run of symbols with the same
cells. Six consecutive symbols run with res_shift 3 and a floor of 0, the
first three at low SNR and the rest clean, so the residual rises and then
falls and the loading comes from the residual memory. Three more follow
with res_shift 4 and the rest with res_shift 7. Headers then repeat the
slot of the last symbol, or jump back in slot numbers, where only a true
predecessor may supply the previous tones.
""")
    cells = [(SERVING, 0.0), (NEAR, -4.0), (FAR, -7.0)]
    noisy = Air(1110, cells, snr_db=0.0)
    clean = Air(1110, cells, snr_db=30.0)
    ids = (SERVING, NEAR, FAR)
    case.config(ids, 2, 2, 3, 0)
    for ns, l, air in ((0, 0, noisy), (0, 4, noisy), (1, 0, noisy),
                       (1, 4, clean), (2, 0, clean), (2, 4, clean)):
        case.symbol(air, ns, l)
    case.config(ids, 2, 2, 4, 0)
    for ns, l, air in ((3, 0, noisy), (3, 4, clean), (4, 0, clean)):
        case.symbol(air, ns, l)
    case.config(ids, 2, 1, 7, 0)
    for ns, l, air in ((5, 0, noisy), (5, 0, noisy), (5, 4, clean), (5, 4, clean), (6, 0, clean),
                       (3, 4, noisy), (4, 0, clean), (19, 4, clean), (0, 0, clean)):
        case.symbol(air, ns, l)
    case.note("cells %d (serving), %d at -4 dB, %d at -7 dB; SNR 0 dB (noisy) or 30 dB (clean)"
              % (SERVING, NEAR, FAR))
    case.note("(0,0) to (2,4): res_shift 3, floor 0, the first three noisy")
    case.note("(3,0) noisy, (3,4) and (4,0): res_shift 4")
    case.note("res_shift 7 and est_shift 1: (5,0), (5,0), (5,4), (5,4), (6,0), (3,4), (4,0), (19,4), (0,0), "
              "with previous tones at the first (5,4), at (6,0) and at the last (4,0) and (0,0)")
    return case


def statuses():
    case = Case("statuses", 111, gap=0, description="""
Status packets in quick succession, at gap 0 with out_ready high. Each
symbol carries one group of configuration beats: five back to back after
pilot beat 19, ten back to back in mid-burst, six with one pilot beat
between each, six with two pilot beats between each, five just ahead of
tone 2 of port 0, and five just ahead of a header that closes a cut burst
with an error. Every group ends with the configuration already in use, so
the symbols up to the error close keep the previous tones and the stored
state.
""")
    air = three_cells(1111, (-4.0, -7.5))
    ids = (SERVING, NEAR, FAR)
    base = config_beat(ids, 2, 2, 3, 4)
    others = [config_beat(ids, 2, 1, 2, 9), config_beat((SERVING, FAR, NEAR), 1, 3, 1, 0),
              config_beat((SERVING, OTHER, FAR), 2, 0, 4, 700), config_beat(ids, 0, 2, 3, 4)]

    def group(count):
        return [others[k % len(others)] for k in range(count - 1)] + [base]

    def spaced(start, count, step):
        beats = group(count)
        return {start + step * k: [beat] for k, beat in enumerate(beats)}

    case.config(ids, 2, 2, 3, 4)
    case.symbol(air, 0, 0, inserts={20: group(5)})
    case.symbol(air, 0, 4, inserts={200: group(10)})
    case.symbol(air, 1, 0, inserts=spaced(101, 6, 1))
    case.symbol(air, 1, 4, inserts=spaced(150, 6, 2))
    case.symbol(air, 2, 0, inserts={4: group(5)})
    case.symbol(air, 2, 4, count=250, last_at=None)
    for tag, data in group(5):
        case.beat(tag, data)
    case.symbol(air, 3, 0)
    case.note("cells %d (serving), %d at -4 dB, %d at -7.5 dB; configuration est_shift 2, res_shift 3, floor 4"
              % (SERVING, NEAR, FAR))
    case.note("(0,0): 5 configuration beats ahead of pilot beat 20; (0,4): 10 ahead of pilot beat 200")
    case.note("(1,0): 6 configuration beats with one pilot beat between each, from pilot beat 101")
    case.note("(1,4): 6 configuration beats with two pilot beats between each, from pilot beat 150")
    case.note("(2,0): 5 configuration beats ahead of pilot beat 4; (2,4): cut after 250 pilot beats, "
              "5 configuration beats, then the header of (3,0) closes it with an error")
    return case


def shift():
    case = Case("shift", 112, gap=0, description="""
Shift mode entered at various points of the traffic. Each shift holds
scan_en high with in_valid and scan_in low and is followed by a reset, a
new configuration and a complete burst that must come out exactly. The
next burst is then cut by the next shift. The shifts fall about 150 cycles
after a header, after tone 2, mid-burst behind a configuration beat, after
tone 199 of port 0, behind a complete burst, while a header waits for the
drain, while the pipeline drains and once with the block idle.
""")
    air = three_cells(1112, (-5.0, -8.0))
    ids = (SERVING, NEAR, FAR)
    setting = (2, 3, 4)
    events = [
        # pilot beats, idle cycles, shift cycles, reset cycles, separation
        (75, 0, 20, 1, 0),
        (5, 0, 8, 2, 1),
        (6, 3, 1, 1, 2),
        (200, 0, 33, 3, 0),
        (399, 1, 5, 1, 1),
        (400, 2, 12, 1, 2),
        (130, 0, 16, 4, 0),
        (300, 37, 64, 1, 1),
        (400, 300, 100, 2, 2),
    ]
    slots = iter((ns, l) for ns in range(20) for l in (0, 4))
    case.config(ids, 2, *setting)
    for number, (count, idle, cycles, reset, separation) in enumerate(events):
        ns, l = next(slots)
        header = case.header(ns, l)
        inserts = {190: [config_beat(ids, 1, 1, 1, 7)]} if number == 3 else None
        case.pilots(air, header, count=count, last_at=399 if count == 400 else None, inserts=inserts)
        if number == 6:
            case.header(*next(slots))
        case.shift(cycles, reset, separation, idle)
        case.config(ids, 2, *setting)
        case.symbol(air, *next(slots))
    case.note("cells %d (serving), %d at -5 dB, %d at -8 dB; configuration est_shift 2, res_shift 3, floor 4"
              % (SERVING, NEAR, FAR))
    for count, idle, cycles, reset, separation in events:
        case.note("after %d pilot beats and %s: scan_en high for %s, rst_n low for %s, %s after scan_en falls"
                  % (count, plural(idle, "idle cycle"), plural(cycles, "cycle"), plural(reset, "cycle"),
                     plural(separation, "cycle")))
    case.note("the burst cut by the seventh shift is closed by a header, which waits for the drain")
    return case


BUILDERS = [workload, pace3, pace4, irregular, resets, malformed, edge, gaps, history, statuses, shift]


def main(argv):
    import argparse
    parser = argparse.ArgumentParser(description="Write the crsic testbench cases")
    parser.add_argument("cases", nargs="*", help="cases to write, all by default")
    parser.add_argument("--out", default=CASES, help="folder of the case folders")
    args = parser.parse_args(argv)
    known = {builder.__name__: builder for builder in BUILDERS}
    for name in args.cases or list(known):
        if name not in known:
            sys.stderr.write("unknown case %s\n" % name)
            return 1
        print(known[name]().write(args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
