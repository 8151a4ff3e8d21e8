// Stream unit: loads tiles into the cube, hands them to the engine, drains
// them, matches each tile's detections, flags ghost images and sends the
// results packet. Every unit below has its own clock gate.
module gse_stream (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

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
  // Bits 63:48 of every detection record are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  det_in_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         det_in_tuser,
  input  logic         det_in_tlast,

  output logic         res_out_tvalid,
  input  logic         res_out_tready,
  output logic [63:0]  res_out_tdata,
  output logic         res_out_tuser,
  output logic         res_out_tlast,

  input  logic         config_valid,
  input  logic [15:0]  config_threshold,
  input  logic [6:0]   config_sidelobe_range,
  input  logic [5:0]   config_sidelobe_doppler,
  input  logic [2:0]   config_tdm_count,

  output logic         loop_start,
  output logic [15:0]  loop_threshold,
  input  logic         loop_done,
  input  logic         target_valid,
  input  logic [5:0]   target_iteration,
  input  logic [6:0]   target_range,
  input  logic [5:0]   target_doppler,
  input  logic [15:0]  target_magnitude,
  input  logic [31:0]  target_sample,
  input  logic [2:0]   target_range_offset,
  input  logic [2:0]   target_doppler_offset,

  output logic         cube_stream_owner,
  output logic         cube_stream_valid,
  output logic         cube_stream_write,
  output logic [2:0]   cube_stream_bank,
  output logic [7:0]   cube_stream_address,
  output logic [127:0] cube_stream_write_data,
  input  logic         cube_stream_read_valid,
  input  logic [127:0] cube_stream_read_data,

  output logic [31:0]  status_tiles,
  output logic [6:0]   status_iterations,
  output logic [31:0]  status_flagged,
  output logic [31:0]  status_errors
);

  // Loader
  logic        load_allow;
  logic        tile_first;
  logic        load_done;
  logic        load_short;
  logic        load_long;
  logic [11:0] loaded_beats;
  logic        write_valid;
  logic [2:0]  write_bank;
  logic [7:0]  write_address;

  // Tile control
  logic        tile_active;
  logic        tile_begin;
  logic        drain_start;
  logic        drain_started;
  logic [15:0] tile_number;
  logic [6:0]  tile_sidelobe_range;
  logic [5:0]  tile_sidelobe_doppler;
  logic [2:0]  tile_tdm_count;
  logic        tile_short;
  logic        tile_long;
  logic        malformed;

  // Drain
  logic        read_valid;
  logic [2:0]  read_bank;
  logic [7:0]  read_address;
  logic        drain_done;

  // Checker and store
  logic        settled;
  logic [8:0]  detection_count;
  logic [3:0]  detection_errors;
  logic        stale_event;
  logic        dropped_event;
  logic        missing_event;
  logic        access_enable;
  logic        access_write;
  logic [7:0]  access_address;
  logic [63:0] access_write_data;
  logic [63:0] store_read_data;

  // Ghost check
  logic        check_access_enable;
  logic        check_access_write;
  logic [7:0]  check_access_address;
  logic [63:0] check_access_write_data;
  logic        check_done;
  logic [8:0]  flagged_count;

  // Targets
  logic [6:0]   target_count;
  logic [15:0]  strongest_valid;
  logic [111:0] strongest_range;
  logic [95:0]  strongest_doppler;
  logic         target_read_enable;
  logic [5:0]   target_read_address;
  logic [63:0]  target_read_data;

  // Results
  logic        store_read_enable;
  logic [7:0]  store_read_address;
  logic        results_sent;
  logic [7:0]  error_bits;

  gse_loader u_loader (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .load_allow     (load_allow),
    .config_valid   (config_valid),
    .tile_in_tvalid (tile_in_tvalid),
    .tile_in_tready (tile_in_tready),
    .tile_in_tdata  (tile_in_tdata),
    .tile_in_tlast  (tile_in_tlast),
    .tile_first     (tile_first),
    .load_done      (load_done),
    .load_short     (load_short),
    .load_long      (load_long),
    .loaded_beats   (loaded_beats),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (cube_stream_write_data)
  );

  gse_tile_control u_control (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .tile_first              (tile_first),
    .tile_in_tuser           (tile_in_tuser),
    .config_threshold        (config_threshold),
    .config_sidelobe_range   (config_sidelobe_range),
    .config_sidelobe_doppler (config_sidelobe_doppler),
    .config_tdm_count        (config_tdm_count),
    .load_done               (load_done),
    .load_short              (load_short),
    .load_long               (load_long),
    .load_allow              (load_allow),
    .loop_start              (loop_start),
    .loop_threshold          (loop_threshold),
    .loop_done               (loop_done),
    .cube_stream_owner       (cube_stream_owner),
    .drain_done              (drain_done),
    .results_sent            (results_sent),
    .tile_active             (tile_active),
    .tile_begin              (tile_begin),
    .drain_start             (drain_start),
    .drain_started           (drain_started),
    .tile_number             (tile_number),
    .tile_sidelobe_range     (tile_sidelobe_range),
    .tile_sidelobe_doppler   (tile_sidelobe_doppler),
    .tile_tdm_count          (tile_tdm_count),
    .tile_short              (tile_short),
    .tile_long               (tile_long),
    .malformed               (malformed)
  );

  gse_drain u_drain (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .drain_start     (drain_start),
    .loaded_beats    (loaded_beats),
    .tile_number     (tile_number),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .cube_read_valid (cube_stream_read_valid),
    .cube_read_data  (cube_stream_read_data),
    .tile_out_tvalid (tile_out_tvalid),
    .tile_out_tready (tile_out_tready),
    .tile_out_tdata  (tile_out_tdata),
    .tile_out_tuser  (tile_out_tuser),
    .tile_out_tlast  (tile_out_tlast),
    .drain_done      (drain_done)
  );

  // Cube stream port: the loader writes, the drain reads, never both at once
  assign cube_stream_valid   = (write_valid || read_valid) && !reset;
  assign cube_stream_write   = write_valid;
  assign cube_stream_bank    = write_valid ? write_bank : read_bank;
  assign cube_stream_address = write_valid ? write_address : read_address;

  gse_checker u_checker (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .det_in_tvalid     (det_in_tvalid),
    .det_in_tready     (det_in_tready),
    .det_in_tdata      (det_in_tdata[47:0]),
    .det_in_tuser      (det_in_tuser),
    .det_in_tlast      (det_in_tlast),
    .tile_active       (tile_active),
    .tile_begin        (tile_begin),
    .drain_start       (drain_start),
    .tile_number       (tile_number),
    .tile_malformed    (tile_short || tile_long),
    .settled           (settled),
    .detection_count   (detection_count),
    .detection_errors  (detection_errors),
    .stale_event       (stale_event),
    .dropped_event     (dropped_event),
    .missing_event     (missing_event),
    .access_enable     (access_enable),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .store_read_data   (store_read_data)
  );

  gse_ghost_check u_ghost (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .tile_begin        (tile_begin),
    .check_ready       (drain_started && settled),
    .detection_count   (detection_count),
    .strongest_valid   (strongest_valid),
    .strongest_range   (strongest_range),
    .strongest_doppler (strongest_doppler),
    .sidelobe_range    (tile_sidelobe_range),
    .sidelobe_doppler  (tile_sidelobe_doppler),
    .tdm_count         (tile_tdm_count),
    .access_enable     (check_access_enable),
    .access_write      (check_access_write),
    .access_address    (check_access_address),
    .access_write_data (check_access_write_data),
    .store_read_data   (store_read_data[47:0]),
    .check_done        (check_done),
    .flagged_count     (flagged_count)
  );

  // Store access: the ghost check, then the results sender
  assign access_enable     = check_access_enable || store_read_enable;
  assign access_write      = check_access_write;
  assign access_address    = check_access_enable ? check_access_address : store_read_address;
  assign access_write_data = check_access_write_data;

  gse_targets u_targets (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .tile_begin            (tile_begin),
    .target_valid          (target_valid),
    .target_iteration      (target_iteration),
    .target_range          (target_range),
    .target_doppler        (target_doppler),
    .target_magnitude      (target_magnitude),
    .target_sample         (target_sample),
    .target_range_offset   (target_range_offset),
    .target_doppler_offset (target_doppler_offset),
    .target_count          (target_count),
    .strongest_valid       (strongest_valid),
    .strongest_range       (strongest_range),
    .strongest_doppler     (strongest_doppler),
    .read_enable           (target_read_enable),
    .read_address          (target_read_address),
    .read_data             (target_read_data)
  );

  assign error_bits = {2'd0, detection_errors, tile_long, tile_short};

  gse_results u_results (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .results_start       (check_done),
    .tile_number         (tile_number),
    .target_count        (target_count),
    .detection_count     (detection_count),
    .error_bits          (error_bits),
    .target_read_enable  (target_read_enable),
    .target_read_address (target_read_address),
    .target_read_data    (target_read_data),
    .store_read_enable   (store_read_enable),
    .store_read_address  (store_read_address),
    .store_read_data     (store_read_data),
    .res_out_tvalid      (res_out_tvalid),
    .res_out_tready      (res_out_tready),
    .res_out_tdata       (res_out_tdata),
    .res_out_tuser       (res_out_tuser),
    .res_out_tlast       (res_out_tlast),
    .results_sent        (results_sent)
  );

  gse_status u_status (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .results_sent      (results_sent),
    .target_count      (target_count),
    .flagged_count     (flagged_count),
    .malformed_event   (malformed),
    .stale_event       (stale_event),
    .dropped_event     (dropped_event),
    .missing_event     (missing_event),
    .status_tiles      (status_tiles),
    .status_iterations (status_iterations),
    .status_flagged    (status_flagged),
    .status_errors     (status_errors)
  );

  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(write_valid && read_valid));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) cube_stream_valid |-> cube_stream_owner);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(check_access_enable && store_read_enable));

endmodule
