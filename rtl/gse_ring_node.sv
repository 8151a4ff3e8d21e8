// Register ring node of the block, in the ring_clk domain.
// Every frame is registered once and passed on, and a frame addressed to this
// node writes a register or has its data replaced by a register's value. The
// configuration registers are sent to the core again and again, a kernel word
// is sent once for each accepted write to KERNEL_HIGH, and the core's status
// copies land in the read-only status registers.
module gse_ring_node #(
  parameter logic [3:0] RING_NODE = 4'd2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [3:0]   ring_in_node,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [3:0]   ring_out_node,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,

  input  logic         core_in_reset,
  output logic         config_request,
  input  logic         config_acknowledge,
  output logic [31:0]  config_bundle,
  output logic         kernel_request,
  input  logic         kernel_acknowledge,
  output logic [70:0]  kernel_bundle,
  input  logic         status_request,
  output logic         status_acknowledge,
  input  logic [102:0] status_bundle
);

  localparam logic [7:0]  ADDRESS_ID            = 8'h00;
  localparam logic [7:0]  ADDRESS_THRESHOLD     = 8'h01;
  localparam logic [7:0]  ADDRESS_SIDELOBE      = 8'h02;
  localparam logic [7:0]  ADDRESS_TDM           = 8'h03;
  localparam logic [7:0]  ADDRESS_KERNEL_ADDR   = 8'h04;
  localparam logic [7:0]  ADDRESS_KERNEL_LOW    = 8'h05;
  localparam logic [7:0]  ADDRESS_KERNEL_HIGH   = 8'h06;
  localparam logic [7:0]  ADDRESS_KERNEL_STATUS = 8'h07;
  localparam logic [7:0]  ADDRESS_TILES         = 8'h08;
  localparam logic [7:0]  ADDRESS_ITERATIONS    = 8'h09;
  localparam logic [7:0]  ADDRESS_FLAGGED       = 8'h0A;
  localparam logic [7:0]  ADDRESS_ERRORS        = 8'h0B;
  localparam logic [31:0] IDENTITY              = 32'h4753_4503;

  // Core reset, seen from the ring
  logic core_reset_synced;

  gse_sync u_core_reset_sync (
    .clk        (clk),
    .data_async (core_in_reset),
    .data       (core_reset_synced)
  );

  // Frame decode
  logic frame_here;
  logic write_here;
  logic read_here;

  assign frame_here = ring_in_valid && (ring_in_node == RING_NODE) && !reset;
  assign write_here = frame_here && ring_in_write;
  assign read_here  = frame_here && !ring_in_write;

  logic write_threshold;
  logic write_sidelobe;
  logic write_tdm;
  logic write_kernel_addr;
  logic write_kernel_low;
  logic write_kernel_high;

  assign write_threshold   = write_here && (ring_in_addr == ADDRESS_THRESHOLD);
  assign write_sidelobe    = write_here && (ring_in_addr == ADDRESS_SIDELOBE);
  assign write_tdm         = write_here && (ring_in_addr == ADDRESS_TDM);
  assign write_kernel_addr = write_here && (ring_in_addr == ADDRESS_KERNEL_ADDR);
  assign write_kernel_low  = write_here && (ring_in_addr == ADDRESS_KERNEL_LOW);
  assign write_kernel_high = write_here && (ring_in_addr == ADDRESS_KERNEL_HIGH);

  // Configuration registers
  logic        config_enable;
  logic        config_clk;
  logic [15:0] threshold;
  logic [6:0]  sidelobe_range;
  logic [5:0]  sidelobe_doppler;
  logic [2:0]  tdm_count;

  assign config_enable = write_threshold || write_sidelobe || write_tdm || reset;

  gse_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      threshold        <= '0;
      sidelobe_range   <= '0;
      sidelobe_doppler <= '0;
      tdm_count        <= 3'd1;
    end else begin
      if (write_threshold) begin
        threshold <= ring_in_data[15:0];
      end
      if (write_sidelobe) begin
        sidelobe_range   <= ring_in_data[6:0];
        sidelobe_doppler <= ring_in_data[13:8];
      end
      if (write_tdm) begin
        tdm_count <= ring_in_data[2:0];
      end
    end
  end

  // Kernel word registers
  logic        kernel_enable;
  logic        kernel_clk;
  logic [6:0]  kernel_address;
  logic [31:0] kernel_low;
  logic [31:0] kernel_high;
  logic        kernel_accept;
  logic        kernel_drop;

  assign kernel_enable = write_kernel_addr || write_kernel_low || kernel_accept || reset;

  gse_clock_gate u_kernel_gate (
    .clk         (clk),
    .enable      (kernel_enable),
    .test_enable (scan_en),
    .gated_clk   (kernel_clk)
  );

  always_ff @(posedge kernel_clk) begin
    if (reset) begin
      kernel_address <= '0;
      kernel_low     <= '0;
      kernel_high    <= '0;
    end else begin
      if (write_kernel_addr) begin
        kernel_address <= ring_in_data[6:0];
      end
      if (write_kernel_low) begin
        kernel_low <= ring_in_data;
      end
      if (kernel_accept) begin
        kernel_high <= ring_in_data;
      end
    end
  end

  // Kernel write control
  logic       kernel_pending;
  logic       kernel_idle;
  logic       kernel_delivered;
  logic       kernel_busy;
  logic [7:0] kernel_dropped;

  // The status bit also covers the tail of the handshake, so a new word is
  // never loaded while the core may still be acknowledging the last one
  assign kernel_busy   = kernel_pending || !kernel_idle;
  assign kernel_accept = write_kernel_high && !kernel_busy;
  assign kernel_drop   = write_kernel_high && kernel_busy;

  // The core acknowledges only after the engine has written the word
  always_ff @(posedge clk) begin
    if (reset) begin
      kernel_pending <= 1'b0;
    end else if (kernel_accept) begin
      kernel_pending <= 1'b1;
    end else if (kernel_delivered) begin
      kernel_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      kernel_dropped <= '0;
    end else if (kernel_drop && (kernel_dropped != 8'hFF)) begin
      kernel_dropped <= kernel_dropped + 8'd1;
    end
  end

  gse_bundle_sender #(
    .WIDTH (71)
  ) u_kernel_sender (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .peer_reset  (core_reset_synced),
    .load        (kernel_accept),
    .send        (kernel_pending),
    .data        ({kernel_address, ring_in_data, kernel_low}),
    .request     (kernel_request),
    .acknowledge (kernel_acknowledge),
    .bundle      (kernel_bundle),
    .idle        (kernel_idle),
    .delivered   (kernel_delivered)
  );

  // Configuration copies
  gse_bundle_sender #(
    .WIDTH (32)
  ) u_config_sender (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .peer_reset  (core_reset_synced),
    .load        (1'b1),
    .send        (1'b1),
    .data        ({tdm_count, sidelobe_doppler, sidelobe_range, threshold}),
    .request     (config_request),
    .acknowledge (config_acknowledge),
    .bundle      (config_bundle),
    .idle        (),
    .delivered   ()
  );

  // Status copies
  logic [102:0] status;

  gse_bundle_receiver #(
    .WIDTH      (103),
    .RESET_DATA (1'b1)
  ) u_status_receiver (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .peer_reset  (core_reset_synced),
    .request     (status_request),
    .bundle      (status_bundle),
    .acknowledge (status_acknowledge),
    .capture     (),
    .busy        (),
    .complete    (1'b1),
    .data        (status)
  );

  // Read data
  logic [31:0] read_data;

  always_comb begin
    case (ring_in_addr)
      ADDRESS_ID            : read_data = IDENTITY;
      ADDRESS_THRESHOLD     : read_data = {16'd0, threshold};
      ADDRESS_SIDELOBE      : read_data = {18'd0, sidelobe_doppler, 1'b0, sidelobe_range};
      ADDRESS_TDM           : read_data = {29'd0, tdm_count};
      ADDRESS_KERNEL_ADDR   : read_data = {25'd0, kernel_address};
      ADDRESS_KERNEL_LOW    : read_data = kernel_low;
      ADDRESS_KERNEL_HIGH   : read_data = kernel_high;
      ADDRESS_KERNEL_STATUS : read_data = {16'd0, kernel_dropped, 7'd0, kernel_busy};
      ADDRESS_TILES         : read_data = status[31:0];
      ADDRESS_ITERATIONS    : read_data = {25'd0, status[38:32]};
      ADDRESS_FLAGGED       : read_data = status[70:39];
      ADDRESS_ERRORS        : read_data = status[102:71];
      default               : read_data = '0;
    endcase
  end

  // Frame registers, on the free-running clock
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_write <= ring_in_write;
    ring_out_node  <= ring_in_node;
    ring_out_addr  <= ring_in_addr;
    if (read_here) begin
      ring_out_data <= read_data;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
