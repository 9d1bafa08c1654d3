Design review
=============

These are the findings of the plan's design reviews: a first review before
design work, a second one later, and a third of the compact derivative's
floorplan before its first run, each from the requirements and the plan
alone. Each row gives the case that broke the plan, its severity, the
fix now in the specification, and the test or run that covers it. Bench runs
are named by their plusargs in ``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - A blocked update takes the slot of an entry that issued in the same
       cycle, before that entry's point is read, or on the same edge as the
       read.
     - serious
     - A slot returns to the pool two cycles after its issue, after its read.
       The retry macro model returns X on a same-address read and write, and
       the wrapper asserts that it never happens.
     - bench ``test=hot``; the pipeline Murphi model
   * - A single age order with 8 examined entries gives only 0.88 to 0.91
       updates a cycle, because the head stalls on entries of the bank being
       written back.
     - serious
     - One age order per bank; the scheduler examines the oldest entries of
       the bank that is free for reading.
     - ``make model-throughput``; bench ``test=workload`` and the goal
       ``bench_updates_per_kcycle``
   * - A short core reset or a fabric reset mid-job breaks a toggle start
       and static settings.
     - serious
     - Four-phase start handshake; the core copies SCALARS when it takes the
       request; each reset alone has a stated outcome.
     - bench ``test=core_reset``, ``test=fabric_reset``,
       ``test=reset_sweep``
   * - BUSY lags the START write by two crossings, so a driver polling
       BUSY sees idle.
     - serious
     - BUSY is formed on the ``hclk`` side from the pending request and the
       synchronised acknowledge and active level; START and SCALARS writes
       while busy get ERROR.
     - bench ``test=registers``
   * - A synchronised fabric reset loses the first AHB transfer after
       release.
     - serious
     - ``hresetn`` is used directly as a synchronous reset.
     - bench ``test=fabric_reset``
   * - The core reset has no minimum length, and results of the neighbour's
       pipe can land after it.
     - serious
     - Minimum of 64 ``clk`` cycles; the neighbour shares ``rst_n``; the
       result check and writeback act only on valid window entries.
     - bench ``test=core_reset``
   * - A clock net built to 150 ps in A breaks B's 110 ps limit, and B
       freezes the tree.
     - serious
     - Every clock net of A is built to 110 ps at SS, set in the SDC with
       ``set_max_transition -clock_path``.
     - own clock-slew script on the final database at SS, TT and FF in
       every mode (run 33: passes, 95.1 ps at SS on sign-off's
       extraction; run 11 on the earlier RTL: 94.1 ps); the B stepping's
       sign-off holds every net, clock nets included, to 110 ps (run 35;
       its own clock-slew check: 97.3 ps at SS)
   * - The kit's bucket macro model ORs writes.
     - minor
     - Own model with replacing writes in every simulation.
     - every bench run (each bucket is written by the clear and again by
       updates)
   * - ``tlast`` and the job count are never related.
     - minor
     - The job ends on its count and ``tlast`` is checked on every transfer.
     - bench ``test=tlast``
   * - Placement-based stitching can put a synchroniser's first stage on a
       chain.
     - minor
     - Synchroniser flops (``u_sync_*``) stay out of the chains.
     - sign-off ``crossings`` after layout and the own scan-shift
       simulation through all 16 chains of the final netlist (both pass
       on run 33, and on run 11 of the earlier RTL)
   * - The early macro clock is only about 28 ps at FF.
     - minor
     - The offset is stated at FF and the remaining hold buffers are
       budgeted against B's 10% cap.
     - hold at FF in sign-off and the own hold-buffer share script (run
       33: hold met, 5.04% of cell area; run 11 of the earlier RTL:
       5.47%; run 35 for B: 5.02%)
   * - The retry macro draws about 5.5 mW, not 2 mW.
     - minor
     - The retry macros' clocks are gated by their enables, and the grid
       near them is sized for 5.5 mW.
     - sign-off ``ir`` (run 33: 1.06% on VDD and 1.17% on VSS, with the
       macros' power estimated; run 11 of the earlier RTL: 0.92%)
   * - Vias alone cannot join M6 to M8.
     - minor
     - M7 straps in the two thirds of M7 that are not reserved.
     - sign-off ``grid`` and the floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - A core reset alone aborts the job, but BUSY waits for a done that
       never comes; a fabric reset alone clears BUSY under a running job.
     - serious
     - BUSY is the pending request OR the synchronised acknowledge OR the
       synchronised core-active level, which the core clears at job end or
       reset.
     - bench ``test=core_reset``, ``test=fabric_reset``
   * - An early ``tlast`` is not seen, and the recovery discards the next
       job's points.
     - serious
     - ``tlast`` is checked on every transfer; each stream discards only up
       to its own next ``tlast``.
     - bench ``test=tlast``
   * - After a core reset the rest of the aborted job's streams is taken as
       the next job's data.
     - serious
     - Both ``tready`` outputs stay low until the next job runs, and the host
       restarts the sources first.
     - bench ``test=core_reset``
   * - ``tready`` falls asynchronously into sources that are not in reset.
     - serious
     - ``rst_n`` is synchronised on both edges and ``tready`` falls only on a
       ``clk`` edge.
     - bench ``test=tready_edge``
   * - The release of ``hresetn`` is not timed in ``func``.
     - serious
     - ``hresetn`` has the AHB-Lite input budget against ``hclk`` in the SDC
       and in the specification's limits file (0 to 1.1 ns in ``func``).
     - ``signoff --early`` (``sdc``, ``constrained``) in CI; ``slack`` in
       ``func`` at the first full run

Compact derivative review
-------------------------

The derivative's floorplan budget and margins (*Figurine-MSM slice
specification*, "Compact derivative") were reviewed before its first run,
from the requirements and the plan alone, one side on geometry and routing
and one on timing and power.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - The write-data pins lie 39 to 76 um from the channel end of the macro
       edge, so the longest write-data net runs about 100 um. On
       minimum-pitch M3 it misses 100 ps at its far pin whatever drives it,
       so sizing alone cannot repair it.
     - serious
     - The specification gives the pin positions and the length, and relies
       on the transition repair of the placement and route stages to put a
       repeater part way down the pin channel, as it did in A.
     - sign-off ``electrical`` on the derivative's final database
   * - The ECO target of 100.1 ps rests on a gap of at least 5.2 ps between
       the flow's extraction and sign-off's, read at one pin, so it bounds
       the gap from below only and cannot promise 3 ps everywhere.
     - serious
     - The ECO's rounds run until no pin is over 100 ps on the flow's
       extraction, not 110 ps, and the margin is judged by sign-off's
       ``electrical`` check: a pin over 107 ps tightens the ECO's limit and
       the ECO stage is run again.
     - sign-off ``electrical`` and its worst pins in the derivative's run
       record
   * - B's ECO freezes the clock tree, so a clock pin that the tree leaves
       near 110 ps cannot get its 3 ps.
     - minor
     - The tree is A's stage; run 33's clock pins read 95.1 ps at SS on
       sign-off's extraction. A clock pin over 107 ps is mended in the tree
       stage.
     - own clock transition check on the derivative
   * - The derivative's floorplan starts at 54.9%, not A's 47%, which a
       check on A's figure would fail.
     - minor
     - The derivative's settings carry its own starting utilisation, which
       the floorplan and utilisation checks read.
     - floorplan check in CI; own utilisation check
   * - An M7 strap pattern on A's reserve pitch would fall into the
       derivative's stripes, which repeat every 25.92 um.
     - minor
     - None needed: the grid generator lays M7 straps only where the
       reserve leaves room. The derivative's floorplan has 3,825 M7 supply
       shapes, none in the reserve, the nearest 0.11 um from it.
     - own M7 check and the views' reserve check on the derivative
   * - M2 has six free tracks a row, not seven, so the 30 um datapath
       channel offers about 1,160 tracks, not 1,210, and stands at 76% if
       its wires stay in it.
     - minor
     - Figures corrected. The first run stops at global route if the
       channel's mouth at the port strip reads over 80% on any layer.
     - the derivative's global-route congestion in its first run record
   * - The retry channel is 9.20 um by the pitch, 9.24 um once snapped, and
       the snapping moves the channels against their stripes.
     - minor
     - Figures corrected. Each stripe stays 0.12 um to 0.48 um inside its
       channel.
     - floorplan check (reserve stripes and retry channels)
   * - The die is 1.392 tall to 1 wide; only the core is 1.400.
     - minor
     - The specification states the ratio on the core, as for A.
     - floorplan check (aspect ratio of the core)
   * - The bucket pins on the east edge stand 10.9 to the micron, not the
       edge's average of 9.1.
     - minor
     - Figure corrected: one pin every 3.8 M4 and 2.5 M6 tracks, still
       over two-track spacing.
     - sign-off ``routing`` and ``drc`` on the derivative
