// ============================================================================
// bse_sorter.sv : 64-entry insertion sorter of candidate keys
// ============================================================================

module bse_sorter
  import bse_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       clock_on,
  input  logic                                       rst_n,
  input  logic                                       test_mode,

  // Key FIFOs
  input  logic [BANDS-1:0]                           key_valid,
  input  logic [BANDS-1:0][KEY_W+POINTER_W-1:0]      key_data,
  output logic [BANDS-1:0]                           key_pop,

  // Sink frames and trailers
  input  logic [BANDS-1:0]                           sink_parity,
  input  logic [BANDS-1:0][RECORD_IDX_W:0]           trailer_count,
  input  logic [BANDS-1:0]                           trailer_dropped,
  input  logic [BANDS-1:0]                           trailer_error,
  output logic                                       collect_parity,

  // Peak list
  input  logic                                       list_held,
  output logic                                       copy,
  output logic [MAX_RECORDS-1:0][POINTER_W-1:0]      copy_pointers,
  output logic [RECORD_IDX_W:0]                      copy_count,
  output logic                                       copy_error,
  output logic                                       copy_dropped,
  output logic                                       copy_overflow,

  // Clock gating
  output logic                                       busy
);

  localparam int RANK_W  = KEY_W + POINTER_W;
  localparam int GROUPS  = 8;
  localparam int PER_KEY = MAX_RECORDS / GROUPS;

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
  // Round robin over the key FIFOs
  // --------------------------------------------------------------------------
  // clock_on is the sorter's gate enable in this cycle. A key is popped and a
  // list copied only in a cycle whose clock edge reaches the sorter, because
  // the sinks and the peak list's hand-over flag see both on other clocks.
  logic [1:0]            turn;
  logic [1:0]            chosen;
  logic                  any_key;
  logic                  take;
  logic [RANK_W-1:0]     chosen_rank;

  always_comb begin
    any_key = 1'b0;
    chosen  = turn;
    for (int k = BANDS - 1; k >= 0; k--) begin
      if (key_valid[2'(turn + 2'(k))]) begin
        any_key = 1'b1;
        chosen  = 2'(turn + 2'(k));
      end
    end
  end

  // The rank is {S, ~pointer}, so the larger rank is the stronger peak and
  // equal sums favour the lower pointer.
  assign chosen_rank = {key_data[chosen][RANK_W-1:POINTER_W], ~key_data[chosen][POINTER_W-1:0]};

  assign take = any_key && clock_on;

  always_comb begin
    key_pop = '0;
    key_pop[chosen] = take;
  end

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n)
      turn <= '0;
    else if (take)
      turn <= chosen + 2'd1;
  end

  // --------------------------------------------------------------------------
  // Pick stage
  // --------------------------------------------------------------------------
  // The chosen key is registered once beside the round robin, so the wire from
  // the sinks' key FIFOs ends at one register a bit, and the broadcast to the
  // 64 entries starts at a register in the next cycle. One key still enters
  // in every cycle.
  logic              pick_live;
  logic [RANK_W-1:0] pick_rank;

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n)
      pick_live <= 1'b0;
    else
      pick_live <= take;
  end

  always_ff @(posedge clk) begin
    if (take)
      pick_rank <= chosen_rank;
  end

  // --------------------------------------------------------------------------
  // Key registers
  // --------------------------------------------------------------------------
  // Eight copies, each driving the comparators of eight entries, so the
  // compare starts at a register with a small load. Each copy loads the pick
  // stage in every cycle, without an enable, so that no signal drives all of
  // them through their enables. The copies are equal in function from reset
  // on, so synthesis is told to keep every register.
  logic [GROUPS-1:0]              key_live;
  logic [GROUPS-1:0][RANK_W-1:0]  key_rank;

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n)
      key_live <= '0;
    else
      key_live <= {GROUPS{pick_live}};
  end

  always_ff @(posedge clk) begin
    key_rank <= {GROUPS{pick_rank}};
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // Entry 0 ranks highest. Every entry that ranks below the key takes the
  // entry above it, or the key at the insertion point. A key below entry 63
  // changes nothing.
  logic [MAX_RECORDS-1:0]              entry_live;
  logic [MAX_RECORDS-1:0][RANK_W-1:0]  entry_rank;
  logic [MAX_RECORDS-1:0]              above;

  for (genvar i = 0; i < MAX_RECORDS; i++) begin : g_entry

    localparam int G = i / PER_KEY;

    logic              move;
    logic              live;
    logic              live_above;
    logic [RANK_W-1:0] rank;
    logic [RANK_W-1:0] rank_above;

    assign above[i] = entry_live[i] && (entry_rank[i] > key_rank[G]);
    assign move     = key_live[G] && !above[i];

    if (i == 0) begin : g_head
      assign live_above = 1'b1;
      assign rank_above = key_rank[G];
    end else begin : g_body
      assign live_above = above[i-1] || entry_live[i-1];
      assign rank_above = above[i-1] ? key_rank[G] : entry_rank[i-1];
    end

    always_ff @(posedge clk) begin
      if (move)
        rank <= rank_above;
    end

    always_ff @(posedge clk or negedge unit_rst_n) begin
      if (!unit_rst_n)
        live <= 1'b0;
      else if (copy)
        live <= 1'b0;
      else if (move)
        live <= live_above;
    end

    assign entry_rank[i]    = rank;
    assign entry_live[i]    = live;
    assign copy_pointers[i] = ~entry_rank[i][POINTER_W-1:0];

  end

  // --------------------------------------------------------------------------
  // Frame collection
  // --------------------------------------------------------------------------
  // A sink's parity moves past the sorter's once it has completed the frame
  // and the sorter has taken all its keys.
  logic        trailers_in;
  logic [8:0]  total;

  assign trailers_in = (sink_parity == {BANDS{!collect_parity}});
  assign copy        = trailers_in && (key_valid == '0) && !pick_live && !key_live[0] && !list_held && clock_on;

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n)
      collect_parity <= 1'b0;
    else if (copy)
      collect_parity <= !collect_parity;
  end

  always_comb begin
    total = '0;
    for (int b = 0; b < BANDS; b++)
      total = total + 9'(trailer_count[b]);
  end

  assign copy_count    = (total > 9'(MAX_RECORDS)) ? 7'(MAX_RECORDS) : total[RECORD_IDX_W:0];
  assign copy_error    = trailer_error != '0;
  assign copy_dropped  = trailer_dropped != '0;
  assign copy_overflow = copy_dropped || (total > 9'(MAX_RECORDS));

  // --------------------------------------------------------------------------
  // Clock gating
  // --------------------------------------------------------------------------
  assign busy = any_key || pick_live || key_live[0] || entry_live[0] || trailers_in;

endmodule
