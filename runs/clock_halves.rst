Clock tree halves
=================

Two runs on the RTL of the estimator repair decided how core_clk's
register tree is built. Both started from the same placement, made by
``make flow`` in a clean clone of the estimator repair (run t1).

Run t1: the stock first cut
---------------------------

Placement and the tree met timing (+0.033 ns after placement and +0.004
ns after the tree), and global route read -0.341 ns against -0.424 ns
on release 1.2. The shift stage, which routes globally again
with the trunk rule on every trunk net, then read:

::

  worst slack min -0.934          (shift hold before repair, 728 endpoints)
  u_core/g_lane[0].u_lane/u_fetch.slot_data[203]_sg13g2_dfrbpq_1_Q/SCD   3.012   2.077   -0.934 (VIOLATED)
  wns max -4.112                  (func after the shift stage)
  u_core/g_lane[0].u_lane/step_pos[15]_sg13g2_dfrbpq_1_Q/D   10.852   14.965   -4.112 (VIOLATED)

The capture clock of slot_data[203] passed clkbuf_8_70_0 at (690, 1043)
um, in the channel between ring banks 6 and 4, whose net drove six leaf
buffers of the lane row at y = 1,856 to 1,981 um. On global routing with
the double-width rule that net ran east to x = 1,620 um and back, 4.3 mm
of guides for 1.0 mm of span, and its leaf buffer's delay read 1.82 ns.
Sixteen trunk nets had guides over twice their span plus 400 um.

The tree builder's log shows the cause. Its first cut follows the
longer side of the sinks' box, which was 98.73 by 98.71 wire units, so
it cut west from east where release 1.2 (96.82 by 98.42) had cut north
from south. Each half takes exactly half the sink clusters (782), so
the west half took about 200 leaves of the lane row, north of the ring
field, onto branches south of it. Every such trunk must cross the field,
whose only upright way is the 20 um gap between the bank columns. A
larger ``-clustering_unbalance_ratio`` (0.8 and 0.9) left the tree
unchanged. A trial that moved each tree buffer to the nearest driver one
level up with room (in a scratch session, not kept) moved 977 buffers
and left every one of the 77 tree nets that spanned over 300 um, so no
driver with room lay near those loads.

Run e1: two halves
------------------

The register tree is now built as a north and a south half, each of
half the free registers and stand-ins by height, on an inverter pair at
the middle of the core, and the tree builder takes the halves' nets and
the other clocks' nets by name (doc/flow.rst, Clock tree). A pair of
inverters rather than a buffer drives each half, because the builder
passes over a net that a buffer drives (CTS-0105). The names are given
as plain text, since the builder splits its list at spaces and a Tcl
list loses the names' escaped brackets (CTS-0056).

::

  [INFO FLW-0063] register tree halves: 2906 south and 3524 north sinks
  [INFO CTS-0102]  Path depth 7 - 8      (south)
  [INFO CTS-0102]  Path depth 8 - 9      (north)
  [INFO FLW-0064] tree halves round 0: south 2.841 ns, north 2.906 ns
  [INFO FLW-0045] 3.064 ns median gated arrival, 910 register leaves delayed towards it

.. list-table::
   :header-rows: 1

   * - Figure
     - t1
     - e1
   * - Median gated arrival after the tree (placement estimate)
     - 3.137 ns
     - 3.064 ns
   * - Leaf buffers more than 300 um from their driver
     - 199
     - 91
   * - Func setup at global route
     - -0.341 ns
     - -0.102 ns
   * - Shift hold before repair
     - -0.934 ns
     - -0.003 ns
   * - Shift hold after repair
     - +0.080 ns
     - +0.080 ns
   * - Func setup after the shift stage
     - -4.112 ns
     - -0.107 ns

Run e1 was stopped after the shift stage. The release run of the same
flow (release 1.3) starts from synthesis in a clean clone.
