Run 16: derivative's ECO stage stopped in its detailed route
============================================================

Run 16 routed the derivative again from run 15's clock tree (the same DEF
byte for byte) and went on into A's ECO stage, ``flow/msm_slice/eco.tcl``
under the derivative's settings, at commit 204d00e.

Round 1
-------

The test modes needed no hold repair (+12.1 ps at FF). The functional
session split three clock nets whose far loads read over 100 ps (4 ECO
clock buffers, among them the 277.6 ps net of two leaf buffers), then
repaired 708 transitions to 109.5 ps with 729 buffers in 640 nets and 86
resized cells, and 11 hold endpoints. After legalisation the figures were
+25.9 ps setup at SS and +12.0 ps hold at FF, with no slew violation on
the estimate. A's round 1 in run 11 changed 961 cells and rerouted 1,652
nets, the same scale.

The detailed route of the touched nets then stopped::

    Completing 40% with 3300 violations.
    [ERROR DRT-1231] Pin head_slot\[87\]_reg/SI does not have access point
    ECO: detailed route stopped on head_slot\[87\]_reg/SI, net _02679_ routed again (attempt 1)
    Completing 80% with 11393 violations.

The flow's retry (``detailed_route_retry`` in ``flow/lib/eco.tcl``) strips
that net's wires and starts the router again. The second attempt did not
converge. The same chain, run beforehand on a database rebuilt from run
15's DEF (not a project result, since the DEF loses the blockages'
softness and other details), met the same pin and ended its second
attempt at 19,227, then 4,697, and 4,268 violations after 25 passes, with
no progress over the last 20. A's own ECO stage in run 11 never took this
path: its reroute went from 842 violations to none in four passes.

The stage was stopped in its second attempt. It left no ECO database.

Cause, as far as read
---------------------

``head_slot[87]_reg`` abuts ``head_slot[93]_reg``, which drives its SI pin,
in a row of scan flops of the retry buffer's queue under the logic band's
dense centre. The pin had access in the route stage, so a cell that the
ECO placed or resized next to it took the last access point. Which cell
was not read, because the functional session saves nothing before it
routes. Why the retry then produced far more violations than the first
attempt was not found.

Next run
--------

* Keep the legaliser from abutting new and resized cells to their
  neighbours in the derivative's ECO (placement padding of a site each
  side, set only for the derivative), so that no pin loses its access.
* On a stop, strip the wires of every touched net again, not only the
  stopped pin's, before the retry.
* Save the legalised database before the reroute, so that a stop can be
  read.
