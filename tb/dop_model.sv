// ----------------------------------------------------------------------------
// dop_model.sv  Bit-exact reference model of digenite_dop
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package dop_model_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam bit [11:0] ADDR_TWIDDLE_LAST = 12'h7FF;
  localparam bit [11:0] ADDR_PSF          = 12'h800;
  localparam bit [11:0] ADDR_PSF_LAST     = 12'h83F;
  localparam bit [11:0] ADDR_CONTROL      = 12'hC00;
  localparam bit [11:0] ADDR_STATUS       = 12'hC01;
  localparam bit [11:0] ADDR_MAX_ITER     = 12'hC02;
  localparam bit [11:0] ADDR_THRESHOLD    = 12'hC08;
  localparam bit [11:0] ADDR_THRESH_LAST  = 12'hC0F;

  localparam int FLAG_BUSY         = 0;
  localparam int FLAG_SEG_MISMATCH = 1;
  localparam int FLAG_DUPLICATE    = 2;
  localparam int FLAG_ACCESS_ERR   = 3;
  localparam int FLAG_ADDR_ERR     = 4;
  localparam int FLAG_CFG_ERR      = 5;

  localparam longint SPECTRUM_MAX = 64'sd8388607;
  localparam longint SPECTRUM_MIN = -64'sd8388608;

  // --------------------------------------------------------------------------
  // Pseudo-random source
  // --------------------------------------------------------------------------

  // Own generator, so that every simulator draws the same stimulus for a seed.
  class dop_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (8)
        void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    // Values near the ends of the range come up often
    function bit [15:0] value16();
      case (below(16))
        0:       return 16'h8000;
        1:       return 16'h7FFF;
        2:       return 16'h0000;
        default: return next();
      endcase
    endfunction

    function bit [11:0] value12();
      case (below(16))
        0:       return 12'h800;
        1:       return 12'h7FF;
        2:       return 12'h000;
        default: return next();
      endcase
    endfunction

    // Pairs are drawn I first, so that every simulator builds the same words
    function bit [23:0] pair12();
      bit [11:0] value_i;
      bit [11:0] value_q;
      value_i = value12();
      value_q = value12();
      return {value_i, value_q};
    endfunction

    function bit [31:0] pair16();
      bit [15:0] value_i;
      bit [15:0] value_q;
      value_i = value16();
      value_q = value16();
      return {value_i, value_q};
    endfunction

    function bit [23:0] small_pair12(int limit);
      bit [11:0] value_i;
      bit [11:0] value_q;
      value_i = 12'(range(-limit, limit));
      value_q = 12'(range(-limit, limit));
      return {value_i, value_q};
    endfunction

    function bit [31:0] small_pair16(int limit);
      bit [15:0] value_i;
      bit [15:0] value_q;
      value_i = 16'(range(-limit, limit));
      value_q = 16'(range(-limit, limit));
      return {value_i, value_q};
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // One bin handed from the snapshot to the engine
  // --------------------------------------------------------------------------

  class dop_bin_job;
    bit [11:0] bin;
    bit [31:0] sample [64];
    bit [4:0]  max_iter;
    bit [31:0] threshold;
  endclass

  // --------------------------------------------------------------------------
  // Transform, CLEAN and detection packing
  // --------------------------------------------------------------------------

  class dop_engine_model;
    bit [23:0] twiddle [2048];
    bit [31:0] psf     [64];

    longint    spectrum_i [64];
    longint    spectrum_q [64];
    int        peak_index;
    longint    peak_i;
    longint    peak_q;
    longint    peak_power;

    function new();
      foreach (twiddle[e])
        twiddle[e] = '0;
      foreach (psf[d])
        psf[d] = '0;
    endfunction

    static function longint saturate24(longint value);
      if (value > SPECTRUM_MAX)
        return SPECTRUM_MAX;
      if (value < SPECTRUM_MIN)
        return SPECTRUM_MIN;
      return value;
    endfunction

    static function longint power(longint value_i, longint value_q);
      return value_i * value_i + value_q * value_q;
    endfunction

    // Highest power, lowest index on a tie
    function void find_peak();
      peak_index = 0;
      peak_power = -1;
      for (int h = 0; h < 64; h++) begin
        longint candidate;
        candidate = power(spectrum_i[h], spectrum_q[h]);
        if (candidate > peak_power) begin
          peak_index = h;
          peak_power = candidate;
          peak_i     = spectrum_i[h];
          peak_q     = spectrum_q[h];
        end
      end
    endfunction

    // Pair p accumulates h = 32 + p with w and h = 31 - p with conj(w)
    function void transform(const ref bit [31:0] sample [64]);
      for (int p = 0; p < 32; p++) begin
        longint upper_i;
        longint upper_q;
        longint lower_i;
        longint lower_q;
        upper_i = 0;
        upper_q = 0;
        lower_i = 0;
        lower_q = 0;
        for (int n = 0; n < 64; n++) begin
          longint xi;
          longint xq;
          longint wi;
          longint wq;
          xi = longint'($signed(sample[n][31:16]));
          xq = longint'($signed(sample[n][15:0]));
          wi = longint'($signed(twiddle[64 * p + n][23:12]));
          wq = longint'($signed(twiddle[64 * p + n][11:0]));
          upper_i += xi * wi - xq * wq;
          upper_q += xi * wq + xq * wi;
          lower_i += xi * wi + xq * wq;
          lower_q += xq * wi - xi * wq;
        end
        spectrum_i[32 + p] = saturate24((upper_i + 512) >>> 10);
        spectrum_q[32 + p] = saturate24((upper_q + 512) >>> 10);
        spectrum_i[31 - p] = saturate24((lower_i + 512) >>> 10);
        spectrum_q[31 - p] = saturate24((lower_q + 512) >>> 10);
      end
      find_peak();
    endfunction

    // One CLEAN pass with the current peak, then the next peak
    function void clean_pass();
      longint residual_i [64];
      longint residual_q [64];
      for (int h = 0; h < 64; h++) begin
        int     offset;
        longint pi;
        longint pq;
        longint product_i;
        longint product_q;
        offset = h - peak_index;
        if (offset >= 0) begin
          pi = longint'($signed(psf[offset][31:16]));
          pq = longint'($signed(psf[offset][15:0]));
        end else begin
          pi = longint'($signed(psf[-offset][31:16]));
          pq = -longint'($signed(psf[-offset][15:0]));
        end
        product_i = peak_i * pi - peak_q * pq;
        product_q = peak_i * pq + peak_q * pi;
        residual_i[h] = saturate24((spectrum_i[h] * 16384 - product_i + 8192) >>> 14);
        residual_q[h] = saturate24((spectrum_q[h] * 16384 - product_q + 8192) >>> 14);
      end
      spectrum_i = residual_i;
      spectrum_q = residual_q;
      find_peak();
    endfunction

    static function bit [63:0] pack(bit [11:0] bin, int index, int iteration,
                                    longint value_i, longint value_q);
      bit [23:0] amp_i;
      bit [23:0] amp_q;
      amp_i = value_i[23:0];
      amp_q = value_q[23:0];
      return {bin, index[5:0], iteration[3:0], amp_i[23:3], amp_q[23:3]};
    endfunction

    // Detections of one bin, in the order they leave the block
    function void run_bin(dop_bin_job job, ref bit [63:0] words [$]);
      bit [47:0] power_bits;
      transform(job.sample);
      for (int k = 0; k < int'(job.max_iter); k++) begin
        power_bits = peak_power[47:0];
        if (power_bits[47:16] < job.threshold)
          break;
        words.push_back(pack(job.bin, peak_index, k, peak_i, peak_q));
        clean_pass();
      end
    endfunction

    // First peak of a bin, for directed threshold cases
    function bit [31:0] first_peak_power(const ref bit [31:0] sample [64]);
      bit [47:0] power_bits;
      transform(sample);
      power_bits = peak_power[47:0];
      return power_bits[47:16];
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Whole block: registers, segment writer, snapshots, engine queue
  // --------------------------------------------------------------------------

  class dop_block_model;
    dop_engine_model engine;

    bit         enable;
    bit [4:0]   max_iter;
    bit [31:0]  threshold [8];
    bit [5:0]   flags;

    bit [31:0]  snapshot [2][512];
    int         open_buffer;
    int         sample_count;
    bit         written [512];
    bit [8:0]   segment;

    dop_bin_job pending [$];
    bit [63:0]  expected [$];
    int         bins_done;

    function new();
      engine = new();
      foreach (snapshot[b, i])
        snapshot[b][i] = '0;
      main_reset();
    endfunction

    // Main-domain reset: registers, flags, writer and every bin in flight
    function void main_reset();
      enable       = 1'b0;
      max_iter     = 5'd16;
      flags        = '0;
      foreach (threshold[z])
        threshold[z] = 32'hFFFF_FFFF;
      open_buffer  = 0;
      sample_count = 0;
      foreach (written[i])
        written[i] = 1'b0;
      segment      = '0;
      pending.delete();
      expected.delete();
    endfunction

    static function bit is_coefficient(bit [11:0] address);
      return address <= ADDR_PSF_LAST;
    endfunction

    static function bit is_mapped(bit [11:0] address);
      if (address <= ADDR_PSF_LAST)
        return 1'b1;
      if (address >= ADDR_CONTROL && address <= ADDR_MAX_ITER)
        return 1'b1;
      if (address >= ADDR_THRESHOLD && address <= ADDR_THRESH_LAST)
        return 1'b1;
      return 1'b0;
    endfunction

    // Register write as the block carries it out
    function void write(bit [11:0] address, bit [31:0] data, bit busy);
      if (!is_mapped(address)) begin
        flags[FLAG_ADDR_ERR] = 1'b1;
      end else if (is_coefficient(address)) begin
        if (enable || busy)
          flags[FLAG_ACCESS_ERR] = 1'b1;
        else if (address <= ADDR_TWIDDLE_LAST)
          engine.twiddle[address[10:0]] = data[23:0];
        else
          engine.psf[address[5:0]] = data;
      end else if (address == ADDR_CONTROL) begin
        enable = data[0];
      end else if (address == ADDR_STATUS) begin
        flags[5:1] = flags[5:1] & ~data[5:1];
      end else if (address == ADDR_MAX_ITER) begin
        if (data[4:0] == 0 || data[4:0] > 16 || data[31:5] != 0)
          flags[FLAG_CFG_ERR] = 1'b1;
        else
          max_iter = data[4:0];
      end else begin
        threshold[address[2:0]] = data;
      end
    endfunction

    // Register read, with its side effects on the flags
    function bit [31:0] read(bit [11:0] address, bit busy);
      if (!is_mapped(address)) begin
        flags[FLAG_ADDR_ERR] = 1'b1;
        return 0;
      end
      if (is_coefficient(address)) begin
        if (enable || busy) begin
          flags[FLAG_ACCESS_ERR] = 1'b1;
          return 0;
        end
        if (address <= ADDR_TWIDDLE_LAST)
          return {8'h00, engine.twiddle[address[10:0]]};
        return engine.psf[address[5:0]];
      end
      case (address)
        ADDR_CONTROL:  return {31'd0, enable};
        ADDR_STATUS:   return {26'd0, flags[5:1], busy};
        ADDR_MAX_ITER: return {27'd0, max_iter};
        default:       return threshold[address[2:0]];
      endcase
    endfunction

    // Accepted sample into the open snapshot; true when the segment closes
    function bit accept(bit [31:0] data, bit [11:0] bin, bit [5:0] chirp);
      int position;
      position = {bin[2:0], chirp};
      if (sample_count == 0)
        segment = bin[11:3];
      else if (bin[11:3] != segment)
        flags[FLAG_SEG_MISMATCH] = 1'b1;
      if (written[position])
        flags[FLAG_DUPLICATE] = 1'b1;
      written[position] = 1'b1;
      snapshot[open_buffer][position] = data;
      sample_count++;
      if (sample_count < 512)
        return 1'b0;

      for (int b = 0; b < 8; b++) begin
        dop_bin_job job;
        job = new();
        job.bin       = {segment, b[2:0]};
        job.max_iter  = max_iter;
        job.threshold = threshold[job.bin[7:5]];
        for (int n = 0; n < 64; n++)
          job.sample[n] = snapshot[open_buffer][64 * b + n];
        pending.push_back(job);
      end
      open_buffer  = 1 - open_buffer;
      sample_count = 0;
      foreach (written[i])
        written[i] = 1'b0;
      return 1'b1;
    endfunction

    // Next word the detection port must deliver
    function bit next_expected(output bit [63:0] word);
      while (expected.size() == 0 && pending.size() > 0) begin
        dop_bin_job job;
        job = pending.pop_front();
        engine.run_bin(job, expected);
        bins_done++;
      end
      if (expected.size() == 0)
        return 1'b0;
      word = expected.pop_front();
      return 1'b1;
    endfunction

    // Words still owed, with every pending bin worked out
    function int outstanding();
      while (pending.size() > 0) begin
        dop_bin_job job;
        job = pending.pop_front();
        engine.run_bin(job, expected);
        bins_done++;
      end
      return expected.size();
    endfunction
  endclass

endpackage
