// ============================================================================
//  mlse_channel.sv  Seeded PAM4 channel of the slice's testbench
// ============================================================================

package mlse_channel_pkg;

  // xorshift64* generator, independent of $urandom
  class mlse_prng;
    longint unsigned s;

    function new(longint unsigned seed);
      s = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (s == 0) s = 64'h1234_5678_9ABC_DEF1;
      void'(next32());
      void'(next32());
    endfunction

    function int unsigned next32();
      longint unsigned x;
      x = s;
      x = x ^ (x >> 12);
      x = x ^ (x << 25);
      x = x ^ (x >> 27);
      s = x;
      x = x * 64'h2545_F491_4F6C_DD1D;
      return x[63:32];
    endfunction

    // 0 .. n-1
    function int below(int n);
      int unsigned x;
      int unsigned m;
      if (n <= 1) return 0;
      x = next32();
      m = n;
      x = x % m;
      return int'(x);
    endfunction

    // [0, 1)
    function real uniform();
      return real'(next32()) / 4294967296.0;
    endfunction

    // Chance in parts per million
    function bit chance(int ppm);
      return below(1000000) < ppm;
    endfunction

    // Standard normal, Box-Muller
    function real gauss();
      real u1, u2;
      u1 = uniform();
      u2 = uniform();
      if (u1 < 1.0e-12) u1 = 1.0e-12;
      return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
    endfunction
  endclass

  // Uniform PAM4 per lane with ISI, crosstalk and Gaussian noise
  class mlse_channel;
    real      isi;
    real      xt;
    real      snr_db;
    real      sigma;
    int       lvl [4];
    int       prev [4];
    int       m128_ppm;      // valid samples forced to -128
    int       fixed_level;   // every symbol at this level, or -1
    mlse_prng rng;

    function new(longint unsigned seed);
      rng = new(seed);
      lvl[0] = -96;
      lvl[1] = -32;
      lvl[2] = 32;
      lvl[3] = 96;
      for (int l = 0; l < 4; l++) prev[l] = 0;
      isi = 0.0;
      xt = 0.0;
      m128_ppm = 0;
      fixed_level = -1;
      set_snr(30.0);
    endfunction

    // 5120 is the mean power of the four levels
    function void set_snr(real db);
      snr_db = db;
      sigma = $sqrt(5120.0 / $pow(10.0, db / 10.0));
    endfunction

    // Symbol c after p, neighbours a and b, missing ones left out
    function real mean_level(int l, int p, int c, int a, int b);
      real y;
      y = lvl[c] + isi * lvl[p];
      if (l > 0) y = y + xt * lvl[a];
      if (l < 3) y = y + xt * lvl[b];
      return y;
    endfunction

    // One beat of 6 symbols per lane. It is drawn only for a valid beat,
    // because a gap carries no symbol.
    function void next_beat(output logic [191:0] data, output logic [47:0] tx);
      int sym [4];
      data = '0;
      tx = '0;
      for (int i = 0; i < 6; i++) begin
        for (int l = 0; l < 4; l++) sym[l] = (fixed_level >= 0) ? fixed_level : rng.below(4);
        for (int l = 0; l < 4; l++) begin
          real y;
          int q;
          y = mean_level(l, prev[l], sym[l], (l > 0) ? sym[l-1] : 0, (l < 3) ? sym[l+1] : 0)
              + sigma * rng.gauss();
          q = (y >= 0.0) ? int'($floor(y + 0.5)) : -int'($floor(-y + 0.5));
          // Clipped to 8 bits, with -128 left as a valid sample
          if (q > 127) q = 127;
          if (q < -128) q = -128;
          if (m128_ppm > 0 && rng.chance(m128_ppm)) q = -128;
          data[(6 * l + i) * 8 +: 8] = q[7:0];
          tx[(6 * l + i) * 2 +: 2] = sym[l][1:0];
        end
        for (int l = 0; l < 4; l++) prev[l] = sym[l];
      end
    endfunction

    // Accumulator words (8 fraction bits) matching the channel
    function int level_word(int l, int entry);
      real v;
      int q;
      v = 256.0 * (lvl[entry & 3] + isi * lvl[(entry >> 2) & 3]);
      q = (v >= 0.0) ? int'($floor(v + 0.5)) : -int'($floor(-v + 0.5));
      return q & 16'hFFFF;
    endfunction

    function int xtalk_word(int l, int entry);
      real v;
      int q;
      int a, b;
      a = (entry >> 2) & 3;
      b = entry & 3;
      v = 0.0;
      if (l > 0) v = v + 256.0 * xt * lvl[a];
      if (l < 3) v = v + 256.0 * xt * lvl[b];
      q = (v >= 0.0) ? int'($floor(v + 0.5)) : -int'($floor(-v + 0.5));
      return q & 16'hFFFF;
    endfunction
  endclass

endpackage
