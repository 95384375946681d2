// ============================================================================
// qec_fir_product.sv : Booth product of one sample in carry-save form
// ============================================================================

module qec_fir_product #(
  parameter int               WIDTH    = 22,
  parameter logic [WIDTH-1:0] CONSTANT = '0
) (
  input  logic [11:0]             sample,
  input  logic [4:0]              one,
  input  logic [4:0]              two,
  input  logic [4:0]              negative,
  output logic [1:0][WIDTH-1:0]   product
);

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Row i is digit i times the sample, 13 bits at shift 2i, inverted when the
  // digit is negative. The sign bit leaves inverted, so every row owes
  // -2^(12+2i). These debts arrive as CONSTANT on one product of each output
  // part. The other products hold only positive rows, which is what lets
  // them drop the carries above bit 21.
  logic [12:0]             times_one;
  logic [12:0]             times_two;
  logic [4:0][12:0]        booth;
  logic [5:0][WIDTH-1:0]   rows;

  assign times_one = {sample[11], sample};
  assign times_two = {sample, 1'b0};

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 12; j++) begin
        booth[i][j] = ((one[i] & times_one[j]) | (two[i] & times_two[j])) ^ negative[i];
      end
      booth[i][12] = ~(((one[i] & times_one[12]) | (two[i] & times_two[12])) ^ negative[i]);
    end
  end

  // Negation ones at 4^i, below the constant
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      rows[i] = WIDTH'(booth[i]) << (2 * i);
    end
    rows[5] = CONSTANT;
    for (int i = 0; i < 5; i++) begin
      rows[5][2*i] = negative[i];
    end
  end

  // ==========================================================================
  // Carry-save reduction
  // ==========================================================================

  qec_fir_compress #(
    .ROWS  (6),
    .WIDTH (WIDTH),
    .KEEP  (2)
  ) u_compress (
    .rows   (rows),
    .result (product)
  );

endmodule
