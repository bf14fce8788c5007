Bank floorplan and power grid
=============================

The bank was taken from its first synthesis through the floorplan, power grid
and global placement with the project's own scripts. Three runs stopped on the
way, and each one changed a script.

Lying back-pointer macro
------------------------

The plan lays the back-pointer macro on its side (R90) in the band along the
spine edge. ``place_macro`` refused it::

   [ERROR MPL-0034] Cannot place u_pointer_ram.u_macro at (122.728, 94.192) (131.088, 122.192),
   outside of the core (1.08, 1.08) (272.376, 102.6).

The box it checks is the unturned outline, 8.36 x 28 um standing up, although
the macro lies 28 x 8.36 um. We now place lying macros through odb with
``place_lying_macro``, which sets the orientation and location and then moves
the macro sideways so that its pins, which are M4 shapes along the turned edge,
sit on M5 tracks. The same procedure places the tag and state macros of the
slice.

Power of a lying macro
----------------------

With the macro turned, its M4 supply rails run north to south like the M5
straps, so the stock macro grid found nothing to connect::

   [WARNING PDN-0232] The grid "macros - u_pointer_ram.u_macro" (Instance) does not contain any shapes or vias.
   [ERROR PDN-0233] Failed to generate full power grid.

``add_lying_macro_grid`` now reads the rails of one instance, and lays M5 straps
of 0.12 um (the nearest legal M5 width) on top of them at the rails' pitch of
1.536 um, with M4 to M5 and M5 to M6 vias. A trial with the straps moved off
the rails by 0.4 um stopped with PDN-0233 again, so a misplaced strap is not
passed silently. After the change ``check_power_grid -floorplanning`` reports::

   [INFO PSM-0040] All shapes on net VSS are connected.
   [INFO PSM-0040] All shapes on net VDD are connected.

Timing repair in the floorplan
------------------------------

The flow's floorplan step repairs setup on wire-load estimates before anything
is placed. On the bank it ran for more than ten minutes at a worst slack of
about -193 ps without improving, and was stopped. We set ``REMOVE_ABC_BUFFERS``
so that this step only removes the synthesis buffers, and repair is left to
placement, where parasitics are estimated from real positions.

================================  ===========  ======================================
step                              before       after
================================  ===========  ======================================
back-pointer macro placement      MPL-0034     R90 at the middle of the band
back-pointer macro supply         PDN-0233     both nets connected
floorplan stage                   over 10 min  about 1 min
================================  ===========  ======================================

The data macros needed no change: the four pairs stand MY and R0 on the south
edge of the core with 18 um channels and gaps of 21.8 um between the pairs.
The PDN-0195 and PDN-0110 warnings that remain (M2 to M5 vias dropped beside
the macros' pin edges, and M4 to M5 vias missing where a rail end meets a strap
at the macro's edge) were not looked into further. The grid's drop is not
analysed yet.
