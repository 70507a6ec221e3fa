// One instance of the withdrawn 128x64 register file, which the build must refuse
module withdrawn_macro (
  input  wire        clk,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data
);
  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );
endmodule
