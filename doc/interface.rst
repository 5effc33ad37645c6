Camogli-MFS interface
=====================

Camogli-MFS stores the motion records of a four-core video decoder. A core
writes 128-bit record pairs, reports the CTU rows that it has finished, and
reads pairs of rows that any core has finished. This document gives what is
seen at the ports of ``mfs_top`` and of the bank partition ``mfs_bank``, and
the rules that a testbench checks. All ports are synchronous to ``clk``
unless the tables say otherwise, and every valid/ready channel transfers in
a cycle in which both ``valid`` and ``ready`` are high.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``clk``
     - in
     - core clock, 943 ps in mode ``func``, 10 ns in mode ``shift``
   * - ``rst_n``
     - in
     - reset of the ``clk`` domain, active low, asynchronous assertion
   * - ``sensor_clk``
     - in
     - sideband and sensor clock, 20 ns in ``func``, 10 ns in ``shift``,
       asynchronous to ``clk``
   * - ``sensor_rst_n``
     - in
     - reset of the ``sensor_clk`` domain, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in[23:0]``
     - in
     - scan chain inputs
   * - ``scan_out[23:0]``
     - out
     - scan chain outputs, low in functional operation

Each reset is released inside the design through a two-stage synchronizer
of its own domain. ``clk`` may stop between any two cycles, and the store
holds its state while it is stopped.

Core ports
----------

Each core ``k`` (0 to 3) has the four channels below, named
``c<k>_<channel>_<field>``. Fields other than ``valid`` and ``ready`` are
sampled only in the transfer cycle, except those of the message channel,
which are sampled in every cycle in which ``c<k>_msg_valid`` is high
(section Messages).

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - bits
     - function
   * - ``c<k>_wr_valid``
     - in
     - 1
     - write request
   * - ``c<k>_wr_ready``
     - out
     - 1
     - write accepted
   * - ``c<k>_wr_addr``
     - in
     - 13
     - pair address
   * - ``c<k>_wr_data``
     - in
     - 128
     - record pair
   * - ``c<k>_wr_slot``
     - in
     - 2
     - frame slot of the row written
   * - ``c<k>_wr_column``
     - in
     - 3
     - tile column of the row written
   * - ``c<k>_wr_row``
     - in
     - 8
     - CTU row written
   * - ``c<k>_rd_valid``
     - in
     - 1
     - read request
   * - ``c<k>_rd_ready``
     - out
     - 1
     - read accepted
   * - ``c<k>_rd_addr``
     - in
     - 13
     - pair address
   * - ``c<k>_rd_tag``
     - in
     - 4
     - returned with the data
   * - ``c<k>_rd_slot``
     - in
     - 2
     - frame slot of the row read
   * - ``c<k>_rd_column``
     - in
     - 3
     - tile column of the row read
   * - ``c<k>_rd_row``
     - in
     - 8
     - CTU row read
   * - ``c<k>_ret_valid``
     - out
     - 1
     - read data available
   * - ``c<k>_ret_ready``
     - in
     - 1
     - core takes the data
   * - ``c<k>_ret_data``
     - out
     - 128
     - record pair read
   * - ``c<k>_ret_tag``
     - out
     - 4
     - tag of the read
   * - ``c<k>_msg_valid``
     - in
     - 1
     - message
   * - ``c<k>_msg_ready``
     - out
     - 1
     - message accepted
   * - ``c<k>_msg_type``
     - in
     - 2
     - 0 commit, 1 release, 2 configuration, 3 no operation
   * - ``c<k>_msg_slot``
     - in
     - 2
     - frame slot
   * - ``c<k>_msg_column``
     - in
     - 3
     - tile column, or the register of a configuration message
   * - ``c<k>_msg_row``
     - in
     - 8
     - CTU row, or the value of a configuration message

Every ``*_ready`` output comes from a register and is forced low while
``rst_n`` is low. Every ``c<k>_ret_valid`` is forced low in the same way, so
no channel transfers in a cycle in which ``rst_n`` is low. A channel never
takes back ``ready`` or ``valid`` that it has raised, except through reset.
The store accepts a new transfer on a channel in every cycle while it has
room, so a core that holds ``valid`` high can transfer once a cycle.

Sideband ports
--------------

The sideband connects the power manager to the temperature and voltage
sensor. Its ports are timed on ``sensor_clk`` and are not related to
``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - bits
     - function
   * - ``sb_enable``
     - in
     - 1
     - sensor conversion enable
   * - ``sb_channel``
     - in
     - 1
     - 0 temperature, 1 supply voltage
   * - ``sb_value``
     - out
     - 10
     - last conversion result
   * - ``sb_valid``
     - out
     - 1
     - high for one ``sensor_clk`` cycle for each new result

``sb_enable`` and ``sb_channel`` are registered on the rising edge of
``sensor_clk`` and passed to the sensor from registers on the falling edge,
so that they reach the sensor half a period later. The sensor's ``value``
and ``valid`` are registered on the rising edge and drive ``sb_value`` and
``sb_valid`` directly. From a change of ``sb_enable`` to the change at the
sensor's ``enable`` pin is 1.5 periods, and from the sensor's ``valid`` to
``sb_valid`` is one period. The sensor's inputs are forced low while
``sensor_rst_n`` is low.

The sensor ``temp_voltage_sensor`` (instance ``u_sensor``) has these pins.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - timing
   * - ``clk``
     - in
     - ``sensor_clk``
   * - ``enable``
     - in
     - 2 ns setup and 0.5 ns hold to the rising edge
   * - ``channel``
     - in
     - 2 ns setup and 0.5 ns hold to the rising edge
   * - ``value[9:0]``
     - out
     - valid 4 ns after the rising edge
   * - ``valid``
     - out
     - valid 4 ns after the rising edge
   * - ``VDD_SENSOR``
     - supply
     - 0.7 V from its own bump
   * - ``VSS``
     - ground
     - shared with the core

While ``enable`` is high the sensor converts the selected channel and
raises ``valid`` for one cycle with each result. Its behavioural model
raises ``valid`` after every fourth consecutive rising edge at which
``enable`` is high, with ``value`` 400 for temperature and 700 for the
supply voltage.

Address map
-----------

A pair address ``addr[12:0]`` selects bank ``addr[1:0]``, word
``addr[9:2]`` of an SRAM, and SRAM ``addr[12:10]`` of the bank. The store
holds 8,192 pairs (128 KB). Consecutive pair addresses fall in consecutive
banks.

Row progress
------------

The store tracks, for each frame slot ``s`` (0 to 3) and tile column ``c``
(0 to 7), how far the rows of that slot and column have been written and
read. It holds these counts, all zero after reset.

.. list-table::
   :header-rows: 1

   * - count
     - bits
     - meaning
   * - ``committed[s][c]``
     - 9
     - rows 0 to ``committed - 1`` are committed
   * - ``released[s][c][k]``
     - 9
     - reader core ``k`` has released rows 0 to ``released - 1``

Each slot also has two configuration registers, written by configuration
messages on core 0.

.. list-table::
   :header-rows: 1

   * - register
     - ``msg_column``
     - bits
     - reset
     - function
   * - ``depth[s]``
     - 0
     - 8
     - 0
     - ring depth in CTU rows, from ``msg_row[7:0]``
   * - ``readers[s]``
     - 1
     - 4
     - 0
     - reader mask, bit ``k`` for core ``k``, from ``msg_row[3:0]``
   * - clear
     - 2
     - none
     - none
     - zeroes every count of the slot, and voids its queued work

A configuration message with ``msg_column`` from 3 to 7 has no effect.
A clear does not change ``depth`` or ``readers``.

Stall rules
~~~~~~~~~~~

A read of slot ``s``, column ``c`` and row ``r`` passes when
``committed[s][c] > r``.

A write of slot ``s``, column ``c`` and row ``r`` passes when
``r < depth[s]``, or when ``released[s][c][k] + depth[s] > r`` for every
core ``k`` whose bit is set in ``readers[s]``. A write therefore never
waits in a slot whose reader mask is zero.

A request that does not pass waits in its channel and is checked again in
every cycle. It holds only its own channel, so the core's other channels go
on, and the requests behind it on the same channel wait. A commit also
waits while a write of its row waits behind a write that does not pass. A
read or a write that passes is sent to its bank, and no later count change
affects it.

Messages
~~~~~~~~

Messages of one core are handled in the order offered.

A release of slot ``s``, column ``c`` and row ``r`` from core ``k`` sets
``released[s][c][k]`` to ``r + 1`` if that is larger, and otherwise does
nothing. It is applied as soon as it is handled.

A commit of slot ``s``, column ``c`` and row ``r`` from core ``k`` enters
the core's commit queue of four entries. The commit's writes are the writes
of core ``k`` to slot ``s``, column ``c`` and row ``r`` that were accepted
on ``c<k>_wr_`` in or before the cycle in which the commit is accepted. The
commit completes when every one of its writes has been written to its SRAM
and ``committed[s][c]`` equals ``r``, and it then sets ``committed[s][c]``
to ``r + 1``. A commit that finds ``committed[s][c]`` already above ``r``
completes without effect. Each commit in the queue completes on its own,
in any order. A commit of a row above ``committed[s][c]`` waits alone until
the rows below it are committed by any core, and the core's other commits
go on. This keeps a row from counting as committed before every row below
it is committed, where two cores write tiles of one column.

A commit may also wait for writes of other rows that its core had already
sent to a bank, and at a bank for the core's writes sent there ahead of its
own. Such writes never wait for a count or a release, so they add only
bounded latency, and the bound in Timing of the rules holds.

``c<k>_msg_ready`` is low while the core's commit queue has no room,
counting a commit accepted in the cycle before. A message of another type
that is offered while ``ready`` is low gets ``ready`` in the next cycle, so
only a commit waits for room. A release is also handled in the cycle after
each cycle in which it is offered, whether or not it transfers, so it never
waits for a commit, and it is applied again, with no effect, after it
transfers.

A configuration message on core 0 writes its register when handled. On
cores 1 to 3 a configuration message is accepted and has no effect. A
message of type 3 is accepted on every core and has no effect.

A clear of slot ``s`` does the following in one cycle.

* Every count of slot ``s`` becomes zero.
* Every queued commit of slot ``s``, on any core, is voided. A void commit
  leaves the queue without changing a count.
* Every commit and release of slot ``s`` that has been accepted on the
  message channel of any core and not yet handled is voided, and is then
  handled as a message of type 3.
* Every write of slot ``s`` that is waiting in a channel is dropped. It is
  never written, and it counts as written for the commits that include it.
* Every read of slot ``s`` that is waiting in a channel is released from
  its stall check. It is read from its bank as usual and returns its tag
  with data that is not defined.

Requests and commits of slot ``s`` that are accepted after the clear
message and handled before the clear may be treated either way. A request
or message of slot ``s`` accepted in the same cycle as the clear counts as
accepted before it.

Timing of the rules
~~~~~~~~~~~~~~~~~~~

With every channel otherwise idle, a commit with no outstanding writes that
is accepted in cycle ``t`` lets a read of that row, waiting in its channel,
be sent to its bank so that its return is valid no later than cycle
``t + 10``. A count change reaches the stall checks of the next cycle. A
write is sent on its check of the cycle before, so a write that waits for a
release leaves its channel one cycle after its check passes.

Returns
-------

A read returns on ``c<k>_ret_`` of the core that sent it, with its tag and
the pair as the SRAM holds it when the read reaches the SRAM. Reads of one
core that address one bank return in the order accepted. Reads of one core
to different banks may return in any order, and the tag tells them apart.
The store does not check tags for reuse. ``c<k>_ret_data`` and
``c<k>_ret_tag`` hold while ``c<k>_ret_valid`` waits for ``c<k>_ret_ready``.

Space for every return is reserved before a read leaves its channel, so a
core that holds ``c<k>_ret_ready`` low stops only its own returns. Its
reads then wait in ``c<k>_rd_`` once its reserved space is used, and its
writes, commits and releases, and the traffic of every other core, go on.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two cores write one pair
     - both writes complete, and the pair then holds the whole record pair of
       one of them; which one is free
   * - a write and another core's read of one pair
     - the read returns the old or the new pair, whole, unless the stall
       rules order them
   * - a read and a write of one pair from one core
     - order is free; the read returns the old or the new pair, whole
   * - a commit and a clear of one slot
     - after the clear every count of the slot is zero, whether the commit
       completed before it or was voided
   * - a configuration message in mid-traffic
     - requests checked before the message is handled use the old value, and
       later ones the new; the order against requests in flight is free
   * - a read of a row that its core has released
     - the read passes if the row is committed, and returns whatever the
       pair holds, which may be a later row written into the same ring row
   * - a message of type 3
     - accepted with no effect
   * - a configuration message on cores 1 to 3
     - accepted with no effect
   * - two requests for one bank in one cycle
     - served one a cycle, in round-robin order over the cores

Rules for the cores
-------------------

The store relies on these rules and does not check them.

* A core commits row ``r`` of a slot and column before it writes row
  ``r + depth`` there, or its write and its commit wait on each other.
* A core offers the release of a row only after every read of that row that
  it sent has returned. A release can be applied as soon as it is offered,
  so a writer may otherwise overwrite a pair that a queued read has yet to
  reach.
* A core holds ``c<k>_msg_type``, ``c<k>_msg_slot``, ``c<k>_msg_column``
  and ``c<k>_msg_row`` while ``c<k>_msg_valid`` waits for
  ``c<k>_msg_ready``.
* Each core sends the commits of its own rows of a slot and column in row
  order. A commit may arrive before another core's commit of a lower row,
  and then waits.
* A core changes ``depth`` or ``readers`` of a slot only while no request of
  that slot is in flight.
* The requests of a channel are served in order, and one that waits holds
  those behind it. The cores never let a waiting request need a row or a
  release that can only follow a request held behind it, or behind a
  request that in turn waits for it. For example, two cores that each hold back the other's next row
  behind a write that waits for a release of that row's column stop the
  store.
* Every core's messages of a slot transfer no later than the cycle in
  which core 0's clear of that slot transfers.
* A clear may follow any other message of core 0 at once, and no core sends
  a request or message of the slot's new frame until 64 cycles after the
  transfer of the clear. In that time the clear is handled, and every write
  of the old frame that was already sent to a bank is written, since a bank
  serves a request within ``4 * QUEUE_DEPTH + 4`` cycles of its arrival.

Reset
-----

A ``rst_n`` that falls at a rising edge of ``clk`` forces every
``*_ready`` and ``c<k>_ret_valid`` output low before the next one, whether
or not ``clk`` runs; one that falls later in a cycle may reach a core one
edge later. At the next rising edges of
``clk`` the port buffers, the broadcast registers, the bank queues, the
return path, the commit queues, every count and the configuration registers
are cleared. Reads and writes in flight are lost. A release offered while
``rst_n`` is low is not applied, and one offered after ``rst_n`` rises but
before ``c<k>_msg_ready`` first rises may or may not be applied. The SRAM
contents are kept but are not defined to the row table, since every count
is zero. The sideband and the sensor go on.

After ``rst_n`` rises, every ``*_ready`` output rises no later than the
eighth rising edge of ``clk``, and a transfer offered in the first cycle in
which ``ready`` is high is accepted.

A low ``sensor_rst_n`` forces the sensor's ``enable`` and ``channel`` low in
the same cycle and clears the sideband registers, so ``sb_valid`` and
``sb_value`` are zero from the next rising edge of ``sensor_clk``. Core
traffic goes on. After ``sensor_rst_n`` rises the sideband follows
``sb_enable`` again from the third rising edge of ``sensor_clk``.

Latency and throughput
----------------------

A read that meets no other traffic returns 8 cycles after it is accepted,
counted from the cycle of its transfer on ``c<k>_rd_`` to the cycle of its
transfer on ``c<k>_ret_`` with ``c<k>_ret_ready`` high. Each core sends at
most one request, a read or a write, to the banks in a cycle, and each bank
serves one access a cycle. When the channels of one core both have a
request that passes, they take turns.

Bank partition
--------------

``mfs_bank`` is hardened once and placed four times as ``u_bank0`` to
``u_bank3``. Every port is registered inside the bank, and the spine drives
and samples every bank port from a register, so that no path crosses the
boundary without a register at each end.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - bits
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from a spine register, registered again in the bank
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``req<k>_valid``
     - in
     - 1
     - request of core ``k``, one cycle each
   * - ``req<k>_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``req<k>_addr``
     - in
     - 11
     - word ``addr[7:0]`` and SRAM ``addr[10:8]``
   * - ``req<k>_data``
     - in
     - 128
     - write data
   * - ``req<k>_tag``
     - in
     - 4
     - read tag
   * - ``req_credit[3:0]``
     - out
     - 4
     - bit ``k`` high for one cycle for each request of core ``k`` served
   * - ``wr_done[3:0]``
     - out
     - 4
     - bit ``k`` high for one cycle for each write of core ``k`` written
   * - ``ret_valid``
     - out
     - 1
     - read return, one cycle each
   * - ``ret_core``
     - out
     - 2
     - core of the read
   * - ``ret_tag``
     - out
     - 4
     - tag of the read
   * - ``ret_data``
     - out
     - 128
     - pair read

Each core has a queue of ``QUEUE_DEPTH`` requests in the bank, and the
spine sends a request of core ``k`` only against a credit of core ``k``, of
which it holds ``QUEUE_DEPTH`` after reset. A request that arrives at an
empty queue can be served in the cycle after it arrives. The bank serves
one request a cycle, in round-robin order over the cores whose queue holds
a request, starting after the core served last, and the requests of one
core in order. The spine
reserves space for every read before sending it, so returns have no flow
control at the bank port.

A request on ``req<k>_`` in cycle ``t`` that meets an idle bank is written
to or read from its SRAM at the end of cycle ``t + 1``. Its ``req_credit``
bit and, for a write, its ``wr_done`` bit are high in cycle ``t + 2``, and
a read's ``ret_valid`` is high in cycle ``t + 4``.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - function
   * - ``QUEUE_DEPTH``
     - 6
     - requests of one core queued in one bank, 2 to 6
   * - ``RETURN_CREDITS``
     - 2
     - return entries of one core for one bank in the spine
