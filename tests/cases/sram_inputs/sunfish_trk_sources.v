// One code SRAM fed by every kind of source, good and bad
module sunfish_trk (clk, rst_n, set_n, enable, gate);
 input clk;
 input rst_n;
 input set_n;
 input enable;
 input gate;

 wire high;
 wire high_buffered;
 wire low;
 wire gated_reset;
 wire held_reset;
 wire write;
 wire read;
 wire delay;
 wire [7:0] address;
 wire [7:0] address_next;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_buf_1 tie_buffer (.A(high), .X(high_buffered));
 sg13g2_and2_1 reset_and (.A(high), .B(rst_n), .X(gated_reset));
 sg13g2_or2_1 reset_or (.A(high_buffered), .B(rst_n), .X(held_reset));

 sg13g2_dlhq_1 \u_feeder.write_latch  (.Q(write), .D(enable), .GATE(gate));
 sg13g2_lgcp_1 \u_feeder.read_gate  (.GCLK(read), .CLK(clk), .GATE(enable));

 sg13g2_dfrbpq_1 \u_feeder.address[0]$_DFF_P_  (.Q(address[0]), .CLK(clk), .D(address_next[0]), .RESET_B(high));
 sg13g2_dfrbpq_1 \u_feeder.address[1]$_DFF_P_  (.Q(address[1]), .CLK(clk), .D(address_next[1]), .RESET_B(high_buffered));
 sg13g2_dfrbpq_1 \u_feeder.address[2]$_DFF_P_  (.Q(address[2]), .CLK(clk), .D(address_next[2]), .RESET_B(held_reset));
 sg13g2_dfrbpq_1 \u_feeder.address[3]$_DFF_PP0_  (.Q(address[3]), .CLK(clk), .D(address_next[3]), .RESET_B(gated_reset));
 sg13g2_sdfbbp_1 \u_feeder.address[4]$_DFF_PP1_  (.Q(address[4]), .CLK(clk), .D(address_next[4]), .RESET_B(high),
    .SET_B(set_n), .SCD(low), .SCE(low));
 sg13g2_sdfrbpq_1 \u_feeder.address[5]$_DFF_P_  (.Q(address[5]), .CLK(clk), .D(address_next[5]), .RESET_B(high),
    .SCD(low), .SCE(low));
 sg13g2_dfrbpq_1 \u_feeder.address[6]$_DFF_P_  (.Q(address[6]), .CLK(clk), .D(address_next[6]), .RESET_B(1'b1));
 sg13g2_dfrbpq_1 \u_feeder.address[7]$_DFF_P_  (.Q(address[7]), .CLK(clk), .D(address_next[7]), .RESET_B(high));
 sg13g2_inv_1 address_invert (.A(address[7]), .Y(address_next[0]));

 RM_IHPSG13_1P_256x64_c2_bm_bist \u_feeder.g_sram[0].u_sram.u_ram  (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(read),
    .A_DLY(delay),
    .A_ADDR({ address[7], address[6], address[5], address[4], address[3], address[2], address[1], address[0] }),
    .A_DIN(64'h0),
    .A_BM({ high, high, high, high, high, high, high, high, 56'hffffffffffffff }),
    .A_BIST_CLK(low),
    .A_BIST_EN(low),
    .A_BIST_MEN(low),
    .A_BIST_WEN(low),
    .A_BIST_REN(low),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(64'h0),
    .A_BIST_BM(64'h0),
    .A_DOUT()
 );
endmodule
