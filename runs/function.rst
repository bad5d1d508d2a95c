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

Six survivors remain, with no test yet. None was found to change a specified
output, so no honest check of it was written:

==========================================  ================================================================
Survivor                                    What it changes, as far as simulation and reading showed
==========================================  ================================================================
window-fill order of the scheduler          speed only: 10,918 busy cycles against 10,506 in the status
                                            run, with no step dropped; the specification bounds a step only
                                            as about 56 cycles
bank arbiter's wrap in ``u_part1``          the share of a bank between lanes, which the interface specifies
                                            as having no effect on the result
inverted clock on one queue entry's gate    only timing in a zero-delay simulation: the entry is written half
                                            a cycle early, and the lane's reservation never lets it be read
                                            in that half cycle
path table's walk after a swap              likely no effect: the copy reads only bits that end the same either
                                            way (by reasoning, not proved)
probe pointer that never advances           probes all go to lane 0 while idle; the round trip still reads 5
                                            and jobs are unchanged
one bit of the credit lane rotation         jobs and busy cycles unchanged in the workload and status runs; no
                                            case was found in which lanes drain unevenly
==========================================  ================================================================

Coverage, all runs together: 99.1% of lines and 96.9% of branches (bars
90%). It runs in CI from now on.
