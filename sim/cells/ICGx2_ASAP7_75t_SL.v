// ============================================================================
// ICGx2_ASAP7_75t_SL.v : clock gate model for RTL simulation
// ============================================================================
// Function of the kit's integrated clock gate as its Liberty states it: a
// latch open while CLK is low holds ENA or SE, and GCLK is CLK and that
// latch. No delays. The own runs of the bench on the RTL use it
// (scripts/set_wrap.sh).

module ICGx2_ASAP7_75t_SL (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg enabled;

  always @(*) begin
    if (!CLK) enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
