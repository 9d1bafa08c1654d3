Verification
============

The testbench ``tb/msm_slice_tb.sv`` is written from ``doc/spec.rst`` and
``doc/interface.rst``, not from the RTL. It keeps its own scoreboard: it
recodes every scalar, pairs the digits with the points, negates y for
negative digits, and sums the expected 512 buckets under the stand-in group
of the specification. Its adder stand-in is a 48-cycle pipe without
backpressure. Every drained bucket, the drain order and flags, and every
register read are checked.

The reference model (``model/msm_model.py``, tested by ``tests/test_model.py``)
gives the throughput and the final buckets, and checks on real BN254 points
that the 512 buckets rebuild the multi-scalar product. The Murphi models and
their findings are in ``doc/model_check.rst``.

Bench runs
----------

Each run is one entry of ``design.json`` and has its own watchdog. Times are
Verilator on the RTL, from the sign-off bench check (6.5 s together, run 31).

.. list-table::
   :header-rows: 1

   * - run
     - what it drives and checks
   * - ``test=workload``
     - random scalars, both streams without gaps; prints
       ``FIGURE updates_per_kcycle`` over the steady state (994)
   * - ``test=hot``
     - one and two hot buckets (retry buffer full, exactly 71 transfers
       before the first stall), digits 512 and -511, scalars 0 and all ones,
       y values on every carry and propagate boundary of p - y
   * - ``test=gaps``
     - random gaps and backpressure on both streams
   * - ``test=registers``
     - every register, unmapped and read-only writes, read after write,
       BUSY in the cycle after START, ERROR on START and SCALARS while busy
   * - ``test=core_reset``
     - a core reset of the idle core after a job with both counters and two
       error bits set, which then read 0 until the next START; ``rst_n``
       alone for 64 cycles in mid-traffic, entering the core less than a
       ``clk`` period before an ``hclk`` edge, with eight STATUS reads that
       must each show BUSY or CORE_RESET; the same at 18 cycles around the
       end of a drain, then a job and an access in the first cycle after
       release; ``tready`` low until the next run phase
   * - ``test=fabric_reset``
     - ``hresetn`` alone for 2 cycles mid-job, BUSY from the first cycle
       after release, a write and a read in that cycle; START and SCALARS
       writes from a master outside the reset while ``hresetn`` is low, and
       a SCALARS data phase that ends in the reset with other data on the
       bus, each leaving BUSY 0, no job and SCALARS unchanged; a START whose
       address phase ends on the last edge before the reset runs once
   * - ``test=reset_sweep``
     - each reset alone and both together in each cycle of the start
       handshake; the job runs exactly once or, after a core reset, not at
       all
   * - ``test=adder_error``
     - a missing and an extra result set ERR_ADDER; the Murphi result-timing
       case (47 and 49 cycles)
   * - ``test=tlast``
     - early and late ``tlast`` on each stream, with the next job queued
       behind, and a core reset while a stream discards
   * - ``test=tready_edge``
     - ``rst_n`` dropped between ``clk`` edges; ``tready`` changes only on an
       edge

Crossing bench
--------------

The sign-off bench may not look inside the design, so the crossings
between ``clk`` and ``hclk`` around a core reset are checked by a second
bench, ``tb/crossing_tb.sv``, which runs the main bench as a child and
watches the design's internal levels. ``tests/test_crossings.py`` builds it
with Verilator and runs it once for every bench run, as part of the test
command. It checks two things:

* The counters and error bits that the read path takes without a
  synchroniser (``update_count``, ``run_cycles``, ``err_adder`` and the two
  ``tlast`` error bits) change only on a ``clk`` edge at which the fabric
  side's BUSY is 1.
* When the core enters reset during a job less than a ``clk`` period before
  an ``hclk`` edge, the first stage of the ``core_in_reset`` synchroniser is
  held at its old value for that one edge, as a late resolution would leave
  it. From then until the reset's release, BUSY 0 with CORE_RESET 0 must
  never appear on the fabric side.

The core reset run is made with ``+require_cases`` and fails unless at
least one first stage was held and one core reset met the idle core with a
finished job's results (10 holds and 3 such resets).

Coverage and mutants
--------------------

The figures come from sign-off's lock, design, bench, coverage and mutants
checks on the RTL and bench of run 31.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - bar
   * - lines covered
     - 99.1% (460 of 464)
     - 90%
   * - branches covered
     - 98.9% (179 of 181)
     - 90%
   * - mutants caught, all modules
     - 29 of 30 (one more set aside by rule)
     - 85%
   * - mutants caught, control logic
     - 18 of 20 (one more proved equivalent)
     - 70%

Three mutants survive in one list or the other, and none has a test that
the specification allows:

* The retry read clock gate's enable held at 1 (``rtl/clock_gate.sv``). The
  macros then read every cycle, but the data is used only on a retry issue.
  A comparison of every output in every cycle of all ten runs against the
  unchanged design found no difference, so this costs power only.
* The issue register's last flag without its reset
  (``rtl/scheduler.sv``, ``u_scheduler.issue_last``). It clears on the
  second reset edge, and the two stages behind it are held in reset, so
  only a core reset of a single cycle shows it, against the specified
  minimum of 64. A scratch bench with a one-cycle reset did show
  ``adder_req_last`` without a request, and the bench's check caught it.
* The reset value of a stream's discard flag in ``ingest``
  (``rtl/ingest.sv``). It is equivalent: the flag is also cleared when the
  core takes a START, and ``tready`` stays low until then. Sign-off proves
  it when the proof finishes within its time and lists it as a survivor
  when it does not, as in runs 11, 12 and 31; the bars hold either way.

The lines of ``job_ctrl`` that carry into the upper halves of UPDATES and
RUN_CYCLES are not reached, because no run is longer than 65,536 cycles.

Gate level and layout
---------------------

* Sign-off's ``gatesim`` runs all ten bench runs on the synthesis netlist
  and on the final netlist, each from three random start states and from
  all ones; all 20 pass for A of the current RTL (run 33), and passed for
  the released A, B and derivative of the earlier RTL (runs 11, 12, 25).
* ``equiv`` and ``rtl`` prove each final netlist against the synthesis
  netlist and the RTL (run 33 for A; runs 11, 12 and 25 for the released
  databases).
* The own scan-shift check (``scripts/check_scan.py``) shifts a pattern
  through all 16 chains of each final netlist (11,122 flops in run 33;
  11,121 in runs 11 and 12).
* Sign-off's ``drc`` runs the flow's KLayout deck (258 rules) on a fifth of
  the die's 10 um windows, not on the whole die: 148 of 736 for A's
  database of the current RTL (run 33), with no marker in a judged rule
  and 102,048 markers of the 17 rules that stock blocks also break,
  counted and not judged; no further draw of that GDS was run. The
  released databases of the earlier RTL were read as follows: 148 of 736
  for A (run 11) and for B (run 12), with no marker in a judged rule
  (103,794 and 103,489 stock-rule markers). ``lvs`` traces the whole GDS.
  A second draw,
  ``signoff run --only drc --seed 11`` on A's and on B's released GDS
  (run 29), read 148 windows of each with no marker in a judged rule
  (108,758 and 108,320 stock-rule markers in 17 rules). Placing the window
  files as below puts A's and B's draws on the same windows for a seed,
  69 windows of the seed-11 draw in the sign-off's draw, and about 224
  distinct windows of each die, under a third, in the two draws together;
  the other windows, about 512, were not checked.
* For the compact derivative the deck read 122 of the die's 609 windows
  in its sign-off (run 25), and 122 more in each of two further runs of
  ``signoff run --only drc`` on the same GDS with ``--seed 11`` and
  ``--seed 12`` (run 26), each with no marker in a judged rule (stock-rule
  markers 90,781, 86,283 and 92,534, in 17, 15 and 17 rules). The three
  draws are not disjoint: placing each window file by the median centre
  of its layers' extents puts about 52 to 54 windows of each draw in each
  other draw, and about 234 distinct windows, under two fifths of the
  die, in all three together. That placement is an estimate from the
  files, not a figure of the sign-off command; the rest of the die was
  not checked.
* Run 30 read ten more draws of A's and of B's released GDS (``--seed 12``
  to ``21``) and four more of the derivative's (``--seed 13`` to ``16``),
  each with no marker in a judged rule. Placed as above, the draws read
  about 404 distinct windows of A's 736, 405 of B's and 321 of the
  derivative's 609. The draw favours windows with standard cells: of the
  windows that lie at least half over the macros, 23 of 259 in A and B and
  44 of 267 in the derivative were read, so the routing and the power
  straps over most of the macros were never checked by the deck, and
  further draws would add few windows there.
* The own four-state reset check (``scripts/check_reset_x.py``) starts the
  synthesis netlist from all X and finds all 7 control outputs known after
  both resets. It runs on the synthesis netlist (Icarus Verilog cannot
  build the RTL), not on the final netlists; these differ from it by scan,
  the clock tree, buffers and sizes, which ``equiv`` proves equal in
  functional mode but which the reset simulation itself has not seen.
* The own frozen-placement check (``scripts/check_frozen_place.tcl``) holds
  every macro, flop and clock gate of B to A's master, place and
  orientation, which sign-off's ``frozen`` check does not do for B, since
  B keeps ``logic`` and not ``placement``. It passes on run 34's database
  against run 32's (24 macros, 11,134 flops, latches and clock gates; run
  35) and on run 12's of the earlier RTL (11,133), and fails on
  ``tests/cases/frozen_place``. Its weaknesses: it finds flops by the
  clock pin of their LEF view, it compares placement status only through
  the location, and it loads both routed databases (about 20 s and
  2.4 GB).
