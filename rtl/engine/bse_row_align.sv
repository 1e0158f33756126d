// ============================================================================
// bse_row_align.sv : captured line-buffer words put in row order
// ============================================================================

module bse_row_align
  import bse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         capture_valid,
  input  logic [2:0]                   capture_live,
  input  logic [PIX_W*LANES-1:0]       capture_data,
  input  logic                         capture_row_end,
  input  logic                         capture_frame_start,
  input  logic                         capture_frame_close,
  input  logic                         capture_close_error,
  input  logic [5:0][31:0]             capture_a,
  output logic                         rows_valid,
  output logic [6:0][PIX_W*LANES-1:0]  rows,
  output logic                         rows_row_end,
  output logic                         rows_frame_start,
  output logic                         rows_frame_close,
  output logic                         rows_close_error
);

  // --------------------------------------------------------------------------
  // Rotation
  // --------------------------------------------------------------------------
  // Row r - 6 + i of the window sits in SRAM (live + i) mod 6, because the
  // live SRAM still holds row r - 6 when it is read. Row r is the live beat.
  function automatic logic [2:0] sram_of_row(input logic [2:0] live, input logic [2:0] age);
    logic [3:0] index;
    index = {1'b0, live} + {1'b0, age};
    if (index >= 4'd6) begin
      index = index - 4'd6;
    end
    return index[2:0];
  endfunction

  // Six SRAMs, so the two unused index values share the last word
  function automatic logic [31:0] pick_word(input logic [5:0][31:0] word, input logic [2:0] index);
    case (index)
      3'd0:    return word[0];
      3'd1:    return word[1];
      3'd2:    return word[2];
      3'd3:    return word[3];
      3'd4:    return word[4];
      default: return word[5];
    endcase
  endfunction

  logic [6:0][PIX_W*LANES-1:0] ordered;

  always_comb begin
    for (int age = 0; age < 6; age++) begin
      ordered[age] = pick_word(capture_a, sram_of_row(capture_live, 3'(age)));
    end
    ordered[6] = capture_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
      rows_row_end <= 1'b0;
      rows_frame_start <= 1'b0;
      rows_frame_close <= 1'b0;
      rows_close_error <= 1'b0;
    end else begin
      rows_valid <= capture_valid;
      rows_row_end <= capture_row_end;
      rows_frame_start <= capture_frame_start;
      rows_frame_close <= capture_frame_close;
      rows_close_error <= capture_close_error;
    end
  end

  always_ff @(posedge clk) begin
    rows <= ordered;
  end

endmodule
