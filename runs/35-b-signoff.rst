Run 35: sign-off of run 34's B database, with ``--record``
==========================================================

``make THREADS=8 signoff-level LEVEL=b SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=8`` in the working build at commit 8405273, from 06:43,
on run 34's final database, then B's own checks. The derivative's ECO
stage and B's views ran beside it.

Result
------

The last line of ``build/signoff/msm_slice_b.log``::

    SIGNOFF PASS msm_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable because this run wrote the level's 15 rows of
``runs/signoff.csv`` instead of comparing with them.

Figures, from ``report.json`` of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - frozen
     - 0 changes to logic, clock tree, ports, pins, pin order and outline
       against run 32's A database; 20 cells moved (goal at most 2,296)
   * - die
     - 69,724 um2, A's outline
   * - utilisation, final
     - 50.63%
   * - setup slack
     - +9.2 ps at SS in ``func`` (``u_bank_array.read_bank_reg`` to
       ``adder_req_bucket[350]_reg/D``), +210.7 ps at TT, +272.7 ps at FF
   * - hold slack, 10 ps uncertainty
     - +2.1 ps at FF, +10.2 ps at TT, +21.0 ps at SS (FF and TT:
       ``u_writeback.write_data[993]_reg`` to
       ``u_writeback.write_data[967]_reg/SI``)
   * - worst pin transition
     - 109.4 ps at SS (``adder_req_bucket[431]_reg/D``), 97.5 ps at TT
       and 95.8 ps at FF (``wire35217/A``); at most 110 ps, 0.6 ps to
       spare at SS
   * - clock skew, port skew
     - 115.0 ps; 80.3 ps at port registers
   * - power on the workload at TT
     - 228.18 mW
   * - static IR drop
     - 1.06% on VDD, 1.17% on VSS
   * - DRC
     - 0 markers in a judged rule on the 148 of 736 windows that the deck
       read, the rest not checked; 102,135 markers of the 17 stock rules,
       not judged
   * - LVS
     - clean (0 opens of 70,502 nets, 0 shorts, 0 of 3,464 ports without
       label)

The worst transition at SS is 0.6 ps under B's limit on sign-off's
extraction, where the flow's own extraction of the same database read no
pin over 110 ps either; the margin is as thin as release 1.0's B
(109.7 ps).

Own checks
----------

B's own checks (``build/ownchecks_b``) started at 08:59, after the
sign-off run, and ended with status 0 after the commit that added the
record above; their lines in the make log:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - PASS: 16 chains, 11,122 flops, 61 to 738 long, 866 shift cycles
       simulated on B's final netlist in 169 s, each chain inverting once
       a flop
   * - reset from X
     - PASS: all 7 control outputs known after both resets, on the
       synthesis netlist (Icarus cannot build the RTL, so only the netlist
       was simulated)
   * - clock pins
     - PASS: 13,192 clock pins, worst 97.3 ps at SS, 93.1 ps at TT,
       92.2 ps at FF, all at ``clock_split_3_0/A``, the same in ``func``,
       ``shift`` and ``capture``; limit 110 ps
   * - SLVT share
     - PASS: 2,068 of 66,131 standard cells, 3.1% (limit 32%)
   * - hold-buffer share
     - PASS: 4,671 cells, 476.4 of 9,485.4 um2 of standard cells, 5.02%
       (limit 10%)
   * - utilisation
     - 49.22%, +2.22 points from the floorplan's start of 47%
   * - M7 reservation
     - PASS: 8 stripes cover 33.99% of the core width (target 33.33%),
       pitch 27.972 um, edge gaps 7.164 um each side; 0 of 70,485 routed
       signal nets with M7 wires or vias in the reserve
   * - frozen placement
     - PASS: 24 macros and 11,134 flops, latches and clock gates keep
       their master, place and orientation against run 32's A database
