Timing rounds of the 905 MHz revision
=====================================

The 905 MHz revision is made by timing rounds on copies of the routed 870 MHz
databases (``make eco-bank``, ``make eco-slice``). A round is
``eco/<level>_round<n>.tcl``, which sets the round's Vt flavours and margins and
runs the flow's repair after the route (``flow/route_repair.tcl``) at 1.105 ns.
The 870 MHz design gets the same repair with LVT alone, so a round only adds
what the shorter period needs, with SLVT offered after LVT within the
specification's cap of 35% of a level's cells. The slice's first round is
followed by the hold and slew rounds of the 870 MHz build and by a second
round, which only swaps Vt on the final extraction.

Rounds
------

Setup and hold are the round's own timing of the flow's extraction, before the
round (on the 870 MHz database, timed at 1.105 ns) and after it, once routed
and swapped. The counts of resized, swapped, added and moved cells and the
SLVT share are those of the round check (``scripts/check_eco.tcl``), which
compares the result with the copy that the round started from.

=====  =====  ===============================  ===============  =======  =======  =====  ======  =====  =====  ==========  ===========
level  round  setup WNS / TNS at SS            hold SS / FF     resized  Vt       added  moved   SLVT   run    start       sign-off
=====  =====  ===============================  ===============  =======  =======  =====  ======  =====  =====  ==========  ===========
bank   1      -36.2 / -1,703.0 ps to           +39.2 / +9.6 ps  0        115      41     0 of    0%     43     run 42      see below
              +4.5 / 0 ps                      to +40.3 /                                34,331
                                               +10.4 ps
bank   1      -40.4 / -2,142.7 ps to           +29.3 / +11.0    0        101      2      0 of    0%     48     run 46      see below
              +5.4 / 0 ps                      ps to +27.5 /                             34,245
                                               +10.1 ps
bank   1      -40.4 / -2,142.7 ps to           +29.3 / +11.0    1        168      3      1 of    0%     49     run 46      PASS
              +6.1 / 0 ps                      ps to +27.9 /                             34,245
                                               +10.8 ps
bank   1      -40.4 / -2,142.7 ps to           +29.3 / +11.0    1        168      3      1 of    0%     66     run 64      PASS
              +6.1 / 0 ps                      ps to +27.9 /                             34,245
                                               +10.8 ps
slice  1, 2   -39.2 / -916.9 ps to             +10.9 / +0.7     20       179      2,895  4 of    0.00%  71     run 70      OPEN, run 74
              +3.1 / 0 ps                      ps to +10.9 /                             69,356  (1)
                                               +6.4 ps
slice  1, 2   -39.2 / -916.9 ps to             +10.9 / +0.7     13       200      4,123  4 of    0%     76     run 70      OPEN, run 77
              +3.1 / 0 ps                      ps to +12.8 /                             69,356
                                               +1.5 ps
=====  =====  ===============================  ===============  =======  =======  =====  ======  =====  =====  ==========  ===========

Bank, round 1
-------------

Run 42's bank, timed at 1.105 ns, missed setup by 36.2 ps at SS. The round
repaired it on global routes with 98 LVT swaps before any SLVT was offered
(+11.3 ps in its estimate), added 2 slew buffers and 38 hold buffers,
destroyed every wire and routed the whole bank again. The route ended with 0 markers. The extracted
timing read -27.1 ps, and 17 more LVT swaps on the extracted wires brought
setup to +4.5 ps. No cell became SLVT. The round check counts 41 added
buffers against the 40 that the repairs report, and the difference was not
traced. The round check passed::

   ECO: 0 of 34331 cells moved (0.00%), 0 resized, 115 swapped to another Vt, 41 buffers added
   ECO: 0 of 29563 placed cells SLVT (0.00%)
   ECO: 9 macros checked
   ECO: 53964 supply shapes and pins checked
   ECO: 708 clock tree cells, 702 clock nets checked

Bank, round 1 on run 46
-----------------------

Run 46 rebuilt the bank's tree with its far clock pins placed (the run record
"Clock pins far from their driver"), so the round ran again on it as run 48,
with the repair after the route that no longer buffers far clock pins. Timed
at 1.105 ns the bank missed setup by 40.4 ps at SS. On global routes 93 LVT
swaps and 2 slew buffers took it to +10.5 ps, every wire was routed again, the
extraction read -14.6 ps, and 8 more LVT swaps gave +5.4 ps. No hold buffer
was needed and no cell became SLVT. The round check passed::

   ECO: 0 of 34245 cells moved (0.00%), 0 resized, 101 swapped to another Vt, 2 buffers added
   ECO: 0 of 29438 placed cells SLVT (0.00%)
   ECO: 9 macros checked
   ECO: 53964 supply shapes and pins checked
   ECO: 708 clock tree cells, 702 clock nets checked

Run 48's own sign-off command stopped when its ``make eco-bank`` was ended,
because it read pending rows of run 43 that run 46's tree had made stale. It
was run again by hand with those rows removed and ended FAIL::

   fail setup/func/SS: -0.008796 ns (at least 0), u_control.pointer_target[6]$_SDFFCE_PN0P_/QN to u_data_array.pair[1].u_low.u_macro/ce_in; 3 of 12270 endpoints miss
   fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and net9359 at 212.032 93.404 um

Sign-off's setup read 14.2 ps worse than the round's own extraction, on a
path whose INVx1 drives 14 fF with 189 ps of slew. The round's setup margin
went from 10 to 25 ps, and run 49 repeated the round with it: 166 LVT swaps
and one upsize on global routes (+25.1 ps in the estimate), -0.4 ps once
routed and extracted, and +6.1 ps after 2 more swaps. Its sign-off ends
``SIGNOFF PASS llc_bank_905``, with the M3 spacing marker gone in the new
route. The round check passed::

   ECO: 1 of 34245 cells moved (0.00%), 1 resized, 168 swapped to another Vt, 3 buffers added
   ECO: 0 of 29439 placed cells SLVT (0.00%)
   ECO: 9 macros checked
   ECO: 53964 supply shapes and pins checked
   ECO: 708 clock tree cells, 702 clock nets checked

The M3 marker of run 48 was not traced, since the route of run 49 does not
have it.

Round check on a spoiled copy
-----------------------------

The round check was run once on a copy of the round's result with the
back-pointer macro moved by 1.08 um, and it failed as it should::

   ECO fault: macro u_pointer_ram.u_macro is at fakeregfile_64x64 {134375 57120} MY PLACED, was fakeregfile_64x64 {133295 57120} MY LOCKED
   ECO check of llc_bank FAILED with 1 faults

Slice, trial of round 1 on run 65
---------------------------------

The slice's round needs the final 870 MHz database, which is not closed.
To learn early whether the first round can close the slice at 1.105 ns, we
ran it as run 68 on a copy of run 65's final database, outside the build and
at 4 threads, with the revised bank of run 66. Run 65 is not a valid layout
because of the 87 markers of its hold round, but the round destroys every
wire and routes the whole slice again, so its own route does not inherit
them. The round's own timing read::

   Repair before, slow: setup -38.6 ps (total -797.1 ps), hold 6.8 ps (total 0.0 ps)
   Repair on global routes, slow: setup -61.5 ps (total -294.5 ps), hold 17.1 ps (total 0.0 ps)
   Repair: 2947 cells added, 5 of 69099 cells moved, 5931 nets to route again
   Repair routed, slow: setup -21.0 ps (total -100.2 ps), hold 9.3 ps (total 0.0 ps)
   Repair final, slow: setup 0.9 ps (total 0.0 ps), hold 9.3 ps (total 0.0 ps)
   Repair final, fast: setup 218.7 ps (total 0.0 ps), hold -3.6 ps (total -5.5 ps)
   Repair: 0 of 64508 cells SLVT (0.00%)

Before the round, the misses were on the tag pipeline's ``t1_line`` and
``t2_allowed`` and on the memory side's ``mem_wb_data`` registers. The repair
on global routes fixed all of them but one, which it could not touch: the
feedthrough from ``scan_in[33]`` at the west edge to ``u_bank3/scan_in[4]``,
three LVT buffers and about 124 ps of wire on its last net. On the start's
extraction that path read -2.5 ps at 1.105 ns, and on the global routes
-61.5 ps. After the full route (2 hours at 4 threads, 0 markers) it read
+0.9 ps, after 18 more swaps on the extracted wires. No cell became SLVT,
and the round's 2,947 added cells are mostly hold buffers from its hold
margin of 15 ps.

So the first round closes setup at 1.105 ns in its own timing, with less
margin than the 16.5 ps by which sign-off read the slice's setup worse than
the repair's own figure on run 47, and
leaves hold at FF 3.6 ps short, which the hold round after it is there to
mend. The trial was neither signed off nor checked by the round check, and
the slice's round on the closed 870 MHz database has not run.

Slice, second round
-------------------

Run 71 is the slice's 905 MHz revision on the closed 870 MHz database of
run 70 (``make eco-slice``). Its first round read::

   Repair before, slow: setup -39.2 ps (total -916.9 ps), hold 10.9 ps (total 0.0 ps)
   Repair on global routes, slow: setup -60.0 ps (total -372.3 ps), hold 15.9 ps (total 0.0 ps)
   Repair: 2850 cells added, 4 of 69356 cells moved, 5734 nets to route again
   Repair routed, slow: setup -27.4 ps (total -115.3 ps), hold 14.9 ps (total 0.0 ps)
   Repair final, slow: setup -2.2 ps (total -2.2 ps), hold 14.9 ps (total 0.0 ps)
   Repair final, fast: setup 217.2 ps (total 0.0 ps), hold 1.8 ps (total 0.0 ps)
   Repair: 0 of 64668 cells SLVT (0.00%)

Its full route took 1 hour 15 minutes at 8 threads. The one end that it left
short is again the feedthrough from ``scan_in[33]`` to
``u_bank3/scan_in[4]``, whose three buffers are LVT already. The slew round
swaps RVT cells alone, as the frozen 870 MHz build needs, so a second round
(``eco/llc_slice_round2.tcl``) now follows it. It takes each cell of a path
under 3 ps one flavour faster, RVT to LVT or LVT to SLVT, the slowest stage
first, and undoes a swap that gains nothing or that brings any path through
the cell under 8 ps of hold. No wire changes.

The hold round after the first round put 45 buffers ahead of the pins under
its target of 8 ps and routed their 87 nets clean in its first session. The
slew round found no slow pin and swapped two RVT cells for setup, and the
second round took the one end left, at ``u_bank3/scan_in[4]``::

   Hold round: 45 buffers added, 0 cells moved, 87 nets to route again
   Hold round: route clean
   Setup swaps: 2 cells swapped, 0 undone, 1 endpoints under 3 ps after
   Round 2 slew: output978/A driven by place17557 BUFx2_ASAP7_75t_L, 333.0 ps to 299.9 ps
   Round 2 swap: place21648 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, u_bank3/scan_in[4] from -1.5 ps to 8.1 ps
   Round 2 after, slow: setup 3.1 ps (total 0.0 ps), hold 10.9 ps (total 0.0 ps)
   Round 2 after, fast: setup 217.9 ps (total 0.0 ps), hold 6.4 ps (total 0.0 ps)
   Round 2: 1 of 64713 cells SLVT (0.00%)

The first sign-off of this layout (stopped once it had read its electrical
check) failed slew at SS on one pin, the input of the output buffer of
``mem_wb_data[55]``, at 333 ps against 320 ps. Its driver, a BUFx2, reads
under the limit at its own pin, and the slew round looks at driver pins
alone. The second round therefore first swaps the driver of every standard
cell pin over the limit one flavour faster, as sign-off counts those pins,
and took that BUFx2 to LVT (299.9 ps). A first try of that step counted the
pins of the banks too and read up to 755 ps at SS at the banks' input pins
(``u_bank0/fill_data[102]``, behind an SLVT BUFx6f), where sign-off does not
judge slew. It was stopped, and those pins are now left out. The slew at the
banks' input pins was not read on the 870 MHz database, and what the bank's
input stages see there has not been traced.

Before it ran in the build, the second round was tried alone on a copy of
run 70's final database, timed at 1.105 ns with the revised bank's views, as
run 72::

   Round 2 before, slow: setup -39.2 ps (total -916.9 ps), hold 10.9 ps (total 0.0 ps)
   Round 2 swap: place21648 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, u_bank3/scan_in[4] from -1.8 ps to 7.9 ps
   Round 2: 51 cells swapped, 5 undone, 0 endpoints under 3 ps after
   Round 2 after, slow: setup 3.1 ps (total 0.0 ps), hold 10.9 ps (total 0.0 ps)
   Round 2 after, fast: setup 215.6 ps (total 0.0 ps), hold 0.7 ps (total 0.0 ps)
   Round 2: 4 of 61818 cells SLVT (0.01%)

On the extraction of the 870 MHz route, 47 LVT and 4 SLVT swaps thus close
setup at 1.105 ns in the round's own timing, with no wire, buffer or move,
where the first round's repair on global routes read the same paths up to
60 ps short and routed 5,734 nets again. Run 72 was neither signed off nor
checked by the round check, and the build keeps the first round in front of
the second.

Slice sign-off at 905 MHz
-------------------------

Sign-off of run 71 (``make eco-slice``, ``-j 8``, 68 minutes) passed 30
checks and failed only the record check, because ``runs/signoff.csv`` had no
row for ``llc_slice_905`` yet::

   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for llc_slice_905: run once with --record, and commit it
   figures: ... power_mw=329.52 period_ns=1.105 setup_slack_ns=0.003121 hold_slack_ns=0.005333 ...
   SIGNOFF FAIL llc_slice_905 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Its goals passed because the revision's configuration lacked the plan's
one-bank streaming goal, which the 870 MHz configuration carries. The RTL is
the same, so the revision has the same 0.93 beats per cycle, and the goal
was added to the revision's configuration with its pending row. The round
check passed::

   ECO: 4 of 69356 cells moved (0.01%), 20 resized, 179 swapped to another Vt, 2895 buffers added
   ECO: 1 of 64713 placed cells SLVT (0.00%)
   ECO: 14 macros checked
   ECO: 171345 supply shapes and pins checked
   ECO: 4754 clock tree cells, 4730 clock nets checked
   ECO check of llc_slice passed

Flat timing at 1.105 ns (``make flat-timing-905``) reads 616.5 ps of
insertion and 116.6 ps of skew at SS, 138.9 ps of skew at FF, setup -78.0 ps
at SS on the same ``scan_in[33]`` feedthrough as at 870 MHz (251.1 ps in
all) and hold +7.7 ps at FF. ``make handoff-905`` built every view of the
slice from run 71.

Run 74 is the revision's sign-off of the same database with the one-bank
goal in place and ``--record`` (``-j 12``, 52 minutes). It ends::

   PASS  slack        36 of 36 items passed
   PASS  frozen       6 of 6 items passed
   PASS  drc          3 of 3 items passed
   OPEN  goals        9 of 10 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN llc_slice_905 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

==========================================  ==================  ==================
sign-off check at 905 MHz                   run 71              run 74
==========================================  ==================  ==================
setup, functional, SS                       +3.1 ps             +3.1 ps
hold, all modes and corners                 +5.3 ps at FF       +5.3 ps at FF
port skew, SS, TT and FF                    passes              25.7, 30.0, 33.7 ps
clock slew, TT                              passes              50.7 ps
static drop, VDD and VSS                    passes              1.54%, 1.61%
power, TT, workload                         329.5 mW            329.5 mW
one-bank streaming goal                     not configured      0.93 against 1
record                                      no row, error       written
==========================================  ==================  ==================

The worst setup path at SS runs from a writeback read pointer of the east
column to ``u_memory.mem_wb_data[96]``, and the worst hold path at FF is the
input ``req_data[27]`` to its ingress register. The [frozen] table finds no
change of ports, logic, pins, pin order, outline or clock tree against run
70. The revision's only open item is the same one-bank goal as at 870 MHz,
with its pending row.

Slew limit at the banks' pins
-----------------------------

The probe of run 73 found 926 of the banks' 2,384 input pins over 320 ps of
slew at SS on the 870 MHz slice, up to 997.4 ps, behind long top wires to
``wr_data`` and ``fill_data`` (``runs/slice_hold_round.rst``). The cause is
that the bank's timing view has no slew limit on its inputs, so no repair of
the slice ever saw those pins. ``make bank-pin-slew-905`` reads run 71 the
same way, with 922 pins over and the worst at 997.0 ps. The 870 MHz
revision is frozen, so the fix goes into the 905 MHz revision alone. Its
functional constraints now set the libraries' limit of 320 ps on the whole
design, which gives the bank pins a limit and changes nothing for the cells,
and the first round's repair buffers the long wires.

Run 75 tried this at global routes on a copy of run 70's start database, with
the first part of the first round and then the slew repair (4 threads, not
routed)::

   Trial on global routes, with limit: 816 of 2384 bank pins over 320 ps, worst 1403.7 ps
   [INFO RSZ-0038] Inserted 1133 buffers in 566 nets.
   Trial after repair_design: 0 of 2384 bank pins over 320 ps, worst 320.0 ps
   Repair after repair_design, slow: setup -50.9 ps (total -366.3 ps), hold 15.9 ps (total 0.0 ps)

Setup on global routes went from -60.0 to -50.9 ps, so the buffers also
shorten the slow feedthroughs that limited the first round, and we started
``make eco-slice`` with the new constraints as run 76 (8 threads). Its first
round's setup repair on global routes ended at -34.4 ps, where run 71's
stayed at -60.0 ps. After the full route (1 hour 18 minutes) the round read
-36.4 ps on ``mem_wb_data`` registers, and 33 Vt swaps on the extraction
ended it at +5.1 ps at SS, where run 71's first round ended at -2.2 ps::

   Repair: 3982 cells added, 4 of 69356 cells moved, 7409 nets to route again
   Repair routed, slow: setup -36.4 ps (total -250.0 ps), hold 13.9 ps (total 0.0 ps)
   Repair final, slow: setup 5.1 ps (total 0.0 ps), hold 13.9 ps (total 0.0 ps)
   Repair final, fast: setup 220.1 ps (total 0.0 ps), hold -7.1 ps (total -10.2 ps)

The bank pin check of run 76's first round (``scripts/bank_pin_slew.tcl`` on
``round1/6_final.odb`` with the revision's constraints) passes::

   Bank pin slew: 2384 bank input pins, 0 over 320 ps, worst u_bank1/cmd_line[13] 308.9 ps
   BANK PIN SLEW PASS

==================================  ====================  ====================
first round at 905 MHz              run 71                run 76
==================================  ====================  ====================
bank pins over 320 ps at SS         922, up to 997.0 ps   0, up to 308.9 ps
cells added by the round            2,850                 3,982
nets routed again                   5,734                 7,409
setup on global routes, repaired    -60.0 ps              -34.4 ps
setup after the route and swaps     -2.2 ps               +5.1 ps
hold at FF after the route          +1.8 ps               -7.1 ps
==================================  ====================  ====================

The hold round of run 76 added 141 buffers (run 71's added 45) and routed
their 251 nets again. Its route met DRT-1231 twice and started again each
time without the wire of the net at fault, as the cure of
``flow/route_markers.tcl`` does, and the third route stayed at 475 markers
from its fifth iteration on, mostly shorts on M2, M4 and M6::

   Hold round: 141 buffers added, 0 cells moved, 251 nets to route again
   Hold round after the buffers, slow: setup -4.6 ps (total -6.6 ps), hold 14.4 ps (total 0.0 ps)
   Hold round after the buffers, fast: setup 221.1 ps (total 0.0 ps), hold 6.6 ps (total 0.0 ps)
   [INFO DRT-0199]   Number of violations = 475.
   Hold round: 475 route markers, route again without the wires of 180 nets

Run 71's hold round had routed clean in its first session. Why the third
route of run 76's hold round stalled at 475 markers was not traced.

The session that routes the hold round's markers again ran once more from
the saved ``hold/routed.odb``, after the previous one had stopped with its
session. It routed the 180 nets from 1,152 markers after its first iteration
to none after its sixth, in 40 minutes::

   [INFO DRT-0199]   Number of violations = 1152.
   [INFO DRT-0199]   Number of violations = 56.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 0.
   Hold round: route clean
   Hold round routed, slow: setup -6.8 ps (total -14.0 ps), hold 20.4 ps (total 0.0 ps)
   Hold round routed, fast: setup 210.4 ps (total 0.0 ps), hold 4.8 ps (total 0.0 ps)

The slew round found no output pin over 320 ps and swapped 9 cells to LVT
for setup, 8 of them on ``mem_wb_data`` paths, which took setup at SS from
-6.8 to +3.1 ps. The second round swapped one buffer for slew
(``place19626``, 322.7 to 296.2 ps at ``place19625/A``) and found no setup
endpoint under its margin::

   Setup swap: _55251_ AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L, u_memory.mem_wb_data[185]$_DFF_P_/D from -6.8 ps to 28.5 ps
   Setup swaps: 9 cells swapped, 0 undone, 0 endpoints under 3 ps after
   Round 2 after, slow: setup 3.1 ps (total 0.0 ps), hold 12.8 ps (total 0.0 ps)
   Round 2 after, fast: setup 220.7 ps (total 0.0 ps), hold 1.5 ps (total 0.0 ps)
   Round 2: 0 of 65941 cells SLVT (0.00%)

Run 77 is the revision's sign-off of run 76 (``signoff run
signoff/llc_slice_905.toml -j 8 -D eco=build/eco --record``, 72 minutes). It
ends as run 74 did, open on the one-bank goal alone::

   PASS  slack        36 of 36 items passed, 246 s
   PASS  frozen       6 of 6 items passed, 232 s
   PASS  drc          3 of 3 items passed, 3221 s
   OPEN  goals        9 of 10 items passed, 0 s
   SIGNOFF OPEN llc_slice_905 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The round check and ``make bank-pin-slew-905`` on the final database pass::

   ECO: 4 of 69356 cells moved (0.01%), 13 resized, 200 swapped to another Vt, 4123 buffers added
   ECO: 0 of 65941 placed cells SLVT (0.00%)
   ECO: 4754 clock tree cells, 4730 clock nets checked
   ECO check of llc_slice passed
   Bank pin slew: 2384 bank input pins, 0 over 320 ps, worst u_bank1/cmd_line[13] 308.9 ps
   BANK PIN SLEW PASS

==========================================  ==================  ==================
905 MHz slice                               run 74 (of 71)      run 77 (of 76)
==========================================  ==================  ==================
setup, functional, SS                       +3.1 ps             +3.1 ps
hold, all modes and corners                 +5.3 ps at FF       +2.2 ps at FF
port skew, SS, TT and FF                    25.7, 30.0, 33.7    22.1, 28.9, 35.1
                                            ps                  ps
mean clock arrival at the port registers    518.8 ps            554.5 ps
at SS
clock slew, TT                              50.7 ps             53.2 ps
static drop, VDD and VSS                    1.54%, 1.61%        1.55%, 1.62%
power, TT, workload                         329.5 mW            329.6 mW
SLVT cells                                  1                   0
bank pins over 320 ps at SS                 922, up to 997.0    0, up to 308.9 ps
                                            ps
flat insertion at SS                        616.5 ps            650.6 ps
flat skew at SS and FF                      116.6, 138.9 ps     114.4, 136.0 ps
flat setup at SS                            -78.0 ps            -49.5 ps
flat hold at FF                             +7.7 ps             +5.1 ps
==========================================  ==================  ==================

Flat setup is still short on a ``scan_in`` feedthrough, now from
``scan_in[27]`` to ``u_bank2/u_write_queue.slot[1].high[233]``, 27 ps less
than on run 71. The slew limit at the bank pins is therefore met at 905 MHz,
and sign-off is as it was. But the clock reaches every register about 34 ps
later than in run 71, and the next section gives the cause.

Trunk wire on M2 in run 76
--------------------------

Flat timing's two extreme clock pins, ``u_bank2/u_control.b3_buffer[0]`` and
an east response entry on the middle tap, both arrive 34 to 38 ps later than
on run 70. In a report of both clock paths at SS (``report_checks
-format full_clock_expanded``), every stage is within 3 ps of run 70's but
``clock_trunk_2``, whose input net ``clock_trunk_1_net`` grew from 60.2 to
94.9 ps::

   run 70   1   24.7   27.3   41.0  101.4 ^ clock_trunk_1/Y (BUFx12f_ASAP7_75t_L)
   run 70   3   56.3   66.4   60.2  161.6 ^ clock_trunk_2/Y (BUFx12f_ASAP7_75t_L)
   run 76   1   24.4   15.5   38.6   99.0 ^ clock_trunk_1/Y (BUFx12f_ASAP7_75t_L)
   run 76   3   57.9   71.1   94.9  193.9 ^ clock_trunk_2/Y (BUFx12f_ASAP7_75t_L)

That net's wire in the DEF of run 70 lies on M6 and M7, 143 and 46 um. After
run 76's first round 127 um of it run on M2, with 13 um left on M6 and 44 um
on M7, and the hold, slew and second rounds did not touch it again. The other
trunk, column and tap nets changed by a few microns at most.

We first took the cause to be a name. The flow's hook before the global
route (``flow/llc_slice_global_route.tcl``) keeps the clock type, which the
router gives M6 and M7 alone, only for nets named as the tree script names
them, such as ``clock_trunk_1``, and turns every other clock net into a
signal. The final stage of the 870 MHz build adds ``_net`` to those names,
and the start database of the round holds the trunk, column and tap nets as
signals. Runs 78 and 79 tested that. Each is the first round on the same
start database at 4 threads, stopped after its incremental global route with
the guides written out, run 78 with a hook of the revision's own that gives
those nets the clock type back after the flow's hook, and run 79 without it.
Both repairs read as run 76's, the two guide files are equal byte for byte,
and in both the trunk nets are of clock type again by the end of the global
route::

   Repair after setup repair, slow: setup -34.4 ps (total -34.4 ps), hold 15.9 ps (total 0.0 ps)
   Repair: 3982 cells added, 4 of 69356 cells moved, 7409 nets to route again
   Trial: clock_trunk_1_net CLOCK

The guide files hold the same M6 stretch along the trunk's row for
``clock_trunk_1_net`` in both runs, from x = 154.5 to 294.1 um::

   154470 104880 294120 105450 M6
   293550 104880 294120 133380 M7

So the global route keeps ``clock_trunk_1_net`` on M6 and M7, and the name
does not change it. The 127 um on M2 come from the detailed route, which the
round runs on every net once it has destroyed every wire, and which laid
that stretch outside the net's M6 guide. Why it did so was not traced, and
no message of the route names the net. The hook of run 78 was not kept.

A fix would keep the trunk's wires through the round's full route, which
needs a change to the repair script that the frozen 870 MHz build runs too,
or a copy of those wires inside the round. Neither was made or tried. Run 76
and its sign-off are the revision's layout of record, with its clock about
34 ps later than run 71's, which flat timing's insertion shows (650.6 ps
against 616.5 ps at SS) and sign-off, which times the slice's own tree,
passes.
