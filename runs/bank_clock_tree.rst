Bank clock tree
===============

Runs 20 to 22 build the bank's clock tree on its placement and repair timing
after it, with the constraints read again against the built tree. The tree is
TritonCTS with ``BUFx12f`` only and clock wires estimated on M5.

Scan enable
-----------

Run 20 stopped its repair after 80 rounds at -156.8 ps with all 5,536
endpoints failing, every one a scan enable. The flow constraints had left
``scan_en`` free with a functional input budget, so that repair would also see
the shift paths. After the tree, a clock gate's enable is checked against the
gate's own early clock, and the 5,392 flop enables hang on one net from the
north edge. Sign-off never times this net, since case analysis holds it at 0
in the functional mode and at 1 in shift. The flow constraints of both levels
now leave out the setup of ``scan_en`` and keep its hold::

   20  before repair  WNS -400.092  5536 endpoints  u_write_queue.u_beat_gate.u_cell/SE
   20  round 80       WNS -156.847  5536 endpoints  u_write_queue.u_beat_gate.u_cell/SE
   21  before repair  WNS -115.0     500 endpoints   u_pointer_ram.u_macro/raddr_in[1]

Latency and clusters
--------------------

The tree puts the 9 macros and the 16 clock gates on one net and the 1,552
free flops on another, then delays the free tree by nine buffers to meet the
gated branches. Run 21's tree clocked the registers 366 to 485 ps after
``clk`` at SS. Note that ``report_clock_latency`` with both corners loaded
shows the fast corner's minimum beside the slow corner's maximum (158 to
475 ps), so we read each register's arrival with the slow corner alone.

Four trees were built on the same placement with no repair and compared
(``build/cts_diag``). Larger leaf clusters take out a level of buffers under
each gate:

======================================  ============  =========  ==============
leaf clusters                           SS latency    mean       clock buffers
======================================  ============  =========  ==============
stock                                   366 to 485    423        485
30 sinks, 80 um                         339 to 488    400        307
40 sinks, 120 um (used)                 344 to 480    399        264
stock with ``-no_insertion_delay``      216 to 702    458        430
======================================  ============  =========  ==============

Run 22 uses 40 sinks within 120 um. Its repair ended at -20.0 ps on 9
endpoints, all on the data and back-pointer macros' inputs, and added 5,220
hold buffers (2.5% of the area), most of them on scan paths::

   final | 15 | 127 | 108 | 1 | 28 | +0.1% | -19.989 | -54.2 | -48.0 | 9 | u_pointer_ram.u_macro/raddr_in[4]
   [INFO RSZ-0032] Inserted 5220 hold buffers.

What stays open
---------------

The plan gives the bank one fixed latency of at most 300 ps. The built tree is
about 400 ps at SS, with a spread of about 135 ps, and the slice's own tree
must then meet the banks' registers near 400 ps, so the 590 ps insertion
limit across both levels leaves the top about 190 ps instead of 240. The
macros are clocked earliest (from 344 ps) and the registers that write them
latest, which is why the last setup misses are at macro inputs. Hanging the
macros on the register tree after the tree is built, and a tree of our own
under the clock gates, were not tried.
