// Branch levels as the distance stage can read them, bound into both lanes
// of the level miter. The miter compares the view, so the two lanes' level_a
// may differ only while no step is in the window or sum stage and no pass
// setup loads the levels.
module lane_level_view (
  input  logic [7:0] level_a,
  input  logic       window_valid,
  input  logic       sum_valid,
  input  logic       init,
  output logic [7:0] level_a_read
);

  assign level_a_read = (window_valid || sum_valid || init) ? level_a : 8'd0;

endmodule

bind msd_lane lane_level_view u_level_view (
  .level_a      (u_branch.level_a),
  .window_valid (u_branch.window_valid),
  .sum_valid    (u_branch.sum_valid),
  .init         (init),
  .level_a_read ()
);
