// Interpolation: reference requests, response registers and the column array.
//
// Each job is one strip of one candidate and waits in a small queue, from which one request generator
// per reference channel asks for rows y-3 to y+H+3 and the vertical stepper later steps through the
// strip. The column banks alternate by strip parity, and the generators interleave a strip's later rows
// with the next strip's first eight, so the next bank is full when the vertical filter finishes the
// current strip. Counters here mirror the banks inside the columns, so a row enters the columns only
// when its bank can take it and a step is taken only when its eight rows are in place.
module mce_interp
  import mce_pkg::*;
#(
  parameter int COLUMNS = 16,
  parameter int RUN_AHEAD = 64,
  parameter int LEAD = 2,
  localparam int STRIP_BITS = ((64 + COLUMNS - 1) / COLUMNS > 4) ? 3 : 2
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic [1:0]              port_reset_n,  // per reference port, falls with the core reset pin: its request valid and response ready drop at once
  input  logic                    scan_mode,

  // strip jobs
  input  logic                    job_valid,
  output logic                    job_ready,
  input  logic [1:0]              job_size,
  input  logic [1:0]              job_cu_x,
  input  logic [1:0]              job_cu_y,
  input  logic [STRIP_BITS-1:0]   job_strip,
  input  logic                    job_first_strip,
  input  logic                    job_last_strip,
  input  logic                    job_first_candidate,
  input  logic [2:0]              job_merge_idx,
  input  motion_t                 job_motion,
  input  logic [6:0]              job_ctu_x,
  input  logic [6:0]              job_ctu_y,

  // results of the cost lanes; the strips left of a candidate stopped early are dropped
  input  logic                    res_valid,
  input  logic [1:0]              res_size,
  input  logic                    res_abandoned,

  // reference channel 0
  output logic                    ref0_req_valid,
  input  logic                    ref0_req_ready,
  output logic [13:0]             ref0_req_x,
  output logic [13:0]             ref0_req_y,
  output logic [2:0]              ref0_req_ref,
  input  logic                    ref0_rsp_valid,
  output logic                    ref0_rsp_ready,
  input  logic [255:0]            ref0_rsp_data,

  // reference channel 1
  output logic                    ref1_req_valid,
  input  logic                    ref1_req_ready,
  output logic [13:0]             ref1_req_x,
  output logic [13:0]             ref1_req_y,
  output logic [2:0]              ref1_req_ref,
  input  logic                    ref1_rsp_valid,
  output logic                    ref1_rsp_ready,
  input  logic [255:0]            ref1_rsp_data,

  // rows to the cost lanes; pred follows row_valid by four cycles
  output logic                    row_valid,
  output logic [1:0]              row_size,
  output logic [2:0]              row_merge_idx,
  output logic                    row_first,
  output logic                    row_last,
  output logic                    row_first_candidate,
  output logic [7:0]              row_src_addr,
  output logic [3:0]              row_src_offset,
  output logic [4:0]              row_width,
  output logic [8*COLUMNS-1:0]    pred
);

  // Assertions hold from the first reset on. From a random start the reset can rise without having
  // been low, over state that is still unknown. The flag is set in the pass action of an assertion that
  // always holds, so that synthesis leaves out nothing but assertions.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  first_reset : assert property (@(posedge clk) disable iff (1'b0) 1'b1)
    if (reset_n === 1'b0) reset_seen = 1'b1;

  default disable iff (!reset_seen || reset_n !== 1'b1);
`endif

  localparam int DEPTH = 4;
  localparam int OUTSTANDING = 64;
  localparam int PHASE_GROUP = 4;
  localparam int PHASE_COPIES = (COLUMNS + PHASE_GROUP - 1) / PHASE_GROUP;

  typedef struct packed {
    logic [3:0]       candidate;
    logic [1:0]       size;
    logic [2:0]       merge_idx;
    logic             first_strip;
    logic             last_strip;
    logic             first_candidate;
    logic [4:0]       width;
    logic [7:0]       src_base;
    logic [3:0]       src_offset;
    logic [1:0]       uses;
    logic [1:0][13:0] x;
    logic [1:0][13:0] y;
    logic [1:0][2:0]  ref_idx;
    logic [1:0][1:0]  frac_x;
    logic [1:0][1:0]  frac_y;
  } strip_t;

  function automatic logic [6:0] rows_of(input logic [1:0] size);
    return 7'd16 << size;
  endfunction

  // The last of the H + 7 rows of a list, compared as constants to keep the adder out of the path
  function automatic logic last_row(input logic [1:0] size, input logic [6:0] row);
    case (size)
      2'd0: return row == 7'd22;
      2'd1: return row == 7'd38;
      default: return row == 7'd70;
    endcase
  endfunction

  // Count of one size; size 3 does not occur and is counted with size 2
  function automatic logic [3:0] count_of(input logic [2:0][3:0] counts, input logic [1:0] size);
    case (size)
      2'd0: return counts[0];
      2'd1: return counts[1];
      default: return counts[2];
    endcase
  endfunction

  // A strip of the last candidate of its size that was stopped early is dropped. Strips of earlier
  // stopped candidates have all left by then, because strips run in order.
  function automatic logic dropped(input strip_t entry, input logic [2:0] stopped,
                                   input logic [2:0][3:0] stopped_candidate);
    case (entry.size)
      2'd0: return stopped[0] && entry.candidate == stopped_candidate[0];
      2'd1: return stopped[1] && entry.candidate == stopped_candidate[1];
      default: return stopped[2] && entry.candidate == stopped_candidate[2];
    endcase
  endfunction

  // Strip queue. A job is registered as received and enters the queue a cycle later with its
  // positions worked out, which keeps the arithmetic off the job port.
  strip_t     strips [DEPTH];
  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] count;
  logic       release_strip;
  strip_t     incoming;

  logic                  staged;
  logic [3:0]            staged_candidate;
  logic [1:0]            staged_size;
  logic [1:0]            staged_cu_x;
  logic [1:0]            staged_cu_y;
  logic [STRIP_BITS-1:0] staged_strip;
  logic                  staged_first_strip;
  logic                  staged_last_strip;
  logic                  staged_first_candidate;
  logic [2:0]            staged_merge_idx;
  motion_t               staged_motion;
  logic [6:0]            staged_ctu_x;
  logic [6:0]            staged_ctu_y;

  logic       accept;
  logic [2:0] head_next;
  logic [2:0] tail_next;
  logic [2:0] count_next;

  assign count = tail - head;
  assign accept = job_valid && job_ready;
  assign head_next = head + 3'(release_strip);
  assign tail_next = tail + 3'(staged);
  assign count_next = tail_next - head_next;

  // Ready is registered: room for one more job after this cycle's
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged <= 1'b0;
      job_ready <= 1'b0;
    end else begin
      staged <= accept;
      job_ready <= 4'(count_next) + 4'(accept) < 4'(DEPTH);
    end
  end

  // Candidates are numbered per size as their first strips arrive, and results, one per candidate
  // and in order within a size, are counted the same way, so a result names its candidate. The
  // numbers wrap at 16, so a stopped candidate is forgotten eight candidates later, long after its
  // last strip has left and long before its number comes back.
  logic [2:0][3:0] next_candidate;
  logic [2:0][3:0] resolved;
  logic [2:0]      stopped;
  logic [2:0][3:0] stopped_candidate;
  logic [2:0]      stopped_next;
  logic [2:0][3:0] stopped_candidate_next;

  always_comb begin
    stopped_next = stopped;
    stopped_candidate_next = stopped_candidate;
    for (int z = 0; z < 3; z++) begin
      if (accept && job_first_strip && (job_size == 2'(z) || (z == 2 && job_size == 2'd3))
          && next_candidate[z] == stopped_candidate[z] + 4'd8)
        stopped_next[z] = 1'b0;
      if (res_valid && res_abandoned && (res_size == 2'(z) || (z == 2 && res_size == 2'd3))) begin
        stopped_next[z] = 1'b1;
        stopped_candidate_next[z] = resolved[z];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_candidate <= '0;
      resolved <= '0;
      stopped <= '0;
    end else begin
      for (int z = 0; z < 3; z++) begin
        if (accept && job_first_strip && (job_size == 2'(z) || (z == 2 && job_size == 2'd3)))
          next_candidate[z] <= next_candidate[z] + 4'd1;
        if (res_valid && (res_size == 2'(z) || (z == 2 && res_size == 2'd3)))
          resolved[z] <= resolved[z] + 4'd1;
      end
      stopped <= stopped_next;
    end
  end

  always_ff @(posedge clk) begin
    stopped_candidate <= stopped_candidate_next;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      staged_candidate <= count_of(next_candidate, job_size) - 4'(!job_first_strip);
      staged_size <= job_size;
      staged_cu_x <= job_cu_x;
      staged_cu_y <= job_cu_y;
      staged_strip <= job_strip;
      staged_first_strip <= job_first_strip;
      staged_last_strip <= job_last_strip;
      staged_first_candidate <= job_first_candidate;
      staged_merge_idx <= job_merge_idx;
      staged_motion <= job_motion;
      staged_ctu_x <= job_ctu_x;
      staged_ctu_y <= job_ctu_y;
    end
  end

  always_comb begin
    logic [6:0] x_in_ctu;
    logic [6:0] remaining;
    logic [13:0] ctu_left;
    logic [13:0] cu_top;

    x_in_ctu = 7'({staged_cu_x, 4'd0}) + 7'(staged_strip) * 7'(COLUMNS);
    remaining = (7'd16 << staged_size) - 7'(staged_strip) * 7'(COLUMNS);
    ctu_left = 14'({staged_ctu_x, 6'd0}) + 14'(x_in_ctu);
    cu_top = 14'({staged_ctu_y, 6'd0}) + 14'({staged_cu_y, 4'd0});

    incoming.candidate = staged_candidate;
    incoming.size = staged_size;
    incoming.merge_idx = staged_merge_idx;
    incoming.first_strip = staged_first_strip;
    incoming.last_strip = staged_last_strip;
    incoming.first_candidate = staged_first_candidate;
    incoming.width = (remaining < 7'(COLUMNS)) ? 5'(remaining) : 5'(COLUMNS);
    incoming.src_base = {staged_cu_y, 6'd0} + 8'(x_in_ctu >> 4);
    incoming.src_offset = x_in_ctu[3:0];
    incoming.uses = {staged_motion.pred_l1, staged_motion.pred_l0};
    incoming.x[0] = ctu_left + 14'($signed(staged_motion.mvx_l0) >>> 2) - 14'd3;
    incoming.x[1] = ctu_left + 14'($signed(staged_motion.mvx_l1) >>> 2) - 14'd3;
    incoming.y[0] = cu_top + 14'($signed(staged_motion.mvy_l0) >>> 2) - 14'd3;
    incoming.y[1] = cu_top + 14'($signed(staged_motion.mvy_l1) >>> 2) - 14'd3;
    incoming.ref_idx[0] = staged_motion.ref_l0;
    incoming.ref_idx[1] = staged_motion.ref_l1;
    incoming.frac_x[0] = staged_motion.mvx_l0[1:0];
    incoming.frac_x[1] = staged_motion.mvx_l1[1:0];
    incoming.frac_y[0] = staged_motion.mvy_l0[1:0];
    incoming.frac_y[1] = staged_motion.mvy_l1[1:0];
  end

  always_ff @(posedge clk) begin
    if (staged)
      strips[tail[1:0]] <= incoming;
  end

  // Which queue entries are dropped, kept in registers so the bank and step decisions read one bit
  logic [DEPTH-1:0] slot_dropped;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++)
      slot_dropped[e] <= dropped((staged && tail[1:0] == 2'(e)) ? incoming : strips[e], stopped_next,
                                 stopped_candidate_next);
  end

  // Lists of a dropped strip that a generator passed over before asking for any row: no row comes
  logic [DEPTH-1:0][1:0] passed;
  logic [1:0]            pass_over;
  logic [1:0][1:0]       pass_slot;

  always_ff @(posedge clk) begin
    if (staged)
      passed[tail[1:0]] <= '0;
    for (int l = 0; l < 2; l++)
      if (pass_over[l])
        passed[pass_slot[l]][l] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= head_next;
      tail <= tail_next;
    end
  end

  // A copy of the oldest entry, for the vertical stepper and the column commands
  strip_t current;

  // Both candidates are picked before the release decision, which comes late.
  always_ff @(posedge clk) begin
    strip_t staying;
    strip_t following;
    staying = (staged && tail == head) ? incoming : strips[head[1:0]];
    following = (staged && tail == head + 3'd1) ? incoming : strips[2'(head[1:0] + 2'd1)];
    current <= release_strip ? following : staying;
  end

  // Bank counters, [list][bank]: rows written and vertical steps read for the strip that owns the bank
  logic [1:0][1:0][6:0] written;
  logic [1:0][1:0][6:0] steps_read;
  logic [1:0][1:0][2:0] owner;
  logic [1:0]           pop;
  logic [1:0]           head_bank;
  logic                 step_take;
  logic                 step_list;
  logic                 step_uses;

  logic [1:0][1:0][6:0] written_next;
  logic [1:0][1:0][6:0] steps_read_next;
  logic [1:0][1:0][2:0] owner_next;
  logic [1:0][1:0]      writable_next;
  logic [1:0][1:0]      writable;

  always_comb begin
    written_next = written;
    steps_read_next = steps_read;
    owner_next = owner;
    for (int l = 0; l < 2; l++) begin
      if (pop[l])
        written_next[l][head_bank[l]] = written[l][head_bank[l]] + 7'd1;
      if (step_take && step_list == 1'(l) && step_uses)
        steps_read_next[l][head[0]] = steps_read[l][head[0]] + 7'd1;
      if (release_strip) begin
        written_next[l][head[0]] = '0;
        steps_read_next[l][head[0]] = '0;
        owner_next[l][head[0]] = head + 3'd2;
      end
    end
  end

  // A bank takes a row while the strip that owns it still needs rows and fewer than eight of its rows
  // wait for the vertical filter; a dropped strip takes its rows as they come. This is worked out a
  // cycle ahead, so a row leaves the response register on a registered decision. The case of a bank
  // that changes owner and the vertical step are settled last, since they come late in the cycle.
  function automatic logic needs_rows(input strip_t entry, input logic passed_over, input int list);
    return entry.uses[list] && !passed_over;
  endfunction

  // filled below H + 7, against constants
  function automatic logic below_rows(input logic [1:0] size, input logic [6:0] filled);
    case (size)
      2'd0: return filled < 7'd23;
      2'd1: return filled < 7'd39;
      default: return filled < 7'd71;
    endcase
  endfunction

  always_comb begin
    for (int l = 0; l < 2; l++)
      for (int b = 0; b < 2; b++) begin
        logic [1:0] slot;
        logic [1:0] next_slot;
        logic [6:0] filled;
        logic [6:0] filled_more;
        logic       taken;
        logic       needed;
        logic       room;
        logic       room_after_step;
        logic       stepped;

        slot = owner[l][b][1:0];
        next_slot = head[1:0] + 2'd2;
        // worked out for a row written to the bank this cycle and for none, picked by the pop last
        filled = written[l][b];
        filled_more = written[l][b] + 7'd1;
        taken = pop[l] && head_bank[l] == 1'(b);
        needed = needs_rows(strips[slot], passed[slot][l], l);
        room = needed && (taken ? below_rows(strips[slot].size, filled_more)
                                  && (slot_dropped[slot] || filled_more <= steps_read[l][b] + 7'd7)
                                : below_rows(strips[slot].size, filled)
                                  && (slot_dropped[slot] || filled <= steps_read[l][b] + 7'd7));
        room_after_step = needed && (taken ? below_rows(strips[slot].size, filled_more)
                                             && (slot_dropped[slot] || filled_more <= steps_read[l][b] + 7'd8)
                                           : below_rows(strips[slot].size, filled)
                                             && (slot_dropped[slot] || filled <= steps_read[l][b] + 7'd8));
        stepped = step_take && step_list == 1'(l) && step_uses && head[0] == 1'(b);
        if (release_strip && head[0] == 1'(b))
          writable_next[l][b] = needs_rows(strips[next_slot], passed[next_slot][l], l);
        else
          writable_next[l][b] = stepped ? room_after_step : room;
      end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written <= '0;
      steps_read <= '0;
      owner[0] <= {3'd1, 3'd0};
      owner[1] <= {3'd1, 3'd0};
      writable <= '0;
    end else begin
      written <= written_next;
      steps_read <= steps_read_next;
      owner <= owner_next;
      writable <= writable_next;
    end
  end

  // Reference channels
  logic [1:0]         req_valid;
  logic [1:0]         req_ready;
  logic [1:0][13:0]   req_x;
  logic [1:0][13:0]   req_y;
  logic [1:0][2:0]    req_ref;
  logic [1:0]         rsp_valid;
  logic [1:0]         rsp_ready;
  logic [1:0][255:0]  rsp_data;
  logic [1:0][255:0]  head_data;
  logic [2:0]         head_phase [2][PHASE_COPIES];
  // The mirror flag's copies, one per column, in a packed array. As an unpacked array of single bits,
  // one reading of the RTL stored them as a word with column 0's copy at the top bit, the opposite of
  // synthesis's numbering, and sign-off's register-by-register comparison found all 2,048 tap-window
  // flops (which read these copies) to differ from the RTL (run p25).
  logic [1:0][COLUMNS-1:0] head_mirror;
  logic [1:0]         channel_busy;

  assign ref0_req_valid = req_valid[0] && port_reset_n[0];
  assign ref0_req_x = req_x[0];
  assign ref0_req_y = req_y[0];
  assign ref0_req_ref = req_ref[0];
  assign ref0_rsp_ready = rsp_ready[0];
  assign ref1_req_valid = req_valid[1] && port_reset_n[1];
  assign ref1_req_x = req_x[1];
  assign ref1_req_y = req_y[1];
  assign ref1_req_ref = req_ref[1];
  assign ref1_rsp_ready = rsp_ready[1];
  assign req_ready = {ref1_req_ready, ref0_req_ready};
  assign rsp_valid = {ref1_rsp_valid, ref0_rsp_valid};
  assign rsp_data = {ref1_rsp_data, ref0_rsp_data};

  for (genvar l = 0; l < 2; l++) begin : g_channel

    // Request generator. Strip A is the oldest with rows left to ask for; strip B, the next one, may
    // take its first eight rows once A is past its own first eight.
    logic [2:0] a_seq;
    logic [2:0] b_seq;
    logic [6:0] a_row;
    logic [3:0] b_row;
    logic       turn_b;
    strip_t     a_strip;
    strip_t     b_strip;
    logic       a_present;
    logic       a_skip;
    logic       b_present;
    logic       a_can;
    logic       b_can;
    logic       pick_b;
    logic       issue;
    logic [6:0] outstanding;

    // Requests wait in two slots before the port register, which keeps the port's ready out of the
    // generator. The row is added to the strip's top on the way to the port.
    typedef struct packed {
      logic [13:0] x;
      logic [13:0] y;
      logic [6:0]  row;
      logic [2:0]  ref_idx;
      logic        parity;
      logic [1:0]  frac;
    } request_t;

    request_t   slots [2];
    request_t   issued;
    logic [1:0] queued;
    logic       send;

    assign b_seq = a_seq + 3'd1;
    assign a_strip = strips[a_seq[1:0]];
    assign b_strip = strips[b_seq[1:0]];
    assign a_present = (tail - a_seq) != 3'd0;
    assign b_present = (tail - a_seq) > 3'd1;
    assign a_skip = a_present && (!a_strip.uses[l] || (a_row == 7'd0 && slot_dropped[a_seq[1:0]]));
    assign a_can = a_present && !a_skip;
    assign b_can = a_can && b_present && b_strip.uses[l] && !slot_dropped[b_seq[1:0]] && a_row >= 7'd8
                   && b_row < 4'd8;
    assign pass_over[l] = a_skip && a_strip.uses[l];
    assign pass_slot[l] = a_seq[1:0];
    assign pick_b = b_can && turn_b;

    // Past its first eight rows, a strip more than one strip ahead of the vertical filter waits for
    // the next job before asking for more, so that the next strip's first rows can still be
    // interleaved. Otherwise they would queue behind rows that leave the response register only
    // every second cycle, and arrive too late.
    logic [2:0] a_lead;
    logic       a_hold;

    assign a_lead = a_seq - head;
    assign a_hold = a_row >= 7'd8 && !b_present && a_lead > 3'(LEAD);
    assign issue = a_can && !a_hold && queued < 2'd2 && outstanding < 7'(RUN_AHEAD);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        a_seq <= '0;
        a_row <= '0;
        b_row <= '0;
        turn_b <= 1'b0;
      end else if (a_skip) begin
        a_seq <= a_seq + 3'd1;
      end else if (issue) begin
        turn_b <= b_can && !turn_b;
        if (pick_b) begin
          b_row <= b_row + 4'd1;
        end else if (last_row(a_strip.size, a_row)) begin
          a_seq <= a_seq + 3'd1;
          a_row <= 7'(b_row);
          b_row <= '0;
        end else begin
          a_row <= a_row + 7'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n)
        outstanding <= '0;
      else
        outstanding <= outstanding + 7'(issue) - 7'(pop[l]);
    end

    within_run_ahead : assert property (@(posedge clk) outstanding <= 7'(RUN_AHEAD));

    // Request slots and port register
    assign issued = pick_b ? '{x: b_strip.x[l], y: b_strip.y[l], row: 7'(b_row), ref_idx: b_strip.ref_idx[l],
                               parity: b_seq[0], frac: b_strip.frac_x[l]}
                           : '{x: a_strip.x[l], y: a_strip.y[l], row: a_row, ref_idx: a_strip.ref_idx[l],
                               parity: a_seq[0], frac: a_strip.frac_x[l]};
    assign send = queued != 2'd0 && (!req_valid[l] || req_ready[l]);

    // Both outcomes are counted ahead of the port's ready, which only picks one.
    logic [1:0] queued_kept;
    logic [1:0] queued_sent;

    assign queued_kept = queued + 2'(issue);
    assign queued_sent = queued + 2'(issue) - 2'd1;

    always_ff @(posedge clk) begin
      if (!reset_n)
        queued <= '0;
      else
        queued <= send ? queued_sent : queued_kept;
    end

    always_ff @(posedge clk) begin
      if (send)
        slots[0] <= slots[1];
      if (issue)
        slots[1'(queued - 2'(send))] <= issued;
    end

    always_ff @(posedge clk) begin
      if (!reset_n)
        req_valid[l] <= 1'b0;
      else if (send)
        req_valid[l] <= 1'b1;
      else if (req_ready[l])
        req_valid[l] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (send) begin
        req_x[l] <= slots[0].x;
        req_y[l] <= slots[0].y + 14'(slots[0].row);
        req_ref[l] <= slots[0].ref_idx;
      end
    end

    // Tags of the requests in flight: strip parity and horizontal fraction
    logic [2:0] tags [OUTSTANDING];
    logic [5:0] tag_write;
    logic [5:0] tag_read;
    logic [5:0] tag_read_next;
    logic [2:0] arriving_tag;
    logic [3:0] arriving_phase;

    always_ff @(posedge clk) begin
      if (send)
        tags[tag_write] <= {slots[0].parity, slots[0].frac};
    end

    // Response registers: the head feeds the columns, the spare takes a word while the head waits.
    // Ready is registered, so it promises room for one more word.
    logic         arrive;
    logic         head_valid;
    logic         spare_valid;
    logic         head_parity;
    logic         spare_parity;
    logic [3:0]   spare_phase;
    logic [255:0] spare_data;
    logic [1:0]   held;
    logic [1:0]   held_next;
    logic         ready_q;

    assign arrive = rsp_valid[l] && ready_q;

    // The tags of the next two responses are read a cycle ahead, and a registered arrival picks
    // one, which keeps the response valid input away from the tag store. A tag is written at least a
    // cycle before its response can arrive, because the request leaves the port register a cycle after
    // the write.
    logic [2:0] tag_now;
    logic [2:0] tag_after;
    logic       arrived;

    always_ff @(posedge clk) begin
      tag_now <= tags[tag_read];
      tag_after <= tags[tag_read_next];
      arrived <= arrive;
    end

    assign arriving_tag = arrived ? tag_after : tag_now;
    assign arriving_phase = {arriving_tag[1:0] == 2'd3, arriving_tag[1:0] == 2'd2,
                             arriving_tag[0], arriving_tag[1:0] == 2'd0};
    assign held = 2'(head_valid) + 2'(spare_valid);
    assign held_next = arrive ? held + 2'd1 - 2'(pop[l]) : held - 2'(pop[l]);
    assign rsp_ready[l] = ready_q && port_reset_n[l];
    assign head_bank[l] = head_parity;
    assign channel_busy[l] = head_valid;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        tag_write <= '0;
        tag_read <= '0;
        tag_read_next <= 6'd1;
        head_valid <= 1'b0;
        spare_valid <= 1'b0;
        ready_q <= 1'b0;
      end else begin
        if (send)
          tag_write <= tag_write + 6'd1;
        // the successor is kept in a register, so that the response valid input only picks it
        if (arrive) begin
          tag_read <= tag_read_next;
          tag_read_next <= tag_read_next + 6'd1;
        end
        head_valid <= held_next != 2'd0;
        spare_valid <= held_next == 2'd2;
        ready_q <= held_next != 2'd2;
      end
    end

    always_ff @(posedge clk) begin
      if (pop[l] && spare_valid) begin
        head_data[l] <= spare_data;
        head_parity <= spare_parity;
        for (int g = 0; g < PHASE_COPIES; g++)
          head_phase[l][g] <= spare_phase[2:0];
        for (int c = 0; c < COLUMNS; c++)
          head_mirror[l][c] <= spare_phase[3];
      end else if (arrive && (pop[l] || !head_valid)) begin
        head_data[l] <= rsp_data[l];
        head_parity <= arriving_tag[2];
        for (int g = 0; g < PHASE_COPIES; g++)
          head_phase[l][g] <= arriving_phase[2:0];
        for (int c = 0; c < COLUMNS; c++)
          head_mirror[l][c] <= arriving_phase[3];
      end
      if (arrive && (spare_valid || (head_valid && !pop[l]))) begin
        spare_data <= rsp_data[l];
        spare_parity <= arriving_tag[2];
        spare_phase <= arriving_phase;
      end
    end

    assign pop[l] = head_valid && writable[l][head_parity];
  end

  // Vertical stepper: list 0 and list 1 of each row in turn, the list an uni-predicted strip lacks
  // passing in one cycle. A dropped strip takes no more steps and is released once the rows asked for
  // have been written.
  logic [6:0] step;
  logic [5:0] step_row;
  logic [6:0] current_rows;
  logic       current_dropped;
  logic [1:0] current_written;

  assign current_rows = rows_of(current.size);
  assign current_dropped = slot_dropped[head[1:0]];
  assign step_list = step[0];
  assign step_row = step[6:1];
  assign step_uses = current.uses[step_list];
  assign step_take = count != 3'd0 && !current_dropped
                     && (!step_uses || written[step_list][head[0]] == 7'(step_row) + 7'd8);

  always_comb begin
    for (int l = 0; l < 2; l++)
      current_written[l] = !current.uses[l] || passed[head[1:0]][l]
                           || written[l][head[0]] == current_rows + 7'd7;
  end

  assign release_strip = (step_take && step == 7'({current_rows, 1'b0} - 8'd1))
                         || (count != 3'd0 && current_dropped && current_written == 2'b11);

  always_ff @(posedge clk) begin
    if (!reset_n)
      step <= '0;
    else if (release_strip)
      step <= '0;
    else if (step_take)
      step <= step + 7'd1;
  end

  // Row tags, one per list 1 step
  always_ff @(posedge clk) begin
    if (!reset_n)
      row_valid <= 1'b0;
    else
      row_valid <= step_take && step_list;
  end

  always_ff @(posedge clk) begin
    row_size <= current.size;
    row_merge_idx <= current.merge_idx;
    row_first <= current.first_strip && step_row == 6'd0;
    row_last <= current.last_strip && 7'(step_row) == current_rows - 7'd1;
    row_first_candidate <= current.first_candidate;
    row_src_addr <= current.src_base + {step_row, 2'd0};
    row_src_offset <= current.src_offset;
    row_width <= current.width;
  end

  // a bank is released only once all its rows have been written
  for (genvar l = 0; l < 2; l++) begin : g_checks
    released_when_written : assert property (@(posedge clk) !(release_strip && !current_written[l]));
  end

  // Column clock, on while strips are queued or rows are in the columns
  logic [2:0] drain;
  logic       column_clock_enable;
  logic       column_clk;

  always_ff @(posedge clk) begin
    if (!reset_n)
      drain <= '0;
    else if (step_take || pop != 2'b00)
      drain <= 3'd7;
    else if (drain != 3'd0)
      drain <= drain - 3'd1;
  end

  assign column_clock_enable = !reset_n || count != 3'd0 || channel_busy != 2'b00 || drain != 3'd0;

  mce_clock_gate u_column_clock_gate (
    .clk         (clk),
    .enable      (column_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (column_clk)
  );

  // Step command, registered once for every column. A row reaches its bank three cycles after it
  // leaves the response register, so the step that waits for it can follow a cycle later.
  logic       v_list;
  logic       v_bank;
  logic [1:0] v_frac;
  logic [1:0] v_pred;
  logic       v_full_x;

  always_ff @(posedge clk) begin
    v_list <= step_take ? step_list : 1'b1;
    v_bank <= head[0];
    v_frac <= current.frac_y[step_list];
    v_pred <= current.uses;
    v_full_x <= current.frac_x[step_list] == 2'd0;
  end

  // Columns; column c takes response bytes c to c+7
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    mce_column u_column (
      .clk      (column_clk),
      .h_valid  (pop),
      .h_bank   (head_bank),
      .h_phase  ({head_mirror[1][c], head_phase[1][c / PHASE_GROUP], head_mirror[0][c],
                  head_phase[0][c / PHASE_GROUP]}),
      .h_pixels ({head_data[1][8*c +: 64], head_data[0][8*c +: 64]}),
      .v_list   (v_list),
      .v_bank   (v_bank),
      .v_frac   (v_frac),
      .v_pred   (v_pred),
      .v_full_x (v_full_x),
      .pred     (pred[8*c +: 8])
    );
  end

endmodule
