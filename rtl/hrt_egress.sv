// Egress: one issue buffer per bank, a round-robin pick of one request per
// cycle, the home-map lookup and the link flit. The home map is read at the
// picked request's home hash in the pick cycle and the flit is packed from
// its data in the next cycle, on its way into the egress queue. The pick
// skips a cycle when the register port takes the home map or the queue may
// not have room for the flits in flight.
module hrt_egress
  import hrt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_core,
  input  logic                              scan_en,

  input  logic [BANKS-1:0]                  iss_valid,
  input  logic [BANKS-1:0][HEADER_BITS-1:0] iss_header,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]  iss_entry,
  output logic [BANKS-1:0]                  iss_credit,

  input  logic                              map_request,
  output logic                              map_grant,
  input  logic                              map_write,
  input  logic [7:0]                        map_address,
  input  logic [HOME_BITS-1:0]              map_write_data,
  output logic [HOME_BITS-1:0]              map_read_data,

  input  logic [3:0]                        port_id,

  output logic                              link_req_valid,
  output logic [LINK_FLIT_BITS-1:0]         link_req_flit,
  input  logic                              link_req_ready
);

  localparam int ISSUE_BITS = HEADER_BITS + ENTRY_BITS;
  localparam int INDEX_BITS = CPL_TAG_BITS;
  localparam int PORT_BITS = 4;
  localparam int QUEUED_BITS = HEADER_BITS + INDEX_BITS + HOME_BITS + PORT_BITS;
  localparam int HOME_LSB = HEADER_BITS + INDEX_BITS;
  localparam int PORT_LSB = HOME_LSB + HOME_BITS;

  logic [BANKS-1:0][ISSUE_BITS-1:0] heads;
  logic [BANKS-1:0][7:0] head_hashes;
  logic [BANKS-1:0] waiting;
  logic [BANKS-1:0] grant;
  logic [BANK_BITS-1:0] last_bank;
  logic [BANK_BITS-1:0] candidate;
  logic queue_room;
  logic pick_allowed;
  logic pick;
  logic [ISSUE_BITS-1:0] picked_issue;
  logic [7:0] picked_hash;
  logic [BANK_BITS-1:0] picked_bank;

  logic map_enable;
  logic map_write_enable;
  logic [7:0] map_lookup_address;
  logic [HOME_BITS-1:0] home_entry;

  logic pack_valid;
  logic [HEADER_BITS-1:0] pack_header;
  logic [ENTRY_BITS-1:0] pack_entry;
  logic [BANK_BITS-1:0] pack_bank;
  logic pack_clk;
  logic [QUEUED_BITS-1:0] pack_flit;

  logic out_valid;
  logic [QUEUED_BITS-1:0] out_flit;

  // Issue buffers, written straight from the bank outputs
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_issue
    hrt_fifo #(
      .WIDTH(ISSUE_BITS),
      .DEPTH(ISSUE_BUFFER_DEPTH)
    ) u_buffer (
      .clk(clk),
      .rst(rst_core),
      .scan_en(scan_en),
      .push(iss_valid[bank]),
      .push_data({iss_entry[bank], iss_header[bank]}),
      .pop(grant[bank]),
      .head(heads[bank]),
      .not_empty(waiting[bank])
    );

    assign head_hashes[bank] = home_hash(header_line(heads[bank][HEADER_BITS-1:0]));
  end

  // Round-robin pick, starting after the bank picked last
  assign pick_allowed = !rst_core && !map_request && queue_room;

  always_comb begin
    grant = '0;
    candidate = last_bank;
    for (int offset = 1; offset <= BANKS; offset++) begin
      candidate = last_bank + BANK_BITS'(offset);
      if (grant == '0 && waiting[candidate] && pick_allowed) begin
        grant[candidate] = 1'b1;
      end
    end
  end

  assign pick = grant != '0;

  always_comb begin
    picked_issue = '0;
    picked_hash = '0;
    picked_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      picked_issue = picked_issue | (heads[bank] & {ISSUE_BITS{grant[bank]}});
      picked_hash = picked_hash | (head_hashes[bank] & {8{grant[bank]}});
      picked_bank = picked_bank | (BANK_BITS'(bank) & {BANK_BITS{grant[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      last_bank <= BANK_BITS'(BANKS - 1);
      iss_credit <= '0;
      pack_valid <= 1'b0;
    end else begin
      if (pick) begin
        last_bank <= picked_bank;
      end
      iss_credit <= grant;
      pack_valid <= pick;
    end
  end

  // Home map, shared with the register port
  assign map_grant = map_request;
  assign map_enable = pick || map_request;
  assign map_write_enable = map_request && map_write;
  assign map_lookup_address = map_request ? map_address : picked_hash;

  hrt_sram_1p256x32 u_home_map (
    .clk(clk),
    .enable(map_enable),
    .write_enable(map_write_enable),
    .address(map_lookup_address),
    .write_data(map_write_data),
    .read_data(home_entry)
  );

  assign map_read_data = home_entry;

  // Pack stage
  hrt_clock_gate #(
    .DRIVE(4)
  ) u_pack_gate (
    .clk(clk),
    .enable(pick || rst_core),
    .test_enable(scan_en),
    .gated_clk(pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_header <= picked_issue[HEADER_BITS-1:0];
    pack_entry <= picked_issue[ISSUE_BITS-1:HEADER_BITS];
    pack_bank <= picked_bank;
  end

  assign pack_flit = {port_id, home_entry, pack_bank, pack_entry, pack_header};

  // Queue and link output
  hrt_egress_queue #(
    .WIDTH(QUEUED_BITS)
  ) u_queue (
    .clk(clk),
    .rst(rst_core),
    .push(pack_valid),
    .push_data(pack_flit),
    .room(queue_room),
    .out_valid(out_valid),
    .out_data(out_flit),
    .out_ready(link_req_ready)
  );

  assign link_req_valid = out_valid;
  assign link_req_flit = {16'd0, out_flit[PORT_LSB +: PORT_BITS], FLIT_TYPE_REQUEST, out_flit[PORT_LSB-1:0]};

endmodule
