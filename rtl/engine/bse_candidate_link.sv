// ============================================================================
// bse_candidate_link.sv : store read landing and candidate link register
// ============================================================================

module bse_candidate_link
  import bse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                issue_valid,
  input  logic                issue_low,
  input  logic                issue_high,
  input  logic                issue_trailer,
  input  logic [2:0]          issue_low_sram,
  input  logic [2:0]          issue_high_sram,
  input  logic [5:0][31:0]    capture_b,
  input  logic [39:0]         trailer_word,
  input  logic                cand_ready,
  output logic [LINK_W-1:0]   cand_data,
  output logic                cand_valid,
  output logic                cand_last,
  output logic                landed_low,
  output logic                landed_high,
  output logic                rejected,
  output logic                trailer_taken,
  output logic                link_stalled
);

  // --------------------------------------------------------------------------
  // Read tracking
  // --------------------------------------------------------------------------
  // A read issued in one cycle is on port B in the next, leaves the macro in
  // the one after, and is in the capture flops in the third.
  logic [2:0]      stage_valid;
  logic [2:0]      stage_low;
  logic [2:0]      stage_high;
  logic [2:0]      stage_trailer;
  logic [2:0][2:0] stage_low_sram;
  logic [2:0][2:0] stage_high_sram;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue_valid} & {3{~rejected}};
    end
  end

  always_ff @(posedge clk) begin
    stage_low <= {stage_low[1:0], issue_low};
    stage_high <= {stage_high[1:0], issue_high};
    stage_trailer <= {stage_trailer[1:0], issue_trailer};
    stage_low_sram <= {stage_low_sram[1:0], issue_low_sram};
    stage_high_sram <= {stage_high_sram[1:0], issue_high_sram};
  end

  // --------------------------------------------------------------------------
  // Landing
  // --------------------------------------------------------------------------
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

  logic        land_valid;
  logic        land_low;
  logic        land_word;
  logic        output_free;
  logic        accept;
  logic [31:0] low_data;
  logic [31:0] high_data;
  logic [31:0] low_hold;

  assign land_valid  = stage_valid[2];
  assign land_low    = land_valid & stage_low[2];
  assign land_word   = land_valid & (stage_high[2] | stage_trailer[2]);
  assign output_free = ~cand_valid | cand_ready;
  assign accept      = land_word & output_free;
  assign rejected    = land_word & ~output_free;
  assign landed_low  = land_low;
  assign landed_high = accept & stage_high[2];
  assign low_data    = pick_word(capture_b, stage_low_sram[2]);
  assign high_data   = pick_word(capture_b, stage_high_sram[2]);

  always_ff @(posedge clk) begin
    if (land_low) begin
      low_hold <= low_data;
    end
  end

  // --------------------------------------------------------------------------
  // Link register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_last <= 1'b0;
      link_stalled <= 1'b0;
    end else begin
      link_stalled <= cand_valid & ~cand_ready;
      if (accept) begin
        cand_valid <= 1'b1;
        cand_last <= stage_trailer[2];
      end else if (cand_ready) begin
        cand_valid <= 1'b0;
        cand_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      if (stage_trailer[2]) begin
        cand_data <= {24'd0, trailer_word};
      end else if (land_low) begin
        cand_data <= {high_data, low_data};
      end else begin
        cand_data <= {high_data, low_hold};
      end
    end
  end

  assign trailer_taken = cand_valid & cand_last & cand_ready;

endmodule
