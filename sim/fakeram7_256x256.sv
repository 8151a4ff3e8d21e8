// Behavioural model of the fakeram7_256x256 macro: read-first, whole-word
// writes, read data unknown after a cycle without enable
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [256];

  // The kit's model clears the whole array on an unknown address or write
  // enable, so we stop on one rather than read or write a single word.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      assert (!$isunknown({we_in, addr_in}))
        else $error("fakeram7_256x256: unknown address or write enable under an enable");
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
