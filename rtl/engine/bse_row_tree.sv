// ============================================================================
// bse_row_tree.sv : 7 x 7 moments and 5 x 5 box sums of two centres
// ============================================================================

module bse_row_tree
  import bse_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              window_valid,
  input  logic [7:0][PIX_W+2:0]             column_sum,
  input  logic [7:0][PIX_W+3:0]             column_moment,
  input  logic [4:0][PIX_W+2:0]             column_above,
  input  logic [4:0][PIX_W+2:0]             column_centre,
  input  logic [4:0][PIX_W+2:0]             column_below,
  input  logic [PIX_W-1:0]                  pixel_a,
  input  logic [PIX_W-1:0]                  pixel_b,
  input  logic                              window_row_end,
  input  logic                              window_frame_start,
  input  logic                              window_frame_close,
  input  logic                              window_close_error,
  output logic                              moments_valid,
  output logic [1:0][MOMENT_W-1:0]          sum_a,
  output logic [1:0][MOMENT_W-1:0]          sum_b,
  output logic [1:0][MOMENT_W-1:0]          moment_x_a,
  output logic [1:0][MOMENT_W-1:0]          moment_x_b,
  output logic [1:0][MOMENT_W-1:0]          moment_y_a,
  output logic [1:0][MOMENT_W-1:0]          moment_y_b,
  output logic [PIX_W-1:0]                  centre_pixel_a,
  output logic [PIX_W-1:0]                  centre_pixel_b,
  output logic [2:0][3:0][BOX_W-1:0]        box,
  output logic                              moments_row_end,
  output logic                              moments_frame_start,
  output logic                              moments_frame_close,
  output logic                              moments_close_error
);

  localparam int TREE_W = 24;

  // --------------------------------------------------------------------------
  // Carry-save adder
  // --------------------------------------------------------------------------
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

  // Six rows to two
  function automatic logic [1:0][TREE_W-1:0] compress_six(
    input logic [5:0][TREE_W-1:0] term
  );
    logic [1:0][TREE_W-1:0] first;
    logic [1:0][TREE_W-1:0] second;
    logic [1:0][TREE_W-1:0] third;
    first = compress(term[0], term[1], term[2], 1'b0);
    second = compress(term[3], term[4], term[5], 1'b0);
    third = compress(first[0], first[1], second[0], 1'b0);
    return compress(third[0], third[1], second[1], 1'b0);
  endfunction

  // 3 (c6 - c0) + 2 (c5 - c1) + (c4 - c2) on columns base to base + 6
  function automatic logic [1:0][TREE_W-1:0] weighted(
    input logic [7:0][TREE_W-1:0] column,
    input int unsigned            base
  );
    logic [1:0][TREE_W-1:0] stage;
    logic [1:0][TREE_W-1:0] positive;
    logic [1:0][TREE_W-1:0] negative;
    stage = compress(column[base+6], column[base+6] << 1, column[base+5] << 1, 1'b0);
    positive = compress(stage[0], stage[1], column[base+4], 1'b0);
    stage = compress(column[base], column[base] << 1, column[base+1] << 1, 1'b0);
    negative = compress(stage[0], stage[1], column[base+2], 1'b0);
    stage = compress(positive[0], positive[1], ~negative[0], 1'b1);
    return compress(stage[0], stage[1], ~negative[1], 1'b1);
  endfunction

  function automatic logic [1:0][MOMENT_W-1:0] narrow(input logic [1:0][TREE_W-1:0] carry_save);
    return {carry_save[1][MOMENT_W-1:0], carry_save[0][MOMENT_W-1:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Row trees
  // --------------------------------------------------------------------------
  // The moments stay in carry-save form here. Only the selected centre's are
  // added up, after the peak test has picked it.
  logic [1:0][MOMENT_W-1:0]   next_sum_a;
  logic [1:0][MOMENT_W-1:0]   next_sum_b;
  logic [1:0][MOMENT_W-1:0]   next_x_a;
  logic [1:0][MOMENT_W-1:0]   next_x_b;
  logic [1:0][MOMENT_W-1:0]   next_y_a;
  logic [1:0][MOMENT_W-1:0]   next_y_b;

  always_comb begin
    logic [7:0][TREE_W-1:0] sum_term;
    logic [7:0][TREE_W-1:0] moment_term;
    logic [1:0][TREE_W-1:0] core;

    for (int column = 0; column < 8; column++) begin
      sum_term[column] = TREE_W'(column_sum[column]);
      moment_term[column] = TREE_W'(signed'(column_moment[column]));
    end

    // Sums over window columns 0 to 6 and 1 to 7 share columns 1 to 6
    core = compress_six(sum_term[6:1]);
    next_sum_a = narrow(compress(core[0], core[1], sum_term[0], 1'b0));
    next_sum_b = narrow(compress(core[0], core[1], sum_term[7], 1'b0));

    core = compress_six(moment_term[6:1]);
    next_y_a = narrow(compress(core[0], core[1], moment_term[0], 1'b0));
    next_y_b = narrow(compress(core[0], core[1], moment_term[7], 1'b0));

    // Column moments in stream order
    next_x_a = narrow(weighted(sum_term, 0));
    next_x_b = narrow(weighted(sum_term, 1));
  end

  // --------------------------------------------------------------------------
  // Box sums
  // --------------------------------------------------------------------------
  // Box column inputs are window columns 2, 4, 5, 6 and 7. The running sum
  // holds columns 5 to 7 of the previous beat, which are this beat's
  // columns 3 to 5.
  logic [2:0][BOX_W-1:0]      run;
  logic [2:0][BOX_W-1:0]      next_run;
  logic [2:0][1:0][BOX_W-1:0] next_box;

  always_comb begin
    logic [2:0][4:0][PIX_W+2:0] box_column;
    logic [1:0][TREE_W-1:0]     rows;

    box_column[0] = column_above;
    box_column[1] = column_centre;
    box_column[2] = column_below;
    for (int band = 0; band < 3; band++) begin
      rows = compress(TREE_W'(box_column[band][0]), TREE_W'(run[band]), TREE_W'(box_column[band][3]), 1'b0);
      next_box[band][0] = BOX_W'(rows[0] + rows[1]);
      rows = compress(TREE_W'(run[band]), TREE_W'(box_column[band][3]), TREE_W'(box_column[band][4]), 1'b0);
      next_box[band][1] = BOX_W'(rows[0] + rows[1]);
      rows = compress(TREE_W'(box_column[band][2]), TREE_W'(box_column[band][3]), TREE_W'(box_column[band][4]), 1'b0);
      next_run[band] = BOX_W'(rows[0] + rows[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      run <= next_run;
    end
  end

  // --------------------------------------------------------------------------
  // Moment registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moments_valid <= 1'b0;
      moments_row_end <= 1'b0;
      moments_frame_start <= 1'b0;
      moments_frame_close <= 1'b0;
      moments_close_error <= 1'b0;
    end else begin
      moments_valid <= window_valid;
      moments_row_end <= window_row_end;
      moments_frame_start <= window_frame_start;
      moments_frame_close <= window_frame_close;
      moments_close_error <= window_close_error;
    end
  end

  logic [2:0][1:0][BOX_W-1:0] new_box;
  logic [2:0][1:0][BOX_W-1:0] last_box;

  // Only the bits that can change are registered. Seven column sums below
  // 2^19 leave the sum row of S in bits 20 to 0 and its carry row in bits 20
  // to 1. The two negated rows of X fix carry bits 22, 1 and 0 at 1 and sum
  // bit 22 at 0. Bit 0 of every carry row is the carry-in. The top bits of
  // both S rows see only the shared core, so centre b takes them from a.
  logic [20:0] sum_a_row;
  logic [20:1] sum_a_carry;
  logic [18:0] sum_b_row;
  logic [19:1] sum_b_carry;
  logic [21:0] x_a_row;
  logic [21:2] x_a_carry;
  logic [21:0] x_b_row;
  logic [21:2] x_b_carry;
  logic [22:0] y_a_row;
  logic [22:1] y_a_carry;
  logic [22:0] y_b_row;
  logic [22:1] y_b_carry;

  always_ff @(posedge clk) begin
    sum_a_row <= next_sum_a[0][20:0];
    sum_a_carry <= next_sum_a[1][20:1];
    sum_b_row <= next_sum_b[0][18:0];
    sum_b_carry <= next_sum_b[1][19:1];
    x_a_row <= next_x_a[0][21:0];
    x_a_carry <= next_x_a[1][21:2];
    x_b_row <= next_x_b[0][21:0];
    x_b_carry <= next_x_b[1][21:2];
    y_a_row <= next_y_a[0];
    y_a_carry <= next_y_a[1][22:1];
    y_b_row <= next_y_b[0];
    y_b_carry <= next_y_b[1][22:1];
    centre_pixel_a <= pixel_a;
    centre_pixel_b <= pixel_b;
    new_box <= next_box;
  end

  assign sum_a      = {{2'b00, sum_a_carry, 1'b0}, {2'b00, sum_a_row}};
  assign sum_b      = {{2'b00, sum_a_carry[20], sum_b_carry, 1'b0}, {2'b00, sum_a_row[20:19], sum_b_row}};
  assign moment_x_a = {{1'b1, x_a_carry, 2'b11}, {1'b0, x_a_row}};
  assign moment_x_b = {{1'b1, x_b_carry, 2'b11}, {1'b0, x_b_row}};
  assign moment_y_a = {{y_a_carry, 1'b0}, y_a_row};
  assign moment_y_b = {{y_b_carry, 1'b0}, y_b_row};

  // The previous beat's box sums are this beat's window columns 2 and 3
  always_ff @(posedge clk) begin
    if (moments_valid) begin
      last_box <= new_box;
    end
  end

  always_comb begin
    for (int band = 0; band < 3; band++) begin
      box[band] = {new_box[band], last_box[band]};
    end
  end

endmodule
