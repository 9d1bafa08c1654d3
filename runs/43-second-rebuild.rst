Run 43: every level built a second time; A signed off with ``--record``
=======================================================================

The working build of run 42 was gone again: this machine started with
no build folder. From 15:31 every stage was built again from the
committed files of commit e8b412a in a new working build, at eight
threads each: synthesis (47,165 cells, as before), then A (``make
THREADS=8 gds``) and the derivative (``make THREADS=8 compact-gds``)
side by side. As soon as A's GDS stood (19:03), B's stage (``make
THREADS=8 b-gds``) and A's sign-off (``make THREADS=8 signoff-level
LEVEL=a SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8``) began side by side,
and the derivative's B stage (``make THREADS=8 compact``) when its GDS
stood (19:14). A 24 GB swap file outside the repository kept the three
sessions side by side from running out of memory; the flow does not
depend on it.

Same results at a fixed thread count
------------------------------------

Each stage that was read gave the figures of runs 32, 36 and 42:

.. list-table::
   :header-rows: 1

   * - level and stage
     - this run
     - run 42
   * - A, placement, setup with ideal clocks
     - +79.9 ps
     - +79.9 ps
   * - A, ECO stage (2 rounds): setup at SS, hold at FF, cell area,
       hold-buffer share, pins over 110 ps
     - +1.8 ps, +12.1 ps, 9,427.5 um2, 5.05%, 63
     - +1.8 ps, +12.1 ps, 9,427.5 um2, 5.05% (63 pins: run 34)
   * - derivative, placement
     - +76.8 ps
     - +76.8 ps
   * - derivative, route: setup at SS, hold at FF, pins over 110 ps
     - +28.5 ps, -0.0 ps, 1,593
     - +28.5 ps, -0.0 ps, 1,593
   * - derivative, ECO stage (2 rounds): setup, hold, pins over 110 ps,
       hold buffers
     - +6.2 ps, +12.0 ps, 65, 5,288
     - +6.2 ps, +12.0 ps, 65, 5,288

A's GDS stood at 19:03 (3.5 h after the start), the derivative's at 19:14.

A's sign-off
------------

The last line of ``build/signoff/msm_slice.log`` (19:03 to about 21:44)::

    SIGNOFF PASS msm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote the level's 15 rows
of ``runs/signoff.csv``. It wrote them unchanged: the file has no
difference from run 33's rows (setup slack 1.768 ps, hold slack
12.091 ps, cell area 9,449.9 um2, 228.16 mW, 969 mm of wire, 994
updates per kcycle, 80,005 timed endpoints). The slowest items were
``ir`` (6,457 s) and ``routing`` (6,772 s), with B's stage and the
derivative's B stage running beside the run.

A's own checks after it (``build/ownchecks``, to 22:03) all passed, with
run 33's figures: the 16 scan chains shift (11,122 flops, 866 cycles,
188 s); the reset simulation from X ran on the netlist only, since
Icarus cannot build the RTL, as the check prints; clock slew at most
95.1 ps at SS, 91.6 ps at TT and 91.0 ps at FF, at
``macro_relay_11_b/A``; SLVT 3.0% (2,005 of 65,844 cells); hold buffers
5.04%; utilisation 49.22%; the M7 reserve 33.99% of the core width with
no signal wire in it.

B stages
--------

B's stage repeated run 42's three rounds exactly (``eco.rpt``, routed
figures on the flow's extraction):

.. list-table::
   :header-rows: 1

   * - round
     - this run and run 42
   * - 1
     - 309 cells changed (53 upsized, 1 driver buffered), 539 nets; setup
       +5.4 ps, hold +2.1 ps, 7 pins over 110 ps
   * - 2
     - 23 cells changed (2 upsized), 41 nets; setup +8.6 ps, hold +2.1
       ps, 1 pin over 110 ps
   * - 3
     - 4 cells changed, 8 nets; setup +9.2 ps, hold +2.1 ps, no pin over
       110 ps, no miss in any mode

Its fill and GDS stood at 22:13, when B's sign-off with ``--record``
(``SIGNOFF_THREADS=8``) began; it was running when this record was
written, about 1 h 15 min before the session's end.

The derivative's B stage began again from round 1, since its resume
folder went with run 42's build. Its round 1 repeated runs 36, 39 and 42
(1,244 cells changed, 84 upsized, 1 driver buffered, 2,134 nets; setup
+5.8 ps, hold +3.1 ps, 70 pins over 110 ps), and so did round 2 (123
cells changed, 39 upsized, 224 nets; setup +9.3 ps, hold +3.1 ps, 7 pins
over 110 ps, as in runs 40 and 42). At 23:11 it was in round 3, and B's
sign-off had passed every item through ``drc``.
