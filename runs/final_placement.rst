Placement of both levels on the registered RTL
==============================================

Both levels were built again from synthesis on commit ``8154685``, in which
the bank's B1 decision is split, each die edge has its own open register, the
west writebacks and the east responses are registered before they cross the
spine, and the request inputs meet their flops after a few gates. The bank is
run 18 and the slice, placed on the bank's abstract of run 18, is run 19.
Timing is functional mode at SS with 5% OCV, 10% on the macros, 35 ps of setup
uncertainty, ideal clocks and placement parasitics, and hold is at FF.

The flow repairs setup only after the clock tree. To judge the placed
databases as the tree stage will see them, we also ran a setup repair trial on
a copy of each placed database (``make llc_bank-repair-estimate`` and ``make
llc_slice-repair-estimate``, ``flow/repair_estimate.tcl``: ``repair_timing
-setup`` with unbuffering, sizing, pin swaps and buffering, then detailed
placement). The trial's database is kept apart, and no later stage reads it.

Results
-------

=================================  ==============  ==============  ==============  ==============
figure                             bank, run 15    bank, run 18    slice, run 16   slice, run 19
=================================  ==============  ==============  ==============  ==============
placed cells (taps, macros aside)  22,387          22,424          50,338          52,467
flops                              5,392           5,392           16,173          16,978
setup WNS at SS, placed            +0.05 ps        -5.9 ps         -293.3 ps       -137.1 ps
setup TNS at SS, placed            0               -8.9 ps         -23,307 ps      -2,072 ps
setup WNS after repair trial       not run         +4.6 ps         not run         -120.7 ps
setup TNS after repair trial       not run         0               not run         -735 ps
hold WNS at FF                     +5.2 ps         +5.2 ps         +20.8 ps        +20.7 ps
global route overflow              n/a             n/a             0               0
=================================  ==============  ==============  ==============  ==============

The slice's global route uses 26%, 37% and 31% of the adjusted M2, M4 and M6
resources, with no overflow. The floorplan check passed on both levels::

   Floorplan: 5 chains of 1078 to 1079 flops, 1 flops sample rst_n
   Floorplan: utilization 54.2%, cells 3772 um2, macros 11470 um2, core 28126 um2
   Floorplan: 14 chains of 1212 to 1213 flops, 17 flops sample rst_n
   Floorplan: spine 95.31 um high

Into the banks the hit path has +590 ps, and out of them +23 ps, so both
crossings of a hit fit their cycles.

Remaining misses
----------------

After the repair trial, every path of the slice that misses by more than
17 ps ends at a scan output::

   scan_out[29] (output)                 654.40  775.14 -120.74 (VIOLATED)
   scan_out[33] (output)                 654.40  771.16 -116.76 (VIOLATED)
   scan_out[24] (output)                 654.40  754.72 -100.32 (VIOLATED)
   req_ready (output)                    654.40  670.88  -16.48 (VIOLATED)
   u_memory.miss[2].u_queue.level[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1074.46 1090.70  -16.24 (VIOLATED)

Bits 24 to 33 are the chains of the east banks ``u_bank2`` and ``u_bank3``.
The path of ``scan_out[29]`` takes 354 ps inside the bank, from the chain's
last flop to the bank's ``scan_out[0]`` pin, and 421 ps across about 300 um of
the spine to the west pin, against the 40% output budget that the functional
mode sets on every port. The bank's own budget on ``scan_out`` gives the top
65% of the period, like every other bank port, which leaves the top too little
for a crossing of the whole die. The fix is a tighter output budget on the
bank's ``scan_out`` (the chain's last flop next to the pin, with a strong
output buffer), or a second placement of the east chains' last stage at the
top, and it is not made in this run.

What was not checked
--------------------

No clock tree was built, so the bank's abstract has zero clock latency and
every figure across the boundary is an estimate. Hold repair, detailed
routing and the shift mode's timing were not run. The macros have typical
views only, so paths into and out of them rest on the 10% derate.
