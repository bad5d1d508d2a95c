Partition placement
===================

The first synthesis of ``hpic_part`` gave 24,359 cells (5,355 registers) and
465,176 um2 of standard cells, against the estimate of 20,000 cells. Three
lanes are kept, because 36 paths need them. With the 385,067 um2 of the four
memories the core is sized for 53% utilization: 1,791.36 x 895.86 um (2.000:1).

After global placement, repair, scan stitching and detailed placement the
partition holds 28,338 cells and utilization is 60.1%. Setup has 1.58 ns to
spare. The worst path runs from the readout's scaled word into the cleaned
output register:

::

  Startpoint: u_readout.scaled_i[1]$_DFF_P_
  Endpoint: u_readout.ant_out_i[12]$_DFF_P_
                                       1.580   slack (MET)

The bank read-add-write path from the read-data register to the memory's
``B_DIN`` pins has 2.97 ns to spare. Hold (-0.41 ns) is left to the repair
after the clock tree.

The run between part-place-1 and part-place-2 changed the RTL only (lanes and
queue entries read as defined values, see the commit history). The placed
netlist of part-place-2 was proved equal to the RTL.

Not run: clock tree, routing, extraction, sign-off timing.
