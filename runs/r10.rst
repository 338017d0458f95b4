.. ===========================================================================
.. r10.rst
.. Tree with input delay cells and padding, to global route
.. ===========================================================================

=========================================================
Run r10: input delay cells and padding, to global routing
=========================================================

1 Setup
=======

Run r10 builds the tree again on run r8's placement (flow of commit
630ffd9 up to placement) with the tree and global-route hooks of commits
18c95af to 1a5bcb8, and takes it through global routing, at eight
threads. Against run r9 it changes the following, each from a cause read
there:

.. table:: Changes against run r9

   ============================== ==========================================
   Change                         Cause
   ============================== ==========================================
   every cell between rst_n and   the input buffer stayed in the core, and
   its register beside the pin    the reset path missed setup with every
                                  delay cell (-70 ps with BUFx2)
   up to two delay cells on each  hold repair left 136 input pins under its
   register pin that an input     margin (RSZ-0064), every in_data register
   reaches (port_clock.tcl)       at -13 to -14 ps
   delay cells chosen again after their nets had no wires at the first
   legalization, and tuned by Vt  choice: paths left at +18 ps read -44.6
   after repair and at global     ps once estimated, and -31.8 ps after the
   routing                        tree's repair
   padding of SDFHx1 and seven    markers per master in run r7's first
   complex gates                  router pass (runs/r9.rst)
   ============================== ==========================================

The tree step ran in two parts: tree synthesis with the hook before it
(with CTS_SNAPSHOTS = 1 and SKIP_REPORT_METRICS = 1), then the hook after
it on the saved database (27 min 47 s, 4.3 GB), as ORFS would have run it.
The figures are the flow's at the slow corner, with placement parasitics
after the tree and global-route parasitics at global routing; hold at the
fast corner.

2 Tree
======

The reset register and its input buffer stand beside rst_n:

.. code-block:: text

   port_clock.tcl: input161, u_reset.port_reset_n$_DFF_P_ placed beside rst_n
   clock_gates.tcl: 269 gates, 1597 clones
   clock_tree.tcl: 43 port clock nodes
   port registers 431: -22.2 to +21.2 ps around the registers' mean 519.9 ps, their own mean +7.7 ps

The mean insertion at SS rose again, from 487.9 ps (r9) to 519.9 ps,
once the padded masters were legalized after the tree. Before the delay
cells, the in_data registers missed hold by 46 to 71 ps, since an input
path must now take about 100 to 220 ps at SS. 141 pins got 281 cells,
nearly all an HB4xp67 followed by an HB2xp67 or HB3xp67:

.. table:: Input delay cells after the tree

   ================================== ======= ===============================
   Figure                             Value   Note
   ================================== ======= ===============================
   pins with cells                    141     of 146 under the hold margin
   cells                              281
   pins left without a cell           5       out_data[217] and [220] and
                                              one chain start at +7.7 to
                                              +13.6 ps of hold, where a cell
                                              cost more setup than it gave,
                                              and in_ready and out_valid,
                                              which rst_n reaches 150 um
                                              away (setup -66 to -70 ps)
   in_data setup after repair         -31.8   worst, before tuning
   in_data setup after tuning         +13.1   worst tuned pin
   in_data hold after tuning          +0.3    worst tuned pin, at FF
   ================================== ======= ===============================

Hold repair kept setup and needed 7,555 buffers in two rounds (hold TNS
-19,312 ps, then -28.3 ps, then 0), against 7,747 in run r9 and 10,926 in
run r8. After repair the worst setup was -32.4 ps (TNS -538 ps), all on
in_data through their delay cells, and the worst hold +7.7 ps. Tuning the
cells' threshold voltage (281 swaps) took the block to -3.7 ps of setup;
hold then read -18.8 ps on out_valid and -16.6 ps on in_ready, whose
short branches the repair at global routing takes up.

3 Global routing
================

Global routing took 42 min 9 s at eight threads and peaked at 6.6 GB.
The first pass found no overflow, on 23.4% of the capacity (run r7: 2.02
million):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              996658        499036           50.07%             0 /  0 /  0
   M3             1765176        706672           40.03%             0 /  0 /  0
   Total          9101531       2129748           23.40%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1583796 um

Repair added 56 buffers for slew and capacitance and then, in 18
minutes, 248 setup and 428 hold buffers, with no overflow in the
incremental routes. The flow's report before the input delay cells were
tuned read -39.6 ps of setup (TNS -1,265 ps), on in_data[55] through its
two delay cells, hold at the 15 ps margin, and no slew, capacitance or
fanout violation (slew slack +63.2 ps, capacitance +7.3 fF). The tuning
in POST_GLOBAL_ROUTE_TCL swapped 232 cells of the 141 pins and left every
tuned pin at or above 0 ps of setup and hold; the session then read -4.5
ps of setup (TNS -5.4 ps) and -10.5 ps of hold. Read again from the saved
database and its written SDC, with global-route parasitics, the block
gives:

.. table:: Global routing, runs r7 and r10

   =============================== ============== ===========================
   Figure                          r7             r10
   =============================== ============== ===========================
   setup (ps), TNS (ps)            -1.8, -5.7     -18.0, -168.9 (all in_data)
   hold at FF (ps)                 +10.0          +15.0
   overflow                        0              0
   cells without taps and endcaps  211,975        218,367
   design area (um2)               41,289         43,017 (62.5% of the core)
   port registers around their     not judged     -23.1 to +25.2 at SS, -12.8
   mean (ps)                                      to +9.8 at FF
   =============================== ============== ===========================

.. figure:: r10_grt.png
   :width: 100%

   Run r10 after global routing: cells grey, SRAMs green, pins on the
   west, east and south edges.

The worst paths are all in_data registers, whose delay cells the repair
cannot touch, and whose slack moves by 15 to 40 ps between the sessions'
estimates. The clock report on this database (placement estimate of the
wires) passes: the registers' mean insertion is 457.5 ps at SS (skew
102.2 ps), the SRAM clock pins lie 36 to 61 ps ahead of it, and the 431
port registers lie within 25.2 ps of their own mean (limit 45.2 ps).
signoff run --early on this database passes lock and placement (218,367
cells on rows with taps).

4 Diagnosis and next step
=========================

Two HB delay cells in series on each ingress path make its delay follow
the wire estimate too closely: the same path read +18, -44.6, -31.8,
+13.1 and -18.0 ps at successive steps. The ingress registers sit at the
registers' mean arrival, and with 5% OCV on both clock ends of some 500
ps of tree an input path must take about 100 to 220 ps at SS. Clocking
the ingress registers 20 to 30 ps ahead of the mean, which the port skew
limit allows, would let one small cell serve each path. This layout is
kept for detailed routing, where the ECO's Vt swaps can settle the
ingress paths on extracted parasitics.

5 Not run
=========

Detailed routing, the whole sign-off run and the project's own checks on
this layout were not run, nor the scan shift simulation on its netlist.
The early sign-off run stopped at its constraint checks when the record
was written.
