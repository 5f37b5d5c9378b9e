# Reedsport-QOS

Reedsport-QOS is the DRAM quality-of-service regulator and read reorder stage of one
LPDDR5X-7500 channel. It admits requests from the system NoC under a per-master limit on
outstanding lines, stamps each with the master's urgency on AxQOS, and returns read data in AXI
order. Twelve per-master regulators measure bytes, latency and count over a sliding window, and a
shared loop filter turns them into urgency and limit. The block is one flat level,
`reedsport_qos`, in ASAP7 at 937.5 MHz, with 14 SRAMs. It comes in two revisions with one
outline, pin list and LEF abstract: A0, and B0, a metal-only respin of A0 that changes V1 and the
layers above.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and the chip integration notes, with both
revisions, power and the hand-off views, are in [doc/integration.rst](doc/integration.rst).

![Floorplan of A0](doc/floorplan.png)

A0's floorplan as `make final` lays it out from commit 06fb5e6, drawn by
`flow/floorplan_image.py`: memories, standard cells coloured by unit, and pins by edge. The routed
layout is in [doc/routed.png](doc/routed.png).

## Status

**Signed off: release 1.1, commit a1f93ef.** On a clean clone with an empty `build/`, `make
signoff SIGNOFF_FLAGS=--release` ended in `SIGNOFF PASS` for A0 (30 checks) and for B0 (31
checks, frozen 10 of 10) and passed the project's own checks, 6 of 6, in 4 h 11 min on 15 cores
with other jobs beside it (runs/release_1.1.rst). Release 1.1 clocks the port registers at the
port budgets' reference, hangs each memory's clock on a tap buffer beside the tree, repairs hold
to need with delay cells, and writes the core period exactly; its layout scripts are those of the
whole runs of 06fb5e6 (A0) and e654269 (B0), and every figure that those runs recorded came out
the same. Against release 1.0 (signed off again as release 1.0.1, commit
36d7f8f): every port group within -7.1 to +13.1 ps of the reference (was up to +29.6 ps), the
memories' lead 51.3 to 70.7 ps at SS (was 5.8 to 74.6 ps), 565 hold buffers (was 3,605), 239 of
them on input-port paths (was 2,131), setup +110.9 ps (was +52.6 ps), 114.0 mW (was 114.4 mW) and
13,230 um2 of cells (was 13,446 um2). The record, with both releases side by side, is
runs/release_1.1.rst; the trials are in runs/release_1.1_trials.rst.

Since release 1.1, B0 is cut again from the same A0 with only the nets that it reconnects routed
again, so that every other net, its clock tree included, keeps A0's wiring. Release 1.1's B0 had
excused one moved clock leaf net in its frozen check. B0's whole run at 60cbb76 ended in `SIGNOFF
PASS` (31 checks, frozen 10 of 10 with no clock net among the exceptions), and `make xor` found no
difference below V1 (runs/b0_held_route.rst). B0's sign-off with the release bars, on a clean
clone of df9a0ee, passed too, with the same figures. The earlier metal change, whose router also
moved other nets, runs at commit 11a5b02. A0 is release 1.1's, with the same routed DEF and
netlist. `.ci/run` passed 6 of 6 in 604 s on a clean clone of df9a0ee with an empty HOME.

Open, and weaknesses found:

* the B0 held routing was judged with the release bars for B0 alone, not by a release run of both
  revisions, and the held nets' wiring is compared in the DEF, while the GDS comparison covers the
  layers below V1 only;
* CI judges B0's testbench, but not B0's coverage and mutants, which only the whole and release
  runs check;
* untested behaviour: the 176-cycle per-beat term of the due-read bound (derived; doc/interface.rst,
  Read latency), FRAME_SERVED saturation (`rtl/rq_frame_tracker.sv` line 67), the latency term's
  overflow clip (`rtl/rq_loop_filter.sv` line 420) and a frame start in a tracked master's close
  cycle; in `test=frame_deficit` the display falls behind by issuing fewer requests, not by
  losing the channel to higher urgency;
* the Murphi model of admission has both counts for master 0 only, at a limit of 1;
* 301 hold buffers pad scan-shift links; ordering the chains by clock leaf was not tried, and hold
  at FF is +5.4 ps against release 1.0's +7.3 ps (runs/release_1.1.rst);
* the memories' lead at FF is judged on the plan's lead scaled by the tree's insertion, 35.6 +-
  8.9 ps, and the memory paths' slacks that bound it were read with the project's own timer
  session, not by sign-off (doc/plan.rst, Clocks);
* the registers' power rose by 0.53 mW, all of it in the 2,287 flops whose drive strength changed
  (x4 flops 427 to 698, most in the read-data registers), sized up by the timing-driven placement
  with over 250 ps of setup slack to spare; the repair's power recovery, tried by hand at the
  clock tree stage and after global routing, resized none of them (`make power-trace`,
  runs/release_1.1.rst);
* the release build was not compared byte for byte with the whole runs' layouts, whose digests
  were not recorded; its own digests are in runs/release_1.1.rst;
* memory power is Liberty's plus the specification's per-macro figures (runs/memory_power.rst);
* in B0, a pressure level held high without end stops an urgency-0 master's channel without
  bound, as the interface specification states.

## Targets and results

Figures are from the runs named; each run's record is in [runs/](runs/README.rst). A0's are from
release 1.1's whole run of the layout of commit 06fb5e6 and the project's checks on it; B0's from
B0's whole run of its metal change at 60cbb76 (runs/b0_held_route.rst). Release 1.0's figures
stand beside them in runs/release_1.1.rst.

| Target | A0 | B0 | Run |
|---|---|---|---|
| Core clock 937.5 MHz at SS with 5% OCV, 32 ps setup uncertainty | setup slack +110.9 ps (func, SS) | +110.9 ps | whole runs |
| Hold with 8 ps uncertainty at SS and FF, both modes | +5.4 ps worst (FF) | +5.4 ps | whole runs |
| clk_reg 100 MHz, scan shift 100 MHz | shift mode: setup +154.6 ps (SS), hold +5.4 ps (FF) | +153.8 ps, +5.4 ps | whole runs |
| Port budgets: NoC 430 ps, scheduler 480 ps, frame starts 590 ps, register port 5.0 ns | sdc 21/21, constrained 19/19, exceptions 3/3 | the same | whole runs |
| Port registers clocked within +-20 ps of the port budgets' reference, SS and FF | -7.1 to +13.1 ps (SS), -5.1 to +10.8 ps (FF); sign-off's port skew 13.1 ps | the same tree | `make port-arrivals` on A0's whole run; clocks check |
| Memories' clock lead 60 +- 15 ps at SS, the same scaled by the tree's insertion at FF (35.6 +- 8.9 ps) | 51.3 to 70.7 ps (SS), 27.1 to 44.1 ps (FF) | the same tree | `make port-arrivals` on A0's whole run |
| Hold buffers at most 1,000, at most 300 of them on input-port paths | 565, 239 (and 419 input ports' buffers that are delay cells) | A0's, with no cell added | routed netlist, runs/release_1.1.rst |
| Power and cell area below release 1.0's (114.4 mW, 13,445.9 um2) | 114.0 mW, 13,230.3 um2 | 114.0 mW, 13,230 um2 | whole runs |
| `sch_pressure` within the 480 ps scheduler budget | not read | setup +315.8 ps (SS), hold +30.8 ps (FF) | `make b0-paths` on B0's whole run |
| Admit loop reserve of 60 ps | +150.4 ps routed (the flow's own extraction) | +99.6 ps, +191.3 ps through the pressure gate | A0: flow (06fb5e6); B0: `make b0-paths` on B0's whole run |
| Hold on every new B0 path at FF | not applicable | +30.8 ps; the sticky bit +57.2 ps, setup +194.1 ps | `make b0-paths` on B0's whole run |
| One request, one write beat and one read beat per cycle | 1000, 999 and 999 per 1000 cycles | the same | testbench, workload run, in the whole runs |
| Next-in-order read beat on noc_r within 5 cycles | 3 cycles (workload), 5 (reorder stress) | the same | whole runs |
| About 50,000 cells | 74,641 standard cells, 14 memories at 12 masters | 74,990 from B0's RTL; the layout keeps A0's cells | synthesis in the whole runs |
| Rectangle 3:2, wider than tall | die 300.618 x 201.960 um (1.4885) | the same outline | own checks on both layouts |
| Utilization 56% with spares | 55.86% routed | 55.86% | own checks |
| Signals on M1 to M7, M8 and M9 power | 0 router violations, routing check passed | 0 router violations, routing check passed | whole runs |
| Static IR drop at most 3% per rail | 1.58% worst rail (VSS, 11.1 mV), 1.27% on VDD (estimate) | 1.58% (VSS), 1.27% (VDD) | whole runs |
| SLVT at most 35% of cells | 4.62% | 4.62% | own checks |
| Spares at least 2% of instances, a cluster within 30 um | 2.76%, 29.1 um to the farthest cell of the nearest cluster | 2,554 left unused, 2.73% | own checks; runs/b0_spares_used.txt |
| DRC and LVS | both pass | both pass | whole runs |
| Coverage of lines and branches | 100% and 99.55% | 100% and 99.55% | whole runs |
| Mutants caught, all and control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | whole runs |
| Layers below V1 unchanged from A0 | not applicable | 0 differences on all 20 layers below V1 | `make xor` on both layouts |
| Frozen against A0's routed database, no clock net excused | not applicable | 10 of 10; exceptions are the 35 reconnected nets and the new `b0_*` nets, and no other net's wiring differs from A0's | B0 whole run; `make frozen-except` |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, testbench, coverage and mutants checks, the flow through detailed
placement with the placed netlist's equivalence, early sign-off and the target check, and
sign-off's lock, design and testbench checks of B0 on the patched RTL.

The whole sign-off of both revisions, from a clean checkout with an empty `build/`:

    make signoff                              # or SIGNOFF_FLAGS=--release, or --record

It synthesizes and lays out A0, runs A0's sign-off, builds B0 from A0's routed layout, runs B0's
sign-off, then runs `make checks`, `make checks-b0`, `make xor` and `make b0-paths` and prints
each result beside the two verdicts (`build/signoff-logs/summary.txt`). It exits non-zero unless
both verdicts are `SIGNOFF PASS` and every check passes; `make signoff-bad` shows that last stage
failing on a broken scan chain. It took 3 h 2 min on 15 cores, with each sign-off run at `-j 8`
and about 28 GB at its peak.

| Target | What it does |
|---|---|
| `make synth`, `make place`, `make final` | synthesis, layout through detailed placement, and the routed layout with its GDS, in `build/` |
| `make b0` | B0 from A0's routed layout: RTL patch, synthesis, metal change and GDS |
| `make equiv`, `make equiv-final`, `make equiv-b0` | equivalence of the placed or routed netlist with the RTL, and of B0's routed netlist with B0's RTL |
| `make bench`, `make bench-b0` | the testbench runs |
| `make checks`, `make checks-b0` | the project's own checks on a routed layout: scan shift, four-state reset, layout targets |
| `make xor` | every layer of A0 against B0, failing on any difference below V1 |
| `make b0-paths`, `make worst-paths` | B0's new paths, and the ten worst paths, on a sign-off run's own extraction |
| `make port-arrivals` | the port registers' and memories' clock arrival against the port budgets' reference, on a sign-off run |
| `make power-trace` | the registers' power one flop at a time under a sign-off run's workload activity, against a base layout's table with `POWER_TRACE_BASE=` |
| `make views` | hand-off views of both revisions in `build/views/` |
| `make model` | the Murphi models of the return path and the admission loop |

Each check has a `-bad` target that shows it failing on a bad input. `build/` can be a link to a
cache folder; every result rebuilds from the committed files, and a stage reruns when its inputs
change in content, not in date.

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
