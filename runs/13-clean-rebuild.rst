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
   * - ECO stage, round 1
     - the same round report (``func_misses 3``, ``test_misses 6``)

The flow therefore repeats exactly at 8 threads, also under another load
on the machine, and the databases that sign-off passed in runs 11 and 12
are the ones that a clean checkout builds.
