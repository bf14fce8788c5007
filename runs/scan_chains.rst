Scan chains and their check
===========================

Scan flops replace the plain ones after the floorplan, and until this run each
one shifted its own output back in. The chains are now stitched by the flow's
own script, ``flow/scan_stitch.tcl``, which runs in the hook after global
placement, once every flop has a place. The landing checks of that hook run
after it, so they see the stitched netlist.

Stitching
---------

The script takes the level's own chain ports from the netlist. A ``scan_in`` bit
that drives nothing belongs to this level, and one that already drives a pin
is a bank's chain, which the slice leaves alone. The count must equal
``SCAN_CHAINS`` of the level's configuration (5 in the bank, 14 at the top).
The flops are then ordered in a snake of 6 um columns across the short side of
the core, up one column and down the next, and the snake is cut into chains
whose lengths differ by one flop at most. Each chain ends at its end nearer
its pins, gets a buffer at ``scan_in`` and one at ``scan_out`` in place of the
tie cell that the RTL's constant left, and must not end on a flop that samples
``rst_n``. The design has no synchroniser, since ``rst_n`` is synchronous, so
these reset registers are the nearest thing to one. In the bank that is
``reset_n_port``.

``SDFHx1`` has ``QN`` alone, so each flop shifts in the inverse of the one
before it. A pattern that enters a chain of n flops leaves it inverted when n
is odd. The scan shift simulation has to expect this.

=======================  ===============  ===============
figure                   bank             top
=======================  ===============  ===============
scan flops               5,418            16,173
chains                   5                14
flops a chain            1,083 to 1,084   1,155 to 1,156
wire between flops       10.2 mm          27.6 mm
=======================  ===============  ===============

These are the first runs of each level (``bank_chains.rst``,
``slice_chains.rst``). In them every chain started at the end of its slab
nearer its pins. Since ``scan_out`` is timed in the functional mode, the script
now ends each chain there instead, and the later runs have 5 chains of 1,078
to 1,079 flops in the bank (on newer RTL) and 14 of 1,155 to 1,156 at the top.

Check
-----

``scripts/check_floorplan.tcl`` now traces every ``scan_in`` bit through the
buffers and inverters that placement and repair add. A bit must reach either a
flop's ``SI`` or, at the slice, the bank pin ``u_bank<b>/scan_in[k]`` of bit
14 + 5b + k. It fails a level whose own chains are not ``SCAN_CHAINS`` in
number, a chain that does not end on ``scan_out`` of its own index, that holds
more than 1,500 flops or ends on a flop that samples ``rst_n``, chains more
than 10% apart, and scan flops that are on no chain.

To see it fail, we spoiled a copy of the stitched bank in three ways: the
``scan_out`` buffers of chains 0 and 1 swapped their ports, chain 2 was cut
after 300 flops, and ``reset_n_port`` was moved from its chain to the end of
chain 4. The check then exits with 1::

   Floorplan: 5 chains of 300 to 1084 flops, 1 flops sample rst_n
   Floorplan fault: chain from scan_in[0] ends at scan_out[1]
   Floorplan fault: chain from scan_in[1] ends at scan_out[0]
   Floorplan fault: chain from scan_in[2] ends at no port
   Floorplan fault: chain from scan_in[4] ends on reset_n_port$_DFF_P_, which samples rst_n
   Floorplan fault: 783 of 5418 scan flops are on no chain
   Floorplan fault: chains hold 300 to 1084 flops, more than 10% apart
   Floorplan check FAILED with 6 faults

On the bank as placed before this change, with no chains, it fails too::

   Floorplan fault: scan_in[0] reaches no scan flop or bank
   ...
   Floorplan fault: the level has 0 chains of its own, SCAN_CHAINS is 5
   Floorplan fault: 5418 of 5418 scan flops are on no chain

On the stitched bank, after global placement and again after the placer's
repair buffers and legalisation, it passes::

   Floorplan: 5 chains of 1083 to 1084 flops, 1 flops sample rst_n
   Floorplan: utilization 54.5%, cells 3884 um2, macros 11470 um2, core 28186 um2
   Floorplan check passed

The mapping of the banks' chains at the slice was not spoiled on purpose, and
no shift simulation was run, so the chains are checked by structure only.
