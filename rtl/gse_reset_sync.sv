// Reset synchronizer and its clocked copy
module gse_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic stage_1;
  logic stage_2;

  // The only asynchronous-reset flops of the design
  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Clocked copy: every other flop resets from this, so the reset also
  // asserts on a clock edge and no SRAM enable or port handshake sees an
  // edge at an arbitrary phase
  always_ff @(posedge clk) begin
    reset <= !stage_2;
  end

endmodule
