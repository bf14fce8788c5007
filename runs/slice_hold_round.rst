Slice clock gates, clock estimate and hold round
================================================

Runs 50 to 53 take the slice of run 47 through its repair after the route
and rebuild it from the tree with two fixes. Run 50 is the repair of run 47,
run 51 the slice rebuilt from the tree on run 47's placement, run 52 a trial
of a new hold round on run 50, and run 53 the repair of run 51.

Repair of run 47
----------------

Run 50 repairs run 47 after its route with the bank's settings (setup margin
10 ps, hold margin 10 ps). Sign-off's slack, clocks and electrical checks
read::

   fail setup/func/SS: -0.010431 ns ... read_pointer[1] to u_memory.mem_wb_data[173]; 1 of 38277 endpoints miss
   fail hold/func/FF: -0.022021 ns ... entry[5].value[256] to ... entry[0].value[256] SI; 161 of 38277 endpoints miss
   fail slew/func/TT: 68.625 ps (at most 60), u_column_east.wr_data[17]$_DFF_P_/CLK; 16 of 17012 pins over

The repair's own timing on global routes had hold at +10.0 ps at FF before
its route, and its extraction after the route read -22.0 ps. The worst path
is a scan path between two entries of one response buffer, whose registers
hang on different taps of the H. At FF the middle tap's leaf reaches the
launching register at 269.4 ps, and the east tap's leaf reaches the capturing
one at 364.6 ps, 95 ps later. The taps were balanced at SS, where the east
path's 190 um column wire and the middle path's pad buffers take about the
same time, but at FF the cells speed up and the wire does not. The global
routes of the repair see less of that spread than the extraction does.

Clock gates and the clock estimate
----------------------------------

Run 47's clock slew misses came from two clock gate copies, ICGx4 with 16
registers spread over about 30 um, whose own output slew was 59.2 ps at TT
and 62 to 70 ps at the pins. The slice's gate copies are now ICGx5 with at
most 12 registers. The ICGx5 has the same clock pin load, and at 23 fF its
output slew is 46.4 ps against 54.9 ps in the library.

The tree stage estimated every clock wire as M6 at triple width, the trunk's
rule. Most clock nets are the tree builder's, routed as signals below the
taps, and the groups' arrivals on run 47 disagreed with sign-off's extraction
by as much as 108 ps. We estimated run 47's routed slice with several wire
settings and compared each group's mean arrival, relative to the bank pins,
with the extraction:

===========================  ================  ===============  ==============
clock wire estimate          bank pins, error  groups, std dev  groups, range
===========================  ================  ===============  ==============
M6 at triple width (before)  +44.3 ps          14.3 ps          -13.9 to +63.7
platform clock figure        +165.3 ps         15.3 ps          -69.0 to +38.2
M5                           +64.4 ps          8.9 ps           -59.3 to +15.7
M6 (after)                   +12.7 ps          9.3 ps           -49.5 to +17.2
===========================  ================  ===============  ==============

Run 51 builds the tree again with both changes. The 76 clock gates become
1,792 copies, and the balance adds 2,210 pad buffers (929 in run 47). Its
clock slew is 58.6 ps at TT, under the 60 ps limit, and port skew 47.3 ps at
SS against 57.45 ps, from ``signoff run --only parasitics,clocks -D
variant=base``. Flat timing of the unrepaired database reads:

============================  ===============  ===============
flat timing, before repair    run 47           run 51
============================  ===============  ===============
insertion at SS               615.8 ps         620.5 ps
earliest pin at SS            485.8 ps         501.4 ps
skew at SS                    130.0 ps         119.1 ps
skew at FF                    144.8 ps         140.3 ps
hold at FF                    -23.7 ps         -21.8 ps
============================  ===============  ===============

The latest pin is still a bank's ``b3_buffer[0]``, and the earliest is now an
east response entry, on the middle tap. The skew at FF is the taps' spread
described above, which the new estimate does not touch.

Hold round trial
----------------

The repair of the routed slice times hold on its own global routes, and on
run 50 those read 29 to 32 ps better at every corner than the extraction
after its route. A larger hold margin in that repair is no cure. With 35 ps
on run 51 it found 17,602 endpoints to repair, and we stopped it. The misses
are few on the extraction, so a second stage now mends them there.
``flow/route_hold.tcl`` reads the repaired database with its extraction, puts
a ``BUFx2`` ahead of each pin whose hold slack is under 5 ps at any corner
while its setup slack stays above 40 ps, legalizes only the new cells and
routes their nets incrementally.

Run 52 tried it on run 50's database. Five passes added 484 buffers and took
hold at FF from -22.0 ps to -1.8 ps on the estimate before the route. Its
incremental detailed route stopped twice with DRT-1231, a pin without an
access point, on the scan enable pins of registers. The script destroys that
net's wire and routes again, but the third attempt would have run beside
another route in too little memory, and we stopped it. The buffers had been
padded by master, and ``check_placement`` then reported 4,291 padding errors
on the existing ``BUFx2`` cells, which the legalizer had been told to keep
apart as well. The round now pads each new buffer by instance.

Repair of run 51
----------------

Run 53 repairs run 51 after its route with a setup margin of 25 ps and a hold
margin of 10 ps. Sign-off's slack, clocks and electrical checks on its
database (``-D variant=repair/route``) read::

   pass setup/func/SS: +0.002700 ns
   fail hold/func/TT: -0.008200 ns ... req_data to u_control.u_ingress.wr_data; 2 endpoints miss
   fail hold/func/FF: -0.020800 ns; 154 endpoints miss
   fail hold/shift/FF: -0.020800 ns

Setup, slew and the clocks check pass. The setup margin of 25 ps covers the
16.5 ps by which the repair's own figure read better than sign-off's on run
50. That gap has a cause we found in the repair script. Its last Vt swaps
after the route are timed while the nets they touch carry the global route's
estimate rather than the extraction, so its final figure is optimistic. The
script is shared with the bank, whose database it would rebuild, so it is
unchanged and the margin stands for it.

Rebuild from an empty build folder
----------------------------------

The databases of runs 46 to 53 were lost with their build folder, so both
levels were built again from the committed files of ``77f4e7e`` at 8 threads.
Run 55 is the bank, through its repair after the route, and its full
sign-off ends ``SIGNOFF PASS llc_bank: 29 passed``. Its figures are run 46's
to the last digit::

   pass setup/func/SS: 0.003616 ns ... u_write_queue.order_count[0] to u_data_array.pair[3].u_low.u_macro/wd_in[108]
   pass hold/func/FF: 0.010968 ns ... u_fill_buffers.buffer[1].low[171] to u_control.b3_buffer[0] SI
   port skew 31.8 ps, clock slew 56.5 ps, drop 0.64% (VSS) and 0.50% (VDD)

The repair added the same 715 cells. Run 56 is the slice on that bank, and
its tree is run 51's (76 gates split into 1,792 copies, a balance target of
570.3 ps and 2,210 pad buffers). The slice was first placed on the views of
the placed bank, to start it early, but the repaired bank's LEF differs from
the placed bank's, so the slice was placed again when those views arrived.
The comment in the Makefile that said the two LEFs match is corrected.

Run 58 is the bank's 905 MHz round on run 55 (``make eco-bank``). It ends
``SIGNOFF PASS llc_bank_905: 30 passed`` with run 49's figures, setup
+6.1 ps at SS and hold +10.8 ps at FF, and its own round check passes.

Run 56's detailed route took far longer than run 51's, about two hours beside
the bank's round, and was still running when this pass ended. Its repair
after the route, the hold round, flat timing and the netlist simulations
have not run on it.

Scan chains by clock tap
------------------------

The chains are stitched by location after global placement, before any tree
exists, so a chain crosses from one tap of the H to another wherever its
snake does. Run 57 is a trial on run 56's database after the tree:
``scripts/scan_order_trial.tcl`` walks each of the 14 chains, finds each
register's tap by walking up its clock, and stitches the chain again with
the registers grouped by tap, in the order the chain first meets the taps.
Each register's SI takes the net that fed its old successor's SI, so buffers
on the way stay in use, and the first and last registers keep their places.
Hold is timed with placement parasitics, propagated clocks and ``scan_en``
free, as in the hold round::

   make -f $FLOW_HOME/Makefile NUM_CORES=4 DESIGN_CONFIG=flow/backend.mk LEVEL=llc_slice \
     WORK_HOME=<scratch> run RUN_SCRIPT=$PWD/scripts/scan_order_trial.tcl CORNERS='slow fast' \
     TRIAL_DATABASE=build/llc_slice/results/asap7/llc_slice/base/4_cts.odb

It printed::

   Scan order: 294 tap crossings before, 12 after; 33746 um between flops before, 33995 um after
   Scan order trial: 294 hops crossed taps, 138 of them under 0 ps of hold, lowest -48.0 ps, median 10.5 ps

=====================================  ==============  ==============
run 57, after the tree, FF             as stitched     by tap
=====================================  ==============  ==============
hops between taps                      294             12
wire between flops                     33,746 um       33,995 um
hold misses                            1,333           1,196
total negative hold slack              -20,415.8 ps    -17,478.5 ps
worst hold                             -67.6 ps        -67.6 ps
=====================================  ==============  ==============

So 138 of the 1,333 hold misses at this stage sit on hops between taps, and
grouping removes 137 of them for 249 um more wire between flops. The worst
miss is on ``u_column_east.wr_data`` scan inputs within one tap, which the
repair after the tree mends. The taps separate further on the extraction
than on these estimates (about 95 ps at FF on run 50), and run 50's worst
routed miss was on such a hop, so we expect the grouping to remove many of
the routed misses. That has not been shown on a routed database. The
grouping is not yet part of the slice's tree stage, and run 56 was built
without it.

Scan chains by tap in the flow (run 59)
---------------------------------------

The grouping is now part of the slice's tree stage. ``flow/scan_order_by_tap.tcl``
holds the walk and the restitch of the trial, and the slice's pre-tree hook
sources it once every top clock pin hangs on a tap, so the tree, the repair
after it and the global route all see the new chains. The trial script now
sources the same file. Run 59 rebuilt the slice from its tree on the bank of
run 55 at commit ``a8357b1``. The hook printed::

   Scan order: 14 chains, 294 tap crossings before, 12 after, 33735 um between flops before, 33984 um after

The 20 chains of the banks pass through the top only at their ends, so
they are left as they are. The tree is run 51's again, with the same
target of 570.3 ps and 2,210 pad buffers, because neither the tree builder
nor the balancing looks at scan nets. The repair after the tree needed fewer
hold buffers:

=====================================  ==============  ==============
stage                                  run 56          run 59
=====================================  ==============  ==============
hold buffers after the tree            3,142           2,737
hold endpoints at global route         n/a             770
hold buffers at global route           n/a             804
detailed route markers, first round    n/a             29,998
detailed route markers, last round     n/a             0
=====================================  ==============  ==============

Run 56's global route log was overwritten by run 59's before it was read,
so its global route figures are missing from the table. Run 59's detailed
route ended clean after seven rounds (29,998, 4,459, 3,351, 39, 5, 5 and 0
markers), but it took 3 hours 2 minutes at 8 threads, against 82 minutes for
run 34's route. The first round alone took about an hour. We have not found
why the route is now slower, and run 56's route was as slow.

Sign-off's slack, clocks and electrical checks then ran on the routed slice
before its repair (``signoff run signoff/llc_slice.toml -D variant=base
--only corners,parasitics,slack,clocks,electrical -j 4``)::

   fail setup/func/SS: -0.017596 ns (at least 0), ... 5 of 38758 endpoints miss, by 0.03917 ns in all
   fail hold/func/FF: -0.010422 ns (at least 0), req_data[143] to u_control.u_ingress.wr_data[143]$_DFF_P_/D; 74 of 38758 endpoints miss
   fail hold/shift/FF: -0.008573 ns (at least 0), ... 37 of 35345 endpoints miss
   PASS  clocks       10 of 10 items passed

Before any repair after the route, the slice with chains grouped by tap
already misses hold at FF on fewer endpoints, and by less, than run 53 did
after its repair. The worst functional miss is now the input
``req_data[143]``, and no longer a scan hop between taps. The clock slew at
TT fell from 58.6 to 52.6 ps on the same tree, and we have not traced why.

=====================================  ====================  ====================
sign-off check                         run 53, repaired      run 59, not repaired
=====================================  ====================  ====================
setup, functional, SS                  +2.7 ps               -17.6 ps (5 endpoints)
hold, functional, TT                   -8.2 ps (2)           -2.4 ps (2)
hold, functional, FF                   -20.8 ps (154)        -10.4 ps (74)
hold, shift, TT                        -0.7 ps               -1.6 ps (1)
hold, shift, FF                        -20.8 ps              -8.6 ps (37)
clock slew, TT                         58.6 ps (run 51)      52.6 ps
port skew, worst corner                47.3 ps (run 51, SS)  36.4 ps (FF)
slew                                   passes                59 pins over 320 ps
=====================================  ====================  ====================

The slew misses (up to 372.6 ps at SS) are the ones that the repair after
the route mends, as it did on run 53. Run 59's repair after the route and then
its hold round were started in one make run (``make llc_slice-repair``).

Flat timing, scan shift and four-state reset also ran on run 59 before its
repair (``SLICE_VARIANT=base``). The netlist simulations first failed to
build, because the slice's clock gate copies are ICGx5 cells since run 51 and
the benches had models of ICGx1 and ICGx4 only. With a model of ICGx5 of the
same function (``tb/scan_shift/ICGx5_ASAP7_75t_R.v``), both pass, and the
trace finds the top's chains as long as before (1,214 and 1,213 flops), as a
restitch that only reorders them must leave them::

   SCAN SHIFT PASS: every chain of llc_bank and llc_slice shifts intact
   RESET X PASS: no control output of llc_slice or its banks is unknown after reset
   Flat slow: 38626 clock pins, insertion 614.3 ps at u_bank2/u_control.b3_buffer[0]$_DFF_P_/CLK, earliest 497.4 ps ..., skew 116.9 ps
   Flat fast: 38626 clock pins, insertion 434.8 ps ..., earliest 296.0 ps ..., skew 138.9 ps
   Flat slow: worst setup slack -90.2 ps, worst hold slack 3.4 ps
   Flat fast: worst setup slack 134.9 ps, worst hold slack -8.3 ps

The clock figures are within 6 ps of run 51's (620.5, 119.1 and 140.3 ps),
since the tree is the same, and still miss the budget of 590 ps and 100 ps.


Repair of run 59
----------------

Run 62 is the repair after the route of run 59 (``make llc_slice-repair``,
setup margin 25 ps, hold margin 10 ps, 8 threads). Its own timing of the
extraction before any change, and then on its global routes, read::

   Repair before, slow: setup -17.6 ps (total -39.2 ps), hold 1.1 ps (total 0.0 ps)
   Repair before, fast: setup 210.2 ps (total 0.0 ps), hold -11.2 ps (total -226.0 ps)
   Repair on global routes, slow: setup -32.0 ps (total -32.0 ps), hold 13.6 ps (total 0.0 ps)
   Repair on global routes, fast: setup 200.2 ps (total 0.0 ps), hold 8.2 ps (total 0.0 ps)

The worst setup endpoint on the global routes is ``u_bank3/scan_in[4]``, a
shift path that the repair's mode times at the functional clock because
``scan_en`` is left free. Sign-off does not time it at that period, so the
repair's "unable to repair" warning comes from this path alone. The repair
added 534 slew buffers, 3 setup buffers and 3 hold buffers, resized 57 cells
for slew and 15 for setup (10 of them Vt swaps), and routed the whole level again, which ended clean after eight rounds
(29,995, 4,332, 3,238, 108, 3, 1, 1 and 0 markers) in 2 hours 46 minutes.
After the route, six Vt swaps took setup from -9.5 ps to +5.7 ps on its own
extraction.

Sign-off's slack and electrical checks on that database
(``-D variant=repair/route --only corners,parasitics,slack,electrical``)::

   pass setup/func/SS: 0.005711 ns
   fail hold/func/TT: -0.005389 ns (at least 0), req_data[143] to u_control.u_ingress.wr_data[143]$_DFF_P_/D; 2 of 38758 endpoints miss
   fail hold/func/FF: -0.013632 ns (at least 0), req_data[143] to u_control.u_ingress.wr_data[143]$_DFF_P_/D; 93 of 38758 endpoints miss
   fail hold/shift/FF: -0.012318 ns (at least 0), u_memory.skid_data[57]$_DFF_P_/QN to u_memory.mem_wb_data[57]$_DFF_P_/D; 48 of 35345 endpoints miss
   fail slew/func/SS: 2 pins over; worst place18114/Y 0.3318 ns (at most 0.32), place18568/Y 0.3314 ns (at most 0.32)

Setup passes, and this time sign-off reads the same +5.7 ps as the repair's
own last figure, where run 50 showed a gap of 16.5 ps. Hold at FF misses
by less than after run 53's repair (-13.6 against -20.8 ps) but on a few
more endpoints than before this repair (93 against 74), since the repair
times hold on global routes, which here read it 23 ps better at FF than the
extraction after the route (+8.2 against -15.0 ps).

The two slew misses are ``BUFx3`` cells that each drive one bit of
``wr_data`` or ``fill_data`` to a pair of banks, over 53 fF of wire, 59 fF
in all. The repair's global routes had put them under the limit, even with
its margin of 30%. An LVT ``BUFx3`` on the same wire reads 267.1 ps, a
``BUFx4f`` 251.5 ps, and both paths keep over 240 ps of setup slack. Since
a Vt swap changes no wire, the slice now ends with a slew round after the
hold round (``flow/route_slew.tcl``). Every RVT driver over 320 ps at any
corner on the extraction takes its LVT twin, and the database is written
again with the same wires and extraction. On run 62's database it found
exactly the two pins of sign-off and took both to 267 ps. The 905 MHz
round of the slice gets the same stage, with SLVT offered after LVT.

Hold round on run 62
--------------------

Run 63 is the hold round on run 62's database, in the same make run. On
the extraction it put 239, 50, 9 and 1 ``BUFx2`` ahead of pins under its
target of 5 ps, 299 in all, and moved no other cell. Its incremental route
of the 538 touched nets around every other wire ended clean after six rounds
(676, 46, 32, 1, 1 and 0 markers) with no DRT-1231, but took 1 hour 22
minutes at 8 threads, since the router's first round still walks the whole
die. Its own timing of the new extraction::

   Hold round before, fast: setup 245.5 ps (total 0.0 ps), hold -13.3 ps (total -275.1 ps)
   Hold round routed, slow: setup 5.7 ps (total 0.0 ps), hold 10.8 ps (total 0.0 ps)
   Hold round routed, typical: setup 168.7 ps (total 0.0 ps), hold 7.8 ps (total 0.0 ps)
   Hold round routed, fast: setup 244.9 ps (total 0.0 ps), hold 4.3 ps (total 0.0 ps)

The slew round was written while the hold round ran, so the hold round's
database was first built as the final one and then moved under ``hold/``,
where the new Makefile expects it. The slew round then ran on it and again
took the same two drivers from 331.7 and 331.4 ps to 267.0 and 267.2 ps.

Sign-off's slack, parasitics and electrical checks on the hold round's
database (``-D variant=repair/hold``) show that run 63 is not a valid
layout::

   fail SS: 299 of 63962 loaded nets have no or partial parasitics (unrouted or open?): hold_round26863, hold_round26864_net, ...
   fail pending/hold/func/FF: nothing fails under the pending row llc_slice:slack:hold/func/FF: remove the row

The 299 nets without wire are the new nets of the 299 buffers. The round
opened its incremental global route after inserting them, and the global
router only follows nets that change once it is open, so those nets got no
guides and the detailed route left them open. Its clean route and the hold
that passes in sign-off are therefore not real, because open nets are timed
without wire. The script now opens the incremental route before the first
buffer, as the repair does. That fix has not run yet, so the pending hold
rows keep run 62's figures. A full sign-off of the slice, flat timing and
the netlist simulations have not run on runs 62 and 63.

Both levels built again (runs 64 and 65)
----------------------------------------

The build folder of runs 55 to 63 was lost with its machine, so both levels
were built again from an empty folder with the committed files of
``f4ee2af`` at 8 threads. Run 64 is the bank through its repair after the
route (``make llc_bank-repair``, 92 minutes), and run 65 the slice on it
(``make llc_slice-repair``), which goes on through the repair after the
route, the hold round with its fix and the slew round.

Run 64's repair added the same 715 cells as run 55, and its full sign-off
(``signoff run signoff/llc_bank.toml --record -j 4``, 22 minutes) ends
``SIGNOFF PASS llc_bank: 28 passed``, with run 55's figures to the last
digit::

   pass setup/func/SS: 0.003616 ns ... u_write_queue.order_count[0]$_SDFF_PP0_/QN to u_data_array.pair[3].u_low.u_macro/wd_in[108]
   pass port_skew/func/SS/clk: 0.031836 ns (at most 0.05745)
   pass slew/func/TT: 56.543 ps (at most 60)
   pass drop/VSS: 0.64314 % (at most 1)

The record check is not applicable in a run that writes the record, so
this run counts 28 checks where run 55 counted 29. Its figures replace
run 42's, which the bank's rows of ``runs/signoff.csv`` still held.

Run 66 is the bank's 905 MHz round on run 64 (``make eco-bank``). It ends
``SIGNOFF PASS llc_bank_905: 30 passed`` with run 58's figures, setup
+6.1 ps at SS and hold +10.8 ps at FF, and the record check compares its
figures with the record and passes. The round check reads::

   ECO: 1 of 34245 cells moved (0.00%), 1 resized, 168 swapped to another Vt, 3 buffers added
   ECO: 0 of 29439 placed cells SLVT (0.00%)
   ECO check of llc_bank passed

Run 65's global route repaired the same 770 hold endpoints with the same
804 buffers as run 59, so the slice is being rebuilt to run 59's database.
Its detailed route ran much faster on this machine, 1 hour 31 minutes at
the same 8 threads against run 59's 3 hours 2 minutes, and ended clean after
seven rounds (19,993, 3,530, 2,605, 33, 5, 5 and 0 markers). The counts of
the first three rounds differ from those recorded for run 59 (29,998, 4,459
and 3,351), but sign-off's slack, clocks and electrical checks on the routed
slice before its repair (``-D variant=base``) give run 59's figures to the
last digit::

   fail setup/func/SS: -0.017596 ns (at least 0), ... 5 of 38758 endpoints miss, by 0.03917 ns in all
   fail hold/func/FF: -0.010422 ns (at least 0), req_data[143] to u_control.u_ingress.wr_data[143]$_DFF_P_/D; 74 of 38758 endpoints miss
   pass slew/func/TT: 52.609 ps (at most 60)
   pass port_skew/func/FF/clk: 0.036379 ns (at most 0.05745)
   fail slew/func/SS: 36 pins over; worst _44552_/Y 0.3726 ns (at most 0.32)

The repair after the route then read the same figures before and on its
global routes as run 62 and added 540 cells. Its full route ended clean
after eight rounds (19,994, 3,345, 2,535, 78, 3, 1, 1 and 0 markers), and
the whole stage took 78 minutes against run 62's 2 hours 46 minutes of
route alone. Sign-off's slack and electrical checks on it
(``-D variant=repair/route``) read run 62's figures again: setup +5.7 ps,
hold -13.6 ps at FF on 93 endpoints, and the two slew misses of 331.8 and
331.4 ps.

Hold round of run 65
--------------------

With the route opened before the first buffer, the hold round put the same
299 ``BUFx2`` ahead of the pins under 5 ps at FF (239, 50, 9 and 1 in four
passes), and the incremental route now routed their new nets. But it did
not end clean. After 988, 98, 170 and 87 markers it stayed at 87 through
the router's last rounds, in 33 minutes at 8 threads, and the round wrote
its database with them::

   35 Short, 27 Metal Spacing, 14 Lef58CutSpacingTable, 9 Lef58EolKeepOut, 2 Lef58SpacingEndOfLine
   srcs: net:_21469_ net:hold_round27006    on M2
   srcs: net:VDD net:net22244               on M4

They lie between the new nets and old wires beside the new buffers, some of
them clock nets and supply straps, which the router keeps as it was given
them. This is the same stall as the bank's run 40 (607 markers), and run 63
hid it only because its new nets were never routed. Its own timing of the
new extraction read setup +5.4 ps at SS and hold +2.6 ps at FF, and the
slew round then took the two slow drivers to 267 ps as before.

Sign-off's slack, parasitics, electrical and routing checks on the final
database (``--only corners,parasitics,slack,electrical,routing``) read::

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   fail hold/func/FF: -0.000524 ns (at least 0), mem_fill_data[240] to u_memory.fill_data[240]$_DFF_P_/D; 1 of 38758 endpoints miss

=====================================  ====================  ====================
sign-off check                         after the repair      after the hold and
                                       (runs 62 and 65)      slew rounds (run 65)
=====================================  ====================  ====================
setup, functional, SS                  +5.7 ps               passes
hold, functional, TT                   -5.4 ps (2)           passes
hold, functional, FF                   -13.6 ps (93)         -0.5 ps (1)
hold, shift, TT                        -0.9 ps (1)           passes
hold, shift, FF                        -12.3 ps (48)         passes
slew                                   331.8 ps (2 pins)     passes
detailed route markers                 0                     87, left by the
                                                             hold round
=====================================  ====================  ====================

Sign-off's routing check looks for opens and unrouted nets and passes with
the markers, and its DRC deck did not run, so no sign-off item has judged
them yet. The database is not a valid layout while they stand. The one hold
miss is an input path that the round read at about +2.6 ps, so the gap
between the round's timing and sign-off's is about 3 ps on it.

The route of the hold round therefore now ends in ``flow/route_markers.tcl``.
When markers remain, every signal net that a marker names (for a buffer's
pin shapes, every net of that buffer) loses its wire and is routed again, at
most three times, and a round that still has markers stops without writing
a database. The parser was tried on run 65's report, where it finds 87
markers on 116 signal nets, and it stops on a report that names a net the
database does not hold. ``scripts/hold_route_trial.tcl`` applies the same
step to run 65's hold database outside the build. With the wires of
those 116 nets destroyed, one route ended clean after four rounds (774,
28, 10 and 0 markers) in 35 minutes at 8 threads, and printed
``Route trial: route clean``. The trial's database was neither extracted
nor timed, so what the new wires do to hold is not known. The hold round
with the new step has not run in the flow. The full sign-off of the slice, flat timing, the
netlist simulations and the slice's hand-off views were not run on run 65.

Hold round of run 67
--------------------

Run 67 ran the hold round again on run 65's repaired database, with the
marker step and a target of 8 ps in place of 5 ps. The extra 3 ps is the gap
that run 65 showed between the round's own timing of its extraction (+2.6 ps
at FF) and sign-off (-0.5 ps) on the same input path. The round put 556
buffers in four passes, against 299, and its timing before the route read::

   Hold round: pass 0, 443 pins under 8 ps, 441 buffers
   Hold round after the buffers, fast: setup 245.5 ps (total 0.0 ps), hold 5.1 ps (total 0.0 ps)
   Hold round: 556 buffers added, 0 cells moved, 997 nets to route again

The four pins that stay under the target have less than 40 ps of setup, so
the round leaves them. The incremental route stopped once with DRT-1231 and
ran again without that net's wire, as the retry allows, and then ended at
153 markers (61 shorts, 35 metal spacing, 30 end-of-line keep-out, 20 cut
spacing, 7 end-of-line spacing). Most shorts lie on M2 between a new
buffer's net and a neighbour's net. The marker step then routed the 162
signal nets that the markers name again, three times in the same session,
and each route ended at the same 153 markers::

   Hold round: 153 route markers, route again without the wires of 162 nets
       Completing 100% with 1270 violations.
       ...
       Completing 100% with 153 violations.

The trial on run 65 had routed its markers clean in a fresh session, on a
database read from disk. The same step inside the round's own session does
not, and we did not find why. The fourth route could only end the same way
and write no database, so we stopped run 67 during it.

The hold round is now two sessions. ``flow/route_hold.tcl`` puts the buffers,
routes once and writes ``hold/routed.odb`` with its markers, and
``flow/route_hold_final.tcl`` reads that database, routes the marked nets
again as the trial did, and fills, extracts and writes the views. The second
script was tried on run 65's hold database with an empty marker report, so
every step after the marker route ran once before the flow used it.

Hold round of run 69
--------------------

Run 69 is run 67 again with the hold round in two sessions. The first
session gave run 67's 556 buffers, its DRT-1231 retry and its 153 markers
to the marker, and wrote them. The second session read that database,
destroyed the wires of the 162 nets that the markers name and routed them
again once, and that route ended clean::

   Hold round: 153 route markers, route again without the wires of 162 nets
       Completing 100% with 1254 violations.
       Completing 100% with 49 violations.
       Completing 100% with 26 violations.
       Completing 100% with 2 violations.
       Completing 100% with 2 violations.
       Completing 100% with 0 violations.
   Hold round: route clean

So the same nets that ended at the same 153 markers three times inside the
first session route clean in a fresh one. The first route took 65 minutes
with its retry, and the second session 50 minutes at 8 threads. The round's
own timing of the new extraction read::

   Hold round routed, slow: setup -1.5 ps (total -1.5 ps), hold 16.7 ps (total 0.0 ps)
   Hold round routed, fast: setup 234.4 ps (total 0.0 ps), hold 0.6 ps (total 0.0 ps)

Both worst endpoints are registers of ``mem_wb_data`` on the memory side,
``mem_wb_data[82]`` for setup and ``mem_wb_data[73]`` for hold, where the
new wires of the marker route lie. Against run 65, hold at FF is 2.0 ps
worse in the round's own timing despite the higher target, and setup 6.9 ps
worse.

The slew round swapped the same two drivers to their LVT twins as before
(331.7 and 331.5 ps to 267 ps). Sign-off's partial run on the final database
(``--only corners,parasitics,slack,electrical,routing``) read::

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 37 items passed
           fail setup/func/SS: -0.001523 ns (at least 0), u_column_west.writeback_stage.u_writeback_output.read_pointer[0]$_SDFFE_PP1P_/QN to u_memory.mem_wb_data[82]$_DFF_P_/D; 1 of 38758 endpoints miss
           fail pending/hold/func/FF: nothing fails under the pending row llc_slice:slack:hold/func/FF: remove the row
   PASS  corners      11 of 11 items passed
   PASS  routing      6 of 6 items passed
   figures: wire_length_um=1.1412e+06 period_ns=1.149 setup_slack_ns=-0.001523 hold_slack_ns=0.000649

=====================================  ====================  ====================  ====================
sign-off check                         after the repair      hold round at 5 ps    hold round at 8 ps
                                       (runs 62 and 65)      (run 65)              (run 69)
=====================================  ====================  ====================  ====================
setup, functional, SS                  +5.7 ps               passes                -1.5 ps (1)
hold, all modes and corners            -13.6 ps (93) at FF   -0.5 ps (1) at FF     +0.6 ps at FF
slew                                   331.8 ps (2 pins)     passes                passes
detailed route markers                 0                     87                    0
=====================================  ====================  ====================  ====================

Run 69's route is clean, sign-off's slack check finds no hold miss in it,
and it misses setup by 1.5 ps on one endpoint. Both
of its worst paths end at ``mem_wb_data`` registers, where the marker route
of the second session laid new wires after the repair's last setup swaps.
Neither the hold round nor the slew round repairs setup, so the fix that we
would try next is a Vt swap for setup on the final extraction, as the
repair does with ``swap_vt``, with the new hold buffers kept out of it. It
has not been written or run. The pending hold row was replaced by a setup
row for this miss. Sign-off's clocks check (``--only clocks``) passes on
run 69, with port skew 36.2 ps, clock slew 51.0 ps, and the port clock
reference at 518.7, 399.5 and 334.2 ps at SS, TT and FF. Sign-off's DRC deck
(``--only drc``) was started on run 69 and stopped after 32 minutes without
a result, at the end of the session, so run 69's DRC is not known. The full
sign-off with its record, flat timing, the netlist simulations and the
slice's hand-off views were not run on run 69.

Setup swaps and sign-off of run 70
----------------------------------

Run 69 missed setup by 1.5 ps on one register of ``mem_wb_data``, where the
marker route of the hold round laid new wire after the repair's last setup
swaps. The slew round now also swaps cells for setup on the same extraction.
Each endpoint under 3 ps has the RVT cells of its worst path swapped to LVT,
the slowest stage first, until the endpoint reaches the margin. A swap is
undone if the endpoint gains nothing, or if any path through the cell falls
under 8 ps of hold at any corner, which is the hold round's own target. The
LVT twin has the outline and pins of the RVT cell, so no wire changes and the
extraction still holds. Run 70 ran the new slew round on run 69's hold round,
and nothing before it was built again::

   Slew round after slew swaps, slow: setup -1.5 ps (total -1.5 ps), hold 10.9 ps (total 0.0 ps)
   Setup swap: _55073_ OAI22x1_ASAP7_75t_R to OAI22x1_ASAP7_75t_L, u_memory.mem_wb_data[82]$_DFF_P_/D from -1.5 ps to 32.3 ps
   Setup swaps: 1 cells swapped, 0 undone, 0 endpoints under 3 ps after
   Slew round after, slow: setup 4.8 ps (total 0.0 ps), hold 10.9 ps (total 0.0 ps)
   Slew round after, fast: setup 244.3 ps (total 0.0 ps), hold 0.6 ps (total 0.0 ps)

One swap was enough. The new worst setup path is in the tag pipeline, from
``t2_op[1]`` to ``t2_allowed[3]``, and hold did not move at any corner.

Sign-off's full run on run 70 with ``--record`` (``-j 4``, 103 minutes, most
of them in the DRC deck) ends::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  goals        4 of 5 items passed
           fail bench_one_bank_hit_beats_per_cycle: 0.9309 (at least 1) [open: ...]
   SIGNOFF OPEN llc_slice (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ====================  ====================
sign-off check                         run 69                run 70
=====================================  ====================  ====================
setup, functional, SS                  -1.5 ps (1)           +4.8 ps
hold, all modes and corners            +0.6 ps at FF         +0.6 ps at FF
port skew, SS, TT and FF               36.2 ps               29.1, 33.1, 35.9 ps
clock slew, TT                         51.0 ps               51.0 ps
static drop, VDD and VSS               not run               1.49%, 1.56%
DRC deck                               stopped unfinished    passes, 360 of 1800 windows
LVS, equivalence, gate simulation      not run               pass
mutants, all and control               not run               93% and 85%
coverage, lines and branches           not run               99.8% and 99.7%
power, TT, workload                    not run               322.7 mW
=====================================  ====================  ====================

The DRC deck ran on 360 of the die's 1,800 windows, the draw of the default
seed, and 283,653 markers lie in 17 rules that stock blocks break too, which
the deck does not judge. A second run of the deck alone with another draw
(``--only drc --seed 2``, 98 minutes at ``-j 3``) passes on the 360
windows of its draw, with 288,705 markers in the same 17 rules. The two draws may
share windows, and the rest of the die was not checked. The two listings added after run 34 were part of
this run and pass. The only open item is the one-bank streaming goal, which
needs more command credits per bank in the RTL and stands in the pending
list.

On the same databases ``make flat-timing`` reads 614.5 ps of insertion and
116.3 ps of skew at SS, and 138.5 ps of skew at FF, against 590 ps and
100 ps, so the clock budget stays open. Flat hold is +0.9 ps at FF on the same
``mem_wb_data[73]`` register that sign-off names. Flat setup at SS is
-59.1 ps on the scan path from ``scan_in[33]`` to the SI pin of a fill buffer
register in ``u_bank3``. The functional constraints time that pin, because
the scan flop's view carries one setup check on SI with no condition on
``scan_en``. Sign-off times the slice with the bank's timing view, whose
setup check at ``scan_in[4]`` is 25.2 ps at SS, and reads no functional miss
there, while in the shift mode the same path passes by 5.3 ns. The path is
false in the functional mode, where ``scan_en`` is held low, but the 59 ps
between the bank's view and the flat netlist on it has not been traced, and
it stands as an open weakness of the bank's view. ``make scan-shift`` passes (34 chains of the slice intact after 2,444
shift cycles) and ``make reset-x`` passes. ``make handoff-870`` built every
view of the slice from run 70.

Slew at the banks' input pins
-----------------------------

Sign-off's electrical check reads slew at the pins of standard cells, and
the bank's timing view sets no slew limit at its input pins, so slew at the
banks' pins is judged by neither. A probe of run 70's final database in
OpenROAD at SS (run 73, the flow's own extraction and functional
constraints) read it at every input pin of the four banks, and is now our
own check ``make bank-pin-slew``, which fails on run 70::

   Bank pin slew: 2384 bank input pins, 926 over 320 ps, worst u_bank2/wr_data[39] 997.4 ps
   Bank pin slew: wr_data, 473 pins over 320 ps
   Bank pin slew: fill_data, 436 pins over 320 ps
   BANK PIN SLEW FAIL

The probe read 373.5 ps at ``u_bank3/scan_in[4]``. The rest are 17 pins of ``scan_in``, ``cmd_line``, ``fill_buffer``,
``fill_last``, ``fill_valid`` and ``rst_n``. The top's drivers read under
320 ps at their own pins, and the slow edges come from the wire to the bank
pin. The bank's view gives its input checks as single values, whatever the
input slew, so the slice's sign-off times these pins as if their edges were
sharp, and the bank itself was signed off with a BUFx4 driving its inputs.

Flat timing reads the bank's own cells behind those edges. On run 70 it
finds five setup misses at SS, all at SI pins of the first register of a
bank's scan chain behind a ``scan_in`` feedthrough (-59.1, -39.3, -32.0,
-26.1 and -20.0 ps, 176.4 ps in all), and no miss on the ``wr_data`` and
``fill_data`` paths. On the worst of them the bank's first buffer takes
217.4 ps with the wire before it, where the slice's own timing puts the
edge at the bank pin 123.6 ps after the top's last buffer and a setup check
of 25.2 ps behind it. We take the slow edge to be the cause of the 59 ps
between sign-off and flat timing on that path, which the scalar checks of
the view cannot show, but a bank report with that input slew was not run.

The specification's slew limit of 320 ps is therefore missed at 926 bank
pins, and only our own check fails on it. The fix that we
would make is to give the banks' input pins the limit in the slice's
constraints, so that the repair buffers these nets, which means building the
slice again from its placement and freezing its netlist again. It has not
been made. The check did not run on the 905 MHz slice, whose SLVT cell the
flow's own libraries for the 870 MHz build do not hold.
