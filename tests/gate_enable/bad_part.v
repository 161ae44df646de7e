module gate_part (clk, rst_n, scan_en, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input d;
  output q;

  wire held;
  wire in_reset;
  wire enable;
  wire gated;

  sky130_fd_sc_hd__dfxtp_1 held_reg (.CLK(clk), .D(d), .Q(held));
  sky130_fd_sc_hd__nand2b_1 u_enable (.A_N(rst_n), .B(held), .Y(enable));
  sky130_fd_sc_hd__sdlclkp_1 \u_gate.u_cell (.CLK(clk), .GATE(enable), .SCE(scan_en), .GCLK(gated));
  sky130_fd_sc_hd__dfxtp_1 q_reg (.CLK(gated), .D(d), .Q(q));
endmodule
