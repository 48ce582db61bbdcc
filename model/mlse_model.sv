// ============================================================================
//  mlse_model.sv  Bit-exact reference model of the MLSE detector slice
// ============================================================================

package mlse_model_pkg;

  import mlse_pkg::*;

  // --------------------------------------------------------------------------
  //  Scalar arithmetic
  // --------------------------------------------------------------------------

  // Input stage: erasure code for a beat with in_valid low, clip -128
  function automatic int input_sample(bit valid, logic [7:0] raw);
    int v;
    if (!valid) return -128;
    v = int'($signed(raw));
    if (v == -128) v = -127;
    return v;
  endfunction

  // Tentative slicer, signed compares
  function automatic int slice3(int x, int t0, int t1, int t2);
    return int'(x >= t0) + int'(x >= t1) + int'(x >= t2);
  endfunction

  // Branch metric min(|z - L|, 255)
  function automatic int branch_metric(int z, int lv);
    int d;
    d = z - lv;
    if (d < 0) d = -d;
    return (d > 255) ? 255 : d;
  endfunction

  // u is less than v when (u - v) mod 1024 >= 512
  function automatic bit pm_less(int u, int v);
    return ((u - v) & 1023) >= 512;
  endfunction

  function automatic int sat16(int v);
    if (v > 32767) return 32767;
    if (v < -32768) return -32768;
    return v;
  endfunction

  function automatic int s16(int v);        // 16-bit word to signed int
    v = v & 16'hFFFF;
    return (v >= 32768) ? v - 65536 : v;
  endfunction

  function automatic int int_part(int word); // bits [15:8], signed
    int v;
    v = (word >> 8) & 8'hFF;
    return (v >= 128) ? v - 256 : v;
  endfunction

  // Arithmetic right shift of a signed int (floor division by 2**sh)
  function automatic int asr(int v, int sh);
    return v >>> sh;
  endfunction

  // Default contents of word a (0..255) of the 256x32
  function automatic int default_word(int a);
    int entry;
    int table_sel;
    a         = a & 127;
    table_sel = (a >> 4) & 1;
    entry     = a & 15;
    if (table_sel == 1) return 0;
    case (entry & 3)
      0:       return 16'hA000;   // -96 * 256
      1:       return 16'hE000;   // -32 * 256
      2:       return 16'h2000;   //  32 * 256
      default: return 16'h6000;   //  96 * 256
    endcase
  endfunction

  // Window arithmetic
  function automatic int pair_start(int g, int k);
    return 128 * k + 34 * g + 26;
  endfunction

  function automatic int window_group(int w);
    return (w / 2) % 4;
  endfunction

  function automatic int window_pair(int w);
    return w / 8;
  endfunction

  // Lane configuration after a core reset
  localparam int RESET_MU    = 6;
  localparam bit RESET_ADAPT = 1;
  localparam bit RESET_GRAY  = 0;

  // Beat as delivered, lane l Gray coded where gray[l] is set. The 2-bit
  // code is its own inverse, so it also turns delivered codes into levels.
  function automatic logic [47:0] gray_beat(logic [47:0] d, logic [3:0] gray);
    logic [47:0] v;
    v = d;
    for (int q = 0; q < 24; q++)
      if (gray[q / 6]) v[2 * q] = d[2 * q + 1] ^ d[2 * q];
    return v;
  endfunction

  // --------------------------------------------------------------------------
  //  Table access given to the engine
  // --------------------------------------------------------------------------
  typedef struct {
    bit write;
    int addr;      // word 0..255
    int data;      // 16-bit value for a write
    int h;         // time-base cycle of the address handshake edge
    int id;        // the bench's access number
  } tacc_t;

  typedef struct {
    int apply;     // first cycle in which the trellises use it
    int lane;
    int tsel;      // 0 level, 1 crosstalk
    int entry;
    int value;     // signed integer part
  } bcast_t;

  typedef struct {
    int c;         // first time-base cycle whose output beat uses it
    int lane;
    bit gray;
  } gray_t;

  // --------------------------------------------------------------------------
  //  The engine
  // --------------------------------------------------------------------------
  // Cycle numbers inside the engine are time-base cycles.
  class mlse_engine;

    // Time-base configuration, set before start_copy()
    int  thr [4][3];          // LANE_THR captured at the start-up
    int  mu [4];
    bit  adapt [4];
    int  ram [256];           // 256x32 words [15:0] before the start-up copy

    // GRAY at time-base cycle 0 and its later loads, in cycle order. GRAY
    // acts on the output register, so it is given by output cycle and not
    // by beat.
    bit    gray [4];
    gray_t gray_changes [$];

    // Input beats by time-base cycle
    int  nbeats;              // beats recorded
    int  nacc;                // beats >= nacc were not accepted (drain)
    bit  bvld [];
    logic [191:0] bdat [];

    // Table accesses while running. The engine applies a forwarding delay in
    // clk cycles from the handshake to the window former, because the
    // documents leave it to the design. The bench searches for one delay that
    // explains the whole run.
    tacc_t writes [$];        // in handshake order
    tacc_t reads [$];
    int  d_write;             // forwarding delay of writes
    int  d_read_lo, d_read_hi; // delays evaluated for reads

    // Options
    bit  do_trellis;
    bit  verbose;

    // Results
    bit   exp_vld [];
    logic [47:0] exp_dat [];    // as delivered
    logic [47:0] exp_lvl [];    // level indices
    int   dec_ready [];         // cycle in which beat's decisions were complete
    int   write_land [$];       // landing cycle of each write
    bit   write_waited [$];     // write waited for phase 6 (same word as LMS)
    int   read_val [$];         // [read][d - d_read_lo]
    int   read_land [$];
    int unsigned lms_err [4];
    int   lms_updates [4];      // frames with a valid sample
    int   lms_changes;          // frames that changed a word
    int   erasures;

    // State
    int   gtab [4][2][16];      // group table registers (integer parts)
    bcast_t bq [$];
    int   xs [];                // [n*24 + l*6 + i]
    int   td [];
    int   pprev [];             // [n*4 + l] decision of last valid sample before beat n
    bit [1:0] dsym [];          // [n*24 + l*6 + i] decisions
    int   pm [4][2][4][4];      // group, slot, lane, state
    bit [7:0] surv [4][2][4][128];

    // Frame state
    int   fr_la, fr_xa, fr_lv, fr_xv, fr_nl, fr_nx;
    bit   fr_ok;

    function new();
      do_trellis = 1;
      verbose    = 0;
      d_write    = 0;
      d_read_lo  = 0;
      d_read_hi  = -1;
      nbeats     = 0;
      nacc       = 0;
      for (int l = 0; l < 4; l++) begin
        thr[l][0] = -64;
        thr[l][1] = 0;
        thr[l][2] = 64;
        mu[l]     = RESET_MU;
        adapt[l]  = RESET_ADAPT;
        gray[l]   = RESET_GRAY;
      end
      for (int a = 0; a < 256; a++) ram[a] = default_word(a);
    endfunction

    function void set_beats(int n);
      nbeats = n;
      bvld   = new[n];
      bdat   = new[n];
      nacc   = n;
    endfunction

    // Table channel write of word a in cycle t
    local function void push_bcast(int t, int a);
      bcast_t b;
      b.apply = t + TABLE_DELAY;
      b.lane  = (a >> 5) & 3;
      b.tsel  = (a >> 4) & 1;
      b.entry = a & 15;
      b.value = int_part(ram[a]);
      bq.push_back(b);
    endfunction

    local function bit beat_erased(int n);
      if (n < 0 || n >= nbeats || n >= nacc) return 1;
      return !bvld[n];
    endfunction

    // ------------------------------------------------------------------
    //  Start-up copy of words 128..255 to 0..127 and the group tables
    // ------------------------------------------------------------------
    function void start_copy();
      for (int a = 0; a < 128; a++) ram[a] = ram[128 + a];
      for (int a = 0; a < 128; a++)
        gtab[(a >> 5) & 3][(a >> 4) & 1][a & 15] = int_part(ram[a]);
      bq.delete();
    endfunction

    // ------------------------------------------------------------------
    //  Precompute samples and tentative decisions
    // ------------------------------------------------------------------
    local function void prepare();
      int last [4];
      xs    = new[nbeats * 24 + 24];
      td    = new[nbeats * 24 + 24];
      pprev = new[nbeats * 4 + 4];
      for (int l = 0; l < 4; l++) last[l] = 0;
      erasures = 0;
      for (int n = 0; n < nbeats; n++) begin
        bit er;
        er = beat_erased(n);
        if (er && n < nacc) erasures++;
        for (int l = 0; l < 4; l++) begin
          pprev[n * 4 + l] = last[l];
          for (int i = 0; i < 6; i++) begin
            int x;
            x = input_sample(!er, bdat[n][(6 * l + i) * 8 +: 8]);
            xs[n * 24 + l * 6 + i] = x;
            td[n * 24 + l * 6 + i] = slice3(x, thr[l][0], thr[l][1], thr[l][2]);
          end
          if (!er) last[l] = td[n * 24 + l * 6 + 5];
        end
      end
    endfunction

    // Sample of lane l at stream symbol m, erased beyond the record
    local function int smp_x(int m, int l);
      int n;
      n = m / 6;
      if (beat_erased(n)) return -128;
      return xs[n * 24 + l * 6 + (m % 6)];
    endfunction

    // Tentative decision of lane l at stream symbol m
    local function int smp_d(int m, int l);
      int n;
      n = m / 6;
      if (n >= nbeats) return slice3(-128, thr[l][0], thr[l][1], thr[l][2]);
      if (beat_erased(n)) return slice3(-128, thr[l][0], thr[l][1], thr[l][2]);
      return td[n * 24 + l * 6 + (m % 6)];
    endfunction

    // ------------------------------------------------------------------
    //  LMS frame, phase 0 and 1 (reads) and the update
    // ------------------------------------------------------------------
    local function void frame_read(int f);
      int n, l, i, x, c, a, b, p, e, de;
      bit er;
      n  = 8 * f;
      l  = f % 4;
      i  = (f / 4) % 6;
      er = beat_erased(n);
      x  = er ? -128 : xs[n * 24 + l * 6 + i];
      c  = slice3(x, thr[l][0], thr[l][1], thr[l][2]);
      a  = (l > 0) ? slice3(er ? -128 : xs[n * 24 + (l - 1) * 6 + i],
                            thr[l-1][0], thr[l-1][1], thr[l-1][2]) : 0;
      b  = (l < 3) ? slice3(er ? -128 : xs[n * 24 + (l + 1) * 6 + i],
                            thr[l+1][0], thr[l+1][1], thr[l+1][2]) : 0;
      if (!er && i > 0) p = td[n * 24 + l * 6 + i - 1];
      else if (n < nbeats) p = pprev[n * 4 + l];
      else p = 0;
      fr_la = 32 * l + 4 * p + c;
      fr_xa = 32 * l + 16 + 4 * a + b;
      fr_ok = !er;
    endfunction

    local function void frame_update(int f);
      int l, e, de, mag, nl, nx;
      l = f % 4;
      if (!fr_ok) begin
        fr_nl = fr_lv;
        fr_nx = fr_xv;
        return;
      end
      e = 256 * smp_x_frame(f) - s16(fr_xv) - s16(fr_lv);
      mag = (e < 0 ? -e : e) >> 8;
      if (mag > 255) mag = 255;
      lms_err[l] += mag;
      lms_updates[l]++;
      if (adapt[l]) begin
        de = asr(e, mu[l]);
        nl = sat16(s16(fr_lv) + de) & 16'hFFFF;
        nx = sat16(s16(fr_xv) + de) & 16'hFFFF;
      end else begin
        nl = fr_lv;
        nx = fr_xv;
      end
      if (nl != fr_lv || nx != fr_xv) lms_changes++;
      fr_nl = nl;
      fr_nx = nx;
    endfunction

    local function int smp_x_frame(int f);
      int n;
      n = 8 * f;
      return xs[n * 24 + (f % 4) * 6 + (f / 4) % 6];
    endfunction

    // ------------------------------------------------------------------
    //  One trellis symbol for a pair (both slots, all lanes)
    // ------------------------------------------------------------------
    local function void trellis_symbol(int g, int k, int j);
      int w0;
      w0 = 8 * k + 2 * g;
      for (int s = 0; s < 2; s++) begin
        int w, m;
        w = w0 + s;
        m = 96 * w + j;
        for (int l = 0; l < 4; l++) begin
          int x, a, b, z;
          if (j == 0)
            for (int c = 0; c < 4; c++) pm[g][s][l][c] = 0;
          x = smp_x(m, l);
          if (x == -128) begin
            surv[g][s][l][j] = 8'hE4;   // every state its own survivor
            continue;
          end
          a = (l > 0) ? smp_d(m, l - 1) : 0;
          b = (l < 3) ? smp_d(m, l + 1) : 0;
          z = x - gtab[l][1][4 * a + b];
          begin
            int npm [4];
            int sv;
            sv = 0;
            for (int c = 0; c < 4; c++) begin
              int best, bp;
              best = (pm[g][s][l][0] + branch_metric(z, gtab[l][0][c])) & 1023;
              bp   = 0;
              for (int p = 1; p < 4; p++) begin
                int cand;
                cand = (pm[g][s][l][p] + branch_metric(z, gtab[l][0][4 * p + c])) & 1023;
                if (pm_less(cand, best)) begin
                  best = cand;
                  bp   = p;
                end
              end
              npm[c] = best;
              sv |= bp << (2 * c);
            end
            for (int c = 0; c < 4; c++) pm[g][s][l][c] = npm[c];
            surv[g][s][l][j] = sv[7:0];
          end
        end
      end
    endfunction

    local function void traceback(int g, int k, int cyc);
      int w0;
      w0 = 8 * k + 2 * g;
      for (int s = 0; s < 2; s++) begin
        int w;
        w = w0 + s;
        for (int l = 0; l < 4; l++) begin
          int st, best;
          best = pm[g][s][l][0];
          st   = 0;
          for (int c = 1; c < 4; c++)
            if (pm_less(pm[g][s][l][c], best)) begin
              best = pm[g][s][l][c];
              st   = c;
            end
          for (int j = 127; j >= 12; j--) begin
            if (j <= 107) begin
              int m, n, i;
              m = 96 * w + j;
              n = m / 6;
              i = m % 6;
              if (n < nbeats) begin
                dsym[n * 24 + l * 6 + i] = st[1:0];
                dec_ready[n] = cyc;
              end
            end
            if (j > 12) st = (int'(surv[g][s][l][j]) >> (2 * st)) & 3;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------
    //  Run the time base for ncyc cycles
    // ------------------------------------------------------------------
    function void run(int ncyc);
      int wi, ri;
      bit held;
      int nd;
      prepare();
      exp_vld   = new[nbeats];
      exp_dat   = new[nbeats];
      exp_lvl   = new[nbeats];
      dec_ready = new[nbeats];
      dsym      = new[nbeats * 24];
      for (int n = 0; n < nbeats; n++) begin
        exp_vld[n]   = (n >= 2) && !beat_erased(n);
        exp_dat[n]   = '0;
        dec_ready[n] = -1;
      end
      for (int l = 0; l < 4; l++) begin
        lms_err[l] = 0;
        lms_updates[l] = 0;
      end
      lms_changes = 0;
      write_land.delete();
      write_waited.delete();
      read_val.delete();
      read_land.delete();
      nd = d_read_hi - d_read_lo + 1;
      if (nd < 0) nd = 0;
      for (int r = 0; r < reads.size() * nd; r++) begin
        read_val.push_back(-1);
        read_land.push_back(-1);
      end
      wi = 0;
      ri = 0;
      held = 0;
      fr_ok = 0;
      fr_la = -1;
      fr_xa = -1;

      for (int c = 0; c < ncyc; c++) begin
        int f, ph;
        // Table channel
        while (bq.size() > 0 && bq[0].apply <= c) begin
          gtab[bq[0].lane][bq[0].tsel][bq[0].entry] = bq[0].value;
          void'(bq.pop_front());
        end
        if (c >= FRAME_OFFSET) begin
          f  = (c - FRAME_OFFSET) >> 3;
          ph = (c - FRAME_OFFSET) & 7;
        end else begin
          // Phases 4 to 7 of the frame before frame 0
          f  = -1;
          ph = c + 4;
        end
        case (ph)
          0: if (f >= 0) begin
               frame_read(f);
               fr_lv = ram[fr_la];
             end
          1: if (f >= 0) begin
               fr_xv = ram[fr_xa];
               frame_update(f);
             end
          4: if (f >= 0) begin
               ram[fr_la] = fr_nl;
               push_bcast(c, fr_la);
             end
          5: if (f >= 0) begin
               ram[fr_xa] = fr_nx;
               push_bcast(c, fr_xa);
             end
          default: begin
            // AXI phases 2, 3, 6, 7
            if (wi < writes.size() && writes[wi].h + d_write <= c) begin
              bit hold;
              hold = (ph == 2 || ph == 3) && f >= 0 &&
                     (writes[wi].addr == fr_la || writes[wi].addr == fr_xa);
              if (hold) begin
                held = 1;
              end else begin
                ram[writes[wi].addr] = writes[wi].data & 16'hFFFF;
                if (writes[wi].addr < 128) push_bcast(c, writes[wi].addr);
                write_land.push_back(c);
                write_waited.push_back(held);
                held = 0;
                wi++;
              end
            end
            for (int r = ri; r < reads.size() && reads[r].h + d_read_lo <= c; r++) begin
              for (int d = 0; d < nd; d++)
                if (read_land[r * nd + d] < 0 && reads[r].h + d_read_lo + d <= c) begin
                  read_land[r * nd + d] = c;
                  read_val[r * nd + d]  = ram[reads[r].addr];
                end
              if (r == ri && (nd == 0 || read_land[r * nd + nd - 1] >= 0)) ri++;
            end
          end
        endcase
        // Trellises
        if (do_trellis) begin
          for (int g = 0; g < 4; g++) begin
            int rel, k, j;
            rel = c - 1 - pair_start(g, 0);
            if (rel < 0) continue;
            k = rel / 128;
            j = rel % 128;
            if (16 * (8 * k + 2 * g) >= nacc) continue;   // no accepted beat
            trellis_symbol(g, k, j);
            if (j == 127) traceback(g, k, c);
          end
        end
      end
      // Output coding, beat n leaves in time-base cycle n + LATENCY
      begin
        logic [3:0] gm;
        int gi;
        for (int l = 0; l < 4; l++) gm[l] = gray[l];
        gi = 0;
        for (int n = 0; n < nbeats; n++) begin
          logic [47:0] v;
          while (gi < gray_changes.size() && gray_changes[gi].c <= n + LATENCY) begin
            gm[gray_changes[gi].lane] = gray_changes[gi].gray;
            gi++;
          end
          v = '0;
          if (exp_vld[n])
            for (int q = 0; q < 24; q++) v[2 * q +: 2] = dsym[n * 24 + q];
          exp_lvl[n] = v;
          exp_dat[n] = gray_beat(v, gm);
        end
      end
    endfunction

  endclass

endpackage
