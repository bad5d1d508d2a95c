Top clock tree and routing
==========================

The top is routed on the routed partition's views. The first route (T1) left
893 markers, most of them shorts on Metal3 where the top's Metal1 to Metal5
obstructions over each partition covered the partition's own edge pins:

::

  719 Short on Metal3 ... an obstruction takes the tracks

The obstructions now stop inside the partition edges, and the hold repair
after detailed routing pads only ends that miss by more than 0.03 ns, instead
of rerouting 376 nets. The next runs stopped at global route or did not
converge, with most shorts on TopMetal1 over ``u_part0``:

::

  [ERROR GRT-0116] Global routing finished with congestion.
  740 Short on TopMetal1, 702 Metal Spacing on TopMetal1

About 386 nets run from the top region to ``u_part1`` to ``u_part3``, and the
partition's abstract merged its TopMetal1 straps into blocks, so the central
corridor was the only free TopMetal1. The abstract now keeps the straps as
separate shapes, so the top's wires pass between them. The last markers
(T5) came from each pin's inner stub, drawn as an obstruction overlapping the
pin, and went away with 1.5 um pins.

In T6 setup missed by 17 ps behind minimal buffers on every output of the chip
memories. The platform's Liberty of RM_IHPSG13_1P_512x64_c2_bm_bist quotes
the output capacitance limit as a string that reads as zero; the kit's copy of
the same view does not. The flow now takes the memories' timing views from
the kit.

=====  ============  ===========  ===============================  ==========================
Run    Setup slow    Hold fast    Route                            Sign-off (13 items run)
=====  ============  ===========  ===============================  ==========================
T1     --            --           893 markers                      not run
T3     -0.212        --           826 markers, not converging      not run
T5     +0.202        +0.065       13 markers (12 after antennas)   12 of 13 (routing shorts)
T6     +0.111        +0.065       0 markers, 0 antennas            13 of 13
T7     +0.571        +0.091       0 markers, 0 antennas            whole run, see the record
=====  ============  ===========  ===============================  ==========================

In T6 the routed top had 31,955 cells, and the longest clock insertion
through the hierarchy was 4.02 ns at the slow corner (limit 5.1 ns). In T7
it has 31,237 cells, and the longest insertion, measured on flat timing's
extracted wires of both levels (run flat-2), is 3.67 ns (3.85 ns with the
late derate).

The channels between the partitions were 41.58, 37.80 and 41.58 um in T6,
because each partition's position was rounded down to whole rows. A run with
the channel rounded to 10 rows (37.80 um everywhere) left 23 shorts on
TopMetal1 over the partitions. In that placement the top's TopMetal2 straps,
at a 25 um step, partly covered the lower ends of the TopMetal1 supply pins
of three partitions (by 0.86 to 3.30 um, computed from the grid's offsets),
while in T6 no strap covered a lower end, though some covered upper ends. The
markers of that run were not kept, so this is the likely cause and not a
proven one.

T7 places the partitions on the routing tracks' 0.42 um step instead, which
keeps their pins on the top's tracks and allows equal channels of 39.90 um.
The floorplan then moves the whole stack north by the fewest steps (2.52 um)
that leave every TopMetal2 strap at least 1 um clear of both ends of the
supply pins, and the grid stage fails if a strap still meets one. The
detailed route ended with no marker.

T7 also pads the top's clocked inputs for hold by a further 0.1 ns in the
flow's repairs only (the constraints read it from SDC_PORT_HOLD_MARGIN,
which sign-off does not set). Flat timing of T6 (run flat-1) missed hold by
5 ps on ``dec_data[16]``: across both levels the mean clock arrival counts
the partitions' registers too and came out 70 ps earlier at the fast corner
than the top's own, and the input budgets count from it. Flat timing of T7
(run flat-2) has no negative slack.

::

  floorplan: channels of 39.90 um, stack moved north by 2.52 um
  timing route slow: setup WNS 0.571 ns, TNS 0.000 ns, hold WNS 0.252 ns
  timing route fast: setup WNS 2.929 ns, TNS 0.000 ns, hold WNS 0.091 ns
  figures route: cells 31237, cell area 596545.7 um2, ... utilization 0.891, row density 0.440

Setup rose from +0.111 to +0.571 ns in the same run, on the chip memory read
paths. The new position of the stack moved the top's own cells, and with them
the clock tree's trunk and the repair of the read data. The memories' timing
views and the inputs' hold margin played no part. The record
`Worst paths and the top's setup change <paths.rst>`_ reads both paths stage
by stage and shows that one more track step to the north lowers the worst
setup slack by 0.28 ns. The sign-off command's whole run of T7
(top-signoff-2) timed setup at +0.572 ns and hold at +0.075 ns, and passed.
