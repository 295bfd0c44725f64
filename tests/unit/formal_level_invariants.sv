// Pass sequence invariants of the unchanged lane, bound into the miter's
// original lane only. They make the miter inductive, and the same proof
// checks each of them.
module lane_level_invariants (
  input logic       has_job,
  input logic       start_pending,
  input logic       second_pending,
  input logic       active,
  input logic       forget_pending,
  input logic [7:0] la,
  input logic [7:0] level_a,
  input logic       window_valid
);

  // level A follows the job's LA but in the first setup cycle
  always_comb assert (start_pending || level_a == la);

  // the first setup finds the job new with nothing in flight
  always_comb assert (!start_pending || (has_job && !active && !window_valid && !forget_pending));

  // a pass or a pending forget holds the job
  always_comb assert (!second_pending || (has_job && !forget_pending));
  always_comb assert (!active || (has_job && !forget_pending));
  always_comb assert (!forget_pending || has_job);

endmodule

bind msd_lane lane_level_invariants u_level_invariants (
  .has_job        (has_job),
  .start_pending  (start_pending),
  .second_pending (second_pending),
  .active         (active),
  .forget_pending (forget_pending),
  .la             (la),
  .level_a        (u_branch.level_a),
  .window_valid   (u_branch.window_valid)
);
