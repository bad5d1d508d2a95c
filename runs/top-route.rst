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
=====  ============  ===========  ===============================  ==========================

The routed top has 31,955 cells. The longest clock insertion through the
hierarchy is 4.02 ns at the slow corner (limit 5.1 ns), and the sign-off
command measures a mean arrival of 3.85 ns with 257 ps of skew at the top's
registers.

The channels between the partitions are 41.58, 37.80 and 41.58 um, because
each partition's position is rounded down to whole rows. A run with the
channel rounded to 10 rows (37.80 um everywhere) left 23 shorts on TopMetal1
over the partitions and was not kept; the channel width stays open. DRC and
LVS of the top have not been run.
