// Smoke test of the top level with simple mesh stop and link layer models
module top_smoke_tb;
  import hrt_pkg::*;

  localparam real CLK_HALF = 0.588;
  localparam real CFG_HALF = 5.0;
  localparam logic [31:0] LOCAL_BASE = 32'h0001_0000;
  localparam logic [31:0] LOCAL_LIMIT = 32'h0001_ffff;
  localparam logic [3:0] PORT = 4'd5;
  localparam int RETURN_CREDITS = 10;
  localparam int BOUNCE_CREDITS = 4;
  localparam int COUNT_LIMIT = QUEUE_DEPTH;

  typedef struct {
    logic [CPL_TAG_BITS-1:0] index;
    logic [HEADER_BITS-1:0] header;
    int ready_cycle;
    logic dropped;
  } link_request_t;

  typedef struct {
    logic [HEADER_BITS-1:0] data;
    int accept_cycle;
  } response_t;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic mesh_req_valid = 1'b0;
  logic [MESH_FLIT_BITS-1:0] mesh_req_flit = '0;
  logic mesh_req_credit;
  logic mesh_bnc_valid;
  logic [MESH_FLIT_BITS-1:0] mesh_bnc_flit;
  logic mesh_bnc_credit = 1'b0;
  logic mesh_rsp_valid;
  logic [HEADER_BITS-1:0] mesh_rsp_data;
  logic mesh_rsp_credit = 1'b0;
  logic link_req_valid;
  logic [LINK_FLIT_BITS-1:0] link_req_flit;
  logic link_req_ready = 1'b0;
  logic link_cpl_valid = 1'b0;
  logic [CPL_TAG_BITS-1:0] link_cpl_tag = '0;
  logic [RESP_BITS-1:0] link_cpl_resp = '0;
  logic link_cpl_ready;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [9:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  logic [MESH_FLIT_BITS-1:0] send_queue[$];
  logic [MESH_FLIT_BITS-1:0] bounce_expected[$];
  int remote_expected[logic [HEADER_BITS-1:0]];
  link_request_t link_pending[$];
  response_t response_expected[$];
  logic [31:0] home_map[256];

  logic [HEADER_BITS-1:0] completion_data;
  logic completion_dropped = 1'b0;
  int requests_queued = 0;
  int ingress_credits = 0;
  int bounce_owed = 0;
  int return_owed = 0;
  int ready_percent = 100;
  int requests_taken = 0;
  int link_taken = 0;
  int responses_seen = 0;
  int bounces_seen = 0;
  int completions_taken = 0;
  int completion_stalls = 0;
  logic mesh_enabled = 1'b0;
  logic link_enabled = 1'b0;

  always #(CLK_HALF) clk = !clk;
  always #(CFG_HALF) cfg_clk = !cfg_clk;

  knifefish_hrt u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_flit(mesh_req_flit),
    .mesh_req_credit(mesh_req_credit),
    .mesh_bnc_valid(mesh_bnc_valid),
    .mesh_bnc_flit(mesh_bnc_flit),
    .mesh_bnc_credit(mesh_bnc_credit),
    .mesh_rsp_valid(mesh_rsp_valid),
    .mesh_rsp_data(mesh_rsp_data),
    .mesh_rsp_credit(mesh_rsp_credit),
    .link_req_valid(link_req_valid),
    .link_req_flit(link_req_flit),
    .link_req_ready(link_req_ready),
    .link_cpl_valid(link_cpl_valid),
    .link_cpl_tag(link_cpl_tag),
    .link_cpl_resp(link_cpl_resp),
    .link_cpl_ready(link_cpl_ready),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Checks
  function automatic void check(input logic condition, input string what);
    if (condition === 1'b1) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  // Register port
  task automatic cfg_access(input logic write, input logic [9:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge cfg_clk);
    cfg_we <= write;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    cfg_req <= 1'b1;
    do begin
      @(posedge cfg_clk);
    end while (!cfg_ack);
    rdata = cfg_rdata;
    cfg_req <= 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (cfg_ack);
  endtask

  task automatic cfg_write(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    cfg_access(1'b1, addr, wdata, rdata);
    check(rdata == '0, $sformatf("write to %03h returns 0 on cfg_rdata", addr));
  endtask

  task automatic cfg_expect(input logic [9:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    cfg_access(1'b0, addr, '0, rdata);
    check(rdata == expected, $sformatf("read %03h = %08h, expected %08h", addr, rdata, expected));
  endtask

  // Mesh stop model
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    automatic int credits = ingress_credits;
    if (!rst_n) begin
      credits = 0;
    end else if (mesh_req_credit) begin
      credits++;
    end
    if (mesh_req_valid) begin
      requests_taken++;
    end
    if (rst_n && credits > 0 && send_queue.size() > 0) begin
      mesh_req_valid <= 1'b1;
      mesh_req_flit <= send_queue.pop_front();
      credits--;
    end else begin
      mesh_req_valid <= 1'b0;
    end
    ingress_credits = credits;
  end

  always @(posedge clk) begin
    if (mesh_bnc_valid) begin
      if (bounce_expected.size() == 0) begin
        check(1'b0, "unexpected bounce");
      end else begin
        check(mesh_bnc_flit == bounce_expected.pop_front(), "bounce flit in order and unchanged");
      end
      bounce_owed++;
      bounces_seen++;
    end
    if (mesh_enabled && bounce_owed > 0) begin
      mesh_bnc_credit <= 1'b1;
      bounce_owed--;
    end else begin
      mesh_bnc_credit <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (mesh_rsp_valid) begin
      responses_seen++;
      if (response_expected.size() == 0) begin
        check(1'b0, "unexpected response");
      end else begin
        automatic response_t expected = response_expected.pop_front();
        check(mesh_rsp_data == expected.data, $sformatf("response data %016h, expected %016h", mesh_rsp_data, expected.data));
        check(cycle - expected.accept_cycle == 7, $sformatf("response seen %0d edges after its completion", cycle - expected.accept_cycle));
      end
      return_owed++;
    end
    if (mesh_enabled && return_owed > 0) begin
      mesh_rsp_credit <= 1'b1;
      return_owed--;
    end else begin
      mesh_rsp_credit <= 1'b0;
    end
  end

  // The egress output stage must never take a flit it has no room for
  always @(posedge clk) begin
    if (u_dut.u_egress.u_queue.arrival_valid && u_dut.u_egress.u_queue.skid_count == 2'd2 && !u_dut.u_egress.u_queue.take) begin
      check(1'b0, "egress output stage overflow");
    end
    if (u_dut.u_egress.u_queue.stored > COUNT_LIMIT) begin
      check(1'b0, "egress queue overflow");
    end
  end

  // Link layer model
  always @(posedge clk) begin
    if (link_req_valid && link_req_ready) begin
      automatic logic [HEADER_BITS-1:0] header = link_req_flit[63:0];
      automatic logic [LINE_BITS-1:0] line = header_line(header);
      automatic link_request_t request;
      link_taken++;
      check(remote_expected.exists(header), $sformatf("link request %016h was sent once", header));
      if (remote_expected.exists(header)) begin
        remote_expected.delete(header);
      end
      check(link_req_flit[72:71] == bank_hash(line), "link flit bank");
      check(link_req_flit[104:73] == home_map[home_hash(line)], "link flit home entry");
      check(link_req_flit[107:105] == 3'b001, "link flit type");
      check(link_req_flit[111:108] == PORT, "link flit port");
      check(link_req_flit[127:112] == '0, "link flit zero field");
      request.index = link_req_flit[72:64];
      request.header = header;
      request.ready_cycle = cycle + 2 + int'($urandom_range(0, 20));
      request.dropped = 1'b0;
      link_pending.push_back(request);
    end
    link_req_ready <= link_enabled && int'($urandom_range(1, 100)) <= ready_percent;
  end

  always @(posedge clk) begin
    automatic int pick = -1;
    if (link_cpl_valid && link_cpl_ready) begin
      link_cpl_valid <= 1'b0;
    end
    if (!link_cpl_valid || link_cpl_ready) begin
      for (int index = 0; index < link_pending.size(); index++) begin
        if (pick < 0 && link_pending[index].ready_cycle <= cycle) begin
          pick = index;
        end
      end
      if (pick >= 0) begin
        automatic link_request_t request = link_pending[pick];
        automatic logic [RESP_BITS-1:0] resp = RESP_BITS'($urandom);
        automatic response_t expected;
        link_pending.delete(pick);
        expected.data = request.header;
        expected.data[49:46] = resp;
        expected.accept_cycle = -1;
        link_cpl_valid <= 1'b1;
        link_cpl_tag <= request.index;
        link_cpl_resp <= resp;
        completion_data <= expected.data;
        completion_dropped <= request.dropped;
      end
    end
  end

  // Completions taken at this edge expect a response seven edges later

  always @(posedge clk) begin
    if (link_cpl_valid && link_cpl_ready) begin
      completions_taken++;
    end
    if (link_cpl_valid && !link_cpl_ready) begin
      completion_stalls++;
    end
    if (link_cpl_valid && link_cpl_ready && !completion_dropped) begin
      automatic response_t expected;
      expected.data = completion_data;
      expected.accept_cycle = cycle;
      response_expected.push_back(expected);
    end
  end

  // Request generation
  function automatic logic [MESH_FLIT_BITS-1:0] make_flit(input logic [LINE_BITS-1:0] line, input int serial);
    logic [HEADER_BITS-1:0] header;
    header = {7'(serial), 7'(serial >> 7), 4'($urandom), line};
    return {$urandom, header};
  endfunction

  task automatic queue_requests(input int count, input int local_percent);
    for (int serial = 0; serial < count; serial++) begin
      automatic logic [LINE_BITS-1:0] line;
      automatic logic [MESH_FLIT_BITS-1:0] flit;
      if (int'($urandom_range(1, 100)) <= local_percent) begin
        line = LINE_BITS'(LOCAL_BASE) + LINE_BITS'($urandom_range(0, 32'hffff));
        flit = make_flit(line, requests_queued++);
        bounce_expected.push_back(flit);
      end else begin
        line = {14'($urandom), $urandom};
        if (line >= LINE_BITS'(LOCAL_BASE) && line <= LINE_BITS'(LOCAL_LIMIT)) begin
          line = line + LINE_BITS'(32'h0010_0000);
        end
        flit = make_flit(line, requests_queued++);
        remote_expected[flit[HEADER_BITS-1:0]] = 1;
      end
      send_queue.push_back(flit);
    end
  endtask

  task automatic wait_drained(input int limit);
    automatic int waited = 0;
    while ((send_queue.size() > 0 || bounce_expected.size() > 0 || remote_expected.size() > 0 || link_pending.size() > 0 || response_expected.size() > 0 || link_cpl_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(waited < limit, $sformatf("traffic drained (%0d queued, %0d bounces, %0d link, %0d pending, %0d responses left)", send_queue.size(), bounce_expected.size(), remote_expected.size(), link_pending.size(), response_expected.size()));
  endtask

  task automatic program_block();
    cfg_expect(10'h142, 32'h1);
    cfg_write(10'h142, 32'h1);
    cfg_expect(10'h142, 32'h0);
    cfg_write(10'h100, LOCAL_BASE);
    cfg_write(10'h101, 32'h0);
    cfg_write(10'h102, LOCAL_LIMIT);
    cfg_write(10'h103, 32'h0);
    cfg_write(10'h13d, 32'hffff_ffff);
    cfg_expect(10'h13d, 32'h0000_3fff);
    cfg_write(10'h13d, 32'h0);
    cfg_write(10'h140, 32'h1);
    cfg_expect(10'h100, LOCAL_BASE);
    cfg_expect(10'h102, LOCAL_LIMIT);
    cfg_expect(10'h140, 32'h1);
    cfg_write(10'h141, {24'd0, PORT, 4'd1});
    cfg_expect(10'h141, {24'd0, PORT, 4'd1});
  endtask

  initial begin
    automatic logic [31:0] rdata;

    // Power-up with both resets. Credits are granted from E2 on, since the
    // block drops those sampled earlier.
    repeat (6) @(posedge cfg_clk);
    @(posedge clk);
    rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    @(posedge clk);
    #0.1;
    mesh_enabled <= 1'b1;
    link_enabled <= 1'b1;
    bounce_owed = BOUNCE_CREDITS;
    return_owed = RETURN_CREDITS;
    repeat (8) @(posedge clk);
    check(!$isunknown({mesh_req_credit, mesh_bnc_valid, mesh_rsp_valid, link_req_valid, link_cpl_ready, cfg_ack}), "control outputs known after reset");
    check(link_cpl_ready == 1'b1, "link_cpl_ready high once return credits are granted");

    // Registers
    for (int entry = 0; entry < 256; entry++) begin
      home_map[entry] = $urandom;
      cfg_write(10'(entry), home_map[entry]);
    end
    cfg_expect(10'h03c, home_map[8'h3c]);
    cfg_expect(10'h0ff, home_map[8'hff]);
    cfg_expect(10'h200, 32'h0);
    cfg_expect(10'h143, 32'h0);
    program_block();

    // Mixed traffic with a hesitant link layer
    ready_percent = 70;
    queue_requests(120, 25);
    wait_drained(20000);

    // Back-to-back remote requests with the link always ready. With exactly
    // the minimum return credits, completions must still go at one per cycle.
    ready_percent = 100;
    begin
      automatic int start_cycle;
      automatic int start_taken = requests_taken;
      automatic int start_link = link_taken;
      automatic int start_completions;
      automatic int start_stalls;
      queue_requests(200, 0);
      start_cycle = cycle;
      repeat (40) @(posedge clk);
      start_completions = completions_taken;
      start_stalls = completion_stalls;
      repeat (120) @(posedge clk);
      $display("burst: %0d completions and %0d stalls in 120 cycles", completions_taken - start_completions, completion_stalls - start_stalls);
      check(completions_taken - start_completions >= 100 && completion_stalls == start_stalls, "completions never stall on the minimum return credits");
      while (send_queue.size() > 0) begin
        @(posedge clk);
      end
      @(posedge clk);
      $display("burst: %0d requests in %0d cycles, %0d link requests", requests_taken - start_taken, cycle - start_cycle, link_taken - start_link);
      check(requests_taken - start_taken >= (cycle - start_cycle) - 12, "requests taken at about one per cycle");
    end
    wait_drained(20000);

    // Back-to-back local requests on exactly the minimum bounce credits
    begin
      automatic int start_bounces;
      queue_requests(150, 100);
      repeat (20) @(posedge clk);
      start_bounces = bounces_seen;
      repeat (100) @(posedge clk);
      $display("bounce burst: %0d bounces in 100 cycles", bounces_seen - start_bounces);
      check(bounces_seen - start_bounces >= 99, "bounces at one per cycle on the minimum bounce credits");
    end
    wait_drained(20000);

    // Link stalled long enough to fill the egress queue, then released
    ready_percent = 0;
    queue_requests(200, 0);
    repeat (400) @(posedge clk);
    $display("link stall: %0d flits in the egress queue macros", u_dut.u_egress.u_queue.stored);
    check(u_dut.u_egress.u_queue.stored > 40, $sformatf("egress queue filled to %0d", u_dut.u_egress.u_queue.stored));
    ready_percent = 100;
    begin
      automatic int start_link = link_taken;
      repeat (60) @(posedge clk);
      $display("queue drain: %0d link requests in 60 cycles", link_taken - start_link);
      check(link_taken - start_link >= 57, "queue drains at one flit per cycle");
    end
    wait_drained(20000);

    // A completion for a free entry is dropped and counted
    begin
      automatic link_request_t request;
      request.index = {2'd2, 7'd100};
      request.header = '0;
      request.ready_cycle = cycle;
      request.dropped = 1'b1;
      link_pending.push_back(request);
    end
    while (link_pending.size() > 0 || link_cpl_valid) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    check(link_cpl_ready == 1'b1, "dropped completion gives its return credit back");
    cfg_expect(10'h143, 32'h1);
    cfg_write(10'h143, 32'h0);
    cfg_expect(10'h143, 32'h0);

    // Core reset alone, then one credit of each kind sampled at E2. Checks
    // read the outputs just after an edge.
    @(posedge clk);
    rst_n <= 1'b0;
    mesh_enabled <= 1'b0;
    link_enabled <= 1'b0;
    repeat (5) @(posedge clk);
    #0.1;
    check(!mesh_req_credit && !mesh_bnc_valid && !mesh_rsp_valid && !link_req_valid && !link_cpl_ready, "outputs low from F+4");
    rst_n <= 1'b1;
    bounce_owed = 0;
    return_owed = 0;
    @(posedge clk);
    #0.1;
    mesh_enabled <= 1'b1;
    link_enabled <= 1'b1;
    bounce_owed = 1;
    return_owed = 1;
    repeat (2) @(posedge clk);
    #0.1;
    check(!link_cpl_ready, "link_cpl_ready low after E2");
    @(posedge clk);
    #0.1;
    check(link_cpl_ready, "link_cpl_ready high after E3 from a credit sampled at E2");
    repeat (4) @(posedge clk);
    cfg_expect(10'h142, 32'h1);
    cfg_expect(10'h141, 32'h0);
    cfg_expect(10'h100, 32'h0);
    cfg_expect(10'h0ff, home_map[8'hff]);
    program_block();
    queue_requests(40, 30);
    wait_drained(20000);

    // Both resets with the core's ending first leave STATUS.CORE_RESET set
    @(posedge cfg_clk);
    rst_n <= 1'b0;
    cfg_rst_n <= 1'b0;
    mesh_enabled <= 1'b0;
    link_enabled <= 1'b0;
    repeat (6) @(posedge cfg_clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    cfg_expect(10'h142, 32'h1);

    // The register-port reset alone clears it, and a request raised at once
    // after that reset is made
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b0;
    repeat (4) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    cfg_expect(10'h142, 32'h0);
    cfg_expect(10'h0ff, home_map[8'hff]);

    $display("%0d requests, %0d link requests, %0d responses", requests_taken, link_taken, responses_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
