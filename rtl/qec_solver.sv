// ============================================================================
// qec_solver.sv : least-squares solver and tap update
// ============================================================================

module qec_solver
  import qec_pkg::*;
(
  input  logic                       clk,
  input  logic                       clk_matrix,
  input  logic                       clk_coef_read,
  input  logic                       clk_coef_write,
  input  logic                       rst,

  // Update control
  input  logic                       solve_start,
  input  logic [4:0]                 update_bands_m1,
  input  logic [3:0]                 update_step,
  input  logic                       update_commit,
  output logic                       solve_active,
  output logic [15:0]                set_count,
  output logic                       set_valid,
  output logic [15:0]                update_count,

  // Statistics
  output logic                       stats_read,
  output logic [6:0]                 stats_address,
  input  logic [STATS_WIDTH-1:0]     stats_data,

  // Taps
  input  logic [2*TAP_WIDTH*TAPS-1:0] active_taps,
  output logic                       tap_write,
  output logic [1:0]                 tap_index,
  output logic [2*TAP_WIDTH-1:0]     tap_value,
  output logic                       tap_commit,

  // Register-side memory access
  input  logic                       memory_request,
  input  logic                       memory_write,
  input  logic                       memory_coefficient,
  input  logic [7:0]                 memory_address,
  input  logic [31:0]                memory_wdata,
  output logic [31:0]                matrix_rdata,
  output logic [2*COEF_WIDTH-1:0]    coefficient_rdata,

  // SRAM clock gate requests
  output logic                       matrix_request,
  output logic                       coef_read_request,
  output logic                       coef_write_request
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  localparam int PARTS     = 2 * TAPS;
  localparam int PART_BITS = (PARTS > 4) ? 3 : 2;
  localparam int PERIOD    = (PARTS < 4) ? 4 : PARTS;

  // Cycles from the P+ read of a band to its reciprocal at the output of
  // u_reciprocal: two for the read, one for P-, one for the denominator and
  // six in the reciprocal
  localparam int RECIPROCAL_READY = 10;

  // The cross parts of a band are read CROSS_DELAY cycles after its P+, so
  // that the reciprocal is waiting when cross.re is on stats_data. The delay
  // must not put a cross read on the slot phases of the power reads.
  function automatic int cross_delay();
    int delay;
    delay = RECIPROCAL_READY - 1;
    while ((delay % PERIOD) < 2 || (delay % PERIOD) > PERIOD - 2) begin
      delay = delay + 1;
    end
    return delay;
  endfunction

  localparam int CROSS_DELAY = cross_delay();

  typedef logic [63:0] row_set_t [18];

  // One level of 3:2 counters over the first count rows
  function automatic row_set_t compress(input row_set_t rows, input int count);
    row_set_t result;
    int       groups;
    groups = count / 3;
    result = '{default: '0};
    for (int group = 0; group < groups; group++) begin
      result[2*group]   = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
      result[2*group+1] = ((rows[3*group] & rows[3*group+1]) |
                           (rows[3*group] & rows[3*group+2]) |
                           (rows[3*group+1] & rows[3*group+2])) << 1;
    end
    for (int index = 3 * groups; index < count; index++) begin
      result[index - groups] = rows[index];
    end
    return result;
  endfunction

  // Radix-4 Booth digits of a signed multiplier as {invert, two, one} per
  // digit, optionally for the negated product
  function automatic logic [26:0] booth_encode(input logic [17:0] multiplier,
                                               input logic        negate);
    logic [18:0] bits;
    logic [2:0]  group;
    logic [26:0] selects;
    bits = {multiplier, 1'b0};
    for (int digit = 0; digit < 9; digit++) begin
      group = bits[2*digit +: 3];
      selects[3*digit]     = group[1] ^ group[0];
      selects[3*digit + 1] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
      selects[3*digit + 2] = group[2] ^ negate;
    end
    return selects;
  endfunction

  // Booth rows placed from row first on. Each row carries the +1 of the
  // previous row's inversion in its empty low bits, and row first + digits
  // holds the last one.
  function automatic row_set_t booth_rows(input row_set_t    rows_in,
                                          input int          first,
                                          input int          digits,
                                          input logic [26:0] selects,
                                          input logic [63:0] multiplicand);
    row_set_t    rows;
    logic [63:0] partial;
    rows = rows_in;
    for (int digit = 0; digit < digits; digit++) begin
      partial = ({64{selects[3*digit]}} & multiplicand) |
                ({64{selects[3*digit + 1]}} & (multiplicand << 1));
      partial = partial ^ {64{selects[3*digit + 2]}};
      rows[first + digit]     = rows[first + digit] | (partial << (2 * digit));
      rows[first + digit + 1] = 64'(selects[3*digit + 2]) << (2 * digit);
    end
    return rows;
  endfunction

  // ==========================================================================
  // Solve control
  // ==========================================================================

  logic       solve_end;
  logic [4:0] last_band;
  logic [3:0] step;
  logic       commit;

  // Solve state
  always_ff @(posedge clk) begin
    if (rst) begin
      solve_active <= 1'b0;
    end else if (solve_start) begin
      solve_active <= 1'b1;
    end else if (solve_end) begin
      solve_active <= 1'b0;
    end
  end

  // Update count
  always_ff @(posedge clk) begin
    if (rst) begin
      update_count <= '0;
    end else if (solve_end) begin
      update_count <= update_count + 16'd1;
    end
  end

  // Settings of this update
  always_ff @(posedge clk) begin
    if (rst) begin
      last_band <= '0;
      step      <= '0;
      commit    <= 1'b0;
    end else if (solve_start) begin
      last_band <= update_bands_m1;
      step      <= update_step;
      commit    <= update_commit;
    end
  end

  // ==========================================================================
  // Statistics reads
  // ==========================================================================

  // P+ and P- reads, one band every PERIOD cycles
  logic       power_active;
  logic [2:0] power_phase;
  logic [4:0] power_band;
  logic       power_active_next;
  logic [2:0] power_phase_next;
  logic [4:0] power_band_next;

  always_comb begin
    power_active_next = power_active;
    power_phase_next  = power_phase;
    power_band_next   = power_band;
    if (solve_start) begin
      power_active_next = 1'b1;
      power_phase_next  = '0;
      power_band_next   = '0;
    end else if (power_active) begin
      if (power_phase == 3'(PERIOD - 1)) begin
        power_phase_next  = '0;
        power_band_next   = power_band + 5'd1;
        power_active_next = (power_band != last_band);
      end else begin
        power_phase_next = power_phase + 3'd1;
      end
    end
  end

  // Cross reads, the same sequence CROSS_DELAY cycles later
  logic       launch_active;
  logic [4:0] launch_count;
  logic       launch_fire;

  assign launch_fire = launch_active && (launch_count == 5'(CROSS_DELAY - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_active <= 1'b0;
      launch_count  <= '0;
    end else if (solve_start) begin
      launch_active <= 1'b1;
      launch_count  <= '0;
    end else if (launch_active) begin
      launch_active <= !launch_fire;
      launch_count  <= launch_count + 5'd1;
    end
  end

  logic       cross_active;
  logic [2:0] cross_phase;
  logic [4:0] cross_band;
  logic       cross_active_next;
  logic [2:0] cross_phase_next;
  logic [4:0] cross_band_next;

  always_comb begin
    cross_active_next = cross_active;
    cross_phase_next  = cross_phase;
    cross_band_next   = cross_band;
    if (launch_fire) begin
      cross_active_next = 1'b1;
      cross_phase_next  = '0;
      cross_band_next   = '0;
    end else if (cross_active) begin
      if (cross_phase == 3'(PERIOD - 1)) begin
        cross_phase_next  = '0;
        cross_band_next   = cross_band + 5'd1;
        cross_active_next = (cross_band != last_band);
      end else begin
        cross_phase_next = cross_phase + 3'd1;
      end
    end
  end

  // Sequencer state
  always_ff @(posedge clk) begin
    if (rst) begin
      power_active <= 1'b0;
      power_phase  <= '0;
      power_band   <= '0;
      cross_active <= 1'b0;
      cross_phase  <= '0;
      cross_band   <= '0;
    end else begin
      power_active <= power_active_next;
      power_phase  <= power_phase_next;
      power_band   <= power_band_next;
      cross_active <= cross_active_next;
      cross_phase  <= cross_phase_next;
      cross_band   <= cross_band_next;
    end
  end

  // Entries 4k + 2 and 4k + 3 (P+, P-), then 4k and 4k + 1 (cross.re, cross.im)
  logic power_read_next;
  logic cross_read_next;

  assign power_read_next = power_active_next && (power_phase_next < 3'd2);
  assign cross_read_next = cross_active_next && (cross_phase_next < 3'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      stats_read    <= 1'b0;
      stats_address <= '0;
    end else begin
      stats_read <= power_read_next || cross_read_next;
      if (power_read_next) begin
        stats_address <= {power_band_next, 1'b1, power_phase_next[0]};
      end else begin
        stats_address <= {cross_band_next, 1'b0, cross_phase_next[0]};
      end
    end
  end

  // Entry kind of the data on stats_data, then of the registered copy
  logic       fetch_valid;
  logic [1:0] fetch_kind;
  logic       entry_valid;
  logic [1:0] entry_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_kind  <= '0;
      entry_valid <= 1'b0;
      entry_kind  <= '0;
    end else begin
      fetch_valid <= stats_read;
      fetch_kind  <= stats_address[1:0];
      entry_valid <= fetch_valid;
      entry_kind  <= fetch_kind;
    end
  end

  // Every entry and D stay below 2^53, so bits 63:53 are not used
  logic [52:0] entry_value;
  logic        unused_stats_bits;

  assign unused_stats_bits = ^stats_data[STATS_WIDTH-1:53];

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      entry_value <= stats_data[52:0];
    end
  end

  // ==========================================================================
  // Denominator and reciprocal
  // ==========================================================================

  logic [52:0] power_plus;

  // D = P+ + P-
  always_ff @(posedge clk) begin
    if (entry_valid && entry_kind == 2'd2) begin
      power_plus <= entry_value;
    end
  end

  logic        denominator_valid;
  logic [52:0] denominator;

  always_ff @(posedge clk) begin
    if (rst) begin
      denominator_valid <= 1'b0;
    end else begin
      denominator_valid <= entry_valid && (entry_kind == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    denominator <= power_plus + entry_value;
  end

  logic        reciprocal_zero;
  logic [5:0]  reciprocal_exponent;
  logic [15:0] reciprocal_value;

  qec_reciprocal u_reciprocal (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (denominator_valid),
    .in_value       (denominator),
    .out_zero       (reciprocal_zero),
    .out_exponent   (reciprocal_exponent),
    .out_reciprocal (reciprocal_value)
  );

  // Taken while cross.re is on stats_data, used by both cross parts
  logic        band_zero;
  logic [5:0]  band_shift;
  logic [26:0] band_selects;

  always_ff @(posedge clk) begin
    if (fetch_valid && fetch_kind == 2'd0) begin
      band_zero       <= reciprocal_zero;
      band_shift      <= 6'd52 - reciprocal_exponent;
      band_selects    <= booth_encode({2'b00, reciprocal_value}, 1'b1);
    end
  end

  // ==========================================================================
  // Cross part normalization, n(v) = (v << (52 - e)) >> 22
  // ==========================================================================

  logic        cross_entry;
  logic [37:0] coarse_full;
  logic        coarse_valid;
  logic        coarse_imaginary;
  logic        coarse_zero;
  logic [37:0] coarse_value;

  // Shift by the multiple of 8
  assign cross_entry = entry_valid && !entry_kind[1];
  assign coarse_full = 38'((entry_value << {band_shift[5:3], 3'd0}) >> 15);

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= cross_entry;
    end
  end

  always_ff @(posedge clk) begin
    coarse_imaginary <= entry_kind[0];
    coarse_zero      <= band_zero;
    coarse_value     <= coarse_full;
  end

  logic [30:0] normal_full;
  logic        normal_valid;
  logic        normal_imaginary;
  logic        normal_zero;
  logic [30:0] normal_value;

  // Shift by the rest
  assign normal_full = 31'((coarse_value << band_shift[2:0]) >> 7);

  always_ff @(posedge clk) begin
    if (rst) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= coarse_valid;
    end
  end

  always_ff @(posedge clk) begin
    normal_imaginary <= coarse_imaginary;
    normal_zero      <= coarse_zero;
    normal_value     <= normal_full;
  end

  // ==========================================================================
  // Coefficient part, c = (2^15 - n(v) r1) >> 16
  // ==========================================================================

  // Booth rows of -(n r1) + 2^15, reduced to three
  row_set_t scale_rows;
  row_set_t scale_level [4];

  always_comb begin
    scale_rows     = '{default: '0};
    scale_rows     = booth_rows(scale_rows, 0, 9, band_selects, 64'(signed'(normal_value)));
    scale_rows[9]  = scale_rows[9] | 64'h8000;
    scale_level[0] = compress(scale_rows, 10);
    scale_level[1] = compress(scale_level[0], 7);
    scale_level[2] = compress(scale_level[1], 5);
    scale_level[3] = compress(scale_level[2], 4);
  end

  logic        scale_valid;
  logic        scale_imaginary;
  logic        scale_zero;
  logic [47:0] scale_row [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= normal_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_imaginary <= normal_imaginary;
    scale_zero      <= normal_zero;
    for (int row = 0; row < 3; row++) begin
      scale_row[row] <= scale_level[3][row][47:0];
    end
  end

  // Only bits 47:16 are kept, so the low half contributes just its carry
  logic [47:0] scale_sum;
  logic [47:0] scale_carry;
  logic        scale_low_carry;

  always_comb begin
    scale_sum       = scale_row[0] ^ scale_row[1] ^ scale_row[2];
    scale_carry     = ((scale_row[0] & scale_row[1]) |
                       (scale_row[0] & scale_row[2]) |
                       (scale_row[1] & scale_row[2])) << 1;
    scale_low_carry = 1'(({1'b0, scale_sum[15:0]} + {1'b0, scale_carry[15:0]}) >> 16);
  end

  logic        round_valid;
  logic        round_imaginary;
  logic        round_zero;
  logic [31:0] round_sum;
  logic [31:0] round_carry;
  logic        round_carry_in;
  logic [31:0] scale_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    round_imaginary <= scale_imaginary;
    round_zero      <= scale_zero;
    round_sum       <= scale_sum[47:16];
    round_carry     <= scale_carry[47:16];
    round_carry_in  <= scale_low_carry;
  end

  // Rounded part, zero for D = 0
  assign scale_result = round_zero ? '0 : round_sum + round_carry + 32'(round_carry_in);

  // ==========================================================================
  // Coefficient memory writes
  // ==========================================================================

  // Both parts are loaded together, so the matrix products see a whole pair
  // for PERIOD cycles
  logic [COEF_WIDTH-1:0]   coefficient_real;
  logic [2*COEF_WIDTH-1:0] coefficient;

  always_ff @(posedge clk) begin
    if (round_valid && !round_imaginary) begin
      coefficient_real <= scale_result;
    end
    if (round_valid && round_imaginary) begin
      coefficient <= {scale_result, coefficient_real};
    end
  end

  // Bands below B as their pairs arrive, then zeros up to band 31
  logic       write_enable;
  logic       write_zero;
  logic [4:0] write_band;
  logic [4:0] solved_band;
  logic       write_last;
  logic       coefficients_done;

  assign write_last = write_enable && (write_band == 5'(BANDS_MAX - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      write_zero   <= 1'b0;
      write_band   <= '0;
      solved_band  <= '0;
    end else if (solve_start) begin
      solved_band <= '0;
    end else if (round_valid && round_imaginary) begin
      write_enable <= 1'b1;
      write_zero   <= 1'b0;
      write_band   <= solved_band;
      solved_band  <= solved_band + 5'd1;
    end else if (write_enable && write_band >= last_band && !write_last) begin
      write_zero <= 1'b1;
      write_band <= write_band + 5'd1;
    end else begin
      write_enable <= 1'b0;
    end
  end

  // set_valid: a set has completed since the core reset. It is set with
  // the first count and cleared only by the reset, so it stays high when
  // the 16-bit count wraps to zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      set_count         <= '0;
      set_valid         <= 1'b0;
      coefficients_done <= 1'b0;
    end else if (solve_start) begin
      coefficients_done <= 1'b0;
    end else if (write_last) begin
      set_count         <= set_count + 16'd1;
      set_valid         <= 1'b1;
      coefficients_done <= 1'b1;
    end
  end

  // ==========================================================================
  // Matrix reads, word 32 r + k for every part r
  // ==========================================================================

  // Read sequencer
  logic       matrix_enable;
  logic [2:0] matrix_part;
  logic [4:0] matrix_band;
  logic [4:0] matrix_next_band;

  always_ff @(posedge clk) begin
    if (rst) begin
      matrix_enable    <= 1'b0;
      matrix_part      <= '0;
      matrix_band      <= '0;
      matrix_next_band <= '0;
    end else if (solve_start) begin
      matrix_next_band <= '0;
    end else if (normal_valid && !normal_imaginary && commit) begin
      matrix_enable    <= 1'b1;
      matrix_part      <= '0;
      matrix_band      <= matrix_next_band;
      matrix_next_band <= matrix_next_band + 5'd1;
    end else if (matrix_enable) begin
      matrix_enable <= (matrix_part != 3'(PARTS - 1));
      matrix_part   <= matrix_part + 3'd1;
    end
  end

  // Read tags
  logic [31:0] matrix_read_data;
  logic        word_arriving;
  logic [2:0]  word_arriving_part;
  logic        word_arriving_first;
  logic        word_arriving_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_arriving       <= 1'b0;
      word_arriving_part  <= '0;
      word_arriving_first <= 1'b0;
      word_arriving_last  <= 1'b0;
    end else begin
      word_arriving       <= matrix_enable;
      word_arriving_part  <= matrix_part;
      word_arriving_first <= (matrix_band == 5'd0);
      word_arriving_last  <= (matrix_band == last_band);
    end
  end

  logic        word_valid;
  logic [2:0]  word_part;
  logic        word_first;
  logic        word_last;
  logic [31:0] word;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_part  <= '0;
      word_first <= 1'b0;
      word_last  <= 1'b0;
    end else begin
      word_valid <= word_arriving;
      word_part  <= word_arriving_part;
      word_first <= word_arriving_first;
      word_last  <= word_arriving_last;
    end
  end

  // SRAM data register
  always_ff @(posedge clk) begin
    if (word_arriving) begin
      word <= matrix_read_data;
    end
  end

  // ==========================================================================
  // Matrix products, M[r][2k] c.re + M[r][2k+1] c.im into acc_r
  // ==========================================================================

  localparam int ACC_WIDTH = 53;

  // Booth digits of both entries, registered ahead of the rows
  logic        digit_valid;
  logic [2:0]  digit_part;
  logic        digit_first;
  logic        digit_last;
  logic [23:0] digit_real;
  logic [23:0] digit_imaginary;

  always_ff @(posedge clk) begin
    if (rst) begin
      digit_valid <= 1'b0;
      digit_part  <= '0;
      digit_first <= 1'b0;
      digit_last  <= 1'b0;
    end else begin
      digit_valid <= word_valid;
      digit_part  <= word_part;
      digit_first <= word_first;
      digit_last  <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    digit_real      <= 24'(booth_encode(18'(signed'(word[MATRIX_WIDTH-1:0])), 1'b0));
    digit_imaginary <= 24'(booth_encode(18'(signed'(word[2*MATRIX_WIDTH-1:MATRIX_WIDTH])), 1'b0));
  end

  // Booth rows of both products, reduced to four
  row_set_t product_rows;
  row_set_t product_level [4];

  always_comb begin
    product_rows     = '{default: '0};
    product_rows     = booth_rows(product_rows, 0, 8, {3'd0, digit_real},
                                  64'(signed'(coefficient[COEF_WIDTH-1:0])));
    product_rows     = booth_rows(product_rows, 9, 8, {3'd0, digit_imaginary},
                                  64'(signed'(coefficient[2*COEF_WIDTH-1:COEF_WIDTH])));
    product_level[0] = compress(product_rows, 18);
    product_level[1] = compress(product_level[0], 12);
    product_level[2] = compress(product_level[1], 8);
    product_level[3] = compress(product_level[2], 6);
  end

  // The accumulator is picked by a one-hot select, which stays empty for
  // the first band so that each sum starts from zero
  logic                 product_valid;
  logic [2:0]           product_part;
  logic [PARTS-1:0]     product_select;
  logic                 product_last;
  logic [ACC_WIDTH-1:0] product_row [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid  <= 1'b0;
      product_part   <= '0;
      product_select <= '0;
      product_last   <= 1'b0;
    end else begin
      product_valid  <= digit_valid;
      product_part   <= digit_part;
      product_select <= digit_first ? '0 : PARTS'(1) << digit_part;
      product_last   <= digit_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      product_row[row] <= product_level[3][row][ACC_WIDTH-1:0];
    end
  end

  // Accumulators, merged with the products
  logic [26:0]          accumulator_low [PARTS];
  logic [25:0]          accumulator_high [PARTS];
  row_set_t             merge_rows;
  row_set_t             merge_level [3];

  always_comb begin
    merge_rows = '{default: '0};
    for (int row = 0; row < 4; row++) begin
      merge_rows[row] = 64'(product_row[row]);
    end
    for (int part = 0; part < PARTS; part++) begin
      merge_rows[4] = merge_rows[4] | ({64{product_select[part]}} &
                                       {11'd0, accumulator_high[part], accumulator_low[part]});
    end
    merge_level[0] = compress(merge_rows, 5);
    merge_level[1] = compress(merge_level[0], 4);
    merge_level[2] = compress(merge_level[1], 3);
  end

  logic                 merge_valid;
  logic [2:0]           merge_part;
  logic                 merge_last;
  logic [ACC_WIDTH-1:0] merge_sum;
  logic [ACC_WIDTH-1:0] merge_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
      merge_part  <= '0;
      merge_last  <= 1'b0;
    end else begin
      merge_valid <= product_valid;
      merge_part  <= product_part;
      merge_last  <= product_last;
    end
  end

  always_ff @(posedge clk) begin
    merge_sum   <= merge_level[2][0][ACC_WIDTH-1:0];
    merge_carry <= merge_level[2][1][ACC_WIDTH-1:0];
  end

  // Accumulate the low 27 bits, then the high 26 bits a clock later
  logic [27:0] low_total;

  assign low_total = {1'b0, merge_sum[26:0]} + {1'b0, merge_carry[26:0]};

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      accumulator_low[PART_BITS'(merge_part)] <= low_total[26:0];
    end
  end

  logic        upper_valid;
  logic [2:0]  upper_part;
  logic        upper_last;
  logic [25:0] upper_sum;
  logic [25:0] upper_carry;
  logic        upper_carry_in;
  logic [25:0] upper_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      upper_valid <= 1'b0;
      upper_part  <= '0;
      upper_last  <= 1'b0;
    end else begin
      upper_valid <= merge_valid;
      upper_part  <= merge_part;
      upper_last  <= merge_last;
    end
  end

  always_ff @(posedge clk) begin
    upper_sum      <= merge_sum[ACC_WIDTH-1:27];
    upper_carry    <= merge_carry[ACC_WIDTH-1:27];
    upper_carry_in <= low_total[27];
  end

  assign upper_total = upper_sum + upper_carry + 26'(upper_carry_in);

  always_ff @(posedge clk) begin
    if (upper_valid) begin
      accumulator_high[PART_BITS'(upper_part)] <= upper_total;
    end
  end

  // ==========================================================================
  // Tap update, sat10(W + ((acc + 2^(33+s)) >> (34+s)))
  // ==========================================================================

  // Final sums leave in part order, one a clock, as bits 52:33
  logic        final_valid;
  logic [2:0]  final_part;
  logic [19:0] final_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
      final_part  <= '0;
    end else begin
      final_valid <= upper_valid && upper_last;
      final_part  <= upper_part;
    end
  end

  always_ff @(posedge clk) begin
    if (upper_valid && upper_last) begin
      final_value <= upper_total[25:6];
    end
  end

  // (acc + 2^(33+s)) >> (34+s) equals ((acc >> (33+s)) + 1) >> 1, and the
  // old tap part is folded into the same add as 2 W
  logic signed [19:0]           shift_full;
  logic                         shift_valid;
  logic [2:0]                   shift_part;
  logic signed [19:0]           shift_value;
  logic signed [TAP_WIDTH-1:0]  shift_tap;

  // Step shift
  assign shift_full = signed'(final_value) >>> step;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
      shift_part  <= '0;
    end else begin
      shift_valid <= final_valid;
      shift_part  <= final_part;
    end
  end

  always_ff @(posedge clk) begin
    shift_value <= shift_full;
    shift_tap   <= active_taps[TAP_WIDTH*final_part +: TAP_WIDTH];
  end

  logic signed [20:0] sum_full;
  logic signed [19:0] sum_half;
  logic               sum_valid;
  logic [2:0]         sum_part;
  logic signed [19:0] sum_value;

  // New tap part before saturation
  assign sum_full = {{10{shift_tap[TAP_WIDTH-1]}}, shift_tap, 1'b0} + {shift_value[19], shift_value} + 21'sd1;
  assign sum_half = 20'(sum_full >>> 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_part  <= '0;
    end else begin
      sum_valid <= shift_valid;
      sum_part  <= shift_part;
    end
  end

  always_ff @(posedge clk) begin
    sum_value <= sum_half;
  end

  // Saturation to 10 bits
  logic [TAP_WIDTH-1:0] saturated;
  logic [TAP_WIDTH-1:0] saturated_real;

  always_comb begin
    if (sum_value > 20'sd511) begin
      saturated = 10'h1ff;
    end else if (sum_value < -20'sd512) begin
      saturated = 10'h200;
    end else begin
      saturated = sum_value[TAP_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && !sum_part[0]) begin
      saturated_real <= saturated;
    end
  end

  // Shadow writes as each imaginary part completes, then the commit
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_write  <= 1'b0;
      tap_index  <= '0;
      tap_value  <= '0;
      tap_commit <= 1'b0;
    end else begin
      tap_write  <= sum_valid && sum_part[0];
      tap_commit <= tap_write && (tap_index == 2'(TAPS - 1));
      if (sum_valid && sum_part[0]) begin
        tap_index <= sum_part[2:1];
        tap_value <= {saturated, saturated_real};
      end
    end
  end

  // End flags
  logic taps_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      taps_done <= 1'b0;
    end else if (solve_start) begin
      taps_done <= !update_commit;
    end else if (tap_commit) begin
      taps_done <= 1'b1;
    end
  end

  // The solve ends on the clock after its last write or commit, so the
  // counters see only two flags and not the write decode
  assign solve_end = solve_active && coefficients_done && taps_done;

  // ==========================================================================
  // Memories
  // ==========================================================================

  // The register side owns the macro pins while the solver is idle and its
  // clock is stopped, so the pins are steered without a register
  logic       matrix_pin_enable;
  logic       matrix_pin_write;
  logic [7:0] matrix_pin_address;
  logic       coef_pin_read;

  always_comb begin
    if (solve_active) begin
      matrix_pin_enable  = matrix_enable;
      matrix_pin_write   = 1'b0;
      matrix_pin_address = {matrix_part, matrix_band};
    end else begin
      matrix_pin_enable  = memory_request && !memory_coefficient;
      matrix_pin_write   = memory_write;
      matrix_pin_address = memory_address;
    end
    coef_pin_read = memory_request && memory_coefficient;
  end

  // Matrix and coefficient memories
  qec_matrix_memory u_matrix (
    .clk        (clk_matrix),
    .enable     (matrix_pin_enable),
    .write      (matrix_pin_write),
    .address    (matrix_pin_address),
    .write_data (memory_wdata),
    .read_data  (matrix_read_data)
  );

  qec_coef_memory u_coef (
    .read_clk      (clk_coef_read),
    .read_enable   (coef_pin_read),
    .read_address  (memory_address[5:0]),
    .read_data     (coefficient_rdata),
    .write_clk     (clk_coef_write),
    .write_enable  (write_enable),
    .write_address ({set_count[0], write_band}),
    .write_data    (write_zero ? '0 : coefficient)
  );

  assign matrix_rdata       = matrix_read_data;
  assign matrix_request     = matrix_pin_enable;
  assign coef_read_request  = coef_pin_read;
  assign coef_write_request = write_enable;

endmodule
