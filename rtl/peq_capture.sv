// Capture control

module peq_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // demodulator stream
    input  logic        dm_valid,
    output logic        dm_ready,
    input  logic [31:0] dm_data,
    input  logic        dm_first,
    input  logic        dm_last,
    input  logic [2:0]  dm_chan,
    input  logic [8:0]  dm_sid,

    // configuration and hold
    input  logic [3:0]  cfg_lambda_m,
    input  logic [3:0]  cfg_pshift,
    input  logic        cfg_enable,
    input  logic        bist_hold,

    // buffers toward the gain unit
    output logic        cap_busy,
    output logic [1:0]  cap_full,
    output logic [9:0]  cap_length_0,
    output logic [9:0]  cap_length_1,
    output logic [8:0]  cap_sid_0,
    output logic [8:0]  cap_sid_1,
    output logic [2:0]  cap_chan_0,
    output logic [2:0]  cap_chan_1,
    output logic [3:0]  cap_lambda_0,
    output logic [3:0]  cap_lambda_1,
    output logic [3:0]  cap_pshift_0,
    output logic [3:0]  cap_pshift_1,
    output logic        cap_truncated_0,
    output logic        cap_truncated_1,
    input  logic        gain_read,
    input  logic        gain_read_buffer,
    input  logic [8:0]  gain_read_address,
    output logic [31:0] cap_read_data,
    input  logic [1:0]  gain_free,

    // memory BIST
    input  logic        bist_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_address,
    input  logic        bist_pattern,
    input  logic        bist_compare,
    input  logic        bist_expect,
    input  logic        bist_clear,
    output logic [1:0]  bist_fail
);

    localparam int DEPTH = 512;

    // West-edge input registers
    logic        in_valid;
    logic [31:0] in_data;
    logic        in_first;
    logic        in_last;
    logic [2:0]  in_chan;
    logic [8:0]  in_sid;
    logic [3:0]  in_lambda;
    logic [3:0]  in_pshift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= dm_valid & dm_ready;
        end
    end

    always_ff @(posedge clk) begin
        in_data <= dm_data;
        in_first <= dm_first;
        in_last <= dm_last;
        in_chan <= dm_chan;
        in_sid <= dm_sid;
        in_lambda <= cfg_lambda_m;
        in_pshift <= cfg_pshift;
    end

    // Skid entry
    logic        skid_valid;
    logic [31:0] skid_data;
    logic        skid_first;
    logic        skid_last;
    logic [2:0]  skid_chan;
    logic [8:0]  skid_sid;
    logic [3:0]  skid_lambda;
    logic [3:0]  skid_pshift;
    logic        skid_allowed;

    // Beat at the head
    logic        head_valid;
    logic [31:0] head_data;
    logic        head_first;
    logic        head_last;
    logic [2:0]  head_chan;
    logic [8:0]  head_sid;
    logic [3:0]  head_lambda;
    logic [3:0]  head_pshift;

    assign head_valid = skid_valid | in_valid;
    assign head_data = skid_valid ? skid_data : in_data;
    assign head_first = skid_valid ? skid_first : in_first;
    assign head_last = skid_valid ? skid_last : in_last;
    assign head_chan = skid_valid ? skid_chan : in_chan;
    assign head_sid = skid_valid ? skid_sid : in_sid;
    assign head_lambda = skid_valid ? skid_lambda : in_lambda;
    assign head_pshift = skid_valid ? skid_pshift : in_pshift;

    // Burst state
    logic       capturing;
    logic       fill;
    logic [9:0] count;
    logic       truncated;
    logic       enable_q;
    logic       hold_q;
    logic [1:0] full;
    logic       closing;
    logic       closing_buffer;

    // Decide what the head beat does
    logic start_ok;
    logic take_first;
    logic take_beat;
    logic stall;
    logic store_beat;
    logic end_burst;
    logic at_limit;

    assign start_ok = ~full[fill] & ((enable_q & ~hold_q) | (skid_valid & skid_allowed));
    assign take_first = head_valid & head_first & (capturing | start_ok);
    assign take_beat = head_valid & ~head_first & capturing;
    assign stall = head_valid & head_first & ~capturing & ~start_ok;
    assign at_limit = (count == 10'(DEPTH));
    assign store_beat = take_first | (take_beat & ~at_limit);
    assign end_burst = (take_first | take_beat) & head_last;

    // Next burst state
    logic       capturing_next;
    logic       fill_next;
    logic [9:0] count_next;
    logic       truncated_next;
    logic [1:0] full_next;
    logic       skid_valid_next;
    logic       skid_allowed_next;
    logic       start_ok_next;

    always_comb begin
        capturing_next = capturing;
        fill_next = fill;
        count_next = count;
        truncated_next = truncated;

        if (take_first) begin
            capturing_next = 1'b1;
            count_next = 10'd1;
            truncated_next = 1'b0;
        end else if (take_beat) begin
            if (at_limit) begin
                truncated_next = 1'b1;
            end else begin
                count_next = count + 10'd1;
            end
        end

        if (end_burst) begin
            capturing_next = 1'b0;
            fill_next = ~fill;
        end
    end

    always_comb begin
        full_next = full & ~gain_free;
        if (closing) begin
            full_next[closing_buffer] = 1'b1;
        end
    end

    // The registered ready trails the stream by one beat, so one beat can still arrive
    // after a last beat when no burst may start. It waits in the skid entry, and ready
    // stays low while the entry is taken and whenever the next burst could not start.
    // A waiting first beat becomes allowed in any cycle in which bursts are accepted: the
    // one it was taken in, or a later one while it waits for a buffer. Its burst has then
    // started, so it starts once the buffer is free, whatever ENABLE and the hold say by
    // then, and counts as busy so that STATUS and the BIST drain see it. One taken in the
    // grace after ENABLE 0 or a BIST request waits until both allow a burst.
    assign skid_valid_next = stall;
    assign skid_allowed_next = (skid_valid & skid_allowed) | (enable_q & ~hold_q);
    assign start_ok_next = ~full_next[fill_next] & cfg_enable & ~bist_hold;

    // Update the burst state; a closing burst sets its full bit a cycle after its last write,
    // and cap_busy covers that cycle so that the BIST drain sees no gap
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing <= 1'b0;
            fill <= 1'b0;
            count <= '0;
            truncated <= 1'b0;
            enable_q <= 1'b0;
            hold_q <= 1'b0;
            full <= '0;
            closing <= 1'b0;
            closing_buffer <= 1'b0;
            skid_valid <= 1'b0;
            skid_allowed <= 1'b0;
            dm_ready <= 1'b0;
            cap_busy <= 1'b0;
        end else begin
            capturing <= capturing_next;
            fill <= fill_next;
            count <= count_next;
            truncated <= truncated_next;
            enable_q <= cfg_enable;
            hold_q <= bist_hold;
            full <= full_next;
            closing <= end_burst;
            closing_buffer <= fill;
            skid_valid <= skid_valid_next;
            skid_allowed <= skid_allowed_next;
            dm_ready <= ~skid_valid_next & (capturing_next | start_ok_next);
            cap_busy <= capturing_next | end_burst | (skid_valid_next & skid_allowed_next);
        end
    end

    assign cap_full = full;

    // Hold a first beat that cannot start yet
    always_ff @(posedge clk) begin
        if (stall & ~skid_valid) begin
            skid_data <= in_data;
            skid_first <= in_first;
            skid_last <= in_last;
            skid_chan <= in_chan;
            skid_sid <= in_sid;
            skid_lambda <= in_lambda;
            skid_pshift <= in_pshift;
        end
    end

    // Descriptors of the buffer being filled
    logic [9:0] length_final;

    assign length_final = at_limit ? count : count + 10'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_length_0 <= '0;
            cap_length_1 <= '0;
            cap_sid_0 <= '0;
            cap_sid_1 <= '0;
            cap_chan_0 <= '0;
            cap_chan_1 <= '0;
            cap_lambda_0 <= '0;
            cap_lambda_1 <= '0;
            cap_pshift_0 <= '0;
            cap_pshift_1 <= '0;
            cap_truncated_0 <= 1'b0;
            cap_truncated_1 <= 1'b0;
        end else begin
            if (take_first & ~fill) begin
                cap_sid_0 <= head_sid;
                cap_chan_0 <= head_chan;
                cap_lambda_0 <= head_lambda;
                cap_pshift_0 <= head_pshift;
            end
            if (take_first & fill) begin
                cap_sid_1 <= head_sid;
                cap_chan_1 <= head_chan;
                cap_lambda_1 <= head_lambda;
                cap_pshift_1 <= head_pshift;
            end
            if (end_burst & ~fill) begin
                cap_length_0 <= take_first ? 10'd1 : length_final;
                cap_truncated_0 <= take_beat & (truncated | at_limit);
            end
            if (end_burst & fill) begin
                cap_length_1 <= take_first ? 10'd1 : length_final;
                cap_truncated_1 <= take_beat & (truncated | at_limit);
            end
        end
    end

    // Register the buffer write
    logic        write_valid;
    logic        write_buffer;
    logic [8:0]  write_address;
    logic [31:0] write_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= store_beat;
        end
    end

    always_ff @(posedge clk) begin
        write_buffer <= fill;
        write_address <= take_first ? 9'd0 : count[8:0];
        write_data <= head_data;
    end

    // Track the buffer of each read
    logic [1:0] read_buffer_pipe;

    always_ff @(posedge clk) begin
        read_buffer_pipe <= {read_buffer_pipe[0], gain_read_buffer};
    end

    // Capture buffers
    logic [31:0] read_data [2];

    for (genvar b = 0; b < 2; b++) begin : gen_buffer
        peq_sram_2p_512x32 u_sram (
            .clk(clk),
            .rst_n(rst_n),
            .test_mode(test_mode),
            .a_enable(write_valid & (write_buffer == 1'(b))),
            .a_write(1'b1),
            .a_address(write_address),
            .a_write_data(write_data),
            .a_read_data(),
            .b_enable(gain_read & (gain_read_buffer == 1'(b))),
            .b_write(1'b0),
            .b_address(gain_read_address),
            .b_write_data(32'd0),
            .b_read_data(read_data[b]),
            .bist_enable(bist_enable),
            .bist_write(bist_write),
            .bist_read(bist_read),
            .bist_address(bist_address),
            .bist_data({32{bist_pattern}}),
            .bist_compare(bist_compare),
            .bist_expect({32{bist_expect}}),
            .bist_clear(bist_clear),
            .bist_fail(bist_fail[b])
        );
    end

    assign cap_read_data = read_buffer_pipe[1] ? read_data[1] : read_data[0];

endmodule
