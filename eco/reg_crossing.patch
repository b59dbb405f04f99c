Register crossing ECO: the crossing withdraws every request while closed, opens by a request and grant handshake with known reset values, and closes at once through the core reset without an asynchronous-clear register; tests of it.

--- a/rtl/agu_reg_crossing.sv
+++ b/rtl/agu_reg_crossing.sv
@@ -27,20 +27,22 @@
   logic [2:0]  index_q;
   logic [31:0] wdata_q;
   logic        ack_sync;
-  logic        epoch_sync;
-  logic        epoch_ack_q;
+  logic        open_req_sync;
+  logic        open_ack_q;
   logic        req_sync;
-  logic        epoch_ack_sync;
+  logic        open_ack_sync;
   logic        ack_q;
   logic        ready_q;
-  logic        epoch_q;
+  logic        ready;
+  logic        open_req_q;
   logic [31:0] rdata_q;
 
   // Request, fabric side. A fabric reset alone must not drop a request
-  // that the core may already have seen, so the request is cleared by
-  // reset only while the core side is closed too.
+  // that the core may already have seen. A closed core side withdraws
+  // every request, so that none outlives a core reset, even one that the
+  // fabric side stopped waiting for at its own reset.
   always_ff @(posedge fab_clk) begin
-    if (!fab_rst_n && !core_ready) begin
+    if (!core_ready) begin
       req_q <= 1'b0;
     end else if (start) begin
       req_q <= 1'b1;
@@ -66,24 +68,25 @@
 
   agu_sync u_ready_sync (
     .clk (fab_clk),
-    .d   (ready_q),
+    .d   (ready),
     .q   (core_ready)
   );
 
-  agu_sync u_epoch_sync (
+  agu_sync u_open_req_sync (
     .clk (fab_clk),
-    .d   (epoch_q),
-    .q   (epoch_sync)
+    .d   (open_req_q),
+    .q   (open_req_sync)
   );
 
-  // Acknowledge the core side's epoch only while the core side shows
+  // Grant the core side's request to open only while the core side shows
   // closed and no request stands, so that every request raised before a
-  // core reset has been withdrawn, and answered ERROR, first.
+  // core reset has been withdrawn, and answered ERROR, first. The grant
+  // falls with the request.
   always_ff @(posedge fab_clk) begin
-    if (!fab_rst_n) begin
-      epoch_ack_q <= 1'b0;
+    if (!fab_rst_n || !open_req_sync) begin
+      open_ack_q <= 1'b0;
     end else if (!core_ready && !req_q) begin
-      epoch_ack_q <= epoch_sync;
+      open_ack_q <= 1'b1;
     end
   end
 
@@ -98,40 +101,44 @@
     .q   (req_sync)
   );
 
-  agu_sync u_epoch_ack_sync (
+  agu_sync u_open_ack_sync (
     .clk (core_clk),
-    .d   (epoch_ack_q),
-    .q   (epoch_ack_sync)
+    .d   (open_ack_q),
+    .q   (open_ack_sync)
   );
 
-  // Ask for a new epoch at each core reset. The last edge in reset takes
-  // the inverse of what the fabric side has acknowledged so far, so an
-  // acknowledge still on its way from an earlier reset cannot open the
-  // crossing.
+  // Ask to open after each core reset, once the grant of the last request
+  // has fallen, so that a grant still on its way from before the reset
+  // cannot open the crossing.
   always_ff @(posedge core_clk) begin
-    if (!core_rst_n) begin
-      epoch_q <= !epoch_ack_sync;
+    if (!core_rst_n || ready_q) begin
+      open_req_q <= 1'b0;
+    end else if (!open_ack_sync) begin
+      open_req_q <= 1'b1;
     end
   end
 
-  // Close the crossing at once on a core reset, without a clock edge, since
-  // the core clock stops while the PLL is held in reset. It opens when the
-  // epoch is acknowledged and the old request has gone.
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
+  // open on the grant, once the old request has gone
+  always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       ready_q <= 1'b0;
-    end else if ((epoch_ack_sync == epoch_q) && !req_sync) begin
+    end else if (open_req_q && open_ack_sync && !req_sync) begin
       ready_q <= 1'b1;
     end
   end
 
-  assign acc_valid = req_sync && !ack_q && ready_q;
+  // Close the crossing at once on a core reset, without a clock edge, since
+  // the core clock stops while the PLL is held in reset. The reset
+  // synchronizer asserts without a clock, and scan mode holds it off.
+  assign ready = ready_q && core_rst_n;
+
+  assign acc_valid = req_sync && !ack_q && ready;
   assign acc_write = write_q;
   assign acc_index = index_q;
   assign acc_wdata = wdata_q;
 
   always_ff @(posedge core_clk) begin
-    if (!core_rst_n || !ready_q) begin
+    if (!core_rst_n || !ready) begin
       ack_q <= 1'b0;
     end else begin
       ack_q <= req_sync;
--- a/tb/bootes_agu_tb.sv
+++ b/tb/bootes_agu_tb.sv
@@ -2173,6 +2173,92 @@
     check_registers("reg_abort");
   endtask
 
+  // Core register write met by a short fabric reset and then a core reset
+  // (apart, or overlapping as a reset of both domains). The fabric reset
+  // drops the response, the core reset clears the register, and the
+  // crossing must open again.
+  task automatic reset_write(input real fab_width, input real core_start, input real core_width,
+                             input string what);
+    logic [31:0] data;
+    int resp;
+    realtime address_edge;
+
+    reg_write(REG_CONFIG, 32'h0000_0305);
+    reg_check(REG_CONFIG, 32'h0000_0305, {what, ": CONFIG before the write"});
+
+    // drive the address 0.1 ns after a falling edge, so the next rising edge (E0) takes it
+    @(negedge fab_clk);
+    #0.1;
+    address_edge = $realtime + 0.525;
+    ahb_immediate = 1'b1;
+    fork
+      ahb_access(1'b1, REG_CONFIG, 3'd2, 32'h0000_0607, data, resp);
+      begin
+        #(0.525 + 1.25 + 0.05);
+        fab_rst_n = 1'b0;
+        #(fab_width);
+        fab_rst_n = 1'b1;
+      end
+      begin
+        #(0.525 + core_start);
+        core_rst_n = 1'b0;
+        #(core_width);
+        core_rst_n = 1'b1;
+      end
+    join
+    wait_fab(4);
+    model.core_reset();
+    if ((ahb_taken_time < address_edge + 0.62) || (ahb_taken_time > address_edge + 0.63)) begin
+      fail($sformatf("%s: address phase taken %0.3f ns after the planned edge", what,
+                     ahb_taken_time - 0.625 - address_edge));
+    end
+
+    // the crossing opens again and the core reset has cleared CONFIG
+    wait_core_ready(400);
+    reg_check(REG_CONFIG, CONFIG_RESET, $sformatf("%s: CONFIG after a %0.2f ns fabric reset and a %0.2f ns core reset %0.2f ns after E0",
+                                                  what, fab_width, core_width, core_start));
+  endtask
+
+  task automatic run_reg_reset();
+    real fab_width;
+    real lead;
+    int trials;
+
+    // Fabric reset 50 ps after E0+1, core reset 0.05 to 0.7 ns after F2,
+    // the second fab_clk edge after the fabric reset ends (E0+3)
+    trials = 0;
+    for (int w = 0; w < 2; w++) begin
+      fab_width = 0.3 * (w + 1);
+      $display("[%0.3f ns] reg_reset: fab_rst_n low for %0.1f ns, then core_rst_n low for 0.5 ns", $realtime,
+               fab_width);
+      for (int k = 0; k < 14; k++) begin
+        reset_write(fab_width, 3.0 * 1.25 + 0.05 + 0.05 * k, 0.5, "reg_reset: apart");
+        trials++;
+      end
+    end
+
+    // Both resets: core_rst_n falls 0.1 to 0.7 ns before fab_rst_n rises
+    // and rises 5 ns after it
+    for (int w = 0; w < 2; w++) begin
+      fab_width = 1.25 * (w + 1);
+      $display("[%0.3f ns] reg_reset: fab_rst_n low for %0.2f ns, core_rst_n overlapping it", $realtime,
+               fab_width);
+      for (int k = 0; k < 7; k++) begin
+        lead = 0.1 * (k + 1);
+        reset_write(fab_width, 1.25 + 0.05 + fab_width - lead, lead + 5.0, "reg_reset: overlapping");
+        trials++;
+      end
+    end
+    $display("[%0.3f ns] reg_reset: %0d writes met by a fabric and a core reset", $realtime, trials);
+
+    // the unit still gathers
+    set_config(7, -2);
+    preload(0, 63);
+    tok_q.push_back(make_entry(0, 0, 64, 1'b1));
+    wait_idle(1000, "reg_reset gather");
+    check_registers("reg_reset");
+  endtask
+
   task automatic run_pll_restart();
     real width;
     real phase;
@@ -2256,6 +2342,7 @@
       "ahb": run_ahb();
       "reg_abort": run_reg_abort();
       "pll_restart": run_pll_restart();
+      "reg_reset": run_reg_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("[%0.3f ns] %s: %0d blocks, %0d lists, %0d beats checked, wt_out checked on %0d cycles",
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -267,6 +267,12 @@
     end
   end
 
+  // response of the last transfer
+  logic [31:0] ahb_last_rdata = '0;
+  logic ahb_last_hresp = 1'b0;
+  int not_ready = 0;
+  int core_errors = 0;
+
   // AHB-Lite single transfer
   task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
     @(negedge fab_clk);
@@ -295,6 +301,8 @@
       end
       @(negedge fab_clk);
     end
+    ahb_last_rdata = ahb_hrdata;
+    ahb_last_hresp = ahb_hresp;
     if (write) begin
       $display("[%0.3f ns] AHB write 0x%03h = 0x%08h, hresp %b", $realtime, addr, wdata, ahb_hresp);
     end else begin
@@ -399,8 +407,25 @@
   endtask
 
   // configuration lost in a core reset
+  // software waits for PLL_STATUS.CORE_READY before a core register access
+  task automatic wait_core_ready();
+    for (int polls = 0; polls < 64; polls++) begin
+      ahb_transfer(1'b0, 12'h008, 32'h0);
+      if (ahb_last_rdata[1] === 1'b1) begin
+        return;
+      end
+    end
+    $display("[%0.3f ns] PLL_STATUS.CORE_READY never rose (%s)", $realtime, phase);
+    not_ready++;
+  endtask
+
   task automatic configure();
+    wait_core_ready();
     ahb_transfer(1'b1, 12'h100, 32'h0000_0E02);
+    if (ahb_last_hresp !== 1'b0) begin
+      $display("[%0.3f ns] CONFIG write answered ERROR (%s)", $realtime, phase);
+      core_errors++;
+    end
   endtask
 
   // Wait for the release edge itself, because tok_ready and noc_wr_ready may rise one core
@@ -567,7 +592,6 @@
 
     // registers, then blocks 0 to 63
     ahb_transfer(1'b0, 12'h000, 32'h0);
-    ahb_transfer(1'b0, 12'h008, 32'h0);
     configure();
     $display("[%0.3f ns] NoC writes to blocks 0x000 to 0x03f", $realtime);
     for (int addr = 0; addr < 64; addr++) begin
@@ -595,6 +619,10 @@
     report();
     if (unknowns != 0) begin
       $display("FOUR_STATE FAIL %0d unknown samples, first %s", unknowns, reported[0]);
+    end else if (not_ready != 0) begin
+      $display("FOUR_STATE FAIL PLL_STATUS.CORE_READY never rose after a release of both resets");
+    end else if (core_errors != 0) begin
+      $display("FOUR_STATE FAIL %0d core register writes answered ERROR", core_errors);
     end else if (reset_high != 0) begin
       $display("FOUR_STATE FAIL %0d handshake samples high in core reset", reset_high);
     end else if ((reset_samples == 0) || (core_cycles < CORE_CYCLES) || (fab_cycles == 0) || (valid_cycles == 0)) begin
--- a/tb/latency_tb.sv
+++ b/tb/latency_tb.sv
@@ -276,15 +276,8 @@
     core_rst_n = 1'b0;
     fab_rst_n = 1'b0;
     #40.0;
-    // The core reset first and the fabric reset once the PLL runs, so that
-    // the core side's synchronizers are known when the fabric side leaves
-    // reset. In a four-state simulation, the register crossing's epoch
-    // loop otherwise stays unknown after a release of both resets
-    // together, and CORE_READY never rises (README, Open); the sign-off
-    // bench, two-state, brings the unit up that way.
-    core_rst_n = 1'b1;
-    repeat (16) @(posedge core_clk_out);
     fab_rst_n = 1'b1;
+    core_rst_n = 1'b1;
     wait (dut.core_rst_async_n === 1'b1);
     repeat (8) @(posedge core_clk_out);
     $display("[%0.3f ns] core domain out of reset", $realtime);
--- a/designs/bootes_agu.json
+++ b/designs/bootes_agu.json
@@ -88,7 +88,8 @@
       "+test=fab_reset",
       "+test=ahb",
       "+test=reg_abort",
-      "+test=pll_restart"
+      "+test=pll_restart",
+      "+test=reg_reset"
     ]
   },
   "spec": "doc/plan.rst",
