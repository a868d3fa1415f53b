// CTU scheduler: starts a CTU when its streams and the previous context are ready, and
// hands strip jobs of the current list of each size to the datapath, 16x16 first, then
// 32x32, and 64x64 in every gap. Flagged candidates are never issued, and the remaining
// strips of an abandoned candidate are dropped.
module mce_sched
  import mce_pkg::*;
#(
  parameter int COLUMNS = 16,
  localparam int STRIPS_MAX = (64 + COLUMNS - 1) / COLUMNS,
  localparam int STRIP_BITS = (STRIPS_MAX > 4) ? 3 : 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // configuration
  input  config_t                cfg,
  input  logic                   cfg_valid,
  input  logic                   cfg_pending,
  output logic                   cfg_take,

  // CTU start
  input  logic                   ctu_valid,
  input  logic [6:0]             ingest_ctu_x,
  input  logic [6:0]             ingest_ctu_y,
  input  logic                   src_ctu_valid,
  input  logic                   ctu_done,
  output logic                   ctu_start,
  output logic [6:0]             ctu_x,
  output logic [6:0]             ctu_y,

  // current lists
  input  logic [2:0]             list_new,
  input  logic [2:0][1:0]        list_cu_x,
  input  logic [2:0][1:0]        list_cu_y,
  input  motion_t [2:0][4:0]     list_motion,
  input  logic [2:0][4:0]        list_flagged,

  // jobs
  output logic                   job_valid,
  input  logic                   job_ready,
  output logic [1:0]             job_size,
  output logic [1:0]             job_cu_x,
  output logic [1:0]             job_cu_y,
  output logic [STRIP_BITS-1:0]  job_strip,
  output logic                   job_first_strip,
  output logic                   job_last_strip,
  output logic                   job_first_candidate,
  output logic [2:0]             job_merge_idx,
  output motion_t                job_motion,
  output logic [6:0]             job_ctu_x,
  output logic [6:0]             job_ctu_y,

  // results
  input  logic                   res_valid,
  input  logic [1:0]             res_size,
  input  logic [2:0]             res_merge_idx,
  input  logic                   res_abandoned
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

  typedef enum logic [1:0] {
    IDLE,
    TAKE,
    RUN,
    SETTLE
  } state_t;

  state_t     state;
  logic [1:0] wait_count;

  // CTU start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_take <= 1'b0;
      ctu_start <= 1'b0;
      wait_count <= '0;
    end else begin
      cfg_take <= 1'b0;
      ctu_start <= 1'b0;
      case (state)
        IDLE: begin
          if (ctu_valid && src_ctu_valid && cfg_valid) begin
            if (cfg_pending) begin
              cfg_take <= 1'b1;
              wait_count <= 2'd3;
              state <= TAKE;
            end else if (cfg.run) begin
              ctu_start <= 1'b1;
              ctu_x <= ingest_ctu_x;
              ctu_y <= ingest_ctu_y;
              state <= RUN;
            end
          end
        end

        // the new snapshot and the pending flag settle before the next look
        TAKE: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= IDLE;
          end
        end

        RUN: begin
          if (ctu_done) begin
            wait_count <= 2'd2;
            state <= SETTLE;
          end
        end

        // ingest and source see the release before their valid is looked at again
        SETTLE: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Work of each size
  logic [2:0][4:0]            pending;
  logic [2:0][STRIP_BITS-1:0] strip;
  logic [2:0]                 first;
  logic [2:0][STRIP_BITS-1:0] last_strip;
  logic [2:0][2:0]            candidate;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      last_strip[s] = STRIP_BITS'(((16 << s) + COLUMNS - 1) / COLUMNS - 1);
      candidate[s] = '0;
      for (int i = 4; i >= 0; i--) begin
        if (pending[s][i]) begin
          candidate[s] = 3'(i);
        end
      end
    end
  end

  // highest priority size with work
  logic       load;
  logic       pick_valid;
  logic [1:0] pick;
  logic       drop;

  always_comb begin
    pick_valid = 1'b0;
    pick = '0;
    for (int s = 2; s >= 0; s--) begin
      if (pending[s] != '0) begin
        pick_valid = 1'b1;
        pick = 2'(s);
      end
    end
  end

  // abandoned candidates, acted on a cycle after the result
  logic       abandon;
  logic [1:0] abandon_size;
  logic [2:0] abandon_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abandon <= 1'b0;
    end else begin
      abandon <= res_valid && res_abandoned;
    end
    abandon_size <= res_size;
    abandon_index <= res_merge_idx;
  end

  // a job waiting for an abandoned candidate is withdrawn
  assign drop = job_valid && !job_ready && abandon
    && (abandon_size == job_size) && (abandon_index == job_merge_idx);
  assign load = pick_valid && (!job_valid || job_ready || drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      strip <= '0;
      first <= '0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (list_new[s]) begin
          pending[s] <= ~list_flagged[s];
          strip[s] <= '0;
          first[s] <= 1'b1;
        end else begin
          if (load && pick == 2'(s)) begin
            if (strip[s] == last_strip[s]) begin
              pending[s][candidate[s]] <= 1'b0;
              strip[s] <= '0;
              first[s] <= 1'b0;
            end else begin
              strip[s] <= strip[s] + STRIP_BITS'(1);
            end
          end
          if (abandon && abandon_size == 2'(s) && pending[s][abandon_index]) begin
            pending[s][abandon_index] <= 1'b0;
            if (abandon_index == candidate[s]) begin
              strip[s] <= '0;
              first[s] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // abandon_index is a result's merge index, which comes from a job and so from candidate (0 to 4)
  abandon_index_in_range : assert property (@(posedge clk) abandon |-> abandon_index <= 3'd4);

  // Job register; the zero field of the motion word needs no flops
  logic [59:0] job_body;

  assign job_motion = {4'd0, job_body};

  // A job never waits across a CTU start, so it carries the CTU position as it stands.
  assign job_ctu_x = ctu_x;
  assign job_ctu_y = ctu_y;

  job_within_ctu : assert property (@(posedge clk) !(job_valid && ctu_start));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (load) begin
      job_valid <= !(abandon && abandon_size == pick && abandon_index == candidate[pick]);
    end else if (job_ready || drop) begin
      job_valid <= 1'b0;
    end
    if (load) begin
      job_size <= pick;
      job_cu_x <= list_cu_x[pick];
      job_cu_y <= list_cu_y[pick];
      job_strip <= strip[pick];
      job_first_strip <= (strip[pick] == '0);
      job_last_strip <= (strip[pick] == last_strip[pick]);
      job_first_candidate <= first[pick];
      job_merge_idx <= candidate[pick];
      job_body <= list_motion[pick][candidate[pick]][59:0];
    end
  end

  // pick and candidate take only the constants of their loops, 0 to 2 and 0 to 4
  job_motion_in_range : assert property (@(posedge clk) load |-> pick <= 2'd2 && candidate[pick] <= 3'd4);

endmodule
