// Completion input (T0), return merge (T5) and mesh return output (T6).
// A completion reserves a return credit when it is taken, so the path behind
// T0 never stalls, and a completion that its bank drops gives the credit back
// from T5. link_cpl_ready is computed from the counter's next value so that
// a credit counted at one edge allows a completion at the next.
module hrt_return
  import hrt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_core,
  input  logic                              rst_partition,
  input  logic                              rst_early,

  input  logic                              link_cpl_valid,
  input  logic [CPL_TAG_BITS-1:0]           link_cpl_tag,
  input  logic [RESP_BITS-1:0]              link_cpl_resp,
  output logic                              link_cpl_ready,

  output logic [BANKS-1:0]                  cpl_valid,
  output logic [ENTRY_BITS-1:0]             cpl_entry,
  output logic [RESP_BITS-1:0]              cpl_resp,

  input  logic [BANKS-1:0]                  rsp_valid,
  input  logic [BANKS-1:0]                  rsp_drop,
  input  logic [BANKS-1:0][HEADER_BITS-1:0] rsp_data,

  output logic                              mesh_rsp_valid,
  output logic [HEADER_BITS-1:0]            mesh_rsp_data,
  input  logic                              mesh_rsp_credit,

  output logic                              drop_pulse
);

  logic accept;
  logic [BANK_BITS-1:0] accept_bank;
  logic credit_in;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_kept;
  logic [CREDIT_BITS-1:0] credits_used;
  logic merge_valid;
  logic [HEADER_BITS-1:0] merge_data;
  logic [HEADER_BITS-1:0] merged;

  // T0 completion input, decoded per bank
  assign accept = link_cpl_valid && link_cpl_ready;
  assign accept_bank = link_cpl_tag[CPL_TAG_BITS-1:ENTRY_BITS];

  always_ff @(posedge clk) begin
    if (rst_core) begin
      cpl_valid <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        cpl_valid[bank] <= accept && accept_bank == BANK_BITS'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    cpl_entry <= link_cpl_tag[ENTRY_BITS-1:0];
    cpl_resp <= link_cpl_resp;
  end

  // Return credits. Both next values are formed from registers, so the
  // completion handshake only selects between them.
  assign credits_kept = credits + CREDIT_BITS'(credit_in) + CREDIT_BITS'(drop_pulse);
  assign credits_used = credits_kept - CREDIT_BITS'(1);

  always_ff @(posedge clk) begin
    if (rst_early) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= mesh_rsp_credit;
      credits <= accept ? credits_used : credits_kept;
    end
  end

  // Ready leaves reset one edge ahead of the core, so that the first
  // completion can be taken at the core's first edge out of reset.
  always_ff @(posedge clk) begin
    if (rst_early || rst_partition) begin
      link_cpl_ready <= 1'b0;
    end else begin
      link_cpl_ready <= accept ? credits_used != '0 : credits_kept != '0;
    end
  end

  // T5 return merge, at most one bank answers in a cycle
  always_comb begin
    merged = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      merged = merged | (rsp_data[bank] & {HEADER_BITS{rsp_valid[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      merge_valid <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      merge_valid <= rsp_valid != '0;
      drop_pulse <= rsp_drop != '0;
    end
  end

  always_ff @(posedge clk) begin
    merge_data <= merged;
  end

  // T6 mesh return output
  always_ff @(posedge clk) begin
    if (rst_core) begin
      mesh_rsp_valid <= 1'b0;
    end else begin
      mesh_rsp_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    mesh_rsp_data <= merge_data;
  end

endmodule
