Runs
====

Each run that decided something, in order. Slack is functional mode at SS for
setup and FF for hold. Up to placement it is with ideal clocks and placement
parasitics, before any setup repair. At a clock tree it is with the built tree
before repair, and hold is after repair. For a routed run it is sign-off's,
with extracted parasitics, and DRC counts the detailed router's markers. Overflow is the global placer's
density overflow at its end, with its estimate of routing overflow (share of
tiles) after it, and the global router's total overflow (GR) where it ran.
Area is standard cells and macros.

===  =========  ====================  =========  ===========  ========  ===============  =====  ===========  ===========================
run  level      stage reached         WNS (ps)   TNS (ps)     hold      overflow         DRC    area (um2)   record
===  =========  ====================  =========  ===========  ========  ===============  =====  ===========  ===========================
1    llc_bank   synthesis             n/a        n/a          n/a       n/a              n/a    14,090       bank_first_synthesis.rst
2    llc_bank   floorplan, MPL-0034   n/a        n/a          n/a       n/a              n/a    n/a          bank_floorplan.rst
3    llc_bank   power grid, PDN-0233  n/a        n/a          n/a       n/a              n/a    n/a          bank_floorplan.rst
4    llc_bank   floorplan, stopped    n/a        n/a          n/a       n/a              n/a    n/a          bank_floorplan.rst
5    llc_bank   placement             -349.1     -39,942      +10.2     0.194, 9.45%     n/a    15,019       bank_placement.rst
6    llc_bank   synthesis only        n/a        n/a          n/a       n/a              n/a    n/a          line_buffers.rst
7    llc_slice  power grid, PDN-1030  n/a        n/a          n/a       n/a              n/a    n/a          slice_placement.rst
8    llc_slice  global placement,     n/a        n/a          n/a       0.193, 34.4%     n/a    128,838      slice_placement.rst
                FLW-0910
9    llc_bank   placement             -281.4     -11,088      +8.7      0.195, 9.43%     n/a    15,014       bank_placement.rst
10   llc_slice  placement, trial      -367.0     -155,521     +6.35     0.193, 34.4%     n/a    128,844      slice_placement.rst
11   both       landing checks        n/a        n/a          n/a       n/a              n/a    n/a          ci.rst
12   llc_bank   placement, chains     -402.0     -26,227      +5.1      0.195, 9.85%     n/a    15,354       bank_chains.rst
13   llc_slice  placement, chains     -340.5     -131,969     +5.25     0.193, 32.4%     n/a    129,230      slice_chains.rst
14   llc_slice  global route of 10,   n/a        n/a          n/a       GR 8,919, GR 0   n/a    n/a          slice_congestion.rst
                13
15   llc_bank   placement, spine 95   +0.05      0            +5.2      0.194, 10.24%    n/a    15,228       bank_chains.rst
16   llc_slice  global route,         -293.3     -23,307      +20.76    0.193, 28.0%,    n/a    129,121      slice_congestion.rst
                spine 95                                                GR 0
17   both       landing checks        n/a        n/a          n/a       n/a              n/a    n/a          ci.rst
18   llc_bank   placement, B1 split   -5.9       -8.9         +5.2      0.19             n/a    15,101       final_placement.rst
19   llc_slice  global route,         -137.1     -2,072       +20.7     GR 0             n/a    176,602      final_placement.rst
                registered ports
20   llc_bank   clock tree, scan_en   -400.1     n/a          n/a       n/a              n/a    n/a          bank_clock_tree.rst
                timed, stopped
21   llc_bank   clock tree, stock     -115.0     n/a          n/a       n/a              n/a    n/a          bank_clock_tree.rst
                clusters, stopped
22   llc_bank   clock tree, 40-sink   -123.6     n/a          +10.0     n/a              n/a    n/a          bank_clock_tree.rst
                clusters
23   llc_slice  placement trial,      -110.1     -938         +20.7     n/a              n/a    n/a          slice_end_stages.rst
                bank end stages
24   llc_slice  placement trial,      -74.7      -791         +20.7     n/a              n/a    n/a          slice_end_stages.rst
                all end stages
25   llc_bank   global route, 0.25    n/a        n/a          n/a       not converged    n/a    n/a          bank_route.rst
26   llc_bank   global route, less    n/a        n/a          n/a       not converged    n/a    n/a          bank_route.rst
                reserve on M5, M6
27   llc_bank   global route, less    n/a        n/a          n/a       GR 381           n/a    n/a          bank_route.rst
                reserve, no NDR
28   llc_slice  placement             -79.1      -598         +5.2      n/a              n/a    n/a          slice_end_stages.rst
29   llc_bank   detailed route of     -20.0      n/a          +10.0     GR 381           1,198  n/a          bank_route.rst
                27, stopped
30   llc_bank   routed, back-pointer  -91.8      -4,917       -92.2     GR 0             0      15,497       bank_signoff.rst
                macro upright
31   llc_slice  clock tree, global    -235.2     -6,192       n/a       n/a              n/a    n/a          slice_clock_tree.rst
                route stopped
32   llc_bank   repair of 30,         +17.9      0            -50.9     n/a              n/a    n/a          bank_signoff.rst
                stopped in reroute
33   llc_bank   repair of 30, locked  +17.9      0            -50.9     n/a              n/a    n/a          bank_signoff.rst
                legalizing, DRT-1231
34   llc_slice  upright tag macros,   -228.7     -27,610      -92.1     GR 0             0      130,443      slice_route.rst
                trunk and H, routed
35   llc_bank   repair of 30, every   -203.2     n/a          -4.7      n/a              0      n/a          bank_signoff.rst
                wire rerouted
36   llc_bank   split gates, padded      -53.7      -1,255       -6.0      GR 0             0      15,704       clock_rebuild.rst
                leaves, LVT tree
37   llc_slice  LVT trunk on M6/M7,      -178.2     -19,360      -29.1     GR 0             0      n/a          clock_rebuild.rst
                split gates, routed
38   llc_bank   grid trial, placed    n/a        n/a          n/a       n/a              n/a    n/a          bank_drop.rst
39   llc_bank   straps over pointer   -160.4     -10,917      -17.9     GR 0             0      n/a          route_repair.rst
                macro, routed
40   llc_bank   repair of 39, only    n/a        n/a          n/a       n/a              607    n/a          route_repair.rst
                touched nets routed
41   llc_bank   repair of 39, every   +6.6       0            +13.0     n/a              0      n/a          route_repair.rst
                wire routed again
42   llc_bank   as 41, far clock      +5.7       0            +9.6      n/a              0      n/a          route_repair.rst
                pins buffered
43   llc_bank   905 MHz round 1       +5.2       0            +10.4     n/a              0      n/a          eco_rounds.rst
                on 42
44   llc_slice  repaired on global    -38.9      -266         -20.8     GR 0             0      n/a          slice_global_repair.rst
                routes, on bank 42
45   llc_slice  repair of 44 after    -7.1       -7.7         -17.7     n/a              0      n/a          far_clock_pins.rst
                its route
46   llc_bank   far pins placed in    +3.6       0            +11.0     GR 0             0      n/a          far_clock_pins.rst
                the tree, repaired
47   llc_slice  far pins in tree,     -25.8      -78.8        -24.0     GR 0             0      n/a          far_clock_pins.rst
                denser grid, routed
48   llc_bank   905 MHz round 1       -8.8       -15.4        +10.1     n/a              0      n/a          eco_rounds.rst
                on 46
49   llc_bank   905 MHz round 1 on    +6.1       0            +10.8     n/a              0      n/a          eco_rounds.rst
                46, margin 25 ps
50   llc_slice  repair of 47 after    -10.4      n/a          -22.0     n/a              0      n/a          slice_hold_round.rst
                its route
51   llc_slice  ICGx5 copies, M6      n/a        n/a          n/a       GR 0             0      n/a          slice_hold_round.rst
                clock wire, routed
52   llc_slice  hold round trial on   n/a        n/a          -1.8      n/a              n/a    n/a          slice_hold_round.rst
                50, stopped in route
53   llc_slice  repair of 51, setup   +2.7       0            -20.8     n/a              n/a    n/a          slice_hold_round.rst
                margin 25 ps
55   llc_bank   rebuilt from an       +3.6       0            +11.0     GR 0             0      n/a          slice_hold_round.rst
                empty build folder
56   llc_slice  rebuilt on 55, tree   n/a        n/a          n/a       n/a              n/a    n/a          slice_hold_round.rst
                as run 51
57   llc_slice  scan chains by tap,   n/a        n/a          -67.6     n/a              n/a    n/a          slice_hold_round.rst
                trial on 56's tree
58   llc_bank   905 MHz round 1 on    +6.1       0            +10.8     n/a              0      n/a          slice_hold_round.rst
                55, as run 49
59   llc_slice  rebuilt from the      -17.6      -39.2        -10.4     GR 0             0      n/a          slice_hold_round.rst
                tree, scan by tap
60   llc_bank   release sign-off of   +3.6       0            +11.0     n/a              n/a    n/a          mutants.rst
                55, mutants 25 of 30
61   llc_bank   mutants, patience 2   n/a        n/a          n/a       n/a              n/a    n/a          mutants.rst
62   llc_slice  repair after the      +5.7       0            -13.6     n/a              0      n/a          slice_hold_round.rst
                route of 59
63   llc_slice  hold round on 62,     +5.7       0            +4.3      n/a              0      n/a          slice_hold_round.rst
                299 nets left open
64   llc_bank   rebuilt on a new      +3.6       0            +11.0     GR 0             0      n/a          slice_hold_round.rst
                machine, as run 55
65   llc_slice  rebuilt on 64, hold    passes     0            -0.5      GR 0             87     n/a          slice_hold_round.rst
                and slew rounds
66   llc_bank   905 MHz round 1 on    +6.1       0            +10.8     n/a              0      n/a          slice_hold_round.rst
                64, as run 58
67   llc_slice  hold round on 65 at   n/a        n/a          +5.1      n/a              153    n/a          slice_hold_round.rst
                8 ps, stopped
68   llc_slice  905 MHz round 1        +0.9       0            -3.6      n/a              0      n/a          eco_rounds.rst
                trial on 65
69   llc_slice  hold round on 65 in    -1.5       -1.5         +0.6      n/a              0      n/a          slice_hold_round.rst
                two sessions
70   llc_slice  setup swaps on 69,    +4.8       0            +0.6      n/a              0      n/a          slice_hold_round.rst
                full sign-off
71   llc_slice  905 MHz rounds 1       +3.1       0            +5.3      n/a              0      n/a          eco_rounds.rst
                and 2 on 70
72   llc_slice  905 MHz round 2        +3.1       0            +0.7      n/a              n/a    n/a          eco_rounds.rst
                alone, trial on 70
73   llc_slice  slew at bank pins     n/a        n/a          n/a       n/a              n/a    n/a          slice_hold_round.rst
                of 70
74   llc_slice  905 MHz sign-off of    +3.1       0            +5.3      n/a              0      n/a          eco_rounds.rst
                71 with record
75   llc_slice  905 MHz slew limit,    -50.9      -366.3       +10.0     n/a              n/a    n/a          eco_rounds.rst
                trial on 70
76   llc_slice  905 MHz rounds with    +5.1       0            -7.1      n/a              0      n/a          eco_rounds.rst
                slew limit, round 1
77   llc_slice  905 MHz sign-off of    +3.1       0            +2.2      n/a              0      n/a          eco_rounds.rst
                76 with record
78   llc_slice  905 MHz round 1 with   -34.4      -34.4        +15.0     n/a              n/a    n/a          eco_rounds.rst
                clock hook, trial
79   llc_slice  905 MHz round 1        -34.4      -34.4        +15.0     n/a              n/a    n/a          eco_rounds.rst
                without hook, trial
80   llc_bank   mended RTL, repair,   +6.3       0            +9.6      n/a              16     n/a          parity_mends.rst
                20 route rounds
81   llc_bank   80's markers routed   n/a        n/a          n/a       n/a              59     n/a          parity_mends.rst
                again, trial
82   llc_bank   repair, 64 rounds,    n/a        n/a          n/a       n/a              1      n/a          parity_mends.rst
                stopped at round 42
83   llc_bank   repair, 40 rounds,    n/a        n/a          n/a       n/a              n/a    n/a          parity_mends.rst
                stopped in route
84   llc_slice  placed; tree and GR   -83.7      -1,046.8     +10.0     n/a              n/a    n/a          parity_mends.rst
                trial on 80's views
85   llc_bank   gate split at gaps,   -33.7      -144.2       +8.3      n/a              0      n/a          parity_mends.rst
                from its tree
86   llc_bank   setup round on 85,    +7.3       0            +8.4      n/a              0      n/a          parity_mends.rst
                sign-off
87   llc_slice  tree to repair on     -82.9      -1,515.0     -17.1     GR 0             0      n/a          parity_mends.rst
                86's views
88   llc_bank   905 MHz round 1 on    -21.8      -67.3        +8.4      n/a              0      n/a          parity_mends.rst
                86
89   llc_bank   905 MHz setup round   +3.1       0            +8.3      n/a              0      n/a          parity_mends.rst
                on 88, sign-off
90   llc_slice  enable trees, setup   +5.7       0            +1.9      n/a              0      n/a          parity_mends.rst
                and slew on 87
91   llc_slice  sink slew and LEF     +5.7       0            +1.9      n/a              0      n/a          parity_mends.rst
                read-back on 90
92   llc_bank   rebuilt from an       +7.3       0            +8.4      n/a              0      n/a          parity_mends.rst
                empty folder
93   llc_slice  rebuilt, repaired;    -51.3      -381.3       -29.4     n/a              0      n/a          parity_mends.rst
                hold round stopped
94   llc_bank   905 MHz rounds on     +3.1       0            +8.3      n/a              0      n/a          parity_mends.rst
                92, sign-off
95   llc_slice  SLVT trunk, rounds    +1.9       0            -1.1      n/a              0      n/a          parity_mends.rst
                on 93, sign-off
96   llc_slice  905 MHz round 1 on    n/a        n/a          n/a       n/a              n/a    n/a          parity_mends.rst
                95, stopped
97   llc_slice  clock pin stage on    +0.5       0            +6.2      n/a              0      n/a          parity_mends.rst
                95, sign-off
98   llc_slice  905 MHz round 1 on    n/a        n/a          n/a       n/a              n/a    n/a          parity_mends.rst
                97, EST-0005
99   llc_slice  98 with a full GR,    n/a        n/a          n/a       n/a              n/a    n/a          parity_mends.rst
                EST-0005
100  llc_bank   rebuilt from an       +7.3       0            +8.4      n/a              0      n/a          parity_mends.rst
                empty folder
101  llc_slice  rebuilt with the      -63.4      -989.8       -18.6     0.193, 29.9%,    0      129,595      parity_mends.rst
                mends of bb03712;                                       GR 0
                repair's route
102  llc_bank   905 MHz rounds on     +3.1       0            +8.3      n/a              0      n/a          parity_mends.rst
                100, 4 threads
===  =========  ====================  =========  ===========  ========  ===============  =====  ===========  ===========================

Run 4 is the floorplan's own timing repair, stopped after ten minutes. Run 6 is
the synthesis of ``LINE_BUFFERS`` 1 and 3 beside run 5. Run 10 is run 8 placed
with the check left out, timed with the corrected bank view, and its area
counts the four banks at their full outline. The checks of the placed
databases and of spoiled copies are in floorplan_check.rst and
placement_check.rst, and those of the scan chains in scan_chains.rst. Runs 12
and 13 are on the RTL that registers the bank ports, run 15 on the bank's RTL
as it stood in the working tree during the run, and run 16 places the slice
with the bank of run 15.

Runs 32 and 33 give the repair's own estimates after it, before their routes
stopped, and run 35 the flow's final report on the repaired database. Run 34's
slack is sign-off's, and the flow's at global route is in its record. Runs 18 and 19 are on commit 8154685. Their setup repair trial at placement
gave +4.6 ps for the bank and -120.7 ps for the slice, all of the slice's
misses beyond 17 ps on the east banks' scan outputs.

Run 39's slack is the repair script's own timing of the flow's extraction,
since no sign-off ran on it, and run 40 stopped before any timing. Runs 41 to
49 give sign-off's slack, and runs 43, 48 and 49 at 1.105 ns. Run 45 ran only
sign-off's slack, clocks and electrical checks, and run 47's sign-off is of
the slice before its repair after the route.

Runs 50 and 53 ran only sign-off's slack, clocks and electrical checks, run 51
only its parasitics and clocks checks before its repair, and run 52's hold is
the hold round's own estimate before its route, which did not finish. Run 55
is a full sign-off, run 56 is the slice rebuilt through its route, and run
57's hold is its trial's estimate after the tree, at FF. Run 58's slack is at
1.105 ns.

Run 59's slack is sign-off's slack check on the routed slice before its
repair after the route (``-D variant=base``). Run 60 is a full sign-off with
the release bars, which fails on mutants alone, and its slack is that run's.
Run 61 ran only the mutant check.

Run 62's slack is sign-off's slack check of the repair after the route
(``-D variant=repair/route``), and run 63's is the hold round's own timing
of its extraction, at FF for hold, which is not valid because the round left
its 299 new nets unrouted.

Run 64 is a full sign-off with the record written, and run 66's slack is at
1.105 ns. Run 65's slack is sign-off's slack check after its hold and slew
rounds, and its 87 markers are the ones that the hold round's incremental
route left.

Run 67's hold is the round's own estimate before its route, and its 153
markers are those that its route left each time. Run 68 is a trial of the
slice's first 905 MHz round on run 65's final database, at 4 threads, and
its slack is the round's own timing of its extraction at 1.105 ns. Run
69's slack is sign-off's slack check after its hold and slew rounds.

Run 70 is a full sign-off with the record written, after the setup swaps of
the slew round on run 69's hold round. Run 71's slack is sign-off's at 1.105 ns, and run 72's is the
round's own timing of its extraction at 1.105 ns, at FF for hold. Run 73 is
the probe that became ``make bank-pin-slew``. Run 74 is
the revision's full sign-off of run 71 with the record written.

Run 75's slack is the first round's own timing on global routes after its
slew repair, at 4 threads and not routed. Run 76's is the first round's own
timing of its extraction, before the hold round, at FF for hold. Run 77 is
the revision's full sign-off of run 76 with the record written. Runs 78 and 79
are trials of the first round with and without a hook of the revision's own
before the global route, stopped after their incremental global route, and
their slack is the round's own timing on global routes after its repairs.

Runs 80 onwards are of the RTL with the back-pointer mends. Run 80's slack is
the repair's own timing of its extraction after its last swaps, and its 16
markers are those of its route after the repair. Run 81 was stopped after
five rounds, run 82 in its 43rd, and run 83 in its route. Runs 85, 86, 88
and 89 give sign-off's slack, run 86 is the setup and slew rounds on run 85's
repaired bank, and run 89 the same rounds at 905 MHz on run 88's first
round. Run 87 is the slice's tree, routes and repairs on run 86's views, and
its slack is the repair's own timing of the extraction before the repair, at
SS for setup and FF for hold. Runs 90 and 91 give sign-off's slack, run 90's
sign-off was stopped before its end, and run 91's ended with its machine
while its DRC windows ran. Runs 92 and 94 give sign-off's slack, run 94's at 1.105 ns, and run 93's is
the repair's own timing of the extraction before the repair, as for run 87. Runs 95, 97, 100 and 102 give sign-off's slack, run 102's at 1.105 ns, and run 101's is the repair's fresh session on the extraction before the repair, as for run 93. Run 84's slack is the global route's repair on run 80's views, at SS
for setup (with its total over the endpoints that still miss) and FF for
hold, and its tree and routes run again on the views of the bank that is
signed off.
