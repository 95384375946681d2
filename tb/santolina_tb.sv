// ============================================================================
// santolina_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module santolina_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ID_ADDR           = 12'h000;
  localparam logic [11:0] CTRL_ADDR         = 12'h004;
  localparam logic [11:0] CONFIG_ADDR       = 12'h008;
  localparam logic [11:0] CMD_ADDR          = 12'h00C;
  localparam logic [11:0] STATUS_ADDR       = 12'h010;
  localparam logic [11:0] UPDATE_COUNT_ADDR = 12'h014;
  localparam logic [11:0] SET_COUNT_ADDR    = 12'h018;
  localparam logic [11:0] TAP_ADDR          = 12'h020;
  localparam logic [11:0] MATRIX_ADDR       = 12'h400;
  localparam logic [11:0] COEF_ADDR         = 12'h800;

  localparam logic [31:0] RX_EN     = 32'h1;
  localparam logic [31:0] LOOP      = 32'h2;
  localparam logic [31:0] COMMIT_EN = 32'h4;

  localparam logic [31:0] START  = 32'h1;
  localparam logic [31:0] COMMIT = 32'h2;

  localparam logic [31:0] STATUS_UPDATE     = 32'h1;
  localparam logic [31:0] STATUS_SOLVE      = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] STATUS_SET_VALID  = 32'h8;

  localparam logic [31:0] CONFIG_FIELDS = 32'h000F_071F;
  localparam logic [31:0] CONFIG_RESET  = 32'h0000_001F;
  localparam logic [23:0] ID_CODE       = 24'h514543;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int LATENCY         = 6;
  localparam int RX_SETTLE       = 4;
  localparam int CFG_SETTLE      = 16;
  localparam int PAUSE_SETTLE    = 32;
  localparam int RESUME_DELAY    = 32;
  localparam int PARK_CYCLES     = 2000;
  localparam int IDLE_PARK_AFTER = 700;
  localparam int MATRIX_WAIT     = 300;
  localparam int AXI_TIMEOUT     = 1000;
  localparam int MAX_ERRORS      = 10;

  // A receive disable lets the engine finish a block already captured, 256
  // reads and the products and statistics writes, before the update parks.
  localparam int PARK_SETTLE     = 320;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk_core         = 1'b0;
  logic        clk_cfg          = 1'b0;
  logic        rst_core_n       = 1'b0;
  logic        rst_cfg_n        = 1'b0;
  logic        sample_in_valid  = 1'b0;
  logic [47:0] sample_in_data   = '0;
  logic        sample_out_valid;
  logic [47:0] sample_out_data;
  logic [11:0] s_axi_awaddr     = '0;
  logic        s_axi_awvalid    = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata      = '0;
  logic [3:0]  s_axi_wstrb      = '0;
  logic        s_axi_wvalid     = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready     = 1'b0;
  logic [11:0] s_axi_araddr     = '0;
  logic        s_axi_arvalid    = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready     = 1'b0;
  logic        scan_en          = 1'b0;
  logic [15:0] scan_in          = '0;
  logic [15:0] scan_out;

  santolina dut (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .sample_in_valid  (sample_in_valid),
    .sample_in_data   (sample_in_data),
    .sample_out_valid (sample_out_valid),
    .sample_out_data  (sample_out_data),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  real    period_ns      = 1.0;
  bit     clocks_on      = 1'b0;
  longint cycle          = 0;
  longint watchdog_limit = 200000;
  string  test_name      = "";
  string  cases_dir      = "tests/cases";
  int     errors         = 0;
  int     taps           = 3;
  bit     rx_enabled     = 1'b0;
  bit     verbose        = 1'b0;

  realtime axi_mark         = -1.0;
  realtime last_w_time      = 0.0;
  realtime last_b_time      = 0.0;
  realtime last_ar_time     = 0.0;
  realtime last_r_time      = 0.0;
  int      last_w_index     = -1;
  bit      axi_backpressure = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (%0.3f ns, cycle %0d)", message, $realtime, cycle);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d failures", errors);
      $fatal(1, "santolina_tb: too many failures");
    end
  endfunction

  function automatic void abort(string message);
    errors++;
    $display("BENCH FAIL %s (%0.3f ns, cycle %0d)", message, $realtime, cycle);
    $fatal(1, "santolina_tb: %s", message);
  endfunction

  // Two xorshift generators with fixed seeds keep the traffic and the bus
  // timing independent of each other and of any simulator reseeding.
  longint unsigned traffic_state = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned bench_state   = 64'hD1B5_4A32_D192_ED03;

  function automatic int unsigned xorshift(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[31:0] ^ state[63:32];
  endfunction

  function automatic int unsigned traffic_rand();
    return xorshift(traffic_state);
  endfunction

  function automatic int unsigned bench_rand();
    return xorshift(bench_state);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    #(period_ns);
    clocks_on = 1'b1;
    forever begin
      clk_core = 1'b1;
      clk_cfg  = 1'b1;
      #(period_ns / 2);
      clk_core = 1'b0;
      #(period_ns / 2);
      clk_core = 1'b1;
      clk_cfg  = 1'b0;
      #(period_ns / 2);
      clk_core = 1'b0;
      #(period_ns / 2);
    end
  end

  // Bench actions sit a quarter period after a rising edge, core-side
  // sampling on the falling edge and bus sampling a quarter period before the
  // next clk_cfg edge, so nothing the bench does coincides with a design edge.
  task automatic core_wait(int count);
    repeat (count) @(posedge clk_core);
    #(period_ns / 4);
    if (clk_cfg) axi_mark = $realtime;
  endtask

  task automatic cfg_wait(int count);
    repeat (count) @(posedge clk_cfg);
    #(period_ns / 4);
    axi_mark = $realtime;
  endtask

  // ==========================================================================
  // FIR model
  // ==========================================================================

  // Tap set: {W.im, W.re} of 10 bits each per tap, tap 0 lowest
  typedef logic [79:0] tapset_t;

  function automatic int tap_re(tapset_t t, int k);
    return int'($signed(t[20*k +: 10]));
  endfunction

  function automatic int tap_im(tapset_t t, int k);
    return int'($signed(t[20*k+10 +: 10]));
  endfunction

  function automatic int saturate12(int value, ref int high, ref int low);
    /* verilator no_inline_task */
    if (value > 2047) begin
      high++;
      return 2047;
    end
    if (value < -2048) begin
      low++;
      return -2048;
    end
    return value;
  endfunction

  // One output word from the current input word w0 and the two accepted words
  // before it (w1 the later). Samples 0 to 5 below are x[2m-4] to x[2m+1].
  function automatic logic [47:0] fir_word(logic [47:0] w0, logic [47:0] w1, logic [47:0] w2,
                                           tapset_t t, int tap_count, ref int high, ref int low);
    /* verilator no_inline_task */
    logic [47:0] words [3];
    int          xr [6];
    int          xi [6];
    int          n, sr, si, yr, yi;
    logic [47:0] y;
    words[0] = w2;
    words[1] = w1;
    words[2] = w0;
    for (int i = 0; i < 6; i++) begin
      xr[i] = int'($signed(words[i/2][24*(i%2) +: 12]));
      xi[i] = int'($signed(words[i/2][24*(i%2)+12 +: 12]));
    end
    y = '0;
    for (int phase = 0; phase < 2; phase++) begin
      n  = 4 + phase;
      sr = 0;
      si = 0;
      for (int k = 0; k < tap_count; k++) begin
        sr += tap_re(t, k) * xr[n-k] + tap_im(t, k) * xi[n-k];
        si += tap_im(t, k) * xr[n-k] - tap_re(t, k) * xi[n-k];
      end
      yr = saturate12((1024 * xr[n] + sr + 512) >>> 10, high, low);
      yi = saturate12((1024 * xi[n] + si + 512) >>> 10, high, low);
      y[24*phase +: 12]      = yr[11:0];
      y[24*phase + 12 +: 12] = yi[11:0];
    end
    return y;
  endfunction

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  typedef enum logic [1:0] {STREAM_IDLE, STREAM_FILE, STREAM_RANDOM} stream_mode_t;

  stream_mode_t stream_mode      = STREAM_IDLE;
  int           stream_density   = 100;
  logic [47:0]  stimulus [$];
  int           stimulus_next    = 0;
  int           stimulus_hold    = 32'h7FFF_FFFF;
  int           stream_index     = -1;
  longint       file_first_cycle = -1;
  realtime      file_first_time;
  longint       file_last_cycle  = -1;
  longint       file_first_out   = -1;

  function automatic logic [11:0] random_part();
    int unsigned r;
    r = traffic_rand();
    case (r[31:28])
      4'h0:    return 12'h7FF;
      4'h1:    return 12'h800;
      4'h2:    return 12'h000;
      4'h3:    return 12'(r[7:0]) - 12'd128;
      default: return r[11:0];
    endcase
  endfunction

  function automatic logic [47:0] random_word();
    return {random_part(), random_part(), random_part(), random_part()};
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // A record per input word, kept for the latency in a ring
  typedef struct packed {
    logic        valid;
    logic [47:0] data;
    logic        drop_ok;
    logic        must_drop;
    logic [15:0] epoch;
    logic        from_file;
    logic [31:0] index;
  } input_record_t;

  typedef struct {
    logic [47:0] w0;
    logic [47:0] w1;
    logic [47:0] w2;
    logic [47:0] seen;
    longint      at;
    int          index;
  } pending_word_t;

  input_record_t input_ring [16];
  bit            sb_on          = 1'b0;
  bit            sb_drop_ok     = 1'b1;
  bit            sb_must_drop   = 1'b0;
  int            sb_epoch       = 0;
  logic [15:0]   sb_last_epoch  = '0;
  bit            sb_dropped     = 1'b0;
  logic [47:0]   history1       = '0;
  logic [47:0]   history2       = '0;
  tapset_t       model_taps     = '0;
  bit            tap_pending    = 1'b0;
  bit            resolve_request = 1'b0;
  tapset_t       resolve_taps   = '0;
  pending_word_t pending [$];
  longint        words_checked  = 0;
  longint        words_dropped  = 0;
  longint        file_words_out = 0;
  int            clamp_high     = 0;
  int            clamp_low      = 0;
  int            core_reset_low = 0;

  // Stream words around the last resolved tap switch: the last one that only
  // the old taps explain, and the first one that only the new taps explain
  int            last_old_word  = -1;
  int            first_new_word = -1;

  initial begin
    for (int i = 0; i < 16; i++) input_ring[i] = '0;
  end

  function automatic void accept_word(input_record_t record, logic [47:0] seen);
    logic [47:0] expected;
    int          high, low;
    if (sb_dropped || record.epoch != sb_last_epoch) begin
      history1 = '0;
      history2 = '0;
    end
    if (tap_pending) begin
      pending.push_back('{w0: record.data, w1: history1, w2: history2, seen: seen, at: cycle,
                          index: record.from_file ? int'(record.index) : -1});
    end else begin
      high = 0;
      low  = 0;
      expected = fir_word(record.data, history1, history2, model_taps, taps, high, low);
      if (seen !== expected)
        fail($sformatf("sample_out_data 0x%012h, expected 0x%012h (input 0x%012h after 0x%012h 0x%012h, taps 0x%020h)",
                       seen, expected, record.data, history1, history2, model_taps));
      clamp_high += high;
      clamp_low  += low;
    end
    history2      = history1;
    history1      = record.data;
    sb_dropped    = 1'b0;
    sb_last_epoch = record.epoch;
    words_checked++;
    if (record.from_file) begin
      file_words_out++;
      if (file_first_out < 0) file_first_out = cycle;
    end
  endfunction

  function automatic void observe_output();
    input_record_t record;
    if (!rst_core_n) core_reset_low++;
    else core_reset_low = 0;
    if (!sb_on) return;
    record = input_ring[int'((cycle - longint'(LATENCY)) % 16)];
    if ($isunknown({sample_out_valid, sample_out_data})) begin
      fail($sformatf("sample_out_valid %b, sample_out_data 0x%012h not known",
                     sample_out_valid, sample_out_data));
      return;
    end
    if (core_reset_low >= 6 && sample_out_valid)
      fail("sample_out_valid high during a core reset");
    if (sample_out_valid) begin
      if (!record.valid)
        fail($sformatf("output word 0x%012h with no input word %0d cycles before",
                       sample_out_data, LATENCY));
      else if (record.must_drop)
        fail($sformatf("input word 0x%012h came out although receive was off or the core in reset",
                       record.data));
      else
        accept_word(record, sample_out_data);
    end else begin
      if (sample_out_data != '0)
        fail($sformatf("sample_out_data 0x%012h while sample_out_valid is low", sample_out_data));
      if (record.valid) begin
        if (!record.drop_ok)
          fail($sformatf("input word 0x%012h did not come out after %0d cycles", record.data, LATENCY));
        sb_dropped = 1'b1;
        words_dropped++;
      end
    end
  endfunction

  // Words that may come out with either tap set wait in a queue until the new
  // set is known. Each must use the old set or the new one in both phases,
  // with one switch point.
  function automatic void sb_hold();
    tap_pending = 1'b1;
  endfunction

  function automatic void sb_resolve(tapset_t new_taps);
    logic [47:0] old_word, new_word;
    int          old_high, old_low, new_high, new_low;
    bit          switched;
    switched       = 1'b0;
    last_old_word  = -1;
    first_new_word = -1;
    foreach (pending[i]) begin
      old_high = 0; old_low = 0; new_high = 0; new_low = 0;
      old_word = fir_word(pending[i].w0, pending[i].w1, pending[i].w2, model_taps, taps, old_high, old_low);
      new_word = fir_word(pending[i].w0, pending[i].w1, pending[i].w2, new_taps, taps, new_high, new_low);
      if (!switched && pending[i].seen == old_word) begin
        clamp_high += old_high;
        clamp_low  += old_low;
        if (old_word != new_word) last_old_word = pending[i].index;
      end else if (pending[i].seen == new_word) begin
        if (!switched) first_new_word = pending[i].index;
        switched = 1'b1;
        clamp_high += new_high;
        clamp_low  += new_low;
      end else if (switched && pending[i].seen == old_word) begin
        fail($sformatf("word of cycle %0d uses the old taps after a word with the new taps",
                       pending[i].at));
      end else begin
        fail($sformatf("word of cycle %0d is 0x%012h, old taps give 0x%012h, new taps 0x%012h",
                       pending[i].at, pending[i].seen, old_word, new_word));
      end
    end
    pending.delete();
    model_taps  = new_taps;
    tap_pending = 1'b0;
  endfunction

  // ==========================================================================
  // Core-side sampling and driving
  // ==========================================================================

  always @(negedge clk_core) begin
    if (clocks_on) begin
      input_record_t record;
      logic          valid;
      logic [47:0]   data;

      cycle++;
      if (cycle > watchdog_limit) abort($sformatf("watchdog at cycle %0d", cycle));
      if (resolve_request) begin
        sb_resolve(resolve_taps);
        resolve_request = 1'b0;
      end
      observe_output();

      valid        = 1'b0;
      data         = random_word();
      stream_index = -1;
      case (stream_mode)
        STREAM_FILE: begin
          if (stimulus_next < stimulus.size() && stimulus_next < stimulus_hold) begin
            valid        = 1'b1;
            data         = stimulus[stimulus_next];
            stream_index = stimulus_next;
            stimulus_next++;
            if (file_first_cycle < 0) begin
              file_first_cycle = cycle;
              file_first_time  = $realtime;
            end
            file_last_cycle = cycle;
          end
        end
        STREAM_RANDOM: valid = (traffic_rand() % 100) < stream_density;
        default: ;
      endcase

      record.valid     = valid;
      record.data      = data;
      record.drop_ok   = sb_drop_ok;
      record.must_drop = sb_must_drop;
      record.epoch     = sb_epoch[15:0];
      record.from_file = valid && stream_mode == STREAM_FILE;
      record.index     = 32'(stream_index);
      input_ring[int'(cycle % 16)] = record;
      sample_in_valid = valid;
      sample_in_data  = data;
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Drive point: a quarter period after a clk_cfg edge. Back-to-back
  // accesses start at the drive point where the last one ended.
  task automatic cfg_align();
    if ($realtime != axi_mark) begin
      @(posedge clk_cfg);
      #(period_ns / 4);
      axi_mark = $realtime;
    end
  endtask

  // One write engine and one read engine run the channels, so that a write
  // and a read can be issued at once. The tasks below only hand them a request.
  logic [11:0] write_addr     = '0;
  logic [31:0] write_data     = '0;
  logic [3:0]  write_strobe   = '0;
  int          write_aw_delay = 0;
  int          write_w_delay  = 0;
  logic [1:0]  write_result   = '0;
  bit          write_busy     = 1'b0;
  logic [11:0] read_addr      = '0;
  int          read_ar_delay  = 0;
  logic [31:0] read_result    = '0;
  logic [1:0]  read_code      = '0;
  bit          read_busy      = 1'b0;

  initial begin : write_engine
    bit aw_done, w_done, b_done, aw_hit, w_hit, b_hit;
    int count;
    forever begin
      wait (write_busy);
      aw_done = 1'b0;
      w_done  = 1'b0;
      b_done  = 1'b0;
      count   = 0;
      cfg_align();
      while (!b_done) begin
        if (!aw_done) begin
          s_axi_awvalid = count >= write_aw_delay;
          s_axi_awaddr  = s_axi_awvalid ? write_addr : 12'(bench_rand());
        end
        if (!w_done) begin
          s_axi_wvalid = count >= write_w_delay;
          s_axi_wdata  = s_axi_wvalid ? write_data : bench_rand();
          s_axi_wstrb  = s_axi_wvalid ? write_strobe : 4'(bench_rand());
        end
        s_axi_bready = axi_backpressure ? (bench_rand() % 3 != 0) : 1'b1;

        #(period_ns * 1.5);
        aw_hit = s_axi_awvalid && s_axi_awready;
        w_hit  = s_axi_wvalid && s_axi_wready;
        b_hit  = s_axi_bvalid && s_axi_bready;
        if (w_hit) begin
          last_w_time  = $realtime + period_ns / 4;
          last_w_index = stream_index;
        end
        if (b_hit) begin
          last_b_time  = $realtime + period_ns / 4;
          write_result = s_axi_bresp;
          b_done       = 1'b1;
        end

        #(period_ns / 2);
        if (aw_hit || b_done) begin
          aw_done       = 1'b1;
          s_axi_awvalid = 1'b0;
          s_axi_awaddr  = 12'(bench_rand());
        end
        if (w_hit || b_done) begin
          w_done       = 1'b1;
          s_axi_wvalid = 1'b0;
          s_axi_wdata  = bench_rand();
        end
        count++;
        if (count > AXI_TIMEOUT)
          abort($sformatf("write of 0x%03h not answered in %0d clk_cfg cycles", write_addr, AXI_TIMEOUT));
      end
      s_axi_bready = 1'b0;
      axi_mark     = $realtime;
      if (verbose)
        $display("santolina_tb: %0.3f ns cycle %0d write 0x%03h 0x%08h wstrb %b -> %0d", $realtime, cycle,
                 write_addr, write_data, write_strobe, write_result);
      write_busy   = 1'b0;
    end
  end

  initial begin : read_engine
    bit ar_done, r_done, ar_hit, r_hit;
    int count;
    forever begin
      wait (read_busy);
      ar_done = 1'b0;
      r_done  = 1'b0;
      count   = 0;
      cfg_align();
      while (!r_done) begin
        if (!ar_done) begin
          s_axi_arvalid = count >= read_ar_delay;
          s_axi_araddr  = s_axi_arvalid ? read_addr : 12'(bench_rand());
        end
        s_axi_rready = axi_backpressure ? (bench_rand() % 3 != 0) : 1'b1;

        #(period_ns * 1.5);
        ar_hit = s_axi_arvalid && s_axi_arready;
        r_hit  = s_axi_rvalid && s_axi_rready;
        if (ar_hit) last_ar_time = $realtime + period_ns / 4;
        if (r_hit) begin
          read_result = s_axi_rdata;
          read_code   = s_axi_rresp;
          r_done      = 1'b1;
          last_r_time = $realtime + period_ns / 4;
        end

        #(period_ns / 2);
        if (ar_hit || r_done) begin
          ar_done       = 1'b1;
          s_axi_arvalid = 1'b0;
          s_axi_araddr  = 12'(bench_rand());
        end
        count++;
        if (count > AXI_TIMEOUT)
          abort($sformatf("read of 0x%03h not answered in %0d clk_cfg cycles", read_addr, AXI_TIMEOUT));
      end
      s_axi_rready = 1'b0;
      axi_mark     = $realtime;
      if (verbose)
        $display("santolina_tb: %0.3f ns cycle %0d read 0x%03h -> 0x%08h %0d", $realtime, cycle,
                 read_addr, read_result, read_code);
      read_busy    = 1'b0;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, input int aw_delay, input int w_delay);
    write_addr     = addr;
    write_data     = data;
    write_strobe   = strobe;
    write_aw_delay = aw_delay;
    write_w_delay  = w_delay;
    write_busy     = 1'b1;
    wait (!write_busy);
    resp = write_result;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input int ar_delay);
    read_addr     = addr;
    read_ar_delay = ar_delay;
    read_busy     = 1'b1;
    wait (!read_busy);
    data = read_result;
    resp = read_code;
  endtask

  // ==========================================================================
  // AXI4-Lite protocol monitor
  // ==========================================================================

  bit          axi_check_on    = 1'b0;
  int          cfg_low_edges   = 0;
  int          cfg_high_edges  = 100;
  bit          cfg_long_reset  = 1'b0;
  logic        prev_bvalid     = 1'b0;
  logic        prev_bready     = 1'b0;
  logic [1:0]  prev_bresp      = '0;
  logic        prev_rvalid     = 1'b0;
  logic        prev_rready     = 1'b0;
  logic [1:0]  prev_rresp      = '0;
  logic [31:0] prev_rdata      = '0;
  int          aw_accepted     = 0;
  int          w_accepted      = 0;
  int          b_answered      = 0;
  int          ar_accepted     = 0;
  int          r_answered      = 0;
  longint      monitor_samples = 0;
  longint      write_pending_since = 0;
  longint      read_pending_since  = 0;

  function automatic void axi_monitor_sample();
    logic ready_low_required;
    logic write_open, read_open, aw_hit, w_hit, ar_hit;

    // Ready outputs during and just after a cfg reset
    ready_low_required = cfg_low_edges >= 4 || (cfg_long_reset && cfg_high_edges <= 3);
    if (axi_check_on && ready_low_required && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("AXI ready high during a cfg reset (awready %b wready %b arready %b)",
                     s_axi_awready, s_axi_wready, s_axi_arready));

    if (!rst_cfg_n || !axi_check_on) begin
      aw_accepted = 0;
      w_accepted  = 0;
      b_answered  = 0;
      ar_accepted = 0;
      r_answered  = 0;
      prev_bvalid = 1'b0;
      prev_rvalid = 1'b0;
    end else begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("AXI handshake output not known");

      // Valid held until ready, with a stable payload
      if (prev_bvalid && !prev_bready && (!s_axi_bvalid || s_axi_bresp != prev_bresp))
        fail("bvalid or bresp changed before bready");
      if (prev_rvalid && !prev_rready &&
          (!s_axi_rvalid || s_axi_rresp != prev_rresp || s_axi_rdata != prev_rdata))
        fail("rvalid, rresp or rdata changed before rready");

      // Responses only for accepted requests
      if (s_axi_bvalid && b_answered >= (aw_accepted < w_accepted ? aw_accepted : w_accepted))
        fail("write response with no accepted write");
      if (s_axi_rvalid && r_answered >= ar_accepted)
        fail("read response with no accepted read");
      if (s_axi_bvalid && s_axi_bresp != OKAY && s_axi_bresp != SLVERR)
        fail($sformatf("bresp %b", s_axi_bresp));
      if (s_axi_rvalid && s_axi_rresp != OKAY && s_axi_rresp != SLVERR)
        fail($sformatf("rresp %b", s_axi_rresp));

      // One transaction at a time, and a pending write is taken before a read
      write_open = aw_accepted > b_answered || w_accepted > b_answered;
      read_open  = ar_accepted > r_answered;
      aw_hit     = s_axi_awvalid && s_axi_awready;
      w_hit      = s_axi_wvalid && s_axi_wready;
      ar_hit     = s_axi_arvalid && s_axi_arready;
      if ((aw_hit || w_hit) && (read_open || ar_hit))
        fail("write accepted beside an open read");
      if (ar_hit && write_open)
        fail("read accepted beside an open write");
      if (ar_hit && s_axi_awvalid && s_axi_wvalid && write_pending_since <= read_pending_since)
        fail("read accepted before a write that was pending as early");
      if (!(s_axi_awvalid && s_axi_wvalid)) write_pending_since = monitor_samples + 1;
      if (!s_axi_arvalid) read_pending_since = monitor_samples + 1;
      monitor_samples++;

      if (aw_hit) aw_accepted++;
      if (w_hit) w_accepted++;
      if (s_axi_bvalid && s_axi_bready) b_answered++;
      if (s_axi_arvalid && s_axi_arready) ar_accepted++;
      if (s_axi_rvalid && s_axi_rready) r_answered++;
      prev_bvalid = s_axi_bvalid;
      prev_bready = s_axi_bready;
      prev_bresp  = s_axi_bresp;
      prev_rvalid = s_axi_rvalid;
      prev_rready = s_axi_rready;
      prev_rresp  = s_axi_rresp;
      prev_rdata  = s_axi_rdata;
    end

    // The pin as the next clk_cfg edge samples it
    if (!rst_cfg_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
      if (cfg_low_edges >= 4) cfg_long_reset = 1'b1;
    end else begin
      cfg_low_edges = 0;
      cfg_high_edges++;
      if (cfg_high_edges > 3) cfg_long_reset = 1'b0;
    end
  endfunction

  initial begin
    wait (clocks_on);
    forever begin
      @(posedge clk_cfg);
      #(period_ns * 1.75);
      axi_monitor_sample();
    end
  end

  // ==========================================================================
  // Test sequences
  // ==========================================================================

  typedef logic [63:0] hex_words_t [$];

  typedef struct {
    int start_word;
    int bands_m1;
    int average_log2;
    int step;
    int commit_en;
    int matrix;
  } update_t;

  typedef update_t update_list_t [$];
  typedef int int_list_t [$];
  typedef string line_list_t [$];

  logic [31:0] matrix_image [256];
  int          loop_switch_word = -1;

  // The sequences are methods of a class because Verilator copies a module
  // task into every caller, which made the build take tens of minutes.
  class Runs;

    // ==========================================================================
    // Register access
    // ==========================================================================

    function string resp_name(logic [1:0] resp);
      return resp == OKAY ? "OKAY" : resp == SLVERR ? "SLVERR" : $sformatf("%b", resp);
    endfunction

    task write_resp(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
      logic [1:0] resp;
      axi_write(addr, data, strobe, resp, 0, 0);
      if (resp !== expected)
        fail($sformatf("write of 0x%08h to 0x%03h (wstrb %b) answered %s, expected %s",
                       data, addr, strobe, resp_name(resp), resp_name(expected)));
    endtask

    task reg_write(logic [11:0] addr, logic [31:0] data);
      write_resp(addr, data, 4'hF, OKAY);
    endtask

    task read_resp(logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected);
      logic [1:0] resp;
      axi_read(addr, data, resp, 0);
      if (resp !== expected)
        fail($sformatf("read of 0x%03h answered %s, expected %s",
                       addr, resp_name(resp), resp_name(expected)));
    endtask

    task reg_read(logic [11:0] addr, output logic [31:0] data);
      read_resp(addr, data, OKAY);
    endtask

    task reg_check(logic [11:0] addr, logic [31:0] expected, string what);
      logic [31:0] data;
      reg_read(addr, data);
      if (data !== expected)
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    endtask

    task read_status(output logic [31:0] status);
      reg_read(STATUS_ADDR, status);
      if (status[31:4] != '0) fail($sformatf("STATUS reserved bits set: 0x%08h", status));
      if ((status & (STATUS_UPDATE | STATUS_SOLVE)) == (STATUS_UPDATE | STATUS_SOLVE))
        fail($sformatf("STATUS 0x%08h shows UPDATE and SOLVE together", status));
    endtask

    task read_count(logic [11:0] addr, output int count);
      logic [31:0] data;
      reg_read(addr, data);
      if (data[31:16] != '0) fail($sformatf("0x%03h reserved bits set: 0x%08h", addr, data));
      count = int'(data[15:0]);
    endtask

    // ==========================================================================
    // Taps
    // ==========================================================================

    function logic [31:0] tap_write_value(tapset_t t, int k);
      return {6'b0, t[20*k+10 +: 10], 6'b0, t[20*k +: 10]};
    endfunction

    function logic [31:0] tap_read_value(tapset_t t, int k);
      return {{6{t[20*k+19]}}, t[20*k+10 +: 10], {6{t[20*k+9]}}, t[20*k +: 10]};
    endfunction

    function tapset_t random_taps(int limit);
      tapset_t t;
      t = '0;
      for (int k = 0; k < taps; k++) begin
        t[20*k +: 10]    = 10'(int'(bench_rand() % (2 * limit + 1)) - limit);
        t[20*k+10 +: 10] = 10'(int'(bench_rand() % (2 * limit + 1)) - limit);
      end
      return t;
    endfunction

    task read_taps(output tapset_t t);
      logic [31:0] data;
      t = '0;
      for (int k = 0; k < taps; k++) begin
        reg_read(TAP_ADDR + 12'(4 * k), data);
        if (data[15:10] != {6{data[9]}} || data[31:26] != {6{data[25]}})
          fail($sformatf("TAP_%0d reads 0x%08h, not sign-extended", k, data));
        t[20*k +: 10]    = data[9:0];
        t[20*k+10 +: 10] = data[25:16];
      end
    endtask

    task write_shadow(tapset_t t);
      for (int k = 0; k < taps; k++) reg_write(TAP_ADDR + 12'(4 * k), tap_write_value(t, k));
    endtask

    // The active taps are read back once every word formed before the change
    // has left the pipeline. The core-side process then judges the held words.
    task settle_taps(output tapset_t t);
      core_wait(2 * LATENCY);
      read_taps(t);
      resolve_taps    = t;
      resolve_request = 1'b1;
      wait (!resolve_request);
    endtask

    task commit_taps(tapset_t expected);
      tapset_t t;
      sb_hold();
      reg_write(CMD_ADDR, COMMIT);
      settle_taps(t);
      if (t !== expected)
        fail($sformatf("taps after CMD.COMMIT 0x%020h, expected 0x%020h", t, expected));
    endtask

    // Random taps from -limit to limit, written to the shadow registers and
    // committed
    task commit_random_taps(int limit, output tapset_t t);
      t = random_taps(limit);
      write_shadow(t);
      commit_taps(t);
    endtask

    task check_taps(tapset_t expected, string what);
      tapset_t t;
      read_taps(t);
      if (t !== expected) fail($sformatf("%s: taps 0x%020h, expected 0x%020h", what, t, expected));
    endtask

    // ==========================================================================
    // Receive, updates and resets
    // ==========================================================================

    task rx_set(bit enable, logic [31:0] other_bits);
      if (!enable) begin
        sb_drop_ok = 1'b1;
        reg_write(CTRL_ADDR, other_bits & ~RX_EN);
        core_wait(RX_SETTLE);
        sb_must_drop = 1'b1;
        rx_enabled   = 1'b0;
      end else begin
        sb_must_drop = 1'b0;
        if (!rx_enabled) sb_epoch++;
        reg_write(CTRL_ADDR, other_bits | RX_EN);
        core_wait(RX_SETTLE);
        sb_drop_ok = 1'b0;
        rx_enabled = 1'b1;
      end
    endtask

    function logic [31:0] config_value(int bands_m1, int average_log2, int step);
      return 32'(bands_m1) | (32'(average_log2) << 8) | (32'(step) << 16);
    endfunction

    task wait_status(logic [31:0] mask, logic [31:0] value, int max_cycles, string what);
      logic [31:0] status;
      longint      begin_cycle;
      begin_cycle = cycle;
      forever begin
        read_status(status);
        if ((status & mask) == value) break;
        if (cycle - begin_cycle > longint'(max_cycles))
          abort($sformatf("%s: STATUS 0x%08h after %0d cycles", what, status, max_cycles));
      end
    endtask

    // Polls back to back. last_r_time then holds the edge of the first read
    // response that shows the count.
    task wait_update_count(int target, int max_cycles);
      int     count;
      longint begin_cycle;
      begin_cycle = cycle;
      forever begin
        read_count(UPDATE_COUNT_ADDR, count);
        if (count == target) break;
        if (count > target) abort($sformatf("UPDATE_COUNT %0d, expected %0d", count, target));
        if (cycle - begin_cycle > longint'(max_cycles))
          abort($sformatf("UPDATE_COUNT still %0d after %0d cycles, expected %0d", count, max_cycles,
                          target));
      end
    endtask

    function int update_cycles_max(int bands_m1, int average_log2);
      return 256 * (bands_m1 + 1) * (1 << average_log2) + 3000;
    endfunction

    // Polls STATUS and UPDATE_COUNT for a while and expects no update activity
    task expect_no_update(int cycles, int count_expected, string what);
      logic [31:0] status;
      int          count;
      longint      end_cycle;
      end_cycle = cycle + longint'(cycles);
      while (cycle < end_cycle) begin
        read_status(status);
        if ((status & (STATUS_UPDATE | STATUS_SOLVE)) != '0)
          fail($sformatf("%s: STATUS 0x%08h shows an update", what, status));
        read_count(UPDATE_COUNT_ADDR, count);
        if (count != count_expected)
          fail($sformatf("%s: UPDATE_COUNT %0d, expected %0d", what, count, count_expected));
        core_wait(40);
      end
    endtask

    // Polls STATUS and UPDATE_COUNT while an update is parked, and stops at
    // the first failure
    task expect_parked(int cycles, int count_expected, string what);
      logic [31:0] status;
      int          count;
      longint      end_cycle;
      end_cycle = cycle + longint'(cycles);
      while (cycle < end_cycle) begin
        read_status(status);
        if ((status & (STATUS_UPDATE | STATUS_SOLVE)) != STATUS_UPDATE) begin
          fail($sformatf("%s: STATUS 0x%08h, expected UPDATE alone (parked)", what, status));
          return;
        end
        read_count(UPDATE_COUNT_ADDR, count);
        if (count != count_expected) begin
          fail($sformatf("%s: UPDATE_COUNT %0d, expected %0d", what, count, count_expected));
          return;
        end
        core_wait(40);
      end
    endtask

    task load_matrix(logic [31:0] words [$]);
      for (int i = 0; i < words.size(); i++) reg_write(MATRIX_ADDR + 12'(4 * i), words[i]);
    endtask

    // Matrix words 32 r + k of every tap row for the first bands
    task load_matrix_bands(int bands, bit zero);
      logic [31:0] value;
      for (int r = 0; r < 2 * taps; r++)
        for (int k = 0; k < bands; k++) begin
          value = zero ? '0 : bench_rand();
          matrix_image[32*r+k] = value;
          reg_write(MATRIX_ADDR + 12'(4 * (32 * r + k)), value);
        end
    endtask

    task read_coefficient(int j, output logic [63:0] entry);
      logic [31:0] re_part, im_part;
      reg_read(COEF_ADDR + 12'(8 * j), re_part);
      reg_read(COEF_ADDR + 12'(8 * j + 4), im_part);
      entry = {im_part, re_part};
    endtask

    task check_zero_bands(int bands, string what);
      logic [63:0] entry;
      for (int j = bands; j < 32; j++) begin
        read_coefficient(j, entry);
        if (entry != '0) fail($sformatf("%s: coefficient %0d of %0d bands is 0x%016h, not zero",
                                         what, j, bands, entry));
      end
    endtask

    // Core reset in three steps so that a test can act at each
    task core_reset_assert();
      sb_hold();

      // Words in the pipeline when the reset acts are flushed, so every word
      // from here on may be dropped, and the pin falls once older words are out.
      sb_drop_ok = 1'b1;
      core_wait(LATENCY + 2);
      cfg_align();
      rst_core_n = 1'b0;
      core_wait(6);
      sb_must_drop = 1'b1;
    endtask

    // Leaves the bench at the drive point of the first clk_cfg cycle after the
    // pin rises, so the next access starts in that cycle.
    task core_reset_release();
      cfg_align();
      rst_core_n   = 1'b1;
      sb_must_drop = !rx_enabled;
      sb_epoch++;
      axi_mark = $realtime;
    endtask

    task core_reset_settle();
      tapset_t t;
      wait_status(STATUS_CORE_RESET, '0, 200, "core reset does not end");
      settle_taps(t);
      if (t != '0) fail($sformatf("taps 0x%020h after a core reset, expected zero", t));
      sb_drop_ok = !rx_enabled;
    endtask

    task core_reset(int cfg_cycles);
      core_reset_assert();
      cfg_wait(cfg_cycles);
      core_reset_release();
      core_reset_settle();
    endtask

    // Cfg reset. It clears CTRL, so every word from here on may be dropped,
    // and every word from CFG_SETTLE clk_core cycles after the pin falls must
    // be. The pin stays low for cfg_cycles clk_cfg cycles more and rises at a
    // drive point, where the task returns, so the next access starts in the
    // first clk_cfg cycle after the pin rises.
    task cfg_reset(int cfg_cycles);
      sb_drop_ok = 1'b1;
      cfg_align();
      rst_cfg_n  = 1'b0;
      rx_enabled = 1'b0;
      core_wait(CFG_SETTLE);
      sb_must_drop = 1'b1;
      cfg_wait(cfg_cycles);
      cfg_align();
      rst_cfg_n = 1'b1;
    endtask

    // ==========================================================================
    // Start of every run
    // ==========================================================================

    task bench_init();
      logic [31:0] data;
      tapset_t     t;

      // A second run in the same simulation first lets the words in flight
      // leave with the scoreboard off
      if (sb_on) begin
        sb_on       = 1'b0;
        stream_mode = STREAM_IDLE;
        core_wait(2 * LATENCY + 16);
        tap_pending = 1'b0;
        pending.delete();
        model_taps  = '0;
      end

      rst_core_n   = 1'b0;
      rst_cfg_n    = 1'b0;
      axi_check_on = 1'b1;
      core_wait(12);
      sb_on = 1'b1;
      cfg_wait(10);
      rst_core_n = 1'b1;
      rst_cfg_n  = 1'b1;
      sb_epoch++;

      reg_read(ID_ADDR, data);
      if (data[31:8] != ID_CODE || data[7:0] < 2 || data[7:0] > 4)
        abort($sformatf("ID reads 0x%08h", data));
      taps = int'(data[7:0]);
      $display("santolina_tb: %s, TAPS %0d, clk_core %0.3f ns", test_name, taps, period_ns);

      wait_status(STATUS_CORE_RESET, '0, 200, "core reset does not end");
      reg_check(STATUS_ADDR, '0, "STATUS after reset");
      reg_check(CTRL_ADDR, '0, "CTRL after reset");
      reg_check(CONFIG_ADDR, CONFIG_RESET, "CONFIG after reset");
      reg_check(UPDATE_COUNT_ADDR, '0, "UPDATE_COUNT after reset");
      reg_check(SET_COUNT_ADDR, '0, "SET_COUNT after reset");
      read_taps(t);
      if (t != '0) fail($sformatf("taps 0x%020h after reset", t));

      // Receive is off after reset, so every word is dropped until rx_set
      sb_drop_ok   = 1'b1;
      sb_must_drop = 1'b1;
      rx_enabled   = 1'b0;
    endtask

    task bench_finish();
      tapset_t t;
      if (tap_pending) settle_taps(t);
      cfg_wait(4);
      if (aw_accepted != b_answered || w_accepted != b_answered || ar_accepted != r_answered)
        fail($sformatf("AXI requests left unanswered: aw %0d w %0d b %0d ar %0d r %0d",
                       aw_accepted, w_accepted, b_answered, ar_accepted, r_answered));
      $display("santolina_tb: %0d words checked, %0d dropped, %0d fields saturated high, %0d low",
               words_checked, words_dropped, clamp_high, clamp_low);
      if (errors == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL %0d checks failed", errors);
        $fatal(1, "santolina_tb: %0d checks failed", errors);
      end
    endtask

    // ==========================================================================
    // Case files
    // ==========================================================================

    // Every line that $fgets returns from a case file, less the comment
    // lines, which start with #
    function line_list_t read_lines(string path);
      line_list_t lines;
      int         fd;
      string      line;
      fd = $fopen(path, "r");
      if (fd == 0) abort($sformatf("cannot open %s", path));
      while (!$feof(fd)) begin
        line = "";
        void'($fgets(line, fd));
        if (line.len() < 1 || line.substr(0, 0) == "#") continue;
        lines.push_back(line);
      end
      $fclose(fd);
      return lines;
    endfunction

    // Hex files also take comment lines that start with /
    function hex_words_t read_hex(string path);
      line_list_t  lines;
      hex_words_t  words;
      logic [63:0] value;
      lines = read_lines(path);
      foreach (lines[i]) begin
        if (lines[i].substr(0, 0) == "/") continue;
        if ($sscanf(lines[i], "%h", value) == 1) words.push_back(value);
      end
      return words;
    endfunction

    function update_list_t read_updates(string path);
      line_list_t   lines;
      update_list_t updates;
      update_t      u;
      lines = read_lines(path);
      foreach (lines[i])
        if ($sscanf(lines[i], "%d %d %d %d %d %d", u.start_word, u.bands_m1, u.average_log2, u.step,
                    u.commit_en, u.matrix) == 6)
          updates.push_back(u);
      return updates;
    endfunction

    function int_list_t read_numbers(string path, int fields);
      line_list_t lines;
      int_list_t  numbers;
      int         first, second;
      lines = read_lines(path);
      foreach (lines[i]) begin
        if (fields == 1 && $sscanf(lines[i], "%d", first) == 1) numbers.push_back(first);
        if (fields == 2 && $sscanf(lines[i], "%d %d", first, second) == 2) begin
          numbers.push_back(first);
          numbers.push_back(second);
        end
      end
      return numbers;
    endfunction

    function bit file_exists(string path);
      int fd;
      fd = $fopen(path, "r");
      if (fd == 0) return 1'b0;
      $fclose(fd);
      return 1'b1;
    endfunction

    function int result_mismatches(hex_words_t expect_words, logic [63:0] coefs [32], tapset_t t);
      int count;
      count = 0;
      for (int k = 0; k < taps; k++)
        if (tap_read_value(t, k) !== expect_words[32+k][31:0]) count++;
      for (int j = 0; j < 32; j++)
        if (coefs[j] !== expect_words[j]) count++;
      return count;
    endfunction

    task load_matrix_file(string dir, int m);
      hex_words_t  words;
      logic [31:0] matrix [$];
      words = read_hex($sformatf("%s/matrix_%0d.hex", dir, m));
      if (words.size() != 256) abort($sformatf("matrix_%0d.hex holds %0d words", m, words.size()));
      foreach (words[i]) matrix.push_back(words[i][31:0]);
      load_matrix(matrix);
    endtask

    // The file stream from its first word again, with its counts cleared
    function void restart_file_stream();
      stimulus_next    = 0;
      stimulus_hold    = 32'h7FFF_FFFF;
      file_first_cycle = -1;
      file_last_cycle  = -1;
      file_first_out   = -1;
      file_words_out   = 0;
    endfunction

    // ==========================================================================
    // Case runs: workload, multiblock, bands1, saturation
    // ==========================================================================

    task test_case_run();
      string        dir;
      hex_words_t   words;
      hex_words_t   expect_words;
      update_list_t updates;
      int_list_t    gap_list;
      int           gap_word [int];
      tapset_t      t, init_taps;
      logic [63:0]  coefs [32];
      logic [31:0]  data;
      int           count, matrix_loaded, bands;
      bit           full_set_seen, loop_started;
      int           update_cycles;
      realtime      start_time, idle_start, idle_end;

      dir = {cases_dir, "/", test_name};
      words = read_hex({dir, "/stimulus.hex"});
      foreach (words[i]) stimulus.push_back(words[i][47:0]);
      updates = read_updates({dir, "/updates.txt"});
      if (stimulus.size() == 0 || updates.size() == 0) abort($sformatf("%s holds no stream or updates", dir));
      watchdog_limit = 3 * stimulus.size() + 40000;

      // Receive gaps, one an update at most
      if (file_exists({dir, "/gaps.txt"})) begin
        gap_list = read_numbers({dir, "/gaps.txt"}, 2);
        for (int i = 0; i + 1 < gap_list.size(); i += 2) gap_word[gap_list[i]] = gap_list[i+1];
        watchdog_limit += 2 * PARK_CYCLES * gap_word.num();
      end
      loop_started = test_name == "loop_commit";

      bench_init();

      // Initial taps
      words = read_hex({dir, "/taps_init.hex"});
      if (words.size() != taps) abort($sformatf("taps_init.hex holds %0d taps, ID says %0d", words.size(), taps));
      init_taps = '0;
      for (int k = 0; k < taps; k++) init_taps[20*k +: 20] = {words[k][25:16], words[k][9:0]};
      write_shadow(init_taps);
      commit_taps(init_taps);

      load_matrix_file(dir, updates[0].matrix);
      matrix_loaded = updates[0].matrix;
      reg_write(CONFIG_ADDR, config_value(updates[0].bands_m1, updates[0].average_log2, updates[0].step));
      rx_set(1'b1, updates[0].commit_en != 0 ? COMMIT_EN : '0);
      core_wait(4);
      stream_mode = STREAM_FILE;

      full_set_seen = 1'b0;
      update_cycles = 0;
      foreach (updates[u]) begin
        bands = updates[u].bands_m1 + 1;
        if (gap_word.exists(u)) stimulus_hold = gap_word[u];
        if (u > 0 && updates[u].matrix != matrix_loaded) begin
          load_matrix_file(dir, updates[u].matrix);
          matrix_loaded = updates[u].matrix;
        end

        // config_hold wrote the settings of this update during the last solve
        if (u > 0 && test_name == "config_hold") begin
          reg_check(CONFIG_ADDR, config_value(updates[u].bands_m1, updates[u].average_log2, updates[u].step),
                    $sformatf("update %0d: CONFIG written during the last solve", u));
          reg_check(CTRL_ADDR, RX_EN | (updates[u].commit_en != 0 ? COMMIT_EN : '0),
                    $sformatf("update %0d: CTRL written during the last solve", u));
        end else if (u > 0 && !(loop_started && u == 1)) begin
          reg_write(CONFIG_ADDR, config_value(updates[u].bands_m1, updates[u].average_log2, updates[u].step));
          reg_write(CTRL_ADDR, RX_EN | (updates[u].commit_en != 0 ? COMMIT_EN : '0));
        end

        if (loop_started && u == 1) begin
          if (updates[u].commit_en != 0) sb_hold();
        end else begin
          // START timed so that its W handshake falls 48 to 24 words before W0
          cfg_align();
          if (verbose)
            $display("santolina_tb: update %0d ready to start at word %0d, start word %0d", u,
                     stream_index + 2, updates[u].start_word);
          if (stream_index + 2 > updates[u].start_word - 40)
            fail($sformatf("update %0d: stream at word %0d, too late to start for word %0d",
                           u, stream_index + 2, updates[u].start_word));
          while (stream_index + 2 < updates[u].start_word - 46) cfg_wait(1);
          if (updates[u].commit_en != 0) sb_hold();
          reg_write(CMD_ADDR, START);
          start_time = last_w_time;
          if (last_w_index < updates[u].start_word - 48 || last_w_index > updates[u].start_word - 24)
            fail($sformatf("update %0d: START taken at word %0d, outside %0d to %0d", u, last_w_index,
                           updates[u].start_word - 48, updates[u].start_word - 24));
        end

        if (test_name == "rx_gap" && gap_word.exists(u)) park_and_resume(u, gap_word[u], updates[u]);
        if (test_name == "config_hold") hold_settings(u, updates, gap_word);
        if (loop_started && u == 0) begin
          wait_status(STATUS_UPDATE, STATUS_UPDATE, 400, "update 0 does not start");
          reg_write(CTRL_ADDR, RX_EN | LOOP | COMMIT_EN);
        end

        wait_update_count(u + 1, update_cycles_max(updates[u].bands_m1, updates[u].average_log2));
        if (verbose)
          $display("santolina_tb: update %0d ended at word %0d, %0d words after its last block", u,
                   stream_index, stream_index - updates[u].start_word
                   - 256 * (updates[u].bands_m1 + 1) * (1 << updates[u].average_log2) + 1);
        if (u == 0) update_cycles = int'((last_r_time - start_time) / period_ns + 0.5);

        // Loop mode stops after the update that follows by itself
        if (loop_started && u == 0) begin
          wait_status(STATUS_UPDATE, STATUS_UPDATE, 400, "no update follows update 0 in loop mode");
          reg_write(CTRL_ADDR, RX_EN | COMMIT_EN);
        end

        // Taps, then coefficients
        if (updates[u].commit_en != 0) begin
          settle_taps(t);
        end else begin
          read_taps(t);
        end
        for (int j = 0; j < 32; j++) read_coefficient(j, coefs[j]);

        if (loop_started && u == 1) begin
          check_loop_start(dir, coefs, t);
        end else begin
          expect_words = read_hex($sformatf("%s/expect_%0d.hex", dir, u));
          if (expect_words.size() != 32 + taps)
            abort($sformatf("expect_%0d.hex holds %0d lines", u, expect_words.size()));
          for (int k = 0; k < taps; k++)
            if (tap_read_value(t, k) !== expect_words[32+k][31:0])
              fail($sformatf("update %0d: TAP_%0d reads 0x%08h, expected 0x%08h", u, k,
                             tap_read_value(t, k), expect_words[32+k][31:0]));
          for (int j = 0; j < 32; j++) begin
            if (coefs[j] !== expect_words[j])
              fail($sformatf("update %0d: coefficient %0d is 0x%016h, expected 0x%016h", u, j, coefs[j],
                             expect_words[j]));
            else if (j >= bands && coefs[j] != '0)
              fail($sformatf("update %0d: coefficient %0d of %0d bands not zero", u, j, bands));
          end
        end
        if (loop_started && u == 0) begin
          if (last_old_word < 0 || first_new_word < 0)
            fail("update 0: the tap switch is not visible in the output words");
          loop_switch_word = last_old_word + 1;
          $display("santolina_tb: update 0 taps first seen between output words %0d and %0d",
                   last_old_word + 1, first_new_word);
        end
        if (bands < 32 && full_set_seen)
          $display("santolina_tb: update %0d, bands %0d to 31 read zero after a 32-band update", u, bands);
        if (bands == 32) full_set_seen = 1'b1;
        read_count(SET_COUNT_ADDR, count);
        if (count != u + 1) fail($sformatf("update %0d: SET_COUNT %0d, expected %0d", u, count, u + 1));
        if (!(loop_started && u == 0)) begin
          read_status(data);
          if (data != STATUS_SET_VALID) fail($sformatf("update %0d: STATUS 0x%08h after the update", u, data));
        end
      end

      // Rest of the stream
      while (stimulus_next < stimulus.size()) core_wait(16);
      core_wait(2 * LATENCY);
      if (file_words_out != longint'(stimulus.size()))
        fail($sformatf("%0d of %0d stream words came out", file_words_out, stimulus.size()));
      reg_check(UPDATE_COUNT_ADDR, 32'(updates.size()), "UPDATE_COUNT at the end of the stream");

      if (test_name == "saturation") begin
        $display("santolina_tb: FIR outputs at the rails: %0d high, %0d low", clamp_high, clamp_low);
        if (clamp_high + clamp_low == 0) fail("no output word reached the saturation limits");
      end

      if (test_name == "workload") begin
        // Idle segment, a loop update parked in its capture
        stream_density = 100;
        stream_mode    = STREAM_RANDOM;
        rx_set(1'b1, LOOP | COMMIT_EN);
        wait_status(STATUS_UPDATE, STATUS_UPDATE, 400, "loop update does not start before the idle segment");
        core_wait(IDLE_PARK_AFTER);
        stream_mode = STREAM_IDLE;
        rx_set(1'b0, LOOP | COMMIT_EN);
        core_wait(PARK_SETTLE);
        read_status(data);
        if (data != (STATUS_UPDATE | STATUS_SET_VALID))
          fail($sformatf("STATUS 0x%08h before the idle segment, expected the loop update parked", data));
        idle_start = $realtime;
        core_wait(3000);
        idle_end = $realtime;
        read_status(data);
        if (data != (STATUS_UPDATE | STATUS_SET_VALID))
          fail($sformatf("STATUS 0x%08h after the idle segment, expected the loop update still parked", data));
        reg_check(UPDATE_COUNT_ADDR, 32'(updates.size()), "UPDATE_COUNT after the idle segment");

        $display("FIGURE samples_per_cycle %0.3f",
                 2.0 * file_words_out / (file_last_cycle - file_first_cycle + 1));
        $display("FIGURE latency_cycles %0d", file_first_out - file_first_cycle);
        $display("FIGURE update_cycles %0d", update_cycles);
        $display("FIGURE traffic_start_ns %0.3f", file_first_time);
        $display("FIGURE idle_start_ns %0.3f", idle_start);
        $display("FIGURE idle_end_ns %0.3f", idle_end);
      end
    endtask

    // ==========================================================================
    // Case actions: rx_gap, config_hold, loop_commit
    // ==========================================================================

    // The stream stops at the gap word and the last words reach the capture
    // before receive is disabled, so the output word index equals the stream
    // index. The stream resumes RESUME_DELAY cycles after RX_EN is set again.
    task park_and_resume(int u, int gap, update_t update);
      logic [31:0] status, ctrl_bits;

      ctrl_bits = update.commit_en != 0 ? COMMIT_EN : '0;
      while (stimulus_next < gap) core_wait(1);
      core_wait(PAUSE_SETTLE);
      read_status(status);
      if ((status & STATUS_UPDATE) == '0)
        fail($sformatf("update %0d: STATUS 0x%08h at the receive gap, the update is not capturing", u, status));
      rx_set(1'b0, ctrl_bits);

      // Parked, then a START that is dropped
      expect_parked(PARK_CYCLES, u, $sformatf("update %0d, receive disabled", u));
      reg_write(CMD_ADDR, START);
      expect_parked(200, u, $sformatf("update %0d, START while parked", u));
      reg_check(SET_COUNT_ADDR, 32'(u), $sformatf("update %0d: SET_COUNT while parked", u));

      rx_set(1'b1, ctrl_bits);
      core_wait(RESUME_DELAY);
      stimulus_hold = 32'h7FFF_FFFF;
      reg_check(UPDATE_COUNT_ADDR, 32'(u), $sformatf("update %0d: UPDATE_COUNT after the resume", u));
    endtask

    function logic [31:0] other_config(update_t update);
      return config_value((update.bands_m1 + 13) % 32, (update.average_log2 + 3) % 8, (update.step + 7) % 16);
    endfunction

    // CONFIG and COMMIT_EN change during the capture, and the next settings
    // are written during the solve. The last update sees a cfg reset in its
    // solve instead, with the stream held from its last block on.
    task hold_settings(int u, update_list_t updates, int gap_word [int]);
      logic [31:0] status;
      update_t     next;

      wait_status(STATUS_UPDATE, STATUS_UPDATE, 400, $sformatf("update %0d does not start", u));
      reg_write(CONFIG_ADDR, other_config(updates[u]));
      reg_write(CTRL_ADDR, RX_EN);
      read_status(status);
      if ((status & STATUS_UPDATE) == '0)
        fail($sformatf("update %0d: capture over before the CONFIG and CTRL writes were answered", u));

      wait_status(STATUS_SOLVE, STATUS_SOLVE,
                  update_cycles_max(updates[u].bands_m1, updates[u].average_log2),
                  $sformatf("update %0d: solve does not start", u));
      if (u + 1 < updates.size()) begin
        next = updates[u+1];
        reg_write(CONFIG_ADDR, config_value(next.bands_m1, next.average_log2, next.step));
        reg_write(CTRL_ADDR, RX_EN | (next.commit_en != 0 ? COMMIT_EN : '0));
        read_status(status);
        if ((status & STATUS_SOLVE) == '0)
          fail($sformatf("update %0d: solve over before the CONFIG and CTRL writes were answered", u));
        return;
      end

      if (!gap_word.exists(u) || stimulus_next != gap_word[u])
        fail($sformatf("update %0d: stream not held at its last block for the cfg reset", u));
      cfg_reset(8);
      read_status(status);
      if ((status & STATUS_SOLVE) == '0)
        fail($sformatf("update %0d: solve over before the cfg reset ended", u));
      wait_update_count(u + 1, 2000);
      reg_check(CTRL_ADDR, '0, $sformatf("update %0d: CTRL after the cfg reset in the solve", u));
      rx_set(1'b1, '0);
      core_wait(RESUME_DELAY);
      stimulus_hold = 32'h7FFF_FFFF;
    endtask

    // The update that loop mode starts after update 0 must take its first
    // block from output words formed with the committed taps. Its results are
    // given for every candidate start word, and the match must be the first
    // 64-word boundary at or after the first new-tap word.
    task check_loop_start(string dir, logic [63:0] coefs [32], tapset_t t);
      int_list_t  starts;
      hex_words_t expect_words;
      int         matched, earliest;

      starts   = read_numbers({dir, "/starts_1.txt"}, 1);
      earliest = (loop_switch_word + 63) / 64 * 64;
      matched  = -1;
      foreach (starts[i]) begin
        expect_words = read_hex($sformatf("%s/expect_1_%0d.hex", dir, starts[i]));
        if (expect_words.size() != 32 + taps)
          abort($sformatf("expect_1_%0d.hex holds %0d lines", starts[i], expect_words.size()));
        if (result_mismatches(expect_words, coefs, t) == 0) matched = starts[i];
      end
      if (matched < 0) begin
        fail($sformatf("update 1: coefficients and taps match no first block at words %0d to %0d filtered with the committed taps (coefficient 0 is 0x%016h, taps 0x%020h)",
                       starts[0], starts[starts.size()-1], coefs[0], t));
      end else if (matched < earliest) begin
        fail($sformatf("update 1: first block at word %0d, before word %0d where the committed taps apply",
                       matched, earliest));

      // Latest start. The loop takes the next update 5 clocks after the commit
      // edge, without the transfer of a START, and the capture can take the
      // word that entered FIR stage 0 on that edge. With a valid word every
      // clock the first block therefore starts at most 63 words after the
      // first new-tap word, 69 clk_core cycles after the commit. The update
      // budget holds the same 63 cycles of boundary wait and no more.
      end else if (matched > earliest) begin
        fail($sformatf("update 1: first block at word %0d, later than word %0d, the first boundary after the commit (new taps from word %0d)",
                       matched, earliest, loop_switch_word));
      end else begin
        $display("santolina_tb: update 1 first block at word %0d, committed taps from word %0d",
                 matched, loop_switch_word);
      end
    endtask

    // ==========================================================================
    // commit_start
    // ==========================================================================

    // Taps from the case file are committed with the stream running, which
    // measures the words from the start of a CMD write to the first word with
    // the new taps. The write of COMMIT with START is then timed so that the
    // taps switch a few words after a 64-word boundary. The block at that
    // boundary would hold earlier-tap words, so the update must take the next.
    task test_commit_start(string name);
      localparam int CALIBRATE_WORD = 256;
      string        dir;
      hex_words_t   words;
      hex_words_t   expect_words;
      update_list_t updates;
      int_list_t    numbers;
      tapset_t      init_taps, new_taps, t;
      logic [63:0]  coefs [32];
      logic [31:0]  data;
      int           boundary, target, write_word, write_delay, switch_word, bands;

      dir = {cases_dir, "/", name};
      words = read_hex({dir, "/stimulus.hex"});
      updates = read_updates({dir, "/updates.txt"});
      numbers = read_numbers({dir, "/commit.txt"}, 2);
      if (words.size() == 0 || updates.size() != 1 || numbers.size() != 2)
        abort($sformatf("%s holds no stream, no single update or no commit word", dir));
      boundary = numbers[0];
      target   = numbers[1];
      bands    = updates[0].bands_m1 + 1;

      bench_init();
      watchdog_limit = cycle + 3 * words.size() + 40000;
      stimulus.delete();
      foreach (words[i]) stimulus.push_back(words[i][47:0]);
      restart_file_stream();

      words = read_hex({dir, "/taps_init.hex"});
      if (words.size() != taps) abort($sformatf("taps_init.hex holds %0d taps, ID says %0d", words.size(), taps));
      foreach (words[k]) init_taps[20*k +: 20] = {words[k][25:16], words[k][9:0]};
      words = read_hex({dir, "/taps_commit.hex"});
      if (words.size() != taps) abort($sformatf("taps_commit.hex holds %0d taps, ID says %0d", words.size(), taps));
      foreach (words[k]) new_taps[20*k +: 20] = {words[k][25:16], words[k][9:0]};

      load_matrix_file(dir, updates[0].matrix);
      reg_write(CONFIG_ADDR, config_value(updates[0].bands_m1, updates[0].average_log2, updates[0].step));
      rx_set(1'b1, updates[0].commit_en != 0 ? COMMIT_EN : '0);
      core_wait(4);
      stream_mode = STREAM_FILE;

      // Delay of a CMD write
      write_shadow(init_taps);
      cfg_align();
      while (stream_index < CALIBRATE_WORD) cfg_wait(1);
      write_word = stream_index;
      commit_taps(init_taps);
      if (first_new_word < 0) abort("the commit of taps_init.hex is not visible in the output words");
      write_delay = first_new_word - write_word;

      // COMMIT and START in one write
      write_shadow(new_taps);
      cfg_align();
      if (stream_index + write_delay > target - 2)
        abort($sformatf("stream at word %0d, too late to switch the taps at word %0d", stream_index, target));
      while (stream_index + write_delay < target) cfg_wait(1);
      sb_hold();
      reg_write(CMD_ADDR, START | COMMIT);
      settle_taps(t);
      switch_word = first_new_word;
      if (t !== new_taps)
        fail($sformatf("taps after COMMIT with START 0x%020h, expected 0x%020h", t, new_taps));
      $display("santolina_tb: %s, a CMD write takes %0d words, taps switched at word %0d, %0d after the boundary",
               name, write_delay, switch_word, switch_word - boundary);
      if (switch_word <= boundary || switch_word > boundary + 4)
        fail($sformatf("%s: taps switched at word %0d, not within 4 words after the boundary at word %0d",
                       name, switch_word, boundary));
      if (updates[0].commit_en != 0) sb_hold();

      // Bit exact against the model, whose update starts at the next boundary
      wait_update_count(1, update_cycles_max(updates[0].bands_m1, updates[0].average_log2) + 64);
      if (updates[0].commit_en != 0) settle_taps(t);
      else read_taps(t);
      for (int j = 0; j < 32; j++) read_coefficient(j, coefs[j]);
      expect_words = read_hex({dir, "/expect_0.hex"});
      if (expect_words.size() != 32 + taps)
        abort($sformatf("expect_0.hex holds %0d lines", expect_words.size()));
      if (result_mismatches(expect_words, coefs, t) != 0)
        fail($sformatf("%s: coefficients and taps differ from the model's update at word %0d, whose first block holds only words with the committed taps (coefficient 0 is 0x%016h, expected 0x%016h)",
                       name, updates[0].start_word, coefs[0], expect_words[0]));
      for (int j = bands; j < 32; j++)
        if (coefs[j] != '0) fail($sformatf("%s: coefficient %0d of %0d bands not zero", name, j, bands));
      reg_check(SET_COUNT_ADDR, 32'd1, $sformatf("%s: SET_COUNT", name));
      read_status(data);
      if (data != STATUS_SET_VALID) fail($sformatf("%s: STATUS 0x%08h after the update", name, data));

      // Rest of the stream
      while (stimulus_next < stimulus.size()) core_wait(16);
      core_wait(2 * LATENCY);
      if (file_words_out != longint'(stimulus.size()))
        fail($sformatf("%s: %0d of %0d stream words came out", name, file_words_out, stimulus.size()));
      reg_check(UPDATE_COUNT_ADDR, 32'd1, $sformatf("%s: UPDATE_COUNT at the end of the stream", name));
    endtask

    // ==========================================================================
    // commit_window
    // ==========================================================================

    // In loop mode the engine is idle for one clock between two updates and
    // starts the next one in the clock after. A COMMIT written alone, and a
    // TAP write, must be refused in every clock, the idle clock included.
    // Every trial starts from a core reset, so that update 0 and the clocks
    // after its last block repeat exactly, and writes a given number of
    // clk_core cycles after the last word of update 0 was driven.
    localparam int WINDOW_PAUSE_MIN   = 8;
    localparam int WINDOW_MARGIN      = 4;
    localparam int WINDOW_EARLIER_MAX = 7;

    string   window_dir;
    tapset_t window_old_taps;
    tapset_t window_new_taps;
    tapset_t window_probe_taps;
    int      window_first_word;
    int      window_last_word;
    int      window_delay;
    int      cfg_parity;

    function int modulo(int value, int base);
      return ((value % base) + base) % base;
    endfunction

    function tapset_t read_tap_file(string path);
      hex_words_t words;
      tapset_t    t;
      words = read_hex(path);
      if (words.size() != taps) abort($sformatf("%s holds %0d taps, ID says %0d", path, words.size(), taps));
      t = '0;
      foreach (words[k]) t[20*k +: 20] = {words[k][25:16], words[k][9:0]};
      return t;
    endfunction

    // File taps active, window taps in the shadow, and update 0 started at its
    // start word, with LOOP set during its capture when asked. The stream runs
    // from word 0 without a gap and stops after the last word of update 0.
    task window_begin(int phase, bit loop, output longint last_cycle);
      stream_mode = STREAM_IDLE;
      reg_write(CTRL_ADDR, RX_EN);
      core_reset(8);
      write_shadow(window_old_taps);
      commit_taps(window_old_taps);
      write_shadow(window_new_taps);

      // Phase 1 starts the stream one clk_core cycle later
      stimulus_next    = 0;
      stimulus_hold    = window_last_word + 1;
      file_first_cycle = -1;
      file_last_cycle  = -1;
      cfg_align();
      if (phase != 0) core_wait(1);
      stream_mode = STREAM_FILE;

      // Update 0, and LOOP during its capture
      cfg_align();
      while (stream_index + 2 < window_first_word - 46) cfg_wait(1);
      reg_write(CMD_ADDR, START);
      if (last_w_index < window_first_word - 48 || last_w_index > window_first_word - 24)
        fail($sformatf("commit_window: START taken at word %0d, outside %0d to %0d", last_w_index,
                       window_first_word - 48, window_first_word - 24));
      if (loop) reg_write(CTRL_ADDR, RX_EN | LOOP);
      last_cycle = file_first_cycle + longint'(window_last_word);
    endtask

    // The stream resumes after pause cycles without a valid word. This moves
    // the word index against the clocks of the update, which the pause does
    // not change once the last block is captured.
    task window_resume(longint last_cycle, int pause);
      if (cycle >= last_cycle + longint'(pause))
        abort($sformatf("commit_window: cycle %0d, too late for a pause of %0d after cycle %0d", cycle,
                        pause, last_cycle));
      while (cycle < last_cycle + longint'(pause)) core_wait(1);
      if (stimulus_next != window_last_word + 1 || file_last_cycle != last_cycle)
        abort($sformatf("commit_window: stream not held after word %0d in cycle %0d", window_last_word,
                        last_cycle));
      stimulus_hold = 32'h7FFF_FFFF;
    endtask

    // Update 0 in loop mode, and the clock of the write, a clk_cfg drive
    // point near last_cycle + request. The pause puts a 64-word boundary lead
    // words before the first word that a commit issued there reaches, so a
    // block started at that boundary would hold lead words filtered with the
    // earlier taps.
    task window_issue(int phase, int request, int lead, output int offset);
      longint last_cycle, issue;
      int     pause;

      window_begin(phase, 1'b1, last_cycle);
      issue = last_cycle + longint'(request);
      if (int'(issue % 2) != cfg_parity) issue++;
      offset = int'(issue - last_cycle);
      pause  = WINDOW_PAUSE_MIN + modulo(window_last_word + offset + window_delay - WINDOW_PAUSE_MIN - lead, 64);
      if (offset < pause + 16)
        abort($sformatf("commit_window: offset %0d leaves no room for a pause of %0d", offset, pause));
      window_resume(last_cycle, pause);

      cfg_align();
      while (cycle < issue) cfg_wait(1);
      if (cycle != issue) abort($sformatf("commit_window: write issued in cycle %0d, not %0d", cycle, issue));
    endtask

    // COMMIT alone
    task window_trial(int phase, int request, int lead, output int offset, output logic [1:0] resp,
                      output int switch_word);
      tapset_t t;

      window_issue(phase, request, lead, offset);
      sb_hold();
      axi_write(CMD_ADDR, COMMIT, 4'hF, resp, 0, 0);
      settle_taps(t);

      switch_word = -1;
      if (resp == OKAY) begin
        if (t !== window_new_taps)
          fail($sformatf("commit_window: taps 0x%020h after a COMMIT answered OKAY, expected 0x%020h",
                         t, window_new_taps));
        if (last_old_word < 0 || first_new_word < 0)
          fail("commit_window: the accepted commit is not visible in the output words");
        else
          switch_word = last_old_word + 1;
      end else if (resp == SLVERR) begin
        if (t !== window_old_taps)
          fail($sformatf("commit_window: taps 0x%020h after a COMMIT answered SLVERR, expected 0x%020h",
                         t, window_old_taps));
      end else begin
        fail($sformatf("commit_window: COMMIT answered %b", resp));
      end
    endtask

    // TAP_k write of a new shadow value. The shadow taps can be read back only
    // through a commit, so LOOP is cleared once update 0 has ended and the
    // loop update after it has run out. Waiting for UPDATE_COUNT 1 first makes
    // sure that the loop update has started before LOOP goes low.
    task window_tap_trial(int phase, int request, int tap, output int offset, output logic [1:0] resp);
      tapset_t t, expected;

      window_issue(phase, request, 1, offset);
      axi_write(TAP_ADDR + 12'(4 * tap), tap_write_value(window_probe_taps, tap), 4'hF, resp, 0, 0);
      settle_taps(t);
      if (t !== window_old_taps)
        fail($sformatf("commit_window: active taps 0x%020h after a TAP_%0d write answered %s, expected 0x%020h",
                       t, tap, resp_name(resp), window_old_taps));

      // Shadow taps
      expected = window_new_taps;
      if (resp == OKAY) expected[20*tap +: 20] = window_probe_taps[20*tap +: 20];
      else if (resp != SLVERR) fail($sformatf("commit_window: TAP_%0d write answered %b", tap, resp));
      wait_update_count(1, update_cycles_max(0, 0));
      reg_write(CTRL_ADDR, RX_EN);
      wait_update_count(2, update_cycles_max(0, 0));
      sb_hold();
      reg_write(CMD_ADDR, COMMIT);
      settle_taps(t);
      if (t !== expected)
        fail($sformatf("commit_window: shadow taps 0x%020h after a TAP_%0d write at offset %0d answered %s, expected 0x%020h",
                       t, tap, offset, resp_name(resp), expected));
    endtask

    // Sweep over the end of update 0, one clk_cfg cycle a trial in each
    // phase of the stream. A core write comes from the clk_cfg domain and may
    // reach the core on every second clk_core edge only, so one phase alone
    // can miss the idle clock. A COMMIT taken is reported in hit_phase,
    // hit_request and hit_offset.
    task window_sweep(bit tap_write, int low, int high, output int hits, output int hit_phase,
                      output int hit_request, output int hit_offset);
      logic [1:0] resp;
      string      what, tried, gaps;
      int         offset, switch_word;
      int         phase_low [2];
      int         phase_high [2];
      bit         covered [int];

      what        = tap_write ? "TAP_0 write" : "COMMIT";
      hits        = 0;
      hit_phase   = 0;
      hit_request = 0;
      hit_offset  = 0;
      for (int phase = 0; phase < 2; phase++) begin
        tried = "";
        phase_low[phase]  = int'(32'h7FFF_FFFF);
        phase_high[phase] = -1;
        for (int request = low; request <= high; request += 2) begin
          if (tap_write) window_tap_trial(phase, request, 0, offset, resp);
          else window_trial(phase, request, 1, offset, resp, switch_word);
          tried = {tried, $sformatf(" %0d %s", offset, resp_name(resp))};
          covered[offset] = 1'b1;
          if (offset < phase_low[phase]) phase_low[phase] = offset;
          if (offset > phase_high[phase]) phase_high[phase] = offset;
          if (resp == OKAY) begin
            hits++;
            hit_phase   = phase;
            hit_request = request;
            hit_offset  = offset;
            fail($sformatf("commit_window: %s at offset %0d (phase %0d) answered OKAY in loop mode, expected SLVERR",
                           what, offset, phase));
            if (!tap_write) window_check(offset, 1, switch_word);
          end
        end
        $display("santolina_tb: commit_window, %s, phase %0d, offset and answer:%s", what, phase, tried);
      end

      // Coverage of the idle clock, whatever the answers. The offsets
      // actually issued are checked, because the parity of a phase decides
      // which clk_core edges its write can reach.
      gaps = "";
      for (int needed = low; needed <= high; needed++)
        if (!covered.exists(needed)) gaps = {gaps, $sformatf(" %0d", needed)};
      if (gaps != "")
        fail($sformatf("commit_window: %s sweep misses offsets%s of %0d to %0d", what, gaps, low, high));
      for (int phase = 0; phase < 2; phase++)
        if (phase_low[phase] > low + 1 || phase_high[phase] < high - 1)
          fail($sformatf("commit_window: %s sweep, phase %0d swept offsets %0d to %0d, short of %0d to %0d",
                         what, phase, phase_low[phase], phase_high[phase], low, high));
    endtask

    // TAP_1 and up share the decode and running flag of TAP_0, so each is
    // tried only around the start clock of the loop update. The earlier RTL
    // answered OKAY to a write issued count_read - window_delay - 1 cycles
    // after the last word (335 with TAPS 4) and SLVERR at every other offset.
    // Requests one cycle either side reach that offset in one phase and its
    // two neighbours in the other. The UPDATE_COUNT polls place the end of an
    // update only within one read, so TAP_0 keeps the full sweep.
    task window_tap_points(int centre);
      logic [1:0] resp;
      string      tried;
      int         offset;
      bit         covered;

      for (int tap = 1; tap < taps; tap++) begin
        tried   = "";
        covered = 1'b0;
        for (int phase = 0; phase < 2; phase++)
          for (int request = centre - 1; request <= centre + 1; request += 2) begin
            window_tap_trial(phase, request, tap, offset, resp);
            tried = {tried, $sformatf(" %0d/%0d %s", offset, phase, resp_name(resp))};
            if (offset == centre) covered = 1'b1;
            if (resp == OKAY)
              fail($sformatf("commit_window: TAP_%0d write at offset %0d (phase %0d) answered OKAY in loop mode, expected SLVERR",
                             tap, offset, phase));
          end
        $display("santolina_tb: commit_window, TAP_%0d write, offset/phase and answer:%s", tap, tried);
        if (!covered)
          fail($sformatf("commit_window: TAP_%0d write never issued at offset %0d", tap, centre));
      end
    endtask

    // Diagnosis of a COMMIT that was taken. The loop update after it must take
    // its first block from the first 64-word boundary at or after the first
    // new-tap word, and a result that matches a block with earlier-tap words
    // names them.
    task window_check(int offset, int lead, int switch_word);
      string       path;
      hex_words_t  expect_words, earlier_words, one;
      logic [63:0] coefs [32];
      logic [31:0] status;
      tapset_t     t;
      int          start, boundary, size, matched;

      if (modulo(switch_word, 64) != lead)
        fail($sformatf("commit_window: new taps from word %0d, not %0d words after a 64-word boundary",
                       switch_word, lead));

      // Loop update after the commit, and no update after it
      reg_write(CTRL_ADDR, RX_EN);
      wait_update_count(2, update_cycles_max(0, 0));
      read_status(status);
      if (status != STATUS_SET_VALID)
        fail($sformatf("commit_window: STATUS 0x%08h after the loop update", status));
      read_taps(t);
      for (int j = 0; j < 32; j++) read_coefficient(j, coefs[j]);

      size  = 32 + taps;
      start = (switch_word + 63) / 64 * 64;
      path  = $sformatf("%s/expect_1_%0d.hex", window_dir, start);
      if (!file_exists(path)) abort($sformatf("commit_window: no model result %s", path));
      expect_words = read_hex(path);
      if (expect_words.size() != size) abort($sformatf("%s holds %0d lines", path, expect_words.size()));
      if (result_mismatches(expect_words, coefs, t) == 0) begin
        $display("santolina_tb: commit_window, offset %0d, new taps from word %0d, first block at word %0d",
                 offset, switch_word, start);
        return;
      end

      // Earlier-tap words at the boundary before the switch
      boundary = switch_word / 64 * 64;
      matched  = 0;
      path     = $sformatf("%s/earlier_1_%0d.hex", window_dir, boundary);
      if (file_exists(path)) begin
        earlier_words = read_hex(path);
        if (earlier_words.size() != WINDOW_EARLIER_MAX * size)
          abort($sformatf("%s holds %0d lines", path, earlier_words.size()));
        for (int count = 1; count <= WINDOW_EARLIER_MAX; count++) begin
          one.delete();
          for (int i = 0; i < size; i++) one.push_back(earlier_words[(count - 1) * size + i]);
          if (result_mismatches(one, coefs, t) == 0) matched = count;
        end
      end
      if (matched > 0)
        fail($sformatf("commit_window: COMMIT at offset %0d, new taps from word %0d, first block at word %0d holds words %0d to %0d filtered with the earlier taps (coefficient 0 is 0x%016h, expected 0x%016h with the block at word %0d)",
                       offset, switch_word, boundary, boundary, boundary + matched - 1, coefs[0],
                       expect_words[0], start));
      else
        fail($sformatf("commit_window: COMMIT at offset %0d, new taps from word %0d, coefficients and taps differ from the model's update at word %0d (coefficient 0 is 0x%016h, expected 0x%016h, taps 0x%020h)",
                       offset, switch_word, start, coefs[0], expect_words[0], t));
    endtask

    task test_commit_window(string name);
      hex_words_t   words;
      hex_words_t   expect_words;
      update_list_t updates;
      logic [63:0]  coefs [32];
      logic [1:0]   resp;
      tapset_t      t;
      longint       last_cycle;
      int           count, zero_read, count_read, word, low, high, switch_word;
      int           hits, hit_phase, hit_request, hit_offset, repeat_offset;
      int           tap_hits, tap_phase, tap_request, tap_offset;

      window_dir = {cases_dir, "/", name};
      words   = read_hex({window_dir, "/stimulus.hex"});
      updates = read_updates({window_dir, "/updates.txt"});
      if (words.size() == 0 || updates.size() != 2 || updates[0].commit_en != 0 || updates[1].commit_en != 0)
        abort($sformatf("%s holds no stream or not two updates without COMMIT_EN", window_dir));
      window_first_word = updates[0].start_word;
      window_last_word  = window_first_word + 256 * (updates[0].bands_m1 + 1) * (1 << updates[0].average_log2) - 1;

      bench_init();
      watchdog_limit = cycle + 200000;
      stimulus.delete();
      foreach (words[i]) stimulus.push_back(words[i][47:0]);
      window_old_taps = read_tap_file({window_dir, "/taps_init.hex"});
      window_new_taps = read_tap_file({window_dir, "/taps_window.hex"});
      window_probe_taps = window_new_taps;
      for (int k = 0; k < taps; k++) window_probe_taps[20*k +: 20] = ~window_new_taps[20*k +: 20];
      reg_write(CONFIG_ADDR, config_value(updates[0].bands_m1, updates[0].average_log2, updates[0].step));
      rx_set(1'b1, '0);
      cfg_align();
      cfg_parity = int'(cycle % 2);

      // Update 0 alone, and the clocks from its last word to the first
      // UPDATE_COUNT read that shows its end
      window_begin(0, 1'b0, last_cycle);
      window_resume(last_cycle, WINDOW_PAUSE_MIN);
      zero_read = -1;
      forever begin
        read_count(UPDATE_COUNT_ADDR, count);
        if (count != 0) break;
        zero_read = int'(cycle - last_cycle);
        if (zero_read > update_cycles_max(0, 0)) abort("commit_window: update 0 does not end");
      end
      count_read = int'(cycle - last_cycle);
      if (count != 1 || zero_read < 0) abort($sformatf("commit_window: UPDATE_COUNT %0d at the first poll after update 0", count));
      read_taps(t);
      for (int j = 0; j < 32; j++) read_coefficient(j, coefs[j]);
      expect_words = read_hex({window_dir, "/expect_0.hex"});
      if (expect_words.size() != 32 + taps) abort($sformatf("expect_0.hex holds %0d lines", expect_words.size()));
      if (result_mismatches(expect_words, coefs, t) != 0)
        fail($sformatf("commit_window: update 0 differs from the model (coefficient 0 is 0x%016h, expected 0x%016h)",
                       coefs[0], expect_words[0]));

      // Words from the start of a COMMIT write to the first new-tap word
      cfg_align();
      word = stream_index;
      sb_hold();
      reg_write(CMD_ADDR, COMMIT);
      settle_taps(t);
      if (t !== window_new_taps || last_old_word < 0 || first_new_word < 0)
        abort("commit_window: the commit of taps_window.hex is not visible in the output words");
      window_delay = last_old_word + 1 - word;
      $display("santolina_tb: commit_window, UPDATE_COUNT moved %0d to %0d cycles after the last word of update 0, a COMMIT write takes %0d words",
               zero_read, count_read, window_delay);

      // COMMIT and TAP sweeps over the end of update 0
      low  = zero_read - window_delay - WINDOW_MARGIN;
      high = count_read - window_delay + WINDOW_MARGIN;
      window_sweep(1'b0, low, high, hits, hit_phase, hit_request, hit_offset);
      window_sweep(1'b1, low, high, tap_hits, tap_phase, tap_request, tap_offset);
      window_tap_points(count_read - window_delay - 1);

      // A taken COMMIT again, boundary 0 and 2 to 7 words before the first
      // new-tap word
      if (hits > 0) begin
        for (int lead = 0; lead <= WINDOW_EARLIER_MAX; lead++) begin
          if (lead == 1) continue;
          window_trial(hit_phase, hit_request, lead, repeat_offset, resp, switch_word);
          if (resp != OKAY || repeat_offset != hit_offset)
            fail($sformatf("commit_window: COMMIT at offset %0d answered %s on the repeat", repeat_offset,
                           resp_name(resp)));
          else
            window_check(repeat_offset, lead, switch_word);
        end
      end

      stream_mode = STREAM_IDLE;
      reg_write(CTRL_ADDR, RX_EN);
      core_wait(2 * LATENCY);
    endtask

    // ==========================================================================
    // reset_core
    // ==========================================================================

    task test_reset_core();
      logic [31:0] data, status;
      logic [63:0] entry;
      logic [1:0]  resp;
      tapset_t     t, t_before, expected;
      int          count, in_reset;

      watchdog_limit = 40000;
      bench_init();
      stream_density = 90;
      stream_mode    = STREAM_RANDOM;
      load_matrix_bands(4, 1'b0);
      reg_write(CONFIG_ADDR, config_value(3, 0, 4));
      rx_set(1'b1, COMMIT_EN);
      commit_random_taps(100, t);

      // A first update fills coefficient set 0
      sb_hold();
      reg_write(CMD_ADDR, START);
      wait_update_count(1, update_cycles_max(3, 0));
      settle_taps(t);
      reg_check(SET_COUNT_ADDR, 32'd1, "SET_COUNT after the first update");
      check_zero_bands(4, "first update");

      // Three tap writes and three CMD writes, then a reset in mid-update
      commit_random_taps(150, t);
      commit_taps(t);
      sb_hold();
      reg_write(CMD_ADDR, START);
      wait_status(STATUS_UPDATE, STATUS_UPDATE, 400, "update does not start");
      core_wait(300);

      core_reset_assert();
      wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, 100, "STATUS.CORE_RESET does not rise");
      read_resp(TAP_ADDR, data, SLVERR);
      write_resp(CMD_ADDR, START, 4'hF, SLVERR);
      read_resp(MATRIX_ADDR, data, SLVERR);
      read_resp(COEF_ADDR, data, SLVERR);
      write_resp(TAP_ADDR + 12'h4, 32'h0001_0001, 4'hF, SLVERR);
      cfg_wait(2);

      // START in the first clk_cfg cycle after the pin rises
      core_reset_release();
      axi_write(CMD_ADDR, START, 4'hF, resp, 0, 0);
      $display("santolina_tb: START right after the core reset answered %s", resp_name(resp));
      if (resp != OKAY && resp != SLVERR) fail($sformatf("START after reset answered %b", resp));
      core_reset_settle();
      if (resp == OKAY) sb_hold();

      read_count(SET_COUNT_ADDR, count);
      if (count != 0) fail($sformatf("SET_COUNT %0d after a core reset", count));
      read_status(status);
      if ((status & (STATUS_SET_VALID | STATUS_SOLVE | STATUS_CORE_RESET)) != '0)
        fail($sformatf("STATUS 0x%08h after a core reset", status));
      if (resp != OKAY && (status & STATUS_UPDATE) != '0)
        fail("an update runs although START was refused");
      reg_check(CTRL_ADDR, RX_EN | COMMIT_EN, "CTRL kept through a core reset");
      reg_check(CONFIG_ADDR, config_value(3, 0, 4), "CONFIG kept through a core reset");
      for (int j = 0; j < 4; j++) begin
        read_coefficient(j, entry);
        if (entry != '0) fail($sformatf("coefficient %0d is 0x%016h after a core reset", j, entry));
      end

      if (resp == OKAY) begin
        wait_update_count(1, update_cycles_max(3, 0));
        settle_taps(t);
        reg_check(SET_COUNT_ADDR, 32'd1, "SET_COUNT after the update started at reset");
        expect_no_update(1500, 1, "after the update started at reset");
      end else begin
        expect_no_update(1500, 0, "after a refused START");
      end

      // Three tap writes, a reset in mid-traffic, and a tap write in the first
      // clk_cfg cycle after it. The commit then shows whether that write took.
      t_before = random_taps(200);
      write_shadow(t_before);
      core_reset_assert();
      cfg_wait(6);
      core_reset_release();
      data = tap_write_value(random_taps(200), 0);
      axi_write(TAP_ADDR, data, 4'hF, resp, 0, 0);
      $display("santolina_tb: TAP_0 write right after the core reset answered %s", resp_name(resp));
      core_reset_settle();
      core_wait(200);
      check_taps('0, "taps before any commit after the reset");
      expected = '0;
      if (resp == OKAY) expected[19:0] = {data[25:16], data[9:0]};
      else if (resp != SLVERR) fail($sformatf("TAP_0 write after reset answered %b", resp));
      commit_taps(expected);
      expect_no_update(800, 0, "after the tap write at reset");

      // Core reset while receive is disabled
      rx_set(1'b0, COMMIT_EN);
      core_wait(50);
      core_reset(8);
      core_wait(300);
      reg_check(CTRL_ADDR, COMMIT_EN, "CTRL kept through a core reset");
      rx_set(1'b1, COMMIT_EN);
      core_wait(300);

      // Status and counts during a core reset and in the first clk_cfg cycle
      // after the pin rises, with counts of one update before it
      read_count(UPDATE_COUNT_ADDR, count);
      sb_hold();
      reg_write(CMD_ADDR, START);
      wait_update_count(count + 1, update_cycles_max(3, 0));
      settle_taps(t);
      read_count(SET_COUNT_ADDR, count);
      read_coefficient(0, entry);
      if (count == 0 || entry[63:32] == '0)
        fail("SET_COUNT or c_0.im zero after an update, so the reads below prove nothing");
      core_reset_assert();
      cfg_wait(4);
      check_core_status("during a core reset", 1'b1);
      core_reset_release();
      check_core_status("in the first clk_cfg cycle after a core reset", 1'b0);
      core_reset_settle();
      reg_check(STATUS_ADDR, '0, "STATUS once a core reset has ended");
      reg_check(UPDATE_COUNT_ADDR, '0, "UPDATE_COUNT once a core reset has ended");
      reg_check(SET_COUNT_ADDR, '0, "SET_COUNT once a core reset has ended");

      // A STATUS read whose sample falls one clk_core cycle later each time
      // against the start of a core reset. Once CORE_RESET shows, nothing of
      // the core state may show beside it.
      reg_write(CONFIG_ADDR, config_value(0, 0, 4));
      in_reset = 0;
      for (int shift = 0; shift < 8; shift++) begin
        sb_hold();
        reg_write(CMD_ADDR, START);
        wait_update_count(1, update_cycles_max(0, 0));
        settle_taps(t);
        sb_hold();
        sb_drop_ok = 1'b1;
        core_wait(LATENCY + 2);
        cfg_align();
        fork
          axi_read(STATUS_ADDR, data, resp, 0);
          begin
            #(period_ns * shift);
            rst_core_n = 1'b0;
          end
        join
        core_wait(6);
        sb_must_drop = 1'b1;
        if (verbose)
          $display("santolina_tb: reset %0d clk_core cycles into a STATUS read, which answered %s 0x%08h", shift,
                   resp_name(resp), data);
        if (resp != OKAY || (data != STATUS_SET_VALID && data != STATUS_CORE_RESET))
          fail($sformatf("STATUS read at the start of a core reset (pin low %0d clk_core cycles into the read) answered %s 0x%08h, expected OKAY with 0x%08h or 0x%08h",
                         shift, resp_name(resp), data, STATUS_SET_VALID, STATUS_CORE_RESET));
        if (data == STATUS_CORE_RESET) in_reset++;
        cfg_wait(4);
        core_reset_release();

        // A core access right after the first STATUS read without CORE_RESET
        do read_status(status);
        while ((status & STATUS_CORE_RESET) != '0);
        read_resp(TAP_ADDR, data, OKAY);
        core_reset_settle();
      end
      if (in_reset == 0 || in_reset == 8)
        fail($sformatf("%0d of 8 STATUS reads at the start of a core reset show it, so the sweep missed its start",
                       in_reset));
      bench_finish();
    endtask

    // STATUS, UPDATE_COUNT, SET_COUNT and COEF_IM answer OKAY at any time.
    // While the internal core reset is asserted STATUS shows CORE_RESET alone
    // and the others read zero. The reset ends some clk_core cycles after the
    // pin rises, so a read just after it may still find it asserted, and
    // after it the counts start again from zero.
    task check_core_status(string when, bit in_reset);
      logic [31:0] data [4];
      logic [1:0]  resp [4];
      logic [31:0] status_mask;
      status_mask = in_reset ? 32'hFFFF_FFFF : ~STATUS_CORE_RESET;
      axi_read(STATUS_ADDR, data[0], resp[0], 0);
      axi_read(UPDATE_COUNT_ADDR, data[1], resp[1], 0);
      axi_read(SET_COUNT_ADDR, data[2], resp[2], 0);
      axi_read(COEF_ADDR + 12'h4, data[3], resp[3], 0);
      $display("santolina_tb: %s STATUS %s 0x%08h, UPDATE_COUNT %s 0x%08h, SET_COUNT %s 0x%08h, COEF_IM_0 %s 0x%08h",
               when, resp_name(resp[0]), data[0], resp_name(resp[1]), data[1], resp_name(resp[2]), data[2],
               resp_name(resp[3]), data[3]);
      if (resp[0] != OKAY || (data[0] & status_mask) != (STATUS_CORE_RESET & status_mask))
        fail($sformatf("STATUS read %s answered %s 0x%08h, expected OKAY 0x%08h", when, resp_name(resp[0]),
                       data[0], STATUS_CORE_RESET & status_mask));
      if (resp[1] != OKAY || data[1] != '0)
        fail($sformatf("UPDATE_COUNT read %s answered %s 0x%08h, expected OKAY zero", when,
                       resp_name(resp[1]), data[1]));
      if (resp[2] != OKAY || data[2] != '0)
        fail($sformatf("SET_COUNT read %s answered %s 0x%08h, expected OKAY zero", when,
                       resp_name(resp[2]), data[2]));
      if (resp[3] != OKAY || data[3] != '0)
        fail($sformatf("COEF_IM_0 read %s answered %s 0x%08h, expected OKAY zero", when,
                       resp_name(resp[3]), data[3]));
    endtask

    // ==========================================================================
    // reset_cfg
    // ==========================================================================

    task test_reset_cfg();
      logic [31:0] data;
      logic [63:0] entry;
      logic [1:0]  resp;
      tapset_t     t, t_solved, t_shadow;

      watchdog_limit = 30000;
      bench_init();
      stream_density = 95;
      stream_mode    = STREAM_RANDOM;
      load_matrix_bands(8, 1'b0);
      rx_set(1'b1, COMMIT_EN);
      commit_random_taps(100, t);

      // One update so that counts, taps and a coefficient set exist
      reg_write(CONFIG_ADDR, config_value(7, 0, 5));
      sb_hold();
      reg_write(CMD_ADDR, START);
      wait_update_count(1, update_cycles_max(7, 0));
      settle_taps(t_solved);

      // The holding register keeps c_1 until the cfg reset clears it
      read_coefficient(1, entry);
      if (entry[63:32] == '0) fail("c_1.im is zero, so the holding register check below proves nothing");

      // Registers away from their reset values, three tap writes and three
      // CMD writes, then the cfg reset in mid-traffic
      reg_write(CONFIG_ADDR, config_value(1, 1, 3));
      reg_write(CTRL_ADDR, RX_EN | COMMIT_EN);
      t_shadow = random_taps(300);
      write_shadow(t_shadow);
      reg_write(CMD_ADDR, '0);
      cfg_reset(8);

      // Read in the first clk_cfg cycle after the pin rises
      axi_read(CTRL_ADDR, data, resp, 0);
      if (resp != OKAY || data != '0)
        fail($sformatf("CTRL read at the end of the cfg reset: %s 0x%08h", resp_name(resp), data));

      reg_check(CONFIG_ADDR, CONFIG_RESET, "CONFIG after a cfg reset");
      reg_check(COEF_ADDR + 12'h4, '0, "COEF_IM holding register after a cfg reset");
      reg_check(UPDATE_COUNT_ADDR, 32'd1, "UPDATE_COUNT kept through a cfg reset");
      reg_check(SET_COUNT_ADDR, 32'd1, "SET_COUNT kept through a cfg reset");
      check_taps(t_solved, "taps kept through a cfg reset");
      read_status(data);
      if (data != STATUS_SET_VALID) fail($sformatf("STATUS 0x%08h after a cfg reset", data));

      // No phantom start or commit once receive is back
      rx_set(1'b1, '0);
      expect_no_update(1500, 1, "after the cfg reset");
      check_taps(t_solved, "taps after the cfg reset with receive on");
      commit_taps(t_shadow);

      // A solve that has started completes through a cfg reset
      reg_write(CONFIG_ADDR, config_value(7, 0, 5));
      reg_write(CTRL_ADDR, RX_EN | COMMIT_EN);
      sb_hold();
      reg_write(CMD_ADDR, START);
      wait_status(STATUS_SOLVE, STATUS_SOLVE, update_cycles_max(7, 0), "solve does not start");
      cfg_reset(4);
      wait_update_count(2, 2000);
      settle_taps(t);
      if (t == t_shadow) fail("taps unchanged by the solve that ran through a cfg reset");
      reg_check(SET_COUNT_ADDR, 32'd2, "SET_COUNT after the solve through a cfg reset");
      rx_set(1'b1, '0);
      expect_no_update(600, 2, "after the second cfg reset");
      bench_finish();
    endtask

    // ==========================================================================
    // rx_toggle
    // ==========================================================================

    task test_rx_toggle();
      logic [31:0] status;
      tapset_t     t, t_before;

      watchdog_limit = 30000;
      bench_init();
      stream_density = 100;
      stream_mode    = STREAM_RANDOM;
      load_matrix_bands(8, 1'b0);
      rx_set(1'b1, '0);
      commit_random_taps(200, t);
      core_wait(200);

      // Continuous traffic
      rx_set(1'b0, '0);
      core_wait(40);
      rx_set(1'b1, '0);
      core_wait(200);

      // Traffic with gaps
      stream_density = 60;
      rx_set(1'b0, '0);
      core_wait(100);
      rx_set(1'b1, '0);
      core_wait(200);

      // No traffic while receive is off: the first word after it still has to
      // see an empty delay line.
      stream_density = 100;
      core_wait(50);
      stream_mode = STREAM_IDLE;
      core_wait(20);
      rx_set(1'b0, '0);
      core_wait(30);
      rx_set(1'b1, '0);
      core_wait(10);
      stream_mode = STREAM_RANDOM;
      core_wait(200);

      // Off and on back to back
      sb_drop_ok = 1'b1;
      reg_write(CTRL_ADDR, '0);
      sb_must_drop = 1'b0;
      sb_epoch++;
      reg_write(CTRL_ADDR, RX_EN);
      core_wait(RX_SETTLE);
      sb_drop_ok = 1'b0;
      core_wait(200);

      // Receive disabled during a solve: the solve completes and commits
      reg_write(CONFIG_ADDR, config_value(7, 0, 4));
      reg_write(CTRL_ADDR, RX_EN | COMMIT_EN);
      t_before = t;
      sb_hold();
      reg_write(CMD_ADDR, START);
      wait_status(STATUS_SOLVE, STATUS_SOLVE, update_cycles_max(7, 0), "solve does not start");
      sb_drop_ok = 1'b1;
      reg_write(CTRL_ADDR, COMMIT_EN);
      read_status(status);
      if ((status & STATUS_SOLVE) == '0)
        fail("solve ended before receive was disabled");
      reg_check(MATRIX_ADDR + 12'(4 * (32 + 3)), matrix_image[32+3], "MATRIX_35 read during a solve");
      core_wait(12);
      sb_must_drop = 1'b1;
      rx_enabled   = 1'b0;
      wait_update_count(1, 2000);
      settle_taps(t);
      if (t == t_before) fail("taps unchanged by a solve that ran with receive disabled");
      reg_check(SET_COUNT_ADDR, 32'd1, "SET_COUNT after the solve with receive disabled");

      // Receive disabled during capture: the update parks, a START is
      // dropped, and RX_EN set again resumes it to its commit
      rx_set(1'b1, COMMIT_EN);
      core_wait(100);
      t_before = t;
      sb_hold();
      reg_write(CMD_ADDR, START);
      wait_status(STATUS_UPDATE, STATUS_UPDATE, 400, "update does not start");
      core_wait(600);
      rx_set(1'b0, COMMIT_EN);
      expect_parked(PARK_CYCLES, 1, "receive disabled in the capture");
      reg_write(CMD_ADDR, START);
      expect_parked(300, 1, "START while parked");
      reg_check(SET_COUNT_ADDR, 32'd1, "SET_COUNT while parked");
      check_taps(t_before, "taps while parked");
      rx_set(1'b1, COMMIT_EN);
      wait_update_count(2, update_cycles_max(7, 0));
      settle_taps(t);
      if (t == t_before) fail("taps unchanged by the resumed update");
      reg_check(SET_COUNT_ADDR, 32'd2, "SET_COUNT after the resumed update");
      expect_no_update(1000, 2, "after the resumed update, START while parked");

      // A cfg reset parks the update like any receive disable
      core_wait(100);
      t_before = t;
      sb_hold();
      reg_write(CMD_ADDR, START);
      wait_status(STATUS_UPDATE, STATUS_UPDATE, 400, "update does not start");
      core_wait(400);
      cfg_reset(4);
      reg_check(CTRL_ADDR, '0, "CTRL after a cfg reset in the capture");
      expect_parked(1000, 2, "cfg reset in the capture");
      rx_set(1'b1, COMMIT_EN);
      wait_update_count(3, update_cycles_max(7, 0));
      settle_taps(t);
      if (t == t_before) fail("taps unchanged by the update resumed after a cfg reset");
      reg_check(SET_COUNT_ADDR, 32'd3, "SET_COUNT after the update resumed after a cfg reset");

      // A core reset ends a parked update
      reg_write(CMD_ADDR, START);
      wait_status(STATUS_UPDATE, STATUS_UPDATE, 400, "update does not start");
      core_wait(400);
      rx_set(1'b0, COMMIT_EN);
      expect_parked(300, 3, "receive disabled before a core reset");
      core_reset(8);
      reg_check(UPDATE_COUNT_ADDR, '0, "UPDATE_COUNT after a core reset in a parked update");
      rx_set(1'b1, COMMIT_EN);
      expect_no_update(1000, 0, "receive enabled after a core reset ended the parked update");
      core_wait(200);
      bench_finish();
    endtask

    // ==========================================================================
    // memories
    // ==========================================================================

    // Reads SET_COUNT back to back until it differs from set_before, and
    // aborts with the message after max_reads reads that show no change
    task wait_set_change(int set_before, int max_reads, string message, output int set_after);
      int reads;
      reads = 0;
      do begin
        read_count(SET_COUNT_ADDR, set_after);
        reads++;
        if (reads > max_reads) abort(message);
      end while (set_after == set_before);
    endtask

    task test_memories();
      logic [31:0] data, status;
      logic [63:0] entry, snapshot [32];
      logic [63:0] set_pair [int];
      logic [63:0] straddle_pair [$];
      int          straddle_from [$];
      int          straddle_to [$];
      tapset_t     t, t_before;
      int          set_before, set_after, count, pairs_clean, overlaps, solves;
      longint      poll_limit;
      bit          found, known;

      watchdog_limit = 100000;
      bench_init();

      // Coefficient window before any set
      for (int j = 0; j < 32; j++) begin
        read_coefficient(j, entry);
        if (entry != '0) fail($sformatf("coefficient %0d is 0x%016h before any set", j, entry));
      end

      // Matrix load and readback with receive, sweep and solve idle. Rows of
      // the first 12 bands are zero for the solve test further down.
      for (int i = 0; i < 256; i++) begin
        matrix_image[i] = (i < 64 * taps && i % 32 < 12) ? '0 : bench_rand();
        reg_write(MATRIX_ADDR + 12'(4 * i), matrix_image[i]);
      end
      for (int i = 0; i < 256; i++) begin
        reg_read(MATRIX_ADDR + 12'(4 * i), data);
        if (data !== matrix_image[i]) fail($sformatf("MATRIX_%0d reads 0x%08h, expected 0x%08h", i, data, matrix_image[i]));
      end

      // One update, then the coefficients read with receive on and off
      stream_density = 90;
      stream_mode    = STREAM_RANDOM;
      commit_random_taps(100, t);
      reg_write(CONFIG_ADDR, config_value(3, 0, 0));
      rx_set(1'b1, COMMIT_EN);
      sb_hold();
      reg_write(CMD_ADDR, START);
      wait_update_count(1, update_cycles_max(3, 0));
      settle_taps(t_before);
      if (t_before != t) fail("taps changed by an update with a zero matrix");
      for (int j = 0; j < 32; j++) read_coefficient(j, snapshot[j]);
      for (int j = 4; j < 32; j++)
        if (snapshot[j] != '0) fail($sformatf("coefficient %0d of 4 bands is 0x%016h", j, snapshot[j]));
      if (snapshot[0] == '0 && snapshot[1] == '0) fail("coefficients 0 and 1 both zero on random traffic");
      rx_set(1'b0, '0);
      core_wait(40);
      for (int j = 0; j < 32; j++) begin
        read_coefficient(j, entry);
        if (entry !== snapshot[j])
          fail($sformatf("coefficient %0d reads 0x%016h when idle, 0x%016h before", j, entry, snapshot[j]));
      end
      reg_read(COEF_ADDR + 12'(8 * 2), data);
      reg_check(COEF_ADDR + 12'(8 * 17 + 4), snapshot[2][63:32], "COEF_IM_17 after COEF_RE_2");
      reg_check(MATRIX_ADDR + 12'(4 * 200), matrix_image[200], "MATRIX_200 when idle");

      // Readback across set flips in loop mode at one band
      reg_write(CONFIG_ADDR, config_value(0, 0, 0));
      rx_set(1'b1, LOOP);
      pairs_clean = 0;
      for (int pass = 0; pass < 24; pass++) begin
        read_count(SET_COUNT_ADDR, set_before);
        reg_read(COEF_ADDR, data);
        entry[31:0] = data;

        // Every other pass waits for a set change between the two halves
        if (pass % 2 == 1) wait_set_change(set_before, 400, "SET_COUNT does not move in loop mode", set_after);

        reg_read(COEF_ADDR + 12'h4, data);
        entry[63:32] = data;
        read_count(SET_COUNT_ADDR, set_after);
        if (set_after == set_before) begin
          if (set_pair.exists(set_before) && set_pair[set_before] !== entry)
            fail($sformatf("set %0d read twice as 0x%016h and 0x%016h", set_before, set_pair[set_before], entry));
          set_pair[set_before] = entry;
          pairs_clean++;
        end else begin
          straddle_pair.push_back(entry);
          straddle_from.push_back(set_before);
          straddle_to.push_back(set_after);
        end
      end
      rx_set(1'b1, '0);
      wait_status(STATUS_UPDATE | STATUS_SOLVE, '0, 2000, "loop mode does not stop");
      foreach (straddle_pair[i]) begin
        found = 1'b0;
        known = 1'b0;
        for (int s = straddle_from[i]; s <= straddle_to[i]; s++)
          if (set_pair.exists(s)) begin
            known = 1'b1;
            if (set_pair[s] === straddle_pair[i]) found = 1'b1;
          end
        if (known && !found)
          fail($sformatf("pair 0x%016h read across sets %0d to %0d matches neither set",
                         straddle_pair[i], straddle_from[i], straddle_to[i]));
      end
      $display("santolina_tb: loop readback, %0d clean pairs, %0d across a set change",
               pairs_clean, straddle_pair.size());
      if (straddle_pair.size() < 4 || set_pair.num() < 4) fail("too few set changes seen in loop mode");

      // Loop mode runs one update at a time, so STATUS never shows a
      // capture beside a solve
      reg_write(CONFIG_ADDR, config_value(7, 0, 0));
      rx_set(1'b1, LOOP);
      wait_status(STATUS_UPDATE, STATUS_UPDATE, 400, "loop update does not start");
      read_count(SET_COUNT_ADDR, set_before);
      overlaps   = 0;
      solves     = 0;
      poll_limit = cycle + 4 * longint'(update_cycles_max(7, 0));
      do begin
        read_status(status);
        if ((status & (STATUS_UPDATE | STATUS_SOLVE)) == (STATUS_UPDATE | STATUS_SOLVE)) overlaps++;
        if ((status & (STATUS_UPDATE | STATUS_SOLVE)) == STATUS_SOLVE) solves++;
        read_count(SET_COUNT_ADDR, set_after);
        if (cycle > poll_limit) abort("8-band loop updates do not end");
      end while (set_after < set_before + 3);
      $display("santolina_tb: loop mode, %0d STATUS reads with a solve alone, %0d with a capture beside it",
               solves, overlaps);
      if (overlaps != 0)
        fail($sformatf("loop mode: %0d STATUS reads show the next update capturing during a solve", overlaps));
      if (solves == 0) fail("loop mode: no STATUS read shows a solve alone");

      // A CONFIG write in a loop update applies from the next update
      wait_status(STATUS_UPDATE, STATUS_UPDATE, 400, "loop update does not start");
      read_count(SET_COUNT_ADDR, set_before);
      reg_write(CONFIG_ADDR, config_value(0, 0, 0));
      wait_set_change(set_before, 1000, "8-band loop update does not end", set_after);
      for (int j = 0; j < 9; j++) read_coefficient(j, snapshot[j]);
      read_count(SET_COUNT_ADDR, count);
      if (count != set_after) fail("bench too slow: set changed during the 8-band readback");
      for (int j = 0; j < 8; j++)
        if (snapshot[j][31:0] == '0 || snapshot[j][63:32] == '0)
          fail($sformatf("coefficient %0d of the 8-band set is 0x%016h", j, snapshot[j]));
      if (snapshot[8] != '0) fail($sformatf("coefficient 8 of the 8-band set is 0x%016h", snapshot[8]));
      rx_set(1'b1, '0);
      wait_status(STATUS_UPDATE | STATUS_SOLVE, '0, 2000, "loop mode does not stop");
      read_count(SET_COUNT_ADDR, count);
      if (count != set_after + 1) fail($sformatf("SET_COUNT %0d after the loop, expected %0d", count, set_after + 1));
      check_zero_bands(1, "1-band update that followed in loop mode");

      // START during an update is dropped, and a matrix write during the solve
      // waits for its end: the solve sees the zero rows throughout.
      read_count(UPDATE_COUNT_ADDR, set_before);
      read_taps(t_before);
      reg_write(CONFIG_ADDR, config_value(11, 0, 0));
      reg_write(CTRL_ADDR, RX_EN | COMMIT_EN);
      sb_hold();
      reg_write(CMD_ADDR, START);
      wait_status(STATUS_UPDATE, STATUS_UPDATE, 400, "update does not start");
      core_wait(200);
      reg_write(CMD_ADDR, START);
      read_status(status);
      if ((status & STATUS_UPDATE) == '0) fail("update ended before the second START");
      wait_status(STATUS_SOLVE, STATUS_SOLVE, update_cycles_max(11, 0), "solve does not start");
      reg_write(MATRIX_ADDR + 12'(4 * 11), 32'h7FFF_7FFF);
      reg_read(MATRIX_ADDR + 12'(4 * (32 + 11)), data);
      if (data !== matrix_image[32+11]) fail($sformatf("MATRIX_43 read after a solve: 0x%08h", data));
      wait_update_count(set_before + 1, 2000);
      settle_taps(t);
      if (t != t_before) fail("taps changed: the matrix write did not wait for the solve");
      reg_check(MATRIX_ADDR + 12'(4 * 11), 32'h7FFF_7FFF, "MATRIX_11 after the solve");
      expect_no_update(1200, set_before + 1, "after a START during an update");

      // START during a solve is dropped
      reg_write(CTRL_ADDR, RX_EN);
      reg_write(CMD_ADDR, START);
      wait_status(STATUS_SOLVE, STATUS_SOLVE, update_cycles_max(11, 0), "solve does not start");
      reg_write(CMD_ADDR, START);
      read_status(status);
      if ((status & STATUS_SOLVE) == '0) fail("solve over before START was answered");
      wait_update_count(set_before + 2, 2000);
      expect_no_update(1200, set_before + 2, "after a START during a solve");
    endtask

    // ==========================================================================
    // solve_access
    // ==========================================================================

    // Taps that the solver forms from a coefficient set and matrix_image
    function tapset_t solved_taps(tapset_t old, logic [63:0] coefs [32], int step);
      tapset_t result;
      longint  acc, delta, entry, part, value;
      result = old;
      for (int r = 0; r < 2 * taps; r++) begin
        acc = 0;
        for (int j = 0; j < 64; j++) begin
          entry = longint'($signed(matrix_image[32*r + j/2][16*(j%2) +: 16]));
          part  = longint'($signed(coefs[j/2][32*(j%2) +: 32]));
          acc  += entry * part;
        end
        delta = (acc + (64'sd1 <<< (33 + step))) >>> (34 + step);
        value = longint'($signed(old[10*r +: 10])) + delta;
        if (value > 511) value = 511;
        if (value < -512) value = -512;
        result[10*r +: 10] = value[9:0];
      end
      return result;
    endfunction

    // Matrix access time in clk_core cycles, from the address handshake to
    // the response handshake
    task timed_matrix_read(int i, output logic [31:0] data, output int wait_cycles);
      reg_read(MATRIX_ADDR + 12'(4 * i), data);
      wait_cycles = int'((last_r_time - last_ar_time) / period_ns + 0.5);
    endtask

    task timed_matrix_write(int i, logic [31:0] data, output int wait_cycles);
      reg_write(MATRIX_ADDR + 12'(4 * i), data);
      wait_cycles = int'((last_b_time - last_w_time) / period_ns + 0.5);
    endtask

    task check_matrix_wait(int wait_cycles, int idle_cycles, string what);
      logic [31:0] status;
      read_status(status);
      $display("santolina_tb: %s answered after %0d clk_core cycles, %0d when idle", what, wait_cycles,
               idle_cycles);
      if (wait_cycles > idle_cycles + MATRIX_WAIT)
        fail($sformatf("%s took %0d clk_core cycles, more than %0d plus the %0d of an idle access",
                       what, wait_cycles, MATRIX_WAIT, idle_cycles));
      if ((status & STATUS_SOLVE) != '0)
        fail($sformatf("%s answered while the solve still runs", what));
    endtask

    task read_coefficient_set(output logic [63:0] coefs [32]);
      for (int j = 0; j < 32; j++) read_coefficient(j, coefs[j]);
    endtask

    task test_solve_access();
      localparam int STEP = 4;
      logic [31:0] data, status, written;
      logic [63:0] entry;
      logic [63:0] last_set [32];
      logic [63:0] coefs [32];
      tapset_t     t, t_before, expected, other;
      int          idle_read, idle_write, wait_cycles, word;

      watchdog_limit = cycle + 80000;
      bench_init();
      stream_density = 95;
      stream_mode    = STREAM_RANDOM;
      for (int i = 0; i < 256; i++) begin
        matrix_image[i] = bench_rand();
        reg_write(MATRIX_ADDR + 12'(4 * i), matrix_image[i]);
      end
      reg_write(CONFIG_ADDR, config_value(31, 0, STEP));
      rx_set(1'b1, COMMIT_EN);
      commit_random_taps(100, t);

      // Matrix access time with the solver idle
      idle_read  = 0;
      idle_write = 0;
      for (int i = 0; i < 4; i++) begin
        word = 37 * i + 5;
        timed_matrix_read(word, data, wait_cycles);
        if (data !== matrix_image[word])
          fail($sformatf("MATRIX_%0d reads 0x%08h, expected 0x%08h", word, data, matrix_image[word]));
        if (wait_cycles > idle_read) idle_read = wait_cycles;
        timed_matrix_write(word, matrix_image[word], wait_cycles);
        if (wait_cycles > idle_write) idle_write = wait_cycles;
      end

      // First update: the set that readback returns during the next solve
      t_before = t;
      sb_hold();
      reg_write(CMD_ADDR, START);
      wait_update_count(1, update_cycles_max(31, 0));
      settle_taps(t);
      read_coefficient_set(last_set);
      expected = solved_taps(t_before, last_set, STEP);
      if (t !== expected)
        fail($sformatf("update 1: taps 0x%020h, the coefficients read back give 0x%020h", t, expected));

      // Second update: a matrix write in its solve, to band 31 of row 0,
      // which the solver reads last
      t_before = t;
      sb_hold();
      reg_write(CMD_ADDR, START);
      wait_status(STATUS_SOLVE, STATUS_SOLVE, update_cycles_max(31, 0), "solve of update 2 does not start");
      written = {~matrix_image[31][31:16], ~matrix_image[31][15:0]};
      timed_matrix_write(31, written, wait_cycles);
      check_matrix_wait(wait_cycles, idle_write, "MATRIX_31 write in a solve");
      wait_update_count(2, 2000);
      settle_taps(t);
      read_coefficient_set(coefs);
      expected = solved_taps(t_before, coefs, STEP);
      matrix_image[31] = written;
      other = solved_taps(t_before, coefs, STEP);
      if (t !== expected)
        fail($sformatf("update 2: taps 0x%020h, the matrix before the write gives 0x%020h (after it 0x%020h)",
                       t, expected, other));
      if (other === expected) fail("update 2: the MATRIX_31 write does not change the taps, so the check above proves nothing");
      reg_check(MATRIX_ADDR + 12'(4 * 31), written, "MATRIX_31 after the solve");

      // Third update: a matrix read in its solve
      t_before = t;
      sb_hold();
      reg_write(CMD_ADDR, START);
      wait_status(STATUS_SOLVE, STATUS_SOLVE, update_cycles_max(31, 0), "solve of update 3 does not start");
      word = 32 * (2 * taps - 1) + 17;
      timed_matrix_read(word, data, wait_cycles);
      if (data !== matrix_image[word])
        fail($sformatf("MATRIX_%0d read in a solve is 0x%08h, expected 0x%08h", word, data, matrix_image[word]));
      check_matrix_wait(wait_cycles, idle_read, $sformatf("MATRIX_%0d read in a solve", word));
      wait_update_count(3, 2000);
      settle_taps(t);
      read_coefficient_set(last_set);
      expected = solved_taps(t_before, last_set, STEP);
      if (t !== expected)
        fail($sformatf("update 3: taps 0x%020h, the coefficients read back give 0x%020h", t, expected));

      // Fourth update: a coefficient read in its solve waits for the solve's
      // end, like a matrix access, and returns the set that the solve wrote
      reg_write(CTRL_ADDR, RX_EN);
      reg_write(CMD_ADDR, START);
      wait_status(STATUS_SOLVE, STATUS_SOLVE, update_cycles_max(31, 0), "solve of update 4 does not start");
      reg_read(COEF_ADDR + 12'(8 * 21), data);
      wait_cycles = int'((last_r_time - last_ar_time) / period_ns + 0.5);
      read_status(status);
      entry[31:0] = data;
      reg_read(COEF_ADDR + 12'(8 * 21 + 4), data);
      entry[63:32] = data;
      wait_update_count(4, 2000);
      read_coefficient_set(coefs);
      $display("santolina_tb: COEF_RE_21 read in a solve answered after %0d clk_core cycles, STATUS 0x%08h after it",
               wait_cycles, status);
      check_matrix_wait(wait_cycles, idle_read, "COEF_RE_21 read in a solve");
      if ((status & STATUS_SOLVE) != '0)
        fail($sformatf("COEF_RE_21 read in a solve answered before the solve ended, STATUS 0x%08h", status));
      if (entry !== coefs[21])
        fail($sformatf("coefficient 21 read in a solve is 0x%016h, the set of this solve holds 0x%016h (the set before 0x%016h)",
                       entry, coefs[21], last_set[21]));
      if (coefs[21] === last_set[21]) fail("update 4: coefficient 21 is unchanged, so the check above proves nothing");
      reg_check(SET_COUNT_ADDR, 32'd4, "SET_COUNT after four updates");
      bench_finish();
    endtask

    // ==========================================================================
    // axi_errors
    // ==========================================================================

    task test_axi_errors();
      logic [31:0] data, value, expected, read_data, old;
      logic [31:0] strobe_mask;
      logic [1:0]  resp, read_resp_code;
      logic [11:0] bad_addr [$];
      tapset_t     t, t_shadow;

      watchdog_limit = 30000;
      bench_init();
      axi_backpressure = 1'b1;

      // Misaligned addresses
      bad_addr = '{12'h001, 12'h005, 12'h006, 12'h007, 12'h00D, 12'h012, 12'h022, 12'h401, 12'h7FE,
                   12'h803, 12'h806};
      foreach (bad_addr[i]) begin
        read_resp(bad_addr[i], data, SLVERR);
        write_resp(bad_addr[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
      end

      // Addresses outside the map
      bad_addr = '{12'h01C, TAP_ADDR + 12'(4 * taps), 12'h03C, 12'h040, 12'h100, 12'h3FC, 12'h900,
                   12'h9F8, 12'hC00, 12'hFFC};
      foreach (bad_addr[i]) begin
        read_resp(bad_addr[i], data, SLVERR);
        write_resp(bad_addr[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
      end
      reg_check(CTRL_ADDR, '0, "CTRL after refused writes");
      reg_check(CONFIG_ADDR, CONFIG_RESET, "CONFIG after refused writes");
      check_taps('0, "taps after refused writes");

      // Mapped neighbours
      reg_check(SET_COUNT_ADDR, '0, "SET_COUNT");
      reg_check(TAP_ADDR + 12'(4 * (taps - 1)), '0, "last TAP");
      reg_read(MATRIX_ADDR + 12'h3FC, data);
      reg_check(COEF_ADDR + 12'h0FC, '0, "COEF_IM_31");
      reg_check(COEF_ADDR + 12'h0F8, '0, "COEF_RE_31");

      // Read-only registers and the write-only CMD
      write_resp(ID_ADDR, '0, 4'hF, SLVERR);
      write_resp(STATUS_ADDR, 32'hF, 4'hF, SLVERR);
      write_resp(UPDATE_COUNT_ADDR, 32'h1234, 4'hF, SLVERR);
      write_resp(SET_COUNT_ADDR, 32'h1234, 4'hF, SLVERR);
      write_resp(COEF_ADDR, 32'h1234, 4'hF, SLVERR);
      write_resp(COEF_ADDR + 12'h0FC, 32'h1234, 4'hF, SLVERR);
      read_resp(CMD_ADDR, data, SLVERR);
      reg_check(ID_ADDR, {ID_CODE, 8'(taps)}, "ID");
      reg_check(STATUS_ADDR, '0, "STATUS after a refused write");
      reg_check(UPDATE_COUNT_ADDR, '0, "UPDATE_COUNT after a refused write");
      reg_check(SET_COUNT_ADDR, '0, "SET_COUNT after a refused write");

      // Byte strobes and reserved bits of CTRL and CONFIG, with receive kept off
      stream_mode = STREAM_IDLE;
      sb_drop_ok  = 1'b1;
      old = CONFIG_RESET;
      for (int strobe = 0; strobe < 16; strobe++) begin
        value = bench_rand();
        strobe_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        write_resp(CONFIG_ADDR, value, 4'(strobe), OKAY);
        expected = ((old & ~strobe_mask) | (value & strobe_mask)) & CONFIG_FIELDS;
        reg_check(CONFIG_ADDR, expected, $sformatf("CONFIG after wstrb %b", 4'(strobe)));
        old = expected;
      end
      write_resp(CONFIG_ADDR, 32'hFFFF_FFFF, 4'hF, OKAY);
      reg_check(CONFIG_ADDR, CONFIG_FIELDS, "CONFIG reserved bits");
      write_resp(CTRL_ADDR, 32'hFFFF_FFFA, 4'hE, OKAY);
      reg_check(CTRL_ADDR, '0, "CTRL after a write without byte 0");
      write_resp(CTRL_ADDR, 32'hFFFF_FFFC, 4'h1, OKAY);
      reg_check(CTRL_ADDR, 32'h4, "CTRL reserved bits");
      write_resp(CTRL_ADDR, 32'h0000_0006, 4'h0, OKAY);
      reg_check(CTRL_ADDR, 32'h4, "CTRL after a write without strobes");
      write_resp(CTRL_ADDR, '0, 4'hF, OKAY);

      // Write and read at once: the write is taken first
      value = bench_rand() & CONFIG_FIELDS;
      fork
        write_resp(CONFIG_ADDR, value, 4'hF, OKAY);
        axi_read(CONFIG_ADDR, read_data, read_resp_code, 0);
      join
      if (read_resp_code != OKAY || read_data != value)
        fail($sformatf("CONFIG read beside its write: %s 0x%08h, expected 0x%08h",
                       resp_name(read_resp_code), read_data, value));
      value = bench_rand();
      fork
        write_resp(MATRIX_ADDR + 12'h010, value, 4'hF, OKAY);
        axi_read(MATRIX_ADDR + 12'h010, read_data, read_resp_code, 0);
      join
      if (read_resp_code != OKAY || read_data != value)
        fail($sformatf("MATRIX_4 read beside its write: %s 0x%08h, expected 0x%08h",
                       resp_name(read_resp_code), read_data, value));

      // Writes and reads overlapping at random offsets. A read taken before
      // the write returns the old value, one taken after it the new value.
      reg_read(CONFIG_ADDR, old);
      for (int round = 0; round < 16; round++) begin
        int          aw_delay, w_delay, ar_delay;
        realtime     write_end;
        logic [31:0] next;
        next     = bench_rand() & CONFIG_FIELDS;
        aw_delay = int'(bench_rand() % 4);
        w_delay  = int'(bench_rand() % 4);
        ar_delay = int'(bench_rand() % 6);
        fork
          begin
            axi_write(CONFIG_ADDR, next, 4'hF, resp, aw_delay, w_delay);
            write_end = $realtime;
          end
          axi_read(CONFIG_ADDR, read_data, read_resp_code, ar_delay);
        join
        if (resp != OKAY || read_resp_code != OKAY)
          fail($sformatf("overlapping CONFIG accesses answered %s and %s", resp_name(resp),
                         resp_name(read_resp_code)));
        else if (read_data != old && read_data != next)
          fail($sformatf("CONFIG read beside a write gives 0x%08h, neither 0x%08h nor 0x%08h",
                         read_data, old, next));
        else if (read_data == old && old != next && last_r_time > write_end)
          fail("CONFIG read answered after the write still shows the old value");
        else if (read_data == next && old != next && last_r_time < write_end)
          fail("CONFIG read answered before the write already shows the new value");
        old = next;
      end

      // Address and data in either order
      value = bench_rand() & CONFIG_FIELDS;
      axi_write(CONFIG_ADDR, value, 4'hF, resp, 3, 0);
      if (resp != OKAY) fail("CONFIG write with W before AW refused");
      reg_check(CONFIG_ADDR, value, "CONFIG written W first");
      value = bench_rand() & CONFIG_FIELDS;
      axi_write(CONFIG_ADDR, value, 4'hF, resp, 0, 4);
      if (resp != OKAY) fail("CONFIG write with AW before W refused");
      reg_check(CONFIG_ADDR, value, "CONFIG written AW first");

      // Partial strobes on core resources
      reg_write(MATRIX_ADDR + 12'h00C, 32'h1234_5678);
      write_resp(MATRIX_ADDR + 12'h00C, 32'hFFFF_FFFF, 4'hE, SLVERR);
      write_resp(MATRIX_ADDR + 12'h00C, 32'hFFFF_FFFF, 4'h0, SLVERR);
      reg_check(MATRIX_ADDR + 12'h00C, 32'h1234_5678, "MATRIX_3 after refused partial writes");
      t_shadow = random_taps(500);
      write_resp(TAP_ADDR, tap_write_value(t_shadow, 0), 4'h7, SLVERR);
      write_resp(TAP_ADDR + 12'h4, tap_write_value(t_shadow, 1), 4'h3, SLVERR);
      write_resp(CMD_ADDR, COMMIT, 4'h1, SLVERR);
      check_taps('0, "taps after refused partial writes");
      commit_taps('0);

      // Reserved bits of TAP and CMD
      for (int k = 0; k < taps; k++)
        reg_write(TAP_ADDR + 12'(4 * k), tap_write_value(t_shadow, k) | 32'hFC00_FC00);
      write_resp(CMD_ADDR, 32'hFFFF_FFFC, 4'hF, OKAY);
      core_wait(20);
      check_taps('0, "taps after CMD with only reserved bits");
      commit_taps(t_shadow);

      // START with receive off is dropped, and START with partial strobes refused
      reg_write(CONFIG_ADDR, config_value(11, 0, 0));
      stream_density = 90;
      stream_mode    = STREAM_RANDOM;
      write_resp(CMD_ADDR, START, 4'hF, OKAY);
      expect_no_update(300, 0, "START with receive off");
      rx_set(1'b1, '0);
      expect_no_update(300, 0, "receive on after a dropped START");
      write_resp(CMD_ADDR, START, 4'h1, SLVERR);
      write_resp(CMD_ADDR, START, 4'h3, SLVERR);
      write_resp(CMD_ADDR, START, 4'h0, SLVERR);
      expect_no_update(300, 0, "START with partial strobes");

      // Tap writes and commits refused while an update and a solve run
      t = random_taps(400);
      write_shadow(t);
      reg_write(CMD_ADDR, START);
      wait_status(STATUS_UPDATE, STATUS_UPDATE, 400, "update does not start");
      write_resp(TAP_ADDR, tap_write_value(t_shadow, 0), 4'hF, SLVERR);
      write_resp(CMD_ADDR, COMMIT, 4'hF, SLVERR);
      write_resp(CMD_ADDR, START | COMMIT, 4'hF, SLVERR);
      write_resp(CMD_ADDR, START, 4'hF, OKAY);
      reg_read(TAP_ADDR, data);
      wait_status(STATUS_SOLVE, STATUS_SOLVE, update_cycles_max(11, 0), "solve does not start");
      write_resp(TAP_ADDR + 12'h4, tap_write_value(t_shadow, 1), 4'hF, SLVERR);
      write_resp(CMD_ADDR, COMMIT, 4'hF, SLVERR);
      wait_update_count(1, 2000);
      check_taps(t_shadow, "taps after refused commits");
      commit_taps(t);

      // START and COMMIT in one write: the commit comes first, then the update
      t_shadow = random_taps(300);
      write_shadow(t_shadow);
      sb_hold();
      reg_write(CMD_ADDR, START | COMMIT);
      settle_taps(t);
      if (t !== t_shadow)
        fail($sformatf("taps after START with COMMIT 0x%020h, expected 0x%020h", t, t_shadow));
      wait_update_count(2, update_cycles_max(11, 0));
      check_taps(t_shadow, "taps after an update without COMMIT_EN");
      t = t_shadow;

      // A matrix access pending in a solve when a core reset starts
      reg_write(CMD_ADDR, START);
      wait_status(STATUS_SOLVE, STATUS_SOLVE, update_cycles_max(11, 0), "solve does not start");
      fork
        begin
          axi_read(MATRIX_ADDR + 12'h010, read_data, read_resp_code, 0);
        end
        begin
          cfg_wait(3);
          core_reset_assert();
        end
      join
      if (read_resp_code != SLVERR)
        fail($sformatf("matrix read pending across a core reset answered %s", resp_name(read_resp_code)));

      // Core resources during the reset, cfg registers beside them
      wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, 100, "STATUS.CORE_RESET does not rise");
      read_resp(TAP_ADDR, data, SLVERR);
      write_resp(TAP_ADDR, '0, 4'hF, SLVERR);
      write_resp(CMD_ADDR, COMMIT, 4'hF, SLVERR);
      read_resp(MATRIX_ADDR, data, SLVERR);
      write_resp(MATRIX_ADDR, '0, 4'hF, SLVERR);
      read_resp(COEF_ADDR, data, SLVERR);
      read_resp(COEF_ADDR + 12'h4, data, OKAY);
      read_resp(CTRL_ADDR, data, OKAY);
      read_resp(UPDATE_COUNT_ADDR, data, OKAY);
      read_resp(ID_ADDR, data, OKAY);
      cfg_wait(2);
      core_reset_release();
      core_reset_settle();

      // Every access after the reset is answered OKAY
      reg_check(UPDATE_COUNT_ADDR, '0, "UPDATE_COUNT after a core reset");
      reg_check(MATRIX_ADDR + 12'h00C, 32'h1234_5678, "MATRIX_3 kept through a core reset");
      write_shadow(t);
      commit_taps(t);
      reg_read(COEF_ADDR, data);
      if (data != '0) fail($sformatf("COEF_RE_0 reads 0x%08h after a core reset", data));
    endtask

    // ==========================================================================
    // start_timing
    // ==========================================================================

    // Random words on the file path, so that stream_index numbers the output
    // words and a START can be placed against a 64-word boundary
    task random_stream(int count);
      stimulus.delete();
      repeat (count) stimulus.push_back(random_word());
      restart_file_stream();
      stream_mode = STREAM_FILE;
    endtask

    // START with its W handshake 48 to 24 words ahead of a 64-word boundary,
    // so that the update's timeline from that boundary is always the same
    task aligned_start(output int boundary);
      cfg_align();
      boundary = (stream_index + 48 + 63) / 64 * 64;
      while (stream_index + 2 < boundary - 46) cfg_wait(1);
      reg_write(CMD_ADDR, START);
      if (last_w_index < boundary - 48 || last_w_index > boundary - 24)
        fail($sformatf("START taken at word %0d, outside %0d to %0d", last_w_index, boundary - 48,
                       boundary - 24));
    endtask

    // Polls STATUS back to back until it reads idle, and returns UPDATE_COUNT
    task wait_idle(string what, output int count);
      logic [31:0] status;
      longint      begin_cycle;
      begin_cycle = cycle;
      do begin
        read_status(status);
        if (cycle - begin_cycle > longint'(update_cycles_max(0, 0)))
          abort($sformatf("%s: STATUS 0x%08h after %0d cycles", what, status, update_cycles_max(0, 0)));
      end while ((status & (STATUS_UPDATE | STATUS_SOLVE)) != '0);
      read_count(UPDATE_COUNT_ADDR, count);
    endtask

    // Software at its fastest after a one-band update. An update runs exactly
    // while STATUS shows UPDATE or SOLVE, a START is taken if it reaches the
    // engine while none runs, and one that was taken shows in STATUS once its
    // write is answered. Each sweep moves the write one clk_cfg cycle at a
    // time over the end of the solve.
    task test_start_timing();
      localparam int POLL_SWEEP  = 8;
      localparam int BLIND_SWEEP = 24;
      logic [31:0] status, command;
      logic [1:0]  resp;
      tapset_t     t, t_before, t_after;
      string       what;
      int          boundary, idle_word, seen_word, target, count, count_before, taken, first_taken;

      watchdog_limit = cycle + 250000;
      bench_init();
      random_stream(200000);
      reg_write(CONFIG_ADDR, config_value(0, 0, 0));
      rx_set(1'b1, '0);

      // Words from the boundary to the first STATUS read that shows idle
      aligned_start(boundary);
      wait_idle("one-band update", count);
      idle_word = stream_index - boundary;
      $display("santolina_tb: one-band update, STATUS idle %0d words after its boundary", idle_word);

      // START, or COMMIT and then START, on the first idle read
      for (int with_commit = 0; with_commit < 2; with_commit++) begin
        what = with_commit != 0 ? "after a COMMIT" : "at once";
        for (int step = 0; step < POLL_SWEEP; step++) begin
          if (with_commit != 0) begin
            t = random_taps(200);
            write_shadow(t);
          end
          read_count(UPDATE_COUNT_ADDR, count_before);
          aligned_start(boundary);
          target = boundary + idle_word - 40 + 2 * step;
          cfg_align();
          while (stream_index + 2 < target) cfg_wait(1);
          do read_status(status);
          while ((status & (STATUS_UPDATE | STATUS_SOLVE)) != '0);
          seen_word = stream_index - boundary;
          if (with_commit != 0) begin
            sb_hold();
            write_resp(CMD_ADDR, COMMIT, 4'hF, OKAY);
          end
          write_resp(CMD_ADDR, START, 4'hF, OKAY);
          read_status(status);
          if ((status & (STATUS_UPDATE | STATUS_SOLVE)) == '0)
            fail($sformatf("STATUS 0x%08h right after the answer to a START written %0s on an idle read",
                           status, what));
          if (with_commit != 0) settle_taps(t);
          wait_idle("START after a solve", count);
          if (verbose)
            $display("santolina_tb: STATUS idle at word %0d after the boundary, START %0s gave %0d updates",
                     seen_word, what, count - count_before);
          if (count != count_before + 2)
            fail($sformatf("START written %0s on the first STATUS read that shows idle gave %0d updates with the one before, expected 2",
                           what, count - count_before));
        end
      end

      // START, or COMMIT with START, written blind. A START answered OKAY is
      // dropped only while an update runs, so once one is taken every later
      // one must be. A COMMIT answered OKAY shows that none ran, so its START
      // must be taken, and one answered SLVERR must leave taps and updates.
      for (int with_commit = 0; with_commit < 2; with_commit++) begin
        command     = with_commit != 0 ? START | COMMIT : START;
        what        = with_commit != 0 ? "COMMIT with START" : "START";
        first_taken = -1;
        for (int step = 0; step < BLIND_SWEEP; step++) begin
          if (with_commit != 0) begin
            read_taps(t_before);
            t = random_taps(200);
            write_shadow(t);
          end
          read_count(UPDATE_COUNT_ADDR, count_before);
          aligned_start(boundary);
          target = boundary + idle_word - BLIND_SWEEP - 8 + 2 * step;
          cfg_align();
          while (stream_index + 2 < target) cfg_wait(1);
          if (with_commit != 0) sb_hold();
          axi_write(CMD_ADDR, command, 4'hF, resp, 0, 0);
          read_status(status);
          if (with_commit != 0) settle_taps(t_after);
          wait_idle("write swept over the end of a solve", count);
          taken = count - count_before - 1;
          if (verbose)
            $display("santolina_tb: %s at word %0d after the boundary answered %s, %0d updates taken, STATUS 0x%08h after it",
                     what, last_w_index - boundary, resp_name(resp), taken, status);
          if (taken < 0 || taken > 1 || (resp != OKAY && taken != 0)
              || (with_commit != 0 && resp == OKAY && taken != 1))
            fail($sformatf("%s at word %0d after the boundary answered %s and gave %0d updates", what,
                           last_w_index - boundary, resp_name(resp), taken));
          if (with_commit != 0 && t_after !== (resp == OKAY ? t : t_before))
            fail($sformatf("%s at word %0d after the boundary answered %s, taps 0x%020h", what,
                           last_w_index - boundary, resp_name(resp), t_after));
          if (taken == 1 && (status & (STATUS_UPDATE | STATUS_SOLVE)) == '0)
            fail($sformatf("STATUS 0x%08h right after the answer to a %s that was taken", status, what));
          if (taken == 1 && first_taken < 0)
            first_taken = step;
          else if (taken == 0 && first_taken >= 0)
            fail($sformatf("%s at word %0d after the boundary dropped, after one taken at an earlier word",
                           what, last_w_index - boundary));
        end
        if (first_taken <= 0)
          fail($sformatf("%s written blind %0s, so the sweep did not cross the end of the solve", what,
                         first_taken < 0 ? "never taken" : "always taken"));
      end
      bench_finish();
    endtask

    // ==========================================================================
    // SET_COUNT wrap
    // ==========================================================================

    // Loop updates at one band and no averaging run back to back on random
    // traffic until the 16-bit SET_COUNT wraps to zero. In the update after
    // the wrap, STATUS must keep SET_VALID and the coefficient window must
    // keep returning the last complete set: entry 0 is compared with the
    // value read before in the same set, and must not be zero, since the
    // matrix and traffic are random (interface specification, sections 4.4
    // and 4.7). The run takes about 42 million clk_core cycles, so it is not
    // among the signoff bench's runs; scripts/set_wrap.sh runs it.
    task test_set_wrap();
      localparam int WRAP_FROM = 65530;
      logic [31:0] status, re_part, im_part, re_last, im_last;
      int          updates, sets, sets_after, set_last, rounds, after_wrap;
      bit          wrapped, have_last;

      watchdog_limit = 64'd60_000_000;
      bench_init();
      load_matrix_bands(32, 1'b0);
      stream_density = 100;
      stream_mode    = STREAM_RANDOM;
      reg_write(CONFIG_ADDR, config_value(0, 0, 15));
      rx_set(1'b1, LOOP);

      // Up to the last updates before the wrap: polled every 20,000 cycles
      // (about 30 updates) up to update 65,000, then every 100 cycles
      forever begin
        read_count(UPDATE_COUNT_ADDR, updates);
        if (updates >= WRAP_FROM) break;
        core_wait(updates < 65000 ? 20000 : 100);
      end
      read_count(SET_COUNT_ADDR, sets);
      $display("santolina_tb: UPDATE_COUNT %0d, SET_COUNT %0d at cycle %0d", updates, sets, cycle);
      if (sets < WRAP_FROM - 1) fail($sformatf("SET_COUNT %0d at UPDATE_COUNT %0d", sets, updates));

      // Rounds of UPDATE_COUNT, SET_COUNT, STATUS, COEF_RE_0 and COEF_IM_0,
      // 20 clk_core cycles apart, until UPDATE_COUNT has wrapped and reads 3
      wrapped    = 1'b0;
      have_last  = 1'b0;
      set_last   = -1;
      rounds     = 0;
      after_wrap = 0;
      forever begin
        read_count(UPDATE_COUNT_ADDR, updates);
        read_count(SET_COUNT_ADDR, sets);
        read_status(status);
        reg_read(COEF_ADDR, re_part);
        reg_read(COEF_ADDR + 12'h4, im_part);
        read_count(SET_COUNT_ADDR, sets_after);
        rounds++;
        if (updates < WRAP_FROM) wrapped = 1'b1;
        if (wrapped && sets == 0) after_wrap++;
        if ((status & STATUS_SET_VALID) == '0)
          fail($sformatf("STATUS 0x%08h without SET_VALID at UPDATE_COUNT %0d, SET_COUNT %0d",
                         status, updates, sets));
        if (sets == sets_after) begin
          if ({im_part, re_part} == '0)
            fail($sformatf("COEF_RE_0 and COEF_IM_0 read zero at SET_COUNT %0d", sets));
          if (have_last && sets == set_last && {im_part, re_part} !== {im_last, re_last})
            fail($sformatf("coefficient 0 reads 0x%08h_%08h, 0x%08h_%08h before in set %0d",
                           im_part, re_part, im_last, re_last, sets));
          have_last = 1'b1;
          set_last  = sets;
          re_last   = re_part;
          im_last   = im_part;
        end
        if (wrapped && updates >= 3) break;
        if (rounds > 20000) abort("UPDATE_COUNT does not wrap");
        core_wait(20);
      end
      $display("santolina_tb: %0d rounds around the wrap, %0d of them with SET_COUNT 0", rounds, after_wrap);
      if (after_wrap == 0) fail("no round read SET_COUNT 0 after the wrap, so the check proves nothing");
      bench_finish();
    endtask

  endclass

  // ==========================================================================
  // Run selection
  // ==========================================================================

  Runs runs;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    verbose = $test$plusargs("verbose");
    wait (clocks_on);
    runs = new;
    case (test_name)
      "workload", "multiblock", "bands1", "saturation", "rx_gap", "config_hold": begin
        runs.test_case_run();
        runs.bench_finish();
      end
      // Each case ends with the start of an update after a tap commit
      "loop_commit": begin
        runs.test_case_run();
        runs.test_commit_start("commit_start");
        runs.test_commit_window("commit_window");
        runs.bench_finish();
      end
      "reset_core": runs.test_reset_core();
      "reset_cfg":  runs.test_reset_cfg();
      "rx_toggle":  runs.test_rx_toggle();
      // The run count is limited, so the memory access checks in a solve
      // follow the memories run after a reset of their own.
      "memories": begin
        runs.test_memories();
        runs.test_solve_access();
      end
      // START timing after a solve follows the AXI responses after a reset
      // of its own
      "axi_errors": begin
        runs.test_axi_errors();
        runs.test_start_timing();
      end
      // About 42 million cycles: run by scripts/set_wrap.sh, not by the
      // signoff bench
      "set_wrap":   runs.test_set_wrap();
      default:      abort($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
