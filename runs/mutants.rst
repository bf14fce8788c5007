Mutant check of both levels
===========================

``signoff run --only mutants`` ran at both levels on commit ``7d67325``. The
slice's draw covers every module, and the bank's draw covers the bank's
modules, simulated where the bank stands in the slice bench. The control
groups pass at both levels, and the groups over all modules miss the bar::

   llc_slice  fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   llc_bank   fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent, 1 set aside)

Both misses stand in ``signoff/pending``. Each survivor wants a better test,
and none is answered by a change to the design.

Before this run the slice's check stopped without a count, because the new
``test=replacement`` run failed on the RTL as Yosys writes it back, though it
passed on the RTL itself. The cause was an indexed write such as
``counts_noted[4*t2_way +: 4] = level_noted``, which Yosys writes back as a
part-select of the 4-bit value at a negative base. Verilator evaluates that
form as if the base were 0::

   Verilator  a[-8 +: 32] with a = 4'h3 gives 00000003
   Icarus     a[-8 +: 32] with a = 4'h3 gives xxxxx3xx

The two indexed writes of the RTL (the line counts in the tag pipeline and the
round-robin pointers in the bank) are now loops over the index with the same
function, and the replacement run passes in the check.

Survivors
---------

=====  ========================================================  =================================================
level  mutant                                                    test it needs
=====  ========================================================  =================================================
slice  tag pipeline, bank 2's command credit compare off by one  bank 2's command queue held full while requests
                                                                 to it keep coming, with an exact count of
                                                                 commands in flight
slice  bank 3's round-robin pointer read, bit 1                  line misses in bank 3 that need the round-robin
                                                                 victim, with the evicted line checked
slice  bank 3's miss queue head                                  three misses of bank 3 queued behind its
                                                                 writebacks with ``mem_wb_ready`` low
slice  bank 0's ``rd_valid`` not closed by its own port state    may be unobservable, because every slice port
                                                                 is closed during scan and reset
slice  PLRU macro write mask, bit 0                              PLRU ties in even tag sets after a touch of
                                                                 way 0
bank   write queue's slot clock gate on an inverted clock        write data that lands on the opposite edge,
                                                                 which a zero-delay run does not show
bank   retry queue, a waiting replace not holding its tag set    the waiting-replace case with the replace
                                                                 itself waiting in the bank that holds the line
bank   round-robin start, bit 2                                  round-robin victims in sets whose pointer is 4
                                                                 or more
bank   write queue, data before its command                      writes whose data reaches an idle bank before
                                                                 the command
bank   writeback buffer, low beat present                        two dirty evictions back to back into one bank
bank   ``wr_credit`` not closed by the port state                as for ``rd_valid`` above
bank   reset value of the response flag in B2                    a read in the first cycles after reset ends
bank   ``invalidate discard`` writing back anyway                a flush over a poisoned way with dirty lines in
                                                                 bank 0
bank   B1 set decode, bit 6                                      back-to-back commands to sets 6, 14, 22 and so on
=====  ========================================================  =================================================

The control groups' own survivors (slice 90, 98 and 99, bank 90 and 103) are
listed in each run's ``mutants.csv`` and need no entry, since those groups
pass.
