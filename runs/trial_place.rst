Trial placement with one lane
=============================

The first placement of the one-lane chip ran ``make -f flow/flow.mk
ci-place`` on the RTL of commit 6c4d7f1 with ``LANES`` = 1 and the
floorplan redone for one lane (2,610 um die, 1,889.76 x 1,886.22 um core).
It took five runs to reach a legal placement, and ``ci-place`` still failed
on the power grid and on two test modes. The last runs, on commit f03df77,
cured both, and ``ci-place`` now passes. The picture beside this record
shows that placement with the supply nets hidden, and it comes from ``make
-f flow/flow.mk picture PICTURE=runs/trial_place.png``. Figures are at the
slow corner with ideal clocks, placement parasitics, scan flops, 5% OCV and
0.25 ns of setup uncertainty. Hold is the worst hold slack at the fast
corner.

Crash in timing-driven placement
--------------------------------

The earlier trial with two stand-in lanes stopped in the placer with::

  [CRITICAL RSZ-2008] buffering pin u_core/g_lane\[1\].u_lane/reading_sg13g2_dfrbpq_1_Q/Q: wire step options empty

The one-lane chip stopped at the same point, in the placer's first
timing-driven repair, with a different message::

  stl_vector.h:1130: ... std::vector<sta::Delay> ... operator[]: Assertion '__n < this->size()' failed.
   6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   9# sta::Search::findRequireds(int)
  10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
  11# rsz::Resizer::findResizeSlacks(bool)
  12# gpl::TimingBase::executeTimingDriven(bool)

The net named in the old message is ordinary (one flop driving three gates
and a port), so we cut the problem down by changing one thing at a time on
the same floorplan.

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - as written (two corners, eight threads)
     - assertion after 28,800 of 32,609 pins
   * - synthesis buffers removed first (2,220), as the stock flow does
     - assertion
   * - slow corner only
     - assertion
   * - one thread
     - assertion
   * - clocks and case analysis only, no exceptions or port delays
     - assertion
   * - func.sdc without the generated clock rpl_clk
     - global placement finishes (``GPL-1001``)

So the generated clock is the trigger. rpl_clk is defined on its output
port, and its source path runs through the rpl_clk register in the reply
output. That register also drives nine gates of the reply output and one
of the boundary register, so its net has fanout 12 and the placer buffers
it. Once a buffer sits on the source path of a generated clock, the
required-time search fails. No source of the tool is installed, so we
could not confirm the mechanism, nor whether the old ``RSZ-2008`` is the
same fault met earlier in the search. That design had the same register
and clock.

The placement script now gives the ten data loads their own
``sg13g2_buf_2`` before placement and keeps the register's net and the
pad's net out of repair. With that change ``-timing_driven`` stays on.

Repair stalls on paths that only exist before the tree
------------------------------------------------------

The next run placed but sat in the first ``repair_timing`` for six
minutes on one path, and was stopped by hand::

       0* | ... |  -14.668 |  -62.7 |  -71.2 |  92 | bsr_chain\[15\]_sg13g2_dfrbpq_1_Q/D

  5530   16.49   36.74   18.83   19.13 ^ u_pad_clk/p2c (sg13g2_IOPadIn)

The boundary cell that observes the ``clk`` pad sees the unbuffered core
clock net as data. After fixing that, the same happened on ``rpl_data[7]``
at -4.718 ns. There rpl_clk has no source latency while core_clk is ideal,
so the reply pads miss the 7 ns of the rpl_clk pad, which the data path
carries in full. Both kinds of path are timed correctly only on the built
tree, so placement now leaves them out with two false paths set in the
placement script alone. The SDC is unchanged and sign-off reads it as it
is.

The same run showed that every net of every pad was kept from repair.
That left scan_en driving 8,629 scan enables and the reply drivers pulling
0.2 pF pad inputs with 3 ns edges. Only the nets to the bond pads are kept
now.

Legalization and rebuffer chains
--------------------------------

With those changes the first legal placement came out at -0.543 ns. Setup
repair had reached -0.091 ns, and legalization (up to 190 um of
displacement) and 151 hold buffers took the rest. A second setup repair
after hold made it worse, -0.659 ns, because it strung 37 single
``sg13g2_buf_1`` cells behind one compare output of the add-compare-select
array (4.0 ns of buffers) and then gave up::

  ... u_acs.metric[166]_sg13g2_nand2b_1_A_... (sg13g2_o21ai_1)   2.824
  ... rebuffer16674/X (sg13g2_buf_1)                             3.025
  ... rebuffer16638/X (sg13g2_buf_1)                             7.052

Every rebuffer that feeds only another rebuffer is now removed after that
repair (164 cells in the last run).

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - Failing endpoints
     - Hold (ns)
     - Cells and macros (um2)
   * - one setup repair
     - -0.543
     - -13.225
     - 57
     - +0.023
     - 1,739,375
   * - second setup repair after hold
     - -0.659
     - -4.519
     - 26
     - +0.023
     - 1,740,862
   * - chains removed (final)
     - -0.276
     - -2.118
     - 12
     - +0.023
     - 1,739,803

The final run is the same in two clean ``ci-place`` runs, and
``ci-place`` takes 7 to 8 minutes on eight threads. The global route (``make groute``, 2 min 50 s)
needed 24 extra iterations and ended with no overflow, at 26% of Metal2
and 21% of Metal3::

  Metal2          364566         95984           26.33%             0 /  0 /  0
  Metal3          681044        142030           20.85%             0 /  0 /  0
  Total          3093330        351162           11.35%             0 /  0 /  0

With global-route parasitics the same ACS endpoints read -1.024 ns, and
bit 13 of the fetch pointer of bank 0 joins them at -0.859 ns.

The same flow on commit 97136e7, where the capture packs its words
differently and the lane synthesizes to 14,996 logic cells, gave a worse
result. We tried three orders of the repairs on its global placement.

.. list-table::
   :header-rows: 1

   * - Repairs after global placement (97136e7)
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - Failing endpoints
   * - setup, legalize, hold, setup, chains removed (the flow)
     - -0.766
     - -8.314
     - 36
   * - no second setup repair
     - -1.535
     - -42.572
     - 132
   * - second setup repair by sizing only
     - -0.986
     - -17.413
     - 45
   * - legalize before the first setup repair
     - stopped by hand, no result after 4 min at -1.584
     -
     -

Its global route also ended without overflow (21 extra iterations, 26% of
Metal2 and 21% of Metal3), and the ACS endpoints then read -1.411 ns.

Legalizing the global placement alone takes the worst ACS path from about
-0.6 to -1.584 ns, so the placer packs the ACS array denser than its
target. The flow as it stands meets the -0.42 ns target on 6c4d7f1 and
misses it on 97136e7. The ACS path has too little margin for placement to
hold it from one netlist to the next.

Worst core_clk paths
--------------------

All ten worst endpoints lie in the add-compare-select array of the lane
(``msd_lane_acs``, instance ``u_core/g_lane[0].u_lane/u_acs``). In the
netlist the metrics are one 240-bit vector with state 0 in bits 239 to 225,
so ``metric[i]`` is bit i mod 15 of state 15 - i / 15. Nine paths start at
bit 0 of state 7 (``metric[120]``) and end in the top bits of states 7 and
5. The tenth runs from bit 1 to bit 12 of state 0 at -0.052 ns.

.. list-table::
   :header-rows: 1

   * - Endpoint (``u_acs.metric[i]``)
     - State, bit
     - Slack (ns)
   * - 134, 133, 132, 131
     - 7, bits 14 to 11
     - -0.276, -0.273, -0.219, -0.154
   * - 162, 163, 164, 160, 161
     - 5, bits 12, 13, 14, 10, 11
     - -0.259, -0.234, -0.229, -0.202, -0.194
   * - 237
     - 0, bit 12
     - -0.052

On 97136e7 the worst endpoints are the top bits of states 9 and 1
(-0.766 to -0.374 ns), all starting at bit 0 of state 5. That is the A
shift form of the same path, through ``less(metric[5], metric[1])``, whose
sign ``a_less[1]`` is the ``pick`` of both states.

The worst path is one recursion step of the ACS in ``g_state``. It starts
at bit 0 of ``metric[7]`` and takes 3.2 ns through the 15-bit subtraction
in ``less(metric[7], metric[6])``, whose sign is ``b_less[3]``. That bit is
the ``pick`` of both states 7 and 5 in a B shift. A ``sg13g2_buf_8``
spreads it to their 30 survivor multiplexers, which takes 0.6 ns with the
multiplexer. The 15-bit add of ``survivor + metric_in`` then takes 3.9 ns
to the top bits of ``metric[7]`` and ``metric[5]``. Arrival is 8.00 ns
against 7.73 ns required.

The RTL fix is to add before selecting. Each state forms both
``metric[p0] + metric_in`` and ``metric[p1] + metric_in`` while the
compare runs, and ``pick`` selects a finished sum. The path then becomes
the longer of the compare and the add plus one multiplexer, about 4.5 ns,
for sixteen more 15-bit adders. Mapping the carries as a Sklansky prefix
(``synth -extra-map +/choices/sklansky.v``) gave no gain on this path in
a trial synthesis, so synthesis alone will not close it.

The next path is in the lane's fetch stage (``msd_lane_fetch``). It runs
from ``d_lo`` through ``init_d`` and ``last_time`` in ``msd_lane`` into
``init_last_word``, then through ``remaining = init_last_word - candidate``
and the request and retry logic to ``g_bank[0].pointer[13]``. It has
+0.042 ns after placement and -0.859 ns after the global route. Since
``last_time`` depends only on the pair and the pass, it can be registered
in the cycle before ``init``, which takes the two adders off this path.

Power grid reported unconnected
-------------------------------

Every ``ci-place`` run so far ended in the grid check with every Metal1
rail of both nets unconnected::

  [WARNING PSM-0038] Unconnected shape on net VDD at (331.000um, 366.440um) - (950.210um, 366.880um), layer: Metal1.
  [WARNING PSM-0039] Unconnected instance place16241/VDD at location (365.208um, 1046.782um).
  [ERROR PSM-0069] Check connectivity failed on VDD.

The rails were not the fault. With pads in the design, the check feeds a
net from its supply pads, and the flow read the kit's ``notracks`` pad
view. In that view a VDD pad's ``vdd`` pin is a 70 x 3 um strip at its
bond-pad edge only, and the vdd and vss rails that run through the pad
ring are missing. The core ring lay 11 um inside the pads with nothing to
join, and pdngen's ``-connect_to_pads`` drew no strap. The whole grid
(ring, mesh, rails and SRAM straps) was therefore cut off from its
sources. The report stops at 10,000 shapes and 10,000 instances, and all
of them were Metal1 rails and cells, so the complete via stacks looked
like the question.

The flow now reads the full pad view (``sg13g2_io.lef``), which is also
the view that sign-off reads. Its rails lie 140 to 178 um in from the
outer edge of each I/O cell on Metal3 to TopMetal1, and ``-connect_to_pads`` joins the core
ring to them at every I/O cell with short TopMetal2 straps, 58 of 13.3 um
on each net and 132 others, most of them 3.3 um VSS straps. The grid
script is unchanged.

.. list-table::
   :header-rows: 1

   * - Pad view
     - Straps from ring to pads
     - check_power_grid
   * - ``sg13g2_io_notracks.lef``
     - none
     - ``PSM-0069`` on VDD and VSS
   * - ``sg13g2_io.lef``
     - 62 VDD and 186 VSS
     - ``All shapes on net VDD are connected``, and the same for VSS

Clocks of the test modes
------------------------

The early sign-off failed on ``constrained`` in two modes::

  fail clock/bist: 110 register clock pins have no clock: u_core/u_capture/data_in[0]_sg13g2_dfrbpq_1_Q/CLK, ...
  fail clock/jtag: 8635 register clock pins have no clock: u_core/downlink_ready_sync_sg13g2_dfrbpq_1_Q/CLK, ...

The sample FIFO keeps running during BIST, and the core keeps running
under EXTEST, so bist mode now has smp_clk and jtag mode has core_clk and
smp_clk, with the crossings bounded as in func. The sign-off configuration
gives them clock entries with the func periods and uncertainties. The
next early run then failed on ``sdc``, because the sample bus now had an
input delay in bist mode and no budget::

  fail input_delay/bist: smp_data[0], smp_data[1], smp_data[2] and 6 more: no [[timing.port]] gives input_ns

The configuration now gives the sample bus its func budget in bist mode
too, and the early sign-off ends in ``SIGNOFF PARTIAL`` with lock, sdc,
constrained and exceptions passed. ``signoff validate`` and ``signoff
lock`` pass.

Placement on f03df77
--------------------

The lane now forms both candidate sums beside the compare and registers
its last sample times at the job, and it synthesizes to 15,868 logic cells
(33,266 for the chip). The add-compare-select array is no longer among the
worst paths. The ten worst core_clk endpoints (+0.200 to +0.217 ns) all
lie in the lane's step issue. They start at ``step_pos[3]``, pass the
fetch window compare (``u_fetch.base``), the slot valid select, the age
check and ``step_valid``, and end in ``u_schedule.b_pos`` and
``region_stamp``. The worst slack of any group is +0.057 ns, from
``spi_cs_n`` to ``spi_miso`` against its 8.333 ns bound.

The same run showed that scan_en still drove its 8,653 scan enables on one
net, because repair leaves a net held by case analysis alone. It is now
released for the electrical repair, which then puts 1,535 buffers on it
and five smaller nets, and core_clk timing is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - Hold (ns)
     - Cells and macros (um2)
     - ``ci-place``
   * - 97136e7, notracks pad view
     - -0.766
     - -8.314
     - +0.030
     - 1,741,599
     - fails (grid, bist, jtag)
   * - f03df77, full pad view, test mode clocks
     - +0.200
     - 0.000
     - +0.030
     - 1,746,961
     - passes, 5 min 0 s
   * - f03df77, scan_en buffered (final)
     - +0.200
     - 0.000
     - +0.030
     - 1,758,072
     - passes, 6 min 50 s

Global route on f03df77
-----------------------

``make -f flow/flow.mk groute`` on the final placement took 2 min 21 s and
ended with no overflow after 24 extra iterations::

  Metal2          364566         98739           27.08%             0 /  0 /  0
  Metal3          681044        150608           22.11%             0 /  0 /  0
  Total          3093330        372064           12.03%             0 /  0 /  0

Timing then falls apart on the ring's port A. core_clk reads -4.260 ns
and -101.733 ns of TNS over 293 endpoints, and the worst endpoints are the
enables and addresses of banks 6 and 5::

  u_core/u_ring/g_bank[6].u_bank.u_macro/A_REN    4.141    8.400   -4.260 (VIOLATED)
  u_core/u_ring/g_bank[6].u_bank.u_macro/A_WEN    4.779    8.790   -4.011 (VIOLATED)
  u_core/u_ring/g_bank[6].u_bank.u_macro/A_ADDR[4]    7.386    9.376   -1.991 (VIOLATED)

The worst path starts at the capture's ``ring_wr_bank`` register and runs
through the write decode of the ring to ``rd_accept`` of bank 6. Its nets
cross the macro field, and the global route makes them about three times
longer than the placement estimate. A ``sg13g2_buf_1`` then drives 0.385
pF (2.0 ns slew) and the last ``sg13g2_nor2b_1`` drives 0.259 pF, so the
enable reaches the macro with a 4.4 ns edge. The SRAM's setup time grows
with the slew at its pins, to 3.9 ns here against 0.4 ns for an address
pin with a 1.3 ns edge, and that is most of the miss. Repair at placement sized these cells for the
short estimate. Hold reads -0.022 ns at the fast corner, on test and
write data into banks 4 and 6.

We tried a slew margin of 60% in the electrical repair, which keeps long
nets under 1 ns at placement. Placement kept +0.200 ns, but the global
route still read -2.314 ns with -104.657 ns of TNS, and placement took
7 min instead of about 4. The margin was not kept. The first global route of
this netlist, before scan_en was buffered, read -3.212 ns (-97.605 ns of
TNS, 294 endpoints) on the same kind of path into bank 6.

What failed or went unchecked
-----------------------------

- Sign-off's own grid check was not run, since it reads the final
  database, which the flow does not build yet. The flow's check passes on
  the placed database.
- The pad entry is pdngen's. The TopMetal1 entry straps that the
  specification asks for are not drawn, and the 3.3 um VSS straps are
  narrower than its 10 um. No IR drop was computed with this entry.
- At global route core_clk misses by 4.260 ns on the ring's write decode
  and bank enables. Repair with global-route parasitics, or a register for
  the decoded write at each channel, has not been tried. The placed target
  of -0.42 ns is met (+0.200 ns).
- Timing was read before the clock tree, with the reply pads and the
  clock-pad boundary cells left out. None of them is checked here.
- Hold was repaired against ideal clocks only. The worst hold miss before
  repair was the decision memory's data inputs (-0.501 ns at the fast
  corner).
- No detailed route was run, so there is no DRC count.
