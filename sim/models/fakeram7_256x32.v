// Simulation model of the fakeram7_256x32 macro.
// A write replaces the word and leaves rd_out as it was. The kit's own model
// ORs the write data into the word, so it must not be used in simulation.
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [31:0] wd_in;
  input clk;
  input ce_in;

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
