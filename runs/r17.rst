.. ===========================================================================
.. r17.rst
.. make signoff on a machine without swap, route of run r16
.. ===========================================================================

=============================================================
Run r17: make signoff on a machine without swap
=============================================================

1 Setup
=======

Run r17 is `make signoff` of commit 0e3d78f on a machine with 15 cores
(AMD EPYC), 47.2 GB of memory and no swap. The checkout was new, and its
build folder held the stages of run r16 (synthesis to finish, routed on
the same kind of machine), each stamped with its inputs' contents. All
seven stamps matched the tree, so `make` kept those stages and ran the
ECO, the leakage recovery, the hand-off views, the project's own checks
and the whole sign-off run. No single run from an empty build folder to
the sign-off verdict has been made on such a machine: the route's memory
and time are run r16's (runs/r16.rst), the rest is this run's.

The first start of commit b7db06b ran synthesis again although every
stamp was current. `flow/stages.sh sync` dated the results of each
current stage, but not clock_period.txt, which ORFS writes beside them
and which synthesis depends on. The new checkout's SDC was newer than it,
so ORFS wrote it again and started synthesis. The run was stopped by
hand within a minute, and commit 0e3d78f counts clock_period.txt and
mem.json as results of synthesis and updated_clks.sdc as a result of
global routing.

2 ECO and recovery
==================

The ECO (flow/eco.tcl, 4 min) made run r16's 15 Vt swaps again and left
four items: the filter endpoint at +3.25 ps of setup (under its 5 ps
margin), the hold endpoint of scan input scan_in[7] under its 4 ps margin
at FF (-1.17 ps) and at TT (+0.41 ps), and the clock pin of the pending
slew row. The
recovery (flow/recover.tcl, 23 min, and 16 min for its final report)
gave the figures below in its own reading.

.. table:: Recovery, run r17 (recover.tcl's reading)

   =========================== =============== ===============
   Figure                      before          after
   =========================== =============== ===============
   SLVT share of cells         7.2%            2.7%
   RVT share of cells          69.9%           88.2%
   leakage at TT (mW)          1.353           1.179
   leakage at SS (mW)          3.703           2.422
   worst setup at SS (ps)      +3.25           +3.55
   worst hold at SS / FF (ps)  +1.10 / -1.17   +1.08 / -1.19
   worst hold at TT (ps)       +0.41           +0.39
   pins over slew or cap       0               0
   =========================== =============== ===============

The leakage figures include the SRAMs' typical view and are estimates.

3 Sign-off
==========

The whole sign-off run (`signoff run signoff/crsic.toml -D
variant=base_eco_recover --record`, 12 cores) ended in SIGNOFF FAIL. The
hand-off views and the project's own checks, run beside it, passed.

.. code-block:: text

   FAIL  slack        30 of 37 items passed, 1620 s
           fail hold/func/SS: -0.000742 ns (at least 0), scan_in[7] to u_window.port1_tone0[39]$_DFF_P_/SI; 1 of 67798 endpoints miss
           fail hold/func/FF: -0.002217 ns (at least 0), scan_in[7] to u_window.port1_tone0[39]$_DFF_P_/SI; 1 of 67798 endpoints miss
           fail pending/setup/func/*: nothing fails under the pending row crsic:slack:setup/func/*: remove the row
   OPEN  clocks       8 of 10 items passed, 2379 s
           fail slew/func/TT: 101.01 ps (at most 60), u_memory_control.g_est[0].u_buffer.write_pointer$_SDFF_PN0_/CLK; 1 of 32401 pins over
   PASS  routing      5 of 5 items passed, 3900 s
   SIGNOFF FAIL crsic (not signed off): 26 passed; failed: slack; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OWN-CHECKS PASS

The hold miss is the one that the ECO read, in both modes and at every
corner (-0.74 ps at SS, -1.13 at TT, -2.22 at FF). Setup met at every
corner (+3.55 ps at SS on the filter endpoint of run r15's pending row),
so the tool asked for that row to be removed. The clock pin of the other
pending row reads 101.0 ps at TT (run r15: 99.5).

4 The hold miss
===============

.. code-block:: text

   Startpoint: scan_in[7] (input port clocked by clk)       (func, FF)
     0.2223   input external delay (mean register arrival)
     0.2376 v scan_in[7] (in)
     0.2568 v wire19263/Y (BUFx12f_ASAP7_75t_R)
     0.2675 v u_window.port1_tone0[39]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     0.2157 ^ clkbuf_leaf_115_clk/Y (BUFx12_ASAP7_75t_L)
     0.2332 ^ delaybuf_165_clk/Y (BUFx12_ASAP7_75t_L)
     0.2479 ^ delaybuf_166_clk/Y (BUFx12_ASAP7_75t_L)
     0.2590 ^ u_window.u_gate_window_1.u_icg_clone_22/GCLK (ICGx1_ASAP7_75t_R)
     0.2698   data required time
    -0.0022   slack (VIOLATED)

The register is the first of scan chain 7, so scan_in[7] reaches its SI
pin through one wire buffer, already RVT. Its clock arrives 37 ps after
the registers' mean at FF, behind two delay buffers that the tree builder
placed for it alone and a clock-gate copy that drives it alone. The port
path had passed the flow's margin when the input delay cells were chosen
after the tree, so it got none. The ECO's Vt swaps work on data paths
only, and nothing was left on this one. A delay cell or a resize would
need a router pass over the block.

The three clock cells serve this register alone, so a faster Vt on them
moves only this register's clock, and their footprints keep every wire.
Commit 39c3218 adds that step to the ECO for any hold miss with no swap
left on its data path. It is taken by run r18.

5 Memory and time
=================

The ECO, the recovery with its report and GDS, and the views and
sign-off run took 1 h 49 min under `make signoff`. The sign-off tool's
own process reached 19.5 GB (the largest process of the run, by
/usr/bin/time), and the routing check's tiles 12.5 GB each, run one
after another. The machine's used memory peaked at 42.2 GB while this
sign-off run and the recovery report of run r18 ran side by side, so
two sign-off runs must not share the machine. The recovery took 8.5 GB.

6 Not run
=========

`signoff run --release` was not run, because the verdict was FAIL.
