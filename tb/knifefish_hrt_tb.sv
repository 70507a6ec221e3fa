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
    cfg_access(0, addr, env.rng.next());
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
    $display("run %s seed %0d: %0d edges, %0d link requests (%0d chained, longest wait %0d), %0d responses, %0d bounces, %0d drops (%0d expected), %0d open completions (%0d answered), %0d register accesses, %0d register-port resets",
             test, seed, env.edge_number, env.model.link_total, env.model.chained_total,
             env.model.longest_wait, env.model.responses_total, env.model.bounces_total,
             env.model.drops_total, env.model.checked_drops, env.model.open_total,
             env.model.open_answered, env.cfg.done_total, env.cfg.resets_total);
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

  // The link takes nothing while the banks fill. The first bank's requests
  // fill the link queue, so the heads of the other banks wait from entry 8 up,
  // in both halves, and are read out once the link takes requests again.
  task automatic fill_stalled(int first_bank, int first_count, int count, ref line_t lines[BANKS][$]);
    int total;
    env.link.delay_min = 1000000;
    env.link.delay_max = 1000000;
    env.link.ready_percent = 0;
    total = env.link.outstanding() + first_count + (BANKS - 1) * count;
    for (int b = 0; b < BANKS; b++)
      env.distinct_lines(b, b == first_bank ? first_count : count, lines[b]);
    for (int i = 0; i < first_count; i++) env.send(lines[first_bank][i]);
    for (int i = 0; i < count; i++)
      for (int b = 0; b < BANKS; b++) if (b != first_bank) env.send(lines[b][i]);
    wait_ingress_drained(2000);
    cycles(40);
    env.link.ready_percent = 100;
    wait_link_outstanding(total, 4000);
    if (env.link.outstanding() != total)
      env.fail("tracker indices on the link are not all distinct");
  endtask

  // Entries 0 to 7 of each bank complete, and followers of the lines in
  // entries 120 to 127 take them, so the top entries link to low ones
  task automatic follow_top_entries();
    longint start;
    line_t follow[$];
    start = env.edge_number + 4;
    for (int e = 0; e < 8; e++)
      for (int b = 0; b < BANKS; b++) begin
        env.link.complete_at(index_t'(b * (1 << ENTRY_BITS) + e), start + b + 4 * e);
        follow.push_back(env.model.outstanding[b * (1 << ENTRY_BITS) + TRACKER_ENTRIES - 8 + e].line);
      end
    foreach (follow[i]) env.send(follow[i]);
    wait_ingress_drained(400);
  endtask

  // Every entry of every bank outstanding at once, then a full bank holding the ingress
  task automatic test_fill();
    line_t lines[BANKS][$];
    line_t storm[BANKS][$];
    line_t extra;
    int unsigned bounces;
    int unsigned taken;
    power_up();
    setup();
    chain_sweep();
    mirror_sweep();
    fill_stalled(3, TRACKER_ENTRIES, TRACKER_ENTRIES, lines);
    follow_top_entries();
    env.link.ready_percent = 80;

    // A 129th request to bank 2 stops the ingress, and the bounce behind it waits
    extra = env.remote_line(2);
    env.send(extra);
    env.send(env.local_line());
    env.send(env.remote_line(1));
    bounces = env.model.bounces_total;
    taken = env.link.taken_total;
    cycles(120);
    if (env.model.bounces_total != bounces || env.link.taken_total != taken)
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

    // Bank 0 fills the link queue this time
    fill_stalled(0, 80, 100, storm);
    env.link.delay_min = 1;
    env.link.delay_max = 30;
    env.link.release_all(env.edge_number);
    check_quiet(1);
  endtask

  // Four chains per bank through every entry, entry n linked to entry n + 4.
  // Every eighth request is a false match of its chain's line.
  task automatic chain_sweep();
    line_t lines[BANKS][$];
    env.link.delay_min = 1000000;
    env.link.delay_max = 1000000;
    for (int b = 0; b < BANKS; b++) env.distinct_lines(b, 4, lines[b]);
    for (int i = 0; i < TRACKER_ENTRIES; i++)
      for (int b = 0; b < BANKS; b++)
        env.send(i % 8 == 7 ? env.false_match(lines[b][i % 4]) : lines[b][i % 4]);
    wait_ingress_drained(2000);
    wait_link_outstanding(BANKS * 4, 200);
    env.link.delay_min = 1;
    env.link.delay_max = 12;
    env.link.release_all(env.edge_number);
    drain(8000);
  endtask

  // Links that are the complement of those of chain_sweep, entry n linked to
  // entry 123 - n. Entries 0 to 61 take distinct lines and 62 to 123 their
  // followers in reverse order. Once entries 0 to 61 complete, second
  // followers take them again, each linked from the first follower of its
  // line at entry 123 - n.
  task automatic mirror_sweep();
    line_t lines[BANKS][$];
    longint due;
    int count;
    count = (TRACKER_ENTRIES - 4) / 2;
    env.link.delay_min = 1000000;
    env.link.delay_max = 1000000;
    for (int b = 0; b < BANKS; b++) env.distinct_lines(b, count + 4, lines[b]);
    for (int i = 0; i < count; i++)
      for (int b = 0; b < BANKS; b++) env.send(lines[b][i]);
    for (int i = count - 1; i >= 0; i--)
      for (int b = 0; b < BANKS; b++) env.send(lines[b][i]);
    for (int i = count; i < count + 4; i++)
      for (int b = 0; b < BANKS; b++) env.send(lines[b][i]);
    wait_ingress_drained(2000);
    wait_link_outstanding(BANKS * (count + 4), 400);
    due = env.edge_number + 4;
    for (int e = 0; e < count; e++)
      for (int b = 0; b < BANKS; b++) env.link.complete_at(index_t'(b * (1 << ENTRY_BITS) + e), due++);
    wait_edge(due + 20);
    wait_link_outstanding(BANKS * (count + 4), 400);
    for (int i = 0; i < count; i++)
      for (int b = 0; b < BANKS; b++) env.send(lines[b][i]);
    wait_ingress_drained(2000);
    env.link.delay_min = 1;
    env.link.delay_max = 12;
    env.link.release_all(env.edge_number);
    drain(4000);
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
    release_sweep();
    release_order();
    check_quiet(1);
  endtask

  // Index of the request on the link for a line, or -1
  function automatic int index_of(line_t line);
    foreach (env.model.outstanding[index])
      if (env.model.outstanding[index].line == line) return index;
    return -1;
  endfunction

  // The request for a line that the link has taken and not completed
  function automatic hrt_request sent_request(line_t line);
    foreach (env.model.tracked[i])
      if (env.model.tracked[i].line == line && env.model.tracked[i].sent) return env.model.tracked[i];
    return null;
  endfunction

  // Completions of the given heads that lie in one half of their bank, one
  // per edge from the given edge on, bank after bank. The heads taken into
  // the run are left in run_lines, their indices in run_index.
  function automatic longint complete_run(ref line_t heads[BANKS][$], input int half, input longint start,
                                          ref line_t run_lines[BANKS][$], ref int run_index[BANKS][$]);
    longint due;
    due = start;
    for (int b = 0; b < BANKS; b++) begin
      run_lines[b].delete();
      run_index[b].delete();
      for (int i = 0; i < heads[b].size(); i++) begin
        int index;
        index = index_of(heads[b][i]);
        if (index >= 0 && index[ENTRY_BITS-1] == half[0]) begin
          env.link.completed_at.delete(index);
          env.link.complete_at(index_t'(index), due++);
          run_lines[b].push_back(heads[b][i]);
          run_index[b].push_back(index);
        end
      end
    end
    return due;
  endfunction

  // Cyclic position of an entry after the last read of its half
  function automatic int after_last(int entry, int last);
    return (entry - last - 1 + HALF_ENTRIES) % HALF_ENTRIES;
  endfunction

  // The followers released by a run must leave in round-robin order of
  // their entries within the half (Knifefish-HRT interface, Link request).
  // The run kept the half's read port busy from the first release to the
  // last, so no follower was read before all of them waited. From a known
  // last read they then leave in exactly one order, the entries above it
  // ascending, then those below it. The last one sent becomes the known
  // last read of the half.
  task automatic check_run_order(input int half, ref line_t run_lines[BANKS][$], ref int run_index[BANKS][$],
                                 ref int last_read[BANKS]);
    int waited;
    hrt_request followers[$];
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < run_index[b].size(); k++)
        if (!env.link.completed_at.exists(run_index[b][k]) ||
            env.link.completed_at[run_index[b][k]] != env.link.completed_at[run_index[b][0]] + k)
          env.fail($sformatf("the completions of the run to bank %0d half %0d were not taken on consecutive edges",
                             b, half));
    end
    waited = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < run_lines[b].size(); i++) begin
        while (sent_request(run_lines[b][i]) == null) begin
          @(posedge clk);
          if (++waited > 4000) env.fail("released followers were not sent on the link");
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      int expected[$];
      string order;
      bit ok;
      followers.delete();
      for (int i = 0; i < run_lines[b].size(); i++) begin
        hrt_request item;
        item = sent_request(run_lines[b][i]);
        if (item.index[ENTRY_BITS-1] != half[0])
          env.fail($sformatf("a follower released by the run to bank %0d half %0d took an entry in the other half, so the order cannot be judged",
                             b, half));
        followers.push_back(item);
        expected.push_back(int'(item.index[ENTRY_BITS-2:0]));
      end
      followers.sort(item) with (item.sent_at);
      expected.sort(entry) with (after_last(entry, last_read[b]));
      order = "";
      ok = 1;
      foreach (followers[k]) begin
        order = {order, $sformatf(" %0d", followers[k].index[ENTRY_BITS-1:0])};
        if (int'(followers[k].index[ENTRY_BITS-2:0]) != expected[k]) ok = 0;
      end
      if (!ok)
        env.fail($sformatf("bank %0d sent the requests released in half %0d out of round-robin order after a read of entry %0d, entries%s",
                           b, half, half * HALF_ENTRIES + last_read[b], order));
      $display("bank %0d half %0d: %0d released requests sent in round-robin order after entry %0d",
               b, half, followers.size(), half * HALF_ENTRIES + last_read[b]);
      if (followers.size() > 0) last_read[b] = int'(followers[followers.size()-1].index[ENTRY_BITS-2:0]);
    end
  endtask

  // Chains laid out by the lowest-free choice of entries: heads in entries
  // 0 to 31 with followers in 32 to 63, and heads in 96 to 127 with followers
  // in 64 to 95, which placeholders hold until the heads are in. The
  // followers in entries 40 and 95 are released and sent alone first, so
  // that the next reads of each half start from a known entry. Then, while
  // the link takes nothing, a run of completions to the other lower heads of
  // every bank releases their followers, and a run to every fourth upper
  // head releases a set with gaps (entries 67, 71 and so on). The link then
  // takes one request in two, so that each bank gets its issue credits back
  // slowly and reads its halves in turn. A last run releases the other
  // upper followers.
  task automatic release_order();
    localparam int LOWER_FIRST = 8;
    localparam int UPPER_FIRST = HALF_ENTRIES / 2 - 1;
    line_t lines[BANKS][$];
    line_t heads[BANKS][$];
    line_t lower_lines[BANKS][$], upper_lines[BANKS][$];
    int lower_index[BANKS][$], upper_index[BANKS][$];
    int lower_last[BANKS], upper_last[BANKS];
    longint due;
    env.link.ready_percent = 100;
    env.mesh.offer_percent = 100;
    env.link.delay_min = 1000000;
    env.link.delay_max = 1000000;
    for (int b = 0; b < BANKS; b++) env.distinct_lines(b, 3 * HALF_ENTRIES / 2, lines[b]);
    for (int i = 0; i < HALF_ENTRIES / 2; i++)
      for (int b = 0; b < BANKS; b++) env.send(lines[b][i]);
    for (int i = 0; i < HALF_ENTRIES / 2; i++)
      for (int b = 0; b < BANKS; b++) env.send(lines[b][i]);
    for (int i = HALF_ENTRIES / 2; i < 3 * HALF_ENTRIES / 2; i++)
      for (int b = 0; b < BANKS; b++) env.send(lines[b][i]);
    wait_ingress_drained(2000);
    wait_link_outstanding(BANKS * 3 * HALF_ENTRIES / 2, 2000);

    // Placeholders complete, followers of the upper heads take their entries
    due = env.edge_number + 4;
    for (int i = HALF_ENTRIES / 2; i < HALF_ENTRIES; i++)
      for (int b = 0; b < BANKS; b++) env.link.complete_at(index_t'(index_of(lines[b][i])), due++);
    wait_edge(due + 20);
    for (int i = HALF_ENTRIES; i < 3 * HALF_ENTRIES / 2; i++)
      for (int b = 0; b < BANKS; b++) env.send(lines[b][i]);
    wait_ingress_drained(2000);
    cycles(20);

    // One follower of each half alone, sent before the runs start
    due = env.edge_number + 4;
    for (int b = 0; b < BANKS; b++) begin
      env.link.complete_at(index_t'(index_of(lines[b][LOWER_FIRST])), due++);
      env.link.complete_at(index_t'(index_of(lines[b][HALF_ENTRIES + UPPER_FIRST])), due++);
    end
    wait_edge(due + 4);
    for (int b = 0; b < BANKS; b++) begin
      int waited = 0;
      while (sent_request(lines[b][LOWER_FIRST]) == null ||
             sent_request(lines[b][HALF_ENTRIES + UPPER_FIRST]) == null) begin
        @(posedge clk);
        if (++waited > 400) env.fail("a follower released alone was not sent on the link");
      end
      lower_last[b] = int'(sent_request(lines[b][LOWER_FIRST]).index[ENTRY_BITS-1:0]);
      upper_last[b] = int'(sent_request(lines[b][HALF_ENTRIES + UPPER_FIRST]).index[ENTRY_BITS-1:0]);
      if (lower_last[b] >= HALF_ENTRIES || upper_last[b] < HALF_ENTRIES)
        env.fail($sformatf("the followers released alone in bank %0d are not one in each half", b));
      lower_last[b] = lower_last[b] % HALF_ENTRIES;
      upper_last[b] = upper_last[b] % HALF_ENTRIES;
    end

    // Lower run and the upper run with gaps, the link stopped
    env.link.ready_percent = 0;
    for (int b = 0; b < BANKS; b++) begin
      heads[b].delete();
      for (int i = 0; i < HALF_ENTRIES / 2; i++) if (i != LOWER_FIRST) heads[b].push_back(lines[b][i]);
    end
    due = complete_run(heads, 0, env.edge_number + 4, lower_lines, lower_index);
    for (int b = 0; b < BANKS; b++) begin
      heads[b].delete();
      for (int i = 3; i < UPPER_FIRST; i += 4) heads[b].push_back(lines[b][HALF_ENTRIES + i]);
    end
    due = complete_run(heads, 1, due + 4, upper_lines, upper_index);
    wait_edge(due + 10);
    env.link.ready_percent = 50;
    check_run_order(0, lower_lines, lower_index, lower_last);
    check_run_order(1, upper_lines, upper_index, upper_last);

    // The other upper followers, read on from the last of the set with gaps
    env.link.ready_percent = 0;
    for (int b = 0; b < BANKS; b++) begin
      heads[b].delete();
      for (int i = 0; i < UPPER_FIRST; i++) if (i % 4 != 3) heads[b].push_back(lines[b][HALF_ENTRIES + i]);
    end
    due = complete_run(heads, 1, env.edge_number + 4, upper_lines, upper_index);
    wait_edge(due + 10);
    env.link.ready_percent = 50;
    check_run_order(1, upper_lines, upper_index, upper_last);

    env.link.ready_percent = 100;
    env.link.delay_min = 1;
    env.link.delay_max = 40;
    env.link.release_all(env.edge_number);
    drain(6000);
  endtask

  // Completions of the given entries of every bank, one per edge from the
  // given edge on, each met by a follower of its line sent three edges
  // earlier. By the stage tables of the Knifefish-HRT specification (Request
  // path, Completion path) that follower is in its bank's compare (A1) in the
  // cycle of the release (T1), and rule 2 of its release rules says it must
  // not match. Returns the edge after the last completion.
  function automatic longint meet_entries(int first, int last, longint start);
    longint due;
    due = start;
    for (int e = first; e <= last; e++)
      for (int b = 0; b < BANKS; b++) begin
        int index;
        index = b * (1 << ENTRY_BITS) + e;
        env.link.complete_at(index_t'(index), due);
        env.mesh.push(env.make_flit(env.model.outstanding[index].line), 0, 0, due - 3);
        due++;
      end
    return due;
  endfunction

  task automatic wait_edge(longint edge_number);
    while (env.edge_number < edge_number) @(posedge clk);
  endtask

  // The release rule at every entry: all entries fill with distinct lines,
  // entries 0 to 15 are freed to give the followers room, then every entry's
  // completion meets a follower, entries 0 to 15 last (they then hold
  // followers of the first round).
  task automatic release_sweep();
    line_t lines[BANKS][$];
    longint due;
    env.link.ready_percent = 100;
    env.mesh.offer_percent = 100;
    env.link.delay_min = 1000000;
    env.link.delay_max = 1000000;
    for (int b = 0; b < BANKS; b++) env.distinct_lines(b, TRACKER_ENTRIES, lines[b]);
    for (int i = 0; i < TRACKER_ENTRIES; i++)
      for (int b = 0; b < BANKS; b++) env.send(lines[b][i]);
    wait_link_outstanding(BANKS * TRACKER_ENTRIES, 4000);
    due = env.edge_number + 4;
    for (int e = 0; e < 16; e++)
      for (int b = 0; b < BANKS; b++) env.link.complete_at(index_t'(b * (1 << ENTRY_BITS) + e), due++);
    wait_edge(due + 20);
    due = meet_entries(16, TRACKER_ENTRIES - 1, env.edge_number + 8);
    wait_edge(due + 40);
    due = meet_entries(0, 15, env.edge_number + 8);
    wait_edge(due + 40);
    env.link.delay_min = 1;
    env.link.delay_max = 40;
    env.link.release_all(env.edge_number);
    drain(6000);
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

  function automatic bit listed(logic [7:0] entry, ref logic [7:0] homes[$]);
    foreach (homes[i]) if (homes[i] == entry) return 1;
    return 0;
  endfunction

  // A range of up to 600 lines in the upper half of the line space, clear of
  // the ranges before it, whose neighbour lines use written home-map entries
  function automatic void pick_range(int r, ref line_t base[RANGES], ref line_t limit[RANGES],
                                     ref logic [7:0] homes[$]);
    bit clear;
    do begin
      base[r] = {1'b1, 45'(env.rng.next())};
      clear = base[r] > 46'h2000_0000_0000 && base[r] < 46'h3FFF_FFFF_F000 &&
              listed(home_hash(base[r] - 1), homes);
      if (clear) begin
        clear = 0;
        for (int tries = 0; tries < 200 && !clear; tries++) begin
          limit[r] = base[r] + 46'(env.rng.below(600));
          clear = listed(home_hash(limit[r] + 1), homes);
        end
      end
      for (int q = 0; q < r; q++)
        if (base[r] <= limit[q] + 1 && base[q] <= limit[r] + 1) clear = 0;
    end while (!clear);
  endfunction

  // Register map, home map, CONTROL and the ingress switch
  task automatic test_registers();
    int unmapped[$];
    line_t lines[$];
    line_t base[RANGES], limit[RANGES];
    logic [7:0] homes[$];
    power_up();

    // STATUS after power-up, then write 1 to clear
    cfg_write(ADDR_STATUS, 32'h0);
    cfg_check(ADDR_STATUS);
    cfg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    cfg_check(ADDR_STATUS);

    // Sixteen ranges in the upper half of the line space and the other
    // registers, with unlisted bits set, then unmapped addresses and home-map
    // entries. Reads carry write data too. Everything is read back after the
    // last write, so a write that lands on a second register shows.
    homes.delete();
    while (homes.size() < 4) begin
      logic [7:0] entry;
      entry = env.rng.below(HOME_MAP_ENTRIES);
      if (!listed(entry, homes)) homes.push_back(entry);
    end
    for (int r = 0; r < RANGES; r++) pick_range(r, base, limit, homes);
    for (int r = 0; r < RANGES; r++) begin
      cfg_write(ADDR_RANGE + 4 * r, base[r][31:0]);
      cfg_write(ADDR_RANGE + 4 * r + 1, {18'(env.rng.next()), base[r][45:32]});
      cfg_write(ADDR_RANGE + 4 * r + 2, limit[r][31:0]);
      cfg_write(ADDR_RANGE + 4 * r + 3, {18'(env.rng.next()), limit[r][45:32]});
    end
    cfg_write(ADDR_RANGE_ENABLE, {16'(env.rng.next()), 16'hFFFF});
    cfg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    cfg_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    unmapped = '{'h144, 'h1FF, 'h200, 'h3FF};
    foreach (unmapped[i]) cfg_write(unmapped[i], 32'hFFFF_FFFF);
    foreach (homes[i]) begin
      cfg_write(homes[i], env.rng.next());
      cfg_write(homes[i], env.rng.next());
      unmapped.push_back(homes[i]);
    end
    for (int a = ADDR_RANGE; a < ADDR_RANGE + RANGES * 4; a++) cfg_check(a);
    cfg_check(ADDR_RANGE_ENABLE);
    cfg_check(ADDR_CONTROL);
    cfg_check(ADDR_DROP_COUNT);
    foreach (unmapped[i]) cfg_check(unmapped[i]);

    // Range edges with every range enabled, then with some: a line at BASE or
    // LIMIT is local, one just outside is not
    for (int r = 0; r < RANGES; r++) begin
      lines.push_back(base[r] - 1);
      lines.push_back(base[r]);
      lines.push_back(limit[r]);
      lines.push_back(limit[r] + 1);
      lines.push_back(base[r] + 46'(env.rng.below(int'(limit[r] - base[r]) + 1)));
    end
    env.port_id = env.rng.below(16);
    enable_ingress(1);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) cfg_write(ADDR_RANGE_ENABLE, env.rng.next());
      lines.shuffle();
      foreach (lines[i]) env.send(lines[i], env.rng.below(3));
      drain();
    end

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

  // Completions to free entries, to requests chained behind one on the link,
  // and duplicates. Where the bench cannot know that the request named is not
  // yet issued, the model accepts an answer or a drop (the completion is open).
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
    if (env.model.checked_drops != 6) env.fail("completions to free entries were not all taken");
    cfg_check(ADDR_DROP_COUNT);

    // Bank 1 full: eight chains of sixteen, one head of each sent. Every other
    // request waits behind its head, so it is surely not issued.
    env.link.hold = 1;
    env.distinct_lines(1, 8, head);
    for (int i = 0; i < TRACKER_ENTRIES / 8; i++)
      foreach (head[c]) env.send(i % 3 == 2 ? env.false_match(head[c]) : head[c]);
    wait_link_outstanding(8, 2000);
    wait_ingress_drained(400);
    cycles(40);
    foreach (env.link.taken[index]) sent_index.push_back(index);
    drops = env.model.checked_drops;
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
    if (env.model.checked_drops != drops + 20)
      env.fail("completions to unsent requests were not all taken as drops");
    if (env.link.outstanding() != 8) env.fail("a bad completion released a request");
    cfg_check(ADDR_DROP_COUNT);
    env.link.hold = 0;
    drain();

    // Duplicates of completions already answered
    drops = env.model.checked_drops;
    env.link.duplicate_percent = 30;
    env.link.ready_percent = 80;
    queue_mixed(500, 10, 3, 20);
    drain();
    env.link.duplicate_percent = 0;
    if (env.model.checked_drops == drops) env.fail("no duplicate was an expected drop");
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

  // A register-port reset at the given cfg_clk edge of a write, then a
  // write and two reads queued during the reset
  task automatic cfg_reset_in_write(int position, bit check_status);
    while (env.cfg.busy()) @(posedge clk);
    env.cfg.reset_after_start = position;
    env.cfg.push(1, 8'hF8, env.rng.next());
    while (env.cfg.reset_after_start >= 0 || env.cfg.busy() && !env.cfg.in_reset) @(posedge clk);
    env.cfg.push(1, 8'hF9, env.rng.next());
    env.cfg.push(0, 8'hF9, env.rng.next());
    env.cfg.push(0, 8'hF8, env.rng.next());
    while (env.cfg.busy()) @(posedge clk);
    if (check_status) cfg_check(ADDR_STATUS);
  endtask

  // Register-port reset in every cfg_clk cycle of a transfer, under traffic
  task automatic test_cfg_reset();
    int length;
    env.link.ready_percent = 80;
    env.link.delay_min = 2;
    env.link.delay_max = 30;
    power_up();
    setup();
    queue_mixed(1500, 20, 6, 15);

    cfg_write(8'hF8, env.rng.next());
    cfg_check(8'hF8);
    length = env.cfg.last_total;
    for (int k = 0; k <= length; k++) cfg_reset_in_write(k, k == 0);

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

  // test_mode at 1 and scan_en at 0. The resets come straight from their
  // pins, so the core is in reset from edge F+2 to E2, mesh credits count
  // from E0, and each register-port half is reset at its first edge.
  task automatic test_test_mode();
    int length;
    env.link.delay_min = 20;
    env.link.delay_max = 80;
    env.link.ready_percent = 80;
    power_up();
    setup();
    queue_mixed(300, 20, 2, 15);
    cycles(100);
    cfg_write(8'hF8, env.rng.next());
    length = env.cfg.last_length;
    cfg_reset_in_write(0, 1);
    cfg_reset_in_write(length / 2, 1);
    cfg_reset_in_write(length, 1);
    cfg_reset_in_write(length + 2, 1);
    for (int round = 0; round < 3; round++) begin
      queue_mixed(200, 20, 2, 15);
      cycles(env.rng.between(100, 200));
      pick_reset_credits();
      if (round == 2) begin
        env.cfg.push(1, 8'hF6, env.rng.next());
        cycles(env.rng.between(1, 10));
        env.cfg.reset_hold = 4;
      end
      core_reset(4 + round);
      after_core_reset();
      queue_mixed(60, 50, 0, 0);
      drain();
    end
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

  // Completions every cycle in the waiter's half of bank 0 while new heads
  // keep coming. Half 0 is full of requests that stay outstanding, so every
  // new request of bank 0 takes an entry in half 1, beside the waiter, and
  // its completion reads that half.
  task automatic test_starvation();
    line_t lines[$];
    line_t waiting;
    longint due;
    env.link.delay_min = 1000000;
    env.link.delay_max = 1000000;
    power_up();
    setup();
    env.distinct_lines(0, HALF_ENTRIES + 24 + 800 + 1, lines);
    waiting = lines.pop_front();
    for (int i = 0; i < HALF_ENTRIES + 24; i++) env.send(lines.pop_front());
    env.send(waiting);
    env.send(waiting);
    wait_link_outstanding(HALF_ENTRIES + 25, 2000);
    wait_ingress_drained(200);
    cycles(20);

    // The first of the pair completes first, then the other requests of
    // half 1 and the stream
    env.link.delay_min = 1;
    env.link.delay_max = 1;
    due = env.edge_number;
    foreach (env.model.outstanding[index])
      if (env.model.outstanding[index].line == waiting) env.link.complete_at(index_t'(index), due++);
    for (int e = HALF_ENTRIES; e < HALF_ENTRIES + 24; e++) env.link.complete_at(index_t'(e), due++);
    env.model.starvation_bound = 400;
    foreach (lines[i]) env.send(lines[i]);
    while (!env.mesh.idle()) @(posedge clk);
    cycles(100);
    env.link.release_all(env.edge_number);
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
      "test_mode": begin
        env.test_mode = 1;
        env.reset_edges = 2;
        test_mode = 1;
        test_test_mode();
      end
      default: env.fail($sformatf("no test named %s", test));
    endcase
    finish_run();
  end

endmodule
