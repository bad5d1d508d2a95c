Sizes against the estimates
===========================

The requirements estimate 20,000 cells for each partition and 10,000 for the
top's own logic, about 90,000 placed in all. The design is larger at both
levels, from its first synthesis on. Counts below are standard cells, without
the SRAMs and, at the top, without the four partitions.

===============================  ==============  ===============  ===============  ========
Level                            Estimate        First synthesis  Synthesis now    Routed
===============================  ==============  ===============  ===============  ========
Partition                        20,000          24,278           24,311           29,845
Top's own logic                  10,000          24,101           23,347           31,745
Unique, partition and top        30,000          48,379           47,658           61,590
In all, four partitions and top  about 90,000    121,213          120,591          151,125
===============================  ==============  ===============  ===============  ========

The first synthesis is that of commit ``cafc12b``, the first commit with a
synthesis flow, whose RTL is already full size (``LANES`` = 3). The current
counts are those of part-signoff-H and top-signoff-H (``synth_cells`` in
their figures), and the routed counts those that the flow's final stage reports
for their layouts. The top's count moves a little with the partition's timing views,
which its synthesis reads (23,690 in top-signoff-2, 23,269 in top-signoff-G).
The breakdown by unit below was made on the synthesis of part-signoff-3 and
top-signoff-2 (24,278 and 23,690 cells) and was not made again.
Against the estimates the partition is 22% larger, the top's own logic 2.3
times as large and the whole subsystem 34% larger. Nothing was padded or cut
to close the gap. The locked ceilings of the sign-off configuration (40,000
and 20,000 cells) are unchanged, and both synthesized levels stay within the
1.5 times of them that the sign-off command's ``size`` check allows.

Spare cells
-----------

Both levels carry spare cells from the placement stage on (Hyacinth-PIC
specification, Spare cells). Synthesis never sees them, so every synthesized
count of this record leaves them out, and the sign-off command's ``size`` check
reads the synthesized netlist. The revision register's eight ties are logic of
the function and count with the top's synthesized cells (23,439 at commit
``5ec69ea``). The table counts the spare cells apart in the layouts of commit
``5ec69ea``, built with ``make final-part final-top``. The routed counts are
those that the flow's final stage reports, the top's from release 1.4's final
top (commit ``e8572d0``, 35,714 cells), whose flow holds the data pins to
0.75 ns of slew and which has the same spare cells in the same places.

===============================  ======  ======  =====  ==========  =======  ==============
Level                            Groups  Cells   Flops  Area (um2)  Routed   Routed without
                                                                    cells    spare cells
===============================  ======  ======  =====  ==========  =======  ==============
Partition                        34      646     68     10,611      30,697   30,051
Top's own logic                  91      1,595   48     19,160      35,714   34,119
In all, four partitions and top  227     4,179   320    61,603      158,502  154,323
===============================  ======  ======  =====  ==========  =======  ==============

The spare cells take 1.7% of the partition's standard-cell area and 3.0% of
the top's. The top's share is the larger because 67 of its 91 groups stand in
the narrow edge margins and channels, where a group serves a strip only about
30 um wide.

How the counts were made
------------------------

Commit ``cafc12b`` was checked out in a clone of its own with its own build
folder, and both levels were synthesized there with ``make synth-part
synth-top THREADS=4``. At that commit the top's synthesis reads the placed
partition's timing view, so the partition was floorplanned, placed and
abstracted first. The flat netlists gave the counts of the first column.

The breakdown by unit comes from ``make synth-units-part`` and ``make
synth-units-top``, which repeat a level's synthesis with every module kept and
optimized across its borders, and add each module's cells into the unit
above it. For the first synthesis the script and the two targets were copied
into the clone, outside its history. For the current synthesis they were run
on the frozen RTL, the top with ``PART_VIEWS=final``, because the signed-off
top was synthesized on the routed partition's views. Keeping the modules
changes the build a little. In the partition it adds 299 ``sg13g2_buf_1`` on
the modules' borders and nothing else, so its units add up to 24,577 instead
of 24,278. At the top it also maps the logic differently, and the units add
up to 24,613 at the first synthesis and 24,461 now, instead of 24,101 and
23,690. The registers are exactly those of the flat builds in every case, so
the register column is exact and the cell column good to about 3% at the top.

The partition's units are the same at the first synthesis and now, because no
commit since has changed the partition's RTL or its synthesis.

======================================  =========  ======  =========
Partition unit                          Instances  Cells   Registers
======================================  =========  ======  =========
Interpolator lanes, bank queues within  3          18,462  3,039
Banks, read-add-write and forwarding    4          1,700   772
Bank arbiter                            1          1,505   189
Link input and job queues               1          1,177   1,120
Readout subtractor                      1          1,162   235
Partition's own logic                   1          571     0
Sum of the units                                   24,577  5,355
======================================  =========  ======  =========

At the top the first synthesis and the current one differ:

=================================  =============  =============  =========
Top unit                           Cells, first   Cells, now     Registers
=================================  =============  =============  =========
Path scheduler                     12,203         11,787         2,767
of which the path list             5,602          5,601          1,613
of which the path table            655            717            185
of which the credit counters       475            472            120
APB register block                 7,781          7,990          1,788
of which the core-side registers   4,549          4,725          1,193
of which the APB-side registers    3,127          3,151          575
Chip regenerator                   4,508          4,562          859
of which the long-code generators  1,905          1,914          450
of which the decoder store         442            452            107
Timing generator                   99             99             22
Reset synchronizers (2)            4              4              4
Top's own logic                    18             19             0
Sum of the units                   24,613         24,461         5,440
=================================  =============  =============  =========

The top's first synthesis read the platform's Liberty of the two SRAMs, whose
output capacitance limit is written as a string that reads as zero. Built with
the PDK's views, which the flow has read since commit ``00bbbf7``, the same
commit gives 23,290 cells, 811 fewer, most of them inverters and buffers
(1,564 inverters and 187 buffers more with the platform's views, the logic
mapped differently). The other 400 cells of the way to 23,690 come from the
partition's timing view, which the top's synthesis reads. The current RTL and
constraints give 23,290 cells on the view of the partition as placed at
``cafc12b``, and 23,690 on the current partition's view, placed or routed.

The specification's first figures, 24,359 cells for the partition and 24,109
for the top, were not counted the same way. The top's figure includes its four
SRAMs and four partitions. The partition's figure is not given by any commit:
the flow of ``cafc12b`` gives 24,359 cells on the RTL of commit ``38746df``,
before commit ``bc6b309`` changed the bank arbiter, the bank queues and the
link input, and 24,278 on the RTL that ``cafc12b`` holds.

What the counts show
--------------------

The three interpolator lanes hold 75% of the partition's cells, about 6,150
each with their bank queues. Two lanes would bring the partition to about
18,100 cells, within the estimate, but 36 paths need 2.4 lanes at 12 paths
per lane, so three are kept and the plan is corrected instead. At the top the
scheduler takes half of the own logic, a third of it in the path list with its
1,613 registers for the two 36-entry lists. The APB block's core-side
registers (shadow settings, counters and snapshots) take 4,549 cells, and the
regenerator's long-code generators 1,905.

Not run
-------

The breakdown was made for synthesis only. The routed counts add the clock
tree, hold buffers, repeaters, scan and port buffers, and were not split by
unit.
