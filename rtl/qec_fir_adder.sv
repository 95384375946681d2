// ============================================================================
// qec_fir_adder.sv : Kogge-Stone carry-propagate adder
// ============================================================================

module qec_fir_adder #(
  parameter int WIDTH = 25
) (
  input  logic [WIDTH-1:0]  a,
  input  logic [WIDTH-1:0]  b,
  output logic [WIDTH-1:0]  sum
);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;

  // Prefix levels at spans 1, 2, 4 and on. Bits are updated from the top
  // down, so bit i - span still holds the previous level.
  //
  // Carries propagate on a | b rather than a ^ b. Both give the same carries,
  // but a ^ b next to a & b is taken for a half adder by flows that extract
  // adder cells, and those cells cost about 400 ps on this path at SS.
  always_comb begin
    half_sum        = a ^ b;
    group_generate  = a & b;
    group_propagate = a | b;
    for (int span = 1; span < WIDTH; span = 2 * span) begin
      for (int i = WIDTH - 1; i >= span; i--) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
    end
    sum = half_sum ^ {group_generate[WIDTH-2:0], 1'b0};
  end

endmodule
