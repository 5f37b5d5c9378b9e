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
     - 937.5 MHz (1066.67 ps)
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
for at least one rising edge of its clock, with the clock running, so that every register is
reset. Each passes a two-flop synchronizer and two retiming flops in its own domain, so it takes
effect at the third edge of its clock after the pin falls, and the domain leaves reset at the
fourth edge after the pin rises, or one edge later when the release falls close to an edge.
Each reset can be used alone:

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

Firmware should note two points. A register reset abandons an access that may already have
taken effect in the core, so a write may have been performed and a STATUS read may have been
seen. While the core is in reset, ``reg_ack`` stays low and the access waits until the core
reset ends.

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
     - ``clk_core`` 1066.67 ps, ``clk_reg`` 10 ns
   * - Shift
     - 1
     - 1
     - both 10 ns

There are 17 chains: ``scan_in[15:0]`` and ``scan_out[15:0]`` on ``clk_core``, of 1,087 or 1,088
flops each, and ``scan_in[16]`` and ``scan_out[16]`` on ``clk_reg``, of 78 flops. No chain mixes
the clocks. Every flop is on a chain except the four flops of the two reset synchronizers, and
the spare flops are on the chains too. Each flop's scan input takes the inverted output of the
flop before it, so data inverts at every flop of a chain, and the layout flow writes the order
of each chain to ``build/flow/scan_chains.txt`` for the test patterns. The regulators' clock
gates pass the clock while ``scan_en`` is high.

Reserved pin
------------

``sch_pressure`` is a scheduler input on the south edge that A0 does not read. It is constrained
like the other scheduler inputs (480 ps), so its budget is in place for B0. In B0 the block
registers it beside admission and, while it is high, admits no request whose master is at
urgency 0. Connect it to the scheduler's queue pressure signal if the scheduler has one, or tie
it low. A0 behaves the same either way.

Power
-----

The workload run of the testbench, applied to a routed layout with the reworked grid, gave
113.2 mW and a static drop of 1.39% on VDD and 1.49% on VSS (``runs/grid_rework.rst``). The figure
is an estimate, because the memories have typical-only views, and no whole sign-off run has
confirmed it yet. The planning figures for the memories are 2.5 mW per 64x256 and 1.0 mW per 128x64 memory, 32 mW
for the 14 memories of the block, and rest on typical-only views.

The block's grid is held to a static drop of 3% per rail, fed at points that model the chip's
bumps on a 50 um pitch per rail. The chip's own drop adds to the block's, so the chip-level limit
must be shared out between the chip grid and this block.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - File
   * - Netlist after synthesis
     - ``make synth``
     - ``build/synth/reedsport_qos.v``
   * - Constraints (SDC), functional and shift modes
     -
     - ``constraints/reedsport_qos.func.sdc``, ``constraints/reedsport_qos.shift.sdc``
   * - Placed DEF and netlist
     - ``make place``
     - ``build/flow/8_detail_place.def``, ``build/flow/8_detail_place.v``
   * - Routed DEF and netlist, GDS
     - ``make final``
     - ``build/flow/final.def``, ``build/flow/final.v``, ``build/flow/final.gds``
   * - LEF abstract, routed netlist and SDC of the final layout
     - ``make views``
     - ``build/views/reedsport_qos.lef``, ``.v``, ``.sdc``
   * - Liberty timing models and SPEF at SS, FF and TT
     - ``make views``
     - ``build/views/reedsport_qos_SS.lib``, ``_SS.spef`` and the same for FF and TT

Each corner's view is written in a session of its own, from constraints without the port driving
cell, so that a fast view keeps its own clock-to-output. The extraction rules have one process
corner, so the three SPEF files hold the same resistance and capacitance. The timing models drop
the bounded crossings into the register port's synchronizers, which they time more tightly than
the SDC does. The memories
have no layout on this machine, so their cells in the GDS are empty and the chip's merge must
supply them. The tool behind each make target is named in ``tools/README.rst``.
