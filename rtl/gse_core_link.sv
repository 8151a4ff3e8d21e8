// Core side of the crossing to the ring node, in the core_clk domain.
// Configuration copies are captured and held for the stream unit, and
// config_valid rises with the first copy after a core reset. A kernel word is
// handed to the engine and acknowledged only once the engine has written it.
// Status is sent to the ring as continuous copies of the stream unit's counters.
module gse_core_link (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         ring_in_reset,
  input  logic         config_request,
  output logic         config_acknowledge,
  input  logic [31:0]  config_bundle,
  input  logic         kernel_request,
  output logic         kernel_acknowledge,
  input  logic [70:0]  kernel_bundle,
  output logic         status_request,
  input  logic         status_acknowledge,
  output logic [102:0] status_bundle,

  output logic         config_valid,
  output logic [15:0]  config_threshold,
  output logic [6:0]   config_sidelobe_range,
  output logic [5:0]   config_sidelobe_doppler,
  output logic [2:0]   config_tdm_count,

  output logic         kernel_write_valid,
  output logic [6:0]   kernel_write_address,
  output logic [63:0]  kernel_write_data,
  input  logic         kernel_write_done,

  input  logic [31:0]  status_tiles,
  input  logic [6:0]   status_iterations,
  input  logic [31:0]  status_flagged,
  input  logic [31:0]  status_errors
);

  // Ring reset, seen from the core
  logic ring_reset_synced;

  gse_sync u_ring_reset_sync (
    .clk        (clk),
    .data_async (ring_in_reset),
    .data       (ring_reset_synced)
  );

  // Configuration copies
  logic        config_capture;
  logic [31:0] config_word;

  gse_bundle_receiver #(
    .WIDTH      (32),
    .RESET_DATA (1'b0)
  ) u_config_receiver (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .peer_reset  (ring_reset_synced),
    .request     (config_request),
    .bundle      (config_bundle),
    .acknowledge (config_acknowledge),
    .capture     (config_capture),
    .busy        (),
    .complete    (1'b1),
    .data        (config_word)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      config_valid <= 1'b0;
    end else if (config_capture) begin
      config_valid <= 1'b1;
    end
  end

  assign config_threshold        = config_word[15:0];
  assign config_sidelobe_range   = config_word[22:16];
  assign config_sidelobe_doppler = config_word[28:23];
  assign config_tdm_count        = config_word[31:29];

  // Kernel writes
  logic [70:0] kernel_word;

  gse_bundle_receiver #(
    .WIDTH      (71),
    .RESET_DATA (1'b0)
  ) u_kernel_receiver (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .peer_reset  (ring_reset_synced),
    .request     (kernel_request),
    .bundle      (kernel_bundle),
    .acknowledge (kernel_acknowledge),
    .capture     (),
    .busy        (kernel_write_valid),
    .complete    (kernel_write_done),
    .data        (kernel_word)
  );

  assign kernel_write_address = kernel_word[70:64];
  assign kernel_write_data    = kernel_word[63:0];

  // Status copies
  gse_bundle_sender #(
    .WIDTH (103)
  ) u_status_sender (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .peer_reset  (ring_reset_synced),
    .load        (1'b1),
    .send        (1'b1),
    .data        ({status_errors, status_flagged, status_iterations, status_tiles}),
    .request     (status_request),
    .acknowledge (status_acknowledge),
    .bundle      (status_bundle),
    .idle        (),
    .delivered   ()
  );

  // Engine handshake checks
  kernel_write_held : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    kernel_write_valid && !kernel_write_done |=> kernel_write_valid && $stable(kernel_write_address) && $stable(kernel_write_data));

  kernel_write_released : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    kernel_write_done |=> !kernel_write_valid);

  config_valid_held : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    config_valid |=> config_valid);

endmodule
