Camogli-MFS protocol models
===========================

The row-progress rules of the store are checked with two Murphi models,
run by the explicit-state model checker rumur. The message model
(``model/mfs_messages.m``) holds the cores, the spine's scoreboard and the
banks as independent processes, so every order of events is explored. The
stall-pipeline model (``model/mfs_stall_pipeline.m``) steps the spine one
clock cycle per rule firing, with the tables that the stall check and the
commit logic read and write. Both follow *Camogli-MFS interface*, and where
a model had to go beyond it, this document says what was assumed.

Running the models
------------------

``make model`` generates each verifier with ``rumur --threads 2
--deadlock-detection stuck``, compiles it with ``cc -O2 -mcx16 -std=c11``
and runs it under ``build/model/`` with a limit of 300 s. It fails when a
model reports any error, when a cover property is never reached, or when a
run times out. It then builds each break and each limit run listed below,
which sets one constant of a model to true, and fails unless that run stops
with the expected failure. The target is not part of CI.

.. list-table:: Model runs
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
   * - ``mfs_messages``
     - 6,255,332
     - 38,369,581
     - 227 s
   * - ``mfs_stall_pipeline``
     - 303,427
     - 10,923,372
     - 255 s

The figures are from ``make model`` at commit ``4a572bc`` with rumur
2025.02.02, one verifier of two threads at a time, on a machine that ran
other work. The whole target, with the seventeen expected failures and the
C compilations, took 18 min. The pipeline model explores its states in
about 75 s and spends the rest on its liveness proof, which leaves it 45 s
inside the limit. The figures of each expected failure are given with it
below. They vary from run to run, since the threads race to the first
error.

Message model
-------------

Two cores share one frame slot with two tile columns and three rows in
each. Core 0 writes rows 0 and 2 of column 0 and rows 0 and 1 of column 1.
Core 1 writes row 1 of column 0 and row 2 of column 1. Each row is one
pair, written to the bank of its column. Both cores are in the reader mask.
The start state chooses a ring depth of 1 or 2 and whether core 0 may send
one clear, so one run covers all four cases.

This is the smallest size at which the requests of the protocol collide.
Two writers share each column, so a commit can wait for a lower row of the
other core. A write of one column can wait for a release while the same
core commits the other column. A depth of 2 lets core 0 write row 2 of a
column before row 1 is committed. Two commit-queue entries are the fewest
at which one commit can complete past another, and at which a queue fills
with commits that wait for a release of its own core. The two columns
stand for any two entries of the row table, so one slot with two columns
keeps the cases in which two slots meet, except that the two share one
depth and reader mask. Each of the three old behaviours under Breaks stops
this model for good.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
     - size in the design
   * - cores, banks
     - 2, 2 (one for each column)
     - 4, 4
   * - slots, columns, rows
     - 1, 2, 3
     - 4, 8, 256
   * - write and read channel of a core
     - one of each for each column, 1 entry
     - one of each, 3 write entries and 2 read entries
   * - message channel of a core
     - the message that the core holds while ready is low
     - register, and the message that the core holds
   * - bank queue of one core (``QUEUE_DEPTH``)
     - 1, reads only
     - 6
   * - commit queue of one core
     - 2
     - 4
   * - return entries
     - none, a read returns as its bank serves it
     - 2 for each core and bank

Each core sends the commit of a row after its write, the commits of one
column in row order, and commits row ``r`` before it writes row
``r + depth``. It reads the rows that the other core writes, in row order
within a column, and releases a row after its read has returned. It
releases a row that it wrote once it has sent the row's commit. Everything
else is free: the order between the columns, between writing, committing,
reading and releasing, and whether a commit is offered while ``ready`` is
low, in which case the core holds it.

A commit covers the core's write of its own row. It completes when that
write is in its SRAM and ``committed`` equals its row, and then sets
``committed`` to the row plus 1. A commit of a row below ``committed``
completes without effect. Each queued commit completes on its own, in any
order. ``ready`` is low while the commit queue is full, and a commit or a
clear offered then waits in the channel. A write reaches its SRAM in the
step in which it passes its stall check. A read waits until its row is
committed, enters the bank queue of its core and column, and returns when
the bank serves it. A clear zeroes every count, voids the queued commits,
drops the waiting writes and releases the waiting reads. A message that
the receiving state does not expect fails an assertion: a commit with no
room in the queue, a release of an uncommitted row by a core that read it,
a clear on core 1, or a return out of row order.

The clean run leaves out three things of the design, each put back by one
constant under Limits. A core has one write and one read channel for each
column, where the design has one of each, kept in order. A release is
applied at once, whatever ``ready`` is, where the design holds it in the
channel until ``ready`` rises and applies it as it waits. Core 0 sends its
clear only while its ``ready`` is high and no core holds a message.

Stall-pipeline model
--------------------

Core 0 writes rows 0 to 3, one pair in each of two banks, and commits each
row. It is in the reader mask and releases each of its rows once it has
sent the row's commit. Core 1 reads each row from bank ``r mod 2`` and
releases it after the return. Each rule firing is one cycle, and its
parameters choose whether core 0 offers a write, a message or a clear,
whether core 1 offers a transfer, and which bank, if any, is taken by other
traffic in that cycle. Core 0 sends a commit first while its ``ready`` is
high and a release first while it is low. The ring depth and the clear are
chosen as in the message model.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - port buffers
     - 3 entries on the write channel and 2 on the read channel, ``ready``
       from the count at the start of the cycle, and a registered write
       check for each write entry
   * - message channel
     - message register emptied in every cycle, ``ready`` register, and a
       register that samples a release waiting on a low ``ready``
   * - row table
     - ``committed`` and a ``released`` count for each core
   * - commit tracking
     - for each queued commit, a count of writes for each bank and the
       number of its row's writes still in the skid buffer
   * - commit queue
     - 2 entries, and the commit register
   * - bank queues, return entries
     - 4 for each core and bank, 2 for each bank
   * - rows, depth
     - 4, 1 or 2

In every cycle the model checks the read at the head of its channel and
every entry of the write skid buffer against the row table, completes the
queued commits that can complete, serves one queued request in each free
bank, moves the acknowledge and return registers on, moves each broadcast
register into its bank queue and issues the requests that may go. A
completed commit is held for one cycle in the commit register, which
writes the row table in the next cycle. The compare and the commit logic
take ``committed`` from that register by bypass while it is valid. The
model then applies a release sampled in the cycle before, handles each
message register, applies a clear, and takes the transfers on the ports.

A read goes on its check of the same cycle. A write goes on the check of
its entry in the cycle before, which is registered with the entry and is
false in the cycle after the entry's transfer. A write is therefore sent
at the earliest in the second cycle after its transfer, and a write that
waits for a release is sent in the second cycle after the release is
applied. Each write holds its entry for two cycles, and ``ready`` is high
in a cycle only when the buffer has a free entry at its start, so the write
channel needs three entries to take one write a cycle. The model asserts
that write ``ready`` is low only while the head of the buffer is past its
earliest send. A core whose writes pass their checks and find queue
credits therefore transfers one write in every cycle in which it offers
one.

A commit takes, when it is handled, the number of the core's writes in
flight to each bank and the number of its own row's writes still in the
skid buffer. When one of those writes leaves the buffer, the commit's count
for its bank is set to the core's writes then in flight to that bank, so
that the commit also waits for the writes sent ahead of it there. Every
acknowledge of a bank counts that bank down in each queued commit. The
commit thus waits for more than its own writes, as the interface allows,
and none of the extra writes waits for a count.

``ready`` for the next cycle is high when the queue, as it stands at the
end of the cycle, and a commit accepted in the cycle leave a free entry. A
release offered on a low ``ready`` is sampled at the end of the cycle and
applied in the next, and is applied again from the message register after
it transfers.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - form
     - models
   * - data: a read returns the row it named, unless the slot was cleared
       while the read waited in its channel
     - assertion at the return
     - both
   * - ownership: writes of two rows to one location are never in flight
       together
     - invariant
     - pipeline model
   * - order: a commit completes only once its row is written, and every row
       below ``committed`` is written
     - assertion and invariant
     - both
   * - a commit enters its queue only when the queue has room
     - assertion
     - both
   * - a clear leaves every count of the slot at zero
     - invariant
     - both
   * - every row is committed and released once the programs finish
     - invariant
     - both
   * - no state without a next step, except the finished one
     - rumur deadlock check (stuck)
     - message model
   * - from every state, a state with all work drained is reachable
     - rumur liveness
     - both
   * - a write is sent only while its check still passes in the cycle of
       the send
     - assertion at the issue
     - pipeline model
   * - every stall check gives the result that the counts of the
       specification give in that cycle
     - assertion at the compare
     - pipeline model
   * - write ``ready`` is low only while the head of the write buffer is
       past its earliest send
     - assertion at the end of the cycle
     - pipeline model

In the message model every rule moves a request or message one step on, so
there is no cycle in the state graph. With no deadlock and no cycle, every
path ends with all work drained, which means that every request and
message completes without a fairness assumption. The pipeline model runs a
clock, so it relies on the liveness property alone.

The last property of the pipeline model compares against counts that change
at the end of the cycle in which a commit completes or a message is handled,
as *Camogli-MFS interface*, section Timing of the rules, requires. It covers
both the timing rule (a commit that completes in cycle ``n`` lets a waiting
read of its row pass in cycle ``n + 1``) and the rule that no request passes
a check that the counts say it must fail. A write is sent on a result that
is one cycle old. The assertion at the issue shows that the check still
passes in the cycle of the send, as it must, because the released counts
only rise, except at a clear, which drops the waiting writes of its slot.

Cover properties show that each case is reached. In the message model a
commit completes while another of its core waits, a core holds a commit on
a low ``ready``, a release falls due while its core's ``ready`` is low, a
commit waits for a row below it, a write waits for a release, and a clear
voids a queued commit and releases a waiting read. In the pipeline model a
read waits for a commit and passes in the cycle after it completes, a write
waits for a release and is sent in the second cycle after it is applied,
the write buffer fills behind a waiting write, a commit waits for its row's
write in the skid buffer, a waiting release is applied while ``ready`` is
low, and a clear meets a queued commit.

Decisions
---------

The interface left these points to the modeller.

* A clear is an abort of the frame. Once core 0 has sent it, no core sends
  more traffic of the slot, and returns and queued work drain. No new frame
  starts in the slot.
* A message accepted in the cycle of the clear's transfer is handled before
  the clear, so the clear voids its effect.
* A clear and the table write of a commit that completed in the previous
  cycle meet in the same cycle. The clear wins and the table write is
  dropped.
* A commit of a row below ``committed`` completes without waiting for its
  writes. No run reaches this case, because each row has one writer.
* A core reads the rows of a column in row order. A reader that reads row
  ``r + depth`` before it releases row ``r`` stops any ring, and the
  interface does not state this as a rule for the cores.

Breaks
------

Each break sets one constant of a model to true. The clean models pass, and
every break fails as listed, which also shows that the checks can fail. The
first three, ``TWO_WRITE_ENTRIES`` and the last two put back an old
behaviour of the scoreboard or the port. The last two are why a message
other than a commit that waits on a full queue gets ``ready`` in the next
cycle. The states and times are those of the run that gives the figures
above.

.. list-table::
   :header-rows: 1

   * - break
     - what the checker found
     - states, time
     - testbench run
   * - ``SNAPSHOT_EVERY_WRITE``
     - A commit takes in every write of its core that is not yet written.
       At depth 1, core 0's commit of column 0 row 0 takes in its waiting
       write of column 1 row 1, which waits for core 0's own release of
       column 1 row 0. That release is queued in core 0 behind its commit
       of column 1 row 1, held on a low ``ready``, and the queue stays full
       (deadlock).
     - 6,415,333, 93 s
     - ``commit_other_slot``
   * - ``OLDEST_COMMIT_ONLY``
     - Only the oldest entry of a queue can complete. At depth 1, core 0's
       commit of column 1 row 1 waits for its write, which waits for core
       0's release of column 1 row 0. Its commit of column 0 row 0 is
       written but waits behind it, so the queue stays full and core 0's
       next commit holds the channel ahead of that release (deadlock).
     - 3,669,439, 49 s
     - ``commit_out_of_order``
   * - ``RELEASE_WAITS_FOR_ROOM``
     - A release waits in the channel like a commit and is not applied. At
       depth 1, both cores hold their release of column 0 row 0 on a low
       ``ready``, and each queue is full with commits that wait, through
       their own writes or through lower rows, for those releases or for
       releases that the cores can send only after them (deadlock).
     - 6,875,756, 95 s
     - ``release_full_queue``
   * - ``RELEASE_EARLY``
     - Core 1 releases column 0 row 0 once its read has left the channel.
       At depth 1, its own write of row 1 then passes and reaches the SRAM
       before the read (data).
     - 96,466, 1 s
     - ``stall_rules``
   * - ``NO_COMMIT_BYPASS``
     - The compare reads only the row table. A read of the row whose commit
       completed in cycle ``n`` still fails its check in cycle ``n + 1``.
     - 30,092, 4 s
     - ``stall_rules``
   * - ``CLEAR_KEEPS_COMMIT_WRITE``
     - A commit completes in cycle ``n`` and the clear is handled in
       ``n + 1``. The table write from the commit register lands after the
       clear and leaves ``committed`` at 1.
     - 40,903, 7 s
     - ``commit_clear``
   * - ``CLEAR_SPARES_MESSAGE_REGISTER``
     - A message in a register when the clear is handled is applied after
       it. Core 1's release, accepted in the cycle of the clear's transfer,
       leaves ``released`` above zero after the clear.
     - 102,912, 21 s
     - ``commit_clear``
   * - ``SHARED_WRITE_COUNT``
     - A commit keeps one count for all banks. The acknowledges of core 0's
       later writes to one bank count it down while its own pair in the
       other bank is still queued, and the row counts as committed before
       it is written (order).
     - 39,555, 5 s
     - ``commit_order``
   * - ``SNAPSHOT_MISSES_BUFFER``
     - A commit takes only the writes in flight. At depth 1, the pairs of
       row 1 wait in the skid buffer for the releases of row 0 when the
       commit of row 1 is handled, and the commit completes without them
       (order).
     - 30,434, 4 s
     - ``commit_order``
   * - ``READY_FROM_QUEUE_ONLY``
     - ``ready`` counts only the queue. Commits of rows 0, 1 and 2
       transfer in three consecutive cycles, and the third reaches a full
       queue of two entries.
     - 28,344, 3 s
     - none
   * - ``NEW_WRITE_PASSES``
     - A write entry has a passing result in the cycle after its transfer.
       At depth 1, core 0's write of row 1 transfers in the cycle of its
       commit of row 0 and is sent in the next cycle, before any core has
       released row 0.
     - 199, below 1 s
     - none
   * - ``TWO_WRITE_ENTRIES``
     - The write buffer has two entries. Core 0's two writes of row 0
       transfer in consecutive cycles, and ``ready`` is low in the next
       cycle, in which the first of them is due to be sent. The channel
       takes two writes in three cycles.
     - 14, below 1 s
     - ``write_rate``
   * - ``RELEASE_HOLDS_CHANNEL``
     - A release on a low ``ready`` is applied as it waits, but holds the
       channel until the queue has room. At depth 1, both queues are full.
       Core 0 holds its applied release of column 0 row 0, and its release
       of column 1 row 0 is due behind it. Core 0's commit of column 1 row
       1 waits for its write, which waits for that second release. Core 1
       holds its release of column 1 row 0, with its release of column 0
       row 0 due behind it, and its commit of column 0 row 1 waits in the
       same way. The other two commits wait for those rows (deadlock).
     - 11,741,618, 166 s
     - none
   * - ``CLEAR_WAITS_FOR_ROOM``
     - A clear on a low ``ready`` waits for room in the queue. Core 0's
       queue is full with commits that wait for rows and releases not yet sent, the
       clear waits for room, and no core sends more of the slot
       (deadlock).
     - 466,623, 4 s
     - none

Limits
------

Each constant below puts back what the clean run of the message model
leaves out. With it, the cores stop the store in a way that only the rules
for the cores exclude. Each run is part
of ``make model`` and must fail as listed.

.. list-table::
   :header-rows: 1

   * - constant
     - what the checker found
     - states, time
   * - ``WRITES_KEEP_ORDER``
     - A core's writes of both columns share one channel in order. At
       depth 1, core 0's write of column 0 row 2 waits for the releases of
       row 1, which core 1 has not written, because its write of column 1
       row 2 is ahead of it and waits for the releases of column 1 row 1.
       Core 0 has not written that row, because its writes of column 1 are
       behind its waiting write (deadlock). No read or commit takes part.
     - 504,752, 6 s
   * - ``READS_KEEP_ORDER``
     - A core's reads of both columns share one channel in order. At
       depth 1, core 0's read of column 1 row 2 waits for that row, which
       waits through its lower rows for core 1's release of column 1 row
       0. Core 1's read of that row is behind its read of column 0 row 2,
       whose write waits for core 0's release of column 0 row 1, and core
       0's read of that row is behind its first read (deadlock).
     - 2,705,405, 35 s
   * - ``CLEAR_MEETS_HELD_MESSAGE``
     - Core 0 may send its clear while another core holds a message. Core 1
       holds a release of column 0 row 0 on a low ``ready`` when the clear
       is handled. The clear voids core 1's queued commits, ``ready``
       rises, and the release sets ``released`` to 1 after the clear.
     - 549,009, 5 s

The first two need nothing that the design lacks, only two cores that
write and read two entries of the row table. A write or a read that waits
holds every request behind it in its channel, so only the rule on waiting
requests in *Camogli-MFS interface*, section Rules for the cores, excludes
them. The clean run shows that the row-progress rules themselves cannot
stop the store once each column has its own channels. The last case is why
the same section asks that every core's messages of a slot have transferred
before core 0 sends a clear of it.

What the models leave out
-------------------------

* Four cores, more than one slot, configuration messages other than the
  clear, and changes of ``depth`` or ``readers`` in mid-traffic. The two
  columns of the message model share one depth and reader mask.
* A new frame in a slot after a clear. A write of the old frame that was
  sent to a bank before the clear can still reach its SRAM after a write of
  the new frame to the same location by another core, and no model checks
  this case.
* Two cores that commit the same row, and more than one pair in a row of
  the message model.
* In the message model, the bank queues of writes, the return entries, a
  held ``ret_ready``, the further entries of each channel, the
  turn-taking of a core's channels, and all timing. A commit queue of 2
  entries is too small for a core to fill it with commits that wait for its
  own releases and hold one more commit, so that case is not explored.
* In the pipeline model, a second writer or reader, a core that both
  writes and reads (its channels take turns on its request bus), a held
  ``ret_ready``, the credit loops' own delay (a queue credit returns in the
  cycle of the access), the exact bank latency, and commit queues of the
  design's four entries.
* Reset, which neither model contains.
