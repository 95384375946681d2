// ============================================================================
// qec_engine.sv : sub-band correlation engine
// ============================================================================

module qec_engine
  import qec_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_stats0,
  input  logic                   clk_stats1,
  input  logic                   rst,

  input  logic                   rx_enable,
  input  logic                   loop_enable,
  input  logic                   commit_enable,
  input  logic [4:0]             bands_m1,
  input  logic [2:0]             average_log2,
  input  logic [3:0]             step,
  input  logic                   start,

  output logic                   capture_start,
  output logic [11:0]            capture_blocks,
  output logic                   capture_halt,
  input  logic                   block_done,
  input  logic                   block_buffer,
  output logic                   buffer_read,
  output logic                   buffer_select,
  output logic [7:0]             buffer_address,
  input  logic [63:0]            buffer_data,

  output logic                   update_active,
  output logic                   update_running,
  output logic                   update_parked,
  output logic                   sweep_active,
  output logic                   solve_start,
  input  logic                   solve_active,
  output logic [4:0]             update_bands_m1,
  output logic [3:0]             update_step,
  output logic                   update_commit,

  input  logic                   stats_read,
  input  logic [6:0]             stats_address,
  output logic [STATS_WIDTH-1:0] stats_data,
  output logic                   stats0_request,
  output logic                   stats1_request
);

  localparam int SAMPLE  = SAMPLE_WIDTH;
  localparam int DIGITS  = SAMPLE / 2;
  localparam int ROTATED = 2 * SAMPLE;
  localparam int DROP    = 9;
  localparam int PART    = ROTATED - DROP;
  localparam int PAIR    = PART + 1;
  localparam int ACC     = INTEGRATOR_WIDTH;

  typedef logic [ROTATED-1:0]      row_t;
  typedef logic [1:0][ROTATED-1:0] redundant_t;
  typedef logic [3*DIGITS-1:0]     digits_t;

  // Word qualifiers carried down the pipeline
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
  } marks_t;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  // Radix-4 Booth digits of a twiddle, {neg, two, one} per digit
  function automatic digits_t booth_digits(input logic [SAMPLE-1:0] t);
    logic [SAMPLE:0] extended;
    logic [2:0]      triple;
    extended = {t, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      triple = extended[2*i +: 3];
      booth_digits[3*i] = triple[1] ^ triple[0];
      booth_digits[3*i+1] = (triple == 3'b100) || (triple == 3'b011);
      booth_digits[3*i+2] = triple[2];
    end
  endfunction

  // 3:2 compressor, result {carry, sum}
  function automatic redundant_t carry_save(input row_t a, input row_t b, input row_t c);
    carry_save[0] = a ^ b ^ c;
    carry_save[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Offset that replaces the sign extension of every partial product row
  function automatic row_t sign_offset();
    sign_offset = '0;
    for (int i = 0; i < DIGITS; i++) begin
      sign_offset = sign_offset - (row_t'(1) << (SAMPLE + 2 * i));
    end
  endfunction

  localparam row_t SIGN_OFFSET = sign_offset();

  // Sample times twiddle as a carry-save pair. The last row holds the
  // negation bits and the sign offset. With round set it also takes the 256
  // of rnd(). Bit 8 already holds the negation bit of digit 4, so bits 9:8
  // take neg + 1 (bit 9 is free).
  function automatic redundant_t multiply(input logic [SAMPLE-1:0] x, input digits_t digits,
                                          input logic round);
    logic [SAMPLE:0]              single;
    logic [SAMPLE:0]              double;
    logic [SAMPLE:0]              pick;
    logic [DIGITS:0][ROTATED-1:0] rows;
    redundant_t                   level1a;
    redundant_t                   level1b;
    redundant_t                   level2;
    redundant_t                   level3;
    single = {x[SAMPLE-1], x};
    double = {x, 1'b0};
    rows[DIGITS] = SIGN_OFFSET;
    for (int i = 0; i < DIGITS; i++) begin
      pick = ({(SAMPLE + 1){digits[3*i]}} & single) | ({(SAMPLE + 1){digits[3*i+1]}} & double);
      pick = pick ^ {(SAMPLE + 1){digits[3*i+2]}};
      rows[i] = row_t'({!pick[SAMPLE], pick[SAMPLE-1:0]}) << (2 * i);
      rows[DIGITS][2*i] = digits[3*i+2];
    end
    if (round) begin
      rows[DIGITS][DROP:DROP-1] = {digits[3*4+2], !digits[3*4+2]};
    end
    level1a = carry_save(rows[0], rows[1], rows[2]);
    level1b = carry_save(rows[3], rows[4], rows[5]);
    level2 = carry_save(level1a[0], level1a[1], level1b[0]);
    level3 = carry_save(level2[0], level2[1], level1b[1]);
    multiply = carry_save(level3[0], level3[1], rows[DIGITS]);
  endfunction

  // x + y or x - y for carry-save x and y. Each compressor leaves a free
  // carry LSB, which takes one of the two +1 of the negation.
  function automatic redundant_t combine(input redundant_t x, input redundant_t y, input logic subtract);
    row_t       y0;
    row_t       y1;
    redundant_t level1;
    y0 = y[0] ^ {ROTATED{subtract}};
    y1 = y[1] ^ {ROTATED{subtract}};
    level1 = carry_save(x[0], x[1], y0);
    level1[1][0] = subtract;
    combine = carry_save(level1[0], level1[1], y1);
    combine[1][0] = subtract;
  endfunction

  // Carry-save value reduced to its upper rows and the carry out of the
  // bits that rnd() drops
  typedef struct packed {
    logic            carry;
    logic [PART-1:0] sum;
    logic [PART-1:0] carries;
  } folded_t;

  function automatic folded_t fold(input redundant_t v);
    fold.carry = 1'(((DROP + 1)'(v[0][DROP-1:0]) + (DROP + 1)'(v[1][DROP-1:0])) >> DROP);
    fold.sum = v[0][ROTATED-1:DROP];
    fold.carries = v[1][ROTATED-1:DROP];
  endfunction

  // rnd() of a folded value that already holds the 256, with the carry
  // entering through an extra LSB
  function automatic logic [PART-1:0] round_part(input folded_t v);
    round_part = PART'(({v.sum, 1'b1} + {v.carries, v.carry}) >> 1);
  endfunction

  // sat22(accumulator + value), or the value alone on a new block. The
  // upper bits and the saturation for either carry out of the lower bits
  // are prepared beside the adder, so only a select follows the carry.
  function automatic logic [ACC-1:0] integrate(input logic [ACC-1:0] accumulator,
                                                input logic [PAIR-1:0] value,
                                                input logic restart);
    logic [PAIR:0]       low;
    logic                carry;
    logic                negative;
    logic [ACC-PAIR-1:0] high;
    logic [ACC-PAIR-1:0] high_carry;
    logic [ACC-PAIR-1:0] high_no_carry;
    logic                saturate_carry;
    logic                saturate_no_carry;
    logic                saturate;
    low = {1'b0, accumulator[PAIR-1:0]} + {1'b0, value};
    carry = low[PAIR];
    negative = value[PAIR-1];
    high = accumulator[ACC-1:PAIR];
    high_carry = negative ? high : high + 1'b1;
    high_no_carry = negative ? high - 1'b1 : high;
    saturate_carry = !negative && (high == {1'b0, {(ACC - PAIR - 1){1'b1}}});
    saturate_no_carry = negative && (high == {1'b1, {(ACC - PAIR - 1){1'b0}}});
    saturate = carry ? saturate_carry : saturate_no_carry;
    if (restart) begin
      integrate = ACC'(signed'(value));
    end else if (saturate) begin
      integrate = {negative, {(ACC - 1){!negative}}};
    end else begin
      integrate = {carry ? high_carry : high_no_carry, low[PAIR-1:0]};
    end
  endfunction

  // ==========================================================================
  // Update control
  // ==========================================================================

  // Clocks from the end of a solve (solve_active low) to the end of the
  // update. With the start clock and the capture_start register the next
  // capture_start arrives 5 clocks after the commit edge, so its first word
  // is the one that entered FIR stage 0 at the commit edge (new taps).
  localparam logic [1:0] SETTLE = 2'd2;

  logic        busy;
  logic        solving;
  logic        parked;
  logic        rx_enabled;
  logic [3:0]  rx_history;
  logic        rx_settled;
  logic        start_update;
  logic        halt;
  logic        park;
  logic        solved;
  logic        update_end;
  logic [1:0]  settle;
  logic [1:0]  blocks_open;
  logic        band_written;
  logic        swap;
  logic        swap_pending;
  logic        fill_set;
  logic [4:0]  bands_q;
  logic [2:0]  average_q;
  logic [3:0]  step_q;
  logic        commit_q;
  logic        access0;
  logic        access1;
  logic        add_high;
  logic [1:0]  write_index;

  // One update at a time: busy runs from the start through the solve and
  // SETTLE clocks after it, so a start during that time is dropped.
  assign start_update = !busy && rx_enable && (start || loop_enable);
  assign swap = swap_pending;
  assign solved = solving && !solve_start && !solve_active;
  assign update_end = solved && (settle == SETTLE);

  // Receive counts as settled once rx_enable was high on the last five
  // clocks, so every FIR output word after that was received after the
  // enable. Until then the capture is halted.
  assign rx_settled = rx_enabled && (rx_history == 4'hf);
  assign halt = busy && !solving && !rx_settled;
  assign capture_halt = halt;

  // Blocks handed to the engine whose last statistics write is not done
  assign band_written = add_high && (write_index == 2'd3);

  // The update parks once receive is disabled and every completely
  // captured block has its statistics written, with the stats write and
  // the capture write stage empty, so no request is left high while the
  // sweep gate is closed
  assign park = busy && !solving && !parked && !rx_enabled && (blocks_open == 2'd0) && !block_done
                && !access0 && !access1 && !swap_pending;

  // The rx_enable copies are local, because the level comes from the
  // register clock domain and fans out widely here.
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_enabled <= 1'b0;
      rx_history <= 4'h0;
      busy <= 1'b0;
      solving <= 1'b0;
      parked <= 1'b0;
      settle <= 2'd0;
      blocks_open <= 2'd0;
      capture_start <= 1'b0;
      solve_start <= 1'b0;
      fill_set <= 1'b0;
    end else begin
      rx_enabled <= rx_enable;
      capture_start <= start_update;
      solve_start <= swap;
      if (start_update) begin
        rx_history <= 4'hf;
      end else begin
        rx_history <= {rx_history[2:0], rx_enabled};
      end
      if (start_update) begin
        busy <= 1'b1;
      end else if (update_end) begin
        busy <= 1'b0;
      end
      if (swap) begin
        solving <= 1'b1;
        fill_set <= !fill_set;
      end else if (update_end) begin
        solving <= 1'b0;
      end
      if (solved && !update_end) begin
        settle <= settle + 2'd1;
      end else begin
        settle <= 2'd0;
      end
      if (park) begin
        parked <= 1'b1;
      end else if (rx_enabled) begin
        parked <= 1'b0;
      end
      if (block_done && !band_written) begin
        blocks_open <= blocks_open + 2'd1;
      end else if (band_written && !block_done) begin
        blocks_open <= blocks_open - 2'd1;
      end
    end
  end

  // STATUS.UPDATE covers the whole update outside the solve, the SETTLE
  // clocks after it included. A start is dropped in those clocks, so STATUS
  // must not read idle there.
  assign update_active = busy && !solve_active;
  assign update_parked = parked;

  // TAP and COMMIT writes are refused from the start clock on. A commit
  // taken in that clock would switch the taps one clock after the capture
  // is armed, and in loop mode that clock follows every update.
  assign update_running = busy || start_update;

  // Sweep gate enable. The always-on enable logic wakes a parked update
  // when receive is enabled again.
  assign sweep_active = busy && !parked;

  // Parameters of the running update
  always_ff @(posedge clk) begin
    if (rst) begin
      bands_q <= 5'd0;
      average_q <= 3'd0;
      step_q <= 4'd0;
      commit_q <= 1'b0;
    end else if (start_update) begin
      bands_q <= bands_m1;
      average_q <= average_log2;
      step_q <= step;
      commit_q <= commit_enable;
    end
  end

  // 4096 blocks wrap to zero, which the capture counts as 4096
  assign capture_blocks = 12'(13'({1'b0, bands_q} + 6'd1) << average_q);

  // Parameters of the update being solved
  always_ff @(posedge clk) begin
    if (rst) begin
      update_bands_m1 <= 5'd0;
      update_step <= 4'd0;
      update_commit <= 1'b0;
    end else if (swap) begin
      update_bands_m1 <= bands_q;
      update_step <= step_q;
      update_commit <= commit_q;
    end
  end

  // ==========================================================================
  // Capture buffer reads
  // ==========================================================================

  // Phases are kept in units of four, because every bin b = 8k + 4 is a
  // multiple of four.
  logic       read_active;
  logic [7:0] read_address;
  logic       read_select;
  logic [4:0] read_band;
  logic [6:0] phase_step;
  logic [6:0] phase0;
  logic [6:0] phase1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_address <= 8'd0;
      read_select <= 1'b0;
      read_band <= 5'd0;
    end else if (start_update) begin
      read_active <= 1'b0;
      read_band <= 5'd0;
    end else if (block_done) begin
      read_active <= 1'b1;
      read_address <= 8'd0;
      read_select <= block_buffer;
      read_band <= (read_band == bands_q) ? 5'd0 : read_band + 5'd1;
    end else if (read_active) begin
      read_address <= read_address + 8'd1;
      if (read_address == 8'hff) begin
        read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      phase_step <= {read_band, 2'b10};
      phase0 <= 7'd0;
      phase1 <= {1'b0, read_band, 1'b1};
    end else if (read_active) begin
      phase0 <= phase0 + phase_step;
      phase1 <= phase1 + phase_step;
    end
  end

  assign buffer_read = read_active;
  assign buffer_select = read_select;
  assign buffer_address = read_address;

  // ==========================================================================
  // Twiddles and sample words
  // ==========================================================================

  logic signed [SAMPLE-1:0] cosine0;
  logic signed [SAMPLE-1:0] sine0;
  logic signed [SAMPLE-1:0] cosine1;
  logic signed [SAMPLE-1:0] sine1;

  qec_twiddle_rom u_twiddle_rom (
    .clk     (clk),
    .phase0  (phase0),
    .phase1  (phase1),
    .cosine0 (cosine0),
    .sine0   (sine0),
    .cosine1 (cosine1),
    .sine1   (sine1)
  );

  // Word qualifiers, one set per stage
  marks_t data_marks;
  marks_t word_marks;
  marks_t product_marks;
  marks_t sum_marks;
  marks_t rotated_marks;
  marks_t pair_marks;
  logic   integrated;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_marks <= '0;
      word_marks <= '0;
      product_marks <= '0;
      sum_marks <= '0;
      rotated_marks <= '0;
      pair_marks <= '0;
      integrated <= 1'b0;
    end else begin
      data_marks.valid <= read_active;
      data_marks.first <= read_active && (read_address == 8'd0);
      data_marks.last <= read_active && (read_address == 8'hff);
      word_marks <= data_marks;
      product_marks <= word_marks;
      sum_marks <= product_marks;
      rotated_marks <= sum_marks;
      pair_marks <= rotated_marks;
      integrated <= pair_marks.valid && pair_marks.last;
    end
  end

  // Word stage, read data registered and twiddles recoded
  logic [WORD_WIDTH-1:0]  word;
  logic [63-WORD_WIDTH:0] unused_data;
  digits_t [1:0]          cosine_digits;
  digits_t [1:0]          sine_digits;

  // Bits above the sample word are zero in every buffer word
  assign unused_data = buffer_data[63:WORD_WIDTH];

  always_ff @(posedge clk) begin
    word <= buffer_data[WORD_WIDTH-1:0];
    cosine_digits[0] <= booth_digits(cosine0);
    sine_digits[0] <= booth_digits(sine0);
    cosine_digits[1] <= booth_digits(cosine1);
    sine_digits[1] <= booth_digits(sine1);
  end

  // ==========================================================================
  // Rotation
  // ==========================================================================

  // Product stage. S stands in for -S, so A = xr C, D = xi C, B' = xi S and
  // C' = xr S, with B = -B' and C = -C'.
  redundant_t [1:0] product_a;
  redundant_t [1:0] product_b;
  redundant_t [1:0] product_c;
  redundant_t [1:0] product_d;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      product_a[s] <= multiply(word[2*SAMPLE*s +: SAMPLE], cosine_digits[s], 1'b1);
      product_d[s] <= multiply(word[2*SAMPLE*s+SAMPLE +: SAMPLE], cosine_digits[s], 1'b1);
      product_b[s] <= multiply(word[2*SAMPLE*s+SAMPLE +: SAMPLE], sine_digits[s], 1'b0);
      product_c[s] <= multiply(word[2*SAMPLE*s +: SAMPLE], sine_digits[s], 1'b0);
    end
  end

  // Sum stage, P.re = A - B, P.im = C + D, M.re = A + B, M.im = D - C
  folded_t [1:0] sum_plus_re;
  folded_t [1:0] sum_plus_im;
  folded_t [1:0] sum_minus_re;
  folded_t [1:0] sum_minus_im;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      sum_plus_re[s] <= fold(combine(product_a[s], product_b[s], 1'b0));
      sum_plus_im[s] <= fold(combine(product_d[s], product_c[s], 1'b1));
      sum_minus_re[s] <= fold(combine(product_a[s], product_b[s], 1'b1));
      sum_minus_im[s] <= fold(combine(product_d[s], product_c[s], 1'b0));
    end
  end

  // Rotated stage, rounded parts
  logic [1:0][PART-1:0] plus_re;
  logic [1:0][PART-1:0] plus_im;
  logic [1:0][PART-1:0] minus_re;
  logic [1:0][PART-1:0] minus_im;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      plus_re[s] <= round_part(sum_plus_re[s]);
      plus_im[s] <= round_part(sum_plus_im[s]);
      minus_re[s] <= round_part(sum_minus_re[s]);
      minus_im[s] <= round_part(sum_minus_im[s]);
    end
  end

  // Pair stage, both samples of the word. Parts are zero between blocks,
  // so the integrators need no enable.
  logic [PAIR-1:0] pair_plus_re;
  logic [PAIR-1:0] pair_plus_im;
  logic [PAIR-1:0] pair_minus_re;
  logic [PAIR-1:0] pair_minus_im;

  always_ff @(posedge clk) begin
    if (rotated_marks.valid) begin
      pair_plus_re <= PAIR'(signed'(plus_re[0])) + PAIR'(signed'(plus_re[1]));
      pair_plus_im <= PAIR'(signed'(plus_im[0])) + PAIR'(signed'(plus_im[1]));
      pair_minus_re <= PAIR'(signed'(minus_re[0])) + PAIR'(signed'(minus_re[1]));
      pair_minus_im <= PAIR'(signed'(minus_im[0])) + PAIR'(signed'(minus_im[1]));
    end else begin
      pair_plus_re <= '0;
      pair_plus_im <= '0;
      pair_minus_re <= '0;
      pair_minus_im <= '0;
    end
  end

  // ==========================================================================
  // Bin integrators
  // ==========================================================================

  logic [ACC-1:0] accumulator_plus_re;
  logic [ACC-1:0] accumulator_plus_im;
  logic [ACC-1:0] accumulator_minus_re;
  logic [ACC-1:0] accumulator_minus_im;

  always_ff @(posedge clk) begin
    accumulator_plus_re <= integrate(accumulator_plus_re, pair_plus_re, pair_marks.first);
    accumulator_plus_im <= integrate(accumulator_plus_im, pair_plus_im, pair_marks.first);
    accumulator_minus_re <= integrate(accumulator_minus_re, pair_minus_re, pair_marks.first);
    accumulator_minus_im <= integrate(accumulator_minus_im, pair_minus_im, pair_marks.first);
  end

  // ==========================================================================
  // Band products
  // ==========================================================================

  logic                   statistic_ahead;
  logic                   statistic_valid;
  logic [STATS_WIDTH-1:0] statistic;

  qec_product_unit u_product_unit (
    .clk             (clk),
    .rst             (rst),
    .start           (integrated),
    .plus_re         (accumulator_plus_re),
    .plus_im         (accumulator_plus_im),
    .minus_re        (accumulator_minus_re),
    .minus_im        (accumulator_minus_im),
    .statistic_ahead (statistic_ahead),
    .statistic_valid (statistic_valid),
    .statistic       (statistic)
  );

  // ==========================================================================
  // Statistics read-modify-write
  // ==========================================================================

  // Block position of the band in the product unit
  logic [4:0] product_band;
  logic [6:0] product_sweep;
  logic [6:0] last_sweep;
  logic [4:0] stats_band;
  logic       stats_first;
  logic       stats_last;

  assign last_sweep = 7'((8'd1 << average_q) - 8'd1);

  always_ff @(posedge clk) begin
    if (rst || start_update) begin
      product_band <= 5'd0;
      product_sweep <= 7'd0;
      stats_band <= 5'd0;
      stats_first <= 1'b0;
      stats_last <= 1'b0;
    end else if (integrated) begin
      stats_band <= product_band;
      stats_first <= (product_sweep == 7'd0);
      stats_last <= (product_band == bands_q) && (product_sweep == last_sweep);
      if (product_band == bands_q) begin
        product_band <= 5'd0;
        product_sweep <= product_sweep + 7'd1;
      end else begin
        product_band <= product_band + 5'd1;
      end
    end
  end

  // Entry i is read three clocks before statistic i arrives and written
  // two clocks after it, so reads and writes take alternate clocks. The
  // 64-bit add is split over those two clocks.
  localparam int HALF = STATS_WIDTH / 2;

  logic                   access;
  logic                   access_write;
  logic [6:0]             access_address;
  logic                   engine_write;
  logic [6:0]             engine_address;
  logic [STATS_WIDTH-1:0] engine_wdata;
  logic [1:0]             read_index;
  logic                   old_load;
  logic [STATS_WIDTH-1:0] old_entry;
  logic [HALF-1:0]        low_sum;
  logic                   low_carry;
  logic [HALF-1:0]        statistic_high;
  logic [HALF-1:0]        old_high;
  logic [HALF-1:0]        high_sum;
  logic [STATS_WIDTH-1:0] stats0_rdata;
  logic [STATS_WIDTH-1:0] stats1_rdata;

  always_comb begin
    access = 1'b0;
    access_write = 1'b0;
    access_address = {stats_band, read_index};
    if (add_high) begin
      access = 1'b1;
      access_write = 1'b1;
      access_address = {stats_band, write_index};
    end else if (statistic_ahead && !stats_first) begin
      access = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access0 <= 1'b0;
      access1 <= 1'b0;
      engine_write <= 1'b0;
      old_load <= 1'b0;
      add_high <= 1'b0;
      read_index <= 2'd0;
      write_index <= 2'd0;
      swap_pending <= 1'b0;
    end else begin
      access0 <= access && !fill_set;
      access1 <= access && fill_set;
      engine_write <= access_write;
      old_load <= (access0 || access1) && !engine_write;
      add_high <= statistic_valid;
      swap_pending <= add_high && (write_index == 2'd3) && stats_last;
      if (integrated) begin
        read_index <= 2'd0;
        write_index <= 2'd0;
      end else begin
        if (access && !access_write) begin
          read_index <= read_index + 2'd1;
        end
        if (add_high) begin
          write_index <= write_index + 2'd1;
        end
      end
    end
  end

  // The first sweep reads nothing and adds zero
  always_ff @(posedge clk) begin
    if (integrated && (product_sweep == 7'd0)) begin
      old_entry <= '0;
    end else if (old_load) begin
      old_entry <= fill_set ? stats1_rdata : stats0_rdata;
    end
  end

  // Entry plus statistic, lower half then upper half
  always_ff @(posedge clk) begin
    if (statistic_valid) begin
      {low_carry, low_sum} <= {1'b0, statistic[HALF-1:0]} + {1'b0, old_entry[HALF-1:0]};
      statistic_high <= statistic[STATS_WIDTH-1:HALF];
      old_high <= old_entry[STATS_WIDTH-1:HALF];
    end
  end

  assign high_sum = HALF'(({statistic_high, 1'b1} + {old_high, low_carry}) >> 1);

  always_ff @(posedge clk) begin
    if (access) begin
      engine_address <= access_address;
    end
    if (add_high) begin
      engine_wdata <= {high_sum, low_sum};
    end
  end

  // ==========================================================================
  // Statistics sets
  // ==========================================================================

  // The solver reads the set that is not filling. Its request reaches the
  // macro pins without a register, because this unit's clock may be gated.
  logic                   solver_read0;
  logic                   solver_read1;
  logic [6:0]             stats0_address;
  logic [6:0]             stats1_address;

  assign solver_read0 = stats_read && fill_set;
  assign solver_read1 = stats_read && !fill_set;
  assign stats0_request = access0 || solver_read0;
  assign stats1_request = access1 || solver_read1;
  assign stats0_address = fill_set ? stats_address : engine_address;
  assign stats1_address = fill_set ? engine_address : stats_address;
  assign stats_data = fill_set ? stats0_rdata : stats1_rdata;

  qec_stats_memory u_stats0 (
    .clk     (clk_stats0),
    .enable  (stats0_request),
    .write   (access0 && engine_write),
    .address (stats0_address),
    .wdata   (engine_wdata),
    .rdata   (stats0_rdata)
  );

  qec_stats_memory u_stats1 (
    .clk     (clk_stats1),
    .enable  (stats1_request),
    .write   (access1 && engine_write),
    .address (stats1_address),
    .wdata   (engine_wdata),
    .rdata   (stats1_rdata)
  );

endmodule
