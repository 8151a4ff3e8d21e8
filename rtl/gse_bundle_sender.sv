// Sending half of a four-phase bundle crossing.
// The bundle register is loaded only while the handshake is idle (request low
// and the synchronized acknowledge low) and is held while the request is out.
// The request drops on the synchronized acknowledge, or when either side is in
// reset. The bundle register has no reset, so no reset can change a bundle
// that the other side may still be capturing.
module gse_bundle_sender #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             peer_reset,
  input  logic             load,
  input  logic             send,
  input  logic [WIDTH-1:0] data,
  output logic             request,
  input  logic             acknowledge,
  output logic [WIDTH-1:0] bundle,
  output logic             idle,
  output logic             delivered
);

  logic acknowledge_synced;
  logic take;
  logic raise;
  logic bundle_clk;

  gse_sync u_acknowledge_sync (
    .clk        (clk),
    .data_async (acknowledge),
    .data       (acknowledge_synced)
  );

  // A load right after a reset of either side relies on the minimum reset
  // width of 5 ring cycles. By the time the load can happen, the receiver has
  // seen the dropped request, so it cannot be capturing the old bundle.
  assign idle      = !request && !acknowledge_synced;
  assign take      = load && idle && !reset;
  assign raise     = send && idle;
  assign delivered = request && acknowledge_synced;

  // Bundle register
  gse_clock_gate u_bundle_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    if (take) begin
      bundle <= data;
    end
  end

  // Request
  always_ff @(posedge clk) begin
    if (reset || peer_reset) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  // Protocol checks
  bundle_held : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    request && $past(request) |-> $stable(bundle));

  request_waits_for_idle : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $rose(request) |-> $past(idle));

endmodule
