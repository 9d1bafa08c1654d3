// Stream ingest from the AXI4-Stream ports to the fresh update register.
module ingest (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         job_start,
  input  logic         run,
  input  logic [23:0]  num_scalars,

  input  logic         s_axis_point_tvalid,
  output logic         s_axis_point_tready,
  input  logic [511:0] s_axis_point_tdata,
  input  logic         s_axis_point_tlast,
  input  logic         s_axis_scalar_tvalid,
  output logic         s_axis_scalar_tready,
  input  logic [255:0] s_axis_scalar_tdata,
  input  logic         s_axis_scalar_tlast,

  output logic         fresh_valid,
  output logic [8:0]   fresh_bucket,
  output logic [511:0] fresh_point,
  input  logic         fresh_take,

  output logic         ingest_done,
  output logic         err_point_tlast,
  output logic         err_scalar_tlast
);

  // BN254 base field prime
  localparam logic [255:0] PRIME = 256'h30644e72e131a029b85045b68181585d97816a916871ca8d3c208c16d87cfd47;

  // Sklansky prefix adder, so that each half of the negation fits a cycle
  function automatic logic [128:0] prefix_add(
    input logic [127:0] left,
    input logic [127:0] right,
    input logic         carry_in
  );
    logic [127:0] group_generate;
    logic [127:0] group_propagate;
    logic [127:0] half_sum;
    logic [128:0] carry;

    half_sum = left ^ right;
    group_generate = left & right;
    group_propagate = left | right;
    for (int level = 0; level < 7; level++) begin
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        // Combine with the top bit of the lower half of the block
        if (((bit_index >> level) & 1) == 1) begin
          group_generate[bit_index] = group_generate[bit_index] | (group_propagate[bit_index] & group_generate[((bit_index >> level) << level) - 1]);
          group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[((bit_index >> level) << level) - 1];
        end
      end
    end
    carry[0] = carry_in;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      carry[bit_index + 1] = group_generate[bit_index] | (group_propagate[bit_index] & carry_in);
    end
    return {carry[128], half_sum ^ carry[127:0]};
  endfunction

  // STREAM STATE
  logic point_closed;         // tlast taken, or no job
  logic scalar_closed;
  logic point_closed_next;
  logic scalar_closed_next;
  logic no_scalars;

  assign no_scalars = (num_scalars == 24'd0);
  assign point_closed_next = job_start ? no_scalars : point_closed | (s_axis_point_tvalid & s_axis_point_tready & s_axis_point_tlast);
  assign scalar_closed_next = job_start ? no_scalars : scalar_closed | (s_axis_scalar_tvalid & s_axis_scalar_tready & s_axis_scalar_tlast);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      point_closed <= 1'b1;
      scalar_closed <= 1'b1;
    end else begin
      point_closed <= point_closed_next;
      scalar_closed <= scalar_closed_next;
    end
  end

  // SKID BUFFERS
  logic         point_head_valid;
  logic         point_head_last;
  logic [511:0] point_head;
  logic         point_pop;
  logic         scalar_head_valid;
  logic         scalar_head_last;
  logic [255:0] scalar_head;
  logic         scalar_pop;

  skid_buffer #(.WIDTH(513)) u_point_buffer (
    .clk       (clk),
    .reset     (core_reset),
    .accept    (run & ~point_closed_next),
    .in_valid  (s_axis_point_tvalid),
    .in_data   ({s_axis_point_tlast, s_axis_point_tdata}),
    .in_ready  (s_axis_point_tready),
    .out_valid (point_head_valid),
    .out_data  ({point_head_last, point_head}),
    .out_ready (point_pop)
  );

  skid_buffer #(.WIDTH(257)) u_scalar_buffer (
    .clk       (clk),
    .reset     (core_reset),
    .accept    (run & ~scalar_closed_next),
    .in_valid  (s_axis_scalar_tvalid),
    .in_data   ({s_axis_scalar_tlast, s_axis_scalar_tdata}),
    .in_ready  (s_axis_scalar_tready),
    .out_valid (scalar_head_valid),
    .out_data  ({scalar_head_last, scalar_head}),
    .out_ready (scalar_pop)
  );

  // RECODER
  logic       first_window;
  logic       last_window;
  logic       digit_zero;
  logic       digit_negative;
  logic [8:0] digit_bucket;
  logic       digit_taken;

  recoder u_recoder (
    .clk            (clk),
    .clear          (job_start),
    .advance        (point_pop),
    .scalar         (scalar_head),
    .first_window   (first_window),
    .last_window    (last_window),
    .digit_zero     (digit_zero),
    .digit_negative (digit_negative),
    .bucket         (digit_bucket)
  );

  // STREAM POSITIONS
  // Each stream counts its own position, so tlast is still checked on every
  // transfer while the two streams are discarded independently. The points'
  // scalar count steps on the recoder's last window.
  logic [23:0] point_scalars_left;
  logic        point_last_scalar;
  logic [23:0] scalars_left;
  logic        last_scalar;

  always_ff @(posedge clk) begin
    if (job_start) begin
      point_scalars_left <= num_scalars;
      point_last_scalar <= (num_scalars == 24'd1);
    end else if (point_pop && last_window) begin
      point_scalars_left <= point_scalars_left - 24'd1;
      point_last_scalar <= (point_scalars_left == 24'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      scalars_left <= num_scalars;
      last_scalar <= (num_scalars == 24'd1);
    end else if (scalar_pop) begin
      scalars_left <= scalars_left - 24'd1;
      last_scalar <= (scalars_left == 24'd2);
    end
  end

  // CONSUME AND CHECK TLAST
  // A point is taken together with the digit of its window. The scalar's
  // tlast is checked with its first point, the point's tlast at every point.
  // After a mismatch both heads are checked and dropped as they arrive until
  // each stream has given its tlast.
  logic stage_valid;
  logic stage_ready;
  logic queue_full;
  logic discard;
  logic point_error;
  logic scalar_error;

  assign stage_ready = ~stage_valid | ~queue_full;

  always_comb begin
    point_pop = 1'b0;
    scalar_pop = 1'b0;
    point_error = 1'b0;
    scalar_error = 1'b0;
    digit_taken = 1'b0;
    if (discard) begin
      point_pop = point_head_valid;
      scalar_pop = scalar_head_valid;
      point_error = point_head_valid & (point_head_last ^ (point_last_scalar & last_window));
      scalar_error = scalar_head_valid & (scalar_head_last ^ last_scalar);
    end else if (point_head_valid && scalar_head_valid && stage_ready) begin
      point_error = point_head_last ^ (point_last_scalar & last_window);
      scalar_error = first_window & (scalar_head_last ^ last_scalar);
      point_pop = 1'b1;
      scalar_pop = last_window | scalar_error | point_error;
      digit_taken = ~scalar_error & ~point_error;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      discard <= 1'b0;
    end else if (job_start) begin
      discard <= 1'b0;
      err_point_tlast <= 1'b0;
      err_scalar_tlast <= 1'b0;
    end else begin
      discard <= discard | point_error | scalar_error;
      err_point_tlast <= err_point_tlast | point_error;
      err_scalar_tlast <= err_scalar_tlast | scalar_error;
    end
  end

  // NEGATION, LOW HALF
  logic         stage_load;
  logic         queue_write;
  logic [128:0] low_difference;
  logic [255:0] stage_x;
  logic [127:0] stage_y_low;
  logic [127:0] stage_y_high;
  logic         stage_carry;
  logic         stage_negative;
  logic [8:0]   stage_bucket;

  // p - y is p + ~y + 1, split at bit 128 with the carry held between stages
  assign low_difference = prefix_add(PRIME[127:0], ~point_head[383:256], 1'b1);
  assign stage_load = digit_taken & ~digit_zero;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load | (stage_valid & queue_full);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_x <= point_head[255:0];
      stage_y_low <= digit_negative ? low_difference[127:0] : point_head[383:256];
      stage_y_high <= point_head[511:384];
      stage_carry <= low_difference[128];
      stage_negative <= digit_negative;
      stage_bucket <= digit_bucket;
    end
  end

  // NEGATION, HIGH HALF
  logic [127:0] high_difference;
  logic         unused_carry;
  logic [127:0] stage_y_high_signed;

  assign {unused_carry, high_difference} = prefix_add(PRIME[255:128], ~stage_y_high, stage_carry);
  assign stage_y_high_signed = stage_negative ? high_difference : stage_y_high;

  // FRESH UPDATE QUEUE
  // Two slots written from registered state, so fresh_take, which comes late
  // out of the issue loop, moves only the read pointer and the head copies
  // and never the 512-bit enables.
  logic [511:0] slot_point [2];
  logic [8:0]   slot_bucket [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   queue_count;
  logic [1:0]   queue_count_next;

  assign queue_write = stage_valid & ~queue_full;
  assign queue_count = {queue_full, fresh_valid & ~queue_full};
  assign queue_count_next = queue_count + {1'b0, queue_write} - {1'b0, fresh_take};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queue_full <= 1'b0;
      fresh_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ queue_write;
      read_pointer <= read_pointer ^ fresh_take;
      queue_full <= queue_count_next[1];
      fresh_valid <= (queue_count_next != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_write) begin
      slot_point[write_pointer] <= {stage_y_high_signed, stage_y_low, stage_x};
      slot_bucket[write_pointer] <= stage_bucket;
    end
  end

  // Head bucket copy, loaded from the waiting slot or straight from the stage
  always_ff @(posedge clk) begin
    if (fresh_take || !fresh_valid) begin
      fresh_bucket <= (fresh_take && queue_full) ? slot_bucket[~read_pointer] : stage_bucket;
    end
  end

  assign fresh_point = slot_point[read_pointer];

  // DONE
  always_ff @(posedge clk) begin
    ingest_done <= ~job_start & point_closed & scalar_closed & ~point_head_valid & ~scalar_head_valid & ~stage_valid & ~fresh_valid;
  end

  // CHECKS
  // Nothing is judged before the first core reset, because the state is
  // arbitrary until then. The flag has no load outside the assertions.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !core_reset) begin
      assert (!fresh_take || fresh_valid)
        else $error("fresh_take without a fresh update");
      assert (!job_start || (!point_head_valid && !scalar_head_valid && !stage_valid && !fresh_valid))
        else $error("job start with updates left in the ingest");
    end
  end

endmodule
