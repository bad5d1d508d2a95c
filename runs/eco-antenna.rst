Release 1.3 ECO: per-antenna cancellation enable
=================================================

Release 1.3 adds ``CTRL[11:8]``, one cancellation enable a partition, as a
functional ECO on the top's release 1.2 final database. The RTL, model and
testbench changes are patches in ``eco/``, which ``make eco-sources`` applies to
a copy in ``build/eco/src``. The frozen sources, scripts and constraints are
unchanged, and ``make final-top`` still rebuilds the release 1.2 databases byte
for byte (GDS, DEF and ODB equal to those of release-1.2-J). The partitions are
not touched.

How the ECO is made
-------------------

``make final-eco`` runs four steps on the top's ``6_final.odb``:

#. Synthesis of the patched RTL with the top's own script and constraints
   (``make synth-eco``, ``build/hpic_top_eco/1_synth.v``).
#. ``scripts/eco_cones.py`` compares the two synthesized netlists endpoint by
   endpoint, by the function of each endpoint's cone on 65,536 random values
   of its leaves (registers, ports and macro pins, matched by name). The
   synthesizer restructures the logic, so a comparison of structure marked
   5,598 endpoints as changed; the comparison of function marks 32: the D, CLK
   and RESET_B pins of the eight new registers, ``rdata[11:8]``'s D pins and
   the four partitions' ``cfg_enable`` pins. It writes the new netlist's cones
   of those endpoints as a patch (``build/hpic_top_eco/patch.tcl``).
#. ``flow/top/eco_patch.tcl`` brings the patch into the database. The new
   cells take their place from their connections, the registers stand beside
   the register whose clock leaf and reset net they share (the nearest with
   fewer than eight loads), and the legalizer places them with every old cell
   locked. The new registers become scan flops on the chain of their clock.
   Logic that the reconnected endpoints leave without a load is removed. The
   nets of every added, removed and reconnected cell are routed again. The
   stage then times the new wires as the top's ECO stage does and repairs
   slew, capacitance, setup and hold with every old cell held
   (``setDoNotTouch``), so that only new cells and buffers change, and it
   fails if an old cell moved or changed size.
#. The top's own ECO stage (``flow/top/eco.tcl``, unchanged) runs on the
   result, found nothing to repair and left the layout equal to its input.
   The final stage and the GDS follow as at the top.

The patch
---------

===========================================  ==========  ==========
Figure                                       Patch       Layout
===========================================  ==========  ==========
Cells of the synthesized top                 23,489      --
Endpoints whose function changed             32          --
Cone cells, new registers                    350, 8      --
Nets of the patch's cells                    515         --
Cells added                                  358         372
Cells removed                                --          104
Cells moved or resized                       --          0
Nets routed again (stage, sign-off count)    --          640, 1,274
===========================================  ==========  ==========

The layout column is the sign-off command's frozen check (eco-signoff-1), the
stage's own count of rerouted nets aside. The 14 further cells are the
repair's buffers on the new nets to the partitions (seven sg13g2_buf_4, three
sg13g2_buf_2, four sg13g2_buf_1) and two antenna diodes. The router rerouted
634 nets beyond the patch's own, neighbours of the new wires in the top's
region. The removed cells are the old cones of ``rdata[11:8]`` (49
sg13g2_a22oi_1, 11 sg13g2_nand4_1 and the rest of the read multiplexer) and
the buffers that drove the old shared ``cfg_enable`` net to the partitions;
the four diodes beside the partitions' ``cfg_enable`` pins were kept where
they stand and reconnected to the new nets.

The new cells stand in the top's region between the four memories (red in the
pictures; removed cells blue, the read-data registers orange), with the
repair's buffers along the nets to the partitions. The legalizer moved 70 new
cells over up to 12 rows (318.7 um at most) to find free sites in that
crowded region.

.. image:: hpic_top_eco_region.png
   :width: 600
   :alt: The top's region between the memories, with the ECO's added cells in red and removed cells in blue

.. image:: hpic_top_eco.png
   :width: 240
   :alt: The whole change, with the repair's buffers near the partitions' pins

``cfg_antenna`` joined the ``clk`` chain ahead of
``u_apb.u_access_crossing.acknowledge`` and ``set_antenna`` the ``pclk`` chain
ahead of ``u_apb.u_regs.set_user[426]``, making the chains 4,855 and 593
flops long.

The frozen table of ``signoff/hpic_top_eco.toml`` starts from the release 1.2
top's final DEF, which the final stage writes with its database. The sign-off
command's OpenROAD stopped on the database itself ("incompatible database
schema revision 0.139 > 0.129"), since the router writes a newer revision.

Targets of the ECO
------------------

The ECO's own goals in ``signoff/hpic_top_eco.toml`` come from the patch's
synthesized size before the layout: at most 411 cells added (the patch's 358
and 15% for the repair's buffers and diodes), none moved or resized (the
method), and at most 1,545 nets routed again (the 515 nets of the patch's cells
and up to two neighbours rerouted for each). The removed cells are recorded
with no bound.

Before and after
----------------

Sign-off figures of the release 1.2 top (top-signoff-J2) and the ECO'd top
(eco-signoff-1); flat timing from flat-J and flat-eco-1.

===============================  ====================  ====================
Figure                           Release 1.2 top       ECO'd top
===============================  ====================  ====================
Setup slack, slow corner         +0.217 ns             +0.183 ns
Hold slack, fast corner          +0.075 ns             +0.077 ns
Flat setup / hold                +0.217 / +0.068 ns    +0.183 / +0.068 ns
Power (workload)                 173.91 mW             173.96 mW
Static drop (VDD)                0.066%                0.066%
Standard-cell area               605,928 um2           608,613 um2
Cells at synthesis               23,312                23,489
Mutants caught, all / control    29 of 30, 17 of 20    29 of 30, 17 of 20
Coverage, lines / branches       99.12% / 96.94%       99.12% / 96.94%
Clock slew, top's worst pin      0.220 ns              0.221 ns
Insertion slow / typ / fast      3.004 / 1.940 /       3.004 / 1.947 /
                                 1.364 ns              1.368 ns
DRC, LVS                         clean                 clean
===============================  ====================  ====================

The worst setup path is the chip memory's read into ``u_sched.chip_data``,
34 ps slower than in release 1.2 after the router rerouted wires beside the
new cells. The top's share at the partitions' ``cfg_*`` ports fits the
partition's budgets at all four instances in both modes (budget-eco-1,
``runs/budget-table-eco.csv``): setup 4.159 ns against 6.20 ns at
``u_part3/cfg_scale[2]``, hold 0.376 ns against the 0.20 ns minimum at
``u_part0/cfg_enable``. The budget table's own before and after columns are
unchanged.

The mutant draw of the patched RTL left 19, 95, 98 and 104 alive. They are
release 1.2's survivors 19, 95, 99 and 105, mutations of unchanged files
renumbered by the patch, and the proofs listed in ``runs/function.rst``
cover them. One mutant fell in the new logic (``cfg_enable`` stuck at 0 in
partition 2's AND gate) and ``+test=antenna`` caught it.

Checks of the ECO'd top
-----------------------

The sign-off command ran on the ECO's configuration in two runs on the same
layout: every group but DRC and LVS (eco-signoff-1, SIGNOFF PARTIAL, 30
passed, none failed, the record written), and DRC and LVS (eco-decks-1, 61
minutes)::

  PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 104 changes
          note: clock_tree: frozen.except allows 8 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  goals        10 of 10 items passed
  PASS  lvs          12 of 12 items passed, 3672 s
  PASS  drc          3 of 3 items passed, 3687 s

The project's own checks passed on the ECO'd layout and the patched sources:
the four-state run, scan shift through all ten chains (26,868 scan flops),
flat timing (flat-eco-1), every target check, the clock slew at every clock
pin (clock-slew-eco-1, 18 of 18 sessions, 0.221 ns at the top's worst pin),
the view check (view-check-eco-1, 4,408 judged figures within their margins,
17.7 ps at most against 40.1 ps), the Liberty check of the ECO'd top's
views (6 of 6), the functional scan exceptions on the ECO'd netlist, the
frame's natural wrap on the patched sources and the strict antenna check of
the merged GDS (0 markers). The kit's extra design rules passed on the same
GDS in a run of their own (top-drc-extra-eco: a copy of the ECO's
configuration with ``extra_rules = true``, ``--only drc``; 862 rules, 0
markers, 3,671 s).

The release run release-1.3-b (commit ``189a077``) rebuilt the ECO from a
clean checkout to the same GDS and passed every check under the release bars:
SIGNOFF PASS for the partition (31 passed) and the ECO'd top (33 passed,
record 20 of 20), and every project check (run record "Sign-off runs",
Release 1.3).

What failed on the way
----------------------

* The first synthesis of the patched RTL ran with the placed partition's views,
  since ``make synth-eco`` was not among the goals that read the routed
  partition's views, and it rewrote those views and the release 1.2 top's
  synthesis in ``build/``. The release 1.2 top then missed global routing
  (GRT-0116). The ECO targets now read the routed partition's views, and the
  release 1.2 databases were rebuilt byte for byte.
* The first patched layout put the new registers where their data pulled
  them, far from the clock leaves they joined, and the sign-off command's
  clock check failed at the typical corner: 171.59 ps of slew at
  ``cfg_antenna[2]``'s clock pin against 150 ps, 8 of 5,448 pins over. The
  registers now stand beside the register whose leaf they share; clocks then
  passed (16 of 16).
* A first repair resized and moved three old cells (``load_slew5531``,
  ``rebuffer9390``, ``rebuffer9492``) to mend 3 slew and 6 capacitance misses
  on the new nets to the partitions. The repair now holds every old cell.
* The first release run (release-1.3) failed the ``rebuilt`` check, 0 of 6:
  the committed views of the top had been written from the layout before the
  registers were moved beside their clock leaves, and eco-signoff-1 passed
  ``rebuilt`` only because its build folder held the same old views. The
  views were written again from the final layout and committed, and the
  release was run again (release-1.3-b).
* The release 1.2 testbench fails 11 of its 12 runs on the patched RTL: its
  cases write ``CTRL`` = 0x41 as whole words, which turns every antenna off
  (design review E1). The patched cases write the field.

What went unchecked
-------------------

* The core shadow's reset value of ``CTRL[11:8]`` is seen at no port: a copy
  of the RTL with it at 0 passed every test, since a core reset also clears
  ``CTRL[0]`` and every commit loads the whole register.
* A commit in the first cycle after a core reset ended with PSLVERR in every
  seed tried, so the branch in which it is accepted was not run.
* The scale's later take-up (design review E4) has no test.
* No check counts one clock per scan chain; the scan shift of the ECO'd
  netlist and the functional scan check found every register on a chain.
