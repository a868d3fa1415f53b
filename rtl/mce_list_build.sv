// Merge list assembly from gathered neighbors, six pipeline stages.
// Stage 1 takes the resolved availability, stage 2 prunes the spatial candidates,
// stage 3 packs them with the temporal candidate, stages 4 and 5 pick the combined
// bi-predictive pairs, and stage 6 muxes the five words. The gathered words of the
// set are read in place and must stay unchanged until the list leaves stage 6.
module mce_list_build
  import mce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  config_t             cfg,

  input  logic                in_valid,
  input  logic                in_set,
  input  logic [1:0]          in_size,
  input  logic [4:0]          in_available,

  input  motion_t [1:0][4:0]  set_word,
  input  motion_t [1:0]       temporal_word,
  input  logic [1:0]          temporal_flag0,
  input  logic [1:0]          temporal_flag1,
  input  logic [1:0]          temporal_available,

  output logic                out_valid,
  output logic                out_set,
  output logic [1:0]          out_size,
  output motion_t [4:0]       out_word,
  output logic [4:0]          out_flagged
);

  localparam int A1 = 0;
  localparam int B1 = 1;
  localparam int B0 = 2;
  localparam int A0 = 3;
  localparam int B2 = 4;
  localparam logic [2:0] TEMPORAL = 3'd5;

  localparam logic [1:0] KIND_ORIGINAL = 2'd0;
  localparam logic [1:0] KIND_COMBINED = 2'd1;
  localparam logic [1:0] KIND_ZERO = 2'd2;

  // combination order of the standard
  localparam logic [47:0] PAIR_L0 = {4'd2, 4'd3, 4'd1, 4'd3, 4'd0, 4'd3, 4'd2, 4'd1, 4'd2, 4'd0, 4'd1, 4'd0};
  localparam logic [47:0] PAIR_L1 = {4'd3, 4'd2, 4'd3, 4'd1, 4'd3, 4'd0, 4'd1, 4'd2, 4'd0, 4'd2, 4'd0, 4'd1};

  // stage registers
  logic       valid1;
  logic       set1;
  logic [1:0] size1;
  logic [4:0] available1;

  logic       valid2;
  logic       set2;
  logic [1:0] size2;
  logic [4:0] spatial2;

  logic       valid3;
  logic       set3;
  logic [1:0] size3;
  logic [4:0][2:0] source3;
  logic [2:0] original3;
  logic [5:0][7:0] poc0_3;
  logic [5:0][7:0] poc1_3;

  logic       valid4;
  logic       set4;
  logic [1:0] size4;
  logic [4:0][2:0] source4;
  logic [2:0] original4;
  logic [11:0] combined4;

  logic       valid5;
  logic       set5;
  logic [1:0] size5;
  logic [4:0][1:0] kind5;
  logic [4:0][2:0] first5;
  logic [4:0][2:0] second5;
  logic [4:0][2:0] zero5;

  // words of the set in each stage
  motion_t [5:0] source_word2;
  motion_t [5:0] source_word6;
  logic    [5:0] flag0_6;
  logic    [5:0] flag1_6;

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      source_word2[n] = set_word[set2][n];
      source_word6[n] = set_word[set5][n];
    end
    source_word2[5] = temporal_word[set2];
    source_word6[5] = temporal_word[set5];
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
    set1 <= in_set;
    size1 <= in_size;
    available1 <= in_available;
  end

  // stage 2: spatial pruning
  motion_t [4:0] neighbor;
  logic same_a1_b1;
  logic same_b1_b0;
  logic same_a1_a0;
  logic same_a1_b2;
  logic same_b1_b2;
  logic [4:0] spatial;

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      neighbor[n] = set_word[set1][n];
    end
    same_a1_b1 = (neighbor[A1] == neighbor[B1]);
    same_b1_b0 = (neighbor[B1] == neighbor[B0]);
    same_a1_a0 = (neighbor[A1] == neighbor[A0]);
    same_a1_b2 = (neighbor[A1] == neighbor[B2]);
    same_b1_b2 = (neighbor[B1] == neighbor[B2]);
    spatial[A1] = available1[A1];
    spatial[B1] = available1[B1] && !(available1[A1] && same_a1_b1);
    spatial[B0] = available1[B0] && !(available1[B1] && same_b1_b0);
    spatial[A0] = available1[A0] && !(available1[A1] && same_a1_a0);
    spatial[B2] = available1[B2]
      && !(available1[A1] && same_a1_b2)
      && !(available1[B1] && same_b1_b2)
      && !(spatial[A1] && spatial[B1] && spatial[B0] && spatial[A0]);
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
  end

  // POC distance of each half, used by the combined pairs
  logic [5:0][7:0] poc0;
  logic [5:0][7:0] poc1;

  always_comb begin
    for (int n = 0; n < 6; n++) begin
      poc0[n] = cfg.poc_l0[8 * source_word2[n].ref_l0 +: 8];
      poc1[n] = cfg.poc_l1[8 * source_word2[n].ref_l1 +: 8];
    end
  end

  // stage 3: packing of spatial and temporal candidates
  logic [4:0][2:0] source;
  logic [2:0] count;

  always_comb begin
    source = '0;
    count = '0;
    for (int n = 0; n < 5; n++) begin
      if (spatial2[n]) begin
        source[count] = 3'(n);
        count = count + 3'd1;
      end
    end
    if (temporal_available[set2] && count < 3'd5) begin
      source[count] = TEMPORAL;
      count = count + 3'd1;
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
    poc0_3 <= poc0;
    poc1_3 <= poc1;
  end

  // stage 4: combined pair checks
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
      logic [2:0] first;
      logic [2:0] second;
      motion_t    word0;
      motion_t    word1;
      first = source3[PAIR_L0[4 * k +: 2]];
      second = source3[PAIR_L1[4 * k +: 2]];
      word0 = '0;
      word1 = '0;
      for (int n = 0; n < 6; n++) begin
        if (first == 3'(n)) begin
          word0 = (n == 5) ? temporal_word[set3] : set_word[set3][n];
        end
        if (second == 3'(n)) begin
          word1 = (n == 5) ? temporal_word[set3] : set_word[set3][n];
        end
      end
      combined[k] = cfg.slice_b
        && (4'(k) < pairs)
        && word0.pred_l0
        && word1.pred_l1
        && ((first == TEMPORAL && temporal_flag0[set3])
          || (second == TEMPORAL && temporal_flag1[set3])
          || (poc0_3[first] != poc1_3[second])
          || (word0.mvx_l0 != word1.mvx_l1)
          || (word0.mvy_l0 != word1.mvy_l1));
    end
  end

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

  // stage 5: slot assignment
  logic [4:0][1:0] kind;
  logic [4:0][2:0] first_source;
  logic [4:0][2:0] second_source;
  logic [4:0][2:0] zero_index;

  always_comb begin
    logic [3:0] taken;
    logic [2:0] zeros;
    logic       found;
    logic [3:0] rank;
    kind = '0;
    first_source = '0;
    second_source = '0;
    zero_index = '0;
    taken = '0;
    zeros = '0;
    found = 1'b0;
    rank = '0;
    for (int j = 0; j < 5; j++) begin
      if (3'(j) < original4) begin
        kind[j] = KIND_ORIGINAL;
        first_source[j] = source4[j];
      end else begin
        found = 1'b0;
        rank = '0;
        for (int k = 0; k < 12; k++) begin
          if (combined4[k]) begin
            if (!found && rank == taken) begin
              found = 1'b1;
              first_source[j] = source4[PAIR_L0[4 * k +: 2]];
              second_source[j] = source4[PAIR_L1[4 * k +: 2]];
            end
            rank = rank + 4'd1;
          end
        end
        if (found) begin
          kind[j] = KIND_COMBINED;
          taken = taken + 4'd1;
        end else begin
          kind[j] = KIND_ZERO;
          zero_index[j] = zeros;
          zeros = zeros + 3'd1;
        end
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
    kind5 <= kind;
    first5 <= first_source;
    second5 <= second_source;
    zero5 <= zero_index;
  end

  // stage 6: words of the list
  logic [3:0] reference_count;

  always_comb begin
    logic [3:0] count_l0;
    logic [3:0] count_l1;
    count_l0 = {1'b0, cfg.num_ref_l0_minus1} + 4'd1;
    count_l1 = {1'b0, cfg.num_ref_l1_minus1} + 4'd1;
    if (cfg.slice_b && count_l1 < count_l0) begin
      reference_count = count_l1;
    end else begin
      reference_count = count_l0;
    end
  end

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      motion_t first_word;
      motion_t second_word;
      logic    first_flag0;
      logic    first_flag1;
      logic    second_flag1;
      logic [2:0] zero_reference;
      first_word = source_word6[first5[j]];
      second_word = source_word6[second5[j]];
      first_flag0 = flag0_6[first5[j]];
      first_flag1 = flag1_6[first5[j]];
      second_flag1 = flag1_6[second5[j]];
      zero_reference = ({1'b0, zero5[j]} < reference_count) ? zero5[j] : 3'd0;
      out_word[j] = '0;
      out_flagged[j] = 1'b0;
      case (kind5[j])
        KIND_ORIGINAL: begin
          out_word[j] = first_word;
          out_flagged[j] = first_flag0 || first_flag1;
        end
        KIND_COMBINED: begin
          out_word[j].mvx_l0 = first_word.mvx_l0;
          out_word[j].mvy_l0 = first_word.mvy_l0;
          out_word[j].ref_l0 = first_word.ref_l0;
          out_word[j].pred_l0 = 1'b1;
          out_word[j].mvx_l1 = second_word.mvx_l1;
          out_word[j].mvy_l1 = second_word.mvy_l1;
          out_word[j].ref_l1 = second_word.ref_l1;
          out_word[j].pred_l1 = 1'b1;
          out_flagged[j] = first_flag0 || second_flag1;
        end
        default: begin
          out_word[j].ref_l0 = zero_reference;
          out_word[j].pred_l0 = 1'b1;
          out_word[j].ref_l1 = cfg.slice_b ? zero_reference : 3'd0;
          out_word[j].pred_l1 = cfg.slice_b;
        end
      endcase
    end
  end

  assign out_valid = valid5;
  assign out_set = set5;
  assign out_size = size5;

endmodule
