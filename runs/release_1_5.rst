Release 1.5
===========

This run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 1d2c60a (run rel18). The clone took the database of r26, a clean
clone of f43363e run with ``make flow`` to the ECO, to which the antenna
stage and the final stage of 1d2c60a were then applied in the same
clone. The RTL, constraints and the flow's scripts up to the ECO are
those of 1d2c60a. The clone ran the GDS, the sign-off command and every
project check itself.

The run had not ended when this record was written, and release 1.5 is
not signed off. The electrical check fails on one net:

::

  FAIL  electrical   33 of 37 items passed, 1942 s
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core/g_lane[0].u_lane/u_fetch.g_bank[0].addr_q[3]_sg13g2_dfrbpq_1_Q/D 3.106 ns (at most 2.507), ..._sg13g2_o21ai_1_Y/Y

The same two pins fail in shift, bist and jtag. The ``sg13g2_o21ai_1``
lies at (1108.32, 1871.10) and the flop at (1016.16, 1610.28), as in
the ECO's database, so the ECO's repair on extracted parasitics left
about 350 um of wire on a single o21ai. It was not repaired in this
release. Passed when this was written: design, size, structure, equiv,
antenna (405 s), placement, crossings, corners, slack (81 of 81), bench
(17 of 17, 49 s of runs) and ir.

The project's clock and capture checks ran on rel18's SPEF in a second
clone of 1d2c60a while the sign-off command ran:

::

  clock-check: 59 passed, 0 failed, logs in build/clocks/check
  PASS core_clk slew at 18069 tree pins (1 ports and bond pads without a limit), 0 over, worst 0.129 ns of 0.150 at u_core/u_detector/g_beam[3].own_history[329]_sg13g2_dfrbpq_1_Q/CLK func typ_1p20V_25C
  PASS core_clk skew 0.594 ns, limit 0.6 func slow_1p08V_125C
  capture-check: 4 passed, logs in build/capture

Beside the sign-off command, scan flush, both MBIST runs (2 passed) and
the four-state check (33,602 passed) passed. The supply, TopMetal2,
final scan and BSDL checks had not run.

.. image:: release_1_5.png

What changed since release 1.4
------------------------------

The estimator measures a missing level that shows in fewer than four
clear samples (doc/specification.rst, Estimator). When A ends inside
B's watch, both on shows only in the clear samples before A's last one,
and release 1.4 put the level at LA. Now, when the watch ends with the
balance at -4 or below and the last candidate holds two or more samples
and at least -balance / 2 of them, the level is the candidate's rounded
mean. The first form of the rule (02a0657) applied it only below -4,
and the model's level study of clean pairs with A ending in B's watch
then lost pair 841, whose both-on level shows in two clear samples; the
rule of f43363e takes it.

The ECO moves a far register clock pin only to a net whose predicted
slew stays within ECO_CLOCK_SLEW, removes gate clones left without
loads, and shares tie cells (doc/flow.rst, ECO). Area recovery was tried
on release 1.4's routed database (r22) and broke the reset tree's
recovery (-2.254 ns in the sign-off that was then stopped, rel16), so it
is not in the flow. A new stage resizes a gate that the ECO's diodes
leave over its antenna ratio.

Runs
----

r24, a clean clone of b0569b0, was stopped in detailed routing when the
estimator changed. r25, a clean clone of 02a0657, reached the final
database at 56.9% of the core with 0 antenna violations, and its
sign-off passed every check through the rtl check (slack 81 of 81,
clocks 32 of 32, electrical 37 of 37) before it was stopped for r26;
its ECO moved no clock pin and put one repeater on five boundary cell
pins.

r26, a clean clone of f43363e, routed with 0 violations. Global routing
read -0.293 ns after repair (TNS -0.716 ns), on the lane's fetch
pointers as in release 1.4. The ECO removed 865 of 1,007 tie cells,
moved 6 far clock pins, removed one empty clone of beam 2's gate, put a
repeater on three pins, and ended its hold repair at +0.080 ns. Its
antenna rounds left one violation through all three rounds:

::

  Net: clknet_3_2_0_g_bsr\[0\].u_cell.tck_regs
    Pin:   clkbuf_4_4_0_g_bsr\[0\].u_cell.tck_regs_balance21988/A (sg13g2_buf_2)
      Layer: Metal2
        Cumulative area ratio:  213.94
        Required ratio:  200.00 (Cumulative area) (VIOLATED)

The sign-off's antenna check runs check_antennas on the final database,
so the first sign-off of r26 (rel17) was stopped before it reached the
check. The antenna stage (1d2c60a) resized that buffer to sg13g2_buf_4
and routed 1,605 nets again, with 0 routing and 0 antenna violations,
and the final database fills 56.8% of the core (cells 1,143,649 um2,
macros 881,590 um2).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (rel15)
     - Release 1.5 (rel18)
   * - Setup, func, bist, jtag (ns)
     - +0.640
     - +0.676
   * - Setup, shift (ns)
     - +7.026
     - +7.005
   * - Hold (ns)
     - +0.096
     - +0.085
   * - Slew, sign-off electrical
     - met
     - 2 pins over (3.106 ns against 2.507)
   * - Clock pin slew, clock check at typical (ps)
     - 152 (7 pins over)
     - 129
   * - core_clk insertion and skew (ns)
     - 2.788, 0.458
     - 2.978, 0.594
   * - Logic cells at synthesis
     - 38,452
     - 38,736
   * - Cell area (um2), utilization
     - 1,151,411, 57.0%
     - 1,143,649, 56.8%
   * - Bench, twelve runs (s)
     - 32.8
     - 49
   * - Pair cycles, latency cycles
     - 908, 1,086
     - 908, 1,086 (CI run of 4a5b730)

The setup and hold figures are the worst slacks in the sign-off's own
timing reports of rel18, whose slack check passed. ``signoff run
--release`` was not run, and runs/signoff.csv keeps release 1.4's
record, since rel18's ``--record`` writes it only at the end of the
run.
