Partition power grid without Metal4 straps
==========================================

The grid of the signed-off partition (part-signoff-3) had Metal4 straps of
1.2 um every 40.32 um between the Metal1 rails and Metal5 straps over the
whole core. The specification's floorplan section places the grid on Metal5
and TopMetal1 only, and the Metal4 straps took vertical Metal4 tracks over the
logic band, where the lane-to-bank crossbar has to cross to the banks.

The Metal4 straps cannot simply give way to via stacks from the rails to the
Metal5 straps. Metal1 and Metal5 both run east-west in this kit, so a Metal5
strap either misses a rail or lies along it. A first try with Metal5 straps laid
over the rails stopped the grid generator with PDN-0179 (rails left
unconnected between the banks and across the corridor), since it joins only
layers that cross. The rails now join the TopMetal1 straps, which cross them,
by via stacks of three cuts (1.1 um wide), and the Metal5 straps stay only
across the memories, where they meet the memories' vertical Metal4 supply
pins and the TopMetal1 straps. Inside the central corridor, which has no
TopMetal1, the rails are fed from both sides. Between each pair of banks the
memories cut the rails off from the sides, and the grid generator adds a
TopMetal1 pair there (one strap of each net at x = 885 um).

========================  ===============================  ================================
Grid                      Before (part-signoff-3 layout)   After (run part-route-G2)
========================  ===============================  ================================
Metal1                    rails 0.44 um                    rails 0.44 um
Metal4                    1.2 um straps, 40.32 um pitch    none
Metal5                    1.8 um straps, 22.68 um pitch,   1.8 um straps, 22.68 um pitch,
                          whole core                       over the memories only
TopMetal1                 4 um pairs, 50 um pitch,         the same, plus one pair between
                          beside the corridor              the banks
Rail joins                stacks Metal1-Metal4 at every    stacks Metal1-TopMetal1 (three
                          Metal4 strap                     cuts) at every TopMetal1 strap
========================  ===============================  ================================

Both layouts were judged with the same clock tree settings (160 um repeater
spacing) so that only the grid differs. Global routing figures are from the
router's log, timing from the flow's reports (slow corner, func).

===============================  =================  =================
Figure                           Before             After (G2)
===============================  =================  =================
Global route congestion sites    1 (west pins,      1 (the same site)
                                 usage 11 of 10)
Global route setup WNS           +1.461 ns          +1.442 ns
Routed wire, total               1,839,573 um       1,880,359 um
Routed wire, Metal4              383,623 um         386,804 um
Routed wire, Metal5              445,278 um         476,003 um
Vias                             247,910            248,866
Router markers                   0                  0
Routed setup / hold (flow)       +1.496 / +0.031    +1.076 / +0.039
Static drop VDD / VSS            0.132 / 0.129 %    0.446 / 0.415 %
===============================  =================  =================

The partition was not congested before, so freeing Metal4 changed little at
global route. The routed setup figure moved on a lane's adder path whose
capture clock came 164 ps early, which the clock tree work (see Partition
clock tree) then addressed. Metal5, now free over the logic band, carries
7% more wire.

The static drop comes from the sign-off command's ``ir`` check
(``signoff run signoff/hpic_part.toml --only ir,power``, run part-ir-G2,
228 s)::

  PASS  ir           2 of 2 items passed, 228 s
  drop/VDD  0.44625 % (at most 1.5), 5.35 mV at clkbuf_leaf_167_clk (810.311, 736.822)
  drop/VSS  0.415 % (at most 1.5), 4.98 mV at clkbuf_13_34__f_clk (867.536, 725.454)

The worst points lie at the middle of the corridor, as the grid predicts, and
stay within the partition's 1.5% share. The final layout's drop, after the
clock tree change, is in the sign-off record.

Not done: no picture of the congestion map was made; the router reports one
congested site only, listed above.
