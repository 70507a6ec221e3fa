// Integrated clock gate, a kit cell picked by drive strength
module hrt_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // DRIVE 5 and above all take the x5 cell
  if (DRIVE <= 1) begin : gen_x1
    ICGx1_ASAP7_75t_R u_cell (
      .GCLK(gated_clk),
      .ENA (enable),
      .SE  (test_enable),
      .CLK (clk)
    );
  end else if (DRIVE == 2) begin : gen_x2
    ICGx2_ASAP7_75t_R u_cell (
      .GCLK(gated_clk),
      .ENA (enable),
      .SE  (test_enable),
      .CLK (clk)
    );
  end else if (DRIVE == 3) begin : gen_x3
    ICGx3_ASAP7_75t_R u_cell (
      .GCLK(gated_clk),
      .ENA (enable),
      .SE  (test_enable),
      .CLK (clk)
    );
  end else if (DRIVE == 4) begin : gen_x4
    ICGx4_ASAP7_75t_R u_cell (
      .GCLK(gated_clk),
      .ENA (enable),
      .SE  (test_enable),
      .CLK (clk)
    );
  end else begin : gen_x5
    ICGx5_ASAP7_75t_R u_cell (
      .GCLK(gated_clk),
      .ENA (enable),
      .SE  (test_enable),
      .CLK (clk)
    );
  end

endmodule
