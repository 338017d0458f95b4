.. ===========================================================================
.. r15.rst
.. Repaired RTL with span-limited gate copies and a 30% slew margin
.. ===========================================================================

==================================================================
Run r15: repaired RTL, clock-gate copies by span, slew margin 30%
==================================================================

1 Setup
=======

Run r15 is `make signoff` started at 22:46 with an empty build folder on
a newly laid machine (15 cores, 48 GiB, AMD EPYC, `make swap` before
it). It began on commit df6bb55. Two flow commits landed while
synthesis ran, before the stages that read them: cf87176 (clock-gate
copies split by span) before the tree, and fd8bb1d (slew margin 30%)
before placement. Every stage of the run therefore ran on the inputs of
commit fd8bb1d, which the stage stamps record. Continuous integration
(`.ci/run` with an empty HOME, in a clone of commit 1a014a2) ran beside
placement and passed in 1,318 s.

The run has three changes against run r13.

* RTL (commit df6bb55). The ingress grant keeps in_ready high until a
  transfer, with in_valid through a few gates to the in_ready register,
  so that a source paced at one pilot every three cycles runs at its own
  rate. The egress status queue has 25 entries, at least as many as the
  pipeline can carry, so the window never holds a status back. The
  RTL's assertions are off from scan_en high until a reset has acted.
  The outline of the frozen RTL is kept (CORE_ROWS, CORE_SITES).
* Clock tree (commit cf87176). A clock gate's copy takes at most 24
  flops within 30 um on either side, against 24 flops at any distance.
* Repair margins (commit fd8bb1d). Slew repair aims 30% under the limit,
  against 20%.

2 Function
==========

The bench runs of the repaired RTL are compared below with those of RTL
a2d62f8, both on the bench of commit 1a014a2.

.. table:: Bench, RTL a2d62f8 against the repaired RTL

   ============== ============================== ==============================
   Run            RTL a2d62f8                    repaired RTL
   ============== ============================== ==============================
   pace3          FAIL: beat 3 waited 1 cycle    PASS, 3,987 edges, worst
                  at edge 71, budget of 4,645    wait 3 cycles, bursts of
                  edges overrun                  1,200 to 1,210 cycles
   statuses       FAIL: status 88 cycles after   PASS, pilots at most 56
                  its beat, pilots 86 to 90      cycles, statuses 58
   shift          FAIL: assertion at             PASS, 9 shift events
                  crsic_filter.v line 743
   workload       PASS, latency 55, 2.12         PASS, latency 55, 2.12
                  cycles a pilot beat            cycles a pilot beat
   other 8 runs   PASS                           PASS
   ============== ============================== ==============================

3 Synthesis to global routing
=============================

Synthesis counts 28,220.4 um2 of cells, 285.8 um2 more than the frozen
RTL (27,934.6 um2), mostly the 25 status entries of 49 bits. In the
outline of the frozen RTL this gives a starting utilization of 54.3%
(53.9% before), inside the floorplan check's tolerance of one point. The
die stays 314.118 x 224.370 um.

.. code-block:: text

   Floorplan: synthesized cell area 28220.4 um2, sized with 28220.4 um2
   Floorplan: core 310.338 x 221.670 um (821 rows, 5747 sites), 68792.6 um2, utilization 54.3%
   clock_gates.tcl: 291 gates, 1801 clones
   port registers 431: -22.8 to +11.4 ps around the registers' mean 474.4 ps, their own mean +1.1 ps

The span limit gives 1,801 copies of 291 gates (run r10: 1,597 of 269).
Before its setup repair the tree stage read -962.3 ps at SS, on clock-gate
enables behind chains of HB1xp67 repeaters (instances named wire* and
load_slew*, which repair_design names; the repair after the copies
inserted 630 buffers on 141 nets). Whether run r13 had the same chains
was not read. The stage's setup repair removed the miss, and two hold
rounds inserted 12,004 and 3,276 hold buffers, leaving +9.2 ps of setup
and +5.1 ps of hold at the stage's end (4_slack_post_repair.rpt).

At global routing the flow's report reads as below, against run r14.

.. table:: Global routing, runs r14 and r15

   ============================== ============== ==============
   Figure                         r14            r15
   ============================== ============== ==============
   worst setup, flow report (ps)  -24.7          -35.5
   setup TNS (ns)                 -0.440         -0.236
   setup endpoints under 0        not read       23
   hold violations                0              0
   worst slew margin              18.8%          24.7%
   overflow                       0              0
   M2 / M3 usage                  49.95 / 39.67% 50.09 / 40.64%
   wirelength (um)                1,573,627      1,558,822
   design area (um2)              42,773         43,384
   ============================== ============== ==============

.. code-block:: text

   [INFO RSZ-0038] Inserted 223 buffers in 146 nets.
   final |  5 | 559 | 260 | 3 | 61 | +0.1% | -12.638 | -5461.4 | -81.3 | 33 | u_ingress.in_data_q\[117\]$_DFF_P_/D
   [INFO FLW-0009] Clock clk slack -35.468

A session outside the flow read the worst paths of the global-route
database with the guides' estimate (which read some nets without wire
capacitance in run r14, so its figures are lower bounds). Every endpoint
under 0 ps there is an in_data register, behind two delay cells that the
tree stage's input-delay tuning chose for hold (HB4xp67 and BUFx2, 174
ps). The new in_valid gate is not near the limit: the in_ready register
has 66.5 ps of setup slack and the in_ready output 163.9 ps.

.. code-block:: text

   u_ingress.in_data_q[55]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1146.12 1157.68  -11.56 (VIOLATED)
   u_ingress.in_ready$_DFF_P_/D (SDFHx1_ASAP7_75t_L)      1158.74 1092.20   66.53 (MET)
   in_ready (output)                                        656.31  492.37  163.93 (MET)

The ECO's Vt swaps, which take the delay cells too, handled the same
kind of miss in run r13 (-7.4 ps to +3.1 ps).

4 Detailed routing
==================

The router started at 00:15, alone at 14 threads, and ended at 03:40
with no marker after six passes (3 h 25 min, 38.7 CPU hours, peak 47.8
GB with up to 24 GB of swap). Run r13 needed eight passes for the same
result. The passes are listed below.

.. table:: Router passes, run r15

   ====== ============ ============
   Pass   Markers      Wall time
   ====== ============ ============
   0      51,171       47 min 56 s
   1      5,034        1 h 28 min
   2      2,753        40 min 12 s
   3      123          19 min 46 s
   4      3            3 min 49 s
   5      0            4 s
   ====== ============ ============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1196325 um.
   Total wire length on LAYER M7 = 2513 um.
   Total number of vias = 2143669.

.. table:: Stage times, runs r13 and r15

   ========================== ============ ============
   Step                       r13 (s)      r15 (s)
   ========================== ============ ============
   1_2_yosys                  508          487
   3_3_place_gp               569          662
   3_4_place_resized          298          342
   3_5_place_dp               269          312
   4_1_cts                    1,247        1,476
   5_1_grt                    1,583        1,710
   ========================== ============ ============

Placement and the tree ran beside continuous integration, which explains
part of their longer times. The route took 12,305 s (run r13: 3 h 25 min
as well, over eight passes).

5 Finish
========

The finish stage (fill, OpenRCX extraction, final report, GDS) ended at
03:57. Its report reads the timing below with the flow's own parasitics
and margins, which read 10 to 13 ps worse than sign-off in run r13.

.. table:: Final report, runs r12 and r13 (the same route) and r15

   ============================== ============== ==============
   Figure                         r12, r13       r15
   ============================== ============== ==============
   worst setup (ps)               -20.0          -5.3
   setup TNS (ns)                 -0.257         -0.020
   setup endpoints under 0        not read       7
   worst hold (ps)                +5.1           +1.8
   worst slew margin              not read       8.0%
   design area (um2)              42,773         43,384
   ============================== ============== ==============

.. code-block:: text

   Startpoint: in_data[71] (input port clocked by clk)
     input_delay_192/Y (HB4xp67_ASAP7_75t_R)   121.86
     input_delay_193/Y (HB2xp67_ASAP7_75t_L)    64.83
   u_ingress.in_data_q[71]$_DFF_P_/D            -5.32   slack (VIOLATED)
   u_filter.g_square[5].square_in[23]$_DFF_P_/D -2.45   slack (VIOLATED)

The worst setup paths are again the in_data inputs behind two hold delay
cells, and one reg-to-reg path of the filter. The flow's own drop
analysis reads 44.8 mV on VDD and 43.5 mV on VSS at SS. It is not
sign-off's IR check, which counts 3 mW for each SRAM and the workload's
activity, and it was not compared with it here.

.. figure:: r15_route.png

   Run r15 after detailed routing, fill and GDS.

6 ECO
=====

The ECO (flow/eco.tcl) read the routed block with its extracted SPEF at
both corners. It kept 11 Vt swaps, and its search for pins over their
slew or capacitance limit found none. Both data slew misses of run r13 are
gone with the 30% slew margin.

.. code-block:: text

   == Vt swaps kept: 11 cells
   LVT -> SLVT 1,  RVT -> LVT 9,  LVT -> RVT 1
   == timing after the Vt swaps
   worst slack max -2.09
   worst slack min 2.55
   u_filter.g_square[5].square_in[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1230.05 1232.14 -2.09 (VIOLATED)
   == clock sinks over 75 ps at the slow corner
   u_memory_control.g_est[0].u_buffer.write_pointer$_SDFF_PN0_/CLK  117.1 ps  net clknet_2_3_0_clk_regs
   == 0 pins over their slew or capacitance limit

The in_data paths met after the swaps of their delay cells. One filter
path stays 2.1 ps short at SS in the ECO's reading, already on SLVT cells,
so no swap is left on it. The clock slew search found one sink at 117.1
ps at SS on an upper tree net (clknet_2_3_0_clk_regs, a BUFx8 with 10
loads), which the span split of the gate copies does not reach, because
it lies above the gates. An SLVT driver still gave 108.7 ps, so it was
kept as it was.

7 Recovery
==========

The recovery (flow/recover.tcl) swapped cells with slack to RVT with the
routed SPEF at every corner, keeping 5 ps of setup at SS and 4 ps of hold
at FF and TT, and undoing any swap that made a slew or capacitance
violator. Its own reading is below.

.. table:: Recovery, run r15 (recover.tcl's reading)

   =========================== ============ ============
   Figure                      before       after
   =========================== ============ ============
   SLVT share of cells         7.2%         2.6%
   RVT share of cells          69.9%        88.4%
   leakage at TT (mW)          1.353        1.177
   leakage at SS (mW)          3.703        2.408
   worst setup at SS (ps)      -2.09        -1.96
   worst hold at SS / FF (ps)  +3.83 / +2.55 +3.81 / +2.53
   worst setup at TT / FF (ps) +98.6 / +136.7 +89.0 / +130.9
   pins over slew or cap       0            0
   =========================== ============ ============

The leakage figures include the SRAMs' typical view and are estimates.

8 Sign-off
==========

The whole sign-off run (`signoff run signoff/crsic.toml -D
variant=base_eco_recover --record`, configuration of commit b311a5a) on
the recovered layout ended in SIGNOFF OPEN: 26 checks passed, two are
open on their pending rows, and frozen, antenna, rebuilt, levels, faults
and record had nothing to judge. Its figures are in runs/signoff.csv.
The views and the project's own checks, run beside it, passed
(OWN-CHECKS PASS).

.. code-block:: text

   SIGNOFF OPEN crsic (not signed off): 26 passed; open: slack, clocks
   fail setup/func/SS: -0.001962 ns, u_filter.g_stage_3[10].port$_DFF_P_/QN to u_filter.g_square[5].square_in[23]$_DFF_P_/D; 1 of 67798 endpoints
   fail slew/func/TT: 99.474 ps (at most 60), u_memory_control.g_est[0].u_buffer.write_pointer$_SDFF_PN0_/CLK; 1 of 32401 pins over
   PASS electrical: 0 pins over; worst _235285_/A2 0.3127 ns (at most 0.32)
   PASS ir: 0.90014 % on VDD, 0.90929 % on VSS

The table compares it with run r13's whole run (frozen RTL, layout before
the ECO) and with r13's recovered layout (--only timing checks).

.. table:: Sign-off, runs r13 and r15

   ============================== ===================== ======================
   Figure                         r13                   r15 (recovered layout)
   ============================== ===================== ======================
   verdict                        FAIL (before the ECO) OPEN
   setup func SS / TT / FF (ps)   -7.4; recovered +3.1  -1.96 / +94.2 / +135.5
                                  / +80.1 / +108.6
   hold func SS / TT / FF (ps)    +9.2 / +8.4 / +6.5    +3.9 / +3.4 / +1.9
   setup shift SS (ps)            +4,465.9              +4,462.6
   data slew, pins over 320 ps    26 (worst 337.4)      0 (worst 312.7)
   clock slew, pins over 60 ps TT 5 (worst 79.9)        1 (99.5)
   port skew at SS (ps)           23.1                  19.4
   grid and IR                    fail (280 cells)      pass, 0.90 / 0.91%
   power at TT, workload (mW)     162.8                 161.7
   routing, DRC, LVS              pass                  pass
   ============================== ===================== ======================

Both data slew misses and the egress clock leaf of run r13 are gone: the
30% slew margin and the span limit on gate copies mended them at their
causes. Two misses are left, each on one pin. The setup miss is the
filter path of the ECO (section 6), 1.96 ps at SS, on SLVT cells. The
clock slew miss is the upper tree net clknet_2_3_0_clk_regs, a BUFx8
whose far sink reads 99.5 ps at TT; the tree builder placed it, and no
span limit of the gate copies reaches it. Both need a resize or a buffer
with a router pass over the block (ECO_BUFFERS=1), which was not run.
Power and IR figures rest on the SRAMs' typical view and are estimates.

9 Not run
=========

`signoff run --release` was not run, because two items are open. The
13-entry status queue of design review finding DR-22 was not made, so
that the RTL of this run stays the RTL of the repository.
