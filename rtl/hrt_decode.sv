// Request decode: I2 holds the request taken from the ingress buffer and I3
// sends it on as a bounce or as a dispatch to its bank. The range match and
// bank come with the request from the buffer, so the I2 hold decision only
// selects a credit counter. Without the credit it needs, a request stays in
// I2 and holds up every request behind it.
module hrt_decode
  import hrt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_core,
  input  logic                                 rst_early,
  input  logic                                 scan_en,

  input  logic [MESH_FLIT_BITS-1:0]            head,
  input  logic                                 head_local,
  input  logic [BANK_BITS-1:0]                 head_bank,
  input  logic                                 head_valid,
  output logic                                 pop,

  output logic                                 mesh_bnc_valid,
  output logic [MESH_FLIT_BITS-1:0]            mesh_bnc_flit,
  input  logic                                 mesh_bnc_credit,

  output logic [BANKS-1:0]                     disp_valid,
  output logic [HEADER_BITS-1:0]               disp_header,
  output logic [TAG_BITS-1:0]                  disp_tag,
  input  logic [BANKS-1:0]                     disp_credit
);

  localparam int DISPATCH_CREDIT_BITS = $clog2(TRACKER_ENTRIES + 1);

  logic i2_valid;
  logic i2_local;
  logic [BANK_BITS-1:0] i2_bank;
  logic [MESH_FLIT_BITS-1:0] i2_flit;
  logic i2_clk;

  logic bounce_credit_in;
  logic [CREDIT_BITS-1:0] bounce_credits;
  logic [BANKS-1:0] dispatch_credit_in;
  logic [BANKS-1:0][DISPATCH_CREDIT_BITS-1:0] dispatch_credits;

  logic bounce_ready;
  logic dispatch_ready;
  logic advance;
  logic bounce;
  logic dispatch;
  logic [BANKS-1:0] dispatch_bank;
  logic bounce_clk;
  logic dispatch_clk;

  // I2 hold decision
  assign bounce_ready = bounce_credits != '0;
  assign dispatch_ready = dispatch_credits[i2_bank] != '0;
  assign advance = i2_valid && (i2_local ? bounce_ready : dispatch_ready);
  assign bounce = advance && i2_local;
  assign dispatch = advance && !i2_local;
  assign pop = head_valid && (!i2_valid || advance);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_dispatch_bank
    assign dispatch_bank[bank] = dispatch && i2_bank == BANK_BITS'(bank);
  end

  // I2 register
  always_ff @(posedge clk) begin
    if (rst_core) begin
      i2_valid <= 1'b0;
    end else if (pop) begin
      i2_valid <= 1'b1;
    end else if (advance) begin
      i2_valid <= 1'b0;
    end
  end

  hrt_clock_gate #(
    .DRIVE(5)
  ) u_i2_gate (
    .clk(clk),
    .enable(pop || rst_core),
    .test_enable(scan_en),
    .gated_clk(i2_clk)
  );

  always_ff @(posedge i2_clk) begin
    i2_flit <= head;
    i2_local <= head_local;
    i2_bank <= head_bank;
  end

  // I3 bounce register
  always_ff @(posedge clk) begin
    if (rst_core) begin
      mesh_bnc_valid <= 1'b0;
    end else begin
      mesh_bnc_valid <= bounce;
    end
  end

  hrt_clock_gate #(
    .DRIVE(4)
  ) u_bounce_gate (
    .clk(clk),
    .enable(bounce || rst_core),
    .test_enable(scan_en),
    .gated_clk(bounce_clk)
  );

  always_ff @(posedge bounce_clk) begin
    mesh_bnc_flit <= i2_flit;
  end

  // I3 dispatch register, one bus to all banks
  always_ff @(posedge clk) begin
    if (rst_core) begin
      disp_valid <= '0;
    end else begin
      disp_valid <= dispatch_bank;
    end
  end

  hrt_clock_gate #(
    .DRIVE(4)
  ) u_dispatch_gate (
    .clk(clk),
    .enable(dispatch || rst_core),
    .test_enable(scan_en),
    .gated_clk(dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    disp_header <= i2_flit[HEADER_BITS-1:0];
    disp_tag <= tag_fold(header_line(i2_flit[HEADER_BITS-1:0]));
  end

  // Bounce credits. These leave reset ahead of the core so that grants
  // from the mesh stop count from the edge the interface promises.
  always_ff @(posedge clk) begin
    if (rst_early) begin
      bounce_credit_in <= 1'b0;
      bounce_credits <= '0;
    end else begin
      bounce_credit_in <= mesh_bnc_credit;
      bounce_credits <= bounce_credits + CREDIT_BITS'(bounce_credit_in) - CREDIT_BITS'(bounce);
    end
  end

  // Dispatch credits, one for each free tracker entry
  always_ff @(posedge clk) begin
    if (rst_core) begin
      dispatch_credit_in <= '0;
    end else begin
      dispatch_credit_in <= disp_credit;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_dispatch_credit
    always_ff @(posedge clk) begin
      if (rst_core) begin
        dispatch_credits[bank] <= DISPATCH_CREDIT_BITS'(TRACKER_ENTRIES);
      end else begin
        dispatch_credits[bank] <= dispatch_credits[bank] + DISPATCH_CREDIT_BITS'(dispatch_credit_in[bank]) - DISPATCH_CREDIT_BITS'(dispatch_bank[bank]);
      end
    end
  end

endmodule
