Slice clock tree and global route
=================================

Run 31 builds the slice's clock tree on run 28's placement with the stock
builder and the bank's settings (``BUFx12f``, 40-sink leaf clusters, M5
estimate), against the timing views of the bank after its tree (run 22). The
plan's trunk from the south-west pin and the balanced H to the four bank pins
are not built yet.

The builder puts the four banks, the ten tag and state macros and the clock
gates on one macro net, balances the banks' internal latency from their views
(287 to 443 ps at SS), and delays everything else to meet them. A copy of the
tree on the same placement, read at SS alone, gave::

   sinks          count    earliest   latest    mean
   registers      17,012   979 ps     1,237 ps  1,108 ps
   SRAM macros    10       1,040 ps   1,252 ps  1,154 ps
   bank clk pins  4        527 ps     579 ps    544 ps

The same tree built with ``-no_insertion_delay`` clocked the bank pins later
(655 to 773 ps), so that is no cure. The plan's figures are at most 240 ps to
a bank pin and about 540 ps to every register.

The first repair after the tree spent 1,900 rounds and its hold repair ran out
of buffers (RSZ-0060 at 11,833), so run 31 repairs setup only, at the worst
tenth of the endpoints. It ended at -235.2 ps on 310 endpoints, all of them
paths from ``scan_in`` to a bank's ``scan_in`` pin, which sign-off times only
in shift at 10 ns::

   final | 30 | 378 | 86 | 11 | 152 | +0.0% | -235.165 | -6191.7 | -10257.4 | 310 | u_bank2/scan_in[3]

The global route then stopped in pin access::

   [ERROR DRT-0073] No access point for u_control.u_tag_pipeline.tag_way\[0\].u_tag_ram.u_macro/rd_out[0] (fakeram7_256x34).
   [ERROR DRT-0073] No access point for u_control.u_tag_pipeline.tag_way\[4\].u_tag_ram.u_macro/rd_out[0] (fakeram7_256x34).
   [ERROR DRT-0073] No access point for u_control.u_tag_pipeline.u_plru_ram.u_macro/rdata_out[0] (fakeregfile_128x64).
   [ERROR DRT-0073] No access point for u_control.u_tag_pipeline.u_count_ram.u_macro/rdata_out[0] (fakeregfile_128x64).

These are the lying macros of the spine, whose M4 pins all fall on one M4 track
as the bank's back-pointer macro's did (run 29). The slice is therefore not
routed, and has no GDS or sign-off run in this pass.

What stays open
---------------

- The slice's trunk and H, and a top tree that meets 240 ps at the bank pins.
- The tag and state macros standing upright, which the plan rejected for the
  spine's track count (42 um of its height blocked instead of 17.9 um), or
  another way to reach their pins. The spine's height follows from that
  choice, so the plan's derivation must be redone with it.
- Hold at the slice, which was not repaired.
