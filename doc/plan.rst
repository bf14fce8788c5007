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
``llc_reset_control``             reset register with an 8-cycle stretch, sweep counter, and two open registers,
                                  one for each die edge
``llc_control``                   wrapper of the control units below
``llc_ingress``                   header queue of 8 requests, write data to the banks, configuration decode
``llc_tag_pipeline``              T0 to T2, forwarding, commit, command registers, configuration registers,
                                  with ``llc_replacement`` for the victim choice and PLRU touch
``llc_eviction_sequencer``        4 eviction slots, note attribution, flush walk
``llc_note_queue`` (four)         one 4-entry note queue per bank
``llc_column_interface`` (two)    write data and fill taps, ``rd_`` landing queues (``llc_landing_buffer``),
                                  first response and writeback mux (``llc_stream_merge``), and a 2-beat output
                                  queue on the stream that crosses the spine (east responses, west writebacks)
``llc_return_mux``                final return mux, configuration acknowledgement register, ``rsp_`` register
                                  with a skid entry
``llc_memory_side``               fill register, writeback address queues, join of writeback lines,
                                  ``mem_wb_`` register with a skid entry, one ``llc_miss_queue`` per bank,
                                  ``mem_req_`` register
================================  ==============================================================================

The bank ``llc_bank`` is built from these modules.

================================  ==============================================================================
module                            job
================================  ==============================================================================
``llc_reset_control``             the top's reset after the port flop, registered once more, no stretch, own
                                  sweep counter
``llc_bank_control``              port register, issue, B1 match and outcome, B2 and B3, back-pointer write,
                                  response beats, with ``llc_bank_command_queue``,
                                  ``llc_bank_retry_queue``, ``llc_bank_lookup`` and ``llc_bank_victim``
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
fill buffer and picks a data-way victim among the ways that the data-way mask
allows and no pending fill reserves. The lowest invalid one wins, otherwise the
first one at or after the set's round-robin pointer, wrapping around after the
last way. The pointer then moves to the way after the victim, but only when a
valid line was replaced. The bank writes the back-pointer with the new owner at
once and reserves the way. It then sends ``evicted`` for a valid victim (count
minus one, dirty data to a writeback buffer), ``installed`` (count plus one)
and ``miss`` with the line address. When both fill beats are in the buffer, the
bank writes the pair and returns the data to the requester.

Writes
~~~~~~

The ingress sends each beat of a write to its bank's write data queue in the
cycle after it is accepted, and the header enters the ingress queue with the
last beat. ``req_ready`` is a flop and is computed from state alone, because
the request inputs arrive too late in the cycle to be looked at. While it is
high it assumes that a header and a beat to every bank arrive in this cycle,
so it needs room for them in the ingress queue and in every bank's write
credits, and it can drop for a cycle under a stream of reads. The interface of
the LLC slice gives the exact rule in section Timing of a read hit and a
write. The write credit counters take each beat one cycle after its
acceptance, from the registered bank of ``wr_valid``.

Data lines and write commands reach a bank in the same order, and the bank
pairs them in order, whichever side arrives first. A write hit overwrites the
line and sets dirty. A write miss allocates like a line miss but needs no fill,
because a write always carries the whole line. It reads a dirty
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
a refused request only takes an acknowledgement. The refusal of a zero mask or
an unknown select is decided when its header issues from the ingress. A bank
ignores a data-way mask of zero, so that a line miss always has a way to take.

A flush holds every younger request at the ingress. The eviction sequencer
then walks the 256 tag sets through T0, one pass at a time. Each pass evicts
the lowest valid way of its set, or a way whose tag failed parity, through a
slot, like a sector miss without a new sector. It writes the way invalid, with
good parity unless a tag injection is pending, sets the way's line count to 0
and leaves PLRU as it is. A way whose tag failed parity gets ``invalidate
discard``. The same set is walked again until no such way is left. The flush
is acknowledged when the walk is done, every slot is free and the memory side
has reported ``writeback_idle`` with no writeback event for 4 cycles in a row.
The memory side shows a new writeback on ``writeback_idle`` only one or two
cycles after the event, and the four quiet cycles cover that.

Tag pipeline
------------

The tag pipeline handles requests, notes and flush passes in one stream.

=====  =========================================================================================
stage  work
=====  =========================================================================================
T0     take the operation chosen in the cycle before, read all tag and state macros
T1     check tag parity, compare tags, forward from the two previous T2 results, register all 8
       tags, counts and PLRU, 8 match bits and the commit conditions
T2     hit from the registered match bits, replacement loop, commit or cancel, write the state
       macros, load the command registers
=====  =========================================================================================

The state macros are written at the end of T2 from the loop's result. The tag
macros are written one cycle later from a register, and T0 reads nothing in
that cycle. With these timings, an operation in T2 has missed exactly the
writes of the two T2 cycles before it. We forward them at the end of T1, so
that T2 starts from registers that already hold the forwarded state and its
hit is the OR of eight registered match bits. The nearer result is that of
the operation in T2 in the same cycle, which reaches its registers at this
edge, and the farther one is the operation before it, held in the f1
registers. Forwarding covers tag, valid, count and PLRU state. A younger
lookup that matches a sector just allocated therefore hits it, and a younger
hit on a way just replaced becomes a miss. A forwarded tag is taken as
written, so an injected parity error shows at the first lookup that reads the
macro.

T0's choice is made one cycle early from the next state of the note queues,
the ingress, the flush walk and the tag write, and held in one-hot registers,
so that only a one-hot mux stands in front of the macro address. Each note
queue keeps its head's tag set in a register, and the ingress keeps the tag
set of the next request in one. ``req_valid`` enters the choice at its last
gate. The initialization sweep overrides the choice in its own cycle.

Inside T1, T2 and the forwarding registers a count is a 4-bit thermometer code
(count 2 is ``0011``), so that finding the emptiest way takes one gate per way.
T2 converts it back to the 3-bit field of the macro before the write.

T0 takes one operation a cycle. A request goes first, but a note takes T0
whenever no request is offered, which includes the time a request waits at the
ingress head. A note that has waited three cycles takes the next T0 cycle that
no tag write holds. The tag writes of requests already in the pipeline can
hold T0 for three more cycles, so requests keep notes out of T0 for at most
six cycles in a row, which is also the longest wait seen in simulation. The four note queues are served round-robin. A flush pass takes T0 only when no note waits, and no
request issues during a flush.

Commit conditions
~~~~~~~~~~~~~~~~~

A request commits at T2 only if the banks it sends to have a command credit
and, for a sector miss, a slot is free. We register these conditions in T1
because the credit counters are too far from the loop. T1 registers two
conditions, one for a hit (a credit in the request's bank) and one for a miss
(a credit in every bank and a free slot). Both are computed after subtracting
what the operation in T2 of the same cycle may take. T2 picks the hit or the
miss condition by its hit, which already includes forwarding. Between T1 and T2 credits and slots can only
come back, so the registered condition is never too optimistic. This closes two
cases of the second review, where two requests took the last slot and where a
hit turned into a miss after its check.

The subtraction is coarse. A request or a flush pass in T2 is taken to use a
credit in every bank and a slot, although a hit uses one credit in one bank.
T1 cannot know in time whether the operation in T2 hits and commits, because
T2 decides that in the same cycle. The cost is a cancel and a replay of a few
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

=====  =========  ==================================================================================
stage  hit cycle  work
=====  =========  ==================================================================================
B0     4          issue choice, port register captures the command, back-pointer macro reads the set,
                  set decode and forward compare registered for B1
B1     5          owner match over 8 back-pointers with parity, line hit or miss, data-way victim,
                  outcome, back-pointer write registered, data pair enable and address for beat 0
B2     6          data pair access for beat 1, beat 0 into the ``rd_`` register
B3     7          beat 1 into the ``rd_`` register
=====  =========  ==================================================================================

Every bank input is captured first by a plain flop without reset. The command
lands in the port register, the credits in their own flops, and ``wr_data``
and ``fill_data`` behind clock gates enabled by their valid pins. The
back-pointer macro is the one exception, because it can take ``cmd_set``
straight from the port, as below. The input flops rely on the top's outputs
to the bank being low while the bank is in reset.

B0 issues one operation at most every second cycle, because the data pair is
busy for two. A write miss holds B0 for two more cycles. The choice is made in
this order.

1. A fill buffer whose two beats are complete, which needs 2 response credits.
2. The oldest retry queue entry that may be tried again.
3. The head of the command queue.
4. The command in the port register, when the command queue is empty.

Every command needs at least 2 response credits and at most one note held in
the note buffer, and one from the queue or the port also needs a free retry
entry. While nothing waits, the next B0 slot is reserved for the port (flop
``bypass_reserved``). A command that arrives in that slot issues from the port
at once, and the back-pointer macro takes its read address straight from
``cmd_set``, so the row is ready in B1 of the next cycle. Otherwise the macro
reads the set of the source that waits, chosen from flops. The reserved slot
belongs to the port alone, so another source that becomes ready in it waits
one cycle, and the second of two back-to-back commands to one bank after a
bypass also waits one more cycle. We accept this so that the macro's address
select is a flop. ``cmd_credit`` pulses when a command leaves the queue,
issues from the port register or bypasses the queue, not when it completes.
For a bypassed command the pulse comes in the cycle after its B1.

B1 drives each data pair's enable, write and way bit from the hit bits of that
pair's own two ways, or from the round-robin pair on a miss, so exactly one
pair is enabled per pass and the macro inputs do not wait for the encoded hit
way. The one-hot set decode and the forward compare for B1 are registered in
B0 from the back-pointer read address. The fill buffer and retry queue match
vectors stay in B1, because ``cmd_line`` reaches the bank only at about 65% of
the period and cannot be compared in B0.

B1 registers its outcome as the target way and a few enables, and the
back-pointer write mask and bytes are formed from those registers in the next
cycle, when the write reaches the macro. The next pass reads the macro at that
same edge and gets the old row, so its B1 merges the written bytes when its
set is the same. Because passes are at least two cycles apart, this one
registered write is the only one that a B1 can miss. The data-way
round-robin pointer of the set is read in B1 and written only when it
advances. The response credit counter takes B1's use one cycle later through
a pending register, and B0 subtracts the pending use itself, so it sees the
same count as if the counter had been updated in B1.

A complete fill writes the pair in two cycles and sends its two beats to
``rd_`` from the fill buffer. A marked fill sends its beats without the write.
Response beats take fixed cycles of the pipeline. Writeback beats use the
``rd_`` cycles that responses leave free, under their own credits, so the two
beats of one writeback need not be consecutive and a writeback never waits
for response credits. Beats of one response or one writeback are never
interleaved with another of the same kind.

=========================================  ==========================================
operation                                  ``rd_`` beats, cycles after ``cmd_``
=========================================  ==========================================
read hit                                   3 and 4
write hit (acknowledgement)                4
write miss (acknowledgement)               6
fill (after its second beat on ``fill_``)  6 and 7
=========================================  ==========================================

The write rows hold when the second data beat reached ``wr_`` at least one
cycle before the command, as it always does from the top. A beat that arrives
in the command's own cycle makes the write wait in the retry queue, and its
acknowledgement then leaves 4 cycles later than the table gives.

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
bank never let a third line in. A beat reaches the queue one cycle after it
arrives on ``wr_``, which is still before the B1 of its write.

Queues and credits
------------------

Every crossing between units that are far apart runs under credits, or is
popped from a queue that is registered before the spine, so that a ready or pop
crossing the spine reaches only a counter or the pointers of a queue. A landing
queue always writes an arriving
beat into its entry and returns one credit pulse in the cycle after a beat
leaves, stored or bypassed.

=====================================  =======  =====================================================
loop                                   credits  storage
=====================================  =======  =====================================================
commands, top to each bank             4        port register and command queue of 4 in the bank
write data, top to each bank           4 beats  write data queue of 2 lines in the bank
response beats, bank to its column     6        6-beat landing queue with bypass in the column interface
writeback beats, bank to its column    2        2-beat landing queue in the column interface
notes, bank to the top                 4        note queue of 4 per bank in ``llc_control``
=====================================  =======  =====================================================

The two column streams that cross the spine start at a flop. The east column
puts its merged responses into a 2-beat output queue, and the west column does
the same with its merged writeback lines. Each output queue takes a beat only
while it has room before the pop, so the pop that comes back across the spine
reaches only its pointers. The other two streams, west responses and east
writebacks, are short, and the return mux and the memory side pop those
columns' landing queues directly. The column streams carry whole responses
and whole writeback lines, and the two banks of a column take turns.

=====================================  ===========================================================
queue or register                      size
=====================================  ===========================================================
east column response output queue      2 beats
west column writeback output queue     2 beats
``rsp_`` port                          register and one skid entry, 2 beats
``mem_wb_`` port                       register and one skid entry, 2 beats
miss queue                             3 misses per bank
writeback address queue                6 lines per bank
open register                          two, one at each die edge
=====================================  ===========================================================

The six response credits cover the loop from B1, where a read takes two, to
the return of its second credit, so one bank alone streams a beat every cycle.
``rd_credit_response`` is registered at the bank like every input, and B0
already counts a credit while it sits in that register, so the register adds
no cycle to the loop. The credits cover the landing queues only. The
``rsp_`` register and its skid entry hold up to two more beats, which lets
``rsp_ready`` reach flops only.

The open registers hold the state that gates every valid and ready output of
the slice (section Reset and initialization). One flop cannot reach both die
edges in time, so the west edge (``req_ready``, ``rsp_valid``) and the east
edge (``mem_req_valid``, ``mem_fill_ready``, ``mem_wb_valid``) each have their
own, loaded from the same next state.

The bank has ``LINE_BUFFERS`` fill buffers and as many writeback buffers,
planned 2 and allowed 1 to 3. Fill beats for a buffer number of
``LINE_BUFFERS`` or more are ignored.

The control sends miss and writeback events to the memory side without a
ready, in the order of each bank's notes. A bank has at most ``LINE_BUFFERS``
misses outstanding, so its miss queue of 3 never overflows. A writeback
address leaves its queue with the line's last beat. Until then the line sits
in the bank's writeback buffers (at most 3 lines with ``LINE_BUFFERS`` at 3)
or as beats in its column's landing and output queues (at most 4 beats, of
which at most 2 are last beats), so 6 entries per bank are enough. A writeback
line starts toward ``mem_wb_*`` only when both its beats have landed, so its
beats leave back to back unless ``mem_wb_ready`` is low. The banks take turns
on ``mem_req_*``. A fill reaches the bank's ``fill_`` port 2 cycles after
``mem_fill_*`` takes it, and write data reaches the bank one cycle after the
control's ``wr_`` register.

The return mux lets the sources take turns, west, east, then configuration, and
never splits a response. It chooses the source of the next cycle one cycle
ahead, into duplicated select flops that drive at most 64 data bits each, and
the memory side's join of writeback lines does the same. This can cost an idle
cycle, never a beat. ``config_ready`` is high while the one-entry
acknowledgement register is empty. A response's second beat can reach
``rsp_`` a cycle late, but nothing is placed between the two beats.

Hit schedule
------------

An uncontended read hit of a west bank (``u_bank0``, ``u_bank1``) sends its
first beat in cycle 8 after acceptance, and one of an east bank (``u_bank2``,
``u_bank3``) in cycle 9, at the required limit. The east banks' responses use
the plan's spare cycle for the output queue that registers them before they
cross the spine.

=====  ========  ======================================================================================
cycle  where     work
=====  ========  ======================================================================================
0      top       request accepted into the ingress queue
1      T0        tag set to the 8 tag macros and both state macros
2      T1        tag compare, forwarding, match bits and commit conditions registered
3      T2        hit, replacement loop, commit, command register loaded
4      B0        command crosses the spine, the bank's port register captures it and the back-pointer
                 macro reads ``cmd_set``
5      B1        owner match, data way, data pair enable and address for beat 0
6      B2        beat 0 out of the data pair into the ``rd_`` register, beat 1 read
7      top       ``rd_`` beat 0 crosses into the column interface
=====  ========  ======================================================================================

From cycle 7 on, the two columns differ.

=====  ======================================================  ======================================================
cycle  west bank                                               east bank
=====  ======================================================  ======================================================
7      landing bypass, first and final return mux, ``rsp_``    landing bypass, first mux, east output queue
       register
8      beat 0 on ``rsp_data``                                  beat crosses the spine, final return mux, ``rsp_``
                                                               register
9      beat 1 on ``rsp_data``                                  beat 0 on ``rsp_data``
10                                                             beat 1 on ``rsp_data``
=====  ======================================================  ======================================================

Every partition port is driven by a flop and captured by a flop or a macro. In
the west column the landing bypass and both mux stages share cycle 7, which is
the longest top path of the hit. The east path could not do the same, because
its responses would cross the spine between the column's merge and the return
mux, as described in the run record of the spine's congestion.

Consistency rules
-----------------

Four rules keep the state consistent. The first three come from the plan as
reviewed, and the second review of the plan added the fourth and the waiting
part of the third. The hold of a whole tag set behind a waiting invalidate was
added to the fourth when a fault was found by reasoning on the bank's RTL.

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
   set that has the same owner or the same line address. A waiting
   ``invalidate``, ``invalidate discard`` or ``replace`` whose invalidate part
   has not run yet also holds back every later command of its tag set (the same
   C1 and C2) in that bank. The sector that it removes may come back in another
   way before it has run, and a read of that copy would then match neither the
   waiting owner nor, for a ``replace``, which carries the new line's address,
   the waiting line. It would miss past the old dirty line and fetch stale
   memory. Without the owner check, a later read of a new sector in the same
   way would pass the old sector's ``invalidate`` and return the old line's
   data.

Because every command to a line with a pending fill waits, a write never lands
before the fill and is never overwritten by it.

Stalls, forwarding and parking
------------------------------

These are all the stalls and bypasses of the design. Section Verification
says where the models differ from them.

- Forwarding at the end of T1 from the two previous T2 results of the same tag
  set, for tag, valid, count and PLRU, so that T2 starts from forwarded state.
- A tag write holds T0 for the cycle after T2. The state macros are written at
  the end of T2 itself.
- Forwarding into B1 from the previous pass's back-pointer write of the same
  data set, which reaches the macro at the edge where B1's row is read.
- A request that fails its commit condition is cancelled with the younger
  requests and the oldest waits at the ingress head.
- Notes need no credit, never fail and are never cancelled. A note takes T0
  at once when no request is offered, and after three cycles of waiting it
  takes the next T0 cycle that no tag write holds.
- A flush pass takes T0 only when no note waits, with one pass in flight.
- Bank commands wait in the retry queue as listed under Retry queue.
- A complete fill takes the data pair ahead of the next command.
- B0 issues at most every second cycle, and a write miss holds it for two
  more. While nothing waits, the next B0 slot is reserved for the port, and a
  source that becomes ready in it waits one cycle.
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

A back-pointer whose parity fails is cleared by the next read, write or
invalidation of its set that proceeds, and its line is dropped without a
writeback and without a note. The response of a command that found a failed
byte anywhere in its set has ``rd_error`` set. A command that waits keeps the
error in its retry entry. An ``invalidate`` command has no response, so an
error that it finds clears the byte without a report. A read whose own line was
dropped this way misses, fetches the line from memory and installs it again,
so it returns the memory's copy with ``rsp_error`` set. Its ``installed`` note
counts the line a second time, and a count that dropped lines left too high
stays so until its sector is evicted, which only skews victim choice. A count
never exceeds four, because T1 and T2 hold it as a 4-bit thermometer code.

A request that met an error still completes. A read returns two beats whose
data may be stale. Parity injection, from the configuration register, lets the
testbench reach all of this from the ports. A tag injection inverts the parity
of the next tag write. A back-pointer injection inverts the parity of every
byte of the next back-pointer write in each bank, the cleared bytes included.

A pass that proceeds writes the back-pointer when it allocates a line, when it
is a write hit (also on a line that is already dirty), when it invalidates the
line that it finds, and when its set holds a failed byte. The write stores a
new byte only in the way that the pass allocates, writes or invalidates, and
clears every failed byte of the set, so a read hit only clears failed bytes. A
read hit in a set without a failed byte, an invalidation that finds no line, a
pass that waits, the installation of a fill and a ``config`` command write
none.

Reset and initialization
------------------------

``rst_n`` is synchronous and active low. The top's reset control samples it on
every edge and holds the internal ``reset`` high in the cycle after any low
sample and for eight more cycles. It passes its registered reset to the banks.
Each bank captures it in a port flop, like every bank input, and registers it
once more in its own reset control, without stretch. The bank therefore enters
and leaves reset two cycles after the top, and both levels are in reset
together for seven cycles. That is what clears a credit or note that was in
flight between them when reset arrived. The cycle-level model needs only one
such cycle, so seven keep a margin.

After reset each level runs an initialization sweep of 256 cycles. The top
writes the tag macros invalid with good parity and clears counts and PLRU, one
row a cycle. The bank clears its 64 back-pointer rows, each four times, in the
same 256 cycles, so it finishes two cycles after the top. Every ready and valid
output is the AND of its flop with an open register and with the inverse of
``scan_en``. An open register is cleared by every low sample of ``rst_n`` and
set at the end of the sweep, and the top has two of them, one for each die
edge. No port therefore completes a transfer from the edge after the low
sample until the sweep has ended. The bank's ``rd_`` and ``note_`` valids and
its credits are gated in the same way by the bank's own open register. The
exact edges are given in the interface of the LLC slice, section Reset and
scan.

The requester and the controller must be reset together with the slice,
because nothing from before a reset is answered afterwards.

Scan and clock gating
---------------------

Every flop is a scan flop (``SDFHx1``), swapped in by the project's own script
at the floorplan. Scan flops have no asynchronous reset, which is one reason
the reset is synchronous. The top has 14 chains and each bank 5, each chain on
its own ``scan_in`` and ``scan_out`` bit, so both ports are 34 bits wide. Bits
0 to 13 are the top's chains and bit 14 + 5b + k is chain k of bank b. The RTL
drives ``scan_out`` low, and the stitch script replaces that constant.

Chains are stitched by location after global placement. The script orders a
level's flops in a snake of 6 um columns across the short side of the core, up
one column and down the next, and cuts the snake into chains whose lengths
differ by one flop at most. Each chain ends at its end nearer its pins,
because ``scan_out`` is timed in the functional mode, and no chain ends on a
flop that samples ``rst_n``. At the top that is not enough. A bank's chain
leaves the bank about 350 ps after the bank's clock, an east bank's pins are
over 400 um from the top's ``scan_out`` pins, and the top's own chains in the
east end as far away, which the functional port budget cannot hold. So every
chain of the slice ends in one more scan flop, ``scan_end_stage_<bit>``, placed
beside its ``scan_out`` pin, with ``D`` and ``SI`` both on what drove the pin.
A chain seen from the slice's pins is one flop longer than without it. ``SDFHx1`` has only ``QN``, so each flop shifts in
the inverse of the one before it, and a pattern leaves a chain of odd length
inverted. A chain holds at most 1,500 flops, and the chains of one level are
within 10% of each other. At that limit the top's flops need at least 11
chains, and its 14 leave room for the flops that the RTL has gained since
run 16 and for those that repair may add.

=======  ======  ======  =================  ======
level    flops   chains  flops a chain      run
=======  ======  ======  =================  ======
bank     5,392   5       1,078 to 1,079     15
top      16,173  14      1,155 to 1,156     13, 16
=======  ======  ======  =================  ======

``scan_en`` drives the scan enable of every flop and the test enable of every
clock gate, so every flop shifts in scan. The shift clock is 10 ns. The slice
must be reset after scan before functional use.

Clock gates are ``llc_clock_gate`` wrappers around ``ICGx1_ASAP7_75t_R``. They
sit on the fill, writeback and landing buffers, the write data queue, the
bank's ``wr_data`` and ``fill_data`` input flops and the wide pipeline
registers, each with the load enable of its register group.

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
row is a 12 um channel, and soft blockages keep global placement out of both
channels, because logic placed there would reach the spine through the
channel's mouth, where the spine's tracks are scarcest. The north banks are
mirrored about x, so one abstract serves all four.

In a bank the eight data macros stand upright along the outer edge as four
pairs. The two macros of a pair are placed MY and R0, so that both pin columns
face the channel between them, where that pair's address and data wiring
meets. The band along the spine edge holds the command pipeline, the line buffers and the write
data queue. The back-pointer macro stands upright (MY) at the top of the
channel between pairs 1 and 2, under the ``cmd_`` pins, because it reads
``cmd_set`` straight from the port, with its pin column facing east into the
channel. It first lay (R90) in the band, but then all of its M4 pins fell on
one M4 track, and the detailed router could not reach them cleanly (runs 27
and 29). The bank's pins are centred on its spine edge within 60% of its
width.

The spine holds, from west to east, the ingress and response registers, the
west column interface under the west banks' pin spans, the tag and state macros
with the T0 to T2 logic in the middle, the east column interface, and the
memory side with the eviction sequencer. The tag and state macros stand
upright in one row across the middle of the spine, as five pairs (ways 0 and 1
to ways 6 and 7, then the two state macros). Like the bank's data pairs, each
pair is MY and R0 around a gap of 10 um that both pin columns face, so the T1
logic of two ways sits between their pins. The row is 154.2 um long and
centred on the die.

The macros first lay (R90 and R270) in two rows, which blocked M1 to M4 over
only 17.9 um of the spine's height. Lying down, however, the first pin of every
macro (``rd_out[0]``, ``rdata_out[0]``) sits 24 nm from the end of a VSS rail
0.096 um wide, which the kit's M4 rules keep 72 nm from any other metal. A via
onto that pin always breaks the rule, and only an M4 exit along the pin row,
which upright macros have, clears it. The detailed router found no access to
it (run 31). Upright, the row blocks M1 to M4 over 46 um of the spine's height
(42 um and two halos), which the section Spine below weighs.

Pins of ``req_*``, ``rsp_*``, ``rst_n`` and ``scan_*`` are on the spine's west
edge, and ``mem_*`` on its east edge. ``clk`` enters on the south edge at the
southwest corner on M7.

Layers follow the requirements. Banks route signals on M1 to M6, with M1 and M2
rails, M5 and M6 straps and supply pins on M6. The top routes signals on M1 to
M7, with M7 alone over the banks, and builds M7, M8 and M9 straps over the
whole die, fed from bump sites on M9. The static drop of 3% per rail is split
1% in the bank and 2% at the top. SLVT cells are at most 35% of all placed
cells.

The two drop figures add at any cell of a bank. The bank's figure runs from its
M6 supply pins, held at the supply along their whole length, down to its cells
and macros. The slice's figure runs from the bump sites through M9, M8 and M7
to the banks' pins and to the top's own cells, and it leaves out the drop
inside the banks. Sign-off ties a block's whole current to the middles of its
supply pin rectangles, so the bank's abstract gives each M6 pin as abutting
pieces of 5.4 um, and the current enters along the pin as it does in the
layout (the run record "Static drop of the slice"). That reads somewhat lower
than a bank whose cells draw evenly along the pins, which the same record
estimates at 1.42% on ``VDD`` and 1.63% on ``VSS`` for the top's part.

Clocking
--------

The clock comes from a tap common to the neighbouring slices and enters at
the southwest corner, far from two of the banks. The top's trunk runs on M6 and
M7 from the pin over ``u_bank0`` to the middle of the spine, about 450 um on
the outline below, and a balanced H then reaches the four bank clock pins
(centred on each pin edge, about 200 um further) and the top's register
groups.

Each bank builds its own tree to one fixed latency of at most 300 ps, using the
M5 wire estimate, and the top builds at most 240 ps to each bank clock pin. The
top balances its own registers to the same total, so every register of the
slice is clocked about 540 ps after the ``clk`` pin at SS. That leaves 50 ps
under the 590 ps insertion limit, and skew across both levels must stay within
100 ps. The farthest register, in ``u_bank3``, is about 890 um of wire from the
pin, which is why the split was set before any tree was built. A clock tree
trial of both levels checks it before RTL freeze.

The first pass built the trunk from RVT BUFx12f on M4 and M5, whose stages
took 55 to 100 ps each, and left each clock gate with a tree of its own. Flat
timing then read 988.7 ps of insertion and 259.7 ps of skew at SS (run 34).
The second pass derives the split again from a characterized stage (the run
record "Clock trunk stage"). An LVT BUFx12f driving 150 um of M6 or M7 at
double width and spacing takes 33 to 36 ps per 100 um at SS, and the delay per
100 um hardly changes from 100 to 300 um, so the trunk's delay follows its
length and not its number of buffers.

=================================================  ========  =========================
part of the path, at SS with the 5% late derate    wire      delay
=================================================  ========  =========================
``clk`` pin over ``u_bank0`` into the spine        105 um    about 50 ps (pin driver)
along the spine to its middle                      286 um    about 110 ps
centre to a column buffer, column to a bank pin    198 um    about 80 ps
fan-out at the centre and the columns              n/a       about 60 ps
top, to a bank clock pin                           589 um    about 300 to 340 ps
bank, from its pin to its registers                n/a       about 250 ps
total                                                        about 550 to 590 ps
=================================================  ========  =========================

So the second pass gives the top up to 340 ps to each bank clock pin and the
bank 250 ps, in place of the 240 ps and 300 ps of the first plan, and the flat
limit of 590 ps stays. Skew is shared as 60 ps inside a bank (the spread of
its padded leaves) and 40 ps between the banks' registers and the top's.

Each clock gate of the RTL drives 256 registers. Before the tree, every gate
is split by location into copies of ``ICGx4`` that drive at most 16 registers
each, so that a gated register sits one gate stage below the tree, as a free
register sits one leaf below it. The tree builder then works on ``clk`` alone
in the bank, with the gates' copies and the macros as its sinks, and below
three taps of the H at the top. After the tree, each group of registers that
one cell drives is padded with ``BUFx4f`` stages to one target. In the bank
the target is the 85th percentile of the groups' mean arrivals. At the top it
is the mean arrival at the four bank clock pins plus the middle of the bank's
clock tree paths from its timing view, so that the top's registers meet the
banks' registers. The trunk and the H keep M6 and M7 with double width and
spacing, and the tree builder's nets below the taps route as signals.

As built in runs 36 and 37, the bank's timing view gives clock tree paths of
172.7 to 255.5 ps at SS, and global routing put the bank clock pins at 304 to
316 ps. Flat timing of the routed slice reads 606.7 ps of insertion and
125.5 ps of skew at SS, and 120.7 ps of skew at FF (the run record "Clock
rebuilt at both levels"), so the second split is missed by about 17 ps of
insertion and 25 ps of skew. The spread inside the bank is 83 ps against the
60 ps of the split, and the top's registers were padded to a target taken from
placement estimates, which the routed banks' registers exceed.

The trunk clocks every register of both levels, so its delay counts in full
against the insertion limit and not at all against the skew. After the route
and its repair, the three trunk buffers therefore take their SLVT twins, which
have the same outline and pins, and so does the west column buffer, because
the router takes the H's west arm further than the east one and the tree's
estimates cannot see that (``flow/llc_slice_trunk_vt.tcl``). These four are
the only SLVT cells of the 870 MHz design, and the rounds after them time the
clock as it ships.

Port delays count from the mean clock arrival at the port registers, not from
the pin. The integration notes define this reference and what the neighbours
must match.

Sizes and margins
-----------------

Outlines and the spine are derived again at every floorplan from the netlist
that it reads. The figures below are those of the last runs of each level,
the bank's in run 15 (the run record "Bank placement with registered ports and
scan chains") and the slice's in run 16 (the run record "Congestion of the
slice's spine"). Run numbers are those of the table of runs.

Bank outline
~~~~~~~~~~~~

The bank core is sized for 54% utilization, counted as standard-cell plus macro
area over core area at global placement. The floorplan's first step adds up
the standard-cell area of the synthesized netlist, the growth of every flop
into its scan twin and one port buffer per pin, adds the macros and divides by
54%, with the tap cells' share of the rows taken off the target. Macro sizes
come from the kit's abstracts.

===============================  =====================================================  ============
item                             derivation                                             area (um2)
===============================  =====================================================  ============
data macros                      8 x 16.72 x 84.0                                       11,235.8
back-pointer macro               8.36 x 28.0                                            234.1
core (run 15)                    from the netlist as above                              28,126
===============================  =====================================================  ============

The core's aspect follows from the slice. Two banks and the 12 um channel make
the die's width, two banks and the spine its height, and the die is 2:1. With
a core margin of 1.08 um at both levels, the bank's die width is twice its
height plus the spine, plus one margin, less half the channel. With the spine
at 95 um this gives a core of 287.8 x 97.7 um and a bank die of
289.9 x 99.9 um, and run 15 measured 54.1% at global placement. The data
macros take 84.0 um of the core's height and leave a band of 13.7 um, which
was sized to hold the back-pointer macro lying down (8.36 um tall) with its two
halos. The macro now stands in a pair gap of about 27 um, so the band is free
for logic, and the outline is kept.
Across the width the eight data macros take 133.8 um and leave 154.0 um for
the four pair channels and the gaps.

Spine
~~~~~

The first trial placement of the slice had a spine of 71 um, sized from an
estimate of the buses, and global routing left 8,919 units of overflow in the
middle of the spine. With the east responses registered before they cross, we
counted the nets that cross the middle of the spine on the placement of run 13
(the run record "Slice placement with scan chains").

=================================================  =======
bus                                                signals
=================================================  =======
tag pipeline (commands, lines, state)              442
east column responses                              266
write data to the east column                      262
fill data to the west column                       258
west column writebacks                             255
tag macros' read data                              108
note queues                                        79
reset, scan, ingress                               62
total                                              1,860
=================================================  =======

The tag macros' read data crosses because the two rows of macros reach about
110 um past the middle on each side. Signals along the spine run on the
horizontal layers M4 and M6. The kit's technology LEF gives a pitch of
0.048 um on M4 and 0.064 um on M6, and the M6 power straps (two of 0.288 um
every 5.4 um) take 15% of M6. Fakeram blocks M1 to M4, so across the tag
macros only the height that they leave free carries M4. We keep signal use at
60% of the tracks. With the macros lying in two rows (2 x 8.93 um), a spine of
height H must give 1,860 / 0.6 = 3,100 tracks from
H / 0.064 x 0.85 + (H - 17.86) / 0.048, which needs H = 102 um.

The bank bounds the spine. At 54% and a 2:1 die, a taller spine makes the bank
wider and lower, and the band above its data macros must still hold the lying
back-pointer macro and its halos. That stops the bank core at 96.4 um, which a
spine of about 101 um reaches with nothing to spare. We take 95 um
(``SPINE_HEIGHT`` in both levels' flow settings), which keeps about 1.4 um of
the band in hand while the bank's cell area still moves with its RTL.

================================  ======  ======  ======  ========
cut of a 95 um spine              M4      M6      total   use
================================  ======  ======  ======  ========
clear                             1,979   1,262   3,241   57%
across the tags, lying            1,607   1,262   2,869   65%
across the tags, upright          1,027   1,262   2,289   81%
================================  ======  ======  ======  ========

At 71 um the count across the lying tags would be at 90%. The macros now stand
upright (section Floorplan above), which takes the cut across their row to
81% of the M4 and M6 tracks. The row is 154 um long, so this holds only over
the middle of the spine, and the slice's global route keeps a smaller reserve
on every layer (0.15 on M2 to M4, 0.05 above) to give the router those tracks. Run 16 placed the
slice with a spine of 95.3 um and routed it globally, with the platform's
layer adjustment of 0.25 and no clock tree or repair. It found no overflow,
and the fullest cut (x = 400 um, at the east end of the tag rows) uses 75%,
73% and 64% of the adjusted M2, M4 and M6 tracks. We judge routability by
global routing and not by the placer's estimate, which still reports 28% of
the tiles over capacity in that run.

Die outline
~~~~~~~~~~~

The die width is two bank dies, the channel and two margins,
2 x 289.9 + 12 + 2 x 1.08 = 594.0 um, rounded up to 594.1 um on the site grid.
The height is half of that, 297.3 um, which leaves a spine of 95.3 um between
the two rows of banks. The die is 0.1766 mm2, and the top's cells fill about
29% of the spine's free area in run 16.

Pins
~~~~

=========================  =====  ===================================================================
edge                       pins   room
=========================  =====  ===================================================================
slice west (spine only)    657    95 um gives 1,979 M4 and 1,484 M6 tracks, a pin on every other one
slice east (spine only)    612    as the west edge
bank pin edge              930    60% of 287.8 um is 172.7 um, 3,597 M5 tracks
=========================  =====  ===================================================================

The west edge carries ``req_*`` (317), ``rsp_*`` (270), ``scan_*`` (69) and
``rst_n``. The east edge carries ``mem_req_*`` (48), ``mem_fill_*`` (263) and
``mem_wb_*`` (301).

Cells and flops
~~~~~~~~~~~~~~~

The requirements estimate about 24,000 placed cells per bank and 18,000 at the
top, 114,000 in all. The bank comes in under its estimate, with
``LINE_BUFFERS`` at 2, which the run record "Line buffers per bank" chose as
the best of the three values for both targets. The top's estimate left out the
storage that the credits need where the bank streams cross into the spine, and
we correct it here. The function is the one specified. Only the count of its
cells was wrong.

===========================================  =========================  ======
top flops                                    derivation                 flops
===========================================  =========================  ======
``rd_`` landing queues                       4 x (6 x 267 + 2 x 257)    8,464
writeback address queues                     4 x 6 x 43                 1,032
east column response output queue            2 x 267                    534
taps, ingress, note queues, tag pipeline,    rest of the netlist        6,948
return mux, memory side
total (run 34, synthesized)                                             16,978
===========================================  =========================  ======

The six response landing entries per bank are what lets one bank stream a beat
every cycle under credits (section Queues and credits), and the two writeback
entries keep writebacks from waiting behind responses. ``LINE_BUFFERS`` does
not change them.

The landing and writeback address queues alone hold 9,496 flops. Each of their
bits is a scan flop and its load multiplexer, about two cells, so they add
about 19,000 cells to the estimate of 18,000 and give a corrected plan of about
37,000 synthesized cells at the top. The tree, the port buffers and repair
then add about 15% at placement, as they do in the bank, which gives about
43,000 placed cells. Hold buffers come on top of that, and run 34 needed 8,591
of them at the top because its clock taps were about 260 ps apart.

==========  ========================  ===============  ==============  ============  =======================
level       requirements' estimate    corrected plan   synthesized     placed        run
==========  ========================  ===============  ==============  ============  =======================
bank        about 24,000              about 24,000     21,399          22,342        30
top         about 18,000              about 43,000     48,392          64,155        34
slice       about 114,000             about 139,000    n/a             153,523       30 and 34 (4 banks)
==========  ========================  ===============  ==============  ============  =======================

Placed cells leave out macros and tap cells. The size check of sign-off allows
at most 1.5 times the planned cells of its limits in the synthesized netlist,
and those limits plan twice each level's estimate on purpose (48,000 for the
bank, 36,000 for the top), so the top's bar is 54,000 synthesized cells. The
top stays under it with 48,392 in run 34.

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

The protocol is checked in two Murphi models, written alongside the RTL and
the testbench and run by ``make model``. The message model has two banks, one
tag set of two ways, one data set of two ways and two eviction slots, with
commands, notes, retry queue, fills and writebacks as atomic messages. The
pipeline model follows T0 to T2 and the bank's B0 and B1 cycle by cycle, with
the macros' read and write timing, the forwarding, the parking of requests,
the note priority and both levels' reset registers. Together they check data,
ownership, order and deadlock. The model notes ("Protocol models", sections
Message model and Cycle-level model) say what each leaves out.

=========  ================================================  ===========  =======  ========================================
model      variant                                           states       time     result
=========  ================================================  ===========  =======  ========================================
messages   all fixes                                         29,646,294   88 s     no error
messages   retry order of the first plan                     34,711       1 s      response for another line
messages   no hold behind a marked fill                      39,337       1 s      same-line responses out of order
pipeline   all fixes (reset stretch 8)                       47,585,415   215 s    no error
pipeline   reset stretch 1                                   47,585,401   154 s    no error
pipeline   one commit condition registered in T1             22,009       1 s      sector miss without a free slot
pipeline   no reset stretch                                  565          < 1 s    credit beyond the queue depth
pipeline   back-to-back bank passes, no back-pointer bypass  7,718,843    21 s     B1 decides on a stale back-pointer word
pipeline   one forwarded T2 result                           516          < 1 s    T2 works on stale set state
=========  ================================================  ===========  =======  ========================================

The failing variants are the fixes of the second review turned off, each of
which gives back its counterexample, and one deliberately wrong variant that
shows the forwarding check at work. The counterexamples are kept as traces in
``tests/cases`` and the design review lists the bench run that covers each.
The pipeline model also found a fault of its own. Two passes of one bank in
successive cycles would let the second read the back-pointer row in the cycle
that the first writes it, and one line would be allocated twice. The RTL
issues a pass at most every second cycle, and then the one registered write
that B1 merges (section Bank pipeline) is the only one that it can miss.

The models differ from the RTL in a few choices. Their ``replace`` carries
both the old and the new line address for the order check, where the RTL holds
back the whole tag set behind a waiting invalidate (rule 4), which covers the
same cases. The message model frees a marked fill's data way at once, where
the RTL keeps it reserved until the fill completes, and it keeps rule 2 per
line, where the RTL keeps it per bank. Its bank starts a command only while it
holds note credits for every note that the command can send, where the RTL
asks for at most one note held in its buffer of four.

The top-level testbench is written from this specification and the interface,
with a reference model and a shadow memory. It checks every response and every
memory-side transaction, and tests each bank where it stands. A run is chosen
with the plusarg ``test``, and ``seed`` sets the random choices.

===============  ==========================================================================
run              contents
===============  ==========================================================================
``workload``     uncontended hits, sustained hits over the four banks, then mixed traffic
                 for power. Prints ``FIGURE hit_latency_cycles`` (at most 9) and
                 ``FIGURE hit_beats_per_cycle`` (at least 0.98).
``collisions``   same line, same tag set and same sector: slow fills, alternating sector
                 misses, sector misses on a 256-byte stride, waiting invalidates, marked
                 fills, misses behind writebacks, a waiting ``replace`` whose old sector
                 comes back in another way, writes with long gaps between their beats
``pressure``     misses beyond bank 0's buffers with every slot busy while hits stream to
                 the other banks, with the hit beat rate measured
``config``       zero masks, a one-way data mask with its way pending, refused selects,
                 flushes under traffic and with writebacks held back, tag and back-pointer
                 parity injection, failed tag ways replaced while writebacks are held back
``parity``       failed back-pointers cleared by hits, injection kept by masks or cancelled
``replacement``  victim choices decided by counts, by PLRU and by the tag-way mask
``reset``        reset in mid-traffic on every port, one-cycle resets, an access waiting
                 through reset and sweep, each bank's queues full with responses held back
``shift``        scan shift with traffic offered, then reset and traffic
``random``       random mixes with back-pressure on both sides, run with seeds 1 to 4
===============  ==========================================================================

Every run ends with a flush and compares memory with the shadow memory. At
the flush acknowledgement, every line whose writes were all acknowledged
before the flush was accepted must be in memory. A writeback must carry data
that was written to that line since reset. The bench passes all twelve runs on
the RTL of this commit, with ``hit_latency_cycles`` at 9 (an east bank) and
``hit_beats_per_cycle`` at 1.0. The design review lists which run covers each
case of both reviews.
