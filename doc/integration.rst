Hyacinth-PIC integration
========================

Hyacinth-PIC is delivered as one hard block, ``hpic_top``, which contains four
copies of one hardened partition (``hpic_part``, instances ``u_part0`` to
``u_part3``, one per antenna). Every copy is built from one netlist, one
layout and one constraint set. This guide gives what you need to place the
block in a chip: its views, outline and pins, supply, clocks, resets,
constraints and scan chains, the partition's port budgets, and the rules that
the surrounding logic must keep.

The figures come from the signed-off layouts of commit ``865b821`` (top route
T7 and the partition as routed before it) and from the runs that the run
table names. Both levels are to be rebuilt with a new partition grid and
clock tree. Figures marked † change with the layouts and must be refreshed then.
``make integration-figures`` prints every † figure of the outline, pin, supply,
clock and scan sections from the built layouts and sign-off runs, and
``make budget-table`` and ``make rebudget`` redo the budget tables.

Views and where they are built
------------------------------

``make`` builds every view from the repository and the installed tools. The
outputs are written under ``build/``.

==============================  ===========================================
View                            File
==============================  ===========================================
Partition netlist               ``build/hpic_part/1_synth.v`` (synthesis),
                                ``build/hpic_part/6_final.v`` (routed)
Partition abstract              ``build/hpic_part/hpic_part.lef``
Partition timing views          ``build/hpic_part/hpic_part_{slow,typ,fast}.lib``
Partition layout                ``build/hpic_part/6_final.gds``
Top netlist                     ``build/hpic_top/1_synth.v`` (synthesis),
                                ``build/hpic_top/6_final.v`` (routed)
Top layout                      ``build/hpic_top/6_final.gds`` (partitions merged),
                                ``build/hpic_top/6_final.def``
Constraints                     ``constraints/hpic_{part,top}.{func,shift}.sdc``
==============================  ===========================================

Each timing view of the partition is written in a session of its own, with
one corner loaded and without the SDC's driving cells, so that the fast view
keeps the fast clock-to-output of the partition's registers. The top has no
LEF or timing view yet. Until it has, the top's pins below are read from its
final DEF.

Outline and pins
----------------

The block is 1,880.64 x 4,600.26 um† (top-route-T7). The partitions are
1,800.96 x 910.98 um† each (part-route-final) and are placed in R0, stacked
from the south with channels of 39.90 um†.

========  ==========================  ==========================
Instance  Lower left corner (um)†     Upper right corner (um)†
========  ==========================  ==========================
u_part0   39.84, 802.20               1,840.80, 1,713.18
u_part1   39.84, 1,753.08             1,840.80, 2,664.06
u_part2   39.84, 2,703.96             1,840.80, 3,614.94
u_part3   39.84, 3,654.84             1,840.80, 4,565.82
========  ==========================  ==========================

The block's pins lie on three edges. The span is the range of pin centres
along the edge, measured from the block's lower left corner: y on the west
and east edges, x on the south edge. All figures in the table are †
(top-route-T7).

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
     - 1,236.90 to 1,560.30
     - Metal3, Metal5
   * - ``fe_ant1_*``
     - west
     - 50
     - 2,187.78 to 2,511.18
     - Metal3
   * - ``fe_ant2_*``
     - west
     - 50
     - 3,138.66 to 3,462.06
     - Metal3
   * - ``fe_ant3_*``
     - west
     - 50
     - 4,089.54 to 4,412.94
     - Metal3
   * - ``fe_frame_sync``
     - west
     - 1
     - 435.54
     - Metal3
   * - ``dm_ant0_*``
     - east
     - 50
     - 1,227.66 to 1,560.30
     - Metal3
   * - ``dm_ant1_*``
     - east
     - 50
     - 2,178.54 to 2,511.18
     - Metal3
   * - ``dm_ant2_*``
     - east
     - 50
     - 3,129.42 to 3,462.06
     - Metal3
   * - ``dm_ant3_*``
     - east
     - 50
     - 4,080.30 to 4,412.94
     - Metal3
   * - ``dec_*``
     - south
     - 34
     - 801.12 to 1,046.88
     - Metal2, Metal4
   * - ``apb_*``
     - south
     - 82
     - 800.16 to 1,080.48
     - Metal2, Metal4
   * - ``clk``, ``pclk``
     - south
     - 2
     - 901.92, 1,028.64
     - Metal2, Metal4
   * - ``rst_n``, ``presetn``
     - south
     - 2
     - 999.84, 1,038.24
     - Metal2
   * - ``scan_*``
     - south
     - 22
     - 801.12 to 1,037.28
     - Metal2, Metal4

The partition's pins, from its LEF (part-route-final), are given for the
partition's own outline. The antenna pins face the block's west and east
edges, and everything else faces the top's logic to the south.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - Span (um)†
     - Layers
   * - ``ant_in_*``
     - west
     - 50
     - 434.70 to 758.10
     - Metal3
   * - ``ant_out_*``
     - east
     - 50
     - 425.46 to 758.10
     - Metal3
   * - job link inputs
     - south
     - 161
     - 712.80 to 1,078.56
     - Metal2, Metal4
   * - ``job_credit``
     - south
     - 3
     - 1,086.24 to 1,087.20
     - Metal2, Metal4
   * - ``cfg_*``
     - south
     - 5
     - 929.76 to 1,086.24
     - Metal2
   * - ``sts_*``
     - south
     - 2
     - 1,063.20 to 1,085.28
     - Metal2
   * - ``clk``, ``rst_n``
     - south
     - 2
     - 1,084.32
     - Metal2, Metal4
   * - ``scan_*``
     - south
     - 6
     - 1,070.88 to 1,085.28
     - Metal2, Metal4

Signals of the block use Metal1 to TopMetal1 and those of the partition
Metal1 to Metal5. The partition keeps a corridor of 913.36 um† (x from
441.80 to 1,355.16 um) free of its TopMetal1 supply straps, through which the
top's job bus rises to the partitions above.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. Its pins are
horizontal TopMetal2 straps across the whole width (x from 4.80 to
1,875.84 um†), 4.0 um wide at a pitch of 50 um per net, the two nets
interleaved 25 um apart: 91 ``VDD`` straps† (centres at y = 52.56 to
4,552.56 um) and 92 ``VSS`` straps† (27.56 to 4,577.56 um). TopMetal2 is the
kit's highest metal, so you connect the chip's grid to these straps directly,
at the same pitch or at their ends. Each partition takes its supply from 18
TopMetal1 straps per net (4.0 um wide, 50 um pitch), which the top's
TopMetal2 straps cross and join.

============================================  ====================================
Figure                                        Value
============================================  ====================================
Power, typical corner, workload run           175.1 mW† (top-signoff-2), of which
                                              34.56 mW† per partition
                                              (part-signoff-3)
Average current per rail                      146 mA† (175.1 mW at 1.2 V)
Static drop, ``VDD``                          0.191%† top + 0.132%† partition
                                              = 0.323%†
Static drop, ``VSS``                          0.188%† top + 0.129%† partition
                                              = 0.318%†
============================================  ====================================

The power comes from the activity of the testbench's workload run (8 users,
36 paths) without cell delays, so glitch power is left out, and no peak
current was measured. The static drop was computed with every TopMetal2
strap held at its ideal voltage, so it does not include any drop in your
grid. The specification limits the drop to 3% per rail, 1.5% for each
level, counted from the TopMetal2 straps. The present layouts use 0.32%†, so
a chip that counts its own drop to the straps within the same 3% per rail
has 2.68%† left. That share is not guaranteed, because each level may use up
to its 1.5% when it is rebuilt.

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
``clk``, top's registers    3.635 ns†     2.188 ns†     1.353 ns†
``pclk``, top's registers   0.786 ns†     0.494 ns†     0.327 ns†
``clk``, partition alone    2.083 ns†     1.295 ns†     0.848 ns†
==========================  ============  ============  ============

The top's figures are from top-signoff-2, the partition's from
part-signoff-3, counted from the partition's own ``clk`` pin. Across both
levels (flat-2, slow corner), the latest register clock pin of ``clk`` is
reached in 3.671 ns† at the top and in 3.229 to 3.464 ns† inside the
partitions, 3.854 ns† with the late derate, against the limit of 5.1 ns. The
latest of ``pclk`` is reached in 0.802 ns†. The insertion through the
hierarchy was measured at the slow corner only.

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
domain's synchronizer needs to see it. After a core reset each partition
clears its buffer in 256 cycles (2.22 us), passes samples unchanged and
grants no credit until the clear is done. The APB registers keep their
values through a core reset, so you must commit the settings again and
rewrite the path tables. During a core reset every APB access to a core-side
resource ends with PSLVERR.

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

Scan
----

Scan flops (sg13g2_sdfrbp_1) are stitched into ten chains, one chain per bit
of ``scan_in`` and ``scan_out``. Shift them in ``shift`` mode with
``scan_en`` and ``scan_mode`` at 1, at 25 MHz. The lengths below were
measured by shifting a pattern through the final netlists of release-1
(``make integration-figures``).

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
8              ``clk``, top           4,851      194.0 us
9              ``pclk``, top          589        23.6 us
=============  =====================  =========  ==========

The chains hold 26,860† scan flops. All chains shift together, so one
pattern takes 4,851† cycles, 194.0 us† at 25 MHz, before its capture cycle.
The partition alone has two chains (2,678† and 2,677†), 107.1 us† a pattern.

Partition port budgets
----------------------

The partition is timed alone against budgets that stand for the top. A
maximum is a setup budget at the slow corner, and a minimum a hold budget at
the fast corner, both counted from the mean clock arrival at the partition's
registers. The budgets in force were derived from the floorplan before the
top was built, from the registers' clock-to-output with a port buffer
(0.45 ns slow, 0.17 ns fast), about 0.75 ns per mm of buffered TopMetal1
wire, the floorplan's distances and about 0.45 ns of clock variation on the
branches that the top's registers and a partition do not share. The job link
took its setup budget from the farthest instance (2.5 ns for about 2.7 mm)
and its hold budget from the nearest (-0.20 ns), and the antenna ports took
the top's 3.9 ns plus 0.3 ns.

Measuring the budgets
~~~~~~~~~~~~~~~~~~~~~

``runs/budget-table.csv`` holds one row per partition port. It is generated
by ``scripts/budget_table.py`` (``make budget-table``) from the partition's
sign-off run part-signoff-3, the top's sign-off run top-signoff-2 and the
flat run flat-2. For each port and mode it gives the budget, and these
figures:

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

The table below sums up ``runs/budget-table.csv`` by port group, as the
worst figure over the group's ports and both modes, in ns. The worst port of
one column need not be that of another.

.. list-table:: Budgets against flat timing before the rebudget (part-signoff-3, top-signoff-2, flat-2)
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
     - 2.266
     - 1.375
     - 1.640 (``u_part3``)
     - 4.925
     - 0.122
     - 0.207
     - 0.149 (``u_part0``)
     - -0.005
   * - ``ant_out_*``
     - out
     - 4.20 / 0.00
     - 2.588
     - 2.867
     - 2.351 (``u_part0``)
     - 4.522
     - 0.177
     - 0.261
     - 0.302 (``u_part0``)
     - -0.003
   * - job link inputs
     - in
     - 2.50 / -0.20
     - 3.663
     - 0.999
     - 1.065 (``u_part3``)
     - 5.756
     - 0.079
     - 0.505
     - 0.484 (``u_part0``)
     - 0.160
   * - ``job_credit``
     - out
     - 2.30 / -0.40
     - 3.872
     - 2.813
     - 2.704 (``u_part2``)
     - 3.468
     - 0.327
     - 0.686
     - 0.663 (``u_part1``)
     - -0.064
   * - ``cfg_*``
     - in
     - 3.10 / -0.20
     - 3.498
     - 2.008
     - 1.945 (``u_part3``)
     - 4.653
     - 0.074
     - 0.772
     - 0.765 (``u_part0``)
     - 0.450
   * - ``sts_*``
     - out
     - 3.00 / -0.40
     - 2.843
     - 2.019
     - 1.903 (``u_part2``)
     - 4.222
     - 0.352
     - 0.794
     - 0.771 (``u_part0``)
     - 0.018
   * - ``rst_n``
     - in
     - 3.10 / -0.20
     - 2.445
     - 2.662
     - 2.634 (``u_part3``)
     - 2.911
     - 0.042
     - 1.016
     - 1.017 (``u_part0``)
     - 0.775
   * - ``scan_in``
     - in
     - 4.80 / -0.40
     - 1.449
     - 0.972
     - 1.365 (``u_part2``)
     - 4.948
     - 0.128
     - 0.981
     - 0.920 (``u_part0``)
     - 0.375
   * - ``scan_out``
     - out
     - 4.80 / -0.40
     - 1.616
     - 2.829
     - 2.394 (``u_part2``)
     - 4.154
     - 0.198
     - 0.935
     - 0.965 (``u_part0``)
     - 0.367

No port has negative slack in any of the three timings. The budgets in force
were too kind to the top: in every group but the reset and the scan outputs,
the top takes more of the setup path than its budget gives it, by up to
3.26 ns on the job link, whose wire to ``u_part3`` is buffered only in the
channels. The flat slack stays positive because the partition's own paths
are short. At the fast corner the top gives the antenna ports 3 to 5 ps less
delay than their minimum of 0 ns assumes, so that minimum was too kind to the
partition. Every other group gets more delay from the top than its minimum,
by 0.34 to 0.98 ns, which the partition has padded for in vain. ``scan_en`` is held by
case analysis in both modes and ``scan_mode`` has no load in the partition,
so neither has a timed path. In ``shift``, ``rst_n`` has none at the top,
because ``scan_mode`` holds the top's reset synchronizer output inactive.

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
  the views, the slack through a partition pin is up to 0.53 ns more than the
  flat slack at the antenna outputs, 0.44 ns at the scan outputs and 0.19 ns
  at the status outputs, and up to 0.08 ns more for hold at the antenna
  inputs. A top change that its own run passes can take that much more of the
  path than the run shows, so each group's margin adds the largest such
  difference at its ports. Where the views are pessimistic, nothing is added.

The script keeps the front end's and the demodulators' 3.9 ns inside the
antenna ports' maximum, and it writes one budget to both places that must
agree, ``constraints/hpic_part.sdc`` and the ``[[timing.port]]`` entries of
``signoff/hpic_part.toml``, whose ``input_ns`` and ``output_ns`` are then the
SDC's minimum and maximum. The decoder link's 4.7 ns ends at the top's
registers and crosses no partition port, so the rebudget does not touch it.

The proposal below was derived from run flat-2 / part-signoff-3, with the
views' figures from top-signoff-2. It is not applied yet. The last column of
each side gives the partition's own worst slack at the group's ports under the
new budget, from its slack in part-signoff-3.

.. list-table:: Proposed budgets, derived from run flat-2 / part-signoff-3 (ns)
   :header-rows: 1

   * - Group
     - Max now
     - Setup share (instance)
     - Margin
     - Max proposed
     - Own setup then
     - Min now
     - Hold share (instance)
     - Margin
     - Min proposed
     - Own hold then
   * - ``ant_in_*``
     - 4.20
     - 4.925 (``u_part3``)
     - 0.750
     - 5.70
     - 0.766
     - 0.00
     - -0.005 (``u_part0``)
     - 0.133
     - -0.15
     - -0.027
   * - ``ant_out_*``
     - 4.20
     - 4.522 (``u_part0``)
     - 1.280
     - 5.85
     - 0.938
     - 0.00
     - -0.003 (``u_part3``)
     - 0.050
     - -0.10
     - 0.077
   * - job link inputs
     - 2.50
     - 5.756 (``u_part3``)
     - 0.774
     - 6.55
     - -0.387
     - -0.20
     - 0.160 (``u_part0``)
     - 0.076
     - 0.05
     - 0.329
   * - ``job_credit``
     - 2.30
     - 3.468 (``u_part2``)
     - 0.859
     - 4.35
     - 1.822
     - -0.40
     - -0.064 (``u_part1``)
     - 0.073
     - -0.15
     - 0.577
   * - ``cfg_*``
     - 3.10
     - 4.653 (``u_part3``)
     - 0.813
     - 5.50
     - 1.098
     - -0.20
     - 0.450 (``u_part0``)
     - 0.063
     - 0.35
     - 0.625
   * - ``sts_*``
     - 3.00
     - 4.222 (``u_part2``)
     - 0.938
     - 5.20
     - 0.643
     - -0.40
     - 0.018 (``u_part0``)
     - 0.078
     - -0.10
     - 0.652
   * - ``rst_n``
     - 3.10
     - 2.911 (``u_part3``)
     - 0.777
     - 3.70
     - 1.845
     - -0.20
     - 0.775 (``u_part0``)
     - 0.050
     - 0.70
     - 0.942
   * - ``scan_in``
     - 4.80
     - 4.948 (``u_part2``)
     - 0.750
     - 5.70
     - 0.549
     - -0.40
     - 0.375 (``u_part0``)
     - 0.110
     - 0.25
     - 0.778
   * - ``scan_out``
     - 4.80
     - 4.154 (``u_part2``)
     - 1.185
     - 5.35
     - 1.066
     - -0.40
     - 0.367 (``u_part0``)
     - 0.050
     - 0.30
     - 0.898

Every maximum grows, so the partition keeps less of each setup path. Every
minimum but those of the antenna ports grows, so hold time goes back to the
partition there, and its hold padding on the job link can shrink by 0.25 ns. Two figures fall short on the
present partition layout, and its closure on the new budgets must recover
them:

* ``job_valid`` misses setup by 0.387 ns. Its path ends at the enable of the
  link's clock gate (``u_link.u_link_gate``), whose clock arrives ahead of the
  link registers, and the group's maximum is set by the job data bits, whose
  share is 5.756 ns against 3.016 ns for ``job_valid`` and 2.105 ns for
  ``job_probe``. If the closure does not meet it, give ``job_valid`` and
  ``job_probe`` a port group of their own in both the SDC and the
  configuration, and derive it again.
* Six antenna inputs miss hold by up to 0.027 ns (``ant_in_q[2]``), which the
  flow's hold repair on the antenna inputs must cover.

The partition of part-signoff-3, timed alone against a copy of its
constraints with the proposed budgets written in, showed exactly these misses
in both modes and no other negative slack.

To apply the rebudget, rebuild both levels and run their sign-off and flat
timing, then:

::

  make budget-table THREADS=4
  make rebudget REBUDGET_ARGS="--write --accept-short"

``--write`` edits the SDC and the configuration and reads both back, and it
refuses to write while the partition would miss a new budget unless
``--accept-short`` is given. After the partition and the top are closed and
signed off on the new budgets and flat timing is run again,
``make budget-table-after`` fills the table's ``after_`` columns, which are
empty until then. ``make rebudget`` refuses a table whose budgets are no longer
the SDC's.

Rules for the surrounding logic
-------------------------------

* Present the four antenna streams aligned, in the same cycle, one sample per
  15 cycles and never closer than 8 cycles, with ``fe_antK_sync`` on the first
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

What the block leaves to the chip
---------------------------------

* Metal fill. Neither level has fill, and the density rules were not checked
  at either level, so fill the block's area with the chip and check density
  on the merged layout.
* Seal ring and pads. The block has neither.
* Supply. Connect every TopMetal2 strap. The block's drop figures assume that
  each strap is held at its ideal voltage along its whole length.
* Design rules of the merged chip. The top's sign-off ran the kit's main
  rules with each partition as a black box on the strength of its own passing
  run, and the extra rules in a run of their own (top-drc-extra). Run the
  chip's deck on the merged GDS, which holds the partitions.

Open items
----------

* The rebudget is proposed, not applied. The partition's constraints and its
  sign-off configuration hold the floorplan's budgets, and the ``after_``
  columns of ``runs/budget-table.csv`` are empty.
* On the present partition layout the proposed budgets leave ``job_valid``
  0.387 ns short of setup and six antenna inputs up to 0.027 ns short of
  hold.
* The partition's timing views overstate the flat slack at its outputs by up
  to 0.53 ns at the slow corner. The cause has not been looked for. The
  rebudget's margin covers it, but the top's own sign-off does not.
* The top has no LEF or timing view yet. Its pins above are read from its
  final DEF.
* The clock insertion through the hierarchy was measured at the slow corner
  only, and no peak supply current was measured.
* Every † figure must be refreshed once both levels are rebuilt with the new
  partition grid and clock tree.
