Slice placement with scan chains
================================

The slice was built again on the RTL in which the bank ports are registered,
T0 is pre-decoded, forwarding is in T1 and the east return path has one more
register. Its synthesis now reads the bank as a black box with the ports of
its RTL, and the floorplan and placement read the abstract of the bank placed
in the run of ``bank_chains.rst``. The 14 top chains were stitched after
global placement, and the flow's check after global placement ran and passed::

   Scan: 16173 flops in 14 chains, 27606 um between flops
   Check: constraints, macros and supplies are clean

Soft blockages over the channels between the bank columns were already in
this run's floorplan (``slice_congestion.rst``). The 20 unconstrained ``scan_out`` endpoints that stopped the first placement of
the slice are gone, because each bank's ``scan_out`` now comes from a flop and
its timing view has a clock arc to it. The floorplan check found 14 chains of
1,155 to 1,156 flops and every bank chain on its own bits. Timing is as for the
bank: functional mode at SS with OCV, 35 ps of uncertainty, ideal clocks,
placement parasitics, no setup repair, hold at FF.

Results
-------

=================================  ===============  ===============
figure                             first trial      this run
=================================  ===============  ===============
synthesis cells, no banks, macros  55,408           46,444
flops                              20,232           16,173
after buffer removal and scan      51,027           43,007
placed cells (no taps)             61,795           51,065
global placement                   519 s            522 s
placer overflow at the end         0.193            0.193
tiles over routing capacity        34.4%            32.4%
global route overflow              8,919            0
setup WNS at SS                    -367.0 ps        -340.5 ps
setup TNS at SS                    -155,521 ps      -131,969 ps
hold WNS at FF                     +6.35 ps         +5.25 ps
hit path into a bank               +309.8 ps        +616.0 ps
hit path out of a bank             -211.3 ps        -31.8 ps
=================================  ===============  ===============

The global route of both placements is in ``slice_congestion.rst``. The die is
566.5 x 283.5 um with a spine of 71.28 um.

Into the bank, ``u_control.u_tag_pipeline.cmd_set[12]`` reaches
``u_bank2/cmd_set[0]`` at 205 ps against the bank's setup arc of 293 ps, now that
the bank captures it in a flop. Out of the bank, ``u_bank3/rd_valid`` leaves at
328 ps and reaches ``u_return.select_east[2]`` at 1,108 ps, 32 ps late, through
the return mux's choice of source. That is within the 57 ps that the plan
allows at placement.

Misses beyond 57 ps
-------------------

::

   worst ps endpoints  start -> end
     -340.5         1  u_reset.open/QN -> mem_wb_valid
     -310.5       256  u_column_west.bank[*].u_writeback.level[*]/QN -> u_memory.mem_wb_data[*]/D
     -274.4       256  u_column_west.bank[*].u_writeback.level[*]/QN -> u_memory.skid_data[*]/D
     -244.1         1  req_op[*] -> u_control.u_ingress.ready/D
     -227.1         1  u_reset.open/QN -> mem_fill_ready
     -207.4         1  u_reset.open/QN -> mem_req_valid
     -174.3         1  u_memory.mem_wb_data[*]/QN -> scan_out[*]
     -171.6         5  u_bank3/scan_out[*] -> scan_out[*]
     -166.0         4  u_column_west.bank[*].u_writeback.level[*]/QN -> u_column_west.bank[*].u_writeback.level[*]/D
     -136.8         3  req_addr[*] -> u_control.u_ingress.write_credit[*]/D
     -130.0         2  u_column_west.bank[*].u_writeback.level[*]/QN -> u_column_west.bank[*].u_writeback.read_pointer[*]/D
     -123.5        12  rsp_ready -> u_column_west.bank[*].u_response.level[*]/D
     -102.7         1  u_column_west.bank[*].u_writeback.level[*]/QN -> u_column_west.u_writeback_merge.locked_b/D
     -102.6         3  u_bank2/scan_out[*] -> scan_out[*]
      -97.5         1  u_memory.bank[*].u_address.entry[*].value[*]/QN -> scan_out[*]
      -95.1         1  u_column_west.fill_data[*]/QN -> scan_out[*]
      -90.1         1  req_valid -> u_control.u_tag_pipeline.choose_walk/D
      -87.4         1  req_valid -> u_control.u_tag_pipeline.choose_read/D
      -83.8         1  u_column_west.bank[*].u_writeback.level[*]/QN -> u_column_west.bank[*].u_writeback.credit/D
      -81.8         4  req_valid -> u_control.u_tag_pipeline.choose_note[*]/D
      -75.6         1  u_column_east.bank[*].u_writeback.entry[*].value[*]/QN -> scan_out[*]
      -58.7         1  u_column_west.bank[*].u_writeback.level[*]/QN -> u_memory.bank[*].u_address.level[*]/D
      -58.6         1  req_valid -> u_control.u_tag_pipeline.choose_request/D

They fall into four kinds.

1. ``u_reset.open`` gates every valid and ready output of the slice, on both
   edges, and sits near the west pins. To ``mem_wb_valid`` it crosses the die
   through 300 ps of buffered wire into a 50% budget. One flop cannot serve
   both edges. The fix is in ``rtl/llc_reset_control.v`` and ``rtl/llc_slice.v``:
   a copy of the open register at the memory side, loaded from the same state.
2. The west column's writeback landing queue (``rtl/llc_column_interface.v``,
   ``rtl/llc_landing_buffer.v``) decides its pop from its ``level`` counter and
   the memory side's request, and the data leave through the stream merge into
   ``u_memory.mem_wb_data`` and ``skid_data`` at the east end
   (``rtl/llc_memory_side.v``) in the same cycle. The loop crosses the spine
   twice. It needs a register on the west writeback stream before it crosses,
   as the east response stream now has.
3. Input ports with 40% budgets reach deep logic: ``req_op`` and ``req_addr``
   the ingress ready and write credit (``rtl/llc_ingress.v``), ``req_valid`` the
   T0 choice (``rtl/llc_tag_pipeline.v``), and ``rsp_ready`` the west response
   landing levels. Each wants its port captured in a flop first.
4. ``scan_out`` is timed in the functional mode against a 40% budget, and the
   chains of this run started at their pins and ended at the far end of their
   slab, up to 500 um from the west edge. The banks' chains did the same. The
   stitch script now ends each chain at its end nearer the pins, and the next
   run of both levels has that change.

The first three are reported to the RTL's owners with these paths.

What was not checked
--------------------

The placement ran with the bank's view of the placed bank, whose clock tree
paths are written as zero, so every figure that crosses the boundary is an
estimate. No clock tree was built, and hold is judged before any hold repair.
The chains were not shifted in simulation.
