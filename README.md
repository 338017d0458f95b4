<!--
===========================================================================
README.md
Morpeth-CRSIC block overview and status
===========================================================================
-->

# Morpeth-CRSIC

Morpeth-CRSIC (`crsic`) is the joint multi-cell CRS interference canceller
of one LTE downlink carrier engine, hardened flat on ASAP7 at 1105.92 MHz
(904 ps). For every pilot tone of antenna ports 0 and 1 it solves for the
channels of the serving cell and up to two interferers by a loaded 3x3
Hermitian LDL, filters the estimates across resource blocks and CRS
symbols, subtracts the interferers' reconstructed pilots and sends the
cleaned serving pilot with the serving estimate. The chip carries four
copies.

![Run r15 after detailed routing, fill and GDS](runs/r15_route.png)

The block is **not signed off**, and release 1.0 has not been made.

The figures of record come from run r15 (runs/r15.rst): `make signoff`
of the repaired RTL (commit df6bb55) on the flow of commit fd8bb1d, from
an empty build folder. The router ended with no marker after six passes
(3 h 25 min at 14 threads); the ECO of Vt swaps and the leakage recovery
followed. The whole sign-off run on the recovered layout (`signoff run
signoff/crsic.toml --record`, configuration of commit b311a5a, recorded
in runs/signoff.csv) ends in **SIGNOFF OPEN**: 26 checks pass, among them
routing, DRC, LVS, grid, IR (0.90% on VDD, 0.91% on VSS), electrical,
hold in both modes at every corner, port skew, power, equivalence,
gate-level simulation, coverage and mutants. Two items stay open, each
on one pin and each on its pending row: one filter path misses setup by
1.96 ps at SS, and one clock pin reads 99.5 ps of slew at TT against 60
ps. Both need a buffer or a resize with a router pass over the block,
which was not run. The views and the project's own checks pass.

Run r16 (runs/r16.rst) ran the same RTL and flow inputs on a machine
with 47.2 GB of memory and no swap, with the current route stage: the
router's schedule pass by pass, with clips of 14 cells in its first three
passes. Its global-route report equals run r15's; its route ended with no
marker after eight passes (2 h 48 min) at a peak of 39.7 GB, where the
stock schedule had needed 47.8 GB and swap. Its final report reads
-13.3 ps of setup at SS and -2.2 ps of hold at FF with the flow's own
parasitics (run r15: -5.3 and +1.8 ps). After its ECO of Vt swaps,
setup meets in the ECO's reading and one scan input's hold path misses
by 1.17 ps; its recovery and sign-off run were not recorded, so it is
not a layout of record.

Run r13 (runs/r13.rst) was the layout of the frozen RTL a2d62f8. Its
whole sign-off run failed on setup (-7.4 ps before its ECO), 26 data
pins and 5 clock pins over their slew limits, and the grid and IR checks.
Run r15 mends the data slews with a 30% slew margin, the egress clock
leaf with span-limited clock-gate copies, and the grid with the delay
cells' supplies connected (commit 76b1a24).

Run r14 (runs/r14.rst) is `make signoff` of commit e3da4fd, the frozen
RTL, from a clean checkout. It repeats run r13 to the last digit up to
global routing, on a host that ran those stages 1.35 to 1.88 times
slower, so it did not end within its session.

Run r5 (RTL a2d62f8, flow of commit 484e510, sign-off commit
eeb338e) was the previous layout with a sign-off run. The changes since
run r5:

* Clock tree (commit 18c95af): each clock gate is copied for every group
  of at most 24 nearby flops (1,597 copies of 269 gates), so that gated
  branches are one level deep; the 431 port registers hang on clock
  nodes of their own, balanced to the registers' mean arrival (-22.2 to
  +21.2 ps at SS in r10; r8 missed the 45.2 ps limit); the reset
  register stands beside rst_n; and the input paths get delay cells of
  their own (281 on 141 pins), which hold repair did not provide. Hold
  repair keeps setup (7,555 buffers in r10, 10,926 in r8).
* Margins from the flow-to-sign-off differences of runs r4 and r5:
  setup 10 ps, hold 15 ps, slew and capacitance 20%.
* Router: one pass on run r7's global-route database (1 h 23 min at 14
  threads, 47.9 GB) left 47,728 markers; the scan flop and seven complex
  gates carried them far above the common cells, and are padded by a site
  on each side since commit 6f0580e (runs/r9.rst).
* The route stage runs alone at 14 threads and checks memory and swap
  before it starts; `make` keeps every stage whose inputs' contents are
  unchanged.
* Sign-off configuration: [[retimed]] lists the 56 register families that
  the rtl check finds without a partner, in place of whole families (rtl
  passes on run r7's routed database, commit 03c69a3).

## RTL freeze and repair

The RTL of commit a2d62f8 was frozen. Its outline comes from run r3's
synthesis of that RTL at 54% utilization and 1.4:1 (doc/spec.rst section
7), and it is kept for every later RTL (CORE_ROWS and CORE_SITES in
flow/config.mk):

| Item | Value |
|---|---|
| die | 314.118 x 224.370 um (1.400:1), 70,478 um2 |
| core | 310.338 x 221.670 um, 68,792.6 um2 |
| utilization at floorplan | 53.9% for RTL a2d62f8 (27,934.6 um2 of cells, 9,129.1 um2 of SRAM); 54.3% for the repaired RTL (28,220.4 um2 of cells) |

The last RTL changes before the freeze came from run r1's reports: shorter
stages from the pivot chain to the lanes (commit 25f5e69), because 1,048 of
r1's 1,390 setup misses after the tree lay in the solver, and egress clock
gates that open on the pipeline side alone (commit a2d62f8), because
their enables, which waited for out_ready, missed by up to 131 ps. On the
frozen RTL, `signoff run --only lock,design,bench,coverage,mutants` passed
with 99.6% of lines and 98.0% of branches covered and mutants caught 29
of 30 and 20 of 20 (the survivor proved equivalent by
scripts/mutant_equiv.sh).

The repair of commit df6bb55 changes three things, each found by a
whole-block simulation and each covered by a bench case that fails on
RTL a2d62f8 (runs/r15.rst section 2):

| Fault of RTL a2d62f8 | Repair | Case |
|---|---|---|
| in_ready toggled every cycle, so a source paced at one pilot every 3 cycles took 4.00 cycles a pilot | in_valid reaches the in_ready register through a few gates, and in_ready stays high until a transfer (interface sections 2 and 5) | pace3: bursts of 1,200 cycles |
| a fifth status in flight waited for a free entry of a 4-entry queue, and held pilots up to 90 cycles | a 25-entry queue, at least as many statuses as can be in flight (13 by design review DR-22; interface section 4.3, spec section 4) | statuses: pilots at most 56 cycles, statuses 58 |
| assertions fired in shift mode and until the next reset | every module's assertions are off from scan_en high until a reset has acted | shift: 9 shift events |

The repair adds 1,225 flip-flops and is taken through a new run from
synthesis (run r15), not as an ECO on a routed database: no cell-level
patch of that size keeps the routed layout, and the outline is kept
instead. The ECO and recovery scripts (flow/eco.tcl, flow/recover.tcl)
still run on every routed database as stages of `make`.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that made it. The layout rows come from run
r15's whole sign-off run on the recovered layout (configuration of commit
b311a5a) and the project's scripts on the same layout; the function rows
from the bench of the repaired RTL. Figures that involve the SRAMs are
estimates, since the SRAMs have only a typical view.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV | slack >= 0 | -1.96 ps in func at SS, 1 of 67,798 endpoints (filter path, open); TT +94.2, FF +135.5; shift +4,462.6 at SS | run r15, sign-off |
| Hold at SS and FF | slack >= 0 | +3.9 ps at SS, +3.4 at TT, +1.9 at FF in both modes | run r15, sign-off |
| Latency, last tone to cleaned pilot | <= 64 cycles | 55 in the workload run; at most 56 for a pilot and 58 for a status over every bench run with out_ready high | bench, repaired RTL (sign-off run of r15) |
| Pilot interval at the FFT engine's pace | one pilot every 3 cycles taken: a burst of 400 pilot beats closes within the source's 1,197 cycles plus the ingress stalls of interface section 5 | bursts of 1,200, 1,206 and 1,210 cycles against limits of 1,206, 1,212 and 1,218 (no, one and two configuration beats inside), least slack 6 cycles; 1,600 and 1,604 cycles on RTL a2d62f8 | bench case pace3, commit 394e30d, repaired RTL |
| Pilot interval, source always valid | <= 3 cycles | 2.12 | bench workload, repaired RTL (sign-off run of r15) |
| SLVT share of cells | <= 32% | 2.6% of the recovered design (7.2% before the recovery) | run r15 (scripts/vt_census.tcl, recover.tcl) |
| RVT share after recovery | >= 30% | 88.4% of the recovered design (69.9% before); leakage at TT 1.353 -> 1.177 mW, at SS 3.703 -> 2.408 mW (estimates) | run r15 (scripts/vt_census.tcl, recover.tcl) |
| Outline | 1.4:1, 54% at floorplan | die 314.118 x 224.370 um (1.400), 54.3% at floorplan, 63.1% of the core after routing | run r15 (scripts/utilization.tcl) |
| Signal layers | M1 to M7 | M2 to M7 (2,513 um on M7, none above); routing check: no violation, open or short | run r15, sign-off |
| Static IR drop per rail | <= 3% | 0.90% on VDD, 0.91% on VSS (estimate) | run r15, sign-off |
| Planned size | 200,000 cells (locked plan 400,000; size allows 1.5 times) | 199,152 synthesized, size passes | run r15, sign-off |
| Port registers near their mean | within 45.2 ps at SS | 19.4 ps at SS, 0 of 431 port registers over | run r15, sign-off |
| Clock slew | <= 60 ps at TT | 99.5 ps on 1 of 32,401 pins (open) | run r15, sign-off |
| Data slew | <= 320 ps | 312.7 ps worst, 0 pins over | run r15, sign-off |

## Closed and open

Closed:

* `make test` (continuous integration, `.ci/run` with an empty HOME) on
  a clone of commit 1a014a2, the repaired RTL, in 1,318 s beside a flow
  run: model tests, `signoff run --only
  lock,design,bench,coverage,mutants` (12 bench runs; 99.7% of lines and
  98.5% of branches covered; mutants 29 of 30 and 20 of 20, the survivor
  the same one that scripts/mutant_equiv.sh proved equivalent on the
  frozen RTL), the flow through global placement, the early checks and
  the floorplan check (54.3% at floorplan).
* The three bench cases of the RTL repair fail on RTL a2d62f8 and pass on
  the repaired RTL (runs/r15.rst section 2).
* The bench's burst-rate check (tb/README.rst section 4.2, commit
  394e30d) holds every burst offered at gap 2 or less to the source's
  pace plus the ingress stalls. It fails on RTL a2d62f8 in case pace3
  (1,600 and 1,604 cycles against 1,212 and 1,218) and passes on the
  repaired RTL in the nine runs that check a burst, with a least slack of
  6 cycles (`signoff run --only lock,design,bench,coverage,mutants,goals`,
  goal bench_min_burst_slack_cycles >= 0).
* On run r15's recovered layout, in the whole sign-off run (runs/r15.rst
  section 8): lock, design, bench, coverage, mutants, gatesim, size,
  equiv, rtl, structure, crossings, grid, placement, macros, routing (no
  violation, open or short), DRC (its sampled windows), LVS, power
  (161.7 mW at TT on the workload, estimate), IR (0.90% and 0.91%,
  estimate), electrical (no data pin over its slew or capacitance
  limit), parasitics, corners, sdc, constrained, exceptions and goals;
  hold in both modes at every corner and port skew (19.4 ps at SS).
* On the same layout: the Vt census (SLVT 2.6%, RVT 88.4%), utilization
  (54.3% at floorplan, 63.1% of the core after routing), the clock report
  (port registers -22.6 to +12.5 ps around their mean at SS), the scan
  shift simulation through all 16 chains, the four-state reset
  simulation, the mutant equivalence proof and the hand-off views,
  written and checked by `make views` (OWN-CHECKS PASS).
* `signoff run --only lock,size` on run r8's synthesized netlist:
  198,070 cells against the locked plan of 400,000.
* `signoff run --only rtl` on run r7's first routed database with the
  narrowed [[retimed]] list: 7 of 7 items (851 of 95,870 compare points
  on 20,000 random cycles).
* `signoff run --early` on the global-route databases of runs r4, r7
  and r10 (lock and placement; on r7 also exceptions, constrained and
  sdc).
* The clock report (scripts/clock_report.tcl), which now fails when a
  port register lies more than 45.2 ps from the port registers' mean
  (seen failing on run r8's tree: +78.4 ps), passes on run r10's
  global-route database. The route stage's memory check was seen failing
  when asked for more than the machine has.
* On run r5's layout, the whole sign-off run's passing checks (lock,
  design, bench, coverage, mutants, gatesim, equiv, structure, crossings,
  placement, macros, grid, power, ir, parasitics, corners, sdc,
  constrained, exceptions, goals; antenna N/A), the Vt census (SLVT 8.0%,
  RVT 71.5%), utilization (62.7% of the core), the scan shift simulation
  through all 16 chains and the hand-off views (since lost with the build
  folder). The four-state reset simulation (scripts/reset_sim.sh) passes
  on the RTL.

Open:

* Setup: one filter path (u_filter.g_square[5].square_in[23]) misses by
  1.96 ps at SS on SLVT cells, so the ECO's Vt swaps have nothing left on
  it. A resize or buffer needs a router pass over the whole block
  (ECO_BUFFERS=1), which has not been run.
* Clock slew: one pin reads 99.5 ps at TT (limit 60 ps), behind the upper
  tree net clknet_2_3_0_clk_regs, a BUFx8 that the tree builder placed;
  an SLVT driver still gave 108.7 ps at SS in the ECO. It needs a buffer
  and the same router pass. Run r13's misses (5 clock pins up to 79.9 ps
  and 26 data pins up to 337.4 ps) are gone in run r15.
* Release 1.0, which `signoff run --release` allows only with nothing
  pending.
* `make signoff` on a machine without swap: in run r16 the route stage
  ran to no marker within memory (39.7 GB peak of 47.2 GB), but the
  whole command has not yet run to its end there: the finish stage and
  the ECO ran, but the recovery, the views and the whole sign-off run
  were not recorded (runs/r16.rst). In the ECO's reading, r16's layout
  meets setup and misses hold by 1.17 ps on one scan input; sign-off did
  not judge it. The peak rests on one route: a route with more markers
  left after pass 2 holds more clips in pass 3, which keeps the stock
  clips.
* The ECO's router pass (ECO_BUFFERS=1) still runs the stock schedule
  with clips of 7 cells and needs swap on a 48 GB machine.
* The status queue needs 13 entries, not 25 (design review DR-22); 12
  entries of 49 bits never fill. The change waits for the next run.
* Only case pace3 tests the ingress pace and burst-rate checks closely:
  at gap 0 or 1 the burst limit allows one beat every three cycles, while
  the block takes one every two. The burst limit's sixth-edge term is
  not tested closely: lowered by one edge it still passes every run. The
  bench cannot see posted-write stalls, so a burst that meets one could
  fail on a correct block.
* The padding against the first router pass's markers (commit 6f0580e)
  did not lower them (runs r11 to r15); the route still ends with none,
  after six passes in run r15.
* The clock gates' enables: copying the gates costs up to 617 ps on
  their enables before repair (run r9), and 962.3 ps with the copies by
  span (run r15), which setup repair takes back.

## Release

No release has been made, and release 1.0 has no commit yet. The
release run is `make signoff` from a clean checkout followed by `signoff
run signoff/crsic.toml --release`, which fails while any item is
pending. Run r14 started it on commit e3da4fd, on a host on which the
flow alone takes longer than a session (runs/r14.rst), and run r15 on the
repaired RTL. Run r13 ran the same steps in parts (runs/r13.rst), with
the whole run on the layout before the ECO.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (spec.rst), interface (interface.rst), design review table |
| model/ | bit-exact Python model, its tests and the case generator |
| rtl/ | Verilog of the block, one module per file |
| tb/ | self-checking testbench and the project's SRAM simulation models |
| tests/cases/ | bench cases written by model/make_cases.py |
| flow/ | ORFS configuration, constraints by mode and the Tcl hooks |
| scripts/ | floorplan check, scan shift and reset simulations, Vt census, utilization and clock report |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table and records of the flow runs |

## Tools

The project needs the installed sign-off command `signoff` (1.6d), which
judges the design and is the only sign-off. It also needs
OpenROAD-flow-scripts with OpenROAD and the ASAP7 platform ($FLOW_HOME,
default /opt/orfs/flow), Yosys with read_slang, Verilator, Icarus Verilog
and Python 3 (standard library only).

## Use

The test command, which continuous integration runs, is:

    make test

It runs the model's tests, then side by side the sign-off function checks
(lock, design, bench, coverage, mutants) and the flow through global
placement, which runs without its timing-driven mode and is legalized
for the early sign-off checks (lock, placement, exceptions, constrained,
sdc) and the floorplan check (scripts/check_floorplan.py). Continuous
integration (`.ci/run` in a clean clone, with an empty home folder)
passed in 21 min 43 s on commit c0e3fae (beside run r16's recovery on
the same machine; the one commit after it changes this file alone), in
27 min 27 s on commit bf7da29, in 35 min 41 s on commit af5dd8c (on
a 2.0 GHz Xeon host), in 26
min 40 s on commit 053cc01, in 21 min 58 s on commit
1a014a2 beside a flow run on the same machine, and in 24 min 32 s on
commit 5b42805 (earlier, with placement
in its timing mode and the function checks first: 83 to 87 min).
Synthesis takes about 8 minutes of it and global placement 11, so the
aim of 20 minutes is not reached.

`make` runs the flow to GDS stage by stage (`make flow`), repairs the
routed block by Vt swaps (`make eco`, flow/eco.tcl, into the flow variant
FLOW_VARIANT_eco), recovers leakage by Vt swaps (`make recover`,
flow/recover.tcl, into FLOW_VARIANT_eco_recover) and writes the hand-off
views of the result into build/views: GDS, abstract LEF, Liberty for SS,
TT and FF (each written in a session with that corner alone), netlist,
SPEF and the SDC of both modes. The ECO changes no wire unless it is run
with ECO_BUFFERS=1, since its buffers need a router pass over every clip
of the block (2 h 16 min in run r6). `make signoff` runs the whole
sign-off on the recovered layout at 12 cores (build/signoff/full, with
its figures written to runs/signoff.csv), beside the views and the
project's own checks (`make own-checks`, scripts/own_checks.sh).
`make eco-trial` makes and reports the ECO's edits without routing them.
`make synth`, `make floorplan`, `make place`, `make cts`, `make grt`,
`make route` and `make finish` run single stages into build/flow, `make
times` prints each step's wall time, and `make cases` writes the bench
cases again.

`make flow` stamps each finished stage with a hash of its inputs'
contents (flow/stages.sh): on a later run, every stage whose inputs are
unchanged is kept, whatever the dates of a new checkout, and the flow
goes on from the first stage that changed.

## Host requirements

Detailed routing runs alone at 14 threads and needs the most memory. The
router works on clips of global-route cells, each with a 2 um halo, one
colour of a checkerboard at a time in batches of up to 1,024 clips, and
keeps every clip's data until its batch is written back, so its memory
follows the area of a batch's clips with their halos and does not shrink
with fewer threads. With the stock schedule's clips of 7 by 7 cells, the
first pass peaked at 47.9 GB on run r7's layout and at 47.8 GB in runs
r5 and r15, more than a 48 GB machine has: those runs needed swap. The
route stage therefore runs the router's own schedule pass by
pass (flow/route_passes.tcl, started by -single_step_dr in
DETAILED_ROUTE_ARGS), with clips of 14 by 14 cells (ROUTE_FIRST_CLIP) in
the first three passes, which route every clip; a batch then holds only
the 290 clips of one colour. The later passes keep the stock clips and
visit only clips with markers. In run r16 (runs/r16.rst), on a machine
with 47.2 GB and no swap, the route ended with no marker after eight
passes in 2 h 48 min and peaked at 39.7 GB (in pass 3, with stock clips
and 4,950 markers to repair; 37.4 GB in passes 0 to 2), leaving at least
6.8 GB of the machine free; clips of 5 cells had made it worse (45 GB at
60% of the first pass, stopped). The stage stops with a plain message
before it starts unless memory and swap together reach ROUTE_MEMORY_GB,
44 GB, that peak and 10% more (flow/route_setup.tcl). `make swap` (as
root) adds a 40 GB swap file at /var/cache/swapfile for a machine with
less memory. The stages before the router run at 8 threads and needed
under 7 GB in run r16; the memory of the recovery and of the whole
sign-off run was not measured on a machine without swap.

A route stopped part way starts again from the global route: the stage
writes no snapshot, since the router run pass by pass writes the block
only at its end. In run r12, alone on the machine with 40 GB of swap and
the stock schedule, the first pass took 44 min 46 s and the whole route
3 h 17 min (runs/r12.rst); `make flow` from an empty build folder took 4
h 45 min, and 5 h 3 min in run r13 with more swap traffic. The ECO of
swaps alone took about 2 minutes in run r13, the recovery with its final
report 42 minutes, the whole sign-off run 1 h 1 min at 10 cores and the
views 12 minutes, so `make signoff` from a clean checkout comes to about
seven hours (run r5's sign-off run took 2 h 41 min, most of it in a
routing check that had markers to confirm).

The host matters. On a host of 2.0 GHz Xeon cores (run r14,
runs/r14.rst), synthesis to global routing took 2 h 8 min against 79
minutes, and the router's first pass 1 h 37 min at 20.7 CPU hours
against 45 min at 9.3, with up to 24.6 GB in swap. There `make signoff`
would take about eleven hours, longer than a working session.
