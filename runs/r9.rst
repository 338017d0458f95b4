.. ===========================================================================
.. r9.rst
.. Router markers of run r7, clock gates copied by location
.. ===========================================================================

============================================================
Run r9: router markers of r7, clock gates copied by location
============================================================

1 Setup
=======

This record holds two runs on databases of earlier runs. The detailed
router ran one pass on run r7's global-route database (flow of commit
e6f6426), to read where its markers lie. The tree was then built again
on run r8's placement (flow of commit 630ffd9 up to placement) with the
tree hooks of commit 18c95af in their first form: clock gates copied by
location, port registers on clock nodes of their own, the reset register
beside rst_n, one delay cell on the reset path and hold repair that keeps
setup. The router ran at 14 threads, alone at first; the tree at 4
threads beside it. The figures are the flow's, at the slow corner, with
placement parasitics.

2 Router markers of run r7
==========================

The first pass took 1 h 23 min of wall time (17 min of pin access and
track assignment, 65 min of routing), 12.1 CPU hours at 1,123% CPU, and
peaked at 47.9 GB of resident memory with 40 GB of swap present. At 30%
of the pass, the end of the first batch, the router counted 8,275
markers (run r5: 8,554); at the end 47,728:

.. code-block:: text

   Completing 30% with 8275 violations.
       elapsed time = 00:10:47, memory = 40226.00 (MB).
   [INFO DRT-0199]   Number of violations = 47728.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   Recheck             68      0  12479      0   7381      0   1586
   Short                0      4   3493    107    659     23    633
   eolKeepOut           0      0  10683      0    994      0    930

Its report lists 33,324 of them. scripts/route_markers.tcl counts each
against the instances that its box touches. 15.6% lie within 10 um of an
SRAM, and the densest 10 um tiles (up to 215 markers) lie between x = 70
and 130 um, y = 70 and 170 um, in the solver. By master, a few complex
gates and the scan flop stand out:

.. table:: Markers by master, run r7's first pass

   ==================== ========= ======= ==============
   Master               Instances Markers Per thousand
   ==================== ========= ======= ==============
   AO221x1 (R and SL)   640       1,154   1,795 to 1,831
   OA222x2              170       174     1,024
   AO32x1               326       232     712
   OA211x2 (R and SL)   2,540     1,281   460 to 512
   AOI211x1, OR4x1      308       135     413 to 471
   OA22x2               2,013     814     404
   SDFHx1 (scan flop)   31,438    10,657  339
   XNOR2x2              28,766    2,012   70
   INVx1                20,030    885     44
   ==================== ========= ======= ==============

These masters get one free site on each side at every legalization from
the tree on (flow/cell_padding.tcl, commit 6f0580e), so that their
neighbours' pins leave the M2 tracks of their own pins free. Its effect is
to be read at the end of the first batch of the next router pass.

3 Tree with copied clock gates
==============================

The 269 clock gates became 1,866 (1,597 copies), each driving at most 24
flops that lie close together; 40 of them, and three buffers, carry only
port registers. The tree builder put 183 delay buffers on the branches.
The port nodes then moved to the tree nets that bring their registers to
the mean arrival:

.. code-block:: text

   target (mean register arrival) 487.7 ps
   port registers 431: -22.8 to +16.5 ps around the registers' mean 487.9 ps, their own mean +3.7 ps

Run r8's tree had them from -45.2 to +78.4 ps around their own mean, and
scripts/clock_report.tcl failed it. The mean insertion grew from 435.2 ps
(r8) to 487.9 ps. Before repair, the enables of the copied gates missed
by up to 617 ps, since each enable net now reaches up to 32 gates; setup
repair took them back to the worst path of the block:

.. table:: Tree and repair, runs r8 and r9

   =========================== =============== ===============
   Figure                      r8              r9
   =========================== =============== ===============
   setup after repair          -38.5 ps        -8.1 ps
   hold after repair           +6.7 ps         -20.0 ps
   hold buffers                10,926          7,747
   hold endpoints left         0               136
   port registers, SS          -45.2 / +78.4   -22.8 / +16.5
   =========================== =============== ===============

Hold repair now keeps setup, and it left 136 endpoints under its 15 ps
margin, all on input ports: every in_data register at -13 to -14 ps, and
the first flops of the scan chains (scan_in[15] at -20.0 ps). With the
ingress registers at the mean arrival and 5% OCV on both clock ends, an
input path must take about 92 to 216 ps at SS, far more than its input
buffer, and the repair lengthened none of them (RSZ-0064). The reset
path missed setup with every delay cell (-70 ps with BUFx2), because the
input buffer in front of the register stayed in the core while the
register moved to the pin.

4 What followed
===============

The next tree (run r10) moves every cell between rst_n and its register
to the pin, and gives each register pin that an input reaches with too
little hold slack up to two delay cells of its own, chosen at both
corners, in place of generic repair.
