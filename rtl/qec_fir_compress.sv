// ============================================================================
// qec_fir_compress.sv : carry-save reduction of partial-product rows
// ============================================================================

module qec_fir_compress #(
  parameter int ROWS  = 32,
  parameter int WIDTH = 25,
  parameter int KEEP  = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]  rows,
  output logic [KEEP-1:0][WIDTH-1:0]  result
);

  // ==========================================================================
  // Level sizes
  // ==========================================================================

  // Every level adds rows in groups of three, but never goes below KEEP
  function automatic int adders_at(input int count);
    adders_at = count / 3;
    if (count - adders_at < KEEP) begin
      adders_at = count - KEEP;
    end
  endfunction

  function automatic int rows_at(input int depth);
    rows_at = ROWS;
    for (int l = 0; l < depth; l++) begin
      rows_at = rows_at - adders_at(rows_at);
    end
  endfunction

  function automatic int level_count();
    int count;
    count = ROWS;
    level_count = 0;
    for (int l = 0; l < ROWS; l++) begin
      if (count > KEEP) begin
        count = count - adders_at(count);
        level_count = level_count + 1;
      end
    end
  endfunction

  function automatic int base_of(input int depth);
    base_of = 0;
    for (int l = 0; l < depth; l++) begin
      base_of = base_of + rows_at(l);
    end
  endfunction

  localparam int LEVELS = level_count();
  localparam int TOTAL  = base_of(LEVELS + 1);

  // ==========================================================================
  // Full-adder levels
  // ==========================================================================

  logic [TOTAL-1:0][WIDTH-1:0] heap;

  assign heap[ROWS-1:0] = rows;

  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int SOURCE  = base_of(l);
    localparam int COUNT   = rows_at(l);
    localparam int TARGET  = base_of(l + 1);
    localparam int ADDERS  = adders_at(COUNT);

    for (genvar g = 0; g < ADDERS; g++) begin : adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = heap[SOURCE + 3*g];
      assign b = heap[SOURCE + 3*g + 1];
      assign c = heap[SOURCE + 3*g + 2];

      assign heap[TARGET + 2*g] = a ^ b ^ c;
      assign heap[TARGET + 2*g + 1] = {(a[WIDTH-2:0] & b[WIDTH-2:0])
                                     | (c[WIDTH-2:0] & (a[WIDTH-2:0] ^ b[WIDTH-2:0])), 1'b0};
    end

    for (genvar r = 3*ADDERS; r < COUNT; r++) begin : pass
      assign heap[TARGET + 2*ADDERS + r - 3*ADDERS] = heap[SOURCE + r];
    end
  end

  assign result = heap[TOTAL-1 -: KEEP];

endmodule
