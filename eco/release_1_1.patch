diff --git a/design.json b/design.json
index 5c2736a..886247d 100644
--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
       "+test=table_access",
       "+test=startup",
       "+test=registers",
-      "+test=enable"
+      "+test=enable",
+      "+test=reset_adapt"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/mlse_model.sv b/model/mlse_model.sv
index edc6678..b08623c 100644
--- a/model/mlse_model.sv
+++ b/model/mlse_model.sv
@@ -88,6 +88,10 @@ package mlse_model_pkg;
     return w / 8;
   endfunction
 
+  // Lane configuration after a core reset
+  localparam int RESET_MU    = 6;
+  localparam bit RESET_ADAPT = 1;
+
   // --------------------------------------------------------------------------
   //  Table access given to the engine
   // --------------------------------------------------------------------------
@@ -177,8 +181,8 @@ package mlse_model_pkg;
         thr[l][0] = -64;
         thr[l][1] = 0;
         thr[l][2] = 64;
-        mu[l]     = 6;
-        adapt[l]  = 0;
+        mu[l]     = RESET_MU;
+        adapt[l]  = RESET_ADAPT;
       end
       for (int a = 0; a < 256; a++) ram[a] = default_word(a);
     endfunction
diff --git a/rtl/mlse_pkg.sv b/rtl/mlse_pkg.sv
index 925c389..8205d13 100644
--- a/rtl/mlse_pkg.sv
+++ b/rtl/mlse_pkg.sv
@@ -71,6 +71,6 @@ package mlse_pkg;
   localparam logic [11:0] REG_LMS_ERROR   = 12'h040;
   localparam logic [11:0] REG_HISTOGRAM   = 12'h100;
   localparam logic [11:0] REG_TABLE       = 12'h400;
-  localparam logic [31:0] ID_VALUE        = 32'h4D4C_0102;
+  localparam logic [31:0] ID_VALUE        = 32'h4D4C_0103;
 
 endpackage
diff --git a/rtl/mlse_register_file.sv b/rtl/mlse_register_file.sv
index a5b8063..fb0f192 100644
--- a/rtl/mlse_register_file.sv
+++ b/rtl/mlse_register_file.sv
@@ -242,7 +242,7 @@ module mlse_register_file
     always_ff @(posedge gclk_cfg) begin
       if (rst) begin
         mu_q    <= DEFAULT_MU;
-        adapt_q <= 1'b0;
+        adapt_q <= 1'b1;
       end else begin
         if (p_wstrb[0]) mu_q    <= p_wdata[3:0];
         if (p_wstrb[1]) adapt_q <= p_wdata[8];
diff --git a/tb/README.rst b/tb/README.rst
index 7335acb..72beaae 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -86,6 +86,15 @@ Every run also makes the checks below.
 | Reset edge read   | A read whose address handshake falls next to a core      |
 |                   | reset edge is answered OKAY with its data, or SLVERR.    |
 +-------------------+----------------------------------------------------------+
+| Register values   | ``ID`` reads 0x4D4C0103 and ``LANE_CFG`` resets to       |
+|                   | 0x00000106 (ADAPT 1, MU 6). Both values are written out  |
+|                   | in the bench and not taken from ``mlse_pkg``. The        |
+|                   | model's reset configuration must agree with them.        |
++-------------------+----------------------------------------------------------+
+| Adaptation        | Where a run asks for it, every lane must have moved at   |
+|                   | least one level and one crosstalk word from the start-up |
+|                   | table by the end of the segment, or none with ADAPT 0.   |
++-------------------+----------------------------------------------------------+
 
 An AXI table access while running lands in the frame schedule some cycles
 after its handshake, and the documents leave this forwarding delay to the
@@ -119,12 +128,18 @@ table read and the final table of the segment, and reports it.
 |                  | the initialization, where the old reply never arrives and |
 |                  | the write completes. An AXI reset after the data of a     |
 |                  | write was taken without its address, followed by a write  |
-|                  | that must take its own data. AXI resets in traffic with   |
-|                  | RVALID high and with a table read pending.                |
+|                  | that must take its own data. ``LANE_CFG`` written with    |
+|                  | ADAPT 0 and MU other than 6 must read back unchanged      |
+|                  | after AXI resets of one and three cycles. AXI resets in   |
+|                  | traffic with RVALID high and with a table read pending.   |
 +------------------+-----------------------------------------------------------+
 | ``reset_access`` | An access in the first ``axi_clk`` cycle after each core  |
 |                  | reset, released on both ``clk`` phases, and after an AXI  |
-|                  | reset. One-cycle core resets while a table access waits   |
+|                  | reset. The first access after a core reset is a read of   |
+|                  | ``ID``, of each ``LANE_CFG``, a write of ``LANE_CFG[2]``  |
+|                  | with ADAPT 0, or a table access, and ``ID`` and every     |
+|                  | ``LANE_CFG`` are read after it. One-cycle core resets     |
+|                  | while a table access waits                                |
 |                  | for the initialization or the start-up copy, answered     |
 |                  | with SLVERR. Reads of ``ID`` beside one-cycle core resets |
 |                  | whose pin edges fall in eight consecutive cycles, so that |
@@ -139,21 +154,32 @@ table read and the final table of the segment, and reports it.
 | ``startup``      | Random start-up words, thresholds, MU (0 included) and    |
 |                  | ADAPT. Extreme tables with saturated branch metrics and   |
 |                  | ties. After a core reset only ``CTRL.ENABLE`` is written, |
-|                  | so the default table is used. A last segment on the       |
-|                  | default table sets symbol 107 of every window to -64 on   |
-|                  | every lane and makes symbols 108 to 127 gaps, so that the |
-|                  | tie of path metrics 0 and 1 decides a delivered symbol.   |
+|                  | so the default table is used and adapts on every lane. A  |
+|                  | last segment on the default table, with ADAPT written 0,  |
+|                  | sets symbol 107 of every window to -64 on every lane and  |
+|                  | makes symbols 108 to 127 gaps, so that the tie of path    |
+|                  | metrics 0 and 1 decides a delivered symbol.               |
 +------------------+-----------------------------------------------------------+
-| ``registers``    | Reset values and byte strobes of every register,          |
-|                  | read-only and unmapped addresses (SLVERR, data 0), table  |
-|                  | strobes, a write and a read in the same cycle, writes     |
-|                  | whose address and data come one to three cycles apart in |
-|                  | either order, the statistics and ``STAT_CLEAR``           |
+| ``registers``    | Reset values and byte strobes of every register, with a   |
+|                  | first ``LANE_CFG`` write of byte 0 alone that keeps ADAPT |
+|                  | at its reset value 1. Read-only and unmapped addresses    |
+|                  | (SLVERR, data 0), table strobes, a write and a read in    |
+|                  | the same cycle, writes whose address and data come one to |
+|                  | three cycles apart in either order, the statistics and    |
+|                  | ``STAT_CLEAR``                                            |
 +------------------+-----------------------------------------------------------+
 | ``enable``       | ``CTRL.ENABLE`` cleared in traffic and set again in the   |
 |                  | drain. Start-up words and ``LANE_THR`` written while      |
 |                  | running must be used by the next start-up and time base.  |
 +------------------+-----------------------------------------------------------+
+| ``reset_adapt``  | Three segments on a matched start-up table with           |
+|                  | ``LANE_CFG`` left at its reset value after the power-on   |
+|                  | reset, then written with ADAPT 0, then again left alone   |
+|                  | after a core reset. Only the tables, ``LANE_THR`` and     |
+|                  | ``CTRL.ENABLE`` are written. The words read back after    |
+|                  | each drain must match the model and must have moved on    |
+|                  | every lane in the first and third segments only.          |
++------------------+-----------------------------------------------------------+
 
 4 Running
 =========
@@ -166,8 +192,8 @@ From the top of the repository, one run is built and started as follows.
         --top-module mlse_slice_tb -Mdir build/bench/obj -o tb
     build/bench/obj/tb +test=workload +period_ns=1.25
 
-``make bench`` builds the bench and performs all nine runs, with one log per
-run in ``build/rtl_bench/runs``. The nine runs take about 3 s in Verilator.
+``make bench`` builds the bench and performs all ten runs, with one log per
+run in ``build/rtl_bench/runs``. The ten runs take about 6 s in Verilator.
 
 +---------------------------+--------------------------------------------------+
 | Plusarg                   | Meaning                                          |
diff --git a/tb/mlse_bench.sv b/tb/mlse_bench.sv
index a29d133..4f1cfbc 100644
--- a/tb/mlse_bench.sv
+++ b/tb/mlse_bench.sv
@@ -16,6 +16,11 @@ package mlse_bench_pkg;
   localparam int DMAX        = 40;     // forwarding delays searched (clk cycles)
   localparam int DRAIN_SLACK = 4;      // STATUS staging at the drain end (clk cycles)
 
+  // Expected register values, written out rather than taken from mlse_pkg so
+  // that an error in the RTL package fails the bench
+  localparam logic [31:0] EXPECTED_ID    = 32'h4D4C_0103;
+  localparam logic [31:0] LANE_CFG_RESET = 32'h0000_0106;   // ADAPT 1, MU 6
+
   // Driven beat and its transmitted symbols
   typedef struct {
     bit           v;
@@ -584,8 +589,8 @@ package mlse_bench_pkg;
     function void shadow_reset();
       for (int a = 0; a < 256; a++) sh_ram[a] = default_word(a);
       for (int l = 0; l < 4; l++) begin
-        sh_mu[l] = 6;
-        sh_adapt[l] = 0;
+        sh_mu[l] = int'(LANE_CFG_RESET[3:0]);
+        sh_adapt[l] = LANE_CFG_RESET[8];
         sh_thr[l][0] = -64;
         sh_thr[l][1] = 0;
         sh_thr[l][2] = 64;
@@ -594,6 +599,16 @@ package mlse_bench_pkg;
       stats_reset();
     endfunction
 
+    // Reset configuration of the model against the shadow
+    function void check_model_reset();
+      mlse_engine e;
+      e = new();
+      for (int l = 0; l < 4; l++)
+        if (e.mu[l] != sh_mu[l] || e.adapt[l] != sh_adapt[l])
+          fail($sformatf("model resets lane %0d to MU %0d ADAPT %0d, LANE_CFG resets to 0x%08x",
+                         l, e.mu[l], e.adapt[l], LANE_CFG_RESET));
+    endfunction
+
     function void stats_reset();
       exp_erasures = 0;
       for (int l = 0; l < 4; l++) begin
@@ -602,6 +617,10 @@ package mlse_bench_pkg;
       end
     endfunction
 
+    function logic [31:0] cfg_reg(int l);
+      return {23'd0, sh_adapt[l], 4'd0, 4'(sh_mu[l])};
+    endfunction
+
     function logic [31:0] thr_reg(int l);
       return {8'h00, 8'(sh_thr[l][2]), 8'(sh_thr[l][1]), 8'(sh_thr[l][0])};
     endfunction
@@ -1167,6 +1186,29 @@ package mlse_bench_pkg;
         for (int v = 0; v < 4; v++) rd_expect(REG_HISTOGRAM + 16 * l + 4 * v, exp_hist[l][v]);
     endtask
 
+    // Accumulator words read back after the drain against their start-up
+    // words. Every lane must have moved both tables when adapt is set, and
+    // none may have moved otherwise.
+    function void check_adapted(seg_c s, bit adapt);
+      for (int l = 0; l < 4; l++) begin
+        int nl, nx;
+        nl = 0;
+        nx = 0;
+        for (int e = 0; e < 16; e++) begin
+          if (s.rb[32 * l + e] != s.ram0[128 + 32 * l + e]) nl++;
+          if (s.rb[32 * l + 16 + e] != s.ram0[128 + 32 * l + 16 + e]) nx++;
+        end
+        note($sformatf("segment %0d: lane %0d moved %0d level and %0d crosstalk words from the start-up table",
+                       s.id, l, nl, nx));
+        if (adapt && (nl == 0 || nx == 0))
+          fail($sformatf("segment %0d: lane %0d did not adapt with LANE_CFG 0x%08x, %0d level and %0d crosstalk words moved",
+                         s.id, l, {23'd0, s.adapt[l], 4'd0, 4'(s.mu[l])}, nl, nx));
+        if (!adapt && nl + nx > 0)
+          fail($sformatf("segment %0d: lane %0d adapted with LANE_CFG 0x%08x, %0d level and %0d crosstalk words moved",
+                         s.id, l, {23'd0, s.adapt[l], 4'd0, 4'(s.mu[l])}, nl, nx));
+      end
+    endfunction
+
     // --------------------------------------------------------------------------
     //  Resets
     // --------------------------------------------------------------------------
@@ -1239,6 +1281,7 @@ package mlse_bench_pkg;
       end
       for (int P = 0; P < GRACE + 2; P++) exp_kind[P] = 2;
       shadow_reset();
+      check_model_reset();
       repeat (20) @(negedge vif.clk);
       while (vif.axi_clk !== 1'b1) @(negedge vif.clk);
       vif.rst_n = 1'b1;
@@ -1314,7 +1357,7 @@ package mlse_bench_pkg;
     task check_config();
       rd_expect(REG_CTRL, {31'd0, sh_enable});
       for (int l = 0; l < 4; l++) begin
-        rd_expect(REG_LANE_CFG + 4 * l, {23'd0, sh_adapt[l], 4'd0, 4'(sh_mu[l])});
+        rd_expect(REG_LANE_CFG + 4 * l, cfg_reg(l));
         rd_expect(REG_LANE_THR + 4 * l, thr_reg(l));
       end
     endtask
@@ -1322,18 +1365,24 @@ package mlse_bench_pkg;
     // Reset values of every register but TABLE and STATUS
     task check_reset_values();
       rd_expect(REG_CTRL, 0);
-      rd_expect(REG_ID, ID_VALUE);
+      rd_expect(REG_ID, EXPECTED_ID);
       rd_expect(REG_ERASURES, 0);
       rd_expect(REG_STAT_CLEAR, 0);
       rd_expect(REG_LATENCY, LATENCY);
       for (int l = 0; l < 4; l++) begin
-        rd_expect(REG_LANE_CFG + 4 * l, 32'h0000_0006);
+        rd_expect(REG_LANE_CFG + 4 * l, LANE_CFG_RESET);
         rd_expect(REG_LANE_THR + 4 * l, 32'h0040_00C0);
         rd_expect(REG_LMS_ERROR + 4 * l, 0);
         for (int v = 0; v < 4; v++) rd_expect(REG_HISTOGRAM + 16 * l + 4 * v, 0);
       end
     endtask
 
+    // ID and LANE_CFG against the shadow
+    task check_id_cfg();
+      rd_expect(REG_ID, EXPECTED_ID);
+      for (int l = 0; l < 4; l++) rd_expect(REG_LANE_CFG + 4 * l, cfg_reg(l));
+    endtask
+
     // Level and crosstalk words of frame f
     function bit frame_words(seg_c s, int f, output int la, output int xa);
       int n, l, i, x, c, a, b, p;
@@ -1500,7 +1549,7 @@ package mlse_bench_pkg;
       clk_wait(10);
       axi_reset(2);
       axi_now = 1;
-      rd_expect(REG_ID, ID_VALUE);               // first axi_clk cycle after it
+      rd_expect(REG_ID, EXPECTED_ID);            // first axi_clk cycle after it
       rd_expect(REG_LATENCY, LATENCY);
       // AXI reset with a table write pending in the initialization
       core_reset(8);
@@ -1509,7 +1558,7 @@ package mlse_bench_pkg;
       axi_reset(3);
       sh_ram[130] = 16'h1234;
       axi_now = 1;
-      rd_expect(REG_ID, ID_VALUE);
+      rd_expect(REG_ID, EXPECTED_ID);
       wait_table_ready();
       rd_expect(REG_TABLE + 4 * 130, 32'h0000_1234);
       rd_expect(REG_TABLE + 4 * 131, default_word(131));
@@ -1520,8 +1569,17 @@ package mlse_bench_pkg;
       axi_now = 1;
       set_lane_thr(3, -48, -16, 48);
       rd_expect(REG_LANE_THR + 12, thr_reg(3));
+      // LANE_CFG with ADAPT 0 kept through AXI resets
+      for (int l = 0; l < 4; l++) set_lane_cfg(l, 9 + 2 * l, 0);
+      axi_reset(1);
+      axi_now = 1;
+      for (int l = 0; l < 4; l++) lane_cfg_kept(l);
+      set_lane_cfg(2, 0, 0);
+      axi_reset(3);
+      for (int l = 0; l < 4; l++) lane_cfg_kept(l);
       // AXI resets in traffic, with RVALID high and with a table read pending
       setup_matched(6, 1);
+      set_lane_cfg(1, 8, 0);
       s = new_segment();
       s.ser_on = 1;
       s.ser_bound = 1.0e-3;
@@ -1543,13 +1601,13 @@ package mlse_bench_pkg;
         axi_reset(1 + i);
         // Access in the first axi_clk cycle after the reset
         axi_now = 1;
-        rd_expect(REG_LANE_CFG + 4 * i, {23'd0, sh_adapt[i], 4'd0, 4'(sh_mu[i])});
+        rd_expect(REG_LANE_CFG + 4 * i, cfg_reg(i));
         clk_wait(200 + rng.below(100));
         // Table read pending at the AXI reset, reply discarded
         ar_send(REG_TABLE + 4 * (32 * i + 5), h);
         axi_reset(1);
         axi_now = (i != 1);
-        rd_expect(REG_ID, ID_VALUE);
+        rd_expect(REG_ID, EXPECTED_ID);
         rd_expect(REG_LANE_THR + 4 * i, thr_reg(i));
         clk_wait(300 + rng.below(100));
       end
@@ -1563,6 +1621,14 @@ package mlse_bench_pkg;
       check_stats();
     endtask
 
+    // LANE_CFG against the value written before an AXI reset
+    task lane_cfg_kept(int l);
+      logic [31:0] d;
+      rd_value(REG_LANE_CFG + 4 * l, d);
+      if (d !== cfg_reg(l))
+        fail($sformatf("LANE_CFG[%0d] 0x%08x after an AXI reset, written 0x%08x", l, d, cfg_reg(l)));
+    endtask
+
     // Reset access run
     task run_reset_access();
       int h, rc;
@@ -1572,16 +1638,16 @@ package mlse_bench_pkg;
       // Access in the first axi_clk cycle after each core reset, released on
       // both clk phases
       for (int ph = 0; ph < 2; ph++)
-        for (int k = 0; k < 4; k++) begin
+        for (int k = 0; k < 8; k++) begin
           core_reset(6 + rng.below(4), ph);
           axi_now = (ph == 1);        // released in a drive slot
           case (k)
-            0: rd_expect(REG_ID, ID_VALUE);
+            0: rd_expect(REG_ID, EXPECTED_ID);
             1: begin
-                 wr_expect(REG_LANE_CFG + 8, 32'h0000_010A);
+                 wr_expect(REG_LANE_CFG + 8, 32'h0000_000A);
                  sh_mu[2] = 10;
-                 sh_adapt[2] = 1;
-                 rd_expect(REG_LANE_CFG + 8, 32'h0000_010A);
+                 sh_adapt[2] = 0;
+                 rd_expect(REG_LANE_CFG + 8, 32'h0000_000A);
                end
             2: rd_expect(REG_TABLE + 4 * (140 + ph), default_word(140 + ph));
             3: begin
@@ -1591,19 +1657,21 @@ package mlse_bench_pkg;
                  rd_expect(REG_TABLE + 4 * (141 + ph), 32'h0000_5A5A + ph);
                  rd_expect(REG_TABLE + 4 * (13 + ph), default_word(13 + ph));
                end
+            default: rd_expect(REG_LANE_CFG + 4 * (k - 4), LANE_CFG_RESET);
           endcase
+          check_id_cfg();
           tbl_slow = 1;
         end
       // Access in the first axi_clk cycle after an AXI reset
       wait_table_ready();
       axi_reset(2);
       axi_now = 1;
-      rd_expect(REG_ID, ID_VALUE);
+      rd_expect(REG_ID, EXPECTED_ID);
       axi_reset(1);
       axi_now = 1;
       wr_expect(REG_LANE_THR, 32'h0050_10B0);
       axi_reset(2);
-      rd_expect(REG_ID, ID_VALUE);
+      rd_expect(REG_ID, EXPECTED_ID);
       sh_thr[0][0] = -80;
       sh_thr[0][1] = 16;
       sh_thr[0][2] = 80;
@@ -1678,7 +1746,7 @@ package mlse_bench_pkg;
         end
       join
       if (r === 2'b10) flushed++;
-      else if (r !== 2'b00 || d !== ID_VALUE)
+      else if (r !== 2'b00 || d !== EXPECTED_ID)
         fail($sformatf("read of ID around a core reset at offset %0d: RRESP %0d, data 0x%08x",
                        offset, r, d));
     endtask
@@ -1809,7 +1877,7 @@ package mlse_bench_pkg;
       readback(s1, 0, 127);
       check_segment(s1);
       check_stats();
-      // Core reset and only CTRL.ENABLE, for the default table
+      // Core reset and only CTRL.ENABLE, so the default table adapts
       core_reset(9, 1);
       ch.isi = 0.0;
       ch.xt = 0.0;
@@ -1821,10 +1889,14 @@ package mlse_bench_pkg;
       clk_wait(2600);
       stop_segment(s2);
       readback(s2, 0, 127);
+      check_adapted(s2, 1);
       check_segment(s2);
       check_stats();
-      // Path metric ties at every window end, default table. The probe
-      // must wait for the new time base, not place its gaps by the old one.
+      // Path metric ties at every window end, default table. The tie needs
+      // the default levels in every window, so adaptation is switched off.
+      // The probe must wait for the new time base, not place its gaps by the
+      // old one.
+      for (int l = 0; l < 4; l++) set_lane_cfg(l, 6, 0);
       seg_P0_now = -1;
       tie_probe = 1;
       s3 = new_segment();
@@ -1876,6 +1948,8 @@ package mlse_bench_pkg;
       for (int l = 0; l < 4; l++) begin
         int a;
         a = REG_LANE_CFG + 4 * l;
+        wr_expect(a, 32'h0000_0000, 4'b0001);
+        rd_expect(a, 32'h0000_0100);
         wr_expect(a, 32'hFFFF_FFFF);
         rd_expect(a, 32'h0000_010F);
         wr_expect(a, 32'h0000_0000, 4'b0001);
@@ -2028,6 +2102,39 @@ package mlse_bench_pkg;
       check_config();
     endtask
 
+    // Reset adaptation run
+    task run_reset_adapt();
+      seg_c s;
+      ch.isi = 0.15;
+      ch.xt = 0.05;
+      ch.set_snr(19.0);
+      for (int pass = 0; pass < 3; pass++) begin
+        bit adapt;
+        // Pass 1 clears ADAPT, pass 2 follows a core reset. LANE_CFG is
+        // otherwise never written.
+        adapt = (pass != 1);
+        if (pass == 1)
+          for (int l = 0; l < 4; l++) set_lane_cfg(l, 3 + 3 * l, 0);
+        if (pass == 2) core_reset(7, rng.below(2));
+        wait_table_ready();
+        if (pass != 1)
+          for (int l = 0; l < 4; l++) rd_expect(REG_LANE_CFG + 4 * l, LANE_CFG_RESET);
+        for (int l = 0; l < 4; l++) set_lane_thr(l, -64 + l, l - 1, 64 - l);
+        program_matched_startup();
+        s = new_segment();
+        s.ser_on = 1;
+        s.ser_bound = 1.0e-3;
+        start_segment(s);
+        clk_wait(2400);
+        stop_segment(s);
+        readback(s, 0, 127);
+        check_adapted(s, adapt);
+        check_segment(s);
+        check_stats();
+        check_config();
+      end
+    endtask
+
     // Dispatch
     task run_test(string t);
       case (t)
@@ -2067,6 +2174,10 @@ package mlse_bench_pkg;
           wd_limit = 40000;
           run_enable();
         end
+        "reset_adapt": begin
+          wd_limit = 40000;
+          run_reset_adapt();
+        end
         default: fail($sformatf("unknown test %s", t));
       endcase
     endtask
