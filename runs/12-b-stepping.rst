Run 12: B stepping on run 11's database
=======================================

The B stepping (``eco/msm_slice_b.tcl``, ``make b-gds``) starts from the
final A database of run 11, with its fill taken out and extracted again,
under B's SDCs: every net at most 110 ps and 10 ps of hold uncertainty.
The clock tree's cells and nets are dont_touch, and no sequential cell may
be chosen, so flops keep their size. The rounds are those of the A
stepping's ECO stage, with transitions repaired to 104.5 ps and hold with
2 ps of margin.

Starting point
--------------

The A database under B's SDCs, on its own extraction:

.. list-table::
   :header-rows: 1

   * - mode
     - hold WNS at FF
     - setup WNS at SS
     - pins over 110 ps
     - hold misses
   * - ``shift``, ``capture``
     - +7.0 ps
     - -
     - 22
     - 0
   * - ``func``
     - +7.0 ps
     - +59.8 ps
     - 22
     - 0

The A stepping left the room it was built for: no hold endpoint misses at
10 ps of uncertainty, and 22 pins over 110 ps.

First try
---------

At commit 8867dc0. Round 1 repaired no hold endpoint in the test modes
(none missed) and in ``func``::

    [INFO RSZ-0034] Found 192 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 250 buffers in 190 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.

253 cells were new, resized or moved (at most 18.8 um), 426 nets were
routed again in 39 minutes (2,302, 63, 35, 1, 1, 0 violations). On the new
extraction: setup +20.9 ps at SS (two of B's buffers landed on the ingest
path from ``u_ingest.point_last_scalar_reg``), hold +5.0 ps at FF, and 17
pins still over 110 ps, the worst::

    wire36711/A                           110.00  142.62  -32.62 (VIOLATED)
    place16994/A                          110.00  140.73  -30.73 (VIOLATED)
    _62208_/B                             110.00  133.92  -23.92 (VIOLATED)

Each is a single load 40 to 50 um from a BUFx3 or BUFx6f. Round 2 found 36
such nets and left 15 of them: the repair plans its buffers on its own
wire estimate, by which these nets pass, so it repeats the same choice on
every round. The try was stopped in round 2.

Fix: after the repair, every driver of a pin still over the limit that is
a buffer or an inverter moves two sizes up its ladder, for at most three
passes, before legalisation.

Second try
----------

With the sizing of commit "B stepping: drivers that the repair leaves over
110 ps are sized up". Round 1
found the same 192 transitions, inserted the same 250 buffers, and then
sized up 18 drivers; one pin was left over 110 ps on the estimate. 268
cells were new, resized or moved (at most 18.8 um) and 456 nets were
routed again (2,746, 85, 47, 4, 4, 0 violations). On the new extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - before B
     - first try, round 1
     - second try, round 1
   * - setup WNS at SS, ``func``
     - +59.8 ps
     - +20.9 ps
     - +19.3 ps
   * - hold WNS at FF, 10 ps uncertainty, every mode
     - +7.0 ps
     - +5.0 ps
     - +5.0 ps
   * - pins over 110 ps
     - 22
     - 17
     - 8
   * - hold misses
     - 0
     - 0
     - 0

The worst of the eight after routing::

    place17490/A                          110.00  154.81  -44.81 (VIOLATED)
    place17003/A                          110.00  151.32  -41.32 (VIOLATED)
    wire36711/A                           110.00  138.46  -28.46 (VIOLATED)

Two of them are new: the rerouted nets came out longer than the estimate
that the sizing judged them by, and ``wire36711/A`` improved by only 4 ps,
so a driver two sizes up is not always enough.

Round 2 (the steps of ``make b-eco`` run one by one from round 1's
database, since the session that ran round 1 ended during round 2; the
script and its inputs were those of commit 2bf4424). On round 1's
extraction the test modes had nothing to repair. In ``func``::

    [INFO RSZ-0034] Found 32 slew violations.
    [INFO RSZ-0038] Inserted 34 buffers in 32 nets.
    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0098] No setup violations found

after which one driver was sized up and none was left over 110 ps on the
estimate. 35 cells were new, resized or moved (at most 18.5 um) and 61
nets were routed again in 24 minutes (ending with 0 violations). On the
round's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - before B
     - round 1
     - round 2
   * - setup WNS at SS, ``func``
     - +59.8 ps
     - +19.3 ps
     - +19.5 ps
   * - setup WNS at SS, ``shift`` and ``capture``
     - +640.8 ps
     - +641.1 ps
     - +640.9 ps
   * - hold WNS at FF, 10 ps uncertainty, every mode
     - +7.0 ps
     - +5.0 ps
     - +5.0 ps
   * - hold WNS at SS, every mode
     - +23.0 ps
     - +23.0 ps
     - +23.0 ps
   * - pins over 110 ps, every mode
     - 22
     - 8
     - 0
   * - hold misses, every mode
     - 0
     - 0
     - 0

The round reported ``func_misses 0`` and ``test_misses 0``, so the stage
ended after two rounds. The flow's figures of the B database: 0 detailed
routing markers, 76,726 cells (A: 76,441), cell area 9,779.3 um2, 5,076
hold buffers with 5.47% of the standard-cell area, clock transitions at
most 94.1 ps (``macro_relay_13_b/A``), ``clk`` insertion 280.6 to 419.2 ps
at SS. ``make b-gds`` then wrote the final database and GDS
(``build/msm_slice_b/final/``), and ``make signoff-b`` judged them (see
below).

Sign-off of B
-------------

``make signoff-b SIGNOFF_FLAGS=--record SIGNOFF_THREADS=5`` at commit
efc5563, in the working build, on the database and GDS of round 2 (the
script and SDCs of commit 2bf4424, unchanged since), gave::

    SIGNOFF PASS msm_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

in 1 h 51 min, and wrote B's figures to ``runs/signoff.csv``. Checked there
that B's limits were the ones held: the timing sessions' SDC carries
``set_max_transition 0.110000`` on the design and ``-clock_path`` on both
clocks, and 10 ps of hold uncertainty on both clocks.

.. list-table::
   :header-rows: 1

   * - check
     - B's figure
   * - ``frozen``
     - logic, clock tree, ports, pins, pin order and outline: 0 changes
       against run 11's final A database; 285 cells added, 0 removed, 18
       resized, 3 moved, 542 nets rerouted
   * - ``goals``
     - ``cells_moved`` 3 (at most 2,293); die area 69,707 um2 (at most
       70,000); 994 updates per kcycle (at least 900)
   * - ``electrical``
     - 0 pins over 110 ps in every mode and corner; worst
       ``wire35331/A``: 109.7 ps at SS, 105.6 ps at TT, 103.9 ps at FF
   * - ``slack``
     - setup +19.5 ps at SS in ``func`` (``u_ingest.point_last_scalar_reg``
       to ``u_ingest.stage_y_low[118]_reg/D``); hold +5.0 ps at FF in
       ``func`` (``u_writeback.write_data[994]_reg`` to bank 0's
       ``wd_in[98]``), +23.0 ps at SS
   * - ``clocks``
     - port skew 44.9 ps at SS for ``clk`` (at most 50), 2.6 ps for
       ``hclk``
   * - ``ir``
     - 0.92% on VDD and on VSS at 227.9 mW
   * - ``equiv``, ``rtl``, ``drc``, ``lvs``
     - pass

The three moved cells were named later by comparing every instance of
run 11's and run 12's final databases (fill and taps included). Each was
also resized, and the legaliser shifted it to make room:

.. list-table::
   :header-rows: 1

   * - cell
     - in A
     - in B
   * - ``_69106_``
     - NAND2x1 at (50.760, 256.230) MX
     - NAND2x2 at (50.706, 255.960) R0
   * - ``place24480``
     - BUFx3 at (193.806, 41.580) R0
     - BUFx4f at (193.698, 41.580) R0
   * - ``wire28482``
     - BUFx6f at (73.656, 85.050) MX
     - BUFx24 at (71.766, 85.050) MX

No macro or flop moved. Sign-off's ``frozen`` check keeps ``logic`` and not
``placement`` for B, because cells may move, so it does not hold macros and
flops to A's places. The own check ``scripts/check_frozen_place.tcl`` (run
by ``make signoff`` on B) does: on run 12's database all 24 macros and
11,133 flops and clock gates keep A's master, place and orientation. It
fails on ``tests/cases/frozen_place``, where one flop is moved and one macro
turned.

The own checks (``make own-checks LEVEL=b``, run by the same target) all
pass: 16 scan chains of 11,121 flops shift through B's final netlist; the
four-state reset simulation (on the synthesis netlist, which A and B
share); clock pins at most 94.1 ps at SS, 90.2 ps at TT and 89.2 ps at FF
in every mode on sign-off's extraction; SLVT 2.4% (1,617 of 66,031 cells);
hold buffers 5.46% of standard-cell area (5,076 cells); M7 reserve free of
signal wires. The utilisation check reads the placed A database, which B
does not change (49.18%); sign-off gives B's final utilisation as 50.62%.

Weakness: the worst data pin, ``wire35331/A``, is 0.3 ps under the 110 ps
limit at SS on sign-off's extraction (the flow's extraction, by which the
stage ended, found no pin over 110 ps; its figure for this pin was not
read). A B database rebuilt with any change to the ECO may cross the limit
there.
