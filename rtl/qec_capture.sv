// ============================================================================
// qec_capture.sv : ping-pong block capture into two buffers
// ============================================================================

module qec_capture
  import qec_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_buffer0,
  input  logic                  clk_buffer1,
  input  logic                  rst,

  input  logic                  word_valid,
  input  logic [WORD_WIDTH-1:0] word_data,
  input  logic [5:0]            word_index,

  input  logic                  capture_start,
  input  logic [11:0]           capture_blocks,
  input  logic                  capture_halt,
  output logic                  block_done,
  output logic                  block_buffer,

  input  logic                  buffer_read,
  input  logic                  buffer_select,
  input  logic [7:0]            buffer_address,
  output logic [63:0]           buffer_data,

  output logic                  buffer0_request,
  output logic                  buffer1_request
);

  // ==========================================================================
  // Block sequencing
  // ==========================================================================

  logic                  pending;
  logic                  capturing;
  logic [11:0]           blocks_left;
  logic [7:0]            fill_address;
  logic                  fill_buffer;
  logic                  take_first;
  logic                  take;
  logic                  block_end;

  // pending marks an update with blocks left to capture. A block begins on
  // the first word at a 64-word boundary while pending, including the clock
  // in which capture_start arrives. No word is taken while halted.
  assign take_first = (pending || capture_start) && !capturing && !capture_halt && word_valid
                      && (word_index == 6'd0);
  assign take = take_first || (capturing && word_valid && !capture_halt);
  assign block_end = take && (fill_address == 8'hff);

  // fill_address is zero whenever no block is being captured, and
  // fill_buffer is zero whenever no update is capturing, so the first word
  // of an update always lands at buffer 0, address 0. A halt discards the
  // block in progress and keeps the buffer order and the blocks left, so
  // the block is captured again into the same buffer. A block count of
  // 4096 arrives as zero and wraps to 4095 here.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      capturing <= 1'b0;
      blocks_left <= 12'd0;
      fill_address <= 8'd0;
      fill_buffer <= 1'b0;
    end else begin
      if (capture_start) begin
        pending <= 1'b1;
        blocks_left <= capture_blocks - 12'd1;
      end
      if (capture_halt) begin
        capturing <= 1'b0;
        fill_address <= 8'd0;
      end else begin
        if (take_first) begin
          capturing <= 1'b1;
        end
        if (take) begin
          fill_address <= fill_address + 8'd1;
        end
        if (block_end) begin
          fill_buffer <= !fill_buffer;
          blocks_left <= blocks_left - 12'd1;
          if (blocks_left == 12'd0) begin
            pending <= 1'b0;
            capturing <= 1'b0;
            fill_buffer <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Write stage
  // ==========================================================================

  logic                  write0;
  logic                  write1;
  logic [7:0]            write_address;
  logic [WORD_WIDTH-1:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write0 <= 1'b0;
      write1 <= 1'b0;
      block_done <= 1'b0;
      block_buffer <= 1'b0;
    end else begin
      write0 <= take && !fill_buffer;
      write1 <= take && fill_buffer;
      block_done <= block_end;
      block_buffer <= fill_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_address <= fill_address;
      write_data <= word_data;
    end
  end

  // ==========================================================================
  // Buffers
  // ==========================================================================

  logic                  read0;
  logic                  read1;
  logic [7:0]            address0;
  logic [7:0]            address1;
  logic [63:0]           write_word;
  logic [63:0]           rdata0;
  logic [63:0]           rdata1;
  logic                  read_select;

  assign read0 = buffer_read && !buffer_select;
  assign read1 = buffer_read && buffer_select;
  assign buffer0_request = write0 || read0;
  assign buffer1_request = write1 || read1;
  assign address0 = write0 ? write_address : buffer_address;
  assign address1 = write1 ? write_address : buffer_address;
  assign write_word = {{(64 - WORD_WIDTH){1'b0}}, write_data};

  qec_capture_buffer u_buffer0 (
    .clk     (clk_buffer0),
    .enable  (buffer0_request),
    .write   (write0),
    .address (address0),
    .wdata   (write_word),
    .rdata   (rdata0)
  );

  qec_capture_buffer u_buffer1 (
    .clk     (clk_buffer1),
    .enable  (buffer1_request),
    .write   (write1),
    .address (address1),
    .wdata   (write_word),
    .rdata   (rdata1)
  );

  // Read data
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= 1'b0;
    end else if (buffer_read) begin
      read_select <= buffer_select;
    end
  end

  assign buffer_data = read_select ? rdata1 : rdata0;

endmodule
