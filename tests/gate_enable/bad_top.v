module gate_bad (clk, ring_clk, rst_n, scan_en, start, ring_flag, d, q, part_q);
  input clk;
  input ring_clk;
  input rst_n;
  input scan_en;
  input start;
  input ring_flag;
  input d;
  output q;
  output part_q;

  wire high;
  wire stage1;
  wire stage2;
  wire core_rst_n;
  wire part_rst_n;
  wire busy;
  wire ring_q;
  wire in_reset;
  wire enable_a;
  wire enable;
  wire gated;

  sky130_fd_sc_hd__conb_1 u_tie (.HI(high));

  sky130_fd_sc_hd__dfrtp_1 \u_core_reset.sync_stage1_reg (.CLK(clk), .D(high), .RESET_B(rst_n), .Q(stage1));
  sky130_fd_sc_hd__dfrtp_1 \u_core_reset.sync_stage2_reg (.CLK(clk), .D(stage1), .RESET_B(rst_n), .Q(stage2));
  sky130_fd_sc_hd__or2_1 \u_core_reset.u_or (.A(stage2), .B(scan_en), .X(core_rst_n));
  sky130_fd_sc_hd__dfrtp_1 part_rst_n_reg (.CLK(clk), .D(high), .RESET_B(core_rst_n), .Q(part_rst_n));

  sky130_fd_sc_hd__dfrtp_1 \busy_reg[0] (.CLK(clk), .D(d), .RESET_B(core_rst_n), .Q(busy));
  sky130_fd_sc_hd__dfxtp_1 u_ring_reg (.CLK(ring_clk), .D(ring_flag), .Q(ring_q));

  sky130_fd_sc_hd__inv_1 u_in_reset (.A(core_rst_n), .Y(in_reset));
  sky130_fd_sc_hd__or3_1 u_enable_a (.A(in_reset), .B(busy), .C(ring_q), .X(enable_a));
  sky130_fd_sc_hd__or2_1 u_enable (.A(enable_a), .B(start), .X(enable));
  sky130_fd_sc_hd__sdlclkp_1 \u_gate.u_cell (.CLK(clk), .GATE(enable), .SCE(scan_en), .GCLK(gated));
  sky130_fd_sc_hd__dfxtp_1 u_out_reg (.CLK(gated), .D(d), .Q(q));

  gate_part u_part (.clk(clk), .rst_n(part_rst_n), .scan_en(scan_en), .d(d), .q(part_q));
endmodule
