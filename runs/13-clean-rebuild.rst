Run 13: clean checkout and release runs
=======================================

Clean checkout
--------------

A fresh clone of commit 9fde990 (the commit whose README gave run 11's
figures) in a folder of its own, with an empty build folder and an empty
HOME, ran ``make THREADS=8 final gds``: the A flow from synthesis to the
GDS. It ran beside the B stepping's work and sign-off runs in the working
build, so its stage times are longer than run 11's.

Each database was compared byte for byte (``cmp``) with run 11's in the
working build, which was built at commit 8521e7a with the same thread
count and whose stage inputs had the same content:

.. list-table::
   :header-rows: 1

   * - stage
     - clean checkout against run 11
   * - synthesis netlist
     - identical (47,212 cells)
   * - floorplan, placement, scan
     - identical
   * - clock tree
     - identical
   * - global and detailed route, ``repair.rpt``
     - identical
   * - ECO stage
     - identical database; the same round reports (round 1:
       ``func_misses 3``, ``test_misses 6``; round 2: 0 and 0); the
       extraction differs only in the date line of its header
   * - final database, DEF and netlist
     - identical
   * - GDS
     - same size; the 750 differing bytes are the creation and
       modification dates of the library and its 125 structures (an MD5
       of the stream with those dates zeroed is equal)

The whole A flow took 3 h 23 min (15:05 to 18:28), beside up to two
sign-off runs. The flow therefore repeats exactly at 8 threads, also under
another load on the machine, and the A database that sign-off passed in
run 11, and on which run 12 built B, is the one that a clean checkout
builds.

The same clone, brought to commit abd6131 (whose changes since 9fde990
touch no input of an A stage, so ``make`` redid none), then ran
``make THREADS=8 b-gds`` from 18:47 to 20:17. Its B stepping repeated run
12's exactly: the same start database, the same round reports (round 1:
``func_misses 8``, ``test_misses 16``; round 2: 0 and 0), and a B ECO
database, final database, DEF and netlist equal byte for byte to the ones
that run 12 signed off; the GDS again differs only in its dates. In run 12
the second round's steps were started by hand; here ``make`` ran both
rounds itself.

Sign-off from the clean checkout
--------------------------------

At 20:20 the same clone started
``make THREADS=8 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=5``. With
every stage up to date by content, it rebuilt nothing and started both
release runs side by side. A release run compares the main figures with
``runs/signoff.csv``, which runs 11 and 12 wrote from the same databases,
and allows nothing open.

Release run of A in the working build
-------------------------------------

Beside these runs, ``signoff run signoff/msm_slice.toml --release -j 3``
judged run 11's A database in the working build (commit 0150b2e to
47481c0 in the checkout while it ran; nothing it reads changed). A first
start at 16:00 was stopped at 17:24, when the machine had 2.1 GB of memory
left beside a detailed route and B's sign-off. The second start, from
18:02 to 20:50, came out as::

    SIGNOFF PASS msm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``report.json`` giving ``"release": true``. Its ``record`` check passed
all 17 items: every figure equals the one that run 11 wrote to
``runs/signoff.csv`` (setup +59.8 ps, hold +12.0 ps, 227.91 mW, 47,212
synthesis cells). The DRC deck ran on 148 of the die's 736 windows, as in
the runs without ``--release``.

B's release run there (22:10) came out as::

    SIGNOFF PASS msm_slice_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with ``"release": true``; ``record`` passed with every figure equal to run
12's, ``frozen`` found 0 changes and ``goals`` 3 cells moved of 2,293.
``lock`` had nothing to compare, because the clone stands where no copy of
the specification's locked files is beside it; the working build's runs
(11, 12 and A's release above) passed ``lock``.

A's release run there (22:26) came out as::

    SIGNOFF PASS msm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with ``"release": true`` and ``record`` equal to run 11's figures. The own
checks of both levels then passed (scan shift on all 16 chains, four-state
reset, clock pins at most 94.1 ps at SS in every mode and corner, SLVT,
hold-buffer share, utilisation, M7 reserve), and ``make signoff`` ended
with exit status 0 at 22:34, 2 h 14 min after it started. This is the
release 1.0 run: one ``make signoff`` from a clean checkout of commit
abd6131 (the build folder filled by that clone's own ``make final gds``
and ``make b-gds`` from empty), with SIGNOFF PASS in release mode on
``msm_slice`` and ``msm_slice_b`` and every own check passing. The record
it compared against was written with ``--record`` by runs 11 and 12 on the
same databases.
