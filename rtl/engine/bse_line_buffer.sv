// ============================================================================
// bse_line_buffer.sv : six-row line buffer, port B schedule and capture
// ============================================================================

module bse_line_buffer
  import bse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         beat_valid,
  input  logic [6:0]                   beat_column,
  input  logic [2:0]                   beat_live,
  input  logic [PIX_W*LANES-1:0]       beat_data,
  input  logic                         beat_read,
  input  logic                         beat_row_end,
  input  logic                         beat_frame_start,
  input  logic                         beat_frame_close,
  input  logic                         beat_close_error,
  input  logic                         record_write,
  input  logic [6:0]                   record_slot,
  input  logic [3:0][31:0]             record_words,
  input  logic [5:0]                   read_enable,
  input  logic [6:0]                   read_slot,
  output logic [2:0]                   write_live,
  output logic [5:0]                   port_free,
  output logic                         capture_valid,
  output logic [2:0]                   capture_live,
  output logic [PIX_W*LANES-1:0]       capture_data,
  output logic                         capture_row_end,
  output logic                         capture_frame_start,
  output logic                         capture_frame_close,
  output logic                         capture_close_error,
  output logic [5:0][31:0]             capture_a,
  output logic [5:0][31:0]             capture_b
);

  // --------------------------------------------------------------------------
  // Port B schedule
  // --------------------------------------------------------------------------
  // The beat in this stage is written by port B in the next cycle, so its
  // SRAM is the live SRAM of that cycle. A record written in the same cycle
  // takes SRAMs live + 1 to live + 4.
  function automatic logic [2:0] record_word_index(input logic [2:0] sram, input logic [2:0] live);
    logic [3:0] offset;
    offset = {1'b0, sram} + 4'd5 - {1'b0, live};
    if (offset >= 4'd6) begin
      offset = offset - 4'd6;
    end
    return offset[2:0];
  endfunction

  logic [5:0]      live_write;
  logic [5:0]      record_port;
  logic [5:0][2:0] word_index;

  assign write_live = beat_valid ? beat_live : 3'd0;

  always_comb begin
    for (int sram = 0; sram < 6; sram++) begin
      live_write[sram] = beat_valid & (beat_live == 3'(sram));
      word_index[sram] = record_word_index(3'(sram), write_live);
      record_port[sram] = record_write & ~word_index[sram][2];
      port_free[sram] = ~live_write[sram] & ~record_port[sram];
    end
  end

  // Port B registers
  logic [5:0]       port_enable;
  logic [5:0]       port_write;
  logic [5:0]       port_read;
  logic [5:0][7:0]  port_address;
  logic [5:0][31:0] port_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 6'd0;
      port_write <= 6'd0;
      port_read <= 6'd0;
    end else begin
      port_enable <= live_write | record_port | read_enable;
      port_write <= live_write | record_port;
      port_read <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int sram = 0; sram < 6; sram++) begin
      if (live_write[sram]) begin
        port_address[sram] <= {1'b0, beat_column};
        port_data[sram] <= beat_data;
      end else if (record_port[sram]) begin
        port_address[sram] <= {1'b1, record_slot};
        port_data[sram] <= record_words[word_index[sram][1:0]];
      end else begin
        port_address[sram] <= {1'b1, read_slot};
        port_data[sram] <= beat_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  logic [5:0][31:0] sram_a;
  logic [5:0][31:0] sram_b;

  for (genvar sram = 0; sram < 6; sram++) begin : g_sram
    bse_sram_2p u_sram (
      .clk       (clk),
      .a_read    (beat_read),
      .a_address ({1'b0, beat_column}),
      .a_rdata   (sram_a[sram]),
      .b_enable  (port_enable[sram]),
      .b_write   (port_write[sram]),
      .b_read    (port_read[sram]),
      .b_address (port_address[sram]),
      .b_wdata   (port_data[sram]),
      .b_rdata   (sram_b[sram])
    );
  end

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    capture_a <= sram_a;
    capture_b <= sram_b;
  end

  // --------------------------------------------------------------------------
  // Beat pipeline
  // --------------------------------------------------------------------------
  logic                   write_valid;
  logic [2:0]             write_row_live;
  logic [PIX_W*LANES-1:0] write_data;
  logic                   write_row_end;
  logic                   write_frame_start;
  logic                   write_frame_close;
  logic                   write_close_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_row_end <= 1'b0;
      write_frame_start <= 1'b0;
      write_frame_close <= 1'b0;
      write_close_error <= 1'b0;
      capture_valid <= 1'b0;
      capture_row_end <= 1'b0;
      capture_frame_start <= 1'b0;
      capture_frame_close <= 1'b0;
      capture_close_error <= 1'b0;
    end else begin
      write_valid <= beat_valid;
      write_row_end <= beat_row_end;
      write_frame_start <= beat_frame_start;
      write_frame_close <= beat_frame_close;
      write_close_error <= beat_close_error;
      capture_valid <= write_valid;
      capture_row_end <= write_row_end;
      capture_frame_start <= write_frame_start;
      capture_frame_close <= write_frame_close;
      capture_close_error <= write_close_error;
    end
  end

  always_ff @(posedge clk) begin
    write_row_live <= beat_live;
    write_data <= beat_data;
    capture_live <= write_row_live;
    capture_data <= write_data;
  end

endmodule
