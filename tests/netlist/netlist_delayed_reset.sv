// The kit's cells with a reset see it through delayed_RESET_B, which only
// their $recrem check drives. Verilator drops that check, so the cells would
// stay in reset. Bound into each such cell, this drives it from RESET_B.
module netlist_delayed_reset (
  input  wire reset_pin,
  output wire delayed_reset
);

  assign delayed_reset = reset_pin;

endmodule

bind sg13g2_dfrbp_1 netlist_delayed_reset u_delayed_reset (.reset_pin (RESET_B), .delayed_reset (delayed_RESET_B));
bind sg13g2_dfrbp_2 netlist_delayed_reset u_delayed_reset (.reset_pin (RESET_B), .delayed_reset (delayed_RESET_B));
bind sg13g2_dfrbpq_1 netlist_delayed_reset u_delayed_reset (.reset_pin (RESET_B), .delayed_reset (delayed_RESET_B));
bind sg13g2_dfrbpq_2 netlist_delayed_reset u_delayed_reset (.reset_pin (RESET_B), .delayed_reset (delayed_RESET_B));
bind sg13g2_dlhr_1 netlist_delayed_reset u_delayed_reset (.reset_pin (RESET_B), .delayed_reset (delayed_RESET_B));
bind sg13g2_dlhrq_1 netlist_delayed_reset u_delayed_reset (.reset_pin (RESET_B), .delayed_reset (delayed_RESET_B));
bind sg13g2_dllr_1 netlist_delayed_reset u_delayed_reset (.reset_pin (RESET_B), .delayed_reset (delayed_RESET_B));
bind sg13g2_dllrq_1 netlist_delayed_reset u_delayed_reset (.reset_pin (RESET_B), .delayed_reset (delayed_RESET_B));
bind sg13g2_sdfrbp_1 netlist_delayed_reset u_delayed_reset (.reset_pin (RESET_B), .delayed_reset (delayed_RESET_B));
bind sg13g2_sdfrbp_2 netlist_delayed_reset u_delayed_reset (.reset_pin (RESET_B), .delayed_reset (delayed_RESET_B));
bind sg13g2_sdfrbpq_1 netlist_delayed_reset u_delayed_reset (.reset_pin (RESET_B), .delayed_reset (delayed_RESET_B));
bind sg13g2_sdfrbpq_2 netlist_delayed_reset u_delayed_reset (.reset_pin (RESET_B), .delayed_reset (delayed_RESET_B));
