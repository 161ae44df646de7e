module gate_good (clk, ring_clk, rst_n, scan_en, ring_flag, d, q);
  input clk;
  input ring_clk;
  input rst_n;
  input scan_en;
  input ring_flag;
  input d;
  output q;

  wire clk_buf;
  wire ring_q;
  wire sync1;
  wire sync2;
  wire busy;
  wire [7:0] map_data;
  wire enable;
  wire enable_or_test;
  wire gated;
  wire high;

  sky130_fd_sc_hd__clkbuf_4 u_clk_buf (.A(clk), .X(clk_buf));
  sky130_fd_sc_hd__conb_1 u_tie (.HI(high));

  sky130_fd_sc_hd__dfxtp_1 u_ring_reg (.CLK(ring_clk), .D(ring_flag), .Q(ring_q));
  sky130_fd_sc_hd__dfxtp_1 \u_sync.sync_stage1_reg (.CLK(clk_buf), .D(ring_q), .Q(sync1));
  sky130_fd_sc_hd__dfxtp_1 \u_sync.sync_stage2_reg (.CLK(clk_buf), .D(sync1), .Q(sync2));
  sky130_fd_sc_hd__dfrtp_1 u_busy_reg (.CLK(clk_buf), .D(d), .RESET_B(high), .Q(busy));

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_map (.clk0(clk_buf), .csb0(d), .dout0(map_data));

  sky130_fd_sc_hd__and3_1 u_enable (.A(sync2), .B(busy), .C(map_data[0]), .X(enable));
  sky130_fd_sc_hd__or2_1 u_enable_test (.A(enable), .B(scan_en), .X(enable_or_test));
  sky130_fd_sc_hd__sdlclkp_1 \u_gate.u_cell (.CLK(clk_buf), .GATE(enable_or_test), .SCE(scan_en), .GCLK(gated));
  sky130_fd_sc_hd__dfxtp_1 u_out_reg (.CLK(gated), .D(d), .Q(q));
endmodule
