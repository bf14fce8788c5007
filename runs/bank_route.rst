Bank routing
============

The bank's data macros stand 84 um tall along the south edge, in four pairs,
and take M1 to M4 over their whole area. The read port sits in the channel
between pairs 1 and 2, so the read data of the outer pairs, 512 lines from each
side, crosses the inner macros on M6 alone. That is where the first global
route of the bank overflowed.

Congestion
----------

Run 25 used the platform's reserve of 0.25 on every layer. It had not
converged after 40 rounds of rip-up, and a separate global route of the same
tree with five rounds (``build/cts_diag``) showed where. Every overflow lies
between x = 110 and 180 um, over pair 1's low macro and pair 2's high macro and
in the channel between them, and nearly all of it is horizontal::

   Layer  Resource  Demand   Usage   Total Overflow
   M2     463300    116559   25.16%  1103
   M4     463888    118826   25.62%  2359
   M6     470239    227440   48.37%  1265
   Total  2557742   702013   27.45%  4970

Keeping no reserve on M6 and 0.15 on M5 brought the same five-plus-five rounds
to an overflow of 181. Run 26, with 0.10 on M5 and none on M6, still did not
converge in the flow, because the router dropped the clock nets' spacing rules
one net per round of 30 iterations. Run 27 lowers the reserve to 0.15 on M2 to
M4, 0.05 on M5 and none on M6, takes the clock nets' spacing rules off before
the route, and lets the router finish with what it cannot resolve::

   Layer  Resource  Demand   Usage   Total Overflow
   M2     528341    106361   20.13%  15
   M4     517110     87736   16.97%  78
   M5     695131     65519    9.43%  127
   M6     693457    269196   38.82%  159
   Total  3086613   697315   22.59%  381

The stock script passes ``-allow_congestion`` only to its first route, so its
incremental routes after repair stopped on the same overflows (GRT-0116). Our
hook gives every call the flag, and the bank is repaired after the tree only
(``SKIP_INCREMENTAL_REPAIR``), because each incremental reroute went through
the congested rounds again for over ten minutes.

What stays open
---------------

An overflow of 381 is left to the detailed router. The cure at the cause is a
floorplan in which the read data does not cross the inner macros on one layer,
for example a read port split by pair or macros lying down, and was not tried
in this pass.
