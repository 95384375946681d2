// ============================================================================
// qec_fir_taps.sv : shadow, active and Booth-recoded FIR taps
// ============================================================================

module qec_fir_taps
  import qec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  tap_write,
  input  logic [1:0]            tap_index,
  input  logic [19:0]           tap_value,
  input  logic                  tap_commit,

  output logic [20*TAPS-1:0]    active_taps,
  output logic [TAPS-1:0][4:0]  real_one,
  output logic [TAPS-1:0][4:0]  real_two,
  output logic [TAPS-1:0][4:0]  real_negative,
  output logic [TAPS-1:0][4:0]  imag_one,
  output logic [TAPS-1:0][4:0]  imag_two,
  output logic [TAPS-1:0][4:0]  imag_negative
);

  // ==========================================================================
  // Shadow taps
  // ==========================================================================

  logic [TAPS-1:0][19:0] shadow;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow <= '0;
    end else if (tap_write) begin
      for (int k = 0; k < TAPS; k++) begin
        if (int'(tap_index) == k) begin
          shadow[k] <= tap_value;
        end
      end
    end
  end

  // ==========================================================================
  // Radix-4 Booth recoding
  // ==========================================================================

  // Digit i of a tap is -2 w[2i+1] + w[2i] + w[2i-1]. The negative flag is
  // the top bit of the triplet, so the all-ones triplet reads as minus zero.
  // Its row becomes all ones plus the negation one, which still sums to zero.
  function automatic logic [4:0] booth_one(input logic [9:0] w);
    logic [10:0] extended;
    extended = {w, 1'b0};
    for (int i = 0; i < 5; i++) begin
      booth_one[i] = extended[2*i+1] ^ extended[2*i];
    end
  endfunction

  function automatic logic [4:0] booth_two(input logic [9:0] w);
    logic [10:0] extended;
    extended = {w, 1'b0};
    for (int i = 0; i < 5; i++) begin
      booth_two[i] = (extended[2*i+2] & ~extended[2*i+1] & ~extended[2*i])
                   | (~extended[2*i+2] & extended[2*i+1] & extended[2*i]);
    end
  endfunction

  function automatic logic [4:0] booth_negative(input logic [9:0] w);
    for (int i = 0; i < 5; i++) begin
      booth_negative[i] = w[2*i+1];
    end
  endfunction

  // ==========================================================================
  // Active taps
  // ==========================================================================

  // A write in the commit clock lands in the shadow after the copy, so the
  // commit takes the shadow value from before that write.
  always_ff @(posedge clk) begin
    if (rst) begin
      active_taps   <= '0;
      real_one      <= '0;
      real_two      <= '0;
      real_negative <= '0;
      imag_one      <= '0;
      imag_two      <= '0;
      imag_negative <= '0;
    end else if (tap_commit) begin
      for (int k = 0; k < TAPS; k++) begin
        active_taps[20*k +: 20] <= shadow[k];
        real_one[k]             <= booth_one(shadow[k][9:0]);
        real_two[k]             <= booth_two(shadow[k][9:0]);
        real_negative[k]        <= booth_negative(shadow[k][9:0]);
        imag_one[k]             <= booth_one(shadow[k][19:10]);
        imag_two[k]             <= booth_two(shadow[k][19:10]);
        imag_negative[k]        <= booth_negative(shadow[k][19:10]);
      end
    end
  end

endmodule
