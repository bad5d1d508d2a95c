Sign-off runs on the routed layouts
===================================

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
