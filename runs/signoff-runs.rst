Sign-off runs on the routed layouts
===================================

Both levels are signed off on the T7 layouts. The partition's whole run
(part-signoff-3) and the top's whole run (top-signoff-2) each ended in
SIGNOFF PASS. The top's run wrote its row of ``runs/signoff.csv``, so its
``record`` check was not applicable there, and the partition's run compared
its figures with the recorded row.

::

  PASS  drc          3 of 3 items passed, 1032 s
  PASS  mutants      2 of 2 items passed, 974 s
  figures: ... setup_slack_ns=1.4164 hold_slack_ns=0.042172 power_mw=34.56 ...
  SIGNOFF PASS hpic_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

  PASS  power        4 of 4 items passed, 3552 s
  PASS  lvs          12 of 12 items passed, 3708 s
  PASS  drc          3 of 3 items passed, 3744 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  routing      6 of 6 items passed, 3913 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: ... synth_cells=23690 ... power_mw=175.15 period_ns=8.68 setup_slack_ns=0.57176 hold_slack_ns=0.074539 ...
  SIGNOFF PASS hpic_top: 30 passed; not applicable: frozen, rebuilt, faults, record

At the top, DRC and LVS take each partition as a black box, on the strength
of the partition's own passing run on the same GDS, and the kit's SRAMs as
black boxes too. The deck ran its main rules only, as a release run of over
10,000 cells does; the extra rules were not run at the top. The partition ran
both. The top's run took 65 minutes, most of it in power, IR, DRC and LVS.

The testbench changed while the top's run was going: a status run was added
after the top's bench check had passed but before its gate-level and mutant
checks ran, so those two checks may have run the new testbench. The whole
runs of both levels from a clean checkout (``make signoff``, below) settle
this.

Flat timing of the T7 layouts (run flat-2, ``make flat-timing`` on both
sign-off runs' netlists and parasitics) has no negative slack: setup
+0.572 ns at the slow corner and hold +0.042 ns at the fast corner, in both
modes. The worst hold path lies inside ``u_part0`` and equals the
partition's own. The top's inputs, which missed hold by 5 ps in flat-1, now
have at least 0.1 ns more.

::

  mode   corner check     WNS ns     TNS ns  worst path
  func   slow   setup      0.572      0.000  u_regen.u_chip_mem1.u_sram/A_DOUT[44] to u_sched.chip_data[44]$_DFF_PP0_/D
  func   fast   hold       0.042      0.000  u_part0/u_bank1.write_data[25]$_DFF_P_/Q to u_part0/u_bank1.u_mem.u_sram/B_DIN[25]
  shift  slow   setup      2.282      0.000  u_apb.u_regs.op_snapshot$_DFFE_PP0P_/Q to u_apb.u_core.snap_rtt[16]$_DFFE_PP0P_/D
  shift  fast   hold       0.042      0.000  u_part0/u_bank1.write_data[25]$_DFF_P_/Q to u_part0/u_bank1.u_mem.u_sram/B_DIN[25]
  flat timing PASS

Earlier runs
------------

The partition was run whole. It failed two checks: ``gatesim``, because the
testbench judged the outputs before the reset had acted in runs from an
all-ones start (and, before that, an assertion on the credit counters fired at
the first clock edge for the same reason), and ``record``, because
``runs/signoff.csv`` had no row yet. Everything else passed:

::

  PASS  drc          3 of 3 items passed, 909 s
  PASS  lvs          10 of 10 items passed, 301 s
  PASS  slack        42 of 42 items passed, 63 s
  PASS  ir           2 of 2 items passed, 255 s
  PASS  rtl          7 of 7 items passed, 300 s
  FAIL  gatesim      0 of 22 items passed, 190 s
  figures: setup_slack_ns=1.4164 hold_slack_ns=0.042172 power_mw=34.56

With both fixes in, a run of ``gatesim`` with ``--record`` passed and wrote
the partition's row of ``runs/signoff.csv``:

::

  PASS  gatesim      22 of 22 items passed, 177 s
  N/A   record       9 figures were written to runs/signoff.csv, not compared

A second whole run of the partition then passed 28 checks, gate-level runs,
mutants, DRC and LVS included, and failed only ``record``, because the
recorded row lacked the testbench and constraint figures of the partial run.
A run of those checks with ``--record`` completed the row; no whole run has
been made since.

::

  PASS  gatesim      22 of 22 items passed, 216 s
  PASS  drc          3 of 3 items passed, 982 s
  FAIL  record       10 of 11 items passed, 0 s
  SIGNOFF FAIL hpic_part (not signed off): 28 passed; failed: record

The top was run on its layout, timing, power and IR checks. ``structure``
failed on 19 unread inputs, the byte address bits of the APB bus and the
reserved bits of the decoder word, which are now listed with their reason.
``goals`` could not run because the testbench was not part of that run.

::

  FAIL  structure    5 of 6 items passed, 10 s
  PASS  routing      6 of 6 items passed, 611 s
  PASS  slack        45 of 45 items passed, 77 s
  PASS  ir           2 of 2 items passed, 152 s
  figures: setup_slack_ns=0.11119 hold_slack_ns=0.064758 power_mw=36.287

The top's DRC, LVS, gate-level runs, RTL comparison and coverage were not run.

Flat timing (run flat-1, ``make flat-timing`` on these two sign-off runs'
netlists and parasitics) gave setup +0.111 ns at the slow corner and hold
-0.005 ns at the fast corner, on ``dec_data[16]`` into the decoder store, in
both modes. The top's own run timed its worst hold at +0.065 ns, so the two
sessions differ by about 70 ps on this input path; the cause has not been
found yet.
