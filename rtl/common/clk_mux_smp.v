(* keep_hierarchy *)
module clk_mux_smp (
  input  clk_w,
  input  clk_d,
  input  sel,
  input  arst_n,
  output clk_out,
  output switching
);

  wire gclk_w;
  wire gclk_d;
  wire own_w;
  wire own_d;
  wire give_w;
  wire give_d;
  wire steady_w;
  wire steady_d;

  // the smp_w leg owns the output in reset and decides first after it
  clk_mux_leg #(
    .SEL_VALUE   (1'b0),
    .RESET_OWNER (1'b1)
  ) u_leg_w (
    .clk        (clk_w),
    .arst_n     (arst_n),
    .sel        (sel),
    .give_other (give_d),
    .own_other  (own_d),
    .gclk       (gclk_w),
    .own        (own_w),
    .give       (give_w),
    .steady     (steady_w)
  );

  clk_mux_leg #(
    .SEL_VALUE   (1'b1),
    .RESET_OWNER (1'b0)
  ) u_leg_d (
    .clk        (clk_d),
    .arst_n     (arst_n),
    .sel        (sel),
    .give_other (give_w),
    .own_other  (own_w),
    .gclk       (gclk_d),
    .own        (own_d),
    .give       (give_d),
    .steady     (steady_d)
  );

  // at most one leg is enabled, and each enable changes only while its clock is low
  assign clk_out = gclk_w | gclk_d;

  assign switching = !(steady_w || steady_d);

endmodule
