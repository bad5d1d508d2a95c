Metal revision rehearsal
========================

Release 1.4 placed spare cells at both levels and a revision register at the
top, so that the next change can be made in the metal layers alone
(Hyacinth-PIC specification, Revision register and Spare cells). This
rehearsal sets the metal revision, ``REVISION[3:0]`` (Hyacinth-PIC interface,
Revision), from 0 to 1 on the top's final layout. Bit 0 is moved from its
``sg13g2_tielo`` to the ``sg13g2_tiehi`` in the next site, and every cell keeps
its master and place. The rehearsal is not a release, so the interface's table
of ``REVISION`` values is unchanged.

Both levels were built with ``make final-part final-top THREADS=4`` at commit
``bd2eca2`` (top GDS SHA-256 ``0011730b...``, partition ``c15de736...``). The
partition is release 1.4's. The top is the first top of the respin, before its
flow held the data pins to 0.75 ns of slew (``runs/respin-1.4.rst``). The
figures below are from that top. The rehearsal was then run again on release
1.4's final top (see On the final top).

How the change is made
----------------------

You run ``make metal-rehearsal`` (``METAL_REVISION=1`` is the default). It
applies the patch in ``tests/cases/metal_rehearsal`` to a copy of the RTL and
bench in ``build/metal_rehearsal/src`` (``VALUE(4'h1)`` in the register
block's ``hpic_metal_revision`` instance, and a bench that expects
0x00001401), synthesizes the patched top with the top's own script as the
reference of the equivalence check, and runs ``flow/top/metal_change.tcl`` on
``build/hpic_top/6_final.odb``. The results go to ``build/hpic_top_metal``.
The script does these steps:

#. Times the start on its extracted wires and records every instance (fill
   included), every net's wire shapes and the supply nets' special wires.
#. Opens an incremental global route. For each revision bit whose value
   differs, it swaps the output nets of the bit's two ties, so that the other
   tie drives the bit and the first keeps the open net. The ties are released
   from ``dont_touch`` for the swap only.
#. Destroys the bit's wire, closes the incremental global route and routes in
   detail.
#. Fails on any of these: router markers, a new antenna violation, an
   instance added, removed, moved or resized, a cell reconnected other than
   the moved ties, a changed shape of the supply grid, or a net whose wire
   changed beyond one gcell (7.2 um) of the touched net's old and new wire.
   It writes the nets whose wiring changed to ``reports/metal_nets.txt``.
#. Times the new wires, runs the spare cell check and saves the stage.

The top's final stage (``flow/top/finish.tcl``) and the GDS stream follow, as
for the top. In run metal-rehearsal-1 the change took 16 s and the final
stage 7 s. The script was changed twice while the sign-off runs below were
made (the faults reported ahead of timing, and the supply grid compared). Each
time the change was made again, and the final DEF, netlist, database and GDS
were equal byte for byte to those that the sign-off runs judged.

The change
----------

The bit's net ``_02196_`` feeds one load, input ``A`` of ``_22022_``, the
``sg13g2_nand2_1`` of the read multiplexer ahead of ``u_apb.u_regs.rdata[0]``.
The stage's own record::

  bit 0: _02196_ moved from u_apb.u_regs.u_revision.g_bit\[0\].u_tie_low to u_apb.u_regs.u_revision.g_bit\[0\].u_tie_high
  router markers: 0, antenna violations before and after: 0, 0
  cells added: 0
  cells removed: 0
  cells moved: 0
  cells resized: 0
  cells reconnected: 2 (u_apb.u_regs.u_revision.g_bit\[0\].u_tie_high, u_apb.u_regs.u_revision.g_bit\[0\].u_tie_low)
  nets whose wiring changed: 1, 0 of them beyond the router's reach (region {610895 527735 627985 546625}, 1 gcell of 7200)
  supply nets compared: 2

The router moved no neighbour. Only ``_02196_`` changed its wire, and the open
net ``_20290_`` moved from the tie-high to the tie-low without wire. The final
DEF differs from the release's in these two nets alone.

==========================  ==============================  ==============================
Wire of ``_02196_``         Release 1.4                     Rehearsal
==========================  ==============================  ==============================
Metal2                      2.79 um                         4.20 um
Metal3                      none                            2.40 um
Vias                        one Via1                        one Via1, two Via2
==========================  ==============================  ==============================

``make metal-gds-compare`` (``scripts/gds_compare.py``) compares the two GDS
files cell by cell and layer by layer. Run metal-gds-1 found 417 cells and 40
layers, with differences only in the top cell::

  gds_compare: hpic_top Metal2.drawing: 1 polygons only in the old GDS, 2 only in the new
  gds_compare: hpic_top Metal3.drawing: 0 polygons only in the old GDS, 1 only in the new
  gds_compare: hpic_top lost 1 instances of VIA_Via1_XY, which draws metal and vias only
  gds_compare: hpic_top gained 1 instances of VIA_Via1_YY, which draws metal and vias only
  gds_compare: hpic_top gained 2 instances of VIA_Via2_YX, which draws metal and vias only
  gds_compare: only metal and via layers differ

The via cells draw Metal1 and Metal2 (Via1) and Metal2 and Metal3 (Via2), so
this revision changes five masks: Metal1, Via1, Metal2, Via2 and Metal3. No
base layer changed.

Sign-off
--------

``signoff/hpic_top_metal_rehearsal.toml`` includes the top's limits and holds
the layout to the release's final DEF by a frozen table. It keeps the ports,
pins, pin order, outline, placement, clock tree, base layers, netlist and
logic, and the TopMetal2 and TopVia2 layers, which carry only the supply
grid.

The first run (metal_rehearsal_0, with lock, design and frozen) failed on the
expected change, reported at the bit's load and at the register it reaches,
not at the ties::

  fail netlist: 1 changes: _22022_ (was sg13g2_nand2_1 A=u_apb.u_regs.u_revision.g_bit[0].u_tie_low.L_LO B=_22021_.X, is sg13g2_nand2_1 A=u_apb.u_regs.u_revision.g_bit[0].u_tie_high.L_HI B=_22021_.X)
  fail logic: 1 changes: u_apb.u_regs.rdata[0] (its logic differs from _22095_.Y on)

The frozen table now excepts these two names with the reason. The
specification had said that the table names the ties, and now says what the
command reports.

The change's goals allow no cell added, removed, moved or resized. The bit's
net is routed again, and the router may move neighbouring wires to make way
for it. Allowing two such neighbours for each touched net, as the release 1.3
ECO's goals did, gives at most three nets rerouted for one bit.

The second run (metal_rehearsal_1) ran the groups lock, design, frozen,
equiv, rtl, structure, placement, routing, antenna, parasitics, slack,
clocks, electrical and goals. Every check passed but goals, which stopped with
an error because the locked limits hold goals on the bench's figures
(``bench_updates_per_chip`` and two more) that only the bench check measures.
The third run (metal_rehearsal_2) added the bench on the patched RTL and
passed all 15 checks (SIGNOFF PARTIAL)::

  PASS  frozen       12 of 12 items passed, 45 s
          note: netlist: frozen.except allows 1 changes
          note: logic: frozen.except allows 1 changes
  PASS  equiv        6 of 6 items passed, 143 s
  PASS  bench        16 of 16 items passed, 448 s
  PASS  routing      6 of 6 items passed, 608 s
  PASS  rtl          6 of 6 items passed, 611 s
  PASS  goals        11 of 11 items passed, 0 s

==========================  =========  ==========
Frozen figure               Value      Goal
==========================  =========  ==========
``cells_added``             0          at most 0
``cells_removed``           0          at most 0
``cells_moved``             0          at most 0
``cells_resized``           0          at most 0
``nets_rerouted``           1          at most 3
==========================  =========  ==========

Before and after
----------------

The release top was timed by ``signoff run signoff/hpic_top.toml --only
parasitics,slack,clocks,electrical`` on the same build (metal_rehearsal_base),
and the rehearsal by metal_rehearsal_2. The flow's figures are the change
stage's, on its own extraction with both corners loaded. Slack is in ns.

=====================================  ================  ================
Figure                                 Release 1.4       Rehearsal
=====================================  ================  ================
Setup, func, slow                      +0.3206           +0.3206
Hold, func, fast                       +0.0775           +0.0775
Setup, shift, slow                     +2.3503           +2.3503
Hold, shift, fast                      +0.0775           +0.0775
Clock skew, ``clk`` insertion at slow  0.157, 2.966      0.157, 2.966
Worst clock slew                       99.6 ps           99.6 ps
Wire capacitance, slow                 730.306 pF        730.307 pF
Flow, setup slow / hold fast           +0.286 / +0.078   +0.286 / +0.078
Cells, cell area                       33,960,           33,960,
                                       629,698 um2       629,698 um2
=====================================  ================  ================

The tie's output is a constant, so no timed path passes through the new wire,
and every slack is unchanged.

Testbench
---------

``make metal-bench`` (run metal-bench-1) runs the bench's revision test
(``+test=revision``) in the four-state simulator on the patched RTL and on the
changed top's final netlist with the partition's final netlist and the kit's
cell models. Both passed (45 register checks, no error), so every read of
``REVISION`` returned 0x00001401. ``make metal-bench-bad`` runs the patched
bench on the release RTL and on the release top's netlist. Both fail on their
first read::

  BENCH FAIL: REVISION after the first resets: read of 0x018 gave 0x00001400, expected 0x00001401 under mask 0xffffffff (test revision, cycle 60)

In metal_rehearsal_2, all 12 bench runs of the design description passed on
the patched RTL, among them ``+test=collide +then=revision``.

Checks seen to fail
-------------------

``make metal-change-bad`` runs the change with faults planted once the
router has run: a fill cell moved, a buffer resized, a NAND's inputs swapped,
a diode added, a VDD shape removed and a net far from the ties unrouted, each
at least 100 um from the ties. The stage found all six::

  metal: FAIL cells added: planted_diode
  metal: FAIL cells moved: FILLER_0_1660
  metal: FAIL cells resized: _20304_
  metal: FAIL reconnected cells differ from the moved ties
  metal: FAIL 1 nets changed beyond the router's reach: _00001_
  metal: FAIL the special wires of VDD changed

``make metal-gds-compare-bad`` adds an Activ box and an ``sg13g2_tiehi`` to a
copy of the changed GDS, and the comparison fails on both.

Not run
-------

* DRC and LVS of the changed GDS. They were left out to keep memory free for
  another run on the machine. The router's own check found no marker, the
  sign-off routing and antenna checks passed, and the GDS comparison shows
  that only five metal and via masks changed, but the kit's decks have not
  judged the new wire.
* The sign-off command's levels check, which needs a whole run of the
  partition, and its coverage, mutants, gate simulation, size, crossings,
  macros, grid, power, drop, corners, sdc, constrained, exceptions, faults
  and record checks. None of them was run on the rehearsal.
* Flat timing, clock slew, the scan shift and the strict antenna check on the
  changed top.

Findings
--------

* The frozen check reports a moved revision bit at its load and at the
  read-data register, not at the ties. The specification's Revision register
  section now says so.
* The router took the bit's new wire up to Metal3, so a one-bit revision
  costs five masks, where a route on Metal2 with the Via1 onto the new pin
  would take three (Metal1, Via1 and Metal2). The script does not limit the
  layers.
* The reach of one gcell was not tested by a real neighbour, because the
  router moved none. The planted net lies far outside it.
* The frozen table's exception for ``_22022_`` would also pass a change to
  its other input. The change stage's own check covers that case, because it
  fails on any cell other than the moved ties whose pins change nets.

On the final top
----------------

The same targets were run on release 1.4's final top (GDS SHA-256
``180401b7...``, commit ``9d4ba04``): ``make metal-rehearsal``, ``make
metal-gds-compare``, ``make metal-bench`` and the sign-off command with the
groups of metal_rehearsal_2 (run metal_rehearsal_final). All passed:

::

  gds_compare: only metal and via layers differ
  PASS  frozen       12 of 12 items passed, 114 s
  PASS  goals        11 of 11 items passed, 0 s
  SIGNOFF PARTIAL hpic_top_metal_rehearsal (not signed off): 15 passed

No cell was added, removed, moved or resized, one net was routed again, and
the slack is that of the final top (+0.121 ns setup, +0.064 ns hold). DRC and
LVS of the changed GDS were not run here either.

