Figurine-MSM slice specification
================================

Figurine-MSM is the bucket-accumulation slice of a fixed-base multi-scalar
multiplication (MSM) engine for BN254. Each cycle it can take one precomputed
affine point from HBM together with one signed 10-bit digit of that point's
scalar, and it adds the point into one of 512 buckets through a point adder
that sits beside the block. The adder's pipeline is exactly 48 cycles long and
has no backpressure, so the slice does all hazard tracking itself. The block
is one flat ASAP7 level, ``msm_slice``, closed at 1.0 GHz (SS, 0.63 V, 100 C)
with 16 bucket macros and 8 retry macros.

The bucket method follows "UniMSM: An Efficient and Flexible Hardware
Accelerator for Multi-Scalar Multiplication", Section II.B (Pippenger) and
Section IV (conflict-aware scheduling). Buckets are kept in the extended
Jacobian coordinates of its Section III.A.

The accelerator has 32 such slices on two HBM3E stacks. The bases are fixed,
so HBM holds every base's shifted multiple for every 10-bit window, and all 26
windows of a scalar index one shared set of 512 buckets. The slice does no
doubling and no window combination.

Ports, registers and the outcome of every conflict are given in
``doc/interface.rst``. This note gives the structure, the cycle timing and the
derived sizes.

Data flow
---------

Points arrive in window order, 26 per scalar, on a 512-bit AXI4-Stream
(x in bits 255:0, y in bits 511:256). Scalars arrive on a 256-bit
AXI4-Stream. Each stream enters a two-entry skid buffer in flops.

The recoder turns each scalar k into 26 signed digits, least significant
window first. With w_i the 10-bit window i of k (bits 10i+9:10i, zero above
bit 255) and c_0 = 0:

* t = w_i + c_i
* if t > 512 then d_i = t - 1024 and c_(i+1) = 1, else d_i = t and
  c_(i+1) = 0

so every digit lies in [-511, 512] and k = sum of d_i * 2^(10 i). The top
window holds at most 6 bits, so c_26 is always 0 for any 256-bit scalar.

Point j of a job takes digit j mod 26 of scalar floor(j / 26).

* A zero digit consumes its point and makes no update.
* Otherwise the bucket is b = \|d\| - 1 (0 to 511), the bank is b[0] and the
  row is b[8:1]. Interleaving the banks on the low bit keeps the small
  digits of the top window from piling onto one bank.
* For a negative digit, y is replaced by p - y at ingest (a plain 256-bit
  subtraction, with p the BN254 base field prime). Every stored and sent point
  is therefore already signed.

An update waits in the fresh-update register until the scheduler takes it.
The scheduler issues at most one update a cycle. An update whose bucket is in
flight, or whose bank is taking a writeback in the cycle its read would use,
is written into the retry buffer and tried again later.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - job
   * - ``ingest``
     - skid buffers, tlast checks, recoder, y negation, fresh-update register
   * - ``scheduler``
     - busy bit of every bucket, choice among the examined retry entries and
       the fresh update
   * - ``retry_buffer``
     - 64 blocked updates, age order per bank and slot pool in flops, signed
       points in the eight retry macros
   * - ``inflight``
     - window of issued updates, gives each result its bucket and each cycle
       its writeback bank
   * - ``bank_array``
     - two banks of eight bucket macros, address fan-out, bank mux
   * - ``adder_port``
     - request and result registers on the east edge, result check
   * - ``writeback``
     - result to bank write, identity write during the clear
   * - ``job_ctrl``
     - start handshake, clear, run, drain, counters
   * - ``ahb_regs``
     - AHB-Lite slave and registers on ``hclk``, crossings to the core

Update pipeline
---------------

An update issued in cycle t uses these cycles. Each step loads a register at
the end of its cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - t
     - scheduler chooses, issue register loads
   * - t+1
     - issue register drives the bank macro address and the retry macro read
       address, both macros read at the end of t+1
   * - t+2
     - bank mux and point select load the request register
   * - t+3
     - request on ``adder_req_*``
   * - t+51
     - result on ``adder_rsp_*``, the result register loads
   * - t+52
     - write register in the datapath channel loads
   * - t+53
     - bank macro writes at the end of t+53

The request leaves 3 cycles after issue, within the 4 allowed, and the bucket
is written 3 cycles after the result arrives, within the 3 allowed.

Issue rules
-----------

A bucket is busy from the cycle after its update issues until its writeback,
so an update issued in cycle t makes the bucket busy in cycles t+1 to t+53.
A bucket written at the end of cycle w may issue again in cycle w+1, and its
read then falls at the end of w+2. At most 53 updates are in flight.

The bucket macros have one port. A writeback uses its bank in cycle t+53 of
its own update, and a read uses its bank in cycle t+1. So an update may issue
in cycle t only if the update issued in cycle t-52 (if any) was to the other
bank. The in-flight window holds that entry, so the blocked bank of every
cycle is known from a register.

Each cycle the scheduler examines these candidates, in this priority order:

1. When a writeback falls on bank B in cycle t+1, the ``RETRY_EXAMINE``
   oldest retry entries of the other bank, oldest first.
2. When no writeback falls in cycle t+1, the ``RETRY_EXAMINE/2`` oldest
   retry entries of bank 0, oldest first, then the ``RETRY_EXAMINE/2`` oldest
   of bank 1, oldest first.
3. The fresh update, if its bank is not blocked.

The first candidate whose bucket is not busy issues. If the fresh update
does not issue and a retry slot is free, it moves into the retry buffer in
the same cycle and the next fresh update can load. If no slot is free, the
fresh update stays and the point stream stalls.

Updates to one bucket may be applied in any order, because the group law is
commutative. Only the final buckets are specified, not the issue order.

``RETRY_EXAMINE`` is a parameter of ``msm_slice`` accepted from 4 to 16 in
even steps. The shipped value is 10 (see Sizes).

Retry buffer
------------

The buffer has 64 slots. Each slot holds one signed point, 512 bits across
the eight retry macros (macro j holds bits 64j+63:64j). The bucket index and
slot number of each entry are kept in flops, in one age-ordered queue per
bank. An entry that issues leaves its queue from any position, and the
entries behind it close up.

A fresh update that moves into the buffer in cycle t takes the lowest free
slot. Its entry is visible to the scheduler from cycle t+1, and its point is
written into the macros at the end of cycle t+1. If the entry then issues in
cycle t+1, the macros read it at the end of t+2.

A slot whose entry issues in cycle t is read at the end of t+1 and returns to
the free pool from cycle t+2. The earliest new write to it is then at the end
of t+3, so one retry macro address is never read and written on the same
edge. The simulation model of the retry macro returns X if that happens, and
the wrapper asserts that it does not.

Job sequence
------------

The core runs one job at a time, in four phases.

1. Idle. Both ``tready`` outputs are low, and ``adder_req_valid`` is low.
2. Clear, 256 cycles. The writeback unit writes the identity encoding into
   rows 0 to 255 of both banks.
3. Run. Both streams are taken and updates issue. The phase ends when each
   stream has delivered a transfer with ``tlast`` set (or at once when N is
   0), and no update is left in the fresh register, the ingest pipeline,
   the retry buffer or the in-flight window.
4. Drain, 512 cycles of issue. The 512 buckets are sent out of the adder port
   as drain requests, one a cycle, from bucket 511 down to 0, with
   ``adder_req_drain`` set and ``adder_req_last`` on bucket 0. A drain request
   gets no result. The core is idle again in the cycle after bucket 0 leaves
   the request register.

The identity encoding is (X, Y, ZZ, ZZZ) = (1, 1, 0, 0).

The job length is N scalars, from the SCALARS register, and 26N points.
``tlast`` is checked on every transfer of both streams. A transfer whose
``tlast`` disagrees with its position sets an error bit, is not used, and
ends the job's use of both streams, except that the points before a bad
point and the scalars they need, or the scalars before a bad scalar and
their points, are still taken and used. Every other transfer up to and
including each stream's next transfer with ``tlast`` set is read and
discarded, unless that stream has already delivered one. The job then
finishes normally, drain included, and the error bits tell the host that the
buckets are incomplete.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - use
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - core
   * - ``hclk``
     - ``hclk``
     - 2.5 ns
     - AHB-Lite, asynchronous to ``clk``
   * - scan
     - ``clk``, ``hclk``
     - 10 ns
     - shift and capture

``rst_n`` resets the core and is active low. It is sampled by a two-flop
synchroniser on ``clk``, so both its assertion and its release act on a
``clk`` edge, two to three cycles after the pin changes. All core control
flops take this reset synchronously. Datapath flops have no reset. The stream
``tready`` outputs and ``adder_req_valid`` are cleared by the same synchronous
reset, on the edge at which the logic behind them enters reset, so no port
takes a transfer while that logic is in reset, and no output changes except
on a ``clk`` edge. ``rst_n`` must stay low for at least 64 ``clk`` cycles
and at least 4 ``hclk`` cycles, with both clocks running. The 64 ``clk``
cycles cover the synchroniser, the request pipe, the neighbour's 48 cycles
and the result pipe. The 4 ``hclk`` cycles let the fabric side see the core
in reset and drop a pending start, and let the core see the request fall
before its own reset ends, which takes about three cycles of each clock. The
neighbouring adder and the aggregation unit share ``rst_n``, so no result
from before a reset arrives after it.

Outside a core reset ``hclk`` may stop. The core runs on, and BUSY and the
registers follow once ``hclk`` runs again.

``hresetn`` resets the ``hclk`` domain and is active low. AHB-Lite releases it
synchronously to ``hclk``, so the domain uses it directly as a synchronous
reset and takes a transfer in the first cycle after release. While it is low
the slave takes no transfer and loads no write data, also from a master that
is not in the same reset. It is timed as
an input with the AHB-Lite budget of 1.1 ns against ``hclk``. It must stay
low for at least 2 ``hclk`` cycles. The job settings register (SCALARS) has
no reset, so that a fabric reset cannot change the settings under a core
that is copying them. It must be written before the first job.

``test_mode`` replaces the synchronised core reset by the pin, so that scan
capture controls the reset directly.

Outcome of each reset:

* A core reset alone aborts a running job and any start that is in progress.
  The core returns to idle. The fabric side sees the core in reset
  (STATUS.CORE_RESET), drops a pending start, and BUSY falls, never before
  CORE_RESET rises. The error bits, UPDATES and RUN_CYCLES read 0 from the
  cycle that CORE_RESET rises until the next accepted START. After the reset
  the block accepts START again. Both ``tready`` outputs stay low until the
  next job is in its run phase, so the host must restart both stream sources
  at the new job's first transfer.
* A fabric reset alone leaves a running job untouched, and BUSY reads 1
  from the first cycle after release while the core is active. A start that
  was accepted before the fabric reset still runs exactly once, because
  ``start_req`` is not cleared by ``hresetn`` (see the start handshake). A
  write whose data phase ends while ``hresetn`` is low changes no register.
* Both together leave the block idle with BUSY 0.

Start handshake
---------------

The start is a four-phase request and acknowledge between ``hclk`` and
``clk``. BUSY is defined on the ``hclk`` side as

``busy = start_req | ack_synchronised | active_synchronised``

* A START write that is accepted sets ``start_req``.
* The core, when idle and out of reset, sees the synchronised request, copies
  SCALARS into its own register, clears its error bits and counters, and sets
  ``core_active``. One cycle later it sets ``start_ack``.
* The fabric side clears ``start_req`` when it sees the synchronised
  acknowledge. The core clears ``start_ack`` when it sees the request fall.
* ``core_active`` falls when the drain ends. In a core reset, ``core_active``
  and ``start_ack`` fall one cycle after ``core_in_reset`` rises. The three
  levels cross in synchronisers of their own, and this order lets the fabric
  side see CORE_RESET no later than BUSY falls, whichever value each first
  stage settles to.
* While the fabric side sees the core in reset, it holds ``start_req`` low.
* ``hresetn`` does not clear ``start_req``. Only the acknowledge and the
  synchronised core reset clear it, so a fabric reset in any cycle of the
  handshake neither loses an accepted start nor lets BUSY read 0 while the
  start is still on its way to the core. The power-up core reset gives the
  flop its first value.

A START or SCALARS write while BUSY is 1 or while the core is in reset gets
an AHB ERROR response and has no effect. Because SCALARS can only change while
BUSY is 0, it is stable whenever the core copies it. The core changes its
error bits and counters only when it takes a START and while the job runs,
and holds them through a core reset. The fabric side reads them only while
BUSY is 0 and it has not seen a core reset since the last accepted START,
and reads 0 otherwise, so they need no synchroniser of their own.

A STATUS read in the cycle after a START write shows BUSY = 1.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.0 ns, ``hclk`` 2.5 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns
   * - ``capture``
     - 1
     - 0
     - both 10 ns

There are 16 scan chains, 0 to 14 on ``clk`` and 15 on ``hclk``, stitched
after placement. Synchroniser flops stay out of the chains. Clock gates are
``ICGx1`` cells behind the ``clock_gate`` wrapper, with the test enable on
``scan_en``. The retry macros' read and write clocks are gated by their
enables.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organisation
     - LEF size
   * - buckets
     - ``fakeram_256x128``, one port
     - 16
     - bank k, macro j holds bits 128j+127:128j of the rows of bank k
     - 16.72 x 84.0 um
   * - retry points
     - ``fakeregfile_64x64``, one read and one write port
     - 8
     - macro j holds bits 64j+63:64j of the signed point
     - 8.36 x 28.0 um

A bucket word is X, Y, ZZ, ZZZ from low to high bits, 256 bits each. Each
macro sits behind a wrapper (``bank_sram``, ``retry_sram``). The kit's
simulation models OR a write into the old word and give the two-port macro
the wrong ports, so we use our own models with the LEF pins in every
simulation. The retry macro's ``wmask_in`` is tied high.

Both Liberty views are typical only, with 218 ps clock to output and 50 ps
setup and hold. Sign-off derates them by 10%, so every figure that rests on
them is an estimate.

Throughput
----------

The ingest takes one point a cycle, so an update can issue every cycle when
nothing blocks. A random scalar gives nonzero digits almost always, and a
digit hits a given bucket with probability about 1/512. With 53 buckets busy
at any time, about 10% of fresh updates find their bucket busy. A retry entry is blocked by the writeback bank only while its
bank is the one written back, which is why the queues are kept per bank:
a single age order stalls on a head window of entries that all wait for the
written bank.

In steady state an update issues in almost every cycle, so a writeback
falls in almost every cycle too, and a fresh update finds its bank blocked
about half of the time. Retry entries also win over the fresh update. Most
updates therefore pass through the retry buffer, which stays nearly full,
and the retry macros see a write and a read in most cycles.

The reference model (``model/msm_model.py``) schedules by exactly these
rules. Its figures, from ``make model-throughput`` (2,000 random scalars below
the group order, seed 1, updates per thousand cycles in steady state):

.. list-table::
   :header-rows: 1

   * - ``RETRY_EXAMINE``
     - per-bank queues
     - one age order, for comparison
   * - 4
     - 920.6
     - 822.3
   * - 8
     - 982.1
     - 912.1
   * - 16
     - 977.7
     - 966.5

The bar is 900 at 8 and 800 at 4. A 2^20-scalar job is 27.3 M updates, about
30 ms at 1 GHz.

Sizes
-----

``RETRY_EXAMINE`` was to set the cell count, chosen after the first
synthesis to come nearest 50,000 cells. Over its legal range the count
stays between 46,600 and 48,400, because each bank queue closes up over its
whole depth whatever the examined width, and ABC's mapping noise is of the
same size as the parameter's effect. The value 10 came nearest, and the
block ships with it, about 3% under the estimate (``runs/sizing.rst``).

.. list-table::
   :header-rows: 1

   * - item
     - estimate
     - after synthesis (run 3)
   * - standard cells
     - about 50,000
     - 47,554
   * - flops
     - about 9,500
     - 11,131
   * - cell area
     - 6,500 um2 after scan
     - 7,332 um2
   * - core at 47%
     - 217 um by 303 um
     - 219.4 um by 307.3 um

Of the flops, 3,208 sit in the ingest (the skid buffers, the two negation
stages and two fresh slots, from a synthesis of that unit alone) and 2,563
in the port strip. The core follows from the
measured area, 24,344 um2 of macros by their LEF views and 7,332 um2 of
cells at 47%, with 1.4 to 1 as its aspect.

Compact derivative
------------------

``msm_slice_compact`` is the same synthesis netlist laid out again on a die
of at most 60,000 um2, 1.4 tall to 1 wide, against 69,707 um2 for A. Its
limits are A's with the B stepping's figures from the start: 110 ps on every
pin, clock pins included, and 10 ps of hold uncertainty in every mode. The
pin sides, modes, clocks, M7 reserve, power grid and stage scripts are A's.
Only the outline and the widths below change.

The core is 203.04 um by 284.31 um (3,760 sites by 1,053 rows), 1.400 tall
to 1 wide, which gives a die of 207.36 um by 288.63 um, 59,850 um2, and
54.9% utilisation at the floorplan for 24,344 um2 of macros and 7,336 um2
of cells. As in A, the ratio is that of the core; the die's is 1.392.

We sized the bands from the pins they serve and from what run 11's final
database holds in the same bands of A. The counts below are wires crossing
a cut line in that database, and cell area placed in each band.

Width
~~~~~

.. list-table::
   :header-rows: 1

   * - band, west to east
     - A (um)
     - derivative (um)
   * - eight bank macros
     - 133.76
     - 133.76
   * - four bank pin channels
     - 4 x 12.0
     - 4 x 12.0
   * - gap to the port strip
     - 12.6
     - 6.3
   * - port strip
     - 25.0
     - 15.0
   * - core
     - 219.40
     - 203.04

- The bank pin channels keep 12 um. Each serves two macro edges with 267
  signal pins apiece (8 address, 128 write data, 128 read data, write and
  chip enables, clock). In run 11 the channel mouths carried about 200 M3,
  160 M5 and 75 M7 wires, about 65% of the channel's vertical tracks, and
  B's hold buffers on the macro inputs stand in them.
- The port strip is cut to 15 um. Its 2,563 registers and their inverters
  took 1,551 um2 in run 11, 20% of A's 25 um strip and 36% of the new one.
  The strip takes 9.1 east pins per micron of height, against 20.8 M4 and
  15.6 M6 tracks.
- The gap between the bank rows and the strip is what remains.

Height
~~~~~~

.. list-table::
   :header-rows: 1

   * - band, south to north
     - A (um)
     - derivative (um)
   * - south band
     - 20.0
     - 10.0
   * - bank 1
     - 84.0
     - 84.0
   * - datapath channel
     - 35.0
     - 30.0
   * - bank 0
     - 84.0
     - 84.0
   * - logic band under the retry row
     - 48.3
     - 40.3
   * - retry row
     - 28.0
     - 28.0
   * - gap to the north edge
     - 8.0
     - 8.0
   * - core
     - 307.26
     - 284.31

- The south band holds the AHB-Lite slave, the reset synchronisers and the
  ends of the bank 1 address nets. Run 11 placed 400 um2 of cells in it,
  9% of A's band and 20% of the new one.
- The datapath channel is cut to 30 um. The 2,048 bucket bits between the
  bank mux, the write registers and the port strip all cross a vertical cut
  over the east-most macro. In run 11 that cut met 1,831 horizontal wires:
  949 on M6 over the two rows and 882 in the channel (308 M2, 392 M4,
  182 M6). With the global router's derating (M2 at half, the rest at
  four fifths), six free M2 tracks a row and the M6 straps, the two rows
  offer about 1,810 M6 tracks and a 30 um channel about 1,160 tracks on M2,
  M4 and M6. That puts the cut at 62%, and the channel alone at 76% if its
  wires stayed in it (58% and 65% at 35 um). The margin to 80% is small,
  so the first run stops at global route if the channel's mouth at the
  port strip reads over 80% on any layer.
- The logic band above bank 0 takes the rest of the height. North of
  bank 0 and outside the strip, run 11 placed 5,950 um2 of cells in
  14,500 um2 of free area (41%). The derivative has 12,470 um2 there (48%),
  against a placement density target of 60%.

Retry row and M7 reserve
~~~~~~~~~~~~~~~~~~~~~~~~

The reserve keeps a third of the M7 tracks free in stripes at an even
pitch, with a stripe centred on each retry pin channel. Eight stripes at
25.92 um (8.64 um wide) give retry pin channels of 9.20 um, 9.24 um once
the macros are snapped to the site grid, against 11.25 um under A's
stripes of 27.97 um. The snapping moves each channel up to 0.2 um against
its stripe, which leaves the stripe 0.12 um to 0.48 um inside the channel.
The M7 straps are laid by the grid generator wherever the reserve leaves
room, so they follow the new pitch. Each retry channel serves 416
signal pins, of which the 128 ``wmask_in`` pins are tied high next to the
macro. In run 11 the foot of each retry channel carried about 255 vertical
wires on M3, M5 and M7, 44% of its tracks. The new channel has about 440
M3 and M5 tracks beside the reserved M7, which puts it at 58%. Seven
stripes would give 12.9 um channels but a retry row 15 um wider, taken from
the logic band west of it. The retry row spans 77.8 um to 181.6 um, under
the point pins.

Pins
~~~~

Every port keeps its edge and its share of that edge. The east edge then
carries 9.1 pins per micron on average (8.4 in A). The bucket bits are the
densest part, 2,049 pins in 188.6 um (10.9 per micron), so M4 and M6 each
take a pin every 3.8 and 2.5 free tracks, still over the two-track
spacing. The north edge carries about 4.5 stream pins per
micron on M5, one every 4.6 tracks.

Timing and margins
~~~~~~~~~~~~~~~~~~

The derivative runs A's stages with A's constraints, to the targets under
Margins, and then B's ECO script on its routed database, with hold at 2 ps
over the 10 ps uncertainty, as in B. B's worst pin read at least 5.2 ps
more on sign-off's extraction than on the flow's (109.7 ps against at most
104.5 ps), so for the derivative that ECO reads B's constraints with every
pin tightened to 100 ps (``flow/msm_slice_compact/constraints``). It
repairs to 95 ps and runs its rounds until no pin is over 100 ps on the
flow's extraction. Sign-off judges the derivative by B's constraints, at
110 ps. The 5.2 ps comes from one pin, so it bounds the gap from below
only, and the margin is judged by sign-off's ``electrical`` check on the
finished database: a pin over 107 ps tightens the ECO's limit and the ECO
stage is run again.

- The starting utilisation is the derivative's own, 54.9%, and the
  floorplan and utilisation checks hold the layout to it. Run 11's final
  database held 9,755 um2 of standard cells and taps, so about 58% is
  expected at the end.
- The clock tree is A's stage and holds clock pins to 110 ps with the
  placement margin. Run 11's tree read 94.1 ps at SS on sign-off's
  extraction, 16 ps under the limit. The ECO leaves the tree as it is, so
  a clock pin over 107 ps would be mended in the tree stage.
- The issue loop stays inside the logic band, which shrinks, so its wires
  get shorter. The bank read paths to the request register lose 6 to 16 um.
- The write-data pins lie 39 um to 76 um from the channel end of each
  macro edge, so the longest bank write-data nets run about 100 um from the
  write registers in the datapath channel, mostly down a pin channel. A
  minimum-pitch M3 wire of that length misses 100 ps at its far pin
  whatever drives it, so these nets need a repeater part way down the pin
  channel. The placement and route stages' transition repair inserts such
  repeaters (B's worst pin, ``wire35331/A``, is one), and the ECO stages
  size them on the extraction. The channel is 5 um shorter than in A, and
  the pin channels are unchanged.
- The power grid is A's. The same power on 14% less area should raise the
  static drop from run 11's 0.92% to about 1.1%, well inside 3%.

Margins
-------

The A stepping is closed with room for the B stepping's limits (110 ps on
every net, 10 ps of hold uncertainty), because B may only add and resize
cells and move at most 3% of them. Each stage repairs to a target below the
limit that it is judged by.

.. list-table::
   :header-rows: 1

   * - stage
     - transition target
     - hold margin
     - parasitics
   * - placement, scan stitching
     - 120 ps
     - none
     - placement estimate
   * - clock tree and repair
     - 120 ps
     - 15 ps
     - placement estimate
   * - global route
     - 127.5 ps
     - 15 ps (``func``)
     - global-route estimate
   * - ECO on the routed database
     - 109.5 ps
     - 12 ps (all modes)
     - extraction, new nets estimated

The buses that run side by side through the macro channels are sized on
their extraction, in the ECO stage, because no estimate before routing
holds their coupling. In run 8 one bank 1 write-data net read 41 fF, of
which 25 fF was coupling to its neighbours, against an estimate of about
19 fF. Sizing every net for that coupling before routing added 3,932
buffers, and global routing then did not clear its overflow (run 10). A
hold margin of 12 ps leaves 7 ps of slack under the B stepping's
uncertainty.

Verification
------------

The testbench's adder stand-in is a 48-cycle pipe without backpressure. For
a non-drain request it returns, 48 cycles later, the bucket plus the point in
a stand-in group in which every word is added modulo p:

(X + x, Y + y, ZZ + 1, ZZZ + 1), each modulo p

so after a job each bucket holds the identity plus the sums of its signed
points' x and y words, and its update count in both ZZ and ZZZ. Every lost, repeated or misrouted update
and every wrong negation then shows in the drained buckets.

RTL freeze
----------

The RTL in ``rtl/`` is frozen. The layout runs after the first synthesis
(runs 3 to 8 in ``runs/README.rst``) called for no change to it. A later
change needs a reason from a timing or sign-off report, a finding in
``doc/design_review.rst`` or a failing test, named in its commit message
and listed here, and the bench, coverage and mutant runs are repeated
after it.

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - reason
   * - The AHB-Lite slave takes no transfer while ``hresetn`` is low, and a
       SCALARS data phase that ends in the reset loads nothing.
     - A START and a SCALARS write made during a fabric reset by a master
       outside that reset took effect, and a SCALARS write whose data
       phase met the reset loaded the bus value (bench ``test=fabric_reset``
       failed on the earlier RTL).
   * - In a core reset, ``core_active`` and ``start_ack`` fall one cycle
       after ``core_in_reset`` rises, and the three clk-to-hclk level
       crossings are bounded to 500 ps.
     - With the core-reset synchroniser's first stage settling late, STATUS
       read BUSY 0 with CORE_RESET 0 during an abort (``tb/crossing_tb.sv``
       and bench ``test=core_reset`` failed on the earlier RTL).
   * - The core holds its error bits and counters through a core reset, and
       the fabric side reads them as 0 from the cycle it sees the reset
       until the next accepted START.
     - The core reset cleared them while the read path was open
       (``tb/crossing_tb.sv`` failed on the earlier RTL).
