.. ===========================================================================
.. integration.rst
.. Chip integration notes of crsic
.. ===========================================================================

===============================
Morpeth-CRSIC integration notes
===============================

1 Design
========

Morpeth-CRSIC (``crsic``) is the joint multi-cell CRS interference
canceller of one LTE downlink carrier engine, hardened flat on ASAP7 at
1105.92 MHz (904 ps). It takes CRS pilot tones on a 128-bit ingress stream
from the west and sends cleaned serving pilots with the serving channel
estimate on a 256-bit egress stream to the east (the interface
specification). The chip carries four instances.

The block is not signed off. The best routed layout of record is run r5
(RTL a2d62f8, flow of commit 484e510), whose figures are those of commit
eeb338e. Its databases and hand-off views were lost with an earlier build
folder. The newest layout (run r10, flow of commit 1a5bcb8) has reached
global routing, not detailed routing. Every figure below from a run will
change with the final layout. Section 7 lists what is open.

2 Outline and pins
==================

2.1 Outline
-----------

The outline was sized from run r3's synthesis of the frozen RTL a2d62f8
(the block specification, section 7, recorded by commit 1500972); run r5's
layout has it.

.. table:: Outline

   ===================== =================================================
   Item                  Value
   ===================== =================================================
   die                   314.118 x 224.370 um (1.400:1), origin at 0, 0
   die area              70,478.7 um2 (run r5, commit eeb338e)
   core                  310.338 x 221.670 um (821 rows, 5,747 sites),
                         68,792.6 um2
   core offset           1.890 um from the west and east die edges, 1.350 um
                         from the south and north edges
   utilization           53.9% at floorplan; 62.7% in run r5's layout
   ===================== =================================================

2.2 Pins
--------

The pins are placed by region and group, as below; the placer chooses
the exact positions within a region, so the abstract view gives them.
Pins on the west and east edges use M4 and M6, pins on the south edge M5
and M7, at least two tracks apart. The north edge has no pins.

.. table:: Pin regions

   ====== =========================== ================== =====================
   Edge   Pins (count)                Region             Order
   ====== =========================== ================== =====================
   west   in_valid, in_ready,         30 um centred on   one group in the
          in_tag[0:7], in_data[0:127] the edge, y 97.185 order listed
          (138)                       to 127.185 um
   east   out_valid, out_ready,       50 um centred on   three groups, each in
          out_tag[0:15],              the edge, y 87.185 order: control and
          out_data[0:255] (274)       to 137.185 um      tag, out_data[0:127],
                                                         out_data[128:255]
   south  clk (1)                     4 um centred on    \-
                                      the edge, x
                                      155.059 to 159.059
                                      um
   south  rst_n, scan_en,             anywhere on the    none
          scan_in[0:15],              edge
          scan_out[0:15] (34)
   ====== =========================== ================== =====================

The ranges follow from the die size. Groups keep their bit order, not
their places relative to each other.

2.3 SRAMs and blockages
-----------------------

Eight SRAMs (fakeram_256x128 and fakeram_256x64, 16.72 x 84 and 16.72 x
42 um, 2 um halo) stand on the north edge of the west third, the north
edge of the east half and the south edge beneath them. They use M1 to
M4, under the block's M5 and M6 straps. The abstract view blocks every
layer that the block uses over the whole block area, so the top routes
across the block only above M8, the block's highest layer.

3 Timing at the ports
=====================

3.1 Clock and modes
-------------------

There is one clock, clk, and the block is timed in the two modes below.

.. table:: Modes

   ====== ========== ======= =================================================
   Mode   Period     scan_en Conditions
   ====== ========== ======= =================================================
   func   904 ps     0       uncertainty 27 ps setup, 8 ps hold; 5% OCV on
                             cells and nets, 10% on the SRAMs
   shift  10,000 ps  1       scan shift at 100 MHz, the same uncertainty and
                             derates
   ====== ========== ======= =================================================

3.2 Port budgets
----------------

Every port is registered inside the block (the interface specification,
section 2). Each budget below is the maximum delay outside the block,
left to the top, in both directions, against the rising edge of clk as it
arrives at the register nearest the registers' mean clock arrival, not at
the clk pin. Minimum delays are 0 ps. Inputs are driven by a
BUFx4_ASAP7_75t_R, outputs loaded with 4 fF. Port registers must lie
within 45.2 ps (5% of the period) of the mean.

.. table:: Port budgets

   ===================================== ========= ======= ===============
   Ports                                 func (ps) share   shift (ps)
   ===================================== ========= ======= ===============
   in_valid, in_data, in_tag, in_ready   588       65%     5,000
   out_ready, out_valid, out_data,       362       40%     5,000
   out_tag
   rst_n, scan_en, scan_in, scan_out     588       65%     5,000
   ===================================== ========= ======= ===============

3.3 Clock latency in the Liberty views
--------------------------------------

The Liberty views are written from a layout with its clock tree built,
with the clock propagated: the setup, hold and clock-to-output arcs are
referred to the clk pin and include the tree's insertion delay, which the
model also carries as clock tree path arcs on clk. No insertion delay of
the final layout exists. The figure below is run r5's clock report at SS
(recorded in commit 774ec3e); it will change with the final layout.

.. table:: Clock insertion delay at SS

   ============================= ==========================================
   Item                          Value
   ============================= ==========================================
   registers, run r5 (routed)    398.7 to 522.1 ps, mean 465.0 ps
   registers, run r10 (tree)     mean 519.9 ps, placement parasitics
   SRAM clock pins               28 to 52 ps before the mean in run r5
                                 (aim 60 ps)
   431 port registers, run r10   -22.2 to +21.2 ps around the registers'
                                 mean (tree, placement parasitics)
   TT and FF                     no figure recorded
   ============================= ==========================================

4 Reset and scan
================

4.1 Reset
---------

rst_n is a synchronous, active-low reset, sampled at every rising edge of
clk, registered at the port and distributed through one more register
stage; no flip-flop has a reset pin. Its cycles at the ports, from the
interface specification, section 7, are below, with E the first and L the
last edge that samples rst_n low (L = E is the shortest full reset).

.. table:: Reset timing

   ========= ================================================================
   Edge      Effect
   ========= ================================================================
   E         in_ready and out_valid are low after this edge
   E+2..L+2  pipeline, skid buffers, configuration and flags are reset,
             pilots in flight discarded
   L+3       the logic runs again, in_ready still low
   L+4       in_ready may rise; the first ingress beat can transfer at L+5
   ========= ================================================================

The SRAM contents, out_data and out_tag are not reset. The reset input
misses hold at sign-off (section 7).

4.2 Scan
--------

Every flip-flop is an SDFHx1 scan flop, stitched after placement into 16
chains, scan_in[i] to scan_out[i] on the south edge. SDFHx1 has only QN,
so every flop inverts. scan_en high selects the scan inputs and opens
every clock gate through its test enable; it must be low in functional
operation. Shift runs at 100 MHz (10 ns) with the budgets of section 3.2.
The RTL ties scan_out low: the chains exist only in the netlist.

.. table:: Scan chains

   ================ ========================================================
   Item             Value
   ================ ========================================================
   chains           16
   flops            31,438 (run r7)
   chain length     1,964 and 1,965 flops (run r5's routed netlist, commit
                    774ec3e; run r7, flow of commit 52d1105)
   order            by clock net, each group walked in 10 um columns,
                    nearest group next (flow of commit 52d1105 on)
   chain ends       each chain ends on a register that drives an output
                    port, one of 16 out_data registers (flow of commit
                    fb4dd9b on); run r5's chains were cut in 16 west-to-east
                    bands and end on ordinary flops
   ================ ========================================================

Chain order, end registers and lengths of the final layout come from its
netlist; no length with the current chain ends has been recorded.

5 Power
=======

5.1 Supply straps
-----------------

The block has one voltage domain, with the supply nets VDD (power) and
VSS (ground). Its supply pins, which the top must reach, are the M7 and
M8 straps below; each pitch holds one VDD and one VSS strap, and offsets
count from the core's lower-left corner.

.. table:: Supply straps

   ===== ========== ============ ========== ========== =======================
   Layer Width (um) Spacing (um) Pitch (um) Offset     Role
                                            (um)
   ===== ========== ============ ========== ========== =======================
   M1    0.018      \-           0.54       0          rails on the cell rows
   M2    0.018      \-           0.54       0          rails on the cell rows
   M5    0.12       0.072        5.4        0.3        core straps
   M6    0.288      0.096        5.4        0.513      core straps
   M7    0.544      4.856        10.8       2.7        supply pins, vertical
   M8    1.6        3.8          10.8       2.7        supply pins, horizontal
   ===== ========== ============ ========== ========== =======================

Over the SRAMs, M5 straps (0.12 um, pitch 5.4 um, kept 2 um from the
macro sides) and M6 straps (0.288 um, pitch 5.4 um) join the SRAMs' M4
supply rails to the M7 straps.

5.2 Power and IR drop
---------------------

The block's IR drop limit is 3% static drop per rail, counting 3 mW for
each SRAM (the block specification, section 7); that is the share of the
chip's budget that each instance takes. The figures below are sign-off's
on run r5's layout (commit eeb338e), with the bench's workload activity on
the final netlist, each rail fed at its supply pins.

.. table:: Power and IR drop, run r5

   ====================== ================================ ===================
   Figure                 Value                            Note
   ====================== ================================ ===================
   power at the workload  154.249 mW                       SRAMs at 3 mW each
   static drop, VDD       0.90% (limit 3%)                 estimate
   static drop, VSS       0.91% (limit 3%)                 estimate
   ====================== ================================ ===================

Both drops are estimates, since the SRAMs have only a typical view. The
chip's own drop budget is not given in the block's documents.

6 Hand-off views
================

6.1 Views
---------

The views are written from the final database and checked against it.
Each Liberty view comes from an OpenROAD run of its own with only that
corner's libraries loaded (with several, the model takes the slow
corner's delays), and from a copy of the functional constraints without
set_driving_cell (which would add the clock port's driver to every arc).
The views are listed below.

.. table:: Hand-off views

   ============ ======== ====================================================
   View         Corner   Contents
   ============ ======== ====================================================
   GDS          \-       the final layout; the eight SRAMs are empty (the
                         platform has no SRAM layout)
   abstract LEF \-       outline, signal and supply pins, every used layer
                         blocked over the whole area
   Liberty      SS       timing model of func mode, clock propagated
   Liberty      TT       as SS, with the TT libraries alone
   Liberty      FF       as SS, with the FF libraries alone
   netlist      \-       logic cells only; a second netlist has every cell
                         with its supply pins, for LVS
   SPEF         one      extracted once, with the platform's rules, by the SS
                         run; the TT and FF runs read it
   SDC func     \-       functional constraints with driving cells, clock
                         propagated
   SDC shift    \-       not written by the view script: shift mode exists
                         only in the block's own constraints (section 3.2)
   Python model \-       bit-exact reference (model/): ingress beats and
                         resets in, egress beats out in order, no cycles
   ============ ======== ====================================================

scan_en, held by case analysis in func, has no arcs in the Liberty views.
No view of a final layout exists: run r5's views were written and checked
(the record of run r6, section 5) and lost with its databases.

6.2 Estimates
-------------

The SRAMs have only a typical view, which serves at SS and FF with a 10%
derate on their own delays. The figures below rest on it and are
estimates.

.. table:: Figures resting on the SRAMs' typical view

   ==================================== ====================================
   Figure                               Why
   ==================================== ====================================
   static IR drop, 0.90% and 0.91%      SRAM current counted at 3 mW each
   power at the workload, 154.249 mW    SRAM power counted at 3 mW each
   setup and hold of the paths to and   SRAM delays and checks are the
   from the SRAMs, at SS and FF         typical view's, derated by 10%
   ==================================== ====================================

7 Open items
============

The block is not signed off: the whole sign-off run on run r5's layout
(commit eeb338e) ends in SIGNOFF FAIL with 20 checks passed. The open
items below come from the block's pending sign-off items and its
overview.

.. table:: Open items

   ========== ================================================================
   Item       State
   ========== ================================================================
   layout     nothing routed in detail with the current flow (commit
              1a5bcb8): run r10 reached global routing; sign-off of run r6's
              ECO layout did not finish
   setup      -9.7 ps at SS in func, 4 of 64,049 endpoints, TNS -17.6 ps
   hold       rst_n into u_reset.port_reset_n -21.2 ps at SS, -11.5 ps at
              TT, -12.1 ps at FF, both modes; two filter paths at FF, -4.8
              and -0.1 ps
   data slew  4 pins over the 320 ps limit at SS, worst 358.5 ps
   clock slew 14 of 31,438 clock pins over the 60 ps limit at TT, worst 170.1
              ps; wires buffered every 60 um since commit 52d1105, not yet
              measured on a routed layout
   port skew  52.4 ps against the 45.2 ps limit at SS in run r5; run
              r10's tree puts the port registers within -22.2 to +21.2 ps of
              the mean, not yet measured on a routed layout
   routing    3,264 markers of the router's checker, 257 shorts
   DRC        56 markers in five rules in 148 of 736 sampled windows
   LVS        132 shorts
   views      none of a final layout
   ========== ================================================================

Figures without a run named are run r5's. Until the hold miss on rst_n
is repaired, the top cannot count on its 0 ps minimum input delay.
