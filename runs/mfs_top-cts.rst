Top clock tree
==============

The top's clock tree was built by ``flow/scripts/top_cts.tcl`` on the
stitched placement of the retimed spine (RTL of ``81b0c37``). Timing is at
the slow and fast corners with the flow constraints, 5% derates and
placement parasitics. The runs below were made in the build folder and in
scratch folders beside it, at six threads.

Bank pins and the macro tree
----------------------------

In the first tree (run top-cts-a, development database of ``c83a565``) the
bank clock pins were sinks like any other. The tree builder put them on one
macro tree with the 56 clock gates and delayed every register branch to the
banks' insertion delay.

::

   [INFO CTS-0036]  inserted 721 delay buffers
   cts: u_bank1 at the slow corner: pin 1955.3 ps, registers 2330.8 ps, spine 3336.2 ps

The bank pins are now taken off the tree. Once the spine's tree is built,
each bank pin gets a chain of BUFx12f from a head buffer at the ``clk``
port, one every 100 um. BUFx4 delay stages then go in front of the spine's
tree and of each chain until each bank's pin arrival plus the minimum
insertion delay of its view is within half a stage of the spine's mean
register arrival. A clock gate whose registers the tree builder left more
than half a stage early gets stages in front of its clock pin.

Bank views
----------

The bank's views had been written from constraints read without
``::clock_tree_built``, so their arcs left out the bank's own tree, which
only ``min_clock_tree_path`` and ``max_clock_tree_path`` carry. OpenSTA adds
neither to a propagated clock, so a top that clocks the banks ahead by
their insertion delay was timed as if every bank register were that much
early. Written with the flag, at the slow corner and with placement
parasitics, the arcs change as below.

.. list-table::
   :header-rows: 1

   * - arc
     - ideal clock
     - propagated clock
   * - ``req0_valid`` setup (rise)
     - 219.8 ps
     - -49.3 ps
   * - ``req0_valid`` hold (rise)
     - -193.8 ps
     - +89.2 ps
   * - ``ret_valid`` clock to output (rise, 0.72 fF)
     - 150.0 ps
     - 447.7 ps
   * - ``clk`` min and max clock tree path (rise)
     - 173.5 and 233.0 ps
     - 253.4 and 403.3 ps

``flow/scripts/bank_views.tcl`` now writes both kinds, each corner in a
session of its own, with the routed bank's SPEF (commit ``29206c2``). The
ideal views serve the top's synthesis, floorplan and placement, whose
clock is ideal too. The propagated views serve the top from its tree on,
sign-off and the hand-off. With the SPEF the insertion delay reads 236.1 ps
at the slow corner and 128.9 ps at the fast corner, against 258.7 and
147.9 ps from placement parasitics.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup slow
     - TNS
     - hold slow, fast
     - hold buffers
   * - top-cts-b
     - bank feeds, views from placement with ideal clocks
     - -196.2 ps
     - -12.9 ns
     - +11.1, +5.4 ps
     -
   * - top-cts-c
     - propagated views from placement, gated branches delayed
     - -189.8 ps
     - -9.6 ns
     - +11.1, +5.4 ps
     - 2,258
   * - top-cts-x1
     - each clock gate split into copies of at most 24 registers
     - -192.4 ps
     - -34.2 ns
     - +9.8, +6.5 ps
     - 4,414

In top-cts-c the four banks' registers stand within 22 ps of the spine's
mean arrival at the slow corner (675.7 ps) and within 30 ps at the fast
corner.

Clock-gate enables
------------------

Every path that misses by more than 100 ps ends at the enable of a clock
gate in the ports, the return outputs or the broadcast data. The worst
starts at a scoreboard entry, runs through the write check of the port's
head, the send decision and the dequeue, and ends at the enable of the
write head gate.

::

   clock network delay (propagated)   761.2  u_scoreboard.entry[26].core[2].released_q[2]$_SDFFE_PP0P_/CLK
   data arrival time                 1521.2  core[3].u_port.u_write_head_gate.u_icg/ENA
   clock network delay (propagated)   441.6  core[3].u_port.u_write_head_gate.u_icg/CLK
   slack (VIOLATED)                  -189.8

The gate is clocked 287 ps before its 189 registers, by its own delay and
three levels of tree below it, while the enable takes a whole cycle of
logic. Splitting each gate into copies near its registers (top-cts-x1)
brought the gate's clock 100 ps later, but the enable then drove eight
copies with a 252 ps edge and a 90 ps setup time, so the worst slack stayed
where it was while the total and the hold buffers rose. The split was not
kept.

The same enable also loads the head's select register, which misses by
86 ps without any clock gate. The enable is limited by the RTL, which
decides the dequeue and the next head load in the cycle in which the
scoreboard's check of the head is made. The fix is in the RTL, which must
take the head's load off the check of the same cycle.

Enable registers
----------------

The registers behind those gates (the ports' heads and second entries,
the return outputs and the broadcast write data) now load through an
enable on the free clock (RTL of ``ae7f8e7``). The run top-cts-f is the
RTL before the change and top-cts-v2 the RTL after it, both on the
floorplan of ``cbf6edb``, through placement, scan stitching and the tree
with the scripts of that commit.

.. list-table::
   :header-rows: 1

   * - run
     - setup slow after placement
     - setup slow after the tree
     - TNS after the tree
     - hold slow, fast
     - cells
   * - top-cts-f (8 threads)
     - -34.5 ps
     - -115.1 ps
     - -6.6 ns
     - +15.3, +8.3 ps
     - 53,970
   * - top-cts-v2 (6 threads)
     - -60.2 ps
     - -111.0 ps
     - -138.9 ns
     - +11.0, +8.0 ps
     - 60,253

No clock-gate enable is among the misses of top-cts-v2, but the worst
slack moved only 4 ps: the loads now reach every register of the entry
through a buffer tree, so the misses spread over many more endpoints. The
worst path starts at a return ready input and ends at the return output
register that its load selects (an excerpt of the report, steps merged):

::

   clock network delay (propagated)   744.0
   input external delay               380.0  1124.0  c0_ret_ready
   port, buffer, NOR2x2, OR2x6        170.7  1294.7
   fanout and load_slew buffers, 4    108.6  1403.3
   _79064_/Y (OR5x2)                   68.9  1472.3
   wire37032/Y (BUFx16f), 38.1 fF      33.7  1506.0
   _79065_/Y (OA21x2)                 151.5  1657.4
   clock network delay (propagated)   656.6  u_return.core[0].payload_q[119]/CLK
   slack (VIOLATED)                  -111.0

The capture register is clocked 87 ps before the input's reference, and
151.5 ps go into one gate at the end of a 38 fF wire from the load logic
to the register. Among the first 40 misses, the others end at the
broadcast write data of core 1 (-98.8 ps), the read head of core 3
(-96.3 ps) and the output ``c2_wr_ready`` (-92.2 ps).

Not checked
-----------

The gated-branch delays were measured at four registers of each branch.
Hold at the fast corner rests on the propagated views written from
placement parasitics. Neither run went on to routing from the build
folder.
