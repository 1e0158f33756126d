// ============================================================================
// bse_column_tree.sv : seven-row column sums and the column window
// ============================================================================

module bse_column_tree
  import bse_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              rows_valid,
  input  logic [6:0][PIX_W*LANES-1:0]       rows,
  input  logic                              rows_row_end,
  input  logic                              rows_frame_start,
  input  logic                              rows_frame_close,
  input  logic                              rows_close_error,
  output logic                              window_valid,
  output logic [7:0][PIX_W+2:0]             column_sum,
  output logic [7:0][PIX_W+3:0]             column_moment,
  output logic [4:0][PIX_W+2:0]             column_above,
  output logic [4:0][PIX_W+2:0]             column_centre,
  output logic [4:0][PIX_W+2:0]             column_below,
  output logic [PIX_W-1:0]                  pixel_a,
  output logic [PIX_W-1:0]                  pixel_b,
  output logic                              window_row_end,
  output logic                              window_frame_start,
  output logic                              window_frame_close,
  output logic                              window_close_error
);

  localparam int SUM7_W   = PIX_W + 3;
  localparam int MOMENT_C = PIX_W + 4;
  localparam int TREE_W   = 24;

  // --------------------------------------------------------------------------
  // Carry-save adder
  // --------------------------------------------------------------------------
  // Three rows in, sum and carry out. The carry row is shifted up one place,
  // so its free lowest bit takes a carry-in for two's complement negation.
  function automatic logic [1:0][TREE_W-1:0] compress(
    input logic [TREE_W-1:0] a,
    input logic [TREE_W-1:0] b,
    input logic [TREE_W-1:0] c,
    input logic              carry_in
  );
    logic [1:0][TREE_W-1:0] result;
    logic [TREE_W-2:0]      majority;
    result[0] = a ^ b ^ c;
    majority = (a[TREE_W-2:0] & b[TREE_W-2:0]) | (a[TREE_W-2:0] & c[TREE_W-2:0]) | (b[TREE_W-2:0] & c[TREE_W-2:0]);
    result[1] = {majority, carry_in};
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Column trees
  // --------------------------------------------------------------------------
  // Row 0 is the oldest row of the window and row 6 the live row.
  logic [LANES-1:0][SUM7_W-1:0]   lane_sum;
  logic [LANES-1:0][MOMENT_C-1:0] lane_moment;
  logic [LANES-1:0][SUM7_W-1:0]   lane_above;
  logic [LANES-1:0][SUM7_W-1:0]   lane_centre;
  logic [LANES-1:0][SUM7_W-1:0]   lane_below;
  logic [LANES-1:0][PIX_W-1:0]    lane_pixel;

  always_comb begin
    logic [6:0][TREE_W-1:0] x;
    logic [1:0][TREE_W-1:0] middle;
    logic [1:0][TREE_W-1:0] outer;
    logic [1:0][TREE_W-1:0] stage_a;
    logic [1:0][TREE_W-1:0] stage_b;
    logic [1:0][TREE_W-1:0] stage_c;
    logic [1:0][TREE_W-1:0] positive;
    logic [1:0][TREE_W-1:0] negative;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int age = 0; age < 7; age++) begin
        x[age] = TREE_W'(rows[age][PIX_W*lane +: PIX_W]);
      end

      // Shared middle rows 2 to 4
      middle = compress(x[2], x[3], x[4], 1'b0);

      // Five-row sums for box rows above, centre and below
      stage_a = compress(middle[0], middle[1], x[0], 1'b0);
      stage_b = compress(stage_a[0], stage_a[1], x[1], 1'b0);
      lane_above[lane] = SUM7_W'(stage_b[0] + stage_b[1]);

      stage_a = compress(middle[0], middle[1], x[1], 1'b0);
      stage_b = compress(stage_a[0], stage_a[1], x[5], 1'b0);
      lane_centre[lane] = SUM7_W'(stage_b[0] + stage_b[1]);

      stage_a = compress(middle[0], middle[1], x[5], 1'b0);
      stage_b = compress(stage_a[0], stage_a[1], x[6], 1'b0);
      lane_below[lane] = SUM7_W'(stage_b[0] + stage_b[1]);

      // Seven-row sum
      outer = compress(x[0], x[5], x[6], 1'b0);
      stage_a = compress(middle[0], middle[1], outer[0], 1'b0);
      stage_b = compress(stage_a[0], stage_a[1], outer[1], 1'b0);
      stage_c = compress(stage_b[0], stage_b[1], x[1], 1'b0);
      lane_sum[lane] = SUM7_W'(stage_c[0] + stage_c[1]);

      // Row-weighted sum 3 (x6 - x0) + 2 (x5 - x1) + (x4 - x2)
      stage_a = compress(x[6], x[6] << 1, x[5] << 1, 1'b0);
      positive = compress(stage_a[0], stage_a[1], x[4], 1'b0);
      stage_a = compress(x[0], x[0] << 1, x[1] << 1, 1'b0);
      negative = compress(stage_a[0], stage_a[1], x[2], 1'b0);
      stage_b = compress(positive[0], positive[1], ~negative[0], 1'b1);
      stage_c = compress(stage_b[0], stage_b[1], ~negative[1], 1'b1);
      lane_moment[lane] = MOMENT_C'(stage_c[0] + stage_c[1]);

      lane_pixel[lane] = x[3][PIX_W-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Column registers
  // --------------------------------------------------------------------------
  logic [LANES-1:0][SUM7_W-1:0]   new_sum;
  logic [LANES-1:0][MOMENT_C-1:0] new_moment;
  logic [LANES-1:0][SUM7_W-1:0]   new_above;
  logic [LANES-1:0][SUM7_W-1:0]   new_centre;
  logic [LANES-1:0][SUM7_W-1:0]   new_below;
  logic [LANES-1:0][PIX_W-1:0]    new_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_row_end <= 1'b0;
      window_frame_start <= 1'b0;
      window_frame_close <= 1'b0;
      window_close_error <= 1'b0;
    end else begin
      window_valid <= rows_valid;
      window_row_end <= rows_row_end;
      window_frame_start <= rows_frame_start;
      window_frame_close <= rows_frame_close;
      window_close_error <= rows_close_error;
    end
  end

  always_ff @(posedge clk) begin
    new_sum <= lane_sum;
    new_moment <= lane_moment;
    new_above <= lane_above;
    new_centre <= lane_centre;
    new_below <= lane_below;
    new_pixel <= lane_pixel;
  end

  // --------------------------------------------------------------------------
  // Column history
  // --------------------------------------------------------------------------
  // The history moves only with valid beats, so bubbles leave the window of
  // a row intact.
  logic [LANES-1:0][SUM7_W-1:0]   last_sum;
  logic [LANES-1:0][MOMENT_C-1:0] last_moment;
  logic [LANES-1:0][SUM7_W-1:0]   last_above;
  logic [LANES-1:0][SUM7_W-1:0]   last_centre;
  logic [LANES-1:0][SUM7_W-1:0]   last_below;
  logic [LANES-1:0][PIX_W-1:0]    last_pixel;
  logic [LANES-1:0][SUM7_W-1:0]   second_sum;
  logic [LANES-1:0][MOMENT_C-1:0] second_moment;
  logic [SUM7_W-1:0]              second_above;
  logic [SUM7_W-1:0]              second_centre;
  logic [SUM7_W-1:0]              second_below;
  logic [PIX_W-1:0]               second_pixel;
  logic [LANES-1:0][SUM7_W-1:0]   third_sum;
  logic [LANES-1:0][MOMENT_C-1:0] third_moment;

  always_ff @(posedge clk) begin
    if (window_valid) begin
      last_sum <= new_sum;
      last_moment <= new_moment;
      last_above <= new_above;
      last_centre <= new_centre;
      last_below <= new_below;
      last_pixel <= new_pixel;
      second_sum <= last_sum;
      second_moment <= last_moment;
      second_above <= last_above[0];
      second_centre <= last_centre[0];
      second_below <= last_below[0];
      second_pixel <= last_pixel[1];
      third_sum <= second_sum;
      third_moment <= second_moment;
    end
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  // Window column 0 is the oldest, and the two centres are window columns 3
  // and 4. The box sums take columns 2 and 4 to 7; column 3 comes with a
  // running sum of the row tree.
  assign column_sum    = {new_sum, last_sum, second_sum, third_sum};
  assign column_moment = {new_moment, last_moment, second_moment, third_moment};
  assign column_above  = {new_above, last_above, second_above};
  assign column_centre = {new_centre, last_centre, second_centre};
  assign column_below  = {new_below, last_below, second_below};
  assign pixel_a       = second_pixel;
  assign pixel_b       = last_pixel[0];

endmodule
