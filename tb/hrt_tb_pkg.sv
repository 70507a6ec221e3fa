// Mesh stop, link layer, register-port requester and scoreboard of the knifefish_hrt bench
package hrt_tb_pkg;
  import hrt_pkg::*;
  import hrt_model_pkg::*;

  typedef struct {
    logic mesh_req_credit;
    logic mesh_bnc_valid;
    logic [MESH_FLIT_BITS-1:0] mesh_bnc_flit;
    logic mesh_rsp_valid;
    logic [HEADER_BITS-1:0] mesh_rsp_data;
    logic link_req_valid;
    logic [LINK_FLIT_BITS-1:0] link_req_flit;
    logic link_cpl_ready;
  } core_outputs_t;

  typedef struct {
    logic rst_n;
    logic mesh_req_valid;
    logic [MESH_FLIT_BITS-1:0] mesh_req_flit;
    logic mesh_bnc_credit;
    logic mesh_rsp_credit;
    logic link_req_ready;
    logic link_cpl_valid;
    logic [CPL_TAG_BITS-1:0] link_cpl_tag;
    logic [RESP_BITS-1:0] link_cpl_resp;
  } core_inputs_t;

  typedef struct {
    logic cfg_rst_n;
    logic cfg_req;
    logic cfg_we;
    logic [9:0] cfg_addr;
    logic [31:0] cfg_wdata;
  } cfg_inputs_t;

  localparam longint FAR = 64'h1000_0000_0000_0000;

  // Random numbers that repeat for a seed in every simulator
  class hrt_random;
    longint unsigned state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Mesh stop: sends requests on its ingress credits, takes every bounce and
  // response at once and grants their credits back after a delay.

  class hrt_mesh_stop;
    hrt_random rng;

    int rsp_credits = 10;
    int bnc_credits = 4;
    int return_delay_max = 0;
    int offer_percent = 100;
    bit stray_grant = 1;

    int req_credits;
    mesh_flit_t queue_flit[$];
    int queue_gap[$];
    bit queue_joined[$];
    longint queue_at[$];
    int gap_left;
    bit gap_loaded;
    longint last_sent;
    int joined_misses;
    int unsigned sent_total;

    longint rsp_due[$];
    longint bnc_due[$];
    longint stray_edge;

    function new(hrt_random rng);
      this.rng = rng;
      req_credits = 0;
      gap_loaded = 0;
      last_sent = -10;
      joined_misses = 0;
      sent_total = 0;
      stray_edge = -1;
    endfunction

    // A flit to send after gap idle cycles. A joined flit must follow the
    // one before it in the next cycle.
    function void push(mesh_flit_t flit, int gap = 0, bit joined = 0, longint at = 0);
      queue_flit.push_back(flit);
      queue_gap.push_back(gap);
      queue_joined.push_back(joined);
      queue_at.push_back(at);
    endfunction

    function void insert_due(ref longint due[$], input longint edge_number);
      int at = due.size();
      while (at > 0 && due[at-1] > edge_number) at--;
      due.insert(at, edge_number);
    endfunction

    // The falling rst_n ends every credit the mesh stop held or granted
    function void reset_fall();
      req_credits = 0;
      rsp_due.delete();
      bnc_due.delete();
      gap_loaded = 0;
    endfunction

    // Grants start at the first edge that counts them, after a lost pulse
    function void reset_rise(longint count_edge);
      for (int i = 0; i < rsp_credits; i++) rsp_due.push_back(count_edge);
      for (int i = 0; i < bnc_credits; i++) bnc_due.push_back(count_edge);
      stray_edge = stray_grant ? count_edge - 1 : -1;
    endfunction

    function void drive(longint edge_number, bit active, ref core_inputs_t pins);
      pins.mesh_req_valid = 0;
      pins.mesh_req_flit = '0;
      pins.mesh_rsp_credit = 0;
      pins.mesh_bnc_credit = 0;
      if (edge_number == stray_edge) begin
        pins.mesh_rsp_credit = 1;
        pins.mesh_bnc_credit = 1;
      end
      if (rsp_due.size() > 0 && rsp_due[0] <= edge_number) begin
        pins.mesh_rsp_credit = 1;
        void'(rsp_due.pop_front());
      end
      if (bnc_due.size() > 0 && bnc_due[0] <= edge_number) begin
        pins.mesh_bnc_credit = 1;
        void'(bnc_due.pop_front());
      end
      if (!active || queue_flit.size() == 0 || queue_at[0] > edge_number) return;
      if (!gap_loaded) begin
        gap_left = queue_gap[0];
        gap_loaded = 1;
      end
      if (gap_left > 0) begin
        gap_left--;
        return;
      end
      if (req_credits > 0 && (queue_joined[0] || rng.chance(offer_percent))) begin
        if (queue_joined[0] && last_sent != edge_number - 1) joined_misses++;
        pins.mesh_req_valid = 1;
        pins.mesh_req_flit = queue_flit.pop_front();
        void'(queue_gap.pop_front());
        void'(queue_joined.pop_front());
        void'(queue_at.pop_front());
        gap_loaded = 0;
        req_credits--;
        last_sent = edge_number;
        sent_total++;
      end else if (queue_joined[0]) begin
        queue_joined[0] = 0;
        joined_misses++;
      end
    endfunction

    function void observe(longint edge_number, bit active, core_outputs_t pins);
      if (!active) return;
      if (pins.mesh_req_credit === 1'b1) req_credits++;
      if (pins.mesh_rsp_valid === 1'b1)
        insert_due(rsp_due, edge_number + 1 + rng.between(0, return_delay_max));
      if (pins.mesh_bnc_valid === 1'b1)
        insert_due(bnc_due, edge_number + 1 + rng.between(0, return_delay_max));
    endfunction

    function bit idle();
      return queue_flit.size() == 0;
    endfunction
  endclass

  // Link layer: takes link requests and completes each once after a random
  // delay. Bad completions are only those the bench injects on purpose.
  // An index can be taken twice when the block answered a bad completion
  // for a request before the link took it, so taken counts per index.

  class hrt_link_layer;
    hrt_random rng;

    int ready_percent = 100;
    int delay_min = 2;
    int delay_max = 16;
    bit hold = 0;
    int duplicate_percent = 0;

    int taken[int];
    index_t pending_index[$];
    longint pending_due[$];
    bit pending_bad[$];
    bit offering;
    index_t offer_index;
    logic [RESP_BITS-1:0] offer_resp;
    bit offer_bad;
    int unsigned taken_total, completed_total, bad_total;
    longint completed_at[int];

    function new(hrt_random rng);
      this.rng = rng;
      offering = 0;
      taken_total = 0;
      completed_total = 0;
      bad_total = 0;
    endfunction

    function void add(index_t index, longint due, bit bad);
      int at = pending_due.size();
      while (at > 0 && pending_due[at-1] > due) at--;
      pending_index.insert(at, index);
      pending_due.insert(at, due);
      pending_bad.insert(at, bad);
    endfunction

    // A completion for an index the link layer did not take, offered next
    function void inject(index_t index);
      pending_index.push_front(index);
      pending_due.push_front(0);
      pending_bad.push_front(1);
    endfunction

    // Completions of requests already taken are due again at once, in random order
    function void release_all(longint edge_number);
      index_t keep_index[$];
      bit keep_bad[$];
      hold = 0;
      keep_index = pending_index;
      keep_bad = pending_bad;
      pending_index.delete();
      pending_due.delete();
      pending_bad.delete();
      foreach (keep_index[i]) add(keep_index[i], edge_number + rng.below(64), keep_bad[i]);
    endfunction

    // A completion on offer when rst_n falls is offered again after the reset
    function void reset_fall();
      if (offering && !offer_bad) add(offer_index, 0, 0);
      offering = 0;
    endfunction

    // The completion of a request already taken, due at the given edge
    function void complete_at(index_t index, longint due);
      foreach (pending_index[i]) if (pending_index[i] == index && !pending_bad[i]) begin
        pending_index.delete(i);
        pending_due.delete(i);
        pending_bad.delete(i);
        break;
      end
      add(index, due, 0);
    endfunction

    // Offer the completion of this index before every other
    function void prioritize(index_t index);
      foreach (pending_index[i]) if (pending_index[i] == index) begin
        pending_index.delete(i);
        pending_due.delete(i);
        pending_bad.delete(i);
        pending_index.push_front(index);
        pending_due.push_front(0);
        pending_bad.push_front(0);
        return;
      end
    endfunction

    function void drive(longint edge_number, bit active, ref core_inputs_t pins);
      pins.link_req_ready = 0;
      pins.link_cpl_valid = 0;
      pins.link_cpl_tag = '0;
      pins.link_cpl_resp = '0;
      if (!active) return;
      while (!offering && pending_due.size() > 0 && pending_due[0] <= edge_number &&
             (!hold || pending_bad[0])) begin
        offer_index = pending_index.pop_front();
        void'(pending_due.pop_front());
        offer_bad = pending_bad.pop_front();
        offer_resp = rng.below(16);
        offering = !(offer_bad && taken.exists(int'(offer_index)));
      end
      if (offering) begin
        pins.link_cpl_valid = 1;
        pins.link_cpl_tag = offer_index;
        pins.link_cpl_resp = offer_resp;
      end
      pins.link_req_ready = rng.chance(ready_percent);
    endfunction

    function void observe(longint edge_number, bit active, core_inputs_t pins,
                          core_outputs_t outputs);
      index_t index;
      if (!active) return;
      if (outputs.link_req_valid === 1'b1 && pins.link_req_ready) begin
        index = outputs.link_req_flit[72:64];
        if (!$isunknown(index)) begin
          if (taken.exists(int'(index))) taken[int'(index)]++;
          else taken[int'(index)] = 1;
          taken_total++;
          add(index, edge_number + rng.between(delay_min, delay_max), 0);
        end
      end
      if (offering && outputs.link_cpl_ready === 1'b1) begin
        offering = 0;
        if (offer_bad) begin
          bad_total++;
        end else begin
          if (taken.exists(int'(offer_index))) begin
            taken[int'(offer_index)]--;
            if (taken[int'(offer_index)] == 0) taken.delete(int'(offer_index));
          end
          completed_total++;
          completed_at[int'(offer_index)] = edge_number;
          if (rng.chance(duplicate_percent)) add(offer_index, edge_number + rng.between(1, 6), 1);
        end
      end
    endfunction

    function bit idle();
      return !offering && pending_due.size() == 0;
    endfunction

    function int outstanding();
      return taken.num();
    endfunction
  endclass

  // Register-port requester: one four-phase access at a time

  typedef enum {CFG_IDLE, CFG_REQUEST, CFG_RELEASE} cfg_state_t;

  class hrt_cfg_port;
    bit queue_write[$];
    int queue_addr[$];
    logic [31:0] queue_data[$];

    cfg_state_t state;
    bit write;
    int addr;
    logic [31:0] data;
    longint start_edge;
    int wait_edges = 0;
    logic [31:0] rdata_held;
    int unsigned done_total;
    logic [31:0] last_read;
    int last_length = 0;
    int last_total = 0;
    int reset_after_start;

    longint cfg_edge;
    int reset_hold;
    longint reset_first;
    longint reset_end;
    longint reset_core_from;
    bit in_reset;
    int unsigned resets_total;
    bit present_in_reset = 0;
    bit started_in_reset = 0;

    function new();
      state = CFG_IDLE;
      resets_total = 0;
      done_total = 0;
      cfg_edge = 0;
      reset_hold = 0;
      reset_first = -1;
      reset_end = -100;
      in_reset = 0;
      reset_after_start = -1;
    endfunction

    function void push(bit write, int addr, logic [31:0] data);
      queue_write.push_back(write);
      queue_addr.push_back(addr);
      queue_data.push_back(data);
    endfunction

    function bit busy();
      return queue_addr.size() > 0 || state != CFG_IDLE;
    endfunction
  endclass

  // Scoreboard and environment. One call per clk cycle, at the falling edge:
  // it sees the outputs that the next rising edge samples, drives the inputs
  // for that edge and checks every transfer made at it against the model.

  class hrt_env;
    hrt_random rng;
    hrt_model model;
    hrt_mesh_stop mesh;
    hrt_link_layer link;
    hrt_cfg_port cfg;

    longint edge_number;
    longint watchdog_edges;
    int error_count;

    // Core reset timeline. The core is in reset from edge F + reset_edges
    // and leaves it at edge E0 + reset_edges. reset_edges is 4 in functional
    // mode and 2 with test_mode at 1, where the pins drive the resets.
    int reset_hold;
    longint f_edge, e0_edge;
    bit reset_low;
    bit test_mode;
    int reset_edges;

    // Link request stability
    bit link_waiting;
    link_flit_t link_flit_before;

    // Workload figures
    longint window_from, window_to;
    int unsigned window_requests, window_completions;

    // Addresses and registers the bench uses
    logic [7:0] home_entries[BANKS][$];
    int unsigned serial;
    logic [3:0] port_id;

    function new(int seed);
      rng = new(seed);
      model = new();
      mesh = new(rng);
      link = new(rng);
      cfg = new();
      edge_number = 0;
      watchdog_edges = 30000;
      error_count = 0;
      reset_hold = 0;
      f_edge = FAR;
      e0_edge = FAR;
      reset_low = 0;
      test_mode = 0;
      reset_edges = 4;
      link_waiting = 0;
      window_from = FAR;
      window_to = FAR;
      window_requests = 0;
      window_completions = 0;
      serial = 0;
      port_id = 0;
    endfunction

    function void fail(string message);
      error_count++;
      $display("BENCH FAIL edge %0d: %s", edge_number, message);
      $error("%s", message);
      $finish;
    endfunction

    function void drain_model_errors();
      while (model.errors.size() > 0) fail(model.errors.pop_front());
    endfunction

    // The coming edge is out of core reset and no reset starts at it
    function bit next_edge_active();
      return !reset_low && reset_hold == 0 && edge_number >= e0_edge + reset_edges;
    endfunction

    function bit in_core_reset();
      return reset_low || edge_number < e0_edge + reset_edges;
    endfunction

    // Core clock cycle

    function core_inputs_t core_step(core_outputs_t outputs);
      core_inputs_t pins;
      bit active;
      longint x;
      x = edge_number;
      if (x > watchdog_edges) fail("watchdog: the run did not finish");

      // Reset pin
      if (reset_hold > 0 && !reset_low) begin
        reset_low = 1;
        f_edge = x;
        e0_edge = FAR;
        mesh.reset_fall();
        link.reset_fall();
        link_waiting = 0;
      end
      if (reset_low && x == f_edge + reset_hold) begin
        reset_low = 0;
        reset_hold = 0;
        e0_edge = x;
        model.core_reset(f_edge, e0_edge, reset_edges);
        mesh.reset_rise(e0_edge + reset_edges - 2);
      end
      pins.rst_n = !reset_low;
      active = x >= e0_edge + reset_edges && !reset_low;

      // Mesh stop and link layer
      mesh.drive(x, active, pins);
      link.drive(x, active, pins);
      hold_link(outputs, pins);

      check_edge(x, active, pins, outputs);
      mesh.observe(x, active, outputs);
      link.observe(x, active, pins, outputs);
      edge_number++;
      return pins;
    endfunction

    // The link takes no request while the outcome of a completion is open,
    // so the request it may have answered cannot be taken and completed
    // before the model knows. A completion that names no outstanding request
    // and a request with its index never meet at one edge.
    function void hold_link(core_outputs_t outputs, ref core_inputs_t pins);
      if (model.open_completions() > 0) pins.link_req_ready = 0;
      if (pins.link_cpl_valid && !model.outstanding.exists(int'(pins.link_cpl_tag)) &&
          outputs.link_req_valid === 1'b1 && outputs.link_req_flit[72:64] === pins.link_cpl_tag)
        pins.link_req_ready = 0;
    endfunction

    function void check_edge(longint x, bit active, core_inputs_t pins, core_outputs_t outputs);
      bit ready;

      // Outputs held low in core reset, from F+5 to E3 in functional mode
      if (x >= f_edge + reset_edges + 1 && x <= e0_edge + reset_edges - 1) begin
        if (outputs.mesh_req_credit !== 1'b0 || outputs.mesh_bnc_valid !== 1'b0 ||
            outputs.mesh_rsp_valid !== 1'b0 || outputs.link_req_valid !== 1'b0 ||
            outputs.link_cpl_ready !== 1'b0)
          fail($sformatf("output not low in core reset (F at edge %0d)", f_edge));
      end

      // Credits counted from E2 in functional mode, before the core leaves reset
      if (x >= e0_edge + reset_edges - 2 && !reset_low) begin
        if (active) begin
          // Ingress
          if (pins.mesh_req_valid) model.request(pins.mesh_req_flit, x);
          if (outputs.mesh_req_credit === 1'b1) model.ingress_credit(x);
          if (pins.mesh_req_valid && x >= window_from && x < window_to) window_requests++;

          // Bounces
          if (outputs.mesh_bnc_valid === 1'b1) model.bounce(outputs.mesh_bnc_flit, x);

          // Link requests: valid holds its flit until taken
          if (link_waiting && (outputs.link_req_valid !== 1'b1 ||
                               outputs.link_req_flit !== link_flit_before))
            fail("link_req_valid or link_req_flit changed before link_req_ready");
          if (outputs.link_req_valid === 1'b1 && pins.link_req_ready)
            model.link_request(outputs.link_req_flit, x);
          link_waiting = outputs.link_req_valid === 1'b1 && !pins.link_req_ready;
          link_flit_before = outputs.link_req_flit;

          // Completions
          ready = outputs.link_cpl_ready === 1'b1;
          model.cpl_ready(ready, x, x > e0_edge + reset_edges);
          if (pins.link_cpl_valid && ready) begin
            void'(model.completion(pins.link_cpl_tag, pins.link_cpl_resp, x));
            if (x >= window_from && x < window_to) window_completions++;
          end

          // Responses
          if (outputs.mesh_rsp_valid === 1'b1) model.response(outputs.mesh_rsp_data, x);
        end
        if (pins.mesh_bnc_credit) model.bounce_credit(x);
        if (pins.mesh_rsp_credit) model.return_credit(x);
        model.end_edge(x);
      end
      drain_model_errors();
    endfunction

    // Register-port clock cycle

    function cfg_inputs_t cfg_step(logic ack, logic [31:0] rdata);
      cfg_inputs_t pins;
      longint y;
      bit uncertain;
      y = cfg.cfg_edge;

      // Register-port reset pin, at a set edge of a transfer if asked
      if (cfg.reset_after_start >= 0 && cfg.state != CFG_IDLE &&
          cfg.wait_edges == cfg.reset_after_start) begin
        cfg.reset_hold = 4;
        cfg.reset_after_start = -1;
      end
      if (cfg.reset_hold > 0 && !cfg.in_reset) begin
        cfg.in_reset = 1;
        cfg.resets_total++;
        cfg.reset_first = y;
        cfg.reset_core_from = edge_number;
        // The requester drops its request, and an access not yet acknowledged
        // is abandoned. Its write may still land up to three clk edges later.
        if (cfg.state == CFG_REQUEST && cfg.write)
          model.write_done(cfg.addr, cfg.data, cfg.start_edge, edge_number + 4, 1);
        if (cfg.state != CFG_IDLE) cfg.done_total++;
        cfg.state = CFG_IDLE;
      end
      if (cfg.in_reset && y == cfg.reset_first + cfg.reset_hold) begin
        cfg.in_reset = 0;
        cfg.reset_hold = 0;
        cfg.reset_end = y;
        // A request presented in the reset counts from its end
        if (cfg.state == CFG_REQUEST && cfg.started_in_reset) begin
          cfg.start_edge = edge_number;
          model.access_begin(cfg.write, cfg.addr, cfg.data, edge_number);
        end
        model.cfg_reset(cfg.reset_core_from, edge_number + 40,
                        f_edge <= edge_number && e0_edge >= cfg.reset_core_from,
                        f_edge <= edge_number + 40 && e0_edge + 40 >= cfg.reset_core_from);
      end
      pins.cfg_rst_n = !cfg.in_reset;

      // cfg_ack low from the fourth edge in reset to the third edge after it.
      // With test_mode at 1 the pin resets the cfg_clk half at its first edge.
      if (cfg.reset_first >= 0 && y >= cfg.reset_first + (test_mode ? 1 : 4) &&
          (cfg.in_reset || y <= cfg.reset_end + 2) && ack !== 1'b0)
        fail("cfg_ack not low in or just after the register-port reset");

      pins.cfg_req = 0;
      pins.cfg_we = 0;
      pins.cfg_addr = '0;
      pins.cfg_wdata = '0;
      case (cfg.state)
        CFG_IDLE: begin
          if (ack === 1'b1 && !cfg.in_reset) fail("cfg_ack high with no request");
          if ((!cfg.in_reset || cfg.present_in_reset && y > cfg.reset_first) &&
              cfg.queue_addr.size() > 0 && ack === 1'b0) begin
            cfg.write = cfg.queue_write.pop_front();
            cfg.addr = cfg.queue_addr.pop_front();
            cfg.data = cfg.queue_data.pop_front();
            cfg.start_edge = edge_number;
            cfg.wait_edges = 0;
            cfg.state = CFG_REQUEST;
            cfg.started_in_reset = cfg.in_reset;
            if (!cfg.in_reset) model.access_begin(cfg.write, cfg.addr, cfg.data, edge_number);
          end
        end
        CFG_REQUEST: begin
          cfg.wait_edges++;
          if (ack === 1'b1) begin
            cfg.rdata_held = rdata;
            if (cfg.write) begin
              if (rdata !== '0) fail($sformatf("cfg_rdata %08h during a write acknowledge", rdata));
              uncertain = f_edge != FAR && cfg.start_edge < f_edge && edge_number >= f_edge;
              model.write_done(cfg.addr, cfg.data, cfg.start_edge, edge_number, uncertain);
            end else begin
              cfg.last_read = rdata;
              if (!(f_edge != FAR && cfg.start_edge <= e0_edge + 4 && edge_number >= f_edge))
                model.read_done(cfg.addr, rdata, cfg.start_edge, edge_number);
            end
            cfg.last_length = cfg.wait_edges;
            cfg.state = CFG_RELEASE;
          end else if (cfg.wait_edges > 200) begin
            fail($sformatf("no cfg_ack for the access to 0x%03h", cfg.addr));
          end
        end
        CFG_RELEASE: begin
          if (ack === 1'b1) begin
            if (rdata !== cfg.rdata_held) fail("cfg_rdata changed while cfg_ack was high");
          end else begin
            cfg.state = CFG_IDLE;
            cfg.done_total++;
            cfg.last_total = cfg.wait_edges;
            // A reset asked for past the end of the transfer comes at once
            if (cfg.reset_after_start >= 0) begin
              cfg.reset_hold = 4;
              cfg.reset_after_start = -1;
            end
          end
          cfg.wait_edges++;
          if (cfg.wait_edges > 400) fail("cfg_ack did not fall after the request was dropped");
        end
      endcase
      if (cfg.state == CFG_REQUEST) begin
        pins.cfg_req = 1;
        pins.cfg_we = cfg.write;
        pins.cfg_addr = cfg.addr[9:0];
        pins.cfg_wdata = cfg.data;
      end
      drain_model_errors();
      cfg.cfg_edge++;
      return pins;
    endfunction

    // Requests

    function logic [7:0] fold_bank(logic [7:0] entry);
      return entry[1:0] ^ entry[3:2] ^ entry[5:4] ^ entry[7:6];
    endfunction

    // Home-map entries the traffic uses, two per bank unless given
    function void choose_home_entries(int per_bank);
      foreach (home_entries[b]) home_entries[b].delete();
      for (int b = 0; b < BANKS; b++) begin
        while (home_entries[b].size() < per_bank) begin
          logic [7:0] entry;
          bit fresh;
          entry = rng.below(256);
          entry[1:0] = entry[1:0] ^ fold_bank(entry) ^ b[1:0];
          fresh = 1;
          for (int i = 0; i < home_entries[b].size(); i++)
            if (home_entries[b][i] == entry) fresh = 0;
          if (fresh && entry < 8'hF0) home_entries[b].push_back(entry);
        end
      end
    endfunction

    // A remote line of the given bank whose home entry has been chosen.
    // Remote lines keep bit 45 low: local ranges lie above.
    function line_t remote_line(int bank);
      line_t line;
      logic [7:0] entry;
      line = {rng.next(), rng.next()};
      line[45] = 0;
      entry = home_entries[bank][rng.below(home_entries[bank].size())];
      line[7:0] = line[7:0] ^ home_hash(line) ^ entry;
      return line;
    endfunction

    // A different line with the same bank, tag and home entry
    function line_t false_match(line_t line);
      logic [13:0] change;
      change = rng.next();
      change[13] = 0;
      if (change == 0) change = 1;
      return line ^ {change, 18'd0, change};
    endfunction

    // Lines of distinct match classes in one bank
    function void distinct_lines(int bank, int count, ref line_t lines[$]);
      logic [TAG_BITS-1:0] tags[$];
      while (lines.size() < count) begin
        line_t line;
        bit fresh;
        line = remote_line(bank);
        fresh = 1;
        foreach (tags[i]) if (tags[i] == tag_fold(line)) fresh = 0;
        if (fresh) begin
          lines.push_back(line);
          tags.push_back(tag_fold(line));
        end
      end
    endfunction

    function line_t local_line();
      line_t line;
      line = {rng.next(), rng.next()};
      line[45] = 1;
      return line;
    endfunction

    // A flit whose header no request in flight shares
    function mesh_flit_t make_flit(line_t line);
      mesh_flit_t flit;
      flit[LINE_BITS-1:0] = line;
      flit[49:46] = rng.below(16);
      flit[63:50] = serial[13:0];
      flit[95:64] = rng.next();
      serial++;
      return flit;
    endfunction

    function void send(line_t line, int gap = 0, bit joined = 0);
      mesh.push(make_flit(line), gap, joined);
    endfunction

    function bit all_idle();
      return model.idle() && link.idle() && mesh.idle() && link.outstanding() == 0;
    endfunction
  endclass

endpackage
