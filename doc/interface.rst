Hyacinth-PIC interface
======================

This document states what you see at the ports and registers of ``hpic_top``
and of the partition ``hpic_part``, fully enough to verify the design from it.
The formulas of the datapath are those of the specification (Hyacinth-PIC
specification, Arithmetic).

Top-level ports
---------------

============================  ======  =====  ========================================================
Port                          Dir     Width  Meaning
============================  ======  =====  ========================================================
``clk``                       in      1      core clock, 115.2 MHz
``pclk``                      in      1      APB clock, 50 MHz, asynchronous to ``clk``
``rst_n``                     in      1      core reset, active low, asynchronous assertion
``presetn``                   in      1      APB reset, active low, asynchronous assertion
``scan_en``                   in      1      scan shift enable
``scan_mode``                 in      1      test mode, holds both reset synchronizers inactive
``scan_in``, ``scan_out``     in/out  10     scan chains: bits 2k and 2k+1 of partition k, bit 8 the
                                             top's ``clk`` chain, bit 9 its ``pclk`` chain
``fe_frame_sync``             in      1      first sample of a radio frame, with ``fe_ant0_valid``
``fe_antK_i``, ``fe_antK_q``  in      24     antenna K sample, two's complement
``fe_antK_valid``             in      1      sample strobe, one cycle per sample
``fe_antK_sync``              in      1      slot start, with the sample's valid
``dm_antK_i``, ``dm_antK_q``  out     24     cleaned sample
``dm_antK_valid``             out     1      cleaned sample strobe
``dm_antK_sync``              out     1      slot-start flag carried with the sample
``dec_data``                  in      32     decoder word
``dec_valid``                 in      1      word valid
``dec_ready``                 out     1      word accepted when high with ``dec_valid``
``apb_*``                     --      --     APB3 slave: ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
                                             ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
                                             ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
``apb_irq``                   out     1      interrupt, level, high while an enabled status bit is set
============================  ======  =====  ========================================================

Antenna streams
---------------

Each antenna presents one sample per 15 cycles of ``clk`` (two per chip) on
average. Samples must be at least 8 cycles apart, and each must lie within 30
cycles of a fixed grid of one sample every 15 cycles. The four antennas are aligned
and present their samples in the same cycle. The cleaned sample of an input
appears on ``dm_antK_*`` exactly 2 cycles after the input's valid cycle,
``dm_antK_sync`` equal to the input's ``fe_antK_sync``. The value is
``sat(in - (held << scale), 24)`` on I and Q, where ``held`` is the
reconstruction buffer word for the sample's index. The sample passes unchanged,
with the same latency, while cancellation is off for its antenna (``CTRL[0]`` or
``CTRL[8+K]`` clear, see Settings),
during the partition's clear after a core reset, and for 1,024 samples after a
slot-start resync.

The slot-start flag marks index 0 of the partition's readout index. A flag on a
sample whose running index is not 0 counts a sync error (``CNT_SYNC``), sets the
index to 0, clears words 0 and 1 and suppresses the subtraction for 1,024
samples starting with this sample.

``fe_frame_sync`` marks sample 0 of a radio frame. The first frame sync after a
core reset aligns the timing generator. A frame sync on a sample that is not
the expected sample 0 realigns it and counts ``CNT_REALIGN``. After an alignment
or realignment block 0 is not cancelled and cancellation starts with block 1.
Until the first frame sync nothing is scheduled and samples pass with nothing
subtracted.

Decoder link
------------

A word is transferred in each cycle in which ``dec_valid`` and ``dec_ready``
are both high. ``dec_ready`` is low during a core reset and high at all other
times, because every word goes at once into the per-user store.

=======  =================================================
Bits     Field
=======  =================================================
7:0      block in the frame, 0 to 149
10:8     user
16       DPCCH bit
17       DPCCH present (0 is DTX)
18       HS-DPCCH bit
19       HS-DPCCH present (0 is DTX)
others   ignored
=======  =================================================

Let ``W`` be the block that the regenerator writes next (or is writing) and
``delta = (block - W) mod 150``. A word with ``delta`` of 1, or of 0 while the
regenerator has not yet written its user's part of block ``W``, is stored for
its user and block. A second word for the same user and block replaces the
first. A word with ``delta`` from 2 to 74 is discarded and counted in
``CNT_EARLY_WORD``. A ``delta``-0 word for a user already written, and one with
``delta`` from 75 to 149, is discarded and counted in ``CNT_LATE_WORD``. A word
accepted before the first frame sync after a core reset is discarded and may
count in ``CNT_EARLY_WORD`` or ``CNT_LATE_WORD``. Words of different users are
independent, so the order between users is free.

The regenerator writes block ``B`` while the scheduler works on block ``B-1``,
starting after its step 1. Send the bits of block ``B`` after the antenna
samples of block ``B-2`` have started and before the sample of chip
``256 (B-1) - L_max - 4`` arrives (counting chips from the frame sync). An
active user whose bits are missing when its block is written gets a zero block
and counts ``CNT_LATE_USER``. Its scrambling code still advances.

Credits and jobs between the scheduler and a partition
------------------------------------------------------

These ports are internal to ``hpic_top`` but form the hardened partition's
boundary, so they are specified here.

=======================  =====  =====  ==============================================
Partition port           Dir    Width  Meaning
=======================  =====  =====  ==============================================
``job_valid``            in     1      a job or probe in this cycle
``job_probe``            in     1      the job is a probe (no output)
``job_lane``             in     2      target lane, 0 to 2
``job_pos``              in     10     first sample index of the four outputs
``job_phase``            in     3      eighth-chip phase of the path
``job_chips``            in     128    chip ``n-3+i`` in bits [16i+15:16i], {I, Q}
``job_weight``           in     16     this antenna's weight {I, Q}
``job_credit``           out    3      one-cycle pulse per returned credit, per lane
``cfg_enable``           in     1      canceller enable
``cfg_scale``            in     4      left shift of the held word before subtraction
``sts_sat``              out    1      pulse per sample with a saturated output
``sts_sync``             out    1      pulse per slot-start flag at a nonzero index
=======================  =====  =====  ==============================================

Each lane has a two-entry queue, and each partition grants two credits per lane
after its post-reset clear (256 cycles). The scheduler sends a job on lane ``l``
only when all four partitions hold a credit for ``l``. A job's credit returns
when its lane takes it from the queue, 3 cycles after the scheduler's job
register launched it, and a probe's returns at the queue, 2 cycles after. The
round trip to the next job that can use the credit is 6 cycles for a job and 5
for a probe. Jobs go to the lanes in turn (0, 1, 2), skipping a lane without a
credit, and probes go to lanes 0, 1 and 2 in turn from the core reset. The
cycle in which each job of a step issues follows from the rules of the
specification (Hyacinth-PIC specification, Step timing).

Collisions and ordering
-----------------------

=====================================  ===================================================================
Requests that meet                     Outcome
=====================================  ===================================================================
Lanes updating one buffer word         Order is free: the adders wrap, so the word is the two's
                                       complement sum of all updates in any order.
Readout and update on one word         The readout has priority. Every update of a step that is not dropped
                                       lands before the readout reads its word, for every ``LEAD`` that the
                                       register accepts and every sample timing that the antenna streams
                                       allow (Hyacinth-PIC specification, Sizes and margins); the readout
                                       of ``w`` then clears the word for the next lap.
Lanes on one bank                      Round robin between lanes, starting after the lane served last.
                                       No effect on the result. No output waits more than three cycles,
                                       so no lane is held back (Hyacinth-PIC specification, Step timing).
APB write to the next table and        Host writes go only to the next table, and the scheduler reads only
scheduler read of a path table         the current one, so they never meet. From a commit until the copy
                                       after the swap is finished, table writes end with PSLVERR.
Table commit and slot boundary         The swap happens at the first slot-start step after the list of
                                       the committed table is complete (the list takes at most 2,048
                                       cycles). A commit less than 2,048 cycles before a slot-start step
                                       swaps at that step or at the next one. Steps are counted in the scheduler, which runs up to
                                       ``L_max`` chips ahead of the antenna samples.
Decoder word for a written block       Discarded and counted as late, ``dec_ready`` stays high.
Decoder word two or more blocks ahead  Discarded and counted as early.
Settings commit and the datapath       Each user's gains, code, frame-start block and enable are latched
                                       when the regenerator starts that user's part of a block; a commit in
                                       the middle of block ``m`` applies from block ``m+2``. ``CTRL`` and
                                       ``LEAD`` apply within a few cycles of the commit.
=====================================  ===================================================================

Registers
---------

The register block is an APB3 slave with 12-bit byte addresses and 32-bit data.
Accesses that reach the ``clk`` domain (the commands, ``PT_DATA_HI`` writes
and ``PT_DATA_LO`` reads) hold ``apb_pready`` low until the core answers, and
end with PSLVERR, without waiting, while the core is in reset. All other
accesses end without wait states, with OKAY unless they are refused as stated
below. ``PT_ADDR``, ``PT_DATA_LO`` writes and ``PT_DATA_HI`` reads are among
them and end with OKAY during a core reset too. After an APB reset, an access
that starts in the first four ``pclk`` cycles after ``presetn`` rises waits until
the register block leaves reset (at most four wait states), and any access waits
until one that the reset left in flight has finished in the core. Unmapped
addresses read 0 and ignore writes.

=========  ===============  ======  ===============================================================
Address    Name             Access  Fields
=========  ===============  ======  ===============================================================
0x000      CTRL             RW      [0] enable, [7:4] scale, [11:8] antenna enables (reset 0xF)
0x004      LEAD             RW      [5:0] ``L_min`` (default 8), [13:8] ``L_max`` (default 48)
0x008      CMD              W       [0] commit settings, [1] commit table, [2] snapshot counters.
                                    Reads 0. Each bit set acts on its own, and a write of 0 does
                                    nothing. A write whose table commit is refused ends with PSLVERR,
                                    but its settings commit and snapshot still take place.
0x00C      STATUS           R       [0] core in reset, [1] settings commit pending, [2] table busy,
                                    [3] swap done (write 1 to clear), [4] aligned
0x010      IRQ_EN           RW      interrupt enables, bits as IRQ_STATUS
0x014      IRQ_STATUS       R/W1C   [0] swap done, [1] late step, [2] late user, [3] late or early
                                    word, [4] saturation, [5] sync error or realignment
0x018      REVISION         R       [3:0] metal revision, [15:8] base-layer release (0x15)
0x020      CNT_LATE_STEP    R       steps dropped below ``L_min``
0x024      CNT_LATE_USER    R       user blocks zeroed for missing bits
0x028      CNT_LATE_WORD    R       decoder words for blocks already written
0x02C      CNT_EARLY_WORD   R       decoder words two or more blocks ahead
0x030      CNT_EXCLUDED     R       paths left out at the last list build
0x034      CNT_LIST         R       paths in the current list
0x038      CNT_SAT          R       saturated samples, one byte per partition (saturating at 255)
0x03C      CNT_SYNC         R       slot-start errors, one byte per partition (saturating at 255)
0x040      CNT_REALIGN      R       realignments
0x044      RTT              R       last probe round trip in cycles, one byte per partition
0x048      LEAD_MIN         R       [7:0] smallest lead in chips since the last snapshot (signed),
                                    0x7F if no step started
0x04C      PERF_JOBS        R       jobs issued since the core reset, each counted one cycle after the
                                    busy cycle in which it issues
0x050      PERF_BUSY        R       cycles in which the scheduler worked on a step, from its start to
                                    the issue of its last job
0x100+16u  USER_CODE        RW      [23:0] scrambling code number of user u
0x104+16u  USER_TIMING      RW      [7:0] frame-start block
0x108+16u  USER_GAIN        RW      [5:0] ``beta_c``, [13:8] ``beta_hs``, [23:16] HS-DPCCH code,
                                    [24] HS-DPCCH on Q
0x10C+16u  USER_ENABLE      RW      [0] enable
0x200      PT_ADDR          RW      [7:0] word address in the next path table
0x204      PT_DATA_LO       RW      write: bits 31:0 of the next word; read: reads the next table at
                                    ``PT_ADDR`` and returns bits 31:0, latching bits 63:32
0x208      PT_DATA_HI       RW      write: writes {HI, LO} to the next table at ``PT_ADDR``;
                                    read: the latched bits 63:32
=========  ===============  ======  ===============================================================

The counters at 0x020 to 0x050 are snapshots: write ``CMD[2]`` and read them
once the write has completed. Counters are 32 bits and wrap, except the bytes
of ``CNT_SAT`` and ``CNT_SYNC``. All count from the last core reset. A core
reset clears every snapshot (``LEAD_MIN`` reads 0x7F) until the next
``CMD[2]``. Snapshot reads never wait and end with OKAY, during a core reset
too. Because ``PERF_JOBS`` counts a job one cycle after it issues, a snapshot
can hold a step's last busy cycle in ``PERF_BUSY`` without its last job.

Settings
~~~~~~~~

``CTRL``, ``LEAD`` and the user table are copied into the core by a settings
commit (``CMD[0]``). While a commit is pending, writes to these registers end
with PSLVERR. A write to ``LEAD`` with ``L_max`` above 56, ``L_min`` below 7 or
``L_min`` not below ``L_max`` ends with PSLVERR and changes nothing. The lowest
``L_min`` is the smallest lead at which every update of a step lands before its
word is read (Hyacinth-PIC specification, Sizes and margins).

Antenna ``K`` (partition ``u_partK``) is cancelled when the committed
``CTRL[0]`` and ``CTRL[8+K]`` are both set. Clear ``CTRL[8+K]`` to pass that
antenna's samples unchanged, with the same latency, while the other antennas
keep cancelling, for example while the branch's weights are stale after a gain
change. The scheduler, the path list, the jobs and the credits do not depend on
the field, and the antenna's reconstruction buffer keeps being filled and read,
so cancellation resumes with complete sums when the bit is set again. An
antenna that passes its samples counts no saturation. The field was added in
release 1.3 and resets to 0xF. Note that ``CTRL`` is written as a whole word, so
a write of 0x00000001, as a release 1.2 driver makes it, turns every antenna
off: write 0x00000F01 (with the scale in bits 7:4) to cancel all four.

``CTRL[0]`` and the antenna enables apply at every antenna from the first
sample whose valid cycle follows the ``clk`` edge at which the core loads its
shadow registers, and to no sample before it, so the four antennas switch on
samples presented in the same cycle. The scale is taken a few cycles ahead of
the enables, so the first sample that gets the new enables can keep the old
scale, and every later sample gets the new scale. The core loads the
shadows while the ``CMD[0]`` write is stalled, so a sample presented before
that write's setup phase gets the old setting and one presented after
``apb_pready`` has risen gets the new one. A commit in the middle of a slot
switches at that sample, and nothing else of the slot changes.

A reset during a commit follows the rules for every setting. A core reset
(``rst_n``) returns the shadows to ``CTRL[0]`` = 0 and ``CTRL[11:8]`` = 0xF. The
core answers a ``CMD[0]`` write in the cycle in which it loads the shadows, and
the answer takes up to four ``pclk`` cycles to reach the register block. A
reset that begins before the core has answered ends the write with PSLVERR. One
that begins four ``pclk`` cycles (80 ns) or more after the answer lets the
write end without an error, and one in between can end it either way. In every
case the shadows are back at their defaults, so commit again once ``STATUS[0]``
is clear. An APB reset (``presetn``) abandons the write. A write accepted before
the reset has reached the core, which completes the commit with the values
written, and the APB copy returns to its defaults only after that, so the
shadows hold either all of the old settings or all of the new ones. Commit
again after the reset.

After an APB reset alone, ``CTRL`` (0x00000F00), ``LEAD`` and the user table
read their defaults while the core keeps the settings it last committed, so
write all of them again before the next commit.

A user becomes active when the regenerator writes its frame-start block with
its committed enable set, and inactive at the first block written with the
enable clear. Its scrambling code restarts at the frame-start block of every
frame.

Revision
~~~~~~~~

``REVISION`` gives the release of the chip's base layers in bits 15:8 (major
number in bits 15:12, minor in bits 11:8) and, in bits 3:0, the number of
metal-only revisions made on those base layers. The other bits read 0. A
metal-only release keeps bits 15:8 and raises bits 3:0.

==========  ===============================================
REVISION    Release
==========  ===============================================
0x00000000  release 1.2 or 1.3 (the address is unmapped)
0x00001400  release 1.4
0x00001500  release 1.5
==========  ===============================================

The register is a constant of the layout, so it reads the same after either
reset and during a core reset, and always ends with OKAY. Writes to it are
ignored and end with OKAY.

A driver uses it to find out whether ``CTRL[11:8]`` exists:

* ``REVISION[15:8]`` of 0x14 or more: the antenna enables exist.
* ``REVISION`` reads 0: the hardware is release 1.2 or 1.3, where the address
  was unmapped. Write ``CTRL`` with bits 11:8 set to 0xF and the other fields as
  wanted, then read ``CTRL`` back. Release 1.3 returns 0xF in bits 11:8 and
  has the enables; release 1.2 returns 0 there and has none.

The write in the second case is safe on both releases, because release 1.2
ignores bits 11:8 of ``CTRL`` and release 1.3 then keeps every antenna enabled.

Path tables
~~~~~~~~~~~

Word ``2p`` of a table is the geometry of path ``p`` and word ``2p+1`` its
weights.

===========  ============================================
Bits         Geometry word
===========  ============================================
31           valid
18:16        user
11:3         delay in chips
2:0          phase in eighth chips
===========  ============================================

Bits [16k+15:16k] of the weight word are the weight of antenna k, I in the
upper byte. The host writes the next table and commits it with ``CMD[1]``.
``STATUS[2]`` (table busy) is set from the commit until the copy of the new
current table into the next one is finished, and during a core reset and the
table clear after it. Then ``STATUS[3]`` and
``IRQ_STATUS[0]`` are set. While the table is busy, writes to ``PT_DATA_HI``
and table commits end with PSLVERR, and reads return the next table.

A core reset clears both tables (256 cycles), during which table accesses and
table commits (``CMD[1]``) end with PSLVERR. A settings commit is accepted as
soon as ``STATUS[0]`` reads clear. The list holds at most 36 valid paths in user order,
then path order. A path with a delay of 448 chips or more is left out and takes
no place in the list, whatever ``L_max`` is, as are valid paths beyond the 36th
kept one, and both count in ``CNT_EXCLUDED``. With the largest ``L_max``,
447 + 56 + 4 = 507 chips, so no update of a kept path reaches a buffer word of
the next lap at any ``LEAD`` that the register accepts, in whatever order the
table and the settings are committed.

Resets
------

=========================  ===================================================================
Event                      What you see
=========================  ===================================================================
``rst_n`` asserted         ``dec_ready`` low; ``dm_antK_*`` carry the inputs unchanged once the
                           reset is released and until the clear is done; ``STATUS[0]`` set
                           after synchronization (at most three ``pclk`` cycles); a core access
                           that the core answered four ``pclk`` cycles or more before the
                           reset began ends with OKAY and its answer, one that it had not
                           answered ends with PSLVERR, and one in between either way
``rst_n`` released         shadows at defaults, tables cleared, counters zero, users inactive,
                           timing generator unaligned until the next ``fe_frame_sync``; you
                           must commit the settings and tables again
``presetn`` asserted       APB registers to defaults; a transfer in flight ends without an
                           answer, but an access that has reached the core (a table write, a
                           commit, a snapshot) completes there with its own data, and the
                           next transfer waits until it has; the core runs on with its settings
Minimum length             ``rst_n`` 16 ``clk`` cycles, ``presetn`` 16 ``pclk`` cycles
Power-up                   assert both resets
=========================  ===================================================================
