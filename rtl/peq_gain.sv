// RLS gain unit
module peq_gain #(
  parameter int LANES = 12
) (
  input  logic                clk,
  input  logic                rst_n,

  // capture buffers
  input  logic [1:0]          cap_full,
  input  logic [9:0]          cap_length_0,
  input  logic [9:0]          cap_length_1,
  input  logic [8:0]          cap_sid_0,
  input  logic [8:0]          cap_sid_1,
  input  logic [2:0]          cap_chan_0,
  input  logic [2:0]          cap_chan_1,
  input  logic [3:0]          cap_lambda_0,
  input  logic [3:0]          cap_lambda_1,
  input  logic [3:0]          cap_pshift_0,
  input  logic [3:0]          cap_pshift_1,
  input  logic                cap_truncated_0,
  input  logic                cap_truncated_1,
  output logic                gain_read,
  output logic                gain_read_buffer,
  output logic [8:0]          gain_read_address,
  input  logic [31:0]         cap_read_data,
  output logic [1:0]          gain_free,

  // record to the sequencer
  output logic                rec_valid,
  input  logic                seq_rec_ready,
  output logic [31:0]         rec_data,
  output logic                rec_last,
  output logic [8:0]          rec_sid,
  output logic [2:0]          rec_chan,
  output logic [9:0]          rec_length,
  output logic [7:0]          rec_status,

  // status
  output logic                gain_busy,

  // broadcast to the lanes
  output logic                gain_filter_start,
  output logic                gain_unity,
  output logic [31:0]         gain_element,
  output logic [2:0]          gain_step,
  output logic                gain_scale_valid,
  output logic [15:0]         gain_zm,
  output logic [3:0]          gain_ze,
  output logic                gain_qmax_valid,
  output logic [15:0]         gain_qmax,
  output logic [3:0]          gain_lambda_m,
  output logic [3:0]          gain_pshift,

  // reduction from the lanes, lane i in slice i
  input  logic [LANES-1:0]    lane_partial_valid,
  input  logic [LANES*44-1:0] lane_partial,
  input  logic [LANES*23-1:0] lane_tmax,
  input  logic [LANES-1:0]    lane_q_valid,
  input  logic [LANES*32-1:0] lane_q,
  input  logic [LANES-1:0]    lane_step_valid,
  input  logic [LANES*3-1:0]  lane_step
);

  localparam int ROWS = 24 / LANES;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int ELEMENTS = 24 * ROWS;
  localparam int GROUPS = (LANES + 3) / 4;
  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [7:0] STATUS_DEGENERATE = 8'h08;
  localparam logic [7:0] STATUS_TRUNCATED = 8'h10;

  // control the burst
  typedef enum logic [1:0] {
    IDLE,
    PREFILL,
    RUN,
    RECORD
  } state_t;

  state_t      state;
  logic        buffer;
  logic [9:0]  length;
  logic [8:0]  sid;
  logic [2:0]  chan;
  logic [3:0]  lambda_m;
  logic [3:0]  pshift;
  logic        truncated;
  logic        degenerate_seen;
  logic        accept;
  logic        launch;
  logic        finish;
  logic        record_done;
  logic [8:0]  symbol;
  logic        symbol_degenerate;
  logic        symbol_degenerate_set;
  logic        unity_next;

  assign accept = state == IDLE && cap_full[buffer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      buffer <= 1'b0;
      gain_free <= '0;
      degenerate_seen <= 1'b0;
    end else begin
      gain_free <= '0;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= PREFILL;
            degenerate_seen <= 1'b0;
          end
        end
        PREFILL: begin
          if (launch) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (finish) begin
            state <= RECORD;
            gain_free[buffer] <= 1'b1;
          end
          if (symbol_degenerate_set) begin
            degenerate_seen <= 1'b1;
          end
        end
        RECORD: begin
          if (record_done) begin
            state <= IDLE;
            buffer <= ~buffer;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // latch the burst header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= '0;
      sid <= '0;
      chan <= '0;
      lambda_m <= 4'd6;
      pshift <= '0;
      truncated <= 1'b0;
    end else if (accept) begin
      length <= buffer ? cap_length_1 : cap_length_0;
      sid <= buffer ? cap_sid_1 : cap_sid_0;
      chan <= buffer ? cap_chan_1 : cap_chan_0;
      lambda_m <= buffer ? cap_lambda_1 : cap_lambda_0;
      pshift <= buffer ? cap_pshift_1 : cap_pshift_0;
      truncated <= buffer ? cap_truncated_1 : cap_truncated_0;
    end
  end

  // look up LAMBDA_m
  logic [23:0] lambda_value;
  logic [23:0] lambda_term;

  always_comb begin
    case (lambda_m)
      4'd4: lambda_value = 24'd7895160;
      4'd5: lambda_value = 24'd8134408;
      4'd6: lambda_value = 24'd8259552;
      4'd7: lambda_value = 24'd8323580;
      4'd8: lambda_value = 24'd8355968;
      4'd9: lambda_value = 24'd8372256;
      default: lambda_value = 24'd8380424;
    endcase
  end

  always_ff @(posedge clk) begin
    lambda_term <= lambda_value;
  end

  // fetch rx and ref
  // The prefill feeds rx[7] down to rx[0] and then zeros into the tail of the
  // regressor ring. Each symbol fetches rx[n + 8] ahead and ref[n + 1] after
  // its a priori error is formed. Indices past the burst give zero, unread.
  localparam logic [2:0] FETCH_NONE = 3'd0;
  localparam logic [2:0] FETCH_RING = 3'd1;
  localparam logic [2:0] FETCH_RING_ZERO = 3'd2;
  localparam logic [2:0] FETCH_NEXT = 3'd3;
  localparam logic [2:0] FETCH_NEXT_ZERO = 3'd4;
  localparam logic [2:0] FETCH_REF = 3'd5;

  logic       fetch_next_start;
  logic       fetch_ref_start;
  logic [4:0] fetch_ring_count;
  logic       fetch_next_pending;
  logic       fetch_ref_pending;
  logic [9:0] fetch_ring_address;
  logic [9:0] fetch_next_address;
  logic [9:0] fetch_ref_address;
  logic [2:0] fetch_kind;
  logic [9:0] fetch_address;
  logic [2:0] fetch_kind1;
  logic [2:0] fetch_kind2;
  logic [2:0] fetch_kind3;
  logic       fetch_busy;

  assign fetch_ring_address = 10'(fetch_ring_count) - 10'd17;

  always_comb begin
    fetch_kind = FETCH_NONE;
    fetch_address = fetch_ring_address;
    if (fetch_ring_count != 5'd0) begin
      fetch_kind = (fetch_ring_count >= 5'd17 && fetch_ring_address < length) ? FETCH_RING : FETCH_RING_ZERO;
    end else if (fetch_next_pending) begin
      fetch_kind = (fetch_next_address < length) ? FETCH_NEXT : FETCH_NEXT_ZERO;
      fetch_address = fetch_next_address;
    end else if (fetch_ref_pending) begin
      fetch_kind = (fetch_ref_address < length) ? FETCH_REF : FETCH_NONE;
      fetch_address = fetch_ref_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ring_count <= '0;
      fetch_next_pending <= 1'b0;
      fetch_ref_pending <= 1'b0;
      fetch_kind1 <= FETCH_NONE;
      fetch_kind2 <= FETCH_NONE;
      fetch_kind3 <= FETCH_NONE;
      gain_read <= 1'b0;
    end else begin
      fetch_kind1 <= fetch_kind;
      fetch_kind2 <= fetch_kind1;
      fetch_kind3 <= fetch_kind2;
      gain_read <= fetch_kind == FETCH_RING || fetch_kind == FETCH_NEXT || fetch_kind == FETCH_REF;
      if (accept) begin
        fetch_ring_count <= 5'd24;
      end else if (fetch_ring_count != 5'd0) begin
        fetch_ring_count <= fetch_ring_count - 5'd1;
      end
      if (fetch_next_start) begin
        fetch_next_pending <= 1'b1;
      end else if (fetch_ring_count == 5'd0) begin
        fetch_next_pending <= 1'b0;
      end
      if (accept || fetch_ref_start) begin
        fetch_ref_pending <= 1'b1;
      end else if (fetch_ring_count == 5'd0 && !fetch_next_pending) begin
        fetch_ref_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_read_buffer <= 1'b0;
      gain_read_address <= '0;
    end else begin
      gain_read_buffer <= buffer;
      gain_read_address <= fetch_address[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fetch_ref_address <= '0;
    end else if (fetch_ref_start) begin
      fetch_ref_address <= 10'(symbol) + 10'd1;
    end
    if (fetch_next_start) begin
      fetch_next_address <= 10'(symbol) + 10'd8;
    end
  end

  assign fetch_busy = fetch_ring_count != 5'd0 || fetch_next_pending || fetch_ref_pending
                      || fetch_kind1 != FETCH_NONE || fetch_kind2 != FETCH_NONE || fetch_kind3 != FETCH_NONE;

  // launch each symbol
  // The next filter start reaches the lanes just as their update reads end.
  logic       update_timer_active;
  logic [7:0] update_timer;
  logic       symbol_end;

  assign symbol_end = update_timer_active && update_timer == 8'(ELEMENTS - 3);
  assign launch = (state == PREFILL && !fetch_busy) || (state == RUN && symbol_end && 10'(symbol) + 10'd1 < length);
  assign finish = state == RUN && symbol_end && 10'(symbol) + 10'd1 >= length;
  assign unity_next = state == PREFILL || symbol_degenerate;

  always_ff @(posedge clk) begin
    if (launch) begin
      symbol <= (state == PREFILL) ? 9'd0 : symbol + 9'd1;
    end
  end

  // count the pass elements
  logic                 filter_active;
  logic                 update_active;
  logic                 q_first;
  logic [ROW_BITS-1:0]  element_pass;
  logic [4:0]           element_column;
  logic [LANE_BITS-1:0] element_lane;
  logic                 element_last;
  logic                 error_now;

  assign element_last = element_column == 5'd23 && element_pass == ROW_BITS'(ROWS - 1);
  assign error_now = filter_active && element_pass == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_filter_start <= 1'b0;
      filter_active <= 1'b0;
      update_active <= 1'b0;
      element_pass <= '0;
      element_column <= '0;
      element_lane <= '0;
      fetch_next_start <= 1'b0;
      fetch_ref_start <= 1'b0;
    end else begin
      gain_filter_start <= launch;
      fetch_next_start <= gain_filter_start;
      fetch_ref_start <= filter_active && element_last;
      filter_active <= gain_filter_start || (filter_active && !element_last);
      update_active <= q_first || (update_active && !element_last);
      if (filter_active || update_active || q_first) begin
        element_lane <= (element_lane == LANE_BITS'(LANES - 1)) ? '0 : element_lane + 1'b1;
        if (element_last) begin
          element_column <= '0;
          element_pass <= '0;
        end else if (element_column == 5'd23) begin
          element_column <= '0;
          element_pass <= element_pass + 1'b1;
        end else begin
          element_column <= element_column + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_unity <= 1'b0;
    end else if (launch) begin
      gain_unity <= unity_next;
    end
  end

  // mark the first update pass
  logic       update_first_pass;
  logic [4:0] update_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_first_pass <= 1'b0;
      update_column <= '0;
    end else begin
      update_first_pass <= (update_active || q_first) && element_pass == '0;
      update_column <= element_column;
    end
  end

  // register the lane words
  // One word a lane carries the partial, then Tmax, then the Q_r and d_r streams.
  logic [LANES-1:0]   partial_in_valid;
  logic [LANES-1:0]   q_in_valid;
  logic [LANES-1:0]   step_in_valid;
  logic               tmax_in_valid;
  logic [43:0]        lane_word [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_in_valid <= '0;
      q_in_valid <= '0;
      step_in_valid <= '0;
      tmax_in_valid <= 1'b0;
    end else begin
      partial_in_valid <= lane_partial_valid;
      q_in_valid <= lane_q_valid;
      step_in_valid <= lane_step_valid;
      tmax_in_valid <= &partial_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (lane_partial_valid[i]) begin
        lane_word[i] <= lane_partial[i * 44 +: 44];
      end else if (partial_in_valid[i]) begin
        lane_word[i] <= 44'(lane_tmax[i * 23 +: 23]);
      end else begin
        lane_word[i] <= 44'({lane_step[i * 3 +: 3], lane_q[i * 32 +: 32]});
      end
    end
  end

  // pad the lane words for the lane counters
  // The counters wrap at the last lane, so the padding is never read.
  logic [43:0]        lane_word_read [2 ** LANE_BITS];

  for (genvar i = 0; i < 2 ** LANE_BITS; i++) begin : gen_word_read
    if (i < LANES) begin : gen_lane
      assign lane_word_read[i] = lane_word[i];
    end else begin : gen_pad
      assign lane_word_read[i] = '0;
    end
  end

  assign q_first = &q_in_valid;

  // rotate the regressor ring
  // The head holds u_j during column j of a filter pass.
  // The last pass rotates 23 times and loads rx[n + 8] into the head, which
  // shifts the regressor by one symbol.
  logic [15:0] u_ring [24];
  logic [15:0] rx_next;
  logic [15:0] ring_input;
  logic signed [7:0] ref_i;
  logic signed [7:0] ref_q;

  assign ring_input = (fetch_kind3 == FETCH_RING) ? cap_read_data[15:0] : 16'd0;

  always_ff @(posedge clk) begin
    if (fetch_kind3 == FETCH_RING || fetch_kind3 == FETCH_RING_ZERO) begin
      for (int j = 0; j < 23; j++) begin
        u_ring[j] <= u_ring[j + 1];
      end
      u_ring[23] <= ring_input;
    end else if (filter_active && element_last) begin
      u_ring[0] <= rx_next;
    end else if (filter_active) begin
      for (int j = 0; j < 23; j++) begin
        u_ring[j] <= u_ring[j + 1];
      end
      u_ring[23] <= u_ring[0];
    end
    if (fetch_kind3 == FETCH_NEXT || fetch_kind3 == FETCH_NEXT_ZERO) begin
      rx_next <= (fetch_kind3 == FETCH_NEXT) ? cap_read_data[15:0] : 16'd0;
    end
    if (fetch_kind3 == FETCH_REF) begin
      ref_i <= cap_read_data[23:16];
      ref_q <= cap_read_data[31:24];
    end
  end

  // update the row shifts
  logic [3:0]           shift [24];
  logic                 step_first;
  logic                 step_active;
  logic                 step_now;
  logic [4:0]           step_column;
  logic [4:0]           step_column_now;
  logic [LANE_BITS-1:0] step_lane;
  logic [LANE_BITS-1:0] step_lane_now;
  logic [ROW_BITS-1:0]  step_pass;
  logic signed [2:0]    step_value;

  assign step_first = &step_in_valid;
  assign step_now = step_first || step_active;
  assign step_column_now = step_first ? 5'd0 : step_column;
  assign step_lane_now = step_first ? '0 : step_lane;
  assign step_value = lane_word_read[step_lane_now][34:32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      step_column <= '0;
      step_lane <= '0;
      step_pass <= '0;
    end else if (step_now) begin
      step_lane <= (step_lane_now == LANE_BITS'(LANES - 1)) ? '0 : step_lane_now + 1'b1;
      step_column <= (step_column_now == 5'd23) ? 5'd0 : step_column_now + 5'd1;
      if (step_first) begin
        step_pass <= '0;
        step_active <= 1'b1;
      end else if (step_column == 5'd23) begin
        step_pass <= step_pass + 1'b1;
        step_active <= step_pass != ROW_BITS'(ROWS - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 24; j++) begin
      if (launch && unity_next) begin
        shift[j] <= pshift;
      end else if (step_now && (step_first || step_pass == '0) && step_column_now == 5'(j)) begin
        shift[j] <= 4'(5'(shift[j]) + 5'(step_value));
      end
    end
  end

  // pad the row shifts for the column counters
  // The counters wrap at column 23, so the padding is never read.
  logic [3:0]           shift_read [32];

  for (genvar j = 0; j < 32; j++) begin : gen_shift_read
    if (j < 24) begin : gen_column
      assign shift_read[j] = shift[j];
    end else begin : gen_pad
      assign shift_read[j] = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_step <= '0;
    end else if (step_now) begin
      gain_step <= step_value;
    end
  end

  // broadcast V_j or conj(Q_j)
  logic signed [15:0] v_i;
  logic signed [15:0] v_q;
  logic signed [15:0] stream_q_i;
  logic signed [15:0] stream_q_q;

  assign v_i = $signed({u_ring[0][7:0], 8'd0}) >>> shift_read[element_column];
  assign v_q = $signed({u_ring[0][15:8], 8'd0}) >>> shift_read[element_column];
  assign stream_q_i = lane_word_read[element_lane][15:0];
  assign stream_q_q = lane_word_read[element_lane][31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_element <= '0;
    end else if (filter_active) begin
      gain_element <= {v_q, v_i};
    end else if (update_active || q_first) begin
      gain_element <= {16'(-stream_q_q), stream_q_i};
    end
  end

  // time the update pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_timer_active <= 1'b0;
      update_timer <= '0;
    end else if (q_first) begin
      update_timer_active <= 1'b1;
      update_timer <= '0;
    end else if (symbol_end) begin
      update_timer_active <= 1'b0;
    end else if (update_timer_active) begin
      update_timer <= update_timer + 8'd1;
    end
  end

  // reduce the partials and Tmax
  logic signed [45:0] group_sum_next [GROUPS];
  logic [22:0]        group_max_next [GROUPS];
  logic signed [45:0] group_sum [GROUPS];
  logic [22:0]        group_max [GROUPS];
  logic               group_valid;
  logic               group_max_valid;

  // compare Tmax in pairs
  logic [22:0] lane_peak [4 * GROUPS];
  logic [22:0] pair_peak [2 * GROUPS];

  always_comb begin
    for (int i = 0; i < 4 * GROUPS; i++) begin
      lane_peak[i] = (i < LANES) ? lane_word[i % LANES][22:0] : 23'd0;
    end
    for (int h = 0; h < 2 * GROUPS; h++) begin
      pair_peak[h] = (lane_peak[2 * h] > lane_peak[2 * h + 1]) ? lane_peak[2 * h] : lane_peak[2 * h + 1];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_sum_next[g] = '0;
      for (int i = 4 * g; i < 4 * g + 4 && i < LANES; i++) begin
        group_sum_next[g] = group_sum_next[g] + 46'($signed(lane_word[i]));
      end
      group_max_next[g] = (pair_peak[2 * g] > pair_peak[2 * g + 1]) ? pair_peak[2 * g] : pair_peak[2 * g + 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_max_valid <= 1'b0;
    end else begin
      group_valid <= &partial_in_valid;
      group_max_valid <= tmax_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] <= group_sum_next[g];
      group_max[g] <= group_max_next[g];
    end
  end

  // form alpha and flag degeneracy
  logic signed [46:0] partial_total;
  logic signed [46:0] alpha_half;
  logic [22:0]        tmax_total;
  logic [47:0]        alpha;
  logic               alpha_valid;
  logic [22:0]        tmax;

  always_comb begin
    partial_total = '0;
    tmax_total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      partial_total = partial_total + 47'(group_sum[g]);
      if (group_max[g] > tmax_total) begin
        tmax_total = group_max[g];
      end
    end
    alpha_half = partial_total + 47'(lambda_term);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_valid <= 1'b0;
      symbol_degenerate_set <= 1'b0;
      symbol_degenerate <= 1'b0;
    end else begin
      alpha_valid <= group_valid;
      symbol_degenerate_set <= group_valid && partial_total <= 47'sd0;
      if (group_valid) begin
        symbol_degenerate <= partial_total <= 47'sd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      alpha <= {alpha_half, 1'b0};
    end
    if (group_max_valid) begin
      tmax <= tmax_total;
    end
  end

  // take alpha^-1/2
  peq_rsqrt u_rsqrt (
    .clk         (clk),
    .rst_n       (rst_n),
    .alpha_valid (alpha_valid),
    .alpha       (alpha),
    .zm_valid    (gain_scale_valid),
    .zm          (gain_zm),
    .ze          (gain_ze)
  );

  // share the complex multiplier
  // It forms the a priori error, Qmax, C and the tap steps in turn.
  localparam logic [2:0] MAC_NONE = 3'd0;
  localparam logic [2:0] MAC_ERROR = 3'd1;
  localparam logic [2:0] MAC_QMAX = 3'd2;
  localparam logic [2:0] MAC_C = 3'd3;
  localparam logic [2:0] MAC_WEIGHT = 3'd4;

  logic [31:0]        h_ring [24];
  logic               weight_now;
  logic               c_now;
  logic [2:0]         mac_mode;
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;
  logic signed [17:0] c_i;
  logic signed [17:0] c_q;
  logic signed [15:0] mac_a_i;
  logic signed [15:0] mac_a_q;
  logic signed [17:0] mac_b_i;
  logic signed [17:0] mac_b_q;

  assign weight_now = update_first_pass;

  always_comb begin
    if (error_now) begin
      mac_mode = MAC_ERROR;
    end else if (weight_now) begin
      mac_mode = MAC_WEIGHT;
    end else if (gain_scale_valid) begin
      mac_mode = MAC_QMAX;
    end else if (c_now) begin
      mac_mode = MAC_C;
    end else begin
      mac_mode = MAC_NONE;
    end
  end

  always_comb begin
    case (mac_mode)
      MAC_ERROR: begin
        mac_a_i = 16'($signed(u_ring[0][7:0]));
        mac_a_q = 16'($signed(u_ring[0][15:8]));
        mac_b_i = 18'($signed(h_ring[0][15:0]));
        mac_b_q = 18'($signed(h_ring[0][31:16]));
      end
      MAC_WEIGHT: begin
        mac_a_i = gain_element[15:0];
        mac_a_q = gain_element[31:16];
        mac_b_i = c_i;
        mac_b_q = c_q;
      end
      MAC_QMAX: begin
        mac_a_i = 16'(tmax[22:8]);
        mac_a_q = 16'(tmax[7:0]);
        mac_b_i = 18'({1'b0, gain_zm});
        mac_b_q = 18'({1'b0, gain_zm});
      end
      default: begin
        mac_a_i = error_i;
        mac_a_q = error_q;
        mac_b_i = 18'({1'b0, gain_zm});
        mac_b_q = '0;
      end
    endcase
  end

  logic signed [33:0] mac_ii;
  logic signed [33:0] mac_qq;
  logic signed [33:0] mac_iq;
  logic signed [33:0] mac_qi;
  logic [2:0]         mac1_mode;
  logic [4:0]         mac1_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac1_mode <= MAC_NONE;
      c_now <= 1'b0;
    end else begin
      mac1_mode <= mac_mode;
      c_now <= gain_scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    mac_ii <= mac_a_i * mac_b_i;
    mac_qq <= mac_a_q * mac_b_q;
    mac_iq <= mac_a_i * mac_b_q;
    mac_qi <= mac_a_q * mac_b_i;
    mac1_column <= (mac_mode == MAC_WEIGHT) ? update_column : element_column;
  end

  // round conj(C)
  logic signed [33:0] c_round_i;
  logic signed [33:0] c_round_q;

  assign c_round_i = (mac_ii + (mac_ii[33] ? 34'sd16383 : 34'sd16384)) >>> 15;
  assign c_round_q = (mac_qi + (mac_qi[33] ? 34'sd16383 : 34'sd16384)) >>> 15;

  always_ff @(posedge clk) begin
    if (mac1_mode == MAC_C) begin
      c_i <= c_round_i[17:0];
      c_q <= c_round_q[17:0];
    end
  end

  // sum the products
  logic signed [40:0] mac_sum_i;
  logic signed [34:0] mac_sum_q;
  logic [2:0]         mac2_mode;
  logic [4:0]         mac2_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac2_mode <= MAC_NONE;
    end else begin
      mac2_mode <= mac1_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (mac1_mode == MAC_QMAX) begin
      mac_sum_i <= (41'(mac_ii) <<< 8) + 41'(mac_qq);
    end else begin
      mac_sum_i <= 41'(mac_ii) - 41'(mac_qq);
    end
    mac_sum_q <= 35'(mac_iq) + 35'(mac_qi);
    mac2_column <= mac1_column;
  end

  // accumulate S and form X
  logic signed [34:0] error_sum_i;
  logic signed [34:0] error_sum_q;
  logic               error_sum_last;
  logic signed [34:0] error_diff_i;
  logic signed [34:0] error_diff_q;
  logic signed [34:0] error_round_i;
  logic signed [34:0] error_round_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sum_last <= 1'b0;
    end else begin
      error_sum_last <= mac2_mode == MAC_ERROR && mac2_column == 5'd23;
    end
  end

  always_ff @(posedge clk) begin
    if (mac2_mode == MAC_ERROR) begin
      error_sum_i <= (mac2_column == 5'd0 ? 35'sd0 : error_sum_i) + 35'(mac_sum_i);
      error_sum_q <= (mac2_column == 5'd0 ? 35'sd0 : error_sum_q) + mac_sum_q;
    end
  end

  assign error_diff_i = (35'(ref_i) <<< 14) - error_sum_i;
  assign error_diff_q = (35'(ref_q) <<< 14) - error_sum_q;
  assign error_round_i = (error_diff_i + (error_diff_i[34] ? 35'sd63 : 35'sd64)) >>> 7;
  assign error_round_q = (error_diff_q + (error_diff_q[34] ? 35'sd63 : 35'sd64)) >>> 7;

  always_ff @(posedge clk) begin
    if (error_sum_last) begin
      error_i <= (error_round_i > 35'sd32767) ? 16'sd32767 : ((error_round_i < -35'sd32767) ? -16'sd32767 : error_round_i[15:0]);
      error_q <= (error_round_q > 35'sd32767) ? 16'sd32767 : ((error_round_q < -35'sd32767) ? -16'sd32767 : error_round_q[15:0]);
    end
  end

  // round the tap step or Qmax
  // rnd(x, k) = ((x >> (k - 1)) - borrow + 1) >> 1, where the borrow is set
  // for a negative x whose k - 1 low bits are all zero.
  logic [5:0]         step_shift;
  logic [39:0]        step_low_mask;
  logic               step_borrow_i;
  logic               step_borrow_q;
  logic signed [31:0] step_top_i;
  logic signed [31:0] step_top_q;
  logic signed [31:0] weight_step_i;
  logic signed [31:0] weight_step_q;
  logic [2:0]         mac3_mode;

  assign step_shift = (mac2_mode == MAC_QMAX) ? 6'(6'sd16 + 6'(signed'(gain_ze)))
                                              : 6'(6'sd13 + 6'(signed'(gain_ze)) + 6'(shift_read[mac2_column]));
  assign step_low_mask = ~(40'hff_ffff_ffff << step_shift);
  assign step_borrow_i = mac_sum_i[40] && (mac_sum_i[39:0] & step_low_mask) == 40'd0;
  assign step_borrow_q = mac_sum_q[34] && (40'($signed(mac_sum_q)) & step_low_mask) == 40'd0;
  assign step_top_i = 32'(mac_sum_i >>> step_shift);
  assign step_top_q = 32'(mac_sum_q >>> step_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac3_mode <= MAC_NONE;
    end else begin
      mac3_mode <= mac2_mode;
    end
  end

  always_ff @(posedge clk) begin
    weight_step_i <= (step_top_i + (step_borrow_i ? 32'sd0 : 32'sd1)) >>> 1;
    weight_step_q <= (step_top_q + (step_borrow_q ? 32'sd0 : 32'sd1)) >>> 1;
  end

  // update h_j and send Qmax
  // The ring keeps h = conj(W), the response that the record carries, so the
  // a priori error, the update and the record need no negation.
  logic signed [31:0] tap_new_i;
  logic signed [31:0] tap_new_q;
  logic signed [15:0] tap_sat_i;
  logic signed [15:0] tap_sat_q;
  logic               record_rotate;

  assign tap_new_i = 32'($signed(h_ring[0][15:0])) + weight_step_i;
  assign tap_new_q = 32'($signed(h_ring[0][31:16])) + weight_step_q;
  assign tap_sat_i = (tap_new_i > 32'sd32767) ? 16'sd32767 : ((tap_new_i < -32'sd32767) ? -16'sd32767 : tap_new_i[15:0]);
  assign tap_sat_q = (tap_new_q > 32'sd32767) ? 16'sd32767 : ((tap_new_q < -32'sd32767) ? -16'sd32767 : tap_new_q[15:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_qmax_valid <= 1'b0;
      gain_qmax <= '0;
    end else begin
      gain_qmax_valid <= mac3_mode == MAC_QMAX;
      if (mac3_mode == MAC_QMAX) begin
        gain_qmax <= (weight_step_i > 32'sd32767) ? 16'd32767 : weight_step_i[15:0];
      end
    end
  end

  // rotate the tap ring
  // A record rotates zeros in, so the ring is clear for the next burst.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 24; j++) begin
        h_ring[j] <= '0;
      end
    end else if (mac_mode == MAC_ERROR || mac3_mode == MAC_WEIGHT || record_rotate) begin
      for (int j = 0; j < 23; j++) begin
        h_ring[j] <= h_ring[j + 1];
      end
      if (record_rotate) begin
        h_ring[23] <= '0;
      end else if (mac3_mode == MAC_WEIGHT && !symbol_degenerate) begin
        h_ring[23] <= {tap_sat_q, tap_sat_i};
      end else begin
        h_ring[23] <= h_ring[0];
      end
    end
  end

  // send the record
  logic [4:0] record_beat;

  assign record_rotate = rec_valid && seq_rec_ready;
  assign record_done = rec_valid && seq_rec_ready && rec_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
      record_beat <= '0;
    end else begin
      if (finish) begin
        rec_valid <= 1'b1;
        rec_last <= 1'b0;
        record_beat <= '0;
      end else if (rec_valid && seq_rec_ready) begin
        if (rec_last) begin
          rec_valid <= 1'b0;
          rec_last <= 1'b0;
        end else begin
          record_beat <= record_beat + 5'd1;
          rec_last <= record_beat == 5'd22;
        end
      end
    end
  end

  assign rec_data = h_ring[0];
  assign rec_sid = sid;
  assign rec_chan = chan;
  assign rec_length = length;
  assign rec_status = (degenerate_seen ? STATUS_DEGENERATE : 8'd0) | (truncated ? STATUS_TRUNCATED : 8'd0);
  assign gain_busy = state != IDLE;
  assign gain_lambda_m = lambda_m;
  assign gain_pshift = pshift;

`ifndef SYNTHESIS
  // check the schedule
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(filter_active && (update_active || q_first)))
        else $error("gain: filter and update elements at once");
      assert (!(error_now && weight_now))
        else $error("gain: complex multiplier claimed twice");
      assert (!((error_now || weight_now) && (gain_scale_valid || c_now)))
        else $error("gain: Qmax or C meets a pass");
      assert (!(launch && (mac1_mode != MAC_NONE || mac2_mode != MAC_NONE || mac3_mode != MAC_NONE)))
        else $error("gain: launch before the tap update ended");
      assert (!(launch && state == RUN && (fetch_busy || (step_now && (step_first || step_pass == '0)))))
        else $error("gain: launch before the fetch or the shift update ended");
      assert (!(filter_active && element_last && fetch_kind3 != FETCH_NONE && fetch_next_pending))
        else $error("gain: rx[n + 8] not fetched in time");
      assert (!(finish && (mac3_mode != MAC_NONE)))
        else $error("gain: record before the tap update ended");
    end
  end
`endif

endmodule
