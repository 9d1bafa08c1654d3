// AHB-Lite register slave on hclk with the start handshake to the core.
module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic        ahb_hwrite,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        start_req,
  output logic [23:0] num_scalars,
  input  logic        start_ack,
  input  logic        core_active,
  input  logic        core_in_reset,
  input  logic        err_point_tlast,
  input  logic        err_scalar_tlast,
  input  logic        err_adder,
  input  logic [31:0] update_count,
  input  logic [31:0] run_cycles
);

  // Word offsets
  localparam logic [9:0] START_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] SCALARS_WORD = 10'h002;
  localparam logic [9:0] UPDATES_WORD = 10'h004;
  localparam logic [9:0] RUN_CYCLES_WORD = 10'h005;

  // CROSSINGS FROM CLK
  logic start_ack_synced;
  logic core_active_synced;
  logic core_in_reset_synced;

  sync_2ff u_sync_start_ack (
    .clk (hclk),
    .d   (start_ack),
    .q   (start_ack_synced)
  );

  sync_2ff u_sync_core_active (
    .clk (hclk),
    .d   (core_active),
    .q   (core_active_synced)
  );

  sync_2ff u_sync_core_in_reset (
    .clk (hclk),
    .d   (core_in_reset),
    .q   (core_in_reset_synced)
  );

  logic busy;

  assign busy = start_req | start_ack_synced | core_active_synced;

  // Ignored bus fields
  logic unused_fields;

  assign unused_fields = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hsize, ahb_hwdata[31:24]};

  // ADDRESS PHASE
  // No transfer is taken while hresetn is low, even from a master that is not
  // in the same reset.
  logic [9:0] word;
  logic       transfer;
  logic       start_write;
  logic       scalars_write;
  logic       write_refused;

  assign word = ahb_haddr[11:2];
  assign transfer = hresetn & ahb_hsel & ahb_hready & ahb_htrans[1];
  assign start_write = transfer & ahb_hwrite & (word == START_WORD);
  assign scalars_write = transfer & ahb_hwrite & (word == SCALARS_WORD);
  assign write_refused = (start_write | scalars_write) & (busy | core_in_reset_synced);

  // START HANDSHAKE
  // The request is raised at the end of the address phase, so a STATUS read
  // in the next cycle already sees BUSY.
  // hresetn leaves the request alone. It is up for at least one hclk cycle,
  // so the core has always caught it, and clearing it would let BUSY read 0
  // until core_active arrives through its synchroniser. A core reset, which
  // also comes with every power-up, clears it.
  always_ff @(posedge hclk) begin
    if (core_in_reset_synced) begin
      start_req <= 1'b0;
    end else if (start_write && !write_refused) begin
      start_req <= 1'b1;
    end else if (start_ack_synced) begin
      start_req <= 1'b0;
    end
  end

  // SCALARS
  // No reset, so a fabric reset cannot change the settings under a core that
  // is copying them. A data phase that ends in the reset loads nothing,
  // because a master in reset drives no valid data.
  logic scalars_pending;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      scalars_pending <= 1'b0;
    end else if (ahb_hready) begin
      scalars_pending <= scalars_write & ~write_refused;
    end
  end

  always_ff @(posedge hclk) begin
    if (hresetn && scalars_pending && ahb_hready) begin
      num_scalars <= ahb_hwdata[23:0];
    end
  end

  // RESULTS AFTER A CORE RESET
  // The core holds its counters and error bits through a core reset, so none
  // of them changes while the read path is open. They read as 0 from the
  // cycle the reset is seen here until the next START is taken.
  logic results_cleared;
  logic results_hidden;

  always_ff @(posedge hclk) begin
    if (core_in_reset_synced) begin
      results_cleared <= 1'b1;
    end else if (start_write && !write_refused) begin
      results_cleared <= 1'b0;
    end
  end

  assign results_hidden = busy | core_in_reset_synced | results_cleared;

  // READ DATA
  // The counters and error bits come from clk flops that change only while a
  // job is under way, so they are sampled only while BUSY is low.
  logic [31:0] read_value;
  logic [23:0] scalars_value;

  assign scalars_value = scalars_pending ? ahb_hwdata[23:0] : num_scalars;

  always_comb begin
    case (word)
      STATUS_WORD: read_value = {25'b0, {err_adder, err_scalar_tlast, err_point_tlast} & {3{~results_hidden}}, 2'b0, core_in_reset_synced, busy};
      SCALARS_WORD: read_value = {8'b0, scalars_value};
      UPDATES_WORD: read_value = update_count & {32{~results_hidden}};
      RUN_CYCLES_WORD: read_value = run_cycles & {32{~results_hidden}};
      default: read_value = 32'b0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (transfer && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

  // RESPONSE
  // ERROR takes two cycles: hreadyout low with hresp high, then both high.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b1;
    end else if (write_refused) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

endmodule
