// Clock roots and reset synchronizers

module peq_clocks (
    input  logic       clk,
    input  logic       hclk,
    input  logic       rst_n,
    input  logic       hresetn,
    input  logic       scan_clk,
    input  logic       test_mode,
    input  logic       scan_en,
    output logic [2:0] clk_group,
    output logic       hclk_root,
    output logic       rst_core_n,
    output logic       core_ready_fabric
);

    // Each step is at least 5.8 ns at the fast corner and about 14 ns at the slow one.
    // Step 2 has one stage more, because the clock paths of groups 1 and 2 below it
    // are not shared and take the derate against each other.
    localparam int STEP1_STAGES = 24;
    localparam int STEP2_STAGES = 25;

    // Gate the stagger chain so that a capture pulse never travels it
    logic stagger_clk;
    logic step1_clk;
    logic step2_clk;

    peq_clock_gate u_stagger_gate (
        .clk(scan_clk),
        .enable(scan_en),
        .test_enable(scan_en),
        .gated_clk(stagger_clk)
    );

    peq_delay_line #(
        .STAGES(STEP1_STAGES)
    ) u_step1 (
        .clk_in(stagger_clk),
        .clk_out(step1_clk)
    );

    peq_delay_line #(
        .STAGES(STEP2_STAGES)
    ) u_step2 (
        .clk_in(step1_clk),
        .clk_out(step2_clk)
    );

    // Select the staggered clocks in shift only
    logic [2:0] test_clk;

    assign test_clk[0] = scan_clk;

    peq_clock_mux u_shift_mux_g1 (
        .clk0(scan_clk),
        .clk1(step1_clk),
        .select(scan_en),
        .clk_out(test_clk[1])
    );

    peq_clock_mux u_shift_mux_g2 (
        .clk0(scan_clk),
        .clk1(step2_clk),
        .select(scan_en),
        .clk_out(test_clk[2])
    );

    // Select the group roots
    peq_clock_mux u_root_mux_g0 (
        .clk0(clk),
        .clk1(test_clk[0]),
        .select(test_mode),
        .clk_out(clk_group[0])
    );

    peq_clock_mux u_root_mux_g1 (
        .clk0(clk),
        .clk1(test_clk[1]),
        .select(test_mode),
        .clk_out(clk_group[1])
    );

    peq_clock_mux u_root_mux_g2 (
        .clk0(clk),
        .clk1(test_clk[2]),
        .select(test_mode),
        .clk_out(clk_group[2])
    );

    peq_clock_mux u_root_mux_fabric (
        .clk0(hclk),
        .clk1(test_clk[2]),
        .select(test_mode),
        .clk_out(hclk_root)
    );

    // Synchronize the reset release
    logic core_release;
    logic fabric_release;
    logic core_reset_seen;

    peq_sync u_core_sync (
        .clk(clk_group[0]),
        .rst_n(rst_n),
        .d(1'b1),
        .q(core_release)
    );

    peq_sync u_fabric_sync (
        .clk(hclk_root),
        .rst_n(rst_n),
        .d(1'b1),
        .q(fabric_release)
    );

    // Resample the core reset on flops that only hresetn clears. u_fabric_sync falls
    // at any point of an hclk period, and the AHB state flops must all see the fall
    // on the same edge. The sense is inverted so that hresetn leaves the core ready,
    // and an access in the first cycle after hresetn is still taken.
    peq_sync u_fabric_reset_sync (
        .clk(hclk_root),
        .rst_n(hresetn),
        .d(!fabric_release),
        .q(core_reset_seen)
    );

    // Bypass the synchronizers in test mode
    assign rst_core_n = test_mode ? rst_n : core_release;
    assign core_ready_fabric = test_mode ? rst_n : !core_reset_seen;

endmodule
