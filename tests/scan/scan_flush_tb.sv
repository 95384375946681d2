// ============================================================================
// scan_flush_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MARKER_BITS = 16;

  // Bits seen at each scan_out after the marker has left the chain
  localparam int TAIL = 64;

  // Shift mode: both clocks at 100 MHz, rising edges together
  localparam realtime PERIOD = 10ns;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              clk_core = 1'b0;
  logic              clk_cfg  = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  wire               sample_out_valid;
  wire  [47:0]       sample_out_data;
  wire               s_axi_awready;
  wire               s_axi_wready;
  wire  [1:0]        s_axi_bresp;
  wire               s_axi_bvalid;
  wire               s_axi_arready;
  wire  [31:0]       s_axi_rdata;
  wire  [1:0]        s_axi_rresp;
  wire               s_axi_rvalid;

  // Resets stay released and every functional input stays low.
  santolina dut (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .rst_core_n       (1'b1),
    .rst_cfg_n        (1'b1),
    .sample_in_valid  (1'b0),
    .sample_in_data   (48'd0),
    .sample_out_valid (sample_out_valid),
    .sample_out_data  (sample_out_data),
    .s_axi_awaddr     (12'd0),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (32'd0),
    .s_axi_wstrb      (4'd0),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (1'b0),
    .s_axi_araddr     (12'd0),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (1'b0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Bit n of chain k's input: a marker that names the chain, then 0011
  // repeated.
  function automatic logic pattern_bit(int chain, int n);
    logic [MARKER_BITS-1:0] marker;
    logic [3:0]             number;
    logic [3:0]             repeat_word;
    number      = 4'(chain);
    marker      = {4'b1110, number, ~number, 4'b0111};
    repeat_word = 4'b0011;
    if (n < MARKER_BITS) begin
      return marker[MARKER_BITS-1-n];
    end
    return repeat_word[3 - (n - MARKER_BITS) % 4];
  endfunction

  // ==========================================================================
  // Check
  // ==========================================================================

  logic [31:0] lengths [CHAINS];
  int          checked [CHAINS];
  int          mismatches [CHAINS];

  // After rising edge n, the last flop of a chain of L flops holds input
  // bit n - L + 1, inverted once by each flop.
  task automatic check_outputs(int edge_count);
    logic expected;
    for (int k = 0; k < CHAINS; k++) begin
      if (edge_count + 1 >= lengths[k]) begin
        expected = pattern_bit(k, edge_count + 1 - lengths[k]) ^ lengths[k][0];
        checked[k]++;
        if (scan_out[k] !== expected) begin
          if (mismatches[k] == 0) begin
            $display("FAIL chain %0d: after edge %0d scan_out is %b, %b expected",
                     k, edge_count, scan_out[k], expected);
          end
          mismatches[k]++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  string lengths_file;
  int    longest;
  int    edges;
  int    failures;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("FAIL no +lengths=FILE given");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      lengths[k] = 'x;
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(lengths[k]) || lengths[k] == 0) begin
        $display("FAIL no length for chain %0d in %s", k, lengths_file);
        $finish;
      end
      if (lengths[k] > longest) begin
        longest = lengths[k];
      end
      checked[k]    = 0;
      mismatches[k] = 0;
    end

    // Outputs are sampled and inputs driven a quarter period after the
    // falling edge, once the lockup latches have opened.
    edges = longest + MARKER_BITS + TAIL;
    for (int edge_count = 0; edge_count < edges; edge_count++) begin
      #(PERIOD / 4);
      if (edge_count > 0) begin
        check_outputs(edge_count - 1);
      end
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern_bit(k, edge_count);
      end
      #(PERIOD / 4);
      clk_core = 1'b1;
      clk_cfg  = 1'b1;
      #(PERIOD / 2);
      clk_core = 1'b0;
      clk_cfg  = 1'b0;
    end
    #(PERIOD / 4);
    check_outputs(edges - 1);

    // Summary
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d  flops %4d  bits checked %4d  mismatches %4d",
               k, lengths[k], checked[k], mismatches[k]);
      if (mismatches[k] != 0 || checked[k] < MARKER_BITS + TAIL) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("PASS all %0d chains shift", CHAINS);
    end else begin
      $display("FAIL %0d of %0d chains broken", failures, CHAINS);
    end
    $finish;
  end

endmodule
