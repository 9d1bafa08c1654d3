Run 38: A's database of the mended RTL under ``--release``, in the working build
================================================================================

``make THREADS=8 signoff-level LEVEL=a SIGNOFF_FLAGS=--release
SIGNOFF_THREADS=4`` in the working build from 17:37, at commit 7c0e1bc's
flow, on run 32's final database (signed off with ``--record`` in run 33).
This is not the release run of the project, which is one make from a
clean checkout; it is a trial of the release bars on A alone. The
derivative's B stage (runs 37 and 39) and, until 19:21, probe sessions of
it ran on the same machine, with 8 and 4 threads.

Result
------

The last line of ``build/signoff/msm_slice.log``::

    SIGNOFF FAIL msm_slice (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that ran to an end passed, as in run 33: lock, design, size,
structure, bench, coverage, equiv, placement, gatesim, power, lvs, grid,
crossings, rtl, ir, parasitics, electrical, corners, slack, macros,
mutants, drc (on the same 148 of 736 windows), routing and goals. The
failures:

* ``sdc``, ``exceptions``, ``clocks`` and ``constrained`` each ended with
  ``openroad had not finished after 60 minutes``: the timing audit session
  of ``func`` at SS did not finish within the command's patience. In run
  33 the same checks passed on the same database with the machine
  otherwise almost idle. The cause was not examined further; the load of
  the B stage's sessions beside it is the likely one, but it was not
  shown.
* ``record`` failed on 1 of 13 items because the four figures of that
  audit (``excepted_endpoints``, ``exceptions``, ``max_delays_ns``,
  ``timed_endpoints``) were not measured. The other figures agree with
  run 33's rows.

A's own checks after it ended with status 0 (all pass). The release bars
of A are therefore not shown to pass; a run with the machine otherwise
idle is the next step.
