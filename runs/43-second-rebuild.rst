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

Sign-off and B stages
---------------------

At 20:26 A's sign-off had passed every item up to ``macros`` (lock,
size, structure, design, bench, coverage, equiv, gatesim, mutants, lvs,
placement, rtl, crossings, grid, power, parasitics, electrical, corners,
slack, drc, macros); ``ir`` passed at 6,457 s and ``routing`` at
6,772 s (21:16), and the timing audit and the items after it were still
running at 21:19. B's stage was in round 2; its round 1 repeated run 42's (309 cells
changed, 53 upsized, 1 driver buffered, 539 nets; routed setup +5.4 ps,
hold +2.1 ps, 7 pins over 110 ps). The derivative's B stage was in
round 1.
