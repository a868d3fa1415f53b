// Datapath testbench: interpolation, cost lanes and source store against a direct model of one CTU
`timescale 1ns/1ps

module tb_datapath #(
  parameter int COLUMNS = 16
);
  import mce_pkg::*;

  localparam int STRIP_BITS = ((64 + COLUMNS - 1) / COLUMNS > 4) ? 3 : 2;
  localparam int LATENCY = 32;
  localparam int LIMIT = 64;
  localparam int PICTURE_WIDTH = 256;
  localparam int PICTURE_HEIGHT = 192;
  localparam int CTU_X = 1;
  localparam int CTU_Y = 1;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  always #1 clk = ~clk;

  // settings from plusargs: +bi (every candidate bi-predicted), +et, +stall (cache stalls), +wrap (one
  // 16x16 CU whose candidates stop early, then 35 candidates that do not, past the wrap of the
  // candidate numbers)
  bit all_bi;
  bit et;
  bit stall;
  bit wrap;
  int seed;

  config_t cfg;

  logic                    job_valid;
  logic                    job_ready;
  logic [1:0]              job_size;
  logic [1:0]              job_cu_x;
  logic [1:0]              job_cu_y;
  logic [STRIP_BITS-1:0]   job_strip;
  logic                    job_first_strip;
  logic                    job_last_strip;
  logic                    job_first_candidate;
  logic [2:0]              job_merge_idx;
  motion_t                 job_motion;

  logic [1:0]              req_valid;
  logic [1:0]              req_ready;
  logic [1:0][13:0]        req_x;
  logic [1:0][13:0]        req_y;
  logic [1:0][2:0]         req_ref;
  logic [1:0]              rsp_valid;
  logic [1:0]              rsp_ready;
  logic [1:0][255:0]       rsp_data;

  logic                    row_valid;
  logic [1:0]              row_size;
  logic [2:0]              row_merge_idx;
  logic                    row_first;
  logic                    row_last;
  logic                    row_first_candidate;
  logic [7:0]              row_src_addr;
  logic [3:0]              row_src_offset;
  logic [4:0]              row_width;
  logic [8*COLUMNS-1:0]    pred;

  logic                    src_valid;
  logic                    src_ready;
  logic [127:0]            src_data;
  logic                    src_ctu_valid;
  logic                    src_rd_en;
  logic [7:0]              src_rd_addr;
  logic [127:0]            src_rd_data;

  logic                    res_valid;
  logic [1:0]              res_size;
  logic [2:0]              res_merge_idx;
  logic [COST_BITS-1:0]    res_cost;
  logic                    res_commit;
  logic                    res_abandoned;

  mce_interp #(.COLUMNS(COLUMNS)) u_interp (
    .clk (clk), .reset_n (reset_n), .port_reset_n ({2{reset_n}}), .scan_mode (1'b0),
    .job_valid (job_valid), .job_ready (job_ready), .job_size (job_size), .job_cu_x (job_cu_x),
    .job_cu_y (job_cu_y), .job_strip (job_strip), .job_first_strip (job_first_strip),
    .job_last_strip (job_last_strip), .job_first_candidate (job_first_candidate),
    .job_merge_idx (job_merge_idx), .job_motion (job_motion),
    .job_ctu_x (7'(CTU_X)), .job_ctu_y (7'(CTU_Y)),
    .res_valid (res_valid), .res_size (res_size), .res_abandoned (res_abandoned),
    .ref0_req_valid (req_valid[0]), .ref0_req_ready (req_ready[0]), .ref0_req_x (req_x[0]),
    .ref0_req_y (req_y[0]), .ref0_req_ref (req_ref[0]), .ref0_rsp_valid (rsp_valid[0]),
    .ref0_rsp_ready (rsp_ready[0]), .ref0_rsp_data (rsp_data[0]),
    .ref1_req_valid (req_valid[1]), .ref1_req_ready (req_ready[1]), .ref1_req_x (req_x[1]),
    .ref1_req_y (req_y[1]), .ref1_req_ref (req_ref[1]), .ref1_rsp_valid (rsp_valid[1]),
    .ref1_rsp_ready (rsp_ready[1]), .ref1_rsp_data (rsp_data[1]),
    .row_valid (row_valid), .row_size (row_size), .row_merge_idx (row_merge_idx),
    .row_first (row_first), .row_last (row_last), .row_first_candidate (row_first_candidate),
    .row_src_addr (row_src_addr), .row_src_offset (row_src_offset), .row_width (row_width),
    .pred (pred)
  );

  mce_cost #(.COLUMNS(COLUMNS)) u_cost (
    .clk (clk), .reset_n (reset_n), .cfg (cfg),
    .row_valid (row_valid), .row_size (row_size), .row_merge_idx (row_merge_idx),
    .row_first (row_first), .row_last (row_last), .row_first_candidate (row_first_candidate),
    .row_src_addr (row_src_addr), .row_src_offset (row_src_offset), .row_width (row_width),
    .pred (pred),
    .src_rd_en (src_rd_en), .src_rd_addr (src_rd_addr), .src_rd_data (src_rd_data),
    .res_valid (res_valid), .res_size (res_size), .res_merge_idx (res_merge_idx),
    .res_cost (res_cost), .res_commit (res_commit), .res_abandoned (res_abandoned)
  );

  mce_source u_source (
    .clk (clk), .reset_n (reset_n), .port_reset_n (reset_n),
    .src_valid (src_valid), .src_ready (src_ready), .src_data (src_data),
    .src_ctu_valid (src_ctu_valid), .src_release (1'b0),
    .rd_en (src_rd_en), .rd_addr (src_rd_addr), .rd_data (src_rd_data)
  );

  // Pictures
  logic [7:0] source [64][64];

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic int reference(input int list, input int index, input int x, input int y);
    logic [31:0] h;
    x = clamp(x, 0, PICTURE_WIDTH - 1);
    y = clamp(y, 0, PICTURE_HEIGHT - 1);
    h = 32'(x) * 32'h9e3779b1 ^ 32'(y) * 32'h85ebca77 ^ 32'(index + 8 * list) * 32'hc2b2ae3d;
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    h = h ^ (h >> 12);
    case (h[9:8])
      2'd0: return 0;
      2'd1: return 255;
      default: return int'(h[7:0]);
    endcase
  endfunction

  int coefficient [4][8] = '{
    '{0, 0, 0, 64, 0, 0, 0, 0},
    '{-1, 4, -10, 58, 17, -5, 1, 0},
    '{-1, 4, -11, 40, 40, -11, 4, -1},
    '{0, 1, -5, 17, 58, -10, 4, -1}
  };

  // Luma sample interpolation of one list at picture position (x, y), clause 8.5.3.3.3.1 for 8 bits
  function automatic int interpolated(input int list, input int index, input int mvx, input int mvy,
                                      input int x, input int y);
    int fx;
    int fy;
    int xi;
    int yi;
    int sum;
    int temp [8];
    fx = mvx & 3;
    fy = mvy & 3;
    xi = x + (mvx >>> 2);
    yi = y + (mvy >>> 2);
    sum = 0;
    if (fx == 0 && fy == 0)
      return reference(list, index, xi, yi) << 6;
    if (fy == 0) begin
      for (int i = 0; i < 8; i++)
        sum += coefficient[fx][i] * reference(list, index, xi + i - 3, yi);
      return sum;
    end
    if (fx == 0) begin
      for (int i = 0; i < 8; i++)
        sum += coefficient[fy][i] * reference(list, index, xi, yi + i - 3);
      return sum;
    end
    for (int j = 0; j < 8; j++) begin
      temp[j] = 0;
      for (int i = 0; i < 8; i++)
        temp[j] += coefficient[fx][i] * reference(list, index, xi + i - 3, yi + j - 3);
    end
    for (int j = 0; j < 8; j++)
      sum += coefficient[fy][j] * temp[j];
    return sum >>> 6;
  endfunction

  // Weighted sample prediction, clause 8.5.3.3.4.2
  function automatic int predicted(input motion_t m, input int x, input int y);
    int p0;
    int p1;
    int value;
    if (m.pred_l0)
      p0 = interpolated(0, m.ref_l0, int'($signed(m.mvx_l0)), int'($signed(m.mvy_l0)), x, y);
    if (m.pred_l1)
      p1 = interpolated(1, m.ref_l1, int'($signed(m.mvx_l1)), int'($signed(m.mvy_l1)), x, y);
    if (m.pred_l0 && m.pred_l1)
      value = (p0 + p1 + 64) >>> 7;
    else
      value = ((m.pred_l0 ? p0 : p1) + 32) >>> 6;
    return clamp(value, 0, 255);
  endfunction

  // Work: candidates per CU, their strips as jobs, and the expected result of each
  typedef struct {
    int      size;
    int      cu_x;
    int      cu_y;
    int      index;
    motion_t motion;
  } candidate_t;

  typedef struct {
    int  merge_idx;
    int  cost;
    bit  commit;
    bit  abandoned;
  } result_t;

  typedef struct packed {
    logic [1:0] size;
    logic [1:0] cu_x;
    logic [1:0] cu_y;
    logic [STRIP_BITS-1:0] strip;
    logic       first_strip;
    logic       last_strip;
    logic       first_candidate;
    logic [2:0] merge_idx;
    motion_t    motion;
  } job_t;

  // One queue each per size; arrays of queues are avoided for the simulators' sake
  // with early termination, the source is the prediction of the 64x64 CU's first candidate, so that
  // the CU's other candidates stop after a row or two
  motion_t matching;
  motion_t cu_motion;
  bit      cu_same;

  job_t    jobs_16 [$];
  job_t    jobs_32 [$];
  job_t    jobs_64 [$];
  job_t    jobs [$];
  result_t expected_16 [$];
  result_t expected_32 [$];
  result_t expected_64 [$];
  int      strips_total = 0;
  int      rows_total = 0;

  function automatic int jobs_left(input int size);
    case (size)
      0: return jobs_16.size();
      1: return jobs_32.size();
      default: return jobs_64.size();
    endcase
  endfunction

  function automatic int results_left(input int size);
    case (size)
      0: return expected_16.size();
      1: return expected_32.size();
      default: return expected_64.size();
    endcase
  endfunction

  function automatic motion_t random_motion(input bit bi);
    motion_t m;
    int mode;
    m = '0;
    mode = bi ? 3 : $urandom_range(1, 3);
    m.pred_l0 = mode[0];
    m.pred_l1 = mode[1];
    if (m.pred_l0) begin
      m.mvx_l0 = ($urandom_range(0, 5) == 0) ? 14'($urandom_range(0, 900)) - 14'd450
                                             : 14'($urandom_range(0, 120)) - 14'd60;
      m.mvy_l0 = 12'($urandom_range(0, 160)) - 12'd80;
      m.ref_l0 = 3'($urandom_range(0, 3));
    end
    if (m.pred_l1) begin
      m.mvx_l1 = 14'($urandom_range(0, 120)) - 14'd60;
      m.mvy_l1 = ($urandom_range(0, 5) == 0) ? 12'($urandom_range(0, 800)) - 12'd400
                                             : 12'($urandom_range(0, 160)) - 12'd80;
      m.ref_l1 = 3'($urandom_range(0, 3));
    end
    return m;
  endfunction

  // One CU: candidates in merge-index order, results by the rules of early termination
  task automatic add_cu(input int size, input int cu_x, input int cu_y, input int count);
    int width;
    int strips;
    int best;
    int lambda;
    motion_t m;
    width = 16 << size;
    strips = (width + COLUMNS - 1) / COLUMNS;
    best = -1;
    lambda = int'(cfg.lambda);
    for (int index = 0; index < count; index++) begin
      int cost;
      int bin_count;
      bit stopped;
      result_t r;
      if (cu_same)
        m = cu_motion;
      else if (size == 2 && index == 0 && et)
        m = matching;
      else
        m = random_motion(all_bi);
      bin_count = index + 1 < 4 ? index + 1 : 4;
      cost = (lambda * bin_count + 8) >> 4;
      stopped = 1'b0;
      for (int strip = 0; strip < strips; strip++) begin
        job_t job;
        job.size = 2'(size);
        job.cu_x = 2'(cu_x);
        job.cu_y = 2'(cu_y);
        job.strip = STRIP_BITS'(strip);
        job.first_strip = strip == 0;
        job.last_strip = strip == strips - 1;
        job.first_candidate = index == 0;
        job.merge_idx = 3'(index);
        job.motion = m;
        case (size)
          0: jobs_16.push_back(job);
          1: jobs_32.push_back(job);
          default: jobs_64.push_back(job);
        endcase
        strips_total++;
        rows_total += width;
        for (int row = 0; row < width && !stopped; row++) begin
          for (int c = 0; c < COLUMNS && strip * COLUMNS + c < width; c++) begin
            int x;
            int y;
            x = cu_x * 16 + strip * COLUMNS + c;
            y = cu_y * 16 + row;
            cost += clamp(predicted(m, CTU_X * 64 + x, CTU_Y * 64 + y) - int'(source[y][x]), 0, 255)
                  + clamp(int'(source[y][x]) - predicted(m, CTU_X * 64 + x, CTU_Y * 64 + y), 0, 255);
          end
          if (et && best >= 0 && cost >= best && !(strip == strips - 1 && row == width - 1))
            stopped = 1'b1;
        end
      end
      r.merge_idx = index;
      r.cost = cost;
      r.abandoned = stopped;
      r.commit = !stopped && (best < 0 || cost < best);
      if (r.commit)
        best = cost;
      case (size)
        0: expected_16.push_back(r);
        1: expected_32.push_back(r);
        default: expected_64.push_back(r);
      endcase
    end
  endtask

  // Reference cache, one model per channel: answers in order after LATENCY cycles
  longint cycle = 0;
  int     errors = 0;

  for (genvar l = 0; l < 2; l++) begin : g_cache
    longint      due [$];
    int          request_x [$];
    int          request_y [$];
    int          request_ref [$];
    int          outstanding = 0;
    bit          waiting = 1'b0;

    always @(posedge clk) begin
      waiting <= rsp_valid[l] && !rsp_ready[l];
      if (!reset_n) begin
        outstanding <= 0;
      end else begin
        if (req_valid[l] && req_ready[l]) begin
          due.push_back(cycle + LATENCY);
          request_x.push_back(int'($signed(req_x[l])));
          request_y.push_back(int'($signed(req_y[l])));
          request_ref.push_back(int'(req_ref[l]));
        end
        if (rsp_valid[l] && rsp_ready[l]) begin
          void'(due.pop_front());
          void'(request_x.pop_front());
          void'(request_y.pop_front());
          void'(request_ref.pop_front());
        end
        outstanding <= outstanding + int'(req_valid[l] && req_ready[l]) - int'(rsp_valid[l] && rsp_ready[l]);
        if (outstanding > LIMIT) begin
          errors++;
          $display("ERROR channel %0d: %0d requests outstanding", l, outstanding);
        end
      end
    end

    always @(negedge clk) begin
      req_ready[l] = !stall || $urandom_range(0, 7) != 0;
      rsp_valid[l] = waiting || (due.size() > 0 && due[0] <= cycle && (!stall || $urandom_range(0, 7) != 0));
      rsp_data[l] = '0;
      if (due.size() > 0)
        for (int i = 0; i < 32; i++)
          rsp_data[l][8*i +: 8] = 8'(reference(l, request_ref[0], request_x[0] + i, request_y[0]));
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Throughput: cycles from the first row to the last, against two cycles a row
  longint first_row_cycle = -1;
  longint last_row_cycle = 0;
  int     rows_seen = 0;

  always @(posedge clk) begin
    if (row_valid) begin
      if (first_row_cycle < 0)
        first_row_cycle = cycle;
      last_row_cycle = cycle;
      rows_seen++;
    end
  end

  // Results against the model
  int results_seen = 0;
  int abandoned_seen = 0;
  int committed_seen = 0;

  // candidates stopped early, whose later strips are not sent, as the control does
  bit stopped_candidate [3][8];
  int strips_not_sent = 0;

  always @(posedge clk) begin
    if (reset_n && res_valid) begin
      result_t r;
      results_seen++;
      abandoned_seen += int'(res_abandoned);
      if (res_abandoned)
        stopped_candidate[res_size][res_merge_idx] = 1'b1;
      committed_seen += int'(res_commit);
      if (results_left(int'(res_size)) == 0) begin
        errors++;
        $display("ERROR unexpected result for size %0d", res_size);
      end else begin
        case (res_size)
          2'd0: r = expected_16.pop_front();
          2'd1: r = expected_32.pop_front();
          default: r = expected_64.pop_front();
        endcase
        if (int'(res_merge_idx) != r.merge_idx || int'(res_cost) != r.cost || res_commit != r.commit
            || res_abandoned != r.abandoned) begin
          errors++;
          if (errors <= 10)
            $display("ERROR size %0d: got index %0d cost %0d commit %0d abandoned %0d, expected %0d %0d %0d %0d",
                     res_size, res_merge_idx, res_cost, res_commit, res_abandoned,
                     r.merge_idx, r.cost, r.commit, r.abandoned);
        end
      end
    end
  end

  initial begin
    int candidates;
    all_bi = $test$plusargs("bi");
    wrap = $test$plusargs("wrap");
    et = $test$plusargs("et") || wrap;
    stall = $test$plusargs("stall");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    cfg = '0;
    cfg.lambda = wrap ? 16'd0 : (et ? 16'($urandom_range(0, 4000)) : 16'd360);
    cfg.et_enable = et;

    matching = random_motion(all_bi);
    for (int y = 0; y < 64; y++)
      for (int x = 0; x < 64; x++)
        if ((et && !wrap) || (wrap && x < 16 && y < 16))
          source[y][x] = 8'(predicted(matching, CTU_X * 64 + x, CTU_Y * 64 + y));
        else
          source[y][x] = 8'($urandom_range(0, 255));

    candidates = 5;
    cu_same = 1'b0;
    if (wrap) begin
      // eight 16x16 CUs, each with one motion for all its candidates
      for (int cu = 0; cu < 8; cu++) begin
        cu_same = 1'b1;
        cu_motion = cu == 0 ? matching : random_motion(all_bi);
        add_cu(0, (cu % 2) + 2 * (cu / 4), (cu / 2) % 2, candidates);
      end
      cu_same = 1'b0;
    end else begin
      // the first quadrant's 16x16 and 32x32 CUs and the 64x64 CU
      for (int cu = 0; cu < 4; cu++)
        add_cu(0, cu % 2, cu / 2, candidates);
      add_cu(1, 0, 0, candidates);
      add_cu(2, 0, 0, candidates);
    end

    // strips of the three sizes interleaved, each size in order
    while (jobs_left(0) + jobs_left(1) + jobs_left(2) > 0) begin
      case ($urandom_range(0, 2))
        0: if (jobs_16.size() > 0) jobs.push_back(jobs_16.pop_front());
        1: if (jobs_32.size() > 0) jobs.push_back(jobs_32.pop_front());
        default: if (jobs_64.size() > 0) jobs.push_back(jobs_64.pop_front());
      endcase
    end

    job_valid = 1'b0;
    src_valid = 1'b0;
    repeat (20) @(negedge clk);
    reset_n = 1'b1;

    // source CTU; ready is a register output, so its value at the falling edge holds at the next rising one
    for (int k = 0; k < 256; k++) begin
      @(negedge clk);
      src_valid = 1'b1;
      for (int i = 0; i < 16; i++)
        src_data[8*i +: 8] = source[k / 4][16 * (k % 4) + i];
      while (!src_ready)
        @(negedge clk);
    end
    @(negedge clk);
    src_valid = 1'b0;
    while (!src_ctu_valid)
      @(posedge clk);

    // jobs back to back
    foreach (jobs[j]) begin
      @(negedge clk);
      if (jobs[j].first_strip) begin
        stopped_candidate[jobs[j].size][jobs[j].merge_idx] = 1'b0;
      end else if (stopped_candidate[jobs[j].size][jobs[j].merge_idx]) begin
        strips_not_sent++;
        job_valid = 1'b0;
        continue;
      end
      job_valid = 1'b1;
      {job_size, job_cu_x, job_cu_y, job_strip, job_first_strip, job_last_strip, job_first_candidate,
       job_merge_idx, job_motion} = jobs[j];
      while (!job_ready)
        @(negedge clk);
    end
    @(negedge clk);
    job_valid = 1'b0;

    repeat (4000) begin
      @(posedge clk);
      if (results_left(0) + results_left(1) + results_left(2) == 0)
        break;
    end
    repeat (10) @(posedge clk);

    $display("FIGURE strips %0d rows %0d of %0d, %0d strips not sent, cycles_first_to_last_row %0d (two a row: %0d)",
             strips_total, rows_seen, rows_total, strips_not_sent, last_row_cycle - first_row_cycle + 1,
             2 * rows_seen);
    if (results_left(0) + results_left(1) + results_left(2) != 0) begin
      errors++;
      $display("ERROR %0d results missing", results_left(0) + results_left(1) + results_left(2));
    end
    if (abandoned_seen > 0 && rows_seen >= rows_total) begin
      errors++;
      $display("ERROR every row ran although %0d candidates stopped early", abandoned_seen);
    end
    if (!et && !stall && last_row_cycle - first_row_cycle + 1 != 2 * rows_seen - 1) begin
      errors++;
      $display("ERROR strips did not run at two cycles a row");
    end
    if (errors == 0 && results_seen > 0)
      $display("PASS datapath: %0d results, %0d new best, %0d stopped early", results_seen, committed_seen,
               abandoned_seen);
    else
      $error("FAIL datapath: %0d errors", errors);
    $finish;
  end

endmodule
