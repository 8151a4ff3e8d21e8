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

  // An unknown address or write enable under an enable makes every word
  // unknown, as in the kit's model, so that the fault shows at the ports.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && $isunknown({we_in, addr_in})) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
