// ============================================================================
// qec_product_unit.sv : shared 22 x 22 multiplier for band statistics
// ============================================================================

module qec_product_unit
  import qec_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               start,
  input  logic signed [INTEGRATOR_WIDTH-1:0] plus_re,
  input  logic signed [INTEGRATOR_WIDTH-1:0] plus_im,
  input  logic signed [INTEGRATOR_WIDTH-1:0] minus_re,
  input  logic signed [INTEGRATOR_WIDTH-1:0] minus_im,
  output logic                               statistic_ahead,
  output logic                               statistic_valid,
  output logic signed [STATS_WIDTH-1:0]      statistic
);

  localparam int OPERAND = INTEGRATOR_WIDTH;
  localparam int DIGITS  = OPERAND / 2;
  localparam int ROWS    = DIGITS + 1;
  localparam int RESULT  = 2 * OPERAND + 1;
  localparam int LOW     = RESULT / 2;
  localparam int HIGH    = RESULT - LOW;

  // Rows are kept modulo 2^RESULT, wide enough for a sum of two products
  typedef logic [RESULT-1:0]      row_t;
  typedef logic [1:0][RESULT-1:0] redundant_t;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  // Radix-4 Booth digits of a signed operand, {neg, two, one} per digit
  function automatic logic [3*DIGITS-1:0] booth_digits(input logic [OPERAND-1:0] y);
    logic [OPERAND:0] extended;
    logic [2:0]       triple;
    extended = {y, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      triple = extended[2*i +: 3];
      booth_digits[3*i] = triple[1] ^ triple[0];
      booth_digits[3*i+1] = (triple == 3'b100) || (triple == 3'b011);
      booth_digits[3*i+2] = triple[2];
    end
  endfunction

  // Offset that replaces the sign extension of every partial product row
  function automatic row_t sign_offset();
    sign_offset = '0;
    for (int i = 0; i < DIGITS; i++) begin
      sign_offset = sign_offset - (row_t'(1) << (OPERAND + 2 * i));
    end
  endfunction

  localparam row_t SIGN_OFFSET = sign_offset();

  // Partial product rows, the last one holding the negation bits and the
  // sign offset
  function automatic logic [ROWS-1:0][RESULT-1:0] booth_rows(input logic [OPERAND-1:0] x,
                                                            input logic [3*DIGITS-1:0] digits);
    logic [OPERAND:0] single;
    logic [OPERAND:0] double;
    logic [OPERAND:0] pick;
    single = {x[OPERAND-1], x};
    double = {x, 1'b0};
    booth_rows[ROWS-1] = SIGN_OFFSET;
    for (int i = 0; i < DIGITS; i++) begin
      pick = ({(OPERAND + 1){digits[3*i]}} & single) | ({(OPERAND + 1){digits[3*i+1]}} & double);
      pick = pick ^ {(OPERAND + 1){digits[3*i+2]}};
      booth_rows[i] = row_t'({!pick[OPERAND], pick[OPERAND-1:0]}) << (2 * i);
      booth_rows[ROWS-1][2*i] = digits[3*i+2];
    end
  endfunction

  // 3:2 compressor, result {carry, sum}
  function automatic redundant_t carry_save(input row_t a, input row_t b, input row_t c);
    carry_save[0] = a ^ b ^ c;
    carry_save[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ==========================================================================
  // Operands and issue sequence
  // ==========================================================================

  logic signed [OPERAND-1:0] operand_a;
  logic signed [OPERAND-1:0] operand_b;
  logic signed [OPERAND-1:0] operand_c;
  logic signed [OPERAND-1:0] operand_d;
  logic                      issuing;
  logic [2:0]                issue_step;
  logic [OPERAND-1:0]        multiplicand;
  logic [OPERAND-1:0]        multiplier;

  always_ff @(posedge clk) begin
    if (start) begin
      operand_a <= plus_re;
      operand_b <= plus_im;
      operand_c <= minus_re;
      operand_d <= minus_im;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      issue_step <= 3'd0;
    end else if (start) begin
      issuing <= 1'b1;
      issue_step <= 3'd0;
    end else if (issuing) begin
      issue_step <= issue_step + 3'd1;
      if (issue_step == 3'd7) begin
        issuing <= 1'b0;
      end
    end
  end

  // Product order ac, bd, ad, bc, aa, bb, cc, dd
  always_comb begin
    case (issue_step)
      3'd0: begin
        multiplicand = operand_a;
        multiplier = operand_c;
      end
      3'd1: begin
        multiplicand = operand_b;
        multiplier = operand_d;
      end
      3'd2: begin
        multiplicand = operand_a;
        multiplier = operand_d;
      end
      3'd3: begin
        multiplicand = operand_b;
        multiplier = operand_c;
      end
      3'd4: begin
        multiplicand = operand_a;
        multiplier = operand_a;
      end
      3'd5: begin
        multiplicand = operand_b;
        multiplier = operand_b;
      end
      3'd6: begin
        multiplicand = operand_c;
        multiplier = operand_c;
      end
      default: begin
        multiplicand = operand_d;
        multiplier = operand_d;
      end
    endcase
  end

  // ==========================================================================
  // Multiplier pipeline
  // ==========================================================================

  // Stage 0, selected operands with the multiplier recoded
  logic                  valid0;
  logic                  odd0;
  logic [OPERAND-1:0]    multiplicand0;
  logic [3*DIGITS-1:0]   digits0;
  logic [3*DIGITS-1:0]   negate;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid0 <= 1'b0;
      odd0 <= 1'b0;
    end else begin
      valid0 <= issuing;
      odd0 <= issue_step[0];
    end
  end

  // Product bd is formed negated, for cross.re = ac - bd, by inverting the
  // sign of every Booth digit.
  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      negate[3*i+:3] = {issue_step == 3'd1, 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    multiplicand0 <= multiplicand;
    digits0 <= booth_digits(multiplier) ^ negate;
  end

  // Stage 1, twelve rows reduced to four
  logic [ROWS-1:0][RESULT-1:0] rows;
  logic [7:0][RESULT-1:0]      level1;
  logic [5:0][RESULT-1:0]      level2;
  logic [3:0][RESULT-1:0]      level3;
  logic                        valid1;
  logic                        odd1;
  logic [3:0][RESULT-1:0]      partial1;

  always_comb begin
    rows = booth_rows(multiplicand0, digits0);
    level1[1:0] = carry_save(rows[0], rows[1], rows[2]);
    level1[3:2] = carry_save(rows[3], rows[4], rows[5]);
    level1[5:4] = carry_save(rows[6], rows[7], rows[8]);
    level1[7:6] = carry_save(rows[9], rows[10], rows[11]);
    level2[1:0] = carry_save(level1[0], level1[1], level1[2]);
    level2[3:2] = carry_save(level1[3], level1[4], level1[5]);
    level2[5:4] = level1[7:6];
    level3[1:0] = carry_save(level2[0], level2[1], level2[2]);
    level3[3:2] = carry_save(level2[3], level2[4], level2[5]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      odd1 <= 1'b0;
    end else begin
      valid1 <= valid0;
      odd1 <= odd0;
    end
  end

  always_ff @(posedge clk) begin
    partial1 <= level3;
  end

  // Stage 2, four rows reduced to two
  redundant_t            level4;
  logic                  valid2;
  logic                  odd2;
  redundant_t            product2;

  always_comb begin
    level4 = carry_save(partial1[0], partial1[1], partial1[2]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
      odd2 <= 1'b0;
    end else begin
      valid2 <= valid1;
      odd2 <= odd1;
    end
  end

  always_ff @(posedge clk) begin
    product2 <= carry_save(level4[0], level4[1], partial1[3]);
  end

  // ==========================================================================
  // Pair sums
  // ==========================================================================

  // Stage 3, both products of a statistic added in carry-save form
  redundant_t            first_product;
  redundant_t            level5;
  logic                  valid3;
  redundant_t            pair3;

  always_ff @(posedge clk) begin
    if (valid2 && !odd2) begin
      first_product <= product2;
    end
  end

  always_comb begin
    level5 = carry_save(first_product[0], first_product[1], product2[0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2 && odd2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid2 && odd2) begin
      pair3 <= carry_save(level5[0], level5[1], product2[1]);
    end
  end

  // Stage 4, lower half of the carry-propagate add
  logic                  valid4;
  logic [LOW-1:0]        low4;
  logic                  carry4;
  logic [HIGH-1:0]       high_sum4;
  logic [HIGH-1:0]       high_carry4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    if (valid3) begin
      {carry4, low4} <= {1'b0, pair3[0][LOW-1:0]} + {1'b0, pair3[1][LOW-1:0]};
      high_sum4 <= pair3[0][RESULT-1:LOW];
      high_carry4 <= pair3[1][RESULT-1:LOW];
    end
  end

  // Stage 5, upper half with the carry entering through an extra LSB
  logic [HIGH-1:0]           high5;
  logic signed [RESULT-1:0]  result;

  always_comb begin
    high5 = HIGH'(({high_sum4, 1'b1} + {high_carry4, carry4}) >> 1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      statistic_valid <= 1'b0;
    end else begin
      statistic_valid <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    if (valid4) begin
      result <= {high5, low4};
    end
  end

  // A statistic leaves exactly four clocks after its odd product reaches
  // stage 1.
  assign statistic_ahead = valid1 && odd1;
  assign statistic = STATS_WIDTH'(result);

endmodule
