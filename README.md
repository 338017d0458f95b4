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

![Run r18, the recovered layout](runs/r18_final.png)

The block is **not signed off**: one item stays pending (signoff/pending),
and release 1.0 has not been made.

The figures of record come from run r18 (runs/r18.rst), `make signoff` of
commit 34fc626 on a machine with 15 cores, 47.2 GB of memory and no
swap. Its stages from synthesis to the finish stage are run r16's, made
on the same kind of machine and kept because their inputs' contents are
unchanged. The ECO, the leakage recovery, the hand-off views, the
project's own checks and the whole sign-off run ran in r18. The router
ended with no marker. The whole sign-off run on the recovered layout
ends in **SIGNOFF OPEN**: 26 checks pass, among them routing, DRC,
LVS, grid, IR, electrical, port skew, equivalence, gate-level simulation,
coverage and mutants, and setup and hold in both modes at every corner.
One clock pin reads 101.0 ps of slew at TT against 60 ps, on its pending
row. The views and the project's own checks pass.

## Targets and results

The table gives each target of the specification against the figure
measured on run r18's recovered layout by the whole sign-off run and the
project's scripts, and for the function rows by the bench. Figures that
involve the SRAMs are estimates, since the SRAMs have only a typical
view.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV | slack >= 0 | +3.6 ps in func at SS (filter endpoint u_filter.g_square[5].square_in[23]), +88.9 at TT and +131.6 at FF, and +4,464.7 in shift at SS | sign-off |
| Hold at SS and FF | slack >= 0 | +9.4 ps at SS, +6.9 at TT, +2.9 at FF, in both modes | sign-off |
| Latency, last tone to cleaned pilot | <= 64 cycles | 55 in the workload run, and at most 56 for a pilot and 58 for a status over every bench run with out_ready high | bench, in run r18's sign-off run |
| Pilot interval at the FFT engine's pace | a burst of 400 pilot beats closes within the source's 1,197 cycles plus the ingress stalls of interface section 5 | least slack 6 cycles over the runs that check a burst, in case pace3 | bench, in run r18's sign-off run |
| Pilot interval, source always valid | <= 3 cycles | 2.12 | bench workload, in run r18's sign-off run |
| SLVT share of cells | <= 32% | 2.7% of the recovered design (7.2% before the recovery) | scripts/vt_census.tcl |
| RVT share after recovery | >= 30% | 88.2% of the recovered design (69.9% before), with leakage at TT 1.353 -> 1.180 mW and at SS 3.704 -> 2.422 mW (estimates) | scripts/vt_census.tcl, recover.tcl |
| Outline | 1.4:1, 54% at floorplan | die 314.118 x 224.370 um (1.400), 54.3% at floorplan, 63.1% of the core after routing | scripts/utilization.tcl |
| Signal layers | M1 to M7 | M2 to M7 (2,518 um on M7, none above), with no routing violation, open or short | sign-off |
| Static IR drop per rail | <= 3% | 0.90% on VDD, 0.91% on VSS (estimate) | sign-off |
| Planned size | 200,000 cells (locked plan 400,000) | 199,152 synthesized | sign-off |
| Port registers near their mean | within 45.2 ps at SS | 21.1 ps at SS, 0 of 431 port registers over | sign-off |
| Clock slew | <= 60 ps at TT | 101.0 ps on 1 of 32,401 pins (pending) | sign-off |
| Data slew | <= 320 ps | 308.0 ps worst, 0 pins over | sign-off |

## Pending

Each row of signoff/pending is an item that the whole sign-off run does
not pass, with its figure and cause.

| Item | Figure | Cause |
|---|---|---|
| clock slew (clocks:slew) | 101.0 ps at TT on u_memory_control.g_est[0].u_buffer.write_pointer CLK, limit 60 ps | the pin hangs on the upper tree net clknet_2_3_0_clk_regs, driven by a BUFx8 with 10 loads that the tree builder placed, and an SLVT driver still gives 110.1 ps at SS. It needs a buffer and a router pass over the block (ECO_BUFFERS=1), whose stock schedule needs swap on a 47.2 GB machine and was not run |

## Closed and open

Closed:

* The whole sign-off run on run r18's recovered layout passes every check
  but the clock slew of the pending row (runs/r18.rst). Its lock check
  had no locked limits to compare in the clean clone, and passed in the
  checkout on the same limits file (`signoff run --only lock`).
* On the same layout, the project's own checks (OWN-CHECKS PASS): the
  four-state reset simulation, the scan shift simulation through all 16
  chains, the mutant equivalence proof, the Vt footprint check, the Vt
  census, utilization and the clock report. The hand-off views were
  written and checked by `make views`.
* `make test` (continuous integration, `.ci/run` with an empty HOME in a
  clean clone) passed on commit cb82cb7 in 29 min 0 s, alone on the
  machine, with the lock check comparing the locked limits (pass). It
  ran the model tests, `signoff run --only
  lock,design,bench,coverage,mutants` (mutants with the one known
  survivor, which scripts/mutant_equiv.sh proves equivalent), the flow
  through global placement, the early checks and the floorplan check.
  The commit after cb82cb7 changes this file alone.
* `make signoff` runs to its end on a machine with 47.2 GB of memory and
  no swap: the route within 39.7 GB (run r16), and the ECO, recovery,
  views, own checks and sign-off run within 33.1 GB (run r18, sampled
  every 20 s).

Open:

* Clock slew on one pin (the pending row).
* Release 1.0, which `signoff run --release` allows only with nothing
  pending.
* No run from an empty build folder to the sign-off verdict has been
  made on a machine without swap. The stages up to the route are run
  r16's, kept by their stamps.
* The ECO's router pass (ECO_BUFFERS=1) runs the stock schedule with
  clips of 7 cells and needs swap on a 48 GB machine.
* The status queue needs 13 entries, not 25 (design review DR-22), so
  12 entries of 49 bits never fill.
* Only case pace3 tests the ingress pace and burst-rate checks closely:
  at gap 0 or 1 the burst limit allows one beat every three cycles, while
  the block takes one every two. The burst limit's sixth-edge term is
  not tested closely: lowered by one edge it still passes every run. The
  bench cannot see posted-write stalls, so a burst that meets one could
  fail on a correct block.
* The padding of the scan flop and seven complex gates against the first
  router pass's markers (commit 6f0580e) did not lower them (runs r11 to
  r16), although the route still ends with none.
* Copying the clock gates costs up to 962.3 ps on their enables before
  repair (run r15), which setup repair takes back.
* Continuous integration takes over 20 minutes: synthesis takes about 8
  minutes of it and global placement 11.

## Release

No release has been made. The release run is `make signoff` from a clean
checkout followed by `signoff run signoff/crsic.toml --release`, which
fails while any item is pending.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (spec.rst), interface (interface.rst), integration notes, design review table |
| model/ | bit-exact Python model, its tests and the case generator |
| rtl/ | Verilog of the block, one module per file |
| tb/ | self-checking testbench and the project's SRAM simulation models |
| tests/cases/ | bench cases written by model/make_cases.py |
| flow/ | ORFS configuration, constraints by mode and the Tcl hooks |
| scripts/ | floorplan check, scan shift and reset simulations, Vt census, utilization and clock report |
| signoff/ | sign-off configuration, the locked limits and the pending items |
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
sdc) and the floorplan check (scripts/check_floorplan.py).

`make` runs the flow to GDS stage by stage (`make flow`), repairs the
routed block by Vt swaps (`make eco`, flow/eco.tcl, into the flow variant
FLOW_VARIANT_eco), recovers leakage by Vt swaps (`make recover`,
flow/recover.tcl, into FLOW_VARIANT_eco_recover) and writes the hand-off
views of the result into build/views: GDS, abstract LEF, Liberty for SS,
TT and FF (each written in a session with that corner alone), netlist,
SPEF and the SDC of both modes. The ECO swaps cells of data paths, and
the clock cells that serve a register alone, to another Vt of the same
footprint, so it changes no wire. Its buffers and resizes need a router
pass over every clip of the block and run only with ECO_BUFFERS=1.
`make signoff` runs the whole sign-off on the recovered layout at 12
cores (build/signoff/full, with its figures written to runs/signoff.csv),
beside the views and the project's own checks (`make own-checks`,
scripts/own_checks.sh). `make eco-trial` makes and reports the ECO's
edits without routing them. `make synth`, `make floorplan`, `make
place`, `make cts`, `make grt`, `make route` and `make finish` run
single stages into build/flow, `make times` prints each step's wall
time, and `make cases` writes the bench cases again.

`make flow` stamps each finished stage with a hash of its inputs'
contents (flow/stages.sh): on a later run, every stage whose inputs are
unchanged is kept, whatever the dates of a new checkout, and the flow
goes on from the first stage that changed. `flow/stages.sh sync` removes
the results of stale stages, so it must not run beside a flow.

## Host requirements

The flow was last run on a machine with 15 cores, 47.2 GB of memory and
no swap (runs r16 to r18). Detailed routing runs alone at 14 threads and
needs the most memory. The router keeps the data of every clip of a
batch until the batch is written back, so its memory follows the area of
a batch's clips and not the threads. The route stage therefore runs the
router's own schedule pass by pass (flow/route_passes.tcl) with clips of
14 by 14 global-route cells in the three passes that route every clip,
and stops with a plain message before it starts unless memory and swap
together reach ROUTE_MEMORY_GB, 44 GB. `make swap` (as root) adds a 40 GB
swap file for a machine with less. A route stopped part way starts again
from the global route.

The table gives the time and peak memory of each part of `make signoff`
on that machine. The memory of the last three rows was sampled every 20
s (the machine's use for the sign-off run, the process for the others).
The sign-off run and a recovery must not share the machine, since
together they reached 42.2 GB (runs/r17.rst).

| Part | Time | Peak memory | Run |
|---|---|---|---|
| synthesis to global routing, 8 threads | 1 h 41 min | 6.6 GB | r16 |
| detailed routing, 14 threads | 2 h 48 min | 39.7 GB | r16 |
| finish to GDS | 17 min | not recorded | r16 |
| ECO | 5 min | 7.7 GB | r18 |
| recovery with its report and GDS | 40 min | 8.7 GB | r18 |
| views, own checks and whole sign-off run, 12 cores | 1 h 18 min | 33.1 GB (18.8 GB in the sign-off tool's own process) | r18 |
