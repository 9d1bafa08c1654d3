Run 41: A's database under ``--release`` with doubled time-outs
===============================================================

``make THREADS=8 signoff-level LEVEL=a SIGNOFF_FLAGS=--release
SIGNOFF_THREADS=4`` in the working build from 02:01 to about 04:35, on
run 32's final database, with the sign-off configurations of commit
7914e57 (``patience = 2``, which doubles every tool's time-out). The
derivative's B stage (run 40) ran beside it at eight threads. As with
run 38, this is a trial of the release bars on A alone, not the release
run of the project.

Result
------

The last line of ``build/signoff/msm_slice.log``::

    SIGNOFF PASS msm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The timing audit of ``func`` at SS, which ran out of time in run 38,
ended this time: ``sdc`` took 8,938 s and ``constrained`` 8,930 s, well
over run 38's 60 minutes and under the doubled limit. ``record`` passed on
all 17 items and ``goals`` passed.

A's own checks after it (``build/ownchecks``) all passed: the 16 scan
chains shift (866 cycles, 176 s); the reset simulation from X ran on the
netlist only, since Icarus cannot build the RTL, as the check prints;
clock slew at most 95.1 ps at SS and 91.6 ps at TT, at
``macro_relay_11_b/A``; the hold-buffer share passes; utilisation
49.22%; the M7 reservation holds 33.99% of the layer free of signal
wires.

Decision: A's release bars pass in the working build once the tools have
twice the time. The build of this run was lost with its machine after
05:00; the release run from a clean checkout is still to be made.
