Physical flow
=============

The chip is built flat, from the padded top ``nkongsamba`` down. Yosys
synthesizes the RTL, and plain OpenROAD scripts take the netlist through
the floorplan, the power grid and global placement with timing repair.
Every stage is a make target.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result in ``build/flow``
   * - ``make synth``
     - ``flow/synth.tcl``
     - ``results/1_synth.v``, with the cell table in ``reports/synth_cells.txt``
   * - ``make floorplan``
     - ``flow/floorplan.tcl`` with ``flow/pads.tcl`` and ``flow/pdn.tcl``
     - ``results/2_floorplan.odb``
   * - ``make place``
     - ``flow/place.tcl``
     - ``results/3_place.odb`` and ``3_place.def`` (``3_global.odb`` after global placement), timing in ``reports/place_*.txt``
   * - ``make ci-place``
     - the above from a clean build, then ``flow/ci_checks.tcl`` and ``scripts/check_floorplan.py``
     - logs in ``logs``
   * - ``make groute``
     - ``flow/groute.tcl``
     - congestion in ``logs/4_groute.log``, core_clk endpoints in ``reports/groute_core_end.txt``
   * - ``make picture``
     - ``flow/picture.tcl``
     - ``reports/place.png``, or the file named by ``PICTURE``

Settings are grouped by stage in ``flow/config.mk``. The kit's views are read
in place from ``$PDK_ROOT``, and the platform's wire models come from
``$FLOW_HOME``. Runs use eight threads (``NUM_CORES``).

Synthesis keeps each unit of the core as its own module, so that the cell
table can be read per unit and equal registers of two lanes are never
merged. The logic cell count excludes buffers and ties, and it is the
figure that sets ``LANES``. ABC maps for delay at the slow corner with an
8.333 ns target. Pads are kept out of mapping, because ABC otherwise uses
input pads as buffers. Register names survive, so the scan and constraint
scripts can find the TCK domain by name. Assertions are removed before
mapping, since the netlist reader cannot parse what they leave behind.
Equal registers are not merged either, inside a unit or across it. When
synthesis merged them (the eight ring banks' BIST registers into one set,
the capture's sample outputs into the ring write registers), the sign-off
proof against the RTL found no partner for 254 RTL registers and could not
show 2,800 others equal. Keeping them costs 220 flops (33,475 logic cells
against 33,255) and about 1% of the placed area.

``ci-place`` fails on an unconstrained endpoint, an unclocked register, a
register with two clocks, a name in a constraint that matches nothing, a
supply pin off its net, an unconnected shape or instance in either grid,
an illegal macro, or any miss of the floorplan check below. check_setup
also lists the first stages of the synchronizers, which only a
set_max_delay from an unclocked port bounds. Each endpoint it lists is
therefore timed again, and only one that no constraint reaches fails. The
port of a generated clock is not an endpoint. The global route is not part
of ``ci-place``. We run ``make groute`` by hand to read the
congestion of a new floorplan.

Floorplan
---------

The floorplan follows the data flow from west to east. Samples enter on the
west side, fill the ring, cross the macro field to the lane in the east,
and leave as records on the east side. The chip has one lane
(``LANES`` = 1), so it holds ten macros: eight ring banks, the lane's
decision memory and the reply queue.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - How it is reached
   * - Die
     - 2,610 um square
     - core plus 360 um a side
   * - Core
     - 1,889.76 x 1,886.22 um
     - 3,937 sites of 0.48 um and 499 rows of 3.78 um inside the 360 um margin (the rows start at 362.88 um)
   * - Pad band
     - 140 um seal ring and bond pad, 180 um pad, 40 um to the core
     - the 40 um holds the core ring (4 + 10 + 5 + 10 um)
   * - Ring field
     - 853.3 x 1,045.4 um
     - 2 x 416.64 + 20 wide, 4 x 191.34 + 2 x 120 + 40 tall
   * - East part
     - 1,016.5 um wide
     - core width less the field and its 20 um halo

Core size
~~~~~~~~~

The core is sized so that standard cells and macros fill 52% of it in the
finished chip, not in the netlist. We start from the synthesized area and
add what scan, the clock tree and repair will bring.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - Standard cells after synthesis
     - 698,747
     - Yosys area at the slow corner, buffers and ties included (commit 6c4d7f1)
   * - Scan flops
     - 125,255
     - 8,629 flops, each 14.5 um2 larger as ``sg13g2_sdfrbpq_1``
   * - Tree, hold buffers and repair
     - 144,200
     - 17.5% of the 824,002 um2 above (15 to 20% is usual on this kit)
   * - Macros
     - 881,590
     - 8 x 79,720 (1P 512x32), 150,650 (2P 512x32), 93,180 (1P 256x64)
   * - Total
     - 1,849,790
     -

At 52% this needs 3.557 mm2, which is a square of 1,886 um. We take a core
of 1,889.76 x 1,886.22 um (3.564 mm2), so the planned figure is 51.9%.
The die is the core plus the 360 um pad band on each side, 2,610 um
square. That leaves 1,970 um of pad row a side for 16 pads of 80 um.
The first full pass bore the estimate out. Cells and macros filled 48.3%
at the floorplan, 49.6% after placement, 52.0% after the clock tree (its
buffers, 748 clock gate clones and 773 balance buffers) and 52.4% after
global route and its repair, against the planned 51.9%. The outline is
therefore kept and fixed at RTL freeze. The floorplan check on the placed
chip allows 52% plus or minus 5 points, because the tree and repair come
later.

The third pass, the release layout, fills 56% of the same core at global
route (1,991,284 um2 against 1,853,280 um2 at 52%). The 138,000 um2 over
the plan come from four changes after freeze: the write registers of the
ring and the equal registers that synthesis now keeps (392 flops and
their repair), the gate clones that the clock slew needs (1,319 against
748), 1,124 balance buffers against 773, and the repair margins for the
extracted wire load. The outline stays as frozen.

Release 1.5 fills 56.8% of the core on its final database (run r26:
cells 1,143,649 um2 and macros 881,590 um2), inside the check's 5-point
band. The estimator's window read and sort of release 1.2, which mends
the carrier phase fault, added 2,731 logic cells at synthesis and about
52,000 um2 at placement, the missing-level measurement of release 1.3
another 910 logic cells, its repair in release 1.4 about 900 more, and
the candidate rule of release 1.5 284 more (38,736 logic cells).
Release 1.3 filled 57.9% and release 1.4 57.0%. The smaller clock tree
buffers of release 1.4 (Clock tree, below) and the ECO's shared tie
cells (ECO, below) took most of it back. The die area is the locked
6,812,100 um2, so the outline stays as frozen.

Ring field
~~~~~~~~~~

Each beam b owns banks 2b and 2b+1, which sit side by side 20 um apart with
2b in the west column. The field stands 80 um in from the west core edge
and is centred on the core's middle. With the field flush with the edge,
as first planned, the sample pads' wires and the detours round the field
ran through the pad ring, where global route left 1,277 overflowed cells
west of the core. The 80 um channel (60 um of rows and the field's 20 um
halo) takes the sample registers beside their pads and those wires, and
global route then ends with no overflow. Beams 0 and 1 face channel A, beams 2 and 3
channel B. In each pair the even beam sits above the channel in R0 and the
odd beam below it in MX, so all pins of a pair open into its 120 um
channel. The SRAM pins lie on one long edge, and this is why the rows come
in facing pairs. The two pairs are 40 um apart back to back.

The keep-outs are hard placement blockages. A bank has 10 um on its pin
edge and 20 um on the others. The decision memory and the reply queue have
40 um all round. The 20 um gap between the two columns and the 40 um gap
between the pairs carry wires only. They get soft blockages, so the placer
stays out but repair buffers may still go in.

Lane and reply queue
~~~~~~~~~~~~~~~~~~~~

The lane takes the whole east part. Its front end sits at the east mouths
of the two channels, where the 256-bit read bus of the ring arrives at
mid height. The add-compare-select array follows in the middle of the east
part, and it writes 16 decision bits a step that the traceback reads back
one word a cycle. The decision memory therefore sits on the north core
edge, centred over the east part, in R0 with its pins facing south onto
the array and the traceback. This keeps the middle band free for the read
bus, and the traceback's 16-way select, which takes the memory's 6.4 ns
read data, sits right at the pins.

The reply queue sits in the south-east corner, flush with the east and
south core edges, in MX with its pins facing north. The result stage
writes it from above and the reply output reads it next to the east pads,
so both users face its pin edge. With both macros on core edges the lane
logic keeps one undivided region between them. All reply pads lie north
of the queue's keep-out, so the output logic has a direct way to them.

Pads
----

The ring has 16 pads a side, placed evenly, so an I/O filler always
separates two pads. ``flow/pads.tcl`` holds the order, and the BSDL and pad
list follow it. West and east run from south to north, north and south from
west to east.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads in order
   * - West
     - iovdd, iovss, smp_data[0:3], vss, smp_clk, smp_frame, vdd, smp_data[4:7], iovss, iovdd
   * - East
     - iovdd, iovss, rpl_data[0:3], vss, rpl_clk, rpl_valid, vdd, rpl_data[4:7], iovss, iovdd
   * - North
     - iovdd, iovss, spi_sclk, spi_cs_n, spi_mosi, spi_miso, vdd, vss, clk, rst_n, vdd, vss, pps, downlink_ready, iovss, iovdd
   * - South
     - iovdd, iovss, jtag_tck, jtag_tms, jtag_tdi, jtag_tdo, jtag_trst_n, vdd, vss, test_mode, scan_en, bist_done, vdd, vss, iovss, iovdd

Each bus keeps its clock pad in its middle, between a core supply pair, so
the clock sees the same pad and wire as the bits on either side. The clock
pad sits in the middle of the north side, where the core clock trunk starts
towards the core centre. The I/O supplies sit at the ends of each side.

Power grid
----------

The core supply enters at the six VDD and six VSS pads alone. Each of
them gets a 20 um TopMetal1 strap and a 20 um TopMetal2 strap, stacked,
from its core-side supply pin into its own line of the core ring, placed
as near the pad's centre as the mesh straps allow with 5 um of
clearance. The pads carry vss inside vdd while the ring has VSS inside
VDD, so on each side one layer meets the other net on the way in. That
layer stops 5 um short of it and the other layer crosses, with TopVia2
arrays wherever the two overlap (VSS crosses on TopMetal1 on the north
and south sides, on TopMetal2 on the west and east). The only pins of
the grid are one TopMetal2 box over each supply pad's own pin, so the
sign-off's drop analysis feeds the grid where the bond wires do, and not
at every strap.

The flow reads the kit's full pad view, ``sg13g2_io.lef``, because only
that view has the pad rails that the straps land on.

The core ring runs on TopMetal1 and TopMetal2 with 10 um lines 5 um apart,
which is the kit's spacing for TopMetal2 lines over 5 um wide. The mesh has
4 um straps on a 50 um pitch on both top metals, narrow enough that the
normal 2 um spacing applies. Metal1 rails follow the rows. The mesh does
not reach into an SRAM, so each macro gets Metal5 straps (2 um on a 20 um
pitch) across its upright Metal4 supply pins, tied up to the TopMetal1
straps. Signals use Metal2 to Metal5, with Metal1 for pin access.

Scan
----

Every register except those of the TCK domain (the TAP and the boundary
cells) is replaced by a scan flop before the grid is built, because the
tool fails once a grid exists. Until the chains are stitched, each scan
flop takes scan_en and feeds its own output back as scan data, so no scan
pin floats.

The chains are stitched on the global placement (``flow/scan.tcl``), so
that repair and legalization see the scan wires. There are four chains of
equal length. Chain i starts at the core side of the smp_data[i] pad and
ends at the test-mode mux ahead of the rpl_data[i] pad. Every scan enable
is the core's scan_en net, which also opens the clock gates in shift.

The flops of the smp_clk tree and of the core tree are each cut into four
bands of equal count from south to north, so chain 0 lies in the south
like its pads. Each chain runs its sample-tree quarter first and its core
quarter second, west to east, snaking over vertical strips whose width
follows the group's area and flop count. The scan wire is then about
175 mm, against over 1,100 mm for the same flops in name order. Starting
every chain on the sample tree matters: the kit's SCD timing arcs have no
scan-enable condition, so a chain that started on a core flop made the
path from smp_data[i] a sample-clock to core-clock path in functional
timing, which cost 4.4 ns at placement.

In shift both trees are clocked from the clk pad, but the sample tree is
built apart from the core tree and their delays differ, so a lockup latch
(``sg13g2_dllrq_1``, reset tied high, clocked by the launching flop's
clock) sits where each chain moves from the sample tree to the core tree.
Synchronizer first stages are kept off the end of each group, because a
chain that ends on one breaks the crossing check. The chain order is
written to ``reports/scan_chains.txt``, which ``scripts/check_scan.py``
reads with the placed DEF in CI.

Placement
---------

Global placement is timing and routability driven at a target density of
0.60, with one site of padding on each side of a cell. The placer repairs
the design itself twice on the way. After it we run electrical repair,
setup repair at the slow corner, legalization, hold repair at the fast
corner, a second setup repair and a last legalization. Clocks are ideal
at this stage. Repair margins are set once for every stage (see Repair
margins below).

Only the nets between the pads and the bond pads are kept from repair. The
pads' core-side nets are repaired like any other, because scan_en and the
resets fan out to thousands of flops from their pads. Repair leaves a net
that case analysis holds alone, so scan_en is released for the electrical
repair and held again for the timing repairs.

Five measures are not what a reader of a stock flow would expect.

- The rpl_clk register drives the boundary cell of the rpl_clk pad and ten
  gates of logic. Once repair puts a buffer on the source path of a
  generated clock, OpenSTA's required-time search fails inside the
  placer, either with an assertion in ``RequiredCmp`` or with
  ``RSZ-2008``. Before placement we give the ten data loads their own
  buffer and keep the register's net and the pad's net as they are.
- The boundary cells that observe the ``clk`` and ``smp_clk`` pads see the
  whole unbuffered clock net as data until the tree is built (18 ns into
  5,500 loads), and repair stalls on them. Placement leaves those two
  paths out.
- rpl_clk has no source latency while core_clk is ideal, so its edge at the
  pad lacks its own register and pad delay of about 7 ns. Every reply pad
  then reads that much short, and placement leaves the reply pads out too.
- spi_miso's output enable follows spi_cs_n through two gates (the
  enable's AND in the SPI unit and the boundary cell's mux), and the
  func SDC bounds that pad-to-pad path at one core period, of which the
  tri-state pad into the board's load takes 4.7 ns at the slow corner. On
  the third pass the placer had pulled both gates to the SPI registers
  1.3 mm from the pads, and the buffered wire there and back took 2.5 ns
  (a miss of 7 ps). The placement script now finds the path's gates by
  timing query, fixes them between the spi_cs_n and spi_miso pads for
  global placement and then lets legalization move them.
- The second setup repair strings long chains of single rebuffer cells on
  some compare outputs of the add-compare-select array and then fails on
  them. Every rebuffer that feeds only another rebuffer is removed again
  before the last legalization.

The two placement-only false paths are set by the placement script, not in
the SDC. Sign-off reads the SDC alone and times these paths in full.

The reports in ``build/flow/reports`` hold the slack of every path group
(``place_tns.txt``, with core_clk's own TNS and count of failing
endpoints), the ten worst core_clk endpoints (``place_core_end.txt``) and
their paths (``place_core_paths.txt``), and the worst hold paths at the
fast corner (``place_hold.txt``).

Clocks by mode
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - test_mode, scan_en
   * - func
     - core_clk (pad clk, 8.333 ns), smp_clk (25 ns), rpl_clk (core_clk by 3 at its pad), tck (100 ns)
     - 0, 0
   * - shift
     - clk (pad clk, 40 ns) for every core register, tck
     - 1, 1
   * - bist
     - core_clk, smp_clk, tck
     - 0, 0
   * - jtag
     - tck, core_clk, smp_clk
     - 0, 0

The sample FIFO keeps running during memory BIST and drops what it takes,
so smp_clk runs in bist mode, and the sample bus keeps its functional
budget there. Under EXTEST the core keeps running and only the pads see
the boundary register, so core_clk and smp_clk run in jtag mode too. The
locked limits list neither, and the sign-off configuration adds their
clock entries (and the bist entries of the sample bus) with the periods
and uncertainties of func.

Uncertainty is 0.25 ns for setup and 0.05 ns for hold on every clock, with
5% early and late derates on cells and nets. Every input is driven by
sg13g2_buf_4. The reply bus, rpl_clk and bist_done are loaded with the
10 pF of the specification and every other output with 9.7 pF, since
TDO and MISO leave through the kit's tri-state pads, whose delay tables
end at 10 pF on the pad pin. In shift mode the tester drives the scan
inputs 9 to 11 ns after the clk pad's edge (input delays of 9 and 11 ns)
and strobes the scan outputs 16 ns after it (an output delay of 24 ns).
Port delays count from the
clock's edge at its pad, as the board sees it. The first sign-off run
counted them from the mean arrival at the registers, which moved every
budget by the tree's latency (1.7 ns for TCK, 1.6 ns for smp_clk).

rpl_clk is a generated clock on the ``rpl_clk`` port, with edges 1, 3 and 7
of core_clk, so it is high for one core cycle in three. Its data leaves on
the core edge where rpl_clk falls and is taken on the next rising edge of
rpl_clk, two core cycles later. The output delay of 11 ns counts against
rpl_clk at its pad.

The JTAG inputs are budgeted 40 ns after the falling edge of TCK and taken
on the rising edge. TDO is launched on the falling edge and budgeted 50 ns
from it.

Timing exceptions
-----------------

Every exception stands in the SDC with its reason right above it.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - Multicycle 2 (setup, start) and 2 (hold, start) from core_clk to rpl_clk
     - func
     - Reply data changes only where rpl_clk falls, two core cycles before the capturing edge, and never on the core edge where rpl_clk rises, so hold is checked against the rpl_clk rise one core cycle before the launch (the bench fails on any change in the two core cycles before rpl_clk rises or while it is high)
   * - Max delay 8.333 ns and no hold from rst_n, jtag_trst_n, the SPI inputs, pps and downlink_ready
     - func, bist
     - These enter through synchronizers, so only the wire to the first stage is bounded
   * - Max delay 8.333 ns and no hold to spi_miso and bist_done, and in bist to the reply pads
     - func, bist
     - No clock of ours times them outside the chip, and the reply output is held in reset during BIST
   * - Max delay 8.333 ns and no hold between core_clk and smp_clk, and between core_clk and tck
     - func, bist, jtag
     - Gray pointers and synchronized toggles cross between unrelated oscillators
   * - Max delay 25 ns and no hold from smp_clk to tck
     - func, bist, jtag
     - Boundary cells sample the bus pads at any time
   * - Max delay 25 ns and no hold from tck to rpl_clk
     - func
     - Boundary cells drive the reply pads only under EXTEST
   * - Max delay 40 ns from the input pads and 50 ns to the output pads, no hold
     - jtag
     - Under EXTEST the tester holds the pads still between Update-DR and Capture-DR. The clock pads are observed through the crossings instead.
   * - Max delay 20 ns and no hold on the pins that no scan pattern times (the TAP pins among them), and between clk and tck
     - shift
     - Half the shift period, and the tester changes these pins only between shifts
   * - Max delay 100 ns and no hold from tck to the scan outputs rpl_data[3:0]
     - shift
     - TCK rests during shift, so the EXTEST select and the boundary update cells are static on these paths, and one TCK period bounds them
   * - Timing disabled through the unused leg of the sample clock mux
     - every mode
     - The timer lets both clocks through the mux despite its held select
   * - Case analysis on test_mode and scan_en
     - every mode
     - They define the mode

No clock groups are used. The clocks are asynchronous to each other, but a
group would remove the bound that every crossing must keep.

Checks of the placed design
---------------------------

``scripts/check_floorplan.py`` reads the placed DEF, the flow's settings and
the pad list. It checks utilization against 52% within 5 points, every
macro inside the core, on the grid and clear of the others and of the pads,
each bank's place and orientation, the decision memory on the north edge
east of the field with its pins facing south, the reply queue in the
south-east corner with its pins facing north, no cell inside a hard
keep-out, the pads of each side in the listed order with the supplies the
interface page gives, no abutting pads, signal routing within Metal1 to
Metal5, and scan flops everywhere outside the TCK domain.

Repair margins
--------------

Each stage repairs against the same settings, all in ``flow/config.mk``.

- Wire load. On the second pass the extracted load of the 250 longest
  signal nets was a median 1.26 times the global-route estimate, and up
  to twice it on the ring's read data. The flow therefore scales the
  platform's wire capacitance by 1.25 (``WIRE_CAP_SCALE``) and gives the
  vias the cut resistances that the extraction uses (20 ohm on Via1 to
  Via4).
- Electrical repair keeps 20% of slew and load in hand and buffers any
  wire over 1,000 um. It runs again after setup repair at global route,
  because setup repair removes buffers that it had placed.
- Hold. Register paths read hold at sign-off close to the flow, so they
  get a 0.08 ns margin. SRAM inputs read about 0.14 ns worse at sign-off
  than in the flow on the second pass, so the SRAMs' clock pins carry
  hold uncertainty that makes their margin 0.22 ns.
- Output pads. The paths to spi_miso and bist_done end in the pad's
  4.7 ns into the board's load, and the third pass missed the 8.333 ns
  bound by 7 ps. With the spi_cs_n gates moved to the pads, the TCK
  instruction register's path through the boundary mode select to
  spi_miso's enable read +6 ps at global route. Repair therefore aims
  0.3 ns inside the bound on these paths (``PAD_PATH_MARGIN``). Sign-off
  reads the SDC's 8.333 ns.
- Chains of single rebuffer cells that setup repair leaves on some
  compare outputs are removed after the placement and clock tree
  repairs.

Clock tree
----------

The clock gates are weak (``sg13g2_slgcp_1`` is the kit's only gate with a
test enable), so each gate drives its registers directly and is cloned
wherever its load passes 20 fF by a Manhattan estimate of the wire, or 8
registers. The loads are split by recursive bisection of their places. At
26 fF the gated groups read 0.23 ns of slew at the slow corner in a trial,
against a target of 0.16 ns. Gates and SRAM clock pins hand their place on
the clock net to a stand-in register while the tree is built, so that the
tree builder balances them with the other registers, and they take the
stand-in's leaf afterwards.

The register tree of core_clk is built as two halves, north and south
of the median register, each hung on a pair of ``sg13g2_inv_16`` at the
middle of the core, and the tree builder is given the halves' nets and
the other clocks' nets by name. Left to itself it splits the sinks' box
first across its longer side. The box is about square (98.73 by 98.71
wire units on the build of the estimator repair), and there it cut west
from east. Each half takes an equal count of sinks, so the west half
hung about 200 of the lane row's leaves on branches south of the ring
field. On global routing with the trunk rule those trunks found no room
in the 20 um gap between the ring columns and went round the field (one
leaf net 4.3 mm for 1.0 mm of span), and hold in shift mode read
-0.934 ns on 728 endpoints before repair. With the halves the same
placement read -0.003 ns there, and the shift stage's func setup
-0.107 ns. After the tree is built, buffers in front of the earlier
half's inverters bring the two halves' median register arrivals within
0.08 ns (``HALF_BALANCE_STEP``, about half a buffer's delay).

Left to itself the tree builder drives every leaf and branch with
``sg13g2_buf_16``, which is far more than eight registers within 50 um
need, and it adds dummy loads to even out its branches. Leaves are given
``sg13g2_buf_4`` and branches ``sg13g2_buf_8``, and the dummy loads are
left out. On release 1.3's placement that took the tree stage's area of
cells and macros from 2,040,396 to 1,984,615 um2 (1,767 ``sg13g2_buf_16``
down to 65), the slew rounds below sized up 14 leaves, and the tree's
setup skew estimate for core_clk read 0.822 ns against 0.866 ns.

The tree builder gave the sample tree a single level for its 114 sinks,
so its root drove 32 leaf buffers against the kit's fanout limit of 8.
After the tree is built, every clock net with more than eight loads that
is not a gate's leaf gets a buffer for each group of at most eight loads,
split by place as the gates are, so that all its loads stay at one depth.

Free registers whose leaf is more than 0.12 ns early against the median
gated register get a buffer of their own. After that every leaf driver
whose registers see more than 0.16 ns of slew at the slow corner is sized
up, which keeps the typical corner under the specification's 150 ps. A
lockup latch is placed beside the flop that launches into it, so that it
shares that flop's leaf.

Two trees need more than the builder's balance, because the clock check
holds every tree in every mode to the specification's 3.5 ns of insertion
and 0.6 ns of skew at the slow corner. On the release run of 772f141
both missed the skew limit, and neither was judged then:

- TCK read 0.693 ns over its 110 sinks (1.645 to 2.338 ns). The TAP's
  falling-edge registers and the boundary update stage count from the
  falling edge, and the kit's input pad is about 0.6 ns slower to fall
  than to rise at the slow corner (0.78 against 0.17 ns on jtag_tck).
  After the tree is built, every TCK leaf whose sinks are all more than
  0.25 ns (``TCK_BALANCE_STEP``) earlier than the latest sink gets a
  delay cell (``sg13g2_dlygate4sd1_1``, about 0.25 ns) in front of its
  driver, and a leaf with later sinks too gets a buffer on its early
  loads alone. Four rounds took the placement estimate from 2.131 to
  2.960 ns down to 2.720 to 2.959 ns. TCK runs at 10 MHz, so the delay
  cells' spread between corners costs nothing.
- clk in shift mode read 0.695 ns over 9,140 sinks (2.035 to 2.730 ns).
  The sample registers take clk through the test input of their clock
  mux, which hangs on the root of clk's tree, ahead of the core's
  leaves. Delay cells (``sg13g2_dlygate4sd3_1``, about 0.6 ns) on that
  input alone bring the sample registers to within 0.12 ns
  (``SHIFT_BALANCE_STEP``) of the middle of the core's latencies. The
  functional, BIST and JTAG modes never time that input. A chain of
  three of the smaller delay cells stopped the global router's antenna
  repair with a heap underflow (GRT-0183) on a net between two of them,
  so the larger cell is used.

Every clock net that reaches no clocked register or SRAM pin is trunk and
gets twice the minimum width and spacing. The SRAMs' BIST clock pins are
not clocked in func mode, so a net that drives one of them and a tree
buffer is trunk too (two such nets went without the rule on the third
pass). The rule is applied after the
tree is built and again after the repairs at global route, since repair
can split a clock net.

The project's clock check (``scripts/check_clocks.tcl``, one session a
mode and corner) reads the slew at every pin of each tree. The timer
gives a pin's slew in the measure of the pin's own library: the standard
cells state 20 to 80% of the swing, the pads 10 to 90%, and the SRAMs 30
to 70% with a slew derate of 0.5, so an SRAM clock pin reads 4/3 of the
same edge at a register beside it. The specification's 150 ps at the
typical corner is read in the standard cells' measure, as the sign-off
reads it at the register clock pins, and each library's thresholds are
taken from its own Liberty file; Liberty's own limits are judged in the
pin's measure. The fourth pass's ring bank 4 A_CLK read 0.171 ns in the
SRAM's measure, which is 0.128 ns at 20 to 80% (the antenna cell on the
same net, 24 um away, reads 0.128 ns).

The trunk check (``scripts/check_trunk.tcl``) walks every register and
SRAM clock pin back to its pad and fails on any trunk net without the
rule, and on any default-width wire of a trunk net except the router's
tapers at pins: a segment of at most 5 um that comes within 2 um of a pin
of its net, or one whose every point lies within 2 um of a pin of its
net. The second kind joins two pins whose access zones meet; the fourth
pass had one, 5.66 um long, between a leaf buffer's output and a clock
gate's clock pin 2.2 um away in the next row.

Global route and scan shift
---------------------------

Global route repairs func mode, as the stages before it do. A stage of its
own (``flow/shift_hold.tcl``) then reads the shift SDC, routes globally
and repairs hold in shift mode, where both clock trees run from the clk
pad and the scan inputs arrive 9 to 11 ns after the edge (the tester's
waveform in the interface document). A report stage reads the func SDC
again and writes the functional slack on the same route
(``reports/shift_func_tns.txt``), so that a shift repair that costs setup
shows up before detailed routing.

Both stages end with an incremental global route of the cells that hold
repair added. On r27 that route stopped with overflow (GRT-0116) in both
stages, after 43 hold buffers in func mode and 115 in shift mode, where
the full route just before had none at 18% usage. Where the incremental
route stops, the stage routes the whole chip globally again, and that
route had no overflow in either stage. The cause of the incremental
route's overflow was not analysed.

ECO on the routed chip
----------------------

The ECO stage repairs the routed chip on extracted parasitics and routes
the changes incrementally into ``results/5_3_eco.odb``, which the
antenna stage (below) reads. It is there for the misses that only extraction shows: the
closure run found ring bank 7's read register rd_data[6] driving 321.7 fF
at the slow corner against the flop's 300 fF, 556 um of unbuffered wire
that the flow's estimate had kept inside its 20% margin. We
extract ``5_route.odb`` with the kit's OpenRCX rules in a session of its
own (``flow/eco_extract.tcl``), which writes the slow and fast SPEF with
the capacitance scaled by 1.12 and 0.88. ``flow/eco.tcl`` then reads the
untouched database with those files. It splits clock nets with more than
eight loads, repairs slew, load and fanout, then setup and hold, with the
pad path and SRAM hold margins of the other stages, and legalizes. Every
net whose pins changed or moved is routed again, and so is every trunk
net. Antennas are repaired as in the route stage.

Hold repair does not always finish. With TCK's balance cells in the tree
(Clock tree, above), boundary cell 26 stayed at -0.015 ns at the fast
corner through the clock tree, global route and ECO repairs, while every
other endpoint met its margin. The launching cell 27 sits on a leaf with
one delay cell and cell 26 on a leaf with two. After repair, every TCK
endpoint still below zero gets a delay cell (``HOLD_DELAY_CELL``,
``sg13g2_dlygate4sd1_1``) in front of its data pin. TCK's 100 ns period
leaves room for it, and on the trial's routed database one cell took
cell 26 to +0.070 ns. A short endpoint of another clock is only reported
(FLW-0073).

A register clock pin can also read a slew on the extracted wires that
the placement estimate never showed. On the trial's final database,
sign-off found ring bank 4's wr_addr[1] at 218.65 ps at the typical
corner against the specification's 150 ps, the only one of 9,239 pins
over. It hung on a level-8 tree net whose buffer was already the
largest, at 0.267 ns at the slow corner, while the next worst pin read
0.184 ns. A repeater halfway along its wire still read 0.222 ns on the
placement estimate, with 0.697 ns of delay. The ECO stage therefore
moves every register clock pin over 0.19 ns at the slow corner
(``ECO_CLOCK_SLEW``, about 150 ps at the typical one) to the nearest
net with fewer than eight loads that carries the same clock from the
same source, the first cell upstream that is not a buffer, with the
clones of one clock gate counted as one. This pin went to a leaf 173.7
um away, where the estimate reads 0.145 ns. Setup and hold are repaired
after the move. A pin must never leave its clock gate. On the release
1.2 route, four history registers of beam 2's gated clock at 0.194 ns
first moved to a leaf of the free-running tree, and the sign-off's
equivalence check found their next states changed. They now move to
other clones of beam 2's gate. A pin moves only to a net whose driver is
nearer to it than its own. On the first release 1.3 route, four boundary
cells' pins moved 976 to 1,473 um to a TCK leaf, the nearest net of
their source with room, and sign-off read 630.58 ps there. On the
release 1.3 route those four pins then stayed at up to 184.02 ps, their
driver already the largest buffer, 1,188 um from the farthest of them.
The far pins that stay on a net now take one repeater
(``ECO_CLOCK_REPEATER``, sg13g2_buf_16), placed halfway in Manhattan
distance between the net's driver and the farthest of them, so that
each wire is about half as long. On the same route (rel14) the repeater
took all four pins, and sign-off read 105.64 ps at the worst clock pin
of the chip, and the project's clock check 90 ps at bsr_chain[25], the worst of the four.

A net that takes moved pins must itself stay under ``ECO_CLOCK_SLEW``.
On the release 1.4 route (r20), three history registers of beam 2 moved
onto one clone of beam 2's gate, whose net read 0.159 ns at the slow
corner with four loads; with seven it read 0.236 ns, and the project's
clock check read 0.152 ns at the typical corner at seven of its pins
(limit 0.150). The nets that took pins on that route rose by 0.017 to
0.032 ns for each pin, and by up to 0.065 ns for one pin that widened
the net's bounding box by 34 um. The ECO therefore predicts a target
net's slew as its extracted slew before any move, plus
``ECO_CLOCK_MOVE_SLEW`` (0.03 ns) for each pin it takes and
``ECO_CLOCK_SLEW_PER_UM`` (0.001 ns) for each micrometre that the pin
adds to the half perimeter of its cells' bounding box, and a pin moves
only to a net whose prediction stays within ``ECO_CLOCK_SLEW``. A gate
clone that the moves leave without loads is removed with its net. On
the release 1.5 route (r26), 6 far pins moved, the prediction refused
2,151 candidate nets, one clone of beam 2's gate was left empty and
removed, and three pins that no net could take got one repeater.

Synthesis leaves one tie cell a module, so that one net would tie the
byte masks of every SRAM across the chip, and placement therefore gives
each tie load a tie cell of its own. Most of those loads are constant SRAM
inputs side by side on one edge: each ring bank's 32 byte mask and 32
BIST mask bits and its delay select, and the like on the reply queue and
the decision memory; the rest are the reset pins of registers that have
none. The ECO lets up to ``ECO_TIE_LOADS`` (8, the kit's fanout limit)
loads of one tie kind share a cell where they lie within
``ECO_TIE_REACH`` (100 um) of the group's first load, an SRAM's loads
taken along its edge. The cell nearest the middle of its group stays,
and any antenna diodes of the other nets join its net. On r20's route,
1,007 tie cells held one load each (7,308 um2), and the step removed 867
of them. On r26's route it removed 865 of 1,007.

The ECO does no area recovery. In r22 ``repair_timing -recover_power``
after the setup repair, at 0.05 ns of setup margin, resized 771 cells
for 0.2% of the design area, but it swapped buffers for
``sg13g2_dlygate4sd3_1`` on paths that its setup view leaves out: the
reset tree, where sign-off read -2.254 ns of recovery at 6,945 of 9,919
reset pins, and the clock pad's repair buffer ahead of the register
tree, which then drove 334.8 fF against its 300 fF. 24 SRAM pins went
over their slew limit as well, and the sign-off run of that database
was stopped.

An antenna miss that the ECO's three diode rounds leave is mended in a
stage of its own (``flow/antenna.tcl``), which writes
``results/5_4_antenna.odb`` for the final stage. A diode joins its net
above Metal2, so a gate at the end of a long Metal2 run stays over the
ratio however many diodes are added. On r26 the TCK balance buffer
``clkbuf_4_4_0`` (``sg13g2_buf_2``) kept a cumulative Metal2 ratio of
213.94 against 200 through all three rounds, one diode a round. The
stage gives each gate still over its ratio the next drive of its kind,
whose larger input gate lowers the ratio (``sg13g2_buf_4`` has 0.3146
um2 against 0.2132, which takes 213.94 to about 145). It then legalizes
and routes the touched nets and the trunk nets again, as the ECO does.
On r26 it resized that one buffer and routed 1,605 nets again, and
detailed routing and the antenna check both ended at 0.

A slew stage (``flow/slew.tcl``) then checks the antenna stage's
database on its own extraction (``flow/extract.tcl``, the ECO's rules
and corner scaling). The ECO repairs on parasitics extracted before its
edits, and the nets that it routes again are never read. On r26 a lane
fetch ``sg13g2_o21ai_1`` kept about 350 um of wire to
``g_bank[0].addr_q[3]``'s D pin and read 3.106 ns at the slow corner in
sign-off, against the kit's 2.507 ns. The stage puts a ``sg13g2_buf_8``
(``SLEW_BUFFER``) beside every driver whose pins read more than the
limit less ``REPAIR_SLEW_MARGIN``, that is 2.006 ns, and routes the
touched and trunk nets again. Clock and port nets are only reported.
The result is extracted once more, and ``flow/slew_check.tcl`` fails the
stage on any pin over the kit's slew or capacitance limit, leaving out
the output pads' pad pins, whose 10 pF board load the port budgets
judge. Only then is ``results/5_5_slew.odb`` written for the final
stage. On r27 no net was over 2.006 ns, so the stage added nothing, and
the check passed. On a copy of that database with its 201
``sg13g2_buf_16`` cells made ``sg13g2_buf_1``, the check failed on one
pin over its capacitance limit.

The SDC holds test_mode and scan_en by case analysis, and repair leaves
a net held so alone. The ECO's repair of slew, load and fanout frees
both. On the first release 1.3 route the test_mode pad drove its twelve
gates, the clock and reset muxes and the scan output gates, spread over
1.6 mm, at 1.426 ns of slew at the slow corner against its 1.2 ns.

Setup repair can also leave an output pad path short. On the release 1.2
route, the boundary cell's o21ai_1 in front of spi_miso drove 0.113 pF of
wire toward the north pad in 1.54 ns, and repair could not rebuffer it
(RSZ-0075), so spi_miso stayed 0.43 ns short of its 8.333 ns bound
before repair and 0.062 ns short after it. The spi_miso register sat
1.6 mm south of its pad. After setup repair, any gate on the spi_miso or
bist_done path that still takes more than 0.8 ns at the slow corner
(``PAD_GATE_DELAY``) gets a ``sg13g2_buf_8`` beside it for its whole
load, and setup repair runs again.

Extraction must never run in the session that routes. It rewrites every
wire of the database, which drops the router's 96,580 patches and ends
some wires at SRAM and pad pins with a bend just before an extended end
point. The router reads that last step as a diagonal wire. With the
unchanged routed chip extracted in the routing session, it stopped in its
first iteration with 38 DRT-1010 errors (non-orthogonal wire) on 34 nets,
33 of them at SRAM pins and one at the bist_done pad. The trunk nets are
routed again because the router reads their wires back from the database
with 10,277 violations at their pins, nearly all spacing, and a second
iteration left them unchanged. Routed from their guides, the same nets
came out clean.

On the closure run's routed chip the stage took 14 minutes at eight
threads, after 22 s of extraction (25 minutes at four threads, with the
same result). It added 6 clock split buffers, 14 repair buffers and
102 hold buffers, resized 4 cells, and routed 2,433 nets again (1,710 of
them trunk nets that the edits left alone). Detailed routing ended with 0
violations. The antenna check then found 3 nets, which took 5 diodes, and
the second routing round ended with 0 violations and 0 antenna
violations. The table compares the flow's timing before the ECO and after
it, each on its own extraction. Setup includes the 0.3 ns margin on the
output pads, and hold includes the SRAM clock pins' extra uncertainty.

.. list-table::
   :header-rows: 1

   * - Check
     - ``5_route.odb``
     - ``5_3_eco.odb``
   * - Setup, worst (spi_miso)
     - -0.109 ns
     - +0.058 ns
   * - Setup, core_clk registers
     - +0.275 ns
     - +0.283 ns
   * - Hold, worst (reply queue inputs)
     - -0.040 ns
     - +0.021 ns
   * - Pins over the fanout limit of 8
     - 11
     - 0
   * - Trunk check
     - pass
     - pass

The sign-off command was run on the final database built from this ECO
(run record eco_trial). Setup is +0.324 ns at the slow corner, hold
+0.090 ns in every mode, shift included, and rd_data[6] is no longer
over. The only misses were the two tri-state pads' capacitance and the
record of the endpoints that exceptions cover (19,712 against the 19,708
recorded). The release run, a clean checkout of the flow with this
stage, rebuilt the same database and renewed the record.

Peak load and its corner
------------------------

The specification takes the drop and current density limits at 1.25
times the peak load, the larger of the collision workload and memory
BIST. Sign-off's power and drop checks take their power at the typical
corner, on the BIST run. The supply check (``scripts/check_supply.tcl``)
runs both activity sets at all three corners instead, each in an
OpenROAD session of its own with that corner's Liberty files, sign-off's
extracted SPEF for the corner, and the gate-level VCD of the run. On the
release run's database (supply check of 5062e62) it reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Workload
     - BIST
   * - slow (1.08 V, 125 C)
     - 87.3 mW, 80.8 mA
     - 102.9 mW, 95.3 mA
   * - typical (1.20 V, 25 C)
     - 108.0 mW, 90.0 mA
     - 136.0 mW, 113.3 mA
   * - fast (1.32 V, -40 C)
     - 132.0 mW, 100.0 mA
     - 168.8 mW, 127.9 mA

The currents are total power over the corner's supply, pads included.
BIST at the fast corner draws the most, 12.8% more than at the typical
corner. The energy of a transition grows about as the square of the
supply, so the fast corner's 168.8 mW is 1.24 times the typical
corner's, where (1.32 / 1.20)^2 is 1.21. Leakage is 0.08 mW at the slow
corner's 125 C and does not change the order.

So the check scales every run to 1.25 times that current, 159.8 mA, and
gives the drop in percent of each run's own supply voltage. Drop and
density are linear in the load, so one solve a run serves. The slow
corner's runs, which carry the fast corner's current on a 1.08 V supply,
give the worst drop. On that database it was 0.945% on VSS (BIST,
scaled by 1.677) and the worst current density 43.8% of the LEF limit
(Metal1 on VDD, workload at the fast corner, scaled by 1.598). On the
release 1.2 database (supply check of 5f68a31) BIST at the fast corner
draws 172.5 mW and 130.7 mA, and the worst drop is 1.170% (VDD,
workload at the slow corner, scaled by 1.963) against the 2% limit.
Release 1.1 read 1.506% (VSS, same run).

Supply current density
----------------------

``scripts/check_supply.tcl`` loads the grid with the cells' and macros'
currents at 1.25 times the peak of each activity set, and divides the
current in every strap segment and via array by the technology LEF's
``DCCURRENTDENSITY`` for its layer (1 mA/um on Metal1, 2 mA/um on Metal2 to
Metal5, 0.4 mA a cut on Via1 to Via4, and the LEF's own values on the top
metals and their vias). The specification bounds that ratio at 60% for a
125 C junction and a 15-year orbit life.

The LEF's values are those of the kit's process specification (SG13G2
Process Specification, Maximum Current Densities), which gives them for
less than 0.01% failure in 11 years of operation at 105 C (its
measurement conditions, Maximum Current Density of Metal Lines, Contacts
and Vias). Black's equation shows what that means for the orbit. With a
current exponent of 2 and 0.9 eV of activation energy for aluminium
lines, the allowed density scales as the square root of the life and as
exp(Ea / 2k (1/T - 1/T0)) with temperature. The 11-year, 105 C value
becomes 0.86 times for 15 years and 0.50 times for 125 C, so 0.43 of the
LEF value for a 125 C junction and a 15-year life. The specification's
bound of 60% of the LEF value is therefore looser than that reading of
the kit's own reference.

On the release 1.2 database (supply check of 5f68a31) the worst current
density is 44.8% of the LEF value (Metal1 on VSS, workload at the slow
corner), against 60%. It meets the specification's bound and not the
0.43 reading above. Release 1.1 read 55.9% at the same place. The hot
spots were not analysed.
