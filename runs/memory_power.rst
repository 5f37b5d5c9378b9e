Memory share of the power estimate
==================================

The whole sign-off run after the second review (``runs/signoff_review.rst``) gave 113.2 mW on the
workload, 71.7 mW of it in the memories. The run of 68463fd (``runs/signoff_final.rst``) had
given 80.8 mW with 39.7 mW in the memories. This record traces the difference.

What was run
------------

``signoff run signoff/reedsport_qos.toml --only power --out build/so-power -j 4`` ran on the
layout of 03efef6, the same layout that the review run judged. It passed in 733 s:

.. code-block:: text

   PASS  power        4 of 4 items passed, 733 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_128x64, fakeram7_64x256, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=113.25

The check's own figures were ``macro_power_mw = 71.68``, ``sequential_power_mw = 20.97``,
``combinational_power_mw = 12.76`` and ``clock_power_mw = 7.84``.

Where the memory power comes from
---------------------------------

Each memory's power has two parts. The first is its Liberty power on the workload, which the
check's per-instance table (``power/instances.tsv``) lists. The second is the per-macro figure of
the sign-off limits (``[power]``), which the check adds to every instance of that macro.

.. list-table::
   :header-rows: 1

   * - Memory
     - Count
     - Liberty power each
     - Per-macro figure each
     - Counted each
     - All of them
   * - ``fakeram7_64x256`` (reorder buffers)
     - 12
     - 2.65 mW
     - 2.5 mW
     - 5.15 mW
     - 61.8 mW
   * - ``fakeram7_128x64`` (sub-window history)
     - 1
     - 2.66 mW
     - 1.0 mW
     - 3.66 mW
     - 3.7 mW
   * - ``fakeregfile_128x64`` (tag table)
     - 1
     - 5.20 mW
     - 1.0 mW
     - 6.20 mW
     - 6.2 mW
   * - Total
     -
     - 39.7 mW
     - 32.0 mW
     -
     - 71.7 mW

Almost all of the Liberty power is the clock pin's internal energy (1.345 pJ on each edge), which
comes to 2.52 mW at 937.5 MHz whatever the memory does. The tag table has two clock pins and so
counts twice. The workload's memory activity adds little: the reorder buffers' data and address
pins add about 1.5 uW each, and the tag table's pins about 23 uW.

Cause of the rise
-----------------

No input of the power check changed between the two runs. The limits' ``[power]`` table is as it
was in 44560c5, and the memories' Liberty power does not depend on the RTL changes in between.
The 39.7 mW of the earlier record equals the Liberty sum alone (39.68 mW on this layout), and its
80.8 mW total is close to the Liberty sum over all instances (81.25 mW here). Both earlier whole
runs that reported about 80 mW were stopped before their end (``runs/signoff_first.rst`` gave
79.6 mW), so their records could not take the check's final figure, which includes the per-macro
figures. Every run that finished reported 113.2 mW: the power grid rework run
(``runs/grid_rework.rst``), the review run and the run above.

The 39.7 mW figure was therefore never the memories' full estimate, and the power did not rise.
Note that the earlier records describe the 39.7 mW as Liberty power plus the per-macro figures,
which it was not.

Which memory power each check uses
----------------------------------

The power estimate and the static IR-drop check use the same per-instance power. For every
memory this is its Liberty power plus the specification's figure (2.5 mW for each 64x256, 1.0 mW
for each 128x64), so each memory counts at about twice the specification's figure. The IR drop of
the review run (1.35%, 9.4 mV, against the 3% limit) is conservative for that reason.

Nothing was changed. The per-macro figures sit in the locked limits, which the project does not
edit, and a configuration can add to them but not take them away. Whether the specification's
figure is meant to replace the memories' Liberty power is left open.
