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

![Placed layout, run p2](runs/p2_place.png)

The block is **not signed off**. The RTL is complete at full size and
matches the bit-exact model on every bench case, and the flow reaches a
placed database that meets setup at 904 ps at the slow corner. The clock
tree, routing and the sign-off of the layout have not been run.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV | slack >= 0 | +0.04 ps after detailed placement (flow's estimate) | run p2, commit ebe4170 |
| Hold at SS and FF | slack >= 0 | not run (no clock tree) | |
| Latency, last tone to cleaned pilot | <= 64 cycles | 55 | bench workload, commit ebe4170 |
| Pilot interval, source always valid | <= 3 cycles | 2.12 | bench workload, commit ebe4170 |
| SLVT share of cells | <= 32% | 9.5% after placement | run p2, commit ebe4170 |
| RVT share after recovery | >= 30% | 68.1% after placement, no recovery run | run p2, commit ebe4170 |
| Outline | 1.4:1, 54% at floorplan | core 308.826 x 220.590 um (1.400), 53.9% | run p2, commit ebe4170 |
| Signal layers | M1 to M7 | set in the flow, not routed | |
| Static IR drop per rail | <= 3% | not run | |
| Planned size | 50,000 cells (limit 150,000) | 197,526 synthesized | run p2, commit ebe4170 |

## Closed and open

Closed, by `signoff run signoff/crsic.toml --only lock,design,bench,coverage,mutants`
on commit cf6982d (SIGNOFF PARTIAL, every check run passes): the lock,
design.json, all ten bench runs, coverage (99.6% of lines, 98.0% of
branches) and mutants (100% of the draw overall and in control logic). The
early sign-off checks (sdc, constrained, exceptions, taps) pass on run p1's
global placement. Commit cf6982d rebalances control stages after run p2 and
has not been placed yet.

Open:

* the cell count, about four times the planned 50,000 (records of runs p1
  and p2). The solver's lanes need about 30 real products per antenna, so
  LANES = 2, the lowest accepted value, is kept.
* clock tree, routing, hold, IR drop, DRC, LVS, power and the whole
  sign-off run, the Vt recovery, the scan shift simulation and the
  four-state reset simulation.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (spec.rst), interface (interface.rst), design review table |
| model/ | bit-exact Python model, its tests and the case generator |
| rtl/ | Verilog of the block, one module per file |
| tb/ | self-checking testbench and the project's SRAM simulation models |
| tests/cases/ | bench cases written by model/make_cases.py |
| flow/ | ORFS configuration, constraints by mode and the Tcl hooks |
| scripts/ | floorplan and scan check of the placed database |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table and records of the flow runs |

## Tools

The project needs the installed sign-off command `signoff` (1.6d), which
judges the design and is the only sign-off. It also needs
OpenROAD-flow-scripts with OpenROAD and the ASAP7 platform ($FLOW_HOME,
default /opt/orfs/flow), Yosys with read_slang, Verilator, Icarus Verilog
and Python 3 with pytest.

## Use

The test command, which continuous integration runs, is:

    make test

It runs the model's tests, the sign-off function checks, synthesis,
floorplan and placement, the early sign-off checks on the placed database
and the floorplan check. `make synth`, `make floorplan` and `make place`
run the flow by stage into build/flow, and `make cases` writes the bench
cases again.
