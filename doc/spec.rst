.. ===========================================================================
.. spec.rst
.. Specification and implementation plan of crsic
.. ===========================================================================

==================================
Morpeth-CRSIC block specification
==================================

1 Design
========

Morpeth-CRSIC (module and sign-off level ``crsic``) is the joint multi-cell
CRS interference canceller of one LTE downlink carrier engine. It is
hardened flat on ASAP7 at 1105.92 MHz (904 ps), and the chip carries four
copies. For every pilot tone of antenna ports 0 and 1 it solves for the
channels of the serving cell and of up to two interferers that share its
pilot tones, averages and filters the estimates, subtracts the interferers'
reconstructed pilots and sends the cleaned serving pilot with the serving
estimate. Ports, packets, reset and ordering are given in the interface
specification (doc/interface.rst).

2 Units and pipeline
====================

2.1 Pipeline
------------

The block is one in-order pipeline running west to east. Each stage has a
valid bit, and one global advance signal moves every stage at once. The
advance is computed from registered state only (egress skid occupancy and
posted-write buffer occupancy), never from a port. Valid bits and control
state are clocked every cycle and cleared by reset. Data registers sit
behind clock gates enabled by the incoming valid bit and the advance.

A token is a pilot or a status packet. The window issues a token only in an
advancing cycle in which the phase bit, which toggles on every advance, is
0. Tokens are therefore at least two stages apart, and a token sits in stage
s only in cycles in which the phase equals s mod 2. Memory accesses are tied
to stage parity (section 5), so that two stages of opposite parity never
access one macro in the same cycle.

2.2 Units
---------

The units are listed in pipeline order. The stage counts are those of the
RTL. The cell counts are estimates until the first synthesis.

.. table:: Units

   ================= =========================================== ===========
   Unit              Function                                    Stages
   ================= =========================================== ===========
   ingress           input registers, two-entry skid, in_ready   2
   pilot generator   Gold sequences and QPSK pilots of three     parallel
                     cells, current and previous CRS symbol
   window            three-tone window per port, tone memory     1
   solver            correlator, loading, pivot chain, delay     40
                     line of the right-hand sides, LANES
                     substitution lanes
   filter            RB average, recursion, residual, state      5
                     memory schedule
   canceller         tone read-back, subtraction, scaling        2
   egress            output register, two skid entries, status   2
                     queue of 25 entries
   ================= =========================================== ===========

LANES, the number of substitution lanes, is 2. A lane solves one antenna a
cycle, so a pilot takes 4/LANES = 2 cycles in the lanes, which is also the
spacing of tokens.

3 Algorithm and number formats
==============================

This section defines every result bit for bit. The Python model (model/)
implements it and is the reference for the RTL.

3.1 Conventions
---------------

Values are integers with an implied number of fraction bits, written sW QF
(signed, W bits, F fraction bits) or uW QF (unsigned). The following
operators are used.

.. table:: Operators

   ================ ==========================================================
   Operator         Definition
   ================ ==========================================================
   rnd(x, k)        sign(x) * floor((abs(x) + 2^(k-1)) / 2^k) for k > 0, and
                    x for k = 0: divide by 2^k, round to nearest, ties away
                    from zero
   sat(x, W)        clamp x to [-2^(W-1), 2^(W-1) - 1]
   usat(x, W)       clamp x to [0, 2^W - 1]
   clampd(x)        clamp x to [D_MIN, 2^17 - 1]
   ================ ==========================================================

A complex product is formed exactly, and each of its real and imaginary
parts is then rounded once. A saturation of a complex value applies to each
part. Sums are exact unless a format is named.

3.2 Pilots
----------

The pilots are those of 3GPP TS 36.211, Physical channels and modulation,
section 6.10.1 (cell-specific reference signals), with the pseudo-random
sequence of section 7.2. For cell ID N, slot ns, symbol l and N_CP from the
header:

* c_init = 2^10 * (7 * (ns + 1) + l + 1) * (2N + 1) + 2N + N_CP
* x1(0) = 1, x1(1..30) = 0, x1(n+31) = x1(n+3) xor x1(n)
* x2(0..30) = bits of c_init, x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor
  x2(n)
* c(n) = x1(n + 1600) xor x2(n + 1600)

Pilot m (0 to 199) of a 20 MHz carrier uses m' = m + 10. Its bits are
c(2m') and c(2m'+1), and the pilot used by the block is
x = (1 - 2c(2m')) + j(1 - 2c(2m'+1)), which is sqrt(2) times the
transmitted unit-power pilot. Both antenna ports use the same x for one m.
The cells are numbered 0 (serving), 1 and 2 (interferers). The pilot of an
inactive cell is 0 in every equation and in the canceller. The previous
CRS symbol's pilots are those of its own header (interface specification,
section 6.4).

3.3 Equations
-------------

Pilot m of port p has equations e = 0, 1, 2 from the current tones
t_e = s + e, s = min(max(m-1, 0), 197), and equation 3 from the previous
symbol's tone m when it is used (E = 4), else E = 3. For equation e, cell c
and antenna a, x(c, e) is the pilot of cell c at that tone and symbol, and
y(e, a) the received sample (s16 Q13). An unused equation 3 has x = 0.

* G(a, b) = sum over e of conj(x(a, e)) * x(b, e): Gaussian integers, with
  G(c, c) = 2E for an active cell and 0 for an inactive one.
* b(c, a) = sum over e of conj(x(c, e)) * y(e, a): s20 Q13, exact. The
  sum reaches +2^18 when every sample is -1 - j in full scale and x = -1 - j,
  so 19 bits are not enough.

3.4 Loading
-----------

The residual entry of cell c holds R(c, a), u16 Q12, for antennas 0 to 3.
The loading is lambda(c) = max(floor, usat(rnd(R(c,0) + R(c,1) + R(c,2) +
R(c,3), 2), 16)) when the cell's state is valid, and floor otherwise
(u16 Q12). Both pilots of one resource block (RB) and port use the entry as
it was before the RB's update.

The loaded matrix A is in Q12: A(c, c) = G(c, c) * 2^12 + lambda(c), and
A(a, b) = G(a, b) * 2^12 for a different from b. The solve works on 1-based
names below: cell 0 is row 1, cell 1 row 2, cell 2 row 3, and A21 is
A(1, 0).

3.5 Reciprocal
--------------

recip(d) takes d (u17 Q12, d at least D_MIN) and returns a mantissa
reciprocal rm (u16 Q15) and an exponent n.

* n is the bit index of the leading one of d (9 to 16).
* u = d * 2^(16-n), so that 2^16 <= u < 2^17 (Q16 of a value in [1, 2)).
* i = bits 15 to 10 of u, and s = SEED[i] (u12 Q11), where
  SEED[i] = floor((2^19 / (129 + 2i) + 1) / 2) in exact rational
  arithmetic, which rounds 2^18 / (129 + 2i) to nearest.
* p = rnd(u * s, 11), e = 2^17 - p, rm = rnd(s * e, 12).

A value v in any format Q divided by d is div(v, d) = rnd(v * rm, n + 3) in
the same format Q.

D_MIN is 512 (1/8 in Q12), so that n is at least 9 and 1/d is at most 8.
The pivot of an inactive cell, of collinear pilot columns or of an all-zero
input is clamped to D_MIN and stays finite.

3.6 Factorisation
-----------------

The Hermitian LDL factorisation A = L D L^H is formed as follows (Q12).

.. table:: Pivot chain

   ======= ===================================================== ==========
   Value   Definition                                            Format
   ======= ===================================================== ==========
   d1      clampd(A11)                                           u17 Q12
   rm1 n1  recip(d1)                                             u16 Q15
   l21     sat(div(A21, d1), 16)                                 s16 Q12
   l31     sat(div(A31, d1), 16)                                 s16 Q12
   q2      rnd(re(l21) re(A21) + im(l21) im(A21), 12)            exact
   d2      clampd(A22 - q2)                                      u17 Q12
   t       sat(A32 - rnd(l31 * conj(A21), 12), 20)               s20 Q12
   rm2 n2  recip(d2)                                             u16 Q15
   l32     sat(div(t, d2), 20)                                   s20 Q12
   q3      rnd(re(l31) re(A31) + im(l31) im(A31), 12) +
           rnd(re(l32) re(t) + im(l32) im(t), 12)                exact
   d3      clampd(A33 - q3)                                      u17 Q12
   rm3 n3  recip(d3)                                             u16 Q15
   ======= ===================================================== ==========

3.7 Substitution
----------------

Each antenna a is solved on its own, with b1 = b(0, a), b2 = b(1, a) and
b3 = b(2, a).

.. table:: Substitution

   ======= ===================================================== ==========
   Value   Definition                                            Format
   ======= ===================================================== ==========
   z1      b1                                                    s20 Q13
   z2      sat(b2 - rnd(l21 * z1, 12), 20)                       s20 Q13
   z3      sat(b3 - rnd(l31 * z1, 12) - rnd(l32 * z2, 12), 20)   s20 Q13
   wk      sat(div(zk, dk), 20), k = 1, 2, 3                     s20 Q13
   h3      w3                                                    s20 Q13
   h2      sat(w2 - rnd(conj(l32) * h3, 12), 20)                 s20 Q13
   h1      sat(w1 - rnd(conj(l21) * h2, 12)
           - rnd(conj(l31) * h3, 12), 20)                        s20 Q13
   est     sat(hk, 16) for cells 0, 1, 2                         s16 Q13
   ======= ===================================================== ==========

The estimate is h / sqrt(2) of the true channel, because the pilots are
sqrt(2) times the transmitted ones.

3.8 Filter
----------

For each cell c and antenna a, with f_old and R_old the entries of the
pilot's RB (index 2 * RB + p, RB = m / 2) before its update:

* avg = est(m) for the first pilot of the RB (m even), and
  rnd(est(m-1) + est(m), 1) for the second (s16 Q13).
* With the cell's state valid: f_out = sat(f_old + rnd(avg - f_old,
  est_shift), 16), d = avg - f_old, dsq = usat(rnd(re(d)^2 + im(d)^2, 14),
  16) and R_new = R_old + rnd(dsq - R_old, res_shift).
* With the state invalid: f_out = avg and R_new = 0.
* The second pilot writes f_out to the estimate entry and R_new to the
  residual entry. The first pilot writes nothing. A lone first pilot (its RB
  has no second pilot in the symbol) therefore leaves the entry unchanged.

3.9 Canceller and output
------------------------

For antenna a, with y the pilot's own tone m:

* clean = sat(y - x(1, m) * f_out(1) - x(2, m) * f_out(2), 16), exact
  complex products with x of an inactive cell 0 (s16 Q13).
* serving = sat(rnd(f_out(0) * 23170, 14), 16), where 23170 is sqrt(2) in
  u16 Q14 (s16 Q13).

3.10 Memory words
-----------------

Each memory word packs antenna a at bits [32a+31:32a] with I low and Q high
(tone and estimate entries), or R(c, a) at bits [16a+15:16a] (residual
entries).

4 Latency and throughput
========================

The bound is 64 cycles from the transfer of a window's last tone to the
transfer of its cleaned pilot (interface specification, section 6.1). The
solver's stages are given below in advances, counted from the cycle in which
the token is presented to it.

.. table:: Solver stages

   ================================= ========= ==============================
   Part                              Positions Content
   ================================= ========= ==============================
   correlator                        1 to 2    Gram matrix, conj(x) y in
                                               carry-save form
   loading                           3         loaded diagonal of A
   recip(d1)                         4 to 9    six stages per reciprocal
   l21, l31                          10 to 11  multiply tree, add
   d2, t                             12 to 13
   recip(d2)                         14 to 19
   l32                               20 to 22  tree, add, shift
   d3                                23 to 24
   recip(d3)                         25 to 30
   substitution lanes                25 to 40  five multiply levels of three
                                               stages, second antenna pair
   ================================= ========= ==============================

The lanes start at position 24, while the chain still runs, because 1/d3 is
first needed at their third level. Every multiplier of 16 bits or more has a
carry-save tree stage and an add stage. The solver's latency is 40 advances.

Around the solver, the ingress takes 2 cycles (3 for a beat that lands in
its skid between two slots), the window 1 (plus 1 to wait for phase 0, and
2 more for the second pilot of a double emission), the
filter 5, the canceller 2 and the egress 2. The bench's workload run
measures a worst latency of 55 cycles (``FIGURE latency_cycles``).

A status packet takes the same path. The egress keeps the status words in
a queue, written when the window emits a status and read 49 advances later.
The window emits in slots two advances apart, so at most 25 statuses are in
flight, and the queue has 25 entries. A status is therefore never held in
the window, however many configuration beats arrive.

The block takes at most one beat every 2 cycles, and the header of each
symbol waits for the pipeline to drain. The workload run measures 2.12
cycles per pilot beat (``FIGURE pilot_interval_cycles``) with the source
always valid. A source paced at the FFT engine's one pilot every 3 cycles is
taken at its own rate, apart from the stalls of interface section 5. The
pace3 run offers its beats at that rate and takes bursts of 400 pilot beats
in 1,200 cycles, and in 1,206 and 1,210 cycles with one and two
configuration beats inside. That is at least 6 cycles inside the source's
1,197 cycles plus those stalls (``FIGURE burst_slack_cycles``).

5 Memories
==========

The eight SRAMs are the platform's single-port fakeram macros behind the
wrappers crsic_sram_256x128 and crsic_sram_256x64. Read data is valid only
in the cycle after the read. It is captured in that cycle whatever the
advance and held until its consumer moves.

.. table:: Memories

   ============================ ======== ============================ ==========
   Instance                     Macro    Contents                     Address
   ============================ ======== ============================ ==========
   u_tone_p0, u_tone_p1         256x128  tones of port 0 and 1 of the tone index m
                                         last and the current symbol
   u_est_c0, u_est_c1, u_est_c2 256x128  filtered estimate of cell c  2 RB + p
   u_res_c0, u_res_c1, u_res_c2 256x64   residual diagonal of cell c  2 RB + p
   ============================ ======== ============================ ==========

Memory accesses are tied to the phase of the pipeline, which never has
tokens in stages of both parities at once. The schedule below follows.

.. table:: Memory schedule

   ================= ============================= ===========================
   Macro             Access                        Cycle
   ================= ============================= ===========================
   tone memory p     previous tone m (read)        window takes beat (p, m),
                                                   phase 0
   tone memory p     current tone m (write)        posted, two-entry buffer,
                                                   any cycle without a read
   tone memory p     own tone for the canceller    canceller stage, phase 1
                     (read)
   residual memory c loading of the first pilot    window emits the token,
                     of an RB (read)               phase 0, two cycles before
                                                   the solver takes it
   estimate and      first pilot of an RB (read)   filter stage, phase 1
   residual c
   estimate and      second pilot of an RB (write) posted, two-entry buffer,
   residual c                                      any cycle without a read
   ================= ============================= ===========================

The advance falls while any posted-write buffer is full, so that no request
is dropped. The second pilot of an RB takes the first pilot's reads from
per-port hold registers, so it never reads an entry that its own RB is
about to write. The RTL asserts one access per macro per cycle, no buffer
overflow and no read of an entry with a pending write in every bench run.

6 Clocks, reset, modes and test
===============================

There is one clock, clk, and one synchronous active-low reset, rst_n. The
reset is registered at the port (crsic_reset) and distributed through one
more register stage. The exact cycles at the ports are given in the
interface specification, section 7.

.. table:: Modes

   ====== ========= ========================================================
   Mode   Period    Conditions
   ====== ========= ========================================================
   func   904 ps    scan_en = 0, setup uncertainty 27 ps, hold 8 ps, 5% OCV
                    on cells and nets, 10% on the SRAMs (typical view only)
   shift  10 ns     scan_en = 1, same uncertainty and derates
   ====== ========= ========================================================

Every in_* port has 588 ps of outside delay and every out_* port 362 ps,
counted from the mean clock arrival at the registers. The remaining ports
have 588 ps in func and 5 ns in shift. Every port is driven by a BUFx4 and
loaded with 4 fF. The constraints are flow/crsic.sdc (func) and
flow/crsic_shift.sdc (shift). The flow itself runs on func with scan_en
left free, so that shift paths also get hold repair.

Every flip-flop is a scan flip-flop without reset pin. Synthesis maps flops
to DFFHQNx1 (DFFHQx4, which has no scan twin, is not used). The flow swaps
them for SDFHx1 after the floorplan and stitches 16 chains after global
placement, scan_in[i] to scan_out[i]. The flops are grouped by the clock
net on their clock pin (the free clock or one clock gate's output), each
group is walked column by column, and the groups follow each other nearest
first, so that a chain changes clock only between groups. The walk is cut
into 16 chains of equal length, and each chain ends on a register that
already drives an output port (16 of the out_data registers), because
scan_out is timed from the last flop of its chain in every mode and
would otherwise add a register to the port skew limit. SDFHx1 has only
QN, so each chain inverts at every flop. The clock gates are the kit's
ICG behind crsic_clock_gate, with scan_en on the test enable, so that
every register is clocked during shift.

The clock tree is built for the registers and the clock gates alone.
Synthesis gives each enable one clock gate, and one gate drove up to 912
flops across the core, which the tree builder balanced only coarsely
(registers from 401 to 525 ps at SS in run r7). Before the tree each gate
is therefore copied once for every group of at most 24 flops that lie
close together, with the same clock, enable and test enable, and placed
among them. Every gated branch is then one level deep, and the tree
balances the gates like leaves. The copies load each enable net more
heavily, which the repair before the tree buffers.

The port registers (431 in all: the ingress and egress registers, the
reset's port register, in_ready, out_valid and the first flop of each
scan chain) get clock nodes of their own: copies of their clock gate, or
a buffer where they run free, in groups of at most 24 by side. After the
tree each node's input is moved to the tree net that brings its
registers to the registers' mean arrival, which the port budgets count
from, so that every port register stays within 5% of the period (45.2
ps) of that mean. The reset's port register is placed beside the rst_n
pin, and one delay cell, chosen by its slack at the slow and fast
corners, is put in front of its D pin and kept from later repair. The
window between hold and setup on that path is about 92 to 216 ps at SS,
because both clock ends carry 5% OCV on some 450 ps of tree. The same
window holds for every input, so each register pin that an input reaches
with less than the hold margin gets up to two delay cells of its own
(HB1xp67 to HB4xp67 or BUFx2), chosen by their slack at both corners
after legalization and kept from later repair. Generic hold repair left
these paths alone.

The repairs work to the margins below, each the difference between the
flow's figure and sign-off's on the same layout (runs r4 and r5).

.. table:: Repair margins

   ================== ======= ================================================
   Margin             Value   Derivation
   ================== ======= ================================================
   setup              10 ps   -1.8 ps at global routing, -9.7 ps at sign-off
   hold               15 ps   paths at 0 ps or more in the flow read -4.8 ps
                              at sign-off, the reset input 19 ps less
   slew, capacitance  20%     358.5 ps routed against the 320 ps limit at SS
   ================== ======= ================================================

Each SRAM is clocked by a buffer of its own beside its clock pin, fed from
the free-running part of the tree (never from behind a clock gate) at
about 60 ps ahead of the registers' mean arrival. The early clock gives
the SRAM read, the slowest launch in the block, more of the cycle, and
widens the hold window at the SRAM inputs, which registers launch after it
is clocked. A clock gate's enable must still settle ahead of the
registers' edge by the gate's own delay and its one level of tree, so an
enable derived from a late input (out_ready) does not meet timing.

7 Floorplan
===========

The core is sized from the synthesized netlist so that standard cells and
SRAMs fill 54% of it, at 1.4:1. The frozen RTL (commit a2d62f8, run r3)
gives the derivation below.

.. table:: Core size (run r3)

   ========================== ====================================
   Quantity                   Value
   ========================== ====================================
   synthesized cell area      27,934.6 um2
   SRAM area                  9,129.1 um2 (five 16.72 x 84, three
                              16.72 x 42 um)
   core area                  (27,934.6 + 9,129.1) / 0.54
                              = 68,636 um2
   core                       310.338 x 221.670 um (821 rows,
                              5,747 sites), 68,792.6 um2, 53.9%
   die                        314.118 x 224.370 um (1.400:1)
   ========================== ====================================

The SRAMs stand upright (R0 or MY), because their pins lie on one vertical
M4 edge, and each pin edge faces the logic that uses it with a channel of
at least 10 um. The tone memories stand back to back on the north edge in
the west third, above the window and near the ingress pins. The estimate
memories stand on the north edge of the east half, and the residual
memories on the south edge beneath them, offset in x so that no column of
the core is closed by both rows. The logic between them is placed by the
timing-driven placer, without fences. The placement hook (flow/macro_place.tcl) finds the macros by
instance name and places them from the core's size.

The ingress pins lie in the middle of the west edge and the egress pins in
the middle of the east edge. clk, rst_n and the scan ports lie on the south
edge. Pins use M4 to M7.

The power grid has rails on M1 and M2, straps on M5 and M6 at a 5.4 um
pitch over the logic and over the SRAMs' M4 supply rails, and M7 and M8
straps at 10.8 um that form the block's supply pins. Signals are routed on
M1 to M7. Static IR drop must stay within 3% per rail, counting 3 mW for
each SRAM.

8 Vt plan
=========

Synthesis and repair use LVT, RVT and SLVT. LVT is named first, so flops
and clock buffers are LVT. SLVT stays at or below 32% of cells. After
closure a scripted recovery stage swaps cells with slack to RVT until RVT
holds at least 30% of cells, with setup and hold still met at SS and FF.
The census counts placed standard cells without taps, fill and decap. Run
p2 has 68.1% RVT, 22.4% LVT and 9.5% SLVT after placement.

9 Size
======

The plan estimated 50,000 placed cells. The first synthesis counted about
four times that, and run p2 synthesizes 197,526 cells with 30,276 flops.
Each substitution lane forms about 30 real products of 14 to 20 by 20 bits
a cycle, and the two lanes alone map to about 80,000 cells. LANES = 2 is
the lowest value that keeps a pilot every 2 cycles, so it is kept, and the
planned size of the block is corrected to about 200,000 cells.
