Bank placement, port budgets and placed timing
==============================================

The bank was placed twice on its own floorplan, and timed in the functional mode
at SS (0.63 V, 100 C) with 5% OCV, 10% on the macros, 35 ps of setup
uncertainty, ideal clocks and placement parasitics. The flow repairs slew,
capacitance and wire length during placement but not setup, which it repairs
after the clock tree, so these slacks are before any setup repair.

Port budgets
------------

The first run gave the top 70% of the period outside every bank pin, from wire
length alone (400 um in the top, 100 um in the bank). That left the bank 310 ps
from its pins, and its worst paths all started at ``cmd_set``, ``cmd_valid`` and
``wr_valid``. We then measured what each side needs. A repeated wire of BUFx12f
every 100 um takes 64 ps per 100 um at SS with the flow's wire RC (BUFx4: 106
ps), and a scan flop's clock-to-output is 85 ps. With OCV the top needs about
355 ps for 400 um, and the bank about 275 ps from its pin to a macro's read
address behind five hold buffers. Splitting the remaining 485 ps by wire length
gives the top 65%, which the second run uses. The bank's own flow SDC and the
sign-off configuration carry the same 65%.

Results
-------

================================  ===============  ===============
figure                            first run        second run
================================  ===============  ===============
top share at the bank's pins      70% (804 ps)     65% (747 ps)
global placement                  191 s            114 s
placer overflow at the end        0.194            0.195
tiles over routing capacity       9.45%            9.43%
utilization at global placement   54.5%            54.3%
placed cells (no taps, macros)    21,466           21,281
setup WNS at SS                   -349.1 ps        -281.4 ps
setup TNS at SS                   -39,942 ps       -11,088 ps
hold WNS at FF                    +10.2 ps         +8.7 ps
================================  ===============  ===============

The second run is also on newer RTL, so not all of the change comes from the
budget. Its misses beyond 5% of the period (57 ps) all start at a port::

   worst ps endpoints  start -> end
     -281.4         3  cmd_set[*] -> u_control.u_victim.start[*]/D
     -222.3         1  cmd_set[*] -> u_control.b1_forward/D
     -113.8         2  wr_valid -> u_write_queue.order[*]/D
     -110.9         2  wr_valid -> u_write_queue.order_count[*]/D
      -95.4         1  cmd_set[*] -> u_control.b1_set[*]/D
      -90.5         1  cmd_set[*] -> u_pointer_ram.u_macro/raddr_in[*]
      -61.8        12  cmd_valid -> u_control.u_command_queue.entries[*][*]/D

Diagnosis
---------

Every port of the bank is meant to be captured by a flop or, for ``cmd_set``, by
the back-pointer macro. These paths instead run eight to ten gates deep from the
port: ``cmd_set`` is compared in the victim and forwarding logic before any
flop, ``wr_valid`` updates the write queue's order counters through a half
adder, and ``cmd_valid`` decodes the command queue's write enables. The read
address of the back-pointer macro passes a mux whose select is itself decoded
from ``cmd_set`` (OR3, AO21, OAI21, then two fanout buffers), and its five hold
buffers are not in yet, so that path will lose about another 100 ps. None of
these can be closed by sizing: the fix is in the RTL, by registering the port
first or moving the logic a stage later, and by keeping a single mux level with
a registered select in front of the macro's read address.

The placer's estimate of routing overflow, about 9% of the tiles, was not
looked into. Global routing, which was not run, will show where it lies and
whether the 930 pins within 60% of the pin edge need more room.
