// Results sender. After the ghost check we send the header, the target
// records from the target list RAM and the detection records from the store,
// in that order. Both RAMs answer two cycles after a request, and the header
// takes the same path, so beats reach the skid buffer in order.
module gse_results (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        results_start,
  input  logic [15:0] tile_number,
  input  logic [6:0]  target_count,
  input  logic [8:0]  detection_count,
  input  logic [7:0]  error_bits,

  output logic        target_read_enable,
  output logic [5:0]  target_read_address,
  input  logic [63:0] target_read_data,
  output logic        store_read_enable,
  output logic [7:0]  store_read_address,
  input  logic [63:0] store_read_data,

  output logic        res_out_tvalid,
  input  logic        res_out_tready,
  output logic [63:0] res_out_tdata,
  output logic        res_out_tuser,
  output logic        res_out_tlast,

  output logic        results_sent
);

  // Two cycles from a request to its push, one in the storage and the output
  // register make four, so five places keep the port at full rate
  localparam int BUFFER_DEPTH = 4;
  localparam logic [3:0] CAPACITY = 4'(BUFFER_DEPTH + 1);

  typedef enum logic [1:0] {
    HEADER,
    TARGET,
    DETECTION
  } kind_t;

  logic        gated_clk;
  logic        running;
  logic        header_left;
  logic [6:0]  target_index;
  logic [8:0]  detection_index;
  logic        targets_left;
  logic        issue;
  kind_t       issue_kind;
  logic        issue_last;
  logic [2:0]  pending;
  logic [2:0]  level;

  // Request pipeline
  logic        valid_1;
  logic        valid_2;
  kind_t       kind_1;
  kind_t       kind_2;
  logic        last_1;
  logic        last_2;

  logic        push;
  logic [65:0] push_data;
  logic [65:0] out_data;
  logic        out_valid;
  logic [63:0] header;

  gse_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset || results_start || running || valid_1 || valid_2 || (level != 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Next record
  assign targets_left    = target_index != target_count;
  assign pending         = 3'(valid_1) + 3'(valid_2);
  assign issue           = running && (({1'b0, pending} + {1'b0, level}) < CAPACITY);

  always_comb begin
    if (header_left) begin
      issue_kind = HEADER;
      issue_last = (target_count == 7'd0) && (detection_count == 9'd0);
    end else if (targets_left) begin
      issue_kind = TARGET;
      issue_last = (target_index == target_count - 1'b1) && (detection_count == 9'd0);
    end else begin
      issue_kind = DETECTION;
      issue_last = detection_index == detection_count - 1'b1;
    end
  end

  assign target_read_enable  = issue && (issue_kind == TARGET);
  assign target_read_address = target_index[5:0];
  assign store_read_enable   = issue && (issue_kind == DETECTION);
  assign store_read_address  = detection_index[7:0];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      running         <= 1'b0;
      header_left     <= 1'b0;
      target_index    <= '0;
      detection_index <= '0;
      valid_1         <= 1'b0;
      valid_2         <= 1'b0;
    end else begin
      if (results_start) begin
        running         <= 1'b1;
        header_left     <= 1'b1;
        target_index    <= '0;
        detection_index <= '0;
      end else if (issue) begin
        running     <= !issue_last;
        header_left <= 1'b0;
        if (issue_kind == TARGET) begin
          target_index <= target_index + 1'b1;
        end
        if (issue_kind == DETECTION) begin
          detection_index <= detection_index + 1'b1;
        end
      end
      valid_1 <= issue;
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge gated_clk) begin
    kind_1 <= issue_kind;
    kind_2 <= kind_1;
    last_1 <= issue_last;
    last_2 <= last_1;
  end

  // Header record
  assign header = {2'b00, 22'd0, error_bits, detection_count, target_count, tile_number};

  always_comb begin
    push = valid_2;
    case (kind_2)
      HEADER:    push_data = {last_2, 1'b1, header};
      TARGET:    push_data = {last_2, 1'b0, target_read_data};
      default:   push_data = {last_2, 1'b0, store_read_data};
    endcase
  end

  gse_stream_buffer #(
    .WIDTH (66),
    .DEPTH (BUFFER_DEPTH)
  ) u_buffer (
    .clk       (clk),
    .gated_clk (gated_clk),
    .reset     (reset),
    .push      (push),
    .push_data (push_data),
    .out_valid (out_valid),
    .out_ready (res_out_tready),
    .out_data  (out_data),
    .level     (level)
  );

  // Quiet from the first cycle of a reset
  assign res_out_tvalid = out_valid && !reset;
  assign res_out_tdata  = out_data[63:0];
  assign res_out_tuser  = out_data[64];
  assign res_out_tlast  = out_data[65];
  assign results_sent   = res_out_tvalid && res_out_tready && res_out_tlast;

endmodule
