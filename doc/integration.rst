Reedsport-QOS integration notes
===============================

Reedsport-QOS is one hard block per LPDDR5X channel, placed between the system NoC and the
channel scheduler. Its NoC port is on the north edge, its scheduler port on the south edge, and
the clocks, resets, frame starts, register port and scan ports on the west edge. This page gives
what you need to connect, time and test the block in the chip. The behaviour at each port and
the register map are in *Reedsport-QOS interface*, and the design and floorplan in
*Reedsport-QOS specification*.

Outline and pins
----------------

The die is 300.618 x 201.960 um, with the core 2.16 um inside it on each side. The outline is
derived from the cell area measured on the routed layout at RTL freeze. The supply pins are the
M9 mesh, 2.0 um straps on a 6 um pitch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Contents
   * - North
     - 698
     - M5
     - NoC port, AR, AW, B and W from the west, R in the east third
   * - South
     - 699
     - M5
     - Scheduler port and ``sch_pressure``, in the north edge's order
   * - West
     - 121
     - M4
     - Scan ports at the south end, clocks, resets and frame starts in the middle, register
       port at the north end

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Serves
   * - ``clk_core``
     - 937.5 MHz (1066.667 ps)
     - 100 MHz (10 ns)
     - NoC port, scheduler port, frame starts, scan chains 0 to 15
   * - ``clk_reg``
     - 100 MHz (10 ns)
     - 100 MHz (10 ns)
     - Register port, scan chain 16

The two clocks are asynchronous to each other, and the block carries every crossing itself.
The NoC and scheduler ports are synchronous to ``clk_core``. If the chip derives ``clk_core``
from a faster clock by division, deliver the divided clock (or its phase) at the block's
``clk_core`` pin, and time the NoC and scheduler against that clock and not the undivided one.
Both clocks must run while their reset is asserted, because every register but the reset
synchronizers resets synchronously.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low and may be asserted at any time. Hold each low
for at least three rising edges of its clock, with the clock running, so that the reset acts
before the pin rises. Each passes a two-flop synchronizer and two retiming flops in its own
domain, so it takes effect at the third edge of its clock after the pin falls, and the domain
leaves reset at the fourth edge after the pin rises, or one edge later when the release falls
close to an edge. Each reset can be used alone:

- A core reset drops every NoC and scheduler valid and ready output and loses the requests in
  flight. Reset the NoC and the scheduler together with it.
- A register reset affects only the register port's ``clk_reg`` side. The core keeps running
  with its settings.

At power-up, assert both pins together and keep ``rst_core_n`` low until ``rst_reg_n`` has been
low for four ``clk_reg`` edges. Until its own reset acts, the register port starts in an unknown
state and could start an access, which the core must not perform.

While ``scan_mode`` is high each reset pin acts directly, without its synchronizer, so that the
tester controls reset during shift.

Port timing budgets
-------------------

Each budget is the part of the clock period outside the block, counted from the mean clock
arrival at the block's registers. The minimum delay is 0 on every port. The time left inside is
the period less the budget and the 32 ps setup uncertainty. Every input is driven by a
BUFx2_ASAP7_75t_R and every output carries 4 fF. Every output comes from a flop, every valid and
data input is registered inside the block, and each ready input acts on the output stage of its
own channel.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Left inside (ps)
   * - NoC
     - ``noc_*``
     - ``clk_core``
     - 430
     - 430
     - 604.7
   * - Scheduler
     - ``sch_*``, ``sch_pressure`` included
     - ``clk_core``
     - 480
     - 480
     - 554.7
   * - Frame starts
     - ``frame_start[3:0]``
     - ``clk_core``
     - 590
     -
     - 444.7
   * - Register port
     - ``reg_*``
     - ``clk_reg``
     - 5000
     - 5000
     - 4968
   * - Scan chains 0 to 15, functional mode
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``
     - 430
     - 430
     - 604.7
   * - Scan chain 16, functional mode
     - ``scan_in[16]``, ``scan_out[16]``
     - ``clk_reg``
     - 5000
     - 5000
     - 4968
   * - Every data port, shift mode
     - all but clocks, resets, ``scan_en`` and ``scan_mode``
     - own clock
     - 3000
     - 3000
     - 6968

The reset pins are asynchronous and carry no budget. Their path to the synchronizers is bounded
to 1000 ps in functional mode and 5000 ps in shift mode. ``scan_en`` and ``scan_mode`` are held
by case analysis in each mode.

Register port
-------------

The register port is a four-phase request and acknowledge on ``clk_reg``. The master sets the
command and raises ``reg_req``, holds both until ``reg_ack`` rises, then drops ``reg_req`` and
waits for ``reg_ack`` to fall before the next access. ``reg_rdata`` is valid while ``reg_ack`` is
high after a read. An access takes about five ``clk_reg`` cycles. The steps, the effect of each
reset on an access in progress and the registers are given in *Reedsport-QOS interface*,
Register port and Registers.

Firmware should note two points. A register reset abandons an access that may already have taken
effect in the core, so a write may have been performed and a STATUS read may have been seen.
While the core is in reset, ``reg_ack`` stays low and the access waits until the core reset
ends. An access that the core performed just before the reset can still raise ``reg_ack`` up to
three ``clk_reg`` edges after the reset acts.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk_core`` 1066.667 ps, ``clk_reg`` 10 ns
   * - Shift
     - 1
     - 1
     - both 10 ns

There are 17 chains: ``scan_in[15:0]`` and ``scan_out[15:0]`` on ``clk_core``, of 1,119 or 1,120
flops each, and ``scan_in[16]`` and ``scan_out[16]`` on ``clk_reg``, of 82 flops. No chain mixes
the clocks. Every flop is on a chain except the four flops of the two reset synchronizers, and
the spare flops are on the chains too. B0 keeps A0's chains and their order: the two
spare flops that it uses stay on their chains, and only their data inputs change. Each flop's scan input takes the inverted output of the
flop before it, so data inverts at every flop of a chain, and the layout flow writes the order
of each chain to ``build/flow/scan_chains.txt`` for the test patterns. The regulators' clock
gates pass the clock while ``scan_en`` is high.

Revisions
---------

The block comes in two revisions with one outline, one pin list and one LEF abstract. B0 is a
metal-only respin of A0: it reconnects spare cells that A0 placed, in V1 and the layers above,
and adds, moves or resizes no cell. Every net that it does not reconnect keeps A0's wiring, so
B0's clock tree, its cells and its wires, is A0's. A chip built for A0 takes B0 without a change
to its floorplan, its pins or its power grid. Both revisions build from one source tree: A0 from
``rtl/``, B0 from a copy with ``eco/b0_rtl.patch`` applied (``make rtl-b0``).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - A0
     - B0
   * - ``sch_pressure``
     - Not read. Tie it low, or connect it to the scheduler's queue pressure signal; A0 behaves
       the same either way.
     - Registered at every ``clk_core`` edge. While the registered level is high, a request
       whose master is at urgency 0 is not admitted, and its channel waits behind it. Tie it
       low for A0's behaviour.
   * - STATUS bit 16
     - Reads 0.
     - Sticky saturation: set in the cycle after any master's integrator saturates, cleared by
       a read of STATUS, and left unchanged by a write to STATUS. A saturation in the read's
       access cycle is returned by the next read.
   * - Power-up order
     - As in Resets.
     - As in Resets. The pressure register has no reset and samples the pin during the core
       reset, so drive ``sch_pressure`` to a level before ``rst_core_n`` rises.
   * - Spare cells
     - 2,580 in 86 clusters.
     - 26 of them used by the change, 2,554 left.

B0's metal change takes these spare cells. ``runs/b0_spares_used.txt`` lists each of them by
name; it is the metal change's own list, copied by ``make b0-spares-list``.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - Clusters
   * - Pressure register
     - 1 SDFHx1
     - ``spare_admit``
   * - Buffers from the ``sch_pressure`` pin
     - 2 BUFx4
     - ``spare_c11``, ``spare_c55``
   * - Urgency-zero detect of the four slice entries
     - 8 NAND2x1
     - ``spare_admit``, ``spare_c57``, ``spare_c58``, ``spare_c49``, ``spare_c56``
   * - Entry held by pressure
     - 4 NOR3x1
     - ``spare_admit``, ``spare_c58``
   * - Entry valid flag gate: on the not-valid flag (AR), and on the valid flag where synthesis
       reads it through an inverter that the slice shares (AW)
     - 2 OR2x2, 2 NOR2x1
     - ``spare_admit``
   * - Sticky saturation register and its logic
     - 1 SDFHx1, OR2x2, AND2x2, NOR2x1, INVx1, AO21x1
     - ``spare_c41``, ``spare_c40``
   * - Core reset to the sticky bit
     - 1 BUFx4
     - ``spare_c56``

The exact behaviour of both changes, the cycle in which each takes effect and what each reset
does to them, is in *Reedsport-QOS interface*, Revision B0. ``sch_pressure`` is constrained like
the other scheduler inputs (480 ps) in both revisions, so its budget is the same in A0, where
nothing reads it, and in B0. Firmware that reads STATUS bit 16 should take 0 on A0 as "no
saturation seen", since A0 has no sticky bit; bits 15 to 0, each master's saturation at its last
update, are the same in both.

Power
-----

On the workload run of the testbench, A0's whole sign-off run of release 1.1 (commit 06fb5e6)
estimated 114.0 mW at TT, 71.7 mW of it in the memories, 8.5 mW in the clock network, 22.6 mW in
the registers and 11.3 mW in the rest of the logic, and a static drop of 1.58% on VSS (11.1 mV)
and 1.27% on VDD (``runs/release_1.1.rst``). The figures are
estimates, because the memories have typical-only views: their power is Liberty's plus the
specification's per-macro planning figures, 2.5 mW per 64x256 and 1.0 mW per 128x64 memory
(``runs/memory_power.rst``). B0 reconnects 26 spare cells and adds none. Its whole run gives
113.99 mW and the same drop (``runs/b0_held_route.rst``).

The block's grid is held to a static drop of 3% per rail, fed at points that model the chip's
bumps on a 50 um pitch per rail. The chip's own drop adds to the block's, so the chip-level limit
must be shared out between the chip grid and this block.

Hand-off views
--------------

``make views`` builds the views of both revisions, A0 into ``build/views/a0/`` and B0 into
``build/views/b0/``, from each revision's routed database. The views are built, not committed.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views/a0/`` and ``build/views/b0/``
   * - GDS, with the standard cells merged
     - ``reedsport_qos.gds``
   * - LEF abstract
     - ``reedsport_qos.lef``
   * - Routed netlist
     - ``reedsport_qos.v``
   * - Liberty timing model at SS, TT and FF
     - ``reedsport_qos_SS.lib``, ``reedsport_qos_TT.lib``, ``reedsport_qos_FF.lib``
   * - SPEF at SS, TT and FF
     - ``reedsport_qos_SS.spef``, ``reedsport_qos_TT.spef``, ``reedsport_qos_FF.spef``
   * - SDC of the functional and shift modes
     - ``reedsport_qos.func.sdc``, ``reedsport_qos.shift.sdc``

The stages behind them are ``make final`` for A0 (``build/flow/final.def``, ``.v``, ``.gds``)
and ``make b0`` for B0 (``build/flow-b0/``), and ``make synth`` and ``make synth-b0`` give the
netlists after synthesis. The SDC files are the sign-off constraints of each mode, the same for
both revisions.

Each corner's timing model and SPEF are written in a session of their own, with that corner
alone loaded and from constraints without the port driving cell, so that a fast view keeps its
own clock-to-output. The extraction rules have one process corner, so the three SPEF files hold
the same resistance and capacitance. The timing models drop the bounded crossings into the
register port's synchronizers, which they time more tightly than the SDC does. The memories
have no layout on this machine, so their cells in the GDS are empty and the chip's merge must
supply them. The tool behind each make target is named in ``tools/README.rst``.
