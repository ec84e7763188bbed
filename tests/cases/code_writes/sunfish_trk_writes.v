// Code SRAMs whose writes a reset can or cannot split: u_feeder.good passes,
// each other SRAM has one fault of its own
module sunfish_trk (clk, rst_n, ring_rst_n, test_mode, scan_en, request, address_in);
  input clk;
  input rst_n;
  input ring_rst_n;
  input test_mode;
  input scan_en;
  input request;
  input address_in;

  // good
  wire good_pend;
  wire good_go;
  wire good_go_d;
  wire good_loose_d;
  wire good_addr;
  wire good_addr_d;
  wire good_addr_mux;
  wire good_cleared;
  wire good_read_enable;
  sg13g2_dfrbpq_1 \u_feeder.good_pending  (.CLK(clk), .D(request), .RESET_B(1'b1), .Q(good_pend));
  sg13g2_and3_1 good_go_gate (.A(good_pend), .B(request), .C(rst_n), .X(good_go_d));
  sg13g2_and2_1 good_loose_gate (.A(request), .B(rst_n), .X(good_loose_d));
  sg13g2_dfrbpq_1 \u_feeder.good_go  (.CLK(clk), .D(good_go_d), .RESET_B(1'b1), .Q(good_go));
  sg13g2_dfrbpq_1 \u_feeder.good_cleared  (.CLK(clk), .D(address_in), .RESET_B(rst_n), .Q(good_cleared));
  sg13g2_mux2_1 good_hold (.A0(address_in), .A1(good_addr), .S(good_pend), .X(good_addr_mux));
  sg13g2_buf_1 good_keep (.A(good_addr_mux), .X(good_addr_d));
  sg13g2_dfrbpq_1 \u_feeder.good_address  (.CLK(clk), .D(good_addr_d), .RESET_B(1'b1), .Q(good_addr));
  sg13g2_inv_1 good_read (.A(good_go), .Y(good_read_enable));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_feeder.good.u_ram  (
    .A_CLK(clk), .A_MEN(good_go), .A_WEN(good_go), .A_REN(good_read_enable), .A_DLY(1'b1),
    .A_ADDR({good_addr, good_addr, good_addr, good_addr, good_addr, good_addr, good_addr, good_addr}),
    .A_DIN(64'h0), .A_BM(64'hffffffffffffffff), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(8'h0), .A_BIST_DIN(64'h0), .A_BIST_BM(64'h0));

  // split_address
  wire split_address_pend;
  wire split_address_go;
  wire split_address_go_d;
  wire split_address_loose_d;
  wire split_address_addr;
  wire split_address_addr_d;
  wire split_address_addr_mux;
  wire split_address_cleared;
  wire split_address_read_enable;
  sg13g2_dfrbpq_1 \u_feeder.split_address_pending  (.CLK(clk), .D(request), .RESET_B(1'b1), .Q(split_address_pend));
  sg13g2_and3_1 split_address_go_gate (.A(split_address_pend), .B(request), .C(rst_n), .X(split_address_go_d));
  sg13g2_and2_1 split_address_loose_gate (.A(request), .B(rst_n), .X(split_address_loose_d));
  sg13g2_dfrbpq_1 \u_feeder.split_address_go  (.CLK(clk), .D(split_address_go_d), .RESET_B(1'b1), .Q(split_address_go));
  sg13g2_dfrbpq_1 \u_feeder.split_address_cleared  (.CLK(clk), .D(address_in), .RESET_B(rst_n), .Q(split_address_cleared));
  sg13g2_mux2_1 split_address_hold (.A0(address_in), .A1(split_address_addr), .S(split_address_pend), .X(split_address_addr_mux));
  sg13g2_buf_1 split_address_keep (.A(split_address_addr_mux), .X(split_address_addr_d));
  sg13g2_dfrbpq_1 \u_feeder.split_address_address  (.CLK(clk), .D(split_address_addr_d), .RESET_B(rst_n), .Q(split_address_addr));
  sg13g2_inv_1 split_address_read (.A(split_address_go), .Y(split_address_read_enable));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_feeder.split_address.u_ram  (
    .A_CLK(clk), .A_MEN(split_address_go), .A_WEN(split_address_go), .A_REN(split_address_read_enable), .A_DLY(1'b1),
    .A_ADDR({split_address_addr, split_address_addr, split_address_addr, split_address_addr, split_address_addr, split_address_addr, split_address_addr, split_address_addr}),
    .A_DIN(64'h0), .A_BM(64'hffffffffffffffff), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(8'h0), .A_BIST_DIN(64'h0), .A_BIST_BM(64'h0));

  // no_pending
  wire no_pending_pend;
  wire no_pending_go;
  wire no_pending_go_d;
  wire no_pending_loose_d;
  wire no_pending_addr;
  wire no_pending_addr_d;
  wire no_pending_addr_mux;
  wire no_pending_cleared;
  wire no_pending_read_enable;
  sg13g2_dfrbpq_1 \u_feeder.no_pending_pending  (.CLK(clk), .D(request), .RESET_B(1'b1), .Q(no_pending_pend));
  sg13g2_and3_1 no_pending_go_gate (.A(no_pending_pend), .B(request), .C(rst_n), .X(no_pending_go_d));
  sg13g2_and2_1 no_pending_loose_gate (.A(request), .B(rst_n), .X(no_pending_loose_d));
  sg13g2_dfrbpq_1 \u_feeder.no_pending_go  (.CLK(clk), .D(no_pending_loose_d), .RESET_B(1'b1), .Q(no_pending_go));
  sg13g2_dfrbpq_1 \u_feeder.no_pending_cleared  (.CLK(clk), .D(address_in), .RESET_B(rst_n), .Q(no_pending_cleared));
  sg13g2_mux2_1 no_pending_hold (.A0(address_in), .A1(no_pending_addr), .S(no_pending_pend), .X(no_pending_addr_mux));
  sg13g2_buf_1 no_pending_keep (.A(no_pending_addr_mux), .X(no_pending_addr_d));
  sg13g2_dfrbpq_1 \u_feeder.no_pending_address  (.CLK(clk), .D(no_pending_addr_d), .RESET_B(1'b1), .Q(no_pending_addr));
  sg13g2_inv_1 no_pending_read (.A(no_pending_go), .Y(no_pending_read_enable));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_feeder.no_pending.u_ram  (
    .A_CLK(clk), .A_MEN(no_pending_go), .A_WEN(no_pending_go), .A_REN(no_pending_read_enable), .A_DLY(1'b1),
    .A_ADDR({no_pending_addr, no_pending_addr, no_pending_addr, no_pending_addr, no_pending_addr, no_pending_addr, no_pending_addr, no_pending_addr}),
    .A_DIN(64'h0), .A_BM(64'hffffffffffffffff), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(8'h0), .A_BIST_DIN(64'h0), .A_BIST_BM(64'h0));

  // go_kept
  wire go_kept_pend;
  wire go_kept_go;
  wire go_kept_go_d;
  wire go_kept_loose_d;
  wire go_kept_addr;
  wire go_kept_addr_d;
  wire go_kept_addr_mux;
  wire go_kept_cleared;
  wire go_kept_read_enable;
  sg13g2_dfrbpq_1 \u_feeder.go_kept_pending  (.CLK(clk), .D(request), .RESET_B(1'b1), .Q(go_kept_pend));
  sg13g2_and3_1 go_kept_go_gate (.A(go_kept_pend), .B(request), .C(rst_n), .X(go_kept_go_d));
  sg13g2_and2_1 go_kept_loose_gate (.A(request), .B(rst_n), .X(go_kept_loose_d));
  sg13g2_dfrbpq_1 \u_feeder.go_kept_go  (.CLK(clk), .D(go_kept_pend), .RESET_B(1'b1), .Q(go_kept_go));
  sg13g2_dfrbpq_1 \u_feeder.go_kept_cleared  (.CLK(clk), .D(address_in), .RESET_B(rst_n), .Q(go_kept_cleared));
  sg13g2_mux2_1 go_kept_hold (.A0(address_in), .A1(go_kept_addr), .S(go_kept_pend), .X(go_kept_addr_mux));
  sg13g2_buf_1 go_kept_keep (.A(go_kept_addr_mux), .X(go_kept_addr_d));
  sg13g2_dfrbpq_1 \u_feeder.go_kept_address  (.CLK(clk), .D(go_kept_addr_d), .RESET_B(1'b1), .Q(go_kept_addr));
  sg13g2_inv_1 go_kept_read (.A(go_kept_go), .Y(go_kept_read_enable));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_feeder.go_kept.u_ram  (
    .A_CLK(clk), .A_MEN(go_kept_go), .A_WEN(go_kept_go), .A_REN(go_kept_read_enable), .A_DLY(1'b1),
    .A_ADDR({go_kept_addr, go_kept_addr, go_kept_addr, go_kept_addr, go_kept_addr, go_kept_addr, go_kept_addr, go_kept_addr}),
    .A_DIN(64'h0), .A_BM(64'hffffffffffffffff), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(8'h0), .A_BIST_DIN(64'h0), .A_BIST_BM(64'h0));

  // leaky_hold
  wire leaky_hold_pend;
  wire leaky_hold_go;
  wire leaky_hold_go_d;
  wire leaky_hold_loose_d;
  wire leaky_hold_addr;
  wire leaky_hold_addr_d;
  wire leaky_hold_addr_mux;
  wire leaky_hold_cleared;
  wire leaky_hold_read_enable;
  sg13g2_dfrbpq_1 \u_feeder.leaky_hold_pending  (.CLK(clk), .D(request), .RESET_B(1'b1), .Q(leaky_hold_pend));
  sg13g2_and3_1 leaky_hold_go_gate (.A(leaky_hold_pend), .B(request), .C(rst_n), .X(leaky_hold_go_d));
  sg13g2_and2_1 leaky_hold_loose_gate (.A(request), .B(rst_n), .X(leaky_hold_loose_d));
  sg13g2_dfrbpq_1 \u_feeder.leaky_hold_go  (.CLK(clk), .D(leaky_hold_go_d), .RESET_B(1'b1), .Q(leaky_hold_go));
  sg13g2_dfrbpq_1 \u_feeder.leaky_hold_cleared  (.CLK(clk), .D(address_in), .RESET_B(rst_n), .Q(leaky_hold_cleared));
  sg13g2_mux2_1 leaky_hold_hold (.A0(address_in), .A1(leaky_hold_addr), .S(leaky_hold_pend), .X(leaky_hold_addr_mux));
  sg13g2_or2_1 leaky_hold_leak (.A(leaky_hold_addr_mux), .B(leaky_hold_cleared), .X(leaky_hold_addr_d));
  sg13g2_dfrbpq_1 \u_feeder.leaky_hold_address  (.CLK(clk), .D(leaky_hold_addr_d), .RESET_B(1'b1), .Q(leaky_hold_addr));
  sg13g2_inv_1 leaky_hold_read (.A(leaky_hold_go), .Y(leaky_hold_read_enable));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_feeder.leaky_hold.u_ram  (
    .A_CLK(clk), .A_MEN(leaky_hold_go), .A_WEN(leaky_hold_go), .A_REN(leaky_hold_read_enable), .A_DLY(1'b1),
    .A_ADDR({leaky_hold_addr, leaky_hold_addr, leaky_hold_addr, leaky_hold_addr, leaky_hold_addr, leaky_hold_addr, leaky_hold_addr, leaky_hold_addr}),
    .A_DIN(64'h0), .A_BM(64'hffffffffffffffff), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(8'h0), .A_BIST_DIN(64'h0), .A_BIST_BM(64'h0));

endmodule
