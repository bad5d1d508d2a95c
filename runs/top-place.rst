Top placement
=============

The first placement of ``hpic_top`` missed the clock by 9.45 ns. The layout
picture showed the top's logic spread over the whole die, into the channels and
margins between the partitions, and the worst path ran from the scheduler's
window state to its held position through several millimetres of buffered
wire:

::

  Startpoint: u_sched.unread[0][0]$_DFFE_PP0P_
  Endpoint: u_sched.held_position[8]$_DFFE_PP0P_
                                     -9.453   slack (VIOLATED)

A soft placement blockage now covers the partition stack during global
placement, so the top's logic stays in its own region while repeaters and
port buffers can still be legalized in the channels, and ``repair_timing`` runs
after ``repair_design``. Timing-driven global placement was tried as well, but
it left 36 scan data pins unconstrained after the stitch, so it was not kept.
The second run then missed by 1.44 ns on a single path:

::

  Startpoint: u_apb.u_regs.op_commit$_DFFE_PP0P_ (pclk)
  Endpoint: u_apb.u_access_crossing.acknowledge$_DFFE_PN0P_ (clk)
                                     -1.441   slack (VIOLATED)

The acknowledge toggle of the access crossing reads the held operation, which
is stable while a request is pending, but the constraints did not bound that
crossing. The register is now in the list of clk-side crossing endpoints with
the one-period bound.

====  ==========  ==========  =========
Run   WNS (ns)    TNS (ns)    Hold (ns)
====  ==========  ==========  =========
1     -9.453      -1,052.3    -0.397
2     -1.441      -1.441      -0.368
3     -0.258      -0.417      -0.309
====  ==========  ==========  =========

Run 3 is within the placement target of -0.43 ns. The partitions are timed by
their views from the partition's placement, so paths inside them are not in
these figures, and no flat timing across both levels has been run.
