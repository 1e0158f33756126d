// ============================================================================
// bse_fit.sv : two-pass lattice fit with strain and rotation
// ============================================================================

module bse_fit
  import bse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // Peak list
  input  logic                  list_valid,
  input  logic [RECORD_IDX_W:0] list_count,
  input  logic                  list_framing_error,
  input  logic                  list_dropped,
  input  logic                  list_overflow,

  // Frame context
  input  logic                  ctx_valid,
  input  logic [15:0]           ctx_frame,
  input  logic [FIT_CFG_W-1:0]  ctx_config,
  input  logic                  ctx_error,
  output logic                  ctx_pop,

  // Refine
  output logic                  pass_start,
  output logic                  pass_release,
  input  logic                  peak_valid,
  input  logic [POS_W-1:0]      peak_x,
  input  logic [POS_W-1:0]      peak_y,
  output logic                  peak_ready,

  // Result register
  output logic                  record_valid,
  output logic [RESULT_W-1:0]   record_data,
  input  logic                  record_ready
);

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

  // --------------------------------------------------------------------------
  // Operations of the multiply-accumulate unit
  // --------------------------------------------------------------------------
  typedef enum logic [4:0] {
    OP_NONE,
    OP_INDEX1_H,
    OP_INDEX1_K,
    OP_ACC_HU,
    OP_ACC_HV,
    OP_ACC_HH,
    OP_ACC_KU,
    OP_ACC_KV,
    OP_ACC_HK,
    OP_ACC_KK,
    OP_DET,
    OP_NUM_AX,
    OP_NUM_BX,
    OP_NUM_AY,
    OP_NUM_BY,
    OP_LATTICE_DET,
    OP_INDEX2_H,
    OP_INDEX2_K,
    OP_STRAIN_XX,
    OP_STRAIN_YY,
    OP_STRAIN_XY,
    OP_STRAIN_ROT
  } op_t;

  typedef enum logic [3:0] {
    A_U,
    A_V,
    A_H,
    A_K,
    A_SKK,
    A_SHK,
    A_SHU,
    A_SKU,
    A_SHV,
    A_SKV,
    A_AX,
    A_BX,
    A_AY,
    A_BY
  } a_select_t;

  typedef enum logic [3:0] {
    B_M11,
    B_M12,
    B_M21,
    B_M22,
    B_H,
    B_K,
    B_SHH,
    B_SKK,
    B_SHK,
    B_AX,
    B_BX,
    B_AY,
    B_BY
  } b_select_t;

  typedef struct packed {
    a_select_t a;
    b_select_t b;
    logic      negate;
  } term_t;

  typedef enum logic [3:0] {
    S_IDLE,
    S_PEAK,
    S_INDEX1,
    S_INDEX2,
    S_INDEX2_WAIT,
    S_DET,
    S_DET_WAIT,
    S_SOLVE,
    S_SOLVE_WAIT,
    S_LATTICE,
    S_LATTICE_WAIT,
    S_STRAIN,
    S_STRAIN_WAIT,
    S_RECORD
  } state_t;

  // Multiplier groups of 4 bits, highest group index of each operation
  function automatic logic [2:0] last_group(op_t op);
    case (op)
      OP_INDEX1_H,
      OP_INDEX1_K,
      OP_STRAIN_XX,
      OP_STRAIN_YY,
      OP_STRAIN_XY,
      OP_STRAIN_ROT:  return 3'd3;
      OP_DET,
      OP_NUM_AX,
      OP_NUM_BX,
      OP_NUM_AY,
      OP_NUM_BY:      return 3'd5;
      OP_LATTICE_DET,
      OP_INDEX2_H,
      OP_INDEX2_K:    return 3'd7;
      default:        return 3'd1;
    endcase
  endfunction

  // Products summed by each operation, highest term index
  function automatic logic [1:0] last_term(op_t op);
    case (op)
      OP_STRAIN_XY,
      OP_STRAIN_ROT:  return 2'd3;
      OP_INDEX1_H,
      OP_INDEX1_K,
      OP_DET,
      OP_NUM_AX,
      OP_NUM_BX,
      OP_NUM_AY,
      OP_NUM_BY,
      OP_LATTICE_DET,
      OP_INDEX2_H,
      OP_INDEX2_K,
      OP_STRAIN_XX,
      OP_STRAIN_YY:   return 2'd1;
      default:        return 2'd0;
    endcase
  endfunction

  // Operations that follow each other without a gap
  function automatic op_t next_op(op_t op);
    case (op)
      OP_INDEX1_H:  return OP_INDEX1_K;
      OP_INDEX1_K:  return OP_ACC_HU;
      OP_ACC_HU:    return OP_ACC_HV;
      OP_ACC_HV:    return OP_ACC_HH;
      OP_ACC_HH:    return OP_ACC_KU;
      OP_ACC_KU:    return OP_ACC_KV;
      OP_ACC_KV:    return OP_ACC_HK;
      OP_ACC_HK:    return OP_ACC_KK;
      OP_INDEX2_H:  return OP_INDEX2_K;
      OP_STRAIN_XX: return OP_STRAIN_YY;
      OP_STRAIN_YY: return OP_STRAIN_XY;
      OP_STRAIN_XY: return OP_STRAIN_ROT;
      default:      return OP_NONE;
    endcase
  endfunction

  function automatic term_t term_of(op_t op, logic [1:0] index);
    case ({op, index})
      {OP_INDEX1_H,    2'd0}: return '{A_U,   B_M11, 1'b0};
      {OP_INDEX1_H,    2'd1}: return '{A_V,   B_M12, 1'b0};
      {OP_INDEX1_K,    2'd0}: return '{A_U,   B_M21, 1'b0};
      {OP_INDEX1_K,    2'd1}: return '{A_V,   B_M22, 1'b0};
      {OP_ACC_HU,      2'd0}: return '{A_U,   B_H,   1'b0};
      {OP_ACC_HV,      2'd0}: return '{A_V,   B_H,   1'b0};
      {OP_ACC_HH,      2'd0}: return '{A_H,   B_H,   1'b0};
      {OP_ACC_KU,      2'd0}: return '{A_U,   B_K,   1'b0};
      {OP_ACC_KV,      2'd0}: return '{A_V,   B_K,   1'b0};
      {OP_ACC_HK,      2'd0}: return '{A_H,   B_K,   1'b0};
      {OP_ACC_KK,      2'd0}: return '{A_K,   B_K,   1'b0};
      {OP_DET,         2'd0}: return '{A_SKK, B_SHH, 1'b0};
      {OP_DET,         2'd1}: return '{A_SHK, B_SHK, 1'b1};
      {OP_NUM_AX,      2'd0}: return '{A_SHU, B_SKK, 1'b0};
      {OP_NUM_AX,      2'd1}: return '{A_SKU, B_SHK, 1'b1};
      {OP_NUM_BX,      2'd0}: return '{A_SKU, B_SHH, 1'b0};
      {OP_NUM_BX,      2'd1}: return '{A_SHU, B_SHK, 1'b1};
      {OP_NUM_AY,      2'd0}: return '{A_SHV, B_SKK, 1'b0};
      {OP_NUM_AY,      2'd1}: return '{A_SKV, B_SHK, 1'b1};
      {OP_NUM_BY,      2'd0}: return '{A_SKV, B_SHH, 1'b0};
      {OP_NUM_BY,      2'd1}: return '{A_SHV, B_SHK, 1'b1};
      {OP_LATTICE_DET, 2'd0}: return '{A_AX,  B_BY,  1'b0};
      {OP_LATTICE_DET, 2'd1}: return '{A_BX,  B_AY,  1'b1};
      {OP_INDEX2_H,    2'd0}: return '{A_U,   B_BY,  1'b0};
      {OP_INDEX2_H,    2'd1}: return '{A_V,   B_BX,  1'b1};
      {OP_INDEX2_K,    2'd0}: return '{A_V,   B_AX,  1'b0};
      {OP_INDEX2_K,    2'd1}: return '{A_U,   B_AY,  1'b1};
      {OP_STRAIN_XX,   2'd0}: return '{A_AX,  B_M11, 1'b0};
      {OP_STRAIN_XX,   2'd1}: return '{A_BX,  B_M21, 1'b0};
      {OP_STRAIN_YY,   2'd0}: return '{A_AY,  B_M12, 1'b0};
      {OP_STRAIN_YY,   2'd1}: return '{A_BY,  B_M22, 1'b0};
      {OP_STRAIN_XY,   2'd0}: return '{A_AX,  B_M12, 1'b0};
      {OP_STRAIN_XY,   2'd1}: return '{A_BX,  B_M22, 1'b0};
      {OP_STRAIN_XY,   2'd2}: return '{A_AY,  B_M11, 1'b0};
      {OP_STRAIN_XY,   2'd3}: return '{A_BY,  B_M21, 1'b0};
      {OP_STRAIN_ROT,  2'd0}: return '{A_AY,  B_M11, 1'b0};
      {OP_STRAIN_ROT,  2'd1}: return '{A_BY,  B_M21, 1'b0};
      {OP_STRAIN_ROT,  2'd2}: return '{A_AX,  B_M12, 1'b1};
      {OP_STRAIN_ROT,  2'd3}: return '{A_BX,  B_M22, 1'b1};
      default:                return '{A_U,   B_H,   1'b0};
    endcase
  endfunction

  function automatic logic is_accumulation(op_t op);
    case (op)
      OP_ACC_HU,
      OP_ACC_HV,
      OP_ACC_HH,
      OP_ACC_KU,
      OP_ACC_KV,
      OP_ACC_HK,
      OP_ACC_KK:    return 1'b1;
      default:      return 1'b0;
    endcase
  endfunction

  function automatic logic is_division(op_t op);
    case (op)
      OP_NUM_AX,
      OP_NUM_BX,
      OP_NUM_AY,
      OP_NUM_BY,
      OP_INDEX2_H,
      OP_INDEX2_K:  return 1'b1;
      default:      return 1'b0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Frame configuration
  // --------------------------------------------------------------------------
  logic signed [23:0] origin_x;
  logic signed [23:0] origin_y;
  logic signed [15:0] m11;
  logic signed [15:0] m12;
  logic signed [15:0] m21;
  logic signed [15:0] m22;

  assign origin_x = ctx_config[23:0];
  assign origin_y = ctx_config[47:24];
  assign m11      = ctx_config[63:48];
  assign m12      = ctx_config[79:64];
  assign m21      = ctx_config[95:80];
  assign m22      = ctx_config[111:96];

  // --------------------------------------------------------------------------
  // Fit registers
  // --------------------------------------------------------------------------
  logic signed [24:0] u;
  logic signed [24:0] v;
  logic signed [7:0]  h;
  logic signed [7:0]  k;
  logic [20:0]        sum_hh;
  logic signed [21:0] sum_hk;
  logic [20:0]        sum_kk;
  logic signed [37:0] sum_hu;
  logic signed [37:0] sum_ku;
  logic signed [37:0] sum_hv;
  logic signed [37:0] sum_kv;
  logic [62:0]        divisor;
  logic               singular;
  logic signed [31:0] ax;
  logic signed [31:0] bx;
  logic signed [31:0] ay;
  logic signed [31:0] by;
  logic               e_negative;
  logic signed [23:0] exx;
  logic signed [23:0] eyy;
  logic signed [23:0] exy;
  logic signed [23:0] rot;
  logic [63:0]        total;

  // --------------------------------------------------------------------------
  // Operation sequencer
  // --------------------------------------------------------------------------
  op_t        mac_op;
  logic [2:0] mac_group;
  logic [1:0] mac_term;
  logic       mac_idle;
  logic       mac_first;
  logic       mac_shift;
  logic       mac_end;
  logic       launch;
  op_t        launch_op;

  assign mac_idle  = (mac_op == OP_NONE);
  assign mac_first = (mac_group == last_group(mac_op)) && (mac_term == 2'd0);
  assign mac_shift = (mac_term == 2'd0) && !mac_first && !is_accumulation(mac_op);
  assign mac_end   = !mac_idle && (mac_group == 3'd0) && (mac_term == last_term(mac_op));

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      mac_op    <= OP_NONE;
      mac_group <= '0;
      mac_term  <= '0;
    end else if (launch) begin
      mac_op    <= launch_op;
      mac_group <= last_group(launch_op);
      mac_term  <= '0;
    end else if (mac_end) begin
      mac_op    <= next_op(mac_op);
      mac_group <= last_group(next_op(mac_op));
      mac_term  <= '0;
    end else if (!mac_idle) begin
      if (mac_term == last_term(mac_op)) begin
        mac_term  <= '0;
        mac_group <= mac_group - 3'd1;
      end else begin
        mac_term  <= mac_term + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operand selection
  // --------------------------------------------------------------------------
  term_t              term;
  logic signed [37:0] operand;
  logic signed [37:0] multiplicand;
  logic signed [31:0] multiplier;
  logic [32:0]        multiplier_bits;
  logic [4:0]         window;
  logic [63:0]        preload;

  assign term = term_of(mac_op, mac_term);

  always_comb begin
    case (term.a)
      A_U:     operand = 38'(u);
      A_V:     operand = 38'(v);
      A_H:     operand = 38'(h);
      A_K:     operand = 38'(k);
      A_SKK:   operand = 38'(sum_kk);
      A_SHK:   operand = 38'(sum_hk);
      A_SHU:   operand = sum_hu;
      A_SKU:   operand = sum_ku;
      A_SHV:   operand = sum_hv;
      A_SKV:   operand = sum_kv;
      A_AX:    operand = 38'(ax);
      A_BX:    operand = 38'(bx);
      A_AY:    operand = 38'(ay);
      A_BY:    operand = 38'(by);
      default: operand = '0;
    endcase
  end

  // An accumulation keeps its sum unshifted, so its upper multiplier group
  // takes the multiplicand times 16 instead of a shift of the accumulator.
  assign multiplicand = (is_accumulation(mac_op) && mac_group[0]) ? (operand <<< 4) : operand;

  always_comb begin
    case (term.b)
      B_M11:   multiplier = 32'(m11);
      B_M12:   multiplier = 32'(m12);
      B_M21:   multiplier = 32'(m21);
      B_M22:   multiplier = 32'(m22);
      B_H:     multiplier = 32'(h);
      B_K:     multiplier = 32'(k);
      B_SHH:   multiplier = 32'(sum_hh);
      B_SKK:   multiplier = 32'(sum_kk);
      B_SHK:   multiplier = 32'(sum_hk);
      B_AX:    multiplier = ax;
      B_BX:    multiplier = bx;
      B_AY:    multiplier = ay;
      B_BY:    multiplier = by;
      default: multiplier = '0;
    endcase
  end

  // Group g of the multiplier with the bit below it, for the Booth digits
  assign multiplier_bits = {multiplier, 1'b0};
  assign window          = multiplier_bits[4*mac_group +: 5];

  // Constants enter before three group shifts, so they are 2^12 smaller
  // than the 2^27 rounding of pass 1 and the -2^28 unit of the strain.
  always_comb begin
    case (mac_op)
      OP_INDEX1_H,
      OP_INDEX1_K:   preload = 64'd32768;
      OP_STRAIN_XX,
      OP_STRAIN_YY:  preload = -64'd65536;
      OP_ACC_HU:     preload = 64'(sum_hu);
      OP_ACC_HV:     preload = 64'(sum_hv);
      OP_ACC_HH:     preload = 64'(sum_hh);
      OP_ACC_KU:     preload = 64'(sum_ku);
      OP_ACC_KV:     preload = 64'(sum_kv);
      OP_ACC_HK:     preload = 64'(sum_hk);
      OP_ACC_KK:     preload = 64'(sum_kk);
      default:       preload = '0;
    endcase
  end

  logic [63:0] acc_sum;
  logic [63:0] acc_carry;

  bse_mac u_mac (
    .clk          (clk),
    .first        (mac_first),
    .shift        (mac_shift),
    .negate       (term.negate),
    .multiplicand (multiplicand),
    .window       (window),
    .preload      (preload),
    .acc_sum      (acc_sum),
    .acc_carry    (acc_carry)
  );

  // --------------------------------------------------------------------------
  // Result pipeline: carry-propagate, write, divide
  // --------------------------------------------------------------------------
  op_t  complete_op;
  op_t  write_op;
  op_t  divide_op;
  logic divide_negative;
  logic write_magnitude;
  logic pipe_busy;

  assign write_magnitude = is_division(write_op) || (write_op == OP_LATTICE_DET);
  assign pipe_busy       = (complete_op != OP_NONE) || (write_op != OP_NONE) || (divide_op != OP_NONE);

  logic        div_start;
  logic        div_rounding;
  logic        div_busy;
  logic        div_done;
  logic [32:0] div_quotient;
  op_t         quotient_op;
  logic        quotient_negative;

  assign div_start    = is_division(divide_op) && !div_busy;
  assign div_rounding = (divide_op == OP_INDEX2_H) || (divide_op == OP_INDEX2_K);

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      complete_op <= OP_NONE;
      write_op    <= OP_NONE;
      divide_op   <= OP_NONE;
      quotient_op <= OP_NONE;
    end else begin
      complete_op <= mac_end ? mac_op : OP_NONE;
      write_op    <= complete_op;
      if (write_magnitude) begin
        divide_op <= write_op;
      end else if (div_start || (divide_op == OP_LATTICE_DET)) begin
        divide_op <= OP_NONE;
      end
      if (div_start) begin
        quotient_op <= divide_op;
      end
    end
  end

  // The operation order keeps the adder and the divide slot free: a total
  // is never made in the cycle that takes a magnitude, and a second division
  // never arrives while one waits for the divider.
  /* verilator lint_off SYNCASYNCNET */
  adder_free : assert property (@(posedge clk) disable iff (!unit_rst_n)
    !write_magnitude || (complete_op == OP_NONE));
  divide_slot_free : assert property (@(posedge clk) disable iff (!unit_rst_n)
    !write_magnitude || (divide_op == OP_NONE) || div_start || (divide_op == OP_LATTICE_DET));
  /* verilator lint_on SYNCASYNCNET */

  // Carry-propagate adder, shared with the magnitude of a total
  logic [63:0] adder_a;
  logic [63:0] adder_b;
  logic        adder_carry;

  assign adder_a     = write_magnitude ? (total ^ {64{total[63]}}) : acc_sum;
  assign adder_b     = write_magnitude ? 64'd0 : acc_carry;
  assign adder_carry = write_magnitude & total[63];

  always_ff @(posedge clk) begin
    if ((complete_op != OP_NONE) || write_magnitude) begin
      total <= adder_a + adder_b + 64'(adder_carry);
    end
  end

  always_ff @(posedge clk) begin
    if (write_magnitude) begin
      divide_negative <= total[63] ^ (e_negative && ((write_op == OP_INDEX2_H) || (write_op == OP_INDEX2_K)));
    end
    if (div_start) begin
      quotient_negative <= divide_negative;
    end
  end

  bse_div u_divider (
    .clk      (clk),
    .rst_n    (unit_rst_n),
    .start    (div_start),
    .rounding (div_rounding),
    .dividend (total),
    .divisor  (divisor),
    .busy     (div_busy),
    .done     (div_done),
    .quotient (div_quotient)
  );

  // --------------------------------------------------------------------------
  // Rounding and saturation
  // --------------------------------------------------------------------------
  logic signed [7:0]  index_reference;
  logic signed [7:0]  index_fitted;
  logic signed [31:0] lattice_value;
  logic signed [23:0] strain_by_256;
  logic signed [23:0] strain_by_512;

  // Pass 1: sat8((m*u + m*v + 2^27) >>> 28)
  always_comb begin
    if (&total[63:35] || !(|total[63:35])) begin
      index_reference = total[35:28];
    end else if (total[63]) begin
      index_reference = -8'sd128;
    end else begin
      index_reference = 8'sd127;
    end
  end

  // Pass 2: the divider gives q = floor(2|n| / |E|), and the rounded
  // quotient is (q + 1) >> 1. A q of 255 or more saturates either sign.
  logic [7:0] index_magnitude;
  logic       index_over;

  assign index_magnitude = {1'b0, div_quotient[7:1]} + {7'd0, div_quotient[0]};
  assign index_over      = div_quotient[8] || (&div_quotient[7:0]);

  always_comb begin
    if (index_over) begin
      index_fitted = quotient_negative ? -8'sd128 : 8'sd127;
    end else if (quotient_negative) begin
      index_fitted = -$signed(index_magnitude);
    end else begin
      index_fitted = index_magnitude;
    end
  end

  // Lattice vectors clamped to 32 bits
  logic lattice_over;

  assign lattice_over = div_quotient[32] || div_quotient[31];

  always_comb begin
    if (lattice_over) begin
      lattice_value = quotient_negative ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
    end else if (quotient_negative) begin
      lattice_value = -$signed(div_quotient[31:0]);
    end else begin
      lattice_value = div_quotient[31:0];
    end
  end

  // sat24(F >>> 8) and sat24(F >>> 9)
  always_comb begin
    if (&total[63:31] || !(|total[63:31])) begin
      strain_by_256 = total[31:8];
    end else begin
      strain_by_256 = total[63] ? 24'sh80_0000 : 24'sh7F_FFFF;
    end
    if (&total[63:32] || !(|total[63:32])) begin
      strain_by_512 = total[32:9];
    end else begin
      strain_by_512 = total[63] ? 24'sh80_0000 : 24'sh7F_FFFF;
    end
  end

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------
  state_t                state;
  logic                  second_pass;
  logic [RECORD_IDX_W:0] remaining;
  logic [RECORD_IDX_W:0] peak_count;
  logic [1:0]            solve_index;
  logic                  frame_framing_error;
  logic                  frame_dropped;
  logic                  frame_overflow;
  logic                  no_fit;
  logic                  second_singular;
  logic                  list_stale;
  logic                  quiet;
  logic                  frame_start;
  logic                  pass_two_start;
  logic                  take_peak;
  op_t                   solve_op;

  assign quiet          = mac_idle && !pipe_busy && !div_busy && !div_done;
  assign frame_start    = (state == S_IDLE) && list_valid && ctx_valid && !list_stale;
  assign pass_two_start = (state == S_STRAIN_WAIT) && quiet && !second_pass;
  assign peak_ready     = (state == S_PEAK) && (remaining != '0) && mac_idle;
  assign take_peak      = peak_ready && peak_valid;
  assign record_valid   = (state == S_RECORD);
  assign ctx_pop        = record_valid && record_ready;

  always_comb begin
    case (solve_index)
      2'd0:    solve_op = OP_NUM_AX;
      2'd1:    solve_op = OP_NUM_BX;
      2'd2:    solve_op = OP_NUM_AY;
      default: solve_op = OP_NUM_BY;
    endcase
  end

  always_comb begin
    launch    = 1'b0;
    launch_op = OP_NONE;
    case (state)
      S_INDEX1: begin
        launch    = 1'b1;
        launch_op = OP_INDEX1_H;
      end
      S_INDEX2: begin
        launch    = 1'b1;
        launch_op = OP_INDEX2_H;
      end
      S_INDEX2_WAIT: begin
        launch    = quiet;
        launch_op = OP_ACC_HU;
      end
      S_DET: begin
        launch    = 1'b1;
        launch_op = OP_DET;
      end
      S_SOLVE: begin
        launch    = mac_idle && !pipe_busy;
        launch_op = solve_op;
      end
      S_LATTICE: begin
        launch    = 1'b1;
        launch_op = OP_LATTICE_DET;
      end
      S_STRAIN: begin
        launch    = 1'b1;
        launch_op = OP_STRAIN_XX;
      end
      default: begin
        launch    = 1'b0;
        launch_op = OP_NONE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      state           <= S_IDLE;
      second_pass     <= 1'b0;
      remaining       <= '0;
      solve_index     <= '0;
      no_fit          <= 1'b0;
      second_singular <= 1'b0;
      list_stale      <= 1'b0;
      pass_start      <= 1'b0;
      pass_release    <= 1'b0;
    end else begin
      pass_start   <= 1'b0;
      pass_release <= 1'b0;
      if (!list_valid) begin
        list_stale <= 1'b0;
      end
      case (state)
        S_IDLE: begin
          if (frame_start) begin
            second_pass     <= 1'b0;
            remaining       <= list_count;
            no_fit          <= 1'b0;
            second_singular <= 1'b0;
            pass_start      <= 1'b1;
            state           <= S_PEAK;
          end
        end

        S_PEAK: begin
          if (take_peak) begin
            remaining <= remaining - 1'b1;
            state     <= second_pass ? S_INDEX2 : S_INDEX1;
          end else if ((remaining == '0) && quiet) begin
            if (second_pass) begin
              pass_release <= 1'b1;
              list_stale   <= 1'b1;
            end
            state <= S_DET;
          end
        end

        S_INDEX1: begin
          state <= S_PEAK;
        end

        S_INDEX2: begin
          state <= S_INDEX2_WAIT;
        end

        S_INDEX2_WAIT: begin
          if (quiet) begin
            state <= S_PEAK;
          end
        end

        S_DET: begin
          state <= S_DET_WAIT;
        end

        S_DET_WAIT: begin
          if (quiet) begin
            if (!singular) begin
              solve_index <= '0;
              state       <= S_SOLVE;
            end else if (second_pass) begin
              second_singular <= 1'b1;
              state           <= S_RECORD;
            end else begin
              no_fit       <= 1'b1;
              pass_release <= 1'b1;
              list_stale   <= 1'b1;
              state        <= S_RECORD;
            end
          end
        end

        S_SOLVE: begin
          if (launch) begin
            solve_index <= solve_index + 2'd1;
            if (solve_index == 2'd3) begin
              state <= S_SOLVE_WAIT;
            end
          end
        end

        S_SOLVE_WAIT: begin
          if (quiet) begin
            state <= S_LATTICE;
          end
        end

        S_LATTICE: begin
          state <= S_LATTICE_WAIT;
        end

        S_LATTICE_WAIT: begin
          if (quiet) begin
            if (!singular) begin
              state <= S_STRAIN;
            end else if (second_pass) begin
              second_singular <= 1'b1;
              state           <= S_RECORD;
            end else begin
              no_fit       <= 1'b1;
              pass_release <= 1'b1;
              list_stale   <= 1'b1;
              state        <= S_RECORD;
            end
          end
        end

        S_STRAIN: begin
          state <= S_STRAIN_WAIT;
        end

        // The strain of pass 1 stays in place unless pass 2 gives a
        // regular lattice, so the pass 1 lattice need not be kept.
        S_STRAIN_WAIT: begin
          if (quiet) begin
            if (second_pass) begin
              state <= S_RECORD;
            end else begin
              second_pass <= 1'b1;
              remaining   <= peak_count;
              pass_start  <= 1'b1;
              state       <= S_PEAK;
            end
          end
        end

        S_RECORD: begin
          if (record_ready) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Frame fields kept from the peak list, which is released before the end
  always_ff @(posedge clk) begin
    if (frame_start) begin
      peak_count          <= list_count;
      frame_framing_error <= list_framing_error;
      frame_dropped       <= list_dropped;
      frame_overflow      <= list_overflow;
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (take_peak) begin
      u <= 25'($signed(peak_x)) - 25'(origin_x);
      v <= 25'($signed(peak_y)) - 25'(origin_y);
    end
  end

  always_ff @(posedge clk) begin
    if (write_op == OP_INDEX1_H) begin
      h <= index_reference;
    end else if (div_done && (quotient_op == OP_INDEX2_H)) begin
      h <= index_fitted;
    end
    if (write_op == OP_INDEX1_K) begin
      k <= index_reference;
    end else if (div_done && (quotient_op == OP_INDEX2_K)) begin
      k <= index_fitted;
    end
  end

  // Sums
  always_ff @(posedge clk) begin
    if (frame_start || pass_two_start) begin
      sum_hh <= '0;
      sum_hk <= '0;
      sum_kk <= '0;
      sum_hu <= '0;
      sum_ku <= '0;
      sum_hv <= '0;
      sum_kv <= '0;
    end else begin
      case (write_op)
        OP_ACC_HH: sum_hh <= total[20:0];
        OP_ACC_HK: sum_hk <= total[21:0];
        OP_ACC_KK: sum_kk <= total[20:0];
        OP_ACC_HU: sum_hu <= total[37:0];
        OP_ACC_KU: sum_ku <= total[37:0];
        OP_ACC_HV: sum_hv <= total[37:0];
        OP_ACC_KV: sum_kv <= total[37:0];
        default: ;
      endcase
    end
  end

  // Determinants. D of a pass is the divisor of its lattice solve and |E| of
  // pass 1 the divisor of the pass 2 indexing, so they share one register.
  // A lattice of |E| below 2^28 is singular, because the truncated solve
  // leaves a small non-zero E where the peaks are exactly rank-deficient.
  always_ff @(posedge clk) begin
    if (write_op == OP_DET) begin
      divisor  <= 63'(total[40:0]);
      singular <= (total[40:0] == '0);
    end else if (divide_op == OP_LATTICE_DET) begin
      divisor  <= total[62:0];
      singular <= (total[62:28] == '0);
    end
    if (write_op == OP_LATTICE_DET) begin
      e_negative <= total[63];
    end
  end

  // Lattice vectors
  always_ff @(posedge clk) begin
    if (div_done) begin
      case (quotient_op)
        OP_NUM_AX: ax <= lattice_value;
        OP_NUM_BX: bx <= lattice_value;
        OP_NUM_AY: ay <= lattice_value;
        OP_NUM_BY: by <= lattice_value;
        default: ;
      endcase
    end
  end

  // Strain and rotation
  always_ff @(posedge clk) begin
    if (frame_start) begin
      exx <= '0;
      eyy <= '0;
      exy <= '0;
      rot <= '0;
    end else begin
      case (write_op)
        OP_STRAIN_XX:  exx <= strain_by_256;
        OP_STRAIN_YY:  eyy <= strain_by_256;
        OP_STRAIN_XY:  exy <= strain_by_512;
        OP_STRAIN_ROT: rot <= strain_by_512;
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Record
  // --------------------------------------------------------------------------
  assign record_data = {
    4'd0,
    frame_overflow,
    frame_dropped,
    frame_framing_error | ctx_error,
    second_singular,
    no_fit,
    peak_count,
    ctx_frame,
    rot,
    exy,
    eyy,
    exx
  };

endmodule
