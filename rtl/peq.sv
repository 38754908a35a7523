// Ranging equalizer engine

module peq #(
    parameter int LANES = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        scan_clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [23:0] scan_in,
    output logic [23:0] scan_out,
    input  logic        mbist_en,
    output logic        mbist_done,
    output logic        mbist_fail,
    input  logic        dm_valid,
    output logic        dm_ready,
    input  logic [31:0] dm_data,
    input  logic        dm_first,
    input  logic        dm_last,
    input  logic [2:0]  dm_chan,
    input  logic [8:0]  dm_sid,
    output logic        rs_valid,
    input  logic        rs_ready,
    output logic [63:0] rs_data,
    output logic        rs_last,
    input  logic        ahb_sel,
    input  logic [15:0] ahb_addr,
    input  logic [1:0]  ahb_trans,
    input  logic        ahb_write,
    input  logic [2:0]  ahb_size,
    input  logic [2:0]  ahb_burst,
    input  logic [3:0]  ahb_prot,
    input  logic        ahb_mastlock,
    input  logic        ahb_ready,
    input  logic [31:0] ahb_wdata,
    output logic [31:0] ahb_rdata,
    output logic        ahb_readyout,
    output logic        ahb_resp
);

    // Clock roots and resets
    logic [2:0] clk_group;
    logic       hclk_root;
    logic       rst_core_n;
    logic       core_ready_fabric;

    peq_clocks u_clocks (
        .clk(clk),
        .hclk(hclk),
        .rst_n(rst_n),
        .hresetn(hresetn),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .clk_group(clk_group),
        .hclk_root(hclk_root),
        .rst_core_n(rst_core_n),
        .core_ready_fabric(core_ready_fabric)
    );

    // Chains are stitched in the layout flow, which replaces this tie
    assign scan_out = '0;

    // Configuration and status
    logic [3:0]       cfg_lambda_m;
    logic [3:0]       cfg_pshift;
    logic             cfg_enable;
    logic             cap_busy;
    logic [1:0]       cap_full;
    logic             gain_busy;
    logic             seq_busy;
    logic [15:0]      seq_count_sent;
    logic [15:0]      seq_count_error;
    logic             bist_hold;
    logic             bist_running;
    logic             bist_done;
    logic             bist_fail;
    logic [LANES+9:0] bist_fail_map;

    // Capture to gain unit
    logic [9:0]  cap_length_0;
    logic [9:0]  cap_length_1;
    logic [8:0]  cap_sid_0;
    logic [8:0]  cap_sid_1;
    logic [2:0]  cap_chan_0;
    logic [2:0]  cap_chan_1;
    logic [3:0]  cap_lambda_0;
    logic [3:0]  cap_lambda_1;
    logic [3:0]  cap_pshift_0;
    logic [3:0]  cap_pshift_1;
    logic        cap_truncated_0;
    logic        cap_truncated_1;
    logic        gain_read;
    logic        gain_read_buffer;
    logic [8:0]  gain_read_address;
    logic [31:0] cap_read_data;
    logic [1:0]  gain_free;

    // Gain unit and lanes
    logic                gain_filter_start;
    logic                gain_unity;
    logic [31:0]         gain_element;
    logic [2:0]          gain_step;
    logic                gain_scale_valid;
    logic [15:0]         gain_zm;
    logic [3:0]          gain_ze;
    logic                gain_qmax_valid;
    logic [15:0]         gain_qmax;
    logic [3:0]          gain_lambda_m;
    logic [3:0]          gain_pshift;
    logic [LANES-1:0]    lane_partial_valid;
    logic [LANES*44-1:0] lane_partial;
    logic [LANES*23-1:0] lane_tmax;
    logic [LANES-1:0]    lane_q_valid;
    logic [LANES*32-1:0] lane_q;
    logic [LANES-1:0]    lane_step_valid;
    logic [LANES*3-1:0]  lane_step;

    // Gain unit to sequencer
    logic        rec_valid;
    logic        seq_rec_ready;
    logic [31:0] rec_data;
    logic        rec_last;
    logic [8:0]  rec_sid;
    logic [2:0]  rec_chan;
    logic [9:0]  rec_length;
    logic [7:0]  rec_status;

    // Sequencer to store
    logic        seq_own;
    logic [8:0]  seq_own_modem;
    logic        store_own_grant;
    logic        store_own_valid;
    logic        seq_store_request;
    logic        seq_store_write;
    logic [3:0]  seq_store_word;
    logic [63:0] seq_store_data;
    logic        store_seq_ready;
    logic        store_seq_valid;
    logic [63:0] store_seq_data;

    // Register unit to store
    logic         ahb_window_request;
    logic         ahb_window_write;
    logic [8:0]   ahb_window_modem;
    logic [4:0]   ahb_window_tap;
    logic [31:0]  ahb_window_data;
    logic         store_window_done;
    logic         store_window_error;
    logic [31:0]  store_window_data;
    logic [339:0] store_valid;

    // BIST bundles
    logic             lane_bist_enable;
    logic             lane_bist_write;
    logic             lane_bist_read;
    logic [7:0]       lane_bist_address;
    logic             lane_bist_pattern;
    logic             lane_bist_compare;
    logic             lane_bist_expect;
    logic             lane_bist_clear;
    logic [LANES-1:0] lane_bist_fail;
    logic             capture_bist_enable;
    logic             capture_bist_write;
    logic             capture_bist_read;
    logic [8:0]       capture_bist_address;
    logic             capture_bist_pattern;
    logic             capture_bist_compare;
    logic             capture_bist_expect;
    logic             capture_bist_clear;
    logic [1:0]       capture_bist_fail;
    logic             store_bist_enable;
    logic             store_bist_write;
    logic             store_bist_read;
    logic [8:0]       store_bist_address;
    logic             store_bist_pattern;
    logic             store_bist_compare;
    logic             store_bist_expect;
    logic             store_bist_clear;
    logic [7:0]       store_bist_fail;

    // Capture control, group 0
    peq_capture u_capture (
        .clk(clk_group[0]),
        .rst_n(rst_core_n),
        .test_mode(test_mode),
        .dm_valid(dm_valid),
        .dm_ready(dm_ready),
        .dm_data(dm_data),
        .dm_first(dm_first),
        .dm_last(dm_last),
        .dm_chan(dm_chan),
        .dm_sid(dm_sid),
        .cfg_lambda_m(cfg_lambda_m),
        .cfg_pshift(cfg_pshift),
        .cfg_enable(cfg_enable),
        .bist_hold(bist_hold),
        .cap_busy(cap_busy),
        .cap_full(cap_full),
        .cap_length_0(cap_length_0),
        .cap_length_1(cap_length_1),
        .cap_sid_0(cap_sid_0),
        .cap_sid_1(cap_sid_1),
        .cap_chan_0(cap_chan_0),
        .cap_chan_1(cap_chan_1),
        .cap_lambda_0(cap_lambda_0),
        .cap_lambda_1(cap_lambda_1),
        .cap_pshift_0(cap_pshift_0),
        .cap_pshift_1(cap_pshift_1),
        .cap_truncated_0(cap_truncated_0),
        .cap_truncated_1(cap_truncated_1),
        .gain_read(gain_read),
        .gain_read_buffer(gain_read_buffer),
        .gain_read_address(gain_read_address),
        .cap_read_data(cap_read_data),
        .gain_free(gain_free),
        .bist_enable(capture_bist_enable),
        .bist_write(capture_bist_write),
        .bist_read(capture_bist_read),
        .bist_address(capture_bist_address),
        .bist_pattern(capture_bist_pattern),
        .bist_compare(capture_bist_compare),
        .bist_expect(capture_bist_expect),
        .bist_clear(capture_bist_clear),
        .bist_fail(capture_bist_fail)
    );

    // RLS lanes, lane i in group i * 3 / LANES
    for (genvar i = 0; i < LANES; i++) begin : gen_lane
        peq_lane #(
            .LANES(LANES),
            .INDEX(i)
        ) u_lane (
            .clk(clk_group[i * 3 / LANES]),
            .rst_n(rst_core_n),
            .test_mode(test_mode),
            .gain_filter_start(gain_filter_start),
            .gain_unity(gain_unity),
            .gain_element(gain_element),
            .gain_step(gain_step),
            .gain_scale_valid(gain_scale_valid),
            .gain_zm(gain_zm),
            .gain_ze(gain_ze),
            .gain_qmax_valid(gain_qmax_valid),
            .gain_qmax(gain_qmax),
            .gain_lambda_m(gain_lambda_m),
            .gain_pshift(gain_pshift),
            .lane_partial_valid(lane_partial_valid[i]),
            .lane_partial(lane_partial[i*44 +: 44]),
            .lane_tmax(lane_tmax[i*23 +: 23]),
            .lane_q_valid(lane_q_valid[i]),
            .lane_q(lane_q[i*32 +: 32]),
            .lane_step_valid(lane_step_valid[i]),
            .lane_step(lane_step[i*3 +: 3]),
            .bist_enable(lane_bist_enable),
            .bist_write(lane_bist_write),
            .bist_read(lane_bist_read),
            .bist_address(lane_bist_address),
            .bist_pattern(lane_bist_pattern),
            .bist_compare(lane_bist_compare),
            .bist_expect(lane_bist_expect),
            .bist_clear(lane_bist_clear),
            .bist_fail(lane_bist_fail[i])
        );
    end

    // Gain unit, group 0
    peq_gain #(
        .LANES(LANES)
    ) u_gain (
        .clk(clk_group[0]),
        .rst_n(rst_core_n),
        .cap_full(cap_full),
        .cap_length_0(cap_length_0),
        .cap_length_1(cap_length_1),
        .cap_sid_0(cap_sid_0),
        .cap_sid_1(cap_sid_1),
        .cap_chan_0(cap_chan_0),
        .cap_chan_1(cap_chan_1),
        .cap_lambda_0(cap_lambda_0),
        .cap_lambda_1(cap_lambda_1),
        .cap_pshift_0(cap_pshift_0),
        .cap_pshift_1(cap_pshift_1),
        .cap_truncated_0(cap_truncated_0),
        .cap_truncated_1(cap_truncated_1),
        .gain_read(gain_read),
        .gain_read_buffer(gain_read_buffer),
        .gain_read_address(gain_read_address),
        .cap_read_data(cap_read_data),
        .gain_free(gain_free),
        .rec_valid(rec_valid),
        .seq_rec_ready(seq_rec_ready),
        .rec_data(rec_data),
        .rec_last(rec_last),
        .rec_sid(rec_sid),
        .rec_chan(rec_chan),
        .rec_length(rec_length),
        .rec_status(rec_status),
        .gain_busy(gain_busy),
        .gain_filter_start(gain_filter_start),
        .gain_unity(gain_unity),
        .gain_element(gain_element),
        .gain_step(gain_step),
        .gain_scale_valid(gain_scale_valid),
        .gain_zm(gain_zm),
        .gain_ze(gain_ze),
        .gain_qmax_valid(gain_qmax_valid),
        .gain_qmax(gain_qmax),
        .gain_lambda_m(gain_lambda_m),
        .gain_pshift(gain_pshift),
        .lane_partial_valid(lane_partial_valid),
        .lane_partial(lane_partial),
        .lane_tmax(lane_tmax),
        .lane_q_valid(lane_q_valid),
        .lane_q(lane_q),
        .lane_step_valid(lane_step_valid),
        .lane_step(lane_step)
    );

    // Sequencer, group 1
    peq_seq u_seq (
        .clk(clk_group[1]),
        .rst_n(rst_core_n),
        .rec_valid(rec_valid),
        .seq_rec_ready(seq_rec_ready),
        .rec_data(rec_data),
        .rec_last(rec_last),
        .rec_sid(rec_sid),
        .rec_chan(rec_chan),
        .rec_length(rec_length),
        .rec_status(rec_status),
        .seq_own(seq_own),
        .seq_own_modem(seq_own_modem),
        .store_own_grant(store_own_grant),
        .store_own_valid(store_own_valid),
        .seq_store_request(seq_store_request),
        .seq_store_write(seq_store_write),
        .seq_store_word(seq_store_word),
        .seq_store_data(seq_store_data),
        .store_seq_ready(store_seq_ready),
        .store_seq_valid(store_seq_valid),
        .store_seq_data(store_seq_data),
        .rs_valid(rs_valid),
        .rs_ready(rs_ready),
        .rs_data(rs_data),
        .rs_last(rs_last),
        .seq_busy(seq_busy),
        .seq_count_sent(seq_count_sent),
        .seq_count_error(seq_count_error)
    );

    // Coefficient store, group 1
    peq_store u_store (
        .clk(clk_group[1]),
        .rst_n(rst_core_n),
        .test_mode(test_mode),
        .seq_own(seq_own),
        .seq_own_modem(seq_own_modem),
        .store_own_grant(store_own_grant),
        .store_own_valid(store_own_valid),
        .seq_store_request(seq_store_request),
        .seq_store_write(seq_store_write),
        .seq_store_word(seq_store_word),
        .seq_store_data(seq_store_data),
        .store_seq_ready(store_seq_ready),
        .store_seq_valid(store_seq_valid),
        .store_seq_data(store_seq_data),
        .ahb_window_request(ahb_window_request),
        .ahb_window_write(ahb_window_write),
        .ahb_window_modem(ahb_window_modem),
        .ahb_window_tap(ahb_window_tap),
        .ahb_window_data(ahb_window_data),
        .store_window_done(store_window_done),
        .store_window_error(store_window_error),
        .store_window_data(store_window_data),
        .store_valid(store_valid),
        .bist_running(bist_running),
        .bist_enable(store_bist_enable),
        .bist_write(store_bist_write),
        .bist_read(store_bist_read),
        .bist_address(store_bist_address),
        .bist_pattern(store_bist_pattern),
        .bist_compare(store_bist_compare),
        .bist_expect(store_bist_expect),
        .bist_clear(store_bist_clear),
        .bist_fail(store_bist_fail)
    );

    // Register unit, core side in group 1 and fabric side on the fabric root
    peq_ahb #(
        .LANES(LANES)
    ) u_ahb (
        .hclk(hclk_root),
        .hresetn(hresetn),
        .core_ready_fabric(core_ready_fabric),
        .ahb_sel(ahb_sel),
        .ahb_addr(ahb_addr),
        .ahb_trans(ahb_trans),
        .ahb_write(ahb_write),
        .ahb_size(ahb_size),
        .ahb_burst(ahb_burst),
        .ahb_prot(ahb_prot),
        .ahb_mastlock(ahb_mastlock),
        .ahb_ready(ahb_ready),
        .ahb_wdata(ahb_wdata),
        .ahb_rdata(ahb_rdata),
        .ahb_readyout(ahb_readyout),
        .ahb_resp(ahb_resp),
        .clk(clk_group[1]),
        .rst_n(rst_core_n),
        .cfg_lambda_m(cfg_lambda_m),
        .cfg_pshift(cfg_pshift),
        .cfg_enable(cfg_enable),
        .cap_busy(cap_busy),
        .cap_full(cap_full),
        .gain_busy(gain_busy),
        .seq_busy(seq_busy),
        .bist_running(bist_running),
        .bist_done(bist_done),
        .bist_fail(bist_fail),
        .bist_fail_map(bist_fail_map),
        .seq_count_sent(seq_count_sent),
        .seq_count_error(seq_count_error),
        .ahb_window_request(ahb_window_request),
        .ahb_window_write(ahb_window_write),
        .ahb_window_modem(ahb_window_modem),
        .ahb_window_tap(ahb_window_tap),
        .ahb_window_data(ahb_window_data),
        .store_window_done(store_window_done),
        .store_window_error(store_window_error),
        .store_window_data(store_window_data),
        .store_valid(store_valid)
    );

    // Memory BIST, group 0
    peq_mbist #(
        .LANES(LANES)
    ) u_mbist (
        .clk(clk_group[0]),
        .rst_n(rst_core_n),
        .mbist_en(mbist_en),
        .mbist_done(mbist_done),
        .mbist_fail(mbist_fail),
        .bist_hold(bist_hold),
        .cap_busy(cap_busy),
        .cap_full(cap_full),
        .gain_busy(gain_busy),
        .seq_busy(seq_busy),
        .bist_running(bist_running),
        .bist_done(bist_done),
        .bist_fail(bist_fail),
        .bist_fail_map(bist_fail_map),
        .lane_bist_enable(lane_bist_enable),
        .lane_bist_write(lane_bist_write),
        .lane_bist_read(lane_bist_read),
        .lane_bist_address(lane_bist_address),
        .lane_bist_pattern(lane_bist_pattern),
        .lane_bist_compare(lane_bist_compare),
        .lane_bist_expect(lane_bist_expect),
        .lane_bist_clear(lane_bist_clear),
        .lane_bist_fail(lane_bist_fail),
        .capture_bist_enable(capture_bist_enable),
        .capture_bist_write(capture_bist_write),
        .capture_bist_read(capture_bist_read),
        .capture_bist_address(capture_bist_address),
        .capture_bist_pattern(capture_bist_pattern),
        .capture_bist_compare(capture_bist_compare),
        .capture_bist_expect(capture_bist_expect),
        .capture_bist_clear(capture_bist_clear),
        .capture_bist_fail(capture_bist_fail),
        .store_bist_enable(store_bist_enable),
        .store_bist_write(store_bist_write),
        .store_bist_read(store_bist_read),
        .store_bist_address(store_bist_address),
        .store_bist_pattern(store_bist_pattern),
        .store_bist_compare(store_bist_compare),
        .store_bist_expect(store_bist_expect),
        .store_bist_clear(store_bist_clear),
        .store_bist_fail(store_bist_fail)
    );

endmodule
