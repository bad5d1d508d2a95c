Release 1.4: all-layer respin
=============================

Release 1.4 rebuilds both levels from one RTL. The antenna enables of release
1.3 stand in ``rtl/``, the model and the testbench, the register block gains
``REVISION`` (Hyacinth-PIC interface, Revision), both levels carry spare cells
in their base layers (Hyacinth-PIC specification, Spare cells), and the top's
flow repairs to the partition budgets (``runs/budgets.rst``, Partition budgets
in the top's flow) and holds every data pin to 0.75 ns of slew while it
repairs. The final layouts were built by ``make final-part final-top`` at
commit ``e8572d0``, and the first layouts of the respin at ``bd2eca2``. Release 1.3's figures are those of its sign-off runs,
part-signoff-J2 for the partition (unchanged in release 1.3) and
eco-signoff-1 for the ECO'd top.

.. image:: hpic_top_spares.png
   :width: 200
   :alt: The placed top with its spare groups and the 150 um reach of each

Spare cells as placed
---------------------

The placement script lays a grid over each rectangle of rows and puts one
group at every grid point, so that every point of the rows lies within 140 um
of a group's centre (``runs/spare-cells.rst``). ``make check-floorplan-part``
and ``make check-floorplan-top`` hold the count and the spacing on the placed
and the final layouts, and both fail on a layout with one group removed.

=========  ======  =====  =====  ===========  ================
Level      Groups  Cells  Flops  Area (um2)   Worst distance
=========  ======  =====  =====  ===========  ================
Partition  34      646    68     10,611       134.3 um
Top        91      1,595  48     19,160       139.7 um
=========  ======  =====  =====  ===========  ================

The top's 91 groups are 24 in the top region, each with one flop on ``clk``
and one on ``pclk``, and 67 in the edge margins, the channels and the north
margin, with no flop. Every spare flop is on its clock's tree and reset and on
no scan chain (320 spare flops across the four partitions and the top, 26,868
flops on the chains).

Before and after
----------------

Sign-off figures of the partition (part-signoff-14b) and of the top's runs of
every check but DRC and LVS, on the first top of the respin (top-signoff-14b)
and on the final top with the slew bound (top-signoff-14c), against release
1.3. Slack is in ns at the slow corner (setup) and the fast corner (hold), in
``func``. The top's power includes the four partitions; the final top's is
that of the release run (release-1.4), since top-signoff-14c counted no
partition.

=========================  ==========  ==========  ==========  ==========  ==========
Figure                     Partition,  Partition,  Top,        Top,        Top,
                           1.3         1.4         1.3         14b         14c
=========================  ==========  ==========  ==========  ==========  ==========
Setup slack                +0.881      +0.951      +0.183      +0.321      +0.121
Hold slack                 +0.055      +0.070      +0.077      +0.077      +0.064
Power (mW, workload)       34.19       34.74       173.96      176.30      177.46
Clock power, own (mW)      --          4.59        8.42        8.53        8.67
Cells at synthesis         24,311      24,311      23,489      23,439      23,439
Cells placed, spares in    30,000      30,697      32,373      33,960      35,714
Spare cells                --          646         --          1,595       1,595
Cell area (um2)            599,144     610,112     608,613     629,698     667,033
Wire length (um)           1,885,990   1,893,800   3,917,078   3,850,128   4,244,181
Static IR drop, worst      0.677%      0.558%      0.066%      0.069%      0.083%
=========================  ==========  ==========  ==========  ==========  ==========

The top's synthesis gives 50 cells fewer than the synthesis of release 1.3's
patched RTL, with the revision register added; the cause was not traced. The
spare cells add 1.8% of cell area to the partition and 3.1% to the top.

The first top of the respin failed the Liberty check (liberty-14b): its view
was up to 45.8 ps optimistic at ``apb_paddr[2]`` against ``pclk`` at the slow
corner, where 30.2 ps are allowed, on four figures, all through
``u_apb.u_regs.rdata[1]``. The same path timed in the router and in OpenSTA
differs at one pin:

::

  router:   _22123_/Y (sg13g2_a21oi_1)  slew 0.1388  delay 0.1624
            _22150_/Y (sg13g2_nor3_1)   slew 0.7986  delay 0.7246
  OpenSTA:  _22123_/Y (sg13g2_a21oi_1)  slew 0.2510  delay 0.1624
            _22150_/Y (sg13g2_nor3_1)   slew 0.7994  delay 0.7700

The two timers disagree on the output slew of the ``sg13g2_a21oi_1``, and the
``sg13g2_nor3_1`` after it, which drives 40 fF with 0.8 ns of slew on a path
with 14 ns of slack, turns the difference into 45 ps. Nothing in the flow
repaired that gate, since the library's limit is 2.5 ns. The top's flow now
holds every data pin to a slew of 0.75 ns while it repairs (a flow-only bound
in ``constraints/hpic_top.sdc``). A bound of 0.5 ns overflowed global routing
(GRT-0116, top-slew-0.5). With 0.75 ns the Liberty check of the top passed at
all three corners (liberty-14c), the closest figure 38.1 ps pessimistic against 47.0 ps allowed (hold
at ``apb_paddr[6]``, slow). It cost 1,754 cells, 37,335 um2 (6%) and 0.2 ns of
the top's setup slack, which stays met at +0.121 ns on the chip memory's read
into the scheduler.

The credit route from ``u_part3/job_credit[2]`` to the scheduler ran through
seven repeaters, six of them sg13g2_buf_1, on the layouts of releases 1.2 and
1.3 (flat slack +2.044 ns, flat-J). On the final top it runs through one
sg13g2_buf_4, two sg13g2_inv_4 and two sg13g2_inv_8 (``make credit-route``).
The credit outputs' setup share is 3.664 ns against the 5.261 ns that the
rebudget's margin allows, and every group fits its budgets in both modes
(budget-share-14c, ``runs/budget-table-1.4.csv``).

Flat timing of the final layouts (flat-14c) gives +0.121 / +0.064 ns, clock
insertion 3.378 ns at the slow corner (1.454 ns fast) and partition register
skew 0.133 / 0.058 ns. The clock slew check passed in all 18 sessions
(clock-slew-14c, worst 0.259 ns flat at ``u_part1/clkbuf_0_clk/A``).

Failed and unchecked
--------------------

* Three release runs were started and stopped before the one that counts. The
  first (``bd2eca2``) was stopped after a minute, because ``runs/signoff.csv``
  still held release 1.3's figures and the release's ``record`` check would
  have compared the new layouts with them. The second (``8ea8a00``) was
  stopped after five minutes, when the target check's utilization step was
  found unable to read the partition's settings (fixed in ``f894866``). The
  third (``f894866``) was stopped in the top's sign-off, when the Liberty check
  failed on the working build as above.
* top-signoff-14c found no partition run in its build, which had been copied
  there wrongly, so its ``levels`` check failed and its power left out the
  partitions. Its power figure was not recorded, and ``runs/signoff.csv``
  keeps top-signoff-14b's for it.
* A ``make final-pictures`` run in the working build rebuilt the top's
  synthesis, floorplan and placement on the placed partition's views, because
  the target was not yet among the goals that read the routed views, and its
  clock tree stage then failed. The final layout was not touched, and the
  target now reads the routed views.
* The top's worst setup path is the chip memory's read into the scheduler:
  +0.084 ns in the first build with spare cells (top-signoff-spare-a,
  ``runs/spare-cells.rst``), +0.321 ns with the budget bounds and +0.121 ns
  with the slew bound as well.
* The top's DRC and LVS were judged in the release run only (release-1.4,
  590 rules, clean), and the kit's extra rules in a run of their own on the
  same GDS (top-drc-extra-14, 862 rules, 0 markers, 65 minutes, with the
  release run going on beside it).
