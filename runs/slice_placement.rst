Slice synthesis, floorplan and placement
========================================

The slice was synthesized once its RTL elaborated, with the bank as a hardened
block read from the abstract of the placed bank (LEF, and a Liberty view per
corner written one corner a session). It was then floorplanned, given its power
grid and placed, and timed like the bank: functional mode at SS with OCV, 35 ps
of uncertainty, ideal clocks, placement parasitics and no setup repair.

Synthesis and scan
------------------

==================================  =========
count (banks, macros, taps aside)   cells
==================================  =========
synthesis                           55,408
flops                               20,232
after buffer removal and scan swap  51,027
placed                              61,795
tap cells                           4,556
==================================  =========

The plan estimated about 32,000 cells and 17,000 flops for the top. At 1,500
flops a chain the top needs at least 14 chains, where the interface gives it
six (``scan_in[5:0]``). The width of ``scan_in`` and ``scan_out`` has to grow
before the chains are stitched.

Floorplan
---------

The outline follows from the bank's abstract::

   Outline: banks 273.456 x 103.680 um, die 561.114 x 280.800 um, spine 71.28 um

The banks stand at the four corners of the core with a 12.0 um channel between
the west and east bank of each row, the north ones mirrored. The eight tag
macros and two state macros lie in two rows at the spine's edges, from 170.9 to
390.3 um, R270 in the south row and R90 in the north one, so that their pins
face each other. The first power grid run stopped::

   [ERROR PDN-1030] Unable to find instance: u_control.u_tag_pipeline.tag_way[0].u_tag_ram.u_macro

pdngen looks instances up by a pattern, and the brackets of a generate block's
name do not survive as a literal. The lying macros' grids are now made for each
master and orientation (``-cells``, ``-orient``), which also fits the fact that
their rails lie at the same place in every instance of one kind.

Global placement
----------------

The flow's check after global placement stopped the first placement::

   Check: check_setup: Warning: There are 20 unconstrained endpoints.
   Check: check_setup: scan_out[10]
   ...
   [ERROR FLW-0910] 20 constraint, macro or supply faults at global placement

``scan_out[6]`` to ``scan_out[25]`` come from the banks' ``scan_out``, which the
bank's RTL ties low until the chains are stitched. Inside the bank they are
constants, but the bank's timing view has no arc to them, so at the slice they
are outputs that nothing times. This is a true fault of the current netlist and
goes away once the bank's chains end on flops. To see the placement, we ran a
trial with the check left out (``POST_GLOBAL_PLACE_TCL`` empty on the command
line). That trial placed in 519 s, with the placer's overflow ending at 0.193,
and its estimate of routing overflow at 34.4% of all tiles. Nearly the whole
spine is over capacity in that estimate, and the slice will not route as it
stands. The spine carries 51,000 cells in about 39,000 um2, with the landing
buffers of all four banks.

Bank view before the tree
-------------------------

The first timing of the slice showed the bank's outputs 400 to 450 ps before
the clock edge::

      0.00    0.00 ^ u_bank2/clk (llc_bank)
   -446.31 -446.31 ^ u_bank2/rd_valid (llc_bank)

``write_timing_model`` had counted the bank's unbuffered clock nets as 745 ps of
clock tree, and the ideal clock of the slice moved every arc back by that much.
The view script now writes the placed bank's clock tree paths as zero until a
tree exists, and leaves out the bank's port delays, uncertainty and derates,
which belong to the slice's own timing. The same path then starts at
+344.6 ps.

Results
-------

=============================  ===============  ===============
figure                         first view       corrected view
=============================  ===============  ===============
setup WNS at SS                -367.0 ps        -367.0 ps
setup TNS at SS                -80,246 ps       -155,521 ps
hold WNS at FF                 +6.35 ps         +6.35 ps
hit path into a bank           +327.1 ps        +309.8 ps
hit path out of a bank         +579.7 ps        -211.3 ps
=============================  ===============  ===============

Into the bank, the T2 command register reaches ``u_bank0/cmd_set[0]`` at 196 ps,
against a bank setup arc of 609 ps, which is the bank's own miss from
``cmd_set`` to its victim logic. Out of the bank, ``u_bank2/rd_valid`` leaves at
345 ps and reaches ``u_return.rsp_data[93]`` at 1,282 ps through the landing
bypass, the column merge, 160 ps of repeaters along the spine and the final
mux's select, which fans out to all 256 data bits. The cycle that the plan
gives to the landing bypass and both mux stages does not hold the east banks'
crossing of the spine.

The misses beyond 57 ps, by register group (worst first)::

   worst ps endpoints  start -> end
     -367.0        61  u_control.note_bank[*].u_note_queue.fill[*]/QN -> u_control.u_tag_pipeline.tag_way[*].u_tag_ram.u_macro/addr_in[*]
     -251.2        56  u_control.u_tag_pipeline.t2_near_set/QN -> u_control.u_tag_pipeline.cmd_line[*]/D
     -249.1        96  u_control.u_tag_pipeline.t2_far_set/QN -> u_control.u_tag_pipeline.cmd_line[*]/D
     -211.3       256  u_bank2/rd_valid -> u_return.rsp_data[*]/D
     -209.4         4  u_control.u_tag_pipeline.t2_near_set/QN -> u_control.u_tag_pipeline.cmd_op[*]/D
     -200.6         7  u_control.u_tag_pipeline.t2_near_set/QN -> u_control.u_tag_pipeline.cmd_owner[*]/D
     -192.1        12  u_control.u_tag_pipeline.t2_near_set/QN -> u_control.u_tag_pipeline.u_plru_ram.u_macro/wdata_in[*]
     -187.6         4  u_control.u_tag_pipeline.t2_near_set/QN -> u_control.u_eviction_sequencer.slot[*].old_discard/D
     -180.7        35  u_control.u_tag_pipeline.t2_near_set/QN -> u_control.u_tag_pipeline.u_count_ram.u_macro/wdata_in[*]
     -165.7        59  u_control.u_tag_pipeline.t2_near_set/QN -> u_control.u_eviction_sequencer.slot[*].old_tag[*]/D
     -164.3        69  u_control.u_tag_pipeline.t2_far_set/QN -> u_control.u_eviction_sequencer.slot[*].old_tag[*]/D
     -140.0       250  u_bank2/rd_valid -> u_return.u_east.entry[*].value[*]/D
     -135.9         8  u_bank2/rd_valid -> u_return.rsp_id[*]/D
     -133.8        12  u_control.u_tag_pipeline.t2_far_set/QN -> u_control.u_tag_pipeline.cmd_set[*]/D
     -129.4         1  req_op[*] -> u_control.u_ingress.ready/D

and 24 more groups between -69 and -127 ps: the forwarding
compares ``t2_near_set`` and ``t2_far_set`` into the T2 outputs, the note queues
into the tag and state macros' addresses, ``rd_valid`` of the east banks into
the return mux, and the west writeback queue of the memory side into
``mem_wb_data``. The placement ran with the first bank view, so its
timing-driven steps saw the bank's outputs too early. Nothing of the slice was
routed, and the chains, the clock tree and hold are not judged.
