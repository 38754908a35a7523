// RLS lane
module peq_lane #(
  parameter int LANES = 12,
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // broadcast from the gain unit
  input  logic        gain_filter_start,
  input  logic        gain_unity,
  input  logic [31:0] gain_element,
  input  logic [2:0]  gain_step,
  input  logic        gain_scale_valid,
  input  logic [15:0] gain_zm,
  input  logic [3:0]  gain_ze,
  input  logic        gain_qmax_valid,
  input  logic [15:0] gain_qmax,
  input  logic [3:0]  gain_lambda_m,
  input  logic [3:0]  gain_pshift,

  // reduction toward the gain unit
  output logic        lane_partial_valid,
  output logic [43:0] lane_partial,
  output logic [22:0] lane_tmax,
  output logic        lane_q_valid,
  output logic [31:0] lane_q,
  output logic        lane_step_valid,
  output logic [2:0]  lane_step,

  // memory BIST
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_pattern,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int ROWS = 24 / LANES;
  localparam int ROW_BITS = $clog2(ROWS);

  // d_j trails conj(Q_j) by two cycles a row, so an entry waits HOLD stages for it.
  localparam int STEP_LAG = 2 * ROWS;
  localparam int HOLD = STEP_LAG - 4;

  // register the broadcast
  logic               start_in;
  logic               scale_in;
  logic               qmax_in;
  logic               unity_in;
  logic signed [15:0] element_i;
  logic signed [15:0] element_q;
  logic signed [2:0]  step_in;
  logic [15:0]        zm;
  logic signed [3:0]  ze;
  logic [14:0]        qmax;
  logic [3:0]         lambda_m;
  logic [3:0]         pshift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_in <= 1'b0;
      scale_in <= 1'b0;
      qmax_in <= 1'b0;
    end else begin
      start_in <= gain_filter_start;
      scale_in <= gain_scale_valid;
      qmax_in <= gain_qmax_valid;
    end
  end

  always_ff @(posedge clk) begin
    unity_in <= gain_unity;
    element_i <= gain_element[15:0];
    element_q <= gain_element[31:16];
    step_in <= gain_step;
    zm <= gain_zm;
    ze <= gain_ze;
    qmax <= gain_qmax[14:0];
    lambda_m <= gain_lambda_m;
    pshift <= gain_pshift;
  end

  // sequence the reads
  // The update pass starts one cycle after Q_0 leaves the lane, because
  // conj(Q_0) comes back through the gain unit three cycles after it leaves.
  logic                read_active;
  logic                read_update;
  logic                read_unity;
  logic [ROW_BITS-1:0] read_row;
  logic [4:0]          read_column;
  logic                update_go;
  logic                read_enable;
  logic                read_now_update;
  logic                read_now_unity;

  assign read_enable = start_in | update_go | read_active;
  assign read_now_update = read_active ? read_update : update_go;
  assign read_now_unity = start_in ? unity_in : read_unity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_update <= 1'b0;
      read_unity <= 1'b0;
      read_row <= '0;
      read_column <= '0;
    end else begin
      if (start_in) begin
        read_unity <= unity_in;
      end
      if (read_enable) begin
        read_update <= read_now_update;
        if (read_column == 5'd23) begin
          read_column <= '0;
          if (read_row == ROW_BITS'(ROWS - 1)) begin
            read_row <= '0;
            read_active <= 1'b0;
          end else begin
            read_row <= read_row + 1'b1;
            read_active <= 1'b1;
          end
        end else begin
          read_column <= read_column + 5'd1;
          read_active <= 1'b1;
        end
      end
    end
  end

  // store M
  logic [31:0] sram_data;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  peq_sram_2p_256x32 u_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .a_enable     (read_enable),
    .a_write      (1'b0),
    .a_address    (8'({read_row, read_column})),
    .a_write_data (32'd0),
    .a_read_data  (sram_data),
    .b_enable     (write_enable),
    .b_write      (1'b1),
    .b_address    (write_address),
    .b_write_data (write_data),
    .b_read_data  (),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_data    ({32{bist_pattern}}),
    .bist_compare (bist_compare),
    .bist_expect  ({32{bist_expect}}),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // align tags with the read data
  logic                tag1_valid;
  logic                tag1_update;
  logic                tag1_unity;
  logic [ROW_BITS-1:0] tag1_row;
  logic [4:0]          tag1_column;
  logic                st0_valid;
  logic                st0_update;
  logic                st0_unity;
  logic [ROW_BITS-1:0] st0_row;
  logic [4:0]          st0_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      st0_valid <= 1'b0;
    end else begin
      tag1_valid <= read_enable;
      st0_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1_update <= read_now_update;
    tag1_unity <= read_now_unity;
    tag1_row <= read_row;
    tag1_column <= read_column;
    st0_update <= tag1_update;
    st0_unity <= tag1_unity;
    st0_row <= tag1_row;
    st0_column <= tag1_column;
  end

  // substitute the identity when fresh
  logic               st0_own;
  logic signed [15:0] m_i;
  logic signed [15:0] m_q;

  always_comb begin
    st0_own = 1'b0;
    for (int k = 0; k < ROWS; k++) begin
      if (st0_row == ROW_BITS'(k) && st0_column == 5'(INDEX + k * LANES)) begin
        st0_own = 1'b1;
      end
    end
  end

  assign m_i = st0_unity ? (st0_own ? 16'sd16384 : 16'sd0) : sram_data[15:0];
  assign m_q = st0_unity ? 16'sd0 : sram_data[31:16];

  // capture V_r for the partials
  logic signed [15:0] v_row_i [ROWS];
  logic signed [15:0] v_row_q [ROWS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < ROWS; k++) begin
      if (st0_valid && !st0_update && st0_own && st0_row == ROW_BITS'(k)) begin
        v_row_i[k] <= element_i;
        v_row_q[k] <= element_q;
      end
    end
  end

  // multiply M V or Q_r conj(Q_j)
  logic signed [15:0]  q_local_i [ROWS];
  logic signed [15:0]  q_local_q [ROWS];
  logic signed [15:0]  operand_i;
  logic signed [15:0]  operand_q;
  logic [15:0]         m_abs_i;
  logic [15:0]         m_abs_q;
  logic signed [31:0]  product_ii;
  logic signed [31:0]  product_qq;
  logic signed [31:0]  product_iq;
  logic signed [31:0]  product_qi;
  logic [14:0]         m_peak;
  logic                st1_valid;
  logic                st1_update;
  logic [ROW_BITS-1:0] st1_row;
  logic [4:0]          st1_column;
  logic signed [15:0]  st1_m_i;
  logic signed [15:0]  st1_m_q;

  assign operand_i = st0_update ? q_local_i[st0_row] : m_i;
  assign operand_q = st0_update ? q_local_q[st0_row] : m_q;
  assign m_abs_i = m_i[15] ? 16'(-m_i) : 16'(m_i);
  assign m_abs_q = m_q[15] ? 16'(-m_q) : 16'(m_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st1_valid <= 1'b0;
    end else begin
      st1_valid <= st0_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_ii <= operand_i * element_i;
    product_qq <= operand_q * element_q;
    product_iq <= operand_i * element_q;
    product_qi <= operand_q * element_i;
    m_peak <= (m_abs_i > m_abs_q) ? m_abs_i[14:0] : m_abs_q[14:0];
    st1_update <= st0_update;
    st1_row <= st0_row;
    st1_column <= st0_column;
    st1_m_i <= m_i;
    st1_m_q <= m_q;
  end

  // sum the products or form D
  // D = (M << 14) - G shares the adder with the filter sums. An update negates
  // the products, forming x - y as x + ~y + 1.
  logic signed [32:0]  sum_i;
  logic signed [32:0]  sum_q;
  logic signed [32:0]  sum_base_i;
  logic signed [32:0]  sum_base_q;
  logic signed [32:0]  sum_ii;
  logic signed [32:0]  sum_qq;
  logic signed [32:0]  sum_iq;
  logic signed [32:0]  sum_qi;
  logic                st2_valid;
  logic                st2_update;
  logic [ROW_BITS-1:0] st2_row;
  logic [4:0]          st2_column;
  logic [14:0]         peak_run;
  logic [14:0]         peak_next;
  logic [14:0]         row_peak [ROWS];

  assign sum_base_i = st1_update ? (33'(st1_m_i) <<< 14) : 33'sd0;
  assign sum_base_q = st1_update ? (33'(st1_m_q) <<< 14) : 33'sd0;
  assign sum_ii = st1_update ? ~33'(product_ii) : 33'(product_ii);
  assign sum_qq = st1_update ? 33'(product_qq) : ~33'(product_qq);
  assign sum_iq = st1_update ? ~33'(product_iq) : 33'(product_iq);
  assign sum_qi = st1_update ? ~33'(product_qi) : 33'(product_qi);
  assign peak_next = (st1_column == 5'd0 || m_peak > peak_run) ? m_peak : peak_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st2_valid <= 1'b0;
    end else begin
      st2_valid <= st1_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= sum_base_i + sum_ii + sum_qq + 33'sd1;
    sum_q <= sum_base_q + sum_iq + sum_qi + (st1_update ? 33'sd2 : 33'sd0);
    st2_update <= st1_update;
    st2_row <= st1_row;
    st2_column <= st1_column;
    peak_run <= peak_next;
    if (st1_valid && !st1_update && st1_column == 5'd23) begin
      row_peak[st1_row] <= peak_next;
    end
  end

  // accumulate T_r or scale D
  // The filter sums T_r + 4095. The update forms D + ((D - neg) >> m), which is
  // E = D (2^m + 1) shifted down by m, so that its shift by 7, ones'
  // complemented when negative, gives |E| >> (m + 7).
  logic signed [37:0]  wide_i;
  logic signed [37:0]  wide_q;
  logic signed [37:0]  wide_base_i;
  logic signed [37:0]  wide_base_q;
  logic [32:0]         low_mask;
  logic                wide_borrow_i;
  logic                wide_borrow_q;
  logic                st3_valid;
  logic                st3_last;
  logic                st3_update;
  logic                st3_negative_i;
  logic                st3_negative_q;
  logic [ROW_BITS-1:0] st3_row;
  logic [4:0]          st3_column;

  assign low_mask = ~(33'h1_ffff_ffff << lambda_m);
  assign wide_borrow_i = st2_update && sum_i[32] && (33'(sum_i) & low_mask) == 33'd0;
  assign wide_borrow_q = st2_update && sum_q[32] && (33'(sum_q) & low_mask) == 33'd0;

  always_comb begin
    if (st2_update) begin
      wide_base_i = 38'(sum_i) >>> lambda_m;
      wide_base_q = 38'(sum_q) >>> lambda_m;
    end else if (st2_column == 5'd0) begin
      wide_base_i = 38'sd4095;
      wide_base_q = 38'sd4095;
    end else begin
      wide_base_i = wide_i;
      wide_base_q = wide_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st3_valid <= 1'b0;
      st3_last <= 1'b0;
    end else begin
      st3_valid <= st2_valid;
      st3_last <= st2_valid && !st2_update && st2_column == 5'd23;
    end
  end

  always_ff @(posedge clk) begin
    wide_i <= wide_base_i + 38'(sum_i) - (wide_borrow_i ? 38'sd1 : 38'sd0);
    wide_q <= wide_base_q + 38'(sum_q) - (wide_borrow_q ? 38'sd1 : 38'sd0);
    st3_update <= st2_update;
    st3_negative_i <= sum_i[32];
    st3_negative_q <= sum_q[32];
    st3_row <= st2_row;
    st3_column <= st2_column;
  end

  // round T' or shift E
  // rnd(E, k) = sign(E) (((|E| >> (k - 1)) + 1) >> 1), so the steps d_r and
  // d_j only enter at the last shift. A stays below 2^25 because |D| is below
  // 2.5 2^30, which needs no clamp.
  logic                t_carry_i;
  logic                t_carry_q;
  logic signed [23:0]  t_round_i;
  logic signed [23:0]  t_round_q;
  logic [30:0]         entry_wide_i;
  logic [30:0]         entry_wide_q;
  logic signed [23:0]  t_row_i [ROWS];
  logic signed [23:0]  t_row_q [ROWS];
  logic [24:0]         entry_i;
  logic [24:0]         entry_q;
  logic                entry_negative_i;
  logic                entry_negative_q;
  logic                st4_update;
  logic [ROW_BITS-1:0] st4_row;
  logic [4:0]          st4_column;

  assign t_carry_i = wide_i >= 38'sd4095 && wide_i[12:0] == 13'h1fff;
  assign t_carry_q = wide_q >= 38'sd4095 && wide_q[12:0] == 13'h1fff;
  assign t_round_i = wide_i[36:13] + (t_carry_i ? 24'sd1 : 24'sd0);
  assign t_round_q = wide_q[36:13] + (t_carry_q ? 24'sd1 : 24'sd0);
  assign entry_wide_i = wide_i[37:7] ^ {31{st3_negative_i}};
  assign entry_wide_q = wide_q[37:7] ^ {31{st3_negative_q}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st4_update <= 1'b0;
    end else begin
      st4_update <= st3_valid && st3_update;
    end
  end

  always_ff @(posedge clk) begin
    if (st3_last) begin
      t_row_i[st3_row] <= t_round_i;
      t_row_q[st3_row] <= t_round_q;
    end
    entry_i <= entry_wide_i[24:0];
    entry_q <= entry_wide_q[24:0];
    entry_negative_i <= st3_negative_i;
    entry_negative_q <= st3_negative_q;
    st4_row <= st3_row;
    st4_column <= st3_column;
  end

  // wait for d_j
  logic [24:0]         late_i;
  logic [24:0]         late_q;
  logic                late_negative_i;
  logic                late_negative_q;
  logic                late_update;
  logic [ROW_BITS-1:0] late_row;
  logic [4:0]          late_column;

  if (HOLD == 0) begin : gen_direct
    assign late_i = entry_i;
    assign late_q = entry_q;
    assign late_negative_i = entry_negative_i;
    assign late_negative_q = entry_negative_q;
    assign late_update = st4_update;
    assign late_row = st4_row;
    assign late_column = st4_column;
  end else begin : gen_hold
    logic [24:0]         hold_i [HOLD];
    logic [24:0]         hold_q [HOLD];
    logic [HOLD-1:0]     hold_negative_i;
    logic [HOLD-1:0]     hold_negative_q;
    logic [HOLD-1:0]     hold_update;
    logic [ROW_BITS-1:0] hold_row [HOLD];
    logic [4:0]          hold_column [HOLD];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_update <= '0;
      end else begin
        hold_update <= {hold_update[HOLD-2:0], st4_update};
      end
    end

    always_ff @(posedge clk) begin
      hold_i[0] <= entry_i;
      hold_q[0] <= entry_q;
      hold_negative_i[0] <= entry_negative_i;
      hold_negative_q[0] <= entry_negative_q;
      hold_row[0] <= st4_row;
      hold_column[0] <= st4_column;
      for (int h = 1; h < HOLD; h++) begin
        hold_i[h] <= hold_i[h - 1];
        hold_q[h] <= hold_q[h - 1];
        hold_negative_i[h] <= hold_negative_i[h - 1];
        hold_negative_q[h] <= hold_negative_q[h - 1];
        hold_row[h] <= hold_row[h - 1];
        hold_column[h] <= hold_column[h - 1];
      end
    end

    assign late_i = hold_i[HOLD-1];
    assign late_q = hold_q[HOLD-1];
    assign late_negative_i = hold_negative_i[HOLD-1];
    assign late_negative_q = hold_negative_q[HOLD-1];
    assign late_update = hold_update[HOLD-1];
    assign late_row = hold_row[HOLD-1];
    assign late_column = hold_column[HOLD-1];
  end

  // round and saturate M'
  logic signed [2:0]  row_step [ROWS];
  logic [3:0]         late_shift;
  logic [24:0]        late_shifted_i;
  logic [24:0]        late_shifted_q;
  logic [24:0]        late_half_i;
  logic [24:0]        late_half_q;
  logic [15:0]        late_magnitude_i;
  logic [15:0]        late_magnitude_q;

  assign late_shift = 4'(4'sd6 - 4'(row_step[late_row]) - 4'(step_in));
  assign late_shifted_i = late_i >> late_shift;
  assign late_shifted_q = late_q >> late_shift;
  assign late_half_i = (late_shifted_i + 25'd1) >> 1;
  assign late_half_q = (late_shifted_q + 25'd1) >> 1;
  assign late_magnitude_i = (late_half_i > 25'd32767) ? 16'd32767 : late_half_i[15:0];
  assign late_magnitude_q = (late_half_q > 25'd32767) ? 16'd32767 : late_half_q[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= late_update;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= 8'({late_row, late_column});
    write_data[15:0] <= late_negative_i ? 16'(-late_magnitude_i) : late_magnitude_i;
    write_data[31:16] <= late_negative_q ? 16'(-late_magnitude_q) : late_magnitude_q;
  end

  // schedule the side multiplier
  logic                partial_phase;
  logic                partial_now;
  logic [ROW_BITS-1:0] partial_row;
  logic                scale_active;
  logic [ROW_BITS:0]   scale_count;
  logic                scale_now;
  logic [ROW_BITS:0]   scale_slot;
  logic                bound_pending;
  logic [ROW_BITS-1:0] bound_row;
  logic [ROWS-1:0]     q_ready;
  logic                qmax_ready;
  logic                bound_now;

  assign scale_now = scale_in || scale_active;
  assign scale_slot = scale_in ? '0 : scale_count;
  assign bound_now = bound_pending && q_ready[bound_row] && (qmax_ready || qmax_in) && !scale_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_now <= 1'b0;
      partial_phase <= 1'b0;
      partial_row <= '0;
      scale_active <= 1'b0;
      scale_count <= '0;
      bound_pending <= 1'b0;
      bound_row <= '0;
      qmax_ready <= 1'b0;
    end else begin
      if (st3_last) begin
        partial_now <= 1'b1;
        partial_phase <= 1'b0;
        partial_row <= st3_row;
      end else if (partial_now && !partial_phase) begin
        partial_phase <= 1'b1;
      end else begin
        partial_now <= 1'b0;
        partial_phase <= 1'b0;
      end
      if (scale_now) begin
        scale_active <= scale_slot != (ROW_BITS + 1)'(2 * ROWS - 1);
        scale_count <= scale_slot + 1'b1;
      end
      if (scale_in) begin
        bound_pending <= 1'b1;
        bound_row <= '0;
        qmax_ready <= 1'b0;
      end else begin
        if (qmax_in) begin
          qmax_ready <= 1'b1;
        end
        if (bound_now) begin
          bound_pending <= bound_row != ROW_BITS'(ROWS - 1);
          bound_row <= bound_row + 1'b1;
        end
      end
    end
  end

  // multiply on the side
  localparam logic [1:0] SIDE_PARTIAL = 2'd1;
  localparam logic [1:0] SIDE_SCALE = 2'd2;
  localparam logic [1:0] SIDE_BOUND = 2'd3;

  logic [1:0]          side_mode;
  logic [ROW_BITS-1:0] side_row;
  logic                side_part;
  logic signed [23:0]  side_x;
  logic signed [16:0]  side_y;
  logic [14:0]         q_peak [ROWS];
  logic [22:0]         side_abs;
  logic signed [40:0]  side_product;
  logic [1:0]          st5_mode;
  logic [ROW_BITS-1:0] st5_row;
  logic                st5_part;

  always_comb begin
    side_mode = '0;
    side_row = '0;
    side_part = 1'b0;
    if (partial_now) begin
      side_mode = SIDE_PARTIAL;
      side_row = partial_row;
      side_part = partial_phase;
    end else if (scale_now) begin
      side_mode = SIDE_SCALE;
      side_row = scale_slot[ROW_BITS:1];
      side_part = scale_slot[0];
    end else if (bound_now) begin
      side_mode = SIDE_BOUND;
      side_row = bound_row;
    end
  end

  always_comb begin
    case (side_mode)
      SIDE_PARTIAL: begin
        side_x = side_part ? t_row_q[side_row] : t_row_i[side_row];
        side_y = side_part ? 17'(v_row_q[side_row]) : 17'(v_row_i[side_row]);
      end
      SIDE_SCALE: begin
        side_x = side_part ? t_row_q[side_row] : t_row_i[side_row];
        side_y = {1'b0, zm};
      end
      default: begin
        side_x = {9'd0, q_peak[side_row]};
        side_y = {2'd0, qmax};
      end
    endcase
  end

  assign side_abs = side_x[23] ? 23'(-side_x) : side_x[22:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st5_mode <= '0;
    end else begin
      st5_mode <= side_mode;
    end
  end

  always_ff @(posedge clk) begin
    side_product <= side_x * side_y;
    st5_row <= side_row;
    st5_part <= side_part;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_tmax <= '0;
    end else if (side_mode == SIDE_PARTIAL) begin
      lane_tmax <= (side_row == '0 && !side_part) || side_abs > lane_tmax ? side_abs : lane_tmax;
    end
  end

  // sum the lane partials
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_partial_valid <= 1'b0;
      lane_partial <= '0;
    end else begin
      lane_partial_valid <= st5_mode == SIDE_PARTIAL && st5_part && st5_row == ROW_BITS'(ROWS - 1);
      if (st5_mode == SIDE_PARTIAL) begin
        lane_partial <= ((st5_row == '0 && !st5_part) ? 44'sd0 : lane_partial) + 44'(side_product);
      end
    end
  end

  // round Q_r a part a cycle
  // rnd(x, k) = ((x >> (k - 1)) - borrow + 1) >> 1, where the borrow is set
  // for a negative x whose k - 1 low bits are all zero.
  logic [4:0]         q_shift;
  logic [39:0]        q_low_mask;
  logic signed [29:0] q_top;
  logic               q_borrow;
  logic signed [29:0] q_rounded;
  logic signed [15:0] q_value;
  logic               q_write;
  logic               q_first;

  assign q_shift = 5'(5'sd16 + 5'(ze));
  assign q_low_mask = ~(40'hff_ffff_ffff << q_shift);
  assign q_top = 30'(side_product >>> q_shift);
  assign q_borrow = side_product[40] && (side_product[39:0] & q_low_mask) == 40'd0;
  assign q_rounded = (q_top + (q_borrow ? 30'sd0 : 30'sd1)) >>> 1;
  assign q_value = (q_rounded > 30'sd32767) ? 16'sd32767 : ((q_rounded < -30'sd32767) ? -16'sd32767 : q_rounded[15:0]);
  assign q_write = st5_mode == SIDE_SCALE;
  assign q_first = q_write && st5_part && st5_row == '0;

  always_ff @(posedge clk) begin
    if (q_write && !st5_part) begin
      q_local_i[st5_row] <= q_value;
    end
    if (q_write && st5_part) begin
      q_local_q[st5_row] <= q_value;
    end
  end

  // find the largest Q component
  logic                q_peak_write;
  logic [ROW_BITS-1:0] q_peak_row;
  logic [14:0]         q_abs_i;
  logic [14:0]         q_abs_q;

  assign q_abs_i = q_local_i[q_peak_row][15] ? 15'(-q_local_i[q_peak_row]) : q_local_i[q_peak_row][14:0];
  assign q_abs_q = q_local_q[q_peak_row][15] ? 15'(-q_local_q[q_peak_row]) : q_local_q[q_peak_row][14:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_peak_write <= 1'b0;
      q_ready <= '0;
    end else begin
      q_peak_write <= q_write && st5_part;
      if (scale_in) begin
        q_ready <= '0;
      end else if (q_peak_write) begin
        q_ready[q_peak_row] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    q_peak_row <= st5_row;
    if (q_peak_write) begin
      q_peak[q_peak_row] <= (q_abs_i > q_abs_q) ? q_abs_i : q_abs_q;
    end
  end

  // bound the new row entries
  logic                bound_valid;
  logic [ROW_BITS-1:0] bound_valid_row;
  logic [17:0]         bound;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_valid <= 1'b0;
    end else begin
      bound_valid <= st5_mode == SIDE_BOUND;
    end
  end

  always_ff @(posedge clk) begin
    bound <= 18'(row_peak[st5_row]) + 18'(side_product[29:13]) + 18'd1;
    bound_valid_row <= st5_row;
  end

  // pick the step d_r
  logic [3:0]        row_shift [ROWS];
  logic [18:0]       bound_lambda;
  logic signed [2:0] step_raw;
  logic signed [5:0] shift_sum;
  logic [3:0]        shift_new;
  logic signed [2:0] step_new;

  assign bound_lambda = 19'(bound) + 19'(bound >> lambda_m) + 19'd1;

  always_comb begin
    if (bound_lambda < 19'd512) begin
      step_raw = 3'sd3;
    end else if (bound_lambda < 19'd2048) begin
      step_raw = 3'sd2;
    end else if (bound_lambda < 19'd8192) begin
      step_raw = 3'sd1;
    end else if (bound_lambda < 19'd32768) begin
      step_raw = 3'sd0;
    end else begin
      step_raw = -3'sd1;
    end
  end

  assign shift_sum = 6'(row_shift[bound_valid_row]) + 6'(step_raw);
  assign shift_new = shift_sum[5] ? 4'd0 : (shift_sum > 6'sd15 ? 4'd15 : shift_sum[3:0]);
  assign step_new = 3'(shift_new - row_shift[bound_valid_row]);

  always_ff @(posedge clk) begin
    for (int k = 0; k < ROWS; k++) begin
      if (bound_valid && bound_valid_row == ROW_BITS'(k)) begin
        row_step[k] <= step_new;
      end
      if (start_in && unity_in) begin
        row_shift[k] <= pshift;
      end else if (bound_valid && bound_valid_row == ROW_BITS'(k)) begin
        row_shift[k] <= shift_new;
      end
    end
  end

  // stream Q_r and d_r back
  // A column j of this lane is row k = (j - INDEX) / LANES; the other columns
  // are sent too and ignored by the gain unit.
  logic                q_stream_active;
  logic [4:0]          q_stream_column;
  logic [4:0]          q_stream_column_now;
  logic [ROW_BITS-1:0] q_stream_row;
  logic [STEP_LAG-1:0] step_start;
  logic                step_stream_active;
  logic [4:0]          step_stream_column;
  logic [4:0]          step_stream_column_now;
  logic [ROW_BITS-1:0] step_stream_row;
  logic [ROW_BITS:0]   q_stream_pass;
  logic [ROW_BITS:0]   step_stream_pass;

  assign q_stream_column_now = q_first ? 5'd0 : q_stream_column;
  assign step_stream_column_now = step_start[STEP_LAG-1] ? 5'd0 : step_stream_column;

  always_comb begin
    q_stream_row = '0;
    step_stream_row = '0;
    for (int k = 1; k < ROWS; k++) begin
      if (q_stream_column_now >= 5'(INDEX + k * LANES)) begin
        q_stream_row = ROW_BITS'(k);
      end
      if (step_stream_column_now >= 5'(INDEX + k * LANES)) begin
        step_stream_row = ROW_BITS'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_stream_active <= 1'b0;
      q_stream_column <= '0;
      q_stream_pass <= '0;
      step_start <= '0;
      step_stream_active <= 1'b0;
      step_stream_column <= '0;
      step_stream_pass <= '0;
      lane_q_valid <= 1'b0;
      lane_step_valid <= 1'b0;
      update_go <= 1'b0;
    end else begin
      lane_q_valid <= q_first;
      update_go <= lane_q_valid;
      step_start <= {step_start[STEP_LAG-2:0], q_first};
      lane_step_valid <= step_start[STEP_LAG-1];
      if (q_first || q_stream_active) begin
        q_stream_column <= (q_stream_column_now == 5'd23) ? 5'd0 : q_stream_column_now + 5'd1;
        if (q_first) begin
          q_stream_pass <= '0;
          q_stream_active <= 1'b1;
        end else if (q_stream_column == 5'd23) begin
          q_stream_pass <= q_stream_pass + 1'b1;
          q_stream_active <= q_stream_pass != (ROW_BITS + 1)'(ROWS - 1);
        end
      end
      if (step_start[STEP_LAG-1] || step_stream_active) begin
        step_stream_column <= (step_stream_column_now == 5'd23) ? 5'd0 : step_stream_column_now + 5'd1;
        if (step_start[STEP_LAG-1]) begin
          step_stream_pass <= '0;
          step_stream_active <= 1'b1;
        end else if (step_stream_column == 5'd23) begin
          step_stream_pass <= step_stream_pass + 1'b1;
          step_stream_active <= step_stream_pass != (ROW_BITS + 1)'(ROWS - 1);
        end
      end
    end
  end

  // send Q_0 and d_0 as written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_q <= '0;
      lane_step <= '0;
    end else begin
      lane_q[15:0] <= q_local_i[q_stream_row];
      lane_q[31:16] <= (q_write && st5_part && st5_row == q_stream_row) ? q_value : q_local_q[q_stream_row];
      lane_step <= (bound_valid && bound_valid_row == step_stream_row) ? step_new : row_step[step_stream_row];
    end
  end

`ifndef SYNTHESIS
  // check the schedule
  logic [ROWS-1:0] step_ready;
  logic [ROWS-1:0] q_formed;

  always_ff @(posedge clk) begin
    if (scale_in) begin
      step_ready <= '0;
      q_formed <= '0;
    end else begin
      if (bound_valid) begin
        step_ready[bound_valid_row] <= 1'b1;
      end
      if (q_write && st5_part) begin
        q_formed[st5_row] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start_in && (read_active || update_go)))
        else $error("lane %0d: filter start while reading", INDEX);
      assert (!(update_go && read_active))
        else $error("lane %0d: update start while reading", INDEX);
      assert (!(partial_now && (scale_now || bound_now)))
        else $error("lane %0d: side multiplier claimed twice", INDEX);
      assert (!(scale_in && (scale_active || bound_pending)))
        else $error("lane %0d: scale before the last bound", INDEX);
      if (st3_valid && st3_update) begin
        assert (entry_wide_i[30:25] == '0 && entry_wide_q[30:25] == '0)
          else $error("lane %0d: |E| >> (m + 7) above 25 bits", INDEX);
      end
      if ((q_first || q_stream_active) && 5'(INDEX + int'(q_stream_row) * LANES) == q_stream_column_now) begin
        assert (q_formed[q_stream_row] || (q_write && st5_part && st5_row == q_stream_row))
          else $error("lane %0d: Q of row %0d sent before it was formed", INDEX, q_stream_row);
      end
      if ((step_start[STEP_LAG-1] || step_stream_active) && 5'(INDEX + int'(step_stream_row) * LANES) == step_stream_column_now) begin
        assert (step_ready[step_stream_row] || (bound_valid && bound_valid_row == step_stream_row))
          else $error("lane %0d: d of row %0d sent before it was formed", INDEX, step_stream_row);
      end
    end
  end

  // track writes in flight
  int pending [256];

  initial begin
    for (int a = 0; a < 256; a++) begin
      pending[a] = 0;
    end
  end

  // Clear the count on a core reset, which drops every update write in flight
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 256; a++) begin
        pending[a] = 0;
      end
    end else begin
      if (read_enable) begin
        assert (pending[8'({read_row, read_column})] == 0)
          else $error("lane %0d: address %0d read before its update write", INDEX, {read_row, read_column});
        if (read_now_update) begin
          pending[8'({read_row, read_column})] += 1;
        end
      end
      if (write_enable) begin
        pending[write_address] -= 1;
      end
    end
  end
`endif

endmodule
