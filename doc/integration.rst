Nkongsamba-MSD integration notes
================================

Nkongsamba-MSD sits between the four-beam digitizer of the payload and
its downlink framer. The digitizer sends samples with their own clock
into the west side, and resolved reply pairs leave the east side as
20-byte records with a clock that the chip makes. A host reaches the
registers over SPI on the north side, and board test uses the JTAG port
and the test pins on the south side. What the pads and registers do is
specified in *Nkongsamba-MSD interface*. These notes add what a board
and a tester need around it, and each measured figure names the run it
came from.

Layout figures are from release 1.1 (c019916), a clean-checkout run of
the flow, the sign-off command and the project's checks, unless a row
names another run. Its sign-off verdict is SIGNOFF PASS, and three of
its project checks passed when run again after a fix of the netlist
bench (README, Status). Figures of
release 1.0 (47f5837) are kept where the pads, the TAP, the scan chains
and the board budgets have not changed since, and they name that run.
The last section lists what is still open.

Pinout and supply pads
----------------------

The die is 2,610 um square with 64 pads, 16 a side, spaced evenly along
each side. A 70 um square bond pad sits outside each pad cell.
*Nkongsamba-MSD pad list* gives every pad with its side, position, pad
cell, signal, direction, drive, supply and boundary cell. It is
generated from the flow's pad ring and the RTL, so it follows the
layout's order.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Core supply pads
     - I/O supply pads
   * - West
     - smp_data[7:0], smp_clk, smp_frame
     - 1 VDD, 1 VSS
     - 2 IOVDD, 2 IOVSS
   * - East
     - rpl_data[7:0], rpl_clk, rpl_valid
     - 1 VDD, 1 VSS
     - 2 IOVDD, 2 IOVSS
   * - North
     - clk, rst_n, spi_sclk, spi_cs_n, spi_mosi, spi_miso, pps,
       downlink_ready
     - 2 VDD, 2 VSS
     - 2 IOVDD, 2 IOVSS
   * - South
     - jtag_tck, jtag_tms, jtag_tdi, jtag_tdo, jtag_trst_n, test_mode,
       scan_en, bist_done
     - 2 VDD, 2 VSS
     - 2 IOVDD, 2 IOVSS

.. list-table:: Supplies
   :header-rows: 1

   * - Supply
     - Pins
     - Nominal
     - Range covered by sign-off
   * - VDD, core
     - N06, N10, S07, S12, W09, E09
     - 1.2 V
     - 1.08 V at 125 C to 1.32 V at -40 C
   * - VSS, core ground
     - N07, N11, S08, S13, W06, E06
     - 0 V
     -
   * - IOVDD, pad ring
     - N00, N15, E00, E15, S00, S15, W00, W15
     - 3.3 V
     - 3.0 V at 125 C to 3.6 V at -40 C
   * - IOVSS, pad ring ground
     - N01, N14, E01, E14, S01, S14, W01, W14
     - 0 V
     -

The drop analysis feeds the core grid at each of the twelve core supply
pads, where the bond wires land (*Physical flow*, Power grid), so the
drop and current density figures below assume that all of them are
bonded.

The kit's input pad has no pull resistor (its netlist holds only the
protection diodes and the level shifter), so the board must give every
input a defined level. In flight, test_mode and scan_en must be tied
low. Note that scan_en reaches the scan enable of every core flip-flop
directly, so a high scan_en with test_mode low turns the core's
registers into shift registers. We also suggest a pull-down on
jtag_trst_n, so that the TAP stays in reset unless a tester drives it,
and defined levels on jtag_tck, jtag_tms and jtag_tdi, on the SPI inputs
(spi_cs_n high), on pps and on downlink_ready.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Source
     - Used in
   * - clk
     - N08
     - 120 MHz (8.333 ns), 25 MHz in scan shift
     - board oscillator
     - every mode
   * - smp_clk
     - W07
     - 40 MHz
     - the digitizer, forwarded with the sample bus
     - functional use, memory BIST, boundary scan
   * - jtag_tck
     - S02
     - up to 10 MHz
     - tester or board controller
     - JTAG
   * - rpl_clk (output)
     - E07
     - clk divided by 3, 40 MHz
     - made in the core, high for one clk period and low for two
     - functional use

The three input clocks are asynchronous to each other. The chip crosses
between them through synchronizers and a Gray-pointer FIFO, so the board
needs no phase relation between them. smp_clk may differ from a third
of clk by up to 1,000 ppm (*Nkongsamba-MSD interface*, Sample bus).
During memory BIST the sample FIFO keeps taking smp_clk and drops what
it takes, and during boundary scan the core keeps running on both
clocks.

The constraints time every input clock with a 50% duty cycle and with 250 ps
of setup and 50 ps of hold uncertainty, which must cover the board
clock's jitter. Input edges are timed as if the kit's sg13g2_buf_4 drove
the pin, so a slow board edge adds delay that the budgets below do not
hold. The reply bus, rpl_clk and bist_done are timed into 10 pF, and
jtag_tdo and spi_miso into 9.7 pF, the most that their tri-state pads'
delay tables cover once the pad's own 0.249 pF is added
(*Nkongsamba-MSD interface*, Board load of the outputs).

.. list-table:: Board load of the outputs
   :header-rows: 1

   * - Output
     - Board load
     - Why
   * - rpl_data[7:0], rpl_valid, rpl_clk
     - 10 pF
     - the reply bus load of the specification
   * - bist_done
     - 10 pF
     - the same output pad as the reply bus
   * - jtag_tdo, spi_miso
     - 9.7 pF at most
     - the tri-state pad's delay tables end at 10 pF on its pin, of
       which its own pin takes up to 0.249 pF

Reset sequence
--------------

The power-up order and ramp of VDD and IOVDD are not specified. Once
both supplies are up:

1. Start clk and smp_clk. rst_n clears the core asynchronously, but the
   reply output samples it on clk edges, and each clock domain leaves
   reset two edges of its own clock after the release. Both clocks must
   therefore run during the reset and after it.
2. Hold rst_n low for at least 200 ns.
3. Hold jtag_trst_n low for at least 100 ns, or clock five TCK periods
   with TMS high. The two resets are independent. rst_n never resets the
   TAP, and jtag_trst_n never touches the core.
4. Keep test_mode and scan_en low.

.. list-table:: After the release
   :header-rows: 1

   * - What
     - When
   * - Registers and reply output out of reset
     - within 5 clk cycles of rst_n rising
   * - First SPI frame accepted
     - first SCLK rising edge 50 ns or more after rst_n rises
   * - First sample kept
     - beam 0 of the first smp_frame after two smp_clk rising edges
   * - First TAP access
     - first TCK rising edge 10 ns or more after jtag_trst_n rises

These are the interface's rules (*Nkongsamba-MSD interface*, Resets).
The bench's reset_minimum run holds rst_n low for exactly 200 ns with
jtag_trst_n low for exactly 100 ns inside it, starts an SPI read in the
first clk cycle after the release and uses the TAP at its first TCK
edge, and it passes on the RTL and on the synthesized and final
netlists (release_1_0 sign-off, bench and gatesim, 47f5837). The
four-state check on the third pass's final netlist starts every
register at X, holds the two minimum lengths and finds no unknown
control output in 33,602 checks (release_1_0 netlist-xcheck, 47f5837).

A reset in mid-record cuts the record, and the framer must discard a
record whose rpl_valid drops before its 20th byte.

Test modes
----------

In functional use test_mode and scan_en are low, and the TAP is in reset
or holds IDCODE, BYPASS or SAMPLE/PRELOAD. There are three test modes.

Memory BIST
~~~~~~~~~~~

Memory BIST needs only the functional pins, with clk at 120 MHz. A run
starts in either of two ways:

- over SPI, by writing CONTROL (0x02) with bit 1 set (0x0003 keeps
  detection enabled);
- over JTAG, by loading MBIST (0b1000), shifting two bits into its
  register with the first bit 1, and passing through Update-DR.

March C- then runs on all ten macros at once. A run took 5,127 clk
cycles (42.7 us) from the start to bist_done in the mbist_jtag run on
the third pass's final netlist, and 5,122 in the mbist_spi run.
bist_done rises at the end, and STATUS and BIST_FAIL over SPI, or a
capture of the MBIST register, give the result. BIST is destructive and
holds the datapath in reset from one cycle before the run to one cycle
after it, so pairs in progress and records not yet sent are lost
(*Nkongsamba-MSD interface*, Memory BIST). Both start paths pass on
the final netlist of release 1.1 (netlist-mbist, run again from 56cf2ff
on the release database).

Scan test
~~~~~~~~~

During scan test, test_mode is high throughout, and jtag_trst_n is held
low so that the TAP holds IDCODE and the boundary cells pass the pads
through.
Under EXTEST the boundary register would own the reply pads and hide the
scan outputs. In test mode the smp_clk registers run on clk through the
test clock mux, and the reset synchronizers are bypassed, so rst_n acts
at once. rst_n stays high while the chains shift and capture.

There are four chains. Chain i enters at smp_data[i] and leaves at
rpl_data[i], for i from 0 to 3. In the third pass chains 0 to 2 hold
2,281 flip-flops and chain 3 holds 2,282, each with one lockup latch
where it moves from the sample clock tree to the core tree (release_1_0
final-scan-check, 47f5837), so a load takes 2,282 shift cycles, 91.3 us
at 25 MHz. The chain order of a build is in the flow's chain report
(``reports/scan_chains.txt``).

A pattern is loaded with scan_en high, captured with scan_en low for one
clk cycle, and unloaded with scan_en high while the next one is loaded.
Capture uses the same 40 ns clock, and no mode times capture at
120 MHz. The tester's shift waveform is the interface's
(*Nkongsamba-MSD interface*, Scan test), and the table below adds the
level of every other pin. All times count from the rising edge of clk
at its pad.

.. list-table:: Tester waveform, 40 ns period
   :header-rows: 1

   * - Pin
     - Level or event
     - Time
   * - clk
     - rises, falls
     - 0 ns, 20 ns
   * - smp_data[3:0], scan inputs
     - applied by the tester
     - 10 ns, held until 10 ns in the next period, with 1 ns of
       tester skew
   * - rpl_data[3:0], scan outputs
     - strobed by the tester
     - 16 ns (40% of the period)
   * - scan_en
     - high to shift, low to capture
     - changes only between shifts
   * - test_mode
     - high
     - whole test
   * - jtag_trst_n
     - low
     - whole test
   * - rst_n
     - high
     - whole test
   * - smp_clk, jtag_tck
     - held
     - whole test
   * - every other input
     - held at the level that the patterns assume
     - whole test

With the skew the scan inputs change between 9 ns and 11 ns after an
edge. They are stable from 11 ns to 49 ns, so the capturing edge at
40 ns has 29 ns of setup at the pad and 9 ns of hold. In the shift
constraints this is an input delay of 11 ns at most and 9 ns at least
against clk. The strobe at 16 ns needs the bit that an edge shifts out
to be valid at the pad within 16 ns of that edge. The bit then stays
until the next edge's bit arrives, so the strobe has no hold concern.

The release run timed the scan pins with this waveform. The shift
constraints and the sign-off's port budgets give the scan outputs an
output delay of 24 ns at most, which is the strobe at 16 ns, and 0 ns
at least. The slowest output reached its pad 9.46 ns after the clk edge
at the slow corner (rpl_data[3]), which fits the 16 ns strobe with
6.29 ns to spare after the 0.25 ns uncertainty. The scan inputs met
hold by 7.82 ns (smp_data[3]) and setup by 28.68 ns (smp_data[1]), both
at the slow corner, and every shift-mode hold path is met
(release_1_0 sign-off, 47f5837). scan_en is held constant in every
mode's constraints, so its tree to the scan flops is not timed.

The scan flush on the third pass's final netlist shifted 2,345 bits
through chains 0 to 2 and 2,346 through chain 3, each chain's length
and 64 more, with none wrong (release_1_0 scan-flush, 47f5837). It
runs without cell timing apart from a 0.1 ns delay on the output of the
kit's flip-flop and latch models, and it sets the inputs and reads the
outputs at clk's falling edge, not at the tester's points. No test
patterns have been generated yet.

JTAG and boundary scan
~~~~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and
*Nkongsamba-MSD interface* (JTAG) lists its instructions and registers.
Boundary scan needs test_mode low, which the BSDL states as its
compliance pattern, and scan_en low. The core keeps running under
EXTEST, and only the pads see the boundary register. The output cells
(BC_1) capture what the core drives, not the pad, so a board test that
compares captured output cells should stop clk or hold rst_n low. The
cells of clk and smp_clk only observe their pads, and they capture at
random while those clocks run.

``make bsdl`` writes the BSDL file ``build/views/nkongsamba.bsd`` from
the flow's pad ring, the RTL's pads and boundary numbers, and the TAP's
instruction codes and IDCODE. The file is generated for each build and
is not kept in the repository.

.. list-table:: BSDL contents
   :header-rows: 1

   * - Item
     - Value
   * - Conformance
     - STD_1149_1_2001, compliance pattern test_mode low
   * - Boundary register
     - 31 cells: BC_4 observe cells on 18 input pads (function clock on
       clk and smp_clk), BC_1 on 12 output pads, and a BC_1 control
       cell for spi_miso that disables it with 0
   * - Instructions
     - EXTEST 0000, IDCODE 0001, SAMPLE and PRELOAD 0010, MBIST 1000
       (a 2-bit register, MBIST_STATUS), BYPASS on the other 12 codes
   * - IDCODE
     - 0x14D53001: version 1, part number 0x4D53, manufacturer field 0
   * - Pin map
     - pad names as in the pad list (W02 and so on), not package pins
   * - TCK
     - 10 MHz, may stop in either state

A board that uses a package must map the pad names to its pins in the
file's PIN_MAP. The manufacturer field of the IDCODE is 0, which is no
registered code.

.. list-table:: BSDL checks
   :header-rows: 1

   * - Target
     - What it compares
     - Result
   * - ``make bsdl-check``
     - The BSDL against a TAP probe of the RTL (an Icarus run in
       ``tests/bsdl`` that finds each code's register and length, the
       IDCODE and the boundary order at the pads), against the spi_miso
       enable cell that the bench's jtag run finds, and against the
       codes, IDCODE and length that the jtag run passes with
     - 37 passed, 0 failed on the RTL of 47f5837 (release_1_0
       bsdl-check)
   * - ``make bsdl-check-bad``
     - A copy of the BSDL with the cells of smp_data(0) and smp_data(1)
       swapped, which the check must fail
     - fails as required, 2 of 31 cells differ (cells 29 and 30), on
       the RTL of 862fc13
   * - ``make bsdl-parse``
     - The BSDL through UrJTAG's parser (Debian package urjtag)
     - passes on the RTL of 862fc13. UrJTAG reads syntax only, and it
       warns that it takes the first of BYPASS's codes.
   * - ``make unit`` (TAP unit bench)
     - The boundary numbers of the CSV pad list that ``make bsdl`` writes
       beside the BSDL against the RTL's TAP
     - part of ``make unit``, which CI runs

The TAP, the boundary register and the pad order have not changed since
RTL freeze (d835ec2), so the results hold for every layout so far. The
BSDL has not been checked against a netlist or the layout, and no other
BSDL checker was run.

Board timing budgets
--------------------

Every budget counts from the clock's edge at its pad, as the board sees
it. Slacks are at the slow corner unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget at the pads
     - Measured (release 1.1 sign-off, c019916)
   * - smp_data[7:0], smp_frame
     - valid from 11 ns after smp_clk rises until 2 ns after the next
       rise
     - setup slack 13.34 ns. Hold met, like every functional hold
       path
   * - rpl_data[7:0], rpl_valid
     - change on the clk edge where rpl_clk falls, and are taken by the
       framer at the next rpl_clk rise. Output delay 11 ns at most into
       10 pF against rpl_clk at its pin, and no change until one clk
       period after an rpl_clk rise
     - setup slack 3.94 ns (rpl_data[5]), hold slack 6.95 ns
   * - jtag_tms, jtag_tdi
     - valid 40 ns after TCK falls, taken on the rising edge
     - met. The TAP registers' worst setup slack is 5.12 ns and worst
       hold slack 0.079 ns (fast corner), over the four modes
   * - jtag_tdo
     - valid within 50 ns of TCK falling, launched on that edge
     - setup slack 14.37 ns (slow corner), hold slack 1.93 ns (fast
       corner) into 9.7 pF
   * - spi_sclk, spi_cs_n, spi_mosi
     - asynchronous, sampled by clk. SCLK up to 10 MHz, SCLK and CS at
       least 50 ns high and 50 ns low, CS high for 100 ns between frames
     - not timed, by design. The bench's spi run at 10 MHz passes on
       the RTL and on both netlists (bench and gatesim)
   * - spi_miso
     - changes 2 to 3 clk periods after SCLK falls, plus up to 2.7 ns of
       clock tree and at most 8.333 ns from its register to the pad,
       about 36 ns in all. A mode 0 master samples it 50 ns after the
       fall at 10 MHz.
     - the 8.333 ns bound on paths to the pad is met by 0.77 ns at the
       slow corner (bist mode) into 9.7 pF, and by 1.96 ns on the path
       from spi_cs_n through the SPI's output enable to the pad. The
       clock tree takes at most 2.728 ns (core_clk insertion,
       release 1.1 clock-check). The whole SCLK to spi_miso delay is
       derived here and not timed
   * - rst_n, pps, downlink_ready
     - asynchronous, through synchronizers. pps at least 100 ns high
     - not timed, by design
   * - smp_data[3:0], rpl_data[3:0] in scan shift
     - the tester waveform above
     - see the scan test section

Power
-----

The peak load is memory BIST on all ten macros at once, which draws
more than the collision workload at every corner, and the most at the
fast corner.

.. list-table:: Power and supply current of the final netlist (release 1.1 database, supply check run again from 56cf2ff)
   :header-rows: 1

   * - Corner
     - Memory BIST on all macros
     - Collision workload, lane back to back
   * - slow (1.08 V, 125 C)
     - 103.1 mW, 95.5 mA
     - 87.4 mW, 81.0 mA
   * - typical (1.20 V, 25 C)
     - 136.2 mW, 113.5 mA
     - 108.2 mW, 90.2 mA
   * - fast (1.32 V, -40 C)
     - 169.0 mW, 128.1 mA
     - 132.3 mW, 100.2 mA

The figures come from gate-level activity on the final netlist with
sign-off's extracted parasitics, one corner a session, and include the
pads (6.6 mW of the BIST figure at typical). Sign-off's own power check
reads 133.6 mW for the BIST run at the typical corner (release 1.1).
With every run scaled to 1.25 times the fast corner's BIST current, the
worst static drop is 1.506% of the supply (VSS, workload at the slow
corner) against 2%, and the worst current density 55.9% of the DC limit
(Metal1 on VSS, workload at the slow corner) against 60%. Both are
higher than on the release 1.0 database (0.945% and 43.8%); the hot
spots were not analysed further. Sign-off's own drop at BIST's 133.6 mW
is 0.50% (6.0 mV, on VSS) against 1.6%. The kit's views of the supply
pads carry no current rating, so the current a pad carries is not held
to one.

The I/O supply has not been measured. As a rough guide for the board,
rpl_clk alone takes C V^2 f = 10 pF x (3.3 V)^2 x 40 MHz = 4.4 mW from
IOVDD, and each reply data pin up to half of that.

Known limits and open items
---------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - The clean-checkout run ended SIGNOFF PASS, and so did the release
       bars (--release) on the same build. The netlist MBIST, activity
       and supply checks passed only when run again on that database
       after a fix to the netlist bench (README, Status)
     - 28 and 29 checks passed
     - release 1.1 sign-off, c019916
   * - jtag_tdo and spi_miso may be loaded with at most 9.7 pF on the
       board, since the tri-state pad's delay tables end at 10 pF on the
       pad pin and the pad's own pin takes up to 0.249 pF
     - 9.7 pF
     - locked limits, kit I/O Liberty
   * - The rtl check is not a full proof. The detector's register bits
       s1_delta[5] to s1_delta[11] rest on random runs of 20,000 cycles
     - 7 of 29,867 compare points
     - release 1.1 sign-off, c019916
   * - Sustained capacity: one pair every 908 clk cycles, about 132,000
       pairs a second. Pairs beyond that wait in the 8-entry pair table,
       and a pair that finds the table full is dropped and counted in
       DROPS
     - 908 cycles against 920
     - release 1.1 sign-off (bench), c019916
   * - smp_clk tested at 200 ppm either way, while the interface allows
       1,000 ppm
     - 200 ppm
     - release 1.1 sign-off (bench ppm run), c019916
   * - Capture cycles in scan test (test_mode high, scan_en low) are
       timed in no sign-off mode. The project's capture check times
       them at the tester's 40 ns clk on the final layout, where the
       sample tree's registers share clk with the core's. Setup and
       hold are met at the slow and fast corners
     - hold +0.079 ns (fast), setup +5.524 ns (slow)
     - release 1.1 capture-check, c019916
   * - SCLK to spi_miso delay derived, not timed
     - about 36 ns
     - this page
   * - No test patterns
     -
     -
   * - IDCODE manufacturer field 0, and a BSDL pin map by pad name
     -
     - RTL, ``make bsdl``
   * - Supply power-up order, supply pad current rating and I/O supply
       power not given
     -
     -
