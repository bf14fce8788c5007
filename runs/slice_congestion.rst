Congestion of the slice's spine
===============================

The first trial placement of the slice ended with the placer's estimate of
routing overflow at 34.4% of all tiles, nearly the whole spine. That estimate
(RUDY) spreads each net's wire evenly over its bounding box. To find where
the spine really runs out of tracks, we ran the global router on that
placement and on the placement of ``slice_chains.rst``, with the platform's
layer adjustment of 0.25 on M2 to M7 and five rounds of rip-up
(``make llc_slice-congestion``, ``flow/global_route_estimate.tcl``). Detailed
routing was not run.

Where and why
-------------

On the first trial's placement the router left 8,919 units of overflow, 94%
of it on the horizontal layers::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1081385        484736           44.83%             4 /  0 / 3218
   M3             1470339        450915           30.67%             1 /  3 / 424
   M4             1115491        629419           56.43%             5 /  1 / 2708
   M5             1091354        227782           20.87%             0 /  3 / 119
   M6              748446        400831           53.56%             5 /  0 / 2407
   M7              747434         63792            8.53%             1 /  3 / 43

Binned by position, 90% of the overflow lay between x = 220 and 300 um, the
middle of the spine around the channel between the bank columns (275 to
287 um), over the whole height of the spine and into the mouths of both
channels. Vertical overflow was small, so the density of bank pins on the pin
edges, which only the vertical layers serve, was not the cause.

We then counted the nets whose pins lie on both sides of a vertical cut. At
the middle, 2,361 signals crossed, against the 1,310 of the plan's bus list.
Tracing each crossing net back to its source register showed why: the east
column's responses crossed the middle four times over. The return path from
the east banks had no register in the east column, so the placer pulled the
column's merge logic west towards the return mux, and both east banks'
``rd_data`` (511 nets), the landing queue heads (245) and the merged stream
(256) all ran across the middle.

The RTL since registers the east response stream before it crosses. On the
placement of ``slice_chains.rst`` the crossing at the middle fell to 1,860
signals, at the channel made up of these buses:

=================================================  =======
source                                             signals
=================================================  =======
tag pipeline (commands, lines, state)              442
east column output register (responses)            266
west column (write data east)                      262
east column (fill data west)                       258
west column writeback landing queue                255
tag macros' read data                              108
note queues                                        79
reset, scan, ingress                               62
=================================================  =======

Compared with the plan's bus list, the tag pipeline's traffic is 442 where the
plan counts 258 commands and notes of the east banks, and the tag macros'
read data crosses because the two rows of macros reach 110 um past the middle
on each side. The global router now finds no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1115595        440472           39.48%             0 /  0 /  0
   M4             1128728        514931           45.62%             0 /  0 /  0
   M6              751120        323724           43.10%             0 /  0 /  0
   Total          6348889       1868595           29.43%             0 /  0 /  0

while the placer's estimate still reads 32.4% of the tiles over capacity. The
estimate is therefore no measure of this floorplan, and we judge the spine by
global routing from here on.

No overflow is not the same as room, though. We counted the router's guides
across vertical cuts of the spine, per horizontal layer, and set them against
the tracks that the cut offers after the 25% adjustment (M6 less its straps):

=========  =====  =====  =====  ======================================
cut (um)   M2     M4     M6     share of adjusted tracks, M2 / M4 / M6
=========  =====  =====  =====  ======================================
270        939    690    519    91% / 83% / 73%, across the tag rows
400        1,344  932    554    98% / 84% / 78%, under u_bank3's pins
=========  =====  =====  =====  ======================================

The spine's middle and the east column interface are nearly full before the
clock tree, hold buffers and timing repair have added their cells. On the first
trial's placement the same count gave 145%, 125% and 105% at x = 260 and
270 um, where the overflow lay.

What was changed
----------------

Each candidate was weighed against this picture.

- Spine height. The plan sized the spine for 1,310 signals at 60% of the M4
  and M6 tracks and came to 71 um. With the measured 1,860 and the M6 power
  straps, which take 15% of that layer (two straps of 0.288 um every 5.4 um),
  the same rule asks for H / 0.064 x 0.85 + (H - 17.86) / 0.048 = 1,860 / 0.6,
  that is H = 102 um. The bank bounds it. At 54% and a 2:1 die a taller spine
  makes the bank wider and lower, and the band above its 84 um data macros must
  still hold the lying back-pointer macro and its halos, 12.4 um. That stops
  the bank core at 96.4 um, which a spine of about 101 um reaches with nothing
  to spare. We took 95 um (``SPINE_HEIGHT`` in both levels' configurations),
  which keeps 1.4 um of the band in hand while the bank's cell area still
  moves with its RTL, and uses 65% of the M4 and M6 tracks across the tag rows
  instead of 90% at 71 um.
- Channel mouths. Soft blockages over both channels between the bank columns
  keep global placement out of them (``flow/llc_slice_floorplan.tcl``). The
  script was changed while the run of ``slice_chains.rst`` was starting, and
  its floorplan already read the new version, so both runs below have them.
  They matter little: the first trial had 65 cells in the channels besides the
  taps, and the runs below 26 and 24.
- Tag and state macro rows. They block M1 to M4 over 17.9 um of the spine's
  height along its middle third, which is where the spine is fullest. Turning
  them upright would block 42 um, and moving them apart opens the middle but
  lengthens the T0 address and T1 read paths, which were among the worst paths
  of the first trial. They stay as they are, and the taller spine gives the
  rows' cut the most room.
- Bank pin spans and cell padding. Vertical overflow was small in both runs,
  and the top's cells fill only 29% of the spine's free area, so neither the
  pin density at the bank edges nor local cell density is the cause. Both are
  unchanged.
- Layer adjustments. ``signoff help closing`` gives global-route adjustments
  for sky130hd and IHP at size, but none for ASAP7, and notes that the placer
  reads them too. The platform's 0.25 on M2 to M7 stays.

The floorplan check now holds the slice's spine to ``SPINE_HEIGHT`` within 1 um.
On the database of ``slice_chains.rst`` it fails, as it should::

   Floorplan: 14 chains of 1155 to 1156 flops, 16 flops sample rst_n
   Floorplan: spine 71.28 um high
   Floorplan fault: spine is 71.28 um high, the flow plans 95 um
   Floorplan check FAILED with 1 faults

and it passes on the run below. Scan chains were also turned in this run, so that each ends at its pins (see
``slice_chains.rst``), and the bank was built for the taller spine
(``bank_chains.rst``).

Results
-------

=================================  ===============  ===============  ===============
figure                             first trial      chains, 71 um    spine 95 um
=================================  ===============  ===============  ===============
die (um)                           561.1 x 280.8    566.5 x 283.5    594.1 x 297.3
spine (um)                         71.28            71.28            95.31
placed cells (no taps)             61,795           51,065           50,338
global placement                   519 s            522 s            454 s
tiles over capacity (placer)       34.4%            32.4%            28.0%
final weighted congestion          1.078            1.056            1.025
global route overflow              8,919            0                0
global route time                  5:04             2:18             0:43
rip-up rounds needed               5, not enough    5                none
wire length (um)                   1,482,645        1,208,939        1,200,356
fullest cuts, M2 / M4 / M6 (%)     145 / 125 / 105  98 / 84 / 78     75 / 73 / 64
setup WNS at SS                    -367.0 ps        -340.5 ps        -293.3 ps
setup TNS at SS                    -155,521 ps      -131,969 ps      -23,307 ps
hold WNS at FF                     +6.35 ps         +5.25 ps         +20.76 ps
hit path into / out of a bank      +309.8 / -211.3  +616.0 / -31.8   +569.5 / -11.8
=================================  ===============  ===============  ===============

In the 95 um spine the router found room at once, and the fullest cut
(x = 400 um, at the east end of the tag rows) uses three quarters of the
adjusted M2 tracks. Global routing on it::

   M2             1564256        401864           25.69%             0 /  0 /  0
   M4             1560061        559884           35.89%             0 /  0 /  0
   M6             1017350        320734           31.53%             0 /  0 /  0
   Total          8732401       1886196           21.60%             0 /  0 /  0

The price is die area, 0.1766 mm2 against 0.1606 mm2 (+10%). The setup figures
of the last run are not only the spine's doing: its bank view came from the
bank built on the working tree's newer RTL, and its placement differs
throughout. Its remaining misses beyond 57 ps are of the same kinds as in
``slice_chains.rst``::

   worst ps endpoints  start -> end
     -293.3         1  u_reset.open/QN -> mem_wb_valid
     -250.4         1  u_reset.open/QN -> mem_fill_ready
     -246.9         1  req_valid -> u_control.u_tag_pipeline.choose_read/D
     -236.8         1  req_valid -> u_control.u_tag_pipeline.choose_request/D
     -233.7         4  req_valid -> u_control.u_tag_pipeline.choose_note[*]/D
     -232.7         1  req_op[*] -> u_control.u_ingress.ready/D
     -232.4         1  req_valid -> u_control.u_tag_pipeline.choose_walk/D
     -142.8         1  u_memory.miss[*].u_queue.line[*]/QN -> scan_out[*]
     -117.1         1  u_reset.open/QN -> mem_req_valid
     -111.6         2  u_bank3/scan_out[*] -> scan_out[*]
     -111.3        81  u_column_west.u_writeback_merge.prefer_b/QN -> u_memory.mem_wb_data[*]/D
     -110.1         2  u_bank2/scan_out[*] -> scan_out[*]
     -105.2         1  u_control.u_tag_pipeline.choose_note[*]/QN -> u_control.u_tag_pipeline.tag_way[*].u_tag_ram.u_macro/addr_in[*]
      -98.6         3  req_op[*] -> u_control.u_ingress.write_credit[*]/D
      -98.3         1  u_memory.bank[*].u_address.entry[*].value[*]/QN -> scan_out[*]
      -95.9         6  rsp_ready -> u_column_west.bank[*].u_response.level[*]/D
      -87.0         1  u_control.u_tag_pipeline.choose_note[*]/QN -> u_control.u_tag_pipeline.t1_line[*]/D
      -84.4        10  u_column_west.u_writeback_merge.prefer_b/QN -> u_memory.bank[*].u_address.level[*]/D
      -73.0        11  u_column_west.u_writeback_merge.prefer_b/QN -> u_memory.skid_data[*]/D
      -61.1         1  mem_req_ready -> u_memory.miss[*].u_queue.level[*]/D

The banks' scan outputs still cross the whole length of the spine to the west
pins, so ending the chains at their pins shortened these paths only in part.
The hit path into ``u_bank3/cmd_set[0]`` arrives at 209 ps against the bank's
setup arc of 335 ps, and ``u_bank3/rd_valid`` leaves at 267 ps and reaches
``u_column_east.bank[1].u_response.level[0]`` 12 ps late.

What was not checked
--------------------

Detailed routing was not run, so these are global-route figures only, with
the platform's adjustment and no clock tree, hold buffers or timing repair in
place. The guide counts per cut are our own reading of the router's guides,
against track counts that leave the M1 and M2 rails aside.
