module miss_unit(clk, reset, alloc_en);
  input clk;
  input reset;
  output [7:0] alloc_en;
  wire _01_;
  wire _02_;
  DFFHQNx1_ASAP7_75t_L \prev_new[0]$_SDFF_PPN_  (
    .QN(_01_),
    .CLK(clk),
    .D(reset)
  );
  DFFHQNx1_ASAP7_75t_L \spare_state[0]$_DFF_P_  (
    .QN(_02_),
    .CLK(clk),
    .D(_01_)
  );
  INVx1_ASAP7_75t_L _03_ (
    .Y(alloc_en[0]),
    .A(_02_)
  );
endmodule
