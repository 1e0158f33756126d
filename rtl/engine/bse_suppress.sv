// ============================================================================
// bse_suppress.sv : table of the store's records that a later candidate may
//                   still replace (specification 3.6, DR-6)
// ============================================================================
// Each entry holds the row, band-local column, S and slot of a record of the
// open frame. A candidate is compared with every entry within SUPPRESS_RADIUS
// (Chebyshev distance). If one of them beats it, it is discarded. If it beats
// all of them, it replaces the record of the one with the lowest slot, whose
// entry takes its row, column and S. With none within the radius it takes a
// new slot and, while an entry is free, a new entry. An entry is free once the
// scan has passed its row plus the radius, and every entry is freed by the
// frame's close or start. The reader does not read a slot that an entry holds.

module bse_suppress
  import bse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  // candidate of this cycle and the scan row of this cycle's centres
  input  logic                    cand_valid,
  input  logic [ROW_W-1:0]        cand_row,
  input  logic [6:0]              cand_column,
  input  logic [SUM_W-1:0]        cand_sum,
  input  logic [ROW_W-1:0]        scan_row,
  input  logic                    clear,
  // the store's next slot, and whether it has one
  input  logic [RECORD_IDX_W-1:0] new_slot,
  input  logic                    new_ok,
  output logic                    beaten,
  output logic                    replace,
  output logic [RECORD_IDX_W-1:0] replace_slot,
  // the reader's slot
  input  logic [RECORD_IDX_W-1:0] query_slot,
  output logic                    query_held
);

  localparam int N = SUPPRESS_SLOTS;
  localparam int R = SUPPRESS_RADIUS;

  logic [N-1:0]                    valid;
  logic [ROW_W-1:0]                row    [N];
  logic [6:0]                      column [N];
  logic [SUM_W-1:0]                sum    [N];
  logic [RECORD_IDX_W-1:0]         slot   [N];

  // --------------------------------------------------------------------------
  // Entries still held at this scan row, and those within the radius
  // --------------------------------------------------------------------------
  logic [N-1:0] live;
  logic [N-1:0] near;
  logic [N-1:0] wins;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic [ROW_W:0] last_row;
      logic [7:0]     dc;
      logic           near_column;
      last_row = {1'b0, row[i]} + (ROW_W + 1)'(R);
      live[i]  = valid[i] & ({1'b0, scan_row} <= last_row);
      dc = {1'b0, cand_column} - {1'b0, column[i]};
      near_column = dc[7] ? (dc >= 8'(-R)) : (dc <= 8'(R));
      near[i] = live[i] & near_column;
      // entry i beats the candidate: larger S, or equal S and first in sensor
      // raster order (an earlier row, or the same row and a lower column)
      wins[i] = (sum[i] > cand_sum) |
                ((sum[i] == cand_sum) & ((row[i] != cand_row) | (column[i] < cand_column)));
    end
  end

  assign beaten  = |(near & wins);
  assign replace = ~beaten & (|near);

  // The near entry with the lowest slot
  logic [N-1:0] pick;

  always_comb begin
    logic                    found;
    logic [RECORD_IDX_W-1:0] best;
    logic [$clog2(N)-1:0]    best_index;
    found = 1'b0;
    best = '0;
    best_index = '0;
    for (int i = 0; i < N; i++) begin
      if (near[i] && (!found || slot[i] < best)) begin
        found = 1'b1;
        best = slot[i];
        best_index = ($clog2(N))'(i);
      end
    end
    replace_slot = best;
    pick = '0;
    pick[best_index] = found;
  end

  // --------------------------------------------------------------------------
  // A new entry takes the lowest free one
  // --------------------------------------------------------------------------
  logic         take_new;
  logic [N-1:0] fresh;

  assign take_new = cand_valid & ~beaten & ~replace & new_ok;

  always_comb begin
    logic placed;
    placed = 1'b0;
    fresh = '0;
    for (int i = 0; i < N; i++) begin
      if (!live[i] && !placed) begin
        fresh[i] = take_new;
        placed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else begin
      valid <= live | fresh;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if ((cand_valid && replace && pick[i]) || fresh[i]) begin
        row[i]    <= cand_row;
        column[i] <= cand_column;
        sum[i]    <= cand_sum;
      end
      if (fresh[i]) begin
        slot[i] <= new_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // The reader's slot is held while a live entry has it
  // --------------------------------------------------------------------------
  always_comb begin
    query_held = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (live[i] && slot[i] == query_slot) begin
        query_held = 1'b1;
      end
    end
  end

endmodule
