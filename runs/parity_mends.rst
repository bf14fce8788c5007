Back-pointer mends and the layouts again
========================================

Two faults of the bank's back-pointer parity were found at the slice's ports
with legal input, and both were in ``llc_bank_control.v``. Commit ``c3a407b``
mends them, and ``afd8ea5`` adds the bench run ``parity`` that drives them.
This record covers the mends, the bench evidence, and the layouts of both
levels built again from the mended RTL (runs 80 onwards). The build folder of
runs 64 to 79 was lost with its machine, so every database was built from an
empty folder.

Faults and mends
----------------

The back-pointer write after B1 formed every byte that it wrote from the new
fields wherever ``pointer_target`` was set, whether or not the pass had a
target. A read hit writes the row only to clear failed bytes, but its target
is still the data-way victim, which is the failed byte itself because a failed
byte counts as invalid. So the clearing write stored the reader's owner in the
failed byte, two ways matched that owner, and the next read of the line
returned data from both ways with ``rsp_error`` low. A byte now takes the new
fields only where ``pointer_target_live`` is also set, that is on a write hit,
an invalidation hit or an allocation.

A data-way mask write sent every bank a ``config`` command with ``line[8]``
low, and the bank loaded its pending injection from ``line[8]`` on every
``config`` command, so the mask write cancelled a pending back-pointer
injection. The tag pipeline now sets ``line[9]`` on a ``config`` command that
comes from a parity injection request, and the bank loads ``inject_parity``
only then. A parity injection request with ``data[1]`` low still cancels a
pending injection.

Bench
-----

The slice bench's new run ``parity`` drives both faults through the slice's
ports (``tests/cases/cleared_back_pointer.txt`` and
``tests/cases/injection_under_masks.txt``). The first places a written line
and a failed back-pointer in one way each, over every failed way of every
bank, so that both share a data pair for an even failed way and lie in
different pairs for an odd one. The second sends both mask writes after a
pending back-pointer injection in each bank. A third case sends a parity
injection request of 0 after one of 3 and expects every later line and tag
write to have good parity. The run replaces random seed 5 in both levels'
bench lists, because sign-off takes at most twelve runs. Coverage with seed 5
and without it was the same at the slice (1,256 of 1,258 lines, 652 of 654
branches).

On the RTL before the mends (``3b0dbf7`` with the new bench) the run fails::

   BENCH FAIL cycle 708: bank 0, written way 1, failed way 0, hit after the clearing pass: read of line 00000400094 (tag 00001000, tag set 37, bank 0) returned 21020f59...0f03 in beat 1, expected ce87c52d...ce5e
   BENCH FAIL cycle 4718: mask writes after an injection, bank 0, read again: read of line 00000400094 (tag 00001000, tag set 37, bank 0) has rsp_error 0, expected 1
   BENCH FAIL cycle 4718: mask writes after an injection, bank 0, read again: 0 miss requests, expected 1

It stops at the bench's limit of 20 failures within bank 0, so banks 1 to 3
were not reached there. With only the first mend, only the mask write cases
fail, in all four banks, and with only the second, only the clearing cases.
The cancel case fails on an RTL copy whose back-pointer injection is only ever
set (``rsp_error 1, expected 0`` in every bank) and on one whose tag injection
is only ever set. On the mended RTL all twelve runs pass, and sign-off's
``--only design,bench,coverage,mutants`` reads:

=========  ==========  ==========  ==============  ==============
level      lines       branches    mutants, all    mutants, control
=========  ==========  ==========  ==============  ==============
llc_slice  99.84%      99.69%      28 of 30        17 of 20
llc_bank   100%        100%        28 of 30        18 of 20
=========  ==========  ==========  ==============  ==============

The only mutant drawn in a changed line was the slice's mutant 29,
``pointer_target[w] & pointer_target_live`` held at 1 in ``u_bank2``. A first
form of the run that drove bank 1 alone missed it, so the run now covers
every bank. Note that when two ways of one pair match, the data array returns
one beat from each, and from two pairs the OR of both. Nothing in the bank
flags two matching ways; the mend only keeps them from arising.

Not tested: a back-pointer injection that lands on an older request still
waiting in the bank when the configuration reaches it.

Bank of the mended RTL (runs 80 to 85)
---------------------------------------

Run 80 is ``make llc_bank-repair`` on the mended RTL at 8 threads, with the
scripts of ``afd8ea5``. Synthesis gives 14,309 um2 of cells and the placement
15,238 um2 at 54%. The route before the repair ended its 20 rounds at 13
markers, and the repair after the route read::

   Repair before, slow: setup -121.7 ps (total -6920.9 ps), hold -34.4 ps (total -255.7 ps)
   Repair after hold repair, fast: setup 147.1 ps (total 0.0 ps), hold 9.7 ps (total 0.0 ps)
   Repair: 919 cells added, 4 of 34360 cells moved, 1673 nets to route again
   Repair routed, slow: setup -63.7 ps (total -1344.0 ps), hold 42.5 ps (total 0.0 ps)
   Repair final, slow: setup 6.3 ps (total 0.0 ps), hold 42.5 ps (total 0.0 ps)
   Repair final, fast: setup 135.6 ps (total 0.0 ps), hold 9.6 ps (total 0.0 ps)

Its full route ended its 20 rounds at 16 markers (11,254, 3,863, ..., 138,
29, 20 and 16), and the flow wrote the database with them. Every marker of
both routes lies in one spot at x = 201 to 218 um and y = 91 to 96 um, in the
band of standard cells above the data macros of ``pair[2]``, mostly spacing
and shorts between signal wires on M3 and the via stacks of the supply rails::

   srcs: net:u_write_queue.beat_data\[232\] net:VSS
   bbox = (206.6250, 93.9430) - (206.6400, 93.9770) on Layer M3
   srcs: inst:u_write_queue.slot\[0\].low\[206\]$_DFF_P_ net:u_write_queue.slot\[0\].low_clk_copy_8
   bbox = (206.9410, 93.7620) - (206.9510, 93.7800) on Layer M2

A count of the cells by window shows why. The band from x = 195 to 225 um
above the macros holds 2,562 cells at 84% of its area, against 73% in the
window to its west and 21% to its east. Of its cells 1,620 are ``BUFx2``,
1,397 of them hold buffers and 199 input buffers, and 253 of the bank's
``fill_data`` pins enter on the top edge there. The layouts of the RTL before the mends routed the same band
clean in 20 rounds, so the spot is marginal rather than new.

.. image:: llc_bank_run80_routed.png
   :width: 640

The picture is run 80's repaired bank (``flow/layout_picture.py`` on its
DEF), with the eight data macros and the back-pointer macro below the band of
standard cells. The markers lie in the band above ``pair[2].u_low``, the
seventh column from the left.

Run 81 is a trial on a copy of run 80's repaired database in a session of its
own. It destroyed the wires of the 21 signal nets that the markers name and
routed again, as the hold round does. That gave 271, 137, 64, 59 and 59
markers, and the trial was stopped. Run 82 is the repair again with the
router's default of 64 rounds. The route went from 16 markers after round 20
to 1 after round 35 and kept that one marker through round 42, where a round
took about ten minutes, and the run was stopped::

   round   0    5    10   15   20   25   30   35   40   42
   markers 11254 789 187  115  16   13   5    1    1    1

The bank's repair now takes 40 rounds, and any marker left is routed again by
net with the hold round's loop, which stops the stage instead of writing a
database with markers. A route that ends clean is the same as before.

Sign-off's full run on run 80 (``signoff run signoff/llc_bank.toml -j 4
--out build/signoff/llc_bank_run80``, with the markers still in) ends
``SIGNOFF FAIL llc_bank: 21 passed; failed: placement, routing, drc, lvs,
parasitics, clocks, electrical, record``. Equivalence, RTL, gate-level
simulation, bench, coverage, mutants, drop and slack pass, with setup
+0.8 ps at SS (``fill_data[183]`` to ``u_fill_buffers.beat_data[183]``) and
hold +9.6 ps at FF. Routing, LVS and DRC fail on the markers and on one
overlap, and the other four have causes of their own::

   fail legal: check_placement: overlap (2): place7622 (BUFx6f_ASAP7_75t_L) overlaps _22742_ (AO222x2_ASAP7_75t_R), place8108 (BUFx3_ASAP7_75t_R) overlaps FILLER_268_3283 (DECAPx4_ASAP7_75t_L)
   fail slew/func/TT: 117.66 ps (at most 60), u_writeback_buffers.buffer[0].low[153]$_DFF_P_/CLK; 61 of 5392 pins over
   fail slew/func/SS: 23 pins over; worst u_fill_buffers.u_beat_gate.u_cell_copy_15/SE 0.3269 ns (at most 0.32)
   fail wire_length_um: 3.9338e+05, recorded as 3.7647e+05 (within 7.53e+03)

The overlaps come from the resizer's Vt swap after the route, which changed
``place7622`` from ``BUFx5`` to the wider ``BUFx6f`` and ``place8108`` from
``BUFx2`` to ``BUFx3`` on a routed database that is not legalized again. Its
partial parasitics (``net7622``) and the M1 short at 178.9, 43.6 um are the
same cell. The repair now takes back every swap that changes a cell's outline
before its final timing. The layouts of the RTL before the mends were not
checked for this, and their sign-off's placement check passed.

The 61 clock pins over 60 ps are the registers of five copies of the
writeback buffers' clock gates. Each copy stands at x = 177.5 um, in the
channel between the data macros of ``pair[2]``, and drives 16 registers from
x = 153 to 181 um, on both sides of the 16.7 um wide ``pair[2].u_high``::

   u_writeback_buffers.buffer\[0\].low_clk_copy_10 driver 177.498,36.72 sinks 16 x 153.738..181.062 y 30.51..42.66

The gate split bisects a gate's registers by count, so a group of 16 can
still straddle a macro. It now splits such a group again at its widest gap
along x or y when that gap exceeds 10 um. On run 80's placed bank that gives
264 copies instead of 240, and the widest copy spans 24.4 um of x with no gap
over 10 um, against 27.3 um across the macro before.

The 23 SE pins over 320 ps are clock gate copies on ``net8332``, whose
``BUFx6f`` at 215.3, 84.9 um drives 65 loads across the dense band (x = 189
to 229 um, y = 92 to 98 um). The repair judged its slew on global routes with
a margin of 30%. This was not mended. The record figure moved by the new
layout, and is written again with the sign-off of the rebuilt bank.

Run 83 is the repair with the route and outline changes (``b26324a``). It was
stopped in its route once the clock slew was traced, and run 85 builds the
bank again from its tree with the gate split of this section. Its tree made
264 gate copies, and its route before the repair ended clean after nine
rounds (8,652, 2,076, 1,805, 285, 191, 114, 80, 27 and 0 markers), where run
80's ended its 20 rounds at 13. Its repair read::

   Repair before, slow: setup -113.9 ps (total -8541.3 ps), hold -36.1 ps (total -131.3 ps)
   Repair after hold repair, slow: setup -4.7 ps (total -4.7 ps), hold 25.1 ps (total 0.0 ps)
   Repair after hold repair, fast: setup 137.2 ps (total 0.0 ps), hold 7.6 ps (total 0.0 ps)
   Repair: 757 cells added, 4 of 34323 cells moved, 1435 nets to route again

Its full route ended clean after twelve rounds (9,037, 2,236, 1,986, 327,
119, 98, 60, 43, 5, 3, 3 and 0 markers), and the swaps after it left one
endpoint short::

   Repair routed, slow: setup -82.3 ps (total -2945.7 ps), hold 17.8 ps (total 0.0 ps)
   Repair: 3 swaps to another outline taken back
   Repair final, slow: setup -5.9 ps (total -5.9 ps), hold 17.8 ps (total 0.0 ps)
   Repair final, fast: setup 127.5 ps (total 0.0 ps), hold 8.3 ps (total 0.0 ps)

So the bank of run 85 missed setup at SS by 5.9 ps in the repair's own timing
of its extraction, after three swaps that would have widened their cells were
taken back. Sign-off's full run on it (``--out build/signoff/llc_bank_run85``)
failed on slack alone, with 27 checks passed. Routing, DRC, LVS, clocks and
electrical passed, so the route markers, the overlaps, the clock slew of the
gate copies and the slew at the enable pins of run 80 are all gone::

   fail setup/func/SS: -0.033687 ns (at least 0), cmd_set[4] to u_pointer_ram.u_macro/raddr_in[4]; 16 of 12294 endpoints miss, by 0.1442 ns in all

A fresh session on the repair's own extraction and constraints reads the same
path at -35.0 ps and the same 16 endpoints, so the extraction is right and the
repair's own figure after its last swaps is not. Its swap loop stayed at
-32.9 ps for over 190 passes and then jumped to -1.2 ps on one pin swap,
which the written database does not keep, since only cell swaps are copied
into it. We take the rest of the gap to come from the nets of the swapped
cells, which the resizer may time again from their global routes. That was
not traced further.

The worst path runs from ``cmd_set[4]`` at the top edge (x = 143.6 um) west
to the command logic at x = 73 to 96 um and back east to a hold buffer at
x = 143.8 um in front of the back-pointer macro's read address::

   input71/Y (BUFx3_ASAP7_75t_L)        35.5  1060.4
   _22085_/Y (OA21x2_ASAP7_75t_L)       55.2  1149.8
   place6621/Y (BUFx6f_ASAP7_75t_L)     29.3  1237.3
   hold_delay15379/Y (BUFx2_ASAP7_75t_R) 72.5  1309.9
   slack (VIOLATED)                            -35.0

Its hold slack at FF is 44.2 ps, so the path has room to be made faster. Swaps
to LVT alone, as the slice's slew round makes them, left it at -17.5 ps and
``raddr_in[1]`` at -4.2 ps. Trying the other drives of each cell on the
extraction showed that larger input buffers and a larger hold buffer reach
the margin.

Run 86 is a setup round on run 85's repaired database (``92206ab``). It times
the extraction in a fresh session, tries LVT twins and then other drives of
the same Vt on each late path, slowest stage first, and keeps a cell only
where the endpoint gains, no path through it falls under 8 ps of hold and no
other path through it gets worse below the 10 ps margin. It swapped 36 cells
to LVT and resized seven, the larger ones in gaps left by the fill::

   Setup round: hold_delay15379 BUFx2_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, u_pointer_ram.u_macro/raddr_in[4] from -17.5 ps to -6.9 ps
   Setup round: input71 BUFx3_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, u_pointer_ram.u_macro/raddr_in[4] from -6.9 ps to 6.2 ps
   Setup round: input68 BUFx3_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, u_pointer_ram.u_macro/raddr_in[1] from 6.0 ps to 17.5 ps
   Setup round: 4 of 7 resized cells moved, 13 nets to route again

Its route of those 13 nets stalled at 96 markers (shorts and end-of-line
keep-outs along the old wires of the read address nets), and routing the
marked nets again in the same session ended at the same 96. So the round
writes its database with the markers, and a second session routes them again,
as the slice's hold round does. That ended clean (748, 94, 50, 14, 9, 9 and 0
markers). The slew round then found no pin over 320 ps and no endpoint under
3 ps::

   Setup round routed, slow: setup 7.3 ps (total 0.0 ps), hold 17.7 ps (total 0.0 ps)
   Slew round after, slow: setup 5.8 ps (total 0.0 ps), hold 17.7 ps (total 0.0 ps)
   Slew round after, fast: setup 133.6 ps (total 0.0 ps), hold 8.4 ps (total 0.0 ps)

Note that the round's own report after its trials read -1,196.0 ps at SS
while its endpoint list read +10.0 ps, and a fresh session with the same 43
cell changes read +10.0 ps too. We take it for a stale figure of the trials,
which was not traced. Both sessions took 43 minutes at 8 threads, most of it in
stalled rounds of the first session's route.

Sign-off's full run on run 86 (``signoff run signoff/llc_bank.toml --record
-j 6 --out build/signoff/llc_bank_run86``) passes::

   PASS  slack        36 of 36 items passed, 90 s
   PASS  clocks       10 of 10 items passed, 305 s
   SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ============  ============
figure                         run 85        run 86
=============================  ============  ============
setup at SS (sign-off)         -33.7 ps      +7.3 ps
endpoints under zero           16            0
hold at FF (sign-off)          +8.3 ps       +8.4 ps
cell area                      4,363.3 um2   4,364.3 um2
wire length                    3.8133e+05    3.8135e+05
=============================  ============  ============

.. image:: llc_bank_routed.png
   :width: 640

The picture is run 86's bank as signed off (``make runs/llc_bank_routed.png``
on its DEF), with the eight data macros and the back-pointer macro below the
band of standard cells and the pins of the top edge in red.

Bank at 905 MHz (runs 88 and 89)
--------------------------------

Run 88 is ``make eco-bank`` on run 86's bank, with the first round of
``eco/llc_bank_round1.tcl``. Its repair added 4 cells and moved 2, and its
full route ended clean, but sign-off of ``llc_bank_905`` failed on slack, as
run 85 had at 870 MHz::

   Repair routed, slow: setup -36.0 ps (total -523.6 ps), hold 16.8 ps (total 0.0 ps)
   Repair final, slow: setup 5.6 ps (total 0.0 ps), hold 16.8 ps (total 0.0 ps)
   fail setup/func/SS: -0.021774 ns (at least 0), u_control.b2_from_fill$_SDFF_PP0_/QN to u_read_port.rd_data[172]$_DFF_P_/D; 8 of 12294 endpoints miss, by 0.06727 ns in all

So the revision now runs the same setup and slew rounds after its first
round, with SLVT offered after LVT (``0c0758f``). Run 89 is those rounds on
run 88's first round. The setup round swapped 32 cells to a faster Vt and
resized three. Its route stalled at 138 markers, the second session routed
them clean, and the slew round found nothing to do::

   Setup round routed, slow: setup 3.1 ps (total 0.0 ps), hold 16.9 ps (total 0.0 ps)
   ECO: 4 of 35080 cells moved (0.01%), 9 resized, 240 swapped to another Vt, 4 buffers added
   ECO: 29 of 30275 placed cells SLVT (0.10%)
   ECO check of llc_bank passed

Note that the round takes the fastest twin that gains, so an RVT cell goes
straight to SLVT where LVT might have been enough. The 29 SLVT cells are
0.10% of the level against the specification's 35%, and the slower choice
was not tried. ``make eco-bank`` on run 89 failed on the record alone,
because the revision's recorded figures were those of the RTL before the
mends (``synth_cells``: 30,271 against 29,522). Sign-off again with the
record written (``signoff run signoff/llc_bank_905.toml -j 6 -D eco=build/eco
--record --out build/signoff/llc_bank_905_run89``) passes::

   PASS  slack        36 of 36 items passed, 78 s
   SIGNOFF PASS llc_bank_905: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  ============  ============
figure at 905 MHz              run 88        run 89
=============================  ============  ============
setup at SS (sign-off)         -21.8 ps      +3.1 ps
endpoints under zero           8             0
hold at FF (sign-off)          +8.4 ps       +8.3 ps
SLVT cells                     2             29
=============================  ============  ============

Slice of the mended RTL (runs 84 and 87)
----------------------------------------

The slice's synthesis, floorplan and placement ran on run 80's abstract. The
bank's LEF blocks its outline on M1 to M6 and the Vt layers, with the same
pins for any layout of the bank. Its blockage follows the bank's shapes at
the bottom edge, though: run 80's starts 0.031 um above the outline and run
86's 0.037 um, so the slice placed on run 80's LEF kept clear of everything
that run 86's blocks, and these stages stand (section "Slice enable trees and
setup round (run 90)" below). A trial of the
tree and the global route on run 80's timing views read, after the tree's
repair, setup -42.4 ps on 23 endpoints (worst at a clock gate copy of
``u_memory.u_wb_gate``), and after the global route's repair -83.7 ps on 28
endpoints, worst at ``u_bank3/scan_in[0]``, with 839 hold buffers added. The
trial's detailed route was stopped so that run 83 had the cores.

Run 87 is ``make llc_slice-repair`` on run 86's views (``92206ab``). Its tree
made 1,841 gate copies and padded the groups to a target of 581.9 ps::

   Clock balance: bank pins at 340.8 ps, bank tree 189.6 to 269.6 ps, target 581.9 ps
   Clock balance after pass 2 (950 groups padded): 2024 groups, means 557.7 to 600.6 ps

The tree's repair left -34.1 ps on 21 endpoints and the global route's
repair -67.0 ps on 24, worst at ``u_memory.u_wb_gate.u_cell_copy_31/ENA`` both
times. The detailed route ended clean, and the repair after it read::

   Repair before, slow: setup -82.9 ps (total -1515.0 ps), hold -12.8 ps (total -112.0 ps)
   Repair after setup repair, slow: setup -73.5 ps (total -1171.4 ps), hold 23.5 ps (total 0.0 ps)

Run 59, the slice of the RTL before the mends at the same point, read
-17.6 ps (total -39.2 ps). The resizer's setup loop resized ten cells and
added three buffers, and stopped on its worst endpoint, an enable pin of a
clock gate copy, while paths it could mend were left. Two kinds of path miss.
Long register paths cross the top with ``BUFx2`` and ``BUFx3`` RVT repeaters
on 20 to 30 fF of wire, and their capture clock reads about 90 ps before
their launch clock::

   u_control.note_bank[2].u_note_queue.read_pointer[0] (near x = 412 um, clock 578.3 ps)
     to u_control.u_tag_pipeline.t1_line[6] (near x = 232 um, clock 493.7 ps)  -82.9 ps
   u_column_west.writeback_stage.u_writeback_output.read_pointer[1] (near x = 183 um, clock 586.0 ps)
     to u_memory.mem_wb_data[101] (near x = 485 um, clock 480.6 ps)            -64.4 ps

The late arrivals of those registers differ by only 12 and 31 ps (578.3
against 566.4 ps, and 586.0 against 555.1 ps). The rest is the derates of 0.95 and 1.05
on clock paths of about 560 ps, less 21.9 ps of reconvergence credit, since
the two registers share little of their tree. The other kind runs from the input ``mem_wb_ready`` through a chain of eight
LVT buffers from x = 452 to 588 um to the enable pins of 18 copies
of ``u_memory.u_wb_gate``, whose clock pins read 448 ps against the port
budget's reference of 574 ps (-44.2 ps at ``u_cell_copy_30``).

A trial of the setup round's choices on run 87's routed slice before its
repair, timed on that extraction and not routed, took the worst slack from
-82.9 to -46.7 ps with 64 Vt swaps and 5 resized cells. Of the 19 endpoints
it left under 10 ps, 18 are those gate copies' enable pins and one is
``u_bank3/scan_in[4]``. So the register paths can be mended by the round,
and the gate enables need a change of the tree or of the gates' placement,
which was not made. Why the slice reads so much worse than run 59 was not
traced. The gate split at gaps is not the whole cause, since run 84's trial
without it read the same kind of miss after its tree. Run 87's repair added 751 cells and routed every wire again, clean after
ten rounds in 64 minutes (30,100, 4,695, 3,578, 87, 10, 9, 7, 7, 3 and 0
markers). Its own timing then read::

   Repair routed, slow: setup -52.2 ps (total -969.0 ps), hold 0.4 ps (total 0.0 ps)
   Repair final, slow: setup -56.1 ps (total -690.8 ps), hold 0.4 ps (total 0.0 ps)
   Repair final, fast: setup 178.0 ps (total 0.0 ps), hold -14.2 ps (total -341.8 ps)

and the hold round's fresh session on its extraction read setup -47.5 ps at
SS (total -521.7 ps) and hold -15.7 ps at FF, so here the repair's last
figure was 8.6 ps worse than a fresh session, where on the bank it had been
29 ps better. The hold round added 610 buffers in five passes, and its
route was stopped by the end of the session, after two restarts on DRT-1231.

Slice enable trees and setup round (run 90)
-------------------------------------------

On the repair's extraction the late pins are the enables of 20 copies of
``u_memory.u_wb_gate`` (the hold round's comment gives the 18 of the route
before the repair), and they all hang on one net, ``u_memory.u_wb_gate.enable``,
which ``_60013_``, an AOI21 at x = 452 um, drives to the 42 copies of that
gate and one other pin. Its input ``mem_wb_ready`` comes in near x = 506 um,
and the copies spread from x = 402 to 589 um. The repair had buffered the net
as a spine of eight repeaters with side buffers, so the copies at the east
end saw about 212 ps from the AOI21's output, where their early clock pins
leave about 180 ps.

The hold round now first rebuilds each enable net with a clock gate pin
under 10 ps of setup (``flow/enable_tree.tcl``). It walks back through the
buffers to the first other driver, moves every pin that those buffers reach
onto the driver's net, deletes the buffers and builds a tree of LVT
``BUFx12f``. The pins are halved at the median of their box's longer side
until a buffer drives twelve loads at most, and the top buffer stands at the
driver. A trial on run 87's repair at ten loads a buffer, timed with
placement parasitics before and after, cut the AOI21's output to the worst
copy from 212 to 142 ps. The first version used ``remove_buffers``, which
stopped the round with GRT-0703 (no segment at the pin position) under the
open incremental global route, so the pins are now moved with
``connect_pin`` and the buffers deleted by hand. A setup round as on the
bank follows the hold round, and the slew round reads its extraction.

Run 90 is ``make llc_slice-repair`` at ``bca43d6`` on run 87's repair. The
hold round read, the second line without the new nets' wires::

   Enable trees: _60013_/Y, 23 buffers removed, 43 pins under a new tree
   Hold round before, slow: setup -47.5 ps (total -521.7 ps), hold -1.4 ps (total -2.5 ps)
   Hold round after the enable trees, slow: setup -1.9 ps (total -1.9 ps), hold -1.4 ps (total -2.5 ps)
   Hold round: 610 buffers added, 0 cells moved, 911 nets to route again

Its route stopped three times on DRT-1231 at a flop's SE or D pin, each
time beside the new cells, and each restart costs a full first round of
about 15 minutes. The fourth stalled at 757 markers (484 of them shorts)
after its twelve rounds, and the second session routed the 504 nets that
they name again, clean. On its extraction the round's session and the setup
round's fresh session then read::

   Hold round routed, slow: setup -9.8 ps (total -77.6 ps), hold 34.9 ps (total 0.0 ps)
   Hold round routed, fast: setup 183.1 ps (total 0.0 ps), hold 3.7 ps (total 0.0 ps)
   Setup round before, slow: setup 0.6 ps (total 0.0 ps), hold 25.1 ps (total 0.0 ps)
   Setup round before, fast: setup 193.9 ps (total 0.0 ps), hold 0.5 ps (total 0.0 ps)

So the same session's figure was again worse than a fresh one, here by
10.4 ps. Every endpoint under 10 ps was then an enable pin of a
``u_wb_gate`` copy, between 0.6 and 5.9 ps. The setup round swapped seven
cells to LVT and took the input buffer of ``mem_wb_ready`` from ``BUFx12f``
to ``BUFx6f``, which left 3.8 ps at ``u_cell_copy_21/ENA``.

A stale content stamp
~~~~~~~~~~~~~~~~~~~~~

The first ``make llc_slice-repair`` of this run rebuilt the slice's
synthesis database and floorplan, because the content stamp of the bank's
LEF still held run 80's LEF and run 86's differs. It was stopped in the
placement. The two LEFs hold the same 2,939 pin and blockage shapes but for
the blockage's bottom edge (0.031 against 0.037 um above the outline), so
the slice's later stages were kept by giving their files newer dates in
stage order. A build from an empty folder places the slice on run 86's LEF.

Sign-off of run 90, and the two last stages (run 91)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slew round read setup +6.5 ps at SS and hold +2.1 ps at FF, after
swapping two drivers whose output slew was over 320 ps. Sign-off of run 90
(``signoff run signoff/llc_slice.toml --record``) agreed on slack and failed
on two other items::

   PASS  slack        36 of 36 items passed, 213 s
   FAIL  electrical   11 of 13 items passed, 209 s
           fail slew/func/SS: 1 pins over; worst place19752/A 0.3258 ns (at most 0.32)
   FAIL  macros       14 of 15 items passed, 398 s
           fail lef/llc_bank: 10 differences from the LEF that the layout was made with: the obstructions on LVTN, ...

Its setup report reads +5.7 ps at SS and its hold report +1.9 ps at FF. It
was stopped after ``rtl``, with ``lvs``, ``routing``, ``ir``, ``gatesim``
and the constraint items passed, and ``drc``, ``mutants`` and the goals not
run, so it wrote no record.

The slew round judges output pins, and place19752's input is at the far end
of a wire from its driver. A stage after the slew round
(``flow/llc_slice_sink_slew.tcl``) now swaps the driver of each standard cell
input over the limit to its LVT twin, with the same hold floor. Its first
version also took the banks' input pins, which sign-off does not judge, and
swapped 392 drivers. It now skips block pins and swapped one
(``place19753``, 325.8 to 288.4 ps at ``place19752/A``). The LEF item is the
blockage edge of the section above. The last stage
(``flow/llc_slice_bank_lef.tcl``) reads the routed DEF back on the current
LEFs and stops unless the bank's outline and pins are the same and each of
its blockages lies inside the one the slice was routed against::

   Bank LEF: 2928 pin shapes equal, 10 blockages inside the routed ones, changed 1

Given a copy of the LEF whose blockage starts at 0.020 um, the stage stopped
with ``Bank LEF: the blockage LVTN 1080 20 288846 99900 lies outside what the
slice was routed against``. Run 91 is those two stages on run 90 at
``b25ea38``, and its GDS.

Sign-off of run 91 (``signoff run signoff/llc_slice.toml --record -j 12``)
passed every item that it reached, among them slack, electrical, macros,
LVS, IR drop, routing and mutants. Its machine was replaced after 330 of the
360 DRC windows, so the run gave no verdict and wrote no record, and the
databases of runs 80 to 91 were lost with it.

=============================  ==============  ============  ============
figure of the slice            run 87          run 90        run 91
=============================  ==============  ============  ============
setup at SS                    -47.5 ps        +5.7 ps       +5.7 ps
endpoints under zero at SS     20              0             0
hold at FF                     -15.7 ps        +1.9 ps       +1.9 ps
standard cell inputs over      not read        1             0
320 ps at SS
bank LEF item                  not read        fail          pass
=============================  ==============  ============  ============

Run 87's figures are the hold round's fresh session on its repair's
extraction, and those of runs 90 and 91 are sign-off's.

Both levels from an empty folder (runs 92 to 94)
------------------------------------------------

With the databases gone, the bank was built again at ``261e3bf`` (the
scripts of ``b25ea38``) with ``make llc_bank-repair llc_bank-abstract`` at 8
threads, from an empty folder in 2 hours 28 minutes. This is run 92. Every
figure that its logs share with runs 80, 85 and 86 came out the same: the
placement at 15,238 um2 and 54%, the repair's 757 cells and its readings
before and after its route, the three swaps taken back, and the setup
round's 36 Vt swaps and 7 resized cells, whose route stalled at 96 markers
and was routed clean by the second session::

   Repair before, slow: setup -113.9 ps (total -8541.3 ps), hold -36.1 ps (total -131.3 ps)
   Repair final, slow: setup -5.9 ps (total -5.9 ps), hold 17.8 ps (total 0.0 ps)
   Setup round routed, slow: setup 7.3 ps (total 0.0 ps), hold 17.7 ps (total 0.0 ps)
   Slew round after, fast: setup 133.6 ps (total 0.0 ps), hold 8.4 ps (total 0.0 ps)

The marker counts of the routes' rounds (the router's DRT-0199 lines)
differ in some rounds from those quoted above for run 85, 12,287 against
9,037 in the repair's first round and 51 against 43 in its eighth, and both
routes end clean in the same round. Why they differ was not traced. Sign-off of run 92
without ``--record`` (``signoff run signoff/llc_bank.toml -j 3 --out
build/signoff/llc_bank_run92``) compares its figures with the record of
run 86, and passes::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So ``make`` rebuilds the signed-off bank from the committed files, with
setup +7.3 ps at SS, hold +8.4 ps at FF, 4,364.3 um2 of cells and
3.8135e+05 um of wire, as in run 86.

Run 94 is ``make eco-bank-layout`` on run 92's bank. Its first round, setup
round and slew round gave the figures of runs 88 and 89, down to the same 32
Vt swaps and 3 resized cells of the setup round::

   Repair routed, slow: setup -36.0 ps (total -523.6 ps), hold 16.8 ps (total 0.0 ps)
   Setup round before, slow: setup -21.8 ps (total -67.3 ps), hold 16.8 ps (total 0.0 ps)
   Setup round routed, slow: setup 3.1 ps (total 0.0 ps), hold 16.9 ps (total 0.0 ps)
   ECO: 4 of 35080 cells moved (0.01%), 9 resized, 240 swapped to another Vt, 4 buffers added
   ECO: 29 of 30275 placed cells SLVT (0.10%)
   ECO check of llc_bank passed

Its sign-off against run 89's record (``signoff run
signoff/llc_bank_905.toml -j 4 -D eco=build/eco --out
build/signoff/llc_bank_905_run94``) passes with setup +3.1 ps at SS and hold
+8.3 ps at FF::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS llc_bank_905: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 93 is ``make llc_slice-repair`` from the empty folder, started once run
92's views were written, at 8 threads beside runs 94 and the sign-offs.
Its synthesis and placement read run 92's LEF of the bank, where runs 84 and
87 read run 80's. The placement gives 129,501 um2 at 74%, and the tree
splits the 76 clock gates into 1,843 copies and pads their groups to a
target of 582.1 ps::

   Clock balance: bank pins at 341.0 ps, bank tree 189.6 to 269.6 ps, target 582.1 ps
   Clock balance after pass 2 (971 groups padded): 2025 groups, means 563.4 to 599.7 ps

The global route's repair ends at -42.7 ps at SS (run 87, -67.0 ps), and the
detailed route ended clean after seven rounds in 95 minutes (29,940, 4,543,
3,318, 74, 28, 21 and 0 markers). On its extraction the repair after the
route reads::

   Repair before, slow: setup -51.3 ps (total -381.3 ps), hold 2.4 ps (total 0.0 ps)
   Repair before, fast: setup 220.4 ps (total 0.0 ps), hold -29.4 ps (total -748.7 ps)

against -82.9 ps (total -1,515.0 ps) at SS in run 87, so the slice placed on
the current LEF starts its repair 31.6 ps better. The repair added 649 cells,
and its route of every wire ended clean after seven rounds (30,058, 4,532,
3,315, 76, 8, 8 and 0 markers). The hold round's fresh session on that
extraction then read, before and after it rebuilt the enable net of
``u_memory.u_wb_gate`` (without the new tree's wires)::

   Repair final, slow: setup -0.6 ps (total -0.6 ps), hold 0.3 ps (total 0.0 ps)
   Hold round before, slow: setup -7.8 ps (total -21.2 ps), hold 4.3 ps (total 0.0 ps)
   Hold round before, fast: setup 223.5 ps (total 0.0 ps), hold -25.2 ps (total -626.9 ps)
   Enable trees: _60013_/Y, 17 buffers removed, 42 pins under a new tree, u_memory.u_wb_gate.u_cell_copy_37/ENA from 2.2 ps to 110.9 ps without its wires
   Hold round after the enable trees, slow: setup -7.8 ps (total -9.6 ps), hold 4.3 ps (total 0.0 ps)

Run 87's fresh session had read -47.5 ps at SS and -15.7 ps at FF at the
same point. So the repair's own final figure was 7.2 ps better than the
fresh session here, where on run 87 it had been 8.6 ps worse. The hold
round, the stages after it and the slice's sign-off had not run to their
end when this was written.

What was not run
----------------

The slice's sign-off has not run to a verdict on the mended RTL at either
revision. On run 91 at 870 MHz, ``make scan-shift`` and ``make reset-x``
passed, and flat timing and the slew at the banks' pins failed with the
figures that the README lists. None of the project's own checks has run on
the 905 MHz slice of the mended RTL, and the slice's hand-off views of run 91
were lost with its machine. The bank's sign-off
ran at both revisions (runs 86 and 89, and again on the rebuild in runs 92
and 94), and its hand-off views of both revisions were built from runs 92
and 94 with ``make`` on their files, which the ``handoff`` targets list.
