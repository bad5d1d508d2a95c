Scan port budgets by mode and the reset budget at the top
=========================================================

Budget-H left three port budgets of the partition uncovered by the top's
measured share. The scan inputs were 0.25 ns over their maximum
(``scan_in[1]`` at ``u_part3``, 5.899 ns against 5.65 ns) and 0.066 ns under
their minimum (``scan_in[0]`` at ``u_part0``, 0.134 ns against 0.20 ns), and
``rst_n`` at ``u_part0`` was 0.051 ns under its minimum (1.049 ns against
1.10 ns). The scan budgets were the same in both modes, so the shift mode's
40 ns period was not used.

Scan inputs in functional mode
------------------------------

In functional mode ``scan_en`` is held low by case analysis, yet the scan
inputs were still timed at 8.68 ns. The cell library's ``sg13g2_sdfrbp_1``
and ``sg13g2_sdfrbp_2`` carry their ``setup_rising`` and ``hold_rising``
checks on ``SCD`` with no ``when`` condition on ``SCE``. The only ``when``
at ``SCD`` belongs to an internal power group. The case analysis therefore
removes nothing at ``SCD``, and the path from ``scan_in`` through its input
buffer to the head flop of each chain stays a timed path. The scan outputs
are timed in both modes for a plainer reason, because the last flop's
``Q`` to ``scan_out`` does not pass through anything that ``scan_en``
controls.

The fix bounds ``scan_in`` in functional mode to one core period with
``set_max_delay -ignore_clock_latency`` and removes its hold checks, and it
keeps the clocked budget on ``scan_out``. The shift mode gets budgets of its
own (Hyacinth-PIC integration, Scan ports by mode).

With these budgets ``make budget-fit`` on budget-H's figures (run
budget-modes-H) finds both scan groups inside their budgets in both modes:

::

  test_inputs      func       -      -     5.899     0.134  none    u_part3/scan_in[1] / u_part0/scan_in[0]
  test_inputs      shift  20.00   0.10     5.899     0.134  fits    u_part3/scan_in[1] / u_part0/scan_in[0]
  test_outputs     func    5.75   0.35     5.666     0.382  fits    u_part2/scan_out[0] / u_part0/scan_out[0]
  test_outputs     shift  20.00   0.30     5.666     0.382  fits    u_part2/scan_out[0] / u_part0/scan_out[0]
  budget_table: FAIL reset_inputs func: rst_n hold

The same table held to the old budgets (5.65 and 0.20 ns for the scan inputs
in both modes) fails at ``scan_in[1]`` setup and ``scan_in[0]`` hold in both
modes, which is how the budgets stood in budget-H.

The rtl check of the sign-off command compares the layout netlist with the
RTL at ``scan_en = 0``, and the RTL does not read ``scan_in``. In
part-signoff-H it proved the next state of 4,819 of the 5,355 registers,
and the other 536 rest on 64 random runs of 20,000 cycles. The check does
not compare ``scan_out``. That is not a proof for every register, so
``make scan-func-check`` (``scripts/scan_func_check.py``) proves the
exception's premise on the layout netlist itself (run scan-func-H on the
netlist of part-signoff-H):

::

  scan_func_check: scan_in[0]: reaches the scan data pin of 1 flop(s), \u_bank2.retired_sum[31]$_DFF_P_, through 1 buffered net(s)
  scan_func_check: scan_in[1]: reaches the scan data pin of 1 flop(s), \u_link.link_job[5]$_DFF_P_, through 1 buffered net(s)
  scan_func_check: 5355 scan flops: every scan enable checked back to scan_en, 0 inverted
  scan_func_check: sg13g2_sdfrbp_1: next state '(SCE*SCD)+(SCE'*D)' does not read SCD with SCE low
  scan_func_check: PASS with scan_en low, scan_in[0], scan_in[1] reach only the scan data pins of 2 flop(s), which then load D

``make scan-func-check-bad`` rewires one flop's ``SCE`` to ``scan_mode`` and
is refused.

Reset hold share at ``u_part0``
-------------------------------

The worst removal path into ``u_part0`` from the top's core reset
synchronizer (``u_core_reset_sync.u_sync.q``) was timed on the flat inputs
of flat-G and flat-H at the fast corner, both with the present top
constraints (run rst-paths-GH). The clock latencies are the midpoints that
the budgets count from, taken from each flat run's ``latency.tsv``.

================================================  =========  =========  ==========
Figure (fast corner, ns)                          flat-G     flat-H     Change
================================================  =========  =========  ==========
Synchronizer clock pin, early arrival             1.032      1.234      +0.202
Synchronizer clock pin, midpoint latency          1.086      1.299      +0.213
``u_part0`` registers, mean midpoint latency      1.091      1.299      +0.207
Top path, ``Q`` to ``u_part0/rst_n``              1.534      0.884      -0.650
Arrival at ``u_part0/rst_n``                      2.709      2.263      -0.446
Partition path, ``rst_n`` to the register         0.187      0.182      -0.005
Capture clock at the register, late               1.139      1.355      +0.216
Removal slack                                     +1.822     +1.165     -0.657
Pin arrival less the mean arrival                 1.618      0.964      -0.654
================================================  =========  =========  ==========

Both clocks moved by the same 0.21 ns, so the drop lies entirely in the top's
own wire to the partition. After the synchronizer's output gate, the reset
ran in flat-G through 22 cells, mostly weak ones (6 ``sg13g2_buf_1``, 8
``sg13g2_buf_2``, 3 ``sg13g2_buf_4``, 30 to 178 ps each), and in flat-H
through 18, of which 16 are ``sg13g2_buf_8`` of about 46 ps each. The
top's repairs had sized the chain up, and they had no reason not to, because
the partition's view asks only for its own hold time at ``rst_n`` and leaves
a removal slack of more than 1 ns. The budget's 1.10 ns minimum is not seen
by the top's flow at all. The table's shares (1.367 ns in budget-G, 1.049 ns in
budget-H) fell by less than the pin arrival, 0.318 ns, because each also
holds the partition's own path and its worst register, and the partition
layout changed between G and H as well.

The fix bounds the path from the synchronizer's clock pin to every
``u_part*/rst_n`` pin while the top's flow repairs, the same way the inputs'
further hold margin is applied (Hyacinth-PIC integration, Reset budget at the
top). Sign-off never reads the bound.

A trial on the routed top of top-signoff-H (run top-reset-trial) read the
constraints with the bound, removed the fill and ran the router's hold repair
at both corners with a 0.1 ns margin, with no legalization or routing after
it:

========  ====================  ====================  =================
Pin       Before, min (ns)      After, min (ns)       After, max (ns)
========  ====================  ====================  =================
u_part0   1.046 (-0.224)        1.555 (+0.285)        4.184 (+0.846)
u_part1   1.180 (-0.090)        1.601 (+0.331)        4.283 (+0.747)
u_part2   1.215 (-0.055)        1.636 (+0.366)        4.354 (+0.676)
u_part3   1.261 (-0.009)        1.683 (+0.413)        4.423 (+0.607)
========  ====================  ====================  =================

The figures are the path delays from the synchronizer's clock pin, against
1.27 ns at least and 5.03 ns at most, with the slack in parentheses. The
repair padded the paths by about 0.5 ns, twice what the bound asks, and so
the slow-corner path grew by about 1.2 ns. The same repair also inserted
hold buffers elsewhere (897 in all), since the final layout was closed on a
smaller routed margin than 0.1 ns, so the trial says nothing of the cell count
that a full rebuild will add.

Still open
----------

* The top has not been rebuilt with the bound. ``make budget-fit`` fails on
  ``rst_n`` until it is, with budget-H's 1.049 ns against 1.10 ns.
* If the top's repair overshoots by the trial's 0.5 ns, the top's setup share
  at ``rst_n`` grows from 3.624 ns towards about 4.8 ns, still inside the
  5.20 ns maximum. That must be read from the next budget table.
* The partition and the top were not rebuilt on the new scan budgets. The
  sign-off command's ``sdc``, ``constrained``, ``exceptions`` and ``slack``
  checks passed on the present partition layout (run part-sdc-budget), and
  ``sdc``, ``constrained`` and ``exceptions`` on the present top
  (top-sdc-budget). The partition's ``exceptions`` figure rose from 2 to 4 and
  ``excepted_endpoints`` from 0 to 4, against the figures that
  ``runs/signoff.csv`` records for release 1.1, so the ``record`` check will
  differ until the row is refreshed from a full sign-off run.
* The top still times the partitions' scan inputs in functional mode through
  its own constraints, so flat timing keeps those paths.

Scan outputs in functional mode
-------------------------------

Budget-I left one group outside its budget: the scan outputs in functional
mode, where the top's share was 6.220 ns against the 5.75 ns maximum at
``u_part2/scan_out[1]`` and 0.346 ns against the 0.35 ns minimum at
``u_part0/scan_out[1]``. On the top's netlist each partition's ``scan_out``
runs through buffers to one of the top's scan outputs and nowhere else
(``scan_out[2k]`` and ``scan_out[2k+1]`` from ``u_part<k>``), so the share was
the top's route to its south-edge ports with their 2.0 ns budget. Those ports
carry test data in the shift only, and no register of either level captures a
partition's ``scan_out``. The functional budget therefore split a path that
the chip does not use in that mode.

The partition now bounds ``scan_out`` in functional mode as it bounds
``scan_in``: ``set_max_delay 8.68 -ignore_clock_latency`` to the port and no
hold check. The top applies no exception of its own, so its sign-off still
times the whole path to its scan outputs in both modes, on the partition's
views. ``make scan-func-check`` now also proves the premise on the top's
netlist (run scan-func-J, on the netlist of top-signoff-J):

::

  scan_func_check: u_part0/scan_out[0]: reaches 1 scan data pin(s) or scan output(s), scan_out[0], through 2 buffered net(s)
  scan_func_check: u_part2/scan_out[1]: reaches 1 scan data pin(s) or scan output(s), scan_out[5], through 7 buffered net(s)
  scan_func_check: 5440 scan flops: every scan enable checked back to scan_en, 0 inverted
  scan_func_check: PASS with scan_en low, u_part0/scan_out[0], ..., u_part3/scan_out[1] reach only 8 scan output(s) of the design, 0 scan input(s) of hpic_part, which its own run of this check covers, and the scan data pins of 0 flop(s), which then load D

A load that no scan data pin, partition scan input or scan output accounts for
fails the check. ``make scan-func-check-bad`` takes a flop's ``D`` from
``scan_out[0]`` in a copy of the netlist, and the check refuses it (the
antenna diodes on these nets are passed as loads that capture nothing). CI
runs both cases on the synthesized top.

The partition's flow reads the functional constraints, so both levels were
rebuilt (the J layouts). The partition's synthesis came out byte for byte
equal, and its routed layout changed where the flow no longer repairs for the
old functional budget at ``scan_out``. ``make budget-table-after`` on
part-signoff-J2, top-signoff-J and flat-J (run budget-J) and ``make
budget-fit`` then find every group inside its budget in both modes:

::

  credit_outputs   func    5.40  -0.10     5.397     0.028  fits    u_part3/job_credit[2] / u_part0/job_credit[0]
  reset_inputs     func    5.20   1.10     4.613     1.431  fits    u_part3/rst_n / u_part1/rst_n
  test_inputs      func       -      -         -         -  none    - / -  (scan_in bounded to one period without hold check, ...)
  test_inputs      shift  20.00   0.10     5.499     0.376  fits    u_part2/scan_in[1] / u_part0/scan_in[0]
  test_outputs     func       -      -         -         -  none    - / -  (scan_out bounded to one period without hold check, ...)
  test_outputs     shift  20.00   0.30     5.754     0.354  fits    u_part2/scan_out[1] / u_part0/scan_out[0]
  budget_table: PASS every share fits its budget in both modes

Note that the credit outputs' setup share is 3 ps inside its 5.40 ns maximum
at ``u_part3/job_credit[2]``. In budget-I the worst share of the group was
4.511 ns (``u_part2/job_credit[2]``), so the top's rebuild on the new views
added 0.886 ns there, more than the 0.75 ns that the rebudget keeps for a later
change of the top. The share is the top's route from the farthest partition to
the scheduler, and its flat slack is +2.044 ns (flat-J), so no path fails, but
the next change of the top can take it over the budget. On the J top's
netlist the route from ``u_part3/job_credit[2]`` to
``u_sched.u_credit.credit_q[11]`` runs through seven repeaters, six of them
sg13g2_buf_1 (``load_slew2520`` to ``load_slew2524`` from the slew repair and
``rebuffer6421`` and ``rebuffer6422`` from the timing repair), where the I
top had two sg13g2_inv_2 and an sg13g2_buf_2. The flat slack of this path
fell from +4.435 ns (flat-I) to +2.044 ns. The top's own timing keeps 2 ns of
slack there, so its repair has no reason to size the repeaters up, and
nothing in the top's flow holds the path to the partition's budget, as a
flow-only bound does for ``rst_n``. The scan outputs' shift hold share is 0.354 ns against the 0.30 ns
minimum.

The ECO'd top's shares
----------------------

The release 1.3 ECO gives each partition's ``cfg_enable`` a register and a
net of its own and leaves the partition unchanged, so the partition's budgets
stay as they are and only the top's shares were measured again. ``make
budget-eco`` ran on part-signoff-J2, eco-signoff-1 and flat-eco-1 (run
budget-eco-1) and wrote ``runs/budget-table-eco.csv``. Its ``after_`` columns
hold the ECO'd top, and its other measured columns repeat budget-C2. The
partition's own slack came out as in budget-J (0.881 ns of setup and 0.055 ns
of hold at its worst ports). The before and after columns of
``runs/budget-table.csv`` stay those of the rebudget (budget-C2 and budget-J).

Every group with a budget and a timed path fits in both modes. These lines of
the fit's output give the closest groups and the setting inputs:

::

  antenna_outputs  func    5.70  -0.05     4.469    -0.038  fits    u_part3/ant_out_valid / u_part3/ant_out_i[3]
  credit_outputs   func    5.40  -0.10     5.390     0.033  fits    u_part3/job_credit[2] / u_part0/job_credit[0]
  setting_inputs   func    6.20   0.20     4.159     0.376  fits    u_part3/cfg_scale[2] / u_part0/cfg_enable
  setting_inputs   shift   6.20   0.20     4.159     0.376  fits    u_part3/cfg_scale[2] / u_part0/cfg_enable
  budget_table: PASS every share fits its budget in both modes

The setting inputs' shares in budget-J and budget-eco-1 are as follows, in ns,
as the tables write them. The setup share is taken at ``u_part3`` and the hold
share at ``u_part0`` for every port in both runs, and the shift shares equal
the functional ones to within 0.1 ps.

================  =====================  =====================
Port              Setup share, J / ECO   Hold share, J / ECO
================  =====================  =====================
``cfg_enable``    4.1602 / 2.9676        0.4161 / 0.3759
``cfg_scale[0]``  3.1553 / 3.1607        0.4272 / 0.4277
``cfg_scale[1]``  3.4701 / 3.5323        0.4929 / 0.4961
``cfg_scale[2]``  4.1371 / 4.1586        0.5836 / 0.5895
``cfg_scale[3]``  4.1561 / 4.1466        0.4593 / 0.4648
Budget            6.20 at most           0.20 at least
================  =====================  =====================

The enable's setup share fell by 1.193 ns and its hold share by 0.040 ns, and
the scale bits moved by at most 0.062 ns. The group's largest setup share is
now at ``cfg_scale[2]`` and its smallest hold share is still at
``cfg_enable``.

The closest groups are the same in both modes, and in both they were the
closest in budget-J as well:

=====  ===========================================  ==========  ==========  ============
Mode   Closest group and figure                     Budget      budget-J    budget-eco-1
=====  ===========================================  ==========  ==========  ============
func   credit outputs, setup (``job_credit[2]``)    5.40 max    5.397       5.390
func   antenna outputs, hold                        -0.05 min   -0.037      -0.038
shift  credit outputs, setup (``job_credit[2]``)    5.40 max    5.397       5.390
shift  antenna outputs, hold                        -0.05 min   -0.037      -0.038
=====  ===========================================  ==========  ==========  ============

On the ECO'd top the credit outputs keep 10 ps and the antenna outputs 12 ps,
both at ``u_part3``. As in budget-J, the scan groups have no functional budget
and ``rst_n`` has no timed path in the shift, and the typical corner was not
measured.

Partition budgets in the top's flow
-----------------------------------

Release 1.4 asks for the credit outputs' setup share back within the margin
that the rebudget kept, at most 5.261 ns (budget-I's 4.511 ns plus 0.75 ns),
with every other group inside its budgets in both modes. In budget-eco-1 the
share was 5.390 ns at ``u_part3/job_credit[2]``.

Cause
~~~~~

The top's repairs time each partition pin path on the partition's views.
Through a pin they see the whole path's slack, and the partition's own side
is short, so the route from ``u_part3`` kept 2 ns of slack with seven weak
repeaters and no repair had a reason to touch it. Only ``rst_n`` had a bound
that the flow reads. The top of release 1.4, built from the present sources
with no change to its flow (top-budget-0), repeats the J layout's route: seven
repeaters, six of them sg13g2_buf_1, and a share of 5.010 ns.

The share of a port fits a target exactly when the flat slack through the
pin is at least the partition's own slack plus what the target takes off the
budget:

  ``share = budget + own - flat <= target``, that is
  ``flat >= own + (budget - target)``

The views give the flat slack through a pin to within 17 ps in every group
(the view and flat columns of budget-J, budget-eco-1 and budget-trial-0), so
the top's flow can hold the share by asking that much slack of the path.

Fix
~~~

``constraints/hpic_top.sdc`` now tightens the clocked paths through the
partition pins while the flow repairs (from the clock tree on, as for
``rst_n``). A ``set_max_delay`` of the period less ``X``, given with
``-through`` the pins and, for outputs, ``-to`` the clock, keeps the clocked
path and its clock arrivals and only moves its requirement by ``X``, so the
repair works to ``flat >= X``. ``set_min_delay Y`` does the same for hold.
Two other forms were tried on the same layout and left out. A bound that
starts or ends at the pin, as the reset's does, cuts every other path
through the pin in the repairs' timer, so the top's own clocked check there
is lost while the bound holds. A path delay to one of the top's output ports
drops the clock arrival at the port delays' reference register (2.8 ns at
the slow corner). The demodulator and scan output ports, which only the
partitions drive, therefore take their tighter figures as port delays. Each
figure is the group's largest own slack on the partition's present layout
(part-budget), plus ``budget - target``, plus 0.05 ns for the views and for
the flow's wires against extraction. ``make budget-bounds`` holds the SDC's
figures to the share table's own slack and fails on a stale one (``make
budget-bounds-bad``, both in CI).

================  =========================  ===========================
Group             Setup: own, tightened by   Hold: own, tightened by
================  =========================  ===========================
``ant_in_*``      1.631, 1.681               --
``ant_out_*``     1.795, 1.845 (port delay)  --, spread 0.18 to 0.41
job link inputs   1.419, 1.469               0.206, 0.256
``cfg_*``         1.348, 1.398               0.352, 0.402
``job_credit``    2.182, 2.371 (to 5.261)    --
``sts_*``         1.848, 1.898               --
``scan_in``       --                         0.201, 0.251 (shift)
``scan_out``      --                         0.528, 0.578 (port delay)
================  =========================  ===========================

Setup is tightened at every clocked group and costs nothing where the share
is far from its budget. Hold is tightened where a group's hold share came
within 0.1 ns of its minimum in budget-J, budget-eco-1 or a top of this
release, twice the 0.05 ns that the rebudget keeps for later changes. The
antenna outputs qualify but are left out. Their own hold slack spreads by
0.23 ns over the pins. budget-trial-1, which took one figure for each
group's hold, had 430 delay cells against budget-trial-0's 116, 305 of them
on the paths to the demodulator ports, and its ECO stage ended with 56
endpoints inside its 0.1 ns setup margin, the worst at ``dm_ant3_q[17]`` at
-0.018 ns against the antenna outputs' setup bound. The scan groups' setup
budget is the shift's 20 ns, far beyond the top's own 2.0 ns at its scan
ports, so only their hold is tightened. ``rst_n`` keeps its own bound.

Results
~~~~~~~

Both levels were rebuilt from the present sources (``make final-part
final-top``), the top once without the bounds (constraints of ``dbf904f``)
and once with them. Each top was timed by ``signoff run signoff/hpic_top.toml
--only timing`` (top-budget-0, top-budget-1), the partition by ``--only slack``
(part-budget, +0.951 ns setup and +0.070 ns hold, with the spare cells), both
flat by ``scripts/flat_timing.py`` (flat-budget-0, flat-budget-1), and the
shares by ``make budget-share`` (budget-share-0, budget-share-1), which
wrote ``runs/budget-table-1.4.csv`` from budget-share-1. ``make budget-fit``
finds every group inside its budgets in both modes in both tables. Shares in
ns at the worst instance, the same in both modes:

================  ==============  ===============  ===============  ===============  ===============
Group             Max / min       budget-eco-1     top-budget-0     top-budget-1     Instances, 1
================  ==============  ===============  ===============  ===============  ===============
``ant_in_*``      5.55 / -0.15    4.949 / 0.035    4.753 / -0.006   4.634 / -0.011   u_part0, u_part2
``ant_out_*``     5.70 / -0.05    4.469 / -0.038   4.716 / 0.021    4.710 / 0.018    u_part1, u_part1
job link inputs   6.40 / 0.10     5.763 / 0.168    5.971 / 0.174    5.170 / 0.264    u_part3, u_part0
``job_credit``    5.40 / -0.10    5.390 / 0.033    5.010 / 0.109    3.448 / 0.066    u_part3, u_part0
``cfg_*``         6.20 / 0.20     4.159 / 0.376    5.316 / 0.302    3.814 / 0.372    u_part3, u_part0
``sts_*``         5.25 / -0.15    4.781 / 0.135    4.547 / 0.097    3.192 / 0.099    u_part1, u_part1
``rst_n``         5.20 / 1.10     4.682 / 1.455    4.777 / 1.428    4.810 / 1.563    u_part3, u_part0
``scan_in``       20.00 / 0.10    5.522 / 0.377    5.603 / 0.345    5.678 / 0.391    u_part3, u_part0
``scan_out``      20.00 / 0.30    5.752 / 0.355    5.704 / 0.389    5.871 / 0.719    u_part2, u_part3
================  ==============  ===============  ===============  ===============  ===============

The scan figures are the shift's, where their budgets stand. The credit
share is 1.813 ns inside the 5.261 ns target. The smallest hold margin is the
antenna outputs' 0.068 ns, where no bound applies.

The credit route from ``u_part3/job_credit[2]`` to
``u_sched.u_credit.credit_q[11]``, as ``make credit-route`` lists it, with the
flat setup slack of that path at the slow corner:

================  ==========================================  ==========
Top               Repeaters from the pin                      Flat slack
================  ==========================================  ==========
J and ECO'd top   ``load_slew2521``, ``2524``, ``2520``,      +2.044 ns
                  ``2522`` sg13g2_buf_1, ``load_slew2523``    (flat-J)
                  sg13g2_buf_2, ``rebuffer6421``, ``6422``
                  sg13g2_buf_1
top-budget-0      four sg13g2_buf_1, one sg13g2_buf_2, two    +2.611 ns
                  sg13g2_buf_1 (seven)
top-budget-1      ``rebuffer8528`` to ``8531`` sg13g2_inv_2,  +4.130 ns
                  ``rebuffer6294`` sg13g2_buf_2 (five)
================  ==========================================  ==========

::

  partition_route: u_part3/job_credit[2]: 7 repeaters (6 sg13g2_buf_1, 1 sg13g2_buf_2), 1 antenna diodes, 1 end(s)
  partition_route: u_part3/job_credit[2]: 5 repeaters (1 sg13g2_buf_2, 4 sg13g2_inv_2), 1 antenna diodes, 1 end(s)

The top's timing still closes. Slack in ns from the sign-off runs (slow
corner setup, fast corner hold) and the flow's own reports:

=====================================  ================  ================
Figure                                 top-budget-0      top-budget-1
=====================================  ================  ================
Setup, func                            +0.084            +0.321
Hold, func                             +0.084            +0.077
Setup, shift                           +1.934            +2.350
Hold, shift                            +0.084            +0.077
Flow's final stage, setup / hold       +0.217 / +0.264   +0.558 / +0.241
Flow's routed stage, fast hold         +0.094            +0.042
ECO stage changes                      8 added, 14       5 added, 9
                                       resized           resized
Cells, cell area (um2)                 34,359, 629,194   33,960, 629,698
Delay cells                            187               177
=====================================  ================  ================

The worst setup path moved from the chip memory's read into
``u_sched.chip_data[42]`` to the path memory's read into
``u_sched.job_weight[1]``. The worst hold path moved from
``u_sched.chip_rd_mem`` to ``u_regen.stage3_data[42]``, both into a chip
memory, 7 ps lower. Flat timing of both levels passed in both runs (setup
+0.084 and +0.321 ns, hold +0.070 ns in both).

Sign-off reads none of the bounds. On the final layout the views built with
the constraints of ``dbf904f`` and with the present ones (``make views-build``
twice) are equal byte for byte, LEF, Liberty, netlist and both modes' SDC.
The flow's ``6_final.sdc`` is the same in both runs, and the sign-off runs'
resolved constraints differ only in the reference registers of the port
delays, which follow the layout. Both runs count 10 exceptions and 3,872
excepted endpoints.

Trials
~~~~~~

The scheme was settled on earlier sources, the ones before the revision
register (``dbf904f``) and the ones before the spare cells. Each trial is a
full rebuild of the top, with the partition of part-signoff-J2 on the first
sources:

=================  ==========================================  =========  =========  ==========
Run                Bounds                                      Credit     Job setup  Setup (ns)
=================  ==========================================  =========  =========  ==========
budget-trial-0     none                                        4.453      5.580      +0.616
budget-trial-1     setup and hold at every group               --         --         +0.175 (1)
budget-trial-2     as now, without the settings' hold          3.446      5.240      +0.111
budget-trial-3     budget-trial-2 without the job link setup   3.538      6.263      +0.604
budget-trial-4     none, revision register in                  5.245      5.494      +0.507
budget-trial-5     as now, without the settings' hold          3.077      5.219      +0.194
budget-trial-6     as now, figures of part-signoff-J2          3.506      5.325      +0.134
=================  ==========================================  =========  =========  ==========

(1) The flow's final stage. budget-trial-1 was not timed by sign-off.

budget-trial-4 to budget-trial-6 carry the revision register but not yet the
spare cells. Commits ``1b1ec8b`` and ``475bc26`` name budget-trial-4 and
budget-trial-6 top-budget-0 and top-budget-1, names that now belong to the
runs on the spare-cell layouts.

budget-trial-3 shows that the job link needs its setup bound: without it the
share came to 0.137 ns under its budget. The setup slack of the top moved by
up to 0.5 ns between these builds, in either direction, on the memory read
paths, as any change of the repairs moves it. budget-trial-5's settings
inputs kept 0.062 ns of hold above their minimum, which brought their hold
bound in.

On the ECO'd top's own database (``make budget-trial``, run budget-trial-eco,
with the bounds of part-signoff-J2), the path through
``u_part3/job_credit[2]`` had +1.994 ns against the constraints as sign-off
reads them and -0.307 ns against the bounds. The ECO stage's setup repair sized two of its
sg13g2_buf_1 up to sg13g2_buf_2 and reached +0.203 ns, with no routing after
it, so that figure is the repair's own estimate.

With the bounds, the top first stopped at routing, where the spare-cell check
found six spare flops reset through a delay cell. Hold repair for the
``rst_n`` bound had turned a buffer of the core reset tree into
sg13g2_dlygate4sd3_1, and the check traced a reset only through buffers and
inverters. It now traces through delay cells as well, in the flow and in the
floorplan check, and both pass on the final layout, as do their bad layouts.

Still open
~~~~~~~~~~

* The antenna outputs' hold share is not bounded. It keeps 0.068 ns above
  its minimum in top-budget-1 and kept 0.012 ns in budget-eco-1.
* Each group takes its largest own slack, so pins with less own slack are
  held tighter than their budget needs, by up to 0.54 ns at the job link's
  setup. Bounds by pin were not tried.
* The bounds apply from the clock tree on. The placement stage's repair does
  not read them.
* The top was timed by the sign-off command's timing checks only. Its whole
  sign-off, DRC and LVS, the typical corner, the view and clock slew checks
  and the committed views were not run or refreshed on these layouts, so
  ``views/hpic_top`` still holds the ECO'd top's views.
