Run 42: every level built again after the working build was lost
================================================================

The machine of runs 40 and 41 was shut down after 05:00 and its working
build went with it. From 05:20 the stages were built again from the
committed files in a new working build, at eight threads each: synthesis
(55 s, 47,165 cells, as before), then A (``make THREADS=8 gds``) and the
derivative (``make THREADS=8 compact-gds``) side by side, then each
level's B stage (``make THREADS=8 b-gds`` and ``make THREADS=8 compact``)
as soon as its final database and GDS stood. The flow is that of commit
7914e57 for every stage before the B stages; the B stages run through
``flow/lib/b_stage.sh`` (commits 23606b8 and 65c9496), which changes how
the sessions are started and taken up again, not what they do.

CI (``.ci/run`` in a clone of commit 23606b8 with an empty HOME) passed
from 05:23 to 05:48 beside the two flows.

Same results at a fixed thread count
------------------------------------

Each stage that was read gave the figures of the run whose database it
replaces:

.. list-table::
   :header-rows: 1

   * - level and stage
     - this run
     - earlier run
   * - A, placement, setup with ideal clocks
     - +79.9 ps
     - +79.9 ps (run 32)
   * - A, ECO stage (2 rounds): setup at SS, hold at FF, cell area,
       hold-buffer share
     - +1.8 ps, +12.1 ps, 9,427.5 um2, 5.05%
     - +1.8 ps, +12.1 ps, 9,428 um2, 5.05% (run 32)
   * - derivative, placement
     - +76.8 ps
     - +76.8 ps (run 32)
   * - derivative, route: setup at SS, hold at FF, pins over 110 ps
     - +28.5 ps, -0.0 ps, 1,593
     - +28.5 ps, -0.0 ps, 1,593 (run 36)
   * - derivative, ECO stage (2 rounds): setup, hold, pins over 110 ps,
       hold buffers
     - +6.2 ps, +12.0 ps, 65, 5,288
     - +6.2 ps, +12.0 ps, 65, 5,288 (run 36)

A's final database and GDS stood at 08:50, the derivative's at 08:59.
A's database was not signed off again in this run: run 33's sign-off and
run 41's release-mode run were of a database with the same figures at
every stage read here, but the two databases were not compared file for
file, since the earlier one is lost.

B stages
--------

A's B stage began at 08:50 and the derivative's at 08:59, side by side.
In B's first make the stage's rule named B's own final database where A's
belongs; make dropped it as circular, and the stage ran only because A's
GDS had ended first. Commit 65c9496 mends the rule; the derivative's
stage already ran under the mended one.

The rounds read so far repeat the earlier runs' exactly
(``eco.rpt`` of each stage, routed figures on the flow's extraction):

.. list-table::
   :header-rows: 1

   * - stage and round
     - this run
     - earlier run
   * - B, round 1 (08:50 to about 09:45)
     - 309 cells changed (53 upsized, 1 driver buffered), 539 nets;
       setup +5.4 ps, hold +2.1 ps, 7 pins over 110 ps
     - the same (run 34, second try)
   * - derivative, round 1 (08:59 to about 10:25)
     - 1,244 cells changed (84 upsized, 1 driver buffered), 2,134 nets;
       setup +5.8 ps, hold +3.1 ps, 70 pins over 110 ps
     - the same (runs 36 and 39)

   * - B, round 2
     - 23 cells changed (2 upsized), 41 nets; setup +8.6 ps, hold +2.1
       ps, 1 pin over 110 ps
     - the same (run 34)
   * - B, round 3 (to 11:23)
     - 4 cells changed, 8 nets; setup +9.2 ps, hold +2.1 ps, no pin over
       110 ps, no miss in any mode
     - the same (run 34)
   * - derivative, round 2 (to about 11:55)
     - 123 cells changed (39 upsized), 224 nets; setup +9.3 ps, hold +3.1
       ps, 7 pins over 110 ps
     - the same (run 40)

B's stage ended after round 3 (``func_misses 0``, ``test_misses 0``), and
its fill and GDS stood at 11:26. Each finished round's database,
extraction and reports were kept in the stage's ``resume`` folder, so
that a later make takes a stage up at its next round. At 12:00 the
derivative had finished round 2 and was in round 3's func step; a later
make starts from round 3. Run 40 gives what is expected next: round 3
with one setup miss of -3.2 ps, which the mended end test counts, so a
round 4 follows.
