# Reedsport-QOS

Reedsport-QOS is the DRAM quality-of-service regulator and read reorder stage of one
LPDDR5X-7500 channel. It admits requests from the system NoC under a per-master limit on
outstanding lines, stamps each with the master's urgency on AxQOS, and returns read data in AXI
order. Twelve per-master regulators measure bytes, latency and count over a sliding window, and a
shared loop filter turns them into urgency and limit. The block is one flat level,
`reedsport_qos`, in ASAP7 at 937.5 MHz, with 14 SRAMs: 12 reorder buffers, a tag table and a
sub-window history.

![Placement of A0](doc/placement.png)

The picture is the detailed placement of the placement trial (commit 1932ef7), drawn by
`flow/placement_image.tcl`. The routed layout of the final commit's flow (68463fd, at the derived outline) is in
[doc/routed.png](doc/routed.png), drawn by `flow/routed_image.tcl`.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the design review table is in
[doc/design_review.rst](doc/design_review.rst). Integration notes for the chip are in
[doc/integration.rst](doc/integration.rst).

## Status

A0 is not signed off. The RTL, testbench, models, constraints and the flow through detailed
placement are complete, and CI passes on them. The flow goes on to a routed, filled layout with a
merged GDS and the hand-off views, at the outline derived from the routed cell area.

A whole sign-off run of that layout (commit 68463fd, runs/signoff_final.rst) passed lock, design,
size, structure, bench, coverage, mutants, gatesim, placement, crossings, equiv, lvs, grid,
parasitics, electrical, slack (both modes, every corner), corners, power and drc. Its `rtl`
comparison fails on the reorder buffers' read select (1,328 registers and 32 memory inputs), while
the equivalence checker proves the same netlist equal to the RTL; the cause is not yet diagnosed.
The session ended before the run reached its last checks, which are listed in the record as not
judged. Every miss and every unjudged check stands in [signoff/pending](signoff/pending). B0 has not
been started.

RTL freeze is declared at commit 0e68b09: the testbench covers more than 90% of the RTL's lines and
branches, and catches the drawn mutants. From here an RTL change needs a reason from a report, a
review or a failing test.

Closed:

* the whole RTL at 12 masters, with the testbench passing every run, coverage and mutants;
* the Murphi models of the return path and the admission loop (`make model`);
* placement at 937.5 MHz with setup slack and the admit loop's 60 ps reserve kept;
* routed timing in both modes at every corner, DRC, LVS, power and the grid;
* scan chains, the scan shift simulation, the four-state reset simulation and the layout targets
  (utilization, 3:2, SLVT, spares);
* the outline at 56% and 3:2 from the routed cell area.

Open:

* the `rtl` comparison of the final netlist with the RTL;
* the checks that the whole run had not reached (listed in runs/signoff_final.rst), including static
  IR drop, which passed on the reworked grid in a partial run (runs/grid_rework.rst);
* B0.

## Targets and results

Figures are from the runs named; each run's record is in [runs/](runs/README.rst).

| Target | Result | Run (commit) |
|---|---|---|
| Core clock 937.5 MHz at SS with 5% OCV, 32 ps setup uncertainty | placed: +77.8 ps, TNS 0; signed-off slack: +44.7 ps (func, SS) | final layout (68463fd): outline.rst, signoff_final.rst |
| Hold with 8 ps uncertainty at SS and FF, both modes | +7.7 ps worst (FF) | whole sign-off of the final layout (68463fd) |
| clk_reg 100 MHz, scan shift 100 MHz | shift mode: setup +133.1 ps, hold +7.7 ps | whole sign-off of the final layout (68463fd) |
| Port budgets: NoC 430 ps, scheduler 480 ps, frame starts 590 ps, register port 5.0 ns | sdc, constrained and exceptions pass (early sign-off of the placed layout) | CI dry run (68463fd) |
| Admit loop reserve of 60 ps | +263.7 ps placed, +154.2 ps routed (the flow's own extraction) | final layout (68463fd), outline.rst |
| One request, one write beat and one read beat per cycle | 1000, 1000 and 1000 per 1000 cycles | testbench, workload run (1932ef7) |
| Next-in-order read beat on noc_r within 5 cycles | 3 cycles (workload), 5 (reorder stress) | testbench (1932ef7) |
| About 50,000 cells | 69,323 standard cells, 14 memories at 12 masters | placement trial (1932ef7) |
| Rectangle 3:2, wider than tall | die 297.81 x 200.07 um (1.4885) | own check on the final layout (68463fd) |
| Utilization 56% with spares | 56.00% routed, at the outline derived from the routed area | own check on the final layout (68463fd), outline.rst |
| Signals on M1 to M7, M8 and M9 power | held by the flow settings and the target check | placement trial (1932ef7) |
| Static IR drop at most 3% per rail | VDD 1.39%, VSS 1.49% (estimate) on the reworked grid; 3.99% and 4.75% before it | power and IR run on the layout of 02:00 UTC (grid_rework.rst); the final layout's run had not reached ir |
| SLVT at most 35% of cells | 4.40% | own check on the final layout (68463fd) |
| Spares at least 2% of instances, a cluster within 30 um | 2.56%, 28.7 um | own check on the final layout (68463fd) |
| DRC and LVS | both pass (3,943 grid markers in the first routed layout, cleared by the grid rework) | whole sign-off of the final layout (68463fd) |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks of lock, design and testbench (`--only lock,design,bench`), the flow
through detailed placement, the equivalence check of the placed netlist against the RTL, the
early sign-off of the placed layout, and the floorplan and scan target check. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis of the RTL into `build/synth/` |
| `make place` | layout stages through detailed placement into `build/flow/` |
| `make route`, `make final` | clock trees, scan stitching, routing, fill, final DEF and GDS |
| `make equiv` | equivalence of the placed netlist against the RTL |
| `make bench`, `make bench RUN=workload` | the testbench runs in Verilator |
| `make views` | hand-off views in `build/views/`: LEF abstract, netlist, SDC, and Liberty and SPEF at SS, FF and TT |
| `make model` | the Murphi models of the return path and the admission loop (outside CI) |
| `make checks`, `make checks-bad` | the project's own checks on the final layout (scan shift, four-state reset, layout targets), and each on its bad input |
| `make signoff` | the whole sign-off from a clean checkout |

`build/` can be a link to a cache folder; every result rebuilds from the committed files.

## Tools

The project needs the `signoff` command, which is the project's sign-off: only `SIGNOFF PASS`
is signed off. Synthesis, placement and routing, simulation and equivalence use the tools that
[tools/README.rst](tools/README.rst) lists, with their versions and the step each runs; everything
that names them is in `tools/`. OpenROAD draws the pictures, KLayout merges the GDS, Verilator runs
the testbench for sign-off, and rumur checks the Murphi models. The flow uses the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the macros' behavioural models |
| `tb/` | the self-checking testbench and its pending list |
| `model/` | the Python reference model and vector generator; `model/murphi/` the ordering models |
| `tests/cases/` | vectors and fixtures written by the project |
| `constraints/` | SDC for the modes `func` and `shift`, and the layout flow's own SDC |
| `flow/` | layout stage scripts and settings |
| `scripts/` | the project's own checks and utility scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the runs table and the records of runs that decided something |
