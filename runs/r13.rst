.. ===========================================================================
.. r13.rst
.. Flow, swap ECO and recovery from an empty build folder
.. ===========================================================================

===========================================================================
Run r13: the flow from an empty build, the ECO of swaps and the recovery
===========================================================================

1 Setup
=======

Run r13 is `make flow` on commit 137fd3d, started at 18:03 with an empty
build folder on a newly laid machine (15 cores, 48 GiB, no other run),
after `make swap`. Its flow inputs are those of run r12 (commit e11c3ec):
the commits between them change only documents. It was followed by `make
signoff` on commit 0c787c0, which kept every flow stage by its stamps
(the rerun printed "route-stage: the route is current") and went on with
the ECO, the recovery, the whole sign-off run, the views and the
project's own checks. Commit e5030c6 had made the ECO one of Vt swaps
alone (ECO_BUFFERS = 0), because each router pass of an ECO visits every
clip of the block (2 h 16 min in run r6), and had the recovery read that
database with the routed block's own SPEF.

2 The flow repeats run r12
==========================

At the pinned thread counts the flow gave run r12's layout again: the
same figures at global routing (308 hold buffers, setup -24.693 ps, 42,773
um2), the same marker count after every router pass, and the same final
report. Only the times differ, by the machine's swap traffic.

.. table:: Wall time per step, runs r12 and r13

   ========================== ============ ============ ================
   Step                       r12 (s)      r13 (s)      r13 peak (MB)
   ========================== ============ ============ ================
   1_2_yosys                  506          508          1,276
   2_1 to 2_4 (floorplan)     183          173          1,796
   3_1 to 3_2 (IO placement)  95           93           1,248
   3_3_place_gp               576          569          3,267
   3_4_place_resized          290          298          2,252
   3_5_place_dp               281          269          2,528
   4_1_cts                    1,146        1,247        4,398
   5_1_grt                    1,290        1,583        6,559
   5_2_route                  11,863       12,546       47,780
   fill, merge, final report  838          837          7,134
   `make flow` in all         4 h 45 min   5 h 3 min
   ========================== ============ ============ ================

.. table:: Router passes, run r13 (14 threads)

   ========== ============ ========== ==========
   Pass       Wall         CPU        Markers
   ========== ============ ========== ==========
   0          45 min 29 s  9.3 h      50,488
   1          1 h 20 min   15.3 h     4,931
   2          42 min 55 s  9.0 h      2,797
   3          19 min 36 s  4.0 h      82
   4 to 6     3 min 6 s    0.2 h      13, 10, 10
   7          12 min 19 s  2.7 h      0
   route      3 h 25 min   40.5 h     0
   ========== ============ ========== ==========

The flow's final report, before the ECO, again reads:

.. code-block:: text

   finish report_tns    tns max -257.37
   finish report_wns    wns max -19.97
   Total power      : 5.01e-01 W
   Design area 42773 um^2 62% utilization.

.. figure:: r13_route.png

   Run r13 after detailed routing, fill and GDS (the flow's picture,
   scaled). The ECO and the recovery change masters only, so the
   recovered layout has the same wires.

3 ECO of Vt swaps
=================

`make eco` took about two minutes on the routed database (flow/eco.tcl,
commit e5030c6), with the routed SPEF read at each of the slow, fast and
typical corners. Read that way, the block starts at -10.4 ps of setup at
SS (TNS -68 ps), against the final report's -20.0 ps, and +5.2 ps of
hold. Its report (7_eco.rpt):

.. code-block:: text

   == timing before the edits
   worst slack max -10.41
   worst slack min 5.23
   u_ingress.in_data_q[41]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1244.90 1255.32  -10.41 (VIOLATED)
   == Vt swaps for setup
   pass 1: 20 endpoints under the margin, 21 swaps, 0 taken back
   pass 2: 1 endpoints under the margin, 1 swaps, 0 taken back
   pass 3: 0 endpoints under the margin, no swap left on their paths
   == Vt swaps kept: 22 cells
   RVT -> LVT         18
   LVT -> SLVT         4
   == timing after the Vt swaps
   worst slack max 5.61
   worst slack min 5.23
   == left after the swaps: 0 endpoints under the margins, 2 nets with slow
      clock sinks, 0 early port registers, 25 slew or capacitance misses
   ECO_BUFFERS is 0: the routed block is written with its swaps alone, 27 items left

After the swaps the worst setup endpoints at SS are in the filter's
squaring stage (u_filter.g_square[5].square_in[11], +5.61 ps) and the
egress registers, and the worst hold endpoint is a scan input of
u_ingress.in_data_q[31] (+5.23 ps at FF).

Two kinds of miss are left, both of which need buffers:

* Clock slew. Four clock pins read 80.4 to 86.6 ps at SS, three egress
  registers on clknet_1_1__leaf_u_egress.clk_out and one lane register
  behind a copied clock gate. Their BUFx12 drivers as SLVT still give
  83.4 and 82.3 ps, so the swap was taken back. The limit is 60 ps at
  TT, and 75 ps at SS stands for about 68 ps at TT (flow/config.mk).
* Data slew. 25 pins over the 320 ps limit at SS, up to 337.4 ps, all
  A2 pins of AOI21x1 cells. The worst (_239176_/A2) and _239340_/A2 were
  looked up: both lie on net24603, 72 loads driven by place24620, a
  BUFx24_ASAP7_75t_SL that placement's repair inserted. A faster Vt
  cannot help a driver that is already SLVT.

4 Whole sign-off run on the flow's layout
=========================================

The ECO's database has no final report of its own, and the recovery
could not end in time for a whole run after it, so the whole run
(`signoff run signoff/crsic.toml --record -j 10`, the configuration of
commit 4a2fed8) was made on the flow's 6_final, the layout before the
ECO, whose wires the ECO and the recovery keep. It took 1 h 0 min 45 s
and wrote runs/signoff.csv. An earlier run with --only routing,drc,lvs
on the same layout was stopped after 31 minutes for it.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 942 s
   PASS  placement    4 of 4 items passed, 1070 s
   ERROR ir           0 of 1 items passed, 1420 s
           error run: the current of input_delay_0, input_delay_1, input_delay_2 and 277 more cannot be counted, since their supply pins are on no supply net
   FAIL  drc          3 of 4 items passed, 1423 s
           fail pending/rule/*: nothing fails under the pending row crsic:drc:rule/*: remove the row
   OPEN  slack        35 of 36 items passed, 1657 s
           fail setup/func/SS: -0.007393 ns (at least 0), in_data[41] to u_ingress.in_data_q[41]$_DFF_P_/D; 11 of 65646 endpoints miss, by 0.03732 ns in all
   OPEN  clocks       8 of 10 items passed, 2337 s
           fail slew/func/TT: 79.92 ps (at most 60), u_egress.out_data[206]$_DFFE_PP_/CLK; 5 of 31438 pins over
   FAIL  routing      5 of 6 items passed, 3611 s
           fail pending/*: nothing fails under the pending row crsic:routing:*: remove the row
   SIGNOFF FAIL crsic (not signed off): 21 passed; failed: grid, routing, ir, drc; open: slack, clocks, electrical

The layout checks are clean. The routing check finds no violation, open
or short and no net above M7. The 28 markers that the --only run had
confirmed at 21.3 um tiles were not confirmed at 13.1 um, which the
check takes as tile-edge artefacts. DRC finds nothing in its 148 of 736
windows (258 rules; 101,543 markers in 17 rules that stock blocks break
too are not judged), and LVS traces every pin and port to its net. The
routing and DRC checks fail only on their pending rows from run r5,
which had nothing under them and have gone.

.. table:: Worst slack by mode and corner, whole sign-off run on run r13's layout before the ECO

   ====== ====== ============ ===========
   Mode   Corner Setup (ps)   Hold (ps)
   ====== ====== ============ ===========
   func   SS     -7.4         +6.2
   func   TT     +79.8        +8.1
   func   FF     +108.4       +5.2
   shift  SS     +4,461.6     +6.2
   shift  TT     +4,556.5     +8.1
   shift  FF     +4,599.0     +5.2
   ====== ====== ============ ===========

The setup miss is the ECO's, 11 in_data input registers (TNS -37.3 ps):
sign-off reads -7.4 ps where the ECO read -10.4 ps on the same database.
Hold, port skew (23.1 ps at SS against 45.2, 0 of 431 port registers
over), pulse width and the output budgets pass. Power is 162.8 mW at TT
on the bench workload (an estimate, since the SRAMs have a typical view
only). The clock slew (5 pins) and the data slew (26 pins at 337.4 ps
worst) are the misses that the ECO leaves (section 3).

The grid and IR checks failed on a fault of the flow. The 280 input
delay cells that flow/port_clock.tcl makes with dbInst_create after the
tree never got their supply nets, so 560 supply pins were on no net and
IR could not count their current. The cells sit on the rows, whose rails
reach their supply pins, but the database did not connect them. Commit
042a80c runs global_connect after the cells are made, and in the ECO
and the recovery for databases made before.

5 Leakage recovery
==================

The first `make recover` stopped after 16 minutes, at ODB-0368, on an
attempt to swap input_delay_1, which is dont_touch. Commit 4a2fed8
keeps dont_touch cells out of the recovery, since the input delay cells
are chosen for setup at SS and hold at FF together. The second `make
recover` took 41 min 31 s in all: the ECO again (with global_connect),
the recovery's 18 min 22 s of swaps on the ECO's database with the
routed SPEF at each corner, then the flow's final report (14 min 34 s)
and GDS (24 s). Its
power figures use the default input activity, not the workload's
(RECOVER_ACTIVITY not set).

.. code-block:: text

   round      ps      open  swapped    setup     hold electric elapsed
   1         160     59586    27125        3        0        0    8:39
   2          80     34423    18052     1370        0        0   10:41
   3          40     22619    13135     6355        0        0   13:00
   4          20     12450     6648     3824        0        0   14:51
   5          10      6884     2831     2047        0        0   16:05
   6           5      4292     1653     1539        0        0   17:12
   7           2      2686     1423     1415        0        0   18:22

.. table:: Before and after the recovery, in the recovery's own reading

   ====================== ============ ============
   Figure                 Before       After
   ====================== ============ ============
   SLVT (cells)           18,274 8.2%  5,724 2.6%
   LVT (cells)            49,575 22.2% 20,361 9.1%
   RVT (cells)            154,983 69.6% 196,747 88.3%
   leakage at TT (mW)     1.366        1.171
   leakage at SS (mW)     3.737        2.342
   total power at SS (mW) 500.95       460.17
   setup at SS (ps)       +5.61        +4.91
   hold at FF (ps)        +5.23        +9.38
   hold at TT (ps)        +11.40       +11.87
   slew pins over 320 ps  25           23
   ====================== ============ ============

Leakage falls by 14.2% at TT and 37.3% at SS in all, and by 58.1% and
51.6% in the standard cells alone (the rest is the SRAMs' figure). The
cells that stay below RVT do so for the setup margin, led by the
substitution lanes (2,196 SLVT and 6,755 LVT), the filter and the pivot
chain, and for the clock tree (356 SLVT and 7,777 LVT, which keep their
masters) and the dont_touch input delay cells (28 SLVT and 100 LVT);
8_recover_cells.tsv lists every one. The flow's final report on the
recovered database reads -4.59 ps at SS (TNS -179 ps), against -19.97
ps on the flow's database, which sign-off read as -7.4 ps.

6 Project's checks and views on the recovered layout
====================================================

The project's own scripts ran on the recovered database (commit
042a80c):

.. code-block:: text

   PASS SLVT share 2.6% of cells, limit 32%
   PASS RVT share 88.3% of cells, at least 30% after the Vt recovery
   VT-CENSUS PASS
   PASS utilization at floorplan 53.9% (synthesized (1_synth.odb) cells 27934.6 um2, SRAMs 9129.1 um2), target 54% within 1 points
     cells and SRAMs / core        62.2%
   UTILIZATION PASS
   corner    mean-all  min-mean  max-mean    spread     worst
   slow          +0.1     -23.1     +17.5      40.6      23.1
   fast          +1.0     -10.2     +15.0      25.2      15.0
   CLOCK-REPORT PASS
   chains: 16, 31438 scan flops, 1964 to 1965 per chain
   chain 15   1965 flops   2029 bits   1027 toggles      0 mismatches
   SCAN-SHIFT PASS

The utilization script first stopped because the recovered variant had
no 1_synth.odb; the ECO and recovery rules now copy it (commit f96a5c7).
Insertion delay at SS is 353.7 to 457.3 ps (mean 418.6 ps), and the SRAM
clock pins lie 36.7 to 55.8 ps before the mean. The four-state reset
simulation and the mutant equivalence proof, which read the RTL, were
not run again.

`make views FLOW_VARIANT=base_eco_recover` wrote and checked every view
in 11 min 39 s (one session a corner, from an SDC without
set_driving_cell for the timing models): LEF with 449 pins, Liberty at
SS, TT and FF, the netlist (222,840 instances), SPEF (222,002 nets), the
SDC of both modes and the GDS. The check was then run on a copy of the
views whose LEF lacks the pin in_valid (`make views-check
VIEW_DIR=...`), and failed as it must, with exit status 2:

.. code-block:: text

   views: FAIL crsic.lef pins differ from the database: missing {in_valid}, extra {}

Each Liberty view has five in_tag inputs and scan_en without a setup arc
and out_tag[1], [14] and [15] without an arc.

The recovered database still has its 560 supply pins on no net. The
global_connect that commit 042a80c added skips dont_touch cells, as the
input delay cells are (ODB-0383), and sign-off's grid check on the
recovered layout failed as on the flow's. Commit 76b1a24 connects the
cells before they are marked, and the ECO lifts the mark for
global_connect on databases made before (once, as it loads them, since
commit 85a963f; the recovery reads the ECO's database). A trial of that code
on the recovered database (a script outside the flow, which wrote
nothing) left no supply pin on no net, against 560 before. Neither the
ECO nor the recovery was run again with it.

7 Sign-off checks on the recovered layout
=========================================

`signoff run -D variant=base_eco_recover --only
grid,slack,clocks,electrical,power,ir,corners,parasitics -j 5` ran on
the recovered layout, with the pending list of commit f96a5c7. Setup and hold pass in both modes at every
corner:

.. table:: Worst slack by mode and corner, recovered layout of run r13

   ====== ====== ============ ===========
   Mode   Corner Setup (ps)   Hold (ps)
   ====== ====== ============ ===========
   func   SS     +3.1         +9.2
   func   TT     +80.1        +8.4
   func   FF     +108.6       +6.5
   shift  SS     +4,465.9     +9.2
   shift  TT     +4,557.5     +8.4
   shift  FF     +4,597.3     +6.5
   ====== ====== ============ ===========

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1049 s
   OPEN  electrical   11 of 13 items passed, 1041 s
           fail slew/func/FF: 23 pins over; worst _239176_/A2 0.3316 ns (at most 0.32), _239182_/A2 0.3315 ns (at most 0.32)
   FAIL  grid         6 of 7 items passed, 749 s

The worst setup path at SS is the output budget of in_ready (+3.1 ps),
then scan_out[5] (+3.5 ps) and a correlator register (+4.9 ps). The
recovery's own reading was +4.91 ps, so its margin of 5 ps left about
2 ps less than it meant at sign-off. The 23 slew pins are those that the
recovery reported. The grid check fails on the 560 supply pins of
section 6.

The run ended in SIGNOFF FAIL (4 passed; failed grid and IR; open
clocks and electrical) after 29 minutes. Port skew passes on the
recovered layout, and the clock slew miss stays at 5 pins (79.8 ps at
TT). Power at the workload is 160.7 mW at TT, against 162.8 mW before
the ECO and the recovery (an estimate, with the SRAMs' typical view).
IR could not be counted, for the same 280 cells without supply nets.

8 Not run
=========

The ECO's buffer edits and their router pass (ECO_BUFFERS=1), a whole
sign-off run on the recovered layout, the flow, ECO and recovery with
commit 76b1a24's supply connection, `make route-resume`, and the
four-state reset simulation and mutant proof (the RTL is unchanged).
