// ============================================================================
// bse_refine.sv : centroid refinement of the ranked peaks
// ============================================================================

module bse_refine
  import bse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // Fit
  input  logic                    pass_start,
  input  logic                    pass_release,
  output logic                    peak_valid,
  output logic [POS_W-1:0]        peak_x,
  output logic [POS_W-1:0]        peak_y,
  input  logic                    peak_ready,

  // Peak list
  input  logic [RECORD_IDX_W:0]   list_count,
  output logic [RECORD_IDX_W-1:0] list_rank,
  input  logic [POINTER_W-1:0]    list_pointer,
  output logic                    list_release,

  // Banks
  input  logic                    bank_half,
  output logic [BANDS-1:0]        rd_req,
  output logic [7:0]              rd_addr,
  input  logic [BANDS-1:0]        rd_gnt,
  input  logic [BANDS-1:0]        rd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANDS*LINK_W-1:0] rd_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int QUOTIENT_W = 15;
  localparam int DIVISOR_W  = SUM_W;

  // --------------------------------------------------------------------------
  // Reset stage
  // --------------------------------------------------------------------------
  logic unit_rst_n;

  bse_reset_stage u_reset_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .stage_rst_n (unit_rst_n)
  );

  typedef enum logic [2:0] {
    S_IDLE,
    S_RANK,
    S_POINTER,
    S_READ,
    S_DIVIDE,
    S_OUTPUT
  } state_t;

  state_t                state;
  logic                  half;
  logic [RECORD_IDX_W:0] remaining;
  logic [1:0]            bank;
  logic [5:0]            slot;
  logic [1:0]            requested;
  logic                  received;
  logic [3:0]            steps;

  // --------------------------------------------------------------------------
  // Bank read
  // --------------------------------------------------------------------------
  logic [55:0]       word;
  logic              word_valid;
  logic              granted;

  assign word       = rd_data[LINK_W*bank +: 56];
  assign word_valid = rd_valid[bank];
  assign granted    = rd_gnt[bank] && (requested != 2'd2);
  assign rd_addr    = {half, slot, requested[0]};

  always_comb begin
    rd_req = '0;
    if ((state == S_READ) && (requested != 2'd2)) begin
      rd_req[bank] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Division of X and Y by S, on magnitudes
  // --------------------------------------------------------------------------
  logic signed [MOMENT_W-1:0] moment_x;
  logic signed [MOMENT_W-1:0] moment_y;
  logic [MOMENT_W-1:0]        magnitude_x;
  logic [MOMENT_W-1:0]        magnitude_y;

  assign moment_x    = word[22:0];
  assign moment_y    = word[45:23];
  assign magnitude_x = moment_x[MOMENT_W-1] ? 23'(-moment_x) : moment_x;
  assign magnitude_y = moment_y[MOMENT_W-1] ? 23'(-moment_y) : moment_y;

  logic [DIVISOR_W-1:0]  divisor;
  logic [COL_W-1:0]      column;
  logic [ROW_W-1:0]      row;
  logic [DIVISOR_W-1:0]  remainder_x;
  logic [DIVISOR_W-1:0]  remainder_y;
  logic [QUOTIENT_W-1:0] quotient_x;
  logic [QUOTIENT_W-1:0] quotient_y;
  logic                  negative_x;
  logic                  negative_y;

  logic [DIVISOR_W:0]    trial_x;
  logic [DIVISOR_W:0]    trial_y;
  logic                  fits_x;
  logic                  fits_y;

  // Bit 22 of a difference that fits is always 0, because it is below S.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DIVISOR_W+1:0]  difference_x;
  logic [DIVISOR_W+1:0]  difference_y;
  /* verilator lint_on UNUSEDSIGNAL */

  assign trial_x      = {remainder_x, quotient_x[QUOTIENT_W-1]};
  assign trial_y      = {remainder_y, quotient_y[QUOTIENT_W-1]};
  assign difference_x = {1'b0, trial_x} - {2'b00, divisor};
  assign difference_y = {1'b0, trial_y} - {2'b00, divisor};
  assign fits_x       = ~difference_x[DIVISOR_W+1];
  assign fits_y       = ~difference_y[DIVISOR_W+1];

  // The dividend |X| * 4096 is below 3 S * 4096, so its top part |X| >> 3
  // starts below S and 15 quotient bits remain.
  always_ff @(posedge clk) begin
    if (word_valid && !received) begin
      divisor <= word[37:16];
      column  <= word[46:38];
      row     <= word[55:47];
    end
    if (word_valid && received) begin
      remainder_x <= {2'b00, magnitude_x[MOMENT_W-1:3]};
      remainder_y <= {2'b00, magnitude_y[MOMENT_W-1:3]};
      quotient_x  <= {magnitude_x[2:0], 12'd0};
      quotient_y  <= {magnitude_y[2:0], 12'd0};
      negative_x  <= moment_x[MOMENT_W-1];
      negative_y  <= moment_y[MOMENT_W-1];
    end else if (state == S_DIVIDE) begin
      remainder_x <= fits_x ? difference_x[DIVISOR_W-1:0] : trial_x[DIVISOR_W-1:0];
      remainder_y <= fits_y ? difference_y[DIVISOR_W-1:0] : trial_y[DIVISOR_W-1:0];
      quotient_x  <= {quotient_x[QUOTIENT_W-2:0], fits_x};
      quotient_y  <= {quotient_y[QUOTIENT_W-2:0], fits_y};
    end
  end

  // --------------------------------------------------------------------------
  // Position, 12 fraction bits
  // --------------------------------------------------------------------------
  logic [POS_W-1:0] base_x;
  logic [POS_W-1:0] base_y;
  logic [POS_W-1:0] offset_x;
  logic [POS_W-1:0] offset_y;
  logic             output_free;

  assign base_x      = {2'b00, column, 12'd0};
  assign base_y      = {2'b00, row, 12'd0};
  assign offset_x    = {8'd0, quotient_x};
  assign offset_y    = {8'd0, quotient_y};
  assign output_free = !peak_valid || peak_ready;

  always_ff @(posedge clk) begin
    if ((state == S_OUTPUT) && output_free) begin
      peak_x <= negative_x ? base_x - offset_x : base_x + offset_x;
      peak_y <= negative_y ? base_y - offset_y : base_y + offset_y;
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      state             <= S_IDLE;
      half              <= 1'b0;
      remaining         <= '0;
      list_rank         <= '0;
      bank              <= '0;
      slot              <= '0;
      requested         <= '0;
      received          <= 1'b0;
      steps             <= '0;
      peak_valid        <= 1'b0;
      list_release      <= 1'b0;
    end else begin
      list_release <= pass_release;

      if (peak_valid && peak_ready) begin
        peak_valid <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          if (pass_start) begin
            half      <= bank_half;
            remaining <= list_count;
            list_rank <= '0;
            if (list_count != '0) begin
              state <= S_RANK;
            end
          end
        end

        // The pointer is taken a cycle late, so a registered list read works
        S_RANK: begin
          state <= S_POINTER;
        end

        S_POINTER: begin
          bank      <= list_pointer[POINTER_W-1:RECORD_IDX_W];
          slot      <= list_pointer[RECORD_IDX_W-1:0];
          requested <= '0;
          received  <= 1'b0;
          state     <= S_READ;
        end

        S_READ: begin
          if (granted) begin
            requested <= requested + 2'd1;
          end
          if (word_valid) begin
            received <= 1'b1;
            if (received) begin
              steps <= 4'(QUOTIENT_W);
              state <= S_DIVIDE;
            end
          end
        end

        S_DIVIDE: begin
          steps <= steps - 4'd1;
          if (steps == 4'd1) begin
            state <= S_OUTPUT;
          end
        end

        S_OUTPUT: begin
          if (output_free) begin
            peak_valid <= 1'b1;
            remaining  <= remaining - 1'b1;
            list_rank  <= list_rank + 1'b1;
            state      <= (remaining == 7'd1) ? S_IDLE : S_RANK;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
