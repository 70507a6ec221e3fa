// Simulation model of the fakeregfile_64x64 macro
module fakeregfile_64x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  // Read, data held until the next read
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read and a write of one address at one edge return the old data, which
  // the design must never rely on. The check assumes rclk and wclk are tied.
  always @(posedge rclk) begin
    assert (!(ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in))
      else $error("fakeregfile_64x64: read and write of address %0d at one edge", raddr_in);
  end

endmodule
