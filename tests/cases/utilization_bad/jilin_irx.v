module jilin_irx(clk, rst_n);
  input clk;
  input rst_n;
  wire rst;
  wire rst_d;
  fakeram_256x128 \g_bank[0].u_bank_channel.g_macro[0].u_sram.u_macro  (
    .clk(clk)
  );
  fakeram_256x128 \g_bank[0].u_bank_channel.g_macro[1].u_sram.u_macro  (
    .clk(clk)
  );
  fakeram_256x128 \g_bank[1].u_bank_channel.g_macro[0].u_sram.u_macro  (
    .clk(clk)
  );
  fakeram_256x128 \g_bank[1].u_bank_channel.g_macro[1].u_sram.u_macro  (
    .clk(clk)
  );
  fakeram_256x128 \g_bank[2].u_bank_channel.g_macro[0].u_sram.u_macro  (
    .clk(clk)
  );
  fakeram_256x128 \g_bank[2].u_bank_channel.g_macro[1].u_sram.u_macro  (
    .clk(clk)
  );
  fakeram_256x128 \g_bank[3].u_bank_channel.g_macro[0].u_sram.u_macro  (
    .clk(clk)
  );
  fakeram_256x128 \g_bank[3].u_bank_channel.g_macro[1].u_sram.u_macro  (
    .clk(clk)
  );
  fakeram7_256x256 \u_chan_table.u_port0.u_macro  (
    .clk(clk)
  );
  fakeram7_256x256 \u_chan_table.u_port1.u_macro  (
    .clk(clk)
  );
  INVx1_ASAP7_75t_R _1_ (
    .A(rst_n),
    .Y(rst_d)
  );
  DFFHQNx1_ASAP7_75t_R \rst$_DFF_P_  (
    .QN(rst),
    .CLK(clk),
    .D(rst_d)
  );
endmodule
