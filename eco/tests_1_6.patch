Release 1.6: testbench checks of STATUS bit 1, INGRESS_BUSY (review row
E1-1), applied by make after eco/busy_1_6.patch.

The model follows every flit taken from the mesh until it has left the
ingress path, and checks bit 1 of every STATUS read as it stood after the
access edge A-1 wherever it knows the bit. STATUS reads under traffic in
test=registers and test=cfg_reset now read the bit at 1 and pass again.

There are five new runs. test=busy_drain drains the failing case of E1-1
with the procedure of release 1.6 and shows that the old wait misses a
request there. test=busy_stages reads the bit in I0, I1, I2 and the bounce
register, and for counted requests. test=busy_edges reads it at the edges at
which a request arrives and leaves. test=busy_resets takes it through each
reset and both together, and test=busy_writes writes bit 1. Each of them
fails on release 1.5. The mesh stop can now keep its bounce credits or grant
them back late.

The sign-off runs only the twelve runs of release 1.5, so each busy check is
also the last part of one of them, after both resets in mid-run:
test=core_reset carries the drain, test=backpressure the stages,
test=bad_completions the edges, test=both_resets the resets and
test=starvation the writes. Each of these five fails on release 1.5 with the
message of the busy check it carries. The stand-alone runs are unchanged.

diff -ruN a/model/hrt_model.sv b/model/hrt_model.sv
--- a/model/hrt_model.sv
+++ b/model/hrt_model.sv
@@ -16,6 +16,8 @@
   localparam int ADDR_DROP_COUNT = 'h143;
   localparam int ADDR_TRACKER_OCCUPANCY = 'h144;
   localparam logic [31:0] CONTROL_MASK = 32'h0000_00F1;
+  localparam int STATUS_CORE_RESET = 0;
+  localparam int STATUS_INGRESS_BUSY = 1;
 
   // Completion taken at edge t is answered at edge t+7
   localparam int RESPONSE_EDGES = 7;
@@ -190,6 +192,10 @@
     longint occupancy_previous_low, occupancy_previous_high;
     int unsigned occupancy_reads, occupancy_exact, occupancy_ranged, occupancy_late;
 
+    // Ingress path (release 1.6), flits since the last core reset
+    hrt_request busy_items[$];
+    int unsigned busy_reads, busy_exact, busy_open, busy_late;
+
     // Credit accounting since the last core reset
     longint first_counted_edge;
     int unsigned ingress_granted, ingress_flits;
@@ -224,6 +230,10 @@
       occupancy_exact = 0;
       occupancy_ranged = 0;
       occupancy_late = 0;
+      busy_reads = 0;
+      busy_exact = 0;
+      busy_open = 0;
+      busy_late = 0;
       range_writes_open = 0;
       clear_core(0);
     endfunction
@@ -251,6 +261,7 @@
       foreach (occupancy_freed[b]) occupancy_freed[b].delete();
       occupancy_previous_low = -100;
       occupancy_previous_high = -100;
+      busy_items.delete();
       first_counted_edge = e2;
       ingress_granted = 0;
       ingress_flits = 0;
@@ -323,11 +334,17 @@
       end
     endfunction
 
-    // A read seen acknowledged: check the data against every value it may return
-    function void read_done(int addr, logic [31:0] data, longint from_edge, longint to_edge);
+    // A read seen acknowledged: check the data against every value it may
+    // return. access is the edge A of the access, or -1 where it is not known.
+    function void read_done(int addr, logic [31:0] data, longint from_edge, longint to_edge,
+                            longint access = -1);
       logic [31:0] seen[$];
       bit ok;
       string text;
+      if (addr == ADDR_STATUS) begin
+        status_read(data, from_edge, to_edge, access);
+        return;
+      end
       if (addr < HOME_MAP_ENTRIES) begin
         if (!home[addr].known()) return;
         home[addr].allowed(from_edge, to_edge, seen);
@@ -338,8 +355,6 @@
       end else if (addr == ADDR_CONTROL) begin
         control.allowed(from_edge, to_edge, seen);
         if (seen.size() == 0) seen.push_back('0);
-      end else if (addr == ADDR_STATUS) begin
-        status.allowed(from_edge, to_edge, seen);
       end else if (addr == ADDR_TRACKER_OCCUPANCY) begin
         return;
       end else if (addr == ADDR_DROP_COUNT) begin
@@ -360,6 +375,91 @@
       end
     endfunction
 
+    // STATUS against the model
+    function void status_read(logic [31:0] data, longint from_edge, longint to_edge, longint access);
+      logic [31:0] seen[$];
+      bit ok, may_clear, may_set;
+      string text;
+      status.allowed(from_edge, to_edge, seen);
+      ok = 0;
+      foreach (seen[i]) if (data[STATUS_CORE_RESET] === seen[i][STATUS_CORE_RESET]) ok = 1;
+      if (!ok || data[31:2] !== '0) begin
+        text = "";
+        foreach (seen[i]) text = {text, $sformatf(" %0d", seen[i][STATUS_CORE_RESET])};
+        fail($sformatf("STATUS read 0x%08h, expected CORE_RESET%s and bits 31:2 at 0", data, text));
+      end
+      busy_reads++;
+      if (access >= 0) begin
+        busy_bounds(access - 1, may_clear, may_set);
+        if (busy_fits(data[STATUS_INGRESS_BUSY], access - 1)) begin
+          if (may_clear != may_set) busy_exact++;
+          else busy_open++;
+          return;
+        end
+        if (busy_fits(data[STATUS_INGRESS_BUSY], access)) begin
+          busy_late++;
+          return;
+        end
+        fail($sformatf("STATUS.INGRESS_BUSY read %b at access edge %0d, expected %s after edge %0d",
+                       data[STATUS_INGRESS_BUSY], access, busy_text(access - 1), access - 1));
+        return;
+      end
+      // Access edge unknown after a register-port reset
+      for (longint x = from_edge; x <= to_edge; x++)
+        if (busy_fits(data[STATUS_INGRESS_BUSY], x)) begin
+          busy_open++;
+          return;
+        end
+      fail($sformatf("STATUS.INGRESS_BUSY read %b, but it was %s at every edge from %0d to %0d",
+                     data[STATUS_INGRESS_BUSY], busy_text(from_edge), from_edge, to_edge));
+    endfunction
+
+    // Bounds of the edge a flit leaves at
+    function void busy_leaves(hrt_request item, output longint low, output longint high);
+      if (item.is_local) begin
+        low = item.bounced_at == NEVER ? item.arrival + 4 : item.bounced_at;
+        high = item.bounced_at == NEVER ? OCCUPANCY_NEVER_SEEN : item.bounced_at;
+      end else begin
+        low = item.occupancy_low;
+        high = item.occupancy_high;
+      end
+    endfunction
+
+    // May INGRESS_BUSY be 0 or 1 after edge x
+    function void busy_bounds(longint x, output bit may_clear, output bit may_set);
+      bit sure_set = 0;
+      may_set = 0;
+      foreach (busy_items[i]) begin
+        longint low, high;
+        if (busy_items[i].arrival > x) break;
+        busy_leaves(busy_items[i], low, high);
+        if (high > x) may_set = 1;
+        if (low > x) sure_set = 1;
+      end
+      may_clear = !sure_set;
+    endfunction
+
+    function bit busy_fits(logic value, longint x);
+      bit may_clear, may_set;
+      busy_bounds(x, may_clear, may_set);
+      return value === 1'b1 ? may_set : value === 1'b0 ? may_clear : 0;
+    endfunction
+
+    // 0, 1, or -1 for either
+    function int busy_value(longint x);
+      bit may_clear, may_set;
+      busy_bounds(x, may_clear, may_set);
+      return may_clear && may_set ? -1 : may_set;
+    endfunction
+
+    function string busy_text(longint x);
+      case (busy_value(x))
+        0: return "0";
+        1: return "1";
+        default: return "0 or 1";
+      endcase
+    endfunction
+
     // Request path
 
     function bit is_local(line_t line);
@@ -387,6 +487,7 @@
       if (range_writes_open > 0) fail("bench sent a request while a range register was written");
       item = new(flit, edge_number);
       occupancy_queue.push_back(item);
+      busy_items.push_back(item);
       if (is_local(flit[LINE_BITS-1:0])) begin
         item.is_local = 1;
         bounce_item.push_back(item);
@@ -701,6 +802,13 @@
       foreach (occupancy_freed[b])
         while (occupancy_freed[b].size() > 0 && occupancy_freed[b][0].freed < edge_number - 2500)
           void'(occupancy_freed[b].pop_front());
+      // Flits no read can still ask about
+      while (busy_items.size() > 0) begin
+        longint low, high;
+        busy_leaves(busy_items[0], low, high);
+        if (high >= edge_number - 2500) break;
+        void'(busy_items.pop_front());
+      end
     endfunction
 
     // Tracker occupancy (Register map, Tracker occupancy). A remote request
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -41,8 +41,10 @@
 ----
 
 Each run is one ``+test=NAME`` (and an optional ``+seed=N``) with
-``+period_ns`` added last. Edges and times are from one Verilator run on the
-development machine.
+``+period_ns`` added last. Edges and times are from one Verilator run of
+release 1.6 at ``SIM_PERIOD_NS=1.052`` on the development machine. The last
+five runs are also the last part of one of the first twelve, as the table
+says.
 
 .. list-table::
    :header-rows: 1
@@ -58,8 +60,8 @@
        four requests to one line at every bank that must be taken in
        consecutive cycles, then 160 bounces back to back. Prints the three
        workload figures.
-     - 4941
-     - 1.9
+     - 5999
+     - 1.4
    * - ``test=fill``
      - four chains per bank through all 128 entries, entry n linked to entry
        n + 4, then chains whose links are the complement, entry n linked to
@@ -72,8 +74,8 @@
        come in random order while 600 new requests, half of them followers of
        the lines in flight, keep every bank close to full. Last, the same
        stall with bank 0 first.
-     - 7798
-     - 3.0
+     - 8271
+     - 2.0
    * - ``test=chains``, ``test=chains,seed=2``
      - same-line chains, false matches and requests that arrive as the
        completion ahead of them is taken, with link stalls and reordered
@@ -81,14 +83,14 @@
        8 cycles after the edge at which its predecessor's completion is taken.
        Then every entry of every bank is released while a follower of its
        line is in the bank's compare. Last, the issue order check below.
-     - 10307, 10427
-     - 2.4, 2.9
+     - 10581, 10600
+     - 2.8, 2.7
    * - ``test=backpressure``
      - 3 return and 1 bounce credit (below the minimum), credits returned
        up to 12 cycles late, ``link_req_ready`` low 65% of cycles, then a full
-       bank holding the ingress.
-     - 5928
-     - 2.2
+       bank holding the ingress. Last, the checks of ``test=busy_stages``.
+     - 9782
+     - 2.0
    * - ``test=registers``
      - STATUS after power-up and its clear, all sixteen ranges with distinct
        limits, ``RANGE_ENABLE``, CONTROL and ``DROP_COUNT`` with unlisted bits,
@@ -97,56 +99,109 @@
        with all ranges enabled and once with some, PORT_ID and home-map writes
        under traffic, and clearing ``INGRESS_ENABLE`` while the mesh stop holds
        credits.
-     - 14907
-     - 4.9
+     - 18784
+     - 3.7
    * - ``test=bad_completions``
      - completions to free entries, to requests chained behind a request on
        the link (a full bank of eight chains), and duplicates, with 2 return
        credits so that a credit lost on a drop stops the run. The first two
        must be dropped, and some duplicates must be too. ``DROP_COUNT`` is
-       read after each.
-     - 5349
-     - 1.8
+       read after each. Last, the checks of ``test=busy_edges``.
+     - 8585
+     - 2.3
    * - ``test=core_reset``
      - three core resets of 4 edges in mid-traffic, an access in the first
        ``cfg_clk`` cycle after each, late completions dropped and counted, no
        ingress credit before ``INGRESS_ENABLE``, mesh credits from E2 with a
-       lost pulse at E1, and a home-map write cut by the reset.
-     - 6948
-     - 2.3
+       lost pulse at E1, and a home-map write cut by the reset. Then the
+       drain before a planned reset of release 1.1 (below), and last the
+       checks of ``test=busy_drain``.
+     - 14602
+     - 2.8
    * - ``test=cfg_reset``
      - a register-port reset of 4 edges in each ``cfg_clk`` cycle of a write
        transfer, under traffic, with an access in the first cycle after each.
        STATUS is cleared by the first. Last, a CONTROL write presented during a
        reset of 16 edges, whose new PORT_ID must not reach a link flit before
        the reset ends.
-     - 4593
-     - 1.5
+     - 5524
+     - 1.1
    * - ``test=both_resets``
      - both resets together, then a core reset that outlasts the
        register-port reset, each followed by the steps of ``core_reset``.
-     - 5281
-     - 1.8
+       Last, the checks of ``test=busy_resets``.
+     - 12225
+     - 2.3
    * - ``test=starvation``
      - a released request in half 1 of bank 0, while half 0 is full of
        requests that stay outstanding and 800 new requests to bank 0 keep
        coming, each completed one cycle after the link takes it. So the
        waiter's half has a completion read in nearly every cycle. Every
-       released request must be sent within 400 cycles.
-     - 2696
-     - 1.0
+       released request must be sent within 400 cycles. Last, the checks of
+       ``test=busy_writes``.
+     - 6522
+     - 1.3
    * - ``test=test_mode``
      - ``test_mode`` at 1 and ``scan_en`` at 0, with the reset edges of that
        mode. Register-port resets at four points of a write, two of them
        while ``cfg_ack`` is high, the first of which clears STATUS. Then
        three core resets in mid-traffic with the steps of ``core_reset``, the
        last beside a register-port reset.
-     - 7365
-     - 2.4
+     - 8737
+     - 1.7
+   * - ``test=busy_drain``
+     - review row E1-1. The mesh stop has one bounce credit and grants it
+       back 200 cycles after each bounce. With ``INGRESS_ENABLE`` cleared it
+       sends four remote requests, three local ones and a last remote one on
+       the credits it holds. After the wait of release 1.5 for a prompt mesh
+       stop, ``TRACKER_OCCUPANCY`` must read 0 while the last request is
+       neither counted nor answered, and the next STATUS read must show
+       ``INGRESS_BUSY`` at 1. Then the drain of release 1.6 reads STATUS
+       until the bit is 0 and ``TRACKER_OCCUPANCY`` until it is 0, and every
+       request must have been answered or bounced before the core reset.
+       Also in ``test=core_reset``.
+     - 3737
+     - 0.8
+   * - ``test=busy_stages``
+     - reads with a request sampled 1, 2 or 3 edges before the access edge A,
+       so that it is in I0, the ingress buffer or I2 after edge A-1, and a
+       local request in the bounce register. Each reads ``INGRESS_BUSY`` 1.
+       A request counted at A-1 reads 0 while ``TRACKER_OCCUPANCY`` counts
+       it. Then a remote request waits in I2 for a full bank with a local and
+       a remote request behind it, and a local request waits in I2 for a
+       bounce credit with a remote request behind it. Both read 1 while they
+       wait and 0 once their requests are counted or bounced. Also in
+       ``test=backpressure``.
+     - 4364
+     - 1.0
+   * - ``test=busy_edges``
+     - reads whose access edge is the edge at which a request arrives (0) or
+       leaves the ingress path (1): counted in its bank, its bounce sampled,
+       freed from a full bank by a completion taken at A-5, freed by a bounce
+       credit sampled at A-3. One edge later each reads 0. Also in
+       ``test=bad_completions``.
+     - 3623
+     - 1.2
+   * - ``test=busy_resets``
+     - a local request held in I2 for a bounce credit with a remote request
+       behind it, through a register-port reset (the first access after it
+       reads STATUS 0x2), a core reset (0x1) and both resets, once with the
+       core reset inside the register-port reset and once outlasting it
+       (0x1 each time). Also in ``test=both_resets``.
+     - 4573
+     - 1.3
+   * - ``test=busy_writes``
+     - writes of 0 and 1 to bit 1 of STATUS, with the bit at 0 and at 1,
+       after power-up and after a core reset. Bit 1 ignores them, and only a
+       1 in bit 0 clears ``CORE_RESET``. Also in ``test=starvation``.
+     - 4326
+     - 1.1
 
-All twelve runs take 18.7 s in Verilator on a shared machine
+All twelve runs of release 1.5 take 18.7 s in Verilator on a shared machine
 (``make -f tools/sim.mk SIM_BUILD=build/mutants_work/tb sim-verilator``). The
-sign-off repeats them at gate level. The random-start run is
+twelve of release 1.6, which carry the busy checks, took 26.1 s at
+``SIM_PERIOD_NS=1.052`` (Release 1.6 below). The sign-off repeats them at
+gate level. The random-start run is
 ``test=fill`` with the design started from random state in the four-state
 simulator.
 
@@ -169,6 +224,8 @@
   ``cfg_rdata`` steady while high and 0 for a write. Reads are checked
   against the model. Most reads drive random write data, which the block
   must ignore.
+* STATUS reads as described in Release 1.6 below. Bit 1 must match the
+  model's ingress path after edge A-1 wherever the model knows it.
 * Outputs low in core reset, and no unknown value on ``mesh_req_credit``,
   ``mesh_bnc_valid``, ``mesh_rsp_valid``, ``link_req_valid``,
   ``link_cpl_ready`` or ``cfg_ack`` out of reset (an assertion, which only the
@@ -448,3 +505,108 @@
 another bank), were all caught. The count taken from the counter's next
 value is caught only by the arranged reads of ``test=workload``, since a
 single read cannot tell it from an access one edge late.
+
+Release 1.6: ingress busy
+-------------------------
+
+``STATUS.INGRESS_BUSY`` (bit 1) reads 1 while a request taken from the mesh
+is in I0, the ingress buffer, I2 or the bounce register. The model keeps
+every flit taken since the last core reset until it has surely left that
+path, with the bounds of the edge at which it leaves. A remote request
+leaves at the edge at which its bank counts it, which the occupancy model of
+release 1.1 bounds, and a local one at the edge at which the mesh stop
+samples its bounce. A STATUS read must then have bit 1 as it stood after
+edge A-1, or after A for an access one edge late, bit 0 from the history of
+``CORE_RESET``, and bits 31:2 at 0. A read made just after a register-port
+reset, whose access edge is not known, may fit any edge of the access.
+
+The model does not time a request that waited in I2 for its bank, so bit 1
+is open between the bounds while such a request may still be there. The
+runs ``test=busy_stages`` and ``test=busy_edges`` check those cases
+exactly themselves, from the edges that the interface document gives.
+
+With release 1.6 the model of release 1.5 failed ``test=registers`` and
+``test=cfg_reset``, whose STATUS reads under traffic read 0x2. Both pass
+with the new model.
+
+The mesh stop can keep the bounce credits it is given back, hand them back
+one at a time at a set edge, or grant them back a fixed number of cycles
+late. The five new runs use these to hold a local request in I2.
+
+The sign-off allows the bench at most twelve runs. It runs the first twelve
+above and repeats them on the netlists, so each of the five busy checks is
+also the last part of one of the twelve, after that run's own checks. One task holds the checks of each busy run,
+and both its stand-alone run and the run that carries it call it after the
+same start: the block quiet after power-up and setup. In mid-run the bench
+waits until the block is quiet, sets the mesh stop and the link layer as a
+new run has them (one bounce credit for the drain, four otherwise), then
+holds ``rst_n`` low for 60 edges together with a register-port reset of 4
+``cfg_clk`` cycles. The core reset outlasts the register-port reset, so
+STATUS reads 0x1 as after power-up, and the model follows both resets as
+everywhere else. The core reset clears the ranges and CONTROL, which the
+bench writes again. The home map keeps the entries written at the start of
+the run. The stand-alone runs make the same accesses and traffic as before.
+
+``test=registers`` and ``test=cfg_reset`` carry none of the checks. With
+release 1.5 both already stop at the model's check of a STATUS read under
+traffic (``INGRESS_BUSY`` read 0 where the model has 1), so a check
+appended to them would not be reached there.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 18 18 64
+
+   * - busy run
+     - also in
+     - first failure with release 1.5 in both runs, where bit 1 reads 0
+   * - ``test=busy_drain``
+     - ``test=core_reset``
+     - the first STATUS read of the drain reads 0x1 while the last request
+       waits in the ingress path
+   * - ``test=busy_stages``
+     - ``test=backpressure``
+     - the read with a request in I0 reads bit 1 at 0 (the model's check)
+   * - ``test=busy_edges``
+     - ``test=bad_completions``
+     - the read at the edge at which a remote request is counted reads 0x1
+   * - ``test=busy_resets``
+     - ``test=both_resets``
+     - the read before the register-port reset, with a request held in I2,
+       reads 0x0
+   * - ``test=busy_writes``
+     - ``test=starvation``
+     - the read with a request held in I2 reads 0x1, not 0x3
+
+Run times in Verilator at ``SIM_PERIOD_NS=1.052``, the same machine for
+both benches in each round. The carried checks add 17,000 edges to the
+twelve runs, about a sixth: each costs a little less than its stand-alone
+run, since the home map is not written again. The sign-off allows the
+twelve 40 s together.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 20 20 20
+
+   * - machine
+     - twelve runs, busy checks carried
+     - twelve runs, busy checks apart
+     - five busy runs
+   * - shared, four rounds, the two benches in turn
+     - 26.1 to 32.3 s
+     - 24.9 to 30.3 s
+     - 5.4 s
+   * - shared, six runs while other jobs loaded it
+     - 36.3 to 45.4 s
+     - not measured
+     - 7.0 s
+
+With the checks carried, every one of the seventeen runs also passes in the
+four-state simulator. The stand-alone runs make the same traffic and
+accesses as before and print the same log with seed 1.
+
+Four changes of the new logic, made by hand, were caught in the four-state
+simulator. Bit 1 without the bounce register and bit 1 without I2 fail
+``test=busy_stages`` and ``test=busy_edges``. Bit 1 without I0 fails
+``test=busy_stages``. Bit 1 that also counts the dispatch register fails
+both. ``test=busy_drain`` passes on all four, since each still holds the
+bit while a request waits in I1 or I2.
diff -ruN a/tb/hrt_tb_pkg.sv b/tb/hrt_tb_pkg.sv
--- a/tb/hrt_tb_pkg.sv
+++ b/tb/hrt_tb_pkg.sv
@@ -77,6 +77,12 @@
     int offer_percent = 100;
     bit stray_grant = 1;
 
+    // Late or kept bounce credits
+    int bounce_late = 0;
+    bit bounce_keep = 0;
+    int bounce_kept = 0;
+    longint last_bounce = -1;
+
     int req_credits;
     mesh_flit_t queue_flit[$];
     int queue_gap[$];
@@ -122,6 +128,7 @@
       req_credits = 0;
       rsp_due.delete();
       bnc_due.delete();
+      bounce_kept = 0;
       gap_loaded = 0;
     endfunction
 
@@ -180,8 +187,18 @@
       if (pins.mesh_req_credit === 1'b1) req_credits++;
       if (pins.mesh_rsp_valid === 1'b1)
         insert_due(rsp_due, edge_number + 1 + rng.between(0, return_delay_max));
-      if (pins.mesh_bnc_valid === 1'b1)
-        insert_due(bnc_due, edge_number + 1 + rng.between(0, return_delay_max));
+      if (pins.mesh_bnc_valid === 1'b1) begin
+        last_bounce = edge_number;
+        if (bounce_keep) bounce_kept++;
+        else insert_due(bnc_due, edge_number + 1 + bounce_late + rng.between(0, return_delay_max));
+      end
+    endfunction
+
+    // One bounce credit at the given edge
+    function void give_bounce_credit(longint edge_number);
+      if (bounce_kept > 0) bounce_kept--;
+      else bnc_credits++;
+      insert_due(bnc_due, edge_number);
     endfunction
 
     function bit idle();
@@ -803,7 +820,7 @@
                 if (cfg.addr == ADDR_TRACKER_OCCUPANCY) begin
                   if (!cfg.occupancy_defer) void'(check_occupancy(rdata, cfg.access_edge, 1));
                 end else begin
-                  model.read_done(cfg.addr, rdata, cfg.start_edge, edge_number);
+                  model.read_done(cfg.addr, rdata, cfg.start_edge, edge_number, cfg.access_edge);
                 end
               end
             end
diff -ruN a/tb/knifefish_hrt_tb.sv b/tb/knifefish_hrt_tb.sv
--- a/tb/knifefish_hrt_tb.sv
+++ b/tb/knifefish_hrt_tb.sv
@@ -449,6 +449,7 @@
   endtask
 
   int unsigned occupancy_meet_reads = 0;
+  int unsigned busy_arranged = 0;
 
   // Distinct counts in the banks while the link holds every request, then
   // reads that meet a dispatch and a credit return of one bank, or one of them
@@ -560,6 +561,8 @@
     $display("occupancy: %0d reads checked, %0d exact after edge A-1, %0d within the model's bounds, %0d only one edge late, %0d arranged, %0d after a register-port reset with no known access edge, request edges at least %0.3f ns from a clk edge",
              env.model.occupancy_reads, env.model.occupancy_exact, env.model.occupancy_ranged, env.model.occupancy_late,
              occupancy_meet_reads, env.occupancy_unknown, env.cfg.min_margin);
+    $display("ingress busy: %0d STATUS reads checked, %0d exact after edge A-1, %0d open in the model, %0d only one edge late, %0d arranged",
+             env.model.busy_reads, env.model.busy_exact, env.model.busy_open, env.model.busy_late, busy_arranged);
     if (env.error_count == 0) $display("BENCH PASS");
     $finish;
   endtask
@@ -1147,6 +1150,10 @@
     env.link.ready_percent = 50;
     env.link.release_all(env.edge_number);
     check_quiet(1);
+
+    // INGRESS_BUSY in each stage
+    busy_restart(4);
+    busy_stages();
   endtask
 
   function automatic bit listed(logic [7:0] entry, ref logic [7:0] homes[$]);
@@ -1340,6 +1347,10 @@
     check_quiet(1);
     cfg_write(ADDR_DROP_COUNT, 32'h0);
     cfg_check(ADDR_DROP_COUNT);
+
+    // INGRESS_BUSY at its edges
+    busy_restart(4);
+    busy_edges();
   endtask
 
   // A core reset during which the requester presents a write to a range
@@ -1466,6 +1477,10 @@
     queue_mixed(60, 50, 0, 0);
     drain();
     check_quiet(1);
+
+    // Drain of release 1.6
+    busy_restart(1);
+    busy_drain();
   endtask
 
   // A register-port reset at the given cfg_clk edge of a write, then a
@@ -1587,6 +1602,10 @@
     core_reset_sweep(1);
     queue_mixed(60, 50, 0, 0);
     check_quiet(1);
+
+    // INGRESS_BUSY through resets
+    busy_restart(4);
+    busy_resets();
   endtask
 
   // Completions every cycle in the waiter's half of bank 0 while new heads
@@ -1624,6 +1643,530 @@
     cycles(100);
     env.link.release_all(env.edge_number);
     check_quiet(1);
+
+    // STATUS writes
+    busy_restart(4);
+    busy_writes();
+  endtask
+
+  // STATUS.INGRESS_BUSY (release 1.6)
+
+  // A STATUS read, at a planned cfg_clk step if given
+  task automatic status_take(output logic [31:0] data, output longint access, input longint step = -1);
+    while (env.cfg.busy()) @(posedge clk);
+    env.cfg.start_step = step;
+    cfg_read(ADDR_STATUS, data);
+    env.cfg.start_step = -1;
+    access = env.cfg.last_access;
+  endtask
+
+  task automatic busy_expect(bit expected, string when);
+    logic [31:0] data;
+    longint access;
+    status_take(data, access);
+    if (data[STATUS_INGRESS_BUSY] !== expected)
+      env.fail($sformatf("STATUS read 0x%08h %s (access edge %0d), expected INGRESS_BUSY %0d",
+                         data, when, access, expected));
+  endtask
+
+  task automatic status_expect(logic [31:0] expected, string when);
+    logic [31:0] data;
+    longint access;
+    status_take(data, access);
+    if (data !== expected)
+      env.fail($sformatf("STATUS read 0x%08h %s, expected 0x%08h", data, when, expected));
+  endtask
+
+  // A STATUS read at a planned access edge. With exact set the model must
+  // agree, which it cannot where a request waited for its bank.
+  task automatic busy_read_at(longint step, longint access, bit expected, string what, bit exact = 1);
+    logic [31:0] data;
+    longint seen;
+    status_take(data, seen, step);
+    if (seen != access || env.cfg.last_overlap)
+      env.fail($sformatf("bench: the read planned for access edge %0d was made at edge %0d", access, seen));
+    if (data[STATUS_INGRESS_BUSY] !== expected)
+      env.fail($sformatf("STATUS read 0x%08h at access edge %0d, %s: expected INGRESS_BUSY %0d, the bit after edge %0d",
+                         data, access, what, expected, access - 1));
+    if (exact && env.model.busy_value(access - 1) != int'(expected))
+      env.fail($sformatf("bench: the model has INGRESS_BUSY %s after edge %0d, %s",
+                         env.model.busy_text(access - 1), access - 1, what));
+    $display("busy: STATUS 0x%08h at access edge %0d, %s", data, access, what);
+    busy_arranged++;
+  endtask
+
+  // A request sampled ahead of a planned read
+  task automatic busy_request_before(bit local_request, int ahead, bit expected, string what);
+    longint step, access;
+    line_t line;
+    string kind;
+    drain();
+    plan_access(2, step, access);
+    if (local_request) begin
+      line = env.local_line();
+      kind = "a local";
+    end else begin
+      line = env.remote_line(env.rng.below(BANKS));
+      kind = "a remote";
+    end
+    env.mesh.push(env.make_flit(line), 0, 0, access - ahead);
+    busy_read_at(step, access, expected,
+                 $sformatf("%s request sampled at edge %0d, %s", kind, access - ahead, what));
+    if (env.mesh.last_sent != access - ahead)
+      env.fail($sformatf("bench: the request was sampled at edge %0d, not %0d", env.mesh.last_sent,
+                         access - ahead));
+  endtask
+
+  // A local request held in I2
+  task automatic busy_hold(bit behind);
+    int credits;
+    int waited;
+    credits = env.mesh.bnc_credits;
+    env.mesh.bounce_keep = 1;
+    repeat (credits) env.send(env.local_line());
+    env.send(env.local_line());
+    if (behind) env.send(env.remote_line(env.rng.below(BANKS)));
+    waited = 0;
+    while (env.mesh.bounce_kept < credits || !env.mesh.idle()) begin
+      @(posedge clk);
+      if (++waited > 2000) env.fail("bench: the bounce credits were not all used");
+    end
+    cycles(20);
+  endtask
+
+  // Kept bounce credits back
+  task automatic busy_release();
+    int kept;
+    env.mesh.bounce_keep = 0;
+    kept = env.mesh.bounce_kept;
+    for (int i = 0; i < kept; i++) env.mesh.give_bounce_credit(env.edge_number + 2 + i);
+  endtask
+
+  // A full bank held by the link
+  task automatic busy_fill_bank(int bank, ref line_t lines[$]);
+    lines.delete();
+    env.link.delay_min = 1000000;
+    env.link.delay_max = 1000000;
+    env.distinct_lines(bank, TRACKER_ENTRIES + 4, lines);
+    for (int i = 0; i < TRACKER_ENTRIES; i++) env.send(lines[i]);
+    wait_link_outstanding(env.model.outstanding.num() + TRACKER_ENTRIES, 3000);
+    wait_ingress_drained(400);
+    cycles(20);
+  endtask
+
+  // A request of the bank on the link
+  function automatic int busy_index_of_bank(int bank);
+    foreach (env.model.outstanding[i]) if (i / (1 << ENTRY_BITS) == bank) return i;
+    return -1;
+  endfunction
+
+  task automatic busy_unfill();
+    env.link.delay_min = 2;
+    env.link.delay_max = 14;
+    env.link.release_all(env.edge_number);
+    drain();
+  endtask
+
+  // Ingress path stages
+  task automatic busy_stages();
+    line_t lines[$];
+    int bank;
+    env.link.delay_min = 2;
+    env.link.delay_max = 14;
+    queue_mixed(40, 20, 2, 15);
+    drain();
+    busy_expect(0, "with the block quiet");
+
+    // Transient stages
+    busy_request_before(0, 1, 1, "in I0");
+    busy_request_before(0, 2, 1, "in the ingress buffer (I1)");
+    busy_request_before(0, 3, 1, "in I2");
+    busy_request_before(1, 1, 1, "in I0");
+    busy_request_before(1, 2, 1, "in the ingress buffer (I1)");
+    busy_request_before(1, 3, 1, "in I2");
+    busy_request_before(1, 4, 1, "in the bounce register (I3)");
+
+    // Counted at A-1
+    env.link.delay_min = 1000000;
+    env.link.delay_max = 1000000;
+    busy_request_before(0, 4, 0, "counted in TRACKER_OCCUPANCY at edge A-1");
+    bank = env.model.tracked[0].bank;
+    occupancy_expect(32'd1 << (8 * bank), "with one request on the link");
+    busy_expect(0, "with one request counted and on the link");
+    busy_unfill();
+
+    // Waiting in I2 for a full bank
+    bank = env.rng.below(BANKS);
+    busy_fill_bank(bank, lines);
+    busy_expect(0, $sformatf("with all %0d entries of bank %0d counted", TRACKER_ENTRIES, bank));
+    occupancy_expect(32'd128 << (8 * bank), "with a full bank");
+    env.send(lines[TRACKER_ENTRIES]);
+    env.send(env.local_line());
+    env.send(env.remote_line((bank + 1) % BANKS));
+    while (!env.mesh.idle()) @(posedge clk);
+    cycles(20);
+    busy_expect(1, $sformatf("with a request waiting in I2 for bank %0d", bank));
+    occupancy_expect(32'd128 << (8 * bank), "with a request waiting in I2 for a full bank");
+    busy_expect(1, $sformatf("with a request still waiting in I2 for bank %0d", bank));
+    // One entry freed
+    env.link.complete_at(index_t'(busy_index_of_bank(bank)), env.edge_number + 2);
+    while (env.model.bounce_flit.size() > 0 || env.link.outstanding() < TRACKER_ENTRIES + 1) @(posedge clk);
+    cycles(20);
+    busy_expect(0, "with the requests behind the full bank counted or bounced");
+    occupancy_expect((32'd128 << (8 * bank)) | (32'd1 << (8 * ((bank + 1) % BANKS))),
+                     "after the full bank took its waiting request");
+    busy_unfill();
+
+    // Waiting in I2 for a bounce credit
+    busy_hold(1);
+    busy_expect(1, "with a local request waiting in I2 for a bounce credit");
+    occupancy_expect(32'h0, "with a remote request behind a bounce that waits for a credit");
+    busy_expect(1, "with a local request still waiting in I2 for a bounce credit");
+    busy_release();
+    drain();
+    busy_expect(0, "once the bounce has gone");
+    check_quiet(1);
+  endtask
+
+  // Arrival and leaving edges
+  task automatic busy_edges();
+    line_t lines[$];
+    longint step, access;
+    int bank, index;
+    env.link.delay_min = 2;
+    env.link.delay_max = 14;
+
+    // Arriving at A, gone at A-1
+    busy_request_before(0, 0, 0, "arriving at edge A");
+    busy_request_before(1, 0, 0, "arriving at edge A");
+    busy_request_before(0, 4, 0, "counted at edge A-1");
+    busy_request_before(1, 5, 0, "whose bounce the mesh stop sampled at edge A-1");
+
+    // Leaving at A
+    busy_request_before(0, 3, 1, "counted at edge A");
+    busy_request_before(1, 4, 1, "whose bounce the mesh stop samples at edge A");
+
+    // One leaving and one arriving
+    drain();
+    plan_access(2, step, access);
+    env.mesh.push(env.make_flit(env.remote_line(env.rng.below(BANKS))), 0, 0, access - 3);
+    env.mesh.push(env.make_flit(env.remote_line(env.rng.below(BANKS))), 0, 0, access);
+    busy_read_at(step, access, 1, "one request counted at edge A and the next arriving at A");
+    drain();
+    plan_access(2, step, access);
+    env.mesh.push(env.make_flit(env.local_line()), 0, 0, access - 5);
+    env.mesh.push(env.make_flit(env.remote_line(env.rng.below(BANKS))), 0, 0, access);
+    busy_read_at(step, access, 0, "a bounce sampled at edge A-1 and a request arriving at A");
+    if (env.mesh.last_sent != access || env.mesh.last_bounce != access - 1)
+      env.fail("bench: the requests did not arrive and leave at the planned edges");
+
+    // Full bank freed by a completion at t, counted at t+5
+    bank = env.rng.below(BANKS);
+    busy_fill_bank(bank, lines);
+    for (int late = 0; late < 2; late++) begin
+      env.send(lines[TRACKER_ENTRIES + late]);
+      while (!env.mesh.idle()) @(posedge clk);
+      cycles(20);
+      busy_expect(1, "with a request waiting in I2 for a full bank");
+      plan_access(2, step, access);
+      index = busy_index_of_bank(bank);
+      env.link.completed_at.delete(index);
+      env.link.complete_at(index_t'(index), access - 5 - late);
+      busy_read_at(step, access, !late,
+                   $sformatf("with a request of a full bank that a completion taken at edge %0d frees",
+                             access - 5 - late), 0);
+      if (!env.link.completed_at.exists(index) || env.link.completed_at[index] != access - 5 - late)
+        env.fail($sformatf("bench: the completion of %03h was not taken at edge %0d", index, access - 5 - late));
+      while (env.link.outstanding() < TRACKER_ENTRIES) @(posedge clk);
+    end
+    busy_unfill();
+
+    // Bounce credit sampled at g, bounce at g+3
+    for (int late = 0; late < 2; late++) begin
+      busy_hold(0);
+      plan_access(2, step, access);
+      env.mesh.give_bounce_credit(access - 3 - late);
+      busy_read_at(step, access, !late,
+                   $sformatf("with a local request that a bounce credit sampled at edge %0d frees",
+                             access - 3 - late));
+      if (env.mesh.last_bounce != access - late)
+        env.fail($sformatf("bench: the bounce was sampled at edge %0d, not %0d", env.mesh.last_bounce,
+                           access - late));
+      busy_release();
+      drain();
+    end
+    check_quiet(1);
+  endtask
+
+  // Resets with requests held
+  task automatic busy_resets();
+    env.link.delay_min = 2;
+    env.link.delay_max = 14;
+    cfg_write(ADDR_STATUS, 32'h1);
+
+    // Register-port reset
+    busy_hold(1);
+    busy_expect(1, "before a register-port reset");
+    env.cfg.reset_hold = 4;
+    while (!env.cfg.in_reset) @(posedge clk);
+    env.cfg.push(0, ADDR_STATUS, env.rng.next());
+    while (env.cfg.busy()) @(posedge clk);
+    if (env.cfg.last_read !== 32'h2)
+      env.fail($sformatf("STATUS read 0x%08h in the first access after a register-port reset, expected 0x00000002",
+                         env.cfg.last_read));
+    busy_expect(1, "after a register-port reset");
+    busy_release();
+    drain();
+    busy_expect(0, "once the held requests have gone");
+
+    // Core reset
+    busy_hold(1);
+    busy_expect(1, "before a core reset");
+    env.mesh.bounce_keep = 0;
+    env.start_core_reset(4, 2);
+    while (!env.reset_low) @(posedge clk);
+    env.cfg.push(0, ADDR_STATUS, env.rng.next());
+    while (env.reset_low || env.cfg.busy()) @(posedge clk);
+    if (env.cfg.last_read !== 32'h1)
+      env.fail($sformatf("STATUS read 0x%08h in the first access after a core reset, expected 0x00000001",
+                         env.cfg.last_read));
+    setup(0);
+    busy_expect(0, "after a core reset with INGRESS_ENABLE set again");
+    queue_mixed(20, 50, 0, 0);
+    drain();
+
+    // Both resets, overlapping
+    for (int round = 0; round < 2; round++) begin
+      longint core_first;
+      busy_hold(1);
+      busy_expect(1, "before both resets");
+      env.mesh.bounce_keep = 0;
+      core_first = env.f_edge;
+      env.cfg.reset_hold = round == 0 ? 8 : 4;
+      while (!env.cfg.in_reset) @(posedge clk);
+      env.start_core_reset(round == 0 ? 4 : 60, 2);
+      while (env.f_edge == core_first) @(posedge clk);
+      env.cfg.push(0, ADDR_STATUS, env.rng.next());
+      while (env.reset_low || env.cfg.busy()) @(posedge clk);
+      if (env.cfg.last_read !== 32'h1)
+        env.fail($sformatf("STATUS read 0x%08h in the first access after both resets, expected 0x00000001",
+                           env.cfg.last_read));
+      setup(0);
+      busy_expect(0, "after both resets with INGRESS_ENABLE set again");
+      queue_mixed(20, 50, 0, 0);
+      drain();
+    end
+    check_quiet(1);
+  endtask
+
+  // STATUS writes
+  task automatic busy_writes();
+    status_expect(32'h1, "after power-up or both resets");
+    cfg_write(ADDR_STATUS, 32'h2);
+    status_expect(32'h1, "after a write of 1 to bit 1 and 0 to bit 0");
+    cfg_write(ADDR_STATUS, 32'hFFFF_FFFE);
+    status_expect(32'h1, "after a write of 0xFFFFFFFE");
+
+    busy_hold(1);
+    status_expect(32'h3, "with a local request held in I2");
+    cfg_write(ADDR_STATUS, 32'h0);
+    status_expect(32'h3, "after a write of 0 while the bit is 1");
+    cfg_write(ADDR_STATUS, 32'h2);
+    status_expect(32'h3, "after a write of 1 to bit 1 while it is 1");
+    cfg_write(ADDR_STATUS, 32'h1);
+    status_expect(32'h2, "after a write of 1 to bit 0 and 0 to bit 1");
+    cfg_write(ADDR_STATUS, 32'hFFFF_FFFD);
+    status_expect(32'h2, "after a write of 0xFFFFFFFD");
+    busy_release();
+    drain();
+    status_expect(32'h0, "once the held requests have gone");
+    cfg_write(ADDR_STATUS, 32'h2);
+    status_expect(32'h0, "after a write of 1 to bit 1 while it is 0");
+    cfg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    status_expect(32'h0, "after a write of 0xFFFFFFFF");
+
+    // After a core reset
+    core_reset(4);
+    status_expect(32'h1, "in the first access after a core reset");
+    cfg_write(ADDR_STATUS, 32'h2);
+    status_expect(32'h1, "after a core reset and a write of 1 to bit 1");
+    setup(0);
+    busy_hold(1);
+    cfg_write(ADDR_STATUS, 32'hFFFF_FFFE);
+    status_expect(32'h3, "after a core reset and a write of 0xFFFFFFFE");
+    cfg_write(ADDR_STATUS, 32'h3);
+    status_expect(32'h2, "after a write of 0x3");
+    busy_release();
+    drain();
+    check_quiet(1);
+  endtask
+
+  // Review row E1-1. A mesh stop that grants its one bounce credit back 200
+  // cycles late keeps a remote request waiting behind local ones long after
+  // TRACKER_OCCUPANCY reads 0. The drain procedure of release 1.6 waits for
+  // it, where the wait of release 1.5 for a prompt mesh stop does not.
+  task automatic busy_drain();
+    logic [31:0] data;
+    longint access, old_access;
+    bit overlap;
+    int reads;
+    hrt_request last;
+    line_t last_line;
+    int unsigned sent_from, answered_from, bounced_from, drops_from;
+    int unsigned sent, answered, bounced;
+    sent_from = env.mesh.sent_total;
+    answered_from = env.model.responses_total;
+    bounced_from = env.model.bounces_total;
+    drops_from = env.model.drops_total;
+    env.mesh.bounce_late = 200;
+    env.link.delay_min = 2;
+    env.link.delay_max = 14;
+    env.link.ready_percent = 80;
+    queue_mixed(120, 0, 2, 15);
+    wait_ingress_drained(4000);
+
+    // Last eight flits on held credits
+    env.mesh.offer_percent = 0;
+    for (int i = 0; i < 4; i++) env.send(env.remote_line(env.rng.below(BANKS)));
+    for (int i = 0; i < 3; i++) env.send(env.local_line());
+    last_line = env.remote_line(env.rng.below(BANKS));
+    env.send(last_line);
+
+    // 1. INGRESS_ENABLE cleared, PORT_ID kept
+    enable_ingress(0);
+
+    // 2. Held credits used
+    env.mesh.offer_percent = 100;
+    while (!env.mesh.idle()) @(posedge clk);
+    env.mesh.give_up();
+    last = null;
+    foreach (env.model.tracked[i]) if (env.model.tracked[i].line == last_line) last = env.model.tracked[i];
+    if (last == null) env.fail("bench: the last request was not taken");
+
+    // Old wait and reads, which miss the last request
+    wait_edge(env.mesh.last_sent + 17);
+    reads = 0;
+    do begin
+      occupancy_take(data, old_access, overlap);
+      if (!overlap) void'(env.check_occupancy(data, old_access, 1));
+      if (++reads > 20) env.fail("drain: TRACKER_OCCUPANCY did not read 0 under the wait of release 1.5");
+    end while (data !== 32'h0);
+    if (last.sent || last.arrival >= old_access - 1)
+      env.fail("bench: the old drain did not meet a request waiting in the ingress path");
+    $display("drain: TRACKER_OCCUPANCY read 0 at access edge %0d, with the request sampled at edge %0d neither counted nor answered: %s",
+             old_access, last.arrival, env.model.pending_text());
+
+    // 3. STATUS until INGRESS_BUSY is 0
+    reads = 0;
+    do begin
+      status_take(data, access);
+      if (reads == 0 && data[STATUS_INGRESS_BUSY] !== 1'b1)
+        env.fail($sformatf("drain: STATUS read 0x%08h at access edge %0d while the request sampled at edge %0d waits in the ingress path",
+                           data, access, last.arrival));
+      $display("drain: STATUS 0x%08h at access edge %0d", data, access);
+      if (++reads > 40) env.fail("drain: INGRESS_BUSY did not fall");
+    end while (data[STATUS_INGRESS_BUSY] !== 1'b0);
+    busy_expect(0, "after it read 0 with no ingress credit out");
+
+    // 4. TRACKER_OCCUPANCY until every field is 0
+    reads = 0;
+    do begin
+      occupancy_take(data, access, overlap);
+      if (!overlap) void'(env.check_occupancy(data, access, 1));
+      $display("drain: TRACKER_OCCUPANCY 0x%08h at access edge %0d", data, access);
+      if (++reads > 40) env.fail("drain: TRACKER_OCCUPANCY did not reach 0");
+    end while (data !== 32'h0);
+
+    // Nothing lost
+    sent = env.mesh.sent_total - sent_from;
+    answered = env.model.responses_total - answered_from;
+    bounced = env.model.bounces_total - bounced_from;
+    if (!env.model.idle() || env.link.outstanding() != 0 || sent != answered + bounced)
+      env.fail($sformatf("drain: at the core reset %0d requests sent, %0d answered and %0d bounced: %s, link layer holds %0d",
+                         sent, answered, bounced, env.model.pending_text(), env.link.outstanding()));
+    if (env.model.busy_value(old_access - 1) != 1)
+      env.fail("bench: the model does not hold the request in the ingress path at the old drain's read");
+    $display("drain: %0d requests sent, %0d answered and %0d bounced before the core reset",
+             sent, answered, bounced);
+
+    env.mesh.bnc_credits = 4;
+    env.mesh.bounce_late = 0;
+    core_reset(4);
+    after_core_reset();
+    if (env.model.drops_total != drops_from) env.fail("drain: a completion came after the drained core reset");
+    queue_mixed(40, 50, 0, 0);
+    check_quiet(1);
+  endtask
+
+  // Agents as a busy check starts them. The credits only take effect at
+  // the next core reset, so set them before it.
+  task automatic busy_agents(int bounce_credits);
+    env.mesh.rsp_credits = 10;
+    env.mesh.bnc_credits = bounce_credits;
+    env.mesh.return_delay_max = 0;
+    env.mesh.offer_percent = 100;
+    env.mesh.bounce_late = 0;
+    env.mesh.bounce_keep = 0;
+    env.link.ready_percent = 100;
+    env.link.delay_min = 2;
+    env.link.delay_max = 16;
+    env.link.hold = 0;
+    env.link.duplicate_percent = 0;
+    env.model.starvation_bound = 0;
+  endtask
+
+  // Power-up and setup again in mid-run. The core reset outlasts the
+  // register-port reset, so STATUS reads 0x1 as after power-up. The home map
+  // keeps the entries written at the start of the run, so only the ranges
+  // and CONTROL are written again.
+  task automatic busy_restart(int bounce_credits);
+    longint core_first;
+    drain();
+    busy_agents(bounce_credits);
+    while (env.cfg.busy()) @(posedge clk);
+    core_first = env.f_edge;
+    env.cfg.reset_hold = 4;
+    env.start_core_reset(60, 0);
+    while (env.f_edge == core_first || env.in_core_reset()) @(posedge clk);
+    cycles(4);
+    cfg_check(ADDR_STATUS);
+    setup(0);
+  endtask
+
+  // Stand-alone runs
+  task automatic test_busy_drain();
+    busy_agents(1);
+    power_up();
+    setup();
+    busy_drain();
+  endtask
+
+  task automatic test_busy_stages();
+    busy_agents(4);
+    power_up();
+    setup();
+    busy_stages();
+  endtask
+
+  task automatic test_busy_edges();
+    busy_agents(4);
+    power_up();
+    setup();
+    busy_edges();
+  endtask
+
+  task automatic test_busy_resets();
+    busy_agents(4);
+    power_up();
+    setup();
+    busy_resets();
+  endtask
+
+  task automatic test_busy_writes();
+    busy_agents(4);
+    power_up();
+    setup();
+    busy_writes();
   endtask
 
   initial begin
@@ -1644,6 +2187,11 @@
       "cfg_reset": test_cfg_reset();
       "both_resets": test_both_resets();
       "starvation": test_starvation();
+      "busy_drain": test_busy_drain();
+      "busy_stages": test_busy_stages();
+      "busy_edges": test_busy_edges();
+      "busy_resets": test_busy_resets();
+      "busy_writes": test_busy_writes();
       "test_mode": begin
         env.test_mode = 1;
         env.reset_edges = 2;
