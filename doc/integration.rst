Hyacinth-PIC integration
========================

The subsystem is delivered as one top level (``hpic_top``) that contains four
copies of one hardened partition (``hpic_part``). Every copy is built from one
netlist, one layout and one constraint set. This document gives what you need
to place the subsystem in a chip: the views, the constraints by mode, the
partition's port budgets and the rules that the surrounding logic must keep.

Views and where they are built
------------------------------

``make`` builds every view from the repository and the installed tools. The
outputs are written under ``build/``.

==============================  ===========================================
View                            File
==============================  ===========================================
Partition netlist               ``build/hpic_part/1_synth.v`` (synthesis),
                                ``build/hpic_part/3_place.v`` (scan stitched)
Partition abstract              ``build/hpic_part/hpic_part.lef``
Partition timing views          ``build/hpic_part/hpic_part_{slow,typ,fast}.lib``
Top netlist                     ``build/hpic_top/1_synth.v``
Constraints                     ``constraints/hpic_{part,top}.{func,shift}.sdc``
==============================  ===========================================

Each timing view is written in a session of its own, with one corner loaded
and without the SDC's driving cells, so that the fast view keeps the fast
clock-to-output of the partition's registers.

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

Setup uncertainty is 0.26 ns, hold uncertainty 0.05 ns, with 5% early and late
derates on cells and nets. Port delays count from the mean clock arrival at
the registers. The crossings between ``clk`` and ``pclk`` are bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk`` period with the hold
check removed, only on the paths into the first stage of a synchronizer and
into the registers that capture held data under a synchronized enable. The
raw resets are bounded the same way up to their synchronizers.

Partition port budgets
----------------------

The partition is timed alone against budgets that stand for the top. A
maximum is a setup budget at the slow corner, and a minimum a hold budget at
the fast corner. The figures used are the registers' clock-to-output with a
port buffer (0.45 ns slow, 0.17 ns fast, from the kit's Liberty), about
0.75 ns per mm of buffered TopMetal1 wire (an estimate until the top is
extracted), the floorplan's distances, and about 0.45 ns of clock variation
on the branches that the top's registers and a partition do not share.

The job link sets its setup budget from the farthest instance, ``u_part3``:
0.45 ns plus 2.7 mm of wire gives 2.5 ns. Its hold budget comes from the
nearest instance, ``u_part0``: 0.25 ns of clock-to-output and wire less the
0.45 ns of clock variation gives -0.20 ns, so the partition pads its link
input registers for hold. The credits return over the same distance. The
settings, the reset and the status pulses run to the top's registers near
the south edge, about 3.5 mm from ``u_part3``. The antenna ports receive the
top's 3.9 ns plus 0.2 ns for the port buffer and the 40 um margin and 0.1 ns
for the balance between the two levels' mean arrivals.

The table lists each port group's budget and its worst slack in flat timing
across both levels with extracted parasitics, over the four instances, in
``func`` (setup at the slow corner, hold at the fast corner). The flat run
(``make flat-timing``, run flat-2 in the run records) read the routed
layouts of both levels as their sign-off runs extracted them. No port group has negative flat slack, so the
rebudget has not been made yet and the "after" columns repeat the budgets in
force.

.. list-table::
   :header-rows: 1

   * - Port group
     - Dir
     - Budget max / min
     - Worst flat setup slack
     - Worst flat hold slack
     - Budget after rebudget
   * - ``ant_in_*``
     - in
     - 4.20 / 0.00
     - 1.640 (``u_part3``)
     - 0.149 (``u_part0``)
     - not made
   * - ``ant_out_*``
     - out
     - 4.20 / 0.00
     - 2.351 (``u_part0``)
     - 0.302 (``u_part0``)
     - not made
   * - ``job_*`` inputs
     - in
     - 2.50 / -0.20
     - 1.065 (``u_part3``)
     - 0.484 (``u_part0``)
     - not made
   * - ``job_credit``
     - out
     - 2.30 / -0.40
     - 2.704 (``u_part2``)
     - 0.663 (``u_part1``)
     - not made
   * - ``cfg_enable``, ``cfg_scale``
     - in
     - 3.10 / -0.20
     - 1.945 (``u_part3``)
     - 0.765 (``u_part0``)
     - not made
   * - ``sts_sat``, ``sts_sync``
     - out
     - 3.00 / -0.40
     - 1.903 (``u_part2``)
     - 0.771 (``u_part0``)
     - not made
   * - ``rst_n``
     - in
     - 3.10 / -0.20
     - 2.634 (``u_part3``)
     - 1.017 (``u_part0``)
     - not made
   * - ``scan_in``, ``scan_en``
     - in
     - 4.80 / -0.40
     - 1.365 (``u_part2``)
     - 0.920 (``u_part0``)
     - not made
   * - ``scan_out``
     - out
     - 4.80 / -0.40
     - 2.394 (``u_part2``)
     - 0.965 (``u_part0``)
     - not made

The worst setup slack of the job link and the settings is on the far
instances, ``u_part2`` and ``u_part3``, and the worst hold slack on the
nearest, ``u_part0``, as the budgets assume. The flat run's worst hold path,
+0.042 ns at the fast corner, lies inside ``u_part0`` and equals the
partition's own; its worst setup path, +0.572 ns, is the top's chip memory
read.

The top gives its own scan ports 2.0 ns each way, because the requirements
give no scan budget.

Rules for the surrounding logic
-------------------------------

* Present the four antenna streams aligned, one sample per 15 cycles and never
  closer than 8 cycles, with ``fe_antK_sync`` on the first sample of every slot
  and ``fe_frame_sync`` on the first sample of every radio frame.
* Delay the antenna streams so that the decoder can deliver the bits of block
  ``B`` before the samples of chip ``256 (B-1) - L_max - 4`` (Hyacinth-PIC
  interface, Decoder link).
* Hold ``rst_n`` for at least 16 ``clk`` cycles and ``presetn`` for at least 16
  ``pclk`` cycles. After a core reset, commit the settings and write the path
  tables again.
* Tie ``scan_mode`` and ``scan_en`` low in mission mode.
