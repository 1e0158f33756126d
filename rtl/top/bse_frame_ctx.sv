// ============================================================================
// bse_frame_ctx.sv : four-entry FIFO of frame contexts
// ============================================================================

module bse_frame_ctx
  import bse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // Frame start at the top
  input  logic                 push,
  input  logic [15:0]          push_frame,
  input  logic [FIT_CFG_W-1:0] push_config,
  input  logic                 push_error,
  input  logic                 error_set,
  output logic                 full,

  // Fit
  input  logic                 pop,
  output logic                 head_valid,
  output logic [15:0]          head_frame,
  output logic [FIT_CFG_W-1:0] head_config,
  output logic                 head_error
);

  localparam int DEPTH = 4;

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

  logic [15:0]          frames  [DEPTH];
  logic [FIT_CFG_W-1:0] configs [DEPTH];
  logic [DEPTH-1:0]     errors;
  logic [1:0]           write_index;
  logic [1:0]           read_index;
  logic [2:0]           count;
  logic [1:0]           newest;

  assign full        = (count == 3'(DEPTH));
  assign head_valid  = (count != 3'd0);
  assign head_frame  = frames[read_index];
  assign head_config = configs[read_index];
  assign head_error  = errors[read_index];
  assign newest      = write_index - 2'd1;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  logic do_push;
  logic do_pop;

  assign do_push = push && !full;
  assign do_pop  = pop && head_valid;

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (do_push) begin
        write_index <= write_index + 2'd1;
      end
      if (do_pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + 3'(do_push) - 3'(do_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // An error seen in the open frame marks the entry pushed last. An error on
  // the beat that starts a frame comes with the push instead.
  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      errors <= '0;
    end else begin
      if (error_set && head_valid) begin
        errors[newest] <= 1'b1;
      end
      if (do_push) begin
        errors[write_index] <= push_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_push) begin
      frames[write_index]  <= push_frame;
      configs[write_index] <= push_config;
    end
  end

endmodule
