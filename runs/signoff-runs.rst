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

Passing runs on the closure layouts
-----------------------------------

The partition's flow now buffers every input port, the scan inputs too,
before repair (commit ``473490f``). Both levels were rebuilt with
``make final-part final-top THREADS=8``, the views regenerated (commit
``0caca88``), and each level judged whole on its own: the partition first
(part-signoff-G, ``signoff run -j 6 signoff/hpic_part.toml --record``, 21 min,
beside the top's flow), then the top alone (top-signoff-G,
``signoff run -j 12 signoff/hpic_top.toml --record``, 74 min). Both ended in
SIGNOFF PASS and wrote their rows of ``runs/signoff.csv``::

  hpic_part  SIGNOFF PASS: 30 passed; not applicable: frozen, levels, faults, record
    PASS  electrical   19 of 19 items passed, 376 s
    PASS  drc          3 of 3 items passed, 1282 s
    figures: ... synth_cells=24311 die_area_um2=1.6406e+06 cell_area_um2=5.9798e+05
             power_mw=34.135 setup_slack_ns=0.57538 hold_slack_ns=0.04041 width_to_height=1.9769
  hpic_top   SIGNOFF PASS: 31 passed; not applicable: frozen, faults, record
    PASS  lvs          12 of 12 items passed, 4058 s
    PASS  drc          3 of 3 items passed, 4078 s
            note: black boxes, not checked inside: hpic_part (passed in .../signoff/hpic_part/report.json)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=23269 die_area_um2=8.6514e+06 power_mw=174.17
             setup_slack_ns=0.33637 hold_slack_ns=0.080875 height_to_width=2.4461

Static IR drop was 0.752% at the partition and 0.083% at the top (``VDD``).
The top's power of 174.17 mW holds the four partitions' 4 x 34.13 mW; the
37.468 mW of top-signoff-F is about the top's own share (174.17 - 136.54 =
37.6 mW), read while the partition had no passing run. Why the command left
the partitions out then was not read.

**Why the top's DRC of top-signoff-F was killed.** The kernel's log holds an
out-of-memory kill of the deck's KLayout process at 43.5 GB resident. At the
top, DRC and LVS take the partition as a black box only on the strength of its
passing run on the same GDS, and in top-signoff-F there was none, so the deck
read all four partitions flat. A DRC-only run started before part-signoff-G
had finished (top-drc-G, stopped after 25 minutes) spent its time in the same
flat preparation. In top-signoff-G, with the partition passed, the
preparation still took up to 20.6 GB in the sign-off command's own process for
about a quarter of an hour before the decks started. The top is therefore
judged only after the partition has passed, and alone on this machine.

The kit's extra rules were then run once at the top on the same GDS
(top-drc-extra-G), by the ``drc`` check alone on a copy of the top's
configuration without ``extra_rules = false``, kept in the build folder, with
its own output folder. It passed in 77 minutes, beside the release run below::

  PASS  drc          3 of 3 items passed, 4596 s
          note: black boxes, not checked inside: hpic_part (passed in .../signoff/hpic_part/report.json)
          note: density was not checked

The project's own checks on these layouts, each run once in the main build
folder:

==============================  =====================================================  ======
Check                           Result                                                 Status
==============================  =====================================================  ======
``make flat-timing``            flat-G: func setup +0.336 ns (slow), hold +0.040 ns    PASS
                                (fast); shift setup +2.822 ns, hold +0.040 ns; every
                                port group positive at all four instances
``make targets-check``          insertion, channels, IR shares and utilization pass;   FAIL
                                ``clock_tree`` fails at the fast corner: register
                                skew 0.105 ns in each partition, target 0.09 ns
                                (slow 0.182 ns, target 0.20 ns)
scan shift                      partition 2 chains, top 10 chains, every flop          PASS
``make antenna-strict``         31 rules read, 0 markers                               PASS
``make bench-wrap``             155 blocks through the wrap, 317,440 values compared   PASS
``make liberty-check``          every level and corner within tolerance                PASS
``make budget-table-after``      budget-G: 279 ports, after columns filled              PASS
==============================  =====================================================  ======

The skew miss is in the partition's gated branches. At the fast corner the
latest registers of ``u_part0`` are the 157 flops behind the clock gate of the
link queue ``u_link.g_lane[1]`` entry 0 (up to 1.144 ns), and the earliest are
free-running registers of the banks (from 1.039 ns). Timed alone with the
router's own extraction, the same partition reads 0.072 ns; with the sign-off
run's SPEF it reads 0.100 ns, the difference lying mostly in the gated
branch's last inverter (``runs/part-clock.rst``). The tree builder and every
trial read the router's extraction. Hold is met (+0.040 ns in the partition's
sign-off and in flat timing at the fast corner), but the target that the
specification derives from the hold budget is missed, and it stays open.


Release 1.0
-----------

``make signoff SIGNOFF_FLAGS=--release`` was run once in a fresh clone of
commit ``e355cfc``, beside the folder of the locked limits, with an empty
build folder and an empty home (run release-1.0). It took 133 minutes 42
seconds, with the top's extra-rules run (top-drc-extra-G) beside it for the
first hour. The GDS, DEF and netlists of both levels and every committed view
came out byte for byte equal to those of part-signoff-G and top-signoff-G (GDS
SHA-256 ``4c7bc385...`` at the top, ``23984713...`` at the partition). Both
whole runs applied the release bars and compared their figures with
``runs/signoff.csv``::

  SIGNOFF PASS hpic_part: 31 passed; not applicable: frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS hpic_top: 32 passed; not applicable: frozen, faults
    PASS  lvs          12 of 12 items passed, 4405 s
    PASS  drc          3 of 3 items passed, 4427 s
    PASS  routing      6 of 6 items passed, 4802 s
    PASS  record       20 of 20 items passed, 0 s
  XCHECK PASS 32000 edges
  SCAN PASS hpic_part: 2 chains hold all 5355 scan flops
  SCAN PASS hpic_top: 10 chains hold all 26860 scan flops
  flat timing PASS
  targets_check clock_tree: FAIL, 4 findings
  antenna_strict: PASS hpic_top: no antenna marker
  BENCH PASS  (bench-wrap, 88 s)
  liberty_check: PASS: 6 of 6 views within tolerance
  make: *** [Makefile:314: signoff] Error 1

The partition's run took about 6 minutes with the machine's cores to itself,
the top's 80 minutes. The one failing check is the partition's register skew
at the fast corner (0.105 ns against 0.09 ns), described above; every other
target check passed. ``lock`` passed in both runs, since the clone lay beside
the locked limits.



The partition's tree balanced on forecast extraction
----------------------------------------------------

The partition's clock tree is now built and judged on wire estimates that
forecast the extraction rules (commit ``2fe1020``, ``runs/part-clock.rst``).
Both levels were rebuilt with ``make final-part final-top THREADS=8``
(107 s), the views regenerated (commit ``7c09f04``), and each level judged
whole on its own with the machine's cores: the partition first
(part-signoff-H, ``signoff run -j 14 signoff/hpic_part.toml --record``,
20 min), then the top (top-signoff-H, ``signoff run -j 14
signoff/hpic_top.toml --record``, 84 min). Both ended in SIGNOFF PASS and
wrote their rows of ``runs/signoff.csv`` (commits ``09da101`` and
``57b7c00``)::

  hpic_part  SIGNOFF PASS: 30 passed; not applicable: frozen, levels, faults, record
    PASS  electrical   19 of 19 items passed, 122 s
    PASS  drc          3 of 3 items passed, 1201 s
    figures: ... synth_cells=24311 die_area_um2=1.6406e+06 cell_area_um2=5.9612e+05
             power_mw=33.872 setup_slack_ns=0.94725 hold_slack_ns=0.050109 width_to_height=1.9769
  hpic_top   SIGNOFF PASS: 31 passed; not applicable: frozen, faults, record
    PASS  lvs          12 of 12 items passed, 4642 s
    PASS  drc          3 of 3 items passed, 4661 s
            note: black boxes, not checked inside: hpic_part (passed in .../signoff/hpic_part/report.json)
    figures: ... synth_cells=23347 die_area_um2=8.6514e+06 power_mw=172.41
             setup_slack_ns=0.49661 hold_slack_ns=0.058123 height_to_width=2.4461

Static IR drop was 0.606% at the partition and 0.051% at the top (``VDD``).
The top's synthesis gave 23,347 cells against 23,269 before, since it reads
the partition's new timing views. The top's preparation for DRC and LVS again
peaked at 23.5 GB, for about half an hour of the run.

The project's own checks on these layouts, each run once in the main build
folder:

==============================  =====================================================  ======
Check                           Result                                                 Status
==============================  =====================================================  ======
``make flat-timing``            flat-H: func setup +0.497 ns (slow), hold +0.050 ns    PASS
                                (fast); shift setup +2.674 ns, hold +0.050 ns; every
                                port group positive at all four instances
``make targets-check``          insertion, ``clock_tree``, channels, IR shares and     PASS
                                utilization; register skew 0.170 ns slow and
                                0.084 ns fast in each partition (targets 0.20 and
                                0.09 ns)
scan shift                      partition 2 chains, top 10 chains, every flop          PASS
``make antenna-strict``         0 markers (1,459 s)                                    PASS
``make liberty-check``          6 of 6 views within tolerance                          PASS
``make xcheck``                 32,000 edges                                           PASS
``make budget-table-after``     budget-H: 279 ports, after columns filled              PASS
``make worst-paths``            both levels, every mode, corner and class read         PASS
==============================  =====================================================  ======

``make bench-wrap`` was not run again in the main build folder, since it runs
the RTL alone and the RTL did not change. The clock tree target check now
reads::

  slow u_part0: clock enters at 1.686 ns, registers 3.146 to 3.316 ns (skew 0.170, at most 0.2),
                memories 3.088 to 3.200 ns, own insertion 1.630 ns
  fast u_part0: clock enters at 0.668 ns, registers 1.253 to 1.337 ns (skew 0.084, at most 0.09),
                memories 1.236 to 1.260 ns, own insertion 0.669 ns
  targets_check clock_tree: PASS

The partition's own insertion rose from 1.355 to 1.630 ns at the slow corner
(target 2.5 ns). The top balances its own registers to the partitions'
arrival, so its latest register moved from 2.598 to 3.528 ns, within the
5.1 ns through the hierarchy; the partitions' ``clk`` pins are reached in
1.518 to 1.700 ns (target 2.6 ns).

The kit's extra rules were run again at the top on the new GDS
(top-drc-extra-H), by the ``drc`` check alone on the same copy of the top's
configuration without ``extra_rules = false``, with its own output folder
(``signoff run -j 8 ... --only drc --out build/signoff/hpic_top_extra``). It
started as top-signoff-H ended and passed in 76 minutes::

  PASS  drc          3 of 3 items passed, 4534 s
          note: black boxes, not checked inside: hpic_part (passed in .../signoff/hpic_part/report.json)
          note: density was not checked

Release 1.1
-----------

``make signoff SIGNOFF_FLAGS=--release`` was run once in a fresh clone of
commit ``57b7c00``, beside the folder of the locked limits, with an empty
build folder and an empty home (run release-1.1). It took 128 minutes
59 seconds, with top-drc-extra-H beside it for its first 70 minutes. The GDS, DEF
and netlists of both levels came out byte for byte equal to those of
part-signoff-H and top-signoff-H (GDS SHA-256 ``e455c8ae...`` at the top,
``5f0fba4d...`` at the partition), and the ``rebuilt`` check found every
committed view equal to its rebuilt copy. Both whole runs applied the release
bars and compared their figures with ``runs/signoff.csv``::

  SIGNOFF PASS hpic_part: 31 passed; not applicable: frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS hpic_top: 32 passed; not applicable: frozen, faults
    PASS  record       20 of 20 items passed, 0 s
  XCHECK PASS 32000 edges
  SCAN PASS hpic_part: 2 chains hold all 5355 scan flops
  SCAN PASS hpic_top: 10 chains hold all 26860 scan flops
  flat timing PASS
  targets_check insertion: PASS
  targets_check clock_tree: PASS
  targets_check channels: PASS
  targets_check ir_share: PASS
  targets_check utilization: PASS
  antenna_strict: PASS hpic_top: no antenna marker
  BENCH PASS
  liberty_check: PASS: 6 of 6 views within tolerance

``make signoff`` ended with exit status 0. The two runs side by side were
watched for memory: during the release's top preparation the machine was seen
at 33 GB in use, 21.5 GB of it in that preparation and about 7 GB in the
extra-rules run with two KLayout decks. The preparation's peak was not
recorded.

Clock trees to a slew limit (I runs)
------------------------------------

Both levels were rebuilt with a 0.30 ns limit on clock paths in their SDCs,
the trees designed to it (``runs/clock-slew.rst``), the scan ports
constrained by mode, the top's reset repaired to the partition's budget
(``runs/budgets.rst``) and the partition's views written on each corner's
extraction (``runs/views.rst``). The top's ECO now keeps 0.1 ns of setup on
the extracted wires: on the new views the chip memory's read into
``u_sched.chip_data[5]`` had come out at +0.004 ns in the flow, through an
sg13g2_buf_1 at 0.81 ns of slew, and the ECO repaired it with 2 new and 5
resized cells. Each level was then judged whole:

::

  part-signoff-I0  SIGNOFF PASS hpic_part: 29 passed   setup +0.881, hold +0.055 ns, 34.19 mW
  part-signoff-I   SIGNOFF PASS hpic_part: 29 passed   the same figures, with the new testbench
                   mutants: 28 of 30 caught (93.3%), 18 of 20 in control logic (90%)
  top-signoff-I    SIGNOFF PASS hpic_top: 30 passed    setup +0.141, hold +0.040 ns, 173.77 mW
                   mutants: 29 of 30, 17 of 20; coverage 99.12% lines, 96.94% branches

part-signoff-I0 ran before the partition's new testbench checks were merged,
so that the top could be judged on a passing partition. part-signoff-I ran
beside the top's run, in a folder of its own, and recorded the same figures.
The top's run took 63 minutes at 8 jobs. ``lock`` was not applicable in these
runs, since their checkout lay beside no lock folder; the release run compares
it.

The top's worst setup path is the chip memory's read into
``u_sched.chip_data[44]`` (+0.141 ns), and its worst hold path the write data
into the same memory (+0.040 ns). The top's own sign-off reads a register
clock skew of 0.201 ns (0.152 ns in top-signoff-H). IR drop is 0.677% in the
partition and 0.056% at the top (``VDD``).

The project's checks on the same layouts, each run on its own:

======================================  ============================================================
Check                                   Result
======================================  ============================================================
flat-I (``make flat-timing``)           PASS: +0.141 / +0.040 ns, every port group positive in all
                                        four instances, at three corners in both modes (5 min)
``make targets-check``                  PASS: insertion, clock tree, channels, IR shares, utilization
clock-slew-I (``make clock-slew``)      PASS, 18 of 18 sessions (3 min)
budget-I (``make budget-table-after``)  written; ``make budget-fit`` fails at the scan outputs in
                                        functional mode (6.220 / 0.346 ns against 5.75 / 0.35 ns)
view-check-I (``make view-check``)      FAIL: 462 of 13,344 figures, up to 7.7 ps over margins of 0
                                        to 1.3 ps, and no view hold check at ``scan_in`` (18 min)
liberty-I (``make liberty-check``)      PASS, 6 of 6 views (8 min), with the partition's ``scan_in``
                                        setup waived as the top's resets are
antenna-strict-I                        PASS, 0 markers on the merged top
top-drc-extra-I (``drc`` alone, the     PASS, 862 rules, the partitions as black boxes on
kit's extra rules, own ``--out``)       part-signoff-I0 (70 minutes at 6 jobs)
scan shift, four-state run, frame       PASS
wrap, functional scan exceptions
======================================  ============================================================

Release 1.2, first run
----------------------

``make signoff SIGNOFF_FLAGS=--release`` was run once in a fresh clone of
commit ``db162fd``, beside the folder of the locked limits, with an empty build
folder and an empty home (run release-1.2), on 15 cores. A first start of the
same run from commit ``aebfe0b`` was stopped after 33 minutes, since that
commit's Liberty check lacked the waiver of the partition's ``scan_in`` setup.
The GDS, DEF and netlists of both levels came out byte for byte equal to those
of part-signoff-I and top-signoff-I (GDS SHA-256 ``20dc5438...`` at the top,
``d6e67b43...`` at the partition), and the ``rebuilt`` check found every
committed view equal to its rebuilt copy::

  SIGNOFF PASS hpic_part: 31 passed; not applicable: frozen, levels, faults
    PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hpic_top: 32 passed; not applicable: frozen, faults
    PASS  record       20 of 20 items passed, 0 s
  XCHECK PASS 32000 edges
  SCAN PASS hpic_part: 2 chains hold all 5355 scan flops
  SCAN PASS hpic_top: 10 chains hold all 26860 scan flops
  flat timing PASS
  targets_check insertion, clock_tree, channels, ir_share, utilization: PASS
  antenna_strict: PASS hpic_top: no antenna marker
  BENCH PASS
  liberty_check: PASS: 6 of 6 views within tolerance
  scan_func_check: PASS
  clock_slew: PASS, 18 of 18 sessions passed
  view_check: FAIL 462 of 13344 figures over the margin or unmatched

``make signoff`` ended with exit status 2 on the view check, whose misses are
those of view-check-I (open in the README). Its step times, from
``build/signoff_times.txt``:

==========================  =========
Step                        Time (s)
==========================  =========
both layouts                181
views                       48
sign-off of hpic_part       410
sign-off of hpic_top        4,006
four-state run, scan shift  15
flat timing                 312
target checks               3
strict antennas             1,192
frame wrap                  86
Liberty check               504
functional scan exceptions  1
clock slew                  75
view check                  645
total                       7,478
==========================  =========

top-drc-extra-I ran beside the first 39 minutes of this run.

Scan exceptions by mode and views with every scan check (J runs)
----------------------------------------------------------------

The J layouts were rebuilt with the partition's scan outputs bounded in
functional mode (``runs/budgets.rst``) and the views written without the
functional scan exceptions (``runs/views.rst``). The partition's synthesis
came out byte for byte equal, and both routed layouts changed. The flow took
2 minutes 18 seconds for both levels at 8 threads, and the views 56 seconds.
After the layouts, the testbench got the case that catches the partition's
mutant 10 (``runs/function.rst``), so each level was judged twice on the same
layout, and the second runs wrote ``runs/signoff.csv``:

::

  part-signoff-J   SIGNOFF PASS hpic_part: 29 passed   setup +0.881, hold +0.055 ns, 34.19 mW
                   mutants: 28 of 30, 17 of 20 (survivors 10, 16 / 97, 105, 106)
  top-signoff-J    SIGNOFF PASS hpic_top: 30 passed    setup +0.217, hold +0.075 ns, 173.91 mW
  part-signoff-J2  SIGNOFF PASS hpic_part: 29 passed   the same figures, with the new case
                   mutants: 29 of 30, 18 of 20 (survivors 16 / 97, 106; 105 set aside)
  top-signoff-J2   SIGNOFF PASS hpic_top: 30 passed    the same figures, with the new case
                   mutants: 29 of 30, 17 of 20 (survivors 19 / 95, 99, 105); coverage 99.12% lines,
                   96.94% branches

The partition's runs took 18 and 15 minutes at 8 jobs and the top's 63 and
69 minutes (the second beside the top's extra DRC run). The top's worst setup path is the path memory's read into
``u_sched.u_path_table.copy_data[33]`` (+0.217 ns), and its worst hold path
the walk address into the same memory (+0.074 ns in the worst-path listing). IR drop is 0.677% in the partition and
0.066% at the top (``VDD``).

The project's checks on the same layouts, each run on its own (the timing
sessions read part-signoff-J2 and top-signoff-J, whose layouts and
parasitics are those of every J run):

======================================  ============================================================
Check                                   Result
======================================  ============================================================
flat-J (``make flat-timing``)           PASS: +0.217 / +0.068 ns, every port group positive in all
                                        four instances, at three corners in both modes (5 min)
``make targets-check``                  PASS: insertion, clock tree, channels, IR shares, utilization
clock-slew-J (``make clock-slew``)      PASS, 18 of 18 sessions (3 min)
budget-J (``make budget-table-after``)  written; ``make budget-fit`` PASS, every share fits in both
                                        modes
view-check-J (``make view-check``)      PASS, 4,408 judged figures within their margins (20 min)
liberty-J (``make liberty-check``)      PASS, 6 of 6 views, no waiver at the partition (8 min)
scan-func-J (``make scan-func-check``)  PASS at the partition (``scan_in``) and at the top (every
                                        partition's ``scan_out``)
antenna-strict-J                        PASS, 0 markers on the merged top (21 min)
top-drc-extra-J (``drc`` alone, the     PASS, 862 rules, 0 markers, the partitions as black boxes on
kit's extra rules, own ``--out``)       part-signoff-J2 (70 minutes at 6 jobs)
scan shift, four-state run, frame       PASS
wrap
worst paths of the top                  read, the port paths counted from the run's reference
                                        registers (``runs/paths.rst``)
======================================  ============================================================

Release 1.2 on the J layouts
----------------------------

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
``5cb8daa``, beside the folder of the locked limits, with an empty build
folder and an empty home (run release-1.2-J), on 15 cores. The GDS, DEF and
netlists of both levels came out byte for byte equal to those of the J runs
(GDS SHA-256 ``30213b01...`` at the top, ``d67ccf2d...`` at the partition),
and the ``rebuilt`` check found every committed view equal to its rebuilt
copy::

  SIGNOFF PASS hpic_part: 31 passed; not applicable: frozen, levels, faults
    PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hpic_top: 32 passed; not applicable: frozen, faults
    PASS  record       20 of 20 items passed, 0 s
  XCHECK PASS 32000 edges
  SCAN PASS hpic_part: 2 chains hold all 5355 scan flops
  SCAN PASS hpic_top: 10 chains hold all 26860 scan flops
  flat timing PASS
  targets_check insertion, clock_tree, channels, ir_share, utilization: PASS
  antenna_strict: PASS hpic_top: no antenna marker
  BENCH PASS
  liberty_check: PASS: 6 of 6 views within tolerance
  scan_func_check: PASS (partition scan_in; every partition's scan_out at the top)
  clock_slew: PASS, 18 of 18 sessions passed
  view_check: PASS 4408 figures within the margin and 8816 shown unjudged

``make signoff`` ended with exit status 0 after 138 minutes. Its step times, from ``build/signoff_times.txt``:

==========================  =========
Step                        Time (s)
==========================  =========
both layouts                126
views                       53
sign-off of hpic_part       397
sign-off of hpic_top        4,528
four-state run, scan shift  15
flat timing                 304
target checks               3
strict antennas             1,314
frame wrap                  115
Liberty check               655
functional scan exceptions  3
clock slew                  103
view check                  659
total                       8,275
==========================  =========

top-drc-extra-J ran on the same GDS before this run, in a run of its own.

Release 1.3 with the ECO'd top
------------------------------

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
``189a077``, beside the folder of the locked limits, with an empty build
folder and an empty home (run release-1.3-b), on 15 cores. It rebuilt release
1.2's levels byte for byte (GDS SHA-256 ``30213b01...`` at the top,
``d67ccf2d...`` at the partition), built the ECO on the top's final database
to the GDS of the recorded ECO runs (``c026ca8e...``), and signed off the
partition and the ECO'd top (``signoff/hpic_top_eco.toml``); the release 1.2
top is the ECO's frozen start and was not signed off again::

  SIGNOFF PASS hpic_part: 31 passed; not applicable: frozen, levels, faults
    PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hpic_top_eco: 33 passed; not applicable: faults
    PASS  frozen       7 of 7 items passed, 432 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
  XCHECK PASS 32000 edges
  SCAN PASS hpic_part: 2 chains hold all 5355 scan flops
  SCAN PASS hpic_top: 10 chains hold all 26868 scan flops
  flat timing PASS
  targets_check insertion, clock_tree, channels, ir_share, utilization: PASS
  antenna_strict: PASS hpic_top: no antenna marker
  BENCH PASS
  liberty_check: PASS: 6 of 6 views within tolerance
  scan_func_check: PASS (partition scan_in; every partition's scan_out at the top)
  clock_slew: PASS, 18 of 18 sessions passed
  view_check: PASS 4408 figures within the margin and 8816 shown unjudged

``make signoff`` ended with exit status 0 after 114 minutes. Its step times,
from ``build/signoff_times.txt``:

==========================  =========
Step                        Time (s)
==========================  =========
layouts and the ECO         166
views                       43
sign-off of hpic_part       316
sign-off of hpic_top_eco    3,732
four-state run, scan shift  15
flat timing                 273
target checks               2
strict antennas             1,094
frame wrap                  86
Liberty check               471
functional scan exceptions  3
clock slew                  75
view check                  549
total                       6,825
==========================  =========

The first release run of 1.3 (release-1.3, commit ``c0553ee``) rebuilt the
same layouts and passed the partition, and the ECO'd top failed only
``rebuilt``, 0 of 6, in 3,797 s::

  FAIL  rebuilt      0 of 6 items passed, 1 s
          fail views/hpic_top/hpic_top.lef: differs from build/views/hpic_top/hpic_top.lef
  SIGNOFF FAIL hpic_top_eco (not signed off): 32 passed; failed: rebuilt; not applicable: faults

The committed views had been written from the ECO layout before its
registers were moved beside their clock leaves. They were written again and
committed in ``189a077``. The ECO's runs before the release (eco-signoff-1,
eco-decks-1) are in the run record "Release 1.3 ECO".

Release 1.4, an all-layer respin
--------------------------------

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
``e8572d0``, beside the folder of the locked limits, with an empty build
folder and an empty home (run release-1.4), on 15 cores, while the kit's
extra rules ran at the top in a run of their own (top-drc-extra-14). It
rebuilt both levels to the GDS of the working build (top SHA-256
``180401b7...``, partition ``c15de736...``) and signed off both, their
figures within 2% of ``runs/signoff.csv`` (``record`` 20 of 20 at each
level; the top's recorded power was top-signoff-14b's 176.30 mW, and the run
measured 177.46 mW)::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hpic_part: 31 passed; not applicable: frozen, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hpic_top: 32 passed; not applicable: frozen, faults
  XCHECK PASS 32000 edges
  SCAN PASS hpic_part: 2 chains hold all 5355 scan flops; 68 spare flops stand on none
  SCAN PASS hpic_top: 10 chains hold all 26868 scan flops; 320 spare flops stand on none
  flat timing PASS
  targets_check insertion: PASS
  targets_check clock_tree: PASS
  targets_check channels: PASS
  targets_check ir_share: PASS
  targets_check utilization: PASS
  antenna_strict: 31 rules read, 0 markers
  antenna_strict: PASS hpic_top: no antenna marker
  BENCH PASS
  liberty_check: PASS: 6 of 6 views within tolerance
  scan_func_check: PASS with scan_en low, scan_in[0], scan_in[1] reach only the scan data pins of 2 flop(s), which then load D
  scan_func_check: PASS with scan_en low, u_part0/scan_out[0], u_part0/scan_out[1], u_part1/scan_out[0], u_part1/scan_out[1], u_part2/scan_out[0], u_part2/scan_out[1], u_part3/scan_out[0], u_part3/scan_out[1] reach only 8 scan output(s) of the design, 0 scan input(s) of hpic_part, which its own run of this check covers, and the scan data pins of 0 flop(s), which then load D
  clock_slew: PASS, 18 of 18 sessions passed
  view_check: PASS 4408 figures within the margin and 8816 shown unjudged, results in build/view_check/comparison.tsv

``make signoff`` ended with exit status 0 after 129 minutes (7,745 s). Its
step times, from ``build/signoff_times.txt``, were longer than when the
machine was quiet, since the extra rules, a rehearsal of the metal change and
the integration checks of the working build ran beside it:

============================  =========
Step                          Time (s)
============================  =========
layouts                             914
views                                46
sign-off of hpic_part               346
sign-off of hpic_top              3,854
four-state run                        0
scan shift of hpic_part               2
scan shift of hpic_top               12
flat timing                         268
target checks                         2
strict antennas                   1,123
frame wrap                           83
Liberty check                       485
functional scan exceptions            2
clock slew                           74
view check                          534
total                             7,745
============================  =========

Three earlier release runs of 1.4 were stopped: at ``bd2eca2`` after a minute,
because ``runs/signoff.csv`` still held release 1.3's figures; at ``8ea8a00``
after five minutes, because the target check could not read the partition's
settings; and at ``f894866`` in the top's sign-off, because the Liberty check
had failed on the same layout in the working build (``runs/respin-1.4.rst``).

The kit's extra rules passed at the top in top-drc-extra-14: 862 rules, 0
markers, 3,894 s, on the same GDS (a scratch copy of ``signoff/hpic_top.toml``
with ``extra_rules = true``, ``signoff run -j 6 ... --only drc``), with the
partitions and the memories as black boxes and density not checked.

Release 1.5, a new run of the top
---------------------------------

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
``9e19f0e``, beside the folder of the locked limits, with an empty build
folder and an empty home (run release-1.5), on 15 cores, with nothing else
running on the machine. It rebuilt both levels to the GDS of the working
build (top SHA-256 ``32501411...``, partition ``c15de736...``, release 1.4's)
and signed off both, their figures within 2% of ``runs/signoff.csv``
(``record`` 20 of 20 at each level). The top's recorded row is
top-signoff-15b's, on the layout before the clock-driver fix; the release run
measured hold +0.075 ns against the row's +0.087 ns and 176.47 mW against
174.73 mW, both inside the record's bars::

  PASS  record       20 of 20 items passed, 0 s
  figures: ... power_mw=35.045 period_ns=8.68 setup_slack_ns=0.95127 hold_slack_ns=0.069506 ...
  SIGNOFF PASS hpic_part: 31 passed; not applicable: frozen, levels, faults
  PASS  lvs          12 of 12 items passed, 4309 s
  PASS  drc          3 of 3 items passed, 4337 s
  PASS  routing      6 of 6 items passed, 4662 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  figures: ... cell_area_um2=6.6569e+05 ... power_mw=176.47 period_ns=8.68 setup_slack_ns=0.10796 hold_slack_ns=0.075134 ...
  SIGNOFF PASS hpic_top: 32 passed; not applicable: frozen, faults
  XCHECK PASS 32000 edges
  SCAN PASS hpic_part: 2 chains hold all 5355 scan flops; 68 spare flops stand on none
  SCAN PASS hpic_top: 10 chains hold all 26862 scan flops; 320 spare flops stand on none
  flat timing PASS
  targets_check insertion: PASS
  targets_check clock_tree: PASS
  targets_check channels: PASS
  targets_check ir_share: PASS
  targets_check utilization: PASS
  antenna_strict: 31 rules read, 0 markers
  BENCH PASS
  liberty_check: PASS: 6 of 6 views within tolerance
  clock_slew: PASS, 18 of 18 sessions passed
  view_check: PASS 4408 figures within the margin and 8816 shown unjudged, results in build/view_check/comparison.tsv
  reset_crossing: PASS no reset reaches another domain's flops except through a synchronizer first stage, 4.9 s

The top's mutants caught 29 of 30 and 17 of 20 (survivors 19, 95, 98 and
103), its coverage was 99.13% of lines and 97.05% of branches, and its
bench's twelve runs took 50 s, over the command's 40 s guide. ``make
signoff`` ended with exit status 0 after 167 minutes (10,021 s):

============================  =========
Step                          Time (s)
============================  =========
layouts                             413
views                                67
sign-off of hpic_part               486
sign-off of hpic_top              4,670
four-state run                        1
scan shift of hpic_part               3
scan shift of hpic_top               15
flat timing                         393
target checks                         3
strict antennas                   2,156
frame wrap                          119
Liberty check                       738
functional scan exceptions            4
clock slew                          105
view check                          836
reset crossings                      12
total                            10,021
============================  =========

The kit's extra rules passed at the top in top-drc-extra-15: 862 rules, 0
markers, 6,092 s, on the same GDS (a scratch copy of ``signoff/hpic_top.toml``
with ``extra_rules = true``, ``signoff run -j 8 ... --only drc``, run after
the release run), with the partitions and the memories as black boxes and
density not checked.
