ECO stage after routing
=======================

Each level has an ECO stage between routing and the final views. It reads
``5_route.odb``, times the routed wires at the slow and the fast corner,
repairs what misses by sizing and buffering, and writes ``5_eco.odb``, which
the final stage reads. ``make eco-part`` and ``make eco-top`` run it, and every
target that builds the final views runs it too. When nothing misses, the stage
changes nothing and fails if its DEF differs from the routed one.

Each run leaves a record in the level's ``reports/eco.txt``, with the same
lines in ``logs/5_eco.log`` (prefixed ``eco:``). A repairing run also lists
every changed cell in ``reports/eco_cells.txt`` and the router's markers in
``reports/eco_drc.rpt``. The stage's timing reports are ``eco_before_*.rpt``
and ``eco_*.rpt``.

How a miss is found
-------------------

The stage extracts the routed wires with the platform's RC rules and writes
one SPEF for each repair corner, with the capacitance scaled as the sign-off
command's corner parasitics carry it (slow 1.12, fast 0.88). The cuts take
the technology LEF's resistance for the extraction. The platform's estimate
script leaves a tenth of it in the database, and the stage puts that value
back afterwards, so that the saved database is unchanged.

An endpoint misses when its slack is under the ECO margin at either corner.
A pin over its slew, capacitance or fanout limit is a miss too.

=========================  ============  =========  ==================================================
Setting                    Partition     Top        Use
=========================  ============  =========  ==================================================
``eco_setup_margin``       0.05 ns       0.0 ns     setup slack that every endpoint must keep
``eco_hold_margin``        0.02 ns       -0.001 ns  hold slack that every endpoint must keep
``eco_route_passes``       3             3          router calls allowed to clear the new wires
``capacitance_scale``      1.12, 0.88    same       slow and fast capacitance against nominal
``port_hold_margin``       none          0.1 ns     further hold margin on the top's clocked inputs
=========================  ============  =========  ==================================================

The top times its inputs with ``port_hold_margin`` through
``SDC_PORT_HOLD_MARGIN``, as its routing stage intends to. Its final stage
then reports against the constraints as sign-off reads them.

On the current layouts the stage reads setup more pessimistically than
sign-off and hold within a few picoseconds at the fast corner. The figures
below are in ns, in ``func``, and the sign-off column is that of runs
part-signoff-3 and top-signoff-2.

=================  ==========  =========  ===================================
Slack              ECO stage   Sign-off   Note
=================  ==========  =========  ===================================
partition setup    +1.282      +1.416     slow corner
partition hold     +0.041      +0.042     fast corner
top setup          +0.467      +0.572     slow corner
top hold           +0.079      +0.075     fast corner, no further input margin
top hold           +0.152      +0.269     slow corner
=================  ==========  =========  ===================================

The partition's worst setup path (``u_bank0.forward_newer`` to
``u_bank0.retired_sum[31]``) arrives 0.145 ns later in the stage than in
sign-off, because the router's extraction gives about 3% more capacitance in
total than the sign-off command's (278 pF against 270 pF nominal). With the
sign-off command's own SPEF files read into the same session, the slacks
agree to 1 ps (+1.417 and +0.041 ns).

At the top, the port budgets count from the register nearest the mean clock
arrival, and the router's session picks another register than sign-off does.
Output hold at the slow corner therefore reads lower in the stage, by
0.45 ns on ``dm_ant1_q[19]`` (+0.072 ns against +0.521 ns when the
constraints are read on extracted wires). The stage reads the constraints before the
extraction, as the final stage does, which brings the worst slow hold to
+0.152 ns. This only makes the stage stricter than sign-off.

Runs on the current layouts
---------------------------

The stage was run on the routed layouts of both levels, which are those of
the sign-off runs part-signoff-3 and top-signoff-2, with the command below.
Because ``flow/common.tcl`` changed, it rebuilt both levels from the
floorplan on, in 109 s::

  make final-top final-part THREADS=4

=================  ====================  ====================
                   eco-part-1            eco-top-1
=================  ====================  ====================
misses             0                     0
cells changed      0                     0
nets rerouted      0                     0
worst setup        +1.282 ns (slow)      +0.467 ns (slow)
worst hold         +0.041 ns (fast)      +0.025 ns (fast)
DEF after          equal to the input    equal to the input
stage wall time    3 s                   8 s
=================  ====================  ====================

::

  misses before: setup slow 0, hold slow 0, setup fast 0, hold fast 0, slew 0, capacitance 0, fanout 0
  nothing missed: the layout equals the input's

The top's hold figure includes the 0.1 ns further margin on its inputs. The
final stage read ``5_eco.odb`` at both levels and wrote a database that is
byte for byte the one it wrote from ``5_route.odb``, so the GDS was not made
again. At the top the final DEF, netlist, database and GDS were compared
with those of the signed-off build and are equal. At the partition, the
final database and GDS that the flow made before the stage existed were
equal to the signed-off ones, so they are too.

Runs with planted misses
------------------------

To show a repair, the stage was run once at each level on a scratch copy,
with a tightened constraint that was not committed. The final stage and the
GDS were then built from each repaired database, against the flow's own
constraints.

* eco-part-plant: the partition's clock uncertainty raised from 0.26 to
  1.71 ns for setup and from 0.05 to 0.11 ns for hold, by a scratch SDC that
  sources the functional one.
* eco-top-plant: ``port_hold_margin`` raised from 0.1 to 0.2 ns, by a
  scratch settings file that sources the top's.

=========================  =====================  =====================
                           eco-part-plant         eco-top-plant
=========================  =====================  =====================
misses before              4 setup, 9 hold        21 hold
worst before (planted)     -0.168 setup, -0.019   -0.075 hold
                           hold
cells added                818                    191
cells resized              24                     108
cells moved                0                      2
cells reconnected          770                    105
nets rerouted              1,656                  538
router markers             0 (one router call)    0 (one router call)
misses after               3 setup                0
worst after (planted)      +0.026 setup, +0.035   +0.050 hold
                           hold
final stage, slow corner   +1.438 setup,          +0.571 setup,
                           +0.218 hold            +0.297 hold
final DRC and antennas     0 and 0                0 and 0
GDS                        written                written
ECO wall time              5.8 s                  23.2 s
=========================  =====================  =====================

Slacks are in ns. Cells that the repair neither resized nor moved kept their
places exactly: in the DEF, only 3 cells of the partition and 11 of the top
stand elsewhere, and each of them was resized or moved by the repair. The
partition's three ends left under the setup margin meet setup, with
+0.026 ns against the planted 1.71 ns of uncertainty.

The sign-off command's ``slack``, ``electrical``, ``antenna`` and ``routing``
checks passed on the repaired top (``signoff run -j 4 signoff/hpic_top.toml
-D top=<scratch folder> --only slack,electrical,routing,antenna``, 10
minutes, on a layout equal in DEF and GDS to the one in the table).
Setup is +0.571 ns at the slow corner, 1 ps under the figure before the
repair, and hold at the fast corner rose from +0.075 to +0.088 ns:

::

  PASS  antenna      1 of 1 items passed, 22 s
  PASS  electrical   19 of 19 items passed, 202 s
  PASS  slack        45 of 45 items passed, 203 s
  PASS  routing      6 of 6 items passed, 599 s
  figures: wire_length_um=3.6197e+06 period_ns=8.68 setup_slack_ns=0.5709 hold_slack_ns=0.088299

The hold repair pads many more ends than miss. Nine misses in the partition
took 818 buffers and 21 at the top took 190, because the router's hold
repair keeps slack in hand at ends that meet the margin as well. Two more
scratch runs of the partition show the cost, with only the hold uncertainty
raised, to 0.09 ns (5 misses at the fast corner):

=====================================  =========  =======  ========  ==========
Hold repair                            Added      Resized  Rerouted  Hold after
=====================================  =========  =======  ========  ==========
as in the stage                        814        21       1,604     +0.042 ns
with the tool's option for misses      0          2        4         +0.034 ns
=====================================  =========  =======  ========  ==========

The layout scripts keep to OpenROAD's commands and options, so the stage
does not use that option. Passing it belongs in the tool layer.

Findings
--------

**The top's further input hold margin was zero in the flow.** The top's
constraints set their own ``port_hold_margin`` to zero when they are read,
and every stage reads them at its start, so the value of 0.1 ns in the
settings was gone by the time the clock tree and routing stages set
``SDC_PORT_HOLD_MARGIN`` from it. Those stages therefore repaired the inputs
with no further margin, although the top's routing record says otherwise.
The ECO stage reads the settings again before it sets the margin. With the
margin in force the worst input hold at the fast corner is +0.025 ns, above
the ECO margin, so the stage changed nothing. Flat timing (run flat-2) and
sign-off meet hold on these layouts, so the margin was not needed there. The
clash of names is still in the clock tree and routing stages of the top,
which this stage does not change.

**Rerouting more than the changed nets does not converge at the top.** The
first version of the stage routed every net of a cell that the repair had
reconnected, and not only the nets that changed. In the top plant the
changed cells touched 1,760 nets, 290 of them with TopMetal1 wire in the
central corridor over the partitions, and the incremental global route took
1,611 nets. The router left 3,643
markers after one call, and with three calls 2,868, 5,334 and 5,248, all
but 29 of them on TopMetal1 over the partitions. The stage stopped:

::

  route: pass 1 left 2868 markers
  route: pass 2 left 5334 markers
  route: pass 3 left 5248 markers

The stage now routes again only the nets that a reconnected cell changed,
and every net of an added, resized or moved cell. The same repair then
routed 538 nets, and one router call left no marker. A second version, which
held the nets over the partitions dont_touch during the repair, gave the
same DEF and GDS and was dropped. A broader scratch run at the top, with the
hold uncertainty raised from 0.05 to 0.12 ns, found 16 misses, added 446
buffers, resized 165 cells, routed 1,046 nets (54 of them with TopMetal1
wire) and left no marker after one call, in 18 s.

**Failure checks.** Each check of the stage was seen to fail once on a bad
input: a run whose input DEF was replaced by the clock tree's stopped with
"nothing missed, but the layout differs", the marker count read 13 from an
earlier router report with 13 markers, and it stopped on a report it could
not read and on a missing one. The stop on markers left after the router's
calls is the one shown above.

Runs on the closure layouts
---------------------------

The top's margins were lowered to zero for the closure layouts (commit
``ccf3f31``). With any hold margin the repair also padded the ends that meet
hold narrowly, 60 buffers on 75 ends, and their new wires over the partitions
left 1,019 router markers. With zero setup margin and a hold margin just under
zero, it repairs only what misses. The runs and plants above were made with
the margins of 0.05 and 0.02 ns.

=================  ====================  ====================  ====================
                   eco-top-F             eco-part-G            eco-top-G
=================  ====================  ====================  ====================
layouts            commit ``ccf3f31``    commit ``473490f``    commit ``473490f``
misses             1 setup               0                     0
worst before       -0.311 ns setup       --                    --
cells changed      10                    0                     0
nets rerouted      19                    0                     0
router markers     0                     --                    --
worst setup after  +0.023 ns (slow)      +0.470 ns (slow)      +0.201 ns (slow)
worst hold after   +0.053 ns (fast)      +0.049 ns (fast)      +0.083 ns (fast)
=================  ====================  ====================  ====================

Runs eco-part-G and eco-top-G are the stages of ``make final-part
final-top THREADS=8`` on the layouts with buffered scan inputs, which the
sign-off runs part-signoff-G and top-signoff-G judged. Both logged
``nothing missed: the layout equals the input's``. The top's hold figure
includes the 0.1 ns further margin on its inputs.

What was not run
----------------

* The stage times ``func`` only, at the slow and fast corners. The ``shift``
  mode and the typical corner are left to sign-off.
* The sign-off command was not run on the partition's planted repair, whose
  configuration names the flow's own build folder. Its final stage reported
  no router marker and no antenna violation.
* No partition views were written from a repaired partition, and the top was
  not built on one.
* The equivalence of a repaired netlist was not proved. A repair adds
  buffers and resizes cells only, and sign-off's ``equiv`` and ``rtl`` checks
  judge every final netlist.
