Plan of the LLC slice
=====================

The slice ``llc_slice`` is one 128 KB slice of a memory-side last-level cache,
one of 192 in a GPU's 24 MB L2. It sits between a NoC router stop on its west
edge and one HBM pseudo-channel controller on its east edge. We build it in
ASAP7 as two levels. The bank partition ``llc_bank`` is hardened once and placed
four times as ``u_bank0`` to ``u_bank3``, and the top ``llc_slice`` holds
everything else. One clock ``clk`` runs the whole slice at 870 MHz (1.149 ns),
and the RTL is pipelined for 905 MHz (1.105 ns) so that the later ECO only has
to resize cells and swap threshold voltages.

The cache is a decoupled sectored cache as described in "Decoupled sectored
caches", section 3. Sector tags and data lines are indexed separately, and
every line carries a back-pointer to the tag that owns it. This document is the
specification. What is seen at the ports and registers is given in the
interface of the LLC slice, and what chip integration must provide is given in
the integration notes.

Organization
------------

A sector is 256 bytes and holds four 64-byte lines, one in each bank. The tag
array has 256 sets of 8 ways and covers 512 KB, four times the data capacity.
Each bank holds 64 sets of 8 ways of lines, so the data capacity is
4 x 64 x 8 x 64 B = 128 KB. A line can sit in any way of its data set, and its
back-pointer names the tag way and the two tag-index bits (C2) that the data
index lacks.

=========  ===========  =========================================
bits       name         use
=========  ===========  =========================================
47:16      tag          32-bit sector tag
15:14      C2           tag-index bits that the data index lacks
13:8       C1           data set in a bank (64 sets)
15:8       tag set      256 sets of the sector tag array
7:6        bank         line within the sector, selects the bank
5:0        offset       ignored
=========  ===========  =========================================

A hit needs two things. The sector tag must match in some way of the tag set,
and the bank must hold a valid line whose back-pointer names that way and the
request's C2. We call {C2, tag way} the owner of a line.

Arrays
------

All 46 macros are reached through the project's wrappers.

================  =======================  =====  ==========================================  ==================================
array             macro                    count  word                                        row
================  =======================  =====  ==========================================  ==================================
sector tags       ``fakeram7_256x34``      8      {parity, valid, tag[31:0]}                  tag set, one macro per way
line counts       ``fakeregfile_128x64``   1      8 x 3-bit count per set                     tag set[7:1], mask picks the half
PLRU              ``fakeregfile_128x64``   1      7-bit tree per set                          tag set[7:1], mask picks the half
back-pointers     ``fakeregfile_64x64``    4      8 ways x {way, C2, valid, dirty, parity}    C1, write mask per way
data              ``fakeram_256x128``      32     128 bits, a pair gives one 256-bit beat     {C1, data way[0], beat}
================  =======================  =====  ==========================================  ==================================

Each bank has eight data macros in four pairs. Data way[2:1] selects the pair,
so one line takes two rows of one pair and a line read or write uses that pair
for two cycles. A bank therefore moves one beat per cycle.

In a state row, the even tag set uses bits 31:0 and the odd one bits 63:32. The
count of way w is at bits 3w+2 to 3w of the half, and the PLRU tree is at bits
6:0 of the half. Back-pointer way w is byte w of its row, with the way number in
bits 7:5, C2 in 4:3, valid in 2, dirty in 1 and parity in 0. Each parity bit
makes the word it protects hold an even number of ones.

The tag macros are single-port, so a tag write takes the lookup slot of its
cycle. The fakeregfiles have one read and one write port, and a read in the
cycle of a write to the same row returns the old word. The project writes its
own simulation models for them. For every macro, read data is valid only in the
cycle after the read was enabled.

Units
-----

The top ``llc_slice`` holds the units below, one module each, and the four
bank instances. Vectors over banks are flattened, bank b in the b-th field.

================================  ==============================================================================
module                            job and submodules
================================  ==============================================================================
``llc_reset_control``             reset register with an 8-cycle stretch, sweep counter, port enable
``llc_control``                   wrapper of the control units below
``llc_ingress``                   header queue of 8 requests, write data to the banks, configuration decode
``llc_tag_pipeline``              T0 to T2, forwarding, commit, command registers, configuration registers,
                                  with ``llc_replacement`` for the victim choice and PLRU touch
``llc_eviction_sequencer``        4 eviction slots, note attribution, flush walk
``llc_note_queue`` (four)         one 4-entry note queue per bank
``llc_column_interface`` (two)    write data and fill taps, ``rd_`` landing queues (``llc_landing_buffer``),
                                  first response and writeback mux (``llc_stream_merge``)
``llc_return_mux``                west-edge landing of both column streams, configuration acknowledgement
                                  register, ``rsp_`` register
``llc_memory_side``               fill register, writeback address queues, writeback line landing and join,
                                  ``mem_wb_`` register, one ``llc_miss_queue`` per bank, ``mem_req_`` register
================================  ==============================================================================

The bank ``llc_bank`` is built from these modules.

================================  ==============================================================================
module                            job
================================  ==============================================================================
``llc_reset_control``             the top's reset registered once more, no stretch, own sweep counter
``llc_bank_control``              issue, B1 match and outcome, B2 and B3, back-pointer write, response beats,
                                  with ``llc_bank_command_queue``, ``llc_bank_retry_queue``,
                                  ``llc_bank_lookup`` and ``llc_bank_victim``
``llc_bank_data_array``           four pairs of data macros and the one-hot read select
``llc_bank_fill_buffers``         ``LINE_BUFFERS`` fill buffers with their line and owner checks
``llc_bank_writeback_buffers``    ``LINE_BUFFERS`` writeback buffers, sent in allocation order
``llc_bank_write_queue``          write data queue of two line slots
``llc_bank_note_buffer``          four notes toward ``note_``
``llc_bank_read_port``            the ``rd_`` output register and the writeback credits
================================  ==============================================================================

Operation
---------

The top decides sector hits and misses. The bank decides line hits and misses,
because only its back-pointers know which lines are present. Every command to a
bank goes through that bank's command queue, and every note from a bank goes
through the top's note queue for that bank, in order. The interface of the LLC
slice, section Bank ports, lists the commands and notes.

Read hit
~~~~~~~~

T2 sends ``read`` with the owner {C2, hit way} to the request's bank. The bank
finds the data way whose back-pointer names that owner and returns two beats on
``rd_``. The column interface lands them and the return mux passes them to
``rsp_``.

Line miss
~~~~~~~~~

The sector hits but the bank finds no line of that owner. The bank takes a free
fill buffer and picks a data-way victim. An invalid way wins first, otherwise a
per-set round-robin pointer picks one, in both cases only among ways that the
data-way mask allows and no pending fill reserves. The bank writes the
back-pointer with the new owner at once and reserves the way. It then sends
``evicted`` for a valid victim (count minus one, dirty data to a writeback
buffer), ``installed`` (count plus one) and ``miss`` with the line address. When
both fill beats are in the buffer, the bank writes the pair and returns the
data to the requester.

Writes
~~~~~~

The ingress sends each beat of a write to its bank's write data queue in the
cycle after it is accepted, and the header enters the ingress queue with the
last beat. ``req_ready`` is a flop and cannot look at the address, so it is
high only when the ingress queue has room and every bank has at least one write
data credit left. Data lines and write commands reach a bank in the same order,
and the bank pairs them in order, whichever side arrives first. A write hit
overwrites the line and sets dirty. A write miss allocates like a line miss but
needs no fill, because a write always carries the whole line. It reads a dirty
victim out first and writes the new line in the two cycles after, so it takes
two issue slots. Each write is acknowledged by one response beat after the
array write.

Sector miss
~~~~~~~~~~~

No valid way matches. T2 picks the victim way, stores its old tag in a free
eviction slot, writes the new tag, sets the way's count to 1 for the request's
own line and touches PLRU. It sends ``replace`` (invalidate the old owner, then
act as the request) to the request's bank and ``invalidate`` to the other three,
so each bank gets one command. ``invalidate`` carries the old sector's line
address in that bank, and ``replace`` carries the new line. Each bank
invalidates its line of the old owner, writes back a dirty one and answers with
one ``invalidated`` note. The slot frees when all four banks have answered. The
``installed`` note that follows the ``replace`` has ``note_first`` set and is
not counted again.

Every sector miss takes a slot and sends these four commands, also when the
victim way was invalid. The command enables then depend on the commit alone
and not on the victim's valid bit, which is known only at the end of the
replacement loop. The slot is marked to discard when the victim was invalid or
its tag failed parity, and a victim whose tag failed parity gets ``invalidate
discard`` in the other three banks.

Victim choice
~~~~~~~~~~~~~

Among the ways that the tag-way mask allows and whose tag passes parity, the
emptiest (lowest count) wins. Ties are broken by descending the PLRU tree, at
each node towards the half that holds tied ways, and by the node's bit where
both halves do. Node i has children 2i+1 and 2i+2, and a bit of 1 points to the
upper half. A hit or an allocation sets the bits on its way's path to point
away from it. The choice, the count and the PLRU update of one T2 cycle are seen
by the next T2 of the same set through forwarding.

Configuration and flush
~~~~~~~~~~~~~~~~~~~~~~~

Configuration requests pass the tag pipeline in order with other requests. A
tag-way mask takes effect at its T2, and T1 already uses it for the request
behind. A data-way mask goes to all four banks as a ``config`` command and
takes effect when that command passes B1. A bank's waiting commands that pass
B1 later use the new mask too, also the older ones. Parity injection (select 3)
also sends ``config`` to every bank, carrying the current data-way mask. A mask
of zero is refused with an error acknowledgement and the old mask is kept, and
a refused request only takes an acknowledgement. A bank ignores a data-way mask
of zero, so that a line miss always has a way to take.

A flush holds every younger request at the ingress. The eviction sequencer
then walks the 256 tag sets through T0, one pass at a time. Each pass evicts
the lowest valid way of its set, or a way whose tag failed parity, through a
slot, like a sector miss without a new sector, and writes the way invalid with
good parity. A way whose tag failed parity gets ``invalidate discard``. The
same set is walked again until no such way is left. The flush is acknowledged
when the walk is done, every slot is free and the memory side has reported
``writeback_idle`` with no writeback event for 4 cycles in a row. The memory
side shows a new writeback on ``writeback_idle`` only one or two cycles after
the event, and the four quiet cycles cover that.

Tag pipeline
------------

The tag pipeline handles requests, notes and flush passes in one stream.

=====  =========================================================================================
stage  work
=====  =========================================================================================
T0     pick a note, a flush pass or the ingress head, and read all tag and state macros
T1     check tag parity, compare tags, form the hit vector, register all 8 tags, counts and PLRU,
       and register the commit conditions
T2     forward from the two previous T2 results, run the replacement loop, commit or cancel,
       write the state macros, load the command registers
=====  =========================================================================================

The state macros are written at the end of T2 from the loop's result. The tag
macros are written one cycle later from a register, and T0 reads nothing in
that cycle. With these timings, an operation in T2 has missed exactly the
writes of the two T2 cycles before it, and it takes those from forwarding
registers. Forwarding covers tag, valid, count and PLRU state. A younger lookup
that matches a sector just allocated therefore hits it, and a younger hit on a
way just replaced becomes a miss. A forwarded tag is taken as written, so an
injected parity error shows at the first lookup that reads the macro.

Inside T1, T2 and the forwarding registers a count is a 4-bit thermometer code
(count 2 is ``0011``), so that finding the emptiest way takes one gate per way.
T2 converts it back to the 3-bit field of the macro before the write.

T0 takes one operation a cycle. A request goes first, but a note takes T0
whenever no request is offered, which includes the time a request waits at the
ingress head. A note that has waited three cycles takes the next T0 cycle that
no tag write holds. The tag writes of requests already in the pipeline can
hold T0 for three more cycles, so requests keep notes out of T0 for at most
six cycles in a row. The four note queues
are served round-robin. A flush pass takes T0 only when no note waits, and no
request issues during a flush.

Commit conditions
~~~~~~~~~~~~~~~~~

A request commits at T2 only if the banks it sends to have a command credit
and, for a sector miss, a slot is free. We register these conditions in T1
because the credit counters are too far from the loop. T1 registers two
conditions, one for a hit (a credit in the request's bank) and one for a miss
(a credit in every bank and a free slot). Both are computed after subtracting
what the operation in T2 of the same cycle may take. T2 picks the hit or the
miss condition after forwarding. Between T1 and T2 credits and slots can only
come back, so the registered condition is never too optimistic. This closes two
cases of the second review, where two requests took the last slot and where a
hit turned into a miss after its check.

The subtraction is coarse. A request or a flush pass in T2 is taken to use a
credit in every bank and a slot, although a hit uses one credit in one bank.
T1 cannot know in time whether the operation in T2 hits, because that is
decided by forwarding late in T2. The cost is a cancel and a replay of a few
cycles when a bank is down to its last credit or only one slot is free.

A configuration that sends ``config`` (data-way mask or parity injection) needs
a credit in every bank. Every configuration except a flush also needs the
one-entry acknowledgement register to be free. A flush pass needs what a miss
needs. The command credits are 3-bit counters of 4 per bank, and the slots are
counted from the sequencer's valid bits.

Write data credits are not a T2 condition, since a write's beats are sent
before its header enters T0.

Cancel and park
~~~~~~~~~~~~~~~

A request that cannot commit is cancelled at T2 together with the younger
requests in T0 and T1, which have written nothing. Requests stay in the ingress
queue until they commit, so the oldest is simply tried again. It waits at the
ingress head until what it lacked is back: a credit in each bank that it needs,
a free slot for a sector miss, and the acknowledgement register for a
configuration. Notes and flush passes in T0 and T1 are not cancelled.

Bank pipeline
-------------

=====  =================  =============================================================================
stage  hit cycle          work
=====  =================  =============================================================================
B0     4                  issue choice, input flops capture the command, back-pointer macro reads the set
B1     5                  owner match over 8 back-pointers with parity, line hit or miss, data-way victim,
                          outcome, back-pointer write register, data macro address
B2     6, 7               data pair read or write, beat 0 then beat 1, ``rd_`` output register
=====  =================  =============================================================================

B0 issues one operation at most every second cycle, because the data pair is
busy for two. A write miss holds B0 for two more cycles. The choice is made in
this order.

1. A fill buffer whose two beats are complete, which needs 2 response credits.
2. The oldest retry queue entry that may be tried again.
3. The head of the command queue.
4. A command arriving at the port while the command queue is empty, which
   bypasses the queue.

Every command needs at least 2 response credits and at most one note held in
the note buffer, and one from the queue or the port also needs a free retry
entry. The back-pointer macro reads the set of whichever source would be
chosen, so when the bank is idle it takes its read address straight from
``cmd_set`` at the port and the row is ready in B1 of the next cycle.
``cmd_credit`` pulses when a command leaves the queue or bypasses it, not when
it completes.

B1 registers its back-pointer write, which reaches the macro in the next cycle.
A read in that cycle returns the old row, so the next B1 merges the written
bytes when its set is the same. The data-way round-robin pointer of the set is
read in B0 into a register and updated in the cycle after B1, with the same
forwarding.

A complete fill writes the pair in two cycles and sends its two beats to
``rd_`` from the fill buffer. A marked fill sends its beats without the write.
Response beats take fixed cycles of the pipeline. Writeback beats use the
``rd_`` cycles that responses leave free, under their own credits, so the two
beats of one writeback need not be consecutive and a writeback never waits
for response credits. Beats of one response or one writeback are never
interleaved with another of the same kind.

=========================================  ==========================================
operation                                  ``rd_`` beats, cycles after the command
=========================================  ==========================================
read hit                                   3 and 4
write hit (acknowledgement)                4
write miss (acknowledgement)               6
fill (after its second beat on ``fill_``)  4 and 5
=========================================  ==========================================

Replace
~~~~~~~

A ``replace`` runs as two passes. The first pass is the invalidate of the old
owner, and it answers with the ``invalidated`` note. The command then stays in
the retry queue as a read or a write with the first-line flag, ready at once,
and the second pass does the allocation. Its place in the age order is kept,
so later commands still wait behind it. We split it because a dirty invalidate
and an allocation would both need the data pair and a back-pointer write in
the same B1. This departs from the single pass that was first planned.

Retry queue
~~~~~~~~~~~

A command that cannot proceed moves into the retry queue. Its command credit
was already returned when it issued. The retry queue holds 4 commands in age
order. A command waits for these reasons.

=======================================  ============================================================
command                                  waits when
=======================================  ============================================================
read, write, replace pass 2              an older waiting command holds it back (rule 4), or
                                         the line equals that of any active fill buffer, or
                                         set and owner equal those of an unmarked fill buffer, or
                                         for a write, its write data has not all arrived
read or write that misses its line       also when no fill buffer is free (read only), no way that
                                         the data-way mask allows is free of a pending fill, or the
                                         round-robin victim is dirty and no writeback buffer is free
invalidate, discard, replace pass 1      an older waiting command holds it back (rule 4), or the
                                         line equals that of a marked fill buffer, or it hits a
                                         dirty line and no writeback buffer is free
=======================================  ============================================================

An ``invalidate`` whose owner matches an unmarked fill buffer marks it and
clears the back-pointer (rule 3). A ``config`` command never waits. Note that
the order check uses ``cmd_line``, which is why the top sends the old sector's
line address in this bank with an ``invalidate``.

A waiting entry is tried again only after something has changed since its last
pass: a fill buffer was released or marked, a writeback buffer freed, a write
data line completed, a retry entry completed, or a ``config`` passed. The
oldest such entry goes ahead of the command queue. If the retry queue is full,
the head of the command queue waits where it is, and the top soon runs out of
credits for that bank.

Write data queue
~~~~~~~~~~~~~~~~

The write data queue holds two lines of two beats. A data line and a write
command are paired in order, and the side that comes first takes the lowest
free slot and queues its number for the other side. Waiting writes can be
passed, so slots free out of order. Both credits of a slot therefore go back,
as two pulses, only after the slot is free, and the top's 4 write credits per
bank never let a third line in.

Queues and credits
------------------

Every crossing between units that are far apart runs under credits, so no ready
signal makes a round trip along the spine. A landing queue always writes an
arriving beat into its entry and returns one credit pulse in the cycle after a
beat leaves, stored or bypassed.

=====================================  =======  ================================================
loop                                   credits  landing
=====================================  =======  ================================================
commands, top to each bank             4        command queue of 4 in the bank
write data, top to each bank           4        write data queue of 2 lines in the bank
response beats, bank to its column     6        6-beat queue with bypass in the column interface
writeback beats, bank to its column    2        2-beat queue in the column interface
notes, bank to the top                 4        note queue of 4 per bank in ``llc_control``
column responses to the return mux     2        2-beat queue with bypass at the west edge
column writebacks to the memory side   2        2-beat queue at the east edge
=====================================  =======  ================================================

The six response credits cover the loop from B1, where a read takes two, to
the return of its second credit, so one bank alone streams a beat every cycle.
``rd_credit_response`` goes into the counter without an input register to keep
that loop short. The column streams carry whole responses and whole writeback
lines, and the two banks of a column take turns.

The bank has ``LINE_BUFFERS`` fill buffers and as many writeback buffers,
planned 2 and allowed 1 to 3. Fill beats for a buffer number of
``LINE_BUFFERS`` or more are ignored.

The control sends miss and writeback events to the memory side without a
ready, in the order of each bank's notes. The memory side holds them in a miss
queue of 3 and a writeback address queue of 8 per bank. A bank has at most
``LINE_BUFFERS`` misses outstanding, and a bank's announced writebacks sit in
its writeback buffers, its column landing queue, the east landing queue or the
port register, at most 5 lines with ``LINE_BUFFERS`` at 3. A writeback line
starts on ``mem_wb_*`` only when both its beats have landed, so its beats leave
back to back unless ``mem_wb_ready`` is low. The banks take turns on
``mem_req_*``. A fill reaches the bank's ``fill_`` port 2 cycles after
``mem_fill_*`` takes it, and write data reaches the bank one cycle after the
control's ``wr_`` register.

The return mux lets the sources take turns, west, east, then configuration, and
never splits a response. ``config_ready`` is high while its one-entry register
is empty. A response's second beat can reach ``rsp_`` a cycle late, but nothing
is placed between the two beats.

Hit schedule
------------

The first beat of an uncontended read hit leaves in cycle 8 after acceptance,
one cycle inside the required 9. The spare cycle is kept for a repeater stage
on the spine if layout needs one.

=====  =======  ==========================================================================
cycle  where    work
=====  =======  ==========================================================================
0      top      request accepted into the ingress queue
1      T0       tag set to the 8 tag macros and both state macros
2      T1       tag compare, hit vector and commit conditions registered
3      T2       forwarding, replacement loop, commit, command register loaded
4      B0       command crosses, bank input flops and back-pointer macro capture it
5      B1       owner match, data way, data macro address
6      B2       data macro read, ``rd_`` register
7      top      landing bypass, first and final return mux, ``rsp_`` register
8      port     beat 0 on ``rsp_data``, beat 1 follows in cycle 9
=====  =======  ==========================================================================

Every partition port is driven by a flop and captured by a flop or a macro. The
landing bypass and both mux stages share cycle 7, which is the longest top path
of the hit.

Consistency rules
-----------------

Four rules keep the state consistent. The first three come from the plan as
reviewed, and the second review of the plan added the fourth and the waiting
part of the third.

1. Note attribution. A note from bank b about owner (set, way) refers to an old
   sector while an eviction slot holds that owner and bank b has not yet
   answered that slot's ``invalidate``. The oldest such slot is meant. Such
   notes take the slot's tag for writeback addresses and leave the resident
   sector's count alone.
2. Memory order. A ``miss`` of bank b goes to ``mem_req_*`` only after every
   writeback that bank b announced before it has been accepted on ``mem_wb_*``,
   or dropped if it was marked to discard. A writeback announced in the same
   cycle as the miss counts as earlier. This is stronger than the rule per line
   that was first planned. We keep it per bank because the memory side then
   only counts each bank's pending writebacks, where a rule per line would
   compare every miss with every queued address. The cost is that a miss may
   wait for a writeback of another line of its bank. The controller must
   return, for a miss request, the data of every writeback to that line that it
   accepted earlier.
3. Pending fills. An ``invalidate`` (or the invalidate part of a ``replace``)
   that finds a line still waiting for its fill clears the back-pointer and
   marks the fill buffer. The marked fill is returned to its requester but not
   installed, and its way stays reserved until it completes. Every later command
   to that line address waits until the marked fill has completed and returned
   its data, and is then looked up again. Without this wait a write could be
   written back and read by the controller before the older read's miss went
   out.
4. Retry order. A command waits behind every older waiting command of its data
   set that has the same owner or the same line address. A waiting ``replace``
   also holds back every later command of its tag set, because it carries the
   new line's address and not the old one. A later read of a new sector in the
   same way would otherwise pass the old sector's ``invalidate`` and return the
   old line's data, and a read of a sector that moved to another way would pass
   an older write and fetch stale memory.

Because every command to a line with a pending fill waits, a write never lands
before the fill and is never overwritten by it.

Stalls, forwarding and parking
------------------------------

These are all the stalls and bypasses of the design, and the models check
exactly these.

- Forwarding into T2 from the two previous T2 results of the same tag set, for
  tag, valid, count and PLRU.
- A tag write holds T0 for the cycle after T2. The state macros are written at
  the end of T2 itself.
- Forwarding into B1 from the previous B1's back-pointer write of the same data
  set.
- A request that fails its commit condition is cancelled with the younger
  requests and the oldest waits at the ingress head.
- Notes need no credit, never fail and are never cancelled. A note takes T0
  at once when no request is offered, and after three cycles of waiting it
  takes the next T0 cycle that no tag write holds.
- A flush pass takes T0 only when no note waits, with one pass in flight.
- Bank commands wait in the retry queue as listed under Retry queue.
- A complete fill takes the data pair ahead of the next command.
- B0 issues at most every second cycle, and a write miss holds it for two
  more.
- The memory side holds a miss while its bank has an earlier writeback
  pending (rule 2). The completion of a writeback reaches the miss queues one
  cycle late, which can only delay a miss, and a miss also waits while the
  ``mem_wb_`` register holds a line of its bank.

Parity errors
-------------

Every tag way and every back-pointer that a lookup reads is checked. Parity
bit 33 makes ``{parity, valid, tag}`` hold an even number of ones. A tag way
whose parity fails is left out of hits and of victim choice. Its lines are
never written back, because their address would come from a damaged tag. The
memory side drops the data of such a line when a bank evicts it, and the next
flush sends ``invalidate discard`` for the way and rewrites it. Until then
every request that looks up that tag set sees the failure. T2 sets
``cmd_error`` on the request's own command when any way of the set fails, and
its response has ``rsp_error`` set. When every way that the tag-way mask allows
has failed, a sector miss replaces one of them instead and its lines are
dropped.

A request that meets a failed tag way is otherwise served as usual. A write
whose own sector sat in that way misses the sector, allocates it again in
another way and is applied there, so later reads return its data. The line
under the failed way is dropped. A flush walk that meets a failed way is not
reported, and the flush acknowledgement has ``rsp_error`` low.

A back-pointer whose parity fails is cleared by the next pass over its set that
proceeds, and its line is dropped without a writeback and without a note. The
response of a command that found a failed byte anywhere in its set has
``rd_error`` set. A command that waits keeps the error in its retry entry. An
``invalidate`` or ``config`` command has no response, so an error it finds
clears the line without a report. The dropped line's count stays one too high
until its sector is replaced, which only skews victim choice. A read whose own
line was dropped this way misses, fetches the line from memory and installs it
again, so it returns the memory's copy with ``rsp_error`` set.

A request that met an error still completes. A read returns two beats whose
data may be stale. Parity injection, from the configuration register, lets the
testbench reach all of this from the ports. A tag injection inverts the parity
of the next tag write. A back-pointer injection inverts the parity of every
byte of the next back-pointer write in each bank, the cleared bytes included.

Reset and initialization
------------------------

``rst_n`` is synchronous and active low. The top's reset control samples it on
every edge and holds the internal ``reset`` high in the cycle after any low
sample and for eight more cycles. Each bank registers the top's reset once
more, so the bank enters and leaves reset one cycle after the top. Both levels
are then in reset together for at least eight cycles, which is what clears a
credit or note that was in flight between them when reset arrived.

After reset each level runs an initialization sweep of 256 cycles, one row a
cycle. The top writes the tag macros invalid with good parity and clears counts
and PLRU. The bank clears its back-pointers and runs the same 256 cycles, so it
finishes one cycle after the top. Every ready and valid output is the AND of
its flop with the inverse of the reset and sweep state and with the inverse of
``scan_en``. No port therefore completes a transfer from the edge after the low
sample until the sweep has ended. The exact edges are given in the interface of
the LLC slice, section Reset and scan.

The requester and the controller must be reset together with the slice,
because nothing from before a reset is answered afterwards.

Scan and clock gating
---------------------

Every flop is a scan flop (``SDFHx*``), put in by the project's own script after
synthesis. Scan flops have no asynchronous reset, which is one reason the reset
is synchronous. Chains are stitched by location, hold at most 1,500 flops each
and are balanced within 10% per level. The top has 14 chains and each bank 5,
each chain on its own ``scan_in`` and ``scan_out`` bit, so both ports are 34
bits wide. Bits 0 to 13 are the top's chains and bit 14 + 5b + k is chain k of
bank b. Until the chains are stitched, the RTL drives ``scan_out`` low.

``scan_en`` drives the scan enable of every flop and the test enable of every
clock gate, so every flop shifts in scan. The shift clock is 10 ns. The slice
must be reset after scan before functional use.

Clock gates are ``llc_clock_gate`` wrappers around ``ICGx1_ASAP7_75t_R``. They
sit on the fill, writeback and landing buffers, the write data queue and the
wide pipeline registers, each with the load enable of its register group.

Floorplan
---------

::

   north  +---------------------------+--+---------------------------+
          | u_bank1 (MX)  macros north |  | u_bank3 (MX)               |
          |         pins south         |  |         pins south         |
   west   +---------------------------+--+---------------------------+  east
   req_*  | ingress | column if. | tag and state | column if. | memory  |  mem_*
   rsp_*  |         | west banks | macros, T0-T2 | east banks | side    |
          +---------------------------+--+---------------------------+
          | u_bank0 (R0)  pins north   |  | u_bank2 (R0)               |
   clk *  | macros south               |  |                            |
   south  +---------------------------+--+---------------------------+

The die is a 2:1 rectangle. The four banks sit in two rows around a horizontal
spine of top logic, and every bank faces the spine with its pin edge, so data
flows west to east along the spine. The gap between the west and east bank of a
row is a 12 um channel. The north banks are mirrored about x, so one abstract
serves all four.

In a bank the eight data macros stand upright along the outer edge as four
pairs. The two macros of a pair are placed MY and R0, so that both pin columns
face the channel between them, where that pair's address and data wiring meets. The band
along the spine edge holds the command pipeline, the line buffers and the write
data queue. The back-pointer macro lies (R90) in that band at the middle of the
bank next to the ``cmd_`` pins, because it reads ``cmd_set`` straight from the
port. The bank's pins are centred on its spine edge within 60% of its width.

The spine holds, from west to east, the ingress and response registers, the
west column interface under the west banks' pin spans, the tag and state macros
with the T0 to T2 logic in the middle, the east column interface, and the
memory side with the eviction sequencer. The tag macros lie (R90 and R270) in
two rows of four with their pins facing the T1 logic between the rows, and the
two state macros lie at the ends of those rows. Lying down, they block M4 over
only 17.9 um of the spine's height, which is what sizes the spine.

Pins of ``req_*``, ``rsp_*``, ``rst_n`` and ``scan_*`` are on the spine's west
edge, and ``mem_*`` on its east edge. ``clk`` enters on the south edge at the
southwest corner on M7.

Layers follow the requirements. Banks route signals on M1 to M6, with M1 and M2
rails, M5 and M6 straps and supply pins on M6. The top routes signals on M1 to
M7, with M7 alone over the banks, and builds M7, M8 and M9 straps over the
whole die, fed from bump sites on M9. The static drop of 3% per rail is split
1% in the bank and 2% at the top. SLVT cells are at most 35% of all placed
cells.

Clocking
--------

The clock comes from a tap common to the neighbouring slices and enters at
the southwest corner, far from two of the banks. The top's trunk runs on M6 and
M7 from the pin over ``u_bank0`` to the middle of the spine, about 420 um, and
a balanced H then reaches the four bank clock pins (centred on each pin edge,
about 180 um further) and the top's register groups.

Each bank builds its own tree to one fixed latency of at most 300 ps, using the
M5 wire estimate, and the top builds at most 240 ps to each bank clock pin. The
top balances its own registers to the same total, so every register of the
slice is clocked about 540 ps after the ``clk`` pin at SS. That leaves 50 ps
under the 590 ps insertion limit, and skew across both levels must stay within
100 ps. The farthest register, in ``u_bank3``, is about 830 um of wire from the
pin, which is why the split was set before any tree was built. A clock tree
trial of both levels checks it before RTL freeze.

Port delays count from the mean clock arrival at the port registers, not from
the pin. The integration notes define this reference and what the neighbours
must match.

Sizes and margins
-----------------

Bank outline
~~~~~~~~~~~~

The bank core is sized for 54% utilization, counted as standard-cell plus macro
area over core area at global placement. Macro sizes come from the kit's
abstracts.

===============================  =====================================================  ============
item                             derivation                                             area (um2)
===============================  =====================================================  ============
data macros                      8 x 16.72 x 84.0                                       11,235.8
back-pointer macro               8.36 x 28.0                                            234.1
scan flops (estimate)            6,100 x 0.3645 (``SDFHx1``, 1.35 x 0.27)                2,223
other cells (estimate)           17,900 x 0.08                                          1,432
core                             (11,470 + 3,660) / 0.54                                28,018
===============================  =====================================================  ============

The cell area is an estimate from about 24,000 cells and a count of the bank's
flops (write data queue 1,024, two fill and two writeback buffers 2,048, pair
data registers 1,024, ports, queues and pipeline about 2,000). It is redone
from the first synthesis. Rounded to whole rows and sites, the bank is
271.3 x 103.1 um (382 rows), 27,980 um2 and 54.1%. The data macros take
84.0 um of its height and leave a band of 19.1 um for the pipeline and the
lying back-pointer macro (8.36 um tall). Across the width the eight data macros
take 133.8 um and leave 137.5 um for the four pair channels and the gaps.

Spine
~~~~~

About 1,310 signals cross the middle of the spine.

=============================================  =======
bus                                            signals
=============================================  =======
write data to the east column, with credits    260
fill data to the west column                   262
east column responses to the return mux        270
west column writebacks to the memory side      260
commands of the two east banks, with credits   134
notes of the two east banks, with credits      124
=============================================  =======

Signals along the spine run on the horizontal layers M4 and M6. The kit's
technology LEF gives a pitch of 0.048 um on M4 and 0.064 um on M6, so each um
of spine height holds 20.8 M4 tracks and 15.6 M6 tracks. We keep signal use at
60% of those tracks. Fakeram blocks M1 to M4, so across the tag macros only the
height that they leave free carries M4. With the macros lying in two rows
(2 x 8.93 um), the height H must give 1,310 / 0.6 = 2,183 tracks from
H / 0.064 + (H - 17.86) / 0.048, which needs H = 70.1 um. We take 71 um.

================================  ======  ======  ======  ========
cut                               M4      M6      total   use
================================  ======  ======  ======  ========
spine of 71 um, clear             1,479   1,109   2,588   51%
spine of 71 um, across the tags   1,107   1,109   2,216   59%
================================  ======  ======  ======  ========

Note that a 60 um spine would reach 72% across the lying tag macros, and macros
standing upright (42 um tall) would need 84 um.

Die outline
~~~~~~~~~~~

The die width is two banks and the channel, 2 x 271.3 + 12 = 554.6 um. Its
height is two banks and the spine, 2 x 103.1 + 71 = 277.3 um, which makes the
2:1 rectangle. The die is 0.154 mm2. The top's cells, estimated below at about
7,800 um2, and its 3,562 um2 of macros fill about 27% of the spine and
channels.

Pins
~~~~

=========================  =====  ===================================================================
edge                       pins   room
=========================  =====  ===================================================================
slice west (spine only)    657    71 um gives 1,479 M4 and 1,109 M6 tracks, a pin on every other one
slice east (spine only)    612    as the west edge
bank pin edge              930    60% of 271.3 um is 163 um, 3,391 M5 tracks
=========================  =====  ===================================================================

The west edge carries ``req_*`` (317), ``rsp_*`` (270), ``scan_*`` (69) and
``rst_n``. The east edge carries ``mem_req_*`` (48), ``mem_fill_*`` (263) and
``mem_wb_*`` (301).

Cells and flops
~~~~~~~~~~~~~~~

The requirements plan about 24,000 cells per bank and 18,000 at the top. We
counted the flops of the RTL as built, and most of the top's are in the landing
queues.

===========================================  =========================  ======
top flops                                    derivation                 flops
===========================================  =========================  ======
``rd_`` landing queues                       4 x (6 x 267 + 2 x 257)    8,464
return mux landing queues                    2 x 2 x 267                1,068
memory side line landing queues              2 x 2 x 259                1,036
writeback address queues                     4 x 8 x 43                 1,376
taps, ingress, note queues, tag pipeline     rest of the RTL            6,200
total                                                                   18,200
===========================================  =========================  ======

With about 3,200 hold buffers on macro inputs, about 4,000 spine repeaters and
the logic, the top comes to about 33,000 cells and 7,800 um2 (18,200 scan flops
at 0.3645 um2 and 15,000 other cells at 0.08 um2). The bank as built has about
4,850 flops, fewer than the 6,100 of the outline estimate, because its data
pairs have no output registers and their read data goes straight to the
``rd_`` register. The outline keeps the estimate, which leaves about 460 um2
of margin. Both figures are redone from the first synthesis, which then sets
``LINE_BUFFERS``.

At 1,500 flops a chain, the top's 18,200 flops need at least 13 chains. The top
has 14, about 1,300 flops each, which leaves room for flops that synthesis adds.
The bank's 4,850 flops fit its five chains at about 970 each.

Port budgets
~~~~~~~~~~~~

External delays are a share of the period, and the internal share is what is
left after the setup uncertainty of 35 ps. Both count from the mean clock
arrival at the port registers.

======================  =====  ===============  ===============  ===============  ===============
interface               share  external, 870    internal, 870    external, 905    internal, 905
======================  =====  ===============  ===============  ===============  ===============
``req_*``, ``rsp_*``    40%    460 ps           654 ps           442 ps           628 ps
``mem_*``               50%    575 ps           539 ps           553 ps           517 ps
======================  =====  ===============  ===============  ===============  ===============

The external share is the input or output delay given to the neighbour's side,
and the internal share is what our own path from or to the port register may
use. The minimum external delay is 0 on every port. Inside the slice, bank port budgets follow
from the flat top-level paths. Both ends of every crossing are flops, so the
split follows the wire length, and no crossing is longer than about 400 um.

Macro timing uses typical-only views, so their arcs get a 10% derate on top of
the 5% OCV. Their clock-to-output is 218 ps and their setup and hold 50 ps
before derate. The hold need is met with about five buffers on each macro
input.

Power
~~~~~

For the drop analysis we assume 4 mW per ``fakeram_256x128``, 1.5 mW per
``fakeram7_256x34`` and 1 mW per two-port macro, so 33 mW per bank and 14 mW at
the top, 146 mW of macros in all.

Verification
------------

Two Murphi models are planned for the protocol and do not exist yet. The
message model has two banks, one tag set of two ways, one data set of two ways
and two eviction slots, with commands, notes, retry queue, fills and
writebacks. The pipeline model follows T0 to T2 and the bank's B0 and B1 with
the macros' read and write timing and exactly the forwarding, parking and note
priority above. Both check data, ownership, order and deadlock. What they find,
and what had to be decided, is added here, and each counterexample becomes a
testbench case.

The top-level testbench is written from this specification and the interface,
with a reference model and a shadow memory. It checks every response and every
memory-side transaction, and tests each bank where it stands. A run is chosen
with the plusarg ``test``, and ``seed`` sets the random choices.

==============  ==========================================================================
run             contents
==============  ==========================================================================
``workload``    uncontended hits, sustained hits over the four banks, then mixed traffic
                for power. Prints ``FIGURE hit_latency_cycles`` (at most 9) and
                ``FIGURE hit_beats_per_cycle`` (at least 0.98).
``collisions``  same line, same tag set and same sector: slow fills, alternating sector
                misses, sector misses on a 256-byte stride, waiting invalidates, marked
                fills, misses behind writebacks
``pressure``    misses beyond bank 0's buffers with every slot busy while hits stream to
                the other banks, with the hit beat rate measured
``config``      zero masks, a one-way data mask with its way pending, refused selects,
                flushes under traffic, tag and back-pointer parity injection
``reset``       reset in mid-traffic on every port, one-cycle resets, an access waiting
                through reset and sweep, full queues with responses held back
``shift``       scan shift with traffic offered, then reset and traffic
``random``      random mixes with back-pressure on both sides, run with seeds 1 to 5
==============  ==========================================================================

Every run ends with a flush and compares memory with the shadow memory. At
the flush acknowledgement, every line whose writes were all acknowledged
before the flush was accepted must be in memory. A writeback must carry data
that was written to that line since reset. The bench passes all eleven runs on
the RTL of this commit. The design review lists which run covers each case of
both reviews.
