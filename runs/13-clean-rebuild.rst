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
``make THREADS=8 b-gds``.
