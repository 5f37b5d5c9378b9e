# Reedsport-QOS

Reedsport-QOS is the DRAM quality-of-service regulator and read reorder stage of one
LPDDR5X-7500 channel. It admits requests from the system NoC under a per-master limit on
outstanding lines, stamps each with the master's urgency on AxQOS, and returns read data in AXI
order. Twelve per-master regulators measure bytes, latency and count over a sliding window, and a
shared loop filter turns them into urgency and limit. The block is one flat level,
`reedsport_qos`, in ASAP7 at 937.5 MHz, with 14 SRAMs: 12 reorder buffers, a tag table and a
sub-window history.

Release 1.0 is commit 70aa5ab. At that commit, `make signoff SIGNOFF_FLAGS=--release` on a clean
clone, with an empty `build/`, built both revisions and ended in `SIGNOFF PASS` for A0 and for
B0 (runs/release_1.0.rst). The commits after it add the B0 path report (`make b0-paths`), run
records and documents, and change no RTL, constraint, layout stage, testbench, sign-off
configuration or recorded figure. A0 and B0 share one outline, one pin list and one LEF abstract;
B0 changes only V1 and the layers above (see Revisions in doc/integration.rst).

![Floorplan of A0](doc/floorplan.png)

The picture is the floorplan of A0 as `make final` lays it out from commit 0256990, and equally
from 70aa5ab, whose layout has the same DEF: memories, standard cells coloured by the unit whose
registers they connect to, and pins by edge, drawn by `flow/floorplan_image.py`. The routed
layout of the same commit is in [doc/routed.png](doc/routed.png), drawn by
`flow/routed_image.tcl`. B0's layout differs from it only in V1 and above.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the design review table is in
[doc/design_review.rst](doc/design_review.rst). Integration notes for the chip are in
[doc/integration.rst](doc/integration.rst).

## Status

Both revisions are signed off, and release 1.0 is made. Figures below name their run; the run
records are in [runs/](runs/README.rst).

**Release runs, commit 70aa5ab.** `make signoff SIGNOFF_FLAGS=--release` on a clean clone rebuilt
synthesis and A0's layout, ran A0's release run, built B0 from A0's routed layout with `make b0`,
and ran B0's. A release run is a whole run under the release bars: every check runs, nothing may
stand on the pending list, and the record check compares the main figures with
runs/signoff.csv. A0's ended in `SIGNOFF PASS reedsport_qos: 30 passed` in 4,344 s, with its record check comparing 36 of 36 figures with A0's whole run. B0's ended in `SIGNOFF PASS reedsport_qos_b0: 31 passed` in 4,329 s, with frozen 10 of 10 against A0's routed DEF and its record check comparing 37 of 37 figures with B0's whole run. `make signoff` then printed both verdicts (runs/release_1.0.rst).

**Whole runs with `--record`.** A0 at commit 0256990: `SIGNOFF PASS`, 29 checks passed
(runs/signoff_third.rst). B0 at commit f778cbf, on B0's metal change of that same A0 layout:
`SIGNOFF PASS`, 30 checks passed, among them frozen (10 of 10 against A0's routed DEF) and the
proofs that B0's routed netlist equals B0's synthesized netlist and B0's RTL (runs/signoff_b0.rst).
The figures of both are in runs/signoff.csv. The rebuilt A0 layout of the release clone has a DEF
and a routed netlist equal byte for byte to the ones signed off at 0256990.

**Layers below V1.** `make xor`'s comparison of the two release layouts' GDS files found 0 differences on each of the 20 layers below V1. The change shows on V1 to M7: V1 328, M2 1,121, M3 806 and M4 330 differing shapes, and fewer above. The same comparison of A0 against a copy with one cell moved by one site failed on 9 layers below V1 (the commands of `make xor-bad`, runs/release_1.0.rst).

**B0's own checks.** On B0's routed netlist and DEF, the project's checks passed 4 of 4, both
as the commands that `make checks-b0` runs (commit 0f3a808) and as `make checks-b0` itself on
the release clone's layouts (commit b8b4926): all 17 chains shift through A0's chain order (17,999 flops), no control output is
unknown after reset in B0's RTL or its routed netlist, and the layout targets hold
(runs/signoff_b0.rst). `make equiv-b0` proved the routed netlist, with the two used spare flops
named as their registers, equal to B0's RTL (runs/b0_logic.rst).

**Hand-off views.** `make views` builds both revisions' GDS, LEF abstract, netlist, SDC of each
mode, and Liberty and SPEF at SS, TT and FF, one corner a session, into `build/views/a0/` and
`build/views/b0/` (2 min 18 s at commit 0f3a808). The two LEF abstracts are identical.

**CI.** `make ci` runs A0's lock, design, bench, coverage and mutants checks, the flow through
placement with its equivalence, early sign-off and target checks, and B0's lock, design and bench
checks (16 of 16 items, with the B0 runs). `.ci/run` on a clean clone of commit bd056a8, with an
empty HOME, passed its 6 steps in 775 s (`ci: 6 passed, 0 failed`). Later commits change only
the README, the integration notes and run records.

RTL freeze was declared at commit 0e68b09. Since then the RTL has changed only for a failing test
or a review:

* 73bdcdf answers the second review (doc/design_review.rst, DR-15 to DR-20): split read and write
  admission counts, a bound on losses between AR and AW, a ready held beat ahead of the corridor
  top, and a retimed reset assertion with the register command taken at its first edge;
* 03efef6 packs the return path's line-length array, which sign-off's RTL comparison had paired out
  of order (runs/rtl_pairing.rst);
* 14fffd7 adds the four frame trackers of the third review (R-1), which carry a frame master's
  shortfall to the end of its frame (runs/frame_tracking.rst).

B0 is `eco/b0_rtl.patch` on A0's RTL, applied to a copy by `make rtl-b0`. `make b0` builds it
from A0's routed layout: RTL patch, synthesis, the metal change of `flow/eco_b0.tcl` and the GDS.
The metal change reconnects spare cells in V1 and above and adds, moves or resizes no cell.

B0's metal change took these 26 spare cells, listed one by one in runs/b0_spares_used.txt (the
metal change's own list, copied by `make b0-spares-list`). It left 2,554 of the 2,580 spare
cells, 2.66% of the 96,068 instances.

| Function | Cells | Clusters |
|---|---|---|
| Pressure register | 1 SDFHx1 | `spare_c57` |
| Buffers from the `sch_pressure` pin | 2 BUFx4 | `spare_c11`, `spare_c55` |
| Urgency-zero detect of the four slice entries | 8 NAND2x1 | `spare_c57`, `spare_admit`, `spare_c58`, `spare_c56` |
| Entry held by pressure | 4 NOR3x1 | `spare_c57`, `spare_admit` |
| Entry valid flag gate | 4 OR2x2 | `spare_c57`, `spare_admit` |
| Sticky saturation register and its logic | 1 SDFHx1, OR2x2, AND2x2, NOR2x1, INVx1, AO21x1 | `spare_c51` |
| Core reset to the sticky bit | 1 BUFx4 | `spare_c56` |

Open, and weaknesses found:

* CI judges B0's testbench with sign-off's bench check, but not B0's coverage and mutants, which
  only the whole and release runs check;
* the 176-cycle per-beat term of the due-read bound is derived and untested. `test=starve`
  returns a later beat of a due master at sixteen offsets and never lengthens its wait by a turn,
  for the reason given in doc/interface.rst, Read latency;
* in `test=frame_deficit` the display falls behind because it issues fewer requests, not because
  higher-urgency traffic holds the channel; FRAME_SERVED saturation and a frame start in a tracked
  master's close cycle are not driven by any test. Coverage shows the first as one of the two
  branches never taken (`rtl/rq_frame_tracker.sv` line 67); the other is the latency term's
  overflow clip in the loop filter (`rtl/rq_loop_filter.sv` line 420);
* the Murphi model of admission has both counts for master 0 only, at a limit of 1, and its write
  configuration runs within a minute of the five-minute cap;
* the memories' clock lead on the final layout is 9 to 75 ps at SS against the planned 60 ps,
  because the tree hangs each memory on the nearest tree net whose arrival fits best, and one
  memory found none close to the plan (the `make final` clock report);
* hold repair after global routing inserts over a thousand buffers for a fraction of a
  picosecond of violation, three quarters of them on input ports whose minimum delay is 0
  (runs/hold_repair.rst);
* the memories' power in the estimate and in the IR-drop check is Liberty's plus the
  specification's per-macro figures, about twice the specification's alone (runs/memory_power.rst);
* a B0 pressure level held high without end stops an urgency-0 master's channel without bound,
  as the interface specification states; the block does not limit it.

## Targets and results

Figures are from the runs named; each run's record is in [runs/](runs/README.rst). The A0 layout
is that of commit 0256990, rebuilt equal at 70aa5ab; B0 is its metal change.

| Target | A0 | B0 | Run |
|---|---|---|---|
| Core clock 937.5 MHz at SS with 5% OCV, 32 ps setup uncertainty | setup slack +52.6 ps (func, SS) | +51.3 ps | whole runs; release runs (same figures) |
| Hold with 8 ps uncertainty at SS and FF, both modes | +7.3 ps worst (FF) | +7.3 ps | whole runs; release runs |
| clk_reg 100 MHz, scan shift 100 MHz | shift mode: setup +155.4 ps (SS), hold +7.3 ps (FF) | +155.4 ps, +7.3 ps | whole runs; release runs |
| Port budgets: NoC 430 ps, scheduler 480 ps, frame starts 590 ps, register port 5.0 ns | sdc 21/21, constrained 19/19, exceptions 3/3 | the same | whole runs; release runs |
| `sch_pressure` within the 480 ps scheduler budget | not read | setup +319.6 ps (SS), hold +33.2 ps (FF) | `make b0-paths` on B0's whole run (runs/signoff_b0.rst) |
| Admit loop reserve of 60 ps | +138.1 ps routed (the flow's own extraction) | +98.4 ps with B0's gate (73.8 ps on the flow's own extraction) | A0: flow (0256990); B0: `make b0-paths` on B0's whole run |
| Hold on every new B0 path at FF | not applicable | +33.2 ps; the sticky bit +54.0 ps, setup +196.5 ps | `make b0-paths` on B0's whole run |
| One request, one write beat and one read beat per cycle | 1000, 999 and 999 per 1000 cycles | the same | testbench, workload run, in the whole runs |
| Next-in-order read beat on noc_r within 5 cycles | 3 cycles (workload), 5 (reorder stress) | the same | whole runs |
| About 50,000 cells | 74,574 standard cells, 14 memories at 12 masters | 74,895 from B0's RTL; the layout keeps A0's cells | synthesis in the whole runs |
| Rectangle 3:2, wider than tall | die 300.618 x 201.960 um (1.4885) | the same outline | own checks on both layouts |
| Utilization 56% with spares | 56.23% routed | 56.23% | own checks |
| Signals on M1 to M7, M8 and M9 power | 0 router violations, routing check passed | the same | whole runs; release runs |
| Static IR drop at most 3% per rail | 1.60% worst rail (VSS, 11.2 mV), 1.28% on VDD (estimate) | the same | whole runs; release runs |
| SLVT at most 35% of cells | 3.84% | 3.84% | own checks |
| Spares at least 2% of instances, a cluster within 30 um | 2.69%, 29.1 um to the farthest cell of the nearest cluster | 2,554 left unused, 2.66% | own checks; runs/b0_spares_used.txt |
| DRC and LVS | both pass | both pass | whole runs; release runs |
| Coverage of lines and branches | 100% and 99.55% | 100% and 99.55% | whole runs; release runs |
| Mutants caught, all and control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | whole runs; release runs |
| Layers below V1 unchanged from A0 | not applicable | 0 differences on all 20 layers below V1 | `make xor` on the release layouts |
| Frozen against A0's routed database | not applicable | 10 of 10 | B0 whole run; release run |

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
