Runs
====

Each run that decided something, in order. Slack is functional mode at SS for
setup and FF for hold, with ideal clocks and placement parasitics, before any
setup repair. Overflow is the global placer's density overflow at its end,
with its estimate of routing overflow (share of tiles) after it. Nothing is
routed yet, so there are no DRC counts. Area is standard cells and macros.

===  =========  ====================  =========  ===========  ========  ===============  =====  ===========  ===========================
run  level      stage reached         WNS (ps)   TNS (ps)     hold      overflow         DRC    area (um2)   record
===  =========  ====================  =========  ===========  ========  ===============  =====  ===========  ===========================
1    llc_bank   synthesis             n/a        n/a          n/a       n/a              n/a    14,090       bank_first_synthesis.rst
2    llc_bank   floorplan, MPL-0034   n/a        n/a          n/a       n/a              n/a    n/a          bank_floorplan.rst
3    llc_bank   power grid, PDN-0233  n/a        n/a          n/a       n/a              n/a    n/a          bank_floorplan.rst
4    llc_bank   floorplan, stopped    n/a        n/a          n/a       n/a              n/a    n/a          bank_floorplan.rst
5    llc_bank   placement             -349.1     -39,942      +10.2     0.194, 9.45%     n/a    15,019       bank_placement.rst
6    llc_bank   synthesis only        n/a        n/a          n/a       n/a              n/a    n/a          line_buffers.rst
7    llc_slice  power grid, PDN-1030  n/a        n/a          n/a       n/a              n/a    n/a          slice_placement.rst
8    llc_slice  global placement,     n/a        n/a          n/a       0.193, 34.4%     n/a    128,838      slice_placement.rst
                FLW-0910
9    llc_bank   placement             -281.4     -11,088      +8.7      0.195, 9.43%     n/a    15,014       bank_placement.rst
10   llc_slice  placement, trial      -367.0     -155,521     +6.35     0.193, 34.4%     n/a    128,844      slice_placement.rst
11   both       landing checks        n/a        n/a          n/a       n/a              n/a    n/a          ci.rst
===  =========  ====================  =========  ===========  ========  ===============  =====  ===========  ===========================

Run 4 is the floorplan's own timing repair, stopped after ten minutes. Run 6 is
the synthesis of ``LINE_BUFFERS`` 1 and 3 beside run 5. Run 10 is run 8 placed
with the check left out, timed with the corrected bank view, and its area
counts the four banks at their full outline. The checks of the placed
databases and of spoiled copies are in floorplan_check.rst and
placement_check.rst.
