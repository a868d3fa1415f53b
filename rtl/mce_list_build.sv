// Merge list assembly from gathered neighbors, six pipeline stages.
// Stage 1 takes the resolved availability, stage 2 prunes the spatial candidates and
// checks every pair of sources for a combined candidate, stage 3 packs the spatial and
// temporal candidates, stage 4 looks up the twelve combinations of the standard, stage 5
// picks the first three that hold, and stage 6 muxes the five words. The gathered words
// are read in place and must stay unchanged until the list leaves stage 6. The kind selects
// the temporal candidate, of the next 16x16 CU or of the next larger CU.
module mce_list_build
  import mce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  config_t             cfg,

  input  logic                in_valid,
  input  logic                in_kind,
  input  logic [1:0]          in_size,
  input  logic [4:0]          in_available,

  input  motion_t [4:0]       set_word,
  input  motion_t [1:0]       temporal_word,
  input  logic [1:0]          temporal_flag0,
  input  logic [1:0]          temporal_flag1,
  input  logic [1:0]          temporal_available,

  output logic                out_valid,
  output logic                out_kind,
  output logic [1:0]          out_size,
  output motion_t [4:0]       out_word,
  output logic [4:0]          out_flagged
);

  // Assertions hold from the first reset on. From a random start the reset can rise without having
  // been low, over state that is still unknown. The flag is set in the pass action of an assertion that
  // always holds, so that synthesis leaves out nothing but assertions.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  first_reset : assert property (@(posedge clk) disable iff (1'b0) 1'b1)
    if (rst_n === 1'b0) reset_seen = 1'b1;

  default disable iff (!reset_seen || rst_n !== 1'b1);
`endif

  localparam int A1 = 0;
  localparam int B1 = 1;
  localparam int B0 = 2;
  localparam int A0 = 3;
  localparam int B2 = 4;

  // l0CandIdx and l1CandIdx of ITU-T H.265 Table 8-19, combIdx 0 in the lowest nibble
  localparam logic [47:0] PAIR_L0 = {4'd3, 4'd2, 4'd3, 4'd1, 4'd3, 4'd0, 4'd2, 4'd1, 4'd2, 4'd0, 4'd1, 4'd0};
  localparam logic [47:0] PAIR_L1 = {4'd2, 4'd3, 4'd1, 4'd3, 4'd0, 4'd3, 4'd1, 4'd2, 4'd0, 4'd2, 4'd0, 4'd1};

  // stage registers
  logic       valid1;
  logic       set1;
  logic [1:0] size1;
  logic [4:0] available1;

  logic       valid2;
  logic       set2;
  logic [1:0] size2;
  logic [4:0] spatial2;
  logic [5:0][5:0] pair_motion2;
  logic [5:0][5:0] pair_poc2;

  logic       valid3;
  logic       set3;
  logic [1:0] size3;
  logic [4:0][2:0] source3;
  logic [2:0] original3;
  logic [5:0][5:0] pair3;

  logic       valid4;
  logic       set4;
  logic [1:0] size4;
  logic [4:0][2:0] source4;
  logic [2:0] original4;
  logic [11:0] combined4;

  logic       valid5;
  logic       set5;
  logic [1:0] size5;
  logic [4:0][2:0] source5;
  logic [2:0] original5;
  logic [1:0][2:0] first5;
  logic [1:0][2:0] second5;
  logic [1:0] combined5;

  // words of the set in the first and last stages
  motion_t [5:0] source_word1;
  motion_t [5:0] source_word6;
  logic    [5:0] flag0_1;
  logic    [5:0] flag1_1;
  logic    [5:0] flag0_6;
  logic    [5:0] flag1_6;

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      source_word1[n] = set_word[n];
      source_word6[n] = set_word[n];
    end
    source_word1[5] = temporal_word[set1];
    source_word6[5] = temporal_word[set5];
    flag0_1 = {temporal_flag0[set1], 5'b0};
    flag1_1 = {temporal_flag1[set1], 5'b0};
    flag0_6 = {temporal_flag0[set5], 5'b0};
    flag1_6 = {temporal_flag1[set5], 5'b0};
  end

  // stage 1: resolved availability
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= in_valid;
    end
    set1 <= in_kind;
    size1 <= in_size;
    available1 <= in_available;
  end

  // stage 2: spatial pruning
  logic same_a1_b1;
  logic same_b1_b0;
  logic same_a1_a0;
  logic same_a1_b2;
  logic same_b1_b2;
  logic [4:0] spatial;

  always_comb begin
    same_a1_b1 = (source_word1[A1] == source_word1[B1]);
    same_b1_b0 = (source_word1[B1] == source_word1[B0]);
    same_a1_a0 = (source_word1[A1] == source_word1[A0]);
    same_a1_b2 = (source_word1[A1] == source_word1[B2]);
    same_b1_b2 = (source_word1[B1] == source_word1[B2]);
    spatial[A1] = available1[A1];
    spatial[B1] = available1[B1] && !(available1[A1] && same_a1_b1);
    spatial[B0] = available1[B0] && !(available1[B1] && same_b1_b0);
    spatial[A0] = available1[A0] && !(available1[A1] && same_a1_a0);
    spatial[B2] = available1[B2]
      && !(available1[A1] && same_a1_b2)
      && !(available1[B1] && same_b1_b2)
      && !(spatial[A1] && spatial[B1] && spatial[B0] && spatial[A0]);
  end

  // every source pair as a combined candidate: list 0 half of one, list 1 half of the other.
  // A flagged half lies outside the word while the other half fits, so they never match.
  // The motion and the reference halves of the test are registered apart and joined in
  // stage 3. The temporal candidate always has reference index 0.
  logic [5:0][7:0] poc0;
  logic [5:0][7:0] poc1;
  logic [5:0][5:0] pair_motion;
  logic [5:0][5:0] pair_poc;

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      poc0[n] = cfg.poc_l0[8 * source_word1[n].ref_l0 +: 8];
      poc1[n] = cfg.poc_l1[8 * source_word1[n].ref_l1 +: 8];
    end
    poc0[5] = cfg.poc_l0[7:0];
    poc1[5] = cfg.poc_l1[7:0];
    for (int a = 0; a < 6; a++) begin
      for (int b = 0; b < 6; b++) begin
        pair_motion[a][b] = (a != b)
          && source_word1[a].pred_l0
          && source_word1[b].pred_l1
          && (flag0_1[a] || flag1_1[b]
            || (source_word1[a].mvx_l0 != source_word1[b].mvx_l1)
            || (source_word1[a].mvy_l0 != source_word1[b].mvy_l1));
        pair_poc[a][b] = (a != b)
          && source_word1[a].pred_l0
          && source_word1[b].pred_l1
          && (poc0[a] != poc1[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
    set2 <= set1;
    size2 <= size1;
    spatial2 <= spatial;
    pair_motion2 <= pair_motion;
    pair_poc2 <= pair_poc;
  end

  // stage 3: packing of spatial and temporal candidates, a table of the six flags
  function automatic logic [17:0] packed_sources(input logic [5:0] flags);
    logic [4:0][2:0] order;
    logic [2:0]      taken;
    order = '0;
    taken = '0;
    for (int n = 0; n < 6; n++) begin
      if (flags[n] && taken < 3'd5) begin
        order[taken] = 3'(n);
        taken = taken + 3'd1;
      end
    end
    packed_sources = {taken, order};
  endfunction

  logic [4:0][2:0] source;
  logic [2:0] count;

  always_comb begin
    source = '0;
    count = '0;
    for (int p = 0; p < 64; p++) begin
      if ({temporal_available[set2], spatial2} == 6'(p)) begin
        {count, source} = packed_sources(6'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
    set3 <= set2;
    size3 <= size2;
    source3 <= source;
    original3 <= count;
    pair3 <= pair_motion2 | pair_poc2;
  end

  // stage 4: the twelve combinations, within the original candidates
  logic [11:0] combined;
  logic [3:0]  pairs;

  always_comb begin
    case (original3)
      3'd2: pairs = 4'd2;
      3'd3: pairs = 4'd6;
      3'd4: pairs = 4'd12;
      default: pairs = 4'd0;
    endcase
    for (int k = 0; k < 12; k++) begin
      combined[k] = cfg.slice_b && (4'(k) < pairs)
        && pair3[source3[PAIR_L0[4 * k +: 2]]][source3[PAIR_L1[4 * k +: 2]]];
    end
  end

  // packed_sources gives only 0 to 5 and source3 loads source every cycle, so it is in range after one edge
  pair_sources_in_range : assert property (@(posedge clk)
    valid3 |-> source3[0] <= 3'd5 && source3[1] <= 3'd5 && source3[2] <= 3'd5 && source3[3] <= 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
    set4 <= set3;
    size4 <= size3;
    source4 <= source3;
    original4 <= original3;
    combined4 <= combined;
  end

  // stage 5: the first two combinations that hold, as source pairs. Two is the most a list
  // can take: two original candidates give only two combinations, three leave two slots, and
  // four leave one.
  logic [11:0]      before_one;
  logic [11:0]      before_two;
  logic [1:0][2:0]  first_source;
  logic [1:0][2:0]  second_source;
  logic [1:0]       combined_count;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      before_one[k] = 1'b0;
      before_two[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        before_one[k] = before_one[k] || combined4[j];
        for (int i = 0; i < j; i++) begin
          before_two[k] = before_two[k] || (combined4[i] && combined4[j]);
        end
      end
    end
    first_source = '0;
    second_source = '0;
    for (int k = 0; k < 12; k++) begin
      if (combined4[k] && !before_one[k]) begin
        first_source[0] = first_source[0] | source4[PAIR_L0[4 * k +: 2]];
        second_source[0] = second_source[0] | source4[PAIR_L1[4 * k +: 2]];
      end
      if (combined4[k] && before_one[k] && !before_two[k]) begin
        first_source[1] = first_source[1] | source4[PAIR_L0[4 * k +: 2]];
        second_source[1] = second_source[1] | source4[PAIR_L1[4 * k +: 2]];
      end
    end
    combined_count = 2'd0;
    for (int k = 0; k < 12; k++) begin
      if (combined4[k] && !before_one[k]) begin
        combined_count = 2'd1;
      end
    end
    for (int k = 0; k < 12; k++) begin
      if (combined4[k] && before_one[k]) begin
        combined_count = 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
    set5 <= set4;
    size5 <= size4;
    source5 <= source4;
    original5 <= original4;
    first5 <= first_source;
    second5 <= second_source;
    combined5 <= combined_count;
  end

  // stage 6: words of the list
  // The zero candidates' reference count follows the configuration a cycle late, which
  // only changes before a CTU starts.
  logic [3:0] reference_count;

  always_ff @(posedge clk) begin
    if (cfg.slice_b && cfg.num_ref_l1_minus1 < cfg.num_ref_l0_minus1) begin
      reference_count <= {1'b0, cfg.num_ref_l1_minus1} + 4'd1;
    end else begin
      reference_count <= {1'b0, cfg.num_ref_l0_minus1} + 4'd1;
    end
  end

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      logic [2:0] slot_rank;
      logic [2:0] zero_index;
      logic [2:0] zero_reference;
      logic [2:0] first;
      logic [2:0] second;
      motion_t    first_word;
      motion_t    second_word;
      slot_rank = 3'(j) - original5;
      zero_index = slot_rank - {1'b0, combined5};
      zero_reference = ({1'b0, zero_index} < reference_count) ? zero_index : 3'd0;
      first = source5[j];
      second = source5[j];
      if (3'(j) >= original5 && slot_rank < {1'b0, combined5}) begin
        first = first5[slot_rank[0]];
        second = second5[slot_rank[0]];
      end
      first_word = source_word6[first];
      second_word = source_word6[second];
      out_word[j] = '0;
      out_flagged[j] = 1'b0;
      if (3'(j) < original5 || slot_rank < {1'b0, combined5}) begin
        out_word[j].mvx_l0 = first_word.mvx_l0;
        out_word[j].mvy_l0 = first_word.mvy_l0;
        out_word[j].ref_l0 = first_word.ref_l0;
        out_word[j].pred_l0 = first_word.pred_l0;
        out_word[j].mvx_l1 = second_word.mvx_l1;
        out_word[j].mvy_l1 = second_word.mvy_l1;
        out_word[j].ref_l1 = second_word.ref_l1;
        out_word[j].pred_l1 = second_word.pred_l1;
        out_flagged[j] = flag0_6[first] || flag1_6[second];
      end else begin
        out_word[j].ref_l0 = zero_reference;
        out_word[j].pred_l0 = 1'b1;
        out_word[j].ref_l1 = cfg.slice_b ? zero_reference : 3'd0;
        out_word[j].pred_l1 = cfg.slice_b;
      end
    end
  end

  // source5 holds packed_sources values (0 to 5), and first5 and second5 take a single entry of source4
  word_sources_in_range : assert property (@(posedge clk) valid5 |->
    source5[0] <= 3'd5 && source5[1] <= 3'd5 && source5[2] <= 3'd5 && source5[3] <= 3'd5 && source5[4] <= 3'd5
    && first5[0] <= 3'd5 && first5[1] <= 3'd5 && second5[0] <= 3'd5 && second5[1] <= 3'd5);

  assign out_valid = valid5;
  assign out_kind = set5;
  assign out_size = size5;

endmodule
