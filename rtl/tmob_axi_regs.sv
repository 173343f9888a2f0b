// AXI4-Lite slave with the configuration, status and error-count registers.
// The handshake flops run on aclk and every register lives on clk. Because aclk is clk divided
// by two and both are timed together, an accepted write is handed to clk by flipping a toggle,
// which the clk side acts on exactly once, and a read samples the clk registers straight into the
// aclk read-data flop. Both channels take one aclk cycle to decode before they respond.

module tmob_axi_regs #(
  parameter int SIG_BITS = 1024
) (
  input  logic         clk,
  input  logic         aclk,
  input  logic         core_reset,
  input  logic         axi_aresetn,
  input  logic         scan_en,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  output logic         spill_enable,
  output logic         sig_filter_enable,
  output logic [127:0] seed_active,
  output logic         seed_pending,
  input  logic         seed_apply,
  input  logic [3:0]   data_corrected_inc,
  input  logic [3:0]   data_uncorrectable_inc,
  input  logic [1:0]   tag_corrected_inc,
  input  logic [1:0]   tag_uncorrectable_inc,
  input  logic         overflow_inc,
  input  logic [1:0]   protocol_error_inc,
  input  logic         commit_active,
  input  logic         commit_thread,
  input  logic [1:0]   overflow
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [127:0] SEED_RESET = {32'hC2B2_AE35, 32'h85EB_CA6B, 32'h7F4A_7C15, 32'h9E37_79B9};
  localparam int COUNTERS = 6;

  // Write handshake (aclk)
  // Ready is raised only after both AW and W are seen valid, so the two are always accepted together.
  logic write_ready_q;
  logic write_pending_q;
  logic write_fire;
  logic bvalid_q;
  logic [1:0] bresp_q;
  logic write_error;

  assign axi_awready = write_ready_q & !core_reset;
  assign axi_wready = write_ready_q & !core_reset;
  assign write_fire = axi_awvalid & axi_wvalid & axi_awready;

  always_ff @(posedge aclk) begin
    if (!axi_aresetn) begin
      write_ready_q <= 1'b0;
      write_pending_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= OKAY;
    end else begin
      write_ready_q <= axi_awvalid & axi_wvalid & !write_fire & !write_pending_q & !bvalid_q;
      write_pending_q <= write_fire;
      if (write_pending_q) begin
        bvalid_q <= 1'b1;
        bresp_q <= write_error ? SLVERR : OKAY;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  assign axi_bvalid = bvalid_q;
  assign axi_bresp = bresp_q;

  // Write capture (aclk)
  logic        write_capture_clk;
  logic [11:0] write_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_bytes_q;

  tmob_clock_gate u_write_capture_gate (
    .clk       (aclk),
    .enable    (write_fire),
    .scan_en   (scan_en),
    .gated_clk (write_capture_clk)
  );

  always_ff @(posedge write_capture_clk) begin
    write_address_q <= axi_awaddr;
    write_data_q <= axi_wdata;
    write_bytes_q <= axi_wstrb;
  end

  // Write decode
  logic                write_aligned;
  logic                write_ctrl;
  logic [3:0]          write_seed;
  logic [COUNTERS-1:0] write_counter;

  assign write_aligned = (write_address_q[1:0] == 2'b00);
  assign write_ctrl = write_aligned & (write_address_q[11:2] == 10'h000);

  for (genvar s = 0; s < 4; s++) begin : g_write_seed
    assign write_seed[s] = write_aligned & (write_address_q[11:2] == 10'(4 + s));
  end

  for (genvar n = 0; n < COUNTERS; n++) begin : g_write_counter
    assign write_counter[n] = write_aligned & (write_address_q[11:2] == 10'(8 + n));
  end

  assign write_error = !(write_ctrl | (|write_seed) | (|write_counter));

  // Hand-over toggle
  // The toggle is reset with the core, not with axi_aresetn, so that the clk-side copy never
  // sees a flip that no write caused.
  logic write_toggle_q;
  logic write_seen_q;
  logic write_event;

  always_ff @(posedge aclk) begin
    if (core_reset) begin
      write_toggle_q <= 1'b0;
    end else if (axi_aresetn & write_pending_q & !write_error) begin
      write_toggle_q <= !write_toggle_q;
    end
  end

  always_ff @(posedge clk) begin
    write_seen_q <= write_toggle_q;
  end

  assign write_event = write_toggle_q ^ write_seen_q;

  // Control register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      spill_enable <= 1'b1;
      sig_filter_enable <= 1'b1;
    end else if (write_event & write_ctrl & write_bytes_q[0]) begin
      spill_enable <= write_data_q[0];
      sig_filter_enable <= write_data_q[1];
    end
  end

  // Pending seeds, one gate per byte
  logic [127:0] pending_seed;

  for (genvar s = 0; s < 4; s++) begin : g_seed
    for (genvar b = 0; b < 4; b++) begin : g_byte
      logic       byte_enable;
      logic       byte_clk;
      logic [7:0] byte_q;

      assign byte_enable = core_reset | (write_event & write_seed[s] & write_bytes_q[b]);

      tmob_clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (byte_enable),
        .scan_en   (scan_en),
        .gated_clk (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (core_reset) begin
          byte_q <= SEED_RESET[32*s + 8*b +: 8];
        end else begin
          byte_q <= write_data_q[8*b +: 8];
        end
      end

      assign pending_seed[32*s + 8*b +: 8] = byte_q;
    end
  end

  // A write and an apply in the same cycle leave the flag set, because the new value is not active yet.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      seed_pending <= 1'b0;
    end else if (write_event & (|write_seed)) begin
      seed_pending <= 1'b1;
    end else if (seed_apply) begin
      seed_pending <= 1'b0;
    end
  end

  // Active seeds
  logic active_clk;

  tmob_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (core_reset | seed_apply),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (core_reset) begin
      seed_active <= SEED_RESET;
    end else begin
      seed_active <= pending_seed;
    end
  end

  // Error counters
  // A clearing write wins over an increment in the same cycle.
  logic [3:0]  counter_increment [COUNTERS];
  logic [COUNTERS-1:0][31:0] counter;

  assign counter_increment[0] = data_corrected_inc;
  assign counter_increment[1] = data_uncorrectable_inc;
  assign counter_increment[2] = {2'b00, tag_corrected_inc};
  assign counter_increment[3] = {2'b00, tag_uncorrectable_inc};
  assign counter_increment[4] = {3'b000, overflow_inc};
  assign counter_increment[5] = {2'b00, protocol_error_inc};

  // The upper 28 bits form an incrementer with an AND-tree carry, so the 32-bit count stays
  // log depth whatever adder architecture synthesis would pick.
  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic [4:0]  low_sum;
    logic [31:4] carry_in;
    logic [31:0] incremented;
    logic        saturate;

    assign low_sum = {1'b0, counter[n][3:0]} + {1'b0, counter_increment[n]};
    assign carry_in[4] = low_sum[4];

    for (genvar i = 5; i < 32; i++) begin : g_carry
      assign carry_in[i] = low_sum[4] & (&counter[n][i-1:4]);
    end

    assign incremented = {counter[n][31:4] ^ carry_in, low_sum[3:0]};
    assign saturate = low_sum[4] & (&counter[n][31:4]);

    always_ff @(posedge clk) begin
      if (core_reset | (write_event & write_counter[n])) begin
        counter[n] <= '0;
      end else if (saturate) begin
        counter[n] <= '1;
      end else begin
        counter[n] <= incremented;
      end
    end
  end

  // Read handshake (aclk)
  logic read_ready_q;
  logic read_pending_q;
  logic read_fire;
  logic rvalid_q;
  logic [1:0] rresp_q;
  logic read_error;

  assign axi_arready = read_ready_q & !core_reset;
  assign read_fire = axi_arvalid & axi_arready;

  always_ff @(posedge aclk) begin
    if (!axi_aresetn) begin
      read_ready_q <= 1'b0;
      read_pending_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= OKAY;
    end else begin
      read_ready_q <= !read_fire & !read_pending_q & !(rvalid_q & !axi_rready);
      read_pending_q <= read_fire;
      if (read_pending_q) begin
        rvalid_q <= 1'b1;
        rresp_q <= read_error ? SLVERR : OKAY;
      end else if (axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign axi_rvalid = rvalid_q;
  assign axi_rresp = rresp_q;

  // Read address capture (aclk)
  logic        read_address_clk;
  logic [11:0] read_address_q;

  tmob_clock_gate u_read_address_gate (
    .clk       (aclk),
    .enable    (read_fire),
    .scan_en   (scan_en),
    .gated_clk (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address_q <= axi_araddr;
  end

  // Read mux
  // The clk registers feed the aclk data flop directly, which is a single-cycle clk path.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (read_address_q[1:0] != 2'b00) begin
      read_error = 1'b1;
    end else begin
      case (read_address_q[11:2])
        10'h000: read_value = {30'b0, sig_filter_enable, spill_enable};
        10'h001: read_value = {26'b0, overflow, 1'b0, commit_thread, commit_active, seed_pending};
        10'h002: read_value = {16'd512, 16'(SIG_BITS)};
        10'h004: read_value = pending_seed[31:0];
        10'h005: read_value = pending_seed[63:32];
        10'h006: read_value = pending_seed[95:64];
        10'h007: read_value = pending_seed[127:96];
        10'h008: read_value = counter[0];
        10'h009: read_value = counter[1];
        10'h00A: read_value = counter[2];
        10'h00B: read_value = counter[3];
        10'h00C: read_value = counter[4];
        10'h00D: read_value = counter[5];
        default: read_error = 1'b1;
      endcase
    end
  end

  // Read data (aclk)
  logic        read_data_clk;
  logic [31:0] rdata_q;

  tmob_clock_gate u_read_data_gate (
    .clk       (aclk),
    .enable    (read_pending_q),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    rdata_q <= read_value;
  end

  assign axi_rdata = rdata_q;

endmodule
