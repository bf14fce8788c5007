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

Back-pointer macro
------------------

Run 29 routed run 27 in detail. After eight rounds it stood at 1,198 markers
and gained no more than 1% a round, and the report after five rounds put
nearly all of them at one place::

   Viol/Layer          M4     M5     V5     M6
   EOL                196      2      0      8
   Metal Spacing      197     54      0     10
   Short                0      5      2     64
   eolKeepOut         582      6      0     36

   M4 markers by 10 um tile: 282, 317 and 392 in the three tiles of x = 130 to 160 um, y = 90 to 100 um
   nets: pointer_read_data 637, pointer_write_data 197, pointer_write_mask 81

That is the back-pointer macro, lying (R90) in the band. Its signal pins are
24 nm squares on M4 along one edge. Upright they sit on separate M4 tracks and
are reached along M4. Lying down they all fall on one M4 track, so every pin
must be reached by a via from M5, and the end-of-line rules of M4 around the
squares are then broken at almost every pin. Run 29 was stopped.

Run 30 stands the macro upright (MY) at the top of the channel between pairs
1 and 2, with its pins facing east into the channel and its top level with the
data macros, 14 um below the ``cmd_`` pins. The band is then free for logic,
and the same reserves that left an overflow of 381 in run 27 leave none::

   Layer  Resource  Demand   Usage   Total Overflow
   M6     693457    289079   41.69%  0
   Total  3088571   627493   20.32%  0

===  ========================  =========  ==========  ============  ================
run  back-pointer macro        GR         DRT rounds  markers       setup after tree
===  ========================  =========  ==========  ============  ================
27   lying in the band         381        n/a         n/a           -20.0 ps
29   lying in the band         381        8           1,198         -20.0 ps
30   upright, pair gap         0          see below   see below     -2.8 ps
===  ========================  =========  ==========  ============  ================

Run 30's stages up to the global route ran at 4 threads beside run 29, and
its detailed route at 8.

What stays open
---------------

In run 30 the hold repair after the tree ended at -80.3 ps (TNS -707 ps) on
``u_fill_buffers.beat_valid``, an input register of the ``fill_`` port, where
run 22 had met hold with 5,220 buffers. The slice's tag and state macros lie
in the spine in the same way, and its global route stopped at their pins
(run 31), so the slice needs the same cure.
