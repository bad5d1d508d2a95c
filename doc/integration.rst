Hyacinth-PIC integration
========================

Hyacinth-PIC is delivered as one hard block, ``hpic_top``, which contains four
copies of one hardened partition (``hpic_part``, instances ``u_part0`` to
``u_part3``, one per antenna). Every copy is built from one netlist, one
layout and one constraint set.

Release 1.5 builds both levels from one RTL, the partition in
``build/hpic_part`` and the top in ``build/hpic_top``. It mends three defects
of release 1.4 in the top's RTL (the path list's alias bound after an
``L_max`` raise, late updates at the smallest leads, and resets that reached
the other clock domain), and the top was laid out again from it. The
partition's RTL is unchanged, and its layout is release 1.4's byte for byte
(run record Release 1.5: three mends and a new run of both levels). The
per-antenna cancellation enable (``CTRL[11:8]``), which release 1.3 added to
the top as an ECO, is part of the RTL, and release 1.4 added a revision
register, spare cells at both levels, and bounds that the top's flow alone
reads (Flow-only bounds). The figures below come from the runs in this table.
A figure that still comes from an older run names it, as the rebudget's
measurements do.

==================  ==================================================  ==================================
Run                 What was run                                        Result
==================  ==================================================  ==================================
release-1.5         ``make signoff SIGNOFF_FLAGS=--release`` in a       SIGNOFF PASS at both levels
                    fresh clone, with an empty build folder and home:   (hpic_part 31 passed, hpic_top 32
                    both layouts, the sign-off of both levels and       passed), top DRC (590 rules) and
                    every project check                                 LVS clean, every project check
                                                                        passed
budget-share-15     the top's share of the partition's port budgets     every group fits in both modes
top-drc-extra-15    the kit's extra DRC rules at the top                862 rules, 0 markers
==================  ==================================================  ==================================

The release run rebuilt both layouts byte for byte (GDS SHA-256
``c15de736...`` for the partition and ``3250141...`` for the top). After
the sign-off of both levels it ran the project's own checks on the same
layouts: flat timing, the targets, clock slew, the view check, the Liberty
views, strict antennas, scan shift, the four-state run, frame wrap, the
functional scan exceptions and the reset crossings.

Figures marked † change with the layouts and must be refreshed whenever
either level is rebuilt. Figures that rest on the partition's abstract in
place of its layout, such as the top's static drop, are marked as estimates.
``make integration-figures`` prints every † figure of the outline, pin,
supply, clock and scan sections from the built layouts and sign-off runs,
except the latest clock pins at the typical and fast corners and the
partition's register skew, which the summary of ``make flat-timing`` prints
for every corner, and the clock slews, which ``make clock-slew`` prints.
By default the script reads the partition's figures from
``build/signoff/hpic_part`` and the top's from ``build/signoff/hpic_top``
(``HPIC_TOP_RUN``). Given ``--latency`` of another corner's flat session, it
prints that corner's latest clock pins. ``make budget-table``, ``make
budget-table-after`` and ``make rebudget`` redo the budget tables, and ``make
budget-share`` measures the shares of a later top.

Views and where they are built
------------------------------

``make`` builds every view from the repository and the installed tools. The
outputs are written under ``build/``. ``make final-part final-top`` builds
both layouts, and ``make views`` writes the hand-off views from them.

==============================  ===========================================
View                            File
==============================  ===========================================
Partition netlist               ``build/hpic_part/1_synth.v`` (synthesis),
                                ``build/hpic_part/6_final.v`` (routed),
                                ``build/views/hpic_part/hpic_part.v``
Partition abstract              ``build/hpic_part/hpic_part.lef`` (the
                                top's flow and sign-off),
                                ``build/views/hpic_part/hpic_part.lef``
                                (every shape)
Partition timing views          ``build/hpic_part/hpic_part_{slow,typ,fast}.lib``
                                (the top's flow and sign-off),
                                ``build/views/hpic_part/hpic_part_{slow,typ,fast}.lib``,
                                ``views/hpic_part/hpic_part_{slow,typ,fast}.lib``
Partition parasitics            ``build/views/hpic_part/hpic_part_{slow,typ,fast}.spef``
Partition layout                ``build/hpic_part/6_final.gds``,
                                ``build/views/hpic_part/hpic_part.gds``
Top netlist                     ``build/hpic_top/1_synth.v`` (synthesis),
                                ``build/hpic_top/6_final.v`` (routed),
                                ``build/views/hpic_top/hpic_top.v``
Top abstract                    ``views/hpic_top/hpic_top.lef``
Top timing views                ``views/hpic_top/hpic_top_{slow,typ,fast}.lib``
Top parasitics                  ``build/views/hpic_top/hpic_top_{slow,typ,fast}.spef``
Top layout                      ``build/hpic_top/6_final.gds`` (partitions merged),
                                ``build/hpic_top/6_final.def``,
                                ``build/views/hpic_top/hpic_top.gds``
Constraints                     ``constraints/hpic_{part,top}.{func,shift}.sdc``,
                                ``views/hpic_{part,top}/*.{func,shift}.sdc``
==============================  ===========================================

Each timing view of the partition is written in a session of its own, with
one corner loaded and without the SDC's driving cells, so that the fast view
keeps the fast clock-to-output of the partition's registers. Its wires are
extracted as the sign-off command extracts that corner, with the technology
LEF's cut resistance and a capacitance factor of 1.12 at slow and 0.88 at
fast. Written on the nominal extraction, the views gave the top about
0.22 ns of the partition's output paths too little at the slow corner.
``make views`` reads the final layouts in ``build/hpic_part`` and ``build/hpic_top``, which
it never rebuilds, writes the hand-off views of both levels to
``build/views/`` and copies the top's LEF and the Liberty and constraints of
both levels to ``views/``, which is committed. The partition's hand-off LEF
keeps every shape of its layout and stays in ``build/views/``. The committed
views of the partition were written from its present layout (commit
``bd2eca2``) and those of the top from the final top of release 1.5 (commit
``4a41618``). The release run found them equal to the views that it wrote
from its own layouts. The top's pins below are read from its final DEF, and
the LEF in ``views/`` places every signal pin at the same position.

Outline and pins
----------------

The block is 1,880.64 x 4,600.26 um† and the partitions are
1,800.96 x 910.98 um† each (release-1.5). They are placed in R0, stacked
from the south with channels of 39.90 um† (release-1.5).

========  ==========================  ==========================
Instance  Lower left corner (um)†     Upper right corner (um)†
========  ==========================  ==========================
u_part0   39.84, 804.30               1,840.80, 1,715.28
u_part1   39.84, 1,755.18             1,840.80, 2,666.16
u_part2   39.84, 2,706.06             1,840.80, 3,617.04
u_part3   39.84, 3,656.94             1,840.80, 4,567.92
========  ==========================  ==========================

The block's pins lie on three edges. The span is the range of pin centres
along the edge, measured from the block's lower left corner: y on the west
and east edges, x on the south edge. All figures in the table are †
(release-1.5, from ``build/hpic_top/6_final.def``). 112 pins are not where
release 1.4 placed them, by up to 85.44 um: 111 of the 142 pins on the south
edge (all but ``apb_irq``, 11 of ``apb_paddr``, 17 of ``dec_data`` and 2 of
``scan_in``) and ``fe_frame_sync``. Take their positions from this release's
LEF. The antenna pins on the west and east edges have not moved.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - Span (um)
     - Layers
   * - ``fe_ant0_*``
     - west
     - 50
     - 1,404.06 to 1,561.98
     - Metal3, Metal5
   * - ``fe_ant1_*``
     - west
     - 50
     - 2,354.94 to 2,512.86
     - Metal3
   * - ``fe_ant2_*``
     - west
     - 50
     - 3,305.82 to 3,463.74
     - Metal3
   * - ``fe_ant3_*``
     - west
     - 50
     - 4,256.70 to 4,414.62
     - Metal3
   * - ``fe_frame_sync``
     - west
     - 1
     - 569.10
     - Metal3
   * - ``dm_ant0_*``
     - east
     - 50
     - 1,399.02 to 1,561.98
     - Metal3, Metal5
   * - ``dm_ant1_*``
     - east
     - 50
     - 2,349.90 to 2,512.86
     - Metal3, Metal5
   * - ``dm_ant2_*``
     - east
     - 50
     - 3,300.78 to 3,463.74
     - Metal3, Metal5
   * - ``dm_ant3_*``
     - east
     - 50
     - 4,251.66 to 4,414.62
     - Metal3, Metal5
   * - ``dec_*``
     - south
     - 34
     - 823.20 to 1,079.52
     - Metal2, Metal4
   * - ``apb_*``
     - south
     - 82
     - 800.16 to 1,071.84
     - Metal2, Metal4
   * - ``clk``, ``pclk``
     - south
     - 2
     - 985.44, 863.52
     - Metal2
   * - ``rst_n``, ``presetn``
     - south
     - 2
     - 885.60, 881.76
     - Metal2, Metal4
   * - ``scan_*``
     - south
     - 22
     - 833.76 to 1,080.48
     - Metal2, Metal4

The partition's pins, from its LEF (release-1.5), are given for the
partition's own outline. All figures in the table are †. The antenna pins
face the block's west and east edges, and everything else faces the top's
logic to the south.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - Span (um)
     - Layers
   * - ``ant_in_*``
     - west
     - 50
     - 599.34 to 758.10
     - Metal3
   * - ``ant_out_*``
     - east
     - 50
     - 594.30 to 758.10
     - Metal3
   * - job link inputs
     - south
     - 161
     - 712.80 to 1,087.20
     - Metal2, Metal4
   * - ``job_credit``
     - south
     - 3
     - 722.40 to 725.28
     - Metal2, Metal4
   * - ``cfg_*``
     - south
     - 5
     - 746.40 to 766.56
     - Metal2, Metal4
   * - ``sts_*``
     - south
     - 2
     - 770.40 to 808.80
     - Metal2
   * - ``clk``, ``rst_n``
     - south
     - 2
     - 802.08
     - Metal4, Metal2
   * - ``scan_*``
     - south
     - 6
     - 717.60 to 740.64
     - Metal2, Metal4

Signals of the block use Metal1 to TopMetal1 and those of the partition
Metal1 to Metal5. The partition keeps a corridor of 913.36 um† (x from
441.80 to 1,355.16 um) free of its full-height TopMetal1 supply straps,
through which the top's job bus rises to the partitions above (release-1.5,
from its LEF). Two short straps stand in it between the banks, ``VDD`` from
x = 884.92 to 888.92 um† and ``VSS`` from 910.00 to 914.00 um†, each in two
pieces of about 150 um at the partition's south and north edges. The widest
span clear of every strap is therefore 443.12 um† (x from 441.80 to
884.92 um).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. Its pins are
horizontal TopMetal2 straps across the whole width (x from 4.80 to
1,875.84 um†), 4.0 um wide at a pitch of 50 um per net, the two nets
interleaved 25 um apart: 91 ``VDD`` straps† (centres at y = 52.56 to
4,552.56 um) and 92 ``VSS`` straps† (27.56 to 4,577.56 um), from the top's
final DEF (release-1.5). TopMetal2 is the kit's highest metal, so you connect
the chip's grid to these straps directly, at the same pitch or at their ends.
Each partition takes its supply from 20 TopMetal1 pin shapes per net†
(4.0 um wide, release-1.5): 18 full-height straps at a 50 um pitch and
the two short pieces in the corridor. The top's TopMetal2 straps cross and
join them.

============================================  ====================================
Figure                                        Value
============================================  ====================================
Power, typical corner, workload run           176.47 mW† (release-1.5), of which
                                              35.04 mW† per partition
Average current per rail                      147.1 mA† (176.47 mW at 1.2 V,
                                              release-1.5)
Static drop, ``VDD``                          0.078%† top + 0.561%†
                                              partition = 0.639%†
Static drop, ``VSS``                          0.068%† top + 0.547%†
                                              partition = 0.614%†
============================================  ====================================

The power comes from the activity of the testbench's workload run (8 users,
36 paths, at the top followed by the ``lead_seven`` run) without cell delays,
so glitch power is left out, and no peak current was measured. The top's
figure counts each partition at the 35.04 mW of the partition's own sign-off
in the same run.

The static drop was computed with every TopMetal2 strap held at its ideal
voltage, so it does not include any drop in your grid. The top's figures
count the partitions' current. The specification limits the drop to 3% per
rail, 1.5% for each level, counted from the TopMetal2 straps. The present
layouts use 0.64%† of it on ``VDD`` and 0.61%† on ``VSS`` (release-1.5), so
a chip that counts its own drop to the straps within the same 3% per rail
has 2.36%† and 2.39%† left. That share is not guaranteed, because each level
may use up to its 1.5% when it is rebuilt.

Clocks
------

``clk`` (115.2 MHz) and ``pclk`` (50 MHz) are asynchronous to each other and
enter on the south edge. Each has its own tree in the block. Every port budget
of the block counts from the mean clock arrival at the registers of its
clock, so you balance each clock of the chip to that mean arrival: treat the
block's ``clk`` and ``pclk`` pins as clock sinks with the insertion delays
below, and the block's port budgets then hold against the chip's registers.

==========================  ============  ============  ============
Mean arrival from the pin   slow          typical       fast
==========================  ============  ============  ============
``clk``, top's registers    2.961 ns†     1.948 ns†     1.389 ns†
``pclk``, top's registers   0.757 ns†     0.487 ns†     0.336 ns†
``clk``, partition alone    1.450 ns†     0.906 ns†     0.602 ns†
==========================  ============  ============  ============

The figures are those of the release run (release-1.5), the partition's
counted from its own ``clk`` pin. Across both levels the latest clock pins
and the partitions' register skew are as below, from the release run's flat
timing at all three corners (``make flat-timing``). The slow corner's latest
pins are printed by ``make integration-figures``, those of the typical and
fast corners were read from the flat sessions' ``latency.tsv``
(``build/flat/final/func_typ`` and ``func_fast``), and the skew comes from
the flat timing summary. The insertion limit of 5.1 ns applies at the slow
corner, and the skew targets are 0.20 ns (slow) and 0.09 ns (fast). The
typical corner is reported and not judged.

==================================  ===================  ===================  ===================
Across both levels                  slow                 typical              fast
==================================  ===================  ===================  ===================
Latest ``clk``, top's registers     3.480 ns†            2.212 ns†            1.515 ns†
Latest ``clk``, partitions          3.100 to 3.416 ns†   2.037 to 2.191 ns†   1.440 to 1.504 ns†
Latest ``pclk``, top's registers    0.786 ns†            0.500 ns†            0.351 ns†
Register skew, each partition       0.133 ns†            0.088 ns†            0.058 ns†
==================================  ===================  ===================  ===================

With the late derate the latest ``clk`` pin at the slow corner is reached in
3.654 ns†. The skew is the same in all four instances. The partition's tree is
balanced on wire estimates that forecast the extraction rules, because
per-micron wire values leave out the via stacks and let the fast-corner skew
reach 0.105 ns in flat-G. The spare flops are sinks of their clock's tree
like any other register.

Both levels' SDCs limit the slew on every clock path to 0.30 ns
(``set_max_transition -clock_path`` on all clocks), and both trees are built
to that limit at the slow corner. ``make clock-slew``, which ``make signoff``
runs, reads the slew at every pin of each clock network (buffers, inverters,
clock gates and the clock pins of registers and SRAMs) at every corner and
mode, for each level alone and across both levels, and it fails where a pin
is over the limit. In the release run (release-1.5) all 18 sessions passed
with no pin over the limit. Each figure below is the worst of its corner, and
they are the same in both modes.

=================  ==================================  ==========  ==========  ==========
Timing             Worst pin at slow                   Slow        Typical     Fast
=================  ==================================  ==========  ==========  ==========
``hpic_part``      ``clkbuf_2_0_0__00307_/A``          0.187 ns†   0.127 ns†   0.093 ns†
``hpic_top``       ``u_part2/clk``                     0.256 ns†   0.154 ns†   0.093 ns†
Both levels, flat  ``u_part2/clkbuf_0_clk/A``          0.259 ns†   0.157 ns†   0.097 ns†
=================  ==================================  ==========  ==========  ==========

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain, so you may drive them from any source.
Each is bounded to one ``clk`` period (8.68 ns) from its pin to its
synchronizer, with no hold check.

============  ========  =================================================
Reset         Clock     Minimum length
============  ========  =================================================
``rst_n``     ``clk``   16 cycles (138.9 ns)
``presetn``   ``pclk``  16 cycles (320 ns)
============  ========  =================================================

Each minimum is longer than three cycles of the other clock, which the other
domain's synchronizer needs to see it. Assert both at power-up, because the
APB side's halves of the crossings are cleared only while the core is in reset.
Neither reset reaches the other domain except through a synchronizer
(Hyacinth-PIC specification, APB register block), and ``make reset-crossing``
checks this on the top's netlist. After a core reset each partition
clears its buffer in 256 cycles (2.22 us), passes samples unchanged and
grants no credit until the clear is done. The APB registers keep their
values through a core reset, so you must commit the settings again and
rewrite the path tables. During a core reset every APB access to a core-side
resource ends with PSLVERR, apart from one whose answer reached ``pclk``
before the reset was seen there.

Constraints
-----------

Each level has one shared file (``constraints/hpic_part.sdc``,
``constraints/hpic_top.sdc``) and one file per mode, which sets the period and
the case analysis and then reads the shared file.

=======  ==================  ==========================================================
Mode     Clocks              Case analysis
=======  ==================  ==========================================================
func     clk 8.680 ns,       ``scan_en`` = 0, ``scan_mode`` = 0
         pclk 20 ns
shift    both at 40 ns       ``scan_en`` = 1, ``scan_mode`` = 1
=======  ==================  ==========================================================

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns, with 5% early and
late derates on cells and nets. The block's ports carry the budgets of the
specification, counted from the mean clock arrival at the registers.

=============  =========  =========  ========  ===============================
Ports          Input      Output     Clock     Note
=============  =========  =========  ========  ===============================
``fe_*``       3.9 ns                ``clk``   front end adjacent
``dm_*``                  3.9 ns     ``clk``   demodulators adjacent
``dec_*``      4.7 ns     4.7 ns     ``clk``   crosses the die
``apb_*``      10 ns      10 ns      ``pclk``
``scan_*``     2.0 ns     2.0 ns     both      no budget in the specification
=============  =========  =========  ========  ===============================

The minimum input and output delays are 0 ns. The crossings between ``clk``
and ``pclk`` are bounded by ``set_max_delay -ignore_clock_latency`` of one
``clk`` period with the hold check removed, only on the paths into the first
stage of a synchronizer and into the registers that capture held data under a
synchronized enable.

Flow-only bounds
~~~~~~~~~~~~~~~~

``constraints/hpic_top.sdc`` also holds bounds that apply only while the
top's flow repairs, from the clock tree on, and only while
``SDC_PORT_HOLD_MARGIN`` is set. Sign-off, flat timing and the hand-off views
read none of them, so the constraints in ``views/`` hold none of them and you
need not apply them in the chip. They are:

* a further hold margin of 0.1 ns on the top's clocked inputs;
* the path from the core reset synchronizer to each ``u_part*/rst_n``, held
  between 1.27 and 5.03 ns (Reset budget at the top);
* the partition's port budgets, as tightened path delays through each group
  of partition pins (Partition budgets in the top's flow);
* a slew of at most 0.75 ns at every data pin.

The slew bound came with the final top of release 1.4. A weak gate had
driven a long net on the APB read path with a slew that the router's timer
and the sign-off timer see differently, and the top's Liberty view came out
optimistic at ``apb_paddr``. With the bound no weak gate drives a long net. A
bound of 0.5 ns overflowed global routing. On release 1.4's top the bound
cost 0.20 ns of setup slack (+0.121 ns in top-signoff-14c against +0.321 ns
in top-signoff-14b), 13 ps of hold slack (+0.064 against +0.077 ns) and 5.9%
more cell area.

Port delay reference
~~~~~~~~~~~~~~~~~~~~

The top's port delays are set against the clock pin of one register, the one
whose arrival is nearest the mean clock arrival at the top's own registers.
The top's timing picks it at each mode and corner, and a partition takes no
part in the mean because the top sees it as a block. The top is signed off
and handed off against these registers, so its port budgets are its contract
at its own ports. On the present top (release-1.5) they are the same in
both modes:

=======  ==========================================================  ==============================================
Corner   ``clk``                                                     ``pclk``
=======  ==========================================================  ==============================================
slow     ``u_regen.u_long_code.x_saved[5][24]$_DFFE_PP0P_/CLK``      ``u_apb.u_regs.set_user[248]$_DFFE_PP_/CLK``
typical  ``u_regen.hold_data[31]$_DFFE_PP0P_/CLK``                   ``spare_6_sdfrbp_1_1/CLK``
fast     ``u_sched.chip_data[1]$_DFF_PP0_/CLK``                      ``u_apb.u_regs.set_user[250]$_DFFE_PP_/CLK``
=======  ==========================================================  ==============================================

When you time the top together with the partitions' netlists, the mean over
both levels' registers falls on another register, which the clock reaches
0.213 ns earlier at the slow corner and 0.031 ns earlier at the fast corner
(flat-H-anchor). Every path between a partition pin and a top port would
carry that difference, so you must give the top's SDC its own registers in
``SDC_PORT_REFERENCE_CLK`` and ``SDC_PORT_REFERENCE_PCLK``. Flat timing, both
sessions of the view check, the budget table's sessions on the views and the
clock slew check's flat sessions read them from the constraints that the
top's sign-off run resolved at the same mode and corner
(``timing/MODE/CORNER/effective.sdc``), and they stop where a clock has no
single reference register there. With both variables unset the flow and
sign-off read the SDC as before, and its written constraints are unchanged
(run sdc-anchor-1). The hand-off SDC takes one register for every corner,
the one nearest the mean at all of them, which moved the top's fast figures
by up to 4.3 ps in run sdc-1.

Scan
----

Scan flops (sg13g2_sdfrbp_1) are stitched into ten chains, one chain per bit
of ``scan_in`` and ``scan_out``. Shift them in ``shift`` mode with
``scan_en`` and ``scan_mode`` at 1, at 25 MHz. The lengths below were
measured by shifting a pattern through the final netlists of both levels, the
netlists that the release run signed off (release-1.5, ``make
scan-shift-part``, ``make scan-shift-top``). Each chain holds the flops of
one clock and one level, so its length follows from the register count and
not from the layout.

=============  =====================  =========  ==========
Chain          Clock and contents     Length†    Shift time†
=============  =====================  =========  ==========
0, 1           ``clk``, ``u_part0``   2,678,     107.1 us
                                      2,677
2, 3           ``clk``, ``u_part1``   2,678,     107.1 us
                                      2,677
4, 5           ``clk``, ``u_part2``   2,678,     107.1 us
                                      2,677
6, 7           ``clk``, ``u_part3``   2,678,     107.1 us
                                      2,677
8              ``clk``, top           4,844      193.8 us
9              ``pclk``, top          598        23.9 us
=============  =====================  =========  ==========

The chains hold 26,862† scan flops. All chains shift together, so one
pattern takes 4,844† cycles, 193.8 us† at 25 MHz, before its capture cycle.
The partition alone has two chains (2,678† and 2,677†), 107.1 us† a pattern.
The 320 spare flops, 68 in each partition and 48 in the top, stand on no
chain (Spare cells). The shift run counts them apart by name and fails if one
stands on a chain.

Revision register
-----------------

``REVISION`` (APB address 0x018) tells the chip's software which release it
runs on. Bits 15:8 hold the release of the base layers, 0x15 in release 1.5,
and bits 3:0 count the metal-only revisions made on those base layers, 0 in
release 1.5, so the register reads 0x00001500. A metal-only release keeps
bits 15:8 and raises bits 3:0. The value is a constant of the layout, so it
reads the same after either reset and during a core reset, and writes are
ignored. Release 1.4 reads 0x00001400, and releases 1.2 and 1.3 did not map
the address and read 0 there.

A driver reads ``REVISION`` to learn whether ``CTRL[11:8]`` exists before it
writes ``CTRL``. A release 1.2 driver that writes ``CTRL`` as a whole word
writes 0 to those bits and turns every antenna off on later hardware. The
interface gives the value of every release and how a driver tells release
1.2 from 1.3 (Hyacinth-PIC interface, Revision).

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later change
can be made in the metal layers alone. They stand in groups of 19 cells
(gates, buffers, a multiplexer, ties and two scan flops), or of 17 without
the flops in the top's edge margins and channels, and every point of either
level's standard-cell area lies within 150 um of a group (Hyacinth-PIC
specification, Spare cells). Every spare cell's instance name begins with
``spare_`` and holds its group's number.

=========  ======  =====  ======================================
Level      Groups  Cells  Flops
=========  ======  =====  ======================================
Partition  34      646    68 on ``clk``
Top        91      1,595  24 on ``clk`` and 24 on ``pclk``, all
                          in the top region
Block      227     4,179  320
=========  ======  =====  ======================================

Every input of a spare gate is tied and every output is open. Each spare
flop is clocked by its ungated clock, so it is a sink of that clock's tree,
and is reset by its clock's synchronized reset (``rst_n`` in the partition,
the core or APB reset synchronizer's output at the top). Its ``D``, ``SCE``
and ``SCD`` are tied low, so it holds 0, and it stands on no scan chain. Keep
the spare cells when you process the block's netlist or layout, even though
they drive nothing, and expect your chip's checks to see them as unused
logic. The equivalence proof of the placed partition, for one, lists its 68
spare flops as registers without a partner.

A metal-only change must keep every base layer. It takes its cells from the
spare groups, moves only wires and vias, and stitches a spare flop that it
takes into use into a chain by metal, between two neighbours of its chain,
or the new state is untested. It then raises the metal revision. Each bit of
``REVISION[3:0]`` is driven by one of a pair of ties (``sg13g2_tielo`` and
``sg13g2_tiehi``) in adjacent sites of one row,
``u_apb.u_regs.u_revision.g_bit[N].u_tie_low`` and ``u_tie_high``, and the
change moves the bit's connection from one tie of its pair to the other. The
ties are not named ``spare_*``. On release 1.4's top before the data slew
bound, moving bit 0 changed one net and five masks (Metal1, Via1, Metal2,
Via2 and Metal3), with no cell added, removed, moved or resized (run
metal-rehearsal-1, run record Metal revision rehearsal).

Partition port budgets
----------------------

The partition is timed alone against budgets that stand for the top. A
maximum is a setup budget at the slow corner, and a minimum a hold budget at
the fast corner, both counted from the mean clock arrival at the partition's
registers. The first budgets were derived from the floorplan before the top
was built, from the registers' clock-to-output with a port buffer (0.45 ns
slow, 0.17 ns fast), about 0.75 ns per mm of buffered TopMetal1 wire, the
floorplan's distances and about 0.45 ns of clock variation on the branches
that the top's registers and a partition do not share. The job link took its
setup budget from the farthest instance (2.5 ns for about 2.7 mm) and its
hold budget from the nearest (-0.20 ns), and the antenna ports took the top's
3.9 ns plus 0.3 ns. They were replaced once by the rebudget below, and both
levels were closed and signed off on the new budgets.

Measuring the budgets
~~~~~~~~~~~~~~~~~~~~~

``runs/budget-table.csv`` holds one row per partition port. It is generated
by ``scripts/budget_table.py``. ``make budget-table`` writes the budget and
the figures below from a timing run of the partition, one of the top and a
flat run, and ``make budget-table-after`` writes the same figures into the
``after_`` columns once both levels have been closed on new budgets. The
table holds the runs part-timing-C2, top-timing-C2 and flat-C2 before the
rebudget (run budget-C2) and the sign-off runs part-signoff-J2 and
top-signoff-J with flat-J after it (run budget-J). For each port and mode it
gives the budget, and these figures:

.. list-table::
   :header-rows: 1

   * - Column
     - Figure
   * - ``part_setup_ns``, ``part_hold_ns``
     - the partition's own worst slack at the port, timed alone on its
       sign-off netlist and parasitics against its budgets
   * - ``view_setup_ns``, ``view_hold_ns``
     - the worst slack through the port over the four instances, with the top
       timed on the partition's timing views, as its own sign-off times it
   * - ``flat_setup_ns``, ``flat_hold_ns``
     - the worst flat slack through the port over the four instances, both
       levels with their extracted parasitics, and the instance where it lies
   * - ``top_setup_share_ns``, ``top_hold_share_ns``
     - the top's measured share of the port path, in the budget's terms

The partition's path behind a port is the same in every instance, so the top's
share follows from the difference between the flat slack and the partition's
own. For inputs and outputs alike, the setup share is

  ``top_setup_share = budget_max + part_setup - flat_setup``

and the hold share is

  ``top_hold_share = budget_min + flat_hold - part_hold``

For an input, the share is the delay from the mean clock arrival at the
partition's registers to the data at the pin, as the budget's input delay
counts it. It holds the top's clock offset from the partition's registers,
its clock-to-output and its wire, and, on the antenna inputs, the front end's
3.9 ns. For an output it is the time that the path from the pin to the
capturing register takes, counted in the same way. The worst flat slack over
the instances gives the largest setup share and the smallest hold share,
because the partition's own slack is the same in all four. Each timing session
must reproduce its sign-off run's worst slack, and the flat run must have read
both sign-off runs' layouts, or the script fails.
``make budget-table-bad`` shows it refusing a flat run that lacks one port.

Where a group's budgets differ between the modes, the SDC sets them inside
a block for each mode, and the table gives each mode's budget, its fit and
the reason in its ``func_`` and ``shift_`` budget columns, ``func_fit``,
``shift_fit`` and ``mode_note``. ``make budget-fit`` fills these columns
from the newest measured columns and prints one line per group and mode. A
setup share fits when it is at most the mode's maximum and a hold share when
it is at least the mode's minimum. Because each share is taken at its worst
instance, a fit holds at all four. The command fails, and the line says
FAIL, where a share does not fit.

The table below sums up ``runs/budget-table.csv`` by port group, as the
worst figure over the group's ports and both modes, in ns. The worst port of
one column need not be that of another.

.. list-table:: Budgets against flat timing before the rebudget (budget-C2: part-timing-C2, top-timing-C2, flat-C2)
   :header-rows: 1

   * - Group
     - Dir
     - Budget max / min
     - Own setup
     - Views setup
     - Flat setup
     - Top setup share
     - Own hold
     - Views hold
     - Flat hold
     - Top hold share
   * - ``ant_in_*``
     - in
     - 4.20 / 0.00
     - 2.510
     - 1.967
     - 2.050 (``u_part0``)
     - 4.770
     - 0.108
     - 0.167
     - 0.142 (``u_part3``)
     - -0.024
   * - ``ant_out_*``
     - out
     - 4.20 / 0.00
     - 2.460
     - 2.571
     - 2.274 (``u_part0``)
     - 4.628
     - 0.149
     - 0.224
     - 0.239 (``u_part0``)
     - 0.027
   * - job link inputs
     - in
     - 2.50 / -0.20
     - 4.205
     - 1.248
     - 1.272 (``u_part3``)
     - 5.609
     - 0.097
     - 0.528
     - 0.517 (``u_part0``)
     - 0.198
   * - ``job_credit``
     - out
     - 2.30 / -0.40
     - 4.052
     - 2.021
     - 1.925 (``u_part2``)
     - 4.490
     - 0.255
     - 0.671
     - 0.671 (``u_part0``)
     - -0.013
   * - ``cfg_*``
     - in
     - 3.10 / -0.20
     - 3.480
     - 1.496
     - 1.478 (``u_part3``)
     - 5.405
     - 0.079
     - 0.626
     - 0.610 (``u_part0``)
     - 0.300
   * - ``sts_*``
     - out
     - 3.00 / -0.40
     - 3.142
     - 1.990
     - 1.861 (``u_part2``)
     - 4.281
     - 0.236
     - 0.613
     - 0.601 (``u_part1``)
     - -0.036
   * - ``rst_n``
     - in
     - 3.10 / -0.20
     - 2.470
     - 1.176
     - 1.150 (``u_part3``)
     - 4.421
     - 0.083
     - 1.490
     - 1.465 (``u_part0``)
     - 1.182
   * - ``scan_in``
     - in
     - 4.80 / -0.40
     - 1.595
     - 1.350
     - 1.520 (``u_part1``)
     - 4.881
     - 0.127
     - 0.852
     - 0.834 (``u_part0``)
     - 0.292
   * - ``scan_out``
     - out
     - 4.80 / -0.40
     - 1.783
     - 1.993
     - 1.808 (``u_part1``)
     - 4.786
     - 0.207
     - 1.014
     - 1.021 (``u_part0``)
     - 0.407

No port has negative slack in any of the three timings. The floorplan's
budgets were too kind to the top. In every group but the scan outputs, the
top takes more of the setup path than its budget gives it, by up to 3.11 ns
on the job link. The flat slack stays positive because the partition's own
paths are short. At the fast corner the top gives the antenna inputs up to
24 ps less delay than their minimum of 0 ns assumes, so that minimum was too
kind to the partition. The antenna outputs get 27 ps more delay from the top
than their minimum, and every other group 0.36 to 1.38 ns more, which the
partition has padded for in vain. ``scan_en`` is held by case analysis in
both modes and ``scan_mode`` has no load in the partition, so neither has a
timed path. In ``shift``, ``rst_n`` has none at the top, because
``scan_mode`` holds the top's reset synchronizer output inactive.

Rebudget
~~~~~~~~

``scripts/rebudget.py`` (``make rebudget``) derives each group's new budgets
from the table. The new maximum is the largest setup share of the group's
ports, at its worst instance, plus a setup margin, rounded up to 0.05 ns. The
new minimum is the smallest hold share less a hold margin, rounded down. The
margin covers two things that the measured share does not.

* A later change of the top. Between the top layouts T6 and T7, on the same
  partition layout (flat-1 and flat-2), the top's largest setup share of a
  group grew by up to 0.747 ns (status outputs, whose wires run about 3.5 mm
  to the top's counters) and its smallest hold share fell by up to 0.042 ns
  (antenna outputs). The margin takes 0.75 ns for setup and 0.05 ns for hold.
* What the top's own timing does not see. The top is closed and signed off on
  the partition's timing views, not on its netlist and parasitics. Timed on
  the views (budget-C2), the slack through a partition pin is up to 0.302 ns
  more than the flat slack at the antenna outputs, 0.205 ns at the scan
  outputs, 0.188 ns at the status outputs and 0.112 ns at the credit outputs,
  and up to 0.048 ns more for hold at the antenna inputs. A top change that its
  own run passes can take that much more of the path than the run shows, so
  each group's margin adds the largest such difference at its ports, and at
  least 0.02 ns (below).

The views' own accuracy is the second part's floor. A view is a table of
each arc against the top's load and slew at a few points, and the top reads
each output as a lumped load. On the clock-to-output of ``job_credit[1]`` at
the slow corner this came to 14 ps (9 ps of interpolation between the
writer's load points at 0.0234 and 0.18 pF, where the top's load is
0.034 pF, and 6 ps of shielding by the top's wire resistance that a lumped
load does not show, with the 5% derate; run record Hand-off views and the
Liberty check, section Remaining terms). No measurement of the budget table
separates it from the other terms, so the rebudget keeps at least 0.02 ns for
the views in every group, which the budgets in force already hold: derived
again from budget-C2 with the floor, every group with a budget in both modes
gets the budget in force.

``make view-check`` holds the top on the views to these margins at every pin
of every instance, in both modes. It judges setup at the slow corner and hold
at the fast corner, because budget-C2 measured the margins there and no margin
exists for the other corners. The typical corner, setup at fast and hold at
slow are timed and shown, not judged, and a pin without its paths fails at
every corner. On the J layouts (view-check-J), on the ECO'd top
(view-check-eco-1) and on the present layouts (release-1.5) every
judged figure was within its margin and every pin had its paths in both
sessions, 4,408 judged figures in each run. Note that
budget-C2's flat run counted the top's port delays from the mean over both
levels (Port delay reference), so every path between a partition pin and a
top port carried about 0.2 ns at slow and 0.03 ns at fast that was not in the
views. That term is part of the setup margins of the
antenna and scan outputs and of the hold margins of the antenna and scan
inputs. Where it made the views pessimistic, the margins came out zero for
the antenna and scan inputs' setup and 1.3 ps for the scan outputs' hold,
and the floor takes them to 0.02 ns. Flat timing now counts from the top's
own registers, and the margins stay as derived.

The script keeps the front end's and the demodulators' 3.9 ns inside the
antenna ports' maximum, and it writes one budget to both places that must
agree, ``constraints/hpic_part.sdc`` and the ``[[timing.port]]`` entries of
``signoff/hpic_part.toml``, whose ``input_ns`` and ``output_ns`` are then the
SDC's minimum and maximum. The decoder link's 4.7 ns ends at the top's
registers and crosses no partition port, so the rebudget does not touch it.

The budgets in force were derived from budget-C2 and written into both files.
The table below gives each group's share and margin from budget-C2 and the
partition's own worst slack at the group's ports under the budgets now in
force, timed on the layout of part-signoff-J2 (budget-J), as the worst over
the group's ports and both modes. The scan groups have since taken budgets
by mode (Scan ports by mode), so their own slack is against those, and their
"Max now" and "Min now" are no longer in force.

.. list-table:: Rebudget derived from budget-C2, with the partition's own slack in part-signoff-J2 (ns)
   :header-rows: 1

   * - Group
     - Max before
     - Setup share (instance)
     - Margin
     - Max now
     - Own setup after
     - Min before
     - Hold share (instance)
     - Margin
     - Min now
     - Own hold after
   * - ``ant_in_*``
     - 4.20
     - 4.770 (``u_part0``)
     - 0.750
     - 5.55
     - 1.439
     - 0.00
     - -0.024 (``u_part2``)
     - 0.098
     - -0.15
     - 0.055
   * - ``ant_out_*``
     - 4.20
     - 4.628 (``u_part2``)
     - 1.052
     - 5.70
     - 1.153
     - 0.00
     - 0.027 (``u_part3``)
     - 0.072
     - -0.05
     - 0.172
   * - job link inputs
     - 2.50
     - 5.609 (``u_part3``)
     - 0.763
     - 6.40
     - 0.881
     - -0.20
     - 0.198 (``u_part0``)
     - 0.074
     - 0.10
     - 0.138
   * - ``job_credit``
     - 2.30
     - 4.490 (``u_part2``)
     - 0.862
     - 5.40
     - 2.028
     - -0.40
     - -0.013 (``u_part0``)
     - 0.051
     - -0.10
     - 0.136
   * - ``cfg_*``
     - 3.10
     - 5.405 (``u_part3``)
     - 0.790
     - 6.20
     - 1.221
     - -0.20
     - 0.300 (``u_part0``)
     - 0.069
     - 0.20
     - 0.284
   * - ``sts_*``
     - 3.00
     - 4.281 (``u_part2``)
     - 0.938
     - 5.25
     - 1.869
     - -0.40
     - -0.036 (``u_part1``)
     - 0.068
     - -0.15
     - 0.190
   * - ``rst_n``
     - 3.10
     - 4.421 (``u_part3``)
     - 0.777
     - 5.20
     - 1.083
     - -0.20
     - 1.182 (``u_part0``)
     - 0.075
     - 1.10
     - 1.181
   * - ``scan_in``
     - 4.80
     - 4.881 (``u_part1``)
     - 0.750
     - 5.65
     - 7.974
     - -0.40
     - 0.292 (``u_part0``)
     - 0.076
     - 0.20
     - 0.153
   * - ``scan_out``
     - 4.80
     - 4.786 (``u_part1``)
     - 0.955
     - 5.75
     - 7.827
     - -0.40
     - 0.407 (``u_part0``)
     - 0.051
     - 0.35
     - 0.496

Every maximum grows, so the partition keeps less of each setup path. Every
minimum but those of the antenna ports grows, so hold time goes back to the
partition there. The partition meets every budget in force with at least
0.881 ns of setup (job link inputs) and 0.055 ns of hold (antenna inputs).

The table below repeats the measurement on the layouts that were closed on
the new budgets.

.. list-table:: Budgets against flat timing after the rebudget (budget-J: part-signoff-J2, top-signoff-J, flat-J)
   :header-rows: 1

   * - Group
     - Dir
     - Budget max / min
     - Own setup
     - Views setup
     - Flat setup
     - Top setup share
     - Own hold
     - Views hold
     - Flat hold
     - Top hold share
   * - ``ant_in_*``
     - in
     - 5.55 / -0.15
     - 1.439
     - 2.039
     - 2.042 (``u_part0``)
     - 4.947
     - 0.055
     - 0.258
     - 0.260 (``u_part3``)
     - 0.034
   * - ``ant_out_*``
     - out
     - 5.70 / -0.05
     - 1.153
     - 2.550
     - 2.570 (``u_part0``)
     - 4.471
     - 0.172
     - 0.256
     - 0.250 (``u_part1``)
     - -0.037
   * - job link inputs
     - in
     - 6.40 / 0.10
     - 0.881
     - 1.690
     - 1.691 (``u_part3``)
     - 5.939
     - 0.138
     - 0.230
     - 0.232 (``u_part0``)
     - 0.168
   * - ``job_credit``
     - out
     - 5.40 / -0.10
     - 2.028
     - 2.029
     - 2.044 (``u_part3``)
     - 5.397
     - 0.136
     - 0.268
     - 0.264 (``u_part0``)
     - 0.028
   * - ``cfg_*``
     - in
     - 6.20 / 0.20
     - 1.221
     - 3.276
     - 3.273 (``u_part3``)
     - 4.160
     - 0.284
     - 0.495
     - 0.500 (``u_part0``)
     - 0.416
   * - ``sts_*``
     - out
     - 5.25 / -0.15
     - 1.869
     - 2.349
     - 2.338 (``u_part3``)
     - 4.781
     - 0.190
     - 0.470
     - 0.472 (``u_part0``)
     - 0.132
   * - ``rst_n``
     - in
     - 5.20 / 1.10
     - 1.083
     - 1.666
     - 1.669 (``u_part3``)
     - 4.613
     - 1.181
     - 1.509
     - 1.511 (``u_part1``)
     - 1.431
   * - ``scan_in``
     - in
     - func none, shift 20.00 / 0.10
     - 7.974
     - 2.278
     - 2.275 (``u_part2``)
     - 5.499
     - 0.153
     - 0.429
     - 0.432 (``u_part0``)
     - 0.376
   * - ``scan_out``
     - out
     - func none, shift 20.00 / 0.30
     - 7.827
     - 1.811
     - 1.822 (``u_part2``)
     - 5.754
     - 0.496
     - 0.554
     - 0.550 (``u_part0``)
     - 0.354

Both scan groups carry budgets by mode (Scan ports by mode) and have no
functional budget. Their shares are therefore judged against the shift
budgets only, and their own setup slack in the table is taken against the
functional bound of one period. The views now carry the hold check at
``scan_in``.

No port has negative slack in any of the three timings, and ``make
budget-fit`` finds the top's share within the budgets of every group and mode
that has a budget and a timed path (budget-J). The smallest setup margin is
at the credit outputs, where the top takes 5.397 ns of the path at
``u_part3/job_credit[2]`` against the maximum of 5.40 ns, which leaves 3 ps.
The smallest hold margin is at the antenna outputs, whose hold share of
-0.037 ns is 13 ps above the minimum of -0.05 ns. The top's hold share at
``rst_n`` is 1.431 ns (``u_part1``), above its minimum of 1.10 ns.

From budget-I to budget-J the largest setup share grew by 1.108 ns at the
scan inputs, 0.886 ns at ``job_credit``, 0.502 ns at the status outputs,
0.256 ns at the job link inputs and 0.009 ns at the antenna outputs, and fell
in the other groups. The smallest hold share fell by 0.103 ns at ``rst_n``,
0.057 ns at the job link inputs and by at most 5 ps in four other groups, and
rose in the rest. The rises at the scan inputs and at ``job_credit`` are more
than the 0.75 ns that the margin keeps for a later change, and the falls at
``rst_n`` and the job link inputs are more than the 0.05 ns that it keeps for
hold. The scan inputs' share is still far below the shift maximum of
20.00 ns, but the credit outputs' share has used up its margin, because the
top's slew repair buffered the route from ``u_part3`` with weak repeaters
(Partition budgets in the top's flow).

On release 1.3's ECO'd top the credit outputs' setup share was 5.390 ns,
10 ps under the maximum (budget-eco-1). Since release 1.4 the top's flow
holds the shares within the budgets through bounds, and the present top's
shares are given with them (Partition budgets in the top's flow).

To rebudget again, rebuild both levels and run their sign-off and flat
timing, then:

::

  make budget-table THREADS=4
  make rebudget REBUDGET_ARGS="--write --accept-short"

``--write`` edits the SDC and the configuration and reads both back, and it
refuses to write while the partition would miss a new budget unless
``--accept-short`` is given. ``make rebudget`` refuses a table whose budgets
are no longer the SDC's. The present table holds the floorplan's budgets in
its ``budget_`` columns, so ``make budget-table`` must be run on the present
layouts first. After the partition and the top are closed and signed off on
the new budgets and flat timing is run again, ``make budget-table-after``
fills the table's ``after_`` columns.

Scan ports by mode
~~~~~~~~~~~~~~~~~~

The scan ports are used only in the shift, so they carry budgets by mode and
are not part of the rebudget. In the shift both levels run at 40 ns. The
top's worst scan input path ran from its south-edge scan ports, whose own
budget is 2.0 ns, to ``u_part3`` through 8 repeaters in 3.6 ns
(top-signoff-H), and its measured share was 5.899 ns (``scan_in[1]`` at
``u_part3``, budget-H), from which the shift budgets were derived. The
partition's own path from ``scan_in`` to the head flop of a chain takes
under 1 ns. The shift maximum therefore splits the period evenly between the
two levels, 20 ns to each, which leaves the top more than three times its
share and the partition 19.74 ns after the setup uncertainty. The hold
minimum comes from the nearest instance, ``u_part0``, where the top's share
is 0.134 ns at the scan inputs and 0.382 ns at the scan outputs (budget-H).
The minimums sit below these shares and keep the partition's own hold slack
positive. On the J layouts (budget-J) the top's shift shares are 5.499 ns
for setup and 0.376 ns for hold at the scan inputs and 5.754 ns and 0.354 ns
at the scan outputs, and the partition keeps 18.887 ns of setup and 0.153 ns
of hold at ``scan_in`` in the shift.

In functional mode ``scan_en`` is held low, but the scan inputs stay timed,
because the library's scan flops check ``SCD`` against the clock with no
condition on ``SCE``. The partition therefore bounds ``scan_in`` to one core
period and removes its hold checks in that mode. The scan outputs are bounded
the same way. The path from a chain's last flop to ``scan_out`` passes
through nothing that ``scan_en`` controls, but at the top each partition's
``scan_out`` reaches only one of the top's scan outputs through buffers, and
those carry test data in the shift only. The top's own sign-off still times
the whole path to them on the partition's views in both modes, with the
top's 2.0 ns budget at its ports.

==============  ===============  ===============  ==========================================
Port            Shift max / min  Func max / min   Func exception
==============  ===============  ===============  ==========================================
``scan_in``     20.00 / 0.10     none             ``set_max_delay 8.68 -ignore_clock_latency``,
                                                  ``set_false_path -hold``
``scan_out``    20.00 / 0.30     none             ``set_max_delay 8.68 -ignore_clock_latency``,
                                                  ``set_false_path -hold``
``scan_en``     20.00 / 0.10     none             held at 0 by case analysis
``scan_mode``   20.00 / 0.10     none             no load in the partition
==============  ===============  ===============  ==========================================

The exceptions rest on four facts, which ``make scan-func-check`` proves on
the layout netlists and which ``make signoff`` runs. Each ``scan_in`` reaches
only the ``SCD`` pin of its chain's head flop, every scan flop's ``SCE``
follows ``scan_en`` through buffers and an even number of inverters, and the
flops' next state, ``(SCE*SCD)+(SCE'*D)``, does not read ``SCD`` while
``SCE`` is low. At the top, each partition's ``scan_out`` reaches only scan
data pins, partitions' ``scan_in`` pins and the top's scan outputs, through
buffers, inverters and antenna diodes (on the present netlist, one scan
output each). The sign-off command's rtl check adds less, because it
compares the netlist with the RTL at ``scan_en = 0`` but proves the next
state of most registers and leaves the rest to random runs, and it does not
compare ``scan_out``.

The views are written without these exceptions (``SDC_SCAN_EXCEPTIONS=0``),
so that they carry the hold check at ``scan_in`` and both clock-to-output
arcs of ``scan_out``. A Liberty view cannot hold a mode's exception, so the
level that reads it applies its own. The top applies none, and its sign-off
on the views times the scan ports in both modes.

Reset budget at the top
~~~~~~~~~~~~~~~~~~~~~~~

The partition times ``rst_n`` against a minimum of 1.10 ns, but the top's
flow sees only the partition view's own hold time at the pin, so nothing in
the top keeps the budget. In budget-H the top's hold share at ``u_part0``
was 1.049 ns. Against flat-G, the top's path from its reset synchronizer's
output to ``u_part0/rst_n`` was 0.650 ns shorter at the fast corner, while
the synchronizer's clock and the partition's mean clock both moved 0.21 ns
later (run record Scan port budgets by mode and the reset budget at the top,
section Reset hold share at ``u_part0``).

While the top's flow repairs, ``constraints/hpic_top.sdc`` therefore bounds
the path from the synchronizer's clock pin to each ``u_part*/rst_n`` with
``set_min_delay`` and ``set_max_delay -ignore_clock_latency``, and it
disables the views' own arcs at ``rst_n`` so that their hold time is not
added to the bounds. It applies them only while ``SDC_PORT_HOLD_MARGIN`` is
set, as for the inputs' further hold margin, so the sign-off command reads
none of them. The minimum is derived as follows:

* the partition's budget, 1.10 ns after its mean clock arrival;
* 0.07 ns, by which the synchronizer's early clock arrival leads the
  partitions' mean arrival at the fast corner (1.234 ns against 1.299 ns at
  ``u_part0`` in flat-H, half the 5% derate spread);
* the top's further hold margin on its inputs, 0.1 ns.

That gives 1.27 ns. The maximum is the budget's 5.20 ns less the same two
terms, 5.03 ns. The top of the J layouts was built with the bounds, and in
its final netlist (top-signoff-J) the path from the synchronizer to
``u_part0/rst_n`` holds 3 delay cells (``sg13g2_dlygate4sd*``). Its smallest
share is 1.431 ns, at ``u_part1`` (budget-J), so the budget is met. On the
present top it is 1.396 ns, also at ``u_part1`` (budget-share-15).

Partition budgets in the top's flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's repairs time every partition pin path on the views, so they see the
whole path's slack and not the partition's budget at the pin. A port's share
fits a target when the flat slack through the pin is at least the
partition's own slack at the port plus the budget less the target, and the
views give that slack to within 17 ps. While the top's flow repairs (from the
clock tree on, as for ``rst_n``), ``constraints/hpic_top.sdc`` therefore
tightens the clocked paths through the partition pins by that much. A path
delay through the pins moves the path's requirement and keeps its clocks, and
the demodulator and scan output ports, which only the partitions drive, take
tighter port delays instead. Sign-off and the views read none of it.

Each figure is the largest own slack of the group's pins on the partition's
present layout, plus the budget less the target, plus 0.05 ns for the views
and the flow's wires. The targets are the budgets, except that the credit
outputs' setup share is held to 5.261 ns, so that the 0.75 ns that the
rebudget kept above budget-I's 4.511 ns stays free for later changes of the
top. Setup is tightened at every clocked group. Hold is tightened where a
group's hold share has come within 0.1 ns of its minimum, except at the
antenna outputs, whose own hold slack spreads too far over the pins for one
figure.

================  ===================  ==================
Group             Setup tightened by   Hold tightened by
================  ===================  ==================
``ant_in_*``      1.681 ns             --
``ant_out_*``     1.845 ns             --
job link inputs   1.469 ns             0.256 ns
``cfg_*``         1.398 ns             0.402 ns
``job_credit``    2.371 ns             --
``sts_*``         1.898 ns             --
``scan_in``       --                   0.251 ns
``scan_out``      --                   0.578 ns
================  ===================  ==================

On the present top (budget-share-15, on the layouts, sign-off runs and flat
timing of release-1.5, ``runs/budget-table-1.5.csv``) every group fits its
budgets in both modes at all four instances. The shares in ns, at the
worst instance, are the same in both modes. The scan groups' shares are the
shift's, where their budgets stand.

================  ==============  ===================  ===================
Group             Max / min       Setup share          Hold share
================  ==============  ===================  ===================
``ant_in_*``      5.55 / -0.15    5.325 (``u_part0``)  -0.001 (``u_part3``)
``ant_out_*``     5.70 / -0.05    5.149 (``u_part0``)  0.097 (``u_part3``)
job link inputs   6.40 / 0.10     5.769 (``u_part3``)  0.246 (``u_part0``)
``job_credit``    5.40 / -0.10    4.536 (``u_part3``)  0.166 (``u_part0``)
``cfg_*``         6.20 / 0.20     5.206 (``u_part3``)  0.344 (``u_part0``)
``sts_*``         5.25 / -0.15    4.419 (``u_part3``)  0.073 (``u_part2``)
``rst_n``         5.20 / 1.10     4.423 (``u_part0``)  1.396 (``u_part1``)
``scan_in``       20.00 / 0.10    5.957 (``u_part2``)  0.453 (``u_part0``)
``scan_out``      20.00 / 0.30    6.914 (``u_part2``)  0.769 (``u_part0``)
================  ==============  ===================  ===================

The credit outputs' setup share is 4.536 ns against the 5.40 ns maximum,
0.725 ns inside the 5.261 ns target. The smallest setup margin is at the
antenna inputs (0.225 ns) and the smallest hold margin at the setting inputs
(0.144 ns). The antenna outputs, whose hold is not bounded, keep 0.147 ns.
``make budget-bounds`` passes against this table. On the top of release 1.4
before the slew bound the credit route from ``u_part3`` carried five
repeaters (four sg13g2_inv_2 and an sg13g2_buf_2) in place of seven, six of
them sg13g2_buf_1 (top-budget-1, run record Scan port budgets by mode and the
reset budget at the top, section Partition budgets in the top's flow). The
route of the present top was not listed.

The figures follow the partition's layout. When you rebuild the partition,
run its sign-off and a top, flat timing and ``make budget-share``, then set
each group's figure in the SDC to the new table's own slack. ``make
budget-bounds`` compares the SDC with the table and fails on a figure that
the table no longer gives.

To measure a later top, run the top's sign-off timing into a folder of its
own and flat timing on it, then name the folders and the runs. On the release
run's build, budget-share-15 reads:

::

  make budget-share HPIC_TOP_RUN=build/signoff/hpic_top BUDGET_FLAT_DIR=build/flat/final \
    BUDGET_PART_RUN=release-1.5 BUDGET_TOP_RUN=release-1.5 BUDGET_FLAT_RUN=release-1.5 \
    BUDGET_SHARE_TABLE=runs/budget-table-1.5.csv

It copies ``runs/budget-table.csv``, fills the copy's ``after_`` columns,
writes the table that ``BUDGET_SHARE_TABLE`` names and holds the shares to
each mode's budgets. The before and after columns of
``runs/budget-table.csv`` stay those of the rebudget. ``make budget-fit
BUDGET_TABLE=runs/budget-table-1.5.csv`` repeats the fit.

Rules for the surrounding logic
-------------------------------

* Present the four antenna streams aligned, in the same cycle, one sample per
  15 cycles on average, at least 8 cycles apart and each within 30 cycles of a
  fixed 15-cycle grid (Hyacinth-PIC interface, Antenna streams), with ``fe_antK_sync`` on the first
  sample of every slot and ``fe_frame_sync`` on the first sample of every
  radio frame. The cleaned sample leaves on ``dm_antK_*`` exactly 2 cycles
  after its input.
* Delay the antenna streams by about one block plus the decoder's latency, so
  that the decoder can deliver the bits of block ``B`` after the samples of
  block ``B-2`` have started and before the sample of chip
  ``256 (B-1) - L_max - 4`` arrives, counting chips from the frame sync
  (Hyacinth-PIC interface, Decoder link). Bits that arrive later zero the
  user's block.
* Hold ``rst_n`` for at least 16 ``clk`` cycles and ``presetn`` for at least 16
  ``pclk`` cycles. After a core reset, commit the settings and write the path
  tables again.
* Tie ``scan_mode`` and ``scan_en`` low in mission mode.
* Have the chip's software read ``REVISION`` before its first write of
  ``CTRL`` (Revision register).

What the block leaves to the chip
---------------------------------

* Metal fill. Neither level has fill, and the density rules were not checked
  at either level, so fill the block's area with the chip and check density
  on the merged layout.
* Seal ring and pads. The block has neither.
* Supply. Connect every TopMetal2 strap. The block's drop figures assume that
  each strap is held at its ideal voltage along its whole length.
* Design rules of the merged chip. At both levels, DRC with the kit's main
  rules (590) and LVS passed in the release run (release-1.5), with the
  kit's memories as black boxes and, at the top, the partitions as well. The
  partition's layout, which is release 1.4's byte for byte, also passed the
  kit's extra rules (862 rules) in part-signoff-14b. The extra rules at the
  top passed in a run of their own (top-drc-extra-15, 862 rules, 0 markers). Run the chip's deck on the
  merged GDS, which holds the partitions.

Open items
----------

* The antenna outputs' hold share is not bounded in the top's flow. Each
  bounded group takes its largest own slack, so pins with less own slack are
  held tighter than their budget needs.
* The metal revision rehearsal passes on release 1.4's top (commit
  ``e8572d0``) and fails on release 1.5's top, where the change stage's own
  check counts the whole old segment of a net that the new route shortened
  as changed (run record Release 1.5: three mends and a new run of both
  levels, section Failed and unchecked).
* Density was not checked at either level.
* Across both levels the typical corner is timed and reported
  (release-1.5) but not judged, and its partition ports are not timed. No
  peak supply current was measured.
