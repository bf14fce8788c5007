Integration notes for the LLC slice
===================================

The slice ``llc_slice`` is a hard macro of 594.1 x 297.3 um, a 2:1 rectangle
that is wider than tall, with the bank partition ``llc_bank`` placed in it four
times. A NoC router stop sits on its west side and one HBM pseudo-channel
controller on its east side, and 192 slices take their clock from common taps.
These notes give the views that chip integration receives and how to use them,
and what the two neighbours must provide. The ports and their protocol are
given in the interface of the LLC slice, and the design behind them in the
plan.

The figures of runs in these notes are of the layouts before the bank's
back-pointer mends. Both levels are being laid out again from the mended RTL,
whose views replace them, and the ports and their protocol do not change.

The outline has been fixed since RTL freeze. The 905 MHz revision keeps the
pins and outline of the 870 MHz one, so everything below that concerns the
floorplan holds for both.

Hand-off views
--------------

Two revisions ship. The 870 MHz revision (1,149 ps) is what the flow builds.
The 905 MHz revision (1,105 ps) is made by timing ECO rounds on copies of the
870 MHz routed databases, which resize cells, swap Vt and add buffers but leave
the pins, the outline, the macro placement, the power grid and the clock tree
topology alone. ``make handoff`` writes the views of both revisions at both
levels into ``build/handoff/<revision>/<level>/``, and ``make handoff-870`` or
``make handoff-905`` writes one revision alone. None of the views is
committed.

=============================  ===========================================================================
file                           contents
=============================  ===========================================================================
``<level>.gds``                layout, in the slice's with the banks' layout merged
``<level>.lef``                abstract with the signal and supply pins, and every layer that the level
                               uses obstructed over its whole area (M1 to M6 in the bank, M1 to M9 in the
                               slice)
``<level>.v``                  netlist, without taps and fill
``<level>_<corner>.lib``       timing view at the corner SS, TT or FF
``<level>_<corner>.spef``      parasitics of the level's own nets at the corner SS, TT or FF
``<level>_<mode>.sdc``         constraints of the mode ``func`` or ``shift``, written out flat
=============================  ===========================================================================

The folder names the revision of a view, and so does the library name inside
each timing view, ``<level>_<revision>_<corner>`` (``llc_slice_905_SS``, for
example). Views of the two revisions must never be mixed. The slice's timing
views are written with the bank's views of the same revision, and its GDS is
only taken when the bank's layout inside it matches the bank's GDS of that
revision cell for cell and shape for shape (``scripts/check_merged_bank.py``).
The 870 MHz views are built from the repaired databases of the two levels
(``make llc_bank-repair`` and ``make llc_slice-repair``). The 905 MHz views are
built from ``build/eco/<level>/6_final.odb`` and ``6_final.gds`` with the
constraints ``constraints/<level>_func_905.sdc``, and while any of these is
missing ``make handoff-905`` stops at once and names it. Scan shift runs at
its own 10 ns clock in both revisions, so both take the shift mode's
constraints from ``constraints/<level>_shift.sdc``.

The two revisions' functional constraints differ in one more line. The
905 MHz ones set the cell libraries' slew limit of 320 ps on the whole design,
because the bank's timing view has no limit on its inputs and the slice's
repair would otherwise leave long top wires into the banks unbuffered. The
870 MHz ones do not, and in that revision 926 of the banks' 2,384 input pins
read over 320 ps at SS, up to 997 ps on ``wr_data`` and ``fill_data`` (run 73).
The bank's timing view prices its input checks at one slew, so flat timing
of the 870 MHz views sees those slow edges and the slice's own view does not.

Every view is written by OpenROAD from the level's final database, one thread a
session. The abstract, the netlist and the parasitics come from one session.
The parasitics are extracted with the platform's extraction rules and via
resistances, as in the flow's final report, and the kit has one set of
extraction rules, so the three SPEF files of a level hold the same extraction.
Each mode's SDC is the committed SDC, read on the routed level with its
extracted parasitics at all three corners and written out flat, so it sources
nothing. Each timing view is written in a session of its own corner alone,
because with several corners loaded the fast view gets the slow clock-to-output.
Its constraints are the functional mode's flat SDC without port delays,
uncertainty, derates, case analysis and port drivers. The drivers are left
out because the chip drives the pins with its own cells, and
``write_timing_model`` would otherwise add the clock driver's delay to every
arc.

With the slice as a block, chip timing reads ``llc_slice_<corner>.lib`` beside
the kit's libraries at each corner and places ``llc_slice.lef``. Note what the
timing views leave out:

- They carry no derate, so the chip's OCV must be applied to their arcs. The
  extra 5% that our own timing puts on the macros, whose views are typical
  only, is not in them either.
- Every macro arc in them comes from a typical-only SRAM view, so every figure
  read through them is an estimate.
- ``scan_en`` is free in them, so they hold the arcs of both modes, among them
  the setup and hold of ``scan_en`` at every scan flop and clock gate.

For flat timing, read ``llc_slice.v`` and ``llc_bank.v`` with the kit's and the
macros' Liberty, link ``llc_slice``, read ``llc_slice_<corner>.spef``, and read
``llc_bank_<corner>.spef`` once for each bank with ``-path u_bank0`` to
``u_bank3``, one corner a session. Our own flat timing (``make flat-timing``)
works the same way. The flat SDCs name the level's registers and the macros'
libraries, so they are read with the level's netlist and the macros' Liberty
loaded. In a session of the shift mode, OpenSTA passes no rising edge through a
clock gate whose test enable is held high, so the gated registers stay
unclocked there, and the shift SDC's reference register is taken among the
ungated ones. Our sign-off times the gated registers too.

Pins and edges
--------------

=======  ===============================================  =====  ==================================
edge     pins                                             count  layers
=======  ===============================================  =====  ==================================
west     ``req_*``, ``rsp_*``, ``rst_n``, ``scan_*``      657    M4, on the spine's 95 um only
east     ``mem_req_*``, ``mem_fill_*``, ``mem_wb_*``      612    M4, on the spine's 95 um only
south    ``clk``, at the southwest corner                 1      M7
north    none                                             0
=======  ===============================================  =====  ==================================

The spine is the horizontal band between the two rows of banks, from 101.0 um
to 196.3 um above the south edge. Pins lie only there, because the banks below
and above it leave only M7 to the top. Signals from the neighbours should reach
the edges on M4 at the spine's height. The abstract obstructs every layer up to
M9 over the whole slice, so the chip routes nothing across it.

Clock
-----

``clk`` comes from a tap common to the slice and its neighbouring slices, and
enters at the southwest corner on M7. The top's trunk and H reach the four bank
clock pins, and each bank's own tree reaches its registers. The specification
limits insertion to 590 ps and skew to 100 ps across both levels. The plan's
second split gives about 340 ps to the bank clock pins and 250 ps to the bank.
The slice as built misses both limits. On the final databases of both
levels at 870 MHz (run 97), flat timing reads 601.3 ps of insertion and
109.5 ps of skew at SS, and 425.6 ps and 124.5 ps at FF. The 905 MHz slice
of the current RTL has no flat figures yet.

Port delays count from the mean clock arrival at the level's registers, at each
corner, and not from the pin. This is how sign-off measures them, and the flat
SDCs name the register nearest that mean as the reference pin of every port
delay. We call this arrival the port clock reference. The hand-off's
constraint sessions print it at each corner
(``build/handoff/work/<revision>/<level>/constraints_func.log``), and in the
functional mode it lies here:

=========================================  =========  =========  =========  =========
clock reference                            SS         TT         FF         run
=========================================  =========  =========  =========  =========
slice at 870 MHz, after its ``clk``        508.5 ps   396.3 ps   336.5 ps   run 97
bank at 870 MHz, after its own ``clk``     253.0 ps   187.9 ps   152.4 ps   run 100
bank at 905 MHz, after its own ``clk``     253.3 ps   188.0 ps   152.4 ps   run 102
=========================================  =========  =========  =========  =========

The slice's row is that of run 97, the last finished slice. The slice
that replaces it, with the wider trunk spacing and the slew limit at the
banks' pins, has its own tree and must be read again once it is finished.
The 905 MHz bank's round left the clock's cells alone, so its reference is
within 0.3 ps of the 870 MHz bank's. The 905 MHz slice's reference must be
read from its own databases once its rounds have run on the current RTL.
On the RTL before the mends its first round routed part of the top's trunk
on M2, and its reference came out about 35 ps later than the 870 MHz
slice's, so a chip that takes the 905 MHz slice must clock the neighbours'
facing port registers against that revision's own reference.

The tap must deliver the clock to the slice's ``clk`` pin with the same
insertion as to the neighbours' clock pins. The neighbours' port registers that
face the slice must then be clocked at the slice's port clock reference, within
100 ps, the specification's skew limit, at every corner. At SS that is 508.5 ps
after the tap's edge reaches their clock pins. Their own port paths must meet
the external shares below, counted from the reference. Data that a neighbour
drives into the slice must not change before the reference edge, and must
settle within the external share after it. Data that a neighbour takes from the
slice may change at the reference edge, so the neighbour must need no hold time
after it. A neighbour whose registers are clocked early must cover the
difference with its own minimum delay, and one clocked late must cover it in
its setup.

The port registers of the slice lie within 34.3 ps of the reference at SS
in run 97, under the 5% of the period that sign-off allows, and those of the
bank within 42.4 ps of it in run 86.

Port budgets
------------

Every port delay is a share of the period in the sign-off configuration of its
level. The external share is the input or output delay that the SDC gives the
other side, and the internal share is what is left for the level's own path
after the setup uncertainty of 35 ps. The minimum external delay is 0 on every
port. The shift mode runs at 10 ns in both revisions. Inside the slice, the top
takes 65% of the period outside each bank in both directions, because the
spine's wires are on the top's side.

=========  ========================  =====  =====  ===============  ===============  ===============  ===============
level      ports                     mode   share  external, 870    internal, 870    external, 905    internal, 905
=========  ========================  =====  =====  ===============  ===============  ===============  ===============
slice      ``req_*``, ``rsp_*``      func   40%    459.6 ps         654.4 ps         442.0 ps         628.0 ps
slice      ``mem_*``                 func   50%    574.5 ps         539.5 ps         552.5 ps         517.5 ps
slice      ``rst_n``, ``scan_*``     func   40%    459.6 ps         654.4 ps         442.0 ps         628.0 ps
slice      all but ``mem_*``         shift  40%    4,000 ps         5,965 ps         4,000 ps         5,965 ps
slice      ``mem_*``                 shift  50%    5,000 ps         4,965 ps         5,000 ps         4,965 ps
bank       every port                func   65%    746.85 ps        367.15 ps        718.25 ps        351.75 ps
bank       every port                shift  65%    6,500 ps         3,465 ps         6,500 ps         3,465 ps
=========  ========================  =====  =====  ===============  ===============  ===============  ===============

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low, and is timed like the other
inputs (40% of the period). A single low sample is enough. The slice stretches
its internal reset to nine cycles and then runs a sweep of 256 cycles, so the
first transfer can happen 266 edges after the last low sample. The exact edges
are given in the interface of the LLC slice, section Reset and scan.

The requester and the controller must be reset at the same edge as the slice.
Nothing from before a reset is answered afterwards, and a fill for a miss from
before the reset must never be delivered after it.

Test access
-----------

Every flop of the slice is a scan flop on one of 34 chains, each between its
own ``scan_in`` and ``scan_out`` bit.

=================  =====  ==================================================
port               width  use
=================  =====  ==================================================
``scan_en``        1      1 selects shift, 0 in functional mode
``scan_in``        34     bits 0 to 13 the top's chains, bit 14 + 5b + k
                          chain k of bank b
``scan_out``       34     numbered as ``scan_in``
=================  =====  ==================================================

Every chain ends in one more flop at the top, beside its ``scan_out`` pin, so a
bank's chain is one flop longer at the slice's pins than inside the bank.
``SDFHx1`` has only an inverted output, so a pattern comes out of a chain of
odd length inverted. The lengths below are those of the netlists of runs 42
and 44, as the scan shift simulation (``make scan-shift``) traced them from the
slice's pins, and run 59's netlist gives the same. Since run 59 the top's
chains visit the three clock taps of the H one after another, so that few
shift paths cross between taps.

===========  ======  ======  =================  ========================
bits         level   chains  flops              pattern at ``scan_out``
===========  ======  ======  =================  ========================
0 to 9       top     10      1,214              as shifted in
10 to 13     top     4       1,213              inverted
14 to 33     banks   20      1,079 or 1,080     inverted on 1,079
===========  ======  ======  =================  ========================

While ``scan_en`` is high, every flop takes its scan input and every clock
gate is enabled, so every flop shifts on each edge of ``clk``. Shift runs at
up to 100 MHz (10 ns). The longest chain holds 1,214 flops, so a full load or
unload takes 1,214 shift cycles, 12.14 us at 100 MHz. While ``scan_en`` is high
every ready and valid output is low, so no transfer completes on any port, and
the slice must be reset after scan before functional use.

A capture cycle runs the functional paths with ``scan_en`` low, which the
functional mode times. Sign-off holds ``scan_en`` constant in each mode, at 0
in the functional mode and at 1 in shift, so neither the change of
``scan_en`` between shift and capture nor a capture at speed is timed there.
The timing views carry ``scan_en``'s arcs, from which the chip's test timing
can set its settling time. Sign-off's slack check of run 70 passes the shift mode at
every corner, with hold at least +0.6 ps at FF and setup from the scan inputs
at least 5.3 ns.

Power
-----

The slice has one power net, ``VDD``, and one ground net, ``VSS``. Its supply
pins are its M9 straps, 82 for each rail, 1.8 um wide over the die's height
and 7.2 um apart, with ``VDD`` 3.6 um east of each ``VSS`` strap. The top
builds straps on M7, M8 and M9 over the whole die, and each bank joins them
through its own supply pins, M6 straps of 0.288 um across its width, 5.4 um
apart for each rail (18 for ``VDD`` and 19 for ``VSS``).

The slice expects bump sites on M9 on a 50 um grid for each rail, with the
``VDD`` and ``VSS`` sites offset by 25 um in x, the ``VSS`` columns starting
9.5 um and the ``VDD`` columns 34.5 um from the west edge, which gives 72 sites
of each rail on this die. Each site should be a pad of about 16 um over an M9
strap of its rail, so that the current enters the strap at several points. Our
drop analysis takes these sites from the slice's floorplan (``make bumps``),
moves each site in x onto the nearest strap of its rail and feeds the strap at
three points 6 um apart under the pad.

The specification limits the static drop to 3% of the supply per rail in all,
1% in the bank and 2% at the top. Each level's figure counts a different part
of the path from the bump to a cell, so the two add up at a bank's cells. Both
are read at the typical corner (0.7 V), with the specification's power for
each macro.

=====  ================================================================  =====  =======  =======  ======
level  the figure counts                                                 limit  VDD      VSS      run
=====  ================================================================  =====  =======  =======  ======
bank   from the bank's M6 supply pins, held at the supply, to its cells  1%     0.50%    0.64%    run 46
       and macros, at the bank's own power (64.4 mW)
slice  from the bump sites through M9, M8 and M7 to the top's cells and  2%     1.49%    1.56%    run 70
       to the banks' M6 supply pins, where each bank draws its own
       run's power
=====  ================================================================  =====  =======  =======  ======

Added, the two give up to 2.0% on ``VDD`` and 2.2% on ``VSS``, within the 3%
in all. The bank's abstract gives its supply pins as pieces of 5.4 um, so
that the slice's analysis loads them along their length, and the top's M8 and
M9 straps and its M5 straps over the tag and state macros are dense enough
that the spine no longer binds (the run record "Static drop of the slice").
The slice's worst point is now a clock buffer of the middle tap's tree, at
(327.1, 151.5) um. Run 70's sign-off puts the slice's power at 322.7 mW in the
bench's workload, at TT.

Controller obligations
----------------------

- Answer every miss request with exactly one fill of two beats under its
  ``mem_req_id``, bytes 0 to 31 first. Fills of different ids may interleave
  and may come back in any order.
- For a miss request, return the data of every writeback to the same line that
  was accepted before it. The slice sends a miss only after the bank's earlier
  writebacks have been accepted, so this is ordinary memory order.
- Accept writebacks and miss requests eventually. ``mem_fill_ready`` is high
  whenever the ports are open, so the controller never needs to hold back one
  channel to make progress on another.
- Be reset with the slice, and never deliver a fill from before a reset.

Requester obligations
---------------------

- Hold the payload and keep valid high until the transfer, and send a write's
  second beat as the next beat on the channel, with the same op, address and
  id.
- Take every response eventually. The slice's progress on all requests depends
  on ``rsp_ready``, because held-back responses use up the banks' response
  credits.
- Match responses by ``rsp_id``. Responses to one line come back in acceptance
  order, and other responses in any order. The slice does not look at
  ``req_id``, so an id that is reused while outstanding cannot be told apart.
- Be reset with the slice.
