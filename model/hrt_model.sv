// Transaction-level reference model of knifefish_hrt, used by the bench scoreboard
package hrt_model_pkg;
  import hrt_pkg::*;

  typedef logic [MESH_FLIT_BITS-1:0] mesh_flit_t;
  typedef logic [LINK_FLIT_BITS-1:0] link_flit_t;
  typedef logic [HEADER_BITS-1:0] header_t;
  typedef logic [LINE_BITS-1:0] line_t;
  typedef logic [CPL_TAG_BITS-1:0] index_t;

  // Register map
  localparam int ADDR_RANGE = 'h100;
  localparam int ADDR_RANGE_ENABLE = 'h140;
  localparam int ADDR_CONTROL = 'h141;
  localparam int ADDR_STATUS = 'h142;
  localparam int ADDR_DROP_COUNT = 'h143;
  localparam logic [31:0] CONTROL_MASK = 32'h0000_00F1;

  // Completion taken at edge t is answered at edge t+7
  localparam int RESPONSE_EDGES = 7;
  localparam int NEVER = -1;

  class hrt_request;
    mesh_flit_t flit;
    line_t line;
    logic [BANK_BITS-1:0] bank;
    logic [TAG_BITS-1:0] tag;
    longint arrival;
    longint eligible;
    longint sent_at;
    index_t index;
    bit sent;

    function new(mesh_flit_t flit, longint arrival);
      this.flit = flit;
      line = flit[LINE_BITS-1:0];
      bank = bank_hash(line);
      tag = tag_fold(line);
      this.arrival = arrival;
      eligible = NEVER;
      sent = 0;
    endfunction

    function header_t header();
      return flit[HEADER_BITS-1:0];
    endfunction

    function bit same_class(hrt_request other);
      return bank == other.bank && tag == other.tag;
    endfunction
  endclass

  // A completion taken at one edge and the response it may give. An open
  // completion names an entry that may hold an issued request the link has
  // not taken yet: it is answered for one of its candidates or dropped.
  class hrt_answer;
    index_t index;
    logic [RESP_BITS-1:0] resp;
    longint cpl_edge;
    longint due;
    header_t data;
    bit open;
    hrt_request candidates[$];
    int unsigned clears_at;

    function new(index_t index, logic [RESP_BITS-1:0] resp, longint cpl_edge);
      this.index = index;
      this.resp = resp;
      this.cpl_edge = cpl_edge;
      due = cpl_edge + RESPONSE_EDGES;
      open = 0;
    endfunction

    function header_t response_for(hrt_request item);
      header_t value;
      value = item.header();
      value[OPCODE_LSB +: 4] = resp;
      return value;
    endfunction
  endclass

  // Values of one register and the edges between which each may land.
  // A write is sure to have landed once its acknowledge is seen. A maybe
  // record is a write that may never land (abandoned, or cut by a reset), so
  // the value before it stays possible too.
  class hrt_history;
    logic [31:0] value[$];
    longint first[$];
    longint last[$];
    bit maybe[$];
    bit open = 0;
    logic [31:0] open_value = '0;
    longint open_from = 0;

    // A write on its way: it may land at any edge from now on
    function void begin_write(logic [31:0] v, longint from_edge);
      open = 1;
      open_value = v;
      open_from = from_edge;
    endfunction

    function void add(logic [31:0] v, longint from_edge, longint to_edge, bit uncertain);
      int at;
      at = value.size();
      while (at > 0 && last[at-1] > to_edge) at--;
      value.insert(at, v);
      first.insert(at, from_edge);
      last.insert(at, to_edge);
      maybe.insert(at, uncertain);
      if (value.size() > 64) begin
        value.delete(0);
        first.delete(0);
        last.delete(0);
        maybe.delete(0);
      end
    endfunction

    // Every value that a use anywhere in [from_edge, to_edge] may see
    function void allowed(longint from_edge, longint to_edge, ref logic [31:0] seen[$]);
      bit settled = 0;
      seen.delete();
      if (open && open_from <= to_edge) seen.push_back(open_value);
      for (int i = value.size() - 1; i >= 0; i--) begin
        if (last[i] < from_edge) begin
          if (!settled) seen.push_back(value[i]);
          if (!maybe[i]) settled = 1;
        end else if (first[i] <= to_edge) begin
          seen.push_back(value[i]);
        end
      end
    endfunction

    function bit known();
      return value.size() > 0 || open;
    endfunction

    function bit may_have_bit(longint from_edge, longint to_edge, int position);
      logic [31:0] seen[$];
      allowed(from_edge, to_edge, seen);
      foreach (seen[i]) if (seen[i][position] === 1'b1) return 1;
      return 0;
    endfunction
  endclass

  class hrt_model;
    // Registers
    hrt_history home[HOME_MAP_ENTRIES];
    hrt_history control;
    hrt_history status;
    logic [31:0] range_word[RANGES*4];
    logic [RANGES-1:0] range_enable;
    int range_writes_open;
    int unsigned drop_low, drop_high;
    int unsigned drop_low_at_begin = 0;
    int unsigned drop_clears = 0;

    // Traffic
    hrt_request tracked[$];
    hrt_request outstanding[int];
    hrt_request answered_unsent[$];
    mesh_flit_t bounce_flit[$];
    longint bounce_arrival[$];
    hrt_answer answers[$];

    // Credit accounting since the last core reset
    longint first_counted_edge;
    int unsigned ingress_granted, ingress_flits;
    int unsigned rsp_seen, rsp_seen_before, rsp_counted, rsp_sent;
    int unsigned cpl_taken, cpl_dropped;
    int unsigned bnc_seen, bnc_sent;

    // Checks and figures
    int starvation_bound;
    int max_latency;
    int unsigned responses_total, drops_total, bounces_total, link_total, chained_total;
    int unsigned checked_drops, open_total, open_answered;
    int longest_wait;
    string errors[$];

    function new();
      foreach (home[i]) home[i] = new();
      control = new();
      status = new();
      starvation_bound = 0;
      max_latency = -1;
      responses_total = 0;
      drops_total = 0;
      checked_drops = 0;
      open_total = 0;
      open_answered = 0;
      bounces_total = 0;
      link_total = 0;
      chained_total = 0;
      longest_wait = 0;
      clear_core(0);
    endfunction

    function void fail(string message);
      errors.push_back(message);
    endfunction

    // Core reset: clear state and start the credit counters at E2
    function void clear_core(longint e2);
      foreach (range_word[i]) range_word[i] = '0;
      range_enable = '0;
      range_writes_open = 0;
      drop_low = 0;
      drop_high = 0;
      tracked.delete();
      outstanding.delete();
      answered_unsent.delete();
      bounce_flit.delete();
      bounce_arrival.delete();
      answers.delete();
      first_counted_edge = e2;
      ingress_granted = 0;
      ingress_flits = 0;
      rsp_seen = 0;
      rsp_seen_before = 0;
      rsp_counted = 0;
      rsp_sent = 0;
      cpl_taken = 0;
      cpl_dropped = 0;
      bnc_seen = 0;
      bnc_sent = 0;
    endfunction

    function void core_reset(longint f_edge, longint e0_edge, int reset_edges);
      control.add('0, f_edge, e0_edge + reset_edges, 0);
      status.add(32'd1, f_edge, e0_edge + reset_edges, 0);
      clear_core(e0_edge + reset_edges - 2);
    endfunction

    // A register-port reset that no core reset overlaps clears STATUS.CORE_RESET.
    // Near a core reset the synchronizers leave it open whether they overlap.
    function void cfg_reset(longint from_edge, longint to_edge, bit overlaps, bit near);
      if (!overlaps) status.add('0, from_edge, to_edge, near);
    endfunction

    // Register accesses

    function bit in_range_block(int addr);
      return addr >= ADDR_RANGE && addr < ADDR_RANGE + RANGES * 4;
    endfunction

    function logic [31:0] range_mask(int addr);
      return (addr % 2 == 1) ? 32'h0000_3FFF : 32'hFFFF_FFFF;
    endfunction

    function void access_begin(bit write, int addr, logic [31:0] data, longint edge_number);
      drop_low_at_begin = drop_low;
      if (write && addr < HOME_MAP_ENTRIES) home[addr].begin_write(data, edge_number);
      if (write && addr == ADDR_CONTROL) control.begin_write(data & CONTROL_MASK, edge_number);
      if (write && addr == ADDR_STATUS && data[0]) status.begin_write('0, edge_number);
      if (write && (in_range_block(addr) || addr == ADDR_RANGE_ENABLE)) range_writes_open++;
      // An open completion may still be counted after the clear lands
      if (write && addr == ADDR_DROP_COUNT) begin
        drop_clears++;
        drop_high = 0;
        foreach (answers[i]) if (answers[i].open) drop_high++;
      end
    endfunction

    // A write seen acknowledged. Uncertain writes were cut by a reset.
    function void write_done(int addr, logic [31:0] data, longint from_edge, longint to_edge,
                             bit uncertain);
      if (addr < HOME_MAP_ENTRIES) begin
        home[addr].open = 0;
        home[addr].add(data, from_edge, to_edge, uncertain);
      end else if (in_range_block(addr)) begin
        range_word[addr - ADDR_RANGE] = data & range_mask(addr);
        range_writes_open--;
      end else if (addr == ADDR_RANGE_ENABLE) begin
        range_enable = data[RANGES-1:0];
        range_writes_open--;
      end else if (addr == ADDR_CONTROL) begin
        control.open = 0;
        control.add(data & CONTROL_MASK, from_edge, to_edge, uncertain);
      end else if (addr == ADDR_STATUS) begin
        status.open = 0;
        if (data[0]) status.add('0, from_edge, to_edge, uncertain);
      end else if (addr == ADDR_DROP_COUNT) begin
        drop_low = 0;
      end
    endfunction

    // A read seen acknowledged: check the data against every value it may return
    function void read_done(int addr, logic [31:0] data, longint from_edge, longint to_edge);
      logic [31:0] seen[$];
      bit ok;
      string text;
      if (addr < HOME_MAP_ENTRIES) begin
        if (!home[addr].known()) return;
        home[addr].allowed(from_edge, to_edge, seen);
      end else if (in_range_block(addr)) begin
        seen.push_back(range_word[addr - ADDR_RANGE]);
      end else if (addr == ADDR_RANGE_ENABLE) begin
        seen.push_back({16'd0, range_enable});
      end else if (addr == ADDR_CONTROL) begin
        control.allowed(from_edge, to_edge, seen);
        if (seen.size() == 0) seen.push_back('0);
      end else if (addr == ADDR_STATUS) begin
        status.allowed(from_edge, to_edge, seen);
      end else if (addr == ADDR_DROP_COUNT) begin
        if (data !== {16'd0, data[15:0]} || data[15:0] < drop_low_at_begin ||
            data[15:0] > drop_high)
          fail($sformatf("DROP_COUNT read 0x%08h, expected %0d to %0d", data,
                         drop_low_at_begin, drop_high));
        return;
      end else begin
        seen.push_back('0);
      end
      ok = 0;
      foreach (seen[i]) if (data === seen[i]) ok = 1;
      if (!ok) begin
        text = "";
        foreach (seen[i]) text = {text, $sformatf(" 0x%08h", seen[i])};
        fail($sformatf("register 0x%03h read 0x%08h, expected%s", addr, data, text));
      end
    endfunction

    // Request path

    function bit is_local(line_t line);
      for (int i = 0; i < RANGES; i++) begin
        logic [LINE_BITS-1:0] base, limit;
        base = {range_word[4*i+1][13:0], range_word[4*i]};
        limit = {range_word[4*i+3][13:0], range_word[4*i+2]};
        if (range_enable[i] && base <= line && line <= limit) return 1;
      end
      return 0;
    endfunction

    function void ingress_credit(longint edge_number);
      ingress_granted++;
      if (!control.may_have_bit(edge_number, edge_number, 0))
        fail("mesh_req_credit granted while CONTROL.INGRESS_ENABLE is 0");
      if (ingress_granted - ingress_flits > INGRESS_DEPTH)
        fail($sformatf("more than %0d ingress credits outstanding", INGRESS_DEPTH));
    endfunction

    // A flit taken from the mesh at this edge
    function void request(mesh_flit_t flit, longint edge_number);
      hrt_request item;
      ingress_flits++;
      if (range_writes_open > 0) fail("bench sent a request while a range register was written");
      if (is_local(flit[LINE_BITS-1:0])) begin
        bounce_flit.push_back(flit);
        bounce_arrival.push_back(edge_number);
        return;
      end
      item = new(flit, edge_number);
      foreach (tracked[i]) if (tracked[i].header() === item.header())
        fail($sformatf("bench reused header %016h", item.header()));
      item.eligible = edge_number;
      foreach (tracked[i]) if (tracked[i].same_class(item)) item.eligible = NEVER;
      if (item.eligible == NEVER) chained_total++;
      tracked.push_back(item);
    endfunction

    // A request that arrived before the given edge and still finds its bank full
    // holds the ingress, so nothing that arrived behind it can have left.
    function void check_not_held(longint arrival, string what);
      int in_bank[BANKS];
      foreach (in_bank[b]) in_bank[b] = 0;
      foreach (tracked[i]) begin
        if (tracked[i].arrival >= arrival) break;
        if (in_bank[tracked[i].bank] >= TRACKER_ENTRIES) begin
          fail($sformatf("%s passed a request (arrival edge %0d) held by a full bank %0d",
                         what, tracked[i].arrival, tracked[i].bank));
          return;
        end
        in_bank[tracked[i].bank]++;
      end
    endfunction

    function void bounce(mesh_flit_t flit, longint edge_number);
      bnc_sent++;
      bounces_total++;
      if (bnc_sent > bnc_seen) fail("bounce sent without a bounce credit");
      if (bounce_flit.size() == 0) begin
        fail($sformatf("unexpected bounce %024h", flit));
        return;
      end
      if (flit !== bounce_flit[0])
        fail($sformatf("bounce %024h, expected %024h", flit, bounce_flit[0]));
      check_not_held(bounce_arrival[0], "bounce");
      void'(bounce_flit.pop_front());
      void'(bounce_arrival.pop_front());
    endfunction

    function void bounce_credit(longint edge_number);
      if (edge_number >= first_counted_edge) bnc_seen++;
    endfunction

    // Fields of a link flit other than the header
    function void check_link_flit(hrt_request item, link_flit_t flit, longint edge_number);
      logic [31:0] seen[$];
      bit ok;
      index_t index;
      index = flit[72:64];
      if (index[ENTRY_BITS +: BANK_BITS] !== item.bank)
        fail($sformatf("link index %03h for a request of bank %0d", index, item.bank));
      home[home_hash(item.line)].allowed(item.arrival, edge_number, seen);
      if (seen.size() > 0) begin
        ok = 0;
        foreach (seen[i]) if (flit[104:73] === seen[i]) ok = 1;
        if (!ok) fail($sformatf("link home field %08h, expected HOME_MAP[%0d] = %08h",
                                flit[104:73], home_hash(item.line), seen[seen.size()-1]));
      end
      if (flit[107:105] !== FLIT_TYPE_REQUEST) fail($sformatf("link type %b", flit[107:105]));
      control.allowed(item.arrival, edge_number, seen);
      if (seen.size() == 0) seen.push_back('0);
      ok = 0;
      foreach (seen[i]) if (flit[111:108] === seen[i][7:4]) ok = 1;
      if (!ok) fail($sformatf("link port field %h, expected %h", flit[111:108], seen[0][7:4]));
      if (flit[127:112] !== '0) fail($sformatf("link flit bits 127:112 are %04h", flit[127:112]));
    endfunction

    // A link request taken at this edge
    function void link_request(link_flit_t flit, longint edge_number);
      hrt_request item;
      int position;
      index_t index;
      link_total++;
      index = flit[72:64];
      if ($isunknown(index)) begin
        fail("link index unknown");
        return;
      end
      position = -1;
      foreach (tracked[i]) if (!tracked[i].sent && tracked[i].header() === flit[63:0]) begin
        position = i;
        break;
      end

      // A request answered before the link took it is no longer tracked by
      // the block, so its index may be in use again
      if (position < 0) begin
        foreach (answered_unsent[i]) if (answered_unsent[i].header() === flit[63:0]) begin
          item = answered_unsent[i];
          answered_unsent.delete(i);
          check_link_flit(item, flit, edge_number);
          if (index !== item.index)
            fail($sformatf("link index %03h for a request answered as entry %03h", index,
                           item.index));
          check_not_held(item.arrival, "link request");
          item.sent = 1;
          item.sent_at = edge_number;
          return;
        end
        fail($sformatf("link request %032h matches no waiting request", flit));
        return;
      end
      item = tracked[position];
      check_link_flit(item, flit, edge_number);
      if (outstanding.exists(int'(index)))
        fail($sformatf("link index %03h is already outstanding", index));
      for (int i = 0; i < position; i++) if (tracked[i].same_class(item)) begin
        fail($sformatf("link request for line %012h sent before the completion of line %012h (arrival edges %0d and %0d)",
                       item.line, tracked[i].line, item.arrival, tracked[i].arrival));
        break;
      end
      check_not_held(item.arrival, "link request");
      if (item.eligible != NEVER && edge_number - item.eligible > longest_wait)
        longest_wait = int'(edge_number - item.eligible);
      item.sent = 1;
      item.sent_at = edge_number;
      item.index = index;
      outstanding[int'(index)] = item;
    endfunction

    // A request that an open completion may have answered
    function bit may_be_answered(hrt_request item);
      foreach (answers[i]) if (answers[i].open)
        foreach (answers[i].candidates[k]) if (answers[i].candidates[k] == item) return 1;
      return 0;
    endfunction

    // Requests that the entry of a completion at this edge may hold, issued
    // but not yet taken by the link. A request waits in its bank, and is
    // surely not issued, while an earlier request of its match class has not
    // had its completion taken. One that arrives at this edge has no entry yet.
    function void open_candidates(index_t index, longint edge_number, ref hrt_request found[$]);
      bit waits;
      found.delete();
      if (index[ENTRY_BITS-1:0] >= TRACKER_ENTRIES) return;
      foreach (tracked[i]) begin
        if (tracked[i].sent || tracked[i].bank != index[ENTRY_BITS +: BANK_BITS] ||
            tracked[i].arrival >= edge_number) continue;
        waits = 0;
        for (int j = 0; j < i && !waits; j++)
          if (tracked[j].same_class(tracked[i]) && !may_be_answered(tracked[j])) waits = 1;
        if (!waits) found.push_back(tracked[i]);
      end
    endfunction

    // The completion of a tracked request: free it and release its follower
    function void finish(hrt_request item, longint edge_number);
      foreach (tracked[i]) if (tracked[i] == item) begin
        tracked.delete(i);
        break;
      end
      foreach (tracked[i]) if (tracked[i].same_class(item)) begin
        tracked[i].eligible = edge_number;
        break;
      end
    endfunction

    // A completion taken at this edge: answered, dropped and counted, or open
    // until its response is due
    function bit completion(index_t index, logic [RESP_BITS-1:0] resp, longint edge_number);
      hrt_request item;
      hrt_answer answer;
      cpl_taken++;
      if ($isunknown({index, resp})) fail("bench drove an unknown completion");
      answer = new(index, resp, edge_number);
      if (outstanding.exists(int'(index))) begin
        item = outstanding[int'(index)];
        outstanding.delete(int'(index));
        finish(item, edge_number);
        answer.data = answer.response_for(item);
        answers.push_back(answer);
        return 1;
      end
      open_candidates(index, edge_number, answer.candidates);
      cpl_dropped++;
      if (drop_high < 16'hFFFF) drop_high++;
      if (answer.candidates.size() == 0) begin
        drops_total++;
        checked_drops++;
        if (drop_low < 16'hFFFF) drop_low++;
        return 0;
      end
      answer.open = 1;
      answer.clears_at = drop_clears;
      open_total++;
      answers.push_back(answer);
      return 0;
    endfunction

    // An open completion that the block answered for a request the link has not taken
    function void answered_open(hrt_answer answer, hrt_request item);
      foreach (tracked[i]) begin
        if (tracked[i] == item) break;
        if (tracked[i].same_class(item)) begin
          fail($sformatf("completion taken at edge %0d answered for line %012h, which waits behind line %012h",
                         answer.cpl_edge, item.line, tracked[i].line));
          break;
        end
      end
      finish(item, answer.cpl_edge);
      item.index = answer.index;
      answered_unsent.push_back(item);
      open_answered++;
      cpl_dropped--;
      if (drop_high > drop_low) drop_high--;
    endfunction

    // An open completion with no response by its due edge was dropped
    function void dropped_open(hrt_answer answer);
      drops_total++;
      if (answer.clears_at == drop_clears && drop_low < 16'hFFFF) drop_low++;
    endfunction

    // link_cpl_ready at this edge, against the return credits held and reserved.
    // An open completion may have given its credit back.
    function void cpl_ready(bit ready, longint edge_number, bit lower_bound);
      int held_low, held_high;
      held_low = int'(rsp_counted) - int'(cpl_taken);
      held_high = held_low + int'(cpl_dropped);
      if (ready && held_high <= 0)
        fail($sformatf("link_cpl_ready high with no unreserved return credit (%0d counted, %0d reserved)",
                       rsp_counted, cpl_taken - cpl_dropped));
      if (!ready && lower_bound && held_low > 0)
        fail($sformatf("link_cpl_ready low with %0d unreserved return credits", held_low));
    endfunction

    function void response(header_t data, longint edge_number);
      hrt_answer answer;
      int latency;
      bit found;
      rsp_sent++;
      responses_total++;
      if (rsp_sent > rsp_seen) fail("response sent without a return credit");
      if (answers.size() == 0) begin
        fail($sformatf("unexpected response %016h", data));
        return;
      end
      answer = answers.pop_front();
      latency = int'(edge_number - answer.cpl_edge) - 1;
      if (latency > max_latency) max_latency = latency;
      if (edge_number != answer.due)
        fail($sformatf("response at edge %0d for the completion taken at edge %0d (latency %0d)",
                       edge_number, answer.cpl_edge, latency));
      if (!answer.open) begin
        if (data !== answer.data)
          fail($sformatf("response %016h, expected %016h", data, answer.data));
        return;
      end
      found = 0;
      foreach (answer.candidates[k]) begin
        hrt_request item;
        item = answer.candidates[k];
        if (!found && !item.sent && data === answer.response_for(item)) begin
          foreach (tracked[i]) if (tracked[i] == item) found = 1;
          if (found) answered_open(answer, item);
        end
      end
      if (!found)
        fail($sformatf("response %016h for the completion of entry %03h taken at edge %0d, which may only answer a request not yet taken by the link",
                       data, answer.index, answer.cpl_edge));
    endfunction

    // Credits sampled at this edge become usable at later edges
    function void return_credit(longint edge_number);
      if (edge_number >= first_counted_edge) rsp_seen++;
    endfunction

    // Close an edge: missing responses, starvation, credit pipeline
    function void end_edge(longint edge_number);
      if (answers.size() > 0 && answers[0].due <= edge_number) begin
        if (answers[0].open)
          dropped_open(answers[0]);
        else
          fail($sformatf("no response at edge %0d for the completion taken at edge %0d",
                         answers[0].due, answers[0].cpl_edge));
        void'(answers.pop_front());
      end
      if (starvation_bound > 0) begin
        foreach (tracked[i]) begin
          if (!tracked[i].sent && tracked[i].eligible != NEVER &&
              edge_number - tracked[i].eligible == starvation_bound) begin
            fail($sformatf("request for line %012h eligible since edge %0d not sent within %0d cycles",
                           tracked[i].line, tracked[i].eligible, starvation_bound));
          end
        end
      end
      // A credit sampled at edge e is counted at e+1 and seen by ready at e+2
      rsp_counted = rsp_seen_before;
      rsp_seen_before = rsp_seen;
    endfunction

    function bit idle();
      return tracked.size() == 0 && answered_unsent.size() == 0 && bounce_flit.size() == 0 &&
             answers.size() == 0;
    endfunction

    function int open_completions();
      int count = 0;
      foreach (answers[i]) if (answers[i].open) count++;
      return count;
    endfunction

    function int unsigned unreserved_credits();
      return rsp_counted - cpl_taken + cpl_dropped;
    endfunction

    function string pending_text();
      return $sformatf("%0d tracked (%0d sent), %0d answered and not yet sent, %0d bounces and %0d responses expected",
                       tracked.size(), outstanding.size(), answered_unsent.size(),
                       bounce_flit.size(), answers.size());
    endfunction
  endclass

endpackage
