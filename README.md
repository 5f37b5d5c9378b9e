# Reedsport-QOS

Reedsport-QOS is the DRAM quality-of-service regulator and read reorder stage of one
LPDDR5X-7500 channel. It admits requests from the system NoC under a per-master limit on
outstanding lines, stamps each with the master's urgency on AxQOS, and returns read data in AXI
order. Twelve per-master regulators measure bytes, latency and count over a sliding window, and a
shared loop filter turns them into urgency and limit. The block is one flat level,
`reedsport_qos`, in ASAP7 at 937.5 MHz, with 14 SRAMs: 12 reorder buffers, a tag table and a
sub-window history.

Release 1.0 has not been made: B0 is built and proved equal to its RTL, but its whole sign-off
run is still to come (see Status).

![Floorplan of A0](doc/floorplan.png)

The picture is the floorplan of A0 as `make final` lays it out from commit 0256990: memories,
standard cells coloured by the unit whose registers they connect to, and pins by edge, drawn by
`flow/floorplan_image.py`. The routed layout of the same commit is in
[doc/routed.png](doc/routed.png), drawn by `flow/routed_image.tcl`.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the design review table is in
[doc/design_review.rst](doc/design_review.rst). Integration notes for the chip are in
[doc/integration.rst](doc/integration.rst).

## Status

A0 is signed off at its final RTL and outline. A whole sign-off run at commit 0256990, of the
layout that `make final` builds from it, ended in `SIGNOFF PASS` with 29 checks passed and the
pending list empty (runs/signoff_third.rst, figures in runs/signoff.csv). The three bad designs
of the faults check each failed the bench. Both modes were timed at every corner, and IR drop used
the workload's power with feed points under 50 um bumps on the derived outline. The figures that
involve the SRAMs rest on their typical-only views and are estimates.

RTL freeze was declared at commit 0e68b09. Since then the RTL has changed only for a failing test
or a review:

* 73bdcdf answers the second review (doc/design_review.rst, DR-15 to DR-20): split read and write
  admission counts, a bound on losses between AR and AW, a ready held beat ahead of the corridor
  top, and a retimed reset assertion with the register command taken at its first edge;
* 03efef6 packs the return path's line-length array, which sign-off's RTL comparison had paired out
  of order (runs/rtl_pairing.rst);
* 14fffd7 adds the four frame trackers of the third review (R-1), which carry a frame master's
  shortfall to the end of its frame (runs/frame_tracking.rst).

The third review (R-1 to R-6, B-1 to B-5) is closed for A0: the frame trackers, faults for three
checks never seen failing, compact spare clusters measured to their farthest cell, the outline
derived again at the final RTL (die 300.618 x 201.960 um, 60,713 um2, runs/outline.rst), the
worst paths, hold buffers and memory power in the run records, and the split-count admission
model.

After that run, later commits add B0's files and testbench runs. They change the A0 testbench
only where B0 needs it (a define for STATUS bit 16 and `sch_pressure` held low), and the twelve
A0 runs passed on them in the B0 bench record (runs/b0_bench.rst). At commit 2369ea1, `make ci`
on a clean clone with an empty HOME passed its 6 steps in 921 s, among them sign-off's design,
bench, coverage (100% of lines, 99.55% of branches) and mutants (30 of 30) of A0, and the design
and bench checks of B0 (16 of 16 items). No whole sign-off run
of A0 has been made at those commits.

B0 is built but not signed off:

* `eco/b0_rtl.patch` gives B0's RTL, applied to a copy by `make rtl-b0`, and `make b0` builds it
  from A0's routed layout: RTL patch, synthesis, the metal change of `flow/eco_b0.tcl` and the
  GDS;
* the metal change takes 26 spare cells and leaves the admit loop 73.8 ps of its reserve;
  `build/flow-b0/spares_used.txt` lists them (runs/b0_trial.rst);
* `make equiv-b0` proves B0's routed netlist equal to B0's RTL, with the used spare flops renamed
  to their registers, and fails with one gate's inputs exchanged (runs/b0_logic.rst). On B0's
  metal change of the signed-off A0 it gave `EQUIVALENT` in 42 s at commit 769177f;
* B0's twelve testbench runs, with queue pressure and the sticky bit, pass on B0's RTL and fail on
  A0's, at 99.62% of lines and 30 of 30 mutants (runs/b0_bench.rst);
* `make frozen-except` writes the exceptions of B0's `[frozen]` table from the nets that the
  metal change moves on M1. With it, sign-off's lock, design, equiv and frozen checks of B0's
  configuration passed on B0's change of the signed-off A0 (commit be617da, `--only`);
* `make xor` compares every layer of the two GDS files and fails on a difference below V1, and
  `make xor-bad` shows it failing on a cell moved by one site. On A0's signed-off layout and B0's metal change on it (commit 38da680) it
  found 0 differences on every layer below V1, and the change on V1 to M7 (V1 328, M2 1,121, M3 806
  and M4 330 differing shapes).

B0's metal change on the signed-off A0 layout of commit 0256990 took these 26 spare cells, listed
one by one in `build/flow-b0/spares_used.txt`. It left 2,554 of the 2,580 spare cells, 2.66% of
the 96,068 instances.

| Function | Cells | Clusters |
|---|---|---|
| Pressure register | 1 SDFHx1 | `spare_c57` |
| Buffers from the `sch_pressure` pin | 2 BUFx4 | `spare_c11`, `spare_c55` |
| Urgency-zero detect of the four slice entries | 8 NAND2x1 | `spare_c57`, `spare_admit`, `spare_c58`, `spare_c56` |
| Entry held by pressure | 4 NOR3x1 | `spare_c57`, `spare_admit` |
| Entry valid flag gate | 4 OR2x2 | `spare_c57`, `spare_admit` |
| Sticky saturation register and its logic | 1 SDFHx1, OR2x2, AND2x2, NOR2x1, INVx1, AO21x1 | `spare_c51` |
| Core reset to the sticky bit | 1 BUFx4 | `spare_c56` |

Open:

* B0's whole sign-off run, its release run, and A0's release run. `make signoff` still runs A0
  only;
* the hand-off views of B0;
* CI judges B0's testbench with sign-off's bench check, but not B0's coverage and mutants;
* the 176-cycle per-beat term of the due-read bound is derived and untested. `test=starve`
  returns a later beat of a due master at sixteen offsets and never lengthens its wait by a turn,
  for the reason given in doc/interface.rst, Read latency;
* in `test=frame_deficit` the display falls behind because it issues fewer requests, not because
  higher-urgency traffic holds the channel; FRAME_SERVED saturation and a frame start in a tracked
  master's close cycle are not driven by any test;
* the Murphi model of admission has both counts for master 0 only, at a limit of 1, and its write
  configuration runs within a minute of the five-minute cap;
* the memories' clock lead on the final layout is 9 to 75 ps at SS against the planned 60 ps,
  because the tree hangs each memory on the nearest tree net whose arrival fits best, and one
  memory found none close to the plan (the `make final` clock report);
* hold repair after global routing inserts over a thousand buffers for a fraction of a
  picosecond of violation, three quarters of them on input ports whose minimum delay is 0
  (runs/hold_repair.rst);
* the memories' power in the estimate and in the IR-drop check is Liberty's plus the
  specification's per-macro figures, about twice the specification's alone (runs/memory_power.rst).

## Targets and results

Figures are from the runs named; each run's record is in [runs/](runs/README.rst). The layout is
that of commit 0256990, signed off at the same commit.

| Target | Result | Run (commit) |
|---|---|---|
| Core clock 937.5 MHz at SS with 5% OCV, 32 ps setup uncertainty | setup slack +52.6 ps (func, SS) | whole sign-off (0256990) |
| Hold with 8 ps uncertainty at SS and FF, both modes | +7.3 ps worst (FF) | whole sign-off (0256990) |
| clk_reg 100 MHz, scan shift 100 MHz | shift mode: setup +155.4 ps (SS), hold +7.3 ps (FF) | whole sign-off (0256990) |
| Port budgets: NoC 430 ps, scheduler 480 ps, frame starts 590 ps, register port 5.0 ns | sdc 21/21, constrained 19/19, exceptions 3/3 | whole sign-off (0256990) |
| Admit loop reserve of 60 ps | +138.1 ps routed (the flow's own extraction); 73.8 ps left with B0's gate | flow (0256990); B0's metal change on that layout |
| One request, one write beat and one read beat per cycle | 1000, 999 and 999 per 1000 cycles | testbench, workload run, in the whole sign-off (0256990) |
| Next-in-order read beat on noc_r within 5 cycles | 3 cycles (workload), 5 (reorder stress) | whole sign-off (0256990) |
| About 50,000 cells | 74,574 standard cells, 14 memories at 12 masters | synthesis of 0256990 |
| Rectangle 3:2, wider than tall | die 300.618 x 201.960 um (1.4885) | own check on the layout of 0256990 |
| Utilization 56% with spares | 56.23% routed | own check on the layout of 0256990 |
| Signals on M1 to M7, M8 and M9 power | 0 router violations, routing check passed | whole sign-off (0256990) |
| Static IR drop at most 3% per rail | 1.60% worst rail (VSS, 11.2 mV), 1.28% on VDD (estimate) | whole sign-off (0256990) |
| SLVT at most 35% of cells | 3.84% | own check on the layout of 0256990 |
| Spares at least 2% of instances, a cluster within 30 um | 2.69%, 29.1 um to the farthest cell of the nearest cluster | own check on the layout of 0256990 |
| DRC and LVS | both pass | whole sign-off (0256990) |
| Coverage of lines and branches | 100% and 99.55% | whole sign-off (0256990) |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks of lock, design, testbench, coverage and mutants (`--only lock,design,bench,coverage,mutants`), the flow
through detailed placement, the equivalence check of the placed netlist against the RTL, the
early sign-off of the placed layout, the floorplan and scan target check, and sign-off's lock,
design and testbench checks of B0's configuration on the patched RTL. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis of the RTL into `build/synth/` |
| `make place` | layout stages through detailed placement into `build/flow/` |
| `make route`, `make final` | clock trees, scan stitching, routing, fill, final DEF and GDS |
| `make equiv`, `make equiv-final` | equivalence of the placed, or the routed, netlist against the RTL |
| `make bench`, `make bench RUN=workload` | the testbench runs in Verilator |
| `make views` | hand-off views of A0 in `build/views/a0/` and of B0 in `build/views/b0/`: GDS, LEF abstract, netlist, SDC of each mode, and Liberty and SPEF at SS, FF and TT |
| `make worst-paths` | the ten worst setup (SS) and hold (FF) paths of a sign-off run, on its own extraction |
| `make floorplan-image` | the floorplan picture `doc/floorplan.png` from the final layout |
| `make b0` | B0 from A0's routed layout: RTL patch, synthesis, metal change and GDS |
| `make bench-b0` | B0's testbench runs on the patched RTL, in Verilator |
| `make checks-b0` | the project's own checks on B0's routed netlist and layout: scan shift, four-state reset, layout targets |
| `make b0-paths`, `make b0-paths-bad` | B0's new paths (pressure input, admit loop, sticky bit, hold on every new net) on a sign-off run's own extraction, and the report failing on A0's run |
| `make b0-spares-list` | copies the metal change's list of used spare cells to `runs/b0_spares_used.txt` |
| `make eco-b0-timing` | B0's new paths timed on its routed layout, and `eco-b0-timing-bad` failing on A0 |
| `make equiv-b0`, `make equiv-b0-bad` | B0's routed netlist against B0's RTL, and the check failing with two gate inputs exchanged |
| `make xor`, `make xor-bad` | every layer of A0 against B0, failing on a difference below V1, and the check failing on a moved cell |
| `make model` | the Murphi models of the return path and the admission loop (outside CI) |
| `make checks`, `make checks-bad` | the project's own checks on the final layout (scan shift, four-state reset, layout targets), and each on its bad input |
| `make signoff` | the whole sign-off of A0, then B0 built from A0's layout and its whole sign-off, printing both verdicts; `make signoff SIGNOFF_FLAGS=--release` makes both release runs |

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
