Release 1.4: all-layer respin
=============================

Release 1.4 rebuilds both levels from one RTL. The antenna enables of release
1.3 stand in ``rtl/``, the model and the testbench, the register block gains
``REVISION`` (Hyacinth-PIC interface, Revision), both levels carry spare cells
in their base layers (Hyacinth-PIC specification, Spare cells), and the top's
flow repairs to the partition budgets (``runs/budgets.rst``, Partition budgets
in the top's flow). The layouts were built by ``make final-part final-top``
at commit ``bd2eca2``. Release 1.3's figures are those of its sign-off runs,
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

Sign-off figures of the partition (part-signoff-14b) and the top's run of
every check but DRC and LVS (top-signoff-14b), against release 1.3. Slack is
in ns at the slow corner (setup) and the fast corner (hold), in ``func``.

================================  ============  ============  ============  ============
Figure                            Partition,    Partition,    Top,          Top,
                                  release 1.3   release 1.4   release 1.3   release 1.4
================================  ============  ============  ============  ============
Setup slack                       +0.881        +0.951        +0.183        +0.321
Hold slack                        +0.055        +0.070        +0.077        +0.077
Power (mW, workload)              34.19         34.74         173.96        176.30
Clock power (mW)                  --            4.59          8.42          8.53
Cells at synthesis                24,311        24,311        23,489        23,439
Cells placed, spare cells in      30,000        30,697        32,373        33,960
Spare cells                       --            646           --            1,595
Cell area (um2)                   599,144       610,112       608,613       629,698
Utilization of the core           --            62.0%         89.3%         89.5%
Wire length (um)                  1,885,990     1,893,800     3,917,078     3,850,128
Static IR drop                    0.677%        0.558%        0.066%        0.069%
================================  ============  ============  ============  ============

The top's power includes the four partitions. The top's synthesis gives 50
cells fewer than the synthesis of release 1.3's patched RTL, with the revision
register added; the cause was not traced. The spare cells add 1.8% of cell
area to the partition and 3.1% to the top. The utilization is the core's, and
at the top the partitions fill most of the core.

The credit route from ``u_part3/job_credit[2]`` to the scheduler ran through
seven repeaters, six of them sg13g2_buf_1, on the layouts of releases 1.2 and
1.3 (flat slack +2.044 ns, flat-J). With the partition budgets in the top's
flow it runs through four sg13g2_inv_2 and one sg13g2_buf_2 (flat slack
+4.130 ns, flat-budget-1), and the credit outputs' setup share is 3.448 ns
against the 5.261 ns that the rebudget's margin allows (``runs/budgets.rst``,
Results).

Failed and unchecked
--------------------

* The first release run of 1.4 was started from ``bd2eca2`` and stopped after
  a minute, before any check, because ``runs/signoff.csv`` still held release
  1.3's figures and the release's ``record`` check would have compared the new
  layouts with them. The figures were recorded by part-signoff-14b and
  top-signoff-14b first.
* A ``make final-pictures`` run in the working build rebuilt the top's
  synthesis, floorplan and placement on the placed partition's views, because
  the target was not yet among the goals that read the routed views, and its
  clock tree stage then failed. The final layout was not touched, and the
  target now reads the routed views.
* The top's worst setup path moved to the chip memory's read into the
  scheduler in the first build with spare cells (+0.084 ns, top-signoff-spare-a,
  ``runs/spare-cells.rst``). With the budget bounds it is +0.321 ns.
* The top's DRC and LVS are judged in the release run only.
