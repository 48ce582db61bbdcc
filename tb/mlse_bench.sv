// ============================================================================
//  mlse_bench.sv  Testbench class with traffic, AXI master, checks and runs
// ============================================================================

package mlse_bench_pkg;

  import mlse_pkg::*;
  import mlse_model_pkg::*;
  import mlse_channel_pkg::*;

  localparam int MAXC        = 90000;  // recorded cycles
  localparam int GRACE       = 12;     // cycles after a core reset edge not judged strictly
  localparam int REG_BOUND   = 8;      // response bounds, axi_clk cycles
  localparam int TBL_BOUND   = 16;     // table word while running
  localparam int WAIT_BOUND  = 200;    // table access waiting for init or copy
  localparam int DMAX        = 40;     // forwarding delays searched (clk cycles)
  localparam int DRAIN_SLACK = 4;      // STATUS staging at the drain end (clk cycles)
  localparam int GRAY_FROM   = 5;      // first GRAY beat (x + 2) after the later handshake edge

  // Expected register values, written out rather than taken from mlse_pkg so
  // that an error in the RTL package fails the bench
  localparam logic [31:0] EXPECTED_ID    = 32'h4D4C_0104;
  localparam logic [31:0] LANE_CFG_RESET = 32'h0000_0106;   // GRAY 0, ADAPT 1, MU 6

  // Driven beat and its transmitted symbols
  typedef struct {
    bit           v;
    logic [191:0] d;
    logic [47:0]  t;
  } beat_t;

  // AXI access as logged
  typedef struct {
    bit   write;
    int   addr;       // byte address
    int   data;       // write data or read data
    int   strb;
    int   h;          // cycle of the address handshake edge
    int   rc;         // cycle of the edge where the response was taken
    int   resp;
    int   seg;        // segment running at the handshake, else -1
  } acc_t;

  // GRAY load, by the first output cycle that uses it
  typedef struct {
    int   P;
    int   lane;
    bit   gray;
  } gray_ev_t;

  // GRAY write while running, for the beat of the new coding
  typedef struct {
    int   lane;
    bit   from;
    bit   to;
    int   ha;         // edge of the address handshake
    int   hs;         // edge of the later of the address and data handshakes
    int   rc;         // edge where the response was taken, -1 if discarded
  } gray_probe_t;

  // One time base of the run
  class seg_c;
    int  id;
    int  P0;
    int  N;                 // accepted beats
    int  nrec;              // beats given to the model
    bit  aborted;
    int  R;                 // cycle of the core reset edge
    int  first_P;           // cycle of the first valid beat
    int  mu [4];
    bit  adapt [4];
    int  thr [4][3];
    int  ram0 [256];
    bit  ram0_from_prev;
    int  E_base;
    bit  ser_on;
    real ser_bound;
    int  rb [256];
    bit  rb_have [256];
    int  final_ram [256];
    bit  checked;
    int  decisions;
    int  sym_errors;
    int  dis_h, dis_rc;     // the access that cleared CTRL.ENABLE
    int  E_cut;             // ERASURES after the cut
    int  drain_end;
    int  drain_h;           // handshake of the last read with DRAINING high
    int  drain_rc;          // response of the first read with DRAINING low
    int  start_seen;
    bit  starting_seen;
  endclass

  // A class rather than a module, because the simulator inlines module tasks
  // but compiles class tasks as functions.
  class mlse_bench;

    virtual mlse_tb_if vif;

    // --------------------------------------------------------------------------
    //  Bench state
    // --------------------------------------------------------------------------
    string       test_name = "workload";
    int          seed = 1;
    int          errors = 0;
    int          wd_limit = MAXC - 16;
    mlse_channel ch;
    mlse_prng    rng;        // bench decisions
    mlse_prng    jrng;       // junk data and gaps

    // Records by cycle P, the clk cycle that ends with rising edge P. The
    // bench drives and samples at falling edges, and a beat driven for cycle
    // P is sampled by the design at edge P.
    logic         rec_iv [];
    logic [191:0] rec_id [];
    logic [47:0]  rec_tx [];
    logic         rec_ov [];
    logic [47:0]  rec_od [];
    // Expectation, kind 0 zero, 1 model, 2 not judged, 3 model or zero
    logic         exp_ov [];
    logic [47:0]  exp_od [];
    logic [47:0]  exp_ld [];     // level indices of exp_od
    byte          exp_kind [];

    function void fail(string msg);
      errors++;
      if (errors <= 40) $display("BENCH ERROR [cycle %0d] %s", vif.cyc, msg);
      else if (errors == 41) $display("BENCH ERROR ... further errors counted only");
    endfunction

    function void note(string msg);
      $display("NOTE [cycle %0d] %s", vif.cyc, msg);
    endfunction

    // --------------------------------------------------------------------------
    //  Traffic generator (drives in_valid / in_data at falling edges)
    // --------------------------------------------------------------------------

    int     tmode        = 0;      // 0 idle, 1 traffic
    int     gap_ppm      = 80000;  // random gaps
    int     nogap_until  = 0;      // absolute cycle
    int     nogap_from   = -1;     // gap-free stretch [nogap_from, nogap_to)
    int     nogap_to     = -1;
    bit     gapfn_on     = 0;      // structured erasures (run erasures)
    bit     tie_probe    = 0;      // path metric ties at window ends (run startup)
    int     look         = 0;      // lookahead of generated beats
    beat_t  fut_q [$];
    int     gen_P        = 0;
    int     seg_P0_now   = -1;     // time base of the running segment (for gaps)
    int     seg_first_P  = -1;     // cycle of the first valid beat of a segment

    // Latency monitor
    bit     lat_push_en  = 0;
    int     lat_q [$];
    int     lat_meas     = -1;
    int     lat_checked  = 0;
    int     lat_clear_at = -1;

    function logic [191:0] junk_beat();
      logic [191:0] d;
      for (int q = 0; q < 6; q++) d[32 * q +: 32] = jrng.next32();
      // Some erasure codes as well
      if (jrng.chance(300000)) d[7:0] = 8'h80;
      return d;
    endfunction

    // Structured gaps of the erasures run, n = time-base beat
    function bit forced_gap(int n);
      int w, r, sel;
      if (n < 40) return 0;
      w   = n / 16;
      r   = n % 16;
      sel = w % 16;
      case (sel)
        0:  return r == 0 || r == 1;                 // window start, pair start
        1:  return r == 2;                           // first kept beat
        2:  return r == 5;                           // last beat of window w-1
        3:  return r >= 3 && r <= 14;                // long run inside a window
        4:  return r == 0;                           // pair start (even window)
        5:  return r == 1 || r == 17 % 16;           // kept boundary (16w+17)
        6:  return r >= 4;                           // run across window boundary
        7:  return r <= 11;                          //  ... 28 erased beats
        8:  return (r % 2) == 0;                     // isolated valid beats
        9:  return r == 15;
        10: return r == 0 || r == 2 || r == 5;
        11: return r == 6 || r == 7;
        12: return 0;
        13: return r == 1;
        14: return r >= 0 && r <= 5;                 // whole boundary region
        default: return 0;
      endcase
    endfunction

    // The tie probe sets every lane's window symbol 107 halfway between the
    // default levels -96 and -32, which ties path metrics 0 and 1, and
    // erases symbols 108 to 127 with gaps. The traceback then carries the
    // best state chosen from the tie down to symbol 107, which is delivered.
    function beat_t gen_beat(int P);
      beat_t b;
      bit v;
      int m;
      m = -1;
      if (tie_probe && seg_P0_now >= 0 && P - seg_P0_now >= 18) m = (P - seg_P0_now - 2) % 16;
      if (m == 15) v = 1;
      else if (m >= 0 && m <= 3) v = 0;
      else if (P < nogap_until || (P >= nogap_from && P < nogap_to)) v = 1;
      else if (gapfn_on && seg_P0_now >= 0 && P >= seg_P0_now)
        v = !forced_gap(P - seg_P0_now) && !jrng.chance(gap_ppm);
      else v = !jrng.chance(gap_ppm);
      b.v = v;
      if (v) begin
        ch.next_beat(b.d, b.t);
        if (m == 15)
          for (int l = 0; l < 4; l++) b.d[(6 * l + 5) * 8 +: 8] = 8'hC0;
      end else begin
        b.d = junk_beat();
        b.t = '0;
      end
      return b;
    endfunction

    // Beat of cycle P, driven or queued
    function bit peek_beat(int P, output bit v, output logic [191:0] d);
      int idx;
      v = 0;
      d = '0;
      if (P <= vif.cyc) begin
        v = rec_iv[P];
        d = rec_id[P];
        return 1;
      end
      idx = P - (vif.cyc + 1);
      if (idx >= fut_q.size()) return 0;
      v = fut_q[idx].v;
      d = fut_q[idx].d;
      return 1;
    endfunction

    function void on_negedge_drive();
      int P;
      beat_t b;
      P = vif.cyc + 1;
      if (P < MAXC) begin
        // Outputs of cycle P
        rec_ov[P] = vif.out_valid;
        rec_od[P] = vif.out_data;
        if (lat_clear_at >= 0 && P >= lat_clear_at) begin
          lat_q.delete();
          lat_clear_at = -1;
        end
        if (vif.out_valid === 1'b1 && exp_kind[P] != 2) begin     // not before reset acted
          if (lat_q.size() == 0) begin
            fail($sformatf("valid output beat in cycle %0d with no accepted input beat", P));
          end else begin
            int pin, l;
            pin = lat_q.pop_front();
            l = P - pin;
            if (lat_meas < 0) begin
              lat_meas = l;
              note($sformatf("measured latency %0d cycles (input cycle %0d, output cycle %0d)", l, pin, P));
            end
            if (l != LATENCY || l != lat_meas)
              fail($sformatf("latency %0d (input cycle %0d, output cycle %0d), expected %0d",
                             l, pin, P, LATENCY));
            lat_checked++;
          end
        end
        // Beat of cycle P
        if (tmode == 0) begin
          fut_q.delete();
          b.v = 0;
          b.d = junk_beat();
          b.t = '0;
        end else begin
          if (fut_q.size() == 0) gen_P = P;
          while (fut_q.size() <= look) begin
            fut_q.push_back(gen_beat(gen_P));
            gen_P++;
          end
          b = fut_q.pop_front();
        end
        vif.in_valid  = b.v;
        vif.in_data   = b.d;
        rec_iv[P] = b.v;
        rec_id[P] = b.d;
        rec_tx[P] = b.t;
        if (b.v && lat_push_en) lat_q.push_back(P);
        if (b.v && lat_push_en && seg_first_P < 0) seg_first_P = P;
      end
    endfunction

    // --------------------------------------------------------------------------
    //  AXI4-Lite master
    // --------------------------------------------------------------------------

    // Signals are driven at the falling clk edge after a rising axi_clk edge.
    // They are sampled at the falling clk edge before the next rising axi_clk
    // edge, which completes the handshake in cycle cyc + 1.

    acc_t  acc_log [$];
    int    r_out = 0;           // outstanding read responses
    int    b_out = 0;
    bit    axi_judge = 0;       // spurious responses are judged
    int    cur_seg = -1;        // segment whose table accesses go to the model
    bit    tbl_slow = 1;        // a table access may wait for init / copy
    int    max_rt_reg = 0, max_rt_tbl = 0;
    int    last_h = 0;
    int    last_hs = -1;        // later handshake edge of the last write
    bit    axi_now = 0;         // next access starts in this drive slot

    task drive_slot();
      do @(negedge vif.clk); while (vif.axi_clk !== 1'b1);
    endtask

    task sample_slot();
      do @(negedge vif.clk); while (vif.axi_clk !== 1'b0);
    endtask

    task clk_wait(int n);
      repeat (n) @(negedge vif.clk);
    endtask

    // Spurious responses, seen at drive slots
    function void on_negedge_axi();
      if (vif.axi_clk === 1'b1 && axi_judge && vif.axi_rst_n === 1'b1) begin
        if (vif.rvalid === 1'b1 && r_out == 0) fail("RVALID with no read outstanding");
        if (vif.bvalid === 1'b1 && b_out == 0) fail("BVALID with no write outstanding");
        if (vif.rvalid === 1'bx || vif.bvalid === 1'bx || vif.arready === 1'bx || vif.awready === 1'bx || vif.wready === 1'bx)
          fail("AXI handshake output unknown");
      end
      // Readies low while the core is in reset
      if (core_in_reset(vif.cyc) && (vif.arready === 1'b1 || vif.awready === 1'b1 || vif.wready === 1'b1))
        fail($sformatf("ready high in cycle %0d of a core reset (S %0d, T %0d): AWREADY %b WREADY %b ARREADY %b",
                       vif.cyc, rst_fall[$], rst_rise[$], vif.awready, vif.wready, vif.arready));
    endfunction

    task ar_send(input int addr, output int h);
      int n;
      n = 0;
      h = -1;
      if (!(axi_now && vif.axi_clk === 1'b1)) drive_slot();
      axi_now = 0;
      vif.araddr  = addr[11:0];
      vif.arvalid = 1'b1;
      forever begin
        sample_slot();
        if (vif.arready === 1'b1) begin
          h = vif.cyc + 1;
          r_out++;
          break;
        end
        if (++n > 2000) begin
          fail($sformatf("read 0x%03x: no ARREADY", addr));
          break;
        end
      end
      drive_slot();
      vif.arvalid = 1'b0;
    endtask

    task r_recv(output logic [31:0] d, output logic [1:0] resp, output int rc);
      int n;
      n = 0;
      vif.rready = 1'b1;
      rc = -1;
      d = 'x;
      resp = 'x;
      forever begin
        sample_slot();
        if (vif.rvalid === 1'b1) begin
          d    = vif.rdata;
          resp = vif.rresp;
          rc   = vif.cyc + 1;
          break;
        end
        if (++n > 2000) begin
          fail("read: no RVALID");
          break;
        end
      end
      drive_slot();
      if (rc >= 0 && r_out > 0) r_out--;
      vif.rready = 1'b0;
    endtask

    task aw_send(input int addr, input logic [31:0] d, input logic [3:0] s, output int h);
      bit a, w;
      int n;
      a = 0;
      w = 0;
      n = 0;
      h = -1;
      if (!(axi_now && vif.axi_clk === 1'b1)) drive_slot();
      axi_now = 0;
      vif.awaddr  = addr[11:0];
      vif.awvalid = 1'b1;
      vif.wdata   = d;
      vif.wstrb   = s;
      vif.wvalid  = 1'b1;
      forever begin
        bit ha, hw;
        sample_slot();
        ha = vif.awvalid && vif.awready === 1'b1;
        hw = vif.wvalid && vif.wready === 1'b1;
        if (ha) begin
          a = 1;
          h = vif.cyc + 1;
        end
        if (hw) w = 1;
        if (a && w) begin
          b_out++;
          last_hs = vif.cyc + 1;
          gray_load(addr, d, s, last_hs);
        end
        drive_slot();
        if (ha) vif.awvalid = 1'b0;
        if (hw) vif.wvalid = 1'b0;
        if (a && w) break;
        if (++n > 2000) begin
          fail($sformatf("write 0x%03x: no AWREADY/WREADY", addr));
          vif.awvalid = 1'b0;
          vif.wvalid = 1'b0;
          break;
        end
      end
    endtask

    task b_recv(output logic [1:0] resp, output int rc);
      int n;
      n = 0;
      vif.bready = 1'b1;
      rc = -1;
      resp = 'x;
      forever begin
        sample_slot();
        if (vif.bvalid === 1'b1) begin
          resp = vif.bresp;
          rc   = vif.cyc + 1;
          break;
        end
        if (++n > 2000) begin
          fail("write: no BVALID");
          break;
        end
      end
      drive_slot();
      if (rc >= 0 && b_out > 0) b_out--;
      vif.bready = 1'b0;
    endtask

    // Write whose data goes lead axi_clk cycles ahead of its address, or
    // behind it for a negative lead
    task split_send(input int addr, input logic [31:0] d, input logic [3:0] s, input int lead,
                    output int h);
      bit a, w;
      int k;
      a = 0;
      w = 0;
      h = -1;
      if (!(axi_now && vif.axi_clk === 1'b1)) drive_slot();
      axi_now = 0;
      for (k = 0; k < 2000; k++) begin
        bit ha, hw;
        if (!a && k >= lead) begin
          vif.awaddr  = addr[11:0];
          vif.awvalid = 1'b1;
        end
        if (!w && k >= -lead) begin
          vif.wdata  = d;
          vif.wstrb  = s;
          vif.wvalid = 1'b1;
        end
        sample_slot();
        ha = vif.awvalid && vif.awready === 1'b1;
        hw = vif.wvalid && vif.wready === 1'b1;
        if (ha) begin
          a = 1;
          h = vif.cyc + 1;
        end
        if (hw) w = 1;
        if (a && w) begin
          b_out++;
          last_hs = vif.cyc + 1;
          gray_load(addr, d, s, last_hs);
        end
        drive_slot();
        if (ha) vif.awvalid = 1'b0;
        if (hw) vif.wvalid = 1'b0;
        if (a && w) break;
      end
      if (!(a && w)) begin
        fail($sformatf("write 0x%03x with data lead %0d: no AWREADY/WREADY", addr, lead));
        vif.awvalid = 1'b0;
        vif.wvalid = 1'b0;
      end
    endtask

    // Write data alone, left without an address
    task w_send(input logic [31:0] d, input logic [3:0] s);
      int n;
      n = 0;
      if (!(axi_now && vif.axi_clk === 1'b1)) drive_slot();
      axi_now = 0;
      vif.wdata  = d;
      vif.wstrb  = s;
      vif.wvalid = 1'b1;
      do begin
        sample_slot();
        n++;
      end while (vif.wready !== 1'b1 && n < 2000);
      if (vif.wready !== 1'b1) fail("write data alone: no WREADY");
      drive_slot();
      vif.wvalid = 1'b0;
    endtask

    function void check_rt(bit write, int addr, int h, int rc);
      int rt, bound;
      if (h < 0 || rc < 0) return;
      rt = (rc - h) / 2;
      if (addr < 'h400) begin
        bound = REG_BOUND;
        if (rt > max_rt_reg) max_rt_reg = rt;
      end else begin
        bound = tbl_slow ? WAIT_BOUND : TBL_BOUND;
        if (!tbl_slow && rt > max_rt_tbl) max_rt_tbl = rt;
      end
      if (rt > bound)
        fail($sformatf("%s 0x%03x: response after %0d axi_clk cycles, bound %0d",
                       write ? "write" : "read", addr, rt, bound));
    endfunction

    function void log_acc(bit write, int addr, int d, int s, int h, int rc, int resp);
      acc_t a;
      a.write = write;
      a.addr  = addr;
      a.data  = d;
      a.strb  = s;
      a.h     = h;
      a.rc    = rc;
      a.resp  = resp;
      a.seg   = (addr >= 'h400) ? cur_seg : -1;
      acc_log.push_back(a);
      last_h  = h;
    endfunction

    task axi_read(input int addr, output logic [31:0] d, output logic [1:0] resp);
      int h, rc;
      ar_send(addr, h);
      r_recv(d, resp, rc);
      check_rt(0, addr, h, rc);
      log_acc(0, addr, d, 0, h, rc, resp);
    endtask

    task axi_write(input int addr, input logic [31:0] d, input logic [3:0] s,
                             output logic [1:0] resp);
      int h, rc;
      aw_send(addr, d, s, h);
      b_recv(resp, rc);
      check_rt(1, addr, h, rc);
      log_acc(1, addr, d, s, h, rc, resp);
    endtask

    // Read and compare
    task rd_expect(input int addr, input logic [31:0] exp, input logic [1:0] exp_resp = 2'b00,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] d;
      logic [1:0] r;
      axi_read(addr, d, r);
      if (r !== exp_resp)
        fail($sformatf("read 0x%03x: RRESP %0d, expected %0d", addr, r, exp_resp));
      else if ((d & mask) !== (exp & mask))
        fail($sformatf("read 0x%03x: 0x%08x, expected 0x%08x", addr, d, exp));
    endtask

    task wr_expect(input int addr, input logic [31:0] d, input logic [3:0] s = 4'hF,
                             input logic [1:0] exp_resp = 2'b00);
      logic [1:0] r;
      axi_write(addr, d, s, r);
      if (r !== exp_resp)
        fail($sformatf("write 0x%03x = 0x%08x strb %b: BRESP %0d, expected %0d", addr, d, s, r, exp_resp));
    endtask

    task split_write(input int addr, input logic [31:0] d, input logic [3:0] s, input int lead);
      logic [1:0] r;
      int h, rc;
      split_send(addr, d, s, lead, h);
      b_recv(r, rc);
      check_rt(1, addr, h, rc);
      log_acc(1, addr, d, s, h, rc, r);
      if (r !== 2'b00)
        fail($sformatf("write 0x%03x = 0x%08x with data lead %0d: BRESP %0d", addr, d, lead, r));
    endtask

    task rd_value(input int addr, output logic [31:0] d);
      logic [1:0] r;
      axi_read(addr, d, r);
      if (r !== 2'b00) fail($sformatf("read 0x%03x: RRESP %0d", addr, r));
    endtask

    // --------------------------------------------------------------------------
    //  Shadow of configuration, table and statistics
    // --------------------------------------------------------------------------
    int          sh_ram [256];
    int          sh_mu [4];
    bit          sh_adapt [4];
    bit          sh_gray [4];
    int          sh_thr [4][3];
    bit          sh_enable = 0;
    int unsigned exp_erasures = 0;
    int unsigned exp_lms [4];
    int unsigned exp_hist [4][4];

    function void shadow_reset();
      for (int a = 0; a < 256; a++) sh_ram[a] = default_word(a);
      for (int l = 0; l < 4; l++) begin
        sh_mu[l] = int'(LANE_CFG_RESET[3:0]);
        sh_adapt[l] = LANE_CFG_RESET[8];
        sh_gray[l] = LANE_CFG_RESET[9];
        sh_thr[l][0] = -64;
        sh_thr[l][1] = 0;
        sh_thr[l][2] = 64;
      end
      sh_enable = 0;
      stats_reset();
    endfunction

    // Reset configuration of the model against the shadow
    function void check_model_reset();
      mlse_engine e;
      e = new();
      for (int l = 0; l < 4; l++)
        if (e.mu[l] != sh_mu[l] || e.adapt[l] != sh_adapt[l] || e.gray[l] != sh_gray[l])
          fail($sformatf("model resets lane %0d to MU %0d ADAPT %0d GRAY %0d, LANE_CFG resets to 0x%08x",
                         l, e.mu[l], e.adapt[l], e.gray[l], LANE_CFG_RESET));
    endfunction

    // GRAY loads in the order of their first output cycle
    gray_ev_t    gray_ev [$];

    function void gray_push(int P, int l, bit g);
      gray_ev_t ev;
      int i;
      ev.P    = P;
      ev.lane = l;
      ev.gray = g;
      i = gray_ev.size();
      while (i > 0 && gray_ev[i - 1].P > P) i--;
      gray_ev.insert(i, ev);
    endfunction

    // Every LANE_CFG write handed to the core loads GRAY when WSTRB[1] is
    // set, also one whose response an AXI reset discards, so the write tasks
    // call this at the later handshake edge hs. Cycle x begins at edge
    // hs + 2, and the new coding leaves from cycle x + 2.
    function void gray_load(int addr, logic [31:0] d, logic [3:0] s, int hs);
      int l;
      if (addr < REG_LANE_CFG || addr >= REG_LANE_CFG + 16 || !s[1]) return;
      l = (addr - REG_LANE_CFG) / 4;
      sh_gray[l] = d[9];
      gray_push(hs + GRAY_FROM, l, d[9]);
    endfunction

    // GRAY of every lane as delivered in output cycle P
    function logic [3:0] gray_mask(int P);
      logic [3:0] m;
      for (int l = 0; l < 4; l++) m[l] = LANE_CFG_RESET[9];
      foreach (gray_ev[i]) begin
        if (gray_ev[i].P > P) break;
        m[gray_ev[i].lane] = gray_ev[i].gray;
      end
      return m;
    endfunction

    function void stats_reset();
      exp_erasures = 0;
      for (int l = 0; l < 4; l++) begin
        exp_lms[l] = 0;
        for (int v = 0; v < 4; v++) exp_hist[l][v] = 0;
      end
    endfunction

    function logic [31:0] cfg_reg(int l);
      return {22'd0, sh_gray[l], sh_adapt[l], 4'd0, 4'(sh_mu[l])};
    endfunction

    function void thr_shadow(int l, logic [31:0] value);
      sh_thr[l][0] = int'($signed(value[7:0]));
      sh_thr[l][1] = int'($signed(value[15:8]));
      sh_thr[l][2] = int'($signed(value[23:16]));
    endfunction

    function logic [31:0] thr_reg(int l);
      return {8'h00, 8'(sh_thr[l][2]), 8'(sh_thr[l][1]), 8'(sh_thr[l][0])};
    endfunction

    task set_lane_cfg(int l, int mu, bit adapt, bit gray = 0);
      wr_expect(REG_LANE_CFG + 4 * l, {22'd0, gray, adapt, 4'd0, 4'(mu)});
      sh_mu[l] = mu;
      sh_adapt[l] = adapt;
    endtask

    task set_lane_thr(int l, int t0, int t1, int t2);
      sh_thr[l][0] = t0;
      sh_thr[l][1] = t1;
      sh_thr[l][2] = t2;
      wr_expect(REG_LANE_THR + 4 * l, thr_reg(l));
    endtask

    // Table write while idle, kept in the shadow
    task tbl_write_idle(int a, int v);
      wr_expect(REG_TABLE + 4 * a, {16'h0000, 16'(v)}, 4'b0011);
      sh_ram[a] = v & 16'hFFFF;
    endtask

    // Start-up table matched to the channel
    task program_matched_startup();
      for (int l = 0; l < 4; l++)
        for (int e = 0; e < 16; e++) begin
          tbl_write_idle(128 + 32 * l + e, ch.level_word(l, e));
          tbl_write_idle(128 + 32 * l + 16 + e, ch.xtalk_word(l, e));
        end
    endtask

    // --------------------------------------------------------------------------
    //  Segments: one time base each
    // --------------------------------------------------------------------------

    seg_c segs [$];
    int   tot_decisions = 0, tot_sym_err = 0, tot_beats = 0;
    int   ser_decisions = 0, ser_errors = 0;

    function seg_c new_segment();
      seg_c s;
      s = new();
      s.id = segs.size();
      s.P0 = -1;
      s.N = 0;
      s.nrec = 0;
      s.aborted = 0;
      s.R = -1;
      for (int l = 0; l < 4; l++) begin
        s.mu[l] = sh_mu[l];
        s.adapt[l] = sh_adapt[l];
        for (int t = 0; t < 3; t++) s.thr[l][t] = sh_thr[l][t];
      end
      for (int a = 0; a < 256; a++) begin
        s.ram0[a] = sh_ram[a];
        s.rb_have[a] = 0;
      end
      s.ram0_from_prev = 0;
      s.E_base = exp_erasures;
      s.ser_on = 0;
      s.ser_bound = 1.0;
      s.checked = 0;
      s.dis_h = -1;
      s.dis_rc = -1;
      s.drain_end = -1;
      s.drain_h = -1;
      s.drain_rc = -1;
      segs.push_back(s);
      return s;
    endfunction

    // Set CTRL.ENABLE, wait for the time base, start traffic and align
    task start_segment(seg_c s, int settle = 0, bit no_enable_write = 0);
      logic [31:0] st, er;
      int n, P_first;
      if (!no_enable_write) begin
        tbl_slow = 1;
        wr_expect(REG_CTRL, 32'h1, 4'b0001);
        sh_enable = 1;
      end
      // Wait for RUNNING, with STARTING on the way
      n = 0;
      s.starting_seen = 0;
      forever begin
        rd_value(REG_STATUS, st);
        if (st[1] === 1'b1) s.starting_seen = 1;
        if (st[0] === 1'b1) break;
        if (++n > 500) begin
          fail("STATUS.RUNNING never set after CTRL.ENABLE");
          break;
        end
      end
      s.start_seen = vif.cyc;
      if (n > 0 && !s.starting_seen) fail("STATUS.STARTING never seen before STATUS.RUNNING");
      if (st[1] === 1'b1 || st[2] === 1'b1) fail($sformatf("STATUS 0x%08x when running", st));
      clk_wait(16 + settle);
      // in_valid low until the first valid beat, then a gap-free stretch
      seg_first_P = -1;
      lat_push_en = 1;
      nogap_until = vif.cyc + 1 + 160;
      tmode = 1;
      n = 0;
      while (seg_first_P < 0 && n < 1000) begin
        @(negedge vif.clk);
        n++;
      end
      P_first = seg_first_P;
      clk_wait(8);
      s.first_P = P_first;

      // ERASURES counts the time-base beats before the first valid one, which
      // places time-base cycle 0.
      rd_value(REG_ERASURES, er);
      n = int'(er) - s.E_base;
      s.P0 = P_first - n;
      seg_P0_now = s.P0;
      note($sformatf("segment %0d: first valid beat in cycle %0d is time-base beat %0d, time base 0 = cycle %0d",
                     s.id, P_first, n, s.P0));
      if (n < 2) fail($sformatf("first valid beat is time-base beat %0d (ERASURES %0d, base %0d)", n, er, s.E_base));
      if (s.P0 > s.start_seen + 2)
        note($sformatf("STATUS.RUNNING read in cycle %0d, before the time base started (cycle %0d)", s.start_seen, s.P0));
      cur_seg = s.id;
      tbl_slow = 0;
    endtask

    // Clear CTRL.ENABLE while traffic goes on for traffic_after cycles
    task stop_cut(seg_c s, int traffic_after = 24);
      logic [1:0] r;
      logic [31:0] er;
      int h, rc;
      aw_send(REG_CTRL, 32'h0, 4'b0001, h);
      b_recv(r, rc);
      check_rt(1, REG_CTRL, h, rc);
      log_acc(1, REG_CTRL, 0, 1, h, rc, r);
      if (r !== 2'b00) fail("CTRL write: error response");
      sh_enable = 0;
      s.dis_h = h;
      s.dis_rc = rc;
      clk_wait(traffic_after);
      tmode = 0;
      clk_wait(8);
      cur_seg = -1;
      rd_value(REG_ERASURES, er);
      s.E_cut = int'(er);
    endtask

    // Accepted beats of a cut segment, once its outputs are out
    task stop_resolve(seg_c s);
      int target, cnt, n_lo, n_hi, N, last_out;
      target = s.E_cut - s.E_base;
      cnt = 0;
      n_lo = -1;
      n_hi = -1;
      for (int k = 0; s.P0 + k <= vif.cyc && s.P0 + k < MAXC; k++) begin
        if (cnt == target) begin
          if (n_lo < 0) n_lo = k;
          n_hi = k;
        end
        if (rec_iv[s.P0 + k] !== 1'b1) cnt++;
        if (cnt > target) break;
      end
      if (n_lo < 0) begin
        fail($sformatf("ERASURES %0d matches no cut of the segment (base %0d)", s.E_cut, s.E_base));
        n_lo = s.dis_h - s.P0;
        n_hi = n_lo;
      end
      last_out = s.P0 + n_hi + LATENCY + 4;
      while (vif.cyc < last_out) @(negedge vif.clk);
      N = n_lo;
      while (N < n_hi && rec_ov[s.P0 + N + LATENCY] === 1'b1) N++;
      s.N = N;
      s.nrec = N + 330;
      tot_beats += N;
      note($sformatf("segment %0d: CTRL.ENABLE cleared (handshake cycle %0d = time base %0d), %0d beats accepted, ERASURES %0d",
                     s.id, s.dis_h, s.dis_h - s.P0, N, s.E_cut));
      if (N < s.dis_h - s.P0 - 2 || N > s.dis_rc - s.P0 + 40)
        fail($sformatf("cut at beat %0d outside the CTRL write (time base %0d .. %0d)",
                       N, s.dis_h - s.P0, s.dis_rc - s.P0));
      // Dropped beats left in the latency queue
      begin
        int dropped;
        dropped = 0;
        for (int k = N; s.P0 + k <= vif.cyc && s.P0 + k < MAXC; k++) if (rec_iv[s.P0 + k] === 1'b1) dropped++;
        if (lat_q.size() != dropped)
          fail($sformatf("%0d valid beats have not left, %0d were presented after the cut",
                         lat_q.size(), dropped));
        lat_q.delete();
        lat_push_en = 0;
      end
    endtask

    task stop_segment(seg_c s, int traffic_after = 24);
      stop_cut(s, traffic_after);
      watch_drain(s);
      stop_resolve(s);
      wait_idle(s);
    endtask

    // Back-to-back STATUS reads from the cut until DRAINING falls
    task watch_drain(seg_c s);
      logic [31:0] st;
      int n;
      n = 0;
      forever begin
        rd_value(REG_STATUS, st);
        if (st[2] === 1'b1) s.drain_h = acc_log[$].h;
        else if (st[0] !== 1'b1 || s.drain_h >= 0) begin
          s.drain_rc = acc_log[$].rc;
          break;
        end
        if (++n > 400) begin
          fail("DRAINING never fell");
          break;
        end
      end
      s.drain_end = vif.cyc;
    endtask

    // The time base ends 320 cycles after the last accepted beat. DRAINING
    // must still be high at the handshake of every read before that cycle
    // and low at the response of every read after it, give or take the
    // staging of STATUS.
    function void check_drain(seg_c s);
      int last, fall;
      last = s.P0 + s.N - 1;
      fall = last + DRAIN_CYCLES;
      if (s.drain_h < 0) begin
        fail("DRAINING not seen after CTRL.ENABLE was cleared");
        return;
      end
      note($sformatf("segment %0d: DRAINING high at a handshake %0d cycles after the last accepted beat, low at a response %0d cycles after it",
                     s.id, s.drain_h - last, s.drain_rc - last));
      if (s.drain_rc >= 0 && s.drain_rc < fall - DRAIN_SLACK)
        fail($sformatf("drain over by cycle %0d, %0d cycles after the last accepted beat (drain %0d)",
                       s.drain_rc, s.drain_rc - last, DRAIN_CYCLES));
      if (s.drain_h > fall + DRAIN_SLACK)
        fail($sformatf("still draining in cycle %0d, %0d cycles after the last accepted beat (drain %0d)",
                       s.drain_h, s.drain_h - last, DRAIN_CYCLES));
    endfunction

    task wait_idle(seg_c s);
      logic [31:0] st;
      int n;
      n = 0;
      forever begin
        rd_value(REG_STATUS, st);
        if (st[2] !== 1'b1 && st[0] !== 1'b1 && st[1] !== 1'b1) break;
        if (++n > 400) begin
          fail("the detector never became idle after the drain");
          break;
        end
      end
      check_drain(s);
      if (st[3] !== 1'b1) fail($sformatf("STATUS 0x%08x after the drain: TABLE_READY low", st));
    endtask

    // Segment ended by a core reset edge in cycle R
    function void abort_segment(seg_c s, int R);
      s.aborted = 1;
      s.R = R;
      s.N = R - s.P0;
      if (s.N < 0) s.N = 0;
      s.nrec = s.N + 330;
      tot_beats += s.N;
      cur_seg = -1;
    endfunction

    // Read back table words into the segment (detector idle)
    task readback(seg_c s, int lo, int hi);
      logic [31:0] d;
      for (int a = lo; a <= hi; a++) begin
        rd_value(REG_TABLE + 4 * a, d);
        if (d[31:16] !== 16'h0) fail($sformatf("TABLE[%0d] bits 31:16 = 0x%04x", a, d[31:16]));
        s.rb[a] = int'(d[15:0]);
        s.rb_have[a] = 1;
      end
    endtask

    // --------------------------------------------------------------------------
    //  Model check of one segment
    // --------------------------------------------------------------------------
    function mlse_engine make_engine(seg_c s, int dw, int drl, int drh, bit trellis,
                                               ref acc_t wl [$], ref acc_t rl [$]);
      mlse_engine e;
      e = new();
      for (int l = 0; l < 4; l++) begin
        e.mu[l] = s.mu[l];
        e.adapt[l] = s.adapt[l];
        for (int t = 0; t < 3; t++) e.thr[l][t] = s.thr[l][t];
      end
      for (int a = 0; a < 256; a++) e.ram[a] = s.ram0[a];
      begin
        logic [3:0] gm;
        gm = gray_mask(s.P0);
        for (int l = 0; l < 4; l++) e.gray[l] = gm[l];
        foreach (gray_ev[i])
          if (gray_ev[i].P > s.P0) begin
            gray_t g;
            g.c    = gray_ev[i].P - s.P0;
            g.lane = gray_ev[i].lane;
            g.gray = gray_ev[i].gray;
            e.gray_changes.push_back(g);
          end
      end
      e.start_copy();
      e.set_beats(s.nrec);
      for (int n = 0; n < s.nrec; n++) begin
        int P;
        P = s.P0 + n;
        if (P < MAXC && P <= vif.cyc) begin
          e.bvld[n] = (rec_iv[P] === 1'b1);
          e.bdat[n] = rec_id[P];
        end else begin
          e.bvld[n] = 0;
          e.bdat[n] = '0;
        end
      end
      e.nacc = s.N;
      for (int i = 0; i < wl.size(); i++) begin
        tacc_t t;
        t.write = 1;
        t.addr  = (wl[i].addr - 'h400) / 4;
        t.data  = wl[i].data & 16'hFFFF;
        t.h     = wl[i].h - s.P0;
        t.id    = i;
        e.writes.push_back(t);
      end
      for (int i = 0; i < rl.size(); i++) begin
        tacc_t t;
        t.write = 0;
        t.addr  = (rl[i].addr - 'h400) / 4;
        t.data  = 0;
        t.h     = rl[i].h - s.P0;
        t.id    = i;
        e.reads.push_back(t);
      end
      e.d_write = dw;
      e.d_read_lo = drl;
      e.d_read_hi = drh;
      e.do_trellis = trellis;
      return e;
    endfunction

    function int span_end(seg_c s);
      int se;
      se = s.P0 + LATENCY + s.nrec;
      if (s.aborted && se > s.R) se = s.R;
      if (se > vif.cyc + 1) se = vif.cyc + 1;
      if (se > MAXC) se = MAXC;
      return se;
    endfunction

    function int out_mismatches(seg_c s, mlse_engine e, int limit);
      int mm, se;
      mm = 0;
      se = span_end(s);
      for (int n = 0; n < s.nrec; n++) begin
        int P;
        P = s.P0 + LATENCY + n;
        if (P >= se) break;
        if (rec_ov[P] !== e.exp_vld[n] || rec_od[P] !== e.exp_dat[n]) begin
          mm++;
          if (mm >= limit) break;
        end
      end
      return mm;
    endfunction

    function void check_segment(seg_c s);
      acc_t wl [$];
      acc_t rl [$];
      mlse_engine e, best;
      int best_mm, best_dw, best_dr, nd, chosen_dw, chosen_dr;
      int dmax_w, dmax_r;
      bit found;
      string sig_seen [$];
      if (s.checked) return;
      s.checked = 1;
      if (s.ram0_from_prev && s.id > 0) begin
        for (int a = 0; a < 256; a++) s.ram0[a] = segs[s.id - 1].final_ram[a];
      end
      // Table accesses of the segment
      foreach (acc_log[i]) begin
        if (acc_log[i].seg != s.id || acc_log[i].addr < 'h400) continue;
        if (acc_log[i].write) begin
          if (acc_log[i].resp == 0 && (acc_log[i].strb & 3) == 3) wl.push_back(acc_log[i]);
          else if (acc_log[i].resp == 0)
            fail($sformatf("table write 0x%03x with strobes %b answered OKAY", acc_log[i].addr, acc_log[i].strb[3:0]));
        end else if (acc_log[i].resp == 0) rl.push_back(acc_log[i]);
      end
      // Delays bounded by the response
      dmax_w = DMAX;
      foreach (wl[i]) if (wl[i].rc - wl[i].h - 1 < dmax_w) dmax_w = wl[i].rc - wl[i].h - 1;
      dmax_r = DMAX;
      foreach (rl[i]) if (rl[i].rc - rl[i].h - 1 < dmax_r) dmax_r = rl[i].rc - rl[i].h - 1;
      if (wl.size() == 0) dmax_w = 0;
      if (rl.size() == 0) dmax_r = 0;
      if (dmax_w < 0) dmax_w = 0;
      if (dmax_r < 0) dmax_r = 0;
      nd = dmax_r + 1;
      found = 0;
      best = null;
      best_mm = 1 << 30;
      best_dw = 0;
      best_dr = -1;
      chosen_dr = -1;
      for (int dw = 0; dw <= dmax_w && !found; dw++) begin
        int dr_ok;
        string sig;
        bit rb_ok;
        e = make_engine(s, dw, 0, dmax_r, 0, wl, rl);
        e.run(s.nrec);
        // Write landing cycles and reads
        sig = "";
        foreach (e.write_land[i]) sig = {sig, $sformatf("%0d,", e.write_land[i])};
        if (e.write_land.size() != wl.size()) continue;
        dr_ok = -1;
        for (int dr = 0; dr <= dmax_r; dr++) begin
          bit ok;
          ok = 1;
          foreach (rl[r])
            if (e.read_val[r * nd + dr] != (rl[r].data & 16'hFFFF) || (rl[r].data >>> 16) != 0) ok = 0;
          if (ok) begin
            dr_ok = dr;
            break;
          end
        end
        rb_ok = 1;
        if (!s.aborted)
          for (int a = 0; a < 256; a++) if (s.rb_have[a] && s.rb[a] != e.ram[a]) rb_ok = 0;
        if (dr_ok < 0 || !rb_ok) begin
          if (best == null) begin
            best = e;
            best_dw = dw;
          end
          continue;
        end
        sig = {sig, $sformatf("|%0d", dr_ok >= 0)};
        begin
          bit seen;
          seen = 0;
          foreach (sig_seen[i]) if (sig_seen[i] == sig) seen = 1;
          if (seen) continue;
          sig_seen.push_back(sig);
        end
        e = make_engine(s, dw, 0, dmax_r, 1, wl, rl);
        e.run(s.nrec);
        begin
          int mm;
          mm = out_mismatches(s, e, (wl.size() > 0) ? 1 : 1 << 30);
          if (mm == 0) begin
            found = 1;
            best = e;
            best_dw = dw;
            best_dr = dr_ok;
          end else if (mm < best_mm || best_dr < 0) begin
            best_mm = mm;
            best = e;
            best_dw = dw;
            best_dr = dr_ok;
          end
        end
      end
      if (best == null) begin
        best = make_engine(s, 0, 0, dmax_r, 1, wl, rl);
        best.run(s.nrec);
      end else if (!best.do_trellis) begin
        best = make_engine(s, best_dw, 0, dmax_r, 1, wl, rl);
        best.run(s.nrec);
      end
      e = best;
      if (wl.size() > 0 || rl.size() > 0) begin
        int waited;
        waited = 0;
        foreach (e.write_waited[i]) if (e.write_waited[i]) waited++;
        note($sformatf("segment %0d: %0d table writes, %0d table reads while running; %s forwarding delay %0d (write), %0d (read); %0d writes waited for phase 6",
                       s.id, wl.size(), rl.size(), found ? "explained with" : "NOT explained, closest", best_dw, best_dr, waited));
      end
      if (!found) begin
        if (best_dr < 0 && rl.size() > 0) begin
          // Reads that no delay explains
          int shown;
          shown = 0;
          foreach (rl[r]) begin
            bit any;
            any = 0;
            for (int dr = 0; dr < nd; dr++) if (e.read_val[r * nd + dr] == (rl[r].data & 16'hFFFF)) any = 1;
            if (!any && shown < 6) begin
              shown++;
              fail($sformatf("segment %0d: TABLE[%0d] read (handshake time base %0d) returned 0x%04x; model at delays 0..%0d: 0x%04x .. 0x%04x",
                             s.id, (rl[r].addr - 'h400) / 4, rl[r].h - s.P0, rl[r].data, nd - 1,
                             e.read_val[r * nd], e.read_val[r * nd + nd - 1]));
            end
          end
        end
        if (!s.aborted) begin
          int shown;
          shown = 0;
          for (int a = 0; a < 256; a++)
            if (s.rb_have[a] && s.rb[a] != e.ram[a] && shown < 8) begin
              shown++;
              fail($sformatf("segment %0d: TABLE[%0d] after the drain 0x%04x, model 0x%04x (delay %0d)",
                             s.id, a, s.rb[a], e.ram[a], best_dw));
            end
        end
        if (wl.size() > 0 || rl.size() > 0)
          fail($sformatf("segment %0d: no forwarding delay 0..%0d explains the outputs, reads and table", s.id, dmax_w));
      end
      // Expected outputs
      begin
        int se;
        se = span_end(s);
        for (int n = 0; n < s.nrec; n++) begin
          int P;
          P = s.P0 + LATENCY + n;
          if (P >= MAXC) break;
          if (s.aborted && P >= s.R + GRACE) break;
          exp_ov[P] = e.exp_vld[n];
          exp_od[P] = e.exp_dat[n];
          exp_ld[P] = e.exp_lvl[n];
          exp_kind[P] = (s.aborted && P >= s.R) ? 3 : 1;
        end
      end
      // Statistics and symbol errors of the observed outputs
      s.decisions = 0;
      s.sym_errors = 0;
      begin
        int se;
        se = span_end(s);
        for (int n = 0; n < s.nrec; n++) begin
          int P;
          P = s.P0 + LATENCY + n;
          if (P >= se) break;
          if (rec_ov[P] === 1'b1) begin
            logic [47:0] lv;
            // HISTOGRAM counts the codes, symbol errors need the levels
            lv = gray_beat(rec_od[P], gray_mask(P));
            for (int q = 0; q < 24; q++) begin
              int v;
              v = int'(rec_od[P][2 * q +: 2]);
              if (!s.aborted) exp_hist[q / 6][v]++;
              s.decisions++;
              if (lv[2 * q +: 2] !== rec_tx[s.P0 + n][2 * q +: 2]) s.sym_errors++;
            end
          end
        end
      end
      if (!s.aborted) begin
        for (int l = 0; l < 4; l++) exp_lms[l] += e.lms_err[l];
        exp_erasures += e.erasures;
        for (int a = 0; a < 256; a++) s.final_ram[a] = e.ram[a];
        for (int a = 0; a < 256; a++) sh_ram[a] = e.ram[a];
      end
      tot_decisions += s.decisions;
      tot_sym_err += s.sym_errors;
      if (s.ser_on) begin
        real ser;
        ser_decisions += s.decisions;
        ser_errors += s.sym_errors;
        ser = (s.decisions > 0) ? real'(s.sym_errors) / real'(s.decisions) : 1.0;
        note($sformatf("segment %0d: %0d decisions, %0d symbol errors, SER %0.3e at SNR %0.1f dB (bound %0.1e)",
                       s.id, s.decisions, s.sym_errors, ser, ch.snr_db, s.ser_bound));
        if (s.decisions < 1000) fail($sformatf("segment %0d: only %0d decisions", s.id, s.decisions));
        if (ser > s.ser_bound)
          fail($sformatf("segment %0d: SER %0.3e above the bound %0.1e", s.id, ser, s.ser_bound));
      end else
        note($sformatf("segment %0d: %0d decisions, %0d symbol errors (no bound: tables not matched)",
                       s.id, s.decisions, s.sym_errors));
      note($sformatf("segment %0d: LMS frames with a valid sample %0d/%0d/%0d/%0d, %0d changed a word, %0d erased beats accepted",
                     s.id, e.lms_updates[0], e.lms_updates[1], e.lms_updates[2], e.lms_updates[3],
                     e.lms_changes, e.erasures));
    endfunction

    // Statistics registers against the expectation (detector idle)
    task check_stats();
      rd_expect(REG_ERASURES, exp_erasures);
      for (int l = 0; l < 4; l++) rd_expect(REG_LMS_ERROR + 4 * l, exp_lms[l]);
      for (int l = 0; l < 4; l++)
        for (int v = 0; v < 4; v++) rd_expect(REG_HISTOGRAM + 16 * l + 4 * v, exp_hist[l][v]);
    endtask

    // Accumulator words read back after the drain against their start-up
    // words. Every lane must have moved both tables when adapt is set, and
    // none may have moved otherwise.
    function void check_adapted(seg_c s, bit adapt);
      for (int l = 0; l < 4; l++) begin
        int nl, nx;
        nl = 0;
        nx = 0;
        for (int e = 0; e < 16; e++) begin
          if (s.rb[32 * l + e] != s.ram0[128 + 32 * l + e]) nl++;
          if (s.rb[32 * l + 16 + e] != s.ram0[128 + 32 * l + 16 + e]) nx++;
        end
        note($sformatf("segment %0d: lane %0d moved %0d level and %0d crosstalk words from the start-up table",
                       s.id, l, nl, nx));
        if (adapt && (nl == 0 || nx == 0))
          fail($sformatf("segment %0d: lane %0d did not adapt with LANE_CFG 0x%08x, %0d level and %0d crosstalk words moved",
                         s.id, l, {23'd0, s.adapt[l], 4'd0, 4'(s.mu[l])}, nl, nx));
        if (!adapt && nl + nx > 0)
          fail($sformatf("segment %0d: lane %0d adapted with LANE_CFG 0x%08x, %0d level and %0d crosstalk words moved",
                         s.id, l, {23'd0, s.adapt[l], 4'd0, 4'(s.mu[l])}, nl, nx));
      end
    endfunction

    // --------------------------------------------------------------------------
    //  Resets
    // --------------------------------------------------------------------------
    // Outputs around a core reset edge in cycle R
    function void reset_marks(int R);
      for (int P = R; P < R + GRACE && P < MAXC; P++)
        if (exp_kind[P] == 0) exp_kind[P] = 3;
      lat_clear_at = R + GRACE;
      lat_push_en = 0;
    endfunction

    // Core reset windows by the edges S and T at which the design first
    // samples rst_n low and high again. The core is in reset from cycle
    // S + 3 to T + 6, and the ready signals stay low to T + 7.
    int   rst_fall [$];
    int   rst_rise [$];

    function bit core_in_reset(int c);
      foreach (rst_fall[i])
        if (c >= rst_fall[i] + 3 && (rst_rise[i] < 0 || c <= rst_rise[i] + 7)) return 1;
      return 0;
    endfunction

    // rst_n driven low for edge S = cyc + 1
    function int core_reset_fall();
      int S;
      vif.rst_n = 1'b0;
      S = vif.cyc + 1;
      rst_fall.push_back(S);
      rst_rise.push_back(-1);
      if (cur_seg >= 0) abort_segment(segs[cur_seg], S);
      reset_marks(S);
      // GRAY clears with the core reset. Until the grace window ends, a beat
      // may still leave with the coding from before.
      for (int l = 0; l < 4; l++) gray_push(S + GRACE, l, LANE_CFG_RESET[9]);
      tbl_slow = 1;
      return S;
    endfunction

    function int core_reset_rise();
      vif.rst_n = 1'b1;
      rst_rise[$] = vif.cyc + 1;
      shadow_reset();
      return vif.cyc + 1;
    endfunction

    // Core reset, low for 'cycles' clk cycles. Phase 0 releases it so that
    // the first rising edge that sees it high is an axi_clk edge, phase 1 so
    // that it is not.
    task core_reset(int cycles, int phase = 0);
      int S;
      @(negedge vif.clk);
      S = core_reset_fall();
      note($sformatf("core reset low from cycle %0d for %0d cycles", S, cycles));
      repeat (cycles - 1) @(negedge vif.clk);
      if (cycles > 1)
        while ((phase == 0) ? (vif.axi_clk !== 1'b0) : (vif.axi_clk !== 1'b1)) @(negedge vif.clk);
      else
        @(negedge vif.clk);
      void'(core_reset_rise());
    endtask

    // Core reset seen low first at edge S and high again at edge T
    task core_pulse(int S, int T);
      if (vif.cyc > S - 1) fail($sformatf("core reset for edge %0d requested in cycle %0d", S, vif.cyc));
      while (vif.cyc < S - 1) @(negedge vif.clk);
      void'(core_reset_fall());
      note($sformatf("core reset low at edges %0d to %0d", S, T - 1));
      while (vif.cyc < T - 1) @(negedge vif.clk);
      void'(core_reset_rise());
    endtask

    // Edge S of a core reset of 'cycles' cycles starting at the earliest
    // from edge 'from', with T an axi_clk edge in phase 0 and not in phase 1
    function int fall_edge(int from, int cycles, int phase);
      int S;
      S = from;
      if (((S + cycles) % 2 == 1) != (phase == 0)) S++;
      return S;
    endfunction

    // First handshake edge of an access whose valid is first sampled at the
    // axi_clk edge p. Ready rises with the valid seen and never in a cycle
    // of core reset, so an access seen from S + 2 on is taken once the
    // reset has ended.
    function int taken_edge(int p);
      int h;
      h = p + 2;
      foreach (rst_fall[i]) begin
        int S, T, first;
        S = rst_fall[i];
        T = rst_rise[i];
        if (T < 0 || p < S + 2 || p > T + 7) continue;
        first = T + 10 + (T % 2 == 0);
        if (first > h) h = first;
      end
      return h;
    endfunction

    // AXI reset for n axi_clk cycles
    task axi_reset(int n);
      drive_slot();
      vif.axi_rst_n = 1'b0;
      repeat (n) drive_slot();
      vif.axi_rst_n = 1'b1;
      r_out = 0;
      b_out = 0;
    endtask

    task wait_table_ready();
      logic [31:0] st;
      int n;
      n = 0;
      forever begin
        rd_value(REG_STATUS, st);
        if (st[3] === 1'b1) break;
        if (++n > 300) begin
          fail("STATUS.TABLE_READY never set after reset");
          break;
        end
      end
      tbl_slow = 0;
    endtask

    task initial_reset();
      vif.rst_n = 1'b0;
      vif.axi_rst_n = 1'b0;
      for (int P = 0; P < MAXC; P++) begin
        exp_kind[P] = 0;
        exp_ov[P] = 1'b0;
        exp_od[P] = '0;
        exp_ld[P] = '0;
        rec_ov[P] = 1'b0;
        rec_od[P] = '0;
        rec_iv[P] = 1'b0;
        rec_id[P] = '0;
        rec_tx[P] = '0;
      end
      for (int P = 0; P < GRACE + 2; P++) exp_kind[P] = 2;
      shadow_reset();
      check_model_reset();
      rst_fall.push_back(1);
      rst_rise.push_back(-1);
      repeat (20) @(negedge vif.clk);
      while (vif.axi_clk !== 1'b1) @(negedge vif.clk);
      void'(core_reset_rise());
      vif.axi_rst_n = 1'b1;
      axi_judge = 1;
      tbl_slow = 1;
    endtask

    // --------------------------------------------------------------------------
    //  Final comparison of every recorded cycle
    // --------------------------------------------------------------------------
    task final_compare();
      int shown, last;
      shown = 0;
      last = (vif.cyc < MAXC) ? vif.cyc : MAXC - 1;
      for (int P = 1; P <= last; P++) begin
        bit bad;
        logic ev;
        logic [47:0] ed;
        if (exp_kind[P] == 2) continue;
        ev = (exp_kind[P] == 0) ? 1'b0 : exp_ov[P];
        ed = (exp_kind[P] == 0) ? 48'h0 : exp_od[P];
        bad = (rec_ov[P] !== ev) || (rec_od[P] !== ed);
        if (bad && exp_kind[P] == 3 && rec_ov[P] === 1'b0 && rec_od[P] === 48'h0) bad = 0;
        if (bad) begin
          shown++;
          if (shown <= 12) begin
            string where;
            where = "";
            foreach (segs[i]) begin
              int n;
              n = P - LATENCY - segs[i].P0;
              if (segs[i].P0 >= 0 && n >= 0 && n < segs[i].nrec) begin
                int w, g, k, sl;
                w = (n >= 2) ? (n - 2) / 16 : -1;
                g = (w >= 0) ? (w / 2) % 4 : -1;
                k = (w >= 0) ? w / 8 : -1;
                sl = (w >= 0) ? w % 2 : -1;
                where = $sformatf(" (segment %0d, output beat %0d, window %0d, group %0d, pair %0d, slot %0d, symbols j %0d..%0d)",
                                  i, n, w, g, k, sl, 6 * n - 96 * w, 6 * n - 96 * w + 5);
              end
            end
            fail($sformatf("cycle %0d: out_valid %b out_data %012x, expected %b %012x%s",
                           P, rec_ov[P], rec_od[P], ev, ed, where));
            if (rec_ov[P] === 1'b1 && ev === 1'b1)
              for (int q = 0; q < 24; q++)
                if (rec_od[P][2 * q +: 2] !== ed[2 * q +: 2])
                  $display("    lane %0d symbol %0d: design %0d, model %0d", q / 6, q % 6,
                           rec_od[P][2 * q +: 2], ed[2 * q +: 2]);
          end
        end
      end
      if (shown > 12) fail($sformatf("%0d output cycles differ from the model in all", shown));
    endtask

    // --------------------------------------------------------------------------
    //  Runs
    // --------------------------------------------------------------------------
    // Common set-ups

    // Channel with ISI and crosstalk, matched start-up table, lane settings
    task setup_matched(int mu0, bit adapt, real snr = 19.0);
      ch.isi = 0.15;
      ch.xt = 0.05;
      ch.set_snr(snr);
      wait_table_ready();
      for (int l = 0; l < 4; l++) set_lane_cfg(l, mu0 + l, adapt);
      for (int l = 0; l < 4; l++) set_lane_thr(l, -64 + l, l - 1, 64 - l);
      program_matched_startup();
    endtask

    // Configuration registers against the shadow
    task check_config();
      rd_expect(REG_CTRL, {31'd0, sh_enable});
      for (int l = 0; l < 4; l++) begin
        rd_expect(REG_LANE_CFG + 4 * l, cfg_reg(l));
        rd_expect(REG_LANE_THR + 4 * l, thr_reg(l));
      end
    endtask

    // Reset values of every register but TABLE and STATUS
    task check_reset_values();
      rd_expect(REG_CTRL, 0);
      rd_expect(REG_ID, EXPECTED_ID);
      rd_expect(REG_ERASURES, 0);
      rd_expect(REG_STAT_CLEAR, 0);
      rd_expect(REG_LATENCY, LATENCY);
      for (int l = 0; l < 4; l++) begin
        rd_expect(REG_LANE_CFG + 4 * l, LANE_CFG_RESET);
        rd_expect(REG_LANE_THR + 4 * l, 32'h0040_00C0);
        rd_expect(REG_LMS_ERROR + 4 * l, 0);
        for (int v = 0; v < 4; v++) rd_expect(REG_HISTOGRAM + 16 * l + 4 * v, 0);
      end
    endtask

    // ID and LANE_CFG against the shadow
    task check_id_cfg();
      rd_expect(REG_ID, EXPECTED_ID);
      for (int l = 0; l < 4; l++) rd_expect(REG_LANE_CFG + 4 * l, cfg_reg(l));
    endtask

    // Level and crosstalk words of frame f
    function bit frame_words(seg_c s, int f, output int la, output int xa);
      int n, l, i, x, c, a, b, p;
      bit v;
      logic [191:0] d;
      la = 0;
      xa = 0;
      if (f < 0) return 0;
      n = 8 * f;
      l = f % 4;
      i = (f / 4) % 6;
      if (!peek_beat(s.P0 + n, v, d)) return 0;
      x = input_sample(v, d[(6 * l + i) * 8 +: 8]);
      c = slice3(x, s.thr[l][0], s.thr[l][1], s.thr[l][2]);
      a = (l > 0) ? slice3(input_sample(v, d[(6 * (l - 1) + i) * 8 +: 8]), s.thr[l-1][0], s.thr[l-1][1], s.thr[l-1][2]) : 0;
      b = (l < 3) ? slice3(input_sample(v, d[(6 * (l + 1) + i) * 8 +: 8]), s.thr[l+1][0], s.thr[l+1][1], s.thr[l+1][2]) : 0;
      p = 0;
      if (v && i > 0) p = slice3(input_sample(1, d[(6 * l + i - 1) * 8 +: 8]), s.thr[l][0], s.thr[l][1], s.thr[l][2]);
      else
        for (int k = n - 1; k >= 0; k--) begin
          bit vk;
          logic [191:0] dk;
          if (!peek_beat(s.P0 + k, vk, dk)) break;
          if (vk) begin
            p = slice3(input_sample(1, dk[(6 * l + 5) * 8 +: 8]), s.thr[l][0], s.thr[l][1], s.thr[l][2]);
            break;
          end
        end
      la = 32 * l + 4 * p + c;
      xa = 32 * l + 16 + 4 * a + b;
      return 1;
    endfunction

    // Earliest handshake edge of a new access
    function int next_handshake();
      int e;
      e = vif.cyc + 1;
      if (!e[0]) e++;             // next axi edge (odd)
      return e + 2;               // valid driven after it, taken at the following edge
    endfunction

    // Workload run
    task run_workload();
      seg_c s;
      int from, cnt;
      setup_matched(6, 1);
      gap_ppm = 80000;
      s = new_segment();
      s.ser_on = 1;
      s.ser_bound = 1.0e-3;
      start_segment(s);
      clk_wait(2500);
      nogap_from = vif.cyc + 1;
      nogap_to = nogap_from + 1100;
      clk_wait(1100);
      clk_wait(5200);
      stop_segment(s);
      readback(s, 0, 127);
      check_segment(s);
      check_stats();
      check_config();
      // Throughput over 1000 cycles of the gap-free stretch
      from = nogap_from + 50 + LATENCY;
      cnt = 0;
      for (int P = from; P < from + 1000; P++) if (rec_ov[P] === 1'b1) cnt += 6;
      $display("FIGURE lane_decisions_per_kcycle %0d", cnt);
      begin
        int vb, tot;
        vb = 0;
        tot = 0;
        for (int P = s.P0 + LATENCY + 200; P < s.P0 + LATENCY + s.N; P++) begin
          tot++;
          if (rec_ov[P] === 1'b1) vb++;
        end
        note($sformatf("with gaps: %0d decisions per lane per 1000 cycles, %0d per 1000 accepted beats",
                       (6000 * vb) / tot, 6000));
      end
    endtask

    // Erasures run
    task run_erasures();
      seg_c s;
      setup_matched(7, 1);
      ch.m128_ppm = 1000;
      gap_ppm = 40000;
      gapfn_on = 1;
      s = new_segment();
      s.ser_on = 1;
      s.ser_bound = 5.0e-3;
      start_segment(s);
      clk_wait(6200);
      stop_segment(s);
      gapfn_on = 0;
      readback(s, 0, 127);
      check_segment(s);
      check_stats();
    endtask

    // Core reset run
    task run_core_reset();
      seg_c s1, s2;
      logic [31:0] d;
      setup_matched(6, 1);
      s1 = new_segment();
      s1.ser_on = 1;
      s1.ser_bound = 1.0e-3;
      start_segment(s1);
      clk_wait(2600 + rng.below(200));
      // Core reset alone, traffic going on
      core_reset(7, rng.below(2));
      clk_wait(120);
      tmode = 0;
      check_segment(s1);
      check_reset_values();
      rd_value(REG_STATUS, d);
      if (d[2:0] !== 3'b000 || d[31:4] !== 0) fail($sformatf("STATUS 0x%08x after a core reset", d));
      // Default table again, also in the words written before
      for (int a = 0; a < 256; a += 9) rd_expect(REG_TABLE + 4 * a, default_word(a));
      tbl_slow = 0;
      rd_expect(REG_TABLE + 4 * 128, default_word(128));
      rd_expect(REG_TABLE + 4 * 255, default_word(255));
      // Restart
      setup_matched(5, 1);
      s2 = new_segment();
      s2.ser_on = 1;
      s2.ser_bound = 1.0e-3;
      start_segment(s2);
      clk_wait(2600);
      stop_segment(s2);
      readback(s2, 0, 127);
      check_segment(s2);
      check_stats();
      // One-cycle core resets around the end of a forward pass
      for (int k = 0; k < 8; k++) reset_at_pass_end(k);
    endtask

    // A one-cycle core reset whose pin falls 119 + offset cycles after the
    // start of pair 1 of group 0, so that the group sees the reset in one of
    // eight cycles around its last forward-pass symbol. Nothing of the pair
    // may leave after the reset.
    task reset_at_pass_end(int offset);
      seg_c s;
      int R;
      wait_table_ready();
      s = new_segment();
      start_segment(s);
      R = s.P0 + PAIR_PERIOD + PAIR_OFFSET + 119 + offset;
      if (vif.cyc > R - 2) fail($sformatf("core reset for cycle %0d requested in cycle %0d", R, vif.cyc));
      while (vif.cyc < R - 2) @(negedge vif.clk);
      core_reset(1);
      clk_wait(16);
      tmode = 0;
      check_segment(s);
    endtask

    // AXI reset run
    task run_axi_reset();
      seg_c s;
      int h, rc;
      logic [31:0] d;
      logic [1:0] r;
      // AXI reset with a table read pending in the initialization
      ar_send(REG_TABLE + 4 * 5, h);
      clk_wait(10);
      axi_reset(2);
      axi_now = 1;
      rd_expect(REG_ID, EXPECTED_ID);            // first axi_clk cycle after it
      rd_expect(REG_LATENCY, LATENCY);
      // AXI reset with a table write pending in the initialization
      core_reset(8);
      aw_send(REG_TABLE + 4 * 130, 32'h0000_1234, 4'b0011, h);
      clk_wait(12);
      axi_reset(3);
      sh_ram[130] = 16'h1234;
      axi_now = 1;
      rd_expect(REG_ID, EXPECTED_ID);
      wait_table_ready();
      rd_expect(REG_TABLE + 4 * 130, 32'h0000_1234);
      rd_expect(REG_TABLE + 4 * 131, default_word(131));
      // AXI reset with the data of a write taken and its address not
      w_send(32'h0011_2233, 4'hF);
      clk_wait(4);
      axi_reset(1);
      axi_now = 1;
      set_lane_thr(3, -48, -16, 48);
      rd_expect(REG_LANE_THR + 12, thr_reg(3));
      // LANE_CFG with ADAPT 0 kept through AXI resets
      for (int l = 0; l < 4; l++) set_lane_cfg(l, 9 + 2 * l, 0);
      axi_reset(1);
      axi_now = 1;
      for (int l = 0; l < 4; l++) lane_cfg_kept(l);
      set_lane_cfg(2, 0, 0);
      axi_reset(3);
      for (int l = 0; l < 4; l++) lane_cfg_kept(l);
      // AXI resets in traffic, with RVALID high and with a table read pending
      setup_matched(6, 1);
      set_lane_cfg(1, 8, 0);
      s = new_segment();
      s.ser_on = 1;
      s.ser_bound = 1.0e-3;
      start_segment(s);
      clk_wait(800);
      for (int i = 0; i < 3; i++) begin
        int n;
        // Read left with RVALID high
        ar_send(REG_LANE_CFG + 4 * i, h);
        n = 0;
        vif.rready = 1'b0;
        do begin
          sample_slot();
          n++;
        end while (vif.rvalid !== 1'b1 && n < 40);
        if (vif.rvalid !== 1'b1) fail("RVALID never rose");
        repeat (2 + i) sample_slot();
        if (vif.rvalid !== 1'b1) fail("RVALID fell without RREADY");
        axi_reset(1 + i);
        // Access in the first axi_clk cycle after the reset
        axi_now = 1;
        rd_expect(REG_LANE_CFG + 4 * i, cfg_reg(i));
        clk_wait(200 + rng.below(100));
        // Table read pending at the AXI reset, reply discarded
        ar_send(REG_TABLE + 4 * (32 * i + 5), h);
        axi_reset(1);
        axi_now = (i != 1);
        rd_expect(REG_ID, EXPECTED_ID);
        rd_expect(REG_LANE_THR + 4 * i, thr_reg(i));
        clk_wait(300 + rng.below(100));
      end
      check_config();
      rd_value(REG_STATUS, d);
      if (d[0] !== 1'b1) fail($sformatf("STATUS 0x%08x while running", d));
      clk_wait(600);
      stop_segment(s);
      readback(s, 0, 127);
      check_segment(s);
      check_stats();
    endtask

    // LANE_CFG against the value written before an AXI reset
    task lane_cfg_kept(int l);
      logic [31:0] d;
      rd_value(REG_LANE_CFG + 4 * l, d);
      if (d !== cfg_reg(l))
        fail($sformatf("LANE_CFG[%0d] 0x%08x after an AXI reset, written 0x%08x", l, d, cfg_reg(l)));
    endtask

    // Core reset of 'cycles' cycles released on clk phase ph, then the
    // drive slot e of the first axi_clk cycle after rst_n rises
    task first_access_reset(int cycles, int ph, output int e);
      int S;
      S = fall_edge(vif.cyc + 2, cycles, ph);
      core_pulse(S, S + cycles);
      drive_slot();
      e = vif.cyc;
      axi_now = 1;
    endtask

    // An access presented in the drive slot e after a core reset is taken
    // 5 axi_clk cycles later
    function void check_taken(acc_t a, int e);
      string what;
      what = a.write ? "write" : "read";
      if (a.h != e + 10)
        fail($sformatf("%s 0x%03x presented at drive slot %0d after a core reset (S %0d, T %0d): taken at edge %0d, expected %0d",
                       what, a.addr, e, rst_fall[$], rst_rise[$], a.h, e + 10));
    endfunction

    task first_thr_write(int l, logic [31:0] value);
      wr_expect(REG_LANE_THR + 4 * l, value);
      thr_shadow(l, value);
      rd_expect(REG_LANE_THR + 4 * l, thr_reg(l));
    endtask

    // Table write with every strobe, served after the initialization
    task first_table_write(int a, logic [31:0] value);
      wr_expect(REG_TABLE + 4 * a, value);
      sh_ram[a] = value[15:0];
      wait_table_ready();
      rd_expect(REG_TABLE + 4 * a, {16'h0000, value[15:0]});
    endtask

    // Reset access run
    task run_reset_access();
      int h, rc;
      logic [31:0] d;
      logic [1:0] r;
      wait_table_ready();
      // Access in the first axi_clk cycle after core resets of 1 to 10
      // cycles, released on both clk phases
      for (int ph = 0; ph < 2; ph++)
        for (int k = 0; k < 10; k++) begin
          int idx, e;
          first_access_reset(1 + (k + 5 * ph) % 10, ph, e);
          idx = acc_log.size();
          case (k)
            0: rd_expect(REG_ID, EXPECTED_ID);
            1: begin
                 wr_expect(REG_LANE_CFG + 8, 32'h0000_000A);
                 sh_mu[2] = 10;
                 sh_adapt[2] = 0;
                 rd_expect(REG_LANE_CFG + 8, 32'h0000_000A);
               end
            2: rd_expect(REG_TABLE + 4 * (140 + ph), default_word(140 + ph));
            3: begin
                 wr_expect(REG_TABLE + 4 * (141 + ph), 32'h0000_5A5A + ph, 4'b0011);
                 sh_ram[141 + ph] = 16'h5A5A + ph;
                 wait_table_ready();
                 rd_expect(REG_TABLE + 4 * (141 + ph), 32'h0000_5A5A + ph);
                 rd_expect(REG_TABLE + 4 * (13 + ph), default_word(13 + ph));
               end
            4: first_thr_write(2, 32'hC3_2A_F4_B6 + ph);
            5: first_table_write(150 + ph, 32'h1234_A987 - ph);
            6: rd_expect(REG_LANE_THR + 4 * ph, 32'h0040_00C0);
            default: rd_expect(REG_LANE_CFG + 4 * (k - 7 + ph), LANE_CFG_RESET);
          endcase
          check_taken(acc_log[idx], e);
          check_id_cfg();
          tbl_slow = 1;
        end
      // LANE_THR and TABLE writes after core resets of 1 to 3 cycles, the
      // table initialization done before each
      for (int cycles = 1; cycles <= 3; cycles++)
        for (int ph = 0; ph < 2; ph++)
          for (int k = 0; k < 2; k++) begin
            int idx, e;
            wait_table_ready();
            first_access_reset(cycles, ph, e);
            idx = acc_log.size();
            if (k == 0) first_thr_write(cycles, 32'h5A_3C_E0_A0 + 32'(16 * cycles + ph));
            else first_table_write(160 + 2 * cycles + ph, 32'hFFFF_0000 | 32'(16'h4321 * cycles + ph));
            check_taken(acc_log[idx], e);
          end
      // Access in the first axi_clk cycle after an AXI reset
      wait_table_ready();
      axi_reset(2);
      axi_now = 1;
      rd_expect(REG_ID, EXPECTED_ID);
      axi_reset(1);
      axi_now = 1;
      wr_expect(REG_LANE_THR, 32'h0050_10B0);
      axi_reset(2);
      rd_expect(REG_ID, EXPECTED_ID);
      sh_thr[0][0] = -80;
      sh_thr[0][1] = 16;
      sh_thr[0][2] = 80;
      rd_expect(REG_LANE_THR, 32'h0050_10B0);
      // One-cycle core reset while a table access waits for the initialization
      for (int k = 0; k < 2; k++) begin
        core_reset(6);
        if (k == 0) ar_send(REG_TABLE + 4 * 7, h);
        else aw_send(REG_TABLE + 4 * 8, 32'h0000_7777, 4'b0011, h);
        clk_wait(10 + 7 * k);
        core_reset(1);
        if (k == 0) begin
          r_recv(d, r, rc);
          if (r !== 2'b10) fail($sformatf("table read flushed by a core reset: RRESP %0d", r));
          if (rc >= 0) note($sformatf("flushed read answered after %0d axi_clk cycles", (rc - h) / 2));
        end else begin
          b_recv(r, rc);
          if (r !== 2'b10) fail($sformatf("table write flushed by a core reset: BRESP %0d", r));
          if (rc >= 0) note($sformatf("flushed write answered after %0d axi_clk cycles", (rc - h) / 2));
        end
      end
      wait_table_ready();
      rd_expect(REG_TABLE + 4 * 8, default_word(8));
      // One-cycle core reset while a table access waits for the start-up copy
      for (int k = 0; k < 2; k++) begin
        wait_table_ready();
        wr_expect(REG_CTRL, 32'h1, 4'b0001);
        if (k == 0) ar_send(REG_TABLE + 4 * 130, h);
        else aw_send(REG_TABLE + 4 * 20, 32'h0000_3333, 4'b0011, h);
        clk_wait(6);
        core_reset(1);
        if (k == 0) begin
          r_recv(d, r, rc);
          if (r !== 2'b10) fail($sformatf("table read flushed by a core reset in the start-up: RRESP %0d", r));
        end else begin
          b_recv(r, rc);
          if (r !== 2'b10) fail($sformatf("table write flushed by a core reset in the start-up: BRESP %0d", r));
        end
      end
      check_reset_values();
      wait_table_ready();
      rd_expect(REG_TABLE + 4 * 20, default_word(20));
      rd_value(REG_STATUS, d);
      if (d !== 32'h8) fail($sformatf("STATUS 0x%08x when idle", d));
      // Register accesses around a core reset edge
      begin
        int flushed;
        flushed = 0;
        for (int d = -7; d <= 5; d++) begin
          access_at_reset_edge(d, 1, 0, flushed);
          access_at_reset_edge(d, 1 + (d + 7) % 3, 1, flushed);
        end
        note($sformatf("%0d of 26 accesses around a core reset edge flushed with SLVERR", flushed));
      end
      // Table writes around a core reset edge
      begin
        int flushed;
        flushed = 0;
        for (int d = -7; d <= 5; d++)
          for (int cycles = 1; cycles <= 3; cycles++)
            table_write_at_reset_edge(d, cycles, flushed);
        note($sformatf("%0d of 39 table writes around a core reset edge flushed with SLVERR", flushed));
      end
      wait_table_ready();
      rd_expect(REG_STATUS, 32'h8);
    endtask

    // An access whose valid is first sampled at the axi_clk edge p = S + d
    // beside a core reset of 'cycles' cycles first seen at edge S. A read
    // of ID or a write of LANE_THR[1] must be taken at the edge predicted
    // from S and T and answered SLVERR only when taken at edge S + 1, whose
    // execution cycle S + 3 falls in the reset. A write loads its value only
    // when taken after the reset, since one taken before is cleared by it.
    task access_at_reset_edge(int d, int cycles, bit write, inout int flushed);
      logic [31:0] data, value, expect_data;
      logic [1:0] r;
      int p, S, T, h, rc, expect_h;
      string what, where, answer;
      drive_slot();
      p = vif.cyc + 8;
      S = p - d;
      T = S + cycles;
      value = {8'h00, 8'(-70 + d), 8'(d), 8'(70 + cycles)};
      fork
        core_pulse(S, T);
        begin
          while (vif.cyc < p - 2) @(negedge vif.clk);
          axi_now = 1;
          if (write) begin
            aw_send(REG_LANE_THR + 4, value, 4'hF, h);
            b_recv(r, rc);
            check_rt(1, REG_LANE_THR + 4, h, rc);
            log_acc(1, REG_LANE_THR + 4, value, 4'hF, h, rc, r);
          end else begin
            ar_send(REG_ID, h);
            r_recv(data, r, rc);
            check_rt(0, REG_ID, h, rc);
            log_acc(0, REG_ID, data, 0, h, rc, r);
          end
        end
      join
      what = write ? "LANE_THR write" : "ID read";
      where = (d < 0) ? $sformatf("S - %0d", -d) : $sformatf("S + %0d", d);
      expect_h = taken_edge(p);
      answer = (expect_h == S + 1) ? "SLVERR" : "OKAY";
      if (r === 2'b10) flushed++;
      if (h != expect_h || r !== ((h == S + 1) ? 2'b10 : 2'b00))
        fail($sformatf("%s presented at edge %s beside a core reset S %0d T %0d: taken at edge %0d, answered %0d; expected edge %0d, %s",
                       what, where, S, T, h, r, expect_h, answer));
      if (!write) begin
        expect_data = (r === 2'b10) ? 32'h0 : EXPECTED_ID;
        if (data !== expect_data)
          fail($sformatf("ID read presented at edge %s, RRESP %0d: data 0x%08x, expected 0x%08x",
                         where, r, data, expect_data));
      end else begin
        if (h >= S + 2) thr_shadow(1, value);
        rd_value(REG_LANE_THR + 4, data);
        if (data !== thr_reg(1))
          fail($sformatf("LANE_THR write presented at edge %s, taken at edge %0d, BRESP %0d: reads 0x%08x, expected 0x%08x",
                         where, h, r, data, thr_reg(1)));
      end
      note($sformatf("%s presented at edge %s (S %0d, T %0d): taken at edge %0d, response %0d",
                     what, where, S, T, h, r));
    endtask

    // TABLE[64 + d + 7] write with every strobe whose valid is first
    // sampled at the axi_clk edge p = S + d beside a core reset of 'cycles'
    // cycles, the window former idle. The window former serves a write in
    // cycle h + 4 but starts none in its reset from S + 4, and the register
    // file drops one still unacknowledged in S + 5. So a write taken up to
    // edge S - 1 is served, one taken at S or S + 1 is answered SLVERR, and
    // the initialization restores the default word after both. One taken
    // after the reset waits for the initialization and is served.
    task table_write_at_reset_edge(int d, int cycles, inout int flushed);
      logic [31:0] value, data;
      logic [1:0] r, expect_r;
      int a, p, S, T, h, rc, expect_h;
      string where, answer;

      a = 64 + d + 7;
      value = 32'h0000_5000 | 32'(256 * cycles + d + 7);
      wait_table_ready();
      drive_slot();
      p = vif.cyc + 8;
      S = p - d;
      T = S + cycles;
      fork
        core_pulse(S, T);
        begin
          while (vif.cyc < p - 2) @(negedge vif.clk);
          axi_now = 1;
          aw_send(REG_TABLE + 4 * a, value, 4'hF, h);
          b_recv(r, rc);
          check_rt(1, REG_TABLE + 4 * a, h, rc);
          log_acc(1, REG_TABLE + 4 * a, value, 4'hF, h, rc, r);
        end
      join

      // Edge and response
      where = (d < 0) ? $sformatf("S - %0d", -d) : $sformatf("S + %0d", d);
      expect_h = taken_edge(p);
      expect_r = (expect_h == S || expect_h == S + 1) ? 2'b10 : 2'b00;
      answer = (expect_r == 2'b10) ? "SLVERR" : "OKAY";
      if (r === 2'b10) flushed++;
      if (h != expect_h || r !== expect_r)
        fail($sformatf("TABLE[%0d] write presented at edge %s beside a core reset S %0d T %0d: taken at edge %0d, BRESP %0d; expected edge %0d, %s",
                       a, where, S, T, h, r, expect_h, answer));

      // Word after the initialization
      if (expect_h >= S + 2) sh_ram[a] = value[15:0];
      wait_table_ready();
      rd_value(REG_TABLE + 4 * a, data);
      if (data !== 32'(sh_ram[a]))
        fail($sformatf("TABLE[%0d] written 0x%08x at edge %s (S %0d, T %0d), taken at edge %0d, BRESP %0d: reads 0x%08x, expected 0x%08x",
                       a, value, where, S, T, h, r, data, 32'(sh_ram[a])));
      note($sformatf("TABLE[%0d] write presented at edge %s (S %0d, T %0d): taken at edge %0d, response %0d, reads 0x%04x",
                     a, where, S, T, h, r, data));
    endtask

    // Gap-free segment on the default table, running long enough that a
    // valid beat leaves in every cycle
    task start_gap_free(output seg_c s);
      wait_table_ready();
      s = new_segment();
      s.ser_on = 1;
      s.ser_bound = 1.0e-3;
      nogap_from = vif.cyc + 1;
      nogap_to = nogap_from + 4000;
      start_segment(s);
      clk_wait(LATENCY + 80 + rng.below(64));
    endtask

    // Beats around a core reset first seen at edge S, against the model of
    // the segment. Cycles up to S + 3 carry the traffic of a gap-free
    // segment, coded as configured before the reset, and from S + 4 the
    // outputs are zero. Records are indexed by the edge that ends a cycle.
    function void check_reset_beats(int S);
      for (int c = S - 16; c <= S + 3; c++)
        if (rec_ov[c + 1] !== 1'b1 || exp_ov[c + 1] !== 1'b1 || rec_od[c + 1] !== exp_od[c + 1])
          fail($sformatf("core reset S %0d: beat of cycle S %s %0d is %b %012x, model %b %012x",
                         S, c < S ? "-" : "+", c < S ? S - c : c - S, rec_ov[c + 1], rec_od[c + 1],
                         exp_ov[c + 1], exp_od[c + 1]));
      for (int c = S + 4; c <= S + 4 + GRACE; c++)
        if (rec_ov[c + 1] !== 1'b0 || rec_od[c + 1] !== 48'h0)
          fail($sformatf("core reset S %0d: out_valid %b out_data %012x in cycle S + %0d, expected 0",
                         S, rec_ov[c + 1], rec_od[c + 1], c - S));
    endfunction

    // LANE_THR[l] write with WSTRB 0111 whose valid is first sampled at the
    // axi_clk edge S + 3 or S + 2 of a core reset in gap-free traffic. It
    // must wait for the reset to end, be answered OKAY, read back and, with
    // run_after, set the thresholds of the next segment.
    task thr_write_in_reset(int l, int cycles, bit S_even, bit run_after = 0);
      seg_c s;
      logic [31:0] value;
      logic [1:0] r;
      int S, T, p, h, rc;
      start_gap_free(s);
      S = vif.cyc + 2;
      if ((S % 2 == 0) != S_even) S++;
      T = S + cycles;
      p = S_even ? S + 3 : S + 2;
      value = {8'hFF, 8'(40 + l), 8'(l - 8), 8'(-40 - l)};
      fork
        core_pulse(S, T);
        begin
          while (vif.cyc < p - 2) @(negedge vif.clk);
          axi_now = 1;
          aw_send(REG_LANE_THR + 4 * l, value, 4'b0111, h);
          b_recv(r, rc);
          check_rt(1, REG_LANE_THR + 4 * l, h, rc);
          log_acc(1, REG_LANE_THR + 4 * l, value, 4'b0111, h, rc, r);
        end
      join
      note($sformatf("LANE_THR[%0d] write presented at edge S + %0d (S %0d, T %0d): taken at edge %0d, response %0d",
                     l, p - S, S, T, h, r));
      if (h != taken_edge(p) || r !== 2'b00)
        fail($sformatf("LANE_THR[%0d] write presented at edge S + %0d of a core reset in traffic (S %0d, T %0d): taken at edge %0d, BRESP %0d; expected edge %0d, OKAY",
                       l, p - S, S, T, h, r, taken_edge(p)));
      thr_shadow(l, value);
      rd_expect(REG_LANE_THR + 4 * l, thr_reg(l));
      clk_wait(40);
      tmode = 0;
      check_segment(s);
      check_reset_beats(S);
      if (!run_after) return;

      // Restart on the thresholds of the write
      start_gap_free(s);
      clk_wait(1500);
      stop_segment(s);
      readback(s, 0, 127);
      check_segment(s);
      check_stats();
      check_config();
    endtask

    // LANE_CFG[l] written 0x00000306 with WSTRB 0010 (GRAY 1, ADAPT 1) while
    // every lane sends level 3, with the handshakes at edge h, so x = h + 2,
    // and rst_n falling in cycle x + off. Level 3 leaves as 11 uncoded and
    // as 10 coded. The write is answered SLVERR and loads nothing when its
    // handshake is at S + 1, and is executed otherwise, its new coding
    // leaving from cycle x + 2 up to S + 3.
    task gray_write_at_reset(int l, int off, int cycles);
      seg_c s;
      logic [1:0] r;
      int e, h, rc, x, S, coded;
      bit executed;
      start_gap_free(s);
      drive_slot();
      e = vif.cyc;
      x = e + 6;
      S = x + off + 1;
      fork
        core_pulse(S, S + cycles);
        begin
          axi_now = 1;
          aw_send(REG_LANE_CFG + 4 * l, 32'h0000_0306, 4'b0010, h);
          b_recv(r, rc);
          check_rt(1, REG_LANE_CFG + 4 * l, h, rc);
          log_acc(1, REG_LANE_CFG + 4 * l, 32'h0000_0306, 4'b0010, h, rc, r);
        end
      join
      if (h != e + 4) fail($sformatf("LANE_CFG[%0d] write presented at drive slot %0d taken at edge %0d, expected %0d",
                                     l, e, h, e + 4));
      x = h + 2;
      executed = (h != S + 1);
      coded = 0;
      for (int c = h - 4; c <= S + 3; c++) begin
        logic [11:0] lane, expect_lane;
        lane = rec_od[c + 1][12 * l +: 12];
        expect_lane = (executed && c >= x + 2) ? 12'hAAA : 12'hFFF;
        if (rec_ov[c + 1] === 1'b1 && lane === 12'hAAA) coded++;
        if (rec_ov[c + 1] !== 1'b1 || lane !== expect_lane || (rec_od[c + 1] | (48'hFFF << (12 * l))) !== {48{1'b1}})
          fail($sformatf("GRAY write of lane %0d, x %0d, core reset S %0d: cycle x %s %0d carries %b %012x, lane expected %03x",
                         l, x, S, c < x ? "-" : "+", c < x ? x - c : c - x, rec_ov[c + 1], rec_od[c + 1], expect_lane));
      end
      note($sformatf("GRAY write of lane %0d, handshake edge %0d, x %0d, rst_n falling in cycle x %s %0d (S %0d, T %0d): BRESP %0d, %0d beats Gray coded",
                     l, h, x, off < 0 ? "-" : "+", off < 0 ? -off : off, S, S + cycles, r, coded));
      if (r === 2'b10 && coded > 0)
        fail($sformatf("GRAY write of lane %0d answered SLVERR, but %0d beats from cycle x + 2 = %0d left with the new coding (S %0d)",
                       l, coded, x + 2, S));
      if (r !== (executed ? 2'b00 : 2'b10)) begin
        string answer;
        answer = executed ? "OKAY" : "SLVERR";
        fail($sformatf("GRAY write of lane %0d with handshake edge %0d = S %s %0d: BRESP %0d, expected %s",
                       l, h, h < S ? "-" : "+", h < S ? S - h : h - S, r, answer));
      end
      rd_expect(REG_LANE_CFG + 4 * l, LANE_CFG_RESET);
      clk_wait(40);
      tmode = 0;
      check_segment(s);
      check_reset_beats(S);
    endtask

    // Reset in traffic run
    task run_reset_traffic();
      ch.isi = 0.0;
      ch.xt = 0.0;
      ch.set_snr(19.0);
      for (int i = 0; i < 4; i++) thr_write_in_reset(i, 8 + 2 * i - (i % 2), i % 2 == 0, i == 3);
      ch.fixed_level = 3;
      ch.set_snr(30.0);
      for (int pass = 0; pass < 2; pass++)
        for (int off = -4; off <= 0; off++)
          gray_write_at_reset((off + 4 + pass) % 4, off, 4 + (3 * (off + 4) + 4 * pass) % 9);
      ch.fixed_level = -1;
    endtask

    // Table access run
    task run_table_access();
      seg_c s;
      int nt;
      setup_matched(6, 1);
      look = 80;
      s = new_segment();
      s.ser_on = 1;
      s.ser_bound = 1.0e-2;     // with deliberate large table steps
      start_segment(s);
      clk_wait(600);
      nt = 0;
      for (int i = 0; i < 108; i++) begin
        int kind, he, off, f, la, xa, a, v;
        logic [31:0] d;
        logic [1:0] r;
        kind = (i < 64) ? 0 : (i < 84) ? 1 : (i < 96) ? 2 : 3;
        if (kind == 3) begin
          // Large step of a middle lane's crosstalk entry, restored later.
          // The first symbol that uses it shows the t + 3 rule.
          int l, e, w0;
          l = 1 + rng.below(2);
          e = rng.below(16);
          a = 32 * l + 16 + e;
          w0 = ch.xtalk_word(l, e);
          v = s16(w0) + (rng.below(2) ? 1 : -1) * (20480 + rng.below(10240));
          wr_expect(REG_TABLE + 4 * a, v & 16'hFFFF, 4'b0011);
          clk_wait(40 + rng.below(80));
          wr_expect(REG_TABLE + 4 * a, w0, 4'b0011);
          clk_wait(rng.below(40));
          continue;
        end
        he = next_handshake();
        off = (kind == 0) ? (i / 2) % 32 : rng.below(32);
        f = (he - s.P0 + off - FRAME_OFFSET) / 8;
        if (!frame_words(s, f, la, xa)) begin
          la = rng.below(128);
          xa = la;
        end else nt++;
        a = (i % 2 == 0) ? la : xa;
        case (kind)
          0: begin
               if (a % 32 < 16) v = ch.level_word(a / 32, a % 16) + (rng.below(2) ? 1 : -1) * (512 + rng.below(768));
               else v = ch.xtalk_word(a / 32, a % 16) + (rng.below(2) ? 1 : -1) * (512 + rng.below(512));
               wr_expect(REG_TABLE + 4 * a, {rng.next32() & 32'hFFFF_0000} | (v & 16'hFFFF), 4'b0011 | 4'(rng.below(4) << 2));
               if (rng.below(2)) rd_value(REG_TABLE + 4 * a, d);
             end
          1: rd_value(REG_TABLE + 4 * a, d);
          default: begin
            case (rng.below(4))
              0: wr_expect(REG_TABLE + 4 * (128 + rng.below(128)), rng.next32(), 4'b1111);
              1: wr_expect(REG_TABLE + 4 * a, 32'h0000_7FFF, 4'(1 << rng.below(4)), 2'b10);
              2: rd_value(REG_TABLE + 4 * (128 + rng.below(128)), d);
              default: rd_value(REG_TABLE + 4 * rng.below(256), d);
            endcase
          end
        endcase
        clk_wait(rng.below(12));
      end
      note($sformatf("%0d of 96 table accesses aimed at the words of a frame", nt));
      clk_wait(800);
      stop_segment(s);
      look = 0;
      readback(s, 0, 255);
      check_segment(s);
      check_stats();
    endtask

    // Start-up run
    task run_startup();
      seg_c s1, s2, s3;
      // Random start-up words, thresholds and LMS steps
      ch.isi = 0.15;
      ch.xt = 0.05;
      ch.set_snr(19.0);
      wait_table_ready();
      for (int a = 128; a < 256; a++) begin
        int v;
        case (rng.below(8))
          0: v = 16'h7F00 | rng.below(256);
          1: v = 16'h8000 | rng.below(256);
          2, 3: v = ((a % 32 < 16) ? ch.level_word((a / 32) % 4, a % 16) : ch.xtalk_word((a / 32) % 4, a % 16))
                    + rng.below(4096) - 2048;
          default: v = rng.next32();
        endcase
        tbl_write_idle(a, v & 16'hFFFF);
      end
      for (int l = 0; l < 4; l++) begin
        int t0, t1, t2;
        t0 = -100 + rng.below(60);
        t1 = -20 + rng.below(40);
        t2 = 40 + rng.below(60);
        set_lane_thr(l, t0, t1, t2);
        set_lane_cfg(l, (l == 0) ? 0 : rng.below(16), (l != 3) ? 1 : rng.below(2));
      end
      // Start-up words read back
      for (int a = 128; a < 256; a += 5) rd_expect(REG_TABLE + 4 * a, sh_ram[a]);
      s1 = new_segment();
      start_segment(s1);
      clk_wait(2600);
      stop_segment(s1);
      readback(s1, 0, 255);
      check_segment(s1);
      check_stats();
      // Extreme tables without adaptation, for saturated metrics and ties
      for (int a = 128; a < 256; a++) begin
        int v;
        case (rng.below(4))
          0: v = 16'h7F00 | rng.below(256);
          1: v = 16'h8000 | rng.below(256);
          default: v = rng.next32();
        endcase
        tbl_write_idle(a, v & 16'hFFFF);
      end
      for (int l = 0; l < 4; l++) begin
        set_lane_thr(l, -90 + rng.below(180), -90 + rng.below(180), -90 + rng.below(180));
        set_lane_cfg(l, rng.below(16), 0);
      end
      ch.set_snr(4.0);
      s1 = new_segment();
      start_segment(s1);
      clk_wait(1800);
      stop_segment(s1);
      readback(s1, 0, 127);
      check_segment(s1);
      check_stats();
      // Core reset and only CTRL.ENABLE, so the default table adapts
      core_reset(9, 1);
      ch.isi = 0.0;
      ch.xt = 0.0;
      ch.set_snr(19.0);
      s2 = new_segment();
      s2.ser_on = 1;
      s2.ser_bound = 1.0e-3;
      start_segment(s2);
      clk_wait(2600);
      stop_segment(s2);
      readback(s2, 0, 127);
      check_adapted(s2, 1);
      check_segment(s2);
      check_stats();
      // Path metric ties at every window end, default table. The tie needs
      // the default levels in every window, so adaptation is switched off.
      // The probe must wait for the new time base, not place its gaps by the
      // old one.
      for (int l = 0; l < 4; l++) set_lane_cfg(l, 6, 0);
      seg_P0_now = -1;
      tie_probe = 1;
      s3 = new_segment();
      start_segment(s3);
      clk_wait(1300);
      stop_segment(s3);
      tie_probe = 0;
      readback(s3, 0, 127);
      check_segment(s3);
      check_stats();
    endtask

    // Registers run
    task run_registers();
      seg_c s;
      logic [31:0] d, d2;
      logic [1:0] r;
      int unmapped [$];
      // Reset values before and after the table initialization
      check_reset_values();
      rd_value(REG_STATUS, d);
      if (d[2:0] !== 3'b000 || d[31:4] !== 0) fail($sformatf("STATUS 0x%08x after reset", d));
      unmapped = '{'h018, 'h01C, 'h050, 'h054, 'h0FC, 'h140, 'h200, 'h3FC, 'h800, 'h804, 'hC00, 'hFFC};
      for (int i = 0; i < 6; i++) unmapped.push_back('h050 + 4 * rng.below(44));
      for (int i = 0; i < 6; i++) unmapped.push_back('h140 + 4 * rng.below(176));
      for (int i = 0; i < 6; i++) unmapped.push_back('h800 + 4 * rng.below(512));
      foreach (unmapped[i]) rd_expect(unmapped[i], 0, 2'b10);
      wait_table_ready();
      rd_expect(REG_STATUS, 32'h8);
      for (int a = 0; a < 256; a++) rd_expect(REG_TABLE + 4 * a, default_word(a));
      // Unmapped writes
      foreach (unmapped[i]) if (i % 2 == 0) wr_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, 2'b10);
      // Writes to read-only registers
      wr_expect(REG_STATUS, 32'hFFFF_FFFF);
      wr_expect(REG_ID, 32'h0);
      wr_expect(REG_ERASURES, 32'h1234);
      wr_expect(REG_LATENCY, 32'h0);
      for (int l = 0; l < 4; l++) wr_expect(REG_LMS_ERROR + 4 * l, 32'h55);
      for (int q = 0; q < 16; q++) wr_expect(REG_HISTOGRAM + 4 * q, 32'h77);
      check_reset_values();
      rd_expect(REG_STATUS, 32'h8);
      // CTRL strobes and unlisted bits, never enabling
      wr_expect(REG_CTRL, 32'h1, 4'b0000);
      wr_expect(REG_CTRL, 32'hFFFF_FFFF, 4'b1110);
      wr_expect(REG_CTRL, 32'hFFFF_FFFE, 4'b1111);
      rd_expect(REG_CTRL, 0);
      rd_expect(REG_STATUS, 32'h8);
      // LANE_CFG and LANE_THR byte strobes
      for (int l = 0; l < 4; l++) begin
        int a;
        a = REG_LANE_CFG + 4 * l;
        wr_expect(a, 32'h0000_0000, 4'b0001);
        rd_expect(a, 32'h0000_0100);
        wr_expect(a, 32'hFFFF_FFFF);
        rd_expect(a, 32'h0000_030F);
        wr_expect(a, 32'h0000_0000, 4'b0001);
        rd_expect(a, 32'h0000_0300);
        wr_expect(a, 32'h0000_0000, 4'b0010);
        rd_expect(a, 32'h0000_0000);
        wr_expect(a, 32'hFFFF_FFFF, 4'b1100);
        rd_expect(a, 32'h0000_0000);
        wr_expect(a, 32'h0000_0105 + l, 4'b0011);
        rd_expect(a, 32'h0000_0105 + l);
        sh_mu[l] = 5 + l;
        sh_adapt[l] = 1;
        a = REG_LANE_THR + 4 * l;
        wr_expect(a, 32'h1122_3344, 4'b0101);
        rd_expect(a, 32'h0022_0044);
        wr_expect(a, 32'hAABB_CCDD, 4'b1010);
        rd_expect(a, 32'h0022_CC44);
        wr_expect(a, 32'hFFFF_FFFF, 4'b0000);
        rd_expect(a, 32'h0022_CC44);
        wr_expect(a, 32'hFF40_00C0);
        rd_expect(a, 32'h0040_00C0);
        sh_thr[l][0] = -64;
        sh_thr[l][1] = 0;
        sh_thr[l][2] = 64;
      end
      // Table word strobes
      for (int k = 0; k < 16; k++) begin
        logic [3:0] sb;
        sb = 4'(k);
        if (sb[1:0] == 2'b11) continue;
        wr_expect(REG_TABLE + 4 * (3 + k), 32'h1357_9BDF, sb, 2'b10);
      end
      for (int k = 0; k < 16; k++) rd_expect(REG_TABLE + 4 * (3 + k), default_word(3 + k));
      wr_expect(REG_TABLE + 4 * 200, 32'hABCD_1234, 4'b0011);
      rd_expect(REG_TABLE + 4 * 200, 32'h0000_1234);
      wr_expect(REG_TABLE + 4 * 201, 32'hABCD_8765, 4'b0111);
      rd_expect(REG_TABLE + 4 * 201, 32'h0000_8765);
      wr_expect(REG_TABLE + 4 * 202, 32'hFFFF_FFFF, 4'b1111);
      rd_expect(REG_TABLE + 4 * 202, 32'h0000_FFFF);
      for (int a = 200; a < 203; a++) tbl_write_idle(a, default_word(a));
      // Write and read in the same axi_clk cycle
      for (int i = 0; i < 2; i++) begin
        logic [31:0] nv;
        nv = (i == 0) ? 32'h0038_F8C8 : 32'h0040_00C0;
        fork
          wr_expect(REG_LANE_THR + 8, nv);
          begin
            rd_value(REG_LANE_THR + 8, d2);
          end
        join
        if (d2 !== nv) fail($sformatf("read beside a write of LANE_THR[2]: 0x%08x, expected the new 0x%08x", d2, nv));
      end
      fork
        wr_expect(REG_TABLE + 4 * 77, 32'h0000_4242, 4'b0011);
        rd_value(REG_TABLE + 4 * 77, d2);
      join
      if (d2 !== 32'h0000_4242) fail($sformatf("read beside a write of TABLE[77]: 0x%08x", d2));
      tbl_write_idle(77, default_word(77));
      // Address and data presented apart, in either order
      for (int lead = -3; lead <= 3; lead++) begin
        logic [31:0] v;
        if (lead == 0) continue;
        v = 32'h0000_0100 | 32'(lead + 8);
        split_write(REG_LANE_CFG + 4, v, 4'hF, lead);
        rd_expect(REG_LANE_CFG + 4, v);
        split_write(REG_TABLE + 4 * 90, 32'(16'h2468 + lead), 4'b0011, -lead);
        rd_expect(REG_TABLE + 4 * 90, 32'(16'h2468 + lead));
      end
      set_lane_cfg(1, sh_mu[1], sh_adapt[1]);
      tbl_write_idle(90, default_word(90));
      check_config();
      // Statistics of a short run, then STAT_CLEAR
      ch.isi = 0.0;
      ch.xt = 0.0;
      ch.set_snr(19.0);
      gap_ppm = 120000;
      s = new_segment();
      s.ser_on = 1;
      s.ser_bound = 1.0e-3;
      start_segment(s);
      rd_value(REG_STATUS, d);
      if (d[0] !== 1'b1 || d[3] !== 1'b1) fail($sformatf("STATUS 0x%08x while running", d));
      rd_expect(REG_CTRL, 1);
      clk_wait(1600);
      stop_segment(s);
      rd_expect(REG_STATUS, 32'h8);
      readback(s, 0, 127);
      check_segment(s);
      check_stats();
      wr_expect(REG_STAT_CLEAR, 32'h0);
      wr_expect(REG_STAT_CLEAR, 32'h1, 4'b0000);
      wr_expect(REG_STAT_CLEAR, 32'hFFFF_FFFE, 4'b1111);
      check_stats();
      wr_expect(REG_STAT_CLEAR, 32'h1, 4'b0001);
      stats_reset();
      check_stats();
      rd_expect(REG_STAT_CLEAR, 0);
      check_config();
    endtask

    // Enable run
    task run_enable();
      seg_c s1, s2;
      logic [31:0] d;
      bit ok;
      int first;
      setup_matched(6, 1);

      // Enable cleared in the start-up copy
      clear_in_startup(ok);
      if (!ok) return;

      // Enable set again, a new time base
      s1 = new_segment();
      s1.ser_on = 1;
      s1.ser_bound = 1.0e-3;
      first = acc_log.size();
      start_segment(s1);
      if (!s1.starting_seen) fail("STATUS.STARTING not seen after CTRL.ENABLE was set again");
      if (s1.P0 > acc_log[first].h + 300 + 40)
        fail($sformatf("time base 0 in cycle %0d, %0d cycles after CTRL.ENABLE was set again",
                       s1.P0, s1.P0 - acc_log[first].h));
      clk_wait(1200);

      // Next start-up's words and thresholds, written while running
      for (int l = 0; l < 4; l++) set_lane_thr(l, -66 + 2 * l, 2 - l, 62 + l);
      for (int i = 0; i < 24; i++) begin
        int a;
        a = 128 + rng.below(128);
        if (a % 32 < 16) wr_expect(REG_TABLE + 4 * a, ch.level_word((a / 32) % 4, a % 16) + rng.below(512) - 256, 4'b0011);
        else wr_expect(REG_TABLE + 4 * a, ch.xtalk_word((a / 32) % 4, a % 16) + rng.below(512) - 256, 4'b0011);
      end
      clk_wait(400);
      // Enable cleared in traffic
      stop_cut(s1, 40 + rng.below(40));
      clk_wait(40);
      rd_value(REG_STATUS, d);
      if (d[2] !== 1'b1) fail($sformatf("STATUS 0x%08x in the drain: DRAINING low", d));
      // Enable set again in the drain
      wr_expect(REG_CTRL, 32'h1, 4'b0001);
      sh_enable = 1;
      tbl_slow = 1;
      // Drain end, then start-up and the new time base
      watch_drain(s1);
      stop_resolve(s1);
      check_drain(s1);
      check_segment(s1);
      s2 = new_segment();
      s2.ram0_from_prev = 0;      // the shadow holds the checked table
      s2.E_base = s1.E_cut;
      s2.ser_on = 1;
      s2.ser_bound = 1.0e-3;
      start_segment(s2, 0, 1);
      if (s2.P0 < s1.P0 + s1.N - 1 + DRAIN_CYCLES)
        fail($sformatf("new time base in cycle %0d, before the drain ended (last beat cycle %0d)",
                       s2.P0, s1.P0 + s1.N - 1));
      if (s2.P0 > s1.drain_end + 300 + 40)
        fail($sformatf("start-up took %0d cycles after the drain", s2.P0 - s1.drain_end));
      clk_wait(1800);
      stop_segment(s2);
      readback(s2, 0, 127);
      check_segment(s2);
      check_stats();
      check_config();
    endtask

    // CTRL.ENABLE set with the table ready and cleared again while STATUS
    // shows STARTING, with traffic on the input throughout. The copy must
    // finish and the detector must become idle without accepting a beat,
    // then serve table reads within the table bound. ok is 0 when the
    // detector hangs, since no later access of the run could be served.
    task clear_in_startup(output bit ok);
      logic [31:0] status;
      int from, enable_h, copy_end, reads, changed, valid_beats, erased_beats, bad;
      bit running_seen, draining_seen;
      ok = 0;

      // Traffic from before the enable, none of it accepted
      lat_push_en = 0;
      tmode = 1;
      from = vif.cyc + 1;
      clk_wait(8);

      // Enable and STARTING
      tbl_slow = 1;
      wr_expect(REG_CTRL, 32'h1, 4'b0001);
      sh_enable = 1;
      enable_h = acc_log[$].h;
      reads = 0;
      do begin
        rd_value(REG_STATUS, status);
        reads++;
      end while (status[1] !== 1'b1 && reads < 4);
      if (status[1] !== 1'b1) begin
        fail($sformatf("STATUS.STARTING not set after CTRL.ENABLE was written 1 with the table ready, STATUS 0x%08x", status));
        return;
      end

      // Enable cleared early in the copy. The delay stays under 128 cycles,
      // so the next STATUS read falls well inside the copy, which needs at
      // least 256 cycles on the single port of the 256x32.
      clk_wait(rng.below(128));
      wr_expect(REG_CTRL, 32'h0, 4'b0001);
      sh_enable = 0;

      // STATUS back to back until STARTING falls. The first read is executed
      // at least 8 cycles after the clearing write, so STARTING set there
      // places the write inside the copy.
      reads = 0;
      running_seen = 0;
      draining_seen = 0;
      forever begin
        rd_value(REG_STATUS, status);
        if (reads == 0 && status[1] !== 1'b1)
          fail($sformatf("clearing write of CTRL.ENABLE not executed during the start-up copy, STATUS 0x%08x at the next read", status));
        reads++;
        if (status[0] === 1'b1) running_seen = 1;
        if (status[2] === 1'b1) draining_seen = 1;
        if (status[3] !== 1'b1) fail($sformatf("STATUS 0x%08x in the start-up copy: TABLE_READY low", status));
        if (status[1] !== 1'b1) break;
        if (vif.cyc > enable_h + 300 + 40) begin
          fail($sformatf("start-up copy not over %0d cycles after CTRL.ENABLE was set, STATUS 0x%08x",
                         vif.cyc - enable_h, status));
          return;
        end
      end
      copy_end = acc_log[$].rc;
      note($sformatf("start-up copy: CTRL.ENABLE cleared at a handshake %0d cycles after the enable, STARTING low at a response %0d cycles after it",
                     acc_log[acc_log.size() - reads - 1].h - enable_h, copy_end - enable_h));
      if (running_seen) fail("STATUS.RUNNING seen after CTRL.ENABLE was cleared in the start-up copy");
      if (draining_seen) fail("STATUS.DRAINING seen after CTRL.ENABLE was cleared in the start-up copy");
      if (status !== 32'h8)
        fail($sformatf("STATUS 0x%08x at the end of the start-up copy, expected TABLE_READY alone", status));

      // Copy of the start-up words, read back with the detector idle
      changed = 0;
      for (int a = 0; a < 128; a++) begin
        if (sh_ram[a] != sh_ram[128 + a]) changed++;
        sh_ram[a] = sh_ram[128 + a];
      end
      tbl_slow = 0;
      for (int a = 0; a < 128; a++) begin
        table_read_idle(a, ok);
        if (!ok) return;
      end
      for (int a = 128 + rng.below(8); a < 256; a += 8) begin
        table_read_idle(a, ok);
        if (!ok) return;
      end
      note($sformatf("start-up copy cut short: %0d of words 0 to 127 changed by it and read back", changed));

      // Outputs settled, then no beat accepted
      while (vif.cyc < copy_end + LATENCY + 40) @(negedge vif.clk);
      rd_expect(REG_STATUS, 32'h8);
      tmode = 0;
      clk_wait(8);
      valid_beats = 0;
      erased_beats = 0;
      bad = 0;
      for (int P = from; P <= vif.cyc; P++) begin
        if (rec_iv[P] === 1'b1) valid_beats++;
        else erased_beats++;
        if (rec_ov[P] !== 1'b0 || rec_od[P] !== 48'h0) begin
          bad++;
          if (bad <= 4)
            fail($sformatf("output in cycle %0d after a start-up cut short by CTRL.ENABLE: out_valid %b out_data %012x",
                           P, rec_ov[P], rec_od[P]));
        end
      end
      note($sformatf("%0d valid and %0d erased beats presented around the cut start-up, %0d output cycles not zero",
                     valid_beats, erased_beats, bad));
      check_stats();
      check_config();
      ok = 1;
    endtask

    // TABLE[a] against the shadow, the detector idle. RVALID is awaited for
    // twice the table bound, so that a late response is told from none. A
    // read left without RVALID stays pending in the slave, so ok is then 0
    // and the caller must make no further access.
    task table_read_idle(int a, output bit ok);
      logic [31:0] d;
      logic [1:0] r;
      int h, rc;
      ok = 0;
      ar_send(REG_TABLE + 4 * a, h);
      if (h < 0) return;
      vif.rready = 1'b1;
      rc = -1;
      for (int n = 0; n < 2 * TBL_BOUND && rc < 0; n++) begin
        sample_slot();
        if (vif.rvalid === 1'b1) begin
          d  = vif.rdata;
          r  = vif.rresp;
          rc = vif.cyc + 1;
        end
      end
      drive_slot();
      vif.rready = 1'b0;
      if (rc < 0) begin
        fail($sformatf("TABLE[%0d] read with the detector idle: no RVALID within %0d axi_clk cycles of the handshake (bound %0d)",
                       a, 2 * TBL_BOUND, TBL_BOUND));
        return;
      end
      if (r_out > 0) r_out--;
      check_rt(0, REG_TABLE + 4 * a, h, rc);
      log_acc(0, REG_TABLE + 4 * a, d, 0, h, rc, r);
      ok = 1;
      if (r !== 2'b00) fail($sformatf("read 0x%03x: RRESP %0d", REG_TABLE + 4 * a, r));
      else if (d !== 32'(sh_ram[a]))
        fail($sformatf("TABLE[%0d] after the start-up copy 0x%08x, expected 0x%08x", a, d, 32'(sh_ram[a])));
    endtask

    // Reset adaptation run
    task run_reset_adapt();
      seg_c s;
      ch.isi = 0.15;
      ch.xt = 0.05;
      ch.set_snr(19.0);
      for (int pass = 0; pass < 3; pass++) begin
        bit adapt;
        // Pass 1 clears ADAPT, pass 2 follows a core reset. LANE_CFG is
        // otherwise never written.
        adapt = (pass != 1);
        if (pass == 1)
          for (int l = 0; l < 4; l++) set_lane_cfg(l, 3 + 3 * l, 0);
        if (pass == 2) core_reset(7, rng.below(2));
        wait_table_ready();
        if (pass != 1)
          for (int l = 0; l < 4; l++) rd_expect(REG_LANE_CFG + 4 * l, LANE_CFG_RESET);
        for (int l = 0; l < 4; l++) set_lane_thr(l, -64 + l, l - 1, 64 - l);
        program_matched_startup();
        s = new_segment();
        s.ser_on = 1;
        s.ser_bound = 1.0e-3;
        start_segment(s);
        clk_wait(2400);
        stop_segment(s);
        readback(s, 0, 127);
        check_adapted(s, adapt);
        check_segment(s);
        check_stats();
        check_config();
      end
    endtask

    // --------------------------------------------------------------------------
    //  Gray coding
    // --------------------------------------------------------------------------
    gray_probe_t gray_probes [$];

    // GRAY of lane l written while running, MU and ADAPT as they are. A
    // nonzero lead sends the data lead axi_clk cycles ahead of the address,
    // or behind it. BVALID must rise at the start of cycle x + 4, which
    // with BREADY held high is the response edge hs + 8.
    task gray_write(int l, bit gray, int lead = 0, logic [3:0] strb = 4'hF);
      gray_probe_t p;
      logic [31:0] d;
      logic [1:0] r;
      int a, h, rc;
      a = REG_LANE_CFG + 4 * l;
      d = {22'd0, gray, sh_adapt[l], 4'd0, 4'(sh_mu[l])};
      p.lane = l;
      p.from = sh_gray[l];
      if (lead == 0) aw_send(a, d, strb, h);
      else split_send(a, d, strb, lead, h);
      p.ha = h;
      p.hs = last_hs;
      p.to = sh_gray[l];
      b_recv(r, rc);
      check_rt(1, a, h, rc);
      log_acc(1, a, d, strb, h, rc, r);
      p.rc = rc;
      if (r !== 2'b00)
        fail($sformatf("write 0x%03x = 0x%08x strb %b: BRESP %0d", a, d, strb, r));
      if (rc >= 0 && rc != p.hs + 8)
        fail($sformatf("write 0x%03x: response taken at edge %0d, %0d cycles after the handshake edge %0d, expected 8 (BVALID from cycle x + 4)",
                       a, rc, rc - p.hs, p.hs));
      gray_probes.push_back(p);
    endtask

    // GRAY write whose response an AXI reset discards. The slave sees the
    // reset 2 * slots cycles after the later handshake edge, before BVALID
    // would rise, and the write must still load GRAY at cycle x.
    task stranded_gray_write(int l, bit gray, int slots);
      gray_probe_t p;
      int h;
      p.lane = l;
      p.from = sh_gray[l];
      aw_send(REG_LANE_CFG + 4 * l, {22'd0, gray, sh_adapt[l], 4'd0, 4'(sh_mu[l])}, 4'hF, h);
      p.ha = h;
      p.hs = last_hs;
      p.to = sh_gray[l];
      p.rc = -1;
      gray_probes.push_back(p);
      repeat (slots - 1) drive_slot();
      vif.axi_rst_n = 1'b0;
      drive_slot();
      vif.axi_rst_n = 1'b1;
      r_out = 0;
      b_out = 0;
      note($sformatf("LANE_CFG[%0d] GRAY %0d written, handshake edge %0d, AXI reset seen at edge %0d",
                     l, gray, p.hs, p.hs + 2 * slots));
    endtask

    // GRAY read back and loaded only with WSTRB[1] (detector idle)
    task gray_strobes(int l);
      int a;
      a = REG_LANE_CFG + 4 * l;
      // Without WSTRB[1], from 0 and from 1
      wr_expect(a, 32'h0000_0200, 4'b0001);
      rd_expect(a, 32'h0000_0100);
      wr_expect(a, 32'h0000_0206, 4'b0010);
      rd_expect(a, 32'h0000_0200);
      wr_expect(a, 32'hFFFF_FD05, 4'b1101);
      rd_expect(a, 32'h0000_0205);
      // Byte 1 alone, bits 15:10 ignored
      wr_expect(a, 32'hFFFF_FFFF, 4'b0010);
      rd_expect(a, 32'h0000_0305);
      // Cleared and set with WSTRB[1]
      wr_expect(a, 32'h0000_0006, 4'b0011);
      rd_expect(a, 32'h0000_0006);
      wr_expect(a, 32'h0000_0306);
      rd_expect(a, 32'h0000_0306);
      wr_expect(a, 32'h0000_0106, 4'b0011);
      rd_expect(a, 32'h0000_0106);
      sh_mu[l] = 6;
      sh_adapt[l] = 1;
    endtask

    // The first valid beat of a segment leaves LATENCY cycles after it, as
    // the model delivers it on every lane, and the cycle before is empty
    function void check_first_beat(seg_c s);
      int P;
      P = s.first_P + LATENCY;
      if (exp_kind[P] != 1 || rec_ov[P - 1] !== 1'b0 || rec_ov[P] !== 1'b1 || rec_od[P] !== exp_od[P])
        fail($sformatf("segment %0d: first valid beat of cycle %0d not delivered in cycle %0d with GRAY %b: out_valid %b %b, out_data %012x, expected %012x",
                       s.id, s.first_P, P, gray_mask(P), rec_ov[P - 1], rec_ov[P], rec_od[P], exp_od[P]));
      else
        note($sformatf("segment %0d: first valid beat of cycle %0d delivered in cycle %0d with GRAY %b, levels %012x, codes %012x",
                       s.id, s.first_P, P, gray_mask(P), exp_ld[P], rec_od[P]));
    endfunction

    // HISTOGRAM of a segment with GRAY set on every lane throughout, against
    // the model's levels, so bin 2 holds level 3 and bin 3 level 2. The
    // statistics were cleared before the segment.
    task check_gray_hist(seg_c s);
      int unsigned lvl [4][4];
      for (int l = 0; l < 4; l++)
        for (int v = 0; v < 4; v++) lvl[l][v] = 0;
      for (int n = 0; n < s.nrec; n++) begin
        int P;
        P = s.P0 + LATENCY + n;
        if (exp_kind[P] != 1 || exp_ov[P] !== 1'b1) continue;
        if (gray_mask(P) != 4'hF) fail($sformatf("segment %0d: GRAY %b in cycle %0d", s.id, gray_mask(P), P));
        for (int q = 0; q < 24; q++) lvl[q / 6][exp_ld[P][2 * q +: 2]]++;
      end
      for (int l = 0; l < 4; l++) begin
        note($sformatf("segment %0d: lane %0d delivered levels 0..3 %0d %0d %0d %0d", s.id, l,
                       lvl[l][0], lvl[l][1], lvl[l][2], lvl[l][3]));
        for (int v = 0; v < 4; v++) rd_expect(REG_HISTOGRAM + 16 * l + 4 * v, lvl[l][v ^ (v >> 1)]);
      end
    endtask

    function string x_offset(int k);
      return (k < 0) ? $sformatf("x - %0d", -k) : $sformatf("x + %0d", k);
    endfunction

    // Beat of the new coding after each GRAY write while running. Only a
    // valid beat with a level 2 or 3 on the lane tells the codings apart.
    // Every such beat up to cycle x + 1 must carry the old coding and every
    // one from x + 2 the new, up to the next write of the lane. A write is
    // pinned when both x + 1 and x + 2 tell them apart.
    function void check_gray_probes();
      int pinned [2];
      int seen [2];
      pinned[0] = 0;
      pinned[1] = 0;
      seen[0] = 0;
      seen[1] = 0;
      foreach (gray_probes[i]) begin
        gray_probe_t p;
        int x, lo, hi, last_old, first_new, bad;
        string how;
        p = gray_probes[i];
        if (p.from == p.to) continue;
        x = p.hs + GRAY_FROM - 2;
        lo = x - 8;
        hi = x + 16;
        foreach (gray_probes[j])
          if (gray_probes[j].lane == p.lane) begin
            if (j < i && gray_probes[j].hs + GRAY_FROM > lo) lo = gray_probes[j].hs + GRAY_FROM;
            if (j > i && gray_probes[j].hs + GRAY_FROM - 1 < hi) hi = gray_probes[j].hs + GRAY_FROM - 1;
          end
        last_old = -100;
        first_new = -100;
        bad = 0;
        for (int P = lo; P <= hi; P++) begin
          logic [47:0] co, cn;
          logic [11:0] got;
          if (P < 1 || P >= MAXC || exp_kind[P] != 1 || exp_ov[P] !== 1'b1) continue;
          if ((exp_ld[P][12 * p.lane +: 12] & 12'hAAA) == 0) continue;
          co = gray_beat(exp_ld[P], 4'(p.from) << p.lane);
          cn = gray_beat(exp_ld[P], 4'(p.to) << p.lane);
          got = rec_od[P][12 * p.lane +: 12];
          if (got === co[12 * p.lane +: 12]) begin
            last_old = P;
            if (P >= x + 2) bad++;
          end else if (got === cn[12 * p.lane +: 12]) begin
            if (first_new < 0) first_new = P;
            if (P <= x + 1) bad++;
          end else bad++;
        end
        if (bad > 0)
          fail($sformatf("GRAY %0d to %0d on lane %0d, handshake edge %0d: %0d beats against old coding to cycle x + 1 = %0d and new from x + 2 (last old %0d, first new %0d)",
                         p.from, p.to, p.lane, p.hs, bad, x + 1, last_old, first_new));
        if (first_new < 0) continue;      // no beat after it, or a reset
        seen[p.to]++;
        if (last_old == x + 1 && first_new == x + 2) pinned[p.to]++;
        how = (p.rc < 0) ? "response discarded" : $sformatf("response edge %0d", p.rc);
        if (p.ha != p.hs) how = {how, $sformatf(", address handshake edge %0d", p.ha)};
        note($sformatf("GRAY %0d to %0d on lane %0d, later handshake edge %0d, cycle x = %0d: last old beat %s, first new beat %s, %s",
                       p.from, p.to, p.lane, p.hs, x, x_offset(last_old - x), x_offset(first_new - x), how));
      end
      note($sformatf("GRAY writes while running: %0d set and %0d cleared, %0d and %0d pinned at cycles x + 1 and x + 2",
                     seen[1], seen[0], pinned[1], pinned[0]));
      if (pinned[0] == 0 || pinned[1] == 0)
        fail($sformatf("GRAY beat not pinned for both directions (set %0d, clear %0d)", pinned[1], pinned[0]));
    endfunction

    // Gray coding run
    task run_gray();
      seg_c s1, s2;
      int from, cnt;
      check_reset_values();
      ch.isi = 0.15;
      ch.xt = 0.05;
      ch.set_snr(19.0);
      wait_table_ready();
      for (int l = 0; l < 4; l++) gray_strobes(l);

      // Every lane coded, for the latency and HISTOGRAM
      for (int l = 0; l < 4; l++) set_lane_cfg(l, 6, 1, 1);
      for (int l = 0; l < 4; l++) set_lane_thr(l, -64 + l, l - 1, 64 - l);
      program_matched_startup();
      check_config();
      wr_expect(REG_STAT_CLEAR, 32'h1, 4'b0001);
      stats_reset();
      s1 = new_segment();
      s1.ser_on = 1;
      s1.ser_bound = 1.0e-3;
      start_segment(s1);
      clk_wait(1400);
      check_config();
      stop_segment(s1);
      readback(s1, 0, 127);
      check_segment(s1);
      check_first_beat(s1);
      check_stats();
      check_gray_hist(s1);

      // Lanes 0 and 2 coded, 1 and 3 not, then GRAY written while running
      // on random lanes. Gap-free, so that the beats around each write are
      // valid.
      for (int l = 0; l < 4; l++) set_lane_cfg(l, 5 + l, 1, l % 2 == 0);
      s2 = new_segment();
      s2.ser_on = 1;
      s2.ser_bound = 1.0e-3;
      start_segment(s2);
      nogap_from = vif.cyc + 1;
      nogap_to = nogap_from + 3200;
      clk_wait(LATENCY + 20);
      for (int i = 0; i < 32; i++) begin
        int l;
        l = rng.below(4);
        case (i % 8)
          2: gray_write(l, !sh_gray[l], 2);
          5: gray_write(l, !sh_gray[l], -2);
          3: gray_write(l, !sh_gray[l], 0, 4'b0001);
          6: gray_write(l, !sh_gray[l], 0, 4'b1101);
          7: set_lane_thr(l, -64 + l, (i % 16 == 7) ? 2 : -3, 64 - l);
          default: gray_write(l, !sh_gray[l]);
        endcase
        if (i % 8 == 4) check_config();
        clk_wait(rng.below(40));
      end
      clk_wait(300);
      check_config();
      stop_segment(s2);
      readback(s2, 0, 127);
      check_segment(s2);
      check_first_beat(s2);
      check_stats();
      check_config();
      check_gray_probes();

      // Throughput with mixed lanes and GRAY writes
      from = nogap_from + 50 + LATENCY;
      cnt = 0;
      for (int P = from; P < from + 1000; P++) if (rec_ov[P] === 1'b1) cnt += 6;
      note($sformatf("%0d lane decisions per 1000 cycles from cycle %0d with GRAY written", cnt, from));
      if (cnt != 6000) fail($sformatf("%0d lane decisions per 1000 cycles, expected 6000", cnt));
    endtask

    // Gray coding through resets run
    task run_gray_reset();
      seg_c s1, s2, s3;
      ch.isi = 0.15;
      ch.xt = 0.05;
      ch.set_snr(19.0);
      wait_table_ready();
      for (int l = 0; l < 4; l++) set_lane_cfg(l, 6, 1, l % 2 == 1);
      for (int l = 0; l < 4; l++) set_lane_thr(l, -64 + l, l - 1, 64 - l);
      program_matched_startup();
      s1 = new_segment();
      s1.ser_on = 1;
      s1.ser_bound = 1.0e-3;
      start_segment(s1);
      nogap_from = vif.cyc + 1;
      nogap_to = nogap_from + 3000;
      clk_wait(LATENCY + 20);

      // AXI reset alone, LANE_CFG read in the first axi_clk cycle after it
      axi_reset(2);
      axi_now = 1;
      rd_expect(REG_LANE_CFG + 4, cfg_reg(1));
      clk_wait(100);
      check_config();

      // GRAY write in the first axi_clk cycle after an AXI reset
      axi_reset(1);
      axi_now = 1;
      gray_write(2, 1);
      clk_wait(150);

      // Writes whose response an AXI reset discards
      stranded_gray_write(0, 1, 1);
      axi_now = 1;
      rd_expect(REG_LANE_CFG, cfg_reg(0));
      clk_wait(150);
      stranded_gray_write(3, 0, 2);
      axi_now = 1;
      rd_expect(REG_LANE_CFG + 12, cfg_reg(3));
      clk_wait(150);
      stranded_gray_write(1, 0, 1);
      clk_wait(150);
      check_config();

      // Core reset alone while traffic goes on, LANE_CFG read in the first
      // axi_clk cycle after it
      core_reset(7, 1);
      axi_now = 1;
      rd_expect(REG_LANE_CFG + 8, LANE_CFG_RESET);
      clk_wait(120);
      tmode = 0;
      check_segment(s1);
      check_reset_values();

      // Restart with LANE_CFG left alone, so no lane is coded
      wait_table_ready();
      for (int l = 0; l < 4; l++) set_lane_thr(l, -64 + l, l - 1, 64 - l);
      program_matched_startup();
      s2 = new_segment();
      s2.ser_on = 1;
      s2.ser_bound = 1.0e-3;
      start_segment(s2);
      clk_wait(1200);
      stop_segment(s2);
      readback(s2, 0, 127);
      check_segment(s2);
      check_first_beat(s2);
      check_stats();
      check_config();

      // GRAY write in the first axi_clk cycle after a core reset, then only
      // CTRL.ENABLE, so the default table is used
      core_reset(8, 0);
      wr_expect(REG_LANE_CFG + 8, 32'h0000_0306);
      check_id_cfg();
      ch.isi = 0.0;
      ch.xt = 0.0;
      wait_table_ready();
      s3 = new_segment();
      s3.ser_on = 1;
      s3.ser_bound = 1.0e-3;
      start_segment(s3);
      nogap_from = vif.cyc + 1;
      nogap_to = nogap_from + 1400;
      clk_wait(LATENCY + 20);
      gray_write(2, 0);
      clk_wait(60);
      gray_write(1, 1);
      clk_wait(60);
      gray_write(2, 1, -1);
      clk_wait(400);
      stop_segment(s3);
      readback(s3, 0, 127);
      check_segment(s3);
      check_first_beat(s3);
      check_stats();
      check_config();
      check_gray_probes();
    endtask

    // Dispatch
    task run_test(string t);
      case (t)
        "workload": begin
          wd_limit = 40000;
          run_workload();
        end
        "erasures": begin
          wd_limit = 30000;
          run_erasures();
        end
        "core_reset": begin
          wd_limit = 80000;
          run_core_reset();
          run_reset_traffic();
        end
        "axi_reset": begin
          wd_limit = 40000;
          run_axi_reset();
        end
        "reset_access": begin
          wd_limit = 40000;
          run_reset_access();
        end
        "table_access": begin
          wd_limit = 40000;
          run_table_access();
        end
        "startup": begin
          wd_limit = 40000;
          run_startup();
        end
        "registers": begin
          wd_limit = 40000;
          run_registers();
        end
        "enable": begin
          wd_limit = 40000;
          run_enable();
        end
        "reset_adapt": begin
          wd_limit = 40000;
          run_reset_adapt();
        end
        "gray": begin
          wd_limit = 40000;
          run_gray();
        end
        "gray_reset": begin
          wd_limit = 40000;
          run_gray_reset();
        end
        default: fail($sformatf("unknown test %s", t));
      endcase
    endtask

    // --------------------------------------------------------------------------
    //  The run
    // --------------------------------------------------------------------------
    function new(virtual mlse_tb_if i);
      vif = i;
      rec_iv   = new[MAXC];
      rec_id   = new[MAXC];
      rec_tx   = new[MAXC];
      rec_ov   = new[MAXC];
      rec_od   = new[MAXC];
      exp_ov   = new[MAXC];
      exp_od   = new[MAXC];
      exp_ld   = new[MAXC];
      exp_kind = new[MAXC];
    endfunction

    task main(real period_ns);
      string t;
      if ($value$plusargs("test=%s", t)) test_name = t;
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      ch   = new(64'(seed) * 64'd1000003 + 64'd17);
      rng  = new(64'(seed) * 64'd7919 + 64'd5);
      jrng = new(64'(seed) * 64'd104729 + 64'd3);
      $display("BENCH test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);
      initial_reset();
      run_test(test_name);
      // Outputs settle before the final comparison
      tmode = 0;
      clk_wait(LATENCY + 40);
      foreach (segs[i]) if (!segs[i].checked) check_segment(segs[i]);
      final_compare();
      begin
        int d0, d1;
        if ($value$plusargs("dump_from=%d", d0)) begin
          if (!$value$plusargs("dump_to=%d", d1)) d1 = d0 + 20;
          for (int P = d0; P <= d1 && P < MAXC; P++)
            $display("DUMP cycle %0d: in %b %048x | out %b %012x | expected kind %0d %b %012x",
                     P, rec_iv[P], rec_id[P], rec_ov[P], rec_od[P], exp_kind[P], exp_ov[P], exp_od[P]);
        end
      end
      if (lat_meas >= 0) $display("FIGURE latency_cycles %0d", lat_meas);
      $display("FIGURE cycles %0d", vif.cyc);
      $display("SUMMARY test=%s cycles=%0d beats=%0d decisions=%0d symbol_errors=%0d latency_checked_beats=%0d max_rt_reg=%0d max_rt_table=%0d",
               test_name, vif.cyc, tot_beats, tot_decisions, tot_sym_err, lat_checked, max_rt_reg, max_rt_tbl);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $error("%0d failures", errors);
      end
    endtask

  endclass

endpackage
