Release 1.3, second ECO
=======================

This run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit e30688f (run rel14). The clone took the routed database of release
1.3 (run rel13, a clean clone of 711e80d, whose inputs up to detailed
routing are those of e30688f) and ran the ECO stage, the final database,
the GDS, the sign-off command and every project check itself. A second
clean clone's flow, from the same routed database, gave the same final
database and DEF byte for byte.

The verdict line:

::

  SIGNOFF PASS nkongsamba: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``make signoff`` still exits 1, because the project's floorplan check
fails on utilization alone (57.9% against 52% with a band of 5 points,
signoff/pending).

``signoff run signoff/nkongsamba.toml --release -j 8`` then ran on the
same clone and database, in 43 minutes:

::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS nkongsamba: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its DRC noted "the kit's extra rules were not run: this is a release of
over 10,000 cells" and took 2,258 s; the record run's DRC took 4,342 s
without that note. Both DRC runs noted 901 markers left uncounted inside
the kit's black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 to
Pad.fR_TM2). In both runs the lock check found nothing to compare in the
clone; ``signoff run --only lock`` in the project's working checkout
passed 2 of 2 items.

.. image:: release_1_3_eco2.png

What changed since the release 1.3 record
-----------------------------------------

Only the ECO stage (e30688f). Release 1.3's ECO left four TCK boundary
cells' clock pins (bsr_chain[20], [21], [25] and [28]) on their leaf,
since no net of the same clock source had a nearer driver, and sign-off
read up to 184.02 ps there at the typical corner against 150 ps. The
leaf's buffer, an sg13g2_buf_16 at (1,439, 888) um, drove them 560 to
1,188 um away along the pad ring. The ECO now gives the far pins that
stay on a net one sg13g2_buf_16 halfway in Manhattan distance between
the net's driver and the farthest of them; here the repeater went to
(920.4, 963.9) um with all four pins. The step it replaces sized up the
driver, which was already the largest buffer.

The ECO log of this run:

::

  [WARNING FLW-0075] bsr_chain\[20\]_sg13g2_dfrbpq_1_Q: no nearer net of tck from cell tck_balance_2_222746 to take its clock pin
  ... the same for bsr_chain[21], [25] and [28]
  [INFO FLW-0074] u_core/u_ring/g_bank\[4\].u_bank.wr_addr\[3\]_sg13g2_dfrbpq_1_Q: clock pin at 0.230 ns moves from clknet_7_0_0_register_half_net_north to clknet_leaf_0_register_half_net_north, 50.6 um away
  [INFO FLW-0077] clknet_4_5__leaf_g_bsr\[0\].u_cell.tck_regs: 4 far clock pins take a repeater at (920.4, 963.9), 1188.5 um from the driver to the farthest
  [INFO FLW-0072] 0 hold endpoints take a delay cell

Sign-off's clocks check now reads:

::

  PASS  clocks       32 of 32 items passed, 1520 s

with 105.64 ps at the worst clock pin of any mode (a core_clk pin of the
detector), and the project's clock check passes 59 of 59 items with 90
ps at bsr_chain[25], the worst TCK pin.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 record (19c75c3)
     - This run (e30688f)
   * - Setup, func, bist and jtag (slow corner)
     - +0.081 ns
     - +0.082 ns
   * - Setup, shift
     - +6.791 ns
     - +6.751 ns
   * - Hold (fast corner)
     - +0.098 ns
     - +0.098 ns
   * - Clock pin slew, typical
     - 184.02 ps (4 TCK pins over 150)
     - 105.64 ps, none over
   * - Clock skew and insertion (clock check, slow corner)
     - core_clk 0.513 and 2.624 ns; tck 0.409 and 2.886 ns
     - core_clk 0.513 and 2.624 ns; tck 0.408 and 2.886 ns
   * - Logic cells, registers
     - 37,556, 9,867
     - 37,556, 9,867
   * - Cell area, utilization
     - 1,183,087 um2, 57.9%
     - 1,183,143 um2, 57.9%
   * - Power (BIST), IR drop
     - 130.4 mW, 0.48%
     - 130.4 mW, 0.48% (5.78 mV)
   * - Coverage, lines and branches
     - 99.2%, 98.9%
     - 99.2%, 98.9%
   * - Mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Pair cycles, latency
     - 908, 1,086
     - 908, 1,086
   * - RTL simulation, twelve bench runs
     - 34.1 s
     - 31.8 s

Project checks on the final database: scan flush passes on four chains
of 2,439 to 2,440 flops; both MBIST runs pass; the four-state check
passes 33,602 checks; the scan, BSDL (37 of 37) and TopMetal2 checks
pass; capture at 40 ns has +6.741 ns of setup and +0.078 ns of hold;
the clock check passes 59 of 59; the floorplan check fails on
utilization alone. The supply check met every target on its six runs:
the worst drop is 1.051% (VSS, BIST at the slow corner, scaled 1.684
times) and the worst current density 31.9% of the LEF limit (Metal1 on
VDD, workload at the fast corner).

Times: the ECO stage took 17 minutes, the final database and GDS 4, the
sign-off command 72 with the layout checks beside it (DRC the longest
check, 4,342 s), and the three checks on its SPEF 22.
