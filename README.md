# Reedsport-QOS

Reedsport-QOS is the DRAM quality-of-service regulator and read reorder stage of one
LPDDR5X-7500 channel. It admits requests from the system NoC under a per-master limit on
outstanding lines, stamps each with the master's urgency on AxQOS, and returns read data in AXI
order. Twelve per-master regulators measure bytes, latency and count over a sliding window, and a
shared loop filter turns them into urgency and limit. The block is one flat level,
`reedsport_qos`, in ASAP7 at 937.5 MHz, with 14 SRAMs: 12 reorder buffers, a tag table and a
sub-window history.

![Routed layout of A0](doc/routed.png)

The picture is the routed layout of commit 03efef6, at the derived outline, drawn by
`flow/routed_image.tcl`. The detailed placement of the placement trial (commit 1932ef7) is in
[doc/placement.png](doc/placement.png), drawn by `flow/placement_image.tcl`.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the design review table is in
[doc/design_review.rst](doc/design_review.rst). Integration notes for the chip are in
[doc/integration.rst](doc/integration.rst).

## Status

A0 is signed off. A whole sign-off run at commit 42796f1, of the layout that `make final` builds
from the RTL of commit 03efef6, ended in `SIGNOFF PASS` with 28 checks passed, none open and the
pending list empty (runs/signoff_review.rst, figures in runs/signoff.csv). Both modes were timed
at every corner, and IR drop used the workload's power with feed points on a 50 um bump pitch.
The figures that involve the SRAMs rest on their typical-only views and are estimates.

RTL freeze was declared at commit 0e68b09. Since then the RTL has changed only for a failing test
or a report:

* 73bdcdf answers the second review of the plan (doc/design_review.rst, DR-15 to DR-20): split
  read and write admission counts, a bound on losses between AR and AW, a ready held beat ahead of
  the corridor top, and a retimed reset assertion with the register command taken at its first
  edge;
* 03efef6 packs the return path's line-length array, which sign-off's RTL comparison had paired out
  of order (runs/rtl_pairing.rst).

After that run, the `reorder` run gained error responses to catch the one mutant that survived
(commits a4f3e33 and 4f2e957, judged by a bench, coverage and mutants run listed in
runs/README.rst).

Closed:

* the whole RTL at 12 masters, with every testbench run passing, coverage and mutants;
* the six cases of the second review, each with a directed test;
* three bad designs that sign-off's faults check plants, each a patch in tests/cases/ on which
  the bench must fail: the register reset case of DR-20 with its old reset, its old command
  capture and one `clk_reg` edge of skew on the request flop (`test=reset_write`), read issue
  paused after each `sch_rready` drop (the stream rate of `test=starve`), and a write held while
  reads are outstanding (`test=same_line`);
* the Murphi models of the return path and the admission loop (`make model`);
* timing in both modes at every corner, clocks, DRC, LVS, routing, power, IR drop and the grid;
* scan chains, the scan shift simulation, the four-state reset simulation and the layout targets
  (utilization, 3:2, SLVT, spares);
* the outline at 56% and 3:2 from the routed cell area.

Open:

* B0, the metal-only respin, has not been started;
* the Murphi model of admission has a read and a write count per master, but only master 0 both
  reads and writes, at a limit of 1, since reads and writes from both masters ran past its
  five-minute limit;
* a frame-aligned master's shortfall counts only while it lies in the last 2,048 cycles, and is not
  carried to the end of the frame (DR-17);
* the 176-cycle per-beat term of the due-read bound is derived and untested. `test=starve`
  returns a later beat of a due master at sixteen offsets and never lengthens its wait by a
  turn, for the reason given in doc/interface.rst, Read latency;
* the memories' share of the power estimate rose from 39.7 to 71.7 mW between the last two whole
  runs, and the cause has not been traced (runs/signoff_review.rst).

## Targets and results

Figures are from the runs named; each run's record is in [runs/](runs/README.rst). The layout is
that of commit 03efef6, signed off at 42796f1.

| Target | Result | Run (commit) |
|---|---|---|
| Core clock 937.5 MHz at SS with 5% OCV, 32 ps setup uncertainty | setup slack +29.2 ps (func, SS); placed +79.0 ps, TNS 0 | whole sign-off (42796f1); flow (03efef6) |
| Hold with 8 ps uncertainty at SS and FF, both modes | +7.5 ps worst (FF) | whole sign-off (42796f1) |
| clk_reg 100 MHz, scan shift 100 MHz | shift mode: setup +181.1 ps (SS), hold +7.5 ps (FF) | whole sign-off (42796f1) |
| Port budgets: NoC 430 ps, scheduler 480 ps, frame starts 590 ps, register port 5.0 ns | sdc 21/21, constrained 19/19, exceptions 3/3 | whole sign-off (42796f1) |
| Admit loop reserve of 60 ps | +167.8 ps placed, +151.4 ps routed (the flow's own extraction) | flow (03efef6) |
| One request, one write beat and one read beat per cycle | 1000, 999 and 999 per 1000 cycles | testbench, workload run, in the whole sign-off (42796f1) |
| Next-in-order read beat on noc_r within 5 cycles | 3 cycles (workload), 5 (reorder stress) | whole sign-off (42796f1) |
| About 50,000 cells | 71,695 standard cells, 14 memories at 12 masters | synthesis of 03efef6 |
| Rectangle 3:2, wider than tall | die 297.81 x 200.07 um (1.4885) | own check on the layout of 03efef6 |
| Utilization 56% with spares | 56.48% routed | own check and sign-off (42796f1) |
| Signals on M2 to M7, M8 and M9 power | signal wire on M2 to M7 only, 0 router violations | whole sign-off (42796f1) |
| Static IR drop at most 3% per rail | 1.35% worst rail (estimate) | whole sign-off (42796f1) |
| SLVT at most 35% of cells | 4.11% | own check on the layout of 03efef6 |
| Spares at least 2% of instances, a cluster within 30 um | 2.57%, 28.2 um | own check on the layout of 03efef6 |
| DRC and LVS | both pass, 0 markers judged | whole sign-off (42796f1) |
| Coverage of lines and branches at least 90% | 100% and 99.76% | whole sign-off (42796f1) |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks of lock, design, testbench, coverage and mutants (`--only lock,design,bench,coverage,mutants`), the flow
through detailed placement, the equivalence check of the placed netlist against the RTL, the
early sign-off of the placed layout, and the floorplan and scan target check. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis of the RTL into `build/synth/` |
| `make place` | layout stages through detailed placement into `build/flow/` |
| `make route`, `make final` | clock trees, scan stitching, routing, fill, final DEF and GDS |
| `make equiv`, `make equiv-final` | equivalence of the placed, or the routed, netlist against the RTL |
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
