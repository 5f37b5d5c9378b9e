First synthesis count
=====================

The first synthesis of the whole RTL sets the regulated-master count. It ran at the slow corner
(SS) with LVT, RVT and SLVT cells, the ``func`` constraints at 1066.67 ps, registers kept by name
and polarity, no DFFHQx4 and no scan cells (the layout flow swaps those in). Cells were counted
from the netlist with ``scripts/cell_count.py`` and areas taken from the LEF views.

Results
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - N_MASTERS = 16
     - N_MASTERS = 12
   * - Flops
     - 18,755
     - 16,261
   * - Buffers and inverters
     - 20,674
     - not split
   * - Logic, clock gates and ties
     - 39,269
     - not split
   * - Standard cells
     - 78,698
     - 65,777
   * - Standard-cell area (um2)
     - 11,139.2
     - about 9,400
   * - Memories
     - 18
     - 14

The count at 16 masters comes from the RTL with every unit present; the count at 12 comes from a
synthesis a few minutes earlier, of an RTL that differed only in the return path's first version.
Against 76,169 cells at 16 masters from that same earlier RTL, each master costs about 2,600 cells,
and about 34,600 cells do not scale with the master count.

Decision
--------

``N_MASTERS`` is set to 12, the value within the accepted range of 12 to 16 that comes nearest
50,000 cells. The memory count follows: 12 reorder buffers, the tag table and the history memory.

At the measured slope no value in the range comes near 50,000. The count is above the plan for
three reasons:

* ASAP7's scan-capable flops have only an inverted output, and synthesis keeps every register's
  polarity, so 16,218 of the 20,561 inverters at 16 masters sit behind a flop. That is about 20%
  of the count.
* The return path holds 7,914 flops at 16 masters (ROB sideband, head pointers, skid), against
  the plan's 4,600 for the sideband alone.
* The south write queue holds eight entries of 289 bits (2,322 flops), deeper than the plan's
  area figure allowed for.

Threshold flavours at 16 masters: LVT 2.5%, RVT 95.9%, SLVT 1.6%.

What was not checked
--------------------

The count at 12 masters was not split by kind, and it predates the final return path. The
placement trial record gives the count of the netlist that was placed.
