Camogli-MFS design review
=========================

The plan of Camogli-MFS was reviewed twice before design work, from the
requirements and the plan alone. Each finding below is a concrete case
that breaks the plan, worked step by step. The first review gave R1 to R7
and the second S1 to S4. T1 to T6 are faults of the finished design, each
with a sequence that keeps every rule for the cores or a timing check that
cannot fail. The fixes are part of *Camogli-MFS interface* and
*Camogli-MFS specification*, and those of T4 and T5 of the constraints, the
floorplan and the sensor's Liberty. Testbench runs are named as selected
with ``+test=NAME``, and the Murphi models are described in *Camogli-MFS
protocol models*.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Core 0 writes the last pair of row 9 to a busy bank, commits row 9
       and writes to an idle bank. With one accepted-write count per core,
       the idle bank's ``wr_done`` makes the count reach the commit's
       snapshot while the first write is still queued. Another core then
       reads the old pair.
     - high
     - Writes are counted for each core and bank until acknowledged, and a
       commit waits at every bank for the writes counted ahead of its own.
     - run ``commit_order``, stall-pipeline model
   * - R2
     - Core 0 holds ``c0_ret_ready`` low. Its returns block every bank's
       single return path, the reads and writes queued behind them stop,
       and so do commits. With the ring rule this deadlocks, because core
       0's write waits for core 1's release while core 1's reads wait
       behind core 0's returns.
     - high
     - Return entries for each bank and core in the spine. The plan's bank
       return credits (``ret_credit``) were replaced by the fix of S3.
     - run ``return_hold``
   * - R3
     - One spine register per bank with one credit gives a return loop of
       three cycles, at most 1.33 reads a cycle in all, so a workload of
       half reads tops out near 2.5 accesses a cycle against 3.2.
     - high
     - Return entries sized to the loop by ``RETURN_CREDITS`` (2), and a
       return that wins arbitration at once skips its holding entry.
     - run ``workload`` (``FIGURE accesses_per_cycle``)
   * - R4
     - With a single port register and ``ready`` from a register, a channel
       accepts at most every other cycle. Taking ``ready`` from the stall
       check instead leaves about 445 ps for the row table, compare and
       select inside the 470 ps output budget.
     - medium
     - A skid buffer on each input channel, with ``ready`` from a
       register: two entries for reads, and three for writes, whose check
       result is held for a cycle.
     - runs ``workload`` and ``write_rate``, placed timing of the
       ``c<k>_*_ready`` outputs
   * - R5
     - Core 0 sends a commit of slot 2 that waits for a busy bank, then a
       clear of slot 2. The clear zeroes the counts and the late commit
       then marks a row of the new frame as committed, so a reader gets
       the old frame's data.
     - medium
     - A clear voids every queued commit of its slot, and a void commit
       leaves its queue without changing a count.
     - run ``commit_clear``, message model
   * - R6
     - ``rst_n`` falls in a cycle in which ``c2_rd_valid`` and the
       registered ``c2_rd_ready`` are high, so the core sees a transfer
       that is dropped. With ``sensor_clk`` stopped the sensor inputs never
       clear. ASAP7 scan flops have no asynchronous reset, and
       ``DFFASRHQNx1`` has no scan input.
     - medium
     - Only the synchronizers use ``DFFASRHQNx1``, off the chains. Every
       other register has a synchronous reset, and every ``*_ready``
       output, ``c<k>_ret_valid`` and sensor input is ANDed with its
       domain's synchronizer output.
     - runs ``reset_core`` and ``reset_sensor``
   * - R7
     - The locked cell counts (40,000 for the bank, 32,000 for the top) are
       twice the estimates, so the size check passes a bank of up to about
       60,000 cells that no longer fits its outline.
     - medium
     - None. The counts are estimates that synthesis settings alone move by
       half. The outline is held at RTL freeze instead.
     - ``scripts/check_floorplan.tcl`` (utilization) at RTL freeze, and the
       die-area goal added to the limits then
   * - S1
     - A core releases a row while one of its reads of that row is still
       queued in a bank. A writer passes the ring rule, overwrites the pair,
       and the queued read returns the new row.
     - high
     - A core releases a row only after every read of that row has
       returned, stated in *Camogli-MFS interface*, section Rules for the
       cores. The store does not check it.
     - driver assertion in every testbench run
   * - S2
     - Cores 0 and 1 write tiles of one column. Core 1 commits row 5 while
       core 0 has not committed row 4, and a single committed count per
       slot and column then shows row 4 as committed before it is written.
     - high
     - A commit of row ``r`` applies only when the committed count equals
       ``r``. Otherwise it waits in its core's commit queue, and the core's
       other commits go on.
     - run ``shared_column``, message model
   * - S3
     - With returns flow-controlled at the bank, a core that holds
       ``ret_ready`` low leaves its reads in the bank queues, its writes and
       commits wait behind them, and with the ring rule the store can hang.
     - high
     - Return space is reserved in the spine before a read is sent, so no
       read waits in a bank for return space. The bank has no
       ``ret_credit`` port.
     - run ``return_hold``
   * - S4
     - A clear zeroes the counts while a write of the slot waits for a
       release that will not come. The write never passes, and the commit
       that includes it never drains.
     - high
     - A clear drops the waiting writes of its slot, counting them as
       written, and frees its waiting reads from the stall check.
     - run ``clear_stalled``, message model
   * - T1
     - Slot 1 has depth 1 and reader core 3. Core 0 writes slot 1 row 1,
       which waits for core 3's release of row 0, and then commits slot 0
       row 0, whose write was sent earlier. The commit counts every earlier
       write of core 0, of any slot, so it waits for the write. Core 3's
       read of slot 0 row 0 waits for the commit, and its next read, of
       slot 1 row 0, waits behind it, so core 3 never sends the release.
     - high
     - A commit waits only for the writes of its own slot, column and row.
     - run ``commit_other_slot``
   * - T2
     - Slot 0 has depth 2 and reader core 2, and cores 0 and 1 write tiles
       of columns 0 and 1. Core 0 commits column 0 row 2 before core 1 has
       committed row 1, then commits column 1 rows 0 and 1, which wait
       behind it at the head of the queue. Core 1's commit of row 1 counts
       its write of column 1 row 2, which waits for core 2's release of
       column 1 row 0, and core 2 releases it only after a read that waits
       for core 0's commit of column 1 row 0.
     - high
     - Each queued commit completes on its own, so a commit of a row above
       the committed count waits alone, and a commit waits only for the
       writes of its own row.
     - run ``commit_out_of_order``
   * - T3
     - Core 0's write of slot 1 row 1 waits for core 0's own release of row
       0. Four commits of core 0 that wait for that write fill its commit
       queue, and ``c0_msg_ready`` is then low for every message type, so
       the release never transfers.
     - high
     - A release offered while ``c<k>_msg_ready`` is low is applied as it
       waits, any message other than a commit that waits on a full queue
       gets ``ready`` in the next cycle, and a core holds a message's fields
       while its valid waits. Only commits wait for room.
     - run ``release_full_queue``; message model breaks
       ``RELEASE_WAITS_FOR_ROOM``, ``RELEASE_HOLDS_CHANNEL`` and
       ``CLEAR_WAITS_FOR_ROOM``
   * - T4
     - ``rst_n`` falls and a core samples ``c2_wr_ready`` at the next edge
       of ``clk``. The path from ``rst_n`` through the synchronizer's
       asynchronous reset, the per-core inverter and the AND to each ready
       and ``c<k>_ret_valid`` output is bounded only at two periods
       (1,886 ps), which the timer does not even apply to them, since it
       leaves out the synchronizer's set and clear arcs. ``rst_n`` enters
       on the north edge, about 475 ps of repeated wire from the core
       ports. At SS the core can see ``ready``
       high at the edge at which the port takes the reset, and count a
       transfer that is dropped.
     - medium
     - A one-cycle bound in both modes on each path from ``rst_n`` to a
       ready or ``c<k>_ret_valid`` output (in ``func``
       943 - 470 - 28 = 445 ps for cores 2 and 3, and 535 ps for cores 0
       and 1), with the set and clear arcs enabled, ``rst_n``'s pin moved
       between the pins of cores 2 and 3, and each ``c<k>_ret_valid`` gated
       by its core's own reset inverter, as the ready outputs are.
     - sign-off's timing check on the new layout
   * - T5
     - The sensor's Liberty gives its ``value`` and ``valid`` arcs 4,000 ps
       from ``clk`` as both the earliest and the latest time, while its
       figures give only a latest time. ``mfs_sideband`` registers them on
       the edge that launches the next outputs, so the hold check there has
       at least 3.5 ns of slack and cannot fail.
     - medium
     - The sensor's Liberty arcs get an earliest delay of 0 and keep
       4,000 ps as the latest.
     - sign-off's timing check on the new layout
   * - T6
     - With the mend of T1 to T3, two cores that each have a write (or a
       read) waiting for a release of one column, while their next row of
       the other column is held behind it, still stop the store, and so
       does a release held on a low ``ready`` when a clear of its slot is
       handled, which then lands in the new frame.
     - medium
     - None in the design, since each request channel is in order. The
       interface states both as rules for the cores.
     - message model limit runs ``WRITES_KEEP_ORDER``,
       ``READS_KEEP_ORDER`` and ``CLEAR_MEETS_HELD_MESSAGE``

In the first review these parts of the plan were also recomputed and found
sound: the bank area at 53% utilization, pin counts on the spine edge, the
corridor and the south edge, vertical tracks in the spine, the east pair
against the notch, the SRAM stages within the cycle, the sensor timing with
falling-edge launch in both modes, the IR-drop split, the layers, and the
periods, modes, uncertainty and port budgets of the limits.
