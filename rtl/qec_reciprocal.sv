// ============================================================================
// qec_reciprocal.sv : normalized reciprocal with one Newton-Raphson step
// ============================================================================

module qec_reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [52:0] in_value,
  output logic        out_zero,
  output logic [5:0]  out_exponent,
  output logic [15:0] out_reciprocal
);

  // ==========================================================================
  // Seed table
  // ==========================================================================

  // r1 = (r0 t) >> 31 with t = 2^32 - m r0 is the same integer as
  // (2^32 r0 - m r0^2) >> 31. The table holds r0^2 beside r0, so one
  // product replaces the two dependent ones.
  function automatic logic [63:0][47:0] seed_table();
    logic [63:0][47:0] values;
    logic [15:0]       seed;
    for (int index = 0; index < 64; index++) begin
      seed = 16'((64'd1 << 31) / (64'd33024 + 64'd512 * 64'(index)));
      values[index] = {32'(seed) * 32'(seed), seed};
    end
    return values;
  endfunction

  localparam logic [63:0][47:0] SEED = seed_table();

  // ==========================================================================
  // Carry-save helpers
  // ==========================================================================

  typedef logic [63:0] row_set_t [11];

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

  // Radix-4 Booth digits of an unsigned 16-bit multiplier as {invert, two,
  // one} per digit, for the negated product
  function automatic logic [26:0] booth_negated(input logic [15:0] multiplier);
    logic [18:0] bits;
    logic [2:0]  group;
    logic [26:0] selects;
    bits = {2'b00, multiplier, 1'b0};
    for (int digit = 0; digit < 9; digit++) begin
      group = bits[2*digit +: 3];
      selects[3*digit]     = group[1] ^ group[0];
      selects[3*digit + 1] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
      selects[3*digit + 2] = ~group[2];
    end
    return selects;
  endfunction

  // ==========================================================================
  // Normalization, coarse steps of 32, 16 and 8
  // ==========================================================================

  // The zero tests of all candidate fields run side by side, so only the
  // selection waits for the earlier steps
  logic        shift32;
  logic        shift16;
  logic        shift8;
  logic [22:0] after8;

  always_comb begin
    shift32 = (in_value[52:21] == '0);
    shift16 = shift32 ? (in_value[20:5] == '0) : (in_value[52:37] == '0);
    case ({shift32, shift16})
      2'b00:   shift8 = (in_value[52:45] == '0);
      2'b01:   shift8 = (in_value[36:29] == '0);
      2'b10:   shift8 = (in_value[20:13] == '0);
      default: shift8 = (in_value[4:0] == '0);
    endcase
    after8 = 23'((in_value << {shift32, shift16, shift8, 3'd0}) >> 30);
  end

  logic        coarse_valid;
  logic [2:0]  coarse_shift;
  logic [22:0] coarse_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    coarse_shift <= {shift32, shift16, shift8};
    coarse_value <= after8;
  end

  // ==========================================================================
  // Normalization, fine steps of 4, 2 and 1
  // ==========================================================================

  logic        shift4;
  logic        shift2;
  logic        shift1;
  logic [15:0] mantissa;

  always_comb begin
    shift4 = (coarse_value[22:19] == '0);
    shift2 = shift4 ? (coarse_value[18:17] == '0) : (coarse_value[22:21] == '0);
    case ({shift4, shift2})
      2'b00:   shift1 = ~coarse_value[22];
      2'b01:   shift1 = ~coarse_value[20];
      2'b10:   shift1 = ~coarse_value[18];
      default: shift1 = ~coarse_value[16];
    endcase
    mantissa = 16'((coarse_value << {shift4, shift2, shift1}) >> 7);
  end

  // Exponent and Booth digits of the mantissa
  logic        fine_valid;
  logic        fine_zero;
  logic [5:0]  fine_exponent;
  logic [5:0]  fine_index;
  logic [26:0] fine_selects;

  always_ff @(posedge clk) begin
    if (rst) begin
      fine_valid <= 1'b0;
    end else begin
      fine_valid <= coarse_valid;
    end
  end

  // A zero input leaves no leading one, and its exponent is not used
  always_ff @(posedge clk) begin
    fine_zero     <= ~mantissa[15];
    fine_exponent <= 6'd52 - {coarse_shift, shift4, shift2, shift1};
    fine_index    <= mantissa[14:9];
    fine_selects  <= booth_negated(mantissa);
  end

  // ==========================================================================
  // Seed lookup
  // ==========================================================================

  logic        seed_valid;
  logic        seed_zero;
  logic [5:0]  seed_exponent;
  logic [26:0] seed_selects;
  logic [15:0] seed_value;
  logic [31:0] seed_square;

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_valid <= 1'b0;
    end else begin
      seed_valid <= fine_valid;
    end
  end

  always_ff @(posedge clk) begin
    seed_zero     <= fine_zero;
    seed_exponent <= fine_exponent;
    seed_selects  <= fine_selects;
    seed_value    <= SEED[fine_index][15:0];
    seed_square   <= SEED[fine_index][47:16];
  end

  // ==========================================================================
  // 2^32 r0 - m r0^2, modulo 2^47
  // ==========================================================================

  // Booth rows of -(m r0^2) beside 2^32 r0, reduced to three
  row_set_t product_rows;
  row_set_t product_level [4];

  always_comb begin
    logic [63:0] partial;
    logic [63:0] square;
    product_rows = '{default: '0};
    square       = {32'd0, seed_square};
    for (int digit = 0; digit < 9; digit++) begin
      partial = ({64{seed_selects[3*digit]}} & square) |
                ({64{seed_selects[3*digit + 1]}} & (square << 1));
      partial = partial ^ {64{seed_selects[3*digit + 2]}};
      product_rows[digit]     = product_rows[digit] | (partial << (2 * digit));
      product_rows[digit + 1] = 64'(seed_selects[3*digit + 2]) << (2 * digit);
    end
    product_rows[10] = {16'd0, seed_value, 32'd0};
    product_level[0] = compress(product_rows, 11);
    product_level[1] = compress(product_level[0], 8);
    product_level[2] = compress(product_level[1], 6);
    product_level[3] = compress(product_level[2], 4);
  end

  logic        product_valid;
  logic        product_zero;
  logic [5:0]  product_exponent;
  logic [46:0] product_row [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= seed_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_zero     <= seed_zero;
    product_exponent <= seed_exponent;
    for (int row = 0; row < 3; row++) begin
      product_row[row] <= product_level[3][row][46:0];
    end
  end

  // ==========================================================================
  // r1 = bits 46:31, carry of the low bits first
  // ==========================================================================

  // Last level and the carry out of bit 30
  logic [46:0] last_sum;
  logic [46:0] last_carry;
  logic        low_carry;

  always_comb begin
    last_sum   = product_row[0] ^ product_row[1] ^ product_row[2];
    last_carry = ((product_row[0] & product_row[1]) |
                  (product_row[0] & product_row[2]) |
                  (product_row[1] & product_row[2])) << 1;
    low_carry  = 1'(({1'b0, last_sum[30:0]} + {1'b0, last_carry[30:0]}) >> 31);
  end

  logic        high_valid;
  logic        high_zero;
  logic [5:0]  high_exponent;
  logic [15:0] high_sum;
  logic [15:0] high_carry;
  logic        high_carry_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    high_zero     <= product_zero;
    high_exponent <= product_exponent;
    high_sum      <= last_sum[46:31];
    high_carry    <= last_carry[46:31];
    high_carry_in <= low_carry;
  end

  // ==========================================================================
  // Output, held until the next result
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (high_valid) begin
      out_zero       <= high_zero;
      out_exponent   <= high_exponent;
      out_reciprocal <= high_sum + high_carry + 16'(high_carry_in);
    end
  end

endmodule
