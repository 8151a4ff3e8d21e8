// Two-flop synchronizer for level signals
module gse_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_async,
  output logic [WIDTH-1:0] data
);

  logic [WIDTH-1:0] stage_1;

  always_ff @(posedge clk) begin
    stage_1 <= data_async;
    data    <= stage_1;
  end

endmodule
