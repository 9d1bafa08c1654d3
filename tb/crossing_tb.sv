module crossing_tb;

  msm_slice_tb bench();

  // RUN STATE
  bit require_cases = 0;
  bit powered = 0;
  int running_resets = 0;
  int holds = 0;
  int checked_cycles = 0;
  int held_resets = 0;
  int result_changes = 0;
  int violations = 0;

  initial require_cases = $test$plusargs("require_cases");

  task automatic violation(input string what);
    violations++;
    $error("%s", what);
  endtask

  // Checks start at the first release of rst_n, because the counters and error bits
  // have no reset and nothing before it is specified.
  always @(posedge bench.rst_n) powered = 1;

  // CORE STATE BEFORE EACH CLK EDGE
  logic active_before = 0;
  logic [66:0] results;
  logic [66:0] results_before = '0;
  logic busy_at_edge = 0;

  assign results = {bench.dut.u_job_ctrl.update_count, bench.dut.u_job_ctrl.run_cycles, bench.dut.u_job_ctrl.err_adder,
                    bench.dut.u_ingest.err_point_tlast, bench.dut.u_ingest.err_scalar_tlast};

  // busy moves only on hclk edges, which never meet a clk edge in this bench
  always @(posedge bench.clk) busy_at_edge = bench.dut.u_ahb_regs.busy;

  // UNSYNCHRONISED RESULTS
  // The read path takes these without a synchroniser whenever BUSY is 0.
  always @(negedge bench.clk) begin
    if (powered && results != results_before) begin
      result_changes++;
      if (!busy_at_edge) violation($sformatf("counters or error bits changed at the clk edge of %.2f ns while BUSY is 0: %h to %h", $realtime - bench.period_ns / 2.0, results_before, results));
    end
    results_before = results;
    active_before = bench.dut.u_job_ctrl.core_active;
  end

  // HCLK PHASE
  real last_hclk = 0.0;
  real hclk_period = 0.0;

  always @(posedge bench.hclk) begin
    hclk_period = $realtime - last_hclk;
    last_hclk = $realtime;
  end

  // CORE RESET ENTRY
  bit in_window = 0;
  real entry_time = 0.0;

  always @(posedge bench.dut.u_job_ctrl.core_in_reset) begin
    if (powered && active_before) begin
      running_resets++;
      in_window = 1;
      entry_time = $realtime;
      if (last_hclk + hclk_period - entry_time < bench.period_ns) hold_first_stage();
    end else if (powered && !bench.dut.u_ahb_regs.busy && results_before != '0) begin
      held_resets++;
    end
  end

  always @(negedge bench.dut.u_job_ctrl.core_in_reset) in_window = 0;

  // A real first stage sees core_in_reset change inside its window only on an hclk edge
  // less than a clk period after the clk edge. It is held at its old value there, so
  // that u_sync_core_active may see the reset one hclk cycle before u_sync_core_in_reset.
  task automatic hold_first_stage();
    real hold_time;
    force bench.dut.u_ahb_regs.u_sync_core_in_reset.first_stage = 1'b0;
    @(posedge bench.hclk);
    hold_time = $realtime;
    if (hold_time - entry_time >= bench.period_ns) violation($sformatf("the held hclk edge at %.2f ns came a clk period or more after the core entered reset", hold_time));
    #0.1;
    if (bench.dut.u_job_ctrl.core_in_reset !== 1'b1) violation($sformatf("core_in_reset fell before the held hclk edge at %.2f ns", hold_time));
    release bench.dut.u_ahb_regs.u_sync_core_in_reset.first_stage;
    if (bench.dut.u_ahb_regs.u_sync_core_in_reset.first_stage !== 1'b0) violation($sformatf("first stage of u_sync_core_in_reset left its held value at release, %.2f ns", $realtime));
    @(posedge bench.hclk);
    #0.1;
    if (bench.dut.u_ahb_regs.core_in_reset_synced !== 1'b0) violation($sformatf("holding the first stage at %.2f ns did not reach core_in_reset_synced", hold_time));
    if (bench.dut.u_ahb_regs.u_sync_core_in_reset.first_stage !== 1'b1) violation($sformatf("first stage of u_sync_core_in_reset was held for more than one edge at %.2f ns", hold_time));
    holds++;
    $display("crossing: held the first stage of u_sync_core_in_reset at %.2f ns, %.2f ns after the core entered reset",
             hold_time, hold_time - entry_time);
  endtask

  // STATUS IN RESET ENTRY
  // From the core's entry into reset during a job until its release, a STATUS read
  // must show BUSY or CORE_RESET.
  always @(negedge bench.hclk) begin
    if (in_window) begin
      checked_cycles++;
      if (!bench.dut.u_ahb_regs.busy && !bench.dut.u_ahb_regs.core_in_reset_synced) begin
        violation($sformatf("STATUS would read BUSY 0 and CORE_RESET 0 at %.2f ns while the core is in reset (entered at %.2f ns)", $realtime, entry_time));
      end
    end
  end

  // SUMMARY
  final begin
    $display("crossing: %0d core resets of a running job, %0d first-stage holds, %0d hclk cycles checked in reset, %0d result changes, %0d idle core resets with results held, %0d violations",
             running_resets, holds, checked_cycles, result_changes, held_resets, violations);
    if (violations > 0) begin
      $display("CROSSING FAIL");
    end else if (!bench.finished) begin
      $display("CROSSING FAIL, the bench stopped before its end");
    end else if (require_cases && holds == 0) begin
      $error("the first stage of u_sync_core_in_reset was never held");
    end else if (require_cases && held_resets == 0) begin
      $error("no core reset came while the core held a finished job's results");
    end else begin
      $display("CROSSING PASS");
    end
  end

endmodule
