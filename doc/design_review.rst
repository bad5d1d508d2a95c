Hyacinth-PIC design review
==========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and later by a second reading of the plan. Each
row gives the failing case, its severity, the fix now in the specification and
the testbench run or flow run that covers it. Runs named ``+test=NAME`` are runs
of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The long scrambling code never restarted at the radio frame, so every
       user's chips stopped matching after 10 ms, and a user enabled in mid-frame
       was wrong from its first block.
     - high
     - Frame timing from ``fe_frame_sync``, a block-in-frame counter, a
       frame-start block per user, reload of both generators there, advance by
       256 chips for every block, enable only at the frame-start block.
     - ``+test=frame`` (users at different frame-start blocks, realignment)
       and ``make bench-wrap`` (the natural wrap from block 149 to block 0,
       155 blocks with frame-start blocks 146 to 2 on both sides of it,
       compared sample by sample with the model; too long for the sign-off
       command's testbench time, so ``make signoff`` runs it on its own)
   * - R2
     - The bits of block b+1 are needed before step 126 of block b, before its
       antenna samples can have been received, so every block was zeros.
     - high
     - The interface states the decoder deadline and the front end's delay of
       the antenna streams; late users are zeroed and counted.
     - ``+test=late`` (bits on time and late, counter read back)
   * - R3
     - Saturating read-add-write made the stored word depend on the order of
       the lanes' updates.
     - medium
     - Wrapping bank adders; saturation only at the readout. The lane output
       always fits 16 bits, so it needs none.
     - ``+test=collide`` (three lanes on one word in every order, model comparison)
   * - R4
     - After a core reset the banks held stale sums, so the first 1,024 samples
       carried garbage and a four-state simulation showed X on ``dm_*``.
     - medium
     - Post-reset clear of all 1,024 words, samples passed unchanged and no
       credit until it is done.
     - ``+test=reset_core``; the four-state simulation script
   * - R5
     - The credit round-trip probe measured queueing (11 cycles at full load).
     - low
     - Probe only while the lane holds both credits in every partition; its
       credit returns on arrival.
     - ``+test=workload`` prints ``credit_rtt_cycles`` from the status of all four partitions
   * - R6
     - A 10-bit index cannot tell a late update from an aliased one, and the
       delay bound was enforced nowhere.
     - high
     - Paths with delay + ``L_max`` + 4 of 508 chips or more are left out and
       counted, ``L_max`` is at most 56, steps below ``L_min`` are dropped and
       counted.
     - ``+test=bounds`` (delays 0 and 447 7/8, a path over the bound, a forced
       lead change below ``L_min``)
   * - R7
     - A late decoder word stayed at the head of the FIFO, so the user ran one
       block behind and blocked the users behind it.
     - high
     - Words carry user and block; a word for a block already written is
       discarded and counted with ``dec_ready`` high.
     - ``+test=late`` (stale words, the following blocks match the model)
   * - R8
     - An APB access to a core resource during a core reset never completed; an
       APB reset in mid-commit desynchronized a crossing; ``dec_ready`` could
       accept words into a FIFO in reset.
     - high
     - Core-in-reset flag ends such accesses with PSLVERR; both halves of each
       crossing reset by either reset; handshake outputs from flops that reset
       low; minimum reset lengths specified.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_mix``
   * - R9
     - Unconditional swaps made host edits revert every other slot, and a write
       between the list rebuild and the swap ran a path with old geometry and
       new weight.
     - high
     - Swap at the first slot start after a commit; table writes refused until
       the swap; swap reported; current table copied into the next.
     - ``+test=swap``
   * - R10
     - Loading each user's window before its jobs cost 68 cycles for a 60-cycle
       step.
     - high
     - Next user's window fetched while the current user's jobs issue; elastic
       lead.
     - ``+test=workload`` (smallest lead seen)
   * - R11
     - Path memories mirrored would face their pins into ``u_part0``.
     - medium
     - Path memories in R0, chip memories in MX.
     - floorplan check in CI (macro orientation)
   * - R12
     - In-order lane FIFOs lose throughput to head-of-line collisions (76 per
       chip, 67 with a short FIFO).
     - high
     - One queue per lane and bank.
     - ``+test=workload`` (``updates_per_chip``), ``+test=collide``
   * - R13
     - The nearest instance's hold budget left out unshared-clock OCV (-0.14 ns
       at the fast corner); the antenna latency was miscounted.
     - medium
     - Minimum input budget less 0.45 ns, padded link registers, scheduler's
       link registers on the trunk tap beside ``u_part0``; readout pre-reads
       word w when sample w-1 is accepted (2 cycles).
     - flat timing of both modes across all four instances; ``+test=workload``
       prints ``latency_cycles``
   * - S1
     - The copy after a table swap could overwrite a host write accepted after
       the swap interrupt, and the next commit applied the old entry.
     - high
     - Table writes and commits refused until the copy is finished; swap status
       and interrupt raised only then.
     - ``+test=swap`` (write inside the refusal window, partial edit over two commits)
   * - S2
     - Paths of a user not yet enabled subtracted a former user's chips, and
       memories start random in silicon.
     - high
     - Every block writes zeros for each disabled or not yet active user; both
       chip memories are zeroed after reset and at every restart.
     - ``+test=frame`` (user enabled with paths before its frame-start block);
       gate-level runs from random memory contents
   * - S3
     - The geometry list changed at the commit and the weights at the swap, so
       for up to a slot jobs mixed new geometry with old weights.
     - high
     - A second list built from the next table; list and weights switch
       together at the first slot-start step after the list is complete.
     - ``+test=swap``
   * - S4
     - Random valid bits in the path memories after power-up filled the list.
     - high
     - Both tables cleared after each core reset before any table access or
       commit; a core reset empties the tables.
     - ``+test=swap`` and gate-level runs from random memory contents
   * - S5
     - A partition could not recover its sample index after a mid-slot reset or
       a lost sample.
     - medium
     - Index 0 at every slot start; on a change, words 0 and 1 are cleared and
       nothing is subtracted for 1,024 samples.
     - ``+test=resync``
   * - S6
     - An early decoder word at the head of the FIFO blocked another user's word
       that was on time.
     - high
     - Each word goes at once into a per-user store for the next two blocks;
       earlier words are discarded and counted as early.
     - ``+test=late`` (early word of one user ahead of an on-time word of another)

Release 1.3 antenna enables
---------------------------

The per-antenna cancellation enable (``CTRL[11:8]``, an ECO on the release 1.2
top) was reviewed from the requirements and from the specification, the
interface and the RTL patch as changed, before the testbench's new checks were
written. The frozen testbench and two short directed simulations of the patched
RTL were run for the review. Runs named ``+test=NAME`` are runs of the patched
top-level testbench; ``antenna``, ``antenna_commit`` and ``antenna_reset``
follow ``saturate_enable``, ``bounds`` and ``reset_apb`` in the same runs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - APB3 writes whole words, and a release 1.2 host writes 0 to the bits
       that 1.2 ignored (``CTRL`` = 0x00000001, or 0x00000041 as the model's
       cases wrote it). The commit then clears all four enables, so nothing is
       cancelled and no error is given. The release 1.2 testbench fails 11 of
       its 12 runs on the patched RTL for this reason.
     - high
     - The field keeps the definition that the release asks for (enables,
       reset 0xF), since bypass bits would change the register's meaning. The
       interface (Settings) now states that a whole-word write must carry the
       field and gives 0x00000F01; the cases write it. A release 1.2 driver
       must be changed, which the README lists.
     - ``+test=antenna`` (every value of the field with ``CTRL[0]`` set and
       clear); every model case, with the field written
   * - E2
     - ``CTRL`` now reads 0x00000F00 after either reset, where 1.2 read 0.
     - low
     - The register table and Settings give the reset value; the testbench's
       reset read-back expects it.
     - ``+test=reset_apb``, ``+test=reset_mix``, ``+test=antenna_reset``
       (read in the first ``pclk`` cycle after ``presetn``)
   * - E3
     - After an APB reset alone ``CTRL`` reads 0xF00 while the core still uses
       the committed settings, so a read-modify-write of one enable bit commits
       ``CTRL[0]`` = 0 and the zeroed user table.
     - low
     - The interface (Settings) states that after an APB reset ``CTRL``,
       ``LEAD`` and the user table read their defaults and must all be written
       before the next commit.
     - ``+test=antenna_reset`` (the field and the other settings written on
       the read-back value after ``presetn``, workload checked against the
       model)
   * - E4
     - The readout registers the scale and then the shifted word, so a sample
       in the first cycles after the shadow load gets the new enables with the
       old scale.
     - low
     - The interface (Settings) says that the scale can apply one sample
       later than the enables.
     - ``+test=scale_commit`` (30 commits of a new scale at every phase of the
       sample period, every sample against the old setting, the new enables
       with the old scale and the new setting; the old scale seen on the first
       new sample in 3 commits and never later, top-bench-1)
   * - E5
     - Commits in mid-slot, in mid-block, during a resync suppression and
       during the post-reset clear. All four partitions register the same
       shadows at the same edge. Only the subtraction is gated, so buffer reads
       and clears, credits, jobs and ``CNT_SYNC`` are unaffected. A disabled
       antenna counts no saturation.
     - none
     - The interface (Settings) states that a passing antenna counts no
       saturation.
     - ``+test=antenna_commit`` (13 commits at random phases, every antenna
       against the model with the old and new setting, one switching sample
       for all four); ``+test=antenna`` (``CNT_SAT`` 0 while antenna 3 passes,
       28 once it cancels)
   * - E6
     - A core reset ends a pending ``CMD[0]`` write with PSLVERR, except when
       it is asserted in the last ``pclk`` cycle, after PREADY has risen. The
       write then ends OKAY while the shadows are back at their defaults.
     - low
     - The interface (Settings) states the exception.
     - ``+test=antenna_reset`` (``rst_n`` at each of 22 cycles of a commit,
       PSLVERR required before PREADY, then a commit once ``STATUS[0]`` clears);
       ``+test=first_commit`` (a commit in the cycle after ``STATUS[0]`` reads
       clear, OKAY in 8 of 8, and the committed enables in force)
   * - E7
     - An APB reset during a commit changes the held settings while the core
       may be loading them. Each shadow bit can then take its old, new or
       default value, or settle either way.
     - low
     - The interface (Settings) describes the outcome bit by bit and keeps the
       rule to commit again.
     - ``+test=antenna_reset`` (``presetn`` at each of 22 cycles of a commit,
       then a commit that must succeed); the outputs between the two are not
       checked
   * - E8
     - The crossing of the new field. ``set_antenna`` falls under the qualified
       settings entry and ``cfg_antenna`` under the core side's bound. The field
       is held by the stalled bus and loaded at the same edge as enable and
       scale, and both copies reset to 0xF.
     - none
     - None needed; the ECO keeps the register names of the resynthesized
       netlist.
     - crossings check of the ECO's sign-off run
   * - E9
     - The AND gate adds four new startpoints and splits the shared
       ``cfg_enable`` net; a ``cfg_antenna`` flop or AND gate placed near a pin
       could take hold below the partition's 0.20 ns minimum share.
     - medium
     - The gates stand beside the shadow flops, and the ECO's repairs buffer
       the long nets to the partitions.
     - flat timing of the ECO'd top (setting inputs' worst hold slack 0.460 ns
       at ``u_part0``, setup 3.268 ns at ``u_part3``); the ECO's shares in the
       budget record
   * - E10
     - The eight new flops must join the ``clk`` chain (``cfg_antenna``) and the
       ``pclk`` chain (``set_antenna``), and no check counts one per chain.
     - low
     - The ECO stage puts each new register on the chain of its clock, ahead
       of the nearest chained register that no synchronizer stage feeds. A
       check of one clock per chain was not added.
     - scan shift of the ECO'd netlist (chains 8 and 9 of 4,855 and 593
       flops, all 26,868 scan flops on a chain); ``make scan-func-check`` on
       it (5,448 scan flops, every register of the resynthesized netlist)
   * - E11
     - No sign-off configuration existed for the ECO, the design description
       listed the frozen sources, and the model had no antenna field.
     - medium
     - The ECO's own configuration (the top's limits, a frozen table, the
       patched sources), ``eco/design.json`` and the model patch.
     - the ECO's sign-off run
   * - E12
     - The interface gives the settings rule twice, and the integration
       notes' scan figures are those of release 1.2.
     - low
     - The exact rule stands in Settings; the integration notes take the
       ECO's figures.
     - scan shift of the ECO'd netlist
   * - E13
     - Unmapped bits and PSLVERR. ``CTRL[3:1]`` and ``[31:12]`` still read 0,
       and every ``CTRL`` value is accepted, during a core reset too.
     - none
     - None needed.
     - not covered by a new test; ``+test=antenna`` writes every value of the
       field but no other unmapped bit

Release 1.4 revision register and spare cells
---------------------------------------------

The revision register and the spare-cell plan of release 1.4 were reviewed from
the requirements and from the specification and the interface as changed,
before their RTL and flow scripts were written. The review read the register
block and the clock gate wrapper, the flow's scan swap, scan stitch, placement
and clock tree scripts, the project's scan shift, scan function and floorplan
checks, and the sign-off configurations. Four short probes were run outside
the project and are not kept: a synthesis of a tie-pair wrapper that feeds a
registered read multiplexer, a clock tree built over 32 flops and a spare
group, an equivalence proof of a netlist with a spare group added, and a
placement of groups by the specified lattice on the rows of release 1.3's
floorplans. The reset pins of every flop were traced in the final netlists of
the release 1.3 build (run release-1.3-b).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Every spare flop is on ``clk``, but the register block's own registers
       are on ``pclk``. Add a read-write bit ``CTRL[12]`` in metal only: its
       APB copy needs a ``pclk`` flop reset by the APB reset, a MUX2 for the
       write enable and a gate ahead of the ``rdata[12]`` register for the read
       value. Its shadow needs a ``clk`` flop and a MUX2 on the shadow load.
       No spare ``pclk`` flop exists, so the first change that the mix is
       chosen for cannot be made. Moving a spare flop's clock pin onto a
       ``pclk`` leaf puts an unbalanced sink on that tree, and 37 of the 86
       ``pclk`` leaf nets of the release 1.3 top already drive the fanout limit
       of 8. A status bit read from the core needs two ``pclk`` flops for its
       synchronizer and fails the same way.
     - high
     - Taken. Groups in the top region hold one ``clk`` and one ``pclk``
       spare flop, each on its own clock's tree and reset. The specification
       (Spare cells) lists what a metal-only change cannot do with the cells
       provided.
     - run spare-1: the floorplan check, which counts each group's flops by
       clock and reset and fails on a ``pclk`` spare flop on the core reset.
       No rehearsal of the ``CTRL[12]`` change was run (open)
   * - M2
     - The project's own scan checks count every ``sg13g2_sdfrbp_1`` as a
       scan flop, and the specification keeps the spare flops off the chains.
       With 45 partition groups (M5), the scan shift script compares 5,355
       chained flops with 5,445 scan flops and fails. The floorplan check
       fails on 90 scan flops that stand on no chain, and the scan function
       check faults each spare flop, whose ``SCE`` comes from a tie and not
       from ``scan_en``. These outcomes are read from the scripts, not run. In the other order,
       the partition's stitch takes every instance with ``SCD`` and ``SCE``,
       and the top's every register of its clock, so spares placed before the
       stitch are stitched with their ``D`` tied.
     - high
     - Taken. The spares are added after the chains are stitched, and the
       scan shift, scan function and floorplan checks count the ``spare_*``
       instances apart and fail where a spare flop stands on a chain or has an
       input that is not a tie.
     - run spare-1: the scan shift, scan function and floorplan checks on
       both levels; the scan shift and floorplan checks seen to fail on a
       chain flop named as a spare flop, the scan function check on a spare
       flop's ``SCE`` tied high
   * - M3
     - "Every register of the design has an asynchronous reset" does not
       hold. In the release 1.3 partition, 5,087 of the 5,355 flops take
       ``RESET_B`` from a tie-high tree and 268 from ``rst_n``, because the
       datapath registers of the lanes, queues, banks, arbiter, readout and
       link have no reset. 24% of
       the partition's row area lies more than 150 um from a flop on
       ``rst_n`` (up to 355 um). Joining a spare flop to the nearest
       register's reset net therefore mostly gives it a tie, so the new
       register has no reset. At the top, the nearest register can be on the
       APB reset. A ``clk`` flop on it is cleared by an APB reset alone,
       against the specification's Resets, and leaves reset asynchronously to
       ``clk``, which the crossings check does not judge.
     - medium
     - Taken, and further: each spare flop's ``RESET_B`` is joined to the
       synchronized reset of its clock when it is added (the partition's
       ``rst_n``, the top's core or APB reset synchronizer), so the reset is
       routed to the group in the base layers. The claim is dropped from the
       specification.
     - run spare-1: every layout stage's spare check, which fails on a flop
       reset by another clock's reset (seen once on the crossings' reset).
       No rehearsal with a new register and its resets was run (open)
   * - M4
     - Synthesis removes the tie of each revision pair that drives nothing.
       With the project's register policy, a probe of four bits kept the four
       driving ``sg13g2_tielo`` (each still on its bit's read multiplexer)
       and dropped all four ``sg13g2_tiehi``. The equivalence checker proved
       the result equal to the RTL that holds all eight, so no check sees the
       loss, and a later metal revision could not set a bit to 1. Held against
       changes by name, all eight stayed. The ties are named by the
       wrapper, not ``spare_*``, so a metal revision's frozen table must name
       them too.
     - medium
     - Taken. Both ties of each pair carry a keep attribute, the placement
       script fixes each pair in adjacent sites, and the specification says
       what a metal revision's frozen table names.
     - run spare-1: the eight named ties and their adjacency in every layout
       stage's check and in the floorplan check of the placed and final top,
       which fails on a tie one site off its partner; the metal revision
       rehearsal (runs metal-rehearsal-1 and metal_rehearsal_2 on the first
       top of the respin, metal_rehearsal_final on the final top): bit 0 moved
       to its high tie in the metal layers alone, no cell
       added, removed, moved or resized, one net routed again, and
       ``REVISION`` read as 0x00001401 on the patched RTL and on the changed
       netlist. The frozen check reported the bit's load and ``rdata[0]``,
       not the ties, which the specification now says.
   * - M5
     - The group counts are too low. On release 1.3's rows, the lattice with
       every point moved to the rows and then the greedy fill gives 49 groups
       in the partition and 150 at the top. Keeping only lattice points that
       fall on rows gives 45 and 118, and the greedy fill alone 53 and 120,
       against about 30 and 55. Of the top's groups, 71 to 101 stand in the
       margins and channels, against about 25. The edge margins' rows are
       about 30 um wide and 3,790 um long, and a group covers at most 300 um
       of such a strip, so the two margins alone need 26. The top also has
       four channels and a north margin, not three channels. Its spare flops
       then number 236 to 300, and over 140 of them sit in the strips, where
       the top has no register to share a tree branch or a reset.
     - medium
     - Taken. The specification's estimates are derived again (about 50 and
       120 groups) and the placed counts are reported. Groups in the margins
       and channels hold no flops. The placement script then fits a grid to
       each rectangle of rows in place of one lattice, which places 34 and 91
       groups for the same spacing.
     - run spare-1: the floorplan check, which holds each level to its placed
       groups, flops by clock and a worst distance of 134.3 and 139.7 um
   * - M6
     - The release number is a constant of the RTL, so the expected metal-only
       release 1.5 reads ``REVISION`` = 0x00001401. The interface reads bits
       11:8 as its minor number, 4, and a driver that tests ``REVISION[15:8]``
       for a feature of release 1.5 never finds it.
     - medium
     - Taken. Bits 15:8 are the release of the base layers, and the
       interface gives a table of ``REVISION`` values that each metal revision
       extends.
     - ``+test=revision`` (0x00001400 after the first resets, after writes,
       during a core reset and in the first ``pclk`` cycle after each reset
       alone and both together, top-bench-1)
   * - M7
     - A group holds 31 inputs to tie low, not 30 (``D``, ``SCD`` and ``SCE``
       of two flops, and 25 gate inputs). Four ``sg13g2_tielo`` at the fanout
       limit of 8 still serve them, but leave one free low constant instead
       of two.
     - low
     - Taken. The count is corrected to 31.
     - run spare-1: every stage's spare check and the floorplan check, with
       each tie's load count against the limit
   * - M8
     - Spare flops held against sizing and buffering, as clock tree sinks. A
       tree built over 32 flops and a group with both spare flops held took
       34 sinks (6 ps of skew). An equivalence proof of a netlist with a spare
       group added, flop included, passed. The lattice's farthest point is
       190 um divided by the square root of 2, 134 um, as stated.
     - none
     - None needed.
     - the probes; runs metal_rehearsal_2 and metal_rehearsal_final, whose
       equivalence and clock checks passed with the top's 48 spare flops on
       the ``clk`` and ``pclk`` trees
