// Reset crossing case

module reset_case(clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output [1:0] q;
  wire clk;
  wire rst_n;
  wire d;
  wire [1:0] q;
  wire state;
  wire state_n;
  wire tie;
  wire meta;
  wire held;
  wire gated_clk;
  wire [31:0] rdata;

  sg13g2_tiehi u_tie (
    .L_HI(tie)
  );
  sg13g2_dfrbpq_1 \state$_DFF_PN0_ (
    .CLK(clk),
    .D(d),
    .Q(state),
    .RESET_B(rst_n)
  );
  sg13g2_inv_1 u_state_n (
    .A(state),
    .Y(state_n)
  );
  // Cleared by the same reset, so no crossing
  sg13g2_dfrbpq_1 \meta$_DFF_PN0_ (
    .CLK(clk),
    .D(state_n),
    .Q(meta),
    .RESET_B(rst_n)
  );
  // Not cleared: a crossing at D
  sg13g2_dfrbpq_1 \held$_DFF_P_ (
    .CLK(clk),
    .D(state_n),
    .Q(held),
    .RESET_B(tie)
  );
  // Not cleared and gated by state: a crossing at the enable
  sg13g2_slgcp_1 u_gate (
    .CLK(clk),
    .GATE(state),
    .GCLK(gated_clk),
    .SCE(d)
  );
  sg13g2_dfrbpq_1 \word$_DFF_P_ (
    .CLK(gated_clk),
    .D(d),
    .Q(q[1]),
    .RESET_B(tie)
  );
  // A macro pin driven by a cleared register
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(state_n),
    .A_DOUT(rdata)
  );
  assign q[0] = held;
endmodule
