// ============================================================================
// qec_regs.sv : AXI4-Lite register file and core transfers
// ============================================================================

module qec_regs
  import qec_pkg::*;
(
  input  logic                       clk_cfg,
  input  logic                       cfg_reset,
  input  logic                       clk_core,
  input  logic                       core_reset,

  // AXI4-Lite slave
  input  logic [11:0]                s_axi_awaddr,
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  output logic [1:0]                 s_axi_bresp,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  input  logic [11:0]                s_axi_araddr,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,

  // Control levels
  output logic                       rx_enable,
  output logic                       loop_enable,
  output logic                       commit_enable,
  output logic [4:0]                 bands_m1,
  output logic [2:0]                 average_log2,
  output logic [3:0]                 step,
  output logic                       start,

  // Core status
  input  logic                       update_active,
  input  logic                       update_running,
  input  logic                       solve_start,
  input  logic                       solve_active,
  input  logic [15:0]                set_count,
  input  logic                       set_valid,
  input  logic [15:0]                update_count,

  // Taps
  input  logic [2*TAP_WIDTH*TAPS-1:0] active_taps,
  input  logic                       solver_tap_write,
  input  logic [1:0]                 solver_tap_index,
  input  logic [2*TAP_WIDTH-1:0]     solver_tap_value,
  input  logic                       solver_tap_commit,
  output logic                       tap_write,
  output logic [1:0]                 tap_index,
  output logic [2*TAP_WIDTH-1:0]     tap_value,
  output logic                       tap_commit,

  // Matrix and coefficient memories
  output logic                       memory_request,
  output logic                       memory_write,
  output logic                       memory_coefficient,
  output logic [7:0]                 memory_address,
  output logic [31:0]                memory_wdata,
  input  logic [31:0]                matrix_rdata,
  input  logic [63:0]                coefficient_rdata
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [5:0]  INDEX_ID           = 6'd0;
  localparam logic [5:0]  INDEX_CTRL         = 6'd1;
  localparam logic [5:0]  INDEX_CONFIG       = 6'd2;
  localparam logic [5:0]  INDEX_CMD          = 6'd3;
  localparam logic [5:0]  INDEX_STATUS       = 6'd4;
  localparam logic [5:0]  INDEX_UPDATE_COUNT = 6'd5;
  localparam logic [5:0]  INDEX_SET_COUNT    = 6'd6;
  localparam logic [5:0]  INDEX_TAP          = 6'd8;

  localparam logic [31:0] ID_VALUE           = {24'h514543, 8'(TAPS)};

  localparam logic [2:0]  CTRL_RESET         = 3'b000;
  localparam logic [4:0]  BANDS_M1_RESET     = 5'd31;
  localparam logic [2:0]  AVERAGE_LOG2_RESET = 3'd0;
  localparam logic [3:0]  STEP_RESET         = 4'd0;

  // Clocks from the commit edge to a START that came with the COMMIT, the
  // same as from a solver commit to the earliest next start
  localparam logic [2:0]  COMMIT_SETTLE      = 3'd4;

  localparam logic [1:0]  RESP_OKAY          = 2'b00;
  localparam logic [1:0]  RESP_SLVERR        = 2'b10;

  // Core resources
  localparam logic [1:0]  TARGET_CMD         = 2'd0;
  localparam logic [1:0]  TARGET_TAP         = 2'd1;
  localparam logic [1:0]  TARGET_MATRIX      = 2'd2;
  localparam logic [1:0]  TARGET_COEF        = 2'd3;

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_CORE,
    CFG_RESPOND
  } cfg_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_START,
    CORE_MEMORY_WAIT,
    CORE_MEMORY_ISSUED,
    CORE_MEMORY_DATA
  } core_state_t;

  // ==========================================================================
  // clk_cfg domain
  // ==========================================================================

  cfg_state_t          cfg_state;

  logic                awready_q;
  logic                wready_q;
  logic                arready_q;
  logic                bvalid_q;
  logic [1:0]          bresp_q;
  logic                rvalid_q;
  logic [1:0]          rresp_q;
  logic [31:0]         rdata_q;

  logic [11:0]         write_address;
  logic                write_address_valid;
  logic [31:0]         write_data;
  logic [3:0]          write_strobe;
  logic                write_data_valid;
  logic [11:0]         read_address;
  logic                read_address_valid;

  logic                ctrl_rx_enable;
  logic                ctrl_loop;
  logic                ctrl_commit_enable;
  logic [4:0]          config_bands_m1;
  logic [2:0]          config_average_log2;
  logic [3:0]          config_step;
  logic [31:0]         coef_im_hold;

  logic                request_toggle;
  logic                transfer_write;
  logic [1:0]          transfer_target;
  logic [7:0]          transfer_index;
  logic [31:0]         transfer_wdata;

  logic                acknowledge_toggle;
  logic [63:0]         response_data;
  logic                response_error;

  logic                write_ready;
  logic                write_pending;
  logic                accept_open;
  logic [11:0]         access_address;
  logic [5:0]          register_index;
  logic                aligned;
  logic                low_page;
  logic                is_id;
  logic                is_ctrl;
  logic                is_config;
  logic                is_cmd;
  logic                is_status;
  logic                is_update_count;
  logic                is_set_count;
  logic                is_tap;
  logic                is_matrix;
  logic                is_coef_re;
  logic                is_coef_im;
  logic                full_strobe;
  logic                write_local;
  logic                write_core;
  logic                read_local;
  logic                read_core;
  logic                issue_request;
  logic [1:0]          access_target;
  logic [7:0]          access_index;
  logic [31:0]         local_rdata;
  logic [31:0]         status_word;
  logic [15:0]         update_count_read;
  logic [15:0]         set_count_read;
  logic                set_valid_read;

  // Address decode
  assign write_ready    = write_address_valid && write_data_valid;
  assign access_address = write_ready ? write_address : read_address;
  assign register_index = access_address[7:2];
  assign aligned        = (access_address[1:0] == 2'b00);
  assign low_page       = (access_address[11:8] == 4'h0);

  assign is_id           = aligned && low_page && (register_index == INDEX_ID);
  assign is_ctrl         = aligned && low_page && (register_index == INDEX_CTRL);
  assign is_config       = aligned && low_page && (register_index == INDEX_CONFIG);
  assign is_cmd          = aligned && low_page && (register_index == INDEX_CMD);
  assign is_status       = aligned && low_page && (register_index == INDEX_STATUS);
  assign is_update_count = aligned && low_page && (register_index == INDEX_UPDATE_COUNT);
  assign is_set_count    = aligned && low_page && (register_index == INDEX_SET_COUNT);
  assign is_tap          = aligned && low_page && (register_index >= INDEX_TAP)
                           && (register_index < INDEX_TAP + 6'(TAPS));
  assign is_matrix       = aligned && (access_address[11:10] == 2'b01);
  assign is_coef_re      = aligned && (access_address[11:8] == 4'h8) && !access_address[2];
  assign is_coef_im      = aligned && (access_address[11:8] == 4'h8) && access_address[2];

  assign full_strobe = (write_strobe == 4'b1111);
  assign write_local = is_ctrl || is_config;
  assign write_core  = (is_cmd || is_tap || is_matrix) && full_strobe;
  assign read_local  = is_id || is_ctrl || is_config || is_status || is_update_count
                       || is_set_count || is_coef_im;
  assign read_core   = is_tap || is_matrix || is_coef_re;

  assign issue_request = (cfg_state == CFG_IDLE) && !core_reset
                         && ((write_ready && write_core) || (!write_ready && read_address_valid && read_core));

  always_comb begin
    if (is_cmd) begin
      access_target = TARGET_CMD;
      access_index  = 8'd0;
    end else if (is_tap) begin
      access_target = TARGET_TAP;
      access_index  = {6'd0, register_index[1:0]};
    end else if (is_matrix) begin
      access_target = TARGET_MATRIX;
      access_index  = access_address[9:2];
    end else begin
      access_target = TARGET_COEF;
      access_index  = {3'd0, access_address[7:3]};
    end
  end

  // Core status, read as cleared for the whole core reset. The core's own
  // registers clear only on the first edge of the reset, so a read sampled
  // before that edge would show CORE_RESET beside the earlier values.
  assign update_count_read = core_reset ? 16'd0 : update_count;
  assign set_count_read    = core_reset ? 16'd0 : set_count;
  assign set_valid_read    = set_valid && !core_reset;
  assign status_word       = {28'd0, set_valid_read, core_reset, solve_active && !core_reset,
                              update_active && !core_reset};

  // Local read data
  always_comb begin
    local_rdata = 32'd0;
    if (is_id) begin
      local_rdata = ID_VALUE;
    end
    if (is_ctrl) begin
      local_rdata = {29'd0, ctrl_commit_enable, ctrl_loop, ctrl_rx_enable};
    end
    if (is_config) begin
      local_rdata = {12'd0, config_step, 5'd0, config_average_log2, 3'd0, config_bands_m1};
    end
    if (is_status) begin
      local_rdata = status_word;
    end
    if (is_update_count) begin
      local_rdata = {16'd0, update_count_read};
    end
    if (is_set_count) begin
      local_rdata = {16'd0, set_count_read};
    end
    if (is_coef_im && set_valid_read) begin
      local_rdata = coef_im_hold;
    end
  end

  // Channel acceptance
  assign write_pending = s_axi_awvalid || s_axi_wvalid || write_address_valid
                         || write_data_valid || awready_q || wready_q;
  assign accept_open   = (cfg_state == CFG_IDLE) && !read_address_valid && !arready_q;

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= accept_open && !write_address_valid && !awready_q && s_axi_awvalid;
      wready_q  <= accept_open && !write_data_valid && !wready_q && s_axi_wvalid;
      arready_q <= accept_open && !write_pending && s_axi_arvalid;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      write_address <= '0;
      write_data    <= '0;
      write_strobe  <= '0;
      read_address  <= '0;
    end else begin
      if (awready_q && s_axi_awvalid) begin
        write_address <= s_axi_awaddr;
      end
      if (wready_q && s_axi_wvalid) begin
        write_data   <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end
      if (arready_q && s_axi_arvalid) begin
        read_address <= s_axi_araddr;
      end
    end
  end

  // Transaction control
  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      cfg_state           <= CFG_IDLE;
      write_address_valid <= 1'b0;
      write_data_valid    <= 1'b0;
      read_address_valid  <= 1'b0;
      bvalid_q            <= 1'b0;
      bresp_q             <= RESP_OKAY;
      rvalid_q            <= 1'b0;
      rresp_q             <= RESP_OKAY;
      rdata_q             <= '0;
      ctrl_rx_enable      <= CTRL_RESET[0];
      ctrl_loop           <= CTRL_RESET[1];
      ctrl_commit_enable  <= CTRL_RESET[2];
      config_bands_m1     <= BANDS_M1_RESET;
      config_average_log2 <= AVERAGE_LOG2_RESET;
      config_step         <= STEP_RESET;
      coef_im_hold        <= '0;
      transfer_write      <= 1'b0;
      transfer_target     <= TARGET_CMD;
      transfer_index      <= '0;
      transfer_wdata      <= '0;
    end else begin
      if (awready_q && s_axi_awvalid) begin
        write_address_valid <= 1'b1;
      end
      if (wready_q && s_axi_wvalid) begin
        write_data_valid <= 1'b1;
      end
      if (arready_q && s_axi_arvalid) begin
        read_address_valid <= 1'b1;
      end

      case (cfg_state)
        CFG_IDLE: begin
          if (write_ready) begin
            write_address_valid <= 1'b0;
            write_data_valid    <= 1'b0;
            if (write_local) begin
              if (is_ctrl && write_strobe[0]) begin
                ctrl_rx_enable     <= write_data[0];
                ctrl_loop          <= write_data[1];
                ctrl_commit_enable <= write_data[2];
              end
              if (is_config && write_strobe[0]) begin
                config_bands_m1 <= write_data[4:0];
              end
              if (is_config && write_strobe[1]) begin
                config_average_log2 <= write_data[10:8];
              end
              if (is_config && write_strobe[2]) begin
                config_step <= write_data[19:16];
              end
              bvalid_q  <= 1'b1;
              bresp_q   <= RESP_OKAY;
              cfg_state <= CFG_RESPOND;
            end else if (issue_request) begin
              transfer_write  <= 1'b1;
              transfer_target <= access_target;
              transfer_index  <= access_index;
              transfer_wdata  <= write_data;
              cfg_state       <= CFG_CORE;
            end else begin
              bvalid_q  <= 1'b1;
              bresp_q   <= RESP_SLVERR;
              cfg_state <= CFG_RESPOND;
            end
          end else if (read_address_valid) begin
            read_address_valid <= 1'b0;
            if (read_local) begin
              rvalid_q  <= 1'b1;
              rresp_q   <= RESP_OKAY;
              rdata_q   <= local_rdata;
              cfg_state <= CFG_RESPOND;
            end else if (issue_request) begin
              transfer_write  <= 1'b0;
              transfer_target <= access_target;
              transfer_index  <= access_index;
              cfg_state       <= CFG_CORE;
            end else begin
              rvalid_q  <= 1'b1;
              rresp_q   <= RESP_SLVERR;
              rdata_q   <= '0;
              cfg_state <= CFG_RESPOND;
            end
          end
        end

        // A core reset seen here clears both toggles, so it is checked
        // before the acknowledge comparison.
        CFG_CORE: begin
          if (core_reset || (acknowledge_toggle == request_toggle)) begin
            cfg_state <= CFG_RESPOND;
            if (transfer_write) begin
              bvalid_q <= 1'b1;
              bresp_q  <= (core_reset || response_error) ? RESP_SLVERR : RESP_OKAY;
            end else if (core_reset || response_error) begin
              rvalid_q <= 1'b1;
              rresp_q  <= RESP_SLVERR;
              rdata_q  <= '0;
            end else begin
              rvalid_q <= 1'b1;
              rresp_q  <= RESP_OKAY;
              rdata_q  <= response_data[31:0];
              if (transfer_target == TARGET_COEF) begin
                coef_im_hold <= response_data[63:32];
              end
            end
          end
        end

        CFG_RESPOND: begin
          if (bvalid_q && s_axi_bready) begin
            bvalid_q  <= 1'b0;
            cfg_state <= CFG_IDLE;
          end
          if (rvalid_q && s_axi_rready) begin
            rvalid_q  <= 1'b0;
            cfg_state <= CFG_IDLE;
          end
        end

        default: cfg_state <= CFG_IDLE;
      endcase
    end
  end

  // Request toggle, cleared by either reset
  always_ff @(posedge clk_cfg) begin
    if (cfg_reset || core_reset) begin
      request_toggle <= 1'b0;
    end else if (issue_request) begin
      request_toggle <= !request_toggle;
    end
  end

  // Pin outputs, held off while the cfg reset is asserted
  assign s_axi_awready = awready_q && !cfg_reset;
  assign s_axi_wready  = wready_q && !cfg_reset;
  assign s_axi_arready = arready_q && !cfg_reset;
  assign s_axi_bvalid  = bvalid_q && !cfg_reset;
  assign s_axi_bresp   = bresp_q;
  assign s_axi_rvalid  = rvalid_q && !cfg_reset;
  assign s_axi_rresp   = rresp_q;
  assign s_axi_rdata   = rdata_q;

  // Control levels, at their reset values while the cfg reset is asserted
  assign rx_enable     = ctrl_rx_enable && !cfg_reset;
  assign loop_enable   = ctrl_loop && !cfg_reset;
  assign commit_enable = ctrl_commit_enable && !cfg_reset;
  assign bands_m1      = cfg_reset ? BANDS_M1_RESET : config_bands_m1;
  assign average_log2  = cfg_reset ? AVERAGE_LOG2_RESET : config_average_log2;
  assign step          = cfg_reset ? STEP_RESET : config_step;

  // ==========================================================================
  // clk_core domain
  // ==========================================================================

  core_state_t             core_state;

  logic                    transfer_reset;
  logic                    transfer_pending;
  logic                    update_busy;
  logic                    solver_idle;
  logic                    memory_target;
  logic                    memory_go;
  logic                    coefficient_empty;
  logic                    start_q;
  logic [2:0]              start_wait;
  logic                    tap_write_q;
  logic                    tap_commit_q;
  logic [1:0]              tap_index_q;
  logic [2*TAP_WIDTH-1:0]  tap_value_q;
  logic                    memory_request_q;
  logic                    memory_write_q;
  logic                    memory_coefficient_q;
  logic [7:0]              memory_address_q;
  logic [31:0]             memory_wdata_q;
  logic [2*TAP_WIDTH-1:0]  tap_selected;
  logic [31:0]             tap_word;

  assign transfer_reset   = core_reset || cfg_reset;
  assign transfer_pending = (request_toggle != acknowledge_toggle);
  assign update_busy      = update_running || solve_active || solve_start;
  assign solver_idle      = !solve_active && !solve_start;

  // The solver takes its first memory access in the clock after
  // solve_start, so an access is only placed while both are low.
  assign memory_target     = (transfer_target == TARGET_MATRIX) || (transfer_target == TARGET_COEF);
  assign memory_go         = solver_idle && (((core_state == CORE_IDLE) && transfer_pending && memory_target)
                                             || (core_state == CORE_MEMORY_WAIT));
  assign coefficient_empty = (transfer_target == TARGET_COEF) && !set_valid;

  // Active tap readback
  always_comb begin
    tap_selected = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (transfer_index[1:0] == 2'(k)) begin
        tap_selected = active_taps[2*TAP_WIDTH*k +: 2*TAP_WIDTH];
      end
    end
  end

  assign tap_word = {{(16-TAP_WIDTH){tap_selected[2*TAP_WIDTH-1]}}, tap_selected[2*TAP_WIDTH-1:TAP_WIDTH],
                     {(16-TAP_WIDTH){tap_selected[TAP_WIDTH-1]}}, tap_selected[TAP_WIDTH-1:0]};

  // Transfer execution
  always_ff @(posedge clk_core) begin
    if (transfer_reset) begin
      core_state         <= CORE_IDLE;
      acknowledge_toggle <= 1'b0;
      start_q            <= 1'b0;
      tap_write_q        <= 1'b0;
      tap_commit_q       <= 1'b0;
      memory_request_q   <= 1'b0;
    end else begin
      start_q          <= 1'b0;
      tap_write_q      <= 1'b0;
      tap_commit_q     <= 1'b0;
      memory_request_q <= 1'b0;

      if (memory_go) begin
        memory_request_q <= !coefficient_empty;
        if (coefficient_empty || transfer_write) begin
          acknowledge_toggle <= !acknowledge_toggle;
          core_state         <= CORE_IDLE;
        end else begin
          core_state <= CORE_MEMORY_ISSUED;
        end
      end else begin
        case (core_state)
          CORE_IDLE: begin
            if (transfer_pending) begin
              case (transfer_target)
                TARGET_CMD: begin
                  if (update_busy && transfer_wdata[1]) begin
                    acknowledge_toggle <= !acknowledge_toggle;
                  end else if (transfer_wdata[1] && transfer_wdata[0]) begin
                    tap_commit_q <= 1'b1;
                    start_wait   <= COMMIT_SETTLE;
                    core_state   <= CORE_START;
                  end else begin
                    tap_commit_q       <= transfer_wdata[1];
                    start_q            <= transfer_wdata[0];
                    acknowledge_toggle <= !acknowledge_toggle;
                  end
                end

                TARGET_TAP: begin
                  if (transfer_write && !update_busy) begin
                    tap_write_q <= 1'b1;
                  end
                  acknowledge_toggle <= !acknowledge_toggle;
                end

                default: begin
                  core_state <= CORE_MEMORY_WAIT;
                end
              endcase
            end
          end

          // Commit first, then start. The start waits until the first word
          // the capture can take entered FIR stage 0 on the commit edge, so
          // the update's first block holds no word filtered with the old taps.
          CORE_START: begin
            if (start_wait == 3'd0) begin
              start_q            <= 1'b1;
              acknowledge_toggle <= !acknowledge_toggle;
              core_state         <= CORE_IDLE;
            end else begin
              start_wait <= start_wait - 3'd1;
            end
          end

          CORE_MEMORY_WAIT: begin
            core_state <= CORE_MEMORY_WAIT;
          end

          CORE_MEMORY_ISSUED: begin
            core_state <= CORE_MEMORY_DATA;
          end

          CORE_MEMORY_DATA: begin
            acknowledge_toggle <= !acknowledge_toggle;
            core_state         <= CORE_IDLE;
          end

          default: core_state <= CORE_IDLE;
        endcase
      end
    end
  end

  // Transfer data and response
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      tap_index_q          <= '0;
      tap_value_q          <= '0;
      memory_write_q       <= 1'b0;
      memory_coefficient_q <= 1'b0;
      memory_address_q     <= '0;
      memory_wdata_q       <= '0;
      response_data        <= '0;
      response_error       <= 1'b0;
    end else begin
      if ((core_state == CORE_IDLE) && transfer_pending && !cfg_reset) begin
        tap_index_q    <= transfer_index[1:0];
        tap_value_q    <= {transfer_wdata[16 +: TAP_WIDTH], transfer_wdata[0 +: TAP_WIDTH]};
        response_data  <= {32'd0, tap_word};
        response_error <= update_busy && transfer_write
                          && ((transfer_target == TARGET_TAP)
                              || ((transfer_target == TARGET_CMD) && transfer_wdata[1]));
      end
      if (memory_go && !cfg_reset) begin
        memory_write_q       <= transfer_write;
        memory_coefficient_q <= (transfer_target == TARGET_COEF);
        memory_wdata_q       <= transfer_wdata;
        response_data        <= '0;
        response_error       <= 1'b0;
        if (transfer_target == TARGET_COEF) begin
          memory_address_q <= {2'd0, !set_count[0], transfer_index[4:0]};
        end else begin
          memory_address_q <= transfer_index;
        end
      end
      if ((core_state == CORE_MEMORY_DATA) && !cfg_reset) begin
        if (memory_coefficient_q) begin
          response_data <= coefficient_rdata;
        end else begin
          response_data <= {32'd0, matrix_rdata};
        end
      end
    end
  end

  // Tap port shared with the solver
  assign tap_write  = tap_write_q || solver_tap_write;
  assign tap_commit = tap_commit_q || solver_tap_commit;
  assign tap_index  = tap_write_q ? tap_index_q : solver_tap_index;
  assign tap_value  = tap_write_q ? tap_value_q : solver_tap_value;

  assign start              = start_q;
  assign memory_request     = memory_request_q;
  assign memory_write       = memory_write_q;
  assign memory_coefficient = memory_coefficient_q;
  assign memory_address     = memory_address_q;
  assign memory_wdata       = memory_wdata_q;

endmodule
