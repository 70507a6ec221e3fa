// Unit testbench of one tracker partition
module hrt_tracker_tb;
  import hrt_pkg::*;

  localparam int MAX_REQUESTS = 16384;
  localparam int RESPONSE_DELAY = 4;
  localparam int CREDIT_DELAY = 2;
  localparam int DIRECT_ISSUE_DELAY = 3;
  localparam int READ_ISSUE_DELAY = 4;
  // A read picked in cycle c is seen on iss_valid at edge c+3
  localparam int READ_PICK_DELAY = 3;
  // A woken entry waits for at most the other entries of its half to be read,
  // and the guard forces each of those reads within ISSUE_WAIT_LIMIT cycles
  // once the completions of the requests already issued have run out.
  localparam int STARVATION_BOUND = HALF_ENTRIES * (ISSUE_WAIT_LIMIT + HALF_ENTRIES + 2);

  // Clock and ports
  real  period_ns = 1.176;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic                           rst = 1'b1;
  logic                           scan_en = 1'b0;
  logic [TRACKER_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TRACKER_SCAN_CHAINS-1:0] scan_out;
  logic                           disp_valid = 1'b0;
  logic [HEADER_BITS-1:0]         disp_header = '0;
  logic [TAG_BITS-1:0]            disp_tag = '0;
  logic                           disp_credit;
  logic                           cpl_valid = 1'b0;
  logic [ENTRY_BITS-1:0]          cpl_entry = '0;
  logic [RESP_BITS-1:0]           cpl_resp = '0;
  logic                           rsp_valid;
  logic                           rsp_drop;
  logic [HEADER_BITS-1:0]         rsp_data;
  logic                           iss_valid;
  logic [HEADER_BITS-1:0]         iss_header;
  logic [ENTRY_BITS-1:0]          iss_entry;
  logic                           iss_credit = 1'b0;

  hrt_tracker dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .disp_valid (disp_valid),
    .disp_header(disp_header),
    .disp_tag   (disp_tag),
    .disp_credit(disp_credit),
    .cpl_valid  (cpl_valid),
    .cpl_entry  (cpl_entry),
    .cpl_resp   (cpl_resp),
    .rsp_valid  (rsp_valid),
    .rsp_drop   (rsp_drop),
    .rsp_data   (rsp_data),
    .iss_valid  (iss_valid),
    .iss_header (iss_header),
    .iss_entry  (iss_entry),
    .iss_credit (iss_credit)
  );

  // Internal invariants of the bank
  // They hold from the first reset on. They live here and not in the RTL,
  // because the sign-off's gate-level runs start the design from random
  // states, in which they fail before the reset has acted. Only the unit
  // target compiles them in: the sign-off also runs this bench on a mutated
  // netlist, which has none of these names.
`ifdef HRT_TRACKER_INVARIANTS
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (dut.rst_q === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && dut.rst_q === 1'b0) begin
      assert (!dut.a0_valid || (dut.entry_match & (dut.entry_match - 1'b1)) == '0)
        else $error("more than one tail matches the lookup tag");
      assert (!dut.a2_valid || dut.alloc_onehot != '0)
        else $error("allocation without a free entry");
      assert (dut.credit_count <= ISSUE_BUFFER_DEPTH)
        else $error("issue credit count above the buffer depth");
      assert (!(dut.iss_credit_q && dut.credit_count == ISSUE_BUFFER_DEPTH && !dut.read_pick && !dut.direct_issue))
        else $error("issue credit returned with every credit held");
      assert (!(dut.direct_issue && dut.iss_read_valid))
        else $error("direct issue and issue read load the output register together");
      assert ((dut.entry_pending & dut.entry_issued) == '0)
        else $error("entry both pending and issued");
      assert ((~dut.entry_valid & (dut.entry_tail | dut.entry_pending | dut.entry_issued)) == '0)
        else $error("free entry with state bits set");
      assert ((dut.alloc_hit & dut.entry_valid) == '0)
        else $error("allocation of a valid entry");
      assert ((dut.entry_issue & ~dut.entry_pending) == '0)
        else $error("issue read of an entry that is not pending");
    end
  end
`endif

  // Test bookkeeping
  int    cycle;
  int    errors;
  int    errors_at_start;
  int    passed;
  int    failed;
  string test_name = "reset";

  function automatic void fail(input string message);
    errors++;
    if (errors < 40) begin
      $display("FAIL %s at edge %0d: %s", test_name, cycle, message);
    end
  endfunction

  task automatic begin_test(input string name);
    test_name = name;
    errors_at_start = errors;
  endtask

  task automatic end_test();
    check_read_order();
    if (errors == errors_at_start) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors - errors_at_start);
    end
  endtask

  // Scoreboard state
  typedef struct {
    int                     due;
    bit                     ok;
    logic [HEADER_BITS-1:0] data;
  } response_t;

  int                     request_count;
  int                     epoch_start;
  logic [HEADER_BITS-1:0] request_header [MAX_REQUESTS];
  int                     request_prev [MAX_REQUESTS];
  bit                     request_issued [MAX_REQUESTS];
  bit                     request_done [MAX_REQUESTS];
  int                     request_entry [MAX_REQUESTS];
  int                     request_dispatch_edge [MAX_REQUESTS];
  int                     request_issue_edge [MAX_REQUESTS];
  int                     request_done_edge [MAX_REQUESTS];
  int                     tag_last [bit [TAG_BITS-1:0]];
  int                     entry_owner [TRACKER_ENTRIES];
  int                     issued_queue [$];
  response_t              expected_response [$];
  int                     expected_credit [$];
  int                     credit_return_due [$];
  int                     dispatch_credits;
  int                     issue_credits_held;
  int                     issue_count;
  bit                     return_enable;
  int                     return_delay_max;
  bit                     in_reset;
  int                     reset_edge;

  // Issue reads since the last reset, in the order seen
  typedef struct {
    int pick_cycle;
    int entry;
    int id;
  } read_pick_t;

  read_pick_t read_picks [$];
  int         picks_checked;
  int         reads_judged;

  task automatic clear_scoreboard();
    check_read_order();
    read_picks.delete();
    picks_checked = 0;
    epoch_start = request_count;
    tag_last.delete();
    issued_queue.delete();
    expected_response.delete();
    expected_credit.delete();
    credit_return_due.delete();
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      entry_owner[entry] = -1;
    end
    dispatch_credits = TRACKER_ENTRIES;
    issue_credits_held = ISSUE_BUFFER_DEPTH;
  endtask

  function automatic logic [HEADER_BITS-1:0] with_response(input logic [HEADER_BITS-1:0] header, input logic [RESP_BITS-1:0] resp);
    logic [HEADER_BITS-1:0] data;
    data = header;
    data[OPCODE_LSB +: RESP_BITS] = resp;
    return data;
  endfunction

  function automatic void remove_issued(input int entry);
    for (int position = 0; position < issued_queue.size(); position++) begin
      if (issued_queue[position] == entry) begin
        issued_queue.delete(position);
        return;
      end
    end
  endfunction

  // First cycle in which a request read later was surely pending: two edges
  // after its dispatch (A2 sets the bit), and the cycle after the release
  // (T1) of the request ahead of it.
  function automatic int pending_from(input int id);
    int first = request_dispatch_edge[id] + 2;
    int ahead = request_prev[id];
    if (ahead >= 0 && request_done[ahead] && request_done_edge[ahead] + 1 > first) begin
      first = request_done_edge[ahead] + 1;
    end
    return first;
  endfunction

  // Position of an entry in the search order after the last read of its half
  function automatic int search_rank(input int index, input int last);
    return last < 0 ? index : (index - last - 1 + HALF_ENTRIES) % HALF_ENTRIES;
  endfunction

  // Round-robin order within each half. A read picked in cycle c takes the
  // first pending entry above the last read of its half picked in cycle c-2
  // or earlier, wrapping round to the lowest (Knifefish-HRT specification,
  // Issue path, rule 2). So every request that was surely pending in cycle c
  // and read later must come after it in that order. Requests that never
  // issue, lost to a reset, are not judged.
  function automatic void check_read_order();
    for (int pick = picks_checked; pick < read_picks.size(); pick++) begin
      int half = read_picks[pick].entry / HALF_ENTRIES;
      int index = read_picks[pick].entry % HALF_ENTRIES;
      int cycle_picked = read_picks[pick].pick_cycle;
      int last = -1;
      for (int earlier = pick - 1; earlier >= 0 && last < 0; earlier--) begin
        if (read_picks[earlier].entry / HALF_ENTRIES == half && read_picks[earlier].pick_cycle <= cycle_picked - 2) begin
          last = read_picks[earlier].entry % HALF_ENTRIES;
        end
      end
      for (int later = pick + 1; later < read_picks.size(); later++) begin
        int other = read_picks[later].entry % HALF_ENTRIES;
        if (read_picks[later].entry / HALF_ENTRIES == half &&
            pending_from(read_picks[later].id) <= cycle_picked &&
            search_rank(other, last) < search_rank(index, last)) begin
          fail($sformatf("half %0d read entry %0d in cycle %0d after a read of entry %0d, while entry %0d (pending from cycle %0d) comes first",
                         half, index, cycle_picked, last, other, pending_from(read_picks[later].id)));
          break;
        end
      end
    end
    reads_judged += read_picks.size() - picks_checked;
    picks_checked = read_picks.size();
  endfunction

  // Monitor: outputs seen at an edge were loaded at the edge before
  always @(posedge clk) begin
    if (in_reset) begin
      if (cycle >= reset_edge + 2 && (iss_valid || rsp_valid || rsp_drop || disp_credit)) begin
        fail("output pulse during reset");
      end
    end else begin
      check_issue();
      check_response();
      check_dispatch_credit();
      take_inputs();
    end
    if (scan_out != '0) begin
      fail("scan_out not tied to 0");
    end
    cycle++;
  end

  task automatic check_issue();
    int id;
    if (!iss_valid) begin
      return;
    end
    issue_count++;
    id = int'(iss_header[HEADER_BITS-1 -: 14]);
    if (id < epoch_start || id >= request_count) begin
      fail($sformatf("issue of unknown request %0d", id));
      return;
    end
    if (iss_header != request_header[id]) begin
      fail($sformatf("request %0d issued with header %h, dispatched %h", id, iss_header, request_header[id]));
    end
    if (request_issued[id]) begin
      fail($sformatf("request %0d issued twice", id));
    end
    if (request_prev[id] >= 0 && !request_done[request_prev[id]]) begin
      fail($sformatf("request %0d issued before request %0d of its tag completed", id, request_prev[id]));
    end
    if (entry_owner[iss_entry] >= 0) begin
      fail($sformatf("request %0d issued on entry %0d still held by request %0d", id, iss_entry, entry_owner[iss_entry]));
    end
    if (issue_credits_held == 0) begin
      fail("issue without an issue credit");
    end
    request_issued[id] = 1'b1;
    request_entry[id] = int'(iss_entry);
    request_issue_edge[id] = cycle;
    if (cycle != request_dispatch_edge[id] + DIRECT_ISSUE_DELAY) begin
      read_picks.push_back('{cycle - READ_PICK_DELAY, int'(iss_entry), id});
    end
    entry_owner[iss_entry] = id;
    issued_queue.push_back(int'(iss_entry));
    issue_credits_held--;
    credit_return_due.push_back(cycle + 1 + $urandom_range(return_delay_max));
  endtask

  task automatic check_response();
    response_t expected;
    if (rsp_valid && rsp_drop) begin
      fail("rsp_valid and rsp_drop together");
    end
    if (rsp_valid || rsp_drop) begin
      if (expected_response.size() == 0) begin
        fail("response without a completion");
        return;
      end
      expected = expected_response.pop_front();
      if (expected.due != cycle) begin
        fail($sformatf("response at edge %0d, expected at %0d", cycle, expected.due));
      end
      if (expected.ok && !rsp_valid) begin
        fail("completion dropped, expected a response");
      end
      if (!expected.ok && !rsp_drop) begin
        fail("response given, expected a drop");
      end
      if (expected.ok && rsp_valid && rsp_data != expected.data) begin
        fail($sformatf("response data %h, expected %h", rsp_data, expected.data));
      end
    end else if (expected_response.size() != 0 && expected_response[0].due <= cycle) begin
      fail("response missing");
      void'(expected_response.pop_front());
    end
  endtask

  task automatic check_dispatch_credit();
    if (disp_credit) begin
      if (expected_credit.size() == 0) begin
        fail("dispatch credit without a release");
        return;
      end
      if (expected_credit.pop_front() != cycle) begin
        fail("dispatch credit at the wrong edge");
      end
      dispatch_credits++;
    end else if (expected_credit.size() != 0 && expected_credit[0] <= cycle) begin
      fail("dispatch credit missing");
      void'(expected_credit.pop_front());
    end
  endtask

  // A completion whose T1 register loads at this edge leaves the T4 register
  // three edges later and is seen one edge after that.
  task automatic take_inputs();
    int        owner;
    response_t expected;
    if (cpl_valid) begin
      owner = entry_owner[cpl_entry];
      expected.due = cycle + RESPONSE_DELAY;
      expected.ok = owner >= 0;
      expected.data = '0;
      if (owner >= 0) begin
        expected.data = with_response(request_header[owner], cpl_resp);
        request_done[owner] = 1'b1;
        request_done_edge[owner] = cycle;
        entry_owner[cpl_entry] = -1;
        remove_issued(int'(cpl_entry));
        expected_credit.push_back(cycle + CREDIT_DELAY);
      end
      expected_response.push_back(expected);
    end
    if (iss_credit) begin
      issue_credits_held++;
      if (issue_credits_held > ISSUE_BUFFER_DEPTH) begin
        fail("more issue credits returned than taken");
      end
    end
  endtask

  // Drivers, called just after a falling edge. Issue credits go back one per
  // cycle once due, while return_enable is set.
  task automatic tick();
    @(negedge clk);
    disp_valid = 1'b0;
    cpl_valid = 1'b0;
    iss_credit = 1'b0;
    if (return_enable && !in_reset && credit_return_due.size() != 0 && credit_return_due[0] <= cycle) begin
      iss_credit = 1'b1;
      void'(credit_return_due.pop_front());
    end
  endtask

  task automatic put_issue_credit();
    if (!iss_credit && credit_return_due.size() != 0) begin
      iss_credit = 1'b1;
      void'(credit_return_due.pop_front());
    end else begin
      fail("no issue credit to return");
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  task automatic put_dispatch(input logic [TAG_BITS-1:0] tag, output int id);
    id = request_count;
    request_count++;
    request_header[id] = {14'(id), 4'($urandom), 14'($urandom), 32'($urandom)};
    request_prev[id] = tag_last.exists(tag) ? tag_last[tag] : -1;
    request_issued[id] = 1'b0;
    request_done[id] = 1'b0;
    request_entry[id] = -1;
    request_dispatch_edge[id] = cycle;
    tag_last[tag] = id;
    if (dispatch_credits == 0) begin
      fail("dispatch without a dispatch credit");
    end
    dispatch_credits--;
    disp_valid = 1'b1;
    disp_header = request_header[id];
    disp_tag = tag;
  endtask

  task automatic put_completion(input int entry);
    cpl_valid = 1'b1;
    cpl_entry = ENTRY_BITS'(entry);
    cpl_resp = RESP_BITS'($urandom);
  endtask

  task automatic dispatch(input logic [TAG_BITS-1:0] tag, output int id);
    while (dispatch_credits == 0) begin
      tick();
    end
    put_dispatch(tag, id);
    tick();
  endtask

  task automatic dispatch_tag(input logic [TAG_BITS-1:0] tag);
    int id;
    dispatch(tag, id);
  endtask

  task automatic complete(input int entry);
    put_completion(entry);
    tick();
  endtask

  function automatic int issued_total(input int first);
    int count = 0;
    for (int id = first; id < request_count; id++) begin
      count += int'(request_issued[id]);
    end
    return count;
  endfunction

  // Complete every issued request, oldest first, until all are done
  task automatic drain();
    int limit = cycle + 20 * TRACKER_ENTRIES + 200;
    bit busy = 1'b1;
    return_enable = 1'b1;
    while (busy && cycle < limit) begin
      if (issued_queue.size() != 0) begin
        complete(issued_queue[0]);
      end else begin
        tick();
      end
      busy = issued_queue.size() != 0 || expected_response.size() != 0 || expected_credit.size() != 0;
      for (int id = epoch_start; id < request_count; id++) begin
        busy = busy || !request_done[id];
      end
    end
    wait_cycles(12);
    if (busy) begin
      fail("requests left unfinished");
    end
    if (dispatch_credits != TRACKER_ENTRIES) begin
      fail($sformatf("%0d dispatch credits after draining, expected %0d", dispatch_credits, TRACKER_ENTRIES));
    end
    if (issue_credits_held != ISSUE_BUFFER_DEPTH) begin
      fail($sformatf("%0d issue credits after draining, expected %0d", issue_credits_held, ISSUE_BUFFER_DEPTH));
    end
  endtask

  // Tests
  task automatic test_fill();
    bit [TRACKER_ENTRIES-1:0] entries_seen = '0;
    int                       first = request_count;
    begin_test("fill all entries");
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      dispatch_tag(32'h1000_0000 + index);
    end
    wait_cycles(20);
    for (int id = first; id < request_count; id++) begin
      if (!request_issued[id]) begin
        fail($sformatf("request %0d not issued", id));
      end else begin
        entries_seen[request_entry[id]] = 1'b1;
      end
    end
    if (entries_seen != '1) begin
      fail("entries of the full tracker are not all distinct");
    end
    if (dispatch_credits != 0) begin
      fail("dispatch credit left with every entry taken");
    end
    drain();
    end_test();
  endtask

  task automatic test_chains();
    begin_test("same-tag chains in order");
    wait_cycles(2 * ISSUE_WAIT_LIMIT);
    dispatch_tag(32'h2000_0000);
    wait_cycles(4);
    if (request_issue_edge[request_count - 1] != request_dispatch_edge[request_count - 1] + DIRECT_ISSUE_DELAY) begin
      fail("head in an idle tracker not issued directly");
    end
    for (int round = 0; round < 4; round++) begin
      for (int chain = 0; chain < 8; chain++) begin
        dispatch_tag(32'h2000_0000 + chain);
        wait_cycles($urandom_range(2));
      end
    end
    wait_cycles(20);
    if (issued_queue.size() != 8) begin
      fail($sformatf("%0d requests outstanding, expected one per tag", issued_queue.size()));
    end
    while (issued_queue.size() != 0) begin
      complete(issued_queue[$urandom_range(issued_queue.size() - 1)]);
      wait_cycles($urandom_range(3));
    end
    drain();
    end_test();
  endtask

  task automatic test_back_to_back();
    begin_test("back-to-back same-tag requests");
    for (int index = 0; index < 6; index++) begin
      dispatch_tag(32'h3000_0000);
    end
    for (int index = 0; index < 6; index++) begin
      dispatch_tag(32'h3000_0001 + (index % 2));
    end
    wait_cycles(20);
    if (issued_queue.size() != 3) begin
      fail($sformatf("%0d requests outstanding, expected 3", issued_queue.size()));
    end
    drain();
    end_test();
  endtask

  // The successor is in A2 one cycle after its A1 cycle. Offset 1 puts the
  // release of its predecessor into the A2 cycle, and offset 0 into A1.
  task automatic test_release_meets_allocation();
    int first_id;
    int second_id;
    int offset;
    begin_test("release in the cycle of the successor's allocation");
    for (offset = -3; offset <= 4; offset++) begin
      dispatch(32'h4000_0000 + offset, first_id);
      wait_cycles(10);
      if (!request_issued[first_id]) begin
        fail("head not issued");
        continue;
      end
      for (int step = (offset < 0 ? offset : 0); step <= (offset > 0 ? offset : 0); step++) begin
        if (step == 0) begin
          put_dispatch(32'h4000_0000 + offset, second_id);
        end
        if (step == offset) begin
          put_completion(request_entry[first_id]);
        end
        tick();
      end
      wait_cycles(12);
      if (!request_issued[second_id]) begin
        fail($sformatf("successor not issued at offset %0d", offset));
      end else if (request_issue_edge[second_id] > request_done_edge[first_id] + 8) begin
        fail($sformatf("successor issued late at offset %0d", offset));
      end
      drain();
    end
    end_test();
  endtask

  task automatic test_drops();
    int head_id;
    int chained_ids [2];
    int entry;
    begin_test("drops of free and unissued entries");
    for (int index = 0; index < 8; index++) begin
      complete($urandom_range(TRACKER_ENTRIES - 1));
    end
    // A completion read of the free entry that is written in the same cycle
    put_dispatch(32'h5000_0002, head_id);
    tick();
    complete(0);
    wait_cycles(8);
    dispatch(32'h5000_0000, head_id);
    dispatch(32'h5000_0000, chained_ids[0]);
    dispatch(32'h5000_0000, chained_ids[1]);
    dispatch_tag(32'h5000_0001);
    wait_cycles(12);
    for (entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      if (entry_owner[entry] < 0) begin
        complete(entry);
      end
    end
    wait_cycles(8);
    if (request_issued[chained_ids[0]] || request_issued[chained_ids[1]]) begin
      fail("chained request issued after a dropped completion");
    end
    entry = request_entry[head_id];
    complete(entry);
    complete(entry);
    wait_cycles(12);
    if (!request_issued[chained_ids[0]] || request_issued[chained_ids[1]]) begin
      fail("chain did not advance by exactly one");
    end
    drain();
    end_test();
  endtask

  // With one credit back, a pending entry is read and a new head in A2 in
  // the same cycle must wait, since a read and a direct issue need two. The
  // pending entries are kept younger than the starvation limit.
  task automatic test_credits();
    int first = request_count;
    int issued_before;
    int credit_edge;
    int id;
    begin_test("issue credits run out");
    return_enable = 1'b0;
    for (int index = 0; index < ISSUE_BUFFER_DEPTH + 2; index++) begin
      dispatch_tag(32'h6000_0000 + index);
    end
    wait_cycles(4);
    if (issued_total(first) != ISSUE_BUFFER_DEPTH) begin
      fail($sformatf("%0d issued without credits back, expected %0d", issued_total(first), ISSUE_BUFFER_DEPTH));
    end
    for (int index = 0; index < 3; index++) begin
      issued_before = issued_total(first);
      credit_edge = cycle;
      put_issue_credit();
      if (index == 0) begin
        put_dispatch(32'h6000_0100, id);
      end
      tick();
      wait_cycles(8);
      if (issued_total(first) != issued_before + 1) begin
        fail("one returned credit did not issue exactly one request");
      end
      if (!request_issued[first + ISSUE_BUFFER_DEPTH + index]) begin
        fail("pending requests not read in order");
      end else if (request_issue_edge[first + ISSUE_BUFFER_DEPTH + index] != credit_edge + READ_ISSUE_DELAY) begin
        fail("issue read not made in the cycle its credit was counted");
      end
    end
    wait_cycles(20);
    if (issued_total(first) != request_count - first) begin
      fail("requests left unissued");
    end
    drain();
    end_test();
  endtask

  // Reads go round the half from the last one picked. Entries 8 to 15 hold
  // pending requests (the lowest free entry is taken first); after a read of
  // entry x, the entries above x are read before newer requests that took
  // the freed entries 0 to 3.
  task automatic test_round_robin();
    int first = request_count;
    int last_id;
    int first_read;
    int expected_entry;
    int newer;
    begin_test("round-robin issue reads");
    return_enable = 1'b0;
    for (int index = 0; index < 2 * ISSUE_BUFFER_DEPTH; index++) begin
      dispatch_tag(32'h6100_0000 + index);
    end
    wait_cycles(8);
    put_issue_credit();
    tick();
    wait_cycles(6);
    first_read = issued_queue[$];
    if (first_read <= 7 || first_read >= 15) begin
      fail($sformatf("first read of entry %0d, the case needs 8 to 14", first_read));
    end
    for (int index = 0; index < 4; index++) begin
      complete(issued_queue[0]);
    end
    wait_cycles(4);
    for (int index = 0; index < 4; index++) begin
      dispatch(32'h6100_0100 + index, newer);
    end
    wait_cycles(8);
    for (expected_entry = first_read + 1; expected_entry < 2 * ISSUE_BUFFER_DEPTH; expected_entry++) begin
      put_issue_credit();
      tick();
      wait_cycles(6);
      last_id = entry_owner[issued_queue[$]];
      if (issued_queue[$] != expected_entry || last_id >= first + 2 * ISSUE_BUFFER_DEPTH) begin
        fail($sformatf("read of entry %0d, expected entry %0d", issued_queue[$], expected_entry));
      end
    end
    drain();
    end_test();
  endtask

  // With both halves pending, reads alternate between the halves
  task automatic test_half_turns();
    int first = request_count;
    int upper_reads = 0;
    begin_test("round-robin between halves");
    return_enable = 1'b0;
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      dispatch_tag(32'h6200_0000 + index);
    end
    wait_cycles(8);
    for (int index = 0; index < 8; index++) begin
      put_issue_credit();
      tick();
      wait_cycles(4);
    end
    for (int id = first; id < request_count; id++) begin
      upper_reads += int'(request_issued[id] && request_entry[id] >= HALF_ENTRIES);
    end
    if (upper_reads != 4) begin
      fail($sformatf("%0d of 8 reads in half 1, expected 4", upper_reads));
    end
    drain();
    end_test();
  endtask

  // Completions to half 0 in every cycle while a woken successor in half 0
  // waits for its read port. New requests refill the freed entries of half 0
  // and keep the stream going unless direct issue stops.
  task automatic test_starvation();
    int head_id;
    int successor_id;
    int released_edge;
    int next_tag = 32'h7100_0000;
    int id;
    int waited;
    bit found;
    begin_test("starvation guard");
    dispatch(32'h7000_0000, head_id);
    dispatch(32'h7000_0000, successor_id);
    for (int index = 0; index < TRACKER_ENTRIES - 2; index++) begin
      dispatch_tag(next_tag);
      next_tag++;
    end
    wait_cycles(20);
    if (issued_queue.size() != TRACKER_ENTRIES - 1) begin
      fail("tracker not filled");
    end
    released_edge = cycle + 1;
    complete(request_entry[head_id]);
    while (!request_issued[successor_id] && cycle < released_edge + 2 * STARVATION_BOUND) begin
      found = 1'b0;
      foreach (issued_queue[position]) begin
        if (!found && issued_queue[position] < HALF_ENTRIES) begin
          put_completion(issued_queue[position]);
          found = 1'b1;
        end
      end
      if (dispatch_credits > 0) begin
        put_dispatch(next_tag, id);
        next_tag++;
      end
      tick();
    end
    waited = request_issued[successor_id] ? request_issue_edge[successor_id] - released_edge : -1;
    $display("INFO successor waited %0d cycles", waited);
    if (waited < 0 || waited > STARVATION_BOUND) begin
      fail($sformatf("woken successor not issued within %0d cycles", STARVATION_BOUND));
    end else if (request_entry[successor_id] >= HALF_ENTRIES) begin
      fail("successor not in half 0, the case was not exercised");
    end
    drain();
    end_test();
  endtask

  task automatic test_reset();
    int id;
    int first;
    begin_test("reset in traffic");
    return_enable = 1'b0;
    for (int index = 0; index < 20; index++) begin
      dispatch_tag(32'h8000_0000 + (index % 5));
    end
    wait_cycles(4);
    complete(issued_queue[0]);
    rst = 1'b1;
    in_reset = 1'b1;
    reset_edge = cycle + 1;
    put_dispatch(32'h8000_0000, id);
    put_completion(1);
    tick();
    wait_cycles(4);
    rst = 1'b0;
    tick();
    in_reset = 1'b0;
    clear_scoreboard();
    wait_cycles(4);
    for (int index = 0; index < 4; index++) begin
      complete(index * 37);
    end
    first = request_count;
    for (int index = 0; index < 10; index++) begin
      dispatch_tag(32'h8100_0000 + index);
    end
    wait_cycles(30);
    if (issued_total(first) != ISSUE_BUFFER_DEPTH) begin
      fail($sformatf("%0d issued after reset without credits back, expected %0d", issued_total(first), ISSUE_BUFFER_DEPTH));
    end
    drain();
    end_test();
  endtask

  task automatic test_random(input int cycles);
    begin_test("random traffic");
    return_delay_max = 6;
    return_enable = 1'b1;
    repeat (cycles) begin
      if (dispatch_credits > 0 && $urandom_range(9) < 6) begin
        int id;
        put_dispatch(32'h9000_0000 + $urandom_range(11), id);
      end
      if (issued_queue.size() != 0 && $urandom_range(9) < 5) begin
        put_completion(issued_queue[$urandom_range(issued_queue.size() - 1)]);
      end
      return_enable = $urandom_range(31) != 0;
      tick();
    end
    drain();
    end_test();
  endtask

  // Reads under load: the tracker full of waiting heads, issue credits back
  // rarely and at random, so that the pickers often wait with entries
  // pending, and completions that free entries below and above the last
  // read in both halves. New requests, a third of them followers, take the
  // freed entries again. Every read is judged by check_read_order.
  task automatic test_read_order(input int cycles);
    logic [TAG_BITS-1:0] first_tag = 32'hA000_0000;
    int                  id;
    begin_test("round-robin order of issue reads under load");
    return_enable = 1'b0;
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      dispatch_tag(first_tag + index);
    end
    repeat (cycles) begin
      if (credit_return_due.size() != 0 && $urandom_range(99) < 30) begin
        put_issue_credit();
      end
      if (issued_queue.size() != 0 && $urandom_range(99) < 45) begin
        put_completion(issued_queue[$urandom_range(issued_queue.size() - 1)]);
      end
      if (dispatch_credits > 0 && $urandom_range(99) < 60) begin
        put_dispatch(first_tag + $urandom_range(3 * TRACKER_ENTRIES - 1), id);
      end
      tick();
    end
    drain();
    end_test();
  endtask

  // Waiting sets with gaps. With every entry taken and issued, and the
  // bank out of issue credits, the entries of one residue class of a stride
  // from 2 to 8 in one half are freed and taken again by new heads, which
  // wait. Credits then come back one at a time, each once the read it
  // allowed is out, so that no head of a set issues directly. The reads must
  // step over the gaps in round-robin order (check_read_order).
  task automatic test_gapped_sets();
    logic [TAG_BITS-1:0] next_tag = 32'hB000_0000;
    int                  first = request_count;
    begin_test("round-robin reads over waiting sets with gaps");
    return_enable = 1'b0;
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      dispatch_tag(next_tag);
      next_tag++;
    end
    while (issued_total(first) != request_count - first) begin
      put_issue_credit();
      wait_cycles(READ_ISSUE_DELAY + 1);
    end
    for (int stride = 2; stride <= 8; stride++) begin
      for (int residue = 0; residue < stride; residue++) begin
        for (int half = 0; half < 2; half++) begin
          int waiting;
          // A read of the half's top entry first, so that the set is read
          // from its lowest entry up
          complete(half * HALF_ENTRIES + HALF_ENTRIES - 1);
          waiting = request_count;
          dispatch_tag(next_tag);
          next_tag++;
          wait_cycles(2);
          put_issue_credit();
          wait_cycles(READ_ISSUE_DELAY + 1);
          if (issued_total(waiting) != 1) begin
            fail("read of the top entry of the half not made");
          end
          waiting = request_count;
          for (int index = residue; index < HALF_ENTRIES; index += stride) begin
            complete(half * HALF_ENTRIES + index);
          end
          for (int index = residue; index < HALF_ENTRIES; index += stride) begin
            dispatch_tag(next_tag);
            next_tag++;
          end
          wait_cycles(2);
          while (issued_total(waiting) != request_count - waiting) begin
            put_issue_credit();
            wait_cycles(READ_ISSUE_DELAY + 1);
          end
        end
      end
    end
    wait_cycles(4);
    drain();
    end_test();
  endtask

  // Sequence
  initial begin
    int seed;
    // Reseeds the generator, so that a run with +seed=N draws other traffic
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    clear_scoreboard();
    return_enable = 1'b1;
    return_delay_max = 1;
    in_reset = 1'b1;
    reset_edge = 0;
    wait_cycles(6);
    rst = 1'b0;
    tick();
    in_reset = 1'b0;
    wait_cycles(4);

    test_fill();
    test_chains();
    test_back_to_back();
    test_release_meets_allocation();
    test_drops();
    test_credits();
    test_round_robin();
    test_half_turns();
    test_starvation();
    test_reset();
    test_random(4000);
    test_read_order(2500);
    test_gapped_sets();

    check_read_order();
    $display("%0d issue reads judged for their round-robin order", reads_judged);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("BENCH FAIL %0d of %0d tests", failed, passed + failed);
      $fatal(1, "unit test of hrt_tracker failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 120000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("BENCH FAIL watchdog expired in %s", test_name);
    $fatal(1, "watchdog expired in %s", test_name);
  end

endmodule
