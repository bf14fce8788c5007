Bank placement with registered ports and scan chains
====================================================

The bank was built again from synthesis on the RTL in which every bank input
meets a flop first, and was placed with its five scan chains stitched after
global placement. Timing is as before: functional mode at SS (0.63 V, 100 C),
5% OCV and 10% on the macros, 35 ps of setup uncertainty, ideal clocks,
placement parasitics and no setup repair. Hold is at FF.

Results
-------

================================  ===============  ===============
figure                            second run       this run
================================  ===============  ===============
synthesis cells, with macros      20,021           21,708
flops                             4,837            5,418
placed cells (no taps, macros)    21,281           23,714
core                              271.3 x 101.5    274.0 x 102.9
utilization at global placement   54.3%            54.5%
placer overflow at the end        0.195            0.195
tiles over routing capacity       9.43%            9.85%
setup WNS at SS                   -281.4 ps        -402.0 ps
setup TNS at SS                   -11,088 ps       -26,227 ps
hold WNS at FF                    +8.7 ps          +5.1 ps
================================  ===============  ===============

The port paths of the second run are gone. No miss beyond 57 ps starts at a
port now, and ``cmd_set`` reaches the back-pointer macro through its input
flop. The worst paths moved inside the bank, and every one of them starts at
the same register::

   worst ps endpoints  start -> end
     -402.0         3  u_control.b1_set[*]/QN -> u_control.response_credits[*]/D
     -283.7         4  u_control.b1_set[*]/QN -> u_data_array.pair[*].u_low.u_macro/addr_in[*]
     -281.7         4  u_control.b1_set[*]/QN -> u_data_array.pair[*].u_high.u_macro/addr_in[*]
     -221.6         8  u_control.b1_set[*]/QN -> u_control.pointer_ways[*]/D
     -220.6         4  u_control.b1_set[*]/QN -> u_control.u_retry_queue.second[*]/D
     -214.7         4  u_control.b1_set[*]/QN -> u_control.u_retry_queue.ready[*]/D
     -214.3         4  u_control.b1_set[*]/QN -> u_data_array.pair[*].u_low.u_macro/ce_in
     -209.9         4  u_control.b1_set[*]/QN -> u_data_array.pair[*].u_low.u_macro/we_in
     -193.5         1  u_control.b1_set[*]/QN -> u_fill_buffers.allocating/D
     -190.9         4  u_control.b1_set[*]/QN -> u_data_array.read_pair[*]/D
     -174.6        64  u_control.b1_set[*]/QN -> u_control.pointer_data[*]/D
     -161.8        25  u_control.b1_set[*]/QN -> u_note_buffer.entries[*][*]/D

and 16 more groups between -60 and -185 ps, all from ``b1_set``.

Diagnosis
---------

The worst path is 35 cells deep. ``b1_set`` fans out through three placement
buffers to 26 loads, and goes through the retry queue's order check (the
compare of the B1 command's set, owner and line with every waiting entry, an
OR4 and an AND5), which decides whether the command may go. That decision then
drives the retry queue's update, the fill buffer allocation, the note buffer,
the back-pointer write data and the data macros' ``ce_in``, ``we_in`` and
``addr_in``, and finally the response credit counter, whose half and full adders
end the path at 1,473 ps against 1,071 ps required. Sizing will not recover
400 ps here. The fix is in ``rtl/llc_bank_control.v``: the order check can be
made in B0 from the candidate's own registers (queue head, retry pick or port)
and registered with the command, so that B1 starts from a flop, and the
response credit count can take its decrement a cycle later from a registered
``go``. The B1 stage has since been split in the RTL along these lines (next
section).

Hold at FF is +5.1 ps before any hold repair, with scan paths timed, since
the flow's constraints leave ``scan_en`` free.

Bank for the taller spine
-------------------------

The slice's next run asks for a spine of 95 um (``slice_congestion.rst``), so
the bank was built again with ``SPINE_HEIGHT`` at 95. Its outline script keeps
the die at 2:1 and the bank at 54%, so the bank becomes wider and lower::

   Outline: core 287.766 x 97.740 um (28126 um2) for 54% utilization, die 289.926 x 99.900 um

The band above the data macros is then 13.7 um, and the lying back-pointer
macro with its two halos needs 12.4 um of it. The chains now end at their end
nearer the pins, and the check passed with 5 chains of 1,078 to 1,079 flops.

This run read the bank's RTL from the working tree while the B1 stage was
being split, a few minutes before that change was committed, so its bank is
close to but not exactly the committed one. The forward compare is now made in B0 from the port and
the queue heads, and setup is met at placement:

================================  ===============  ===============
figure                            run above        this run
================================  ===============  ===============
spine height (flow setting)       71 um            95 um
core                              274.0 x 102.9    287.8 x 97.7
flops                             5,418            5,392
placed cells (no taps, macros)    23,714           22,387
utilization at global placement   54.5%            54.1%
placer overflow at the end        0.195            0.194
tiles over routing capacity       9.85%            10.24%
setup WNS at SS                   -402.0 ps        +0.05 ps
setup TNS at SS                   -26,227 ps       0
hold WNS at FF                    +5.1 ps          +5.2 ps
================================  ===============  ===============

The worst path now runs from ``cmd_set[0]`` through five gates to
``u_control.b1_forward`` with 0.05 ps to spare, so the bank has no margin for
the clock tree's skew, and a port path is back in front of a flop.

What was not checked
--------------------

The chains were checked by structure (``runs/scan_chains.rst``) but not shifted
in simulation. The placer's estimate of routing overflow (9.85% of the tiles)
was not followed into global routing at this level.
