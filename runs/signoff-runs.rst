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
10,000 cells does. The top's run took 65 minutes, most of it in power, IR,
DRC and LVS.

The extra rules were then run once at the top (top-drc-extra), by the
sign-off command's ``drc`` check alone on a copy of the top's configuration
without ``extra_rules = false``, kept in the build folder. They passed, in
74 minutes:

::

  PASS  drc          3 of 3 items passed, 4442 s
          note: black boxes, not checked inside: hpic_part (passed in .../signoff/hpic_part/report.json)
          note: density was not checked

The testbench changed while the top's run was going: a status run was added
after the top's bench check had passed but before its gate-level and mutant
checks ran, so those two checks may have run the new testbench. The run from
a clean checkout below settles this.

Whole run from a clean checkout
-------------------------------

``make signoff`` was run once in a fresh clone of commit ``1d6f720``, which
holds the status run and both recorded rows, with an empty build folder
(run release-1). It rebuilt both levels to GDS, and the GDS, DEF, netlist and
views of both levels came out byte for byte equal to those of the runs
above. Both whole sign-off runs then compared their figures with
``runs/signoff.csv`` and passed, and so did the project's own checks. It
took 100 minutes on this machine, most of it in the two sign-off runs.

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hpic_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS hpic_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  XCHECK PASS 32000 edges
  SCAN PASS hpic_part: 2 chains hold all 5355 scan flops
  SCAN PASS hpic_top: 10 chains hold all 26860 scan flops
  flat timing PASS
  targets_check insertion: PASS
  targets_check channels: PASS

The clone lay outside the folder that holds the locked limits, so ``lock``
was not applicable there; it passed in the runs above. The strict antenna
check joined ``make signoff`` after this run and was run on its own on the
same GDS (``make antenna-strict``: 31 rules read, 0 markers).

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

Antennas across the partitions' edges
-------------------------------------

The sign-off command reads the partition as a black box at the top, so no
deck of either level sees a net that crosses a partition's edge whole. The top's flow puts a diode
beside each partition input and each gate that a partition drives (1,116 in
T7). The merged top GDS of T7, partitions included, is also run through a
stricter copy of the kit's antenna deck, which counts no diode that only a
higher metal reaches (``make antenna-strict``, ``scripts/antenna_strict.py``;
the copy is made at run time in the build folder from the kit's deck, by
three edits that must each match once). The first such run, by the same
three edits as a ``sed`` command, took 24 minutes and reported no marker in
any of its 31 rule categories. The check fails on a bad input
(``make antenna-strict-bad``, in CI): an inverter whose input carries 130 um2
of Metal1 and no diode gives markers on every metal, the same inverter with a
2 um wire passes, and a missing layout fails.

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


Whole runs on the closure layouts
---------------------------------

Runs part-signoff-F and top-signoff-F (``signoff run -j 6 signoff/hpic_part.toml
--record`` and ``signoff run -j 8 signoff/hpic_top.toml --record``, side by
side) judged the layouts of commit ``29f3bba``: the partition's grid without
Metal4 straps, its tree with 320 um repeater spacing, the rebudgeted port
constraints and the ECO stage at both levels. Neither ended in SIGNOFF PASS::

  hpic_part  SIGNOFF FAIL: 29 passed; failed: electrical
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]
    setup_slack_ns=0.3539 hold_slack_ns=0.046576 power_mw=34.623 width_to_height=1.9769
  hpic_top   SIGNOFF FAIL: 28 passed; failed: drc, lvs, levels
    drc   error run: klayout exited with -9 ... Read in polygons from layers (6,275 s)
    lvs   error inside/hpic_part: nothing shows that this macro is clean
    setup_slack_ns=0.048174 hold_slack_ns=0.049984 power_mw=37.468 height_to_width=2.4461

The partition's scan inputs lost their port buffers: the rebudget raised the
test inputs' minimum delay from -0.40 to +0.20 ns, so hold repair no longer
buffered them, and nothing else puts a cell on an input port. The top's DRC
deck was killed while the partition's run used the other cores; its LVS and
levels checks need a passing partition run on the same GDS. The recorded
figures in ``runs/signoff.csv`` come from these runs. Not run on these
layouts: flat timing, the target checks, scan shift, the strict antenna check,
the Liberty check and the top's extra DRC rules.
