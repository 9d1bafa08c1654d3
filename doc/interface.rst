msm_slice interface
===================

This note gives what is seen at the ports and registers of ``msm_slice``,
with enough detail to verify the block from. The structure and cycle timing
behind it are in ``doc/spec.rst``.

Ports
-----

Every port with a budget is registered at the block edge. Budgets count from
the mean clock arrival at the registers. Each input meets one buffer beside
its pin and each output is driven by one, so a port presents one cell pin to
the integrator; the clock ports meet the root buffers of their trees. The
constraints assume a BUFx2 driving each input, 5 fF on each adder port
output and 10 fF on every other output.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - west
     - core clock, 1.0 ns
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - west
     - core reset, active low, at least 64 ``clk`` cycles and at least 4
       ``hclk`` cycles, with both clocks running
   * - ``hclk``
     - in
     - 1
     -
     -
     - south
     - fabric clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - 1.1 ns
     - south
     - fabric reset, active low, synchronous, at least 2 ``hclk`` cycles
   * - ``s_axis_point_tvalid``
     - in
     - 1
     - ``clk``
     - 500 ps
     - north
     - point stream valid
   * - ``s_axis_point_tready``
     - out
     - 1
     - ``clk``
     - 500 ps
     - north
     - point stream ready, from a flop
   * - ``s_axis_point_tdata``
     - in
     - 512
     - ``clk``
     - 500 ps
     - north
     - affine point, x in 255:0, y in 511:256
   * - ``s_axis_point_tlast``
     - in
     - 1
     - ``clk``
     - 500 ps
     - north
     - set on point 26N of a job
   * - ``s_axis_scalar_tvalid``
     - in
     - 1
     - ``clk``
     - 500 ps
     - north
     - scalar stream valid
   * - ``s_axis_scalar_tready``
     - out
     - 1
     - ``clk``
     - 500 ps
     - north
     - scalar stream ready, from a flop
   * - ``s_axis_scalar_tdata``
     - in
     - 256
     - ``clk``
     - 500 ps
     - north
     - scalar, unsigned
   * - ``s_axis_scalar_tlast``
     - in
     - 1
     - ``clk``
     - 500 ps
     - north
     - set on scalar N of a job
   * - ``adder_req_valid``
     - out
     - 1
     - ``clk``
     - 350 ps
     - east
     - request valid, no backpressure
   * - ``adder_req_drain``
     - out
     - 1
     - ``clk``
     - 350 ps
     - east
     - drain request, gets no result
   * - ``adder_req_last``
     - out
     - 1
     - ``clk``
     - 350 ps
     - east
     - set on the drain request of bucket 0
   * - ``adder_req_bucket``
     - out
     - 1024
     - ``clk``
     - 350 ps
     - east
     - bucket X, Y, ZZ, ZZZ from low to high
   * - ``adder_req_point``
     - out
     - 512
     - ``clk``
     - 350 ps
     - east
     - signed point, x in 255:0, y in 511:256; no meaning on drain requests
   * - ``adder_rsp_valid``
     - in
     - 1
     - ``clk``
     - 350 ps
     - east
     - result valid, exactly 48 cycles after its request
   * - ``adder_rsp_bucket``
     - in
     - 1024
     - ``clk``
     - 350 ps
     - east
     - updated bucket
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - 1.1 ns
     - south
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - 1.1 ns
     - south
     - byte address, bits 1:0 ignored
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1.1 ns
     - south
     - write
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - 1.1 ns
     - south
     - NONSEQ and SEQ start a transfer, IDLE and BUSY do not
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - 1.1 ns
     - south
     - ignored, every access acts on the whole word
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - 1.1 ns
     - south
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - 1.1 ns
     - south
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - 1.1 ns
     - south
     - slave ready, from a flop
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 1.1 ns
     - south
     - 1 for ERROR, from a flop
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - 1.1 ns
     - south
     - read data, from flops
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - south
     - 1 in the scan modes
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - 2.0 ns in test modes
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - test
     - 2.0 ns in test modes
     - south
     - chain inputs, 0 to 14 on ``clk``, 15 on ``hclk``
   * - ``scan_out``
     - out
     - 16
     - test
     - 2.0 ns in test modes
     - south
     - chain outputs, tied low until scan is stitched

Streams
-------

Both streams are AXI4-Stream without ``tkeep`` or ``tstrb``. A transfer is a
cycle with ``tvalid`` and ``tready`` both high at the rising ``clk`` edge.
``tready`` is low while the core is idle, clearing or draining, and in
reset. In the run phase a stream's ``tready`` is high while its skid buffer
has room and the stream has not yet delivered its ``tlast``, so it is low
from the cycle after that transfer. With N = 0 it never rises. The source
must hold ``tvalid`` and the data until the transfer.

After a ``tlast`` error, the points before a bad point and the scalars they
need, or the scalars before a bad scalar and their points, are used.

Scalar i of a job (from 0) goes with points 26i to 26i+25, point 26i+m taking
the digit of window m. A correct job has ``tlast`` on scalar N-1 and on point
26N-1 and on no other transfer.

After a core reset, both sources must be restarted at the first transfer of
the next job before START is written.

Adder port
----------

A request is valid for one cycle. For an update, ``adder_req_bucket`` is the
bucket's present value and ``adder_req_point`` the signed point. The
neighbour must return the sum on ``adder_rsp_bucket`` with ``adder_rsp_valid``
exactly 48 cycles later, that is, a request in cycle c gives a result in
cycle c+48. The result carries no tag. The slice knows which bucket it
belongs to from the cycle.

After the run phase the 512 drain requests follow in consecutive cycles,
bucket 511 first and bucket 0 last, with ``adder_req_drain`` set on all of
them and ``adder_req_last`` on the last. Drain requests get no result.

While a job is active, the slice checks every cycle that
``adder_rsp_valid`` is high exactly when a result is due. The check ends with
the cycle before bucket 0's drain request. A missing result sets ERR_ADDER
and the bucket keeps its old value, and the bucket may issue again from the
cycle after its write would have taken, as after a write. A result that is
not due sets ERR_ADDER and is dropped. A result while the core is idle is
dropped without an error, so that the error bits stay still while BUSY is 0.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:2]``. It answers every transfer
with zero wait states, except that an ERROR response takes the standard two
cycles (``hreadyout`` low with ``hresp`` high, then both high). Unmapped
addresses read as zero and ignore writes, with an OKAY response.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - after a core reset
     - fields
   * - 0x000
     - START
     - write
     -
     - a write of any value starts a job; reads 0
   * - 0x004
     - STATUS
     - read
     - 0
     - bit 0 BUSY, bit 1 CORE_RESET, bit 4 ERR_POINT_TLAST, bit 5
       ERR_SCALAR_TLAST, bit 6 ERR_ADDER; other bits 0
   * - 0x008
     - SCALARS
     - read, write
     - unchanged
     - bits 23:0 N, the number of scalars of the next job; bits 31:24 read 0
   * - 0x010
     - UPDATES
     - read
     - 0
     - updates issued by the last job
   * - 0x014
     - RUN_CYCLES
     - read
     - 0
     - cycles the last job spent in its run phase

A fabric reset alone changes no register.

* BUSY is set from the cycle after an accepted START write until the core
  has finished the job (see the start handshake in ``doc/spec.rst``).
* CORE_RESET is 1 while the fabric side sees the core in reset. It follows
  the core's synchronised reset one ``clk`` cycle and two to three ``hclk``
  cycles later. START is accepted from the first transfer that samples
  CORE_RESET as 0, so a driver polls it after a core reset.
* While ``hresetn`` is low, ``hreadyout`` is 1 and ``hresp`` 0 from the first
  ``hclk`` edge.
* With ``test_mode`` at 1 the core reset comes straight from the pin, so the
  stream and adder outputs clear on the first ``clk`` edge after ``rst_n``
  falls.
* The error bits, UPDATES and RUN_CYCLES belong to the last job and are
  cleared when the core takes a START. They read as zero while BUSY is 1,
  and from the cycle CORE_RESET reads 1 until the next accepted START. A read
  that meets a core reset returns the last job's value or zero, never a mix
  of the two, because the core holds them through the reset.
* Writes to STATUS, UPDATES and RUN_CYCLES are ignored with an OKAY response.
* UPDATES counts issued updates, not drain requests. RUN_CYCLES counts the
  run phase including the cycle in which its end is seen, so a job with N = 0
  gives 1. If both ``tready`` first rise in cycle r and the first drain
  request is in cycle d, RUN_CYCLES is d - r - 2. Both counters wrap at
  2^32.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two updates to one bucket
     - the second issues no earlier than the cycle after the first one's
       writeback; their order is free
   * - an update and a writeback on one bank in one cycle
     - the update waits; the writeback always goes ahead
   * - retry slot read and write
     - a slot freed by an issue in cycle t is written no earlier than the end
       of cycle t+3, after its read at the end of t+1
   * - fresh update blocked with the retry buffer full
     - the fresh update waits and the point stream stalls; retry entries
       keep priority over it. With every update on one bucket and both
       streams without gaps, the point stream takes exactly 71 transfers
       before its ``tready`` first falls: one update issues, 64 wait in the
       retry buffer and 6 in the ingest (fresh register, negation stages and
       skid buffer)
   * - START or SCALARS write while BUSY is 1
     - ERROR response, no effect
   * - START or SCALARS write while CORE_RESET is 1
     - ERROR response, no effect
   * - any transfer whose address phase ends while ``hresetn`` is low
     - OKAY response, no effect, also from a master that is not in the same
       reset
   * - write whose data phase ends while ``hresetn`` is low
     - a START whose address phase ended before ``hresetn`` fell runs once;
       a SCALARS write leaves SCALARS unchanged
   * - read of STATUS in the cycle after an accepted START
     - BUSY reads 1
   * - read of a register in the cycle after a write to it
     - returns the new value
   * - a result after a core reset
     - none arrives, because the neighbour shares ``rst_n``; if one did, the
       idle core would drop it without an error
   * - ``tlast`` on the wrong transfer, or missing on the last one
     - the error bit of that stream is set and that transfer is not used;
       the points before a bad point and the scalars they need, or the
       scalars before a bad scalar and their points, are used, and every
       other transfer of both streams up to each stream's next ``tlast`` is
       discarded; the job then drains as usual
   * - core reset during a job or during the start handshake
     - the job is aborted, BUSY falls no earlier than CORE_RESET rises, a
       later START is accepted
   * - read of STATUS, UPDATES or RUN_CYCLES that meets a core reset
     - the last job's value, or the value after the reset in the register
       table, never a mix
   * - fabric reset during a job or during the start handshake
     - the job, or the accepted start, runs once to its end with BUSY 1
