Camogli-MFS specification
=========================

Camogli-MFS is the shared motion-field store of a four-core 8K video
decoder. Each core writes 128-bit record pairs (two 64-bit motion records,
one per 16x16 block), reports the CTU rows that it has finished, and reads
record pairs of finished rows as collocated candidates for later frames.
The store holds 8,192 pairs (128 KB) in 32 single-port SRAMs and completes
up to four accesses a cycle, one in each bank. It is built in ASAP7 at a
clock period of 943 ps (1.06 GHz).

The top level ``mfs_top`` contains the spine logic, four copies of the
hardened partition ``mfs_bank`` (``u_bank0`` to ``u_bank3``) and the black
box ``temp_voltage_sensor`` (``u_sensor``). What is seen at the ports of
both levels, and the rules that a testbench checks, are given in
*Camogli-MFS interface*. This document describes how the design meets
them.

Operation
---------

A core sends a write with the slot, tile column and CTU row that the pair
belongs to. The spine checks the write against the ring rule of its slot,
sends it to the bank chosen by the low address bits, and the bank writes it
into one of its eight SRAMs. When the core has written a row it sends a
commit. The commit waits in the core's commit queue until the core's writes
of that row have been acknowledged by their banks, and then raises the
committed count of the slot and column. A read of that row passes the
stall check once the count is above the row, travels to its bank, and its
data comes back on the core's return channel. When a core has no more
use for a row it sends a release, which lets a writer reuse the ring row.

Four rules are applied in the spine:

* a read of row ``r`` waits until the committed count of its slot and column
  is above ``r``
* a write of row ``r`` waits until every reader of the slot has released
  row ``r`` minus the ring depth
* a commit counts only once the core's earlier writes of its row have
  reached the SRAMs, and only when the rows below it are committed
* a read leaves its channel only with its return space reserved

A stalled request holds only its own channel. The writes, reads and
messages of a core proceed independently, except that a commit waits for
the writes of its row. The exact conditions are in
*Camogli-MFS interface*, section Row progress.

Structure
---------

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - ``mfs_port``
     - spine
     - skid buffers of three writes and two reads, ``ready`` from a
       register, and the choice between the core's passing read and
       write for its request bus
   * - ``mfs_scoreboard``
     - spine
     - row table, stall checks, commit queues, outstanding write counts,
       configuration registers
   * - ``mfs_broadcast``
     - spine
     - request bus of each core with a valid for each bank, and the queue
       credits of each bank and core
   * - ``mfs_return``
     - spine
     - return reservation, holding entries of each bank and core, per-core
       round-robin over the banks, return output registers
   * - ``mfs_sideband``
     - spine
     - ``sb_`` registers and the registers that drive the sensor
   * - ``mfs_bank_queue``
     - bank
     - request queue of one core, ``QUEUE_DEPTH`` entries
   * - ``mfs_bank_arbiter``
     - bank
     - round-robin over the four queues, one access a cycle, empty-queue
       bypass, ``req_credit`` and ``wr_done``
   * - ``mfs_bank_return``
     - bank
     - read register, return buffer and bank output register, with core and
       tag carried beside the data
   * - ``mfs_sram``
     - bank
     - wrapper of ``fakeram_256x128``
   * - ``mfs_clock_gate``
     - both
     - wrapper of the ICG cell (``ICGx1_ASAP7_75t_R``)
   * - ``mfs_reset_sync``
     - both
     - two-stage reset synchronizer on ``DFFASRHQNx1_ASAP7_75t_R``; that
       of ``clk`` has a third stage for the ready outputs

Port
~~~~

The write channel of a core has a skid buffer of three entries and the read
channel one of two. Each ``ready`` output is a register that is high while
the buffer has a free entry, so a core can transfer once a cycle without a
combinational path from the stall check to the port. The scoreboard checks
every entry of each buffer in every cycle. A read is sent on its head
entry's check of the same cycle. A write is sent on its head entry's check
of the cycle before, which the port holds in a register for each entry, so
the send decision does not wait for the released-count lookup. An entry
that is written in a cycle has no held result in the next, so a write is
sent at the earliest in the second cycle after its transfer and holds its
entry for two cycles. The third write entry takes the write of the next
cycle meanwhile, so the write channel also takes one write a cycle. The
held result is one cycle old and still true when it is used, because a
released count only rises, except at a clear, which drops the waiting
writes of its slot, and ``depth`` and ``readers`` change only while no
request of their slot is in flight. When the heads of both channels pass
in one cycle, the port alternates between them and the loser waits for the
next cycle.

Each buffer holds its requests in entries under an in and an out pointer
(one-hot for the write entries), so the head is the entry under the out
pointer. An entry is written from the channel's inputs in every cycle in
which the buffer has room, since the entry under the in pointer then holds
no waiting request, so its load follows the ``ready`` register alone; a
send moves only the out pointer, and no load waits for the send decision.
Each entry holds its slot and column one-hot and its bank as a one-hot
select, set when the request is accepted; an entry's row table entry
select is the AND of a slot bit and a column bit, and the pointer selects
the head's result behind the check. Each write entry's select drives the
released-count lookup of all four readers in the scoreboard, so the write
entries' slot and column are held in four copies, one for each reader's
lookup. The 128-bit data of the writes stays in three data entries under
the same pointers. The out pointers have further copies, so that the
head's fields, which lie on the send decision's path, share theirs with no
wide load: the write data and the read check's result select each have
their own. Synthesis keeps every copy apart. Each write entry has a flag
that marks its write to be dropped, while the flags that mark a waiting
read as cleared follow the head and the second place.

The message channel has a single register, which the scoreboard empties in
the cycle after each transfer. Its ``ready`` register counts the free
entries of the commit queue, including the one that the registered message
may take, so the channel keeps its rate of one message a cycle without a
second entry. A message of another type that waits on a full queue sets
``ready`` for the next cycle, and the core holds its fields, so that
message then transfers and only a commit waits for room. The register
samples the channel in every cycle, and a
release in it is applied whether or not it transferred. A release that
waits while ``ready`` is low is thus applied as it waits, and once more in
the cycle after its transfer, which has no effect because a release only
raises a count and the core holds its fields. No release is applied while
the port's logic is in reset.

Scoreboard
~~~~~~~~~~

The row table holds, for each slot and tile column (32 entries), the 9-bit
committed count and a 9-bit released count for each core. Each slot has its
ring depth and reader mask. A clear message zeroes the counts of its slot
and changes neither register.

A commit enters the core's commit queue (four entries) with its slot,
column and row. Its writes are the core's writes of that slot, column and
row that were accepted in or before the cycle of its transfer, and it waits
for no write of another row that is still in the skid buffer. For each
core and bank the scoreboard counts the writes sent to the bank and not yet
acknowledged by ``wr_done``, and a commit waits, bank by bank, until the
writes counted ahead of its own are acknowledged. Because a bank serves
each core's requests in order, its writes are then in their SRAMs. A
commit therefore also waits for the writes of other rows that had left the
skid buffer when it arrived, and at a bank for the core's writes sent there
ahead of its own. Those writes never wait for a count or a release, so
they add only bounded latency.

Each entry of the commit queue completes on its own, in any order, when
its writes are acknowledged and the committed count equals its row. A
commit of a row below the committed count completes without effect. A
commit of a row above it waits in its entry, which lets a second core that
shares the tile column commit the rows below first, while the core's other
commits go on. A void commit (one whose slot was cleared while it waited)
leaves the queue without changing a count. A release never enters the
commit queue.

A clear of slot ``s`` acts in one cycle: the counts of ``s`` become zero,
queued commits of ``s`` on all cores are marked void, a commit or release of
``s`` in a message register is voided, writes of ``s`` waiting in a skid
buffer are marked to be dropped, and reads of ``s`` waiting in a skid
buffer are marked to pass their stall check. A dropped write leaves its
buffer at once without reaching a bank, and it counts as written for the
commits that include it. Without the last two steps a write could wait for
a release that does not come, and the commit of its row could not
complete.

Return path
~~~~~~~~~~~

The spine keeps ``RETURN_CREDITS`` holding entries for each bank and core.
A read passes only when its bank and core have a free entry, and the entry
is reserved in the cycle of the check. Since each read in a bank already
owns its place in the spine, the bank returns data without flow control and
has no return credit port. A core that holds ``c<k>_ret_ready`` low fills
only its entries. Its reads then wait in its read channel, while its writes
and messages and the traffic of the other cores go on.

The holding entries take each return straight from the bank's port, so
they are also the spine's input registers of the return path. Each core's
return arbiter takes one return a cycle, round-robin over the banks, into
its output register. The grant and a one-hot select of the entry are
registered a cycle ahead, so the 132-bit multiplexer is driven from
registers. The entry is freed when the return enters the output register.
The output register's payload loads whenever the output is empty or is
taken, whether or not a return is granted (with none, the select is clear
and the payload loads zero). That load is the enable of the payload's own
clock gate, so ``c<k>_ret_ready`` meets one gate and one clock-gate enable,
and neither the grant nor a load select on each of the 132 bits.

Bank
~~~~

Each bank registers its ports on entry and exit. The requests of core
``k`` enter queue ``k``. The arbiter serves one request a cycle,
round-robin over the non-empty queues starting after the core served last,
and a request that meets an empty queue can be served in the cycle after
it arrives. Serving a request raises its ``req_credit`` bit, and a write
also raises its ``wr_done`` bit once it is written. Write data and address
are shared by the eight SRAMs of the bank, and the SRAM is selected through
its chip enable.

Pipeline and latency
--------------------

The stages of a read that meets no other traffic are given below. Cycle 0
is the cycle of the transfer on ``c<k>_rd_``.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - place
   * - 0
     - request accepted into the skid buffer
     - port
   * - 1
     - stall check, return entry reserved, read or write chosen
     - spine, south end
   * - 2
     - broadcast register, queue credit taken
     - spine, south end
   * - 3
     - bank input register, arbitration with the empty-queue bypass, SRAM
       inputs
     - bank
   * - 4
     - SRAM read, read register
     - bank
   * - 5
     - return buffer, bank output register
     - bank
   * - 6
     - spine register on the bank's return port
     - spine
   * - 7
     - per-core arbitration, output register, return entry freed
     - spine, south end
   * - 8
     - ``c<k>_ret_valid`` high, transfer with ``c<k>_ret_ready`` high
     - port

The read latency is 8 cycles against the bound of 9. The spare cycle is kept
for a repeater stage on the request buses along the spine, should placed
timing need one, with the limit given under Commit path and bypass. A write
is checked in cycle 1 and chosen in cycle 2 on that check, so it follows
the same stages one cycle later and is written into its SRAM at the end of
cycle 4.

The SRAM inputs are set in cycle 3 from the bank input register through the
arbiter. With 28 ps setup uncertainty and the 50 ps setup of the SRAM, this
leaves 865 ps for the register, the arbiter and the wire to the eight
SRAMs. In cycle 4 the SRAM output is valid 218 ps after the clock, which
leaves 697 ps for the select of the eight outputs and the setup of the
read register. The SRAM Liberty has one set of figures for all corners, and
both margins are estimates.

Commit path and bypass
~~~~~~~~~~~~~~~~~~~~~~

The stall check of cycle 1 selects each entry's row-table entry with the
one-hot entry that it holds, and compares it with the row. The write
check forms ``released + depth > row`` as one carry-save step and a single
carry chain. A commit that completes in cycle ``n`` writes the row table at
the end of cycle ``n``, so a read waiting in its channel passes its check
in cycle ``n + 1``. Releases and clears reach the checks in the same way,
and a write waiting for a release passes its check in cycle ``n + 1`` and
is sent in cycle ``n + 2``.
Each entry of a commit queue keeps its committed count and its "equal",
"above" and "written" flags in registers, whose next values are formed for
each case, so that a clear or a completing commit only selects among them.

A commit with no outstanding writes that is accepted in cycle ``t`` enters
its commit queue in cycle ``t + 1`` and completes in cycle ``t + 2``. The
waiting read passes in cycle ``t + 3`` and returns in cycle ``t + 10``,
which is exactly the bound given in *Camogli-MFS interface*, section Timing
of the rules. This path has no spare cycle. A repeater stage on the spine
would keep the read latency within 9 but push this return to ``t + 11``,
so it can be added only together with a commit that completes one cycle
earlier.

Return reservation
~~~~~~~~~~~~~~~~~~

A return entry is reserved at the check in cycle 1 and freed in cycle 7, so
with no contention it is busy for 7 cycles. The workload reaches 3.2
accesses a cycle, 0.8 for each core, and half are reads. Each core reads
0.4 pairs a cycle. Consecutive pairs rotate over the four banks, and each
core reads 0.1 pairs a cycle from each bank. Over a loop of 7 cycles a core
therefore holds 0.7 entries of a bank on average. Two entries carry this
rate over a loop of up to 20 cycles. A read can wait 13 cycles in its
bank queue before the entries limit the average rate.

Two entries also carry a core that reads every cycle with no other traffic.
It reads each bank every fourth cycle and holds 7/4 = 1.75 entries of each
bank, while one entry would limit it to 4/7 = 0.57 reads a cycle. The
holding entries take 4 banks x 4 cores x 2 entries x 132 bits = 4,224
registers, the largest block of the spine. ``RETURN_CREDITS`` is therefore
kept at 2.

Queue credits
~~~~~~~~~~~~~

The spine holds ``QUEUE_DEPTH`` credits for each bank and core, takes one
when it loads a request into the broadcast register, and gets it back from
``req_credit``. A credit is reused at the earliest 5 cycles after it was
taken (bank input, service, ``req_credit``, the spine register that samples
it and the credit count), so a depth of 5 lets one core send to one idle
bank every cycle. The queues also absorb the wait when the four cores meet
at one bank. ``QUEUE_DEPTH`` was planned at 4, and 2 to 6 is accepted. Each
step adds 4 x 145 = 580 registers to a bank. The first synthesis gave 9,512
cells a bank at 4 and 11,732 at 6, both far below the 20,000 planned, so
the depth is 6, the value nearest to that size. The workload run gives 4.00
accesses per cycle at either depth.

Memories
--------

Each bank contains eight ``fakeram_256x128`` SRAMs (256 words of 128 bits,
2,048 pairs a bank), 32 in all. The SRAM is single port, with one read or
one write a cycle, and its figures are given below.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - size
     - 16.72 x 84 um
   * - pins
     - left edge, M4
   * - supply pins
     - ``VDD`` and ``VSS`` stripes across the macro on M4
   * - obstruction
     - M1 to M4 over the whole macro
   * - clock to output
     - 218 ps
   * - setup
     - 50 ps
   * - power (assumed)
     - 3 mW

A pair address ``addr[12:0]`` maps to a bank and its port as shown below.

.. list-table::
   :header-rows: 1

   * - pair address bits
     - meaning
     - bank port bits
   * - ``addr[1:0]``
     - bank
     - none
   * - ``addr[9:2]``
     - SRAM word
     - ``req<k>_addr[7:0]``
   * - ``addr[12:10]``
     - SRAM of the bank
     - ``req<k>_addr[10:8]``

Consecutive pairs of a CTU row fall in consecutive banks, which spreads
every core's stream evenly. SRAMs are reached only through ``mfs_sram``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``clk``
     - ``sensor_clk``
   * - ``func``
     - 0
     - 943 ps
     - 20 ns
   * - ``shift``
     - 1
     - 10 ns
     - 10 ns

``clk`` clocks the spine and the banks. ``sensor_clk`` clocks
``mfs_sideband`` and the sensor. The two clocks are asynchronous in both
modes, and no data passes between their domains, so only the resets need
synchronizers. Wide registers whose load is known early in the cycle (the
banks' queue entries, the return path's holding entries, and the return
output payload, whose load follows the ready input through one gate) are
clocked through ``mfs_clock_gate``, whose test enable is ``scan_en`` so
that the gated registers shift in ``shift``. The ports' skid buffer
entries and the broadcast write data load through an enable on the free
clock instead: their loads follow a register, and the enable keeps the
clock tree free of gates whose enable arrives late in the cycle (see RTL
freeze).

The inputs of the sensor are registered on the rising edge of
``sensor_clk`` and launched to the sensor from the falling edge. The sensor
needs 2 ns setup and 0.5 ns hold. The path has 8 ns in ``func`` and 3 ns
in ``shift``, and hold is met by half a period. Its outputs are valid 4 ns
after the rising edge and are registered on the next one, which leaves
16 ns in ``func`` and 6 ns in ``shift``.

Resets
------

Each domain has its own reset, and a reset of one domain alone leaves the
other running.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - goes on
   * - ``rst_n``
     - skid buffers, broadcast registers, queue credits, bank queues and
       registers, return entries and output registers, commit queues, write
       counts, row table, configuration registers
     - sideband and sensor
   * - ``sensor_rst_n``
     - sideband registers and the registers that drive the sensor
     - core traffic

ASAP7 scan flops have no asynchronous reset. All registers of the design
except the synchronizers therefore have a synchronous reset. Each
``mfs_reset_sync`` uses two ``DFFASRHQNx1_ASAP7_75t_R``, which are left off
the scan chains because the cell has no scan input; that of ``clk`` has a
third, the ready stage, fed from the synchronized reset. The synchronizer
output asserts with its reset input and releases two edges after it. The
ready stage asserts with it and releases one edge later, in the cycle in
which the ports' ``ready`` registers first rise.

The synchronizer output of ``clk`` is ANDed into each ``*_ready`` output and
each ``c<k>_ret_valid``, through an inverter for each core on the
synchronizer's ready stage, which drives these four inverters alone,
apart from the buffers that carry the reset to the spine's registers. That of ``sensor_clk`` is ANDed into the ``enable``
and ``channel`` inputs of the sensor. These signals therefore drop before the
next rising edge of ``clk`` after a reset that asserts at one, whether or
not the clock runs (a later assertion may reach a core one edge later), and
no transfer completes on a port whose logic is in reset. The path from ``rst_n``
through the synchronizer's reset pin and these gates to the outputs is
timed in one ``clk`` cycle from the pin, and that from ``sensor_rst_n`` to
the sensor inputs is bounded at 5 ns (*Camogli-MFS budgets*, section Top
level). Runs
``reset_core`` and ``reset_sensor`` assert that no transfer completes from
the asserting cycle on.

Each bank gets ``rst_n`` from a spine register and registers it again
inside the bank. The reset thus crosses the boundary like any other port.
The release timing seen at the ports is given in *Camogli-MFS interface*,
section Reset.

Scan
----

Every register except the two synchronizers is a scan flop on a chain.
Each bank has four chains, which give 16 chains at the top. The spine adds
seven chains on ``clk`` and one on ``sensor_clk``, for 24 top scan ports.

.. list-table::
   :header-rows: 1

   * - top ports
     - chain
     - clock
   * - ``scan_in[4b+i]``, ``scan_out[4b+i]``
     - chain ``i`` of ``u_bank<b>`` (``b`` and ``i`` from 0 to 3)
     - ``clk``
   * - ``scan_in[22:16]``, ``scan_out[22:16]``
     - spine chains 0 to 6
     - ``clk``
   * - ``scan_in[23]``, ``scan_out[23]``
     - sideband chain
     - ``sensor_clk``

Chains are balanced within each group at scan insertion. On the sideband
chain the falling-edge registers come first, which keeps each register one
shift stage. Each ``scan_out`` is ANDed with ``scan_en`` to stay low in
``func``.

Power
-----

The design has three supplies: ``VDD`` and ``VSS`` for the logic and SRAMs,
and ``VDD_SENSOR`` at 0.7 V for the sensor, which shares ``VSS``.

.. list-table::
   :header-rows: 1

   * - level
     - layers
     - connection
   * - bank
     - M1 and M2 rails, M5 and M6 straps
     - M6 straps are the bank's supply pins, M5 reaches the SRAMs' M4
       supply stripes
   * - top
     - M1 and M2 rails, M7 straps, M8 and M9 straps
     - M7 joins the banks' M6 straps, M8 and M9 are fed from the bumps
   * - sensor
     - separate M8 and M9 straps
     - from a dedicated ``VDD_SENSOR`` bump over the sensor

``VDD`` and ``VSS`` bumps are each placed on a 50 um grid, and the two grids
are staggered. For the IR-drop analysis each bump is modelled as the points
on the M9 and M8 straps under a 16 um pad.

The SRAMs draw an assumed 3 mW each, 24 mW a bank and 96 mW in all, and the
sensor 0.4 mW (about 0.6 mA at 0.7 V). The logic power comes from the
activity of the workload run.

The static IR-drop limit of 2% of 0.7 V (14 mV) applies to each rail. The
drop inside a bank adds to the drop of the top grid that feeds it, so the
limit is split: 0.5% (3.5 mV) inside a bank and 1.5% (10.5 mV) at the top.
The top gets the larger share because it carries the current of all banks
from the bumps. ``VDD_SENSOR`` exists only at the top and is held to the
top's 1.5%.

Sizes and margins
-----------------

The bank's area is set by its SRAMs. Eight SRAMs take
8 x 16.72 x 84 = 11,236 um\ :sup:`2`. The cell area is estimated from about
3,300 scan flops (input registers 580, queues 2,320 at ``QUEUE_DEPTH`` 4,
return stages about 400) at 0.36 um\ :sup:`2` each, about 1,200
um\ :sup:`2`, and about 16,700 other cells at an average of 0.09
um\ :sup:`2`, about 1,500 um\ :sup:`2`. At 53% utilization (cells, taps and
macros over the core area) the bank needs
(11,236 + 2,700) / 0.53 = about 26,300 um\ :sup:`2`. The outline that
follows from this, and the outline of the top, are given in
*Camogli-MFS floorplan*, and the measured cell counts in
*Camogli-MFS budgets*.

The spine's registers are counted the same way.

.. list-table::
   :header-rows: 1

   * - block
     - registers
   * - return holding entries
     - 4,224
   * - skid buffers (4 cores)
     - about 2,450
   * - row table and configuration
     - about 1,500
   * - broadcast registers
     - about 590
   * - bank return samplers
     - 540
   * - return output registers
     - 532
   * - commit queues and write counts
     - about 700
   * - total
     - about 10,550

With this many registers the spine will exceed its estimate of 16,000
cells. Its planned size is corrected from the first synthesis.

Verification
------------

The row-progress protocol is model-checked in Murphi before the
scoreboard's RTL is written. The message model covers commits, releases
and clears of two cores that share two tile columns, and checks data,
order and deadlock; returns are left to the testbench.
The stall-pipeline model follows the check, the bypass and the row table
cycle by cycle. Both are described, with what they leave out, in
*Camogli-MFS protocol models*, and ``make model`` runs them outside CI.

A reference model (package ``mfs_ref_pkg``) gives the expected return of
each read and the expected state of the row table. The self-checking
testbench ``mfs_tb`` drives all four cores, checks each return against the
reference model, and asserts the rules for the cores given in
*Camogli-MFS interface*, section Rules for the cores. It tests the banks
where they stand in the top. A run is selected with ``+test=NAME``, or
with a comma-separated list of names run one after another. The sign-off
command takes twelve runs at most, so ``return_order`` shares the run of
``return_hold``, ``messages`` and ``write_rate`` that of ``latency``, ``clear_stalled`` that of
``commit_order``, ``reset_sensor`` that of ``reset_core`` and
``ring_lookup`` that of ``stall_rules``. The clk domain
is reset before each further test of a run.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - a request from every core in every cycle, reads and writes in equal
       numbers, each core streaming from a random start and reading only
       committed rows, prints ``FIGURE accesses_per_cycle`` (at least 3.2)
       and gives the activity for power
   * - ``latency``
     - one read with nothing else in flight, prints
       ``FIGURE read_latency_cycles`` (at most 9), then a pair and its
       complement written through every SRAM of every bank and read back
       by another core
   * - ``stall_rules``
     - reads of uncommitted rows and writes into unreleased ring rows wait,
       and pass in the cycle after the count changes, also where the reader
       has released every other slot and column
   * - ``ring_lookup``
     - for every writer, reader, row table entry and skid entry of the
       writer's port, a write of the ring row that the reader holds at a
       released count of 0 waits, so the reader's read of the older row
       returns the older pair, and released counts of 1, 2, 4 and so on to
       256 each let a write from every skid entry pass within 40 cycles
   * - ``commit_order``
     - a commit right after a write to a busy bank, and another core's read
       of that pair, and, behind up to three waiting commits, a commit whose
       write queues at a busy bank behind reads of its own core and whose
       read returns while the core goes on writing to that bank
   * - ``return_hold``
     - one core holds ``ret_ready`` low while the others keep their rate,
       and its own writes and commits go on
   * - ``return_order``
     - for each core and each bank served last, two returns from every
       bank held behind ``ret_ready``, then taken one a cycle in
       round-robin order from the bank after the last served one, also
       across a stall of ``ret_ready``
   * - ``commit_clear``
     - a commit and a clear of one slot back to back
   * - ``shared_column``
     - two cores write and commit rows of one tile column out of order, and
       four commits of each core wait above committed counts 85 and 170
   * - ``clear_stalled``
     - a clear of a slot with a stalled write, a stalled read and a waiting
       commit
   * - ``messages``
     - configuration on core 0 and on cores 1 to 3, and messages of type 3
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, no transfer while it is low, an access
       in the first cycle after it ends, sideband unaffected, and pulses of
       ``rst_n`` shorter than a cycle at each stage of a read, after which
       no core sees a return
   * - ``reset_sensor``
     - ``sensor_rst_n`` alone in mid-traffic, sensor inputs low while it is
       low, a conversion started right after it ends, core traffic
       unaffected
   * - ``random``
     - every core, slot and column, ring depths from 1 to 255, random reader
       masks, offer rates and ``ret_ready`` holds, with every stall and
       every datum predicted by the reference model, and writers that wait
       on each other's releases in every fourth round
   * - ``commit_other_slot``
     - a commit whose core has a write of another slot waiting for a release
       that waits behind a read of the commit's row
   * - ``commit_out_of_order``
     - two writers of one column, a commit above the committed count, and
       the same core's commits of another column, which must complete
   * - ``release_full_queue``
     - a release offered behind commits, and a release applied while four
       waiting commits hold ``c0_msg_ready`` low
   * - ``write_rate``
     - 400 writes that pass their check, offered back to back, transfer in
       400 consecutive cycles: each core alone over the four banks, each
       core into each bank alone, and the four cores at once in four
       different banks (4.00 accesses a cycle); the pairs are then
       committed and read back. Each core also transfers 40 such writes in
       40 consecutive cycles while its read channel is full and waits, once
       for the commit of the row read and once for return space that its
       low ``ret_ready`` holds.

The sign-off command builds the testbench without Verilator's
``--assert``, so the concurrent assertions of the RTL (the ports' skid
buffers and write check, the scoreboard's commit queues, the bank queues
and the sideband's launch registers) are checked by ``make assertions``.
It builds the testbench with ``--assert``, runs every test of ``run_test``
alone at the package's ``QUEUE_DEPTH``, and fails on a failed build, a
bench error, a fired assertion or a log that does not end on the test's
summary and ``BENCH PASS``. The kit cells in the RTL are simulated from
models written from their Liberty functions, because the kit's own flop
model loses a reset pulse shorter than a cycle in a Verilator build.
``make assertions-negative`` runs the same on a copy of the RTL in which a
newly written port entry loads a passing write check, and passes only if
that copy fails on ``write_pass_still_holds``.

The project's own scripts cover a scan shift simulation through every
chain, a four-state simulation (Icarus) in which no control output is
unknown after reset, flat timing with both levels' netlists and
parasitics, and the targets that the sign-off command does not measure
(utilization, channel widths, SLVT share, pin sides, sensor keep-out and
routing layers). Skew at the port registers is measured by the sign-off
command's clock check. The top's static IR drop is also solved with each
bank's current fed along its M6 supply straps (``make ir-spread``): the
sign-off command's IR check feeds a hardened block's current in at the
centre of each of its supply pin shapes, which for the bank's full-width
straps is one column, and the project's figure stands in for its figure
at the banks' terminals (run record *Top sign-off*, section IR drop).

Sign-off is the ``signoff`` command with one configuration for ``mfs_bank``
and one for ``mfs_top``. It checks the testbench on RTL and netlists,
coverage and mutants, equivalence, clock-domain crossings, timing in both
modes at the slow and fast corners, layout, IR drop, DRC and LVS. The
findings of the design review and the runs that cover them are listed in
*Camogli-MFS design review*.

RTL freeze
----------

The RTL was frozen at commit ``ae7f8e7``. From then on, an RTL change needs
a reason from a report, a review or a failing test.

The change at ``4e31e41`` came from two reports. The bench's
``write_rate`` run showed a core's write channel taking two writes in
three cycles (400 writes in 599 cycles), since a write held one of two
entries for the two cycles of its check and send. The write channel now
has three entries (section Port), and the run reads 400 cycles. The
whole sign-off run on the top's layout top-final-v14 (run top-signoff-v14)
failed the crossings check on ``rst_n``, since the ready outputs' stage
took its D from the synchronizer's first stage, which then fed two flops.
That stage now follows the last stage (section Resets). The RTL stands at
``4e31e41``.

The change at ``e1a0f47`` and ``1d53ac7`` lets each queued commit
complete on its own, so that cores that keep every rule of
*Camogli-MFS interface*, section Rules for the cores, cannot stop the
store: a commit waits only for the writes of its own row, a release is
applied while it waits for ``ready``, a message other than a commit that
waits on a full commit queue gets ``ready`` in the next cycle, and a
dropped write leaves its buffer at once (sections Port and Scoreboard;
the interface changed in sections Messages and Rules for the cores). Each
core's ``c<k>_ret_valid`` takes the reset from the core's own inverter, as
its ready outputs do, so that the reset's path to these outputs meets its
one-cycle bound (section Resets).

The change at ``5bb6c0a`` came from the sign-off command's slack report on
the top's layout top-final-v12 (run top-signoff-v12): every one of its 141
failing endpoints lay behind the send decision, and the worst path spent
some 560 ps of the cycle in the write head's select, the released-count
lookup of the four readers and the write check. The scoreboard now checks
both entries of each skid buffer in every cycle. A write is sent on its
entry's result of the cycle before, held in a register, so it leaves its
channel one cycle later than before; a read selects its head's result
behind the check (sections Port, Pipeline and latency, and Commit path and
bypass; the interface changed in section Timing of the rules). At
``68e8047`` the scoreboard's loop over the commits that complete reads the
queues' flags as flat vectors, which Icarus Verilog elaborates for the
four-state run. The function is unchanged.

The change at ``f1c441b`` came from the same report: the four paths from
``rst_n`` to core 2's ready outputs missed their one-cycle bound by
13.7 ps, since synthesis had folded the inversion of the synchronizer's
last stage into the spine's logic and the ready inverters hung deep in the
buffer tree of a net with some 2,000 loads. The core clock's synchronizer
got a stage of its own that drives the four ready inverters alone
(section Resets).

The change at ``c52db8c``, ``8c747d1`` and ``56f1519`` came from the
sign-off command's slack report on the top's layout top-final-v6 (run
top-signoff-v6-timing, recorded in the run record *Third machine*,
section Top layout v6): its worst path spends some 330 ps of the cycle in
the send decision's fanout to the load enables of the write head's
registers, and most of its 621 failing endpoints end at those registers
or behind the same enables. Each skid buffer now holds its two requests
in two entries under pointers, written whenever the buffer has room, so
that a send moves only the pointers; the pointers have kept copies, and
the entries hold slot and column one-hot (section Port). The interface
and its cycle timing are unchanged. The run record *Top on the 53% bank,
and the port's skid buffers under pointers* gives the three steps and
their placements: on the same bank and floorplan, the flow's estimate
after placement went from -61.9 ps and -14.7 ns of total negative slack
(top-place-v7) to -46.4 ps and -3.9 ns (top-place-v8c). Sign-off's
design, bench, coverage and mutant checks pass on it at the top: lines
496 of 496, branches 179 of 179, mutants 30 of 30 and control mutants 20
of 20, 4.00 accesses per cycle, read latency 8 (run top-function-g).

The change at ``35837d5`` came from the sign-off command's slack report on
the top's layout top-final-v4 (run top-signoff-v4-timing, recorded in the
run record *Top closure after the RTL change*, section Sign-off timing on
top-final-v4), read endpoint by endpoint in a timing session on that run's
netlist, parasitics and constraints at SS. Of the 1,113 endpoints that
missed setup, 368 were return output payload bits behind
``c<k>_ret_ready`` (-90 ps), whose load reached the 132 registers of a
core through six buffers and a load select on each; and about 400 were
registers behind the send decision (the broadcast valid and address
registers, the ports' heads; -70 to -100 ps), whose worst path starts at
the write head's entry select, 36 loads a bit reached through four
buffers (168 ps). The return payload is now clocked through a clock gate
whose enable is that load, and the write head's select is held in one
copy for each reader's lookup (sections Port, Return path and Clocks and
modes). The interface and its cycle timing are unchanged. Sign-off's
lock, design, bench, coverage and mutant checks pass on it at the top:
lines 487 of 487, branches 174 of 174, mutants 30 of 30 and control
mutants 20 of 20, 4.00 accesses per cycle, read latency 8 (run
top-function-d).

The change at ``1d1f622`` came from the sign-off command's slack report on
the routed top (run top-signoff-c, recorded in the run record *Top
sign-off*, section Setup): of the 2,896 endpoints that missed setup at SS,
the worst families ended at the 128-bit write data loads behind the send
decision (the ports' heads and second entries, -115.1 ps, and the broadcast
write data, -106.8 ps), at the return output payload behind the ready
inputs (-116.6 ps), and at the output ``c2_wr_ready`` behind the reset's
fanout buffers (-77.2 ps). The write data now sits in two entries under a
pointer, written whenever the buffer has room; the second entries load
without the send decision; the broadcast write data follows the port's
valid head; the return payload loads whenever the output is free or taken;
and each core's ready outputs take the reset from an inverter of their own
(sections Port, Return path and Resets). The interface and its timing are
unchanged. Commit ``8bbcfab`` then kept the concurrent assertions out of
Icarus Verilog, which does not parse them, and changed no logic.
Sign-off's lock, design, bench, coverage and mutant checks pass on it at the top (scratch runs rtl_try and mutants_new). The one
control mutant that survives, as on the earlier RTL, inverts the return
output's load in the update of the round-robin pointer, which reorders
returns between banks. The bench's ``return_order`` run, added after
these runs, checks that order at the ports and fails on that mutant; with
it the top's mutant check catches 30 of 30 mutants and 20 of 20 control
mutants, and lines and branches are covered in full, 485 of 485 and 174 of
174 (run top-function-c at ``6931e55``). The return data may change while
``c<k>_ret_valid`` is low, which the interface leaves open.

The change at ``ae7f8e7`` came from the top's first clock trees (runs top-cts-e and
top-cts-f, recorded in the run record *Top clock tree*, section Clock-gate
enables): every path that missed by more than 100 ps ended at the enable
of a clock gate in the ports, the return outputs or the broadcast data.
The enable follows from the scoreboard's check of a port's head, the send
decision and the dequeue in one cycle, while the gate is clocked about
280 ps ahead of its registers. Those registers now load through an enable
on the free clock (see Clocks and modes). With that RTL (run top-cts-v2,
recorded in the same run record, section Enable registers), no clock-gate
enable is among the misses. The worst paths start at the return ready
inputs ``c<k>_ret_ready``, whose budget leaves 563 ps of the cycle for
cores 0 and 1 and 473 ps for cores 2 and 3, and at the send decision, and
end at the wide registers that these loads select: the return outputs,
the broadcast write data and the ports' heads. Their time goes into the
buffer trees that carry the load to up to 190 registers and into wire from
the load logic to registers spread along the spine, which placement,
sizing and the clock tree can shorten; closing them is layout work.
