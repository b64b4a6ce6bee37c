// ----------------------------------------------------------------------------
// dop_tb.sv  Self-checking testbench of digenite_dop
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dop_tb;
  import dop_model_pkg::*;

  // --------------------------------------------------------------------------
  // Ports and device
  // --------------------------------------------------------------------------

  real         clk_period;
  logic        clk;
  logic        c_clk;
  logic        rst_n;
  logic        c_rst_n;

  logic        s_valid;
  logic        s_ready;
  logic [31:0] s_data;
  logic [11:0] s_bin;
  logic [5:0]  s_chirp;

  logic        d_valid;
  logic        d_ready;
  logic [63:0] d_data;

  logic        c_req;
  logic        c_we;
  logic [11:0] c_addr;
  logic [31:0] c_wdata;
  logic        c_ack;
  logic [31:0] c_rdata;

  logic [7:0]  scan_out;

  // A lane count other than the top's default comes from a define
`ifdef DOP_LANES
  digenite_dop #(
    .LANES (`DOP_LANES)
  ) dut (
`else
  digenite_dop dut (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .s_valid   (s_valid),
    .s_ready   (s_ready),
    .s_data    (s_data),
    .s_bin     (s_bin),
    .s_chirp   (s_chirp),
    .d_valid   (d_valid),
    .d_ready   (d_ready),
    .d_data    (d_data),
    .c_clk     (c_clk),
    .c_rst_n   (c_rst_n),
    .c_req     (c_req),
    .c_we      (c_we),
    .c_addr    (c_addr),
    .c_wdata   (c_wdata),
    .c_ack     (c_ack),
    .c_rdata   (c_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  localparam real C_CLK_PERIOD    = 20.0;
  localparam real RESET_MIN_NS    = 80.0;
  localparam real DRIVE_DELAY     = 1.0;
  localparam int  CTRL_TIMEOUT    = 400;
  localparam int  BUSY_IDLE       = 0;
  localparam int  BUSY_HELD       = 1;
  localparam int  BUSY_UNKNOWN    = 2;

  localparam int  SINK_HIGH       = 0;
  localparam int  SINK_TOGGLE     = 1;
  localparam int  SINK_RANDOM     = 2;
  localparam int  SINK_LOW        = 3;
  localparam int  SINK_LONG_STALL = 4;

  typedef struct packed {
    bit [31:0] data;
    bit [11:0] bin;
    bit [5:0]  chirp;
  } sample_t;

  string          test_name;
  int unsigned    seed;
  dop_block_model model;
  dop_random      rng_test;
  dop_random      rng_source;
  dop_random      rng_sink;
  dop_random      rng_ctrl;

  bit             failed;
  bit             armed;
  longint         clk_cycles;
  longint         watchdog_cycles;

  int             busy_state;
  bit             enable_off_known;
  bit             enable_on_known;
  realtime        rst_fall_time;
  realtime        rst_rise_time;
  realtime        c_rst_fall_time;
  int             main_reset_count;
  int             ctrl_epoch;

  sample_t        source_queue [$];
  int             source_gap_percent;
  bit             source_flush;
  longint         samples_accepted;
  bit             last_taken;
  bit             intake_log;
  longint         take_cycles [$];

  int             sink_mode;
  int             sink_percent;
  int             sink_stall_left;
  longint         words_received;
  longint         last_word_cycle [$];
  bit             stalled_word;
  logic [63:0]    stalled_data;
  int             stalled_reset_count;

  logic           prev_c_ack;
  logic [31:0]    prev_c_rdata;
  bit             master_active;

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  // The first $error ends a Verilator run, so the verdict line goes first there.
  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("[%0t] MISMATCH test=%s seed=%0d: %s", $realtime, test_name, seed, message);
`ifdef VERILATOR
    $display("BENCH FAIL");
    $error("%s", message);
`else
    $error("%s", message);
    $display("BENCH FAIL");
`endif
    $finish;
  endfunction

  task automatic finish_run();
    int owed;
    owed = model.outstanding();
    if (owed != 0)
      fail($sformatf("%0d detections never delivered", owed));
    if (source_queue.size() != 0)
      fail($sformatf("%0d samples never accepted", source_queue.size()));
    $display("[%0t] test=%s seed=%0d: %0d samples, %0d bins, %0d detections checked",
             $realtime, test_name, seed, samples_accepted, model.bins_done, words_received);
    $display("BENCH PASS");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    clk_period = 7.8;
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("clk period %0.3f ns", clk_period);
    forever
      #(clk_period / 2.0) clk = ~clk;
  end

  // c_clk phase against clk is set by the seed
  initial begin
    int unsigned phase_seed;
    c_clk = 1'b0;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(1.13 + (phase_seed % 37) * 0.47);
    forever
      #(C_CLK_PERIOD / 2.0) c_clk = ~c_clk;
  end

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    if (clk_cycles > watchdog_cycles)
      fail($sformatf("watchdog expired after %0d cycles", clk_cycles));
  end

  // --------------------------------------------------------------------------
  // Sample source
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    bit taken;

    // A started segment is taken without a stall while ENABLE is 1
    if (armed && enable_on_known && rst_n === 1'b1 && s_ready !== 1'b1) begin
      if ((model.sample_count >= 1 && model.sample_count <= 510) ||
          (model.sample_count == 511 && last_taken))
        fail($sformatf("s_ready low with %0d samples of the open segment taken",
                       model.sample_count));
    end

    taken = (s_valid === 1'b1) && (s_ready === 1'b1);
    last_taken = taken;
    if (taken) begin
      sample_t sample;
      sample = source_queue.pop_front();
      if (model.accept(sample.data, sample.bin, sample.chirp))
        busy_state = BUSY_UNKNOWN;
      samples_accepted++;
      if (intake_log)
        take_cycles.push_back(clk_cycles);
    end

    if (source_flush) begin
      source_queue.delete();
      source_flush = 1'b0;
      s_valid <= 1'b0;
    end else if ((s_valid === 1'b1) && !taken) begin
      s_valid <= 1'b1;
    end else if (source_queue.size() > 0 && !rng_source.chance(source_gap_percent)) begin
      s_valid <= 1'b1;
      s_data  <= source_queue[0].data;
      s_bin   <= source_queue[0].bin;
      s_chirp <= source_queue[0].chirp;
    end else begin
      s_valid <= 1'b0;
      s_data  <= rng_source.next();
      s_bin   <= 12'(rng_source.next());
      s_chirp <= 6'(rng_source.next());
    end
  end

  // --------------------------------------------------------------------------
  // Detection sink
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    bit [63:0] expected_word;
    bit        next_ready;

    if (armed && rst_n === 1'b1 && main_reset_count == stalled_reset_count && stalled_word) begin
      if (d_valid !== 1'b1 || d_data !== stalled_data)
        fail($sformatf("detection %h withdrawn before d_ready (now valid %b data %h)",
                       stalled_data, d_valid, d_data));
    end
    stalled_word = 1'b0;

    if (armed && rst_n === 1'b1 && d_valid === 1'b1 && d_ready === 1'b1) begin
      if (!model.next_expected(expected_word))
        fail($sformatf("unexpected detection %h", d_data));
      else if (d_data !== expected_word)
        fail($sformatf("detection %0d: expected %h, received %h",
                       words_received, expected_word, d_data));
      words_received++;
      if (d_data[45:42] == 4'd15)
        last_word_cycle.push_back(clk_cycles);
    end else if (armed && rst_n === 1'b1 && d_valid === 1'b1) begin
      stalled_word        = 1'b1;
      stalled_data        = d_data;
      stalled_reset_count = main_reset_count;
    end

    case (sink_mode)
      SINK_HIGH:   next_ready = 1'b1;
      SINK_TOGGLE: next_ready = (d_ready !== 1'b1);
      SINK_RANDOM: next_ready = rng_sink.chance(sink_percent);
      SINK_LOW:    next_ready = 1'b0;
      default: begin
        if (sink_stall_left > 0) begin
          sink_stall_left--;
          next_ready = 1'b0;
        end else begin
          next_ready = 1'b1;
          if (rng_sink.chance(5))
            sink_stall_left = rng_sink.range(100, 3000);
        end
      end
    endcase
    d_ready <= next_ready;
  end

  // --------------------------------------------------------------------------
  // Port monitors
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    if (armed) begin
      if (rst_n === 1'b0 && $realtime - rst_fall_time > 0.5) begin
        if (s_ready !== 1'b0)
          fail("s_ready not low while the main domain is in reset");
        if (d_valid !== 1'b0)
          fail("d_valid not low while the main domain is in reset");
      end
      if (rst_n === 1'b1 && $isunknown({s_ready, d_valid}))
        fail("s_ready or d_valid unknown");
      if (rst_n === 1'b1 && d_valid === 1'b1 && $isunknown(d_data))
        fail("d_data unknown while d_valid is high");
      if (enable_off_known && s_ready === 1'b1)
        fail("s_ready high while CONTROL.ENABLE is 0");
      if (scan_out !== 8'h00)
        fail("scan_out not low while scan_mode is 0");
    end
  end

  always @(posedge c_clk) begin
    if (armed) begin
      if (c_rst_n === 1'b0 && $realtime - c_rst_fall_time > 0.5) begin
        if (c_ack !== 1'b0 || c_rdata !== 32'h0)
          fail("c_ack or c_rdata not cleared while the control domain is in reset");
      end else if (c_rst_n === 1'b1) begin
        if ($isunknown(c_ack))
          fail("c_ack unknown");
        if (c_ack === 1'b1 && prev_c_ack === 1'b0) begin
          if (!master_active)
            fail("c_ack rose with no transfer requested");
          if (rst_n === 1'b0 && $realtime - rst_fall_time > 3.0 * C_CLK_PERIOD)
            fail("c_ack rose while the main domain is in reset");
          if (c_we === 1'b1 && c_rdata !== 32'h0)
            fail($sformatf("c_rdata %h after a write, not 0", c_rdata));
        end else if (c_rdata !== prev_c_rdata) begin
          fail($sformatf("c_rdata changed from %h to %h without a rising c_ack",
                         prev_c_rdata, c_rdata));
        end
      end
    end
    prev_c_ack   <= c_ack;
    prev_c_rdata <= c_rdata;
  end

  // --------------------------------------------------------------------------
  // Control-port master
  // --------------------------------------------------------------------------

  // One four-phase transfer; a control reset aborts it, as the master shares that reset.
  // Outputs change 1 ns after the edge, so that no simulator lets the port see them at that
  // same edge.
  task automatic ctrl_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                               output bit [31:0] rdata, output bit done, output realtime ack_time);
    int epoch;
    int waited;
    done     = 1'b0;
    rdata    = '0;
    ack_time = 0;

    @(posedge c_clk);
    waited = 0;
    while (c_rst_n !== 1'b1 || c_ack !== 1'b0) begin
      @(posedge c_clk);
      waited++;
      if (waited > CTRL_TIMEOUT)
        fail("control port never idle");
    end

    #(DRIVE_DELAY);
    epoch = ctrl_epoch;
    if (write && address == ADDR_CONTROL && wdata[0])
      enable_off_known = 1'b0;
    if (write && address == ADDR_CONTROL && !wdata[0])
      enable_on_known = 1'b0;
    master_active = 1'b1;
    c_req         = 1'b1;
    c_we          = write;
    c_addr        = address;
    c_wdata       = wdata;

    waited = 0;
    do begin
      @(posedge c_clk);
      if (ctrl_epoch != epoch) begin
        master_active = 1'b0;
        return;
      end
      waited++;
      if (waited > CTRL_TIMEOUT)
        fail($sformatf("no c_ack for the %s of %h", write ? "write" : "read", address));
    end while (c_ack !== 1'b1);

    rdata    = c_rdata;
    ack_time = $realtime;
    done     = 1'b1;
    #(DRIVE_DELAY);
    if (ctrl_epoch != epoch) begin
      master_active = 1'b0;
      return;
    end
    c_req    = 1'b0;
    c_we     = rng_ctrl.chance(50);
    c_addr   = 12'(rng_ctrl.next());
    c_wdata  = rng_ctrl.next();

    waited = 0;
    do begin
      @(posedge c_clk);
      if (ctrl_epoch != epoch)
        break;
      waited++;
      if (waited > CTRL_TIMEOUT)
        fail($sformatf("c_ack never fell after the access to %h", address));
    end while (c_ack !== 1'b0);
    master_active = 1'b0;
  endtask

  function automatic void check_coefficient_allowed(bit [11:0] address);
    if (dop_block_model::is_coefficient(address) && !model.enable && busy_state == BUSY_UNKNOWN)
      fail($sformatf("bench: coefficient access to %h with the engine state unknown", address));
  endfunction

  task automatic write_reg(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    bit        done;
    realtime   ack_time;
    check_coefficient_allowed(address);
    ctrl_transfer(1'b1, address, data, rdata, done, ack_time);
    if (!done)
      fail($sformatf("write to %h aborted", address));
    model.write(address, data, busy_state == BUSY_HELD);
    if (address == ADDR_CONTROL && !data[0])
      enable_off_known = 1'b1;
    if (address == ADDR_CONTROL && data[0])
      enable_on_known = 1'b1;
  endtask

  task automatic read_reg(input bit [11:0] address, output bit [31:0] data);
    bit      done;
    realtime ack_time;
    ctrl_transfer(1'b0, address, rng_ctrl.next(), data, done, ack_time);
    if (!done)
      fail($sformatf("read of %h aborted", address));
  endtask

  task automatic read_check(input bit [11:0] address);
    bit [31:0] data;
    bit [31:0] expected;
    bit [31:0] mask;
    check_coefficient_allowed(address);
    read_reg(address, data);
    expected = model.read(address, busy_state == BUSY_HELD);
    mask     = 32'hFFFF_FFFF;
    if (address == ADDR_STATUS && busy_state == BUSY_UNKNOWN)
      mask[FLAG_BUSY] = 1'b0;
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h: expected %h, received %h", address, expected, data));
  endtask

  task automatic check_registers();
    read_check(ADDR_CONTROL);
    read_check(ADDR_STATUS);
    read_check(ADDR_MAX_ITER);
    for (int z = 0; z < 8; z++)
      read_check(ADDR_THRESHOLD + 12'(z));
  endtask

  task automatic check_twiddles();
    for (int e = 0; e < 2048; e++)
      read_check(12'(e));
  endtask

  task automatic check_psf();
    for (int d = 0; d < 64; d++)
      read_check(ADDR_PSF + 12'(d));
  endtask

  // --------------------------------------------------------------------------
  // Coefficient tables
  // --------------------------------------------------------------------------

  bit [23:0] twiddle_plan [2048];
  bit [31:0] psf_plan     [64];

  function automatic void plan_random_twiddles();
    foreach (twiddle_plan[e])
      twiddle_plan[e] = rng_test.pair12();
  endfunction

  // Main lobe of 1.0 and side lobes falling with distance
  function automatic void plan_realistic_psf();
    psf_plan[0] = {16'h4000, 16'h0000};
    for (int d = 1; d < 64; d++) begin
      int limit;
      limit = 12000 / (d + 1);
      psf_plan[d] = rng_test.small_pair16(limit);
    end
  endfunction

  function automatic void plan_random_psf();
    foreach (psf_plan[d])
      psf_plan[d] = rng_test.pair16();
  endfunction

  task automatic load_twiddles();
    for (int e = 0; e < 2048; e++)
      write_reg(12'(e), {8'(rng_test.next()), twiddle_plan[e]});
  endtask

  task automatic load_psf();
    for (int d = 0; d < 64; d++)
      write_reg(ADDR_PSF + 12'(d), psf_plan[d]);
  endtask

  task automatic set_config(input int max_iter, input bit [31:0] thresholds [8]);
    write_reg(ADDR_MAX_ITER, 32'(max_iter));
    for (int z = 0; z < 8; z++)
      write_reg(ADDR_THRESHOLD + 12'(z), thresholds[z]);
  endtask

  function automatic bit [31:0] random_threshold();
    case (rng_test.below(8))
      0:       return 32'h0;
      1:       return 32'hFFFF_FFFF;
      default: begin
        bit [31:0] value;
        value = rng_test.next() | 32'h8000_0000;
        return value >> rng_test.range(9, 28);
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Segments
  // --------------------------------------------------------------------------

  bit [31:0] segment_values [512];
  sample_t   build_queue [$];

  function automatic bit [31:0] random_sample(int shift);
    bit [15:0] value_i;
    bit [15:0] value_q;
    value_i = rng_test.value16();
    value_q = rng_test.value16();
    return {16'($signed(value_i) >>> shift), 16'($signed(value_q) >>> shift)};
  endfunction

  function automatic void fill_random(int shift);
    foreach (segment_values[i])
      segment_values[i] = random_sample(shift);
  endfunction

  // Position i is {bin[2:0], chirp}
  function automatic void build_segment(bit [8:0] number, bit shuffle);
    build_queue.delete();
    for (int i = 0; i < 512; i++) begin
      sample_t sample;
      sample.data  = segment_values[i];
      sample.bin   = {number, 3'(i >> 6)};
      sample.chirp = 6'(i);
      build_queue.push_back(sample);
    end
    if (shuffle) begin
      for (int i = 511; i > 0; i--) begin
        int      j;
        sample_t swap;
        j              = rng_test.range(0, i);
        swap           = build_queue[i];
        build_queue[i] = build_queue[j];
        build_queue[j] = swap;
      end
    end
  endfunction

  // Segment number {channel, zone, index}, so that bin[7:5] is the zone
  function automatic bit [8:0] zone_segment(int zone, int index);
    return {4'(index >> 2), 3'(zone), 2'(index)};
  endfunction

  function automatic void commit_segment();
    foreach (build_queue[i])
      source_queue.push_back(build_queue[i]);
    build_queue.delete();
  endfunction

  task automatic send_random_segment(input bit [8:0] number, input int shift);
    fill_random(shift);
    build_segment(number, 1'b1);
    commit_segment();
  endtask

  // --------------------------------------------------------------------------
  // Waits
  // --------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_samples_taken(input longint limit);
    longint start;
    start = clk_cycles;
    while (source_queue.size() != 0) begin
      @(posedge clk);
      if (clk_cycles - start > limit)
        fail($sformatf("%0d samples still waiting after %0d cycles", source_queue.size(), limit));
    end
  endtask

  task automatic wait_word_pending(input longint limit);
    longint start;
    start = clk_cycles;
    while (d_valid !== 1'b1) begin
      @(posedge clk);
      if (clk_cycles - start > limit)
        fail("no detection offered");
    end
  endtask

  // Every sample in, every detection out, then BUSY low
  task automatic wait_idle(input longint limit);
    longint    start;
    bit [31:0] status;
    start = clk_cycles;
    wait_samples_taken(limit);
    while (model.outstanding() != 0) begin
      @(posedge clk);
      if (clk_cycles - start > limit)
        fail($sformatf("%0d detections still owed after %0d cycles", model.outstanding(), limit));
    end
    do begin
      read_reg(ADDR_STATUS, status);
      if (clk_cycles - start > limit)
        fail("STATUS.BUSY stays high with every detection delivered");
    end while (status[FLAG_BUSY]);
    busy_state = BUSY_IDLE;
    read_check(ADDR_STATUS);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // kind 0: rst_n alone, 1: c_rst_n alone, 2: both
  task automatic reset_pulse(input int kind, input real length);
    real half;
    real phase;

    // A main reset edge on a clk edge would race the bench's own sampling
    half  = clk_period / 2.0;
    phase = $realtime - $floor($realtime / half) * half;
    if (kind != 1 && (phase < 0.2 || phase > half - 0.2))
      #0.5;
    if (kind != 1) begin
      rst_n         = 1'b0;
      rst_fall_time = $realtime;
      main_reset_count++;
      model.main_reset();
      source_flush     = 1'b1;
      enable_off_known = 1'b1;
      enable_on_known  = 1'b0;
      busy_state       = BUSY_IDLE;
    end

    // The master shares the control reset, so its other outputs take any value there
    if (kind != 0) begin
      c_rst_n         = 1'b0;
      c_req           = 1'b0;
      c_we            = rng_ctrl.chance(50);
      c_addr          = 12'(rng_ctrl.next());
      c_wdata         = rng_ctrl.next();
      c_rst_fall_time = $realtime;
      ctrl_epoch++;
    end
    #(length);
    if (kind != 1) begin
      rst_n         = 1'b1;
      rst_rise_time = $realtime;
    end
    if (kind != 0)
      c_rst_n = 1'b1;
  endtask

  function automatic bit [31:0] peek(bit [11:0] address);
    if (address <= ADDR_TWIDDLE_LAST)
      return {8'h00, model.engine.twiddle[address[10:0]]};
    if (address <= ADDR_PSF_LAST)
      return model.engine.psf[address[5:0]];
    if (address == ADDR_MAX_ITER)
      return {27'd0, model.max_iter};
    return model.threshold[address[2:0]];
  endfunction

  function automatic void poke(bit [11:0] address, bit [31:0] data);
    if (address <= ADDR_TWIDDLE_LAST)
      model.engine.twiddle[address[10:0]] = data[23:0];
    else if (address <= ADDR_PSF_LAST)
      model.engine.psf[address[5:0]] = data;
    else if (address == ADDR_MAX_ITER)
      model.max_iter = data[4:0];
    else
      model.threshold[address[2:0]] = data;
  endfunction

  function automatic int fullest_threshold();
    int best;
    best = 0;
    for (int z = 1; z < 8; z++)
      if ($countones(model.threshold[z]) > $countones(model.threshold[best]))
        best = z;
    return best;
  endfunction

  // A reset that lands in a chosen c_clk cycle of one transfer, then the first access after it
  task automatic reset_in_transfer(input int kind, input int offset, input real length,
                                   input bit write, input bit [11:0] address, input bit [31:0] data);
    bit [31:0] before_value;
    bit [31:0] rdata;
    bit [31:0] after_value;
    bit [31:0] read_value;
    bit        done;
    bit        pre_reset;
    bit        either;
    realtime   ack_time;
    real       delay;

    // A read first, so that c_rdata holds a word of many ones into the reset
    read_check(ADDR_THRESHOLD + 12'(fullest_threshold()));

    before_value = peek(address);
    delay        = offset * C_CLK_PERIOD + 0.31 + rng_test.below(1900) / 100.0;
    fork
      ctrl_transfer(write, address, data, rdata, done, ack_time);
      begin
        wait (master_active);
        #(delay);
        reset_pulse(kind, length);
      end
    join

    pre_reset = done && (ack_time < rst_rise_time + 2.0 * C_CLK_PERIOD);
    if (kind != 0 && done && ack_time > c_rst_fall_time)
      fail("transfer acknowledged through a control reset");
    if (kind == 0 && !done)
      fail($sformatf("transfer to %h lost across a main reset", address));

    // Outcome of the interrupted transfer
    either      = 1'b0;
    after_value = peek(address);
    if (write) begin
      if (kind == 0) begin
        if (!pre_reset || dop_block_model::is_coefficient(address))
          after_value = data;
      end else if (done) begin
        if (kind == 1 || dop_block_model::is_coefficient(address))
          after_value = data;
      end else if (kind == 1 || dop_block_model::is_coefficient(address)) begin
        either = 1'b1;
      end
      if (address <= ADDR_TWIDDLE_LAST)
        after_value[31:24] = 8'h00;
    end else if (done) begin
      bit [31:0] expected_read;
      expected_read = (kind == 0 && !pre_reset) ? peek(address) : before_value;
      if (rdata !== expected_read)
        fail($sformatf("read of %h around a reset: expected %h, received %h",
                       address, expected_read, rdata));
    end

    // First access after the reset: read back the address
    read_reg(address, read_value);
    if (either) begin
      bit [31:0] written_value;
      written_value = data;
      if (address <= ADDR_TWIDDLE_LAST)
        written_value[31:24] = 8'h00;
      if (read_value !== after_value && read_value !== written_value)
        fail($sformatf("%h after an interrupted write: expected %h or %h, received %h",
                       address, after_value, written_value, read_value));
    end else if (read_value !== after_value) begin
      fail($sformatf("%h after reset kind %0d offset %0d: expected %h, received %h",
                     address, kind, offset, after_value, read_value));
    end
    poke(address, read_value);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Control reset release
  // --------------------------------------------------------------------------

  // Edges count from the first rising c_clk edge after c_rst_n rises. The first request
  // taken is one high at edge 4, which the port captures at edge 5.
  localparam int CTRL_FIRST_EDGE = 4;

  // The request is high at one edge only, an exception to the handshake, so that the run
  // shows which edge the port first reads. Below edge 4 it must be ignored.
  task automatic release_probe(input int kind, input int edge_number);
    bit [11:0] address;
    bit [31:0] data;
    bit        taken;
    bit        acknowledged;
    int        waited;

    while (c_ack !== 1'b0)
      @(posedge c_clk);

    // Release half a c_clk period away from both edges
    @(negedge c_clk);
    reset_pulse(kind, 4.0 * C_CLK_PERIOD);

    taken   = (edge_number >= CTRL_FIRST_EDGE);
    address = ADDR_THRESHOLD + 12'(rng_test.below(8));
    data    = rng_test.next();
    if (data == peek(address))
      data = ~data;

    repeat (edge_number - 1)
      @(posedge c_clk);
    #(DRIVE_DELAY);
    master_active = 1'b1;
    c_req         = 1'b1;
    c_we          = 1'b1;
    c_addr        = address;
    c_wdata       = data;
    @(posedge c_clk);
    #(DRIVE_DELAY);
    c_req = 1'b0;

    acknowledged = 1'b0;
    for (waited = 0; waited < 40 && !acknowledged; waited++) begin
      @(posedge c_clk);
      acknowledged = (c_ack === 1'b1);
    end
    if (acknowledged && !taken)
      fail($sformatf("request at c_clk edge %0d after c_rst_n rose was taken (reset kind %0d)",
                     edge_number, kind));
    if (!acknowledged && taken)
      fail($sformatf("request at c_clk edge %0d after c_rst_n rose was ignored (reset kind %0d)",
                     edge_number, kind));

    // With c_req already low, c_ack falls at the next edge
    if (acknowledged) begin
      @(posedge c_clk);
      @(posedge c_clk);
      if (c_ack !== 1'b0)
        fail("c_ack stays high after a one-edge request");
      model.write(address, data, busy_state == BUSY_HELD);
    end
    master_active = 1'b0;
    read_check(address);
  endtask

  // --------------------------------------------------------------------------
  // Power-up
  // --------------------------------------------------------------------------

  task automatic power_up();
    rst_n   = 1'b1;
    c_rst_n = 1'b1;
    #1.0;
    rst_n           = 1'b0;
    c_rst_n         = 1'b0;
    rst_fall_time   = $realtime;
    c_rst_fall_time = $realtime;

    // From a random start a reset synchronizer may already sit low, so its flops see no
    // reset edge and clear at the first clock edges instead.
    #(3.0 * C_CLK_PERIOD);
    armed = 1'b1;
    #(RESET_MIN_NS + 20.0 - 3.0 * C_CLK_PERIOD);
    rst_n         = 1'b1;
    rst_rise_time = $realtime;
    #7.3;
    c_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Sustained workload at 16 iterations
  // --------------------------------------------------------------------------

  // Samples per cycle with s_valid held high while a snapshot is free. Segments 0 and 1
  // fill both snapshots back to back, across the switch; segments 2 and 3 each start once
  // the transform has released a snapshot.
  function automatic void check_intake_rate();
    int     window_first [3];
    int     window_last  [3];
    longint span [3];
    real    lowest;

    window_first = '{0, 1024, 1536};
    window_last  = '{1023, 1535, 2047};
    if (take_cycles.size() != 2048)
      fail($sformatf("workload took %0d samples, not 2048", take_cycles.size()));

    lowest = 1.0;
    foreach (span[w]) begin
      span[w] = take_cycles[window_last[w]] - take_cycles[window_first[w]] + 1;
      if (real'(window_last[w] - window_first[w] + 1) / real'(span[w]) < lowest)
        lowest = real'(window_last[w] - window_first[w] + 1) / real'(span[w]);
    end
    $display("FIGURE samples_per_cycle %0.4f", lowest);

    foreach (span[w])
      if (span[w] != window_last[w] - window_first[w] + 1)
        fail($sformatf("samples %0d to %0d took %0d cycles with a snapshot free",
                       window_first[w], window_last[w], span[w]));
  endfunction

  task automatic test_workload();
    bit [31:0] thresholds [8];
    bit [8:0]  first;
    longint    span;
    int        bin_count;
    int        per_bin;

    plan_random_twiddles();
    plan_realistic_psf();
    load_twiddles();
    load_psf();
    foreach (thresholds[z])
      thresholds[z] = 32'h0;
    set_config(16, thresholds);

    sink_mode          = SINK_HIGH;
    source_gap_percent = 0;
    write_reg(ADDR_CONTROL, 32'h1);
    first = 9'(rng_test.range(0, 500));
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    take_cycles.delete();
    intake_log = 1'b1;
    for (int s = 0; s < 4; s++)
      send_random_segment(first + 9'(s), 0);
    wait_idle(200000);
    intake_log = 1'b0;
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    check_intake_rate();

    bin_count = last_word_cycle.size();
    if (bin_count != 32 || words_received != 32 * 16)
      fail($sformatf("workload gave %0d bins and %0d detections", bin_count, words_received));
    span    = last_word_cycle[bin_count - 1] - last_word_cycle[1];
    per_bin = int'((span + bin_count - 3) / (bin_count - 2));
    $display("FIGURE cycles_per_bin %0d", per_bin);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Random traffic with stalls on both streams
  // --------------------------------------------------------------------------

  task automatic test_traffic();
    bit [31:0] thresholds [8];

    plan_random_twiddles();
    if (rng_test.chance(50))
      plan_realistic_psf();
    else
      plan_random_psf();
    load_twiddles();
    load_psf();

    for (int phase = 0; phase < 3; phase++) begin
      bit [8:0] number;
      foreach (thresholds[z])
        thresholds[z] = random_threshold();
      set_config(rng_test.range(1, 16), thresholds);
      sink_mode          = phase;
      sink_percent       = rng_test.range(20, 80);
      source_gap_percent = rng_test.range(0, 70);
      write_reg(ADDR_CONTROL, 32'h1);

      number = 9'(rng_test.next());
      send_random_segment(number, rng_test.range(0, 5));
      wait_cycles(rng_test.range(50, 500));
      write_reg(ADDR_CONTROL, 32'h0);
      wait_cycles(rng_test.range(20, 300));
      write_reg(ADDR_CONTROL, 32'h1);
      number = number + 9'(rng_test.range(1, 40));
      send_random_segment(number, rng_test.range(0, 5));
      wait_idle(100000);
      check_registers();
    end
  endtask

  // --------------------------------------------------------------------------
  // Control port: registers, memories, errors
  // --------------------------------------------------------------------------

  // While idle, the port registers c_addr and c_wdata with the request and captures them
  // into its held words at the next edge. The master here changes them right after that
  // edge, against the handshake, and the access must still use the first words. The gap
  // moves the c_clk phase against clk, and so the edge at which the main domain reads them.
  task automatic change_after_capture(input int gap);
    bit [11:0] first_address;
    bit [11:0] second_address;
    bit [31:0] first_data;
    int        waited;

    first_address  = ADDR_THRESHOLD + 12'(rng_test.below(8));
    second_address = ADDR_THRESHOLD + 12'((int'(first_address[2:0]) + rng_test.range(1, 7)) % 8);
    first_data     = rng_test.next();

    // Long enough for the last acknowledge to have returned low through its synchronizer
    repeat (12 + gap)
      @(posedge c_clk);
    #(DRIVE_DELAY);
    master_active = 1'b1;
    c_req         = 1'b1;
    c_we          = 1'b1;
    c_addr        = first_address;
    c_wdata       = first_data;
    @(posedge c_clk);
    #(DRIVE_DELAY);
    c_addr  = second_address;
    c_wdata = rng_test.next();

    waited = 0;
    do begin
      @(posedge c_clk);
      waited++;
      if (waited > CTRL_TIMEOUT)
        fail($sformatf("no c_ack for the write to %h", first_address));
    end while (c_ack !== 1'b1);
    #(DRIVE_DELAY);
    c_req = 1'b0;

    waited = 0;
    do begin
      @(posedge c_clk);
      waited++;
      if (waited > CTRL_TIMEOUT)
        fail($sformatf("c_ack never fell after the write to %h", first_address));
    end while (c_ack !== 1'b0);
    master_active = 1'b0;

    model.write(first_address, first_data, busy_state == BUSY_HELD);
    read_check(first_address);
    read_check(second_address);
  endtask

  task automatic test_control();
    bit [11:0] unmapped [$];
    bit [31:0] thresholds [8];
    bit [11:0] address;
    bit [31:0] bad_values [3];

    bad_values = '{32'd0, 32'd17, 32'd31};
    check_registers();

    // Request words changed after the capture
    for (int gap = 0; gap < 8; gap++)
      change_after_capture(gap);

    // Registers
    for (int z = 0; z < 8; z++)
      write_reg(ADDR_THRESHOLD + 12'(z), (z == 0) ? 32'h0 : (z == 7) ? 32'hFFFF_FFFF : rng_test.next());
    check_registers();
    write_reg(ADDR_CONTROL, 32'hFFFF_FFFE);
    read_check(ADDR_CONTROL);
    write_reg(ADDR_CONTROL, 32'hFFFF_FFFF);
    read_check(ADDR_CONTROL);
    write_reg(ADDR_CONTROL, 32'h0);
    read_check(ADDR_CONTROL);

    // MAX_ITER limits
    write_reg(ADDR_MAX_ITER, 32'd1);
    read_check(ADDR_MAX_ITER);
    write_reg(ADDR_MAX_ITER, 32'd16);
    read_check(ADDR_MAX_ITER);
    foreach (bad_values[i]) begin
      write_reg(ADDR_MAX_ITER, 32'd9);
      write_reg(ADDR_MAX_ITER, bad_values[i]);
      check_registers();
      write_reg(ADDR_STATUS, 32'h1 << FLAG_CFG_ERR);
      read_check(ADDR_STATUS);
    end

    // Unmapped addresses
    unmapped = '{12'h840, 12'h841, 12'hBFF, 12'hC03, 12'hC04, 12'hC05, 12'hC06, 12'hC07,
                 12'hC10, 12'hFFF};
    repeat (4)
      unmapped.push_back(12'(rng_test.range('h840, 'hBFF)));
    repeat (4)
      unmapped.push_back(12'(rng_test.range('hC10, 'hFFF)));
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], rng_test.next());
      read_check(unmapped[i]);
      read_check(ADDR_STATUS);
      write_reg(ADDR_STATUS, 32'h1 << FLAG_ADDR_ERR);
    end
    check_registers();

    // Both memories, every word
    plan_random_twiddles();
    plan_random_psf();
    load_twiddles();
    load_psf();
    check_twiddles();
    check_psf();

    // STATUS write-one-to-clear
    write_reg(ADDR_CONTROL, 32'h1);
    read_check(12'h005);
    write_reg(ADDR_CONTROL, 32'h0);
    read_check(12'h900);
    write_reg(ADDR_MAX_ITER, 32'd0);
    read_check(ADDR_STATUS);
    write_reg(ADDR_STATUS, 32'h0);
    read_check(ADDR_STATUS);
    write_reg(ADDR_STATUS, 32'h1);
    read_check(ADDR_STATUS);
    for (int flag = FLAG_ACCESS_ERR; flag <= FLAG_CFG_ERR; flag++) begin
      write_reg(ADDR_STATUS, 32'h1 << flag);
      read_check(ADDR_STATUS);
    end
    write_reg(ADDR_MAX_ITER, 32'd31);
    write_reg(12'hC05, 32'h1);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    read_check(ADDR_STATUS);

    // Coefficients while enabled
    write_reg(ADDR_CONTROL, 32'h1);
    address = 12'(rng_test.range(0, 2047));
    write_reg(address, rng_test.next());
    read_check(address);
    write_reg(ADDR_PSF + 12'd7, rng_test.next());
    read_check(ADDR_PSF + 12'd7);
    read_check(ADDR_STATUS);
    write_reg(ADDR_STATUS, 32'h1 << FLAG_ACCESS_ERR);
    write_reg(ADDR_CONTROL, 32'h0);
    read_check(address);
    read_check(ADDR_PSF + 12'd7);

    // Coefficients while busy: a bin held in CLEAN by d_ready
    foreach (thresholds[z])
      thresholds[z] = 32'h0;
    set_config(16, thresholds);
    sink_mode          = SINK_LOW;
    source_gap_percent = 10;
    write_reg(ADDR_CONTROL, 32'h1);
    send_random_segment(9'h0A5, 2);
    wait_samples_taken(20000);
    wait_word_pending(20000);
    wait_cycles(1000);
    write_reg(ADDR_CONTROL, 32'h0);
    busy_state = BUSY_HELD;
    read_check(ADDR_STATUS);
    address = 12'(rng_test.range(0, 2047));
    write_reg(address, rng_test.next());
    read_check(address);
    write_reg(ADDR_PSF + 12'd63, rng_test.next());
    read_check(ADDR_PSF + 12'd63);
    read_check(ADDR_STATUS);
    write_reg(ADDR_THRESHOLD + 12'd2, 32'h1234_5678);
    read_check(ADDR_THRESHOLD + 12'd2);
    write_reg(ADDR_MAX_ITER, 32'd17);
    read_check(ADDR_STATUS);
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    wait_idle(100000);
    read_check(address);
    read_check(ADDR_PSF + 12'd63);
    write_reg(ADDR_STATUS, 32'h3F);
    check_registers();
    check_psf();
  endtask

  // --------------------------------------------------------------------------
  // Resets in every cycle of a transfer and in mid-traffic
  // --------------------------------------------------------------------------

  task automatic scramble_registers();
    write_reg(ADDR_MAX_ITER, 32'(rng_test.range(1, 16)));
    for (int z = 0; z < 8; z++)
      write_reg(ADDR_THRESHOLD + 12'(z), rng_test.next());
  endtask

  task automatic test_resets();
    bit [31:0] thresholds [8];
    bit [8:0]  number;
    int        zone;

    plan_random_twiddles();
    plan_realistic_psf();
    load_twiddles();
    load_psf();

    // First request after a control reset, alone and with the main reset
    for (int kind = 1; kind < 3; kind++) begin
      release_probe(kind, CTRL_FIRST_EDGE - 1);
      release_probe(kind, CTRL_FIRST_EDGE);
    end

    // Every c_clk cycle of a transfer, each reset kind, at the minimum length
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 16; offset++) begin
        bit        write;
        bit [11:0] address;
        bit [31:0] data;
        real       length;
        scramble_registers();
        case (rng_test.below(6))
          0: begin write = 1'b1; address = ADDR_THRESHOLD + 12'(rng_test.below(8)); end
          1: begin write = 1'b1; address = ADDR_MAX_ITER; end
          2: begin write = 1'b1; address = 12'(rng_test.below(2048)); end
          3: begin write = 1'b1; address = ADDR_PSF + 12'(rng_test.below(64)); end
          4: begin write = 1'b0; address = ADDR_THRESHOLD + 12'(rng_test.below(8)); end
          default: begin write = 1'b0; address = 12'(rng_test.below(2048)); end
        endcase
        data = rng_test.next();
        if (address == ADDR_MAX_ITER)
          data = 32'(rng_test.range(1, 16));
        length = (offset % 4 == 3) ? RESET_MIN_NS + rng_test.below(300) : RESET_MIN_NS;
        reset_in_transfer(kind, offset, length, write, address, data);
      end
    end

    // Mid-traffic: a transfer to an unused zone hit by each kind of reset
    zone = rng_test.range(0, 7);
    foreach (thresholds[z])
      thresholds[z] = (z == zone) ? 32'h0 : rng_test.next();
    sink_mode          = SINK_RANDOM;
    sink_percent       = 60;
    source_gap_percent = 20;
    for (int event_index = 0; event_index < 9; event_index++) begin
      int        kind;
      int        offset;
      bit        write;
      bit [11:0] address;
      bit [31:0] data;
      kind = event_index % 3;
      if (event_index == 0) begin
        set_config(rng_test.range(2, 8), thresholds);
        write_reg(ADDR_CONTROL, 32'h1);
      end
      number = zone_segment(zone, 4 * rng_test.range(0, 15));
      send_random_segment(number, 1);
      send_random_segment(number + 9'd1, 1);
      wait_cycles(rng_test.range(100, 14000));
      address = ADDR_THRESHOLD + 12'((zone + rng_test.range(1, 7)) % 8);
      offset = rng_test.range(0, 12);
      write  = rng_test.chance(50);
      data   = rng_test.next();
      reset_in_transfer(kind, offset, RESET_MIN_NS, write, address, data);
      if (kind != 1) begin
        set_config(rng_test.range(2, 8), thresholds);
        write_reg(ADDR_CONTROL, 32'h1);
      end
    end
    send_random_segment(number + 9'd2, 1);
    wait_idle(100000);
    check_registers();
    check_twiddles();
    check_psf();
  endtask

  // --------------------------------------------------------------------------
  // Directed numeric cases
  // --------------------------------------------------------------------------

  localparam int FULL_SCALE_PAIR = 5;
  localparam int TIE_ODD         = 1003;
  localparam int TIE_EVEN        = 600;

  // Chirps 0..3 serve the small cases; chirps 4..63 feed only the full-scale pair.
  // Chirp 2 gives every hypothesis the power TIE_ODD^2 + TIE_EVEN^2, with I = +-TIE_ODD
  // at h = 0 and h = 63 and either value elsewhere, so that the low bits of the tied
  // powers' squares differ and only the tie rule picks h = 0.
  function automatic void plan_numeric_twiddles();
    foreach (twiddle_plan[e])
      twiddle_plan[e] = '0;
    for (int p = 0; p < 32; p++) begin
      bit [11:0] value_odd;
      bit [11:0] value_even;
      twiddle_plan[64 * p + 0] = rng_test.small_pair12(256);
      twiddle_plan[64 * p + 1] = rng_test.small_pair12(256);
      value_odd  = 12'(rng_test.chance(50) ? TIE_ODD : -TIE_ODD);
      value_even = 12'(rng_test.chance(50) ? TIE_EVEN : -TIE_EVEN);
      if (p == 31 || (p % 3 != 0 && rng_test.chance(50)))
        twiddle_plan[64 * p + 2] = {value_odd, value_even};
      else
        twiddle_plan[64 * p + 2] = {value_even, value_odd};
      twiddle_plan[64 * p + 3] = rng_test.pair12();
    end
    twiddle_plan[64 * 31 + 0] = {12'sd1024, 12'sd0};
    twiddle_plan[64 * 31 + 1] = {12'sd0, -12'sd1024};
    for (int n = 4; n < 64; n++)
      twiddle_plan[64 * FULL_SCALE_PAIR + n] = {12'h800, 12'h800};
  endfunction

  // P(3) drives the next residual to (-2^23, -2^23); its neighbours hold (0.6, -0.6)
  function automatic void plan_numeric_psf();
    psf_plan[0] = {16'h4000, 16'h0000};
    for (int d = 1; d < 64; d++)
      psf_plan[d] = rng_test.small_pair16(2048);
    for (int d = 1; d <= 10; d++)
      psf_plan[d] = {16'sd9830, -16'sd9830};
    psf_plan[3] = {16'h6000, 16'h6000};
  endfunction

  function automatic void set_chirp(int bin, int chirp, int value_i, int value_q);
    segment_values[64 * bin + chirp] = {16'(value_i), 16'(value_q)};
  endfunction

  bit [31:0] numeric_values [512];

  // Bin 0 full scale, 1 and 2 peak at h = 63 and 0, 3 all equal powers, 4 zero, 5 and 7 random.
  // Bin 3 takes 1024 at chirp 2 alone, so that its spectrum is the chirp-2 twiddles exactly.
  function automatic void plan_numeric_segment();
    foreach (segment_values[i])
      segment_values[i] = '0;
    for (int n = 4; n < 64; n++)
      set_chirp(0, n, -32768, -32768);
    set_chirp(1, 0, 30000, 0);
    set_chirp(1, 1, 0, 30000);
    set_chirp(2, 0, 30000, 0);
    set_chirp(2, 1, 0, -30000);
    set_chirp(3, 2, 1024, 0);
    for (int n = 0; n < 4; n++)
      segment_values[64 * 5 + n] = random_sample(0);
    for (int n = 4; n < 64; n++)
      set_chirp(6, n, 32767, 32767);
    for (int n = 0; n < 4; n++)
      segment_values[64 * 7 + n] = random_sample(0);
    numeric_values = segment_values;
  endfunction

  function automatic bit [31:0] first_peak_bits(int bin);
    bit [31:0] bin_samples [64];
    for (int n = 0; n < 64; n++)
      bin_samples[n] = numeric_values[64 * bin + n];
    return model.engine.first_peak_power(bin_samples);
  endfunction

  function automatic void transform_numeric_bin(int bin);
    bit [31:0] bin_samples [64];
    for (int n = 0; n < 64; n++)
      bin_samples[n] = numeric_values[64 * bin + n];
    model.engine.transform(bin_samples);
  endfunction

  // Each directed bin must reach the case it was built for
  function automatic void check_numeric_plan();
    dop_engine_model engine;
    longint          power_zero;
    bit              tie_mixed;
    engine = model.engine;

    transform_numeric_bin(0);
    if (engine.peak_index != 31 - FULL_SCALE_PAIR)
      fail($sformatf("bench: full-scale bin peaks at %0d", engine.peak_index));
    engine.clean_pass();
    if (engine.peak_index != 34 - FULL_SCALE_PAIR || engine.peak_i != SPECTRUM_MIN ||
        engine.peak_q != SPECTRUM_MIN)
      fail("bench: full-scale bin does not reach (-2^23, -2^23)");

    transform_numeric_bin(1);
    if (engine.peak_index != 63)
      fail($sformatf("bench: bin 1 peaks at %0d, not 63", engine.peak_index));
    transform_numeric_bin(2);
    if (engine.peak_index != 0)
      fail($sformatf("bench: bin 2 peaks at %0d, not 0", engine.peak_index));

    transform_numeric_bin(3);
    power_zero = dop_engine_model::power(engine.spectrum_i[0], engine.spectrum_q[0]);
    for (int h = 1; h < 64; h++)
      if (dop_engine_model::power(engine.spectrum_i[h], engine.spectrum_q[h]) != power_zero)
        fail($sformatf("bench: bin 3 power at %0d differs", h));
    tie_mixed = 1'b0;
    for (int h = 1; h < 64; h++)
      if (engine.spectrum_i[h] * engine.spectrum_i[h] != engine.spectrum_i[0] * engine.spectrum_i[0])
        tie_mixed = 1'b1;
    if (engine.peak_index != 0 || !tie_mixed)
      fail("bench: bin 3 is not a tie at h = 0 between differing components");
  endfunction

  task automatic test_numeric();
    bit [31:0] thresholds [8];
    bit [31:0] random_peak;
    bit [31:0] full_scale_peak;

    plan_numeric_twiddles();
    plan_numeric_psf();
    load_twiddles();
    load_psf();
    plan_numeric_segment();
    check_numeric_plan();

    // At, one above and one below a first peak, per zone
    random_peak     = first_peak_bits(5);
    full_scale_peak = first_peak_bits(0);
    $display("first peak power bits 47:16: bin 5 %h, bin 0 %h", random_peak, full_scale_peak);
    thresholds[0] = 32'h0;
    thresholds[1] = random_peak;
    thresholds[2] = random_peak + 32'd1;
    thresholds[3] = random_peak - 32'd1;
    thresholds[4] = 32'hFFFF_FFFF;
    thresholds[5] = full_scale_peak;
    thresholds[6] = full_scale_peak + 32'd1;
    thresholds[7] = 32'h8000_0000;

    sink_mode          = SINK_RANDOM;
    sink_percent       = 70;
    source_gap_percent = 0;
    for (int pass = 0; pass < 2; pass++) begin
      set_config(pass == 0 ? 16 : 1, thresholds);
      write_reg(ADDR_CONTROL, 32'h1);
      for (int zone = 0; zone < 8; zone++) begin
        if (pass == 1 && zone > 3)
          continue;
        segment_values = numeric_values;
        build_segment(zone_segment(zone, rng_test.range(0, 63)), zone != 0);
        commit_segment();
      end
      wait_idle(400000);
    end
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Segment errors
  // --------------------------------------------------------------------------

  task automatic test_segments();
    bit [31:0] thresholds [8];
    bit [8:0]  number;
    int        positions [$];

    plan_random_twiddles();
    plan_realistic_psf();
    load_twiddles();
    load_psf();
    foreach (thresholds[z])
      thresholds[z] = 32'h0;
    set_config(3, thresholds);

    // Back to back with both snapshots busy
    sink_mode          = SINK_RANDOM;
    sink_percent       = 80;
    source_gap_percent = 0;
    write_reg(ADDR_CONTROL, 32'h1);
    number = 9'(rng_test.range(0, 400));
    for (int s = 0; s < 4; s++)
      send_random_segment(number + 9'(s), 2);
    wait_idle(200000);

    // Samples tagged with other segment numbers
    fill_random(2);
    build_segment(number + 9'd10, 1'b1);
    for (int k = 0; k < 6; k++) begin
      int index;
      index = rng_test.range(1, 511);
      build_queue[index].bin[11:3] = 9'(rng_test.next());
    end
    commit_segment();
    wait_idle(100000);
    write_reg(ADDR_STATUS, 32'h1 << FLAG_SEG_MISMATCH);
    read_check(ADDR_STATUS);

    // Duplicates: three positions written twice, three never written
    fill_random(2);
    build_segment(number + 9'd11, 1'b1);
    for (int k = 0; k < 3; k++) begin
      int source_index;
      int target_index;
      source_index = rng_test.range(0, 511);
      target_index = rng_test.range(0, 511);
      if (source_index == target_index)
        continue;
      build_queue[target_index].bin[2:0] = build_queue[source_index].bin[2:0];
      build_queue[target_index].chirp    = build_queue[source_index].chirp;
      build_queue[target_index].data     = rng_test.next();
    end
    commit_segment();
    wait_idle(100000);
    write_reg(ADDR_STATUS, 32'h1 << FLAG_DUPLICATE);
    read_check(ADDR_STATUS);

    // Both errors in one segment, then a clean one across the boundary
    fill_random(1);
    build_segment(number + 9'd12, 1'b0);
    build_queue[100].bin[11:3] = number + 9'd99;
    build_queue[200].bin[2:0]  = build_queue[201].bin[2:0];
    build_queue[200].chirp     = build_queue[201].chirp;
    commit_segment();
    send_random_segment(number + 9'd13, 0);
    wait_idle(100000);
    write_reg(ADDR_STATUS, 32'h3F);
    read_check(ADDR_STATUS);

    // A last sample tagged with the next segment's number, then a first sample tagged with
    // another number than the 511 after it; each segment keeps its first sample's number
    fill_random(2);
    build_segment(number + 9'd14, 1'b1);
    build_queue[511].bin[11:3] = number + 9'd15;
    commit_segment();
    fill_random(2);
    build_segment(number + 9'd15, 1'b1);
    build_queue[0].bin[11:3] = number + 9'd16;
    commit_segment();
    send_random_segment(number + 9'd17, 2);
    wait_idle(100000);
    write_reg(ADDR_STATUS, 32'h1 << FLAG_SEG_MISMATCH);
    read_check(ADDR_STATUS);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Long d_ready stalls
  // --------------------------------------------------------------------------

  // Power bits 47:16 of bin 0's peak after some passes, so that a threshold taken live
  // rather than latched would end bin 0 early
  function automatic bit [31:0] late_peak_bits(int passes);
    bit [31:0] bin_samples [64];
    bit [47:0] power_bits;
    for (int n = 0; n < 64; n++)
      bin_samples[n] = segment_values[n];
    model.engine.transform(bin_samples);
    repeat (passes)
      model.engine.clean_pass();
    power_bits = model.engine.peak_power[47:0];
    return power_bits[47:16] + 32'd1;
  endfunction

  task automatic test_stalls();
    bit [31:0] thresholds [8];
    bit [8:0]  number;
    int        zone;
    longint    backlog_start;
    bit [31:0] late_threshold;

    plan_random_twiddles();
    plan_realistic_psf();
    load_twiddles();
    load_psf();
    zone = rng_test.range(0, 7);
    foreach (thresholds[z])
      thresholds[z] = 32'h0;
    set_config(16, thresholds);

    // Bin 0 held in CLEAN; new settings reach bins 1 onwards only
    sink_mode          = SINK_LOW;
    source_gap_percent = 0;
    write_reg(ADDR_CONTROL, 32'h1);
    number = zone_segment(zone, 4 * rng_test.range(0, 14));
    fill_random(1);
    late_threshold = late_peak_bits(8);
    build_segment(number, 1'b1);
    commit_segment();
    wait_samples_taken(20000);
    wait_word_pending(20000);
    wait_cycles(3000);
    busy_state = BUSY_HELD;
    read_check(ADDR_STATUS);
    write_reg(ADDR_MAX_ITER, 32'd3);
    thresholds[zone] = late_threshold;
    write_reg(ADDR_THRESHOLD + 12'(zone), thresholds[zone]);
    if (model.pending.size() != 8)
      fail("bench: bin 0 already taken by the sink");
    for (int b = 1; b < 8; b++) begin
      model.pending[b].max_iter  = 5'd3;
      model.pending[b].threshold = thresholds[zone];
    end
    busy_state = BUSY_UNKNOWN;

    sink_mode = SINK_LONG_STALL;
    send_random_segment(number + 9'd1, 1);
    send_random_segment(number + 9'd2, 1);
    wait_idle(400000);

    // Everything backed up behind a long stall, then released in bursts
    thresholds[zone] = 32'h0;
    set_config(16, thresholds);
    sink_mode = SINK_LOW;
    backlog_start = samples_accepted;
    for (int s = 0; s < 3; s++)
      send_random_segment(number + 9'(3 + s), 0);
    wait_cycles(25000);
    if (s_ready === 1'b1)
      fail("s_ready high with both snapshots and the output full");

    // Two segments fill both snapshots. s_ready reserves room for every sample in flight and
    // the writer holds no buffer, so one sample more than 1024 would be lost.
    if (samples_accepted - backlog_start != 1024)
      fail($sformatf("%0d samples taken while both snapshots filled, not 1024",
                     samples_accepted - backlog_start));
    busy_state = BUSY_HELD;
    read_check(ADDR_STATUS);
    busy_state = BUSY_UNKNOWN;
    sink_mode = SINK_TOGGLE;
    wait_cycles(3000);
    sink_mode = SINK_LONG_STALL;
    wait_idle(400000);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 3, " ns", 12);
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    model      = new();
    rng_test   = new(64'(seed) * 64'd1000003 + 64'd11);
    rng_source = new(64'(seed) * 64'd1000003 + 64'd23);
    rng_sink   = new(64'(seed) * 64'd1000003 + 64'd37);
    rng_ctrl   = new(64'(seed) * 64'd1000003 + 64'd41);

    failed             = 1'b0;
    armed              = 1'b0;
    clk_cycles         = 0;
    watchdog_cycles    = 1_000_000;
    busy_state         = BUSY_IDLE;
    enable_off_known   = 1'b1;
    enable_on_known    = 1'b0;
    main_reset_count   = 0;
    ctrl_epoch         = 0;
    master_active      = 1'b0;
    prev_c_ack         = 1'b0;
    prev_c_rdata       = '0;
    last_taken         = 1'b0;
    intake_log         = 1'b0;
    source_gap_percent = 0;
    source_flush       = 1'b0;
    samples_accepted   = 0;
    sink_mode          = SINK_HIGH;
    sink_percent       = 50;
    sink_stall_left    = 0;
    words_received     = 0;
    stalled_word       = 1'b0;
    stalled_data       = '0;
    stalled_reset_count = 0;
    rst_fall_time      = 0;
    rst_rise_time      = 0;
    c_rst_fall_time    = 0;

    s_valid = 1'b0;
    s_data  = '0;
    s_bin   = '0;
    s_chirp = '0;
    d_ready = 1'b0;
    c_req   = 1'b0;
    c_we    = 1'b0;
    c_addr  = '0;
    c_wdata = '0;

    power_up();

    case (test_name)
      "workload": test_workload();
      "traffic":  test_traffic();
      "control":  test_control();
      "resets":   test_resets();
      "numeric":  test_numeric();
      "segments": test_segments();
      "stalls":   test_stalls();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
