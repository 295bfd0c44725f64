Unit interfaces
===============

This page fixes the ports between the units of ``msd_core``, so that
each unit can be written and tested on its own. Every unit of the core
runs on core_clk (``clk`` below) unless stated, with an active-low
asynchronous reset ``rst_n`` that leaves reset synchronously. Units of
the datapath take ``dp_rst_n``, which is rst_n combined with the memory
BIST hold. Buses of LANES copies are flattened, lane 0 in the low bits.
A pulse is high for one cycle.

Package
-------

``msd_pkg`` holds ``LANES`` (1) and the shared constants: reply length
1,200, data start 80, 224 chips, 112 bits, the CRC generator
0x1FFF409, the age limit 3,968 and the queue's 85 slots.

Capture (``msd_capture``)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - smp_clk, smp_rst_n
     - in
     - 1
     - Sample clock (already muxed with the scan clock) and its reset
   * - smp_data, smp_frame
     - in
     - 8, 1
     - From the pads
   * - clk, dp_rst_n
     - in
     - 1
     - Core clock and datapath reset. The FIFO's read side takes
       rst_n, so a BIST hold does not break the FIFO.
   * - rst_n
     - in
     - 1
     - Core reset for the FIFO's read side
   * - sample_valid, sample_beam, sample_value, sample_time
     - out
     - 1, 2, 8, 16
     - One sample a cycle at most, to the detector. Dropped while
       dp_rst_n is low.
   * - ring_wr_en, ring_wr_bank, ring_wr_addr, ring_wr_data
     - out
     - 1, 3, 9, 32
     - Ring write, the cycle after a word's fourth sample
   * - ring_time
     - out
     - 16
     - Sample time after the last word written for beam 3
   * - fifo_overflow
     - out
     - 1
     - Sticky, core_clk domain, set when the smp_clk side found the FIFO
       full

Ring (``msd_ring``)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - dp_rst_n
     - in
     - 1
     - Datapath reset for the write registers. The banks' read and BIST
       registers take rst_n.
   * - ring_wr_*
     - in
     -
     - From the capture. The write register of the bank's column holds
       the write for one cycle, and the bank is written in the next
       cycle.
   * - rd_beam
     - in
     - 2 x LANES
     - The beam each lane reads
   * - rd_even_req, rd_even_addr
     - in
     - LANES, 9 x LANES
     - Read of the even bank (2b) of the lane's beam
   * - rd_odd_req, rd_odd_addr
     - in
     - LANES, 9 x LANES
     - Read of the odd bank (2b + 1)
   * - bank_rdata
     - out
     - 8 x 32
     - Each bank's read register, bank 0 in the low bits
   * - bank_rvalid
     - out
     - 8
     - The read register holds the data of a read that was accepted two
       cycles before (request in cycle t, macro read in t, register
       loaded at the end of t + 1)
   * - bank_raddr
     - out
     - 8 x 9
     - The address of the data in each read register
   * - bist_*
     - in/out
     -
     - The BIST bus, below

A read request that meets a write on its bank, one cycle after the
write left the capture, is refused: ``bank_rvalid`` stays low for it,
and the lane asks again. Only the lane whose ``rd_beam`` is b may read
banks 2b and 2b + 1; the dispatcher keeps two lanes off one beam, so
the ring needs no arbiter between lanes. The lane registers the words it selects at its own edge, one
cycle after the bank's read register.

Detector (``msd_detector``)
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - sample_*
     - in
     -
     - From the capture
   * - enable, threshold
     - in
     - 1, 8
     - From the registers
   * - stamp
     - in
     - 32
     - {second[7:0], tick[23:0]} from the time base
   * - pair_valid
     - out
     - 1
     - A pair found (also counted in PAIRS)
   * - pair_beam, pair_ta, pair_d0
     - out
     - 2, 16, 11
     - Beam, A's start time, B's offset in whole samples
   * - pair_level_a_sum
     - out
     - 12
     - sA, the sum of A's twelve clear pulse samples
   * - pair_level_b_sum, pair_level_b_count
     - out
     - 12, 4
     - s_b and n_b, B's level samples with A off
   * - pair_level_ab_sum, pair_level_ab_count
     - out
     - 12, 4
     - s_ab and n_ab, B's level samples with A on
   * - pair_score, pair_score_next
     - out
     - 14, 14
     - score(q) and score(q + 1), signed
   * - pair_stamp
     - out
     - 32
     - A's time stamp
   * - single_found
     - out
     - 1
     - Pulse for SINGLES
   * - watch_valid, watch_beam, watch_value
     - out
     - 1, 2, 8
     - B's sample at o = 80 to 279 of an open B, three cycles after it
       was offered on ``sample_*``
   * - watch_phase, watch_last
     - out
     - 3, 1
     - o modulo 5, and o = 279

Every ``pair_*`` output is valid in the cycle of pair_valid, six cycles
after the deciding sample was offered on ``sample_*``. A level sum is
never more than 255 times its count.

Estimator (``msd_estimator``)
-----------------------------

Takes ``pair_*`` in any cycle, with no back pressure, and gives three
cycles later ``est_valid``, ``est_wait``, ``est_beam`` (2), ``est_ta``
(16), ``est_d_lo`` (11), ``est_la``, ``est_lb``, ``est_lab`` (8 each)
and ``est_stamp`` (32). ``est_wait`` marks a pair whose missing level
is to follow; its ``est_lb`` or ``est_lab`` then repeats the other. It
takes ``watch_*`` in any cycle and gives the missing level five cycles
after the watched sample that ends the watch, as ``level_valid``, ``level_beam`` (2),
``level_is_ab`` (1 for LAB, 0 for LB) and ``level_value`` (8).

Dispatcher (``msd_dispatch``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - est_*, level_*
     - in
     -
     - From the estimator
   * - ring_time
     - in
     - 16
     - For the age rule
   * - lane_free
     - in
     - LANES
     - The lane can take a pair
   * - lane_reading, lane_beam
     - in
     - LANES, 2 x LANES
     - The lane is reading the ring for that beam
   * - lane_start
     - out
     - LANES
     - Pulse: the lane takes the pair on ``job_*``
   * - job_beam, job_ta, job_d_lo, job_la, job_lb, job_lab, job_stamp
     - out
     - 2, 16, 11, 8, 8, 8, 32
     - The pair, valid with lane_start
   * - drop
     - out
     - 1
     - Pulse for DROPS (full table or age)

Lane (``msd_lane``)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - start, job_*
     - in
     -
     - From the dispatcher
   * - free, reading, beam
     - out
     - 1, 1, 2
     - To the dispatcher
   * - ring_time
     - in
     - 16
     - Samples before it are in the ring
   * - rd_even_req, rd_even_addr, rd_odd_req, rd_odd_addr, rd_beam
     - out
     -
     - To the ring
   * - bank_rdata, bank_rvalid, bank_raddr
     - in
     -
     - From the ring
   * - out_valid, out_ready
     - out, in
     - 1, 1
     - Pass outcome handshake with the result stage
   * - out_pass
     - out
     - 1
     - 0 for the first pass, 1 for the second
   * - out_bits_a, out_bits_b
     - out
     - 112, 112
     - Message bits, bit 111 of the bus is the first bit received
   * - out_syn_a, out_syn_b
     - out
     - 24, 24
     - Syndromes
   * - out_metric
     - out
     - 20
     - Final metric F
   * - out_beam, out_d, out_la, out_lb, out_stamp
     - out
     - 2, 11, 8, 8, 32
     - The pair's fields, d of this pass
   * - out_forget
     - out
     - 1
     - Pulse: the pair was dropped before its second pass, so the
       result stage forgets the first
   * - drop
     - out
     - 1
     - Pulse for DROPS (age at a pass start)
   * - bist_*
     - in/out
     -
     - The BIST bus, for its decision memory

Inside the lane, the step schedule hands its steps to the issue logic
through a two-entry queue whose head is the step register. The walker
moves on whenever the second entry is empty, a test on a register, and
never waits for the issue decision. The fetch's window check and the
walker's next state therefore fall in different cycles. While the lane
issues a step every cycle the queue holds one step. During a hold the
walker fills the second entry, which moves to the head when the hold
ends, and the steps issue in the same cycles as with a single step
register. A new pass empties the queue.

Result (``msd_result``)
-----------------------

Takes the ``out_*`` buses of all lanes (lane 0 first when both are
valid), holds each lane's first pass, and on the second pass pushes two
160-bit records to the queue with ``rec_push``, ``rec_data`` (byte 0 in
bits 159:152) and ``rec_space`` (two slots free). ``crc_ok`` pulses once
per record with a zero syndrome (two bits, one per record).

Reply queue (``msd_reply_queue``)
---------------------------------

Push side: ``rec_push``, ``rec_data`` (160), ``rec_space``. Pop side:
``head_valid``, ``head_data`` (160), ``head_pop``. The queue reads the
head record's three words into ``head_data`` before it raises
``head_valid``. The result stage's writes have priority on the macro.

Reply output (``msd_reply_out``)
--------------------------------

Takes ``head_*`` and the synchronized ``downlink_ready``, and drives
``rpl_data`` (8), ``rpl_valid`` and ``rpl_clk`` from registers, with
``record_sent`` pulsing for RECORDS. Its reset input is rst_n combined
with the BIST hold, and it enters reset on the core_clk edge just after
rpl_clk falls.

Time base (``msd_pps``)
-----------------------

Takes the raw ``pps`` pin and gives ``second`` (16) and ``tick`` (24).

Host port (``msd_spi``, ``msd_regs``)
-------------------------------------

``msd_spi`` takes the raw SPI pins, synchronizes them and gives a
register bus: ``reg_read`` (pulse when the address is complete),
``reg_write`` (pulse after bit 0), ``reg_addr`` (7), ``reg_wdata``
(16) and takes ``reg_rdata`` (16) in the cycle after ``reg_read``. It
drives ``spi_miso`` and ``spi_miso_oe``. ``msd_regs`` holds the register
map of the interface page and counts the pulses of the units.

Memory BIST (``msd_mbist``) and the BIST bus
--------------------------------------------

The engine broadcasts one operation a cycle on the BIST bus:
``bist_en`` (the macros' BIST enable), ``bist_op`` (an operation this
cycle), ``bist_write``, ``bist_addr`` (9), ``bist_value`` (the solid
background, 0 or 1), ``bist_check`` (compare this read) and
``bist_clear`` (clear the fail flags at the start of a run). Every
``msd_sram_*`` wrapper registers the bus, drives its macro's BIST pins,
registers the read data and compares all its bits with the registered
background two cycles after a checked read. It keeps a sticky
``bist_fail``. The reply queue's wrapper ignores operations with
bist_addr[8] set. The engine gives ``dp_hold`` (the datapath reset
request), ``bist_done``, ``bist_fail`` and ``bist_running``, and
collects the 9 + LANES fail flags into the BIST_FAIL register.

Test access (``msd_tap``, ``msd_bsr_cell``)
-------------------------------------------

``msd_tap`` runs on tck with ``jtag_trst_n``. It drives the boundary
register's ``bsr_shift``, ``bsr_capture``, ``bsr_update`` and
``bsr_mode`` (EXTEST) and its serial input, and takes the chain's
serial output. Its MBIST data register gives a start toggle in the tck
domain, which ``msd_core`` crosses into core_clk. rst_n clears the
toggle together with the core's copy of it, and jtag_trst_n leaves it
alone, so a TAP reset never reads as a start. The TAP captures
bist_done and bist_fail through ``msd_sync``. Each ``msd_bsr_cell`` is a
shift-capture flip-flop and an update flip-flop with the pad mux.
