// Clock and reset unit testbench

`timescale 1ns/1ps

module tb_clocks;

    logic       clk = 1'b0;
    logic       hclk = 1'b0;
    logic       scan_clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       hresetn = 1'b0;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic [2:0] clk_group;
    logic       hclk_root;
    logic       rst_core_n;
    logic       core_ready_fabric;

    int errors = 0;

    int stagger_edges = 0;

    always #4 clk = ~clk;
    always #5 hclk = ~hclk;

    peq_clocks u_dut (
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

    // Note the last rising edge of each root
    realtime core_edge_time;
    realtime fabric_edge_time;

    always @(posedge clk_group[0]) begin
        core_edge_time = $realtime;
    end

    always @(posedge hclk_root) begin
        fabric_edge_time = $realtime;
    end

    realtime core_ready_time;
    realtime fabric_ready_time;

    always @(posedge rst_core_n) begin
        core_ready_time = $realtime;
    end

    always @(posedge core_ready_fabric) begin
        fabric_ready_time = $realtime;
    end

    // Count pulses that enter the stagger chain
    always @(posedge u_dut.stagger_clk) begin
        stagger_edges++;
    end

    // Compare every root with its source over a stretch of time
    task automatic check_roots(input string mode, input bit test, input int span);
        #0.25;
        for (int step = 0; step < span; step++) begin
            #0.5;
            for (int g = 0; g < 3; g++) begin
                if (clk_group[g] !== (test ? scan_clk : clk)) begin
                    $error("%s: clk_group[%0d] is %b", mode, g, clk_group[g]);
                    errors++;
                end
            end
            if (hclk_root !== (test ? scan_clk : hclk)) begin
                $error("%s: hclk_root is %b", mode, hclk_root);
                errors++;
            end
        end
    endtask

    // Count rising edges of the root between reset release and ready
    function automatic logic ready(input bit fabric);
        return fabric ? core_ready_fabric : rst_core_n;
    endfunction

    task automatic check_release(input string name, input bit fabric, input bit test);
        int edges;
        int expected;

        // Outside test mode the fabric takes the assertion on its second edge
        if (fabric && !test) begin
            wait (ready(fabric) === 1'b1);
            @(negedge hclk_root);
        end
        rst_n = 1'b0;
        #1;
        if (fabric && !test) begin
            if (ready(fabric) !== 1'b1) begin
                $error("%s: fabric side reset before an edge of its root", name);
                errors++;
            end
            repeat (2) @(posedge hclk_root);
            #0.1;
        end
        if (ready(fabric) !== 1'b0) begin
            $error("%s: reset not asserted in time", name);
            errors++;
        end
        #30;
        if (!test) begin
            @(negedge (fabric ? hclk_root : clk_group[0]));
        end
        rst_n = 1'b1;
        #0.1;
        edges = 0;
        while (ready(fabric) !== 1'b1 && edges < 10) begin
            @(posedge (fabric ? hclk_root : clk_group[0]));
            #0.1;
            edges++;
        end
        if (!test && (fabric ? fabric_edge_time != fabric_ready_time : core_edge_time != core_ready_time)) begin
            $error("%s: release not on a rising edge of its root", name);
            errors++;
        end
        expected = test ? 0 : (fabric ? 4 : 2);
        if (edges != expected) begin
            $error("%s: released after %0d edges", name, edges);
            errors++;
        end else begin
            $display("clocks: %s released after %0d edges", name, edges);
        end
    endtask

    initial begin
        $display("clocks: functional mode");
        #20;
        hresetn = 1'b1;
        check_roots("functional", 1'b0, 200);
        check_release("core reset", 1'b0, 1'b0);
        check_release("fabric reset", 1'b1, 1'b0);

        // Check that hresetn alone leaves the core ready on the fabric side
        wait (core_ready_fabric === 1'b1);
        hresetn = 1'b0;
        #30;
        hresetn = 1'b1;
        #30;
        if (core_ready_fabric !== 1'b1) begin
            $error("hresetn alone: core not ready on the fabric side");
            errors++;
        end else begin
            $display("clocks: hresetn alone leaves the core ready");
        end

        $display("clocks: test mode, capture");
        test_mode = 1'b1;
        scan_en = 1'b0;
        fork
            begin
                repeat (6) begin
                    #25 scan_clk = 1'b1;
                    #25 scan_clk = 1'b0;
                end
            end
            check_roots("capture", 1'b1, 600);
        join

        if (stagger_edges != 0) begin
            $error("capture pulses entered the stagger chain");
            errors++;
        end

        $display("clocks: test mode, shift");
        #20 scan_en = 1'b1;
        #20;
        fork
            begin
                repeat (6) begin
                    #25 scan_clk = 1'b1;
                    #25 scan_clk = 1'b0;
                end
            end
            check_roots("shift", 1'b1, 600);
        join
        if (stagger_edges != 6) begin
            $error("%0d shift pulses in the stagger chain, expected 6", stagger_edges);
            errors++;
        end
        check_release("core reset in test mode", 1'b0, 1'b1);
        check_release("fabric reset in test mode", 1'b1, 1'b1);

        if (errors == 0) begin
            $display("clocks: PASS");
        end else begin
            $display("clocks: FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
