// First maximum of COUNT candidates, ties to the lowest index. Every pair is
// compared at once and the winner is picked by a one-hot select, so the depth
// is one comparator and one AND-OR whatever COUNT is.
module gse_compare #(
  parameter int COUNT = 4,
  parameter int WIDTH = 8
) (
  input  logic [COUNT*16-1:0]    keys,
  input  logic [COUNT*WIDTH-1:0] payloads,
  output logic [15:0]            key,
  output logic [WIDTH-1:0]       payload
);

  // Later candidate strictly greater
  logic [COUNT-1:0] beats [COUNT];
  logic [COUNT-1:0] wins;

  for (genvar i = 0; i < COUNT; i++) begin : g_row
    for (genvar j = 0; j < COUNT; j++) begin : g_column
      if (j > i) begin : g_pair
        assign beats[i][j] = keys[j*16 +: 16] > keys[i*16 +: 16];
      end else begin : g_none
        assign beats[i][j] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < COUNT; j++) begin
        if (j < i) begin
          wins[i] = wins[i] & beats[j][i];
        end else if (j > i) begin
          wins[i] = wins[i] & !beats[i][j];
        end
      end
    end
  end

  // One-hot select
  always_comb begin
    key     = '0;
    payload = '0;
    for (int i = 0; i < COUNT; i++) begin
      key     = key | ({16{wins[i]}} & keys[i*16 +: 16]);
      payload = payload | ({WIDTH{wins[i]}} & payloads[i*WIDTH +: WIDTH]);
    end
  end

endmodule
