// Kernel memory with its port register, shared by the walk's reads and the
// link's writes. A write is granted only while no CLEAN loop runs.
module gse_kernel (
  input  logic        clk,
  input  logic        reset,

  input  logic        loop_active,
  input  logic        read_valid,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,

  input  logic        kernel_write_valid,
  input  logic [6:0]  kernel_write_address,
  input  logic [63:0] kernel_write_data,
  output logic        kernel_write_done
);

  logic        grant;
  logic        memory_enable;
  logic        memory_write;
  logic [6:0]  memory_address;
  logic [63:0] memory_write_data;

  assign grant = kernel_write_valid && !kernel_write_done && !loop_active && !read_valid;

  // Port register
  always_ff @(posedge clk) begin
    if (reset) begin
      memory_enable     <= 1'b0;
      memory_write      <= 1'b0;
      kernel_write_done <= 1'b0;
    end else begin
      memory_enable     <= read_valid || grant;
      memory_write      <= grant;
      kernel_write_done <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      memory_address <= read_address;
    end else if (grant) begin
      memory_address <= kernel_write_address;
    end
    if (grant) begin
      memory_write_data <= kernel_write_data;
    end
  end

  gse_sram_128x64 u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (read_data)
  );

  // The checks wait for the first reset, because the state is unknown before it.
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // Walk reads inside the loop only
  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (!read_valid || loop_active)
        else $error("kernel read outside the CLEAN loop");
    end
  end

endmodule
