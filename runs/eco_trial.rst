ECO trial
=========

The ECO trial is the current flow, with the ECO stage in the chain, run
on the closure run's routed database in a development build (a copy of
that run's build folder, so only the ECO, final and GDS stages ran),
followed by the sign-off command on 8 jobs and the project's checks. It
is not a clean-checkout run. The flow's stages are repeatable at a fixed
thread count, and the closure run rebuilt the fourth pass exactly, so a
clean run of this flow was expected to give this layout. The release
run (runs/release_run.rst) is that run, and it gave this database
exactly. The ECO stage took 14 minutes at 8 threads, the sign-off command
76 minutes.

.. image:: eco_trial.png

The stage added 6 clock split buffers, 14 repair buffers (one of them on
ring bank 7's rd_data[6]) and 102 hold buffers, resized 4 cells, and
routed 2,433 nets again. Detailed routing ended with 0 violations and,
after 5 diodes on 3 nets, 0 antenna violations.

The verdict, with the pending list of that moment (typical and fast
corners only):

::

  SIGNOFF FAIL nkongsamba (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults
  fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pad_jtag_tdo/pad 1.025e+04 fF (at most 1e+04), u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
  fail excepted_endpoints: 19712, recorded as 19708 (within 0.02)

At the slow corner the two tri-state pads are now the only pins over,
as at the other corners, so the pending row covers every capacitance
item again. The record check compares with runs/signoff.csv, which
holds the closure run's figures: the ECO's layout has four more
endpoints under exceptions. The next ``make signoff
SIGNOFF_FLAGS=--record`` renews the record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run
     - ECO trial
   * - setup, slow corner (func, bist, jtag)
     - +0.228 ns
     - +0.324 ns
   * - setup, shift
     - +5.821 ns
     - +5.792 ns
   * - hold, every mode
     - +0.095 ns
     - +0.090 ns
   * - capacitance at the slow corner
     - 2 pads and rd_data[6] (321.7 fF of 300)
     - 2 pads
   * - DRC, LVS, antenna, routing
     - pass
     - pass
   * - power, IR drop
     - 133.3 mW, 0.49%
     - 133.4 mW, 0.49%
   * - cells (signoff cell_area_um2), utilization
     - 1,112,824 um2, 56.0%
     - 1,114,807 um2, 56.0%
   * - sign-off clock slew at typical, skew
     - 127.1 ps
     - 127.1 ps

The project's checks, run on the trial's database and parasitics, all
pass: scan-flush (0 wrong bits on four chains), netlist-mbist (both
runs), netlist-xcheck (33,602 checks), both activity files, clock-check
(49 of 49), capture-check (4 of 4), supply-check (every target),
tm2-check, final-floorplan-check, final-scan-check and bsdl-check (37 of
37).
