diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -73,7 +73,9 @@
       "+test=startup",
       "+test=registers",
       "+test=enable",
-      "+test=reset_adapt"
+      "+test=reset_adapt",
+      "+test=gray",
+      "+test=gray_reset"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/model/mlse_model.sv b/model/mlse_model.sv
--- a/model/mlse_model.sv
+++ b/model/mlse_model.sv
@@ -91,6 +91,17 @@
   // Lane configuration after a core reset
   localparam int RESET_MU    = 6;
   localparam bit RESET_ADAPT = 1;
+  localparam bit RESET_GRAY  = 0;
+
+  // Beat as delivered, lane l Gray coded where gray[l] is set. The 2-bit
+  // code is its own inverse, so it also turns delivered codes into levels.
+  function automatic logic [47:0] gray_beat(logic [47:0] d, logic [3:0] gray);
+    logic [47:0] v;
+    v = d;
+    for (int q = 0; q < 24; q++)
+      if (gray[q / 6]) v[2 * q] = d[2 * q + 1] ^ d[2 * q];
+    return v;
+  endfunction
 
   // --------------------------------------------------------------------------
   //  Table access given to the engine
@@ -111,6 +122,12 @@
     int value;     // signed integer part
   } bcast_t;
 
+  typedef struct {
+    int c;         // first time-base cycle whose output beat uses it
+    int lane;
+    bit gray;
+  } gray_t;
+
   // --------------------------------------------------------------------------
   //  The engine
   // --------------------------------------------------------------------------
@@ -123,6 +140,12 @@
     bit  adapt [4];
     int  ram [256];           // 256x32 words [15:0] before the start-up copy
 
+    // GRAY at time-base cycle 0 and its later loads, in cycle order. GRAY
+    // acts on the output register, so it is given by output cycle and not
+    // by beat.
+    bit    gray [4];
+    gray_t gray_changes [$];
+
     // Input beats by time-base cycle
     int  nbeats;              // beats recorded
     int  nacc;                // beats >= nacc were not accepted (drain)
@@ -144,7 +167,8 @@
 
     // Results
     bit   exp_vld [];
-    logic [47:0] exp_dat [];
+    logic [47:0] exp_dat [];    // as delivered
+    logic [47:0] exp_lvl [];    // level indices
     int   dec_ready [];         // cycle in which beat's decisions were complete
     int   write_land [$];       // landing cycle of each write
     bit   write_waited [$];     // write waited for phase 6 (same word as LMS)
@@ -183,6 +207,7 @@
         thr[l][2] = 64;
         mu[l]     = RESET_MU;
         adapt[l]  = RESET_ADAPT;
+        gray[l]   = RESET_GRAY;
       end
       for (int a = 0; a < 256; a++) ram[a] = default_word(a);
     endfunction
@@ -410,6 +435,7 @@
       prepare();
       exp_vld   = new[nbeats];
       exp_dat   = new[nbeats];
+      exp_lvl   = new[nbeats];
       dec_ready = new[nbeats];
       dsym      = new[nbeats * 24];
       for (int n = 0; n < nbeats; n++) begin
@@ -512,12 +538,24 @@
           end
         end
       end
-      for (int n = 0; n < nbeats; n++) begin
-        logic [47:0] v;
-        v = '0;
-        if (exp_vld[n])
-          for (int q = 0; q < 24; q++) v[2 * q +: 2] = dsym[n * 24 + q];
-        exp_dat[n] = v;
+      // Output coding, beat n leaves in time-base cycle n + LATENCY
+      begin
+        logic [3:0] gm;
+        int gi;
+        for (int l = 0; l < 4; l++) gm[l] = gray[l];
+        gi = 0;
+        for (int n = 0; n < nbeats; n++) begin
+          logic [47:0] v;
+          while (gi < gray_changes.size() && gray_changes[gi].c <= n + LATENCY) begin
+            gm[gray_changes[gi].lane] = gray_changes[gi].gray;
+            gi++;
+          end
+          v = '0;
+          if (exp_vld[n])
+            for (int q = 0; q < 24; q++) v[2 * q +: 2] = dsym[n * 24 + q];
+          exp_lvl[n] = v;
+          exp_dat[n] = gray_beat(v, gm);
+        end
       end
     endfunction
 
diff -ruN a/rtl/mlse_merge.sv b/rtl/mlse_merge.sv
--- a/rtl/mlse_merge.sv
+++ b/rtl/mlse_merge.sv
@@ -10,6 +10,7 @@
 
   input  logic [GROUPS-1:0]          dec_valid,    // group g at bit g
   input  logic [GROUPS*OUT_BITS-1:0] dec_data,     // group g at [OUT_BITS*g +: OUT_BITS]
+  input  logic [LANES-1:0]           gray,         // lane l at bit l, register
 
   output logic                       out_valid,
   output logic [OUT_BITS-1:0]        out_data
@@ -33,8 +34,9 @@
     end
   end
 
-  // Merge and east output register (cycle n + 290)
+  // Merge, Gray mapping and east output register (cycle n + 290)
   logic [OUT_BITS-1:0] merged;
+  logic [OUT_BITS-1:0] mapped;
 
   always_comb begin
     merged = '0;
@@ -43,13 +45,24 @@
     end
   end
 
+  // Symbol i of lane l at [(6l+i)*2 +: 2]. Gray code keeps the high bit
+  // and replaces the low one by the XOR of both.
+  always_comb begin
+    mapped = merged;
+    for (int l = 0; l < LANES; l++) begin
+      for (int i = 0; i < BEAT_SAMPLES; i++) begin
+        mapped[(BEAT_SAMPLES*l+i)*2] = merged[(BEAT_SAMPLES*l+i)*2] ^ (gray[l] & merged[(BEAT_SAMPLES*l+i)*2+1]);
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       out_valid <= 1'b0;
       out_data  <= '0;
     end else begin
       out_valid <= |valid_q;
-      out_data  <= merged;
+      out_data  <= mapped;
     end
   end
 
diff -ruN a/rtl/mlse_pkg.sv b/rtl/mlse_pkg.sv
--- a/rtl/mlse_pkg.sv
+++ b/rtl/mlse_pkg.sv
@@ -71,6 +71,6 @@
   localparam logic [11:0] REG_LMS_ERROR   = 12'h040;
   localparam logic [11:0] REG_HISTOGRAM   = 12'h100;
   localparam logic [11:0] REG_TABLE       = 12'h400;
-  localparam logic [31:0] ID_VALUE        = 32'h4D4C_0103;
+  localparam logic [31:0] ID_VALUE        = 32'h4D4C_0104;
 
 endpackage
diff -ruN a/rtl/mlse_register_file.sv b/rtl/mlse_register_file.sv
--- a/rtl/mlse_register_file.sv
+++ b/rtl/mlse_register_file.sv
@@ -26,6 +26,7 @@
   output logic        cfg_enable,
   output logic [15:0] cfg_mu,
   output logic [3:0]  cfg_adapt,
+  output logic [3:0]  cfg_gray,             // lane l at bit l
   output logic [95:0] cfg_threshold,
   output logic        cfg_table_req,
   output logic        cfg_table_write,
@@ -217,12 +218,14 @@
   // LANE_CFG and LANE_THR
   logic [LANES-1:0][3:0]      lane_mu;
   logic [LANES-1:0]           lane_adapt;
+  logic [LANES-1:0]           lane_gray;
   logic [LANES-1:0][2:0][7:0] lane_thr;
 
   for (genvar l = 0; l < LANES; l++) begin : g_lane
     logic            gclk_cfg, gclk_thr;
     logic [3:0]      mu_q;
     logic            adapt_q;
+    logic            gray_q;
     logic [2:0][7:0] thr_q;
 
     mlse_clock_gate u_cg_cfg (
@@ -243,9 +246,11 @@
       if (rst) begin
         mu_q    <= DEFAULT_MU;
         adapt_q <= 1'b1;
+        gray_q  <= 1'b0;
       end else begin
         if (p_wstrb[0]) mu_q    <= p_wdata[3:0];
         if (p_wstrb[1]) adapt_q <= p_wdata[8];
+        if (p_wstrb[1]) gray_q  <= p_wdata[9];
       end
     end
 
@@ -261,12 +266,14 @@
 
     assign lane_mu[l]    = mu_q;
     assign lane_adapt[l] = adapt_q;
+    assign lane_gray[l]  = gray_q;
     assign lane_thr[l]   = thr_q;
   end
 
   // Lane l at [4l +: 4], bit l, and entry i at [(3l+i)*8 +: 8]
   assign cfg_mu        = lane_mu;
   assign cfg_adapt     = lane_adapt;
+  assign cfg_gray      = lane_gray;
   assign cfg_threshold = lane_thr;
 
   // --------------------------------------------------------------------------
@@ -320,7 +327,7 @@
     if (d_id)       local_rdata |= ID_VALUE;
     if (d_latency)  local_rdata |= LATENCY_VALUE;
     for (int l = 0; l < LANES; l++) begin
-      if (d_lane_cfg[l]) local_rdata |= {23'b0, lane_adapt[l], 4'b0, lane_mu[l]};
+      if (d_lane_cfg[l]) local_rdata |= {22'b0, lane_gray[l], lane_adapt[l], 4'b0, lane_mu[l]};
       if (d_lane_thr[l]) local_rdata |= {8'b0, lane_thr[l][2], lane_thr[l][1], lane_thr[l][0]};
     end
   end
diff -ruN a/rtl/mlse_slice.sv b/rtl/mlse_slice.sv
--- a/rtl/mlse_slice.sv
+++ b/rtl/mlse_slice.sv
@@ -117,6 +117,7 @@
   logic        cfg_enable;
   logic [15:0] cfg_mu;
   logic [3:0]  cfg_adapt;
+  logic [3:0]  cfg_gray;
   logic [95:0] cfg_threshold;
   logic        cfg_table_req, cfg_table_write;
   logic [7:0]  cfg_table_addr;
@@ -150,6 +151,7 @@
     .cfg_enable      (cfg_enable),
     .cfg_mu          (cfg_mu),
     .cfg_adapt       (cfg_adapt),
+    .cfg_gray        (cfg_gray),
     .cfg_threshold   (cfg_threshold),
     .cfg_table_req   (cfg_table_req),
     .cfg_table_write (cfg_table_write),
@@ -331,6 +333,7 @@
     .rst       (rst_merge),
     .dec_valid (dec_valid),
     .dec_data  (dec_data),
+    .gray      (cfg_gray),
     .out_valid (out_valid),
     .out_data  (out_data)
   );
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -49,11 +49,13 @@
 
 A segment is one time base of the run. It is modelled whole, with its
 start-up table, ``LANE_THR``, ``LANE_CFG``, inputs and AXI table accesses,
-and every output cycle of the segment must match the model. The bench finds
-the start of the time base from ``ERASURES``, because ``in_valid`` is held
-low from the enable to the first valid beat. Outside segments the outputs
-must be zero. In the 12 cycles after a core reset edge an output may show
-either the model's beat or zero.
+and every output cycle of the segment must match the model. ``GRAY`` acts on
+the output register, so the model codes each output beat by the ``GRAY`` of
+its lane in the cycle in which the beat leaves. The bench finds the start of
+the time base from ``ERASURES``, because ``in_valid`` is held low from the
+enable to the first valid beat. Outside segments the outputs must be zero.
+In the 12 cycles after a core reset edge an output may show either the
+model's beat, coded as before the reset, or zero.
 
 Every run also makes the checks below.
 
@@ -64,8 +66,9 @@
 |                   | (290) cycles after the k-th accepted valid input beat.   |
 |                   | Beats presented after a cut never leave.                 |
 +-------------------+----------------------------------------------------------+
-| Symbol error rate | The delivered decisions against the transmitted symbols  |
-|                   | stay within the bound of the run (1e-3 at 19 dB SNR).    |
+| Symbol error rate | The delivered decisions, turned back into levels where   |
+|                   | ``GRAY`` is set, against the transmitted symbols stay    |
+|                   | within the bound of the run (1e-3 at 19 dB SNR).         |
 +-------------------+----------------------------------------------------------+
 | AXI               | Responses and read data are correct, and arrive within   |
 |                   | 8 ``axi_clk`` cycles for a register and 16 for a table   |
@@ -86,10 +89,19 @@
 | Reset edge read   | A read whose address handshake falls next to a core      |
 |                   | reset edge is answered OKAY with its data, or SLVERR.    |
 +-------------------+----------------------------------------------------------+
-| Register values   | ``ID`` reads 0x4D4C0103 and ``LANE_CFG`` resets to       |
-|                   | 0x00000106 (ADAPT 1, MU 6). Both values are written out  |
-|                   | in the bench and not taken from ``mlse_pkg``. The        |
-|                   | model's reset configuration must agree with them.        |
+| Register values   | ``ID`` reads 0x4D4C0104 and ``LANE_CFG`` resets to       |
+|                   | 0x00000106 (GRAY 0, ADAPT 1, MU 6). Both values are      |
+|                   | written out in the bench and not taken from              |
+|                   | ``mlse_pkg``. The model's reset configuration must agree |
+|                   | with them.                                               |
++-------------------+----------------------------------------------------------+
+| Gray coding       | A ``LANE_CFG`` write with ``WSTRB[1]`` set loads         |
+|                   | ``GRAY`` in cycle *x*, which begins at the second        |
+|                   | ``clk`` edge after the later of its address and data     |
+|                   | handshakes. The beat in cycle *x* + 1 keeps the old      |
+|                   | coding and every beat from *x* + 2 has the new one, also |
+|                   | when an AXI reset discards the response. A core reset    |
+|                   | clears ``GRAY`` and an AXI reset keeps it.               |
 +-------------------+----------------------------------------------------------+
 | Adaptation        | Where a run asks for it, every lane must have moved at   |
 |                   | least one level and one crosstalk word from the start-up |
@@ -180,6 +192,32 @@
 |                  | each drain must match the model and must have moved on    |
 |                  | every lane in the first and third segments only.          |
 +------------------+-----------------------------------------------------------+
+| ``gray``         | ``GRAY`` of every lane written with and without           |
+|                  | ``WSTRB[1]`` and read back. A segment with ``GRAY`` set   |
+|                  | on every lane, whose ``HISTOGRAM`` bins 2 and 3 must hold |
+|                  | the model's counts of levels 3 and 2. A gap-free segment  |
+|                  | with lanes 0 and 2 coded, in which ``GRAY`` of random     |
+|                  | lanes is written 20 times, with address and data apart in |
+|                  | either order, and also without ``WSTRB[1]`` and beside    |
+|                  | ``LANE_THR`` writes. Each write is reported with its last |
+|                  | old and first new beat, and both directions must be       |
+|                  | pinned to cycles *x* + 1 and *x* + 2 by beats that tell   |
+|                  | the codings apart. The response must be taken 8 cycles    |
+|                  | after the later handshake (BVALID from *x* + 4). The      |
+|                  | first beat of each segment must leave after 290 cycles,   |
+|                  | and 1,000 cycles must carry 6,000 lane decisions.         |
++------------------+-----------------------------------------------------------+
+| ``gray_reset``   | Lanes 1 and 3 coded through an AXI reset in traffic, with |
+|                  | ``LANE_CFG`` read and then a ``GRAY`` write in the first  |
+|                  | ``axi_clk`` cycle after an AXI reset. Three ``GRAY``      |
+|                  | writes whose response is discarded by an AXI reset that   |
+|                  | the slave sees 2 or 4 cycles after the handshakes. A core |
+|                  | reset in traffic, after which ``LANE_CFG`` reads          |
+|                  | 0x00000106 from the first ``axi_clk`` cycle on and a      |
+|                  | restarted segment leaves uncoded. A ``GRAY`` write as the |
+|                  | first access after a core reset, then a segment on the    |
+|                  | default table with more ``GRAY`` writes.                  |
++------------------+-----------------------------------------------------------+
 
 4 Running
 =========
@@ -192,8 +230,9 @@
         --top-module mlse_slice_tb -Mdir build/bench/obj -o tb
     build/bench/obj/tb +test=workload +period_ns=1.25
 
-``make bench`` builds the bench and performs all ten runs, with one log per
-run in ``build/rtl_bench/runs``. The ten runs take about 6 s in Verilator.
+``make bench`` builds the bench and performs all twelve runs, with one log
+per run in ``build/rtl_bench/runs``. The twelve runs take about 6 s in
+Verilator.
 
 +---------------------------+--------------------------------------------------+
 | Plusarg                   | Meaning                                          |
diff -ruN a/tb/mlse_bench.sv b/tb/mlse_bench.sv
--- a/tb/mlse_bench.sv
+++ b/tb/mlse_bench.sv
@@ -15,11 +15,12 @@
   localparam int WAIT_BOUND  = 200;    // table access waiting for init or copy
   localparam int DMAX        = 40;     // forwarding delays searched (clk cycles)
   localparam int DRAIN_SLACK = 4;      // STATUS staging at the drain end (clk cycles)
+  localparam int GRAY_FROM   = 5;      // first GRAY beat (x + 2) after the later handshake edge
 
   // Expected register values, written out rather than taken from mlse_pkg so
   // that an error in the RTL package fails the bench
-  localparam logic [31:0] EXPECTED_ID    = 32'h4D4C_0103;
-  localparam logic [31:0] LANE_CFG_RESET = 32'h0000_0106;   // ADAPT 1, MU 6
+  localparam logic [31:0] EXPECTED_ID    = 32'h4D4C_0104;
+  localparam logic [31:0] LANE_CFG_RESET = 32'h0000_0106;   // GRAY 0, ADAPT 1, MU 6
 
   // Driven beat and its transmitted symbols
   typedef struct {
@@ -40,6 +41,23 @@
     int   seg;        // segment running at the handshake, else -1
   } acc_t;
 
+  // GRAY load, by the first output cycle that uses it
+  typedef struct {
+    int   P;
+    int   lane;
+    bit   gray;
+  } gray_ev_t;
+
+  // GRAY write while running, for the beat of the new coding
+  typedef struct {
+    int   lane;
+    bit   from;
+    bit   to;
+    int   ha;         // edge of the address handshake
+    int   hs;         // edge of the later of the address and data handshakes
+    int   rc;         // edge where the response was taken, -1 if discarded
+  } gray_probe_t;
+
   // One time base of the run
   class seg_c;
     int  id;
@@ -100,6 +118,7 @@
     // Expectation, kind 0 zero, 1 model, 2 not judged, 3 model or zero
     logic         exp_ov [];
     logic [47:0]  exp_od [];
+    logic [47:0]  exp_ld [];     // level indices of exp_od
     byte          exp_kind [];
 
     function void fail(string msg);
@@ -290,6 +309,7 @@
     bit    tbl_slow = 1;        // a table access may wait for init / copy
     int    max_rt_reg = 0, max_rt_tbl = 0;
     int    last_h = 0;
+    int    last_hs = -1;        // later handshake edge of the last write
     bit    axi_now = 0;         // next access starts in this drive slot
 
     task drive_slot();
@@ -392,7 +412,11 @@
           h = vif.cyc + 1;
         end
         if (hw) w = 1;
-        if (a && w) b_out++;
+        if (a && w) begin
+          b_out++;
+          last_hs = vif.cyc + 1;
+          gray_load(addr, d, s, last_hs);
+        end
         drive_slot();
         if (ha) vif.awvalid = 1'b0;
         if (hw) vif.wvalid = 1'b0;
@@ -459,7 +483,11 @@
           h = vif.cyc + 1;
         end
         if (hw) w = 1;
-        if (a && w) b_out++;
+        if (a && w) begin
+          b_out++;
+          last_hs = vif.cyc + 1;
+          gray_load(addr, d, s, last_hs);
+        end
         drive_slot();
         if (ha) vif.awvalid = 1'b0;
         if (hw) vif.wvalid = 1'b0;
@@ -580,6 +608,7 @@
     int          sh_ram [256];
     int          sh_mu [4];
     bit          sh_adapt [4];
+    bit          sh_gray [4];
     int          sh_thr [4][3];
     bit          sh_enable = 0;
     int unsigned exp_erasures = 0;
@@ -591,6 +620,7 @@
       for (int l = 0; l < 4; l++) begin
         sh_mu[l] = int'(LANE_CFG_RESET[3:0]);
         sh_adapt[l] = LANE_CFG_RESET[8];
+        sh_gray[l] = LANE_CFG_RESET[9];
         sh_thr[l][0] = -64;
         sh_thr[l][1] = 0;
         sh_thr[l][2] = 64;
@@ -604,9 +634,46 @@
       mlse_engine e;
       e = new();
       for (int l = 0; l < 4; l++)
-        if (e.mu[l] != sh_mu[l] || e.adapt[l] != sh_adapt[l])
-          fail($sformatf("model resets lane %0d to MU %0d ADAPT %0d, LANE_CFG resets to 0x%08x",
-                         l, e.mu[l], e.adapt[l], LANE_CFG_RESET));
+        if (e.mu[l] != sh_mu[l] || e.adapt[l] != sh_adapt[l] || e.gray[l] != sh_gray[l])
+          fail($sformatf("model resets lane %0d to MU %0d ADAPT %0d GRAY %0d, LANE_CFG resets to 0x%08x",
+                         l, e.mu[l], e.adapt[l], e.gray[l], LANE_CFG_RESET));
+    endfunction
+
+    // GRAY loads in the order of their first output cycle
+    gray_ev_t    gray_ev [$];
+
+    function void gray_push(int P, int l, bit g);
+      gray_ev_t ev;
+      int i;
+      ev.P    = P;
+      ev.lane = l;
+      ev.gray = g;
+      i = gray_ev.size();
+      while (i > 0 && gray_ev[i - 1].P > P) i--;
+      gray_ev.insert(i, ev);
+    endfunction
+
+    // Every LANE_CFG write handed to the core loads GRAY when WSTRB[1] is
+    // set, also one whose response an AXI reset discards, so the write tasks
+    // call this at the later handshake edge hs. Cycle x begins at edge
+    // hs + 2, and the new coding leaves from cycle x + 2.
+    function void gray_load(int addr, logic [31:0] d, logic [3:0] s, int hs);
+      int l;
+      if (addr < REG_LANE_CFG || addr >= REG_LANE_CFG + 16 || !s[1]) return;
+      l = (addr - REG_LANE_CFG) / 4;
+      sh_gray[l] = d[9];
+      gray_push(hs + GRAY_FROM, l, d[9]);
+    endfunction
+
+    // GRAY of every lane as delivered in output cycle P
+    function logic [3:0] gray_mask(int P);
+      logic [3:0] m;
+      for (int l = 0; l < 4; l++) m[l] = LANE_CFG_RESET[9];
+      foreach (gray_ev[i]) begin
+        if (gray_ev[i].P > P) break;
+        m[gray_ev[i].lane] = gray_ev[i].gray;
+      end
+      return m;
     endfunction
 
     function void stats_reset();
@@ -618,15 +685,15 @@
     endfunction
 
     function logic [31:0] cfg_reg(int l);
-      return {23'd0, sh_adapt[l], 4'd0, 4'(sh_mu[l])};
+      return {22'd0, sh_gray[l], sh_adapt[l], 4'd0, 4'(sh_mu[l])};
     endfunction
 
     function logic [31:0] thr_reg(int l);
       return {8'h00, 8'(sh_thr[l][2]), 8'(sh_thr[l][1]), 8'(sh_thr[l][0])};
     endfunction
 
-    task set_lane_cfg(int l, int mu, bit adapt);
-      wr_expect(REG_LANE_CFG + 4 * l, {23'd0, adapt, 4'd0, 4'(mu)});
+    task set_lane_cfg(int l, int mu, bit adapt, bit gray = 0);
+      wr_expect(REG_LANE_CFG + 4 * l, {22'd0, gray, adapt, 4'd0, 4'(mu)});
       sh_mu[l] = mu;
       sh_adapt[l] = adapt;
     endtask
@@ -913,6 +980,19 @@
         for (int t = 0; t < 3; t++) e.thr[l][t] = s.thr[l][t];
       end
       for (int a = 0; a < 256; a++) e.ram[a] = s.ram0[a];
+      begin
+        logic [3:0] gm;
+        gm = gray_mask(s.P0);
+        for (int l = 0; l < 4; l++) e.gray[l] = gm[l];
+        foreach (gray_ev[i])
+          if (gray_ev[i].P > s.P0) begin
+            gray_t g;
+            g.c    = gray_ev[i].P - s.P0;
+            g.lane = gray_ev[i].lane;
+            g.gray = gray_ev[i].gray;
+            e.gray_changes.push_back(g);
+          end
+      end
       e.start_copy();
       e.set_beats(s.nrec);
       for (int n = 0; n < s.nrec; n++) begin
@@ -1128,6 +1208,7 @@
           if (s.aborted && P >= s.R + GRACE) break;
           exp_ov[P] = e.exp_vld[n];
           exp_od[P] = e.exp_dat[n];
+          exp_ld[P] = e.exp_lvl[n];
           exp_kind[P] = (s.aborted && P >= s.R) ? 3 : 1;
         end
       end
@@ -1142,12 +1223,15 @@
           P = s.P0 + LATENCY + n;
           if (P >= se) break;
           if (rec_ov[P] === 1'b1) begin
+            logic [47:0] lv;
+            // HISTOGRAM counts the codes, symbol errors need the levels
+            lv = gray_beat(rec_od[P], gray_mask(P));
             for (int q = 0; q < 24; q++) begin
               int v;
               v = int'(rec_od[P][2 * q +: 2]);
               if (!s.aborted) exp_hist[q / 6][v]++;
               s.decisions++;
-              if (rec_od[P][2 * q +: 2] !== rec_tx[s.P0 + n][2 * q +: 2]) s.sym_errors++;
+              if (lv[2 * q +: 2] !== rec_tx[s.P0 + n][2 * q +: 2]) s.sym_errors++;
             end
           end
         end
@@ -1231,6 +1315,9 @@
       if (cur_seg >= 0) abort_segment(segs[cur_seg], R);
       note($sformatf("core reset low from cycle %0d for %0d cycles", R, cycles));
       reset_marks(R);
+      // GRAY clears with the core reset. Until the grace window ends, a beat
+      // may still leave with the coding from before.
+      for (int l = 0; l < 4; l++) gray_push(R + GRACE, l, LANE_CFG_RESET[9]);
       tbl_slow = 1;
       repeat (cycles - 1) @(negedge vif.clk);
       if (cycles > 1)
@@ -1273,6 +1360,7 @@
         exp_kind[P] = 0;
         exp_ov[P] = 1'b0;
         exp_od[P] = '0;
+        exp_ld[P] = '0;
         rec_ov[P] = 1'b0;
         rec_od[P] = '0;
         rec_iv[P] = 1'b0;
@@ -1951,9 +2039,9 @@
         wr_expect(a, 32'h0000_0000, 4'b0001);
         rd_expect(a, 32'h0000_0100);
         wr_expect(a, 32'hFFFF_FFFF);
-        rd_expect(a, 32'h0000_010F);
+        rd_expect(a, 32'h0000_030F);
         wr_expect(a, 32'h0000_0000, 4'b0001);
-        rd_expect(a, 32'h0000_0100);
+        rd_expect(a, 32'h0000_0300);
         wr_expect(a, 32'h0000_0000, 4'b0010);
         rd_expect(a, 32'h0000_0000);
         wr_expect(a, 32'hFFFF_FFFF, 4'b1100);
@@ -2135,6 +2223,364 @@
       end
     endtask
 
+    // --------------------------------------------------------------------------
+    //  Gray coding
+    // --------------------------------------------------------------------------
+    gray_probe_t gray_probes [$];
+
+    // GRAY of lane l written while running, MU and ADAPT as they are. A
+    // nonzero lead sends the data lead axi_clk cycles ahead of the address,
+    // or behind it. BVALID must rise at the start of cycle x + 4, which
+    // with BREADY held high is the response edge hs + 8.
+    task gray_write(int l, bit gray, int lead = 0, logic [3:0] strb = 4'hF);
+      gray_probe_t p;
+      logic [31:0] d;
+      logic [1:0] r;
+      int a, h, rc;
+      a = REG_LANE_CFG + 4 * l;
+      d = {22'd0, gray, sh_adapt[l], 4'd0, 4'(sh_mu[l])};
+      p.lane = l;
+      p.from = sh_gray[l];
+      if (lead == 0) aw_send(a, d, strb, h);
+      else split_send(a, d, strb, lead, h);
+      p.ha = h;
+      p.hs = last_hs;
+      p.to = sh_gray[l];
+      b_recv(r, rc);
+      check_rt(1, a, h, rc);
+      log_acc(1, a, d, strb, h, rc, r);
+      p.rc = rc;
+      if (r !== 2'b00)
+        fail($sformatf("write 0x%03x = 0x%08x strb %b: BRESP %0d", a, d, strb, r));
+      if (rc >= 0 && rc != p.hs + 8)
+        fail($sformatf("write 0x%03x: response taken at edge %0d, %0d cycles after the handshake edge %0d, expected 8 (BVALID from cycle x + 4)",
+                       a, rc, rc - p.hs, p.hs));
+      gray_probes.push_back(p);
+    endtask
+
+    // GRAY write whose response an AXI reset discards. The slave sees the
+    // reset 2 * slots cycles after the later handshake edge, before BVALID
+    // would rise, and the write must still load GRAY at cycle x.
+    task stranded_gray_write(int l, bit gray, int slots);
+      gray_probe_t p;
+      int h;
+      p.lane = l;
+      p.from = sh_gray[l];
+      aw_send(REG_LANE_CFG + 4 * l, {22'd0, gray, sh_adapt[l], 4'd0, 4'(sh_mu[l])}, 4'hF, h);
+      p.ha = h;
+      p.hs = last_hs;
+      p.to = sh_gray[l];
+      p.rc = -1;
+      gray_probes.push_back(p);
+      repeat (slots - 1) drive_slot();
+      vif.axi_rst_n = 1'b0;
+      drive_slot();
+      vif.axi_rst_n = 1'b1;
+      r_out = 0;
+      b_out = 0;
+      note($sformatf("LANE_CFG[%0d] GRAY %0d written, handshake edge %0d, AXI reset seen at edge %0d",
+                     l, gray, p.hs, p.hs + 2 * slots));
+    endtask
+
+    // GRAY read back and loaded only with WSTRB[1] (detector idle)
+    task gray_strobes(int l);
+      int a;
+      a = REG_LANE_CFG + 4 * l;
+      // Without WSTRB[1], from 0 and from 1
+      wr_expect(a, 32'h0000_0200, 4'b0001);
+      rd_expect(a, 32'h0000_0100);
+      wr_expect(a, 32'h0000_0206, 4'b0010);
+      rd_expect(a, 32'h0000_0200);
+      wr_expect(a, 32'hFFFF_FD05, 4'b1101);
+      rd_expect(a, 32'h0000_0205);
+      // Byte 1 alone, bits 15:10 ignored
+      wr_expect(a, 32'hFFFF_FFFF, 4'b0010);
+      rd_expect(a, 32'h0000_0305);
+      // Cleared and set with WSTRB[1]
+      wr_expect(a, 32'h0000_0006, 4'b0011);
+      rd_expect(a, 32'h0000_0006);
+      wr_expect(a, 32'h0000_0306);
+      rd_expect(a, 32'h0000_0306);
+      wr_expect(a, 32'h0000_0106, 4'b0011);
+      rd_expect(a, 32'h0000_0106);
+      sh_mu[l] = 6;
+      sh_adapt[l] = 1;
+    endtask
+
+    // The first valid beat of a segment leaves LATENCY cycles after it, as
+    // the model delivers it on every lane, and the cycle before is empty
+    function void check_first_beat(seg_c s);
+      int P;
+      P = s.first_P + LATENCY;
+      if (exp_kind[P] != 1 || rec_ov[P - 1] !== 1'b0 || rec_ov[P] !== 1'b1 || rec_od[P] !== exp_od[P])
+        fail($sformatf("segment %0d: first valid beat of cycle %0d not delivered in cycle %0d with GRAY %b: out_valid %b %b, out_data %012x, expected %012x",
+                       s.id, s.first_P, P, gray_mask(P), rec_ov[P - 1], rec_ov[P], rec_od[P], exp_od[P]));
+      else
+        note($sformatf("segment %0d: first valid beat of cycle %0d delivered in cycle %0d with GRAY %b, levels %012x, codes %012x",
+                       s.id, s.first_P, P, gray_mask(P), exp_ld[P], rec_od[P]));
+    endfunction
+
+    // HISTOGRAM of a segment with GRAY set on every lane throughout, against
+    // the model's levels, so bin 2 holds level 3 and bin 3 level 2. The
+    // statistics were cleared before the segment.
+    task check_gray_hist(seg_c s);
+      int unsigned lvl [4][4];
+      for (int l = 0; l < 4; l++)
+        for (int v = 0; v < 4; v++) lvl[l][v] = 0;
+      for (int n = 0; n < s.nrec; n++) begin
+        int P;
+        P = s.P0 + LATENCY + n;
+        if (exp_kind[P] != 1 || exp_ov[P] !== 1'b1) continue;
+        if (gray_mask(P) != 4'hF) fail($sformatf("segment %0d: GRAY %b in cycle %0d", s.id, gray_mask(P), P));
+        for (int q = 0; q < 24; q++) lvl[q / 6][exp_ld[P][2 * q +: 2]]++;
+      end
+      for (int l = 0; l < 4; l++) begin
+        note($sformatf("segment %0d: lane %0d delivered levels 0..3 %0d %0d %0d %0d", s.id, l,
+                       lvl[l][0], lvl[l][1], lvl[l][2], lvl[l][3]));
+        for (int v = 0; v < 4; v++) rd_expect(REG_HISTOGRAM + 16 * l + 4 * v, lvl[l][v ^ (v >> 1)]);
+      end
+    endtask
+
+    function string x_offset(int k);
+      return (k < 0) ? $sformatf("x - %0d", -k) : $sformatf("x + %0d", k);
+    endfunction
+
+    // Beat of the new coding after each GRAY write while running. Only a
+    // valid beat with a level 2 or 3 on the lane tells the codings apart.
+    // Every such beat up to cycle x + 1 must carry the old coding and every
+    // one from x + 2 the new, up to the next write of the lane. A write is
+    // pinned when both x + 1 and x + 2 tell them apart.
+    function void check_gray_probes();
+      int pinned [2];
+      int seen [2];
+      pinned[0] = 0;
+      pinned[1] = 0;
+      seen[0] = 0;
+      seen[1] = 0;
+      foreach (gray_probes[i]) begin
+        gray_probe_t p;
+        int x, lo, hi, last_old, first_new, bad;
+        string how;
+        p = gray_probes[i];
+        if (p.from == p.to) continue;
+        x = p.hs + GRAY_FROM - 2;
+        lo = x - 8;
+        hi = x + 16;
+        foreach (gray_probes[j])
+          if (gray_probes[j].lane == p.lane) begin
+            if (j < i && gray_probes[j].hs + GRAY_FROM > lo) lo = gray_probes[j].hs + GRAY_FROM;
+            if (j > i && gray_probes[j].hs + GRAY_FROM - 1 < hi) hi = gray_probes[j].hs + GRAY_FROM - 1;
+          end
+        last_old = -100;
+        first_new = -100;
+        bad = 0;
+        for (int P = lo; P <= hi; P++) begin
+          logic [47:0] co, cn;
+          logic [11:0] got;
+          if (P < 1 || P >= MAXC || exp_kind[P] != 1 || exp_ov[P] !== 1'b1) continue;
+          if ((exp_ld[P][12 * p.lane +: 12] & 12'hAAA) == 0) continue;
+          co = gray_beat(exp_ld[P], 4'(p.from) << p.lane);
+          cn = gray_beat(exp_ld[P], 4'(p.to) << p.lane);
+          got = rec_od[P][12 * p.lane +: 12];
+          if (got === co[12 * p.lane +: 12]) begin
+            last_old = P;
+            if (P >= x + 2) bad++;
+          end else if (got === cn[12 * p.lane +: 12]) begin
+            if (first_new < 0) first_new = P;
+            if (P <= x + 1) bad++;
+          end else bad++;
+        end
+        if (bad > 0)
+          fail($sformatf("GRAY %0d to %0d on lane %0d, handshake edge %0d: %0d beats against old coding to cycle x + 1 = %0d and new from x + 2 (last old %0d, first new %0d)",
+                         p.from, p.to, p.lane, p.hs, bad, x + 1, last_old, first_new));
+        if (first_new < 0) continue;      // no beat after it, or a reset
+        seen[p.to]++;
+        if (last_old == x + 1 && first_new == x + 2) pinned[p.to]++;
+        how = (p.rc < 0) ? "response discarded" : $sformatf("response edge %0d", p.rc);
+        if (p.ha != p.hs) how = {how, $sformatf(", address handshake edge %0d", p.ha)};
+        note($sformatf("GRAY %0d to %0d on lane %0d, later handshake edge %0d, cycle x = %0d: last old beat %s, first new beat %s, %s",
+                       p.from, p.to, p.lane, p.hs, x, x_offset(last_old - x), x_offset(first_new - x), how));
+      end
+      note($sformatf("GRAY writes while running: %0d set and %0d cleared, %0d and %0d pinned at cycles x + 1 and x + 2",
+                     seen[1], seen[0], pinned[1], pinned[0]));
+      if (pinned[0] == 0 || pinned[1] == 0)
+        fail($sformatf("GRAY beat not pinned for both directions (set %0d, clear %0d)", pinned[1], pinned[0]));
+    endfunction
+
+    // Gray coding run
+    task run_gray();
+      seg_c s1, s2;
+      int from, cnt;
+      check_reset_values();
+      ch.isi = 0.15;
+      ch.xt = 0.05;
+      ch.set_snr(19.0);
+      wait_table_ready();
+      for (int l = 0; l < 4; l++) gray_strobes(l);
+
+      // Every lane coded, for the latency and HISTOGRAM
+      for (int l = 0; l < 4; l++) set_lane_cfg(l, 6, 1, 1);
+      for (int l = 0; l < 4; l++) set_lane_thr(l, -64 + l, l - 1, 64 - l);
+      program_matched_startup();
+      check_config();
+      wr_expect(REG_STAT_CLEAR, 32'h1, 4'b0001);
+      stats_reset();
+      s1 = new_segment();
+      s1.ser_on = 1;
+      s1.ser_bound = 1.0e-3;
+      start_segment(s1);
+      clk_wait(1400);
+      check_config();
+      stop_segment(s1);
+      readback(s1, 0, 127);
+      check_segment(s1);
+      check_first_beat(s1);
+      check_stats();
+      check_gray_hist(s1);
+
+      // Lanes 0 and 2 coded, 1 and 3 not, then GRAY written while running
+      // on random lanes. Gap-free, so that the beats around each write are
+      // valid.
+      for (int l = 0; l < 4; l++) set_lane_cfg(l, 5 + l, 1, l % 2 == 0);
+      s2 = new_segment();
+      s2.ser_on = 1;
+      s2.ser_bound = 1.0e-3;
+      start_segment(s2);
+      nogap_from = vif.cyc + 1;
+      nogap_to = nogap_from + 3200;
+      clk_wait(LATENCY + 20);
+      for (int i = 0; i < 32; i++) begin
+        int l;
+        l = rng.below(4);
+        case (i % 8)
+          2: gray_write(l, !sh_gray[l], 2);
+          5: gray_write(l, !sh_gray[l], -2);
+          3: gray_write(l, !sh_gray[l], 0, 4'b0001);
+          6: gray_write(l, !sh_gray[l], 0, 4'b1101);
+          7: set_lane_thr(l, -64 + l, (i % 16 == 7) ? 2 : -3, 64 - l);
+          default: gray_write(l, !sh_gray[l]);
+        endcase
+        if (i % 8 == 4) check_config();
+        clk_wait(rng.below(40));
+      end
+      clk_wait(300);
+      check_config();
+      stop_segment(s2);
+      readback(s2, 0, 127);
+      check_segment(s2);
+      check_first_beat(s2);
+      check_stats();
+      check_config();
+      check_gray_probes();
+
+      // Throughput with mixed lanes and GRAY writes
+      from = nogap_from + 50 + LATENCY;
+      cnt = 0;
+      for (int P = from; P < from + 1000; P++) if (rec_ov[P] === 1'b1) cnt += 6;
+      note($sformatf("%0d lane decisions per 1000 cycles from cycle %0d with GRAY written", cnt, from));
+      if (cnt != 6000) fail($sformatf("%0d lane decisions per 1000 cycles, expected 6000", cnt));
+    endtask
+
+    // Gray coding through resets run
+    task run_gray_reset();
+      seg_c s1, s2, s3;
+      ch.isi = 0.15;
+      ch.xt = 0.05;
+      ch.set_snr(19.0);
+      wait_table_ready();
+      for (int l = 0; l < 4; l++) set_lane_cfg(l, 6, 1, l % 2 == 1);
+      for (int l = 0; l < 4; l++) set_lane_thr(l, -64 + l, l - 1, 64 - l);
+      program_matched_startup();
+      s1 = new_segment();
+      s1.ser_on = 1;
+      s1.ser_bound = 1.0e-3;
+      start_segment(s1);
+      nogap_from = vif.cyc + 1;
+      nogap_to = nogap_from + 3000;
+      clk_wait(LATENCY + 20);
+
+      // AXI reset alone, LANE_CFG read in the first axi_clk cycle after it
+      axi_reset(2);
+      axi_now = 1;
+      rd_expect(REG_LANE_CFG + 4, cfg_reg(1));
+      clk_wait(100);
+      check_config();
+
+      // GRAY write in the first axi_clk cycle after an AXI reset
+      axi_reset(1);
+      axi_now = 1;
+      gray_write(2, 1);
+      clk_wait(150);
+
+      // Writes whose response an AXI reset discards
+      stranded_gray_write(0, 1, 1);
+      axi_now = 1;
+      rd_expect(REG_LANE_CFG, cfg_reg(0));
+      clk_wait(150);
+      stranded_gray_write(3, 0, 2);
+      axi_now = 1;
+      rd_expect(REG_LANE_CFG + 12, cfg_reg(3));
+      clk_wait(150);
+      stranded_gray_write(1, 0, 1);
+      clk_wait(150);
+      check_config();
+
+      // Core reset alone while traffic goes on, LANE_CFG read in the first
+      // axi_clk cycle after it
+      core_reset(7, 1);
+      axi_now = 1;
+      rd_expect(REG_LANE_CFG + 8, LANE_CFG_RESET);
+      clk_wait(120);
+      tmode = 0;
+      check_segment(s1);
+      check_reset_values();
+
+      // Restart with LANE_CFG left alone, so no lane is coded
+      wait_table_ready();
+      for (int l = 0; l < 4; l++) set_lane_thr(l, -64 + l, l - 1, 64 - l);
+      program_matched_startup();
+      s2 = new_segment();
+      s2.ser_on = 1;
+      s2.ser_bound = 1.0e-3;
+      start_segment(s2);
+      clk_wait(1200);
+      stop_segment(s2);
+      readback(s2, 0, 127);
+      check_segment(s2);
+      check_first_beat(s2);
+      check_stats();
+      check_config();
+
+      // GRAY write in the first axi_clk cycle after a core reset, then only
+      // CTRL.ENABLE, so the default table is used
+      core_reset(8, 0);
+      wr_expect(REG_LANE_CFG + 8, 32'h0000_0306);
+      check_id_cfg();
+      ch.isi = 0.0;
+      ch.xt = 0.0;
+      wait_table_ready();
+      s3 = new_segment();
+      s3.ser_on = 1;
+      s3.ser_bound = 1.0e-3;
+      start_segment(s3);
+      nogap_from = vif.cyc + 1;
+      nogap_to = nogap_from + 1400;
+      clk_wait(LATENCY + 20);
+      gray_write(2, 0);
+      clk_wait(60);
+      gray_write(1, 1);
+      clk_wait(60);
+      gray_write(2, 1, -1);
+      clk_wait(400);
+      stop_segment(s3);
+      readback(s3, 0, 127);
+      check_segment(s3);
+      check_first_beat(s3);
+      check_stats();
+      check_config();
+      check_gray_probes();
+    endtask
+
     // Dispatch
     task run_test(string t);
       case (t)
@@ -2178,6 +2624,14 @@
           wd_limit = 40000;
           run_reset_adapt();
         end
+        "gray": begin
+          wd_limit = 40000;
+          run_gray();
+        end
+        "gray_reset": begin
+          wd_limit = 40000;
+          run_gray_reset();
+        end
         default: fail($sformatf("unknown test %s", t));
       endcase
     endtask
@@ -2194,6 +2648,7 @@
       rec_od   = new[MAXC];
       exp_ov   = new[MAXC];
       exp_od   = new[MAXC];
+      exp_ld   = new[MAXC];
       exp_kind = new[MAXC];
     endfunction
 
