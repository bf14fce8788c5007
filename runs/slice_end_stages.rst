Scan end stages at the top
==========================

Run 19 left the east banks' ``scan_out`` bits 121 ps short of the slice's
functional output budget after a repair trial. A bank's chain leaves the bank
about 350 ps after the bank's clock, and the wire across the spine to the
west pins added about 420 ps. Runs 23 and 24 are trials of the slice on the
new placed bank (with its ideal-clock view), and run 28 is the placement that
the routed run continues from.

Run 23 ended each bank chain in a scan flop beside its ``scan_out`` pin at the
top, with ``D`` and ``SI`` on the bank's output. The stitch script first
expected the bank's pin to drive the port directly, but global placement had
already buffered the 400 um wire, so the stage now takes whatever drives the
port. The bank chains then met their budget, and the misses moved to the top's
own chains in the east, whose both ends are far from the west pins::

   23  scan_out[13] (output)   654.40  764.49  -110.09 (VIOLATED)
   23  scan_out[12] (output)   654.40  732.14   -77.74 (VIOLATED)
   23  req_ready (output)      654.40  729.36   -74.96 (VIOLATED)

Run 24 puts an end stage on all 34 chains of the slice, and no ``scan_out``
bit misses. A chain is one flop longer at the slice's pins, 1,213 to 1,214
for the top's own chains, and the floorplan check traces every chain through
its stage. Run 28 is the same placement built by ``make``, after the flow
constraints stopped timing the setup of ``scan_en``.

===  ==========================  =========  ========  ========  ==================================
run  end stages                  WNS (ps)   TNS (ps)  hold      worst
===  ==========================  =========  ========  ========  ==================================
19   none                        -137.1     -2,072    +20.7     scan_out[24..33]
23   bank chains                 -110.1     -938      +20.7     scan_out[13]
24   all 34 chains               -74.7      -791      +20.7     req_ready
28   all 34 chains, make         -79.1      -598      +5.2      miss queue level, bank 3
===  ==========================  =========  ========  ========  ==================================

Slack is at placement with ideal clocks, before any setup repair. Runs 23 and
24 were started outside ``make`` on the same sources, so their stamps were not
kept. The remaining misses are inside the top and at ``req_ready``, which the
repair after the clock tree is meant to take.
