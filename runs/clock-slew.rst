Clock slew
==========

When an SDC limits the slew on clock paths (``set_max_transition
-clock_path``), ``make clock-slew`` reads the slew at every pin of every clock
network on the final layouts and fails where one is over the limit. It times
each level alone as its sign-off run does (the partition alone, the top with
the partitions as their Liberty views) and both levels flat, in both modes and
at the slow, typical and fast corners, with the parasitics of the sign-off
runs. A pin counts when the timer propagates a clock through it, so tree
buffers and inverters, clock gates, antenna diodes on clock nets, register,
memory and partition clock pins are all read, and case analysis in ``shift``
decides what is clocked. The limit is read back from the constraints that the
timer holds. ``make signoff`` runs the check among its own checks.

Run clock-slew-H
----------------

The check was run on the H layouts (part-signoff-H, top-signoff-H). The SDCs
did not yet hold a clock path limit, so a test value of 0.30 ns was added to a
working copy of both common SDCs and left out of the commits. The slews below
are measured, and the pin counts over the limit hold only for that test value.
Without a limit in the SDC the check fails on every session.

=========  ======  ======  ======  =======================  =========  ==========
Level      Mode    Corner  Pins    Worst pin                Slew (ns)  Over 0.30
=========  ======  ======  ======  =======================  =========  ==========
hpic_part  both    slow    7,551   clkbuf_leaf_151_clk/A    0.247      0
hpic_part  both    typ     7,551   clkbuf_leaf_151_clk/A    0.149      0
hpic_part  both    fast    7,551   clkbuf_3_0_0_clk/A       0.102      0
hpic_top   both    slow    7,121   clkbuf_11_6_0_clk/A      1.084      18
hpic_top   both    typ     7,121   clkbuf_11_6_0_clk/A      0.654      15
hpic_top   both    fast    7,121   clkbuf_11_6_0_clk/A      0.390      9
flat       both    slow    37,321  clkbuf_11_6_0_clk/A      1.084      18
flat       both    typ     37,321  clkbuf_11_6_0_clk/A      0.654      15
flat       both    fast    37,321  clkbuf_11_6_0_clk/A      0.390      9
=========  ======  ======  ======  =======================  =========  ==========

Both modes gave the same pins and slews at every level, so the case analysis
of ``shift`` changes no clock path. The pin count of each level alone equals
the count of pins on the nets that its layout marks as clock. Flat timing
holds the top's 7,121 pins less the four partition clock pins, and 7,551 in
each partition. In flat timing every partition's worst pin is the same as when
it is timed alone (0.247 ns at ``u_partN/clkbuf_leaf_151_clk/A``, slow), since
the top's tree reaches each partition's root inverter with at most 0.079 ns.

The partition's worst pins are the inputs of five leaf buffers on
``clknet_8_21__f_clk``, which an sg13g2_buf_2 drives. The top's 18 pins over
the test value sit on four trunk nets of ``clk``, each driven by a small buffer
into large ones::

  clkbuf_11_6_0_clk/A   sg13g2_buf_16  rise  1.084  0.300  -0.784  clknet_10_2_0_clk (sg13g2_buf_1)
  clkbuf_11_3_0_clk/A   sg13g2_buf_8   rise  0.869  0.300  -0.569  clknet_10_0_0_clk (sg13g2_buf_1)
  clkbuf_12_27_0_clk/A  sg13g2_buf_8   rise  0.521  0.300  -0.221  clknet_11_4_0_clk (sg13g2_buf_2)
  clkbuf_12_29_0_clk/A  sg13g2_buf_8   rise  0.455  0.300  -0.155  clknet_11_5_0_clk (sg13g2_buf_1)

The top's register, memory and partition clock pins stay within 0.164 ns at
the slow corner. The trunk must be rebuilt to meet the limit at the slow
corner once the limit is in the SDC. That was not done in this run.

Trees built to the limit (run clock-slew-I)
-------------------------------------------

Both SDCs now hold ``set_max_transition -clock_path 0.30``, the limit that
the specification derives, and both trees were rebuilt to meet it (commit
``9e19ded`` and the settings after it). The top's tree is built from
sg13g2_buf_4, _8 and _16 and sg13g2_inv_8 and _16, with sg13g2_buf_2
leaves. Left to pick from the libraries, the builder had made the delay that
balances the top's registers against the partitions out of sg13g2_buf_1
stages driving up to 700 um of wire. The partition's tree leaves out the
size-1 cells and sg13g2_inv_2, whose edges were the slowest, and its skew
bound drops from 0.15 to 0.08 ns. With the slew limit in the constraints and
no list of its own, the builder kept to the buffer families alone and missed
the fast skew target, and with a list of its own the 0.15 ns bound let it
spend skew on data paths. Trials on the placed database, each judged at the
tree stage and then routed, are in the table below (flow extraction, slow
corner for slew).

.. list-table::
   :header-rows: 1

   * - Partition trial
     - Skew slow / fast
     - Worst slew
     - Tree cells
   * - libraries' cells, skew bound 0.15 ns
     - 0.168 / 0.092 ns
     - not read
     - 1,087
   * - sizes 2 and up, skew bound 0.15 ns
     - 0.209 / 0.107 ns
     - not read
     - 1,120
   * - sizes 2 and up, bound 0.08 ns
     - 0.113 / 0.075 ns
     - 0.281 ns
     - 1,143
   * - buffers 2 and up, inverters 4 and up, bound 0.08 ns
     - 0.139 / 0.078 ns
     - 0.231 ns
     - 1,138
   * - buffers 2 and up, inverters 8 and up, bound 0.08 ns
     - 0.113 / 0.089 ns
     - 0.216 ns
     - 1,070

The third row was kept: the second leaves an sg13g2_inv_4 driving four
sg13g2_buf_16 at 0.281 ns, and the fourth leaves 1 ps of the fast skew
target. Before and after, from the sign-off runs, flat timing and the
check's runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - H layouts (release 1.1)
     - I layouts
   * - Partition tree cells
     - 1,037: buf_1 5, buf_2 161, buf_4 30, buf_8 67, buf_16 14, inv_1 4, inv_2 241, inv_4 436, inv_8 66, inv_16 13
     - 1,138: buf_2 201, buf_4 26, buf_8 23, buf_16 17, inv_4 684, inv_8 175, inv_16 12
   * - Top tree cells
     - 834: buf_1 12, buf_2 596, buf_4 22, buf_8 104, buf_16 21, inv_8 72, inv_16 7
     - 942: buf_2 721, buf_4 130, buf_8 17, buf_16 11, inv_8 38, inv_16 25
   * - Worst slew, partition (slow / typ / fast)
     - 0.247 / 0.149 / 0.102 ns
     - 0.224 / 0.137 / 0.090 ns
   * - Worst slew, top (slow / typ / fast)
     - 1.084 / 0.654 / 0.390 ns (``clk`` trunk)
     - 0.216 / 0.149 / 0.110 ns (``pclk`` root; ``clk`` 0.155 ns)
   * - Partition register skew (slow / typ / fast, flat)
     - 0.170 / 0.107 / 0.084 ns
     - 0.147 / 0.102 / 0.079 ns
   * - Insertion, ``clk`` port to latest clock pin (flat)
     - 3.528 / 2.134 / 1.346 ns
     - 3.244 / 2.033 / 1.370 ns
   * - Partition ``clk`` pins (slow, flat)
     - 1.52 to 1.70 ns
     - 1.614 to 1.677 ns
   * - Partition's own insertion (slow, flat)
     - 1.63 to 1.66 ns
     - 1.423 to 1.426 ns
   * - Clock power
     - partition 4.04 mW, top 8.23 mW
     - partition 4.35 mW, top 8.27 mW

Slew, skew and insertion targets are met in every session. The figures come
from part-signoff-H, top-signoff-H, flat-H and clock-slew-H before, and
part-signoff-I, top-signoff-I, flat-I and clock-slew-I after. Every session of
clock-slew-I passed::

  hpic_part func  slow     7753   7753 clkbuf_leaf_32_clk/A     0.224  0.300     0  PASS
  hpic_top  func  slow     7336   7336 clkbuf_2_1_0_pclk/A      0.216  0.300     0  PASS
  flat      func  slow    38344   none u_part0/clkbuf_leaf_32_clk/A  0.224  0.300  0  PASS
  clock_slew: PASS, 18 of 18 sessions passed

The top's trunk now climbs through 18 cells to each partition's ``clk`` pin,
where it arrives with 0.10 ns of slew. The top's own sign-off reads a register
clock skew of 0.201 ns (0.152 ns in top-signoff-H), which the sign-off
command's clock check accepts. The partition's worst pin is a leaf buffer's
input behind an sg13g2_buf_2, with 76 ps of margin.

Bad inputs
----------

``make clock-slew-bad`` runs in CI on the placed partition, whose clock net
has no tree yet, in about 15 seconds. ``make clock-slew-bad-final`` also
lowers the limit below the final partition's worst pin. Each case must fail
with the expected line, and all seven were caught:

==========================================  ===========================================
Bad input                                   Refused with
==========================================  ===========================================
Placed partition, no tree, limit 0.30 ns    5,477 pins over the limit (worst 7.869 ns)
SDC without a clock path limit              sets no clock_path slew limit
Parasitics file missing                     cannot read the inputs
SDC that stops with an error                the session failed
One slew value unreadable                   pins.tsv line 2 cannot be read
Session without clock network pins          found no clock network pin
Final partition, limit lowered to 0.20 ns   pins over the limit (17 on the I layouts)
==========================================  ===========================================

Not checked: the test value is not the specification's limit, so no verdict
of this run stands. The partition's own SDC limit is not applied inside the
flat sessions, which take the top's SDC for every pin.

J layouts (clock-slew-J)
------------------------

The J layouts were rebuilt with the same tree settings, and ``make
clock-slew`` on part-signoff-J2 and top-signoff-J passed all 18 sessions in
159 s. The worst pins are ``clkbuf_leaf_32_clk/A`` in the partition (0.224 ns
slow, 0.137 ns typical, 0.090 ns fast) and ``clkbuf_2_0_0_pclk/A`` at the top
(0.220, 0.154 and 0.115 ns). Flat timing of the same layouts (flat-J) gives an
insertion delay of 3.004 ns at slow (1.940 ns typical, 1.364 ns fast) and a
partition register skew of 0.146 ns (0.102 and 0.079 ns).

