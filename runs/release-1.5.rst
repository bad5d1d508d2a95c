Release 1.5: three mends and a new run of both levels
=====================================================

Release 1.5 mends three defects of release 1.4 (commit ``e8572d0``) in the
top's RTL and lays both levels out again from it. The partition's RTL is
unchanged, and its layout is release 1.4's byte for byte (GDS SHA-256
``c15de736...``). The top was synthesized, placed and routed anew from the
mended RTL; no ECO or metal change was used. Each mend has a test in the
project's testbench or its own checks that fails on release 1.4's RTL or
netlist and passes on release 1.5's.

A path kept at a small L_max
----------------------------

The path list computed its alias limit, ``delay + L_max + 4 < 508``, from the
``L_max`` in force when the list was built, while the scheduler starts its
steps against the ``L_max`` in force. A list built at ``L_max`` 3 kept delays
up to 504 chips, and a later settings commit that raised ``L_max`` let those
paths' updates reach a buffer word of the next lap. The list now leaves out
every delay of 448 chips or more (508 - 4 - 56, the alias bound at the largest
``L_max``), whatever ``L_max`` is, so no order of table and settings commits
can alias. Legal delays (0 to 447 chips) are all kept.

The bench's ``alias_raise`` run (chained after ``frame``) starts at ``LEAD``
0x00000807, keeps a delay-191 path and offers a delay-495 path, which release
1.4 kept at ``L_max`` 8 (495 + 8 + 4 = 507), and raises ``L_max`` to 56 at
sample 1,540 with no table commit. It also writes the defect's ``LEAD`` of
0x00000302, which must be refused. On release 1.4's RTL it fails::

  write of 0x00000302 ... PSLVERR 0, expected 1
  read of 0x030 gave 0x00000000, expected 0x00000001
  model sample 1547 antenna 0: expected I 2 Q 6, seen I -33022 Q -5074

On release 1.5's RTL the long path is left out (``CNT_EXCLUDED`` 1,
``CNT_LIST`` 1) and every checked sample equals the model. The ``bounds`` case
gained a delay-448 path and a refused ``L_min`` of 6.

Late updates at the smallest leads
----------------------------------

A step issues its jobs over up to 51 cycles, and each update needs more
cycles to reach its bank, while samples can come 8 cycles apart. The
scheduler compared a step's lead with ``L_min`` only when the step started,
and ``LEAD`` accepted ``L_min`` from 2, so a step started at lead 3 or 4 could
land an update after the readout had read its word. The specification now
derives the smallest safe lead from the step timing, the update latency and
the sample timing (Hyacinth-PIC specification, Sizes and margins), ``LEAD``
refuses ``L_min`` below 7, and the interface bounds the sample timing: at
least 8 cycles between samples and every sample within 30 cycles of a fixed
15-cycle grid. Both inputs of the defect report (spreads of 42 and 56 cycles)
lie within that bound.

The bench's ``lead_seven`` and ``lead_eight`` runs (chained after ``workload``
and ``status``) write the defect's ``LEAD`` values 0x00000302 and 0x00000403
and an ``L_min`` of 6, which must all be refused, and then run 36 paths at
``LEAD`` 0x00000807 and 0x00000908, with user 7's single delay-0 path issuing
last in every step and the samples at the bound's widest timing (a pattern of
41 samples that spends the whole 60-cycle spread in one burst of 8-cycle gaps
and moves the burst by one sample each period, so that it meets every phase of
a step). Every sample of every antenna is compared and no step is dropped. On
release 1.4's RTL both runs fail, because the refused writes are accepted.
The bench refuses its own stimulus if a gap is under 8 cycles or the offsets
from the grid spread over 60 cycles, and ``make bench-timing-bad`` shows it
refusing a spread of 61 and a gap of 7. No existing case breaks the rule.

A probe of the readout margin (``make bench-margin``, ``tb/hpic_tb_margin.sv``,
bound into every partition outside the sign-off bench) measures, for every
word, the cycles from its last update's bank operation to the readout's. On
the widest pattern found:

==========  ========  ==========================  ============
``LEAD``    RTL       Smallest margin (cycles)    Late updates
==========  ========  ==========================  ============
0x00000908  1.5       137                         0
0x00000807  1.5       106                         0
0x00000706  1.4       76                          0
0x00000605  1.4       46                          0
0x00000504  1.4       16                          0
0x00000403  1.4       -6                          31
0x00000302  1.4       -12                         142
==========  ========  ==========================  ============

The measured margins are larger than the derivation's bounds (which give 6
as the smallest lead, with 3 cycles to spare), because the scheduler starts
most steps at ``L_max`` and the derivation takes a step at ``L_min`` with
every figure at its bound. The pattern is the worst of the twelve tried, not
a proven worst case.

Reset assertions across the clock domains
-----------------------------------------

Each reset was asserted asynchronously into the other domain's control and
data flops. The core-in-reset flag in ``pclk`` was the output of a reset
synchronizer that ``rst_n`` clears at any moment, and the register block's
ready, wait, error and read-data flops sampled it. The crossing reset cleared
the ``pclk`` half of the access handshake with the core reset, so that the
handshake's busy signal fell asynchronously into the same flops. The APB reset
cleared the table requests that the path table's state machine samples, and
the APB copies of the settings that the core's shadows load, at any moment.

Now each half of a crossing is reset by its own domain only (Hyacinth-PIC
specification, APB register block). The core reset reaches ``pclk`` as a
level through a two-flop synchronizer that neither reset clears, and the
``pclk`` halves are cleared while it reads in reset. The acknowledge and event
synchronizers on ``pclk`` have three stages, one more than that level's, so an
acknowledge that the core reset undoes is never taken before the reset. The
APB reset leaves the handshakes alone: an access that has reached the core
completes there, and the APB copies of the settings, the table word and the
operation return to their defaults only when no access holds them. The
register block starts accesses and loads those defaults on a synchronized
copy of the APB reset. The core's answer, its sent events and its snapshot
copies take no reset, and the register block reads the snapshots as their
defaults from a core reset until the next ``CMD[2]``.

A zero-delay simulation cannot show the fault, so the test is a check of the
reset crossings on the netlist (``make reset-crossing``,
``scripts/reset_crossing.py``). It traces every flop's clock to its port, its
clear and preset pins to the reset ports through logic and through the flops
of the reset synchronizers, and its data cone to its sources, and fails where
a reset of the other domain reaches a flop that is not a synchronizer's first
stage. A first stage is found by structure: one foreign signal through
buffers, inverters and gates held by static ports, and one load, the next
stage. On release 1.4's synthesized top it fails::

  reset_crossing: FAIL 4768 violations (foreign root 4768) in 13 groups, 989 sinks, 893 sources

among them ``core_alive`` and both flops of the access handshake into the
register block's ready, wait, error and read-data flops, ``pt_wr_req``,
``pt_rd_req`` and ``pt_commit_req`` into the path table's state machine, the
APB settings, operation and table word into the core's shadow and table
registers, and the snapshot registers into ``rdata``. On release 1.5's
synthesized and final netlists it passes, with five first stages taking
``rst_n``::

  reset_crossing: 5 synchronizer first stages with foreign data, 0 groups of violations
  reset_crossing: PASS no reset reaches another domain's flops except through a synchronizer first stage

``make reset-crossing-bad`` runs fifteen hand-written netlists: a clean design
passes with its three first stages found, eight planted crossings fail with
the violation expected, and a clock through logic, a clock from a data port, an unknown cell, a reset
from a data port, a loop and a positional connection end with exit status 2.
The check runs in CI on the synthesized top and in ``make signoff`` on the
final one. The sign-off command's crossing entry for the synchronized core
reset now gives the mended path as its reason.

The bench's reset runs follow the interface's new outcomes:

* ``antenna_reset``: a core reset during a stalled ``CMD[0]`` write must end it
  with PSLVERR if it began before the core's shadow load, and without an error
  if it began 80 ns or more after it. The bench cannot see the load, so it
  places it from the timing of the undisturbed commits of the run (3 ``clk``
  edges after the ``pclk`` edge that takes the setup phase, fitted from 72
  commits). The check as it stood for release 1.4 (any reset before
  ``apb_pready`` must give PSLVERR) failed on the mended RTL.
* ``apb_reset_commit``: ``presetn`` at 16 times across a stalled ``CMD[0]``
  write, with ``CTRL``, ``LEAD`` and two users' gains changed; the core must
  hold all of the old settings or all of the new ones, the new ones whenever
  the write was accepted, and the APB registers read their defaults. It fails
  on release 1.4 (the old settings kept after an accepted write).
* ``apb_reset_table``: ``presetn`` at 18 times across a ``PT_DATA_HI`` write, a
  ``PT_DATA_LO`` read and a ``CMD[2]``; each access completes once with its own
  data and no other word changes. It fails on release 1.4 (a write accepted
  before the reset lost). A bench run of it on the first mend found the
  repeated table writes during ``presetn`` described below.
* ``snapshot_void``: every snapshot reads its default with OKAY and no wait
  state during and after a core reset until a ``CMD[2]`` completes. It passes
  on release 1.4 too, where the core reset cleared the copies.

The bench's APB master now drives the bus half a nanosecond after each edge,
since under the simulator the register block saw its outputs one cycle early.

Layout and sign-off
-------------------

The partition's synthesis and layout came out byte for byte as release 1.4's.
The top was synthesized (23,447 cells), placed, clock-tree built, routed and
repaired by ``make final-top`` at 8 threads; its flow takes about 7 minutes.

Sign-off of the final layouts, against release 1.4's. Slack is in ns at the
slow corner (setup) and the fast corner (hold), in ``func``.

=========================  ============  ============  ============  ============
Figure                     Partition,    Top,          Top,          Top,
                           release-1.5   release-1.4   15b           release-1.5
=========================  ============  ============  ============  ============
Setup slack                +0.951        +0.121        +0.108        +0.108
Hold slack                 +0.070        +0.064        +0.087        +0.075
Power (mW, workload)       35.04         177.46        174.73        176.47
Cells at synthesis         24,311        23,439        23,447        23,447
Cell area (um2)            610,112       667,033       665,682       665,692
Wire length (um)           1,893,800     4,244,181     4,362,510     4,362,815
=========================  ============  ============  ============  ============

Both levels are signed off by the release run (release-1.5, ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of ``9e19f0e``, empty build folder
and home): hpic_part SIGNOFF PASS with 31 passed and hpic_top SIGNOFF PASS
with 32 passed, the top's DRC (590 rules) and LVS clean, and every project
check passed on the same layouts (``runs/signoff-runs.rst``). It rebuilt the
GDS of both levels byte for byte. Its top mutants caught 29 of 30 and 17 of
20 in control logic (survivors 19, 95, 98 and 103, not compared with the
proofs of the earlier draws one by one), and coverage was 99.13% of lines and
97.05% of branches.

The project's checks on the final layouts, from the same run:

==============================  ================================================
Check                           Result
==============================  ================================================
Flat timing, both levels        setup +0.108 ns (slow), hold +0.070 ns (fast)
Clock insertion (slow)          3.480 ns (at most 5.1), partition skew 0.133 /
                                0.088 / 0.058 ns (slow / typical / fast)
Clock slew, every clock pin     18 of 18 sessions; worst 0.187 ns in the
                                partition, 0.256 ns at the top, 0.259 ns flat
                                (slow, limit 0.30 ns)
View check                      4,408 judged figures within their margins
Liberty views                   6 of 6 within tolerance
Strict antennas, merged top     0 markers
Static IR drop, both levels     ``VDD`` 0.639%, ``VSS`` 0.614% (at most 3%)
Scan shift                      26,862 flops on 10 chains at the top, 5,355 on
                                2 in the partition, 320 spare flops on none
Four-state run                  32,000 edges, no unknown sample
Frame wrap, reset crossings     passed
==============================  ================================================

The top's measured shares of the partition's port budgets were taken again on
the release run's layouts and its flat timing (budget-share-15, ``make
budget-share``, ``runs/budget-table-1.5.csv``): every group fits in both
modes. The credit outputs' setup share is 4.536 ns against 5.40 ns (3.664 ns
on release 1.4's top), the antenna inputs' 5.325 ns against 5.55 ns, and the
antenna outputs' hold share 0.097 ns against their minimum of -0.05 ns.
``make budget-bounds`` passes on the new table, since the partition and its
own slacks are unchanged.

Earlier runs of the final layouts: the partition passed its sign-off three
times (part-signoff-15, -15b and -15c, after later source changes).
top-signoff-15b, on the layout before the clock driver fix (GDS
``522671df...``), passed every group that it ran, DRC and LVS included, but
the clock slew at the typical corner, and recorded the top's row of
``runs/signoff.csv``. top-signoff-15c, on the final top, passed every group
that ended, but its LVS stopped at the partition, whose sign-off report had
been taken before a source change, and its DRC was stopped after 85 minutes
with the machine's memory nearly full. top-lvs-15d and top-function-15 ran
LVS and the levels check, and the bench, gate-level simulation, mutants and
coverage, on the final top.

Failed and unchecked
--------------------

* The first layout of the mended top (GDS ``3ed1089e...``) passed every
  sign-off group that was run on it but the bench, whose reset test still
  held the old outcome. The register block's first mend then turned out to
  accept a transfer held on the bus during ``presetn`` again whenever the
  access before it had finished, which wrote the table repeatedly; a bench run
  of a new APB reset test showed words turning to zero. The block now starts
  accesses on a synchronized copy of the APB reset, and the top was laid out
  again (GDS ``522671df...``).
* On that layout the sign-off command's clock slew check failed at the typical
  corner: 158.36 ps against 150 ps at ``u_sched.job_weight[55]``, three of
  5,490 pins, behind ``sg13g2_buf_2`` leaf drivers on long wires (0.245 to
  0.264 ns at the slow corner, under the SDC's 0.30 ns). The top's ECO stage
  now sizes up such drivers to keep clock sinks at 0.20 ns slow; two went to
  ``sg13g2_buf_4``, and the final top passed the check (top-signoff-15c).
* The top's ECO stage leaves 7 endpoints under its own 0.1 ns setup margin on
  the flow's port bounds (worst -0.053 ns at ``u_part0``'s antenna outputs,
  whose repair was aimed at the router's estimates and lost 0.2 ns on the
  detailed wires); the sign-off command's timing of the layout meets setup.
* ``make metal-rehearsal`` fails on release 1.5's top: routing the revision
  bit's net ``_01849_`` again changed a wire of ``u_apb.u_regs.set_user[300]``,
  and the change stage's own check calls that net changed beyond the router's
  reach. A dump of both nets' wires in the final and the changed databases
  shows the Metal2 segment at x 432.38 um shortened from y 446.14 to 441.52 um
  and its Metal3 jog moved from y 446.04 to 441.42 um, inside the touched
  wires' region grown by one gcell (y from 432.82 um); the check takes the
  whole old segment, from y 421.16 um, as changed. The rehearsal passed on
  release 1.4's top (commit ``e8572d0``), and it stays outside the build and
  CI, to run at that commit.
* Running ``make`` goals that read the placed partition's views (``make
  reset-crossing``, as CI does) in the working build rebuilt the partition's
  views from its placed layout and resynthesized the top; the layout was
  rebuilt and compared byte for byte after it. ``make signoff`` now calls
  ``reset-crossing-final``, which reads the routed views.
* top-function-15's bench, mutants and coverage ran before the APB reset
  tests were merged. The merged bench passed 16 of 16 (top-bench-15e); its
  mutant and coverage figures with those tests (29 of 30, 17 of 20, 99.13% and
  97.05%) come from a run on the bench's own branch with the same RTL; the
  release run measured the same figures with the merged bench. The bench's
  twelve runs took 50 s in the release run against the sign-off command's
  40 s guide, which slows the mutant and gate-level runs.
* ``runs/signoff.csv`` keeps top-signoff-15b's row for the top, which the
  release run matched within the record's bars (hold +0.075 against +0.087
  ns, 176.47 against 174.73 mW); it was not recorded again.
* The kit's extra DRC rules passed at the top in top-drc-extra-15: 862 rules,
  0 markers, 6,092 s, on the release run's GDS (a scratch copy of
  ``signoff/hpic_top.toml`` with ``extra_rules = true``, ``signoff run -j 8
  ... --only drc``, after the release run had ended), with the partitions and
  the memories as black boxes and density not checked. The partition's
  layout passed the extra rules in part-signoff-14b.
