Run 24: the derivative's B ECO from its start, with the script of c8e01e0
==========================================================================

Run 23 was stopped in its second round, and its record names three causes:
a clock trunk recorded at a stopped pin and routed again onto M4 and M5
(127.2 ps at its sink), a second stopped pin that the session named but did
not record, and two markers left by routing all far-round nets again alone
(``runs/23-compact-b-eco-detours.rst``). ``flow/msm_slice_compact/b_eco.tcl``
at c8e01e0 answers all three; a probe of it as round 2 on run 23's round-1
database routed in one session with no marker.

The run
-------

Run 24 is ``make THREADS=8 compact-b-eco`` at 9c3ea5b in the working build,
from run 21's final database (the stages before B's ECO were up to date,
and the make started at B's first step). A clean clone of the same commit
ran the same stage, as part of ``make THREADS=8 signoff``, beside it.

Round 1
~~~~~~~

The test modes needed no hold repair. The functional repair took the
1,767 pins over 100 ps to 2 on its estimate, as in run 23::

    round 1 before func   setup -1.1   hold +7.0   slew_violations 1767
    round 1 repaired func setup +36.2  hold +2.1   slew_violations 2

Its reroute of 2,242 touched nets stopped on a pin without access point
(DRT-1231) in three sessions, each about ten minutes into the router's
passes, and routed clean in the fourth with 1,367 recorded nets stripped
besides the round's own::

    session 1   u_scheduler.busy[450]_reg/SI                  443 nets at it
    session 2   u_ingest.slot_point[0][207]_reg/SI            327 (768 in all)
    session 3   u_ingest.u_scalar_buffer.skid_data[206]_reg/SI 253 (1,367)
    session 4   routed, 0 violations

Each log named one stopped pin, and no clock net was recorded. Two slow
nets came out far round and were routed again alone (``net27631``,
138.2 um for 46.8 um between its pins, one of run 22's two bank-1 hops;
``net26897``, 95.3 um for 46.2 um); after it neither was far round, and no
marker remained. The fourth session took 4,412 s, 4,290 s of it in detailed
routing; the functional step's four sessions together ran from 03:10 to
06:26. The round changed 1,316 cells (86 upsized, the largest move
20.1 um) and routed 3,609 nets again.

On the round's extraction (check step)::

    setup +39.0 ps at SS, hold +2.1 ps at FF (10 ps uncertainty)
    pins over 100 ps: 143 in func, 286 in the test modes
    pins over 110 ps: 63
    clock_slew_max_ps 92.8 at clkbuf_leaf_701_clk/A
    drc_markers 0

The clock pins stayed within the route stage's figures (93.8 ps at most
after run 21's ECO stage), which run 23's first round had not.

Round 2
~~~~~~~

No hold repair in the test modes. The functional repair took the 143 pins
to 12 on its estimate, and its reroute of 352 nets ran in one session with
no stop (2, 6 and 0 violations in its last passes). One slow net came out
far round, the other bank-1 hop ``net26666`` (142.5 um for 47.7 um), and
was routed again alone; no net stayed far round and no marker remained.
The session took 4,925 s; the round changed 201 cells (60 upsized, the
largest move 16.1 um). On the round's extraction::

    setup +39.1 ps at SS, hold +2.1 ps at FF
    pins over 100 ps: 6 in func, 12 in the test modes
    pins over 110 ps: 3
    clock_slew_max_ps 91.5 at clkbuf_leaf_665_clk/A
    drc_markers 0

Round 3
~~~~~~~

No hold repair in the test modes. The functional repair took the 6 pins
to 0 on its estimate, changing 17 cells (1 upsized, the largest move
18.5 um); its reroute of 29 nets ran in one session with no stop (21, 5
and 0 violations in its last passes) and left no slow net far round. The
session took 2,508 s. On the round's extraction the stage ended::

    round 3 routed func     setup +39.1  hold +2.1   slew_violations 0
    round 3 routed shift    hold +2.1    slew_violations 0
    round 3 routed capture  hold +2.1    slew_violations 0
    func_misses 0, test_misses 0 (no pin over 100 ps in any mode)
    clock_slew_max_ps 91.5 at clkbuf_leaf_665_clk/A
    drc_markers 0
    hold buffers 5,199, 528.4 um2, 5.47% of the standard-cell area of 9,655.0 um2

The stage ran from 03:07 to 08:46 (5 h 39 min), 3 h 16 min of it in
round 1's four sessions. Its figures are the flow's, on its own
extraction; the sign-off figures of this database come from the
derivative's sign-off run, which follows its fill and GDS stages.

Clean clone
~~~~~~~~~~~

The clean clone's run of the stage, beside it at the same thread count,
went through the same stops and rounds and ended at 08:39. Its B ECO
database and its final database, DEF and netlist (``make compact`` then
ran the fill and GDS stages in a minute each) are byte for byte those of
the working build. Its ``make signoff`` was stopped as it started the
sign-off runs, since the derivative's ``record`` check has no row to
compare with until the first ``--record`` run is committed.

What it decided
---------------

* The three changes of c8e01e0 held in the flow: no clock net was
  recorded, each stopped pin was recorded in the session that named it,
  the far-round slow nets (two in round 1, one in round 2) were routed
  on their own, and no marker was left in any round.
* The stops on pins without access point remain: three in round 1, on
  three different scan inputs, none in rounds 2 and 3. They cost about
  40 minutes each and are routed round, not cured. Run 23's first round
  stopped on ``busy[450]`` and ``skid_data[206]`` too.
* B's ECO stage runs as one make target, so a stop of the machine within
  its rounds starts it again from its first step.
