`timescale 1ns/1ps

// Self-checking top-level bench of knifefish_hrt, one run per +test=NAME
module knifefish_hrt_tb;
  import hrt_pkg::*;
  import hrt_model_pkg::*;
  import hrt_tb_pkg::*;

  // Clocks
  real period_ns = 1.176;
  real cfg_offset_ns;
  int seed = 1;
  string test = "workload";
  logic clk = 0;
  logic cfg_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // cfg_clk keeps a phase to clk that is no multiple of its period and moves with the seed
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    cfg_offset_ns = 0.377 + 0.613 * (seed % 13);
    if (cfg_offset_ns / period_ns - $floor(cfg_offset_ns / period_ns) < 0.05)
      cfg_offset_ns = cfg_offset_ns + 0.2 * period_ns;
    #(cfg_offset_ns);
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // Design
  logic rst_n = 0;
  logic mesh_req_valid = 0;
  logic [MESH_FLIT_BITS-1:0] mesh_req_flit = '0;
  logic mesh_req_credit;
  logic mesh_bnc_valid;
  logic [MESH_FLIT_BITS-1:0] mesh_bnc_flit;
  logic mesh_bnc_credit = 0;
  logic mesh_rsp_valid;
  logic [HEADER_BITS-1:0] mesh_rsp_data;
  logic mesh_rsp_credit = 0;
  logic link_req_valid;
  logic [LINK_FLIT_BITS-1:0] link_req_flit;
  logic link_req_ready = 0;
  logic link_cpl_valid = 0;
  logic [CPL_TAG_BITS-1:0] link_cpl_tag = '0;
  logic [RESP_BITS-1:0] link_cpl_resp = '0;
  logic link_cpl_ready;
  logic cfg_rst_n = 0;
  logic cfg_req = 0;
  logic cfg_we = 0;
  logic [9:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  knifefish_hrt dut (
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  hrt_env env;

  // Core cycle: sample at the falling edge, drive for the next rising edge
  always @(negedge clk) begin
    core_outputs_t outputs;
    core_inputs_t inputs;
    if (env != null) begin
      outputs.mesh_req_credit = mesh_req_credit;
      outputs.mesh_bnc_valid = mesh_bnc_valid;
      outputs.mesh_bnc_flit = mesh_bnc_flit;
      outputs.mesh_rsp_valid = mesh_rsp_valid;
      outputs.mesh_rsp_data = mesh_rsp_data;
      outputs.link_req_valid = link_req_valid;
      outputs.link_req_flit = link_req_flit;
      outputs.link_cpl_ready = link_cpl_ready;
      no_unknown_control: assert (!env.next_edge_active() ||
                                  !$isunknown({mesh_req_credit, mesh_bnc_valid, mesh_rsp_valid,
                                               link_req_valid, link_cpl_ready}))
        else env.fail("unknown value on a control output");
      inputs = env.core_step(outputs);
      rst_n = inputs.rst_n;
      mesh_req_valid = inputs.mesh_req_valid;
      mesh_req_flit = inputs.mesh_req_flit;
      mesh_bnc_credit = inputs.mesh_bnc_credit;
      mesh_rsp_credit = inputs.mesh_rsp_credit;
      link_req_ready = inputs.link_req_ready;
      link_cpl_valid = inputs.link_cpl_valid;
      link_cpl_tag = inputs.link_cpl_tag;
      link_cpl_resp = inputs.link_cpl_resp;
    end
  end

  // Register-port cycle
  always @(negedge cfg_clk) begin
    cfg_inputs_t inputs;
    if (env != null) begin
      no_unknown_ack: assert (env.cfg.reset_first < 0 || env.cfg.in_reset ||
                              env.cfg.cfg_edge <= env.cfg.reset_end + 3 || !$isunknown(cfg_ack))
        else env.fail("unknown value on cfg_ack");
      inputs = env.cfg_step(cfg_ack, cfg_rdata);
      cfg_rst_n = inputs.cfg_rst_n;
      cfg_req = inputs.cfg_req;
      cfg_we = inputs.cfg_we;
      cfg_addr = inputs.cfg_addr;
      cfg_wdata = inputs.cfg_wdata;
    end
  end

  // Steps shared by the tests

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic cfg_access(bit write, int addr, logic [31:0] data);
    int unsigned target;
    while (env.cfg.busy()) @(posedge clk);
    target = env.cfg.done_total + 1;
    env.cfg.push(write, addr, data);
    while (env.cfg.done_total < target) @(posedge clk);
  endtask

  task automatic cfg_write(int addr, logic [31:0] data);
    cfg_access(1, addr, data);
  endtask

  task automatic cfg_read(int addr, output logic [31:0] data);
    cfg_access(0, addr, '0);
    data = env.cfg.last_read;
  endtask

  task automatic cfg_check(int addr);
    logic [31:0] data;
    cfg_read(addr, data);
  endtask

  // Both resets from power-up; the register port leaves reset first, so
  // STATUS.CORE_RESET reads 1 afterwards
  task automatic power_up();
    env.reset_hold = 120;
    env.cfg.reset_hold = 6;
    while (env.in_core_reset()) @(posedge clk);
    cycles(4);
    cfg_check(ADDR_STATUS);
  endtask

  task automatic core_reset(int hold);
    env.reset_hold = hold;
    while (!env.reset_low) @(posedge clk);
    while (env.reset_low) @(posedge clk);
  endtask

  task automatic write_range(int range, logic [45:0] base, logic [45:0] limit);
    cfg_write(ADDR_RANGE + 4 * range, base[31:0]);
    cfg_write(ADDR_RANGE + 4 * range + 1, {18'd0, base[45:32]});
    cfg_write(ADDR_RANGE + 4 * range + 2, limit[31:0]);
    cfg_write(ADDR_RANGE + 4 * range + 3, {18'd0, limit[45:32]});
  endtask

  // Home-map entries of the traffic, range 0 over the upper half of the line
  // space for bounces, then the ingress
  task automatic setup(bit write_home = 1);
    if (write_home) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < env.home_entries[b].size(); i++)
          cfg_write(env.home_entries[b][i], env.rng.next());
      end
    end
    cfg_write(ADDR_RANGE + 1, 32'h0000_2000);
    cfg_write(ADDR_RANGE + 2, 32'hFFFF_FFFF);
    cfg_write(ADDR_RANGE + 3, 32'h0000_3FFF);
    cfg_write(ADDR_RANGE_ENABLE, 32'h0000_0001);
    enable_ingress(1);
  endtask

  task automatic enable_ingress(bit enable);
    cfg_write(ADDR_CONTROL, {24'd0, env.port_id, 3'd0, enable});
  endtask

  // Wait until every request has been answered and the block is quiet
  task automatic drain(int limit = 4000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (!env.mesh.idle()) begin
      @(posedge clk);
      if (++waited > 20000) env.fail("the mesh stop could not send its requests");
    end
    waited = 0;
    while (quiet < 24) begin
      @(posedge clk);
      quiet = env.all_idle() ? quiet + 1 : 0;
      waited++;
      if (waited > limit)
        env.fail($sformatf("requests not answered: %s, link layer holds %0d (%0d pending, offering %0d, tag %03h), link_cpl_ready %b, %0d return credits unreserved, mesh holds %0d ingress credits and %0d flits",
                           env.model.pending_text(), env.link.outstanding(),
                           env.link.pending_due.size(), env.link.offering, env.link.offer_index,
                           link_cpl_ready, env.model.unreserved_credits(), env.mesh.req_credits,
                           env.mesh.queue_flit.size()));
    end
  endtask

  // Quiet block: every ingress credit out, every return credit usable
  task automatic check_quiet(bit ingress_enabled);
    drain();
    cycles(16);
    if (ingress_enabled && env.mesh.req_credits != INGRESS_DEPTH)
      env.fail($sformatf("mesh stop holds %0d ingress credits when quiet, expected %0d",
                         env.mesh.req_credits, INGRESS_DEPTH));
    if (env.model.unreserved_credits() > 0 && link_cpl_ready !== 1'b1)
      env.fail("link_cpl_ready low when quiet with return credits held");
    cfg_check(ADDR_DROP_COUNT);
  endtask

  task automatic finish_run();
    if (env.model.max_latency >= 0)
      $display("FIGURE completion_latency_cycles %0d", env.model.max_latency);
    $display("run %s seed %0d: %0d edges, %0d link requests (%0d chained, longest wait %0d), %0d responses, %0d bounces, %0d drops, %0d register accesses, %0d register-port resets",
             test, seed, env.edge_number, env.model.link_total, env.model.chained_total,
             env.model.longest_wait, env.model.responses_total, env.model.bounces_total,
             env.model.drops_total, env.cfg.done_total, env.cfg.resets_total);
    if (env.error_count == 0) $display("BENCH PASS");
    $finish;
  endtask

  // A mix of remote requests over all banks, local requests and same-line runs
  task automatic queue_mixed(int count, int local_percent, int gap_max, int run_percent);
    for (int n = 0; n < count; n++) begin
      int gap;
      gap = env.rng.chance(80) ? 0 : env.rng.between(0, gap_max);
      if (env.rng.chance(local_percent)) begin
        env.send(env.local_line(), gap);
      end else if (env.rng.chance(run_percent)) begin
        line_t line;
        int length;
        line = env.remote_line(env.rng.below(BANKS));
        length = env.rng.between(2, 4);
        env.send(line, gap);
        for (int i = 1; i < length; i++) env.send(line, 0, 1);
        n += length - 1;
      end else begin
        env.send(env.remote_line(env.rng.below(BANKS)), gap);
      end
    end
  endtask

  task automatic wait_link_outstanding(int count, int limit);
    int waited = 0;
    while (env.link.outstanding() < count) begin
      @(posedge clk);
      if (++waited > limit)
        env.fail($sformatf("only %0d of %0d requests sent on the link", env.link.outstanding(), count));
    end
  endtask

  task automatic wait_ingress_drained(int limit);
    int waited = 0;
    while (!env.mesh.idle() || env.mesh.req_credits != INGRESS_DEPTH) begin
      @(posedge clk);
      if (++waited > limit) env.fail("ingress credits did not come back");
    end
  endtask

  // Sustained workload at the minimum credits, then a bounce run

  task automatic test_workload();
    longint start;
    env.mesh.rsp_credits = 10;
    env.mesh.bnc_credits = 4;
    env.link.delay_min = 2;
    env.link.delay_max = 14;
    power_up();
    setup();

    // One request offered per cycle; every 48th starts a run of four to
    // one line, turning through the banks
    for (int n = 0; n < 3400; n++) begin
      if (n >= 96 && n % 48 == 0 && n + 4 < 3400) begin
        line_t line;
        line = env.remote_line((n / 48) % BANKS);
        env.send(line);
        for (int i = 1; i < 4; i++) env.send(line, 0, 1);
        n += 3;
      end else begin
        env.send(env.remote_line(env.rng.below(BANKS)));
      end
    end
    while (env.mesh.sent_total < 300) @(posedge clk);
    start = env.edge_number;
    env.window_from = start;
    env.window_to = start + 2800;
    while (env.edge_number < env.window_to + 2) @(posedge clk);
    if (env.mesh.idle()) env.fail("the workload ran short of requests before the window closed");
    drain();
    if (env.mesh.joined_misses != 0)
      env.fail($sformatf("%0d requests of same-line runs were not taken in consecutive cycles",
                         env.mesh.joined_misses));
    $display("FIGURE requests_per_cycle %0.4f", real'(env.window_requests) / 2800.0);
    $display("FIGURE completions_per_cycle %0.4f", real'(env.window_completions) / 2800.0);

    // Bounces back to back against four bounce credits
    for (int n = 0; n < 160; n++) env.send(env.local_line());
    check_quiet(1);
  endtask

  // Every entry of every bank outstanding at once, then a full bank holding the ingress
  task automatic test_fill();
    line_t lines[BANKS][$];
    line_t extra;
    int unsigned bounces;
    env.link.hold = 1;
    env.link.ready_percent = 80;
    power_up();
    setup();
    for (int b = 0; b < BANKS; b++) env.distinct_lines(b, TRACKER_ENTRIES, lines[b]);
    for (int i = 0; i < TRACKER_ENTRIES; i++)
      for (int b = 0; b < BANKS; b++) env.send(lines[b][i]);
    wait_link_outstanding(BANKS * TRACKER_ENTRIES, 4000);
    if (env.link.outstanding() != BANKS * TRACKER_ENTRIES)
      env.fail("tracker indices on the link are not all distinct");
    wait_ingress_drained(200);

    // A 129th request to bank 2 stops the ingress, and the bounce behind it waits
    extra = env.remote_line(2);
    env.send(extra);
    env.send(env.local_line());
    env.send(env.remote_line(1));
    bounces = env.model.bounces_total;
    cycles(120);
    if (env.model.bounces_total != bounces || env.link.taken_total != BANKS * TRACKER_ENTRIES)
      env.fail("traffic passed a request that found its bank full");

    // Completions come back at random while new requests and followers of
    // the lines above keep every bank close to full
    env.link.delay_min = 1;
    env.link.delay_max = 60;
    for (int n = 0; n < 600; n++) begin
      int b;
      b = env.rng.below(BANKS);
      if (env.rng.chance(50)) env.send(lines[b][env.rng.below(TRACKER_ENTRIES)]);
      else env.send(env.remote_line(b));
    end
    env.link.release_all(env.edge_number);
    check_quiet(1);
  endtask

  // Same-line chains, false matches and requests that meet completions
  task automatic test_chains();
    line_t hot[$];
    env.link.ready_percent = 70;
    env.link.delay_min = 1;
    env.link.delay_max = 40;
    env.mesh.offer_percent = 85;
    power_up();
    setup();
    for (int b = 0; b < BANKS; b++) begin
      line_t line;
      line = env.remote_line(b);
      hot.push_back(line);
      hot.push_back(env.false_match(line));
      hot.push_back(env.false_match(line));
      line = env.remote_line(b);
      hot.push_back(line);
      hot.push_back(env.false_match(line));
    end
    for (int n = 0; n < 1400; n++) begin
      int gap;
      gap = env.rng.chance(75) ? 0 : env.rng.between(1, 8);
      if (env.rng.chance(40)) begin
        env.send(hot[env.rng.below(hot.size())], gap);
      end else if (env.rng.chance(15)) begin
        env.send(env.local_line(), gap);
      end else if (env.rng.chance(8)) begin
        line_t line;
        line = hot[env.rng.below(hot.size())];
        env.send(line, gap);
        env.send(line, 0, 1);
        env.send(env.false_match(line), 0, 1);
        n += 2;
      end else begin
        env.send(env.remote_line(env.rng.below(BANKS)), gap);
      end
    end
    drain();
    meet_sweep();
    check_quiet(1);
  endtask

  // A follower reaches the ingress from six cycles before to eight cycles
  // after the edge at which the completion ahead of it is taken
  task automatic meet_sweep();
    env.link.ready_percent = 100;
    env.mesh.offer_percent = 100;
    for (int offset = -6; offset <= 8; offset++) begin
      longint start;
      env.link.hold = 1;
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < 3; i++) env.send(env.remote_line(b));
      wait_link_outstanding(BANKS * 3, 400);
      start = env.edge_number + 12;
      foreach (env.link.pending_index[i]) begin
        env.link.pending_due[i] = start + 2 * i;
        env.mesh.push(env.make_flit(env.model.outstanding[env.link.pending_index[i]].line), 0, 0,
                      start + 2 * i + offset);
      end
      env.link.hold = 0;
      drain();
    end
  endtask

  // Slow and scarce credits, a link that stalls, and a full bank
  task automatic test_backpressure();
    line_t lines[$];
    env.mesh.rsp_credits = 3;
    env.mesh.bnc_credits = 1;
    env.mesh.return_delay_max = 12;
    env.link.ready_percent = 35;
    env.link.delay_min = 1;
    env.link.delay_max = 30;
    power_up();
    setup();
    queue_mixed(900, 30, 4, 15);
    drain();

    // Completions held while bank 3 fills; the requests behind it wait
    env.link.hold = 1;
    env.link.ready_percent = 100;
    env.distinct_lines(3, TRACKER_ENTRIES + 6, lines);
    foreach (lines[i]) env.send(lines[i]);
    queue_mixed(24, 40, 0, 0);
    wait_link_outstanding(TRACKER_ENTRIES, 3000);
    cycles(80);
    if (env.link.outstanding() != TRACKER_ENTRIES)
      env.fail($sformatf("%0d requests of bank 3 sent with %0d entries", env.link.outstanding(),
                         TRACKER_ENTRIES));
    env.link.ready_percent = 50;
    env.link.release_all(env.edge_number);
    check_quiet(1);
  endtask

  // Register map, home map, CONTROL and the ingress switch
  task automatic test_registers();
    int unmapped[$];
    line_t lines[$];
    power_up();

    // STATUS after power-up, then write 1 to clear
    cfg_write(ADDR_STATUS, 32'h0);
    cfg_check(ADDR_STATUS);
    cfg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    cfg_check(ADDR_STATUS);

    // Range words, RANGE_ENABLE, CONTROL and DROP_COUNT with unlisted bits set,
    // unmapped addresses and home-map entries. Everything is read back after
    // the last write, so a write that lands on a second register shows.
    for (int a = ADDR_RANGE; a < ADDR_RANGE + RANGES * 4; a++) cfg_write(a, env.rng.next());
    cfg_write(ADDR_RANGE_ENABLE, 32'hFFFF_5AC3);
    cfg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    cfg_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    unmapped = '{'h144, 'h1FF, 'h200, 'h3FF};
    foreach (unmapped[i]) cfg_write(unmapped[i], 32'hFFFF_FFFF);
    for (int i = 0; i < 3; i++) begin
      int entry;
      entry = env.rng.below(HOME_MAP_ENTRIES);
      cfg_write(entry, env.rng.next());
      cfg_write(entry, env.rng.next());
      unmapped.push_back(entry);
    end
    for (int a = ADDR_RANGE; a < ADDR_RANGE + RANGES * 4; a++) cfg_check(a);
    cfg_check(ADDR_RANGE_ENABLE);
    cfg_check(ADDR_CONTROL);
    cfg_check(ADDR_DROP_COUNT);
    foreach (unmapped[i]) cfg_check(unmapped[i]);
    cfg_write(ADDR_RANGE_ENABLE, 32'h0);

    // Range edges: a line at BASE or LIMIT is local, one just outside is not
    for (int r = 0; r < 4; r++) begin
      logic [45:0] base, limit;
      base = {1'b1, 45'(env.rng.next())};
      limit = base + 46'(env.rng.between(1, 1000));
      if (limit < base) limit = base;
      write_range(r * 5, base, limit);
      lines.push_back(base - 1);
      lines.push_back(base);
      lines.push_back(limit);
      lines.push_back(limit + 1);
    end
    write_range(3, 46'h3000_0000_0000, 46'h3FFF_FFFF_FFFF);
    cfg_write(ADDR_RANGE_ENABLE, 32'h0000_8421);
    lines.push_back(46'h3000_0000_0000);
    lines.push_back(46'h3123_4567_89AB);
    foreach (lines[i]) begin
      cfg_write(home_hash(lines[i]), env.rng.next());
    end
    env.port_id = env.rng.below(16);
    enable_ingress(1);
    foreach (lines[i]) env.send(lines[i], env.rng.below(3));
    drain();

    // PORT_ID and home-map entries change under traffic
    cfg_write(ADDR_RANGE_ENABLE, 32'h0);
    env.choose_home_entries(2);
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < env.home_entries[b].size(); i++)
        cfg_write(env.home_entries[b][i], env.rng.next());
    env.link.ready_percent = 60;
    queue_mixed(400, 0, 3, 10);
    for (int i = 0; i < 4; i++) begin
      env.port_id = env.rng.below(16);
      enable_ingress(1);
      cfg_write(env.home_entries[env.rng.below(BANKS)][env.rng.below(2)], env.rng.next());
    end
    drain();

    // Clearing INGRESS_ENABLE stops new grants; flits on credits held still pass
    wait_ingress_drained(200);
    env.mesh.offer_percent = 0;
    queue_mixed(INGRESS_DEPTH + 4, 0, 0, 0);
    enable_ingress(0);
    env.mesh.offer_percent = 100;
    cycles(150);
    if (env.mesh.req_credits != 0 || env.mesh.queue_flit.size() != 4)
      env.fail("ingress credits granted after INGRESS_ENABLE was cleared");
    cfg_check(ADDR_CONTROL);
    enable_ingress(1);
    check_quiet(1);
    cfg_write(ADDR_DROP_COUNT, 32'h1);
    cfg_check(ADDR_DROP_COUNT);
  endtask

  // Completions to free entries, to tracked but unsent requests, and duplicates
  task automatic test_bad_completions();
    line_t head[$];
    int unsigned drops;
    int sent_index[$];
    env.mesh.rsp_credits = 2;
    env.link.delay_min = 2;
    env.link.delay_max = 10;
    power_up();
    setup();

    // Every entry free
    for (int i = 0; i < 6; i++) env.link.inject(env.rng.below(BANKS * TRACKER_ENTRIES));
    cycles(60);
    if (env.model.drops_total != 6) env.fail("completions to free entries were not all taken");
    cfg_check(ADDR_DROP_COUNT);

    // Bank 1 full: eight chains of sixteen, one head of each sent
    env.link.hold = 1;
    env.distinct_lines(1, 8, head);
    for (int i = 0; i < TRACKER_ENTRIES / 8; i++)
      foreach (head[c]) env.send(i % 3 == 2 ? env.false_match(head[c]) : head[c]);
    wait_link_outstanding(8, 2000);
    wait_ingress_drained(400);
    cycles(40);
    foreach (env.link.taken[index]) sent_index.push_back(index);
    drops = env.model.drops_total;
    for (int i = 0; i < 16; i++) begin
      int index;
      bit fresh;
      do begin
        index = (1 << ENTRY_BITS) + env.rng.below(TRACKER_ENTRIES);
        fresh = 1;
        foreach (sent_index[s]) if (sent_index[s] == index) fresh = 0;
      end while (!fresh);
      env.link.inject(index);
    end
    for (int i = 0; i < 4; i++) env.link.inject((3 << ENTRY_BITS) + env.rng.below(TRACKER_ENTRIES));
    cycles(80);
    if (env.model.drops_total != drops + 20) env.fail("bad completions were not all taken");
    if (env.link.outstanding() != 8) env.fail("a bad completion released a request");
    cfg_check(ADDR_DROP_COUNT);
    env.link.hold = 0;
    drain();

    // Duplicates of completions already answered
    env.link.duplicate_percent = 30;
    env.link.ready_percent = 80;
    queue_mixed(500, 10, 3, 20);
    drain();
    env.link.duplicate_percent = 0;
    check_quiet(1);
    cfg_write(ADDR_DROP_COUNT, 32'h0);
    cfg_check(ADDR_DROP_COUNT);
  endtask

  // After a core reset: an access at once, late completions dropped and
  // counted, no ingress credit until INGRESS_ENABLE, then traffic again
  task automatic after_core_reset();
    int waited;
    cfg_write(ADDR_RANGE + 4 * 9 + 2, env.rng.next());
    cfg_check(ADDR_RANGE + 4 * 9 + 2);
    cfg_check(ADDR_STATUS);
    cfg_check(ADDR_CONTROL);
    cfg_check(ADDR_RANGE_ENABLE);
    waited = 0;
    while (!env.link.idle() || env.link.outstanding() != 0) begin
      @(posedge clk);
      if (++waited > 3000) env.fail("late completions were not taken after the core reset");
    end
    cycles(20);
    if (env.mesh.req_credits != 0) env.fail("ingress credit granted while INGRESS_ENABLE was 0");
    cfg_check(ADDR_DROP_COUNT);
    cfg_write(ADDR_STATUS, 32'h1);
    cfg_check(ADDR_STATUS);
    setup(0);
  endtask

  task automatic pick_reset_credits();
    env.mesh.rsp_credits = env.rng.between(2, 10);
    env.mesh.bnc_credits = env.rng.between(1, 4);
  endtask

  task automatic test_core_reset();
    env.link.delay_min = 20;
    env.link.delay_max = 90;
    env.link.ready_percent = 80;
    power_up();
    setup();
    for (int round = 0; round < 3; round++) begin
      int unsigned drops;
      queue_mixed(400, 20, 2, 15);
      cycles(env.rng.between(150, 300));
      if (env.link.outstanding() == 0) env.fail("no request outstanding when the core reset came");
      pick_reset_credits();
      drops = env.model.drops_total;
      // The last round also cuts a home-map write
      if (round == 2) begin
        env.cfg.push(1, 8'hF7, env.rng.next());
        cycles(env.rng.between(2, 12));
      end
      core_reset(4);
      after_core_reset();
      if (env.model.drops_total == drops) env.fail("no completion arrived late to be dropped");
      queue_mixed(60, 50, 0, 0);
      drain();
    end
    check_quiet(1);
  endtask

  // Register-port reset in every cfg_clk cycle of a transfer, under traffic
  task automatic test_cfg_reset();
    int length;
    logic [31:0] value;
    env.link.ready_percent = 80;
    env.link.delay_min = 2;
    env.link.delay_max = 30;
    power_up();
    setup();
    queue_mixed(1500, 20, 6, 15);

    cfg_write(8'hF8, env.rng.next());
    cfg_check(8'hF8);
    length = env.cfg.last_total;
    for (int k = 0; k <= length; k++) begin
      while (env.cfg.busy()) @(posedge clk);
      env.cfg.reset_after_start = k;
      env.cfg.push(1, 8'hF8, env.rng.next());
      while (env.cfg.reset_after_start >= 0 || env.cfg.busy() && !env.cfg.in_reset) @(posedge clk);
      // Queued during the reset, so it starts in the first cycle after
      value = env.rng.next();
      env.cfg.push(1, 8'hF9, value);
      env.cfg.push(0, 8'hF9, '0);
      env.cfg.push(0, 8'hF8, '0);
      while (env.cfg.busy()) @(posedge clk);
      if (k == 0) cfg_check(ADDR_STATUS);
    end

    // A request presented during a long register-port reset changes PORT_ID
    // under traffic, and must not land before the reset ends
    queue_mixed(300, 0, 0, 10);
    cycles(200);
    env.cfg.present_in_reset = 1;
    env.cfg.reset_hold = 16;
    while (!env.cfg.in_reset) @(posedge clk);
    env.port_id = env.port_id + 1;
    env.cfg.push(1, ADDR_CONTROL, {24'd0, env.port_id, 4'd1});
    while (env.cfg.busy()) @(posedge clk);
    env.cfg.present_in_reset = 0;
    cfg_check(ADDR_CONTROL);
    check_quiet(1);
  endtask

  // Both resets together, then the register port released first
  task automatic test_both_resets();
    longint cfg_first, core_first;
    env.link.delay_min = 20;
    env.link.delay_max = 80;
    power_up();
    setup();
    for (int round = 0; round < 2; round++) begin
      queue_mixed(300, 20, 2, 15);
      cycles(env.rng.between(120, 250));
      pick_reset_credits();
      env.cfg.push(1, 8'hF6, env.rng.next());
      cycles(env.rng.between(1, 10));
      cfg_first = env.cfg.reset_first;
      core_first = env.f_edge;
      env.cfg.reset_hold = 4;
      if (round == 0) begin
        env.reset_hold = 4;
      end else begin
        // Core reset longer than the register-port reset: STATUS must read 1
        while (!env.cfg.in_reset) @(posedge clk);
        env.reset_hold = 120;
      end
      while (env.cfg.reset_first == cfg_first || env.f_edge == core_first) @(posedge clk);
      // Queued in reset, so it starts in the first cycle after
      env.cfg.push(1, ADDR_RANGE + 4 * 11, env.rng.next());
      env.cfg.push(0, ADDR_RANGE + 4 * 11, '0);
      while (env.cfg.busy()) @(posedge clk);
      while (env.reset_low) @(posedge clk);
      after_core_reset();
      queue_mixed(60, 50, 0, 0);
      drain();
    end
    check_quiet(1);
  endtask

  // Completions every cycle in one bank while a released request waits
  task automatic test_starvation();
    line_t lines[$];
    line_t waiting;
    env.link.delay_min = 1;
    env.link.delay_max = 1;
    power_up();
    setup();
    env.link.hold = 1;
    env.distinct_lines(0, 100 + 500, lines);
    waiting = lines.pop_front();
    for (int i = 0; i < 100; i++) env.send(lines.pop_front());
    env.send(waiting);
    env.send(waiting);
    wait_link_outstanding(101, 2000);
    wait_ingress_drained(200);
    cycles(20);

    // The first of the pair completes first, then the stream starts
    foreach (env.link.pending_due[i]) env.link.pending_due[i] = 0;
    foreach (env.model.outstanding[index])
      if (env.model.outstanding[index].line == waiting) env.link.prioritize(index);
    env.model.starvation_bound = 200;
    foreach (lines[i]) env.send(lines[i]);
    env.link.hold = 0;
    check_quiet(1);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    env = new(seed);
    env.choose_home_entries(2);
    env.port_id = env.rng.below(16);
    case (test)
      "workload": test_workload();
      "fill": test_fill();
      "chains": test_chains();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "bad_completions": test_bad_completions();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "both_resets": test_both_resets();
      "starvation": test_starvation();
      default: env.fail($sformatf("no test named %s", test));
    endcase
    finish_run();
  end

endmodule
