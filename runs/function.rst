Testbench and mutants
=====================

The sign-off command's ``lock``, ``design`` and ``bench`` checks pass at both
levels. The workload run gives these figures (sign-off report of ``hpic_top``):

::

  PASS  bench        15 of 15 items passed, 33 s
  figures: bench_latency_cycles=2 bench_updates_per_chip=84 bench_credit_rtt_cycles=5 bench_lead_min_chips=48

The first mutant run failed before any mutant was drawn, because the
unmutated design as the mutant tool reads it failed the APB reset run: a table
word read back as zero after an APB reset in the middle of a table write. The
path table takes a host write's address and data until it answers, but the
crossing reset them when the APB reset arrived in between, so the table wrote
zeros. The address and data registers now load only at the start of an access
and carry no reset.

The second run caught 25 of 30 mutants over all modules (85% needed) and 15
of 20 in control logic. Two survivors got better tests: a slot-start flag at
index 256 on antenna 3 (a resync check that ignored an index bit) and a late
decoder word before the core reset (a counter that the reset did not clear).
The third run passed both bars, with three survivors over all modules and five
in control logic:

::

  PASS  mutants      2 of 2 items passed, 453 s

A later run (top-function-2, ``signoff run signoff/hpic_top.toml --only
design,bench,mutants,coverage``) added the ``status`` run, the twelfth and
the most the sign-off command takes. It checks the slot-start error counts
byte by byte (45, 300, 96 and 7 flags on the four antennas, read through the
snapshot and saturating at 255), the list counts before and after the
snapshot that follows a table swap, and, after a core reset with every
credit returned, 36 paths in a lead window of 8 to 12 chips with no step
dropped and a probe round trip of 5 cycles. It catches three more mutants:

::

  PASS  mutants      2 of 2 items passed
  90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
  16,all,caught,test=status,rtl/hpic_credit.sv:94: u_sched.u_credit.count is never reset
  92,control,caught,test=status,rtl/hpic_core_regs.sv:251: u_apb.u_core.count_sync[13] stuck at 0
  100,control,caught,test=status,rtl/hpic_core_regs.sv:282: u_apb.u_core.snapshot_take inverted ...

The credit check catches its mutant from the sign-off command's all-zeros
and all-ones starts, but not from a random start.

That run left six survivors. None of them changed a result that the
specification stated, so no honest check of them could be written then.

Step timing and the survivors (top-function-3)
----------------------------------------------

Four of the six survivors changed only performance or a choice that the
specification left open: the order in which the scheduler fetches windows,
the share of a bank between lanes, the lane that a probe measures and the
rotation of jobs over the lanes. The specification now settles each of them
as the RTL does it (Hyacinth-PIC specification, Step timing, and Bank arbiter
and reconstruction buffer), and the model counts a step's busy cycles from
those rules (``StepTiming``). A step of 36 paths takes 51 cycles in any split,
and none takes longer. The arbiter gives every output a place within three
cycles, so a lane is never held back and the lanes set the pace of a full
step.

The status run's full load and the workload run now check ``PERF_BUSY``
against the model's table of issue cycles (``tests/cases/steps/``). In runs of
the sign-off command's mutated design, built with the new testbench and with
one mutant switched on at a time, the busy counts were:

=================================  ======================  ===================
Design                             status run, full load   workload window
=================================  ======================  ===================
RTL (model: 51 cycles a step)      10,506 (206 steps)      19,586
window-fill order mutant           10,918                  19,586
arbiter wrap mutant in u_part1     10,711                  19,970
=================================  ======================  ===================

Both now fail the status run. The rerun of the sign-off command on the final
testbench (``signoff run signoff/hpic_top.toml --only
design,bench,mutants,coverage``, 256 s) gave:

::

  PASS  mutants      2 of 2 items passed, 255 s
  96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
  4,all,caught,test=status,rtl/hpic_sched.sv:264: 'user_count[u] > most' stuck at 1 ...
  10,all,caught,test=status,rtl/hpic_bank_arbiter.sv:72: bit 0 of the value after 'candidate = ...' stuck at 0 ...

==========================  =====================  =====================
Figure                      top-function-2         top-function-3
==========================  =====================  =====================
Mutants over all modules    27 of 30 (bar 26)      29 of 30
Mutants in control logic    17 of 20 (bar 14)      17 of 20
Lines covered               99.1%                  99.1%
Branches covered            96.9%                  96.9%
==========================  =====================  =====================

The 12 runs took 12.6 s of simulation together (``rtl_simulation_s``, limit
40 s for all runs). The partition's run (``signoff run signoff/hpic_part.toml
--only design,bench,coverage``, 45 s, part-function-1) passed its 12 runs with
100% of lines and branches. The sign-off command's ``gatesim`` check of the
top, on the synthesized and final netlists of the signed-off layouts, passed
its 24 items in 72 s with the new testbench.

The path table's walk survivor is equal to the RTL (walk-proof-1). The
equivalence checker found no pairing of registers within its 462 s search,
because the mutant's walk counter differs in bit 10 in reachable states. A model checker's
property-directed engine had no answer after 16 minutes and was stopped.
``make mutant-walk-proof`` proves a miter of the path table and its mutant by
k-induction (depth 4, z3), with invariants that tie the walk to the state and
allow only bit 10 to differ, in 2 s. The path table's own assertion (no weight
read during the copy or the clear) is taken as an assumption there, because
the scheduler guarantees it. ``make mutant-walk-proof-bad`` runs the same proof
on a mutant whose clear also skips every other word, and it fails at step 2.
The sign-off command still lists the mutant as a survivor, since it counts only
its own proofs.

Three survivors stay, because no port shows them:

==========================================  ================================================================
Survivor                                    Why no port shows it, and what was tried
==========================================  ================================================================
inverted clock on one queue entry's gate    the entry is written half a cycle early, and the lane's
(``u_part3``, lane 0, bank 0, entry 2)      reservation never lets it be read in that half cycle, so every
                                            output is the same in a zero-delay simulation; all 12 runs pass
probe pointer that never advances           a probe is sent only while the scheduler is idle and its credit
                                            is back 5 cycles later, before a step's first job in its
                                            seventh cycle, and every lane has the same 6-cycle loop; the
                                            probe therefore never moves a job and ``RTT`` reads 5 on any
                                            lane; workload and status runs, with ``RTT`` checked on every
                                            partition
one bit of the credit lane rotation         the changed choice acts only when the lane after the last one
                                            used has no credit and a later lane has one; jobs go round the
                                            lanes in order and no lane is held back, so credits come back
                                            in the order of their jobs and the case does not arise: the
                                            model with the change gave the same issue cycles for 3,000
                                            random lists from each start lane; workload and status runs
                                            with the busy check
==========================================  ================================================================

Coverage, all runs together: 99.1% of lines and 96.9% of branches (bars
90%). It runs in CI.

Radio frame wrap (bench-wrap-1)
-------------------------------

Until now the wrap from block 149 to block 0 ran only in the model, because a
frame does not fit the testbench's 40 s. The ``wrap`` case runs 155 blocks
(79,360 samples, 1.19 million cycles) from the first frame sync, with a second
frame sync on the expected sample at the wrap. Its eight users have
frame-start blocks 146, 148, 149, 0, 1, 2, 60 and 120, so codes reload just
before the wrap, at it and in the three blocks after it, while others run
through it. Seventeen paths with delays up to 440 chips carry updates across
the wrap. Every sample of every antenna is compared with the model, and the
counters are read at blocks 148 and 154. ``make bench-wrap`` builds the
testbench with the simulator and runs ``+test=wrap``; ``make signoff`` runs it
after its other own checks, and it fails when the run does not end in BENCH
PASS.

::

  make bench-wrap THREADS=4                                    71 s (96 s beside the sign-off runs)
  case wrap: 79360 samples, 1417 events
  summary: 317440 sample comparisons, 168 register checks, 388 APB transfers, 1248 decoder words, 0 errors
  BENCH PASS

``make bench-wrap-bad`` (bench-wrap-bad-1) copies the case with the expected I
of antenna 2 at sample 77,412 (block 151) raised by one and requires the run to
fail on that sample:

::

  make bench-wrap-bad THREADS=4                                65 s
  BENCH FAIL:        model sample 77412 antenna 2: expected I 2 (0x000002) Q 5 (0x000005), seen I 1 (0x000001) Q 5 (0x000005) (test wrap, cycle 1164180)
  BENCH FAIL: test wrap, 1 errors
  bench-wrap-bad: the planted sample was found

To see that the case can tell the fault of review finding R1, the model was
run once with codes that reload only at the first frame-start block and never
at a frame. Its outputs then differ from the expected samples in 9,460
compared values, all after the wrap, from sample 76,993 on. That variant was a
change to a copy of the model for this measurement and is not kept.

The wrap run is not part of the sign-off command's testbench, so the mutant
check and the coverage figures above do not include it, and it did not run on
netlists.

The top's survivors at the ports (top-function-4)
-------------------------------------------------

The top's draw in top-signoff-H leaves four survivors, and the path table's
walk survivor among them is proved equal to the RTL above. The other three
change nothing that a port of ``hpic_top`` shows. The sign-off command's
testbench must not reach inside ``dut``, so a check at the partitions' job
ports or at a queue entry cannot be written there, and every lane has the
same probe loop, so ``RTT`` cannot tell the lanes apart. The two credit
survivors are now proved equal to the RTL at the scheduler's outputs, under
the assumptions listed below. For the clock gate, the lanes' queues are proved
never to be written at a valid head, and the rest of its case was read from
the RTL. No testbench check was added, because none can see them.

====================================  ===============================================  ===========================================
Survivor                              Why no port shows it                             What covers it now
====================================  ===============================================  ===========================================
99, probe pointer that never          every probe measures lane 0 instead of lanes     ``make mutant-credit-proof`` (``pointer``),
advances (``hpic_credit.sv:84``)      0, 1 and 2 in turn, and every lane has the        k-induction, depth 6, 20 s
                                      same 5-cycle loop. A probe takes one of the
                                      two credits of a full lane while the
                                      scheduler is idle, and the credit is back
                                      before the seventh busy cycle of the next step
105, second lane choice reads         the change acts only when the lane after the     ``make mutant-credit-proof`` (``choice``),
``lane_open[2]`` or 0                 last one used (1 or 2) has no credit and the      k-induction, depth 6, 30 s
(``hpic_credit.sv:64``)               lane after that has one. Jobs go round the
                                      lanes and take 4 cycles each, so credits come
                                      back in issue order and the case never arises
19, inverted clock on the gate of     the entry loads the same word at the falling     ``make mutant-queue-proof``, k-induction,
entry 2 of lane 0's bank 0 queue in   edge of its write cycle instead of the next       depth 4, 1 s, and the reading of the
``u_part3`` (``hpic_clock_gate.sv``)  rising edge, and a lane never writes the head     arbiter and bank given below
                                      entry of a queue that holds an entry
====================================  ===============================================  ===========================================

For the lane choice, the mutated netlist selects ``lane_open`` with the upper
select bit stuck at 1 in the second candidate ``(last_lane + 2) % 3``, and
the fourth, padded entry reads 0. That candidate therefore reads
``lane_open[2]`` when it is 0 or 2 and 0 when it is 1. With the last lane 0 it
is lane 2 and reads the right flag. With the last lane 1 or 2 it passes over an
open lane and the job goes to the last lane again or waits. Reaching that
needs credits to come back out of order. Every partition takes its jobs in the
same cycles, because the job bus is broadcast, the antennas present their
samples together and a lane is never held back by its bank space
(Hyacinth-PIC specification, Bank arbiter and reconstruction buffer, proved
by ``make mutant-room-proof``), so no stimulus at the ports makes one
partition's lanes run late or out of turn.

The credit proof is a miter of ``hpic_credit`` and a copy with the survivor,
which ``tb/formal/credit_mutant.py`` writes from the RTL. Each copy drives
its own model of the partitions (``tb/formal/credit_partition.sv``), which
follows the specification (Credits and jobs between the scheduler and a
partition): the link register, a two-entry queue per lane, a take when the
lane is idle or in the last of its four cycles, and the credit register. The
miter requires in every cycle equal issues, the same lane for every job and
equal ``sts_rtt``. These are its assumptions:

* all four partitions return their credits in the same cycles, and a lane's
  bank space is never short when its job is due (proved below);
* no job issues before the seventh busy cycle of a step (Hyacinth-PIC
  specification, Step timing);
* the partitions end their clear together, at any time after the core reset.

The proofs need invariants for the induction: credits are conserved per lane,
a probe is alone on its lane and back before a job can issue, both copies
agree before the first probe, and, for the lane choice, the lane used last
holds the most job credits and at most one more than the next lane in turn.
A property-directed engine (``abc pdr``) on the probe pointer's miter without
these invariants gave no answer in 10 minutes and was stopped.

``make mutant-room-proof`` proves the bank space on the three lanes and the
bank arbiter of a partition, with the clock gates as enables: a lane whose job
is due always takes it. It assumes what the scheduler and the ports give. Jobs
start on even samples, no job arrives during the clear, and the readout asks
for one word per sample, and word 0 too after a resync, never during the clear
and at least 8 cycles apart. The induction (depth 10, z3, 100 s) needs the
reservation count and the specification's bound of three cycles on a head's
wait. An arbiter with fixed lane priority, and a clear shortened to four words
so that a short search reaches the traffic, fails it at step 15 (``make
mutant-room-proof-bad``, 3.5 minutes).

For the clock gate, the gate's latch opens while ``clk`` is high and its
output rises at the falling edge, so the entry takes ``push_data``, which comes
from registers that change only at the rising edge, half a cycle early. Every
reader samples at a rising edge, so the only difference is the entry's new
value at the rising edge that ends its write cycle. ``make
mutant-queue-proof`` proves for every bank queue of a lane that a write never
meets the head of a queue that holds an entry, with the clock gates turned
into enables (``tb/formal/gate_enable.py``) and the pops limited to valid
heads. The invariant is the lane's reservation count: the entries in the
queue plus the outputs for that bank still in the lane. At that edge the head
is therefore invalid. The arbiter then loads it only into ``op_data`` and
``op_address`` of a cycle without a lane grant for the bank, and the bank uses
them only in a valid lane operation, so the new value reaches only the
memory's pins while both its enables are low and pipeline registers that no
valid operation reads. This last step was read from the RTL and not proved. A
testbench assertion on the gate's clock phase would have to reach inside
``dut``, and the specification states no timing for a queue entry.

The bad changes each fail:

::

  make mutant-credit-proof-bad
  SBY [credit_proof_bad_choice] summary:   failed assertion ... credit_miter.sv:137 step 8
  SBY [credit_proof_bad_pointer] summary:   failed assertion ... credit_miter.sv:138 step 2054
  make mutant-queue-proof-bad
  SBY [queue_proof_bad] summary:   failed assertion ... queue_check.sv:67 step 14
  mutant-queue-proof-bad: the proof refuted the bad change
  make mutant-room-proof-bad
  SBY [room_proof_bad] summary:   failed assertion ... room_check.sv:74 step 15

``choice-bad`` puts the same stuck bit in the first candidate. ``pointer-bad``
is the probe pointer's survivor with lane 1's probe credit returned a cycle
late by the model, so that the second probe reads 6 in the RTL and 5 in the
mutant. It needs two probes, over 2,000 cycles, and took 11 minutes.
The queue's bad change is a lane that checks the space of three banks only.

The sign-off command still counts the three as survivors, since it counts only
its own proofs. Its run on this testbench (top-function-4, ``signoff run
signoff/hpic_top.toml --only design,bench,coverage,mutants``) gave:

::

  PASS  bench        16 of 16 items passed, 109 s
  PASS  coverage     3 of 3 items passed, 109 s
  PASS  mutants      2 of 2 items passed, 634 s
  96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

==========================  =====================  =====================
Figure                      top-signoff-H          top-function-4
==========================  =====================  =====================
Mutants over all modules    29 of 30               29 of 30
Mutants in control logic    17 of 20               17 of 20
Survivors proved equal      1 (walk)               4 (walk, 99, 105, 19)
Lines covered               99.1%                  99.1%
Branches covered            96.9%                  96.9%
==========================  =====================  =====================

The 12 runs took 14.0 s of simulation (``rtl_simulation_s``). The partition's
run (part-function-2, ``signoff run signoff/hpic_part.toml --only
design,bench``) passed its 15 items in 33 s.

Left open: the credit proof runs on a model of the partitions' link, queues
and lane takes written from the specification, not on ``hpic_part_link``
itself, and the equal timing of the four partitions rests on the broadcast job
bus and the aligned antennas, not on a proof over the partition. The arbiter
and bank step of the clock gate's case is read, not proved. None of these
proofs runs in CI.

Partition mutants (part-function-2, part-function-3)
----------------------------------------------------

The partition's own draw in part-signoff-H caught 27 of 30 mutants over all
modules and 16 of 20 in control logic, and left seven survivors. Each one was
run on the sign-off command's mutated netlist of that run, with the mutant
switched on alone, through all 12 runs of the testbench. All seven passed
every run.

The arbiter survivors only delay an output. They withhold a grant from one
lane of one bank until another lane's output for that bank arrives, and every
update still lands while jobs keep coming. Two checks now see them:

* The status run ends with a second full load (36 paths, lead window 8 to 12
  chips) after a core reset, with a fixed table of delays whose mix of even and
  odd positions orders the lanes' outputs at the banks differently from the
  first. Under the bank 0 mutant a lane is held back and the steps are longer
  than the model's step timing.
* The swap run goes on with a new model case (``drain``). Seven paths of one
  user are in force until the slot start at block 10, where a committed empty
  table takes over. No job follows the swap, so an output that a bank never
  grants is missing from its buffer word, and the samples after the swap
  differ from the model. The delays' parities are chosen so that, in the last
  step, bank 2 gets its last output from the lane that it served just before.

The two registers without their reset in the link and in bank 0 change no
output. ``make mutant-reset-proof`` (reset-proof-1) proves each module against a copy without
that reset, in a miter that starts both from zeros and a reset (as the sign-off
command's own proofs do) and compares every output in every cycle. The bank
miter holds ``op_valid`` low during the reset, as the arbiter's register does,
and its memory is a black box whose read data is shared by both copies, which
the assertions on the write pins make sound. The bank proof is a k-induction
(depth 6, z3) in under a second, and the link proof, whose queues sit behind
clock gates, is a property-directed proof in 176 s. ``make
mutant-reset-proof-bad`` runs the bank proof on a register that keeps its value
through a reset, and it fails at step 4. The sign-off command still counts both
as survivors.

=====================================  ===================================  ==========================================
Survivor                               Why no run saw it                    Now
=====================================  ===================================  ==========================================
10, ``u_arbiter``: bank 3 withholds    jobs go round the lanes in order,    caught: ``test=swap``, restart_drain case
the grant from the lane two after the  so the next lane's output always     (part-function-5), after none of 16 random
last one served while the next lane    follows and releases it within a     and 28 chosen drain tables lost an update
is empty                               few cycles
16, ``u_link.link_lane`` not reset     read only with the job or probe      proved equal (``make mutant-reset-proof``)
                                       valid, which are reset, and loaded
                                       in the same cycle as they are
29, ``u_arbiter``: bank 0 looks at     a lane is skipped only until the     caught: ``test=status``, second full load
the wrong lane at distance 2           lane after it is served              (also by 2 of 9 seeds of the first)
90, ``u_arbiter``: bank 2 never        the lane waits only until another    caught: ``test=swap``, drain case
grants the lane that it served last    lane's output arrives
97, ``u_arbiter``: lanes granted       a lane holds an output during the    survives: no port input reaches it, and it
during the clear                       clear only after a job sent without  is not proved
                                       a credit, and no credit is granted
                                       until the clear is done
105, ``u_lane1.step`` not reset        read only while the lane is busy,    survives: equal by the same reasoning, but
                                       and the take that sets busy also     the proof was undecided (see below)
                                       loads the step with 0
106, ``u_bank0.access_valid`` not      held low through a reset that spans  proved equal (``make mutant-reset-proof``)
reset                                  a clock edge, since ``op_valid`` is
                                       then low; a reset shorter than a
                                       clock period would show it
=====================================  ===================================  ==========================================

The lane proof was tried with the same miter and the four clock gates of the
lane. The k-induction failed on unreachable states of the gates' latches and
of the gated registers, and two property-directed runs had no answer after 15
and 25 minutes (the second had proved 42 of its outputs), so it is not kept. The sign-off command set mutant 105 aside in
part-function-2 (drawing mutant 112 in its place, which was caught) and kept it
as a survivor in part-function-3, so its verdict moves between runs.

Both runs were ``signoff run signoff/hpic_part.toml --only
design,bench,coverage,mutants -j 4``: part-function-2 with the second full load
alone, part-function-3 with the drain case as well.

::

  PASS  mutants      2 of 2 items passed, 352 s
  29,all,caught,test=status,rtl/hpic_bank_arbiter.sv:72: bit 0 of a constant inverted in 'candidate - (LANE_W + 1)'(LANES)' ...
  90,control,caught,test=swap,rtl/hpic_bank_arbiter.sv:74: bit 2 of 'valid_slot[candidate[LANE_W-1:0]]' stuck at 0 ...

==========================  ======================  ======================  ======================
Figure                      part-signoff-H          part-function-2         part-function-3
==========================  ======================  ======================  ======================
Mutants over all modules    27 of 30                28 of 30                28 of 30
Mutants in control logic    16 of 20                17 of 20                17 of 20
Survivors                   10, 16, 29, 90, 97,     10, 16, 90, 97, 106     10, 16, 97, 105, 106
                            105, 106
Lines and branches covered  100%, 100%              100%, 100%              100%, 100%
Simulation of the 12 runs   23.8 s                  13.6 s                  20.3 s
==========================  ======================  ======================  ======================

The swap run now takes 4.3 s and the status run 1.3 s. The top's testbench
passed its runs with the new checks (``signoff run signoff/hpic_top.toml
--only design,bench``, 16 of 16 items, 20.8 s of simulation). Neither the
top's mutant draw nor the ``gatesim`` check was rerun.

The drain case catches mutant 90 only because the last step before the swap
orders the outputs so. That order follows from the lane that takes the first
job of the step, which in turn follows from the number of steps since the
alignment, so a change to the scheduler's lane order or to the slot length can
move it. The second full load's table came from a random draw of the status
run (seed 8) and is now fixed.

Both draws in the whole runs of the I layouts
---------------------------------------------

The whole sign-off runs of the rebuilt layouts ran the new checks at both
levels. part-signoff-I caught 28 of 30 over all modules and 18 of 20 in
control logic (bars 85% and 70%). Its survivors were 10 and 16 over all
modules and 97 and 106 in control logic, and the command set 105 and 109 aside
by its own rule and drew others in their place, so 105 was not judged there.
16 and 106 are proved equal to the RTL by ``make mutant-reset-proof``, which
the command does not count. top-signoff-I caught 29 of 30 and 17 of 20, with
the same four survivors as before (19, 95, 99 and 105), and its gate-level runs
passed with the new testbench. Coverage stayed at 100% of lines and branches
in the partition and 99.12% and 96.94% at the top.

The last survivors by proof (survivor-proof-1)
----------------------------------------------

Three of the four survivors that no port showed are now proved equal to the
RTL, and the fourth, 10, is not equal. Every proof has a make target and a bad
change that must fail, and each run below took the time given on this
machine.

===========================================  ===========  ====================================  ==========
Survivor                                     Outcome      Proof or trace                        Time
===========================================  ===========  ====================================  ==========
105, ``u_lane1.step`` not reset              equal        ``make mutant-lane-proof``,           2 s
                                                          k-induction, depth 2, z3
97, ``u_arbiter``: bank 1 grants lane        equal        ``make mutant-arbiter-proof``,        3 s
``last + 1`` during the clear                             k-induction, depth 1, z3
19 (top), inverted clock on entry 2 of       equal        ``make mutant-queue-proof``,          4 s in all
lane 0's bank 0 queue in ``u_part3``                      ``gate-enable-proof``,
                                                          ``mutant-entry-proof``
10, ``u_arbiter``: bank 3 withholds the      not equal    trace below, a cleaned sample         4 min
grant from lane ``last + 2``                              differs
===========================================  ===========  ====================================  ==========

The bad changes each fail: a take that keeps the old step (``make
mutant-lane-proof-bad``, step 2), a lane grant over the readout's request in
the same place with a four-word clear (``make mutant-arbiter-proof-bad``, step
14, 26 s with the task below), an inverted clock pin against the plain enable (``make
gate-enable-proof-bad``, step 1), and for 19 a queue head that differs while
valid (step 1) and a clear that takes the lane's address (step 3, both ``make
mutant-entry-proof-bad``).

Clock gates as enables
~~~~~~~~~~~~~~~~~~~~~~

The lane, arbiter, queue and room proofs turn every clock gate into an enable
(``tb/formal/gate_enable.py``). ``make gate-enable-proof`` now proves that
this is sound in zero-delay simulation: in the cell model, with the enable and
the data from registers on ``clk``, a register on the gated clock equals one
loaded under the enable at every step of a free clock (k-induction, depth 8).
Every gate enable and gated input of the partition is a function of such
registers. With the cell's clock pin inverted, the same proof shows that the
register takes its value at the falling edge of the write cycle, the value
that the enable loads at the next rising edge, and agrees with it while the
clock is high (task ``early``).

Lane step (105)
~~~~~~~~~~~~~~~

The miter compares the lane with a copy whose step register has no reset and
keeps loading through a reset. Earlier two-copy runs stalled: k-induction
with invariants that hold every register equal but the step gave no answer in
10 minutes on z3 and 5 minutes on Yices, and a property-directed run gave none
in 5 minutes, because the solver had to match two copies of each of the lane's
16 multipliers. ``tb/formal/lane_share.py`` now rewrites the flattened miter
so that the mutant copy reads the RTL copy's registers, all but the step. Each
of the mutant's own registers stays, is loaded from the shared state, and must
equal the RTL register in every cycle. With the equal start, these 59
assertions show by induction over the cycles that the two copies of the
original miter keep every register but the step equal, so the miter's own
assertions carry over: equal outputs in every cycle, and the step equal
whenever the lane is busy. A change to a data register of the copy (the
weight register's top bit inverted) was seen to fail one of the 59 assertions
at step 1. The pops are free, and no input is assumed.

Arbiter grant during the clear (97)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutated netlist sets the ``!clear_busy`` term of bank 1 at distance 1 to
1, so bank 1 grants lane ``last_lane + 1`` during the clear. The miter feeds
one link and three lanes from the job pins and lets the RTL arbiter's pops
drive the lanes. A second arbiter with the change sees the same heads and read
requests, and its pops, operations and registers must equal the RTL's in
every cycle, which makes the two partitions equal, since nothing else
differs. The only assumption is the credit rule (Credits and jobs between the
scheduler and a partition): a job or probe goes to lane ``l`` only while the
scheduler, counting the ``job_credit`` pulses since the core reset, holds a
credit for ``l``. The read requests are free. The induction needs the fact
that nothing is in flight during the clear (no credit, no job, no lane
output). Without the credit rule the survivor does differ, at step 8: a job
sent during the clear is taken, and its output is granted into the clear and
lost (task ``free``, which ``make mutant-arbiter-proof-bad`` also requires to
fail).

Clock gate of a queue entry (19)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The step that was only read from the RTL is now proved, and the case rests on
four proofs. By the ``early`` task of ``make gate-enable-proof``, the entry
differs from the RTL only as sampled at the rising edge that ends its write
cycle. By ``make mutant-queue-proof``, the entry written is then never a valid
head. By the ``head`` task of ``make mutant-entry-proof`` (k-induction, depth
2, from any state the two arbiters share), an arbiter whose input from lane
0's bank 0 head differs only while that head is not valid gives the same pops,
the same operation flags, the same address in every valid operation and the
same data in every valid operation that is not a clear or readout. By its
bank task (k-induction, depth 6, memory as a shared black box as in the reset
proof), a bank whose address and data differ only outside those operations
gives the same outputs and the same memory writes. The chaining of the four
is argued here and not checked by a tool.

Arbiter grant withheld (10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutated netlist sets the ``!clear_busy`` term of bank 3 at distance 2 to
0. When lane ``last_lane + 2`` holds an output for bank 3 and lane
``last_lane + 1`` holds none, bank 3 grants nobody until lane ``last_lane +
1`` brings an output for bank 3, and an output of lane ``last_lane`` waits as
well. A bounded search of the arbiter miter, with jobs in the scheduler's lane
order, even positions, no probe, no read request and a four-word clear in both
copies, found the difference at step 17. With the changed arbiter driving the
lanes, the search found a bank 3 output that waited more than 16 cycles (231 s,
Yices):

* after the clear, lane 0 takes a job with ``pos`` 0 and lane 1 one with
  ``pos`` 2 in the next cycle;
* lane 1's bank 3 output comes first and is served, so ``last_lane[3]`` is 1;
* lane 0's bank 3 output arrives a cycle later, lane 2 has none, and it waits
  until lane 2 takes a job and brings one.

A run of the whole partition in the simulator, RTL against the RTL with this
change and the PDK's memory model, repeated it at the ports. With samples
flowing and the credits in, jobs for lane 0 (``pos`` 200) and lane 1 (``pos``
202) were sent in consecutive cycles and no job after them. In the RTL all
eight updates were issued. With the change, lane 0's update for bank 3
(address 50, sample 203) stayed in its queue to the end, and that cleaned
sample differed:

::

  RTL:      sample 203 out I 1824 Q 1824
  survivor: sample 203 out I 2912 Q 2912

So the survivor changes what the specification states. An output waits for
at most three cycles (Hyacinth-PIC specification, Bank arbiter and
reconstruction buffer), and every update reaches its word before the readout
(Readout subtractor). The inputs are within the specification: two paths whose
positions differ by 2 modulo 4, issued in consecutive cycles to the lanes in
turn, and no job after them, as at the end of the last step before a swap to
an empty table. The searches and the partition run were made in the build
folder and are not part of the repository. The next section gives the
testbench case that now catches mutant 10.

Left open
~~~~~~~~~

The proofs hold in zero-delay simulation with the gate cell's model. The
sign-off command still counts 97, 105 and 19 as survivors, since it counts only
its own proofs, and none of these proofs runs in CI.

Mutant 10 and the first step after a reset (part-function-4, part-function-5)
-----------------------------------------------------------------------------

Mutant 10 withholds bank 3's grant from the lane two after the one that it
served last. After a reset every bank has served lane 0 last. In the first step
after the alignment a path with an even delay goes to lane 0 and a path with an
odd delay to lane 1, and bank 3 gets lane 1's output first (its second output,
against lane 0's fourth). Lane 0's output then waits for lane 2. In normal
traffic lane 2 takes a job of the next step 60 cycles later, long before the
word is read, so no run saw the mutant.

The new model case ``restart_drain`` holds two paths of user 0, with delays of
20 and 31 chips. Step 256 starts at sample 416, and a frame sync on sample 418
restarts the scheduler before step 258 can start. Lane 2 then gets no job until
step 256 of the new epoch, at sample 834. Word 555, which takes lane 0's bank 3
output, is read at sample 555. The model leaves that sample unchecked, because
the step reaches over the restart. Under the mutant the held output lands after
that read, so it shows at the next read of the word, sample 1579, which the
model checks. The swap run plays the case after ``drain``, from its own quiet
resets.

Both testbench programs were built with ``make bench-wrap-build`` from the
same file list, the mutant's with the arbiter replaced by its mutated copy, and
each ran ``+test=swap``:

==========  ===================  =============================================
Program     Swap run             Seen
==========  ===================  =============================================
RTL         BENCH PASS, 12.4 s   ``restart_drain`` agrees in every checked
                                 sample
Mutant 10   BENCH FAIL, 13.8 s   sample 1579 differs on all four antennas
==========  ===================  =============================================

::

  BENCH FAIL:        model sample 1579 antenna 0: expected I 2 (0x000002) Q 7 (0x000007), seen I 5730 (0x001662) Q -7417 (0xffe307) (test swap, cycle 208321)
  BENCH FAIL: test swap, 4 errors

part-function-4 (``signoff run signoff/hpic_part.toml --only design,bench``)
passed 15 of 15 bench items, and the 12 runs took 15.6 s of simulation
(``rtl_simulation_s``).

part-function-5 (``signoff run signoff/hpic_part.toml --only
design,bench,coverage,mutants -j 4``) caught mutant 10 in its own draw:

::

  PASS  mutants      2 of 2 items passed, 286 s
  10,all,caught,test=swap,"rtl/hpic_bank_arbiter.sv:76: '!clear_busy' stuck at 0 in '!clear_busy && !read_request[bank]', ...

==========================  ======================  ======================
Figure                      part-function-3         part-function-5
==========================  ======================  ======================
Mutants over all modules    28 of 30                29 of 30
Mutants in control logic    17 of 20                18 of 20
Survivors                   10, 16, 97, 105, 106    16, 97, 106
Lines and branches covered  100%, 100%              100%, 100%
Simulation of the 12 runs   20.3 s                  17.4 s
==========================  ======================  ======================

In part-function-5 the command set 105 and 109 aside by its own rule, so 105
was not judged. The top's bench and mutant draw were not rerun with the new
case.

The case kills the mutant only while the first job after a reset goes to lane
0, step 256 starts two samples before the frame sync (which follows from
``L_max`` of 48), and the first path's bank 3 output is its last. A change to
the scheduler's first lane, to the step start or to the lanes' output order can
move the held output off bank 3 or give lane 2 a job before the read, and the
case would then pass the mutant without any sign. The fix rests on a model
case, not on a proof that bank 3's grants follow the lane order in every state.

Both draws in the whole runs of the J layouts
---------------------------------------------

The whole sign-off runs of the J layouts ran the testbench with the
``restart_drain`` case at both levels. part-signoff-J2 caught 29 of 30 over
all modules and 18 of 20 in control logic, with mutant 10 caught by
``test=swap`` and 16, 97 and 106 left, and the command set 105 and 109 aside
by its own rule. top-signoff-J2 caught 29 of 30 and 17 of 20, with the same
four survivors as before (19, 95, 99 and 105), and its bench (16 of 16 items)
and gate-level runs passed with the new case. Coverage stayed at 100% of lines
and branches in the partition and 99.12% and 96.94% at the top. Every
survivor of both draws is proved equal to the RTL at the ports it reaches, by
the proofs above, which the command does not count. The partition's run
before the case was added (part-signoff-J) had left 10, 16 / 97, 105 and 106
(28 of 30, 17 of 20).

