Release 1.5: testbench checks of the core reset that asserts at once, applied
by make after eco/reset_1_5.patch.

The bench now counts F from the fall of rst_n and checks that link_cpl_ready
is low 10 ps after the fall and while rst_n stays low, and that the other four
control outputs are low from edge F+1 (F+2 at power-up) to E3, or to E1 with
test_mode at 1. rst_n falls at the bench's falling-edge step or at a random
time in the cycle, and rises at a random time too. In those resets the mesh
stop and the link layer still drive edge F, with a completion on offer that
must not be taken. test=core_reset starts from both resets at their minimum
length, presents a write during a core reset that must land once the core
has left reset, and sweeps a core reset over every cfg_clk cycle of a write.
test=both_resets sweeps both resets together in the same way. The model
keeps its count of range writes in flight across a core reset.

rst_n also starts high and falls 0.1 ns into the run, before the first clk
edge, so that the simulated clear of the core reset sees an edge as the
pin's level clears it in silicon (review row R5-3). A file of checks bound
into the RTL, and so left out of the netlists' runs, holds the header
stores' and the link queue's enables at 0 at every falling clk edge while
their reset is high, and the home map's enable, write enable and address
to change only in the time step of a rising clk edge.

A home-map write that a core reset meets must land, since the reset cuts
none of its accesses. Only a register-port reset leaves it open. The first
mid-traffic core reset of test=core_reset comes three cycles after a stall
of the link ends, while the link queue drains, so that its macros are read
and written around F.


diff -ruN a/model/hrt_model.sv b/model/hrt_model.sv
--- a/model/hrt_model.sv
+++ b/model/hrt_model.sv
@@ -224,6 +224,7 @@
       occupancy_exact = 0;
       occupancy_ranged = 0;
       occupancy_late = 0;
+      range_writes_open = 0;
       clear_core(0);
     endfunction
 
@@ -235,7 +236,6 @@
     function void clear_core(longint e2);
       foreach (range_word[i]) range_word[i] = '0;
       range_enable = '0;
-      range_writes_open = 0;
       drop_low = 0;
       drop_high = 0;
       tracked.delete();
diff -ruN a/tb/hrt_reset_checks.sv b/tb/hrt_reset_checks.sv
--- a/tb/hrt_reset_checks.sv
+++ b/tb/hrt_reset_checks.sv
@@ -0,0 +1,75 @@
+// Memory enables held off while the reset is high, and the home map's pins
+// moving only at clk edges, bound into the RTL only
+
+module hrt_store_reset_check (
+  input logic       clk,
+  input logic       rst,
+  input logic [1:0] read_enable,
+  input logic [1:0] write_enable
+);
+
+  // Checked at the falling edge, where every value of the cycle has settled.
+  always @(negedge clk) begin
+    if (rst === 1'b1 && (read_enable !== 2'b00 || write_enable !== 2'b00))
+      $error("header store enabled while the tracker's reset is high: read %b, write %b",
+             read_enable, write_enable);
+  end
+
+endmodule
+
+module hrt_queue_reset_check (
+  input logic clk,
+  input logic rst,
+  input logic read_enable,
+  input logic write_enable
+);
+
+  always @(negedge clk) begin
+    if (rst === 1'b1 && (read_enable !== 1'b0 || write_enable !== 1'b0))
+      $error("link queue enabled while its reset is high: read %b, write %b", read_enable, write_enable);
+  end
+
+endmodule
+
+module hrt_map_pin_check (
+  input logic       clk,
+  input logic       enable,
+  input logic       write_enable,
+  input logic [7:0] address
+);
+
+  realtime edge_time = 0.0;
+
+  always @(posedge clk) edge_time = $realtime;
+
+  // The core reset asserts between edges and must not disturb the home map,
+  // so its pins may change only in the time step of a rising clk edge. Any
+  // other change is a path from the reset pin that static timing cannot see.
+  always @(enable or write_enable or address) begin
+    if ($realtime > 0.0 && $realtime != edge_time)
+      $error("home map pins moved between clk edges: enable %b, write %b, address %h",
+             enable, write_enable, address);
+  end
+
+endmodule
+
+bind hrt_tracker hrt_store_reset_check u_store_reset_check (
+  .clk(clk),
+  .rst(rst),
+  .read_enable(store_read_enable),
+  .write_enable(store_write_enable)
+);
+
+bind hrt_egress_queue hrt_queue_reset_check u_queue_reset_check (
+  .clk(clk),
+  .rst(rst),
+  .read_enable(macro_read),
+  .write_enable(macro_write)
+);
+
+bind hrt_egress hrt_map_pin_check u_map_pin_check (
+  .clk(clk),
+  .enable(map_enable),
+  .write_enable(map_write_enable),
+  .address(map_lookup_address)
+);
diff -ruN a/tb/hrt_tb_pkg.sv b/tb/hrt_tb_pkg.sv
--- a/tb/hrt_tb_pkg.sv
+++ b/tb/hrt_tb_pkg.sv
@@ -15,7 +15,6 @@
   } core_outputs_t;
 
   typedef struct {
-    logic rst_n;
     logic mesh_req_valid;
     logic [MESH_FLIT_BITS-1:0] mesh_req_flit;
     logic mesh_bnc_credit;
@@ -380,6 +379,7 @@
     int last_length = 0;
     int last_total = 0;
     int reset_after_start;
+    int core_reset_after_start;
 
     longint cfg_edge;
     int reset_hold;
@@ -417,6 +417,7 @@
       reset_end = -100;
       in_reset = 0;
       reset_after_start = -1;
+      core_reset_after_start = -1;
     endfunction
 
     function void push(bit write, int addr, logic [31:0] data);
@@ -447,15 +448,34 @@
     longint watchdog_edges;
     int error_count;
 
-    // Core reset timeline. The core is in reset from edge F + reset_edges
-    // and leaves it at edge E0 + reset_edges. reset_edges is 4 in functional
-    // mode and 2 with test_mode at 1, where the pins drive the resets.
+    // Core reset timeline. F is the first edge after rst_n falls, and the
+    // core is cleared from F on. E0 is the first edge that samples rst_n
+    // high again, and the core leaves reset at edge E0 + reset_edges.
+    // reset_edges is 4 in functional mode and 2 with test_mode at 1, where
+    // the pins drive the resets. rst_n falls before the first edge, so F of
+    // the power-up reset is the edge before the first step. powered_up is
+    // set once that reset has ended.
     int reset_hold;
     longint f_edge, e0_edge;
     bit reset_low;
+    bit powered_up;
     bit test_mode;
     int reset_edges;
 
+    // Where rst_n moves, in clk periods after the step that starts the
+    // reset or ends it (0 is the step at the falling edge itself). A fall
+    // later than the rising edge makes the next edge F. With agents_at_fall
+    // set, the mesh stop and the link layer drive edge F as usual, since
+    // they see rst_n only at that edge. The module reads fall_delay and
+    // rise_delay after each step and moves the pin.
+    hrt_random phase_random;
+    real fall_offset, rise_offset;
+    bit agents_at_fall;
+    longint fall_edge;
+    real fall_delay, rise_delay;
+    int unsigned resets_at_phase[3];
+    int unsigned falls_after_ready, completions_refused, flits_at_fall, requests_at_fall;
+
     // Link request stability
     bit link_waiting;
     link_flit_t link_flit_before;
@@ -472,6 +492,7 @@
     function new(int seed);
       rng = new(seed);
       occupancy_random = new(seed + 7919);
+      phase_random = new(seed + 104729);
       model = new();
       mesh = new(rng);
       link = new(rng);
@@ -480,9 +501,21 @@
       watchdog_edges = 30000;
       error_count = 0;
       reset_hold = 0;
-      f_edge = FAR;
+      f_edge = -1;
       e0_edge = FAR;
-      reset_low = 0;
+      reset_low = 1;
+      powered_up = 0;
+      fall_offset = 0;
+      rise_offset = 0;
+      agents_at_fall = 0;
+      fall_edge = FAR;
+      fall_delay = -1;
+      rise_delay = -1;
+      foreach (resets_at_phase[i]) resets_at_phase[i] = 0;
+      falls_after_ready = 0;
+      completions_refused = 0;
+      flits_at_fall = 0;
+      requests_at_fall = 0;
       test_mode = 0;
       reset_edges = 4;
       link_waiting = 0;
@@ -514,42 +547,100 @@
       return reset_low || edge_number < e0_edge + reset_edges;
     endfunction
 
+    // A core reset of hold edges. kind 0: rst_n falls at the step, and the
+    // mesh stop and the link layer drive nothing from F on. kind 1: the same
+    // fall, but both drive edge F. kind 2: rst_n falls and rises at random
+    // times in the cycle, and both drive edge F.
+    function void start_core_reset(int hold, int kind);
+      real offset;
+      if (reset_low || reset_hold > 0) return;
+      reset_hold = hold;
+      fall_offset = 0;
+      rise_offset = 0;
+      agents_at_fall = kind > 0;
+      if (kind == 2) begin
+        // Clear of both clock edges by 5% of the period
+        offset = 0.03 + 0.42 * real'(phase_random.below(1000)) / 1000.0;
+        fall_offset = phase_random.chance(50) ? offset : offset + 0.52;
+        rise_offset = 0.45 * real'(phase_random.below(1000)) / 1000.0;
+      end
+      resets_at_phase[kind]++;
+    endfunction
+
     // Core clock cycle
 
     function core_inputs_t core_step(core_outputs_t outputs);
       core_inputs_t pins;
+      core_outputs_t cpl_refused;
       bit active;
+      bit at_fall;
       longint x;
       x = edge_number;
       if (x > watchdog_edges) fail("watchdog: the run did not finish");
 
-      // Reset pin
-      if (reset_hold > 0 && !reset_low) begin
+      // Reset pin: a fall in this cycle, at the step or after it
+      fall_delay = -1;
+      rise_delay = -1;
+      if (reset_hold > 0 && !reset_low && fall_edge == FAR) begin
+        fall_delay = fall_offset;
+        fall_edge = fall_offset < 0.5 ? x : x + 1;
+        fall_offset = 0;
+        if (outputs.link_cpl_ready === 1'b1) falls_after_ready++;
+      end
+      at_fall = 0;
+      if (x == fall_edge) begin
         reset_low = 1;
         f_edge = x;
         e0_edge = FAR;
-        mesh.reset_fall();
-        link.reset_fall();
-        link_waiting = 0;
+        fall_edge = FAR;
+        at_fall = agents_at_fall;
+        if (!at_fall) begin
+          mesh.reset_fall();
+          link.reset_fall();
+          link_waiting = 0;
+        end
       end
       if (reset_low && x == f_edge + reset_hold) begin
         reset_low = 0;
         reset_hold = 0;
         e0_edge = x;
+        rise_delay = rise_offset;
+        rise_offset = 0;
+        powered_up = 1;
         model.core_reset(f_edge, e0_edge, reset_edges);
         mesh.reset_rise(e0_edge + reset_edges - 2);
       end
-      pins.rst_n = !reset_low;
       active = x >= e0_edge + reset_edges && !reset_low;
 
-      // Mesh stop and link layer
-      mesh.drive(x, active, pins);
-      link.drive(x, active, pins);
+      // Mesh stop and link layer. At edge F the link layer offers its next
+      // completion early, so that the reset meets one.
+      if (at_fall && !link.hold && link.pending_due.size() > 0 && link.pending_due[0] > x)
+        link.pending_due[0] = x;
+      mesh.drive(x, active || at_fall, pins);
+      link.drive(x, active || at_fall, pins);
       hold_link(outputs, pins);
 
       check_edge(x, active, pins, outputs);
-      mesh.observe(x, active, outputs);
-      link.observe(x, active, pins, outputs);
+      if (at_fall) begin
+        // Edge F: a flit or a mesh output presented before the fall may be
+        // taken here and is lost with the reset, but no completion is taken,
+        // since link_cpl_ready is low from the fall (checked in the module).
+        // The completion on offer is offered again after the reset.
+        cpl_refused = outputs;
+        cpl_refused.link_cpl_ready = 0;
+        if (pins.link_cpl_valid) completions_refused++;
+        if (pins.mesh_req_valid) flits_at_fall++;
+        if (outputs.link_req_valid === 1'b1 && pins.link_req_ready) requests_at_fall++;
+        mesh.observe(x, 1, outputs);
+        link.observe(x, 1, pins, cpl_refused);
+        mesh.reset_fall();
+        link.reset_fall();
+        link_waiting = 0;
+        agents_at_fall = 0;
+      end else begin
+        mesh.observe(x, active, outputs);
+        link.observe(x, active, pins, outputs);
+      end
       edge_number++;
       return pins;
     endfunction
@@ -568,12 +659,18 @@
     function void check_edge(longint x, bit active, core_inputs_t pins, core_outputs_t outputs);
       bit ready;
 
-      // Outputs held low in core reset, from F+5 to E3 in functional mode
-      if (x >= f_edge + reset_edges + 1 && x <= e0_edge + reset_edges - 1) begin
+      // Outputs held low in core reset, from F+1 to E3 in functional mode
+      // and to E1 with test_mode at 1. From a random start state the set of
+      // rst_partition and rst_core can be low from time 0 and see no edge
+      // when rst_n falls, so the simulated reset may act only at the first
+      // edge, and at power-up the check starts at F+2.
+      if (x >= f_edge + (powered_up ? 1 : 2) && x <= e0_edge + reset_edges - 1) begin
         if (outputs.mesh_req_credit !== 1'b0 || outputs.mesh_bnc_valid !== 1'b0 ||
             outputs.mesh_rsp_valid !== 1'b0 || outputs.link_req_valid !== 1'b0 ||
             outputs.link_cpl_ready !== 1'b0)
-          fail($sformatf("output not low in core reset (F at edge %0d)", f_edge));
+          fail($sformatf("output not low in core reset (F at edge %0d): mesh_req_credit %b mesh_bnc_valid %b mesh_rsp_valid %b link_req_valid %b link_cpl_ready %b",
+                         f_edge, outputs.mesh_req_credit, outputs.mesh_bnc_valid, outputs.mesh_rsp_valid,
+                         outputs.link_req_valid, outputs.link_cpl_ready));
       end
 
       // Credits counted from E2 in functional mode, before the core leaves reset
@@ -628,6 +725,13 @@
         cfg.reset_hold = 4;
         cfg.reset_after_start = -1;
       end
+      // A core reset at a set edge of a transfer, at a random time in the
+      // next clk cycle
+      if (cfg.core_reset_after_start >= 0 && cfg.state != CFG_IDLE &&
+          cfg.wait_edges == cfg.core_reset_after_start) begin
+        start_core_reset(4, 2);
+        cfg.core_reset_after_start = -1;
+      end
       if (cfg.reset_hold > 0 && !cfg.in_reset) begin
         cfg.in_reset = 1;
         cfg.resets_total++;
@@ -688,7 +792,10 @@
             cfg.last_overlap = f_edge != FAR && cfg.start_edge <= e0_edge + 4 && edge_number >= f_edge;
             if (cfg.write) begin
               if (rdata !== '0) fail($sformatf("cfg_rdata %08h during a write acknowledge", rdata));
-              uncertain = f_edge != FAR && cfg.start_edge < f_edge && edge_number >= f_edge;
+              // A core reset that meets the write clears the registers it
+              // clears, and the write may then be lost. A home-map write
+              // always lands, since the reset cuts none of its accesses.
+              uncertain = cfg.addr >= HOME_MAP_ENTRIES && cfg.start_edge < f_edge && edge_number >= f_edge;
               model.write_done(cfg.addr, cfg.data, cfg.start_edge, edge_number, uncertain);
             end else begin
               cfg.last_read = rdata;
@@ -718,6 +825,10 @@
               cfg.reset_hold = 4;
               cfg.reset_after_start = -1;
             end
+            if (cfg.core_reset_after_start >= 0) begin
+              start_core_reset(4, 2);
+              cfg.core_reset_after_start = -1;
+            end
           end
           cfg.wait_edges++;
           if (cfg.wait_edges > 400) fail("cfg_ack did not fall after the request was dropped");
diff -ruN a/tb/knifefish_hrt_tb.sv b/tb/knifefish_hrt_tb.sv
--- a/tb/knifefish_hrt_tb.sv
+++ b/tb/knifefish_hrt_tb.sv
@@ -31,7 +31,11 @@
   end
 
   // Design
-  logic rst_n = 0;
+  // rst_n starts high and falls before the first clk edge, so that the
+  // simulated clear of the core reset sees an edge, as the pin's low level
+  // clears it from power-up in silicon.
+  logic rst_n = 1;
+  initial #0.1 rst_n = 0;
   logic mesh_req_valid = 0;
   logic [MESH_FLIT_BITS-1:0] mesh_req_flit = '0;
   logic mesh_req_credit;
@@ -131,7 +135,8 @@
                                                link_req_valid, link_cpl_ready}))
         else env.fail("unknown value on a control output");
       inputs = env.core_step(outputs);
-      rst_n = inputs.rst_n;
+      if (env.fall_delay >= 0.0) move_reset(1'b0, env.fall_delay * period_ns);
+      if (env.rise_delay >= 0.0) move_reset(1'b1, env.rise_delay * period_ns);
       mesh_req_valid = inputs.mesh_req_valid;
       mesh_req_flit = inputs.mesh_req_flit;
       mesh_bnc_credit = inputs.mesh_bnc_credit;
@@ -143,6 +148,48 @@
     end
   end
 
+  // rst_n moves at the step or later in the cycle
+  task automatic move_reset(logic level, real delay);
+    if (delay == 0.0) begin
+      rst_n = level;
+    end else begin
+      fork
+        begin
+          #(delay);
+          rst_n = level;
+        end
+      join_none
+    end
+  endtask
+
+  // link_cpl_ready is low from the fall of rst_n, so no completion is taken
+  // at edge F. The 10 ps only let the zero-delay logic settle. The steps
+  // check it from edge F+1 to E3 with the other outputs. These checks start
+  // with the first reset after power-up, since from a random start state
+  // the fall at power-up need not set the core reset (see check_edge).
+  realtime reset_fall_time = -1;
+  int unsigned ready_checks = 0;
+
+  always @(negedge rst_n) begin
+    if (env != null && env.powered_up) begin
+      reset_fall_time = $realtime;
+      #0.01;
+      if (rst_n === 1'b0) begin
+        ready_checks++;
+        if (link_cpl_ready !== 1'b0)
+          env.fail($sformatf("link_cpl_ready %b 10 ps after rst_n fell at %0.3f ns", link_cpl_ready,
+                             reset_fall_time));
+      end
+    end
+  end
+
+  always @(link_cpl_ready) begin
+    if (env != null && reset_fall_time >= 0 && rst_n === 1'b0 && $realtime > reset_fall_time + 0.01 &&
+        link_cpl_ready !== 1'b0)
+      env.fail($sformatf("link_cpl_ready %b while rst_n is low (fell at %0.3f ns)", link_cpl_ready,
+                         reset_fall_time));
+  end
+
   // Register-port cycle
   always @(negedge cfg_clk) begin
     cfg_inputs_t inputs;
@@ -190,17 +237,19 @@
   endtask
 
   // Both resets from power-up; the register port leaves reset first, so
-  // STATUS.CORE_RESET reads 1 afterwards
-  task automatic power_up();
-    env.reset_hold = 120;
-    env.cfg.reset_hold = 6;
+  // STATUS.CORE_RESET reads 1 afterwards. With shortest set, both resets
+  // have their minimum length instead: rst_n low for 4 clk edges, and the
+  // register port then leaves reset last.
+  task automatic power_up(bit shortest = 0);
+    env.reset_hold = shortest ? 4 : 121;
+    env.cfg.reset_hold = shortest ? 4 : 6;
     while (env.in_core_reset()) @(posedge clk);
     cycles(4);
     cfg_check(ADDR_STATUS);
   endtask
 
-  task automatic core_reset(int hold);
-    env.reset_hold = hold;
+  task automatic core_reset(int hold, int kind = 0);
+    env.start_core_reset(hold, kind);
     while (!env.reset_low) @(posedge clk);
     while (env.reset_low) @(posedge clk);
   endtask
@@ -504,6 +553,10 @@
              env.model.longest_wait, env.model.responses_total, env.model.bounces_total,
              env.model.drops_total, env.model.checked_drops, env.model.open_total,
              env.model.open_answered, env.cfg.done_total, env.cfg.resets_total);
+    if (env.resets_at_phase.sum() > 0)
+      $display("core resets: %0d at the falling edge, %0d at the falling edge with traffic at F, %0d at a random time in the cycle; link_cpl_ready seen low after %0d falls of rst_n, high at the step before %0d of them; at F %0d completions offered and not taken, %0d flits sent and %0d link requests taken, all lost",
+             env.resets_at_phase[0], env.resets_at_phase[1], env.resets_at_phase[2], ready_checks,
+             env.falls_after_ready, env.completions_refused, env.flits_at_fall, env.requests_at_fall);
     $display("occupancy: %0d reads checked, %0d exact after edge A-1, %0d within the model's bounds, %0d only one edge late, %0d arranged, %0d after a register-port reset with no known access edge, request edges at least %0.3f ns from a clk edge",
              env.model.occupancy_reads, env.model.occupancy_exact, env.model.occupancy_ranged, env.model.occupancy_late,
              occupancy_meet_reads, env.occupancy_unknown, env.cfg.min_margin);
@@ -1289,12 +1342,27 @@
     cfg_check(ADDR_DROP_COUNT);
   endtask
 
+  // A core reset during which the requester presents a write to a range
+  // register. The block must make it once the core has left reset, so
+  // after_core_reset reads it back. The write is presented at F+1, and
+  // the reset is long enough that its request reaches the clk half before
+  // E0 at every phase of cfg_clk.
+  localparam int ADDR_WRITTEN_IN_RESET = ADDR_RANGE + 4 * 12;
+
+  task automatic core_reset_with_write(int hold, int kind);
+    env.start_core_reset(hold, kind);
+    while (!env.reset_low) @(posedge clk);
+    env.cfg.push(1, ADDR_WRITTEN_IN_RESET, env.phase_random.next());
+    while (env.reset_low) @(posedge clk);
+  endtask
+
   // After a core reset: an access at once, late completions dropped and
   // counted, no ingress credit until INGRESS_ENABLE, then traffic again
-  task automatic after_core_reset();
+  task automatic after_core_reset(bit written_in_reset = 0);
     int waited;
     // The first access after the core reset: every field reads 0
     occupancy_expect(32'h0, "in the first access after a core reset");
+    if (written_in_reset) cfg_check(ADDR_WRITTEN_IN_RESET);
     cfg_write(ADDR_RANGE + 4 * 9 + 2, env.rng.next());
     cfg_check(ADDR_RANGE + 4 * 9 + 2);
     cfg_check(ADDR_STATUS);
@@ -1313,6 +1381,44 @@
     setup(0);
   endtask
 
+  // A core reset of minimum length at the given cfg_clk edge of a write, at
+  // a random time in the clk cycle after that edge, and with together set a
+  // register-port reset at that cfg_clk edge too. The write goes to the home
+  // map, where it must land unless the register-port reset abandons it, or
+  // to CONTROL (INGRESS_ENABLE 0, a new PORT_ID), where it may be lost. Its
+  // read-back is the first access after the resets.
+  task automatic core_reset_in_write(int position, bit together);
+    int addr;
+    logic [31:0] data;
+    longint f_before;
+    while (env.cfg.busy()) @(posedge clk);
+    f_before = env.f_edge;
+    addr = position % 2 == 0 ? 8'hF4 : ADDR_CONTROL;
+    data = position % 2 == 0 ? 32'(env.rng.next()) : {24'd0, 4'(env.rng.next()), 4'd0};
+    env.cfg.core_reset_after_start = position;
+    if (together) env.cfg.reset_after_start = position;
+    env.cfg.push(1, addr, data);
+    while (env.f_edge == f_before || env.in_core_reset() || env.cfg.in_reset || env.cfg.busy())
+      @(posedge clk);
+    cfg_check(addr);
+  endtask
+
+  // The sweep over every cfg_clk cycle of a write, with no traffic. The
+  // ranges and the ingress are set up again afterwards.
+  task automatic core_reset_sweep(bit together);
+    int length;
+    string resets;
+    cfg_write(8'hF4, env.rng.next());
+    length = env.cfg.last_total;
+    resets = together ? "a core reset and a register-port reset" : "a core reset";
+    $display("sweep: %s at each of %0d cfg_clk edges of a write, from edge %0d", resets, length + 1,
+             env.edge_number);
+    for (int k = 0; k <= length; k++) core_reset_in_write(k, together);
+    cfg_check(ADDR_STATUS);
+    cfg_write(ADDR_STATUS, 32'h1);
+    setup(0);
+  endtask
+
   task automatic pick_reset_credits();
     env.mesh.rsp_credits = env.rng.between(2, 10);
     env.mesh.bnc_credits = env.rng.between(1, 4);
@@ -1322,7 +1428,7 @@
     env.link.delay_min = 20;
     env.link.delay_max = 90;
     env.link.ready_percent = 80;
-    power_up();
+    power_up(1);
     setup();
     for (int round = 0; round < 3; round++) begin
       int unsigned drops;
@@ -1336,12 +1442,25 @@
         env.cfg.push(1, 8'hF7, env.rng.next());
         cycles(env.rng.between(2, 12));
       end
-      core_reset(4);
-      after_core_reset();
+      // The first round comes while the link queue drains after a stall of
+      // the link, so the queue's macros are read and written around F
+      if (round == 0) begin
+        env.link.ready_percent = 0;
+        cycles(40);
+        env.link.ready_percent = 100;
+        cycles(3);
+      end
+      // rst_n falls at the falling edge with traffic at F, then twice at a
+      // random time in the cycle, once in a longer reset that a write meets
+      if (round == 1) core_reset_with_write(24, 2);
+      else core_reset(4, round == 0 ? 1 : 2);
+      env.link.ready_percent = 80;
+      after_core_reset(round == 1);
       if (env.model.drops_total == drops) env.fail("no completion arrived late to be dropped");
       queue_mixed(60, 50, 0, 0);
       drain();
     end
+    core_reset_sweep(0);
     // A planned core reset after the drain procedure of the interface
     drain_before_reset();
     queue_mixed(60, 50, 0, 0);
@@ -1424,7 +1543,7 @@
         cycles(env.rng.between(1, 10));
         env.cfg.reset_hold = 4;
       end
-      core_reset(4 + round);
+      core_reset(4 + round, round == 0 ? 1 : 2);
       after_core_reset();
       queue_mixed(60, 50, 0, 0);
       drain();
@@ -1449,11 +1568,11 @@
       core_first = env.f_edge;
       env.cfg.reset_hold = 4;
       if (round == 0) begin
-        env.reset_hold = 4;
+        env.start_core_reset(4, 2);
       end else begin
         // Core reset longer than the register-port reset: STATUS must read 1
         while (!env.cfg.in_reset) @(posedge clk);
-        env.reset_hold = 120;
+        env.start_core_reset(120, 2);
       end
       while (env.cfg.reset_first == cfg_first || env.f_edge == core_first) @(posedge clk);
       // Queued in reset, so it starts in the first cycle after
@@ -1465,6 +1584,8 @@
       queue_mixed(60, 50, 0, 0);
       drain();
     end
+    core_reset_sweep(1);
+    queue_mixed(60, 50, 0, 0);
     check_quiet(1);
   endtask
 
