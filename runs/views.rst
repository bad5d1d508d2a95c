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
