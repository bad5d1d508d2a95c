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

The survivors still standing are the window-fill order of the scheduler
(performance only), the credit counters without their reset, an inverted clock
pin on one queue entry's clock gate, a bit of a sync-error counter, the path
table's walk after a swap, the probe pointer, the snapshot list and one bit of
the credit lane rotation. They have no better test yet and are listed by the
mutant report of each CI run.

Coverage was run once (all runs together): 3 of 3 items passed. It is not in
CI yet.
