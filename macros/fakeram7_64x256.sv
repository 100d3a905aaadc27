// Simulation model of the 64-word by 256-bit single-port SRAM macro.
module fakeram7_64x256 (
  input              clk,
  output reg [255:0] rd_out,
  input              we_in,
  input              ce_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in
);

  reg [255:0] memory [0:63];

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
