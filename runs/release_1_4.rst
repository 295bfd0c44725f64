Release 1.4
===========

This run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 9dc7747 (run rel15). The clone took the final database of r20, a
clean clone of f7a6d76 whose flow inputs (RTL, flow scripts, settings
and constraints) are those of 9dc7747, and ran the GDS, the sign-off
command and every project check itself. Later commits change documents
and run records only.

The verdict line:

::

  SIGNOFF PASS nkongsamba: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``make signoff`` exits 1, because two project checks fail, so release
1.4 is not signed off (both in signoff/pending):

::

  FAIL  utilization 57.0% within 5 points of 52% (cells 1151411 um2, macros 881590 um2)
  FAIL core_clk slew at 18367 tree pins (1 ports and bond pads without a limit), 7 over, worst 0.152 ns of 0.150 at u_core/u_detector/g_beam[2].own_history[225]_sg13g2_dfrbpq_1_Q/CLK func typ_1p20V_25C
  clock-check: 55 passed, 8 failed, logs in build/clocks/check

The clock check's 8 items are the typical corner of the four modes, at
the same 7 pins, where the sign-off's clocks check reads 146.49 ps
against 150 ps and passes. The ECO moved 22 register clock pins over
ECO_CLOCK_SLEW to a nearer net of their clock gate (one on release 1.3's
route); three went onto one clone of beam 2's gate, bit 201 of the
seven among them, and the ECO does not check the slew of the net that
takes them. The utilization is 0.04 points outside the band. The lock
check had nothing to compare in the clone.

.. image:: release_1_4.png

What changed since release 1.3
------------------------------

The estimator's missing-level measurement (doc/specification.rst,
Estimator). Far clear samples vote for a candidate level and the fourth
that agrees with it within LA / 4 gives the level, a far sample must lie
more than LA / 4 above the floor, and without four a balance of the
samples near the level seen decides between that level and LA moved by
the deviation of the samples near LA. The estimator registers watched
samples on entry and compares them a cycle before it counts them
(runs/release_1_4_trials.rst), so the level reaches the dispatcher five
cycles after the estimator receives the sample that ends the watch.

The clock tree's leaves are ``sg13g2_buf_4`` and its branches
``sg13g2_buf_8``, with no dummy loads (doc/flow.rst, Clock tree).

The flow to the final database (r20)
------------------------------------

Global routing read -0.921 ns before repair and -0.394 ns after it, on
seven endpoints of the lane's fetch pointers (a path of about 30 gates
from ``first_time`` to ``pointer[13]``), where release 1.3 read -0.102
ns at the detector. The shift stage's functional report read -0.383 ns
and -0.020 ns of hold. Detailed routing ended with 0 violations after
three antenna rounds. The ECO's setup repair on extracted parasitics
left only the reply pads' misses that both corners in one session show
(as on release 1.3), and its hold repair ended at +0.080 ns:

::

  [INFO RSZ-0094] Found 9 endpoints with setup violations.
      final |       0 |      34 |        0 |      0 |     0 |    +0.0% |   -9.333 |     -112.0 |      -83.2 |      9 | rpl_valid
      final |       0 |      79 |            0 |    +0.1% |   0.080 |   0.000 | u_core/u_estimator/s1_beam[1]_sg13g2_dfrbpq_1_Q/D

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (rel14)
     - Release 1.4 (rel15)
   * - Setup, func, bist, jtag (ns)
     - +0.082
     - +0.640
   * - Setup, shift (ns)
     - +6.751
     - +7.026
   * - Hold (ns)
     - +0.098
     - +0.096
   * - Clock pin slew, sign-off (ps)
     - 105.64
     - 146.49
   * - core_clk insertion and skew (ns)
     - 2.624, 0.513
     - 2.788, 0.458
   * - Power, BIST, typical (mW)
     - 130.4
     - 107.0
   * - IR drop, sign-off
     - 0.48%
     - 0.39% (4.73 mV)
   * - IR drop, supply check (worst of 6 runs)
     - 1.051%
     - 0.822%
   * - Current density, supply check
     - 31.9%
     - 28.2%
   * - Logic cells, registers
     - 37,556, 9,867
     - 38,454, 10,092
   * - Cell area (um2), utilization
     - 1,183,143, 57.9%
     - 1,151,411, 57.0%
   * - Coverage, lines and branches
     - 99.2%, 98.9%
     - 99.2%, 98.6%
   * - Mutants
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Bench, twelve runs (s)
     - 31.8
     - 32.8
   * - Pair cycles, latency cycles
     - 908, 1,086
     - 908, 1,086

DRC ran 863 rules and noted 901 markers left uncounted inside the kit's
black boxes where a bond pad meets its I/O cell, as on release 1.3.
``signoff run --release`` was not run on this database, and the area
recovery step tried on r20's routed database (repair_timing
-recover_power, 0.2% less design area before its incremental route) was
stopped unfinished and is not in the flow.
