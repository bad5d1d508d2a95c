Partition clock tree
====================

The flow asked the tree builder for 0.15 ns of skew, and nothing measured what
the routed tree reached. The signed-off partition (part-signoff-3) had 179 ps of
register skew at the slow corner in flat timing (flat-2), 1,609 tree cells over
5,363 sinks and 946 hold cells. The specification now sets targets for the
partition's own insertion (2.5 ns) and register skew (0.20 ns slow, 0.09 ns
fast), derived in its clocking section, and the ``clock_tree`` target check
measures them in flat timing at both corners and fails on a miss (seen to fail
on ``tests/cases/targets_bad/clock_tree_over``).

What set the skew and the cell count
------------------------------------

The tree was read level by level from the routed database (extracted, slow
corner): cell, fanout, sinks, wire and arrival of every tree cell.

============================  =====================  =====================
Tree                          Before (160 um)        After (320 um)
============================  =====================  =====================
Tree cells (without gates)    1,609                  1,217
Inverters / buffers           1,078 / 531            784 / 433
Cells of fanout 1             364                    94
Leaf drivers (of 8 sinks)     810 (364)              811 (328)
Levels, root to register      20                     13
Clock gates                   57, each driving one   the same
                              buffer
Tree wire                     201,873 um             194,771 um
============================  =====================  =====================

Each of the 57 clock gates (sg13g2_slgcp_1) starts a branch of its own, and
the gates sit at levels 9 to 13. The builder balances the free branches
against the gated ones, which reach the gate 1.18 ns before its last register
(CTS-0927), and it had to place a repeater at least every 160 um on every
branch. That gave 364 cells of fanout 1 in chains, eight levels above the first
branching, and the latest registers were all behind gates (a lane's
``sample_index`` and queue entry gates), the earliest on free leaves with
small drivers. The sinks' own clusters were not the cause: 810 leaf drivers for
5,355 registers is near the 670 that clusters of eight would need, since gated
groups rarely fill a cluster.

The memories' clock pins sit at the early end of the tree, 10 to 50 ps before
the earliest register of the same partition, which favours their read paths.
The clock is routed on Metal2 to Metal5 like the signals. Keeping it on Metal3
to Metal5 was tried and raised the skew (run part-tree-L35 below).

Trials
------

Each trial ran the partition flow from the clock tree to GDS (about 30 s) and
was measured on the routed database with extracted wires, one corner per
session. Skew is over the registers alone.

==================  ==========================  ======  =====  =====  =====  ======  =======
Run                 Change                      Cells   Depth  Skew   Skew   Hold    Setup
                                                                slow   fast   cells   (ns)
==================  ==========================  ======  =====  =====  =====  ======  =======
part-route-G2       grid only (reference)       1,609   15-20  0.147  0.074  930     +1.076
part-tree-S10       -max_skew 0.10              1,648   18-24  0.183  0.071  792     +1.257
part-tree-NI        no inverters                1,622   18-20  0.156  0.066  1,354   +1.081
part-tree-S10NI     both                        1,704   17-21  0.168  0.072  1,188   +1.373
part-tree-R         repair_clock_tree after     1,609   15-20  0.184  0.087  941     +1.436
part-tree-NT        -no_timing                  1,710   --     0.226  0.085  1,474   +1.002
part-tree-D120      cluster diameter 120 um     2,117   18-23  0.182  0.067  726     +1.238
part-tree-L35       clock on Metal3 to Metal5   1,671   18-23  0.196  0.082  865     +1.326
part-tree-D320      repeaters 320 um apart      1,217   9-13   0.159  0.074  452     +1.591
part-tree-D480      repeaters 480 um apart      1,046   7-9    0.186  0.073  487     +1.531
==================  ==========================  ======  =====  =====  =====  ======  =======

A tighter skew limit, a repair pass or other cells moved the routed skew little
or made it worse, since the builder's own estimate (CTS-0901) and the routed
tree differ by up to 0.1 ns either way. Spacing the repeaters further apart
removed the chains: at 320 um the tree lost 392 cells and seven levels, its
insertion fell by 0.49 ns, and the hold cells halved, because less insertion
means less on-chip variation between the branches. At 480 um the longest
unbuffered runs raised the skew again. The flow now uses 320 um at both levels.

Result
------

Flat timing of the closure layouts (run flat-C2, ``targets_check.py
clock_tree``)::

  slow u_part0: clock enters at 1.800 ns, registers 3.246 to 3.396 ns (skew 0.150, at most 0.2),
                memories 3.197 to 3.240 ns, own insertion 1.596 ns
  fast u_part0: clock enters at 0.658 ns, registers 1.242 to 1.320 ns (skew 0.078, at most 0.09),
                memories 1.220 to 1.255 ns, own insertion 0.662 ns
  targets_check clock_tree: PASS

The four instances agree within 40 ps. Clock power, from the router's
``report_power`` at the typical corner with its default activity (an estimate,
not the sign-off figure): 5.50 mW in the tree before and 5.25 mW after.

On the signed-off layouts (run flat-G, after the scan inputs gained their port
buffers) the target is missed at the fast corner::

  slow u_part0: clock enters at 1.251 ns, registers 2.424 to 2.606 ns (skew 0.182, at most 0.2),
                memories 2.363 to 2.425 ns, own insertion 1.355 ns
  fast u_part0: clock enters at 0.541 ns, registers 1.039 to 1.144 ns (skew 0.105, at most 0.09),
                memories 1.030 to 1.056 ns, own insertion 0.603 ns
  targets_check clock_tree: FAIL fast u_part0: register skew 0.105 ns, over 0.09 ns

All four instances read the same 0.105 ns. Of the 298 registers over
1.12 ns, 149 are behind the clock gate of the link queue ``u_link.g_lane[1]``
entry 0, which clocks 157 flops (1.117 to 1.144 ns in ``u_part0``); the next
largest group is 55 of ``u_lane1.chips``. The earliest are free-running
registers of the banks.

The partition's own tree is within its target when the flow's extraction
times it, and over it when the sign-off command's parasitics do. The routed
partition (the same GDS and DEF, rebuilt in a scratch worktree) was timed
alone at the fast corner, one corner in the session, in two ways:

==============================================  ==================  ==========
Parasitics of the partition alone                Registers (ns)      Skew (ns)
==============================================  ==================  ==========
the router's extraction (as in the trials)       0.467 to 0.539      0.072
the sign-off run's SPEF (part-signoff-G)         0.488 to 0.587      0.100
flat timing, both levels (flat-G), from entry    0.498 to 0.603      0.105
==============================================  ==================  ==========

Through the gated branch to ``u_link.g_lane[1].u_queue.g_entry[0].value[124]``
the two parasitics agree within 6 ps a stage down to the gate's tree, and
differ in its last inverter (``clkbuf_leaf_5__00310_``, ``sg13g2_inv_8``):
35 ps with the router's extraction and 61 ps with the sign-off SPEF, at a
slightly lower load. The early registers' leaves differ much less, so the
spread rises by 28 ps. The trials above and the tree builder read the router's
extraction, which is why no trial showed a miss; flat-C2 (0.078 ns) happened to
agree with its trial within 4 ps. Why the two extractions differ on that leaf
net was not settled. Hold still holds (+0.040 ns at the fast corner in
part-signoff-G and flat-G). The miss stays open; building or judging the tree
against the sign-off parasitics, or splitting that gate's sinks, was not tried.

Tree balanced on forecast extraction
------------------------------------

The platform's wire values give the estimates one resistance and capacitance
per micron and leave out the via stacks (their cuts at a tenth of the kit's
resistance); the extraction rules hold both. On the extracted wires of the
signed-off partition the gated branch of ``u_link.g_lane[1]`` entry 0 spans
about 480 um with its buffers 170 to 290 um from the leaves that they drive,
and its nets carry 0.9 kOhm of wire and cuts; the compact leaves of the banks
carry far less. The builder and every estimate after it balanced the tree on
the per-micron values, so the gated branch came out late on the extracted
wires.

Each attempt below started from the routed partition of part-signoff-G (or
rebuilt it from the clock tree on), and was timed on the flow's own extraction
with the kit's cut resistances and the corners' capacitance scales, which read
the signed-off partition within 1 ps of the sign-off SPEF (0.106 ns fast,
0.188 ns slow). Skew is over the registers alone, midway between early and
late arrival, as the ``clock_tree`` target check takes it.

==================  ===============================================  ======  ======  =======  ======
Run                 Change                                           Skew    Skew    Setup    Hold
                                                                     slow    fast    (ns)     (ns)
==================  ===============================================  ======  ======  =======  ======
part-tree-G         signed-off partition (reference)                 0.188   0.106   +0.470   +0.049
part-tree-RR        routed tree evened out by the router's tree      0.171   0.090   +0.485   +0.032
                    repair, rerouted and extracted, both corners
part-tree-RRF       the same, fast corner alone loaded               0.233   0.090   +0.555   +0.042
part-tree-LS        leaf drivers of the part-tree-RR tree resized    0.171   0.094   --       --
                    one step at a time towards the middle
part-tree-CG        builder allowed to copy clock gates              0.188   0.106   +0.470   +0.049
                    (it copied none)
part-tree-FX        tree built, repaired and routed on estimates     0.166   0.083   +0.854   +0.055
                    that forecast the extraction rules
part-tree-FXA       the same from global placement on                0.151   0.086   +0.816   +0.052
==================  ===============================================  ======  ======  =======  ======

Part-tree-LS was judged on clock arrival alone, in the timer, and not routed
or timed on its data paths. Evening out the routed tree (part-tree-RR) took 16 ps off the fast skew and
stopped at 0.090 ns, since the same tree cannot be evened at both corners by
sizing alone: the clock gates' share of a gated branch is larger at the fast
corner. With the fast corner alone it reached the same figure and broke the
slow target. Resizing leaf drivers moved single leaves but loaded their parents
and made the spread wider. Building the tree on estimates that forecast the
extraction (part-tree-FX) removed the cause: the builder then sees the gated
branches' long nets as the extraction does. The flow now sets the extraction
rules for the estimates from the clock tree on at the partition
(``forecast_extraction`` in its settings). Forecasting from placement on
(part-tree-FXA) gave a little less fast margin and was not kept.

The tree of the signed-off layouts before and after, read from the routed
databases; clock power from the router's ``report_power`` at the typical
corner with its default activity (an estimate, not the sign-off figure):

============================  ======================  ======================
Tree                          Before (part-tree-G)    After (part-tree-FX)
============================  ======================  ======================
Tree cells (without gates)    1,093                   1,037
Inverters / buffers           797 / 296               760 / 277
Leaf drivers                  808                     755
Clock gates                   57                      57
Hold cells                    269                     260
Tree wire                     188,604 um              190,746 um
Clock power                   5.03 mW                 4.77 mW
============================  ======================  ======================

Both levels were then rebuilt on this tree and signed off (part-signoff-H and
top-signoff-H). Flat timing of both levels (run flat-H, ``targets_check.py
clock_tree``) meets both skew targets in all four instances::

  slow u_part0: clock enters at 1.686 ns, registers 3.146 to 3.316 ns (skew 0.170, at most 0.2),
                memories 3.088 to 3.200 ns, own insertion 1.630 ns
  fast u_part0: clock enters at 0.668 ns, registers 1.253 to 1.337 ns (skew 0.084, at most 0.09),
                memories 1.236 to 1.260 ns, own insertion 0.669 ns
  targets_check clock_tree: PASS

The tree's own insertion rose by 0.28 ns at the slow corner, within its
2.5 ns target, because the builder now sees the via stacks that it used to
leave out. Hold holds at +0.050 ns in the partition's sign-off and in flat
timing at the fast corner.
