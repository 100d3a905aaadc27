// Simulation model of the 256-word by 64-bit single-port SRAM macro.
module fakeram_256x64 (
  input             clk,
  output reg [63:0] rd_out,
  input             we_in,
  input             ce_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in
);

  reg [63:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
