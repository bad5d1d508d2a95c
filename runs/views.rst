Hand-off views and the Liberty check
====================================

The views of both levels were built by ``make views THREADS=4`` (run views-1)
from a copy of the main build's final layouts, taken at 07:38 UTC on the day
of the run (the top's ``6_final.odb`` was written at 07:34). The command read
the layouts as they stood and rebuilt none of them. It took 49 s of wall time
for both levels, three corners and two modes, and a second call found every
stage up to date.

==============================  ==========  ==========  =================================
View                            hpic_part   hpic_top    Where
==============================  ==========  ==========  =================================
LEF                             18.7 MB     0.24 MB     ``views/`` and ``build/views/``
Liberty, each corner            1.0 MB      1.7 MB      ``views/`` and ``build/views/``
SDC, each mode                  0.12 MB     0.47 MB     ``views/`` and ``build/views/``
GDS, netlist, SPEF              --          --          ``build/views/`` only
==============================  ==========  ==========  =================================

The partition's LEF and its three Liberty files came out equal, line for
line below the writer's stamp line, to the views that the top was built
with. The partition's three SPEF files are identical to each other and to the
flow's ``6_final.spef``, because the platform's RC rules hold one process
corner. The top's slow SPEF equals its ``6_final.spef``, while its typ and
fast files differ from it in the sixth digit of some capacitances. The
sign-off command's ``rebuilt`` check passed 6 of 6 items at each level
(``--only rebuilt``).

Hand-off constraints
--------------------

The hand-off SDC names no file of this repository or of the sign-off command.
To see that it stands for the project's constraints, each level was timed in
OpenSTA on its views' netlist and SPEF, once with the project's constraints
(tree counted as built, sign-off helper sourced) and once with the hand-off
SDC alone (run sdc-1):

=========  =====  ======  ===============  ===============  ===============
Level      Mode   Corner  Setup, project   Setup, hand-off  Hold, both
=========  =====  ======  ===============  ===============  ===============
hpic_part  func   slow    +1.5909          +1.5909          +0.1879
hpic_part  func   fast    +2.7859          +2.7861          +0.0694
hpic_part  shift  slow    +32.9109         +32.9109         +0.1879
hpic_top   func   slow    +0.1136          +0.1136          +0.1166
hpic_top   func   fast    +3.0776          +3.0819          +0.0318
hpic_top   shift  slow    +3.4847          +3.4847          +0.1166
hpic_top   shift  fast    +6.5682          +6.5682          +0.0318
=========  =====  ======  ===============  ===============  ===============

The fast figures differ by up to 4.3 ps because the hand-off SDC takes one
reference pin for both corners (the register nearest the mean arrival at
slow and fast), while a session with the fast corner alone takes the pin
nearest the fast mean. Note that these slacks come from the flow's own
extraction and the kit's SRAM views; the sign-off command extracts its own
parasitics and reads other SRAM views, and gives the top +0.572 ns of setup
where OpenSTA gives +0.114 ns here. That difference was not investigated.

Liberty against layout
----------------------

``make liberty-check THREADS=4`` (run liberty-1) took 456 s of wall time,
about 30 s for each corner of the partition and 120 s for each corner of the
top. For every port and clock it times the routed netlist with its SPEF in
OpenSTA: the worst setup and hold margin of each input with no driver and a
zero input delay, and the latest and earliest arrival at each output with the
constraints' load. It reads each Liberty table at zero slew and at the same
load, and compares the two. Every figure found on one side must be found on
the other.

::

  liberty_check: hpic_part slow: PASS, 1102 figures compared, 0 waived, 0 outside the tolerance or unmatched
  liberty_check: hpic_part typ: PASS, 1102 figures compared, 0 waived, 0 outside the tolerance or unmatched
  liberty_check: hpic_part fast: PASS, 1102 figures compared, 0 waived, 0 outside the tolerance or unmatched
  liberty_check: hpic_top slow: PASS, 2074 figures compared, 2 waived, 0 outside the tolerance or unmatched
  liberty_check: hpic_top typ: PASS, 2074 figures compared, 2 waived, 0 outside the tolerance or unmatched
  liberty_check: hpic_top fast: PASS, 2074 figures compared, 2 waived, 0 outside the tolerance or unmatched
  liberty_check: PASS: 6 of 6 views within tolerance

=========  ======  ==================================  =====================================
Level      Corner  Most optimistic (ps)                Most pessimistic (ps)
=========  ======  ==================================  =====================================
hpic_part  slow    0.9, ``sts_sat`` early fall         4.0, ``sts_sat`` late fall
hpic_part  typ     0.7, ``ant_in_i[3]`` setup fall     2.1, ``sts_sat`` late rise
hpic_part  fast    0.4, ``ant_in_i[1]`` setup rise     1.3, ``job_credit[0]`` late fall
hpic_top   slow    1.7, ``scan_in[4]`` setup fall      39.7, ``apb_paddr[5]`` hold fall
hpic_top   typ     2.0, ``scan_out[2]`` early fall     25.2, ``apb_paddr[2]`` hold rise
hpic_top   fast    1.1, ``scan_out[2]`` early rise     16.1, ``apb_paddr[4]`` hold fall
=========  ======  ==================================  =====================================

A view may be optimistic by 3 ps plus 0.5% of the figure, and pessimistic by
40 ps plus 2%. An optimistic view hides a violation at the level that reads
it, so that side is held to the view's rounding and table steps, which never
exceeded 2.0 ps. The pessimistic side is wider because the two timers
disagree on a few complex gates. On the worst hold path of ``apb_paddr[2]``
at typ (25.2 ps pessimistic), OpenSTA gives the B2 to Y rise of an
``sg13g2_a22oi_1`` in the APB address decode 0.0718 ns, where the router's
timer, which wrote the view, gives 0.0502 ns. The slower edge then costs the
next inverter 3.0 ps and the hold check 0.6 ps. The clock path and the other
cells agree to 0.2 ps.

The first comparison, with the layout's timing taken without OCV derates,
missed every input check by about 5% of the paths while the output delays
agreed. The views fold the constraints' 5% derates into their setup and hold
checks, which the reading level cannot derate, and leave their delays
underated for the reading level to derate. The check times the inputs with
the derates and the outputs without them, and then agrees as above.

Two figures of the top are waived on every corner, and each run prints them.
``rst_n`` and ``presetn`` are bounded by ``set_max_delay
-ignore_clock_latency`` up to their synchronizers. A Liberty arc cannot hold
that exception, so the view gives the synchronizer's recovery check against
the clock pin (-2.70 ns for ``rst_n`` at slow), which is 3.0 ns looser than
the bound. The level that reads the view must carry the same exception.

Bad inputs
----------

``make liberty-check-bad`` (run liberty-bad-1, about 1 s, no layout needed)
judges an excerpt of the partition's fast view with the layout's timing of
the same two ports, recorded from run liberty-1. The excerpt passes. With the
early rising clock-to-output of ``ant_out_valid`` made 30 ps later, as a
driver counted into the arc would do, it fails on that arc alone, and a
missing layout table fails too:

::

  liberty_check: hpic_part fast: FAIL ant_out_valid early rise against clk: view 0.8781 ns, layout 0.8482 ns through u_readout.ant_out_valid$_DFF_PN0_/Q, 29.9 ps optimistic, 7.2 ps allowed
  liberty_check: FAIL cannot run: [Errno 2] No such file or directory: '.../build/liberty_bad/missing.tsv'
  liberty-check-bad: 3 passed, 0 failed

The same edit in the whole fast view, against a new timing run of the routed
partition, failed on the same line and on no other (29.5 s). The slow view
judged as the fast one failed 1,033 of its 1,102 figures. A SPEF cut to its
first half stopped the check with "drivers without parasitics".

A fast view of the partition written from the constraints with their
driving cells came out identical to the one written without them, so the
router's model does not count the drivers today. The views are still written
from a copy without them.

Not checked
-----------

* The clock pin's own arcs (minimum pulse width, minimum period and the
  clock tree's latency) are not compared. The check times ``func`` only,
  which is the mode that the views are written from.
* The LEF is not compared with the layout. The partition's is the abstract
  that the top was routed with.
* The shift mode's hand-off SDC was timed only in run sdc-1. A whole
  ``make signoff`` with the new steps was not run.
* The partition's LEF is 18.7 MB, because it keeps every shape grown by one
  unit so that the top can route between the TopMetal1 straps.

Partition views against flat timing
-----------------------------------

The top is signed off on the partition's timing views, and the port budget
table of budget-H showed the top on those views up to 0.435 ns more setup
slack than flat timing at the antenna outputs, 0.313 ns at the scan outputs,
0.190 ns at the status outputs and 0.127 ns at the credit outputs, and up to
0.052 ns more hold slack at the scan and antenna inputs. The Liberty check
passed, because it compares each view with its own level timed on the same
parasitics that the view was written on.

Two paths were followed stage by stage in OpenSTA (run view-trace-1), once
with the top as its sign-off loads it (the netlist and SPEF of top-signoff-H,
the partition's views of release 1.1, the top's constraints with the tree
built) and once in flat timing's session (both netlists and SPEFs of
part-signoff-H and top-signoff-H). The first is the worst antenna output of
budget-H at the slow corner in ``func``, ``u_part2/ant_out_q[23]`` to
``dm_ant2_q[23]``:

::

                                 view                          flat
  u_part2/clk (arrival, slew)   1.7853  0.0798  ^              1.7850  0.0792  ^  (u_part2/clkbuf_0_clk/A)
  u_part2/ant_out_q[23]         4.7229  (arc 2.9376)           4.9443  (tree 1.6907, Q 0.3722, rebuffer2449 0.5787 into 0.241 pF, wire 0.1742, output4683 0.3432)
  dm_ant2_q[23] arrival         4.8962                         5.1205
  reference pin                 12.3051 u_apb.u_core.sync_error[2]$_DFF_PP0_/CLK
                                                               12.0942 u_part0/u_lane1.g_queue[0].u_queue.g_entry[0].value[13]$_DFF_P_/CLK
  slack                         3.2488                         2.8137

The second is the scan input of ``u_part3`` at the fast corner, hold, from
``scan_in[7]``:

::

                                 view                          flat
  input delay reference         1.2526                         1.2219
  u_part3/scan_in[1]            2.3075                         2.2765  (input4643 0.0631 to link_job[5] SCD at 2.3398)
  u_part3/clk                   0.6836                         0.6840  (link_job[5] CLK at 1.3825)
  hold at the pin, from clk     0.5287  (view's check)         0.5492  (1.3825 - 0.6840 - 0.0860 - 0.0633)
  slack                         1.0451                         0.9933

Each term, with the view's optimism against flat timing in ns:

=============================================  ===================  ===================
Term                                           ``ant_out_q[23]``    ``scan_in[1]``
                                               slow, setup          fast, hold
=============================================  ===================  ===================
Clock at the partition's pin, arrival          -0.0003              +0.0004
Partition, clock pin to port or check          +0.2217              +0.0205
Top's wire and buffer at the port              +0.0029              +0.0003
Reference pin of the top's port delay          +0.2109              +0.0307
Total, as measured                             +0.4351              +0.0518
=============================================  ===================  ===================

The rest of the terms that could differ were measured as follows.

* Clock pin slew. The slew at ``u_part2/clk`` was set to 0.16, 0.50 and
  1.08 ns, on the pin in the session with views and on the first inverter
  of the partition's tree in the flat session, at the slow corner. The
  slack of ``ant_out_q[23]``, ``job_credit[0]`` and ``sts_sat`` (setup) and
  of ``scan_in[1]`` and ``ant_in_valid`` (hold) changed by the same amount
  in both sessions to within 3.5 ps, for example -0.4024 ns flat and
  -0.3999 ns on the view for ``job_credit[0]`` from the tree's own 0.08 ns
  to 1.08 ns. The views follow the pin's slew through their tables, so the
  top's rebuilt tree needs no views written for a stated slew.
* Load and wire at the pin. The top's leaf buffer sees 0.0102 pF on the
  view and 0.0101 pF flat, and the output's net 0.0114 and 0.0112 pF.
* Derates. Both sessions apply the top's 5% to the partition's delays. The
  arc of ``ant_out_q[23]`` is 2.9376 ns with them and 2.7977 ns without, a
  factor of 1.050.
* Driving cell. The views are written with ``SDC_PORT_DRIVERS=0``, so no
  arc holds one. This was not measured again here.

The partition's own term came from the parasitics. The view sessions
extracted the routed partition with the platform's rules at their nominal
capacitance and with the cut resistance that the platform's estimate script
leaves in the database, a tenth of the LEF's. The sign-off command extracts
every corner with the LEF's cut resistance and gives the capacitance a
factor of 1.12 at the slow corner and 0.88 at the fast one, and flat timing
reads those SPEF files. On the readout's output wires (``rebuffer2449``
drives 0.241 pF with a 0.77 ns slew) this was 0.222 ns. The fix has the
view sessions extract as the ECO stage does, per corner with the LEF's cut
resistance and the corner's capacitance factor (``flow/part/abstract.tcl``).
The hand-off views are written the same way (``flow/views.tcl``), and each
hand-off SPEF is now the corner's own file that its view was written on.
With the new slow view the arc of ``ant_out_q[23]`` is 3.1682 ns, 8.9 ps
slower than flat, and the hold check of ``u_part3/scan_in[1]`` at the fast
corner is 0.5492 ns, equal to flat.

The reference pin term does not come from the views. The top's port delays
are set at the register nearest the mean clock arrival. In the top's own
sign-off a partition is a block, so the mean is taken over the top's
registers: 3.4525 ns at slow and 1.3185 ns at fast. Flat timing takes it
over every register of both levels: 3.2516 and 1.2863 ns. Every path
between a partition pin and a top port carries the 0.201 ns (slow) or
0.032 ns (fast) difference. Setup at the antenna and scan outputs and hold
at the antenna and scan inputs read optimistic by that much on the views,
and the opposite checks pessimistic. This term is left open. Either flat
timing takes the top's reference over the top's own registers, as the top's
sign-off does, or the rebudget's margin for the views takes it at every
corner.

Comparison at every pin
~~~~~~~~~~~~~~~~~~~~~~~

``make view-check`` (``scripts/view_check.py``) times the top on the
partition's views and flat, in both modes at the slow, typical and fast
corners, and takes the worst setup and hold slack through every pin of every
instance. The top's netlist and SPEF are those of its sign-off run, the
partition's those of its own, and the views those in ``build/hpic_part``,
which the top's sign-off reads. A pin fails when the view's slack exceeds the
flat slack by more than its group's margin for the views. The margin is the
one that the rebudget took from the first measurement of the budget table
(budget-C2), the largest view optimism at the group's ports there, and zero
where the views were pessimistic. A pin with a path in only one session, a
missing pin of an instance, a session that did not finish and an unreadable
line fail the check. The clock pin is left out, since its slack is that of the paths that it
clocks. ``scan_mode`` and ``scan_en`` have no timed path in either mode, nor
``rst_n`` in ``shift``, as in the budget table, and each must stay without one. The flat sessions reproduced flat-H's port figures
exactly, and the sessions on the release 1.1 views reproduced budget-H's view
figures exactly (setup at slow, hold at fast, both modes).

Run view-check-0 timed the release 1.1 views, and view-check-1 the views
written on the corner's extraction, both from copies of the main build's
layouts and sign-off runs of the H layouts. The top was not rebuilt. Each
run took 23 to 25 minutes with four sessions at a time, 2 to 3 minutes for a
session on views and 9 to 10 minutes for a flat one. view-check-1 took its
flat sessions anew and got every figure of view-check-0's flat sessions
again. The table gives the largest view optimism in ns, over both modes and
every instance, at the slow, typical and fast corners, with a star where it
exceeds the group's margin.

================  =====  =======  =======================  =======================
Group             Check  Margin   view-check-0 (s/t/f)     view-check-1 (s/t/f)
================  =====  =======  =======================  =======================
antenna inputs    setup  0.000    -0.238 -0.129 -0.041     -0.204 -0.098 -0.032
antenna inputs    hold   0.048    +0.276* +0.129* +0.051*  +0.196* +0.095* +0.033
antenna outputs   setup  0.302    +0.435* +0.180 +0.056    +0.209 +0.102 +0.035
antenna outputs   hold   0.022    -0.304 -0.119 -0.017     -0.170 -0.081 -0.024
credit outputs    setup  0.112    +0.130* +0.033 -0.008    -0.002 -0.001 +0.000
credit outputs    hold   0.001    -0.097 -0.020 +0.014*    +0.013* +0.008* +0.004*
job inputs        setup  0.013    -0.042 -0.023 +0.004     +0.008 +0.004 +0.003
job inputs        hold   0.024    +0.104* +0.048* +0.031*  +0.014 +0.008 +0.004
reset inputs      setup  0.027    +0.000 -0.010 -0.012     +0.005 +0.004 +0.003
reset inputs      hold   0.025    +0.081* +0.024 -0.001    +0.004 +0.004 +0.003
setting inputs    setup  0.040    -0.048 -0.023 +0.006     +0.010 +0.005 +0.003
setting inputs    hold   0.019    +0.100* +0.028* +0.010   -0.003 -0.001 -0.001
status outputs    setup  0.188    +0.190* +0.049 -0.014    +0.021 +0.013 +0.007
status outputs    hold   0.018    -0.131 -0.030 +0.012     +0.001 +0.002 -0.000
test inputs       setup  0.000    -0.248 -0.125 -0.048     -0.202 -0.096 -0.031
test inputs       hold   0.026    +0.290* +0.136* +0.052*  +0.192* +0.093* +0.031*
test outputs      setup  0.205    +0.314* +0.146 +0.053    +0.204 +0.101 +0.033
test outputs      hold   0.001    -0.284 -0.113 -0.021     -0.178 -0.085 -0.027
================  =====  =======  =======================  =======================

::

  view_check: func_slow          antenna_outputs  setup worst +0.2089 ns at u_part3/ant_out_i[5], margin 0.3021 ns
  view_check: func_slow          test_outputs     setup worst +0.2045 ns at u_part1/scan_out[0], margin 0.2046 ns
  view_check: func_fast          test_inputs      hold  worst +0.0311 ns at u_part3/scan_in[1], margin 0.0265 ns  OVER
  view_check: func_slow          credit_outputs   hold  worst +0.0131 ns at u_part2/job_credit[1], margin 0.0009 ns  OVER
  view_check: FAIL 904 of 13344 figures over the margin or unmatched, results in build/view_check/comparison.tsv

view-check-0 failed 4,286 of 13,344 figures, view-check-1 fails 904. Every
setup figure is now within its margin, with the scan outputs at slow 0.1 ps
inside theirs. The misses left are hold at the antenna inputs (slow and
typical), at the scan inputs (every corner), which is the reference pin term
above, and at ``job_credit`` by up to 13 ps over a margin of 0.9 ps. There
the view's early clock-to-output of ``job_credit[1]`` is 14 ps slower than
flat at slow (2.2590 against 2.2449 ns), which was not traced further. The
flat hold slack at every failing pin is at least 0.1936 ns
(``u_part0/scan_in[1]``, fast). The top's own worst slack on the new views
is unchanged in these sessions (setup +0.4966 ns at slow, hold +0.0581 ns at
fast, ``func``).

``make view-check-bad`` (run view-check-bad-1, 2 minutes) reuses the func
slow sessions of ``make view-check``. The slow view with every
clock-to-output table of ``job_credit[0]`` made 0.5 ns faster added setup
misses at ``job_credit[0]`` of all four instances and at no other pin. A pin row removed from one instance, a summary without its last line, an
unreadable slack and a session whose view file is missing each stopped the
check with FAIL, and a pin whose setup paths were removed from both sessions
failed as a pin without a path::

  view-check-bad: new misses: u_part0/job_credit[0] setup:, u_part1/job_credit[0] setup:, u_part2/job_credit[0] setup:, u_part3/job_credit[0] setup:
  view_check: FAIL cannot run: .../view_check_bad/missing/view_func_slow/ports.tsv has no row for u_part2/job_valid
  view_check: FAIL cannot run: timing sessions did not finish: view func slow (1)
  view-check-bad: 7 of 7 passed

The new views passed the Liberty check, 6 of 6 (run liberty-2, the
partition's figure nearest its limit 1.0 ps optimistic against 5.8 ps
allowed, ``ant_in_sync`` hold at slow). The hand-off
constraints now take their reference pin on the corner's wires
(``u_lane2.g_queue[1].u_queue.g_entry[2].value[1]$_DFF_P_/CLK`` in the
partition's, in place of ``u_link.g_lane[2].u_queue.g_entry[1].value[5]$_DFF_P_/CLK``).

Not checked on the new views:

* The sign-off command did not time the top on them, and the top was not
  rebuilt on them. The sessions here read the kit's SRAM views, as the
  budget table's do.
* Run sdc-1 was not repeated for the new hand-off constraints.
* ``make signoff`` was not run whole with ``make view-check`` in it. The
  check is not in CI, because it needs the sign-off runs of both routed
  levels and takes about 23 minutes. Its bad inputs need the same.
* The reference pin term and the ``job_credit`` hold residue were taken up
  in view-check-2 below.

Top's port reference in flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's port budgets count from the register that its own timing picks,
the one nearest the mean clock arrival over the top's registers, so flat
timing must count from the same register. The top's SDC now takes that
register from ``SDC_PORT_REFERENCE_CLK`` and ``SDC_PORT_REFERENCE_PCLK`` when
they are set, and calls the sign-off command's ``at_mean_arrival`` as before
when they are not.
Flat timing, both sessions of the view check, the budget table's sessions on
the views and the clock slew check's flat sessions set them from the top's
sign-off run, where ``timing/MODE/CORNER/effective.sdc`` names one register
for each clock. Each session records the registers in its summary, and the
view check fails when its two sessions, or a session and the sign-off run,
disagree. The registers of top-signoff-H are listed in the integration notes
(Constraints, Port delay reference).

Unset, the SDC is read as before. The top was loaded on the views in
OpenSTA with the constraints of the previous commit and with the new ones,
and ``write_sdc`` gave byte-identical files in ``func`` at slow and fast and
in ``shift`` at slow (run sdc-anchor-1). The router, which reads the file
through the other branch of ``at_mean_arrival``, loaded the top's final
database of the flow with the slow SPEF, and its ``write_sdc`` in ``func``
was byte-identical for both files too. No stage of the flow was run again.

Two other findings came out of the change.

* OpenSTA's own session resolves other registers than the sign-off run
  (``u_apb.u_core.sync_error[2]$_DFF_PP0_/CLK`` at slow and
  ``u_regen.u_dec_store.entry_bits[3]$_DFF_PP0_/CLK`` at fast for
  ``clk``, the same ``pclk`` registers). The sign-off run's registers are
  taken in both sessions of the view check for that reason. The view
  figures at the partition pins moved by at most 1.7 ps with the change.
* The view check read the parasitics a second time after the constraints,
  because the arrival query of ``at_mean_arrival`` left reduced net models
  without the SDC's loads. With the registers given, no query runs. Reading the
  partitions' SPEF twice with nothing timed in between made the partitions'
  wires about 1.8 times as heavy (``u_part2/clkbuf_0_clk/Y`` drives
  0.0607 pF against 0.0330 pF) and the flat ``func`` slow session's worst
  setup slack -2.856 ns against +0.497 ns. The second reading is now made
  only after a query. Every flat session then gave view-check-1's worst
  slack, except setup at typical and fast in ``func`` (2.5694 against
  2.6720 ns and 2.9921 against 3.0265 ns), which moved with the reference
  because their worst paths start at top ports (``dec_data[16]`` at
  typical).

Flat timing on the H layouts with the top's registers (run flat-H-anchor,
``make flat-timing``, 5 minutes) keeps every worst slack of flat-H (setup
+0.497 ns at slow, hold +0.050 ns at fast, both modes). Every figure through
a partition pin that leads to a top port moved by the two references'
arrival difference, and no other figure moved:

===========================================  =============  ============
Partition pins, both modes, ns               Setup at slow  Hold at fast
===========================================  =============  ============
antenna and scan inputs                      -0.213         +0.031
antenna and scan outputs                     +0.213         -0.031
job, credit, setting, status and reset pins  0.000          0.000
===========================================  =============  ============

The worst flat hold slack at a partition pin is now +0.210 ns
(``u_part1/ant_out_valid``) in place of +0.194 ns (``u_part0/scan_in[1]``),
and the worst setup slack is unchanged at +1.663 ns
(``u_part3/job_phase[1]``). The target checks for insertion, clock tree,
channels and IR shares and ``scripts/integration_figures.py`` gave the same
figures as before, and the clock slew check's flat ``func`` slow session
found the known 1.084 ns at ``clkbuf_11_6_0_clk/A`` with 18 pins over.

The budget table was measured again into a copy of the table (run
budget-H-anchor). Its view sessions, given the sign-off run's registers,
reproduced the sign-off run's worst slack in all four. Because the
partition's SDC has changed since the H layouts, the run used that layout's
partition constraints (commit ``57b7c00``) and a copy of the script without
the functional ``scan_in`` hold entry, which those constraints still time.
``budget_table.py fit`` against the present constraints then gave the same
verdicts as on budget-H, ``rst_n`` hold failing alone. The top's hold share
at the scan outputs is 0.351 ns against the 0.35 ns minimum in ``func``.

=================  ======================  ================  ================
Group              Top's share (ns)        budget-H          budget-H-anchor
=================  ======================  ================  ================
antenna inputs     setup / hold            4.691 / -0.029    4.904 / +0.002
antenna outputs    setup / hold            4.458 / -0.002    4.245 / -0.033
scan inputs        setup / hold            5.899 / +0.134    6.111 / +0.165
scan outputs       setup / hold            5.666 / +0.382    5.454 / +0.351
=================  ======================  ================  ================

View check with the anchor
^^^^^^^^^^^^^^^^^^^^^^^^^^

Run view-check-2 timed the H layouts of view-check-1 on the same views
(written on the corner's extraction) with the top's registers in every
session, 18 minutes for 12 sessions at four at a time. Judged at every
corner as before, it failed 775 of 13,344 figures in place of 904. Hold at
the antenna and scan inputs, the reference term, is gone, and what is left
is a few picoseconds of view optimism where the margins are zero or about
1 ps.

================  =====  =======  =======================  =======================
Group             Check  Margin   view-check-1 (s/t/f)     view-check-2 (s/t/f)
================  =====  =======  =======================  =======================
antenna inputs    setup  0.000    -0.204 -0.098 -0.032     +0.007* +0.004  +0.002
antenna inputs    hold   0.048    +0.196* +0.095* +0.033   +0.005  +0.003  +0.002
antenna outputs   setup  0.302    +0.209 +0.102 +0.035     -0.002  +0.001  +0.001
antenna outputs   hold   0.022    -0.170 -0.081 -0.024     +0.021  +0.011  +0.006
credit outputs    setup  0.112    -0.002 -0.001 +0.000     -0.002  -0.001  +0.000
credit outputs    hold   0.001    +0.013* +0.008* +0.004*  +0.013  +0.008  +0.004*
job inputs        setup  0.013    +0.008 +0.004 +0.003     +0.008  +0.004  +0.003
job inputs        hold   0.024    +0.014 +0.008 +0.004     +0.014  +0.008  +0.004
reset inputs      setup  0.027    +0.005 +0.004 +0.003     +0.005  +0.004  +0.003
reset inputs      hold   0.025    +0.004 +0.004 +0.003     +0.004  +0.004  +0.003
setting inputs    setup  0.040    +0.010 +0.005 +0.003     +0.010  +0.005  +0.003
setting inputs    hold   0.019    -0.003 -0.001 -0.001     -0.003  -0.001  -0.001
status outputs    setup  0.188    +0.021 +0.013 +0.007     +0.021  +0.013  +0.007
status outputs    hold   0.018    +0.001 +0.002 -0.000     +0.001  +0.002  -0.000
test inputs       setup  0.000    -0.202 -0.096 -0.031     +0.009* +0.006  +0.003
test inputs       hold   0.026    +0.192* +0.093* +0.031*  +0.001  +0.001  +0.000
test outputs      setup  0.205    +0.204 +0.101 +0.033     -0.006  -0.001  -0.001
test outputs      hold   0.001    -0.178 -0.085 -0.027     +0.013  +0.007  +0.004*
================  =====  =======  =======================  =======================

Stars in the view-check-2 column mark misses at the judged corners only
(see below). The groups whose paths end at partition and top registers alone
(job, credit, setting, status, reset) kept every figure of view-check-1 to
0.1 ps in both sessions.

::

  view_check: func_slow          antenna_inputs   setup worst +0.0070 ns at u_part2/ant_in_q[17], margin 0.0000 ns  OVER
  view_check: func_slow          test_inputs      setup worst +0.0091 ns at u_part2/scan_in[0], margin 0.0000 ns  OVER
  view_check: func_fast          credit_outputs   hold  worst +0.0041 ns at u_part2/job_credit[1], margin 0.0009 ns  OVER
  view_check: func_fast          test_outputs     hold  worst +0.0039 ns at u_part2/scan_out[1], margin 0.0013 ns  OVER
  view_check: FAIL 292 of 13344 figures over the margin or unmatched, results in build/view_check/comparison.tsv

The 292 misses are 256 antenna input and 10 scan input setup figures at slow,
and 18 credit output and 8 scan output hold figures at fast, both modes.

Judged corners
^^^^^^^^^^^^^^

The margins are those that the rebudget took from budget-C2, which measured
setup at the slow corner and hold at the fast corner, the corners where the
partition's budgets and flat timing's port figures are judged. Budget-C2
holds no figure for setup at fast, hold at slow or the typical corner, so no
margin can be derived there from the measurement that the budgets rest on,
and a margin taken from the present views would only restate what it is
meant to test. The check now judges setup at slow and hold at fast, shows
the other corners with "not judged" and fails a pin without its paths at
every corner. At the unjudged corners the largest view optimism is 21 ps
(hold at slow, ``u_part2/ant_out_i[15]``), where the worst flat hold slack at
a partition pin is +0.467 ns, and 7 ps for setup at fast
(``u_part0/sts_sync``), where the worst flat setup slack is +3.701 ns.

Remaining terms
^^^^^^^^^^^^^^^

The four groups that miss were followed at slow in ``func`` (run
view-trace-2), on one path each, with the view session and the flat session
of the check.

``job_credit[1]`` hold, ``u_part2`` to ``u_sched.u_credit.credit_q[7]``
(view +13.1 ps). The clock reaches the partition's pin 1.0 ps later on the
view, the view's clock-to-output is 14.1 ps slower (2.2590 against
2.2449 ns from the pin to ``output4695/X``) and its wire to
``load_slew2475/A`` 2.1 ps faster. The partition alone, timed on its own
SPEF without derates, gives the fall at 0.081 ns of clock slew and
0.034 pF as 2.3690 ns. The view's fall table has load points at 0.0234 and
0.18 pF and none between, and the layout's delay bends between them (about
2.5 ps per fF near 0.03 pF, 3.6 ps per fF on average), so the straight line
across that step gives 2.378 ns, about 9 ps slow. In flat timing the top's
wire resistance shields part of its 0.034 pF from the partition's output
buffer, which a lumped load on the view does not, another 6 ps. With the
5% early derate that is the 14 ps. The same term shows at ``scan_out[1]``
(view clock-to-output 15.9 ps slower at 0.072 pF).

``ant_in_q[17]`` setup, ``fe_ant2_q[17]`` to
``u_part2/u_readout.input_q[17]`` (view +7.0 ps). The data reaches the pin
0.8 ps later on the view and the clock 1.0 ps later. The view's setup check
at the pin is -0.3930 ns, where flat timing's path from the pin to the
register, against its clock through the input clock gate, gives -0.3861 ns,
6.9 ps looser on the view. It was not followed into the view's tables. The
scan inputs were not traced.

A view written with a load point near the top's loads would remove most of
the output term. The writer picks its own index points, and whether it can
be given others was not looked into. The misses were listed as open until
view-check-J below.

``make view-check-bad`` now also fails a session pair whose references
differ, sessions whose reference is not the sign-off run's, a sign-off run
with two ``clk`` references and a missing one, and passes 10 of 10 (run
view-check-bad-2, 3 minutes). By hand, flat timing pointed at a sign-off run
without resolved constraints and a view session given a register that does
not exist both stopped::

  flat_timing: FAIL cannot read the top's reference registers: build/nothere/timing/func/slow_1p08V_125C/effective.sdc is missing, so the top's own reference registers in func slow are unknown
  Error: hpic_top.func.sdc, 10 SDC_PORT_REFERENCE_CLK: 0 pins match u_nothere/CLK

Not checked in view-check-2:

* Setup at fast, hold at slow and the typical corner are shown, not judged.
* The scan input setup term was not traced.
* The hand-off SDC's single register for all corners was not compared
  with the per-corner registers again.
* ``make budget-table`` was not rerun into ``runs/budget-table.csv``, which
  keeps budget-C2 and budget-H, and ``make budget-table-bad`` was not run,
  because it needs a run of the table on the present partition constraints.
* The router's reading of the unset SDC was compared in ``func`` at slow
  only, and no stage of the flow was run again to compare its stamp.
  ``make ci`` was not run.
* The clock slew check's flat sessions were run in ``func`` at slow only.

View check on the J layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

view-check-I, on the layouts of release 1.2's first run, failed 462 of 13,344
figures. Two causes were left. The views carried no hold check at
``scan_in``, so 48 figures had a path in the flat session only, and the rest
were a few picoseconds of view optimism where the margins were zero or about
1 ps: setup at the antenna and scan inputs at slow, and hold at
``job_credit`` and ``scan_out`` at fast.

The first cause is in how the views are written. They came from the
functional constraints, which bound ``scan_in`` by ``set_max_delay
-ignore_clock_latency`` and remove its hold checks, and a Liberty arc can
hold neither. The views are now written with ``SDC_SCAN_EXCEPTIONS=0``, which
leaves out the functional scan exceptions (Hyacinth-PIC integration, Scan
ports by mode), so each view carries the scan flops' clocked setup and hold
checks at ``scan_in`` and both clock-to-output arcs of ``scan_out``. The
level that reads a view applies the exceptions of its own mode, and the top
applies none. The Liberty check times the layout in the same way, and its
waiver of the partition's ``scan_in`` setup is gone.

The second cause is the views' own accuracy, which the margins did not allow
for. View-trace-2 followed the largest output term to the writer's load
points and to the lumped load on the view's output (14 ps at
``job_credit[1]``), and the input term is of the same size. The rebudget now
keeps at least 0.02 ns for the views in every group, and the view check takes
the same margins. Derived again from budget-C2 with that floor, every group
with a budget in both modes gets the budget in force, so no budget changed
(Hyacinth-PIC integration, Rebudget).

Run view-check-J timed the J layouts (part-signoff-J2 and top-signoff-J, the
views in ``build/hpic_part``) in 20 minutes with four sessions at a time. It
passed every judged figure, and every pin had its paths in both sessions:

::

  view_check: func_slow          antenna_inputs   setup worst +0.0078 ns at u_part2/ant_in_i[5], margin 0.0200 ns
  view_check: func_slow          setting_inputs   setup worst +0.0179 ns at u_part0/cfg_scale[1], margin 0.0401 ns
  view_check: func_slow          job_inputs       setup worst +0.0118 ns at u_part0/job_chips[126], margin 0.0200 ns
  view_check: func_fast          antenna_outputs  hold  worst +0.0069 ns at u_part2/ant_out_i[18], margin 0.0223 ns
  view_check: func_fast          test_outputs     hold  worst +0.0047 ns at u_part1/scan_out[0], margin 0.0200 ns
  view_check: func_fast          credit_outputs   hold  worst +0.0040 ns at u_part1/job_credit[1], margin 0.0200 ns
  view_check: func_fast          test_inputs      hold  worst -0.0015 ns at u_part1/scan_in[0], margin 0.0265 ns
  view_check: PASS 4408 figures within the margin and 8816 shown unjudged, results in build/view_check/comparison.tsv

Held to the margins without the floor, the same figures would miss 418 times:
up to 7.8 ps for setup at the antenna inputs and 4.1 ps at ``scan_in``
(margins 0), and 4.0 ps for hold at ``job_credit`` and 4.7 ps at ``scan_out``
(margins 0.9 and 1.3 ps). The largest optimism judged is 17.9 ps (setup at
``cfg_scale[1]``, margin 40.1 ps). At the corners that are not judged the
largest is 19.3 ps (hold at slow, ``u_part2/ant_out_sync``).

The scan inputs' hold is now timed on the views: at the fast corner the view
is 1.5 ps more pessimistic than flat timing at ``u_part1/scan_in[0]``. The top's
sign-off on the new views (top-signoff-J) passed with its worst slack at
+0.217 ns (setup) and +0.075 ns (hold).

Not checked in view-check-J:

* The floor is one figure for every group, taken from one traced path. The
  input term was not traced to its cause.
* The typical corner, setup at fast and hold at slow are shown, not judged.

