Run 23: the derivative's B ECO with its own script
==================================================

Run 22 stopped after three rounds with 7 pins over the 100 ps target, and
read two causes in its rounds (``runs/22-compact-b-eco.rst``):

* two buffer hops across bank 1 (``wire27633`` to ``wire27632`` and
  ``wire26668`` to ``wire26667``, 46.8 and 47.7 um between the pins)
  whose drivers the drive ladder had upsized. Each change routed the net
  again with the round's other nets, and the new routes went round the
  macros on M2 to M4, 114.3 and 152.8 um long, where the route stage had
  run them mostly on M5 and M6. They read 150.5 and 143.1 ps;
* nets driven by a hold cell (``HB1xp67``) that the repair had taken as a
  repeater, which read 118.5 ps (round 2, ``wire37148``) and 119.4 ps
  (round 3, ``wire37137``) on extraction after the repair had estimated
  them under the target. Run 22's round-3 database holds 94 such
  ``wire`` and 80 ``load_slew`` repeaters, against 17 and 13 in the
  route stage's.

What changed
------------

The derivative now runs B's script through ``flow/msm_slice_compact/b_eco.tcl``
(commit 22ff7f3, with a0dadfd's fix of its wire length), which is an
input of the derivative's B stage only (``B_SCRIPT`` in ``mk/b.mk``; A's
and B's prerequisite lists are the same as before). B's script itself is
unchanged. The file

* keeps ``repair_design`` off the hold cells: they are dont_use during
  each call and free again for the hold repair after it;
* after the reroute of each round, routes again alone the nets that it
  took far round (wire more than twice the half perimeter of the pins and
  at least 30 um longer), among the nets it routed and those at pins over
  the target before it; every other wire stays in place;
* runs at most five rounds (``B_ROUNDS`` in ``mk/compact.mk``), since
  run 22's third round ended the stage with 7 pins left.

Probe on run 22's round-3 database
----------------------------------

Before the run, the cure was tried outside the make on the copy of
run 22's round-3 database and extraction kept outside the project:

* Stripping the two hop nets alone and routing them again (global route
  with the flow's settings, then detailed route, 8 threads, 22 min) gave
  guides straight across on M6 and wires of 49.1 and 53.1 um, 39.8 and
  45.1 um of them on M6.
* Its selection on that database, in a session that loads the file's
  procedures without running B, found four nets at pins over 100 ps
  (``net27631``, ``net26666``, ``net37135``, ``_04828_``) and took the
  two hops as far round (114.3 um for 46.8 um, 152.8 um for 47.7 um).
* A functional step of B's script through the new file, as a round 4 on
  that database (scratch build folder): the repair left 2 pins over on
  its estimate, the reroute of its 10 nets ran, then the two hops were
  routed again alone in the same session, and no net stayed far round
  (``detoured_nets 2``, ``detoured_nets_after_alone 0``). On the new
  extraction::

      round 4 repaired func setup +17.3  hold +3.7   slew_violations 2
      round 4 routed func   setup +17.3  hold +3.7   slew_violations 0

  with no DRC marker. ``wire27632/A`` read 25.6 ps and ``wire26667/A``
  25.7 ps at SS, and no pin was over 104 ps. The second detailed route of
  the session converged as the one in a new session had (16 violations
  after its first pass, then 2 and 0, against 16, 1 and 0).

The probe's round 4 stands on run 22's database, which no make rebuilds;
it is not a result of the flow. Run 23 is that flow from the start of
B's ECO.

The run
-------

Run 23 is ``make THREADS=8 compact-b-eco`` at a0dadfd in the working
build, from run 21's final database (the stages before it were up to
date; their databases are byte for byte those of the clean clone's
rebuild). A clean clone of the same commit ran the same stage as part of
``make signoff``, about 80 minutes behind, and was stopped with it.

Round 1: the test modes needed no hold repair. The functional session
repaired the 1,767 pins over 100 ps and setup::

    round 1 before func   setup -1.1   hold +7.0   slew_violations 1767
    round 1 repaired func setup +36.2  hold +2.1   slew_violations 2

(run 22: +12.9 ps and +4.0 ps; the repair now buffers with BUFx cells
where it took hold cells before). Its detailed route stopped on a pin
without access point in three sessions, each in the router's third pass,
and routed clean in the fourth with 1,084 recorded nets stripped besides
the round's 2,242::

    session 1   u_scheduler.busy[450]_reg/SI                 457 nets recorded
    session 2   u_ingest.u_scalar_buffer.skid_data[206]_reg/SI, then
                u_scheduler.busy[256]_reg/SE in the same pass    263
    session 3   u_scheduler.busy[256]_reg/SE                 367

Session 2's log names two stopped pins, but the session recorded the
nets at the first only, so session 3 stopped on the second: one session
(about 35 minutes) lost. The nets that the route took far round were 55
(the worst ``net27671``, 154.0 um for 39.7 um between its pins). Their
second route, alone, held at 2 violations from its third pass to its
64th and ended with them: two M2 spacing markers of ``net36168`` against
the edge of bank 1's slice-4 macro. Of the 55, 33 were still far round.
The round ended (1,316 cells changed, 86 upsized, 3,326 nets routed
again, the largest move 20.1 um) with::

    round 1 routed func   setup +37.9  hold -0.8   slew_violations 119
    clock_slew_max_ps 127.2 at clock_split_16_1/A
    drc_markers 2

Why the run was stopped
-----------------------

Round 2 had started when the run was stopped, since it could not end
clean:

* The clock pin ``clock_split_16_1/A`` read 127.2 ps (93.8 ps at most on
  any clock pin at the end of run 21's ECO stage, the flow's figure). Its net, the trunk
  ``clknet_6_15_0_clk``, was among the nets recorded at the stops: the
  nets recorded at a stopped pin include those whose pins span the box
  round it, and a session outside the flow on the round's legalised
  database finds 14 and 15 clock nets, trunks among them, at the first and
  third stopped pins. Routed again, the trunk ran 101.5 um on M5 and
  38.0 um on M4 where the route stage had put 91.2 um on M7 and 32.6 um
  on M6. B freezes the clock tree and repairs no clock pin, so no later
  round could mend it.
* The two markers were left by the second route, and B's rounds count
  transition and hold misses, not markers.
* 44 pins were over 107 ps, the worst ``place22344/A`` at 177.0 ps,
  ``place16612/A`` 155.1 ps and ``place16356/A`` 138.6 ps (a timing
  session on the round's database and extraction at SS under the
  derivative's functional SDC; 117 pins over 100 ps there).

Copies of round 1's database and extraction were kept outside the
project for the next probe.

Next
----

``flow/msm_slice_compact/b_eco.tcl`` at c8e01e0:

* records the nets at every pin that a stopped route names, and never a
  clock net;
* routes alone only the nets at pins over the target before the reroute
  whose wires go far round (on round 1's database: 48 such nets, 10 of
  them far round), since routing all 55 far-round nets of the round
  alone shortened 22 and left markers;
* routes again once more the nets at any marker the reroute leaves, and
  stops the session if a marker remains.

A session outside the flow that loads the procedures on round 1's
database checked the selection (48 slow nets, 10 far round), the stopped
pins read from session 2's log (both), the nets recorded at them (no
clock net; 257 of 267 and 486 of 501 nets kept) and the nets read from the
markers (``net36168``).

The script was then run as round 2 on round 1's database (test and
functional steps, scratch build folder outside the project). The test
modes mended the one hold miss (+2.4 ps at FF). The functional repair
left 5 pins over on its estimate, and its route of 286 nets ran in one
session with no stop, at 3 violations from its fifth pass and clean at its
58th (47 minutes with the global route). No slow net was left far round, and no marker
remained::

    round 2 repaired func setup +37.9  hold +2.4   slew_violations 5
    round 2 routed func   setup +37.7  hold +2.4   slew_violations 8
    clock_slew_max_ps 127.2 at clock_split_16_1/A
    drc_markers 0

The clock pin is round 1's, and this database keeps it: the probe shows
the new steps at work, not a database to go on from. The next run of
the stage starts from the beginning of B's ECO.
