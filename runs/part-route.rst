Partition clock tree and routing
================================

The first route of ``hpic_part`` (P1) built a tree of 1,625 buffers over
5,363 sinks, with 2.34 to 2.53 ns of insertion and 183 ps of skew, and routed
to zero markers. After extraction, hold missed by 1 ps at the fast corner on
an antenna input straight into a flop whose clock arrives after the mean:

::

  ant_in_q[9] -> u_readout.input_q[9]      hold -0.001 ns (fast)

Hold had been repaired only on placement estimates. Setup and hold are now
repaired again on the global routes, and hold once more on the extracted wires
after detailed routing wherever it misses 0.03 ns.

The second run (P2) failed the sign-off command's ``electrical`` check:

::

  fail port_buffers: 48 ports meet logic with no buffer or pad between

The placement now buffers the ports before ``repair_design``. The third run
(P3) and the final one pass all 13 layout and timing checks that were run.

=====  ============  ===========  ===========  ===========  =====  ==========================
Run    Setup slow    Hold fast    Overflow     DRC          Ant.   Sign-off (13 items run)
=====  ============  ===========  ===========  ===========  =====  ==========================
P1     +1.378        -0.001       0            0            0      not run
P2     +1.365        +0.102       0            0            0      12 of 13 (port_buffers)
P3     +1.434        +0.098       0            0            0      13 of 13
final  +1.416        +0.042       0            0            0      13 of 13
=====  ============  ===========  ===========  ===========  =====  ==========================

Slacks in ns are the sign-off command's. The final partition holds 31,046
cells (607,519 um2 of cells, 61.9% utilization); its tree has 1,682 buffers
and a mean clock arrival of 2.08 ns with 179 ps of skew at the slow corner.
The sign-off command's ``drc`` (the kit's deck, main and extra rules) and
``lvs`` checks passed on the final GDS in runs of their own.
