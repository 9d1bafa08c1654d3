Run 22: B's ECO on the derivative
=================================

Run 22 runs B's ECO script, ``eco/msm_slice_b.tcl``, on run 21's final
database under the derivative's ECO constraints
(``flow/msm_slice_compact/constraints/``: B's SDCs with every net held to
100 ps, which with the script's 5% margin repairs to 95 ps, and 10 ps of
hold uncertainty), in ``build/msm_slice_compact/b_eco/``, with the
derivative's reroute of run 21 and its new session after a stop. It
followed run 21 in the same make (commit 5f17af9).

Round 1
-------

The test modes needed no hold repair (+3.5 ps and +4.7 ps at FF under
10 ps of uncertainty). The functional session found 1,767 pins over
100 ps, repaired them and setup (1,311 cells changed, 86 upsized by the
script's drive ladders, 2,687 nets routed again, the largest move
20.0 um), and reached::

    round 1 before func   setup -1.1   hold +7.0   slew_violations 1767
    round 1 repaired func setup +12.9  hold +4.0   slew_violations 2

The first session's detailed route stopped in its third pass (12,771,
then 457 violations) on another scan pin::

    [ERROR DRT-1231] Pin u_ingest.slot_point\[0\]\[207\]_reg/SI does not have access point

and recorded 451 nets there. The second session repeated the repair,
stripped those nets too, and routed clean in 36 minutes on 8 threads
(14,785 violations after the first pass, then down to 0). On the new
extraction::

    round 1 routed func   setup +16.3  hold +3.6   slew_violations 197

so 197 pins stayed over 100 ps (the worst, ``wire27632/A``, at 120.3 ps)
for round 2, which was running when this record was written.
