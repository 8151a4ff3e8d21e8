// Flesherton-GSE, the range-Doppler ghost suppressor. Tiles are loaded into
// the cube buffer, cleaned by the CLEAN loop of the engine, and drained, while
// the stream unit matches the tile's detections and reports targets and ghost
// flags. Configuration and status reach the core through the ring node.
module gse #(
  parameter int         LANES     = 2,
  parameter logic [3:0] RING_NODE = 4'd2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         tile_in_tvalid,
  output logic         tile_in_tready,
  input  logic [127:0] tile_in_tdata,
  input  logic [15:0]  tile_in_tuser,
  input  logic         tile_in_tlast,

  output logic         tile_out_tvalid,
  input  logic         tile_out_tready,
  output logic [127:0] tile_out_tdata,
  output logic [15:0]  tile_out_tuser,
  output logic         tile_out_tlast,

  input  logic         det_in_tvalid,
  output logic         det_in_tready,
  input  logic [63:0]  det_in_tdata,
  input  logic         det_in_tuser,
  input  logic         det_in_tlast,

  output logic         res_out_tvalid,
  input  logic         res_out_tready,
  output logic [63:0]  res_out_tdata,
  output logic         res_out_tuser,
  output logic         res_out_tlast,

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

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Chains are stitched in layout
  assign scan_out = '0;

  // Resets
  logic core_reset;
  logic ring_reset;

  gse_reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .reset_n_async (core_rst_n),
    .reset         (core_reset)
  );

  gse_reset_sync u_ring_reset_sync (
    .clk           (ring_clk),
    .reset_n_async (ring_rst_n),
    .reset         (ring_reset)
  );

  // Crossing between the ring and the core
  logic         config_request;
  logic         config_acknowledge;
  logic [31:0]  config_bundle;
  logic         kernel_request;
  logic         kernel_acknowledge;
  logic [70:0]  kernel_bundle;
  logic         status_request;
  logic         status_acknowledge;
  logic [102:0] status_bundle;

  gse_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring (
    .clk                (ring_clk),
    .reset              (ring_reset),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_write      (ring_in_write),
    .ring_in_node       (ring_in_node),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_write     (ring_out_write),
    .ring_out_node      (ring_out_node),
    .ring_out_addr      (ring_out_addr),
    .ring_out_data      (ring_out_data),
    .core_in_reset      (core_reset),
    .config_request     (config_request),
    .config_acknowledge (config_acknowledge),
    .config_bundle      (config_bundle),
    .kernel_request     (kernel_request),
    .kernel_acknowledge (kernel_acknowledge),
    .kernel_bundle      (kernel_bundle),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_bundle      (status_bundle)
  );

  // Core side of the crossing
  logic         config_valid;
  logic [15:0]  config_threshold;
  logic [6:0]   config_sidelobe_range;
  logic [5:0]   config_sidelobe_doppler;
  logic [2:0]   config_tdm_count;
  logic         kernel_write_valid;
  logic [6:0]   kernel_write_address;
  logic [63:0]  kernel_write_data;
  logic         kernel_write_done;
  logic [31:0]  status_tiles;
  logic [6:0]   status_iterations;
  logic [31:0]  status_flagged;
  logic [31:0]  status_errors;

  gse_core_link u_link (
    .clk                     (core_clk),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .ring_in_reset           (ring_reset),
    .config_request          (config_request),
    .config_acknowledge      (config_acknowledge),
    .config_bundle           (config_bundle),
    .kernel_request          (kernel_request),
    .kernel_acknowledge      (kernel_acknowledge),
    .kernel_bundle           (kernel_bundle),
    .status_request          (status_request),
    .status_acknowledge      (status_acknowledge),
    .status_bundle           (status_bundle),
    .config_valid            (config_valid),
    .config_threshold        (config_threshold),
    .config_sidelobe_range   (config_sidelobe_range),
    .config_sidelobe_doppler (config_sidelobe_doppler),
    .config_tdm_count        (config_tdm_count),
    .kernel_write_valid      (kernel_write_valid),
    .kernel_write_address    (kernel_write_address),
    .kernel_write_data       (kernel_write_data),
    .kernel_write_done       (kernel_write_done),
    .status_tiles            (status_tiles),
    .status_iterations       (status_iterations),
    .status_flagged          (status_flagged),
    .status_errors           (status_errors)
  );

  // Between the stream unit and the engine
  logic         loop_start;
  logic [15:0]  loop_threshold;
  logic         loop_done;
  logic         target_valid;
  logic [5:0]   target_iteration;
  logic [6:0]   target_range;
  logic [5:0]   target_doppler;
  logic [15:0]  target_magnitude;
  logic [31:0]  target_sample;
  logic [2:0]   target_range_offset;
  logic [2:0]   target_doppler_offset;
  logic         cube_stream_owner;
  logic         cube_stream_valid;
  logic         cube_stream_write;
  logic [2:0]   cube_stream_bank;
  logic [7:0]   cube_stream_address;
  logic [127:0] cube_stream_write_data;
  logic         cube_stream_read_valid;
  logic [127:0] cube_stream_read_data;

  gse_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .loop_start             (loop_start),
    .loop_threshold         (loop_threshold),
    .loop_done              (loop_done),
    .target_valid           (target_valid),
    .target_iteration       (target_iteration),
    .target_range           (target_range),
    .target_doppler         (target_doppler),
    .target_magnitude       (target_magnitude),
    .target_sample          (target_sample),
    .target_range_offset    (target_range_offset),
    .target_doppler_offset  (target_doppler_offset),
    .cube_stream_owner      (cube_stream_owner),
    .cube_stream_valid      (cube_stream_valid),
    .cube_stream_write      (cube_stream_write),
    .cube_stream_bank       (cube_stream_bank),
    .cube_stream_address    (cube_stream_address),
    .cube_stream_write_data (cube_stream_write_data),
    .cube_stream_read_valid (cube_stream_read_valid),
    .cube_stream_read_data  (cube_stream_read_data),
    .kernel_write_valid     (kernel_write_valid),
    .kernel_write_address   (kernel_write_address),
    .kernel_write_data      (kernel_write_data),
    .kernel_write_done      (kernel_write_done)
  );

  gse_stream u_stream (
    .clk                     (core_clk),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .tile_in_tvalid          (tile_in_tvalid),
    .tile_in_tready          (tile_in_tready),
    .tile_in_tdata           (tile_in_tdata),
    .tile_in_tuser           (tile_in_tuser),
    .tile_in_tlast           (tile_in_tlast),
    .tile_out_tvalid         (tile_out_tvalid),
    .tile_out_tready         (tile_out_tready),
    .tile_out_tdata          (tile_out_tdata),
    .tile_out_tuser          (tile_out_tuser),
    .tile_out_tlast          (tile_out_tlast),
    .det_in_tvalid           (det_in_tvalid),
    .det_in_tready           (det_in_tready),
    .det_in_tdata            (det_in_tdata),
    .det_in_tuser            (det_in_tuser),
    .det_in_tlast            (det_in_tlast),
    .res_out_tvalid          (res_out_tvalid),
    .res_out_tready          (res_out_tready),
    .res_out_tdata           (res_out_tdata),
    .res_out_tuser           (res_out_tuser),
    .res_out_tlast           (res_out_tlast),
    .config_valid            (config_valid),
    .config_threshold        (config_threshold),
    .config_sidelobe_range   (config_sidelobe_range),
    .config_sidelobe_doppler (config_sidelobe_doppler),
    .config_tdm_count        (config_tdm_count),
    .loop_start              (loop_start),
    .loop_threshold          (loop_threshold),
    .loop_done               (loop_done),
    .target_valid            (target_valid),
    .target_iteration        (target_iteration),
    .target_range            (target_range),
    .target_doppler          (target_doppler),
    .target_magnitude        (target_magnitude),
    .target_sample           (target_sample),
    .target_range_offset     (target_range_offset),
    .target_doppler_offset   (target_doppler_offset),
    .cube_stream_owner       (cube_stream_owner),
    .cube_stream_valid       (cube_stream_valid),
    .cube_stream_write       (cube_stream_write),
    .cube_stream_bank        (cube_stream_bank),
    .cube_stream_address     (cube_stream_address),
    .cube_stream_write_data  (cube_stream_write_data),
    .cube_stream_read_valid  (cube_stream_read_valid),
    .cube_stream_read_data   (cube_stream_read_data),
    .status_tiles            (status_tiles),
    .status_iterations       (status_iterations),
    .status_flagged          (status_flagged),
    .status_errors           (status_errors)
  );

endmodule
