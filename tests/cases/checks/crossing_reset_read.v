// Fabric flops that read registers cleared by the core reset

module peq (clk, hclk, rst_n, hresetn, scan_clk, test_mode, ahb_sel, request_seen, ack_seen, core_ready, core_reset_seen, fabric_state, ahb_rdata);
  input clk;
  input hclk;
  input rst_n;
  input hresetn;
  input scan_clk;
  input test_mode;
  input ahb_sel;
  output request_seen;
  output ack_seen;
  output core_ready;
  output core_reset_seen;
  output fabric_state;
  output ahb_rdata;
  wire core_clock;
  wire fabric_clock;
  wire core_reset_n;
  wire high;
  wire request;
  wire ack;
  wire core_rdata;
  wire request_meta;
  wire ack_meta;
  wire core_meta;
  wire fabric_meta;
  wire fabric_ready;
  wire fabric_release_n;
  wire reset_meta;
  wire fabric_next;
  wire rdata_next;

  sg13g2_mux2_1 \u_clocks.u_root_mux_g0.u_cell  (.A0(clk), .A1(scan_clk), .S(test_mode), .X(core_clock));
  sg13g2_mux2_1 \u_clocks.u_root_mux_fabric.u_cell  (.A0(hclk), .A1(scan_clk), .S(test_mode), .X(fabric_clock));
  sg13g2_mux2_1 \u_clocks.core_reset_mux  (.A0(core_ready), .A1(rst_n), .S(test_mode), .X(core_reset_n));
  sg13g2_tiehi tie_high (.L_HI(high));

  sg13g2_dfrbpq_1 \u_ahb.request$_DFF_PN0_  (.CLK(fabric_clock), .RESET_B(hresetn), .D(ahb_sel), .Q(request));
  sg13g2_dfrbpq_1 \u_ahb.ack$_DFF_PN0_  (.CLK(core_clock), .RESET_B(core_reset_n), .D(request_seen), .Q(ack));
  sg13g2_dfrbpq_1 \u_ahb.core_rdata$_DFF_PN0_  (.CLK(core_clock), .RESET_B(core_reset_n), .D(request_seen), .Q(core_rdata));

  sg13g2_dfrbpq_1 \u_ahb.u_request_sync.meta$_DFF_PN0_  (.CLK(core_clock), .RESET_B(core_reset_n), .D(request), .Q(request_meta));
  sg13g2_dfrbpq_1 \u_ahb.u_request_sync.stable$_DFF_PN0_  (.CLK(core_clock), .RESET_B(core_reset_n), .D(request_meta), .Q(request_seen));
  sg13g2_dfrbpq_1 \u_ahb.u_ack_sync.meta$_DFF_PN0_  (.CLK(fabric_clock), .RESET_B(hresetn), .D(ack), .Q(ack_meta));
  sg13g2_dfrbpq_1 \u_ahb.u_ack_sync.stable$_DFF_PN0_  (.CLK(fabric_clock), .RESET_B(hresetn), .D(ack_meta), .Q(ack_seen));

  sg13g2_dfrbpq_1 \u_clocks.u_core_sync.meta$_DFF_PN0_  (.CLK(core_clock), .RESET_B(rst_n), .D(high), .Q(core_meta));
  sg13g2_dfrbpq_1 \u_clocks.u_core_sync.stable$_DFF_PN0_  (.CLK(core_clock), .RESET_B(rst_n), .D(core_meta), .Q(core_ready));
  sg13g2_dfrbpq_1 \u_clocks.u_fabric_sync.meta$_DFF_PN0_  (.CLK(fabric_clock), .RESET_B(rst_n), .D(high), .Q(fabric_meta));
  sg13g2_dfrbpq_1 \u_clocks.u_fabric_sync.stable$_DFF_PN0_  (.CLK(fabric_clock), .RESET_B(rst_n), .D(fabric_meta), .Q(fabric_ready));
  sg13g2_inv_1 fabric_invert (.A(fabric_ready), .Y(fabric_release_n));
  sg13g2_dfrbpq_1 \u_clocks.u_fabric_reset_sync.meta$_DFF_PN0_  (.CLK(fabric_clock), .RESET_B(hresetn), .D(fabric_release_n), .Q(reset_meta));
  sg13g2_dfrbpq_1 \u_clocks.u_fabric_reset_sync.stable$_DFF_PN0_  (.CLK(fabric_clock), .RESET_B(hresetn), .D(reset_meta), .Q(core_reset_seen));

  sg13g2_and2_1 fabric_gate (.A(fabric_ready), .B(ack_seen), .X(fabric_next));
  sg13g2_dfrbpq_1 \u_ahb.fabric_state$_DFF_PN0_  (.CLK(fabric_clock), .RESET_B(hresetn), .D(fabric_next), .Q(fabric_state));
  sg13g2_mux2_1 rdata_hold (.A0(ahb_rdata), .A1(core_rdata), .S(ack_seen), .X(rdata_next));
  sg13g2_dfrbpq_1 \u_ahb.ahb_rdata$_DFF_PN0_  (.CLK(fabric_clock), .RESET_B(hresetn), .D(rdata_next), .Q(ahb_rdata));
endmodule
