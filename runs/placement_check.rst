Stop at global placement on constraint, macro and supply faults
===============================================================

The flow's hook after global placement reads the SDC again with STA's warnings
counted, runs ``check_setup`` for unconstrained endpoints and clock faults,
checks that every macro is fixed, inside the core, on the manufacturing grid
and clear of the others, connects new cells to the grid's rules and runs
``check_power_grid`` on each supply with the macros alone. On the bank as
placed it reports::

   [INFO PSM-0040] All shapes on net VSS are connected.
   [INFO PSM-0040] All shapes on net VDD are connected.
   Check: constraints, macros and supplies are clean

To see it fail, we spoiled a copy of the placed bank and of its SDC with one
fault of each kind: the back-pointer macro moved 3 um up, out of the core; the
VSS grid deleted; a delay on a port that does not exist (``cmd_valid_typo``);
and a false path from ``scan_en``, which leaves every scan enable without a
timed path. The hook then stops the flow::

   Check: constraint: STA-366 port 'cmd_valid_typo' not found.
   Check: check_setup: Warning: There are 4841 unconstrained endpoints.
   Check: check_setup: _33634_/SE
   ...
   Check: macro u_pointer_ram.u_macro leaves the core
   Check: grid of VSS: PSM-0069
   [ERROR FLW-0910] 23 constraint, macro or supply faults at global placement

============================  ===========  ============
fault                         as placed    spoiled
============================  ===========  ============
constraint matching nothing   none         STA-366
unconstrained endpoints       0            4,841
macro outside the core        none         1
supply grid in one piece      VDD, VSS     VSS broken
============================  ===========  ============

Note that an output port whose delay is removed is not an unconstrained
endpoint for ``check_setup``, so a missing output delay is caught by the sign-off
``sdc`` check and not here. Overlapping macros and a macro off the grid were not
planted.
