Run 34: B stepping on run 32's A database
=========================================

``make THREADS=8 b-gds`` in the working build, on the final A database of
run 32 (the mended RTL), with the B script ``eco/msm_slice_b.tcl``.

First try, at commit 86bfd51
----------------------------

From 01:54. The A database under B's SDCs, on its own extraction, had 63
pins over 110 ps, no hold miss at 10 ps of uncertainty (+7.1 ps at FF)
and +1.8 ps of setup at SS. The stage's report, ``eco.rpt``:

.. list-table::
   :header-rows: 1

   * - round
     - cells changed
     - setup at SS, routed
     - hold at FF, routed
     - pins over 110 ps, routed
   * - 1
     - 309 (53 upsized), 538 nets routed again
     - -0.6 ps
     - +3.4 ps
     - 15
   * - 2
     - 36 (5 upsized), 65 nets
     - +7.1 ps
     - +3.4 ps
     - 5

After round 2's repair on the estimate, one pin was still over the limit,
and the five on the extraction were::

    wire36724/A                           110.00  125.61  -15.61 (VIOLATED)
    wire36725/Y                           110.00  125.47  -15.47 (VIOLATED)
    place17958/A                          110.00  119.19   -9.19 (VIOLATED)
    wire28635/A                           110.00  116.01   -6.01 (VIOLATED)
    wire37222/Y                           110.00  114.65   -4.65 (VIOLATED)

Read on round 2's database:

* ``wire28635/A`` (116.05 ps in round 1, 116.01 in rounds 2 and 3) is
  driven by ``_44996_``, an AO21x2 27 um away. The repair passes the net
  on its estimate, and the drive ladder of the script holds only buffers
  and inverters, so no round changed it.
* ``wire36725`` is an HB1xp67, a hold cell, that repair_design had taken
  as a repeater; it drives 29 um to ``wire36724``.
* ``wire37222`` is a BUFx2 added in round 2 that drives 46 um to
  ``place17958``; the ladder lifts it once its net reads over the limit.

Round 3's repair again left ``wire28635/A`` at 116.01 ps on the estimate,
which its reroute could not change, so the try was stopped at 03:45, in
round 3's detailed route.

Fix (commit 57c62e6): repair_design may not take a hold cell; hold
repair still does. After the ladder, a driver that no ladder holds and
whose net is still over the limit moves to a short net of its own, and a
BUFx4f beside it drives the old net. On round 2's database in a scratch
session, the step buffered ``_44996_`` and ``wire36725``, the ladder
lifted ``wire37222``, and no pin was left over 110 ps on the estimate
(before: 5), with setup and hold unchanged (+7.1 ps, +3.4 ps).

Second try, at commit 57c62e6
-----------------------------

From 03:48, from the start of the stage. ``eco.rpt``:

.. list-table::
   :header-rows: 1

   * - round
     - cells changed
     - setup at SS, routed
     - hold at FF, routed
     - pins over 110 ps, routed
   * - 1
     - 309 (53 upsized, 1 driver buffered: ``_44996_``), 539 nets
     - +5.4 ps
     - +2.1 ps
     - 7
   * - 2
     - 23 (2 upsized), 41 nets
     - +8.6 ps
     - +2.1 ps
     - 1
   * - 3
     - 4, 8 nets
     - +9.2 ps
     - +2.1 ps
     - 0

Hold is against B's 10 ps of uncertainty. In round 1 the repair used no
hold cell as a repeater, and the new step buffered the AO21x2 that had
held ``wire28635/A`` at 116 ps in the first try. After round 2 one pin
was over the limit on the extraction, ``place17606/A`` at 114.78 ps: a
BUFx4f, ``wire37221``, drives about 61 um to it, and round 3's repair,
on its estimate, left no pin over the limit. Its reroute left no miss in
any mode, and the stage ended after it at 06:32; fill and the GDS
followed by 06:33. On the stage's extraction: setup +9.2 ps at SS, hold
+2.1 ps at FF under 10 ps of uncertainty (4 endpoints under 5 ps), no pin
over 110 ps, clock pins at most 97.3 ps (``clock_split_3_0/A``; 95.1 ps
in A), no routing marker, 76,826 cells against A's 76,539, cell area
9,463.0 um2, hold buffers 4,671 (5.03% of cell area, none added by B).
The ``clk`` arrival at the registers spread over 115.0 ps at SS.
Its sign-off is run 35.
