Release 1.0
===========

Release 1.0 is commit 47f5837's design, flow and constraints, built once
from a clean checkout with an empty build folder:

::

  git clone <repository> rel && cd rel && ln -s <empty folder> build
  make signoff SIGNOFF_FLAGS=--record

The flow, the GDS, the sign-off command (8 jobs) and the project's own
checks ran in that one command on 8 threads. Its layout is the third
pass, described with its causes and fixes in third_pass. The sign-off
command's verdict line was:

::

  SIGNOFF FAIL nkongsamba (not signed off): 24 passed; failed: rtl, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The rtl, clocks and record checks failed only because pending rows from
the second pass had nothing left under them; the rows were then removed.
runs/signoff.csv holds the 20 figures that this run recorded. The
misses left are those of signoff/pending: setup and output setup on the
one path from spi_cs_n to spi_miso, the fanout of the sample tree's
root buffer, and the two tri-state pads' load. With the updated pending list, the same database was judged again by
``signoff run --only slack,electrical,clocks,rtl,record`` (from the same
clone, 8 jobs): slack and electrical OPEN (every miss on a pending row),
clocks, rtl and record PASS, verdict SIGNOFF PARTIAL. Since
something is open, ``signoff run --release`` was not run: the release
bars allow nothing open.

The project's checks that followed, in the order make ran them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-flush
     - pass: four chains of 2,281, 2,281, 2,281 and 2,282 flops, 0 wrong bits
   * - netlist-mbist
     - pass: mbist_jtag and mbist_spi on the final netlist
   * - netlist-xcheck
     - pass: 33,602 checks, no control output unknown
   * - netlist-bist-activity, netlist-workload-activity
     - pass: the two activity files for power and supply
   * - clock-check
     - fail: 48 passed, 3 failed; insertion (core_clk 2.678 ns, smp_clk
       1.687 ns), skew (0.341 ns, 0.111 ns) and slew pass, but 2 of 1,702
       trunk nets (clknet_leaf_1258 and clknet_leaf_280 of
       bsr_in[15]_regs) have no double-width rule
   * - supply-check
     - pass: drop 0.81% worst (VSS, workload at 1.25 times the BIST
       peak), density 32.6% of the LEF limit worst (Metal1, workload)
   * - tm2-check
     - pass: no pair of wide TopMetal2 lines under 5 um over 50 um
   * - final-floorplan-check
     - pass: utilization 55.9% within 5 points of 52%
   * - final-scan-check
     - pass
   * - bsdl-check
     - pass: 37 of 37 comparisons

The make target ended with exit 1, as it must with a failing check.

Every figure of the README's table was compared with this run's reports
and taken from them; the rows that cite an older run say so and why.

The scan flush, the MBIST runs and the four-state check ran on the final
netlist without back-annotated delays: the cells' Verilog models with a
0.1 ns delay on every flop output, as tests/scan and tests/netlist set
them up. Their logs end in a pass or fail line.

The hand-off views (``make views``) were built from this run's final
database in the same clone and read back: 17 readbacks passed (GDS and
LEF in KLayout, netlists, SPEF, SDC and Liberty in OpenSTA). Their own
timing sessions, on the views' SPEF without the sign-off's capacitance
scaling, read func setup +0.050 ns at the slow corner and hold +0.049
ns at the fast corner.
