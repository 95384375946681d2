// ============================================================================
// qec_reset_sync.sv : reset pin synchronizer and stretch
// ============================================================================

module qec_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  localparam logic [1:0] HOLD_LAST = 2'd3;

  logic       sync_first;
  logic       sync_second;
  logic [1:0] hold_count;

  // Pin synchronizer
  always_ff @(posedge clk) begin
    sync_first  <= reset_n;
    sync_second <= sync_first;
  end

  // Stretch
  always_ff @(posedge clk) begin
    if (!sync_second) begin
      hold_count <= '0;
    end else if (hold_count != HOLD_LAST) begin
      hold_count <= hold_count + 2'd1;
    end
  end

  // The reset follows the second stage without a register, so that a pin
  // pulse seen on one edge still gives four reset clocks and the release
  // lands four clocks after the first high sample.
  assign reset = !sync_second || (hold_count != HOLD_LAST);

endmodule
