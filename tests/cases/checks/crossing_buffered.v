// Synchronizers with a buffer and an extra load

module peq (clk, hclk, rst_n, hresetn, scan_clk, test_mode, ahb_sel, dm_valid, request_seen, ack_seen, ack_gated, core_ready, fabric_ready, core_reset_seen);
  input clk;
  input hclk;
  input rst_n;
  input hresetn;
  input scan_clk;
  input test_mode;
  input ahb_sel;
  input dm_valid;
  output request_seen;
  output ack_seen;
  output ack_gated;
  output core_ready;
  output fabric_ready;
  output core_reset_seen;
  wire core_clock;
  wire fabric_clock;
  wire high;
  wire request;
  wire ack;
  wire request_meta;
  wire request_late;
  wire ack_meta;
  wire core_meta;
  wire fabric_meta;
  wire fabric_release_n;
  wire reset_meta;

  sg13g2_mux2_1 \u_clocks.u_root_mux_g0.u_cell  (.A0(clk), .A1(scan_clk), .S(test_mode), .X(core_clock));
  sg13g2_mux2_1 \u_clocks.u_root_mux_fabric.u_cell  (.A0(hclk), .A1(scan_clk), .S(test_mode), .X(fabric_clock));
  sg13g2_tiehi tie_high (.L_HI(high));

  sg13g2_dfrbpq_1 \u_ahb.request$_DFF_PN0_  (.CLK(fabric_clock), .RESET_B(hresetn), .D(ahb_sel), .Q(request));
  sg13g2_dfrbpq_1 \u_ahb.ack$_DFF_PN0_  (.CLK(core_clock), .RESET_B(rst_n), .D(dm_valid), .Q(ack));

  sg13g2_dfrbpq_1 \u_ahb.u_request_sync.meta$_DFF_PN0_  (.CLK(core_clock), .RESET_B(rst_n), .D(request), .Q(request_meta));
  sg13g2_buf_1 hold7 (.A(request_meta), .X(request_late));
  sg13g2_dfrbpq_1 \u_ahb.u_request_sync.stable$_DFF_PN0_  (.CLK(core_clock), .RESET_B(rst_n), .D(request_late), .Q(request_seen));

  sg13g2_dfrbpq_1 \u_ahb.u_ack_sync.meta$_DFF_PN0_  (.CLK(fabric_clock), .RESET_B(hresetn), .D(ack), .Q(ack_meta));
  sg13g2_dfrbpq_1 \u_ahb.u_ack_sync.stable$_DFF_PN0_  (.CLK(fabric_clock), .RESET_B(hresetn), .D(ack_meta), .Q(ack_seen));
  sg13g2_and2_1 gate_ack (.A(ack_meta), .B(ahb_sel), .X(ack_gated));

  sg13g2_dfrbpq_1 \u_clocks.u_core_sync.meta$_DFF_PN0_  (.CLK(core_clock), .RESET_B(rst_n), .D(high), .Q(core_meta));
  sg13g2_dfrbpq_1 \u_clocks.u_core_sync.stable$_DFF_PN0_  (.CLK(core_clock), .RESET_B(rst_n), .D(core_meta), .Q(core_ready));

  sg13g2_dfrbpq_1 \u_clocks.u_fabric_sync.meta$_DFF_PN0_  (.CLK(fabric_clock), .RESET_B(rst_n), .D(high), .Q(fabric_meta));
  sg13g2_dfrbpq_1 \u_clocks.u_fabric_sync.stable$_DFF_PN0_  (.CLK(fabric_clock), .RESET_B(rst_n), .D(fabric_meta), .Q(fabric_ready));

  sg13g2_inv_1 fabric_invert (.A(fabric_ready), .Y(fabric_release_n));
  sg13g2_dfrbpq_1 \u_clocks.u_fabric_reset_sync.meta$_DFF_PN0_  (.CLK(fabric_clock), .RESET_B(hresetn), .D(fabric_release_n), .Q(reset_meta));
  sg13g2_dfrbpq_1 \u_clocks.u_fabric_reset_sync.stable$_DFF_PN0_  (.CLK(fabric_clock), .RESET_B(hresetn), .D(reset_meta), .Q(core_reset_seen));
endmodule
