// ============================================================================
// bse_peak_test.sv : box-sum peak test, threshold and record forming
// ============================================================================

module bse_peak_test
  import bse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       reverse,
  input  logic                       edge_start,
  input  logic [SUM_W-1:0]           frame_threshold,
  input  logic                       window_valid,
  input  logic                       window_frame_start,
  input  logic                       moments_valid,
  input  logic [1:0][MOMENT_W-1:0]   sum_a,
  input  logic [1:0][MOMENT_W-1:0]   sum_b,
  input  logic [1:0][MOMENT_W-1:0]   moment_x_a,
  input  logic [1:0][MOMENT_W-1:0]   moment_x_b,
  input  logic [1:0][MOMENT_W-1:0]   moment_y_a,
  input  logic [1:0][MOMENT_W-1:0]   moment_y_b,
  input  logic [PIX_W-1:0]           centre_pixel_a,
  input  logic [PIX_W-1:0]           centre_pixel_b,
  input  logic [2:0][3:0][BOX_W-1:0] box,
  input  logic                       moments_row_end,
  input  logic                       moments_frame_start,
  input  logic                       moments_frame_close,
  input  logic                       moments_close_error,
  output logic                       next_candidate,
  output logic [6:0]                 next_column,
  output logic [SUM_W-1:0]           next_sum,
  output logic                       next_row_step,
  output logic                       next_clear,
  output logic [ROW_W-1:0]           record_row,
  output logic [6:0]                 record_column,
  output logic [SUM_W-1:0]           record_sum,
  output logic [MOMENT_W-1:0]        record_x,
  output logic [MOMENT_W-1:0]        record_y,
  output logic [PIX_W-1:0]           record_pixel,
  output logic                       record_frame_start,
  output logic                       record_frame_close,
  output logic                       record_close_error
);

  localparam int ABOVE  = 0;
  localparam int CENTRE = 1;
  localparam int BELOW  = 2;

  // --------------------------------------------------------------------------
  // Threshold of the frame
  // --------------------------------------------------------------------------
  // The frame start beat brings its threshold into the compare stage with it.
  logic [SUM_W-1:0] threshold;

  always_ff @(posedge clk) begin
    if (window_valid && window_frame_start) begin
      threshold <= frame_threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Comparisons
  // --------------------------------------------------------------------------
  // The carry out of a + ~b + carry_in is a > b with carry_in 0 and a >= b
  // with carry_in 1. Centre a is box position 1 and centre b position 2.
  function automatic logic not_below(
    input logic [BOX_W-1:0] a,
    input logic [BOX_W-1:0] b,
    input logic             carry_in
  );
    logic [BOX_W:0] total;
    total = {1'b0, a} + {1'b0, ~b} + {{BOX_W{1'b0}}, carry_in};
    return total[BOX_W];
  endfunction

  // S against the threshold in carry-save form. S and the threshold are
  // below 2^22, so bit 22 of S - threshold is its sign.
  function automatic logic reaches(
    input logic [1:0][MOMENT_W-1:0] sum,
    input logic [SUM_W-1:0]         limit
  );
    logic [MOMENT_W-1:0] negative;
    logic [MOMENT_W-1:0] half_sum;
    logic [MOMENT_W-2:0] majority;
    logic [MOMENT_W-1:0] difference;
    negative = ~MOMENT_W'(limit);
    half_sum = sum[0] ^ sum[1] ^ negative;
    majority = (sum[0][MOMENT_W-2:0] & sum[1][MOMENT_W-2:0]) | (sum[0][MOMENT_W-2:0] & negative[MOMENT_W-2:0]) | (sum[1][MOMENT_W-2:0] & negative[MOMENT_W-2:0]);
    difference = half_sum + {majority, 1'b1};
    return ~difference[MOMENT_W-1];
  endfunction

  logic [BOX_W-1:0] centre_a;
  logic [BOX_W-1:0] centre_b;
  logic             a_over_b;
  logic [7:0]       pass_a;
  logic [7:0]       pass_b;

  assign centre_a = box[CENTRE][1];
  assign centre_b = box[CENTRE][2];

  // The two centres are neighbours: one comparison decides which may pass
  assign a_over_b = not_below(centre_a, centre_b, ~reverse);

  always_comb begin
    for (int offset = 0; offset < 3; offset++) begin
      pass_a[offset] = not_below(centre_a, box[ABOVE][offset], 1'b0);
      pass_a[3 + offset] = not_below(centre_a, box[BELOW][offset], 1'b1);
      pass_b[offset] = not_below(centre_b, box[ABOVE][offset + 1], 1'b0);
      pass_b[3 + offset] = not_below(centre_b, box[BELOW][offset + 1], 1'b1);
    end
    pass_a[6] = not_below(centre_a, box[CENTRE][0], reverse);
    pass_b[6] = not_below(centre_b, box[CENTRE][3], ~reverse);
    pass_a[7] = reaches(sum_a, threshold);
    pass_b[7] = reaches(sum_b, threshold);
  end

  // --------------------------------------------------------------------------
  // Compare stage register
  // --------------------------------------------------------------------------
  logic                test_valid;
  logic                test_lane;
  logic [7:0]          test_pass;
  logic [20:0]         test_sum_row;
  logic [20:1]         test_sum_carry;
  logic [21:0]         test_x_row;
  logic [21:2]         test_x_carry;
  logic [22:0]         test_y_row;
  logic [22:1]         test_y_carry;
  logic [PIX_W-1:0]    test_pixel;
  logic                test_row_end;
  logic                test_frame_start;
  logic                test_frame_close;
  logic                test_close_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
      test_row_end <= 1'b0;
      test_frame_start <= 1'b0;
      test_frame_close <= 1'b0;
      test_close_error <= 1'b0;
    end else begin
      test_valid <= moments_valid;
      test_row_end <= moments_row_end;
      test_frame_start <= moments_frame_start;
      test_frame_close <= moments_frame_close;
      test_close_error <= moments_close_error;
    end
  end

  always_ff @(posedge clk) begin
    test_lane <= ~a_over_b;
    test_pass <= a_over_b ? pass_a : pass_b;
    test_sum_row <= a_over_b ? sum_a[0][20:0] : sum_b[0][20:0];
    test_sum_carry <= a_over_b ? sum_a[1][20:1] : sum_b[1][20:1];
    test_x_row <= a_over_b ? moment_x_a[0][21:0] : moment_x_b[0][21:0];
    test_x_carry <= a_over_b ? moment_x_a[1][21:2] : moment_x_b[1][21:2];
    test_y_row <= a_over_b ? moment_y_a[0] : moment_y_b[0];
    test_y_carry <= a_over_b ? moment_y_a[1][22:1] : moment_y_b[1][22:1];
    test_pixel <= a_over_b ? centre_pixel_a : centre_pixel_b;
  end

  // --------------------------------------------------------------------------
  // Centre position
  // --------------------------------------------------------------------------
  // Beat k of row r holds the centres at stream columns 2k - 3 and 2k - 2 of
  // centre row r - 3.
  logic [6:0] next_beat;
  logic [8:0] row;
  logic [6:0] beat_now;
  logic [8:0] row_now;

  assign beat_now = test_frame_start ? 7'd0 : next_beat;
  assign row_now  = test_frame_start ? 9'd0 : row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_beat <= 7'd0;
      row <= 9'd0;
    end else if (test_valid) begin
      next_beat <= test_row_end ? 7'd0 : beat_now + 7'd1;
      row <= test_row_end ? row_now + 9'd1 : row_now;
    end
  end

  // --------------------------------------------------------------------------
  // Candidate and record
  // --------------------------------------------------------------------------
  // Stream columns 3 to 5 are the sensor's outermost columns when the stream
  // starts at the sensor edge.
  logic       in_window;
  logic       edge_column;
  logic       candidate;
  logic [6:0] column_forward;
  logic [6:0] column_backward;
  logic [MOMENT_W-1:0] moment_x;

  assign edge_column     = edge_start & ((beat_now == 7'd3) | ((beat_now == 7'd4) & ~test_lane));
  assign in_window          = (row_now >= 9'd6) & (beat_now >= 7'd3) & ~edge_column;
  assign candidate       = test_valid & in_window & (&test_pass);
  assign column_forward  = {beat_now[5:0], test_lane} - 7'd6;
  assign column_backward = 7'd5 - {beat_now[5:0], test_lane};
  assign moment_x        = {1'b0, test_x_row} + {1'b1, test_x_carry, 2'b11};

  // Candidate for the suppression table, a cycle ahead of its record
  assign next_candidate = candidate;
  assign next_column    = reverse ? column_backward : column_forward;
  assign next_sum       = {1'b0, test_sum_row} + {1'b0, test_sum_carry, 1'b0};
  assign next_row_step  = test_valid & test_row_end;
  assign next_clear     = test_valid & (test_frame_start | test_frame_close);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_frame_start <= 1'b0;
      record_frame_close <= 1'b0;
      record_close_error <= 1'b0;
    end else begin
      record_frame_start <= test_valid & test_frame_start;
      record_frame_close <= test_valid & test_frame_close;
      record_close_error <= test_close_error;
    end
  end

  always_ff @(posedge clk) begin
    record_row <= row_now - 9'd3;
    record_column <= next_column;
    record_sum <= next_sum;
    record_x <= reverse ? -moment_x : moment_x;
    record_y <= test_y_row + {test_y_carry, 1'b0};
    record_pixel <= test_pixel;
  end

endmodule
