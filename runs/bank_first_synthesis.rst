First synthesis of the bank and its outline
===========================================

The bank synthesized as soon as its RTL elaborated, with ``LINE_BUFFERS`` at its
planned value of 2, the slow corner's Liberty and ``DFFHQx4`` kept out, so that
every flop maps to ``DFFHQNx1``. The floorplan step then removes the synthesis
buffers and swaps every flop for its ``SDFHx1`` twin::

   Outline: cells 2853 um2, scan swap 351 um2, port buffers 68 um2, macros 11470 um2
   Outline: core 271.296 x 101.520 um (27542 um2) for 54% utilization, die 273.456 x 103.680 um
   Scan: 4817 flops swapped, flop area 1405 to 1756 um2, 17779 cells

Cell counts
-----------

====================================  ==========  ==========
count (macros and taps left out)      first run   second run
====================================  ==========  ==========
synthesis cells                       19,902      20,021
flops                                 4,817       4,837
after buffer removal and scan swap    17,779      18,001
placed cells                          21,466      21,281
tap cells                             4,918       4,925
====================================  ==========  ==========

The second run is the same flow on later RTL. The scan
swap changes no count, only area: each flop grows from 0.292 to 0.365 um2.
The plan estimated 6,100 flops and about 24,000 cells, and the bank comes in
at 4,837 flops and 21,281 placed cells.

Outline
-------

The floorplan's first hook derives the outline from the netlist it reads. It
adds up the standard-cell area, the growth of every flop into its scan twin and
one port buffer per pin, adds the 11,470 um2 of macros and divides by 54%, with
the tap cells' share of the rows taken off the target. The core's aspect then
follows from the slice: two banks and the 12 um channel make the die's width,
two banks and the 71 um spine its height, and the die is 2:1. With a core
margin of 1.08 um at both levels, the bank's die width is twice its height plus
the spine, plus one margin, less half the channel.

=====================  ===================  ===================
figure                 plan estimate        first synthesis
=====================  ===================  ===================
cells and scan         3,660 um2            3,272 um2
core                   271.3 x 103.1 um     271.3 x 101.5 um
die                    not given            273.5 x 103.7 um
band above the macros  19.1 um              17.5 um
=====================  ===================  ===================

Measured at global placement, with port buffers, taps and the placer's repair
buffers in place, the first run reached 54.5% and the second 54.3%, against 54%
and the check's tolerance of 1 point. The outline moves by a few tenths of a um
with every RTL change, because it is derived again at each floorplan. The
slice follows it through the bank's abstract.
