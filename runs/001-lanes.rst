=============================================
Run 001: First Synthesis and the LANES Choice
=============================================

1 Purpose
=========

The plan sets LANES to the value whose slice size lies nearest 24,000 cells after the
first synthesis. Both values were synthesized from the same RTL with the slice synthesis
script (``flow/slice/1_synth.tcl``), LVT and RVT mapping at SS.

2 Result
========

The counts below are the script's own cell report (``1_synth.cells.rpt``).

============  ==========  ==========  =======  =======  ==========  ===========
LANES         All cells   Logic       Flops    Buffers  Inverters   Area (um2)
============  ==========  ==========  =======  =======  ==========  ===========
2             29,320      19,511      4,034    1,568    4,163       3,519
1             18,557      11,458      3,149    1,124    2,775       2,324
============  ==========  ==========  =======  =======  ==========  ===========

The areas exclude the four banks (1,124 um2). At two lanes the slice lies 5,320 cells
above 24,000, and at one lane 5,443 below it, so LANES stays at 2. The unit then retires
16 accumulations per cycle.

3 Outline
=========

The outline follows from the two-lane area with the plan's growth margin: cell area
3,519 x 1.12 plus 4% hold buffers, and the banks, over 54%, then over the 0.88 of the
bounding box that the L keeps. The flow derives it at the floorplan stage
(``flow/slice/2_floorplan.tcl``) and gives a box of 136.944 x 85.860 um with a notch of
41.094 x 34.290 um, against the first cut of 130.6 x 81.7 um.

4 Not Checked
=============

The one-lane netlist was not placed. Its count comes from synthesis alone.
