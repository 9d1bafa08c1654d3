// Start handshake, job phases and job counters of the core.
module job_ctrl (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        start_req,
  input  logic [23:0] fabric_num_scalars,
  output logic        start_ack,
  output logic        core_active,
  output logic        core_in_reset,
  output logic        job_start,
  output logic [23:0] num_scalars,
  input  logic        ingest_done,
  input  logic        retry_empty,
  input  logic        window_empty,
  input  logic        issue_update,
  input  logic        result_mismatch,
  input  logic        request_last,
  output logic        clearing,
  output logic        running,
  output logic        draining,
  output logic [7:0]  clear_row,
  output logic [8:0]  drain_bucket,
  output logic        drain_last,
  output logic [31:0] update_count,
  output logic [31:0] run_cycles,
  output logic        err_adder
);

  logic       start_seen;
  logic       take;
  logic       flushing;    // last drain request on its way to the port
  logic [8:0] count;       // clear and drain steps, counting down
  logic       count_zero;

  sync_2ff #(.WIDTH(1)) u_sync_start (
    .clk (clk),
    .d   (start_req),
    .q   (start_seen)
  );

  assign take = start_seen && !start_ack && !core_active;
  assign count_zero = count == '0;

  // PHASES
  // The active and acknowledge levels fall only once core_in_reset is high,
  // one cycle after it rose. The fabric side synchronises the three levels
  // apart, and this order keeps it from seeing BUSY low before CORE_RESET.
  always_ff @(posedge clk) begin
    if (core_reset || core_in_reset) begin
      if (core_in_reset) begin
        core_active <= 1'b0;
        start_ack <= 1'b0;
      end
      clearing <= 1'b0;
      running <= 1'b0;
      draining <= 1'b0;
      flushing <= 1'b0;
      job_start <= 1'b0;
      count <= '0;
    end else begin
      job_start <= take;

      if (job_start) begin
        start_ack <= 1'b1;
      end else if (!start_seen) begin
        start_ack <= 1'b0;
      end

      if (take) begin
        core_active <= 1'b1;
        clearing <= 1'b1;
        count <= 9'd255;
      end else if (clearing) begin
        count <= count - 9'd1;
        if (count_zero) begin
          clearing <= 1'b0;
          running <= 1'b1;
        end
      end else if (running) begin
        if (ingest_done && retry_empty && window_empty) begin
          running <= 1'b0;
          draining <= 1'b1;
          count <= 9'd511;
        end
      end else if (draining) begin
        count <= count - 9'd1;
        if (count_zero) begin
          draining <= 1'b0;
          flushing <= 1'b1;
        end
      end else if (flushing) begin
        if (request_last) begin
          flushing <= 1'b0;
          core_active <= 1'b0;
        end
      end
    end
  end

  // Clear rows ascending
  assign clear_row = ~count[7:0];
  assign drain_bucket = count;
  assign drain_last = count_zero;

  // JOB SETTINGS
  always_ff @(posedge clk) begin
    if (take) begin
      num_scalars <= fabric_num_scalars;
    end
  end

  // COUNTERS AND ERRORS
  // The fabric side samples these without a synchroniser while it sees the
  // core idle, so they change only at a job start and while core_active is
  // high. A core reset holds them, and the fabric side reads them as 0 after
  // it. Counting runs a cycle behind its events, and the upper halves take
  // their carry from a register, so no 32-bit carry chain sits behind the
  // issue decision. Both settle long before the drain ends.
  logic count_issue;
  logic count_running;
  logic update_carry;
  logic cycle_carry;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count_issue <= 1'b0;
      count_running <= 1'b0;
      update_carry <= 1'b0;
      cycle_carry <= 1'b0;
    end else if (take) begin
      count_issue <= 1'b0;
      count_running <= 1'b0;
      update_carry <= 1'b0;
      cycle_carry <= 1'b0;
      update_count <= '0;
      run_cycles <= '0;
      err_adder <= 1'b0;
    end else begin
      count_issue <= issue_update;
      count_running <= running;
      update_carry <= count_issue && (&update_count[15:0]);
      cycle_carry <= count_running && (&run_cycles[15:0]);
      if (count_issue) begin
        update_count[15:0] <= update_count[15:0] + 16'd1;
      end
      if (update_carry) begin
        update_count[31:16] <= update_count[31:16] + 16'd1;
      end
      if (count_running) begin
        run_cycles[15:0] <= run_cycles[15:0] + 16'd1;
      end
      if (cycle_carry) begin
        run_cycles[31:16] <= run_cycles[31:16] + 16'd1;
      end
      if (result_mismatch && core_active) begin
        err_adder <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    core_in_reset <= core_reset;
  end

endmodule
