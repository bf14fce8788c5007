Interface of the LLC slice
==========================

The slice ``llc_slice`` is one 128 KB slice of a memory-side last-level cache.
It takes requests from a NoC router stop on its west edge and talks to one HBM
pseudo-channel controller on its east edge. Inside it, four copies of the bank
partition ``llc_bank`` hold the data. This document gives everything that is
seen at the ports of both levels, and the outcome wherever two requests meet on
one address or resource. The plan gives the organization behind it.

All channels are valid/ready. A transfer happens on a rising edge of ``clk``
where both valid and ready are high. A sender must hold its payload and keep
valid high until the transfer, and valid must not depend combinationally on
ready. Line addresses are byte addresses shifted right by six.

The control outputs are the valid, ready and credit signals. They are known
(0 or 1) in every cycle once the ports are open after a reset. Everything else
on a channel is its payload, including ``kind``, ``last`` and ``error`` fields,
and is defined only in a cycle whose valid is high. A payload output may be
unknown after reset until its channel's first transfer, because the payload
registers have no reset, as is usual for valid/ready channels.

Address split
-------------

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

A line address ``line[41:0]`` is ``addr[47:6]``, so the bank is ``line[1:0]``,
C1 is ``line[7:2]``, C2 is ``line[9:8]`` and the tag is ``line[41:10]``.

Slice ports
-----------

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

=================  =========  =====  ===============================================
port               direction  width  meaning
=================  =========  =====  ===============================================
``clk``            in         1      the only clock
``rst_n``          in         1      synchronous reset, active low
``scan_en``        in         1      1 selects scan shift
``scan_in``        in         34     chain inputs: 0 to 13 top chains, 14 + 5b + k chain k of bank b
``scan_out``       out        34     chain outputs, numbered as ``scan_in``
=================  =========  =====  ===============================================

Request channel (from the router stop)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =========  =====  ===============================================
port               direction  width  meaning
=================  =========  =====  ===============================================
``req_valid``      in         1      a request beat is offered
``req_ready``      out        1      the slice takes the beat
``req_op``         in         2      0 read, 1 write, 2 configuration
``req_addr``       in         48     byte address (configuration: register select)
``req_id``         in         8      requester's tag, returned with the response
``req_data``       in         256    write data beat, or configuration payload
``req_last``       in         1      last beat of the request
=================  =========  =====  ===============================================

A read and a configuration request are one beat with ``req_last`` high. A write
is two beats: beat 0 carries ``op``, ``addr``, ``id`` and bytes 0 to 31 of the
line, and beat 1 carries bytes 32 to 63 with ``req_last`` high. ``op``,
``addr`` and ``id`` must be the same on both beats.

Response channel (to the router stop)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =========  =====  ===============================================
port               direction  width  meaning
=================  =========  =====  ===============================================
``rsp_valid``      out        1      a response beat is offered
``rsp_ready``      in         1      the requester takes the beat
``rsp_kind``       out        2      0 read data, 1 write acknowledgement, 2 configuration acknowledgement
``rsp_id``         out        8      ``req_id`` of the request
``rsp_data``       out        256    read data beat (0 for other kinds)
``rsp_last``       out        1      last beat of the response
``rsp_error``      out        1      the request met a parity error or was refused
=================  =========  =====  ===============================================

A read returns two beats in line order, bytes 0 to 31 first. A write and a
configuration request return one beat. No other beat is placed between the two
beats of a read, but ``rsp_valid`` may be low for a cycle between them.

Memory side (to and from the controller)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =========  =====  ===========================================
port                   direction  width  meaning
=====================  =========  =====  ===========================================
``mem_req_valid``      out        1      a miss request is offered
``mem_req_ready``      in         1      the controller takes it
``mem_req_addr``       out        42     line address
``mem_req_id``         out        4      {bank[1:0], fill buffer[1:0]}
``mem_fill_valid``     in         1      a fill beat is offered
``mem_fill_ready``     out        1      high whenever the ports are open (see Reset and scan)
``mem_fill_id``        in         4      ``mem_req_id`` of the miss
``mem_fill_data``      in         256    fill beat
``mem_fill_last``      in         1      second beat of the fill
``mem_wb_valid``       out        1      a writeback beat is offered
``mem_wb_ready``       in         1      the controller takes it
``mem_wb_addr``        out        42     line address, the same on both beats
``mem_wb_data``        out        256    writeback beat
``mem_wb_last``        out        1      second beat of the writeback
=====================  =========  =====  ===========================================

Every miss request is answered by exactly one fill of two beats, bytes 0 to 31
first. Fills of different ids may interleave, and may come back in any order.
The two beats of one writeback are consecutive on ``mem_wb_*``.

The controller must keep one order rule. For a miss request, it returns the
data of every writeback to the same line that it accepted before that request.
The slice in turn sends a miss only after every writeback that the same bank
sent before it, of any line, has been accepted.

Configuration registers
-----------------------

A configuration request selects a register with ``req_addr[3:0]`` and carries
its value in ``req_data``. The bits above ``data[7:0]`` of a mask and above
``data[1:0]`` of a parity injection are ignored, and so is all of ``req_data``
for a flush. Each request is acknowledged by one beat of kind 2.

=========  ==================  ======  ===================================================
select     register            reset   effect
=========  ==================  ======  ===================================================
0          tag-way mask        0xff    ``data[7:0]``: tag ways that sector misses may allocate
1          data-way mask       0xff    ``data[7:0]``: data ways that line misses may allocate, in every bank
2          flush               none    evicts every sector, writes back every dirty line
3          parity injection    0       ``data[0]``: the next tag write stores inverted parity,
                                         ``data[1]``: the next back-pointer write in each bank does
other      none                        refused with ``rsp_error``
=========  ==================  ======  ===================================================

A mask of zero is refused with ``rsp_error`` high, and the old mask is kept. A
tag-way mask applies to every request accepted after the configuration request.
A data-way mask applies to every line allocation that a bank makes after the
mask has reached it, which includes older requests that were still waiting in
that bank.

A parity injection request sets both pending injections from ``data[0]`` and
``data[1]``, so a 0 cancels one that is still pending, and a mask write leaves
them as they are. The tag injection goes to the next tag write after the
request, by a sector miss or a flush pass. The back-pointer injection goes to
the next back-pointer write in each bank after the request has reached that
bank, which can be that of an older request still waiting there. The plan of
the LLC slice, section Parity errors, lists the passes that write a
back-pointer.

Requests accepted after a flush start only when it is done, so none of them
reaches ``mem_req_*`` or ``mem_wb_*`` before its writebacks, but their
responses may reach ``rsp_`` before its acknowledgement. When the flush is
acknowledged, every line whose writes were all acknowledged before the flush
was accepted has been accepted on ``mem_wb_*``, unless a parity error dropped
it. A writeback always carries data that was written to that line since reset.
The acknowledgement of a flush always has ``rsp_error`` low, also when the walk
met a tag way that failed parity.

Parity errors
-------------

Every tag way and every back-pointer that a lookup reads is checked. A tag way
whose parity fails is excluded from hits and from victim choice, its lines are
never written back, and the next flush drops them and rewrites the way. When
every way that the tag-way mask allows has failed, a sector miss replaces one
of them instead, chosen by count and PLRU like any victim, and drops its
lines. Until that flush, every request whose lookup reads that tag set has
``rsp_error`` high. A back-pointer whose parity fails is cleared, and its line
is dropped without a writeback. The response of a request whose command finds
a failed back-pointer anywhere in its data set has ``rsp_error`` high. An
error that only an invalidation finds is not reported.

A request with an error still completes. A read returns two beats, whose data
may be stale, and a write is acknowledged. In detail:

- A write that meets a failed tag way is applied. If its sector was held by
  that way, the write allocates the sector again in another way, and later
  reads of the line return the written data.
- A read whose own back-pointer failed misses its line, fetches it on
  ``mem_req_*`` and installs it again, so it returns the controller's copy of
  the line.
- A flush walk that meets a failed tag way does not report it, as above.

A tag write is checked when a later lookup reads it from the macro. A lookup
that takes the tag by forwarding from the write just before it does not see the
injected error.

Where requests meet
-------------------

"Accepted" means the transfer of a request's last beat on ``req_*``. Requests
of one line always go to one bank, and two requests of one sector go to
different banks unless they name the same line.

=====================================  ===================================================================
case                                   outcome
=====================================  ===================================================================
same line, read after read             responses in acceptance order
same line, read after write            the read returns the written data
same line, write after read            the read returns the data from before the write
same line, write after write           the later write's data stays, acknowledgements in acceptance order
same line, fill pending                a later request to the line waits in its bank until the fill has
                                       been installed, then is served in acceptance order
same line, fill of an evicted sector   the fill is returned to its requester and not installed, and a later
                                       request to the line waits until that fill has completed and returned
                                       its data
same line, writeback pending           the miss is sent on ``mem_req_*`` only after the writeback has been
                                       accepted on ``mem_wb_*``, and the controller returns its data
same data set, different lines         order is free, and a request may pass one that waits
same tag set                           applied in acceptance order, a later lookup sees an earlier
                                       allocation or replacement
same sector, different lines           sector hit or miss decided in acceptance order, order of responses
                                       is free, and of two misses to a new sector the later one hits the
                                       sector that the earlier one allocated
sector evicted under traffic           requests accepted before the eviction complete against the old
                                       sector, later ones miss
same bank, different lines             order of responses is free
fill buffer or writeback buffer        a request that finds none waits in the bank, nothing is refused
all allowed data ways reserved         the request waits until a fill completes
eviction slot or command credit        a request that finds none waits at the ingress with every later
                                       request, nothing is refused
ingress queue, write data queue        ``req_ready`` depends on the slice's state alone, whatever the offered
                                       request, and is low while it cannot take a header and a beat to every
                                       bank, see Timing of a read hit and a write
configuration against traffic          a tag-way mask and a tag injection apply to requests accepted after
                                       it, a data-way mask and a back-pointer injection also to older
                                       requests still waiting in a bank, see Configuration registers
configuration acknowledgement          order against other responses is free
flush against traffic                  older requests complete, possibly after the acknowledgement, and
                                       younger ones start when the flush is done, see Configuration
                                       registers
flush against flush                    the later flush starts when the earlier one is done, and the
                                       acknowledgements keep their order
fills of different ids                 order is free, and beats of different fills may interleave
reset in mid-traffic                   every transaction not yet answered is dropped, see Reset and scan
scan in mid-traffic                    every transaction is lost, and the slice must be reset
=====================================  ===================================================================

Queue sizes
-----------

These sizes decide how far requests overlap and where one waits. They are seen
at the ports only through timing.

================================  ==========  =============================================
resource                          size        a request that finds it full
================================  ==========  =============================================
ingress queue                     8 requests  is not taken, ``req_ready`` low
write data credits, per bank      2 lines     is not taken, ``req_ready`` low
eviction slots                    4           waits at the ingress head (sector miss, flush)
command credits, per bank         4           waits at the ingress head
retry queue, per bank             4           waits at the head of the bank's command queue
fill buffers, per bank            2 (note)    waits in the retry queue (read that misses)
writeback buffers, per bank       2 (note)    waits in the retry queue (dirty victim)
response credits, per bank        6 beats     waits in the bank until responses drain
================================  ==========  =============================================

Note that the number of fill and writeback buffers is the bank parameter
``LINE_BUFFERS``, 2 in this design and allowed from 1 to 3.

Timing of a read hit and a write
--------------------------------

Cycle 0 is the cycle in which a request's last beat transfers. An uncontended
read hit returns beat 0 in cycle 8 from a west bank (``u_bank0``, ``u_bank1``)
and in cycle 9 from an east bank (``u_bank2``, ``u_bank3``), and beat 1 in the
cycle after. The requirement is that beat 0 is on ``rsp_data`` no later than
cycle 9. The other rows show where the request is, for orientation.

::

   cycle                   0   1   2   3   4   5   6   7   8   9   10
   req_valid, ready        A
   T0                          A
   T1                              A
   T2                                  A
   cmd_valid (bank)                        A
   B1                                          A
   data macro output                               A0  A1
   rd_valid (bank)                                     A0  A1
   rsp_valid, west bank                                    A0  A1
   rsp_valid, east bank                                        A0  A1

An uncontended write that hits its line takes its two beats in cycles -1 and
0, writes the data pair in cycles 5 and 6, and is acknowledged on ``rsp_`` in
cycle 9 from a west bank and in cycle 10 from an east bank. A write that
misses its line is acknowledged in cycle 11 or 12. The beats reach the bank's
write data queue before the command's B1. As for the read, only the outcome is
required, and the rows show where the request is.

::

   cycle               -1   0   1   2   3   4   5   6   7   8   9   10
   req_valid, ready    W0  W1
   wr_valid (bank)             W0  W1
   T0                          W
   T1                              W
   T2                                  W
   cmd_valid (bank)                        W
   B1                                          W
   data pair write                             W0  W1
   rd_valid (bank)                                         W
   rsp_valid, west bank                                        W
   rsp_valid, east bank                                            W

``req_ready`` comes from a flop and is computed from the slice's state alone.
While it is high, the slice assumes that a header and a beat to every bank
arrive in this cycle. It is high in the next cycle only if the ingress queue
then still has room (fewer than 7 queued headers while ``req_ready`` is high,
fewer than 8 while it is low) and every bank has enough write data credit for
the beat that its counter has not yet taken, for a beat in this cycle if
``req_ready`` is high, and for one more. ``req_ready`` can therefore drop for a
cycle while the queue holds 7 headers or a bank is down to one or two credits,
also under a stream of reads.

Response time
-------------

The slice gives no upper bound on the time to a response or to a flush
acknowledgement, because it moves only as fast as its neighbours let it. The
controller sets the fill latency and both memory-side readies, and the
requester sets ``rsp_ready``. Responses held back on ``rsp_`` use up the
banks' response credits, and a bank without them takes no command, so one slow
port can hold every request.

The shortest times follow from the pipeline. A read hit takes 8 or 9 cycles to
its first beat, as above. A flush walks at least 256 passes of 3 cycles each, so an
empty cache takes at least 768 cycles. Every sector that the walk evicts takes
at least six more T0 cycles (a second pass over its set, its tag write and its
four ``invalidated`` notes), so a flush of all 2,048 sectors takes at least
about 12,500 cycles.

Reset and scan
--------------

``rst_n`` is sampled on every rising edge. After any low sample the slice holds
its internal reset for at least eight more cycles, then runs an initialization
sweep of 256 cycles that clears the tag valid bits, the line counts, the PLRU
state and the back-pointers. From the first edge after ``rst_n`` is sampled low
until the sweep ends, every ready and valid output of the slice is low, so no
transfer completes on any port. We say that the ports are closed. A transfer on
the edge at which ``rst_n`` is first sampled low may still complete, and the
slice then forgets it.

The edges are exact. Number them so that edge 0 is the last edge at which
``rst_n`` is sampled low.

=================================  ==========  ==========
event                              slice       bank
=================================  ==========  ==========
internal reset high after edges    0 to 8      2 to 10
flops cleared at edges             1 to 9      3 to 11
sweep runs after edges             9 to 264    11 to 266
no transfer at edges               1 to 265    3 to 267
first edge that may transfer       266         268
=================================  ==========  ==========

So a single low sample is enough, and a request offered after edge 265 is
accepted at edge 266, with ``req_ready`` and ``mem_fill_ready`` high in that
cycle. A low sample during the stretch or the sweep starts the count again.
The bank runs two edges behind the top, because it captures the top's
registered reset in a port flop and registers it once more. No command can
reach a bank before its edge 268, since the first request is accepted at edge
266 and its command leaves T2 three cycles later.

The requester and the controller must be reset together with the slice, at the
same edge, because no transaction from before a reset is answered afterwards.
In particular the controller must not deliver a fill for a miss from before
the reset. While ``scan_en`` is
high the ports are closed too, and the slice must be reset after scan before
functional use.

Note that ``rst_n`` is sampled only at edges where ``scan_en`` is low, since
every flop takes its scan input while ``scan_en`` is high. The edge numbers
above count from the first such edge with ``rst_n`` low. In the cycle after
``scan_en`` falls, and before that edge, the ports show whatever the chains
left in the open registers. The requester and the controller must therefore
hold ``rst_n`` low for at least one edge after ``scan_en`` has fallen, and they
must ignore the ports until that edge.

Bank ports
----------

The bank is driven by the top alone. Every bank input is captured by a plain
flop without reset, and every bank output comes from a flop. The one
exception is ``cmd_set``, which the back-pointer macro also takes straight from
the port in a B0 slot reserved for the port. Because the input flops have no
reset, the top must keep every valid and credit toward a bank low while that
bank is in reset or sweep, which its own reset and sweep guarantee.

=========================  =========  =====  ================================================
port                       direction  width  meaning
=========================  =========  =====  ================================================
``clk``                    in         1      clock
``rst_n``                  in         1      the top's registered reset, captured and registered again
``scan_en``                in         1      scan shift
``scan_in``, ``scan_out``  in, out    5      chain ends
``cmd_valid``              in         1      a command, which always has a queue entry
``cmd_op``                 in         3      see below
``cmd_set``                in         6      C1
``cmd_owner``              in         5      {C2, tag way}
``cmd_id``                 in         8      request id for the response
``cmd_line``               in         42     line address, see Commands
``cmd_error``              in         1      the top found a tag parity error, the response carries ``rd_error``
``cmd_credit``             out        1      one command queue entry has been freed
``wr_valid``               in         1      a write data beat into the write data queue
``wr_data``                in         256    write data beat
``wr_credit``              out        1      one write data queue entry has been freed
``fill_valid``             in         1      a fill beat, never refused
``fill_buffer``            in         2      fill buffer index
``fill_data``              in         256    fill beat
``fill_last``              in         1      second beat
``rd_valid``               out        1      a data beat to the top
``rd_kind``                out        2      0 read data, 1 write acknowledgement, 2 writeback data
``rd_id``                  out        8      request id (0 for writeback data)
``rd_last``                out        1      last beat of this response or writeback
``rd_error``               out        1      ``cmd_error``, or a back-pointer parity error in this request's set
``rd_data``                out        256    data beat
``rd_credit_response``     in         1      one response beat of the top has been freed
``rd_credit_writeback``    in         1      one writeback beat of the top has been freed
``note_valid``             out        1      a note to the top
``note_kind``              out        2      0 miss, 1 installed, 2 evicted, 3 invalidated
``note_set``               out        6      C1 of the line
``note_owner``             out        5      {C2, tag way} of the line
``note_dirty``             out        1      writeback data follows on ``rd_``
``note_first``             out        1      installed by a ``replace``, already counted
``note_buffer``            out        2      fill buffer of a miss
``note_line``              out        42     line address of a miss
``note_credit``            in         1      one note queue entry of the top has been freed
=========================  =========  =====  ================================================

Credits start full after reset: 4 commands, 4 write data beats, 6 response
beats, 2 writeback beats and 4 notes. While the bank's port is closed, in
reset up to its first open edge and while ``scan_en`` is high, ``rd_valid``,
``note_valid``, ``cmd_credit`` and ``wr_credit`` are low.

A write's two data beats may reach the bank before, with or after its command.
The top sends them at acceptance, at least two cycles ahead of the command. A
bank that gets the second beat only in the command's own cycle holds the write
in its retry queue, and its acknowledgement leaves ``rd_`` later than the plan
of the LLC slice gives in section Bank pipeline. A command may run ahead of its
data only while the top holds the two write data credits for that data,
because the write data queue pairs a command with the slot that its data will
fill and has only two slots. A bank that received a third write command ahead
of its data with both slots taken would attach it to a slot in use.

Commands
~~~~~~~~

=====  ===================  ==============================================================
op     name                 action
=====  ===================  ==============================================================
0      read                 return the line of ``owner`` at ``set``, or allocate and fill it
1      write                write the next two write data beats to the line and set dirty, allocating on a miss
2      replace read         invalidate the line of ``owner``, then act as read with a first-line installed note
3      replace write        invalidate the line of ``owner``, then act as write with a first-line installed note
4      invalidate           invalidate the line of ``owner`` and answer with an invalidated note
5      invalidate discard   as invalidate, but drop a dirty line without writeback
6      config               ``line[7:0]`` data-way mask, ``line[9]`` parity injection request, ``line[8]`` its
                            back-pointer injection
=====  ===================  ==============================================================

For read, write and both replace commands ``cmd_line`` is the request's line.
For both invalidate commands it is the old sector's line in this bank, that is
the old tag with the line's C2, C1 and bank. A ``config`` command always
carries the current data-way mask. ``line[9]`` is high only when the command
comes from a parity injection request, and only then does the bank load its
pending back-pointer injection from ``line[8]``. So ``line[8]`` low cancels a
pending injection, and a ``config`` with ``line[9]`` low leaves it as it is.

The bank keeps the order of commands that meet. A command waits behind every
older waiting command of its set that has the same owner or the same line. A
waiting ``invalidate``, ``invalidate discard`` or ``replace`` whose invalidate
part has not run yet also holds back every later command of its tag set, that
is of the same ``cmd_set`` and the same C2 (``cmd_owner[4:3]``). A command to a
line with a pending fill waits until the fill is installed, or, for a fill that
an invalidation marked, until the fill has completed and returned its data.
Otherwise commands may pass one that waits. Responses of one line leave on
``rd_`` in command order.

Every invalidate and replace is answered by exactly one ``invalidated`` note,
whether or not a line was present, with ``note_dirty`` high when writeback data
follows. A line allocation sends ``evicted`` for a valid victim, then
``installed``, then, for a read, ``miss``. The writeback data of dirty
``evicted`` and ``invalidated`` notes leaves on ``rd_`` in the same order as
the notes. Only the order is kept, so while note credits are held back the
data can leave before its note.
