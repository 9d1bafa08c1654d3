Run 40: the derivative's B stage of run 39, taken up again at round 2
=====================================================================

Run 39's make stopped with its session in round 2's func step, during
the route of four far-round nets alone. The files of the stage were
intact: round 1's routed database, extraction and reports, and round 2's
test-step database. From 02:01 the stage went on in the working build
from round 2's func step, with the commands of the B recipe in
``mk/b.mk`` (same script, commit 1b110dc, same environment, eight
threads). Before that, round 2's lines that the stopped session had
written were taken out of ``eco.rpt`` and ``detours.rpt``, so that each
report holds each round once. The earlier stages are run 36's.

Rounds
------

``build/msm_slice_compact/b_eco/eco/eco.rpt``, routed figures on the
flow's extraction (round 1 is run 39's, identical to run 36's):

.. list-table::
   :header-rows: 1

   * - round
     - cells changed
     - setup at SS, routed
     - hold at FF, routed
     - pins over 110 ps, routed (all corners)
     - far-round nets routed alone
   * - 1
     - 1,244 (84 upsized, 1 driver buffered), 2,134 nets
     - +5.8 ps
     - +3.1 ps
     - 70
     - 2, none far round after
   * - 2
     - 123 (39 upsized, 1 repeater), 224 nets
     - +9.3 ps
     - +3.1 ps
     - 7
     - 4, none far round after
   * - 3
     - 15 (9 upsized), 27 nets
     - -3.2 ps
     - +3.1 ps
     - 0
     - 0

Round 2's func step ran from 02:01 to 03:32, its check step to 03:35;
round 3 took 03:35 to 04:15. In round 2 the four far-round nets
(``net36692`` 106.1 um for 43.1 um between its pins, ``net27256``
106.4 for 44.2, ``net22774`` 91.5 for 37.7, ``net28195`` 104.7 for
49.0) were routed again alone and none stayed far round. The pins left
after round 2 were ``place16726/A`` (153.6 ps), ``wire36211/A`` (134.8)
and ``place23407/A`` (115.1). Read on round 2's database, each is a
two-pin net of 44 to 50 um from the third pin channel to the fourth,
across bank 2, routed 91 to 109 um, mostly on M2 and M3. Round 3's
drive ladder took them under the target.

Round 3 ended with no transition or hold miss in any mode, so the
recipe's end test ended the stage, but setup at SS in func read -3.2 ps
on one endpoint (TNS -3.2 ps)::

    Startpoint: u_bank_array.read_bank_reg
    Endpoint: adder_req_bucket[210]_reg
    ...
    1 16.8 60.9 74.2 1154.7 v place16748/Y (BUFx3_ASAP7_75t_L)
    ...
    -3.2   slack (VIOLATED)

This is the weakness listed in the README: the end test counted
transition and hold misses only.

Mend and round 4
----------------

Commit 7914e57 makes the derivative's B script count setup misses in
the rounds' reports as well (``flow/msm_slice_compact/b_eco.tcl``,
``misses``). The count is written to the round reports only and changes
no database, so rounds 1 to 3 are the same under it, and round 3's
report would read ``func_misses 1``; its ``round_3.rpt`` here is the
earlier script's (``func_misses 0``). The stage went on at round 4 from
04:32 with the mended script, after the script's content hash was
brought up to date in the build, as make does first.

Round 4's test step began at 04:32 and its func step at 04:36. After
its repair, before the reroute, the func step read setup +7.2 ps at SS,
no transition miss and no hold miss. The session's machine was shut
down during that reroute, after 05:00, and the working build went with
it, so round 4's routed figures were never read and no database of the
stage is left. The derivative is built again from the start in run 42.
