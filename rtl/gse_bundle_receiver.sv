// Receiving half of a four-phase bundle crossing.
// The bundle is captured when the synchronized request is high and nothing is
// outstanding here. Once the consumer signals complete, the acknowledge rises
// and stays high until the synchronized request falls. A transfer abandoned by
// the sender still completes here but is never acknowledged, so a later
// request cannot be answered by an older transfer.
module gse_bundle_receiver #(
  parameter int WIDTH      = 32,
  parameter bit RESET_DATA = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             peer_reset,
  input  logic             request,
  input  logic [WIDTH-1:0] bundle,
  output logic             acknowledge,
  output logic             capture,
  output logic             busy,
  input  logic             complete,
  output logic [WIDTH-1:0] data
);

  logic request_synced;
  logic orphan;
  logic data_enable;
  logic data_clk;

  gse_sync u_request_sync (
    .clk        (clk),
    .data_async (request),
    .data       (request_synced)
  );

  assign capture = request_synced && !acknowledge && !busy && !reset && !peer_reset;

  // Captured data
  assign data_enable = capture || (RESET_DATA && reset);

  gse_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (RESET_DATA && reset) begin
      data <= '0;
    end else if (capture) begin
      data <= bundle;
    end
  end

  // Transfer state
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (capture) begin
      busy <= 1'b1;
    end else if (complete) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || capture) begin
      orphan <= 1'b0;
    end else if (busy && (peer_reset || !request_synced)) begin
      orphan <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || peer_reset || !request_synced) begin
      acknowledge <= 1'b0;
    end else if (busy && complete && !orphan) begin
      acknowledge <= 1'b1;
    end
  end

  // Protocol checks
  data_held : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    busy && $past(busy) |-> $stable(data));

  acknowledge_after_capture : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $rose(acknowledge) |-> $past(busy && complete));

endmodule
