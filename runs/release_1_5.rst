Release 1.5
===========

This run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 1d2c60a (run rel18). The clone took the database of r26, a clean
clone of f43363e run with ``make flow`` to the ECO, to which the antenna
stage and the final stage of 1d2c60a were then applied in the same
clone. The RTL, constraints and the flow's scripts up to the ECO are
those of 1d2c60a. The clone ran the GDS, the sign-off command and every
project check itself.

The run had not ended when this record was written. It had passed
design, size, structure, equiv and antenna.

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

Release 1.5's sign-off figures are not yet recorded. The final DEF fills
56.8% of the core, and the CI run of 4a5b730 measured 908 cycles a pair
and a latency of 1,086 cycles on the RTL.
