Closure run
===========

The closure run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of commit 7fb17c4 with an empty build folder, on 8 threads
(release run rel6). Its flow inputs are those of the fourth pass, and
the flow rebuilt the fourth pass's layout exactly: every stage report
and the final netlist and DEF are identical, so the layout picture is
still runs/fourth_pass.png. What differs from the fourth pass's run is
the fill (Metal3 squares 1 um apart), the activity files without the
testbench's real variables, and two project checks: the clock check
reads slew in the standard cells' measure, and the trunk check takes a
default-width wire that lies within 2 um of its pins at every point for
a taper (both are described in the flow notes, Clock tree). The flow
took 38 minutes, the GDS 3, the sign-off command 79 (8 jobs, with other
work beside it on the machine) and the project's checks 63.

The verdict line, with the pending list of 7fb17c4:

::

  SIGNOFF OPEN nkongsamba (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The record check wrote runs/signoff.csv again, and its figures are the
ones already committed. The lock check runs in CI.

A capacitance miss under the open row
-------------------------------------

The electrical row was open because every capacitance item matched the
pending row for the two tri-state pads. At the slow corner, though, each
of the four modes reads three pins over, not two:

::

  fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_pad_jtag_tdo/pad 1.025e+04 fF (at most 1e+04), u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)

  u_core/u_ring/g_bank[7].u_bank.rd_data[6]_sg13g2_dfrbpq_1_Q/Q  300.000000  321.712097  -21.712070 (VIOLATED)

The third pin is the Q of ring bank 7's read register for bit 6, a
sg13g2_sdfrbpq_1 at (956, 990) that drives u_core/bank_rdata[230] 556 um
north to the lane's fetch mux at (956, 1546), without a buffer. Repair
allows wires up to 1,000 um and keeps 20% of the load in hand on the
flow's estimate, and the extracted net at the slow corner (the sign-off
scales capacitance by 1.12) is 7% over the flop's 300 fF. The fourth
pass had the same pin, and its record quoted the item as two pins. The
pending list now covers the typical and fast corners only, where the two
pads are the only pins over, and ``signoff run --only electrical`` on
this run's database then reads:

::

  FAIL  electrical   25 of 37 items passed, 176 s

So the chip is not signed off. The cure is a buffer on that net, by an
ECO on the routed database or by repair with a stricter wire limit on
the read buses; neither was run in this session.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth pass
     - Closure run
   * - drc
     - 1 (MFil.h, Metal3 24.963% in one window)
     - pass
   * - electrical, capacitance
     - 2 pads over 10 pF; ring bank 7's rd_data[6] at 321.7 fF of 300
       at the slow corner, hidden by the pads' pending row
     - the same
   * - setup, hold, every other sign-off check
     - as the closure run
     - setup +0.228 ns (func, bist), jtag +0.319, shift +5.821; hold
       +0.095 ns; sign-off clock slew 127.1 ps; IR 0.49%, power 133.3 mW
   * - clock-check (project)
     - failed: 171 ps at ring bank 4's A_CLK, one 5.66 um stub
     - pass, 49 of 49: A_CLK reads 0.128 ns at 20 to 80% (0.171 ns in
       the SRAM's 30 to 70% with derate 0.5); the stub is a taper that
       joins two pins, within 1.56 um of them at every point
   * - supply-check (project)
     - failed on misread activity
     - pass: BIST 135.90 mW, workload 107.93 mW, drop 0.753% at most
       (VSS, workload scaled by 1.574), current density 38.5% at most
       (Metal1)

The other project checks pass as in the fourth pass: scan-flush (four
chains of 2,281 to 2,282 flops, 0 wrong bits), netlist-mbist (both
runs), netlist-xcheck (33,602 checks), both activity files, tm2-check,
final-floorplan-check (56.0%), final-scan-check and bsdl-check (37 of
37). The scan capture check was added after this run started, and was
run by itself on the run's database and parasitics: setup +5.776 ns at
the slow corner and hold +0.065 ns at the fast corner, at the tester's
40 ns clk.
