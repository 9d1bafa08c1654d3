Run 21: derivative's ECO with a new session after a stop
========================================================

Run 21 (commit 5f17af9) ran the derivative's ECO stage again on run 16's
route database. Each round reroutes only the nets of the new, resized and
moved cells, as A's ECO does. When the detailed route stops on a pin
without access point (DRT-1231), the session records the pin's net and
the routed nets at the pin's cell (a 3 um halo around it, and nets whose
pins span it) and ends; ``flow/msm_slice_compact/eco_openroad.sh`` runs
the step again in a new session, which strips the recorded nets as well
before its first detailed route. The earlier stages were taken as built
(``make -o``): the change touches only the ECO stages' inputs.

Round 1
-------

The repair was that of runs 16 to 20 (865 cells changed, 1,572 nets
touched). The first session stopped where runs 16 to 19 had::

    Completing 40% with 3418 violations.
    [ERROR DRT-1231] Pin head_slot\[87\]_reg/SI does not have access point
    eco_openroad.sh: session 1 stopped in the detailed route on head_slot\[87\]_reg/SI,
      382 nets recorded there, 381 in all; new session

The second session repeated the same repair, stripped the 1,572 touched
nets and the 381 recorded ones (1,953 in all), passed the point of the
stop, and routed clean in 30 minutes on 8 threads::

    violations after each pass   12,365  351  233  ...  2  0

On its extraction the round kept the route stage's timing
(``build/msm_slice_compact/eco/eco.rpt``; SS setup, FF hold, transitions
against the functional SDC's 150 ps)::

    round 1 before func   setup +25.9  hold +11.8  slew_violations 33
    round 1 routed func   setup +29.2  hold  +1.7  slew_violations  1

with 153 pins over 110 ps, against run 20's 753 after a reroute of the
whole block. One functional and two test-mode misses were left for
round 2.

Round 2
-------

Round 2 repaired the test modes' hold misses and the functional mode's
one transition (109 cells changed, 169 nets touched). Its first session
stopped on the same pin again; the second stripped the 383 nets recorded
there as well (552 in all) and routed clean (1,611 violations after the
first pass, then 5, 0). Round 2 left no miss, and the stage ended::

    round 2 before func   setup -16.6  hold +12.0  slew_violations 1
    round 2 routed func   setup  -1.1  hold +12.0  slew_violations 0
    round 2 routed shift  hold +8.5    round 2 routed capture  hold +9.7

with 56 pins over 110 ps. The hold buffers of the test modes cost the
functional mode 16.6 ps of setup on the estimate, and 1.1 ps (2.2 ps of
TNS) remains at SS on the flow's extraction. The ECO stage repairs hold
and transitions only; B's ECO, which follows on this database, repairs
setup after hold, under the 10 ps hold uncertainty and the 100 ps
transition target of the derivative's ECO constraints. Fill and the GDS
followed without error.

Clean rebuild of the earlier stages
-----------------------------------

A clean clone of commit ca80b83 (whose stage inputs up to the route are
those of this run) built the derivative's floorplan, placement, scan,
clock tree and route from its own empty build folder (the route stage in
6,074 s on 8 threads). Each of the five databases, and the route stage's
DEF, equals the working build's byte for byte, so the stages that this
run and runs 16 to 20 took as built are what a clean checkout builds.

Sign-off's reading of the ECO stage's final database
----------------------------------------------------

Sign-off (version 1.6d) was run on the derivative's A-level final
database (``build/msm_slice_compact/final/``, fill and GDS after the ECO
stage) with the derivative's configuration pointed at that folder, in a
scratch copy that is not committed. This is not the derivative's sign-off,
whose database is B's ECO on this one; it shows what B's ECO starts from.
Of the checks that had ended when this record was written:

* lock, size, structure, design, bench, placement, equiv, coverage,
  crossings, lvs, grid, gatesim, parasitics, corners, macros, power, rtl,
  routing, ir, drc and mutants passed; antenna and rebuilt were not
  applicable;
* IR drop 1.29% on VDD and 1.09% on VSS, static, over the 57 M9 pin
  shapes of each rail;
* DRC read 122 of the die's 609 windows of 10 um, with no marker in the
  judged rules; the other 487 windows were not checked;
* slack failed on one figure, setup at SS in ``func``: -1.1 ps
  (``u_retry_buffer.write_enable_reg/QN`` to
  ``u_retry_buffer.gen_queue[1].ring_slot[54][4]_reg/D``, 2 of 25,070
  endpoints, 2.2 ps in all), the flow's own figure to the tenth;
* electrical failed on transitions against the derivative's 110 ps: 56
  pins over at SS (worst ``place15864/A``, 146.5 ps), 6 at TT, 3 at FF,
  the same in every mode; the flow's extraction also counted 56.

Both misses are what B's ECO repairs: it holds every net to its 100 ps
constraint and repairs setup after hold.
