Spare cells and revision ties
=============================

Both levels carry spare groups from the placement stage on, and the top's
revision register has its four tie pairs side by side (Hyacinth-PIC
specification, Spare cells and Revision register). The layouts below were
built with ``make final-part final-top THREADS=4`` at commit ``5ec69ea``
(run spare-1). The layouts without spare cells are those of commit
``e065416``, the same RTL and flow before the spare cells, built the same way
in an export of that commit with its own build folder (run spare-0).

Group placement
---------------

The first placement run of the partition (spare-place-1) set the groups on
one square lattice of 190 um over the core, each point moved to the nearest
place on the rows. It placed 50 groups, where the band between the banks
needs about 30, because the lattice points over the four memories all moved to
the edges of the band:

.. code-block:: text

   spare: 50 groups from the 190 um lattice, 0 added, worst distance 133.5 um at the aim

The script now joins runs of rows with the same ends into rectangles and lays
the coarsest grid that serves 140 um over each one. That gives 34 groups in
the partition's three rectangles and 91 in the top's sixteen, with no group
added by the farthest-point pass. The same lattice rule, applied by a short
script to the top's placed rows of spare-0 and not by the flow, gives 114
groups at the top.

Locked groups
-------------

The first top run with the grid (spare-place-2) stopped in its placement
stage on the stage's own check:

.. code-block:: text

   spare: 3_place: 91 groups, 1729 cells, worst distance 631.2 um (634.3 um with the sampling bound) at (1234.8, 2697.0)
   spare: FAIL the point (1234.8, 2697.0) lies 631.2 um from the nearest group

Detailed placement right after the groups were created kept every cell within
a few microns. After the port buffering and the repairs, it carried the cells
of the groups in the margins and channels up to 370 um along the rows (group
54 ended up spread from y = 2,442 um to 2,793 um). The script now places
each group as one run of cells in each of four adjacent rows, clear of the
runs already placed, and locks the cells. Legalization then places the other
cells around them, and no spare cell moved in any later stage of spare-1.

The four revision tie pairs sit within a few microns of each other after
global placement, and the first run with them stopped on overlapping pairs:

.. code-block:: text

   u_apb.u_regs.u_revision.g_bit\[3\].u_tie_high (sg13g2_tiehi) overlaps u_apb.u_regs.u_revision.g_bit\[2\].u_tie_high (sg13g2_tiehi)
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The pairs now take the nearest free run as well.

Flop resets
-----------

A spare flop's ``RESET_B`` joins the first net after its clock's reset
synchronizer that reaches the registers' reset pins. At the top the first net
found after the APB synchronizer was the crossings' reset, ``apb_rst_n`` and
the core's alive flag combined, and the stage's check refused it:

.. code-block:: text

   spare: FAIL spare_0_sdfrbp_1_1/RESET_B is reset from '_37925_', not by the reset of 'pclk'

Where several nets are as near, the script now takes the one with the most
reset pins, the APB reset itself. The partition's flops take ``rst_n``.

Results
-------

The figures are in ns and um2, in ``func``. The flow's figures come from each
level's ``reports/timing.txt`` and ``figures.txt``, the ECO stage's on
extracted wires. The sign-off figures are from ``signoff run --only``: runs
part-signoff-spare-a and top-signoff-spare-a on spare-1 (structure,
placement, equiv, rtl, crossings, clocks, electrical and slack, all passed),
and part-signoff-spare-0 and top-signoff-spare-0 on spare-0 (slack and
electrical, both passed).

=====================================  ===========  ===========  ===========  ===========
Figure                                 Partition,   Partition,   Top,         Top,
                                       spare-0      spare-1      spare-0      spare-1
=====================================  ===========  ===========  ===========  ===========
Placement, setup (ideal clocks)        +0.593       +0.593       +0.482       +0.378
Clock tree, setup slow                 +0.921       +0.978       +0.583       +0.422
Clock tree, hold fast                  +0.102       +0.100       +0.100       +0.101
Routing, setup slow                    +0.901       +1.002       +0.567       +0.217
Routing, hold fast                     +0.092       +0.086       +0.092       +0.094
ECO stage on entry, setup slow         +0.824       +0.961       +0.499       -0.004
ECO stage after repair, setup slow     no repair    no repair    no repair    +0.112
ECO stage, hold fast                   +0.064       +0.071       +0.078       +0.088
Sign-off, setup                        +0.881       +0.951       +0.507       +0.084
Sign-off, hold                         +0.055       +0.070       +0.073       +0.084
Cells after the final stage            30,000       30,697       31,934       34,359
Cell area after the final stage        599,144      610,112      604,682      629,194
Spare cells, of them                   --           646          --           1,595
=====================================  ===========  ===========  ===========  ===========

The partition gained slack. The top lost 0.42 ns of setup at sign-off and
still meets it. Its worst path is the chip memory's read into
``u_sched.chip_data[42]``, whose 600 um wire from ``A_DOUT[42]`` is driven by
the ``sg13g2_buf_1`` that the placement's repair put on it (124 fF, 0.79 ns of
slew). In spare-0 the same kind of path was rebuffered with inverters
(``rebuffer9095`` and ``rebuffer9096`` into ``chip_data[15]``). In spare-1 the
ECO stage found it 0.004 ns short of zero and repaired it to its 0.1 ns margin
(one endpoint, 8 cells added and 14 resized). No spare cell is on the path.
The two builds differ only in the spare cells and the placement of the
revision ties, so the loss lies in what the repairs chose on the changed
placement.

Checks
------

* Every stage from placement to the final views ran ``flow/spare_check.tcl``
  and passed at both levels: groups complete, inputs on their own ties, flops
  on their clock tree and reset, outputs open, gates and ties held, no spare
  cell moved (0 of 646 and 0 of 1,595), the four tie pairs side by side, and
  a worst distance of 134.3 um in the partition and 139.7 um at the top
  (137.5 and 142.9 um with the sampling bound).
* ``make check-floorplan-part`` and ``make check-floorplan-top`` passed on the
  placed and the final DEF of both levels (1,574 and 1,755 checks). On the
  top's final DEF a first run stopped at a scan link through two inverters
  that hold repair had added on chain 8; the check now follows inverter pairs.
* ``make check-floorplan-bad`` and ``make check-floorplan-top-bad`` found every
  planted fault, among them a removed group (179.1 um and 266.9 um from the
  nearest group), a flop on a second clock, a chain flop named as a spare
  flop, a pclk spare flop on the core reset and a revision tie one site off
  its partner.
* ``make scan-shift-part`` and ``make scan-shift-top`` passed on the placed and
  final netlists: 5,355 and 26,868 chained flops, 68 and 320 spare flops on no
  chain. A copy of the partition's netlist with a chain flop renamed
  ``spare_99_sdfrbp_1_0`` failed (5,355 chained flops against 5,354).
* ``make scan-func-check`` passed on both final netlists, with 68 and 48 scan
  enables tied low. A copy with one spare flop's ``SCE`` on a ``sg13g2_tiehi``
  failed.
* ``make equivalence-part`` proved the placed partition equal to the RTL.
* The sign-off command's grid, antenna, macros and routing checks passed on
  both levels' final layouts (part-signoff-spare-b, top-signoff-spare-b), and
  its LVS on the partition. None of the command's checks needed an entry for
  the spare cells in the configuration.

Not run
-------

The full sign-off of either level was not run, nor DRC, the top's LVS, the
power and IR checks, the gate-level bench, flat timing, the clock slew check,
the view and Liberty checks or the budget table. The committed hand-off views in
``views/`` were not rebuilt and still describe the layouts without spare
cells. Of ``make ci``, the model, bench, mutant and coverage steps were not
run.
