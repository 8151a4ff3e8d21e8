// The last 16 words of the cube's stream writes, the oldest at the tail
module gse_row_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         shift,
  input  logic [127:0] data,
  output logic [127:0] tail
);

  logic gated_clk;

  gse_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | shift),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  logic [127:0] words [16];

  always_ff @(posedge gated_clk) begin
    if (shift) begin
      words[0] <= data;
      for (int n = 1; n < 16; n++) begin
        words[n] <= words[n - 1];
      end
    end
  end

  assign tail = words[15];

endmodule
