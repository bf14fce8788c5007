Floorplan and scan check on a spoiled bank
==========================================

The floorplan check holds a placed level and its flow settings to the plan's
floorplan and scan targets. To see it fail, we took the bank after global
placement and changed two things in a copy: the west macro of data pair 1 was
turned from MY to R0, and the pin ``cmd_valid`` was moved to the south edge.
The check was then run on the copy and on the untouched database.

On the spoiled copy it exits with 1::

   Floorplan: 4828 scan flops, chains not stitched yet
   Floorplan: utilization 54.5%, cells 3549 um2, macros 11470 um2, core 27542 um2
   Floorplan fault: 318 rows enter the keep-out of u_data_array.pair\[1\].u_high.u_macro
   Floorplan fault: pair u_data_array.pair\[1\].u_high.u_macro, u_data_array.pair\[1\].u_low.u_macro is R0 and R0, not MY and R0
   Floorplan fault: pin cmd_valid is outside the middle 60% of the north edge
   Floorplan check FAILED with 3 faults

On the database as placed it passes::

   Floorplan: 4828 scan flops, chains not stitched yet
   Floorplan: utilization 54.5%, cells 3549 um2, macros 11470 um2, core 27542 um2
   Floorplan check passed

The turned macro also moved over its own halo, because odb keeps the location
of an instance and not of its outline when the orientation changes, so the
keep-out fault is a true one.

The slice's part was tried the same way on a copy of the slice after global
placement, with ``u_bank1`` turned from MX to R0 and ``clk`` moved to the north
edge on M5::

   Floorplan: 20232 scan flops, chains not stitched yet
   Floorplan fault: u_bank1 is R0, not mirrored about x
   Floorplan fault: clk is not at the south-west corner on M7
   Floorplan check FAILED with 2 faults

A first version of the check also failed on the slice as placed, because one
row east of the tag macros starts 1.89 um above the east banks, inside their
2 um halo. Rows lie on a grid of 0.27 um, so the check now takes an overlap of
less than one row as rounding. The spoiled bank still fails with 318 rows in
the turned macro's halo.

Chain lengths are not checked yet, since scan is only swapped in and not
stitched, and the checks of utilization against the flow settings, of pin
layers and of the channel width were not planted.
