.. ===========================================================================
.. r16.rst
.. Route stage within a 48 GB machine's memory, without swap
.. ===========================================================================

=============================================================
Run r16: the route stage on a machine without swap
=============================================================

1 Setup
=======

`make signoff` of commit 2d7294d stopped at the route stage's memory
check on machines with 47.2 GB of memory and no swap: the check asked for
64 GB of memory and swap together, since the stock router's first pass
had peaked at 47.8 GB (runs r5 and r15). Run r16 is the flow of the same
RTL and flow inputs as run r15 on such a machine (15 cores, 47.2 GB, AMD
EPYC, no swap, empty build folder), with the route stage changed to run
the router's own schedule pass by pass (flow/route_passes.tcl) with
other clip sizes in the three passes that route every clip.

The stages up to global routing ran as `make flow` runs them (the
stamps of flow/stages.sh, at 8 threads), from 20:50 to 22:31, while
continuous integration of commit bf7da29 ran beside placement. The route
stage then ran twice under `make signoff`, alone on the machine at 14
threads: first with clips of 5 cells (commit bf7da29), stopped by hand
at 60% of its first pass as the machine ran out of memory, then with
clips of 14 cells, which ran to its end. The second start ran on the
route stage of the commit that adds this record, but for the memory
check, which asked for 40 GB then.

2 Synthesis to global routing
=============================

The global-route report is run r15's to the last digit; whether the
databases are identical was not compared.

.. code-block:: text

   final |  5 | 559 | 260 | 3 | 61 | +0.1% | -12.638 | -5461.4 | -81.3 | 33 | u_ingress.in_data_q\[117\]$_DFF_P_/D
   [INFO FLW-0009] Clock clk slack -35.468

.. table:: Stage times and peak memory (`make times`), run r16

   ========================== ============ ==============
   Step                       Time (s)     Peak (MB)
   ========================== ============ ==============
   1_2_yosys                  585          1,282
   2_1_floorplan              210          1,808
   3_3_place_gp               773          3,298
   3_4_place_resized          447          2,181
   3_5_place_dp               453          2,543
   4_1_cts                    1,641        4,535
   5_1_grt                    1,722        6,625
   ========================== ============ ==============

No stage before the router needs more than 7 GB.

3 Router memory
===============

Pin access and track assignment took about 3 minutes (188 s with the
data preparation) and left the router at 6.5 GB. Each start's first pass
then read as below (the router's own log, MB as it prints them).

.. table:: First pass, memory at each tenth, runs r5 and r16

   ======== ======================= ======================= =======================
   Pass     r5: stock, clips of 7   r16: clips of 5         r16: clips of 14
   ======== ======================= ======================= =======================
   clips    about 4,500             8,769                   1,160
   10%      22,067                  32,987                  16,702
   20%      40,425                  38,189                  24,627
   30%      40,675                  38,283                  27,969
   40%      not logged              43,912                  28,083
   60%      not logged              43,682 (stopped at      31,681
                                    45.0 GB resident, 1.4
                                    GB available)
   70%      47,469                                          32,261
   90%      not logged                                      34,535
   peak     47,771                                          35,911
   time     1 h 53 min (8 threads)                          34 min 26 s
   ======== ======================= ======================= =======================

The router visits one colour of a checkerboard of clips at a time, in
batches of up to 1,024, and keeps every clip's data until its batch is
written back. A clip carries a halo of 2 um (MTSAFEDIST of 2,000 units
at 1,000 units a micron, as read in OpenROAD's public source), so a clip
of 7 cells (0.57 um each) is 8.0 um across with it, one of 5 is 6.9 um
and one of 14 is 12.0 um. The memory held grows with the area of the
clips in a batch, halos included: about 0.63 MB per um2 in run r5 and
0.65 in r16's clips of 5 at their first tenth, and 0.54 in the clips of
14 at their second tenth. With 7 cells a batch holds 1,024 clips, 66,000
um2 with their halos; with 5 cells also 1,024, of 47 um2 each (48,000
um2); with 14 cells only the 290 clips of one colour, of 144 um2 each
(42,000 um2). Smaller clips therefore did not help, while larger ones
did. The memory still grows through each pass, by about 10 GB after its
first batch.

4 Detailed routing
==================

.. table:: Router passes, runs r15 (stock) and r16 (clips of 14 in passes 0 to 2)

   ====== ================ ============ ================ ============ ==========
   Pass   r15 markers      r15 time     r16 markers      r16 time     r16 peak
   ====== ================ ============ ================ ============ ==========
   0      51,171           47 min 56 s  33,125           34 min 26 s  35.1 GB
   1      5,034            1 h 28 min   5,826            48 min 19 s  37.4 GB
   2      2,753            40 min 12 s  4,950            48 min 36 s  37.4 GB
   3      123              19 min 46 s  129              28 min 11 s  39.7 GB
   4      3                3 min 49 s   5                2 min 52 s   39.7 GB
   5      0                4 s          1                15 s         39.7 GB
   6                                    1                9 s          39.7 GB
   7                                    0                47 s         39.7 GB
   ====== ================ ============ ================ ============ ==========

The r16 peaks are the process's own (VmHWM, GiB), which route_passes.tcl
prints after each pass. Run r15 ran with up to 24 GB in swap. The
route of run r16 ended with no marker after eight passes; the stage took
2 h 47 min 42 s with a peak of 41,667,512 kB (the flow's own measure of
the step), against run r15's 3 h 25 min in six passes. Pass 3, the first
with the stock clips of 7 cells, set the peak: it visited the clips that
held pass 2's 4,950 markers (run r15 had 2,753 there), and the machine
kept at least 6.8 GB free (MemAvailable, sampled every 20 seconds).

.. code-block:: text

   route_passes.tcl: pass 3 ends with 129 markers, 34.7 GB resident, peak 39.7 GB
   route_passes.tcl: pass 7 ends with 0 markers, 34.4 GB resident, peak 39.7 GB
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 1191934 um.
   Total number of vias = 2082588.
   Design area 43384 um^2 63% utilization.

Run r15's route had 1,196,325 um of wire and 2,143,669 vias. The
larger clips of the first passes left fewer markers after pass 0 (33,125
against 51,171) but more after pass 2, and the route as a whole took 37
minutes less. Run r15 ran with swap in use; how much that slowed it was
not measured.

The memory check now asks for 44 GB, the route's peak and 10% more: the
machine's 47.2 GB passes it. The peak rests on this one route. A route
that leaves more markers after pass 2 holds more clips in pass 3, which
keeps the stock clips, so its peak could be higher.

.. figure:: r16_route.png

   Run r16 after detailed routing (5_route.odb).

5 Finish
========

The finish stage first ran right after the route, under the same `make
signoff`, and broke at its start: `flow/stages.sh sync`, run by hand to
read the stamps while that stage ran, removed its results (sync removes
every stage after the last current one, and the finish stage had no
stamp yet), and its DEF write failed. That `make signoff` was stopped, and
a new one kept synthesis to the route by their stamps and ran the finish
stage again (01:48 to 02:04). Its report, with the flow's own parasitics
and margins (10 to 13 ps worse than sign-off in run r13), reads as below
against run r15's.

.. table:: Final report, runs r15 and r16

   ============================== ============== ==============
   Figure                         r15            r16
   ============================== ============== ==============
   worst setup (ps)               -5.3           -13.3
   setup TNS (ns)                 -0.020         -0.039
   setup endpoints under 0        7              6
   worst hold (ps)                +1.8           -2.2
   slew, capacitance, fanout      not read       0, 0, 0
   design area (um2)              43,384         43,384
   ============================== ============== ==============

.. code-block:: text

   Startpoint: out_ready (input port clocked by clk)
   Endpoint: u_egress.out_data[77]$_DFFE_PP_
     u_egress.out_data[77]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)   1295.88
                                -13.34   slack (VIOLATED)
   Startpoint: scan_in[7] (input port clocked by clk)
   Endpoint: u_window.port1_tone0[39]$_DFF_P_ (min)
                                 -2.19   slack (VIOLATED)

The other route moves the worst setup path from the in_data inputs to
out_ready's path into the egress registers, behind a clock-gate copy,
and leaves one hold miss on a scan input.

6 ECO
=====

The ECO (flow/eco.tcl) read the routed block with its extracted SPEF at
each corner and kept 15 Vt swaps. In its reading (7_eco.rpt), setup
meets, filter path u_filter.g_square[5].square_in[23] included (+3.25
ps; run r15's open setup row is that endpoint at -1.96 ps), and one scan
input's hold path still misses by 1.17 ps, with no swap left on it. The
clock slew search found the pin of run r15's open slew row again, 118.4
ps at SS behind the BUFx8 of clknet_2_3_0_clk_regs. With ECO_BUFFERS = 0
the block was written with its swaps alone, four items left.

.. code-block:: text

   == Vt swaps kept: 15 cells
   worst slack max 3.25
   worst slack min -1.17
   u_window.port1_tone0[39]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  269.76  268.59   -1.17 (VIOLATED)
   u_memory_control.g_est[0].u_buffer.write_pointer$_SDFF_PN0_/CLK  118.4 ps  net clknet_2_3_0_clk_regs
   ECO_BUFFERS is 0: the routed block is written with its swaps alone, 4 items left

7 What was not run
==================

The leakage recovery, the hand-off views, the project's own checks and
the whole sign-off run of this layout were not recorded: the second
`make signoff` was in the recovery when this record was written. Whether
sign-off finds the hold miss that the ECO reads was therefore not seen.
The figures of record stay run r15's.
