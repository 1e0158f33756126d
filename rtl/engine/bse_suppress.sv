// ============================================================================
// bse_suppress.sv : table of records that a later candidate may replace
// ============================================================================

module bse_suppress
  import bse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cand_valid,
  input  logic [6:0]              cand_column,
  input  logic [SUM_W-1:0]        cand_sum,
  input  logic                    row_step,
  input  logic                    clear,
  output logic                    record_write,
  output logic                    record_new,
  output logic                    record_drop,
  output logic [RECORD_IDX_W-1:0] record_index,
  output logic [RECORD_IDX_W:0]   held_floor
);

  localparam int N    = SUPPRESS_SLOTS;
  localparam int R    = SUPPRESS_RADIUS;
  localparam int AGE_W = $clog2(R + 2);

  // An entry lives while rows_left is not 0. It is R + 1 in the candidate's
  // own row and counts down at each row end, so the row is never stored.
  logic [AGE_W-1:0]        rows_left [N];
  logic [6:0]              column    [N];
  logic [SUM_W-1:0]        sum       [N];
  logic [RECORD_IDX_W-1:0] slot      [N];
  logic [RECORD_IDX_W:0]   next_slot;

  // --------------------------------------------------------------------------
  // Compare with every entry
  // --------------------------------------------------------------------------
  logic [N-1:0] live;
  logic [N-1:0] near;
  logic [N-1:0] wins;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic [7:0] distance;
      logic       same_row;
      live[i]  = (rows_left[i] != '0);
      same_row = (rows_left[i] == AGE_W'(R + 1));
      distance = {1'b0, cand_column} - {1'b0, column[i]};
      near[i]  = live[i] & (distance[7] ? (distance >= 8'(-R)) : (distance <= 8'(R)));
      // Ties go to the first in sensor raster order. In the same row the
      // columns differ, so the sign of the distance orders them.
      wins[i]  = (sum[i] > cand_sum) | ((sum[i] == cand_sum) & (~same_row | ~distance[7]));
    end
  end

  logic beaten;
  logic replace;
  logic fresh_record;
  logic full;

  assign beaten       = |(near & wins);
  assign replace      = ~beaten & (|near);
  assign fresh_record = ~beaten & ~(|near);
  assign full         = next_slot[RECORD_IDX_W];

  // Lowest near entry, and lowest free one
  logic [N-1:0] pick;
  logic [N-1:0] take;

  always_comb begin
    logic picked;
    logic placed;
    picked = 1'b0;
    placed = 1'b0;
    pick = '0;
    take = '0;
    for (int i = 0; i < N; i++) begin
      pick[i] = near[i] & ~picked;
      picked  = picked | near[i];
      take[i] = ~live[i] & ~placed;
      placed  = placed | ~live[i];
    end
  end

  logic [RECORD_IDX_W-1:0] picked_slot;

  always_comb begin
    picked_slot = '0;
    for (int i = 0; i < N; i++) begin
      picked_slot = picked_slot | (pick[i] ? slot[i] : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Table update
  // --------------------------------------------------------------------------
  logic             take_new;
  logic [N-1:0]     load;
  logic [AGE_W-1:0] new_age;

  assign take_new = cand_valid & fresh_record & ~full;
  assign load     = ({N{cand_valid & replace}} & pick) | ({N{take_new}} & take);
  assign new_age  = row_step ? AGE_W'(R) : AGE_W'(R + 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < N; i++) begin
        rows_left[i] <= '0;
      end
      next_slot <= '0;
    end else if (clear) begin
      for (int i = 0; i < N; i++) begin
        rows_left[i] <= '0;
      end
      next_slot <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (load[i]) begin
          rows_left[i] <= new_age;
        end else if (row_step && live[i]) begin
          rows_left[i] <= rows_left[i] - AGE_W'(1);
        end
      end
      if (take_new) begin
        next_slot <= next_slot + (RECORD_IDX_W + 1)'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (load[i]) begin
        column[i] <= cand_column;
        sum[i]    <= cand_sum;
      end
      if (take_new && take[i]) begin
        slot[i] <= next_slot[RECORD_IDX_W-1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision, with the record
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write <= 1'b0;
      record_new <= 1'b0;
      record_drop <= 1'b0;
    end else begin
      record_write <= cand_valid & ((replace) | (fresh_record & ~full));
      record_new <= take_new;
      record_drop <= cand_valid & fresh_record & full;
    end
  end

  always_ff @(posedge clk) begin
    record_index <= replace ? picked_slot : next_slot[RECORD_IDX_W-1:0];
  end

  // --------------------------------------------------------------------------
  // Lowest held slot
  // --------------------------------------------------------------------------
  // Slots are taken in order and the reader reads in order, so a slot below
  // every held one is final. The floor lags the table by a cycle, which only
  // delays a read, since a new slot is not counted by the store until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_floor <= (RECORD_IDX_W + 1)'(MAX_RECORDS);
    end else begin
      logic [RECORD_IDX_W:0] lowest;
      lowest = (RECORD_IDX_W + 1)'(MAX_RECORDS);
      for (int i = 0; i < N; i++) begin
        if (live[i] && {1'b0, slot[i]} < lowest) begin
          lowest = {1'b0, slot[i]};
        end
      end
      held_floor <= lowest;
    end
  end

endmodule
