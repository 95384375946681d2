// ============================================================================
// santolina.sv : Santolina-QEC quadrature-error corrector top
// ============================================================================

module santolina
  import qec_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  // Sample interface
  input  logic        sample_in_valid,
  input  logic [47:0] sample_in_data,
  output logic        sample_out_valid,
  output logic [47:0] sample_out_data,

  // AXI4-Lite slave
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Scan
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Resets and clocks
  logic                    fir_reset;
  logic                    taps_reset;
  logic                    capture_reset;
  logic                    engine_reset;
  logic                    solver_reset;
  logic                    regs_reset;
  logic                    cfg_reset;
  logic                    clk_fir;
  logic                    clk_taps;
  logic                    clk_capture;
  logic                    clk_engine;
  logic                    clk_solver;
  logic                    clk_buffer0;
  logic                    clk_buffer1;
  logic                    clk_stats0;
  logic                    clk_stats1;
  logic                    clk_matrix;
  logic                    clk_coef_read;
  logic                    clk_coef_write;

  // Gate requests
  logic                    buffer0_request;
  logic                    buffer1_request;
  logic                    stats0_request;
  logic                    stats1_request;
  logic                    matrix_request;
  logic                    coef_read_request;
  logic                    coef_write_request;

  // Register levels and commands
  logic                    rx_enable;
  logic                    loop_enable;
  logic                    commit_enable;
  logic [4:0]              bands_m1;
  logic [2:0]              average_log2;
  logic [3:0]              step;
  logic                    start;

  // FIR
  logic                    word_valid;
  logic [47:0]             word_data;
  logic [5:0]              word_index;
  logic [20*TAPS-1:0]      active_taps;
  logic                    fir_busy;
  logic                    tap_write;
  logic [1:0]              tap_index;
  logic [19:0]             tap_value;
  logic                    tap_commit;
  logic                    solver_tap_write;
  logic [1:0]              solver_tap_index;
  logic [19:0]             solver_tap_value;
  logic                    solver_tap_commit;

  // Capture and engine
  logic                    capture_start;
  logic [11:0]             capture_blocks;
  logic                    capture_halt;
  logic                    block_done;
  logic                    block_buffer;
  logic                    buffer_read;
  logic                    buffer_select;
  logic [7:0]              buffer_address;
  logic [63:0]             buffer_data;
  logic                    update_active;
  logic                    update_running;
  logic                    update_parked;
  logic                    sweep_active;

  // Engine and solver
  logic                    solve_start;
  logic [4:0]              update_bands_m1;
  logic [3:0]              update_step;
  logic                    update_commit;
  logic                    stats_read;
  logic [6:0]              stats_address;
  logic [63:0]             stats_data;
  logic                    solve_active;
  logic [15:0]             set_count;
  logic                    set_valid;
  logic [15:0]             update_count;

  // Register access to the memories
  logic                    memory_request;
  logic                    memory_write;
  logic                    memory_coefficient;
  logic [7:0]              memory_address;
  logic [31:0]             memory_wdata;
  logic [31:0]             matrix_rdata;
  logic [63:0]             coefficient_rdata;

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // ==========================================================================
  // Clocking
  // ==========================================================================

  qec_clocking u_clocking (
    .clk_core           (clk_core),
    .clk_cfg            (clk_cfg),
    .rst_core_n         (rst_core_n),
    .rst_cfg_n          (rst_cfg_n),
    .scan_en            (scan_en),
    .fir_reset          (fir_reset),
    .taps_reset         (taps_reset),
    .capture_reset      (capture_reset),
    .engine_reset       (engine_reset),
    .solver_reset       (solver_reset),
    .regs_reset         (regs_reset),
    .cfg_reset          (cfg_reset),
    .rx_enable          (rx_enable),
    .loop_enable        (loop_enable),
    .start              (start),
    .fir_busy           (fir_busy),
    .tap_write          (tap_write),
    .tap_commit         (tap_commit),
    .sweep_active       (sweep_active),
    .update_parked      (update_parked),
    .solve_start        (solve_start),
    .solve_active       (solve_active),
    .buffer0_request    (buffer0_request),
    .buffer1_request    (buffer1_request),
    .stats0_request     (stats0_request),
    .stats1_request     (stats1_request),
    .matrix_request     (matrix_request),
    .coef_read_request  (coef_read_request),
    .coef_write_request (coef_write_request),
    .clk_fir            (clk_fir),
    .clk_taps           (clk_taps),
    .clk_capture        (clk_capture),
    .clk_engine         (clk_engine),
    .clk_solver         (clk_solver),
    .clk_buffer0        (clk_buffer0),
    .clk_buffer1        (clk_buffer1),
    .clk_stats0         (clk_stats0),
    .clk_stats1         (clk_stats1),
    .clk_matrix         (clk_matrix),
    .clk_coef_read      (clk_coef_read),
    .clk_coef_write     (clk_coef_write)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  qec_regs u_regs (
    .clk_cfg            (clk_cfg),
    .cfg_reset          (cfg_reset),
    .clk_core           (clk_core),
    .core_reset         (regs_reset),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .rx_enable          (rx_enable),
    .loop_enable        (loop_enable),
    .commit_enable      (commit_enable),
    .bands_m1           (bands_m1),
    .average_log2       (average_log2),
    .step               (step),
    .start              (start),
    .update_active      (update_active),
    .update_running     (update_running),
    .solve_start        (solve_start),
    .solve_active       (solve_active),
    .set_count          (set_count),
    .set_valid          (set_valid),
    .update_count       (update_count),
    .active_taps        (active_taps),
    .solver_tap_write   (solver_tap_write),
    .solver_tap_index   (solver_tap_index),
    .solver_tap_value   (solver_tap_value),
    .solver_tap_commit  (solver_tap_commit),
    .tap_write          (tap_write),
    .tap_index          (tap_index),
    .tap_value          (tap_value),
    .tap_commit         (tap_commit),
    .memory_request     (memory_request),
    .memory_write       (memory_write),
    .memory_coefficient (memory_coefficient),
    .memory_address     (memory_address),
    .memory_wdata       (memory_wdata),
    .matrix_rdata       (matrix_rdata),
    .coefficient_rdata  (coefficient_rdata)
  );

  // ==========================================================================
  // FIR
  // ==========================================================================

  qec_fir u_fir (
    .clk              (clk_fir),
    .clk_taps         (clk_taps),
    .rst              (fir_reset),
    .rst_taps         (taps_reset),
    .rx_enable        (rx_enable),
    .sample_in_valid  (sample_in_valid),
    .sample_in_data   (sample_in_data),
    .sample_out_valid (sample_out_valid),
    .sample_out_data  (sample_out_data),
    .tap_write        (tap_write),
    .tap_index        (tap_index),
    .tap_value        (tap_value),
    .tap_commit       (tap_commit),
    .active_taps      (active_taps),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_index       (word_index),
    .fir_busy         (fir_busy)
  );

  // ==========================================================================
  // Capture
  // ==========================================================================

  qec_capture u_capture (
    .clk             (clk_capture),
    .clk_buffer0     (clk_buffer0),
    .clk_buffer1     (clk_buffer1),
    .rst             (capture_reset),
    .buffer0_request (buffer0_request),
    .buffer1_request (buffer1_request),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_index      (word_index),
    .capture_start   (capture_start),
    .capture_blocks  (capture_blocks),
    .capture_halt    (capture_halt),
    .block_done      (block_done),
    .block_buffer    (block_buffer),
    .buffer_read     (buffer_read),
    .buffer_select   (buffer_select),
    .buffer_address  (buffer_address),
    .buffer_data     (buffer_data)
  );

  // ==========================================================================
  // Correlation engine
  // ==========================================================================

  qec_engine u_engine (
    .clk             (clk_engine),
    .clk_stats0      (clk_stats0),
    .clk_stats1      (clk_stats1),
    .rst             (engine_reset),
    .stats0_request  (stats0_request),
    .stats1_request  (stats1_request),
    .rx_enable       (rx_enable),
    .loop_enable     (loop_enable),
    .commit_enable   (commit_enable),
    .bands_m1        (bands_m1),
    .average_log2    (average_log2),
    .step            (step),
    .start           (start),
    .capture_start   (capture_start),
    .capture_blocks  (capture_blocks),
    .capture_halt    (capture_halt),
    .block_done      (block_done),
    .block_buffer    (block_buffer),
    .buffer_read     (buffer_read),
    .buffer_select   (buffer_select),
    .buffer_address  (buffer_address),
    .buffer_data     (buffer_data),
    .update_active   (update_active),
    .update_running  (update_running),
    .update_parked   (update_parked),
    .sweep_active    (sweep_active),
    .solve_start     (solve_start),
    .solve_active    (solve_active),
    .update_bands_m1 (update_bands_m1),
    .update_step     (update_step),
    .update_commit   (update_commit),
    .stats_read      (stats_read),
    .stats_address   (stats_address),
    .stats_data      (stats_data)
  );

  // ==========================================================================
  // Solver
  // ==========================================================================

  qec_solver u_solver (
    .clk                (clk_solver),
    .clk_matrix         (clk_matrix),
    .clk_coef_read      (clk_coef_read),
    .clk_coef_write     (clk_coef_write),
    .rst                (solver_reset),
    .matrix_request     (matrix_request),
    .coef_read_request  (coef_read_request),
    .coef_write_request (coef_write_request),
    .solve_start        (solve_start),
    .update_bands_m1    (update_bands_m1),
    .update_step        (update_step),
    .update_commit      (update_commit),
    .stats_read         (stats_read),
    .stats_address      (stats_address),
    .stats_data         (stats_data),
    .active_taps        (active_taps),
    .tap_write          (solver_tap_write),
    .tap_index          (solver_tap_index),
    .tap_value          (solver_tap_value),
    .tap_commit         (solver_tap_commit),
    .solve_active       (solve_active),
    .set_count          (set_count),
    .set_valid          (set_valid),
    .update_count       (update_count),
    .memory_request     (memory_request),
    .memory_write       (memory_write),
    .memory_coefficient (memory_coefficient),
    .memory_address     (memory_address),
    .memory_wdata       (memory_wdata),
    .matrix_rdata       (matrix_rdata),
    .coefficient_rdata  (coefficient_rdata)
  );

endmodule
