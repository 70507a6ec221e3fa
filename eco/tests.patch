--- a/model/hrt_model.sv
+++ b/model/hrt_model.sv
@@ -14,11 +14,13 @@
   localparam int ADDR_CONTROL = 'h141;
   localparam int ADDR_STATUS = 'h142;
   localparam int ADDR_DROP_COUNT = 'h143;
+  localparam int ADDR_TRACKER_OCCUPANCY = 'h144;
   localparam logic [31:0] CONTROL_MASK = 32'h0000_00F1;
 
   // Completion taken at edge t is answered at edge t+7
   localparam int RESPONSE_EDGES = 7;
   localparam int NEVER = -1;
+  localparam longint OCCUPANCY_NEVER_SEEN = 64'h1000_0000_0000_0000;
 
   class hrt_request;
     mesh_flit_t flit;
@@ -31,6 +33,15 @@
     index_t index;
     bit sent;
 
+    // Tracker occupancy: the edge at which the flit leaves the decoder (a
+    // dispatch, counted from then on, or a bounce) lies in [occupancy_low, occupancy_high],
+    // and a remote request's credit is back in the decoder at edge freed.
+    bit is_local;
+    bit occupancy_settled;
+    longint occupancy_low, occupancy_high;
+    longint bounced_at;
+    longint freed;
+
     function new(mesh_flit_t flit, longint arrival);
       this.flit = flit;
       line = flit[LINE_BITS-1:0];
@@ -39,6 +50,12 @@
       this.arrival = arrival;
       eligible = NEVER;
       sent = 0;
+      is_local = 0;
+      occupancy_settled = 0;
+      occupancy_low = arrival + 3;
+      occupancy_high = OCCUPANCY_NEVER_SEEN;
+      bounced_at = NEVER;
+      freed = OCCUPANCY_NEVER_SEEN;
     endfunction
 
     function header_t header();
@@ -162,6 +179,17 @@
     longint bounce_arrival[$];
     hrt_answer answers[$];
 
+    // Tracker occupancy (release 1.1). Every flit taken from the mesh waits
+    // in occupancy_queue, in arrival order, until the edge at which it leaves the
+    // decoder is known or bounded. occupancy_active holds the remote requests whose
+    // credit is not back, occupancy_freed those whose credit came back lately.
+    hrt_request bounce_item[$];
+    hrt_request occupancy_queue[$];
+    hrt_request occupancy_active[BANKS][$];
+    hrt_request occupancy_freed[BANKS][$];
+    longint occupancy_previous_low, occupancy_previous_high;
+    int unsigned occupancy_reads, occupancy_exact, occupancy_ranged, occupancy_late;
+
     // Credit accounting since the last core reset
     longint first_counted_edge;
     int unsigned ingress_granted, ingress_flits;
@@ -192,6 +220,10 @@
       link_total = 0;
       chained_total = 0;
       longest_wait = 0;
+      occupancy_reads = 0;
+      occupancy_exact = 0;
+      occupancy_ranged = 0;
+      occupancy_late = 0;
       clear_core(0);
     endfunction
 
@@ -212,6 +244,13 @@
       bounce_flit.delete();
       bounce_arrival.delete();
       answers.delete();
+      // The core reset sets every occupancy field to 0
+      bounce_item.delete();
+      occupancy_queue.delete();
+      foreach (occupancy_active[b]) occupancy_active[b].delete();
+      foreach (occupancy_freed[b]) occupancy_freed[b].delete();
+      occupancy_previous_low = -100;
+      occupancy_previous_high = -100;
       first_counted_edge = e2;
       ingress_granted = 0;
       ingress_flits = 0;
@@ -301,6 +340,8 @@
         if (seen.size() == 0) seen.push_back('0);
       end else if (addr == ADDR_STATUS) begin
         status.allowed(from_edge, to_edge, seen);
+      end else if (addr == ADDR_TRACKER_OCCUPANCY) begin
+        return;
       end else if (addr == ADDR_DROP_COUNT) begin
         if (data !== {16'd0, data[15:0]} || data[15:0] < drop_low_at_begin ||
             data[15:0] > drop_high)
@@ -344,12 +385,16 @@
       hrt_request item;
       ingress_flits++;
       if (range_writes_open > 0) fail("bench sent a request while a range register was written");
+      item = new(flit, edge_number);
+      occupancy_queue.push_back(item);
       if (is_local(flit[LINE_BITS-1:0])) begin
+        item.is_local = 1;
+        bounce_item.push_back(item);
         bounce_flit.push_back(flit);
         bounce_arrival.push_back(edge_number);
         return;
       end
-      item = new(flit, edge_number);
+      occupancy_active[item.bank].push_back(item);
       foreach (tracked[i]) if (tracked[i].header() === item.header())
         fail($sformatf("bench reused header %016h", item.header()));
       item.eligible = edge_number;
@@ -385,6 +430,13 @@
       if (flit !== bounce_flit[0])
         fail($sformatf("bounce %024h, expected %024h", flit, bounce_flit[0]));
       check_not_held(bounce_arrival[0], "bounce");
+      // A bounce taken at edge b left the decoder at edge b-1 (interface,
+      // credit loops), so every flit that arrived before it left by b-2
+      bounce_item[0].bounced_at = edge_number;
+      occupancy_bound(bounce_item[0], edge_number - 2, 0);
+      bounce_item[0].occupancy_low = edge_number - 1;
+      bounce_item[0].occupancy_high = edge_number - 1;
+      void'(bounce_item.pop_front());
       void'(bounce_flit.pop_front());
       void'(bounce_arrival.pop_front());
     endfunction
@@ -453,6 +505,8 @@
         return;
       end
       item = tracked[position];
+      // A request on the link has left the decoder, and so has every flit before it
+      occupancy_bound(item, edge_number - 1, 1);
       check_link_flit(item, flit, edge_number);
       if (outstanding.exists(int'(index)))
         fail($sformatf("link index %03h is already outstanding", index));
@@ -518,6 +572,7 @@
       if (outstanding.exists(int'(index))) begin
         item = outstanding[int'(index)];
         outstanding.delete(int'(index));
+        occupancy_free(item, edge_number);
         finish(item, edge_number);
         answer.data = answer.response_for(item);
         answers.push_back(answer);
@@ -550,6 +605,9 @@
         end
       end
       finish(item, answer.cpl_edge);
+      // Answered, so issued before its completion was taken
+      occupancy_bound(item, answer.cpl_edge - 1, 1);
+      occupancy_free(item, answer.cpl_edge);
       item.index = answer.index;
       answered_unsent.push_back(item);
       open_answered++;
@@ -639,6 +697,139 @@
       // A credit sampled at edge e is counted at e+1 and seen by ready at e+2
       rsp_counted = rsp_seen_before;
       rsp_seen_before = rsp_seen;
+      occupancy_settle(edge_number);
+      foreach (occupancy_freed[b])
+        while (occupancy_freed[b].size() > 0 && occupancy_freed[b][0].freed < edge_number - 2500)
+          void'(occupancy_freed[b].pop_front());
+    endfunction
+
+    // Tracker occupancy (Register map, Tracker occupancy). A remote request
+    // is counted from the edge at which it leaves the decoder until its
+    // bank's credit is back, 4 edges after its completion is taken. A flit
+    // sampled at edge e whose way is clear leaves the decoder at e+3: every
+    // flit ahead of it has left by e+2 and its bank's field was below 128
+    // after e+2. The timing of a flit that waited is not modelled (see the
+    // bench README): it is bounded from above by what the ports show, a
+    // bounce of it or of a flit behind it, or the link taking it, and the
+    // count treats it as uncertain until then.
+
+    // The flit left the decoder at or before edge h, and every flit ahead of
+    // it in arrival order left before it
+    function void occupancy_bound(hrt_request item, longint h, bit self);
+      int at;
+      at = -1;
+      foreach (occupancy_queue[i]) if (occupancy_queue[i] == item) begin
+        at = i;
+        break;
+      end
+      if (self && item.occupancy_high > h) item.occupancy_high = h;
+      for (int i = 0; i < at; i++) if (occupancy_queue[i].occupancy_high > h) occupancy_queue[i].occupancy_high = h;
+    endfunction
+
+    // The credit of a remote request comes back 4 edges after its completion
+    function void occupancy_free(hrt_request item, longint cpl_edge);
+      item.freed = cpl_edge + 4;
+      foreach (occupancy_active[item.bank][i]) if (occupancy_active[item.bank][i] == item) begin
+        occupancy_active[item.bank].delete(i);
+        break;
+      end
+      occupancy_freed[item.bank].push_back(item);
+    endfunction
+
+    // Settle the flits at the front of the queue, in arrival order
+    function void occupancy_settle(longint x);
+      while (occupancy_queue.size() > 0) begin
+        hrt_request f;
+        int low, high;
+        f = occupancy_queue[0];
+        // A bounce leaving at e+3 is seen at e+4
+        if (x < f.arrival + (f.is_local ? 4 : 2)) break;
+        if (!f.occupancy_settled) begin
+          f.occupancy_settled = 1;
+          if (f.bounced_at == NEVER) begin
+            f.occupancy_low = f.arrival + 3;
+            if (f.occupancy_low < occupancy_previous_low + 1) f.occupancy_low = occupancy_previous_low + 1;
+          end
+          if (!f.is_local && occupancy_previous_high <= f.arrival + 2) begin
+            occupancy_count(f.bank, f.arrival + 2, low, high);
+            if (high < TRACKER_ENTRIES) begin
+              f.occupancy_low = f.arrival + 3;
+              f.occupancy_high = f.arrival + 3;
+            end
+          end
+        end
+        if (f.occupancy_high >= OCCUPANCY_NEVER_SEEN) break;
+        if (f.occupancy_low > f.occupancy_high) f.occupancy_low = f.occupancy_high;
+        occupancy_previous_low = f.occupancy_low;
+        occupancy_previous_high = f.occupancy_high;
+        void'(occupancy_queue.pop_front());
+      end
+    endfunction
+
+    // Bounds of bank b's field as it stood after edge x
+    function void occupancy_count(int b, longint x, output int low, output int high);
+      low = 0;
+      high = 0;
+      foreach (occupancy_active[b][i]) if (occupancy_active[b][i].occupancy_low <= x) begin
+        high++;
+        if (occupancy_active[b][i].occupancy_high <= x) low++;
+      end
+      foreach (occupancy_freed[b][i])
+        if (occupancy_freed[b][i].freed > x && occupancy_freed[b][i].occupancy_low <= x) begin
+          high++;
+          if (occupancy_freed[b][i].occupancy_high <= x) low++;
+        end
+      if (high > TRACKER_ENTRIES) high = TRACKER_ENTRIES;
+      if (low > TRACKER_ENTRIES) low = TRACKER_ENTRIES;
+    endfunction
+
+    // Does every field of a read fit the count after edge x? exact is set
+    // when the model knows each field to one value.
+    function bit occupancy_fits(logic [31:0] data, longint x, output bit exact);
+      bit ok;
+      ok = !$isunknown(data);
+      exact = 1;
+      for (int b = 0; b < BANKS; b++) begin
+        int low, high;
+        occupancy_count(b, x, low, high);
+        if (low != high) exact = 0;
+        if (ok && (int'(data[8*b +: 8]) < low || int'(data[8*b +: 8]) > high)) ok = 0;
+      end
+      return ok;
+    endfunction
+
+    function string occupancy_text(longint x);
+      string text;
+      text = "";
+      for (int b = BANKS - 1; b >= 0; b--) begin
+        int low, high;
+        occupancy_count(b, x, low, high);
+        if (low == high) text = {text, $sformatf(" %0d", low)};
+        else text = {text, $sformatf(" %0d..%0d", low, high)};
+      end
+      return text;
+    endfunction
+
+    // A read of TRACKER_OCCUPANCY made at edge access returns the fields as
+    // they stood after edge access-1. With late set, an access one edge later
+    // is accepted too (interface, Timing of a read). Returns 1 if it fits
+    // after edge access-1.
+    function bit occupancy_read(logic [31:0] data, longint access, bit late);
+      bit exact, late_exact;
+      occupancy_reads++;
+      if (occupancy_fits(data, access - 1, exact)) begin
+        if (exact) occupancy_exact++;
+        else occupancy_ranged++;
+        return 1;
+      end
+      if (late && occupancy_fits(data, access, late_exact)) begin
+        occupancy_late++;
+        return 0;
+      end
+      fail($sformatf("TRACKER_OCCUPANCY read 0x%08h at access edge %0d, expected (banks 3 to 0)%s after edge %0d%s",
+                     data, access, occupancy_text(access - 1), access - 1,
+                     late ? {" or", occupancy_text(access), $sformatf(" after edge %0d", access)} : ""));
+      return 0;
     endfunction
 
     function bit idle();
--- a/tb/hrt_tb_pkg.sv
+++ b/tb/hrt_tb_pkg.sv
@@ -188,6 +188,24 @@
     function bit idle();
       return queue_flit.size() == 0;
     endfunction
+
+    // More credits in circulation, granted from the given edge on
+    function void grant_more(int rsp, int bnc, longint edge_number);
+      for (int i = 0; i < rsp; i++) insert_due(rsp_due, edge_number);
+      for (int i = 0; i < bnc; i++) insert_due(bnc_due, edge_number);
+      rsp_credits += rsp;
+      bnc_credits += bnc;
+    endfunction
+
+    // The mesh stop gives up its ingress credits and the flits it has not sent
+    function void give_up();
+      req_credits = 0;
+      queue_flit.delete();
+      queue_gap.delete();
+      queue_joined.delete();
+      queue_at.delete();
+      gap_loaded = 0;
+    endfunction
   endclass
 
   // Link layer: takes link requests and completes each once after a random
@@ -373,6 +391,22 @@
     bit present_in_reset = 0;
     bit started_in_reset = 0;
 
+    // The clk edge A at which the block makes the current access: the fourth
+    // after the cfg_clk edge that first samples cfg_req high (interface,
+    // Timing of a read), or -1 where a reset makes it unknown. last_access
+    // is that of the last access acknowledged, and last_overlap is set when
+    // that access overlapped a core reset, so that its read data is open.
+    bit req_sampled = 0;
+    longint access_edge = -1;
+    real access_margin = 1.0;
+    longint last_access = -1;
+    bit last_overlap = 0;
+    // The next access starts at this cfg_clk step or later
+    longint start_step = -1;
+    // Reads of TRACKER_OCCUPANCY left for the caller to check
+    bit occupancy_defer = 0;
+    real min_margin = 1.0;
+
     function new();
       state = CFG_IDLE;
       resets_total = 0;
@@ -402,6 +436,8 @@
 
   class hrt_env;
     hrt_random rng;
+    hrt_random occupancy_random;
+    int unsigned occupancy_unknown = 0;
     hrt_model model;
     hrt_mesh_stop mesh;
     hrt_link_layer link;
@@ -435,6 +471,7 @@
 
     function new(int seed);
       rng = new(seed);
+      occupancy_random = new(seed + 7919);
       model = new();
       mesh = new(rng);
       link = new(rng);
@@ -632,7 +669,7 @@
         CFG_IDLE: begin
           if (ack === 1'b1 && !cfg.in_reset) fail("cfg_ack high with no request");
           if ((!cfg.in_reset || cfg.present_in_reset && y > cfg.reset_first) &&
-              cfg.queue_addr.size() > 0 && ack === 1'b0) begin
+              cfg.queue_addr.size() > 0 && ack === 1'b0 && y >= cfg.start_step) begin
             cfg.write = cfg.queue_write.pop_front();
             cfg.addr = cfg.queue_addr.pop_front();
             cfg.data = cfg.queue_data.pop_front();
@@ -647,14 +684,21 @@
           cfg.wait_edges++;
           if (ack === 1'b1) begin
             cfg.rdata_held = rdata;
+            cfg.last_access = cfg.access_edge;
+            cfg.last_overlap = f_edge != FAR && cfg.start_edge <= e0_edge + 4 && edge_number >= f_edge;
             if (cfg.write) begin
               if (rdata !== '0) fail($sformatf("cfg_rdata %08h during a write acknowledge", rdata));
               uncertain = f_edge != FAR && cfg.start_edge < f_edge && edge_number >= f_edge;
               model.write_done(cfg.addr, cfg.data, cfg.start_edge, edge_number, uncertain);
             end else begin
               cfg.last_read = rdata;
-              if (!(f_edge != FAR && cfg.start_edge <= e0_edge + 4 && edge_number >= f_edge))
-                model.read_done(cfg.addr, rdata, cfg.start_edge, edge_number);
+              if (!cfg.last_overlap) begin
+                if (cfg.addr == ADDR_TRACKER_OCCUPANCY) begin
+                  if (!cfg.occupancy_defer) void'(check_occupancy(rdata, cfg.access_edge, 1));
+                end else begin
+                  model.read_done(cfg.addr, rdata, cfg.start_edge, edge_number);
+                end
+              end
             end
             cfg.last_length = cfg.wait_edges;
             cfg.state = CFG_RELEASE;
@@ -690,6 +734,36 @@
       return pins;
     endfunction
 
+    // A rising edge of cfg_clk. The block samples cfg_req here, and the clk
+    // edge last_edge is the last one before it, since_rise ns earlier. A
+    // request sampled in a register-port reset or within three cfg_clk edges
+    // after it may be held off by the reset synchronizer, so its access edge
+    // is not known.
+    function void cfg_sample(logic req, longint last_edge, real since_rise, real period);
+      if (req === 1'b1 && !cfg.req_sampled) begin
+        if (cfg.in_reset || cfg.reset_first >= 0 && cfg.cfg_edge <= cfg.reset_end + 4) begin
+          cfg.access_edge = -1;
+        end else begin
+          cfg.access_edge = last_edge + 4;
+          cfg.access_margin = since_rise < period - since_rise ? since_rise : period - since_rise;
+        end
+      end
+      cfg.req_sampled = req === 1'b1;
+    endfunction
+
+    // A read of TRACKER_OCCUPANCY against the model. Returns 1 when it fits
+    // the count after edge A-1, 0 when only a late access explains it.
+    function bit check_occupancy(logic [31:0] data, longint access, bit late);
+      // Started just after a register-port reset: the edge is not known
+      if (access < 0) begin
+        occupancy_unknown++;
+        return 0;
+      end
+      if (cfg.access_margin < cfg.min_margin) cfg.min_margin = cfg.access_margin;
+      check_occupancy = model.occupancy_read(data, access, late);
+      drain_model_errors();
+    endfunction
+
     // Requests
 
     function logic [7:0] fold_bank(logic [7:0] entry);
--- a/tb/knifefish_hrt_tb.sv
+++ b/tb/knifefish_hrt_tb.sv
@@ -95,6 +95,24 @@
 
   hrt_env env;
 
+  // The last clk edge and its time, and the last cfg_clk step and its time,
+  // from which the bench knows the access edge of a register-port access
+  longint clk_rise_edge = -1;
+  realtime clk_rise_time = 0;
+  longint cfg_fall_step = -1;
+  realtime cfg_fall_time = 0;
+
+  always @(posedge clk) begin
+    if (env != null) begin
+      clk_rise_edge = env.edge_number - 1;
+      clk_rise_time = $realtime;
+    end
+  end
+
+  always @(posedge cfg_clk) begin
+    if (env != null) env.cfg_sample(cfg_req, clk_rise_edge, $realtime - clk_rise_time, period_ns);
+  end
+
   // Core cycle: sample at the falling edge, drive for the next rising edge
   always @(negedge clk) begin
     core_outputs_t outputs;
@@ -132,6 +150,8 @@
       no_unknown_ack: assert (env.cfg.reset_first < 0 || env.cfg.in_reset ||
                               env.cfg.cfg_edge <= env.cfg.reset_end + 3 || !$isunknown(cfg_ack))
         else env.fail("unknown value on cfg_ack");
+      cfg_fall_step = env.cfg.cfg_edge;
+      cfg_fall_time = $realtime;
       inputs = env.cfg_step(cfg_ack, cfg_rdata);
       cfg_rst_n = inputs.cfg_rst_n;
       cfg_req = inputs.cfg_req;
@@ -239,6 +259,241 @@
     if (env.model.unreserved_credits() > 0 && link_cpl_ready !== 1'b1)
       env.fail("link_cpl_ready low when quiet with return credits held");
     cfg_check(ADDR_DROP_COUNT);
+    occupancy_expect(32'h0, "when the block is quiet");
+  endtask
+
+  // Tracker occupancy (release 1.1). The accesses of these checks draw their
+  // write data from a random stream of their own, so that the traffic of
+  // every run stays as it was.
+
+  task automatic occupancy_write(int addr, logic [31:0] data);
+    cfg_access(1, addr, data);
+  endtask
+
+  task automatic occupancy_read(int addr, output logic [31:0] data);
+    cfg_access(0, addr, env.occupancy_random.next());
+    data = env.cfg.last_read;
+  endtask
+
+  task automatic occupancy_check(int addr);
+    logic [31:0] data;
+    occupancy_read(addr, data);
+  endtask
+
+  // A read of TRACKER_OCCUPANCY that the caller checks: its data, its access
+  // edge A and whether it overlapped a core reset. With step set, cfg_req
+  // rises for the cfg_clk edge after that cfg_clk step.
+  task automatic occupancy_take(output logic [31:0] data, output longint access,
+                                output bit overlap, input longint step = -1);
+    while (env.cfg.busy()) @(posedge clk);
+    env.cfg.occupancy_defer = 1;
+    env.cfg.start_step = step;
+    occupancy_read(ADDR_TRACKER_OCCUPANCY, data);
+    env.cfg.start_step = -1;
+    env.cfg.occupancy_defer = 0;
+    access = env.cfg.last_access;
+    overlap = env.cfg.last_overlap;
+  endtask
+
+  // A read whose every field has a known value here, then the model
+  task automatic occupancy_expect(logic [31:0] expected, string when);
+    logic [31:0] data;
+    longint access;
+    bit overlap;
+    occupancy_take(data, access, overlap);
+    if (data !== expected)
+      env.fail($sformatf("TRACKER_OCCUPANCY read 0x%08h %s, expected 0x%08h", data, when, expected));
+    if (!overlap) void'(env.check_occupancy(data, access, 1));
+  endtask
+
+  // The number of requests that the model counts for certain after edge x
+  function automatic int occupancy_sure(longint x);
+    int total;
+    total = 0;
+    for (int b = 0; b < BANKS; b++) begin
+      int low, high;
+      env.model.occupancy_count(b, x, low, high);
+      total += low;
+    end
+    return total;
+  endfunction
+
+  // Reads in mid-traffic, each checked against the model with the lag of
+  // the interface, and reads of the addresses one bit away from 0x144. The
+  // one in the home map (0x044) is left out: a home-map access takes the
+  // lookup port and would change the timing of the traffic.
+  bit occupancy_reading = 0;
+  task automatic occupancy_reader();
+    int near[$];
+    int n;
+    logic [31:0] data;
+    for (int bit_index = 0; bit_index < 10; bit_index++)
+      if (bit_index != 8) near.push_back(ADDR_TRACKER_OCCUPANCY ^ (1 << bit_index));
+    n = 0;
+    while (occupancy_reading) begin
+      if (n % 3 == 2) occupancy_read(near[(n / 3) % near.size()], data);
+      else occupancy_read(ADDR_TRACKER_OCCUPANCY, data);
+      n++;
+    end
+  endtask
+
+  // The cfg_clk step, at least ahead steps from now, whose request edge c
+  // lies clear of every clk edge, and the access edge A of an access started
+  // there: the fourth clk edge after c
+  task automatic plan_access(int ahead, output longint step, output longint access);
+    longint y;
+    longint n;
+    real position;
+    while (env.cfg.busy()) @(posedge clk);
+    y = env.cfg.cfg_edge + ahead;
+    forever begin
+      position = (cfg_fall_time + 10.0 * real'(y - cfg_fall_step) + 5.0 - clk_rise_time) / period_ns;
+      n = longint'($floor(position));
+      if (position - real'(n) > 0.2 && position - real'(n) < 0.8) break;
+      y++;
+    end
+    step = y;
+    access = clk_rise_edge + n + 4;
+  endtask
+
+  // A read whose access edge A meets a dispatch (a request sampled on the
+  // mesh at A-3) and a credit return (a completion taken at A-4) of one bank,
+  // or only one of them. The read must return the count as it stood after
+  // edge A-1 (interface, Timing of a read).
+  task automatic occupancy_meet(int bank, bit dispatch, bit credit, line_t line);
+    longint step, access, seen;
+    logic [31:0] data;
+    bit overlap, exact;
+    int index;
+    int low[BANKS], high[BANKS], after_low, after_high;
+    string what;
+    plan_access(2, step, access);
+    index = -1;
+    if (credit) begin
+      foreach (env.model.outstanding[i])
+        if (index < 0 && i / (1 << ENTRY_BITS) == bank) index = i;
+      env.link.completed_at.delete(index);
+      env.link.complete_at(index_t'(index), access - 4);
+    end
+    if (dispatch) env.mesh.push(env.make_flit(line), 0, 0, access - 3);
+    occupancy_take(data, seen, overlap, step);
+    what = dispatch && credit ? "a dispatch and a credit return" : dispatch ? "a dispatch" : "a credit return";
+    if (seen != access || overlap)
+      env.fail($sformatf("bench: the read planned for access edge %0d was made at edge %0d", access, seen));
+    if (credit && (!env.link.completed_at.exists(index) || env.link.completed_at[index] != access - 4))
+      env.fail($sformatf("bench: the completion of %03h was not taken at edge %0d", index, access - 4));
+    if (dispatch && env.mesh.last_sent != access - 3)
+      env.fail($sformatf("bench: the request was not sampled at edge %0d", access - 3));
+    for (int b = 0; b < BANKS; b++) env.model.occupancy_count(b, access - 1, low[b], high[b]);
+    env.model.occupancy_count(bank, access, after_low, after_high);
+    if (low[bank] != high[bank] || after_low != after_high ||
+        after_low - low[bank] != int'(dispatch) - int'(credit))
+      env.fail($sformatf("bench: the model does not count %0d and %0d for bank %0d after edges %0d and %0d",
+                         low[bank], low[bank] + int'(dispatch) - int'(credit), bank, access - 1, access));
+    if (int'(data[8 * bank +: 8]) != low[bank])
+      env.fail($sformatf("TRACKER_OCCUPANCY field %0d read %0d at access edge %0d, which met %s of bank %0d: expected %0d, the count after edge %0d",
+                         bank, data[8 * bank +: 8], access, what, bank, low[bank], access - 1));
+    if (env.check_occupancy(data, access, 0) != 1) env.fail("TRACKER_OCCUPANCY read not exact");
+    for (int b = 0; b < BANKS; b++)
+      if (low[b] != high[b]) env.fail("bench: the model is not exact for an arranged read");
+    occupancy_meet_reads++;
+  endtask
+
+  int unsigned occupancy_meet_reads = 0;
+
+  // Distinct counts in the banks while the link holds every request, then
+  // reads that meet a dispatch and a credit return of one bank, or one of them
+  task automatic occupancy_meets();
+    line_t lines[BANKS][$];
+    line_t spare[BANKS][$];
+    env.link.delay_min = 1000000;
+    env.link.delay_max = 1000000;
+    for (int b = 0; b < BANKS; b++) begin
+      env.distinct_lines(b, 3 * b + 8, lines[b]);
+      for (int i = 0; i < 3 * b + 3; i++) env.send(lines[b][i]);
+      for (int i = 3 * b + 3; i < 3 * b + 8; i++) spare[b].push_back(lines[b][i]);
+    end
+    wait_link_outstanding(30, 2000);
+    cycles(20);
+    occupancy_meet(1, 1, 1, spare[1].pop_front());
+    occupancy_meet(2, 1, 0, spare[2].pop_front());
+    occupancy_meet(3, 0, 1, spare[3].pop_front());
+    occupancy_meet(0, 1, 1, spare[0].pop_front());
+    occupancy_meet(3, 1, 0, spare[3].pop_front());
+    occupancy_meet(2, 0, 1, spare[2].pop_front());
+    env.link.delay_min = 2;
+    env.link.delay_max = 14;
+    env.link.release_all(env.edge_number);
+    drain();
+  endtask
+
+  // A write to 0x144 under traffic, while the count is not 0, acknowledged
+  // with cfg_rdata 0 (checked for every write), then every register read back
+  task automatic occupancy_write_under_traffic();
+    int made, tries;
+    made = 0;
+    tries = 0;
+    while (env.link.outstanding() == 0) @(posedge clk);
+    while (made < 2) begin
+      occupancy_write(ADDR_TRACKER_OCCUPANCY, tries % 2 == 0 ? 32'hFFFF_FFFF : env.occupancy_random.next());
+      if (occupancy_sure(env.cfg.last_access - 1) > 0) made++;
+      if (++tries > 12) env.fail("bench: no write to 0x144 met a count other than 0");
+    end
+    occupancy_check(ADDR_TRACKER_OCCUPANCY);
+    occupancy_check(ADDR_CONTROL);
+    occupancy_check(ADDR_RANGE_ENABLE);
+    occupancy_check(ADDR_STATUS);
+    occupancy_check(ADDR_DROP_COUNT);
+    for (int a = ADDR_RANGE; a < ADDR_RANGE + 8; a++) occupancy_check(a);
+    for (int b = 0; b < BANKS; b++)
+      for (int i = 0; i < env.home_entries[b].size(); i++) occupancy_check(env.home_entries[b][i]);
+  endtask
+
+  // Interface, Draining the block before a planned core reset
+  task automatic drain_before_reset();
+    logic [31:0] data, previous;
+    longint access;
+    bit overlap;
+    int reads;
+    int unsigned drops;
+    // Credits as the interface requires them, for the wait of step 3
+    env.mesh.grant_more(env.mesh.rsp_credits < 10 ? 10 - env.mesh.rsp_credits : 0,
+                        env.mesh.bnc_credits < 4 ? 4 - env.mesh.bnc_credits : 0, env.edge_number);
+    queue_mixed(400, 20, 2, 15);
+    cycles(env.rng.between(150, 300));
+    if (env.link.outstanding() == 0) env.fail("no request outstanding when the drain began");
+    // 1. INGRESS_ENABLE cleared, PORT_ID kept
+    enable_ingress(0);
+    // 2. The mesh stop sends on the credits it still holds, then gives up
+    //    the flits it has not sent; bounce credits keep coming
+    cycles(24);
+    env.mesh.give_up();
+    // 3. 16 cycles after the last request flit
+    wait_edge(env.mesh.last_sent + 17);
+    // 4. Read until every field is 0. At that read's cfg_ack every request
+    //    has been answered and every response has left.
+    previous = 32'hFFFF_FFFF;
+    reads = 0;
+    do begin
+      occupancy_take(data, access, overlap);
+      reads++;
+      if (data === 32'h0 && (!env.model.idle() || env.link.outstanding() != 0))
+        env.fail($sformatf("drain: TRACKER_OCCUPANCY read 0 in every field (access edge %0d), but at its cfg_ack %s, link layer holds %0d",
+                           access, env.model.pending_text(), env.link.outstanding()));
+      for (int b = 0; b < BANKS; b++)
+        if (data[8 * b +: 8] > previous[8 * b +: 8])
+          env.fail($sformatf("drain: field %0d rose from %0d to %0d after the ingress was stopped",
+                             b, previous[8 * b +: 8], data[8 * b +: 8]));
+      if (!overlap) void'(env.check_occupancy(data, access, 1));
+      $display("drain: TRACKER_OCCUPANCY 0x%08h at access edge %0d", data, access);
+      previous = data;
+      if (reads > 60) env.fail("drain: TRACKER_OCCUPANCY did not reach 0");
+    end while (data !== 32'h0);
+    $display("drain: TRACKER_OCCUPANCY read 0 after %0d reads, edge %0d", reads, env.edge_number);
+    drops = env.model.drops_total;
+    core_reset(4);
+    after_core_reset();
+    if (env.model.drops_total != drops) env.fail("drain: a completion came after the drained core reset");
   endtask
 
   task automatic finish_run();
@@ -249,6 +504,9 @@
              env.model.longest_wait, env.model.responses_total, env.model.bounces_total,
              env.model.drops_total, env.model.checked_drops, env.model.open_total,
              env.model.open_answered, env.cfg.done_total, env.cfg.resets_total);
+    $display("occupancy: %0d reads checked, %0d exact after edge A-1, %0d within the model's bounds, %0d only one edge late, %0d arranged, %0d after a register-port reset with no known access edge, request edges at least %0.3f ns from a clk edge",
+             env.model.occupancy_reads, env.model.occupancy_exact, env.model.occupancy_ranged, env.model.occupancy_late,
+             occupancy_meet_reads, env.occupancy_unknown, env.cfg.min_margin);
     if (env.error_count == 0) $display("BENCH PASS");
     $finish;
   endtask
@@ -315,18 +573,27 @@
         env.send(env.remote_line(env.rng.below(BANKS)));
       end
     end
+    // TRACKER_OCCUPANCY read again and again while the traffic runs
+    occupancy_reading = 1;
+    fork
+      occupancy_reader();
+    join_none
     while (env.mesh.sent_total < 300) @(posedge clk);
     start = env.edge_number;
     env.window_from = start;
     env.window_to = start + 2800;
     while (env.edge_number < env.window_to + 2) @(posedge clk);
     if (env.mesh.idle()) env.fail("the workload ran short of requests before the window closed");
+    occupancy_reading = 0;
     drain();
+    while (env.cfg.busy()) @(posedge clk);
     if (env.mesh.joined_misses != 0)
       env.fail($sformatf("%0d requests of same-line runs were not taken in consecutive cycles",
                          env.mesh.joined_misses));
     $display("FIGURE requests_per_cycle %0.4f", real'(env.window_requests) / 2800.0);
     $display("FIGURE completions_per_cycle %0.4f", real'(env.window_completions) / 2800.0);
+    if (env.model.occupancy_reads < 20) env.fail("fewer than 20 reads of TRACKER_OCCUPANCY under the workload");
+    occupancy_meets();
 
     // Bounces back to back against four bounce credits
     for (int n = 0; n < 160; n++) env.send(env.local_line());
@@ -382,6 +649,7 @@
     chain_sweep();
     mirror_sweep();
     fill_stalled(3, TRACKER_ENTRIES, TRACKER_ENTRIES, lines);
+    occupancy_expect(32'h8080_8080, "with every entry of every bank on the link");
     follow_top_entries();
     env.link.ready_percent = 80;
 
@@ -392,7 +660,13 @@
     env.send(env.remote_line(1));
     bounces = env.model.bounces_total;
     taken = env.link.taken_total;
-    cycles(120);
+    begin
+      longint stall_from;
+      stall_from = env.edge_number;
+      cycles(20);
+      occupancy_expect(32'h8080_8080, "with every entry taken and a request waiting for bank 2");
+      wait_edge(stall_from + 120);
+    end
     if (env.model.bounces_total != bounces || env.link.taken_total != taken)
       env.fail("traffic passed a request that found its bank full");
 
@@ -429,6 +703,7 @@
         env.send(i % 8 == 7 ? env.false_match(lines[b][i % 4]) : lines[b][i % 4]);
     wait_ingress_drained(2000);
     wait_link_outstanding(BANKS * 4, 200);
+    occupancy_expect(32'h8080_8080, "with every entry of every bank taken by chains");
     env.link.delay_min = 1;
     env.link.delay_max = 12;
     env.link.release_all(env.edge_number);
@@ -855,6 +1130,11 @@
     logic [7:0] homes[$];
     power_up();
 
+    // A write to 0x144 changes no register: STATUS still reads 1
+    occupancy_write(ADDR_TRACKER_OCCUPANCY, 32'hFFFF_FFFF);
+    occupancy_check(ADDR_STATUS);
+    occupancy_check(ADDR_TRACKER_OCCUPANCY);
+
     // STATUS after power-up, then write 1 to clear
     cfg_write(ADDR_STATUS, 32'h0);
     cfg_check(ADDR_STATUS);
@@ -920,6 +1200,7 @@
         cfg_write(env.home_entries[b][i], env.rng.next());
     env.link.ready_percent = 60;
     queue_mixed(400, 0, 3, 10);
+    occupancy_write_under_traffic();
     for (int i = 0; i < 4; i++) begin
       env.port_id = env.rng.below(16);
       enable_ingress(1);
@@ -961,6 +1242,9 @@
     cycles(60);
     if (env.model.checked_drops != 6) env.fail("completions to free entries were not all taken");
     cfg_check(ADDR_DROP_COUNT);
+    // A write to 0x144 leaves DROP_COUNT as it was
+    occupancy_write(ADDR_TRACKER_OCCUPANCY, 32'hFFFF_FFFF);
+    occupancy_check(ADDR_DROP_COUNT);
 
     // Bank 1 full: eight chains of sixteen, one head of each sent. Every other
     // request waits behind its head, so it is surely not issued.
@@ -1009,6 +1293,8 @@
   // counted, no ingress credit until INGRESS_ENABLE, then traffic again
   task automatic after_core_reset();
     int waited;
+    // The first access after the core reset: every field reads 0
+    occupancy_expect(32'h0, "in the first access after a core reset");
     cfg_write(ADDR_RANGE + 4 * 9 + 2, env.rng.next());
     cfg_check(ADDR_RANGE + 4 * 9 + 2);
     cfg_check(ADDR_STATUS);
@@ -1056,6 +1342,10 @@
       queue_mixed(60, 50, 0, 0);
       drain();
     end
+    // A planned core reset after the drain procedure of the interface
+    drain_before_reset();
+    queue_mixed(60, 50, 0, 0);
+    drain();
     check_quiet(1);
   endtask
 
@@ -1086,7 +1376,11 @@
     cfg_write(8'hF8, env.rng.next());
     cfg_check(8'hF8);
     length = env.cfg.last_total;
-    for (int k = 0; k <= length; k++) cfg_reset_in_write(k, k == 0);
+    for (int k = 0; k <= length; k++) begin
+      cfg_reset_in_write(k, k == 0);
+      // The register-port reset leaves the count as it was
+      if (k % 2 == 0) occupancy_check(ADDR_TRACKER_OCCUPANCY);
+    end
 
     // A request presented during a long register-port reset changes PORT_ID
     // under traffic, and must not land before the reset ends
