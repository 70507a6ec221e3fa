// Mesh request input (I0), the 8-flit ingress buffer (I1) and its credit grants.
// Each flit is compared with the sixteen ranges and hashed to its bank on its
// way into the buffer, so the decision to take it out later has the result in
// a register. The block owes the mesh stop one credit for every buffer slot it
// has not granted yet, starts owing the whole buffer after a core reset, and
// grants one owed credit per cycle while INGRESS_ENABLE is set.
module hrt_ingress
  import hrt_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_core,
  input  logic                             scan_en,

  input  logic                             mesh_req_valid,
  input  logic [MESH_FLIT_BITS-1:0]        mesh_req_flit,
  output logic                             mesh_req_credit,

  input  logic                             ingress_enable,
  input  logic [RANGES-1:0][LINE_BITS-1:0] range_base,
  input  logic [RANGES-1:0][LINE_BITS-1:0] range_limit,
  input  logic [RANGES-1:0]                range_enable,

  input  logic                             pop,
  output logic [MESH_FLIT_BITS-1:0]        head,
  output logic                             head_local,
  output logic [BANK_BITS-1:0]             head_bank,
  output logic                             head_valid
);

  localparam int OWED_BITS = $clog2(INGRESS_DEPTH + 1);
  localparam int ENTRY_WIDTH = MESH_FLIT_BITS + 1 + BANK_BITS;

  logic in_valid;
  logic [MESH_FLIT_BITS-1:0] in_flit;
  logic [LINE_BITS-1:0] in_line;
  logic in_local;
  logic [OWED_BITS-1:0] owed;
  logic grant;

  // I0 input register
  always_ff @(posedge clk) begin
    if (rst_core) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= mesh_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_flit <= mesh_req_flit;
  end

  // Range compare
  assign in_line = header_line(in_flit[HEADER_BITS-1:0]);

  always_comb begin
    in_local = 1'b0;
    for (int index = 0; index < RANGES; index++) begin
      if (range_enable[index] && in_line >= range_base[index] && in_line <= range_limit[index]) begin
        in_local = 1'b1;
      end
    end
  end

  // I1 buffer
  hrt_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(INGRESS_DEPTH)
  ) u_buffer (
    .clk(clk),
    .rst(rst_core),
    .scan_en(scan_en),
    .push(in_valid),
    .push_data({bank_hash(in_line), in_local, in_flit}),
    .pop(pop),
    .head({head_bank, head_local, head}),
    .not_empty(head_valid)
  );

  // Credit grants
  assign grant = ingress_enable && owed != '0;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      owed <= OWED_BITS'(INGRESS_DEPTH);
      mesh_req_credit <= 1'b0;
    end else begin
      owed <= owed + OWED_BITS'(pop) - OWED_BITS'(grant);
      mesh_req_credit <= grant;
    end
  end

endmodule
