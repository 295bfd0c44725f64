Nkongsamba-MSD interface
========================

This page specifies what is seen at the pads and in the registers of
Nkongsamba-MSD, fully enough to write a testbench from it. The
algorithms behind the reply records are in the specification, in the
sections on the detector, the estimator and the trellis lanes.

Pads
----

The chip has 64 pads, 16 a side. Every signal pad is a 3.3 V I/O cell
of the kit (``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA`` or
``sg13g2_IOPadTriOut16mA``). All inputs are active high unless the name
ends in ``_n``.

.. list-table:: Signal pads
   :header-rows: 1

   * - Pad
     - Side
     - Dir
     - Clock
     - Function
   * - ``smp_data[7:0]``
     - west
     - in
     - smp_clk
     - Sample magnitude, unsigned. Beam order 0, 1, 2, 3, one beam a
       smp_clk cycle. In shift mode bits 3:0 are the scan inputs.
   * - ``smp_frame``
     - west
     - in
     - smp_clk
     - High with beam 0's sample
   * - ``smp_clk``
     - west
     - in
     -
     - Sample bus clock, 40 MHz, forwarded by the digitizer
   * - ``rpl_data[7:0]``
     - east
     - out
     - rpl_clk
     - Reply record byte. In shift mode bits 3:0 are the scan outputs.
   * - ``rpl_valid``
     - east
     - out
     - rpl_clk
     - High for each byte of a record
   * - ``rpl_clk``
     - east
     - out
     -
     - core_clk divided by 3, high for one core_clk cycle in three
   * - ``clk``
     - north
     - in
     -
     - Core clock, 120 MHz. Scan clock in shift mode.
   * - ``rst_n``
     - north
     - in
     - async
     - Chip reset, active low
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - north
     - in
     - async
     - SPI slave, mode 0, SCLK up to 10 MHz
   * - ``spi_miso``
     - north
     - out
     - async
     - SPI data out, high impedance while ``spi_cs_n`` is high
   * - ``pps``
     - north
     - in
     - async
     - One pulse a second, at least 100 ns high
   * - ``downlink_ready``
     - north
     - in
     - async
     - The framer takes records while this is high
   * - ``jtag_tck``
     - south
     - in
     -
     - Test clock, up to 10 MHz
   * - ``jtag_tms``, ``jtag_tdi``
     - south
     - in
     - tck
     - TAP inputs, sampled on the rising edge of TCK
   * - ``jtag_tdo``
     - south
     - out
     - tck
     - TAP output, changes on the falling edge of TCK, high impedance
       outside Shift-IR and Shift-DR
   * - ``jtag_trst_n``
     - south
     - in
     - async
     - TAP reset, active low
   * - ``test_mode``
     - south
     - in
     - static
     - Scan test mode. Low in every functional, BIST and JTAG use.
   * - ``scan_en``
     - south
     - in
     - static
     - Scan shift enable, used only with ``test_mode`` high
   * - ``bist_done``
     - south
     - out
     - core_clk
     - High once a memory BIST run has ended, until the next run or reset

Each side also has two IOVDD and two IOVSS pads. Core VDD and VSS pads
are two pairs north, two pairs south, one pair west and one pair east.
The pad order is set in the flow's pad script (flow/pads.tcl), and the
pad list and BSDL file that ``scripts/write_bsdl.py`` writes give each
pad's side, position and boundary cell.

Board load of the outputs
~~~~~~~~~~~~~~~~~~~~~~~~~

Every output is timed into the board load below, in every mode and at
every corner. The east reply bus, its clock and the BIST flag drive the
10 pF that the specification gives for the reply bus. TDO and MISO
leave through the kit's tri-state pad (``sg13g2_IOPadTriOut16mA``),
whose delay tables end at 10 pF on the pad pin. Its own pin adds up to
0.249 pF at the slow corner, so the board may load these two with at
most 9.7 pF. A heavier load is outside the pad's timing data.

.. list-table:: Board load of the outputs
   :header-rows: 1

   * - Output
     - Pad cell
     - Board load
   * - ``rpl_data[7:0]``, ``rpl_valid``, ``rpl_clk``
     - ``sg13g2_IOPadOut16mA``
     - 10 pF
   * - ``bist_done``
     - ``sg13g2_IOPadOut16mA``
     - 10 pF
   * - ``jtag_tdo``
     - ``sg13g2_IOPadTriOut16mA``
     - 9.7 pF at most
   * - ``spi_miso``
     - ``sg13g2_IOPadTriOut16mA``
     - 9.7 pF at most

Sample bus
----------

The digitizer sends one sample a smp_clk cycle, in beam order 0 to 3,
with ``smp_frame`` high on beam 0's sample. Data is valid from 11 ns at
most after the rising edge of smp_clk until 2 ns at least after the next
rising edge. The chip captures on the rising edge. Each beam is sampled
at 10 Msps, so four consecutive smp_clk cycles carry one sample time of
all four beams.

After rst_n rises the capture drops samples until its smp_clk domain
has left reset and it has seen ``smp_frame`` high. The first sample kept
is that beam 0 sample. If ``smp_frame`` arrives out of order, the beam
count restarts at 0 on it. Records of replies whose samples span an
out-of-order smp_frame are not specified, and later samples are kept as
usual. The sample rate may differ from one sample
per three core_clk cycles by any amount up to 1,000 ppm.

Reply bus
---------

``rpl_clk`` is high for one core_clk cycle and low for two. ``rpl_data``
and ``rpl_valid`` change on the core_clk edge at which rpl_clk falls,
and the framer samples them on the next rising edge of rpl_clk. A record
is 20 bytes on 20 consecutive rpl_clk cycles with ``rpl_valid`` high.
Records may follow one another without a gap.

The output checks ``downlink_ready`` only between records. A record
that has started always finishes, whatever ``downlink_ready`` does. A
low ``rpl_valid`` inside a record therefore only happens when a reset
cuts the record, and the framer discards such a record. While
``downlink_ready`` is low between records, ``rpl_valid`` stays low.

Reply records
-------------

Every resolved pair gives two records on the bus, A's and then B's,
and no other record comes between them. B's record, like any record,
waits while downlink_ready is low. A pair that waits for its missing level,
or runs on another lane, may leave after younger pairs, so a receiver
matches records by beam and time stamp.

.. list-table:: Reply record
   :header-rows: 1

   * - Byte
     - Bits
     - Content
   * - 0
     - 7
     - Reply: 0 for A (the earlier reply), 1 for B
   * - 0
     - 6
     - This reply's CRC-24 syndrome is zero
   * - 0
     - 5
     - The other reply's CRC-24 syndrome is zero
   * - 0
     - 4
     - Pass chosen: 0 for the lower offset, 1 for the higher
   * - 0
     - 3:2
     - Beam
   * - 0
     - 1:0
     - Zero
   * - 1 to 14
     -
     - The 112 message bits, first bit received in bit 7 of byte 1
   * - 15
     -
     - Second count, low 8 bits, of the time stamp
   * - 16 to 18
     -
     - Tick count of the time stamp, 24 bits, most significant byte
       first, 0 to 9,999,999
   * - 19
     -
     - Estimated amplitude of this reply (LA or LB)

The time stamp of A is the time of A's first preamble sample at the
west pads, counted in 100 ns ticks from the last PPS rising edge. It is
exact to within 3 ticks, because the sample bus and the core clock are
asynchronous. A reply whose first 51 samples straddle a PPS edge is
stamped by a borrow from the new second's count, so its stamp is off
by the amount by which that second differed from 10,000,000 ticks. The time stamp of B is A's time stamp plus the offset of
the chosen pass, exactly, with the tick count carried into the second
count at 10,000,000. Every other field of a record is fixed by the
sample values alone and is reproduced bit for bit by the reference
model.

The time base
-------------

``pps`` passes through a synchronizer. On its rising edge the tick count
restarts at 0 and the second count adds one. A PPS already high when
rst_n rises is not taken as an edge. Without PPS the tick count
runs from 0 to 9,999,999 and then adds a second. A tick is 12 core_clk
cycles. rst_n clears both counts.

SPI
---

The SPI port is a mode 0 slave (SCLK low at rest, data sampled on the
rising edge, changed on the falling edge), oversampled by core_clk. A
frame is 24 bits, most significant bit first:

.. list-table:: SPI frame
   :header-rows: 1

   * - Bits
     - Content
   * - 23
     - 1 to write, 0 to read
   * - 22:16
     - Register address
   * - 15:0
     - Write data from the master, or read data to the master

A read frame returns the register's value as it was when the address
bits were complete (the 8th rising edge). A write takes effect when
``spi_cs_n`` rises after exactly 24 SCLK rising edges. A frame with more
or fewer than 24 rising edges is ignored, so a short or long write
changes nothing. The read data appears on ``spi_miso`` from the first
falling edge of SCLK after the address bits. The pad drives from the
third core cycle after ``spi_cs_n`` falls until ``spi_cs_n`` rises, and
shows 0 before the data, so the master must not sample it during the
address bits. ``spi_miso`` is high impedance while ``spi_cs_n`` is high
and while the core is in reset.

SCLK and CS need at least 50 ns high and 50 ns low. ``spi_cs_n`` must
stay high for 100 ns between frames.

Registers
---------

Registers are 16 bits. Reads of unlisted addresses and of unused bits
return 0, and writes to them are ignored. The counters PAIRS to CRC_OK
saturate at 65,535 and are cleared by rst_n and by a write of 1 to
CONTROL.clear.

.. list-table:: Register map
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x4D53
     - Part number
   * - 0x01
     - CONFIG
     - RO
     - 0x0101
     - Bits 15:8 revision, bits 3:0 LANES
   * - 0x02
     - CONTROL
     - RW
     - 0x0001
     - Bit 0 enable: detection runs while it is 1. Bit 1 bist_start:
       write 1 to start a memory BIST run, reads 0. Bit 2 clear: write
       1 to clear the counters, reads 0. Every write sets enable from
       bit 0, so 0x0005 clears the counters and keeps detection on.
   * - 0x03
     - STATUS
     - RO
     - 0x0000
     - Bit 0 bist_done, bit 1 bist_fail, bit 2 bist_running, bit 3
       sample FIFO overflow seen since reset
   * - 0x04
     - THRESHOLD
     - RW
     - 0x0028
     - Bits 7:0 THR, the least mean level of a preamble pulse. A value
       of 0 reads back as 0 and acts as 1.
   * - 0x05
     - PAIRS
     - RO
     - 0
     - Pairs detected
   * - 0x06
     - SINGLES
     - RO
     - 0
     - Replies with no second reply inside them
   * - 0x07
     - DROPS
     - RO
     - 0
     - Pairs dropped, because the pair table was full or the ring
       overwrote the pair before its pass could start
   * - 0x08
     - RECORDS
     - RO
     - 0
     - Records sent on the reply bus, cut records included
   * - 0x09
     - CRC_OK
     - RO
     - 0
     - Records queued with a zero syndrome
   * - 0x0A
     - SECONDS
     - RO
     - 0
     - The time base's 16-bit second count, which wraps at 65,536 and
       which CONTROL.clear leaves alone
   * - 0x0B
     - BIST_FAIL
     - RO
     - 0
     - One bit a macro: bits 7:0 ring banks 0 to 7, bit 8 the decision
       memory of lane 0 (bits 9 and 10 for lanes 1 and 2 where built), bit 15 the reply
       queue

The registers belong to the core_clk domain and are cleared by rst_n.
Memory BIST does not clear them.

JTAG
----

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It is
reset by ``jtag_trst_n`` and by five TCK cycles with TMS high. rst_n
does not reset it. In Capture-IR the instruction register loads 0b0001.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0b0000
     - EXTEST
     - Boundary register. The boundary register drives the output pads.
   * - 0b0001
     - IDCODE
     - 32 bits, 0x14D53001, the instruction after reset
   * - 0b0010
     - SAMPLE/PRELOAD
     - Boundary register, pads in functional use
   * - 0b1000
     - MBIST
     - 2 bits. Capture loads {bist_fail, bist_done}. Update with bit 0
       set starts a memory BIST run.
   * - 0b1111
     - BYPASS
     - 1 bit, captures 0
   * - others
     - BYPASS
     - 1 bit, captures 0

The boundary register covers every signal pad except the five TAP pads
and ``test_mode``, 31 cells in all. Input pads have observe cells
(BC_4), which capture the pad and pass it straight to the core. Each
output pad has one BC_1 cell, and ``spi_miso`` has a second BC_1 cell
for its output enable. The cell order, from TDI to TDO,
is given in the BSDL file, which the build writes beside the pad list.
Under EXTEST the core keeps running, and only the pads see the boundary
register. The BSDL compliance pattern is ``test_mode`` low.

Scan test
---------

Scan test runs with ``test_mode`` high for the whole test. In shift
mode (``scan_en`` high) the clk pad clocks every core register, the
sample clock included, at 25 MHz, and the registers form four chains
from ``smp_data[i]`` to ``rpl_data[i]``, i = 0 to 3. Capture cycles
take ``scan_en`` low and keep the shift waveform and its 40 ns period.
The TAP and the boundary register are not on the chains.

The tester's shift waveform counts from the rising edge of the clk pad.

.. list-table:: Scan shift waveform, 40 ns period
   :header-rows: 1

   * - Event
     - Time after the clk rising edge
   * - clk falls
     - 20 ns
   * - ``smp_data[3:0]`` change (scan inputs)
     - 10 ns, within 9 to 11 ns
   * - ``rpl_data[3:0]`` strobed (scan outputs)
     - 16 ns
   * - ``scan_en``, ``test_mode`` and the other inputs change
     - only between shifts

So a scan input applied 10 ns after an edge is taken at the next rising
edge, 30 ns later, and never races the edge it follows. A scan output
changes after the rising edge that shifts it and is valid from 16 ns
after that edge until the next edge.

Memory BIST
-----------

A BIST run starts from SPI (CONTROL.bist_start) or from JTAG (the MBIST
instruction). It runs March C- on all 10 macros at once, with solid
backgrounds. From its start (the rise of spi_cs_n that ends the CONTROL
write, or the TCK falling edge of Update-DR) to the rise of bist_done,
a run takes at most 5,200 core_clk cycles, so a run that has not ended
by then has hung. A start request during a run is ignored.

From one cycle before the macros' BIST enables first rise until one
cycle after they last fall, the capture, detector, estimator,
dispatcher, lanes, result stage, queue pointers and reply output are
held in reset. rpl_clk stops within 10 core_clk cycles of the start
(a JTAG start crosses from TCK first) and restarts 3 core_clk cycles
before bist_done rises, as after rst_n. The sample FIFO keeps running and its samples are
dropped. The datapath leaves this reset as it leaves rst_n, so traffic
restarts cleanly. Pairs in progress and records not yet sent are lost.
BIST is destructive: the ring, the decision memories and the reply
queue hold March data afterwards. The registers, the time base and the
TAP are not reset, and the counters keep their values.

At the end of a run ``bist_done`` and STATUS.bist_done rise,
STATUS.bist_fail shows whether any macro failed, and BIST_FAIL shows
which.

A JTAG start is ignored if the TCK falling edge of its Update-DR comes
while rst_n is low, and it is always taken if that edge comes 100 ns or
more after rst_n rises. A start in between may be dropped, and STATUS
then reads 0, so a tester that starts BIST over JTAG after a reset
waits 100 ns first. The start crosses from TCK to core_clk through a
synchronizer, which makes the window depend on the clk phase (in RTL
simulation, a start ran exactly when its edge came after the third clk
rising edge after the rise of rst_n).

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Leaves running
   * - ``rst_n``
     - 200 ns
     - The core_clk and smp_clk domains: capture, FIFO, detector,
       estimator, dispatcher, lanes, result stage, queue, reply
       output, time base, SPI and registers
     - The TAP and the boundary register
   * - ``jtag_trst_n``
     - 100 ns
     - The TAP and the boundary register's control state
     - The core_clk and smp_clk domains

rst_n asserts asynchronously and leaves reset through a two-stage
synchronizer in each of core_clk and smp_clk. The 200 ns minimum covers
four smp_clk cycles and a full core_clk pipeline flush.

While the core is in reset, ``rpl_valid`` is low, ``rpl_clk`` is low,
``spi_miso`` is high impedance, SPI frames are ignored, samples are
dropped and ``bist_done`` is low. When rst_n falls in the middle of a
record, the output stage enters reset on the core_clk edge just after
rpl_clk next falls, so rpl_clk never shows a short pulse and the cut
record simply ends.

After rst_n rises:

- the reply output and registers are out of reset within 5 core_clk
  cycles;
- an SPI frame is accepted if its first SCLK rising edge comes 50 ns or
  more after rst_n rises, even when its ``spi_cs_n`` fell while rst_n
  was low, so a frame whose ``spi_cs_n`` falls in the first core_clk
  cycle after reset and runs at 10 MHz is accepted;
- samples are kept from the first ``smp_frame`` that the capture sees
  after its smp_clk domain has left reset (two smp_clk rising edges).

jtag_trst_n alone leaves the core untouched: traffic and records go on,
and a BIST run in progress finishes. After jtag_trst_n rises the TAP is
in Test-Logic-Reset, and the first TCK rising edge 10 ns or more after
it is taken.

Shared resources
----------------

Where two requests meet on one resource, the outcome is as follows.

.. list-table:: Contention
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - Ring bank
     - A capture write and a lane read in one cycle
     - The write goes first. The lane's read is refused and the lane
       asks again. Lanes never read one bank in the same cycle, because
       two lanes never work on one beam at once.
   * - Decision region
     - A pass and the traceback of the previous pass on the same region
     - The pass waits until the traceback has read the region. A
       traceback starts only when the previous traceback has finished.
   * - Reply queue
     - The result stage writing and the output reading
     - Both go in the same cycle on the one port: the result stage has
       priority, and the output waits one cycle. The result stage
       writes a pair only when two record slots are free.
   * - Result stage
     - Both lanes finishing a pair in the same cycle
     - Lane 0 goes first.
   * - Lanes
     - A waiting pair and more than one free lane
     - The lowest-numbered free lane takes the oldest waiting pair
       whose beam no lane is working on.
   * - Memory BIST and traffic
     - A BIST start in mid-traffic
     - The datapath is reset as described under memory BIST.
   * - SPI and JTAG
     - BIST starts from both in the same cycle
     - One run starts.
   * - CONTROL register
     - A clear write and a counter increment in the same cycle
     - The clear wins.
