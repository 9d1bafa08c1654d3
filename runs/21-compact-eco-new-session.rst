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
