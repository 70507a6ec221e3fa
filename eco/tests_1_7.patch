Release 1.7: testbench checks of register accesses that meet the start of a
core reset, applied by make after eco/regport_1_7.patch.

The run regport_core_reset places the access edge A of register writes at
F-1, F, F+1, F+2 and F+3 against a core reset of random phase, checks that A
was where it was planned, and reads each register back after the reset. The
same check ends the core_reset run. Every cfg_ack is checked not to come
while the core is in reset for an access made after F, and the model judges
writes that a core reset meets by their edge A. A CONTROL write with
INGRESS_ENABLE = 1 and A after F must give its first ingress credit at E9
(E7 in test mode), two edges after the write is made again once the core
has left reset.

diff -ruN a/model/hrt_model.sv b/model/hrt_model.sv
--- a/model/hrt_model.sv
+++ b/model/hrt_model.sv
@@ -169,6 +169,15 @@
     logic [31:0] range_word[RANGES*4];
     logic [RANGES-1:0] range_enable;
     int range_writes_open;
+
+    // A range or RANGE_ENABLE write that a core reset met at its access edge
+    // may have landed or not. The other value stays open until a read of
+    // the register shows which.
+    bit range_open[RANGES*4];
+    logic [31:0] range_other[RANGES*4];
+    bit enable_open;
+    logic [RANGES-1:0] enable_other;
+    int ranges_unsettled;
     int unsigned drop_low, drop_high;
     int unsigned drop_low_at_begin = 0;
     int unsigned drop_clears = 0;
@@ -246,6 +255,9 @@
     function void clear_core(longint e2);
       foreach (range_word[i]) range_word[i] = '0;
       range_enable = '0;
+      foreach (range_open[i]) range_open[i] = 0;
+      enable_open = 0;
+      ranges_unsettled = 0;
       drop_low = 0;
       drop_high = 0;
       tracked.delete();
@@ -318,9 +330,19 @@
         home[addr].open = 0;
         home[addr].add(data, from_edge, to_edge, uncertain);
       end else if (in_range_block(addr)) begin
+        if (uncertain && !range_open[addr - ADDR_RANGE]) begin
+          range_open[addr - ADDR_RANGE] = 1;
+          range_other[addr - ADDR_RANGE] = range_word[addr - ADDR_RANGE];
+          ranges_unsettled++;
+        end
         range_word[addr - ADDR_RANGE] = data & range_mask(addr);
         range_writes_open--;
       end else if (addr == ADDR_RANGE_ENABLE) begin
+        if (uncertain && !enable_open) begin
+          enable_open = 1;
+          enable_other = range_enable;
+          ranges_unsettled++;
+        end
         range_enable = data[RANGES-1:0];
         range_writes_open--;
       end else if (addr == ADDR_CONTROL) begin
@@ -334,6 +356,21 @@
       end
     endfunction
 
+    // A write made at edge made and then cleared by a core reset
+    function void write_cleared(int addr, logic [31:0] data, longint from_edge, longint made);
+      if (in_range_block(addr) || addr == ADDR_RANGE_ENABLE) begin
+        range_writes_open--;
+      end else if (addr == ADDR_CONTROL) begin
+        control.open = 0;
+        control.add(data & CONTROL_MASK, from_edge, made, 0);
+      end else if (addr == ADDR_STATUS) begin
+        status.open = 0;
+        if (data[0]) status.add('0, from_edge, made, 0);
+      end else if (addr == ADDR_DROP_COUNT) begin
+        drop_low = 0;
+      end
+    endfunction
+
     // A read seen acknowledged: check the data against every value it may
     // return. access is the edge A of the access, or -1 where it is not known.
     function void read_done(int addr, logic [31:0] data, longint from_edge, longint to_edge,
@@ -350,8 +387,10 @@
         home[addr].allowed(from_edge, to_edge, seen);
       end else if (in_range_block(addr)) begin
         seen.push_back(range_word[addr - ADDR_RANGE]);
+        if (range_open[addr - ADDR_RANGE]) seen.push_back(range_other[addr - ADDR_RANGE]);
       end else if (addr == ADDR_RANGE_ENABLE) begin
         seen.push_back({16'd0, range_enable});
+        if (enable_open) seen.push_back({16'd0, enable_other});
       end else if (addr == ADDR_CONTROL) begin
         control.allowed(from_edge, to_edge, seen);
         if (seen.size() == 0) seen.push_back('0);
@@ -372,6 +411,18 @@
         text = "";
         foreach (seen[i]) text = {text, $sformatf(" 0x%08h", seen[i])};
         fail($sformatf("register 0x%03h read 0x%08h, expected%s", addr, data, text));
+        return;
+      end
+
+      // The read shows which way an open range write went
+      if (in_range_block(addr) && range_open[addr - ADDR_RANGE]) begin
+        range_word[addr - ADDR_RANGE] = data;
+        range_open[addr - ADDR_RANGE] = 0;
+        ranges_unsettled--;
+      end else if (addr == ADDR_RANGE_ENABLE && enable_open) begin
+        range_enable = data[RANGES-1:0];
+        enable_open = 0;
+        ranges_unsettled--;
       end
     endfunction
 
@@ -485,6 +536,7 @@
       hrt_request item;
       ingress_flits++;
       if (range_writes_open > 0) fail("bench sent a request while a range register was written");
+      if (ranges_unsettled > 0) fail("bench sent a request before it read back a range write that a core reset met");
       item = new(flit, edge_number);
       occupancy_queue.push_back(item);
       busy_items.push_back(item);
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -42,9 +42,10 @@
 
 Each run is one ``+test=NAME`` (and an optional ``+seed=N``) with
 ``+period_ns`` added last. Edges and times are from one Verilator run of
-release 1.6 at ``SIM_PERIOD_NS=1.052`` on the development machine. The last
-five runs are also the last part of one of the first twelve, as the table
-says.
+release 1.6 at ``SIM_PERIOD_NS=1.052`` on the development machine, except
+for ``test=core_reset`` and ``test=regport_core_reset``, which are from
+release 1.7 (Release 1.7 below). The last six runs are also the last part of
+one of the first twelve, as the table says.
 
 .. list-table::
    :header-rows: 1
@@ -114,10 +115,10 @@
        ``cfg_clk`` cycle after each, late completions dropped and counted, no
        ingress credit before ``INGRESS_ENABLE``, mesh credits from E2 with a
        lost pulse at E1, and a home-map write cut by the reset. Then the
-       drain before a planned reset of release 1.1 (below), and last the
-       checks of ``test=busy_drain``.
-     - 14602
-     - 2.8
+       drain before a planned reset of release 1.1 (below), the checks of
+       ``test=busy_drain`` and last those of ``test=regport_core_reset``.
+     - 16626
+     - 3.5
    * - ``test=cfg_reset``
      - a register-port reset of 4 edges in each ``cfg_clk`` cycle of a write
        transfer, under traffic, with an access in the first cycle after each.
@@ -196,6 +197,16 @@
        1 in bit 0 clears ``CORE_RESET``. Also in ``test=starvation``.
      - 4326
      - 1.1
+   * - ``test=regport_core_reset``
+     - register accesses whose access edge A is placed against the edge F of
+       a core reset, on a quiet block. Writes of a range word and of CONTROL
+       (``INGRESS_ENABLE`` 1 and a new PORT_ID) with A at F+1 and F+2, a
+       home-map write at F+2 and a CONTROL write at F+3 must read back their
+       value once the core has left reset, and the ingress credits must come.
+       A CONTROL read at F+1 returns 0. A range write at F may read back
+       either value, and one at F-1 must read 0. Also in ``test=core_reset``.
+     - 3318
+     - 0.7
 
 All twelve runs of release 1.5 take 18.7 s in Verilator on a shared machine
 (``make -f tools/sim.mk SIM_BUILD=build/mutants_work/tb sim-verilator``). The
@@ -224,6 +235,9 @@
   ``cfg_rdata`` steady while high and 0 for a write. Reads are checked
   against the model. Most reads drive random write data, which the block
   must ignore.
+* No ``cfg_ack`` while the core is in reset for an access whose access edge
+  A comes after F, and a write that a core reset meets lands or is cleared
+  as described in Release 1.7 below.
 * STATUS reads as described in Release 1.6 below. Bit 1 must match the
   model's ingress path after edge A-1 wherever the model knows it.
 * Outputs low in core reset, and no unknown value on ``mesh_req_credit``,
@@ -610,3 +624,124 @@
 ``test=busy_stages``. Bit 1 that also counts the dispatch register fails
 both. ``test=busy_drain`` passes on all four, since each still holds the
 bit while a request waits in I1 or I2.
+
+Release 1.7: register accesses in a core reset
+----------------------------------------------
+
+The register port makes each access at one ``clk`` edge, the access edge A,
+which is normally the fourth edge after the ``cfg_clk`` edge that first
+samples ``cfg_req`` high. From release 1.7 an access whose A comes at F or
+later while the core is in reset is held off. It is made once the core has
+left reset (at E7 in this release), and only then is ``cfg_ack`` raised, so
+a write made this way reads back after the reset and a read returns the
+state after it. An access with A at F-1 or earlier is made before the reset,
+which then clears the written register if it is one that the core reset
+clears. At A = F either outcome is allowed. The home map follows the same
+timing and is never cleared. Release 1.6 made an access with A at F+1 or F+2
+inside the reset and acknowledged it there, so its write was lost.
+
+The model now judges a write that a core reset meets by its access edge. A
+write with A before F is recorded as made at A, so the clear of the reset
+follows it, and one with A after F must land after the reset. At A = F, or
+where A is not known (just after a register-port reset, or for a request
+sampled within 5 ps of a ``clk`` edge), both outcomes stay open. For a range
+word or ``RANGE_ENABLE`` the open value is settled by the next read of the
+register, and a request sent while one is open fails the run. Up to release
+1.6 the model let every CONTROL write that a core reset met be lost, and took
+a range write as landed whatever the reset did. Every run also checks that
+an access with A after F is not acknowledged while the core is in reset.
+
+``test=regport_core_reset`` places each access with the planner of the
+arranged reads of release 1.1, which picks a ``cfg_clk`` edge c at least a
+fifth of a period away from every ``clk`` edge, so that A is known. The bench
+then starts a core reset so that ``rst_n`` falls at a random time in the
+``clk`` cycle before the intended F, on either side of the falling edge and
+5% of a period or more from both clock edges. Once the handshake is done,
+the A that the bench stamped at c and the F that it counted at the fall must
+match the plan, or the run fails. Each write is read back once the core has
+left reset. No traffic runs, so CONTROL can set ``INGRESS_ENABLE`` after each
+reset with no old request on the link. Resets last 4 edges, except 40 for
+the CONTROL write at F+1, which release 1.6 would then acknowledge inside the
+reset.
+
+The mesh stop samples the first ingress credit two edges after the write
+that sets ``INGRESS_ENABLE`` (Knifefish-HRT interface, Request path), so the
+edge at which a held-off CONTROL write is made shows at the ports: for each
+CONTROL write with A after F, the first ``mesh_req_credit`` sampled high from
+E0 on must be at E9 (E7 in test mode), or the run fails. A register port
+whose start ignores the core reset starts the access again every fourth edge
+through the reset, and the access that stands is made at one of E4 to E7.
+The writes at F+1 (reset of 40 edges) and F+2 are then made at E5 and E6, and
+the run stops at the first (``BENCH FAIL edge 1759: first ingress credit
+after the core reset at edge 1603 (E0+7), expected at edge 1605 (E0+9)``, and
+at edge 15048 in ``test=core_reset``, in Verilator). The write at F+3 with
+a reset of 4 edges lands at E7 either way, so it cannot tell the two apart.
+The landing edge follows from A - F and the reset's length alone, not from
+the seed.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 10 40 10 40
+
+   * - A
+     - access
+     - reset (edges)
+     - read back after the reset
+   * - F+1
+     - write of range 3, limit low (0x10E)
+     - 4
+     - the written value
+   * - F+1
+     - write of CONTROL
+     - 40
+     - the written value, the first ingress credit at E9, and 8 in all
+   * - F+2
+     - write of range 6, base high (0x119)
+     - 4
+     - the written value, bits 13:0
+   * - F+2
+     - write of CONTROL
+     - 4
+     - the written value, the first ingress credit at E9, and 8 in all
+   * - F+1
+     - read of CONTROL, which holds the last write
+     - 4
+     - (the read itself returns 0)
+   * - F+2
+     - write of home-map entry 0xF2
+     - 4
+     - the written value
+   * - F+3
+     - write of CONTROL
+     - 4
+     - the written value, the first ingress credit at E9, and 8 in all
+   * - F
+     - write of range 9, base low (0x124)
+     - 4
+     - the written value or 0 (release 1.7 gives the written value)
+   * - F-1
+     - write of range 12, limit low (0x132)
+     - 4
+     - 0
+
+The sweep of ``test=core_reset`` starts its core reset one ``cfg_clk``
+cycle or more after the write has started, so its writes have A at F-2 or
+earlier (F-2 to F-69 with seed 1, as the sweep prints). Its CONTROL writes
+must now read back 0, where before they were allowed to keep the written
+value. In ``test=both_resets`` the register-port reset of the sweep
+abandons the write, which is judged as before.
+
+With release 1.6 both runs stop at the first case, where the range word
+written at F+1 reads back 0 (``BENCH FAIL edge 1483: register 0x10e read
+0x00000000, expected 0x0c705f06`` in ``test=regport_core_reset``, and at
+edge 14772 in ``test=core_reset``). With the failures made non-fatal in a
+copy of the bench, every write at F+1 and F+2 failed on release 1.6, the
+CONTROL write at F+1 also with ``cfg_ack`` inside its 40-edge reset. The
+home-map write, the read and the cases at F+3 and F-1 passed there, and the
+range write at F read back 0.
+
+The carried checks add about 2,000 edges to ``test=core_reset``. On a
+shared machine, with the design of release 1.7, the twelve runs took 29.7
+and 29.8 s with the bench of release 1.6 and 29.0 to 31.0 s with this one
+(35.0 s once while a build ran beside it), inside the 40 s that the
+sign-off allows. The eighteen runs pass in the four-state simulation too.
diff -ruN a/tb/hrt_tb_pkg.sv b/tb/hrt_tb_pkg.sv
--- a/tb/hrt_tb_pkg.sv
+++ b/tb/hrt_tb_pkg.sv
@@ -479,6 +479,10 @@
     bit test_mode;
     int reset_edges;
 
+    // First edge from E0 on at which mesh_req_credit is sampled high, FAR
+    // until then. Cleared at each F.
+    longint req_credit_first;
+
     // Where rst_n moves, in clk periods after the step that starts the
     // reset or ends it (0 is the step at the falling edge itself). A fall
     // later than the rising edge makes the next edge F. With agents_at_fall
@@ -520,6 +524,7 @@
       reset_hold = 0;
       f_edge = -1;
       e0_edge = FAR;
+      req_credit_first = FAR;
       reset_low = 1;
       powered_up = 0;
       fall_offset = 0;
@@ -567,21 +572,24 @@
     // A core reset of hold edges. kind 0: rst_n falls at the step, and the
     // mesh stop and the link layer drive nothing from F on. kind 1: the same
     // fall, but both drive edge F. kind 2: rst_n falls and rises at random
-    // times in the cycle, and both drive edge F.
+    // times in the cycle, and both drive edge F. Kinds 3 and 4 are kind 2
+    // with the fall before the coming edge, which is then F, or after it.
     function void start_core_reset(int hold, int kind);
       real offset;
+      bit before_edge;
       if (reset_low || reset_hold > 0) return;
       reset_hold = hold;
       fall_offset = 0;
       rise_offset = 0;
       agents_at_fall = kind > 0;
-      if (kind == 2) begin
+      if (kind >= 2) begin
         // Clear of both clock edges by 5% of the period
         offset = 0.03 + 0.42 * real'(phase_random.below(1000)) / 1000.0;
-        fall_offset = phase_random.chance(50) ? offset : offset + 0.52;
+        before_edge = kind == 2 ? phase_random.chance(50) : kind == 3;
+        fall_offset = before_edge ? offset : offset + 0.52;
         rise_offset = 0.45 * real'(phase_random.below(1000)) / 1000.0;
       end
-      resets_at_phase[kind]++;
+      resets_at_phase[kind < 2 ? kind : 2]++;
     endfunction
 
     // Core clock cycle
@@ -609,6 +617,7 @@
         reset_low = 1;
         f_edge = x;
         e0_edge = FAR;
+        req_credit_first = FAR;
         fall_edge = FAR;
         at_fall = agents_at_fall;
         if (!at_fall) begin
@@ -628,6 +637,8 @@
         mesh.reset_rise(e0_edge + reset_edges - 2);
       end
       active = x >= e0_edge + reset_edges && !reset_low;
+      if (x >= e0_edge && req_credit_first == FAR && outputs.mesh_req_credit === 1'b1)
+        req_credit_first = x;
 
       // Mesh stop and link layer. At edge F the link layer offers its next
       // completion early, so that the reset meets one.
@@ -734,6 +745,7 @@
       cfg_inputs_t pins;
       longint y;
       bit uncertain;
+      bit placed;
       y = cfg.cfg_edge;
 
       // Register-port reset pin, at a set edge of a transfer if asked
@@ -807,13 +819,25 @@
             cfg.rdata_held = rdata;
             cfg.last_access = cfg.access_edge;
             cfg.last_overlap = f_edge != FAR && cfg.start_edge <= e0_edge + 4 && edge_number >= f_edge;
+            // An access whose edge A comes after F is held off until the
+            // core has left reset, and only then acknowledged
+            placed = cfg.access_edge >= 0 && cfg.access_margin >= 0.005;
+            if (placed && cfg.access_edge > f_edge && in_core_reset())
+              fail($sformatf("cfg_ack in core reset for the access to 0x%03h with access edge %0d, after F at edge %0d",
+                             cfg.addr, cfg.access_edge, f_edge));
             if (cfg.write) begin
               if (rdata !== '0) fail($sformatf("cfg_rdata %08h during a write acknowledge", rdata));
               // A core reset that meets the write clears the registers it
-              // clears, and the write may then be lost. A home-map write
-              // always lands, since the reset cuts none of its accesses.
+              // clears. With A before F the write is made and then cleared,
+              // and with A after F it is made after the reset. At A = F, or
+              // where A is not known, either can happen. A home-map write
+              // always lands, since the reset clears no entry.
               uncertain = cfg.addr >= HOME_MAP_ENTRIES && cfg.start_edge < f_edge && edge_number >= f_edge;
-              model.write_done(cfg.addr, cfg.data, cfg.start_edge, edge_number, uncertain);
+              if (uncertain && placed && cfg.access_edge < f_edge)
+                model.write_cleared(cfg.addr, cfg.data, cfg.start_edge, cfg.access_edge);
+              else
+                model.write_done(cfg.addr, cfg.data, cfg.start_edge, edge_number,
+                                 uncertain && !(placed && cfg.access_edge > f_edge));
             end else begin
               cfg.last_read = rdata;
               if (!cfg.last_overlap) begin
diff -ruN a/tb/knifefish_hrt_tb.sv b/tb/knifefish_hrt_tb.sv
--- a/tb/knifefish_hrt_tb.sv
+++ b/tb/knifefish_hrt_tb.sv
@@ -563,6 +563,8 @@
              occupancy_meet_reads, env.occupancy_unknown, env.cfg.min_margin);
     $display("ingress busy: %0d STATUS reads checked, %0d exact after edge A-1, %0d open in the model, %0d only one edge late, %0d arranged",
              env.model.busy_reads, env.model.busy_exact, env.model.busy_open, env.model.busy_late, busy_arranged);
+    if (regport_placed > 0)
+      $display("register port: %0d accesses placed against the edge F of a core reset", regport_placed);
     if (env.error_count == 0) $display("BENCH PASS");
     $finish;
   endtask
@@ -1396,8 +1398,9 @@
   // a random time in the clk cycle after that edge, and with together set a
   // register-port reset at that cfg_clk edge too. The write goes to the home
   // map, where it must land unless the register-port reset abandons it, or
-  // to CONTROL (INGRESS_ENABLE 0, a new PORT_ID), where it may be lost. Its
-  // read-back is the first access after the resets.
+  // to CONTROL (INGRESS_ENABLE 0, a new PORT_ID). The reset clears a CONTROL
+  // write whose access edge A comes before F, and one with A after F must
+  // land after the reset. Its read-back is the first access after the resets.
   task automatic core_reset_in_write(int position, bit together);
     int addr;
     logic [31:0] data;
@@ -1411,6 +1414,8 @@
     env.cfg.push(1, addr, data);
     while (env.f_edge == f_before || env.in_core_reset() || env.cfg.in_reset || env.cfg.busy())
       @(posedge clk);
+    if (!together)
+      $display("sweep: write of 0x%03h with A = %s", addr, after_f_text(int'(env.cfg.last_access - env.f_edge)));
     cfg_check(addr);
   endtask
 
@@ -1481,6 +1486,9 @@
     // Drain of release 1.6
     busy_restart(1);
     busy_drain();
+
+    // Register accesses met by a core reset
+    regport_core_reset();
   endtask
 
   // A register-port reset at the given cfg_clk edge of a write, then a
@@ -2098,6 +2106,131 @@
     check_quiet(1);
   endtask
 
+  // Register accesses met by a core reset (release 1.7)
+
+  int unsigned regport_placed = 0;
+
+  function automatic string after_f_text(int after_f);
+    if (after_f == 0) return "F";
+    return after_f > 0 ? $sformatf("F+%0d", after_f) : $sformatf("F%0d", after_f);
+  endfunction
+
+  // An access whose access edge A is after_f edges after the edge F of a
+  // core reset of hold edges, with rst_n falling at a random time on either
+  // side of the clk falling edge before F. The run fails if the bench's own
+  // edge counts show another arrangement.
+  task automatic regport_access_at(bit write, int addr, logic [31:0] data, int after_f, int hold,
+                                   output logic [31:0] rdata);
+    longint step, access, f_before, fall_step;
+    int unsigned target;
+    int after_rise;
+    string kind;
+    while (env.in_core_reset()) @(posedge clk);
+    plan_access(1, step, access);
+    f_before = env.f_edge;
+    after_rise = env.phase_random.chance(50);
+    fall_step = access - after_f - after_rise;
+    if (fall_step <= env.edge_number)
+      env.fail($sformatf("bench: no time to place F for the access planned at edge %0d", access));
+    target = env.cfg.done_total + 1;
+    env.cfg.start_step = step;
+    env.cfg.push(write, addr, data);
+    wait_edge(fall_step);
+    env.start_core_reset(hold, after_rise ? 4 : 3);
+    while (env.cfg.done_total < target) @(posedge clk);
+    env.cfg.start_step = -1;
+    rdata = env.cfg.last_read;
+    if (env.f_edge == f_before || env.cfg.last_access != access || access - env.f_edge != after_f)
+      env.fail($sformatf("bench: the access to 0x%03h planned for A = %s at edge %0d was made at edge %0d, with F at edge %0d",
+                         addr, after_f_text(after_f), access, env.cfg.last_access, env.f_edge));
+    if (write) kind = "write";
+    else kind = "read";
+    $display("regport: %s of 0x%03h with A = %s (A at edge %0d, F %0d, E0 %0d), handshake done at edge %0d",
+             kind, addr, after_f_text(after_f), access, env.f_edge, env.e0_edge, env.edge_number);
+    regport_placed++;
+  endtask
+
+  // A write placed against F and read back once the core has left reset.
+  // A write of a register that the reset clears reads back 0 when A comes
+  // before F and the written value when A comes after F. At A = F both are
+  // accepted. The home map keeps every write.
+  task automatic regport_write_at(int addr, logic [31:0] data, int after_f, int hold);
+    logic [31:0] written, read, unused;
+    bit ok;
+    int waited;
+    longint credit_due;
+    string credit_text;
+    written = addr == ADDR_CONTROL ? data & CONTROL_MASK :
+              env.model.in_range_block(addr) ? data & env.model.range_mask(addr) : data;
+    regport_access_at(1, addr, data, after_f, hold, unused);
+    while (env.in_core_reset()) @(posedge clk);
+    cfg_read(addr, read);
+    if (addr < HOME_MAP_ENTRIES || after_f > 0) ok = read === written;
+    else if (after_f < 0) ok = read === 32'h0;
+    else ok = read === written || read === 32'h0;
+    if (!ok)
+      env.fail($sformatf("0x%03h read 0x%08h after a core reset, written with 0x%08h at access edge A = %s",
+                         addr, read, written, after_f_text(after_f)));
+    $display("regport: 0x%03h read back 0x%08h", addr, read);
+
+    // INGRESS_ENABLE set after the reset grants the ingress credits. A write
+    // with A after F is made again at E7 (E5 in test mode), and the mesh
+    // stop samples the first credit two edges after the write (Knifefish-HRT
+    // interface, Core reset and Request path).
+    if (addr == ADDR_CONTROL && read[0]) begin
+      waited = 0;
+      while (env.mesh.req_credits != INGRESS_DEPTH) begin
+        @(posedge clk);
+        if (++waited > 100) env.fail("ingress credits not granted after INGRESS_ENABLE was written in a core reset");
+      end
+      credit_due = env.e0_edge + env.reset_edges + 5;
+      if (env.req_credit_first == FAR) credit_text = "none";
+      else credit_text = $sformatf("edge %0d (E0+%0d)", env.req_credit_first, env.req_credit_first - env.e0_edge);
+      if (after_f > 0 && env.req_credit_first != credit_due)
+        env.fail($sformatf("first ingress credit after the core reset at %s, expected at edge %0d (E0+%0d), for the CONTROL write with INGRESS_ENABLE = 1 and A = %s (F at edge %0d, E0 %0d)",
+                           credit_text, credit_due, credit_due - env.e0_edge, after_f_text(after_f),
+                           env.f_edge, env.e0_edge));
+      $display("regport: first ingress credit after the core reset at %s", credit_text);
+    end
+  endtask
+
+  // A read placed against F returns the state after the reset
+  task automatic regport_read_at(int addr, int after_f, int hold, logic [31:0] expected);
+    logic [31:0] read;
+    regport_access_at(0, addr, env.rng.next(), after_f, hold, read);
+    if (read !== expected)
+      env.fail($sformatf("0x%03h read 0x%08h with access edge A = %s, expected 0x%08h after the core reset",
+                         addr, read, after_f_text(after_f), expected));
+  endtask
+
+  // Writes and a read placed from A = F-1 to A = F+3 on a quiet block. The
+  // CONTROL writes set INGRESS_ENABLE with a new PORT_ID each time. The last
+  // reset leaves the ranges cleared, which the quiet block does not need.
+  task automatic regport_core_reset();
+    logic [3:0] port;
+    drain();
+    port = env.port_id;
+
+    // Made after the reset
+    regport_write_at(ADDR_RANGE + 4 * 3 + 2, env.rng.next(), 1, 4);
+    port++;
+    regport_write_at(ADDR_CONTROL, {24'd0, port, 4'd1}, 1, 40);
+    regport_write_at(ADDR_RANGE + 4 * 6 + 1, env.rng.next(), 2, 4);
+    port++;
+    regport_write_at(ADDR_CONTROL, {24'd0, port, 4'd1}, 2, 4);
+    regport_read_at(ADDR_CONTROL, 1, 4, 32'h0);
+    regport_write_at(8'hF2, env.rng.next(), 2, 4);
+    port++;
+    regport_write_at(ADDR_CONTROL, {24'd0, port, 4'd1}, 3, 4);
+
+    // Either outcome, then made before the reset and cleared
+    regport_write_at(ADDR_RANGE + 4 * 9, env.rng.next(), 0, 4);
+    regport_write_at(ADDR_RANGE + 4 * 12 + 2, env.rng.next(), -1, 4);
+
+    enable_ingress(1);
+    check_quiet(1);
+  endtask
+
   // Agents as a busy check starts them. The credits only take effect at
   // the next core reset, so set them before it.
   task automatic busy_agents(int bounce_credits);
@@ -2169,6 +2302,12 @@
     busy_writes();
   endtask
 
+  task automatic test_regport_core_reset();
+    power_up();
+    setup();
+    regport_core_reset();
+  endtask
+
   initial begin
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("test=%s", test));
@@ -2192,6 +2331,7 @@
       "busy_edges": test_busy_edges();
       "busy_resets": test_busy_resets();
       "busy_writes": test_busy_writes();
+      "regport_core_reset": test_regport_core_reset();
       "test_mode": begin
         env.test_mode = 1;
         env.reset_edges = 2;
