// Knifefish-HRT top level: the request, egress and return paths, the register
// port and the four tracker banks, u_bank0 to u_bank3 from west to east.
module knifefish_hrt
  import hrt_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      mesh_req_valid,
  input  logic [MESH_FLIT_BITS-1:0] mesh_req_flit,
  output logic                      mesh_req_credit,
  output logic                      mesh_bnc_valid,
  output logic [MESH_FLIT_BITS-1:0] mesh_bnc_flit,
  input  logic                      mesh_bnc_credit,
  output logic                      mesh_rsp_valid,
  output logic [HEADER_BITS-1:0]    mesh_rsp_data,
  input  logic                      mesh_rsp_credit,

  output logic                      link_req_valid,
  output logic [LINK_FLIT_BITS-1:0] link_req_flit,
  input  logic                      link_req_ready,
  input  logic                      link_cpl_valid,
  input  logic [CPL_TAG_BITS-1:0]   link_cpl_tag,
  input  logic [RESP_BITS-1:0]      link_cpl_resp,
  output logic                      link_cpl_ready,

  input  logic                      cfg_clk,
  input  logic                      cfg_rst_n,
  input  logic                      cfg_req,
  input  logic                      cfg_we,
  input  logic [9:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ack,
  output logic [31:0]               cfg_rdata,

  input  logic                      test_mode,
  input  logic                      scan_en,
  // The top's own scan inputs are read only once the layout stitches its chains.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  logic rst_early;
  logic rst_partition;
  logic rst_core;
  logic cfg_rst;
  logic cfg_rst_clk;

  logic ingress_pop;
  logic [MESH_FLIT_BITS-1:0] ingress_head;
  logic ingress_head_local;
  logic [BANK_BITS-1:0] ingress_head_bank;
  logic ingress_head_valid;

  logic [RANGES-1:0][LINE_BITS-1:0] range_base;
  logic [RANGES-1:0][LINE_BITS-1:0] range_limit;
  logic [RANGES-1:0] range_enable;
  logic ingress_enable;
  logic [3:0] port_id;
  logic drop_pulse;
  logic map_request;
  logic map_grant;
  logic map_write;
  logic [7:0] map_address;
  logic [HOME_BITS-1:0] map_write_data;
  logic [HOME_BITS-1:0] map_read_data;

  logic [BANKS-1:0] disp_valid;
  logic [HEADER_BITS-1:0] disp_header;
  logic [TAG_BITS-1:0] disp_tag;
  logic [BANKS-1:0] disp_credit;
  logic [BANKS-1:0] cpl_valid;
  logic [ENTRY_BITS-1:0] cpl_entry;
  logic [RESP_BITS-1:0] cpl_resp;
  logic [BANKS-1:0] rsp_valid;
  logic [BANKS-1:0] rsp_drop;
  logic [BANKS-1:0][HEADER_BITS-1:0] rsp_data;
  logic [BANKS-1:0] iss_valid;
  logic [BANKS-1:0][HEADER_BITS-1:0] iss_header;
  logic [BANKS-1:0][ENTRY_BITS-1:0] iss_entry;
  logic [BANKS-1:0] iss_credit;

  // Resets
  hrt_reset_ctrl u_reset (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_early(rst_early),
    .rst_partition(rst_partition),
    .rst_core(rst_core),
    .cfg_rst(cfg_rst),
    .cfg_rst_clk(cfg_rst_clk)
  );

  // Register port
  hrt_regport u_regport (
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_rst),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .clk(clk),
    .cfg_rst_clk(cfg_rst_clk),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .range_base(range_base),
    .range_limit(range_limit),
    .range_enable(range_enable),
    .ingress_enable(ingress_enable),
    .port_id(port_id),
    .drop_pulse(drop_pulse),
    .map_request(map_request),
    .map_grant(map_grant),
    .map_write(map_write),
    .map_address(map_address),
    .map_write_data(map_write_data),
    .map_read_data(map_read_data)
  );

  // Request path
  hrt_ingress u_ingress (
    .clk(clk),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_flit(mesh_req_flit),
    .mesh_req_credit(mesh_req_credit),
    .ingress_enable(ingress_enable),
    .range_base(range_base),
    .range_limit(range_limit),
    .range_enable(range_enable),
    .pop(ingress_pop),
    .head(ingress_head),
    .head_local(ingress_head_local),
    .head_bank(ingress_head_bank),
    .head_valid(ingress_head_valid)
  );

  hrt_decode u_decode (
    .clk(clk),
    .rst_core(rst_core),
    .rst_early(rst_early),
    .scan_en(scan_en),
    .head(ingress_head),
    .head_local(ingress_head_local),
    .head_bank(ingress_head_bank),
    .head_valid(ingress_head_valid),
    .pop(ingress_pop),
    .mesh_bnc_valid(mesh_bnc_valid),
    .mesh_bnc_flit(mesh_bnc_flit),
    .mesh_bnc_credit(mesh_bnc_credit),
    .disp_valid(disp_valid),
    .disp_header(disp_header),
    .disp_tag(disp_tag),
    .disp_credit(disp_credit)
  );

  // Egress
  hrt_egress u_egress (
    .clk(clk),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .iss_valid(iss_valid),
    .iss_header(iss_header),
    .iss_entry(iss_entry),
    .iss_credit(iss_credit),
    .map_request(map_request),
    .map_grant(map_grant),
    .map_write(map_write),
    .map_address(map_address),
    .map_write_data(map_write_data),
    .map_read_data(map_read_data),
    .port_id(port_id),
    .link_req_valid(link_req_valid),
    .link_req_flit(link_req_flit),
    .link_req_ready(link_req_ready)
  );

  // Completion and return path
  hrt_return u_return (
    .clk(clk),
    .rst_core(rst_core),
    .rst_partition(rst_partition),
    .rst_early(rst_early),
    .link_cpl_valid(link_cpl_valid),
    .link_cpl_tag(link_cpl_tag),
    .link_cpl_resp(link_cpl_resp),
    .link_cpl_ready(link_cpl_ready),
    .cpl_valid(cpl_valid),
    .cpl_entry(cpl_entry),
    .cpl_resp(cpl_resp),
    .rsp_valid(rsp_valid),
    .rsp_drop(rsp_drop),
    .rsp_data(rsp_data),
    .mesh_rsp_valid(mesh_rsp_valid),
    .mesh_rsp_data(mesh_rsp_data),
    .mesh_rsp_credit(mesh_rsp_credit),
    .drop_pulse(drop_pulse)
  );

  // Tracker banks
  hrt_tracker u_bank0 (
    .clk(clk),
    .rst(rst_partition),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 0 * TRACKER_SCAN_CHAINS +: TRACKER_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 0 * TRACKER_SCAN_CHAINS +: TRACKER_SCAN_CHAINS]),
    .disp_valid(disp_valid[0]),
    .disp_header(disp_header),
    .disp_tag(disp_tag),
    .disp_credit(disp_credit[0]),
    .cpl_valid(cpl_valid[0]),
    .cpl_entry(cpl_entry),
    .cpl_resp(cpl_resp),
    .rsp_valid(rsp_valid[0]),
    .rsp_drop(rsp_drop[0]),
    .rsp_data(rsp_data[0]),
    .iss_valid(iss_valid[0]),
    .iss_header(iss_header[0]),
    .iss_entry(iss_entry[0]),
    .iss_credit(iss_credit[0])
  );

  hrt_tracker u_bank1 (
    .clk(clk),
    .rst(rst_partition),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 1 * TRACKER_SCAN_CHAINS +: TRACKER_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 1 * TRACKER_SCAN_CHAINS +: TRACKER_SCAN_CHAINS]),
    .disp_valid(disp_valid[1]),
    .disp_header(disp_header),
    .disp_tag(disp_tag),
    .disp_credit(disp_credit[1]),
    .cpl_valid(cpl_valid[1]),
    .cpl_entry(cpl_entry),
    .cpl_resp(cpl_resp),
    .rsp_valid(rsp_valid[1]),
    .rsp_drop(rsp_drop[1]),
    .rsp_data(rsp_data[1]),
    .iss_valid(iss_valid[1]),
    .iss_header(iss_header[1]),
    .iss_entry(iss_entry[1]),
    .iss_credit(iss_credit[1])
  );

  hrt_tracker u_bank2 (
    .clk(clk),
    .rst(rst_partition),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 2 * TRACKER_SCAN_CHAINS +: TRACKER_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 2 * TRACKER_SCAN_CHAINS +: TRACKER_SCAN_CHAINS]),
    .disp_valid(disp_valid[2]),
    .disp_header(disp_header),
    .disp_tag(disp_tag),
    .disp_credit(disp_credit[2]),
    .cpl_valid(cpl_valid[2]),
    .cpl_entry(cpl_entry),
    .cpl_resp(cpl_resp),
    .rsp_valid(rsp_valid[2]),
    .rsp_drop(rsp_drop[2]),
    .rsp_data(rsp_data[2]),
    .iss_valid(iss_valid[2]),
    .iss_header(iss_header[2]),
    .iss_entry(iss_entry[2]),
    .iss_credit(iss_credit[2])
  );

  hrt_tracker u_bank3 (
    .clk(clk),
    .rst(rst_partition),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 3 * TRACKER_SCAN_CHAINS +: TRACKER_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 3 * TRACKER_SCAN_CHAINS +: TRACKER_SCAN_CHAINS]),
    .disp_valid(disp_valid[3]),
    .disp_header(disp_header),
    .disp_tag(disp_tag),
    .disp_credit(disp_credit[3]),
    .cpl_valid(cpl_valid[3]),
    .cpl_entry(cpl_entry),
    .cpl_resp(cpl_resp),
    .rsp_valid(rsp_valid[3]),
    .rsp_drop(rsp_drop[3]),
    .rsp_data(rsp_data[3]),
    .iss_valid(iss_valid[3]),
    .iss_header(iss_header[3]),
    .iss_entry(iss_entry[3]),
    .iss_credit(iss_credit[3])
  );

  // The top's own chains are stitched in the layout, which drives these bits.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
