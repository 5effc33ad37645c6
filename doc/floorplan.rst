Camogli-MFS floorplan
=====================

Bank partition
--------------

``mfs_bank`` is hardened once. Its layout is the master of the west pair,
placed R0, and the east pair places the same layout mirrored (MY). All
signal pins lie on the east edge, which faces the spine in the west pair and
turns to face it in the east pair.

The data flow sets the arrangement. Requests enter at the east edge and are
registered and queued in the strip behind it. The arbiter picks one request a
cycle and sends its address and write data west to all eight SRAMs. Read data
comes back east through the read register and the output register to the
``ret_`` pins. The eight SRAMs therefore stand on the outer (west) side, and
the queues, the arbiter and the return path fill the strip along the east
edge.

The SRAMs form two rows of two facing pairs. In each pair the SRAMs face each
other with their pin edges across a 10 um channel, the even SRAM turned so
that its pins face east. Mirroring about the vertical axis keeps the height
of every pin, so each address, control and write-data bit of the two SRAMs
lies at one height and joins with a straight M4 wire across the channel. The
two read-data bits of a pair meet in the same way, so the pair's read
multiplexer can sit in the channel between them. The two middle SRAMs of a
row stand back to back, where no pins are.

The north row is flipped about the horizontal axis as well. The address,
control and clock pins lie at one end of the pin edge, so in both rows they
face the gap between the rows, which leaves room there for the write-data
and address repeaters. Read-data pins lie at the outer ends of the rows.

.. list-table:: SRAM placement (die coordinates of the lower-left corner)
   :header-rows: 1

   * - instance
     - pair
     - row
     - orientation
     - x (um)
     - y (um)
   * - ``u_sram0``
     - 0
     - south
     - MY
     - 2.16
     - 2.16
   * - ``u_sram1``
     - 0
     - south
     - R0
     - 28.88
     - 2.16
   * - ``u_sram2``
     - 1
     - south
     - MY
     - 45.60
     - 2.16
   * - ``u_sram3``
     - 1
     - south
     - R0
     - 72.32
     - 2.16
   * - ``u_sram4``
     - 2
     - north
     - R180
     - 2.16
     - 98.52
   * - ``u_sram5``
     - 2
     - north
     - MX
     - 28.88
     - 98.52
   * - ``u_sram6``
     - 3
     - north
     - R180
     - 45.60
     - 98.52
   * - ``u_sram7``
     - 3
     - north
     - MX
     - 72.32
     - 98.52

The floorplan script finds the SRAMs by their master, numbers them by their
wrapper instance and computes these positions, so the table follows from the
sizes below.

Sizes and margins
~~~~~~~~~~~~~~~~~

The SRAM (``fakeram_256x128``) is 16.72 um wide and 84 um tall. Two pairs
with their channels take 4 x 16.72 + 2 x 10 = 86.88 um of width.

The core height is two SRAM heights and a gap of at least 12 um, rounded up
to whole rows of 0.27 um. The flipped north row puts its pins 0.024 um off
the M4 track grid (offset 0.012 um, pitch 0.048 um) unless the core height is
an odd multiple of 0.024 um, so the height is stepped by rows until it is.
This gives 180.36 um (668 rows) and a gap of 12.36 um.

The core width is set for a utilization of 53% of the placed design,
counting the standard cells, the taps and the SRAMs over the core area.
Placement adds buffers and resizes cells, so the cell area after the scan
swap is scaled by 1.083, the growth from the scan netlist to the placed
bank in run bank-final-r. The script counts the taps of a first layout and
then lays the core out again. With the netlist at ``QUEUE_DEPTH`` 6 this
gives the figures below.

.. list-table:: Core sizing at ``QUEUE_DEPTH`` 6
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells after the scan swap
     - 2,331
   * - the same cells as placed, estimated (x 1.083)
     - 2,525
   * - taps
     - 134
   * - SRAMs (8)
     - 11,236
   * - core, 145.368 x 180.36 um
     - 26,219

Placed, the bank fills 53.04% of this core (run bank-final-w). The strip
east of the SRAMs is 58.5 um wide. The SRAMs take 43% of the core, so the
free area for the logic is about six times its cell area, and placement
keeps the logic close to its pins rather than spreading it.

The die extends the core by 2.16 um on every side, to 149.688 x 184.68 um.
This is the smallest margin that is a whole number of rows (0.27 um), of site
pairs (0.108 um) and of M4 tracks, so rows, pins and SRAMs keep their
alignment. Without a margin the rails along the die edge lose their vias
(PDN-0195). On the east side the margin also keeps the M6 straps clear of the
signal pins.

Rows, halos and taps
~~~~~~~~~~~~~~~~~~~~

Rows are cut 1.08 um beside and 0.54 um above and below each SRAM, and the
SRAM power halo is the same. The SRAMs touch the core edges and each other
wherever no channel is wanted, so no sliver of rows is left beside them. The
pin channels keep rows 7.78 um long. Every row segment gets a tap cell at
each end, since the platform's tap cell is also its end cap. Longer rows get
a tap every 50 um, placed 25 um apart in neighbouring rows, so each well,
which two rows share, has a tap at least every 25 um. The kit allows 30 um.

No soft blockage is set in the channels. With the placed bank the global
router finds no overflow on M2 to M6, where 13.7% of the tracks are used, so
the placer is left free to put the read multiplexers and repeaters there.

Pins
~~~~

The 734 signal pins lie on the east edge in bus order from south to north,
alternately on M4 and M6, each on a track of its layer. Pins of one layer
are at least two tracks apart, and M6 pins keep one track clear of the M6
supply straps. The average step is 0.245 um, or 0.49 um on each layer. The
requests of cores 0 and 1 enter at the south end and those of cores 2 and 3
at the north end, so that the 580 request wires spread over the whole edge.
The clock, the control pins and the return bus sit in the middle, level
with the gap between the SRAM rows and next to the arbiter and return path.

.. list-table:: Pin order on the east edge (die coordinates)
   :header-rows: 1

   * - pins
     - count
     - y from (um)
     - y to (um)
   * - ``req0_valid``, ``req0_write``, ``req0_addr``, ``req0_data``, ``req0_tag``
     - 145
     - 2.17
     - 37.50
   * - ``req1_*`` in the same order
     - 145
     - 37.78
     - 73.49
   * - ``req_credit[3:0]``, ``wr_done[3:0]``
     - 8
     - 73.50
     - 75.09
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 11
     - 75.32
     - 77.77
   * - ``ret_valid``, ``ret_core``, ``ret_tag``, ``ret_data``
     - 135
     - 78.03
     - 111.31
   * - ``req2_*``
     - 145
     - 111.32
     - 146.46
   * - ``req3_*``
     - 145
     - 146.70
     - 182.03

Every bus runs from its lowest bit upwards. Since the east pair is the same
layout mirrored about the vertical axis, a pin has the same height in all
four banks, and a spine bus that serves the banks of one side runs straight.

Power grid
~~~~~~~~~~

The bank routes signals on M2 to M6 and uses M1, M2, M5 and M6 for its grid.

.. list-table:: Bank power grid
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
     - offset from the core (um)
   * - M1, M2
     - rails along every row boundary
     - 0.018
     - 0.54 for each net
     - 0
   * - M5
     - vertical straps, VDD and VSS 0.072 um apart
     - 0.12
     - 5.4
     - 2.7
   * - M6
     - horizontal straps, VDD and VSS 0.096 um apart, the bank's supply pins
     - 0.288
     - 5.4
     - 0.513

The M5 offset keeps every strap pair off the SRAM edges, which lie within
0.8 um of a multiple of 5.4 um from the core edge, so no strap ends half on
an SRAM supply rail. Each SRAM has its VDD and VSS pins as M4 rails across
its whole width, joined to the M5 straps above by M4 to M5 vias (a macro
grid).

The top feeds the bank through its M6 straps from M7, so the bank's own
drop is that from its M6 straps to the cells. An SRAM draws 3 mW, or 4.8 mA
at 0.63 V, shared by 109 VDD rails of 0.096 um, each crossed by at least
three M5 straps. A rail then carries 2.7 uA/um over at most 3.2 um from a
strap, and with M4 at about 5 ohm/um for that width it drops about 0.07 mV.
If the logic draws 10 mW over the 4,500 um2 that it occupies after
placement (an assumption until the power run), a row's M1 and M2 rails carry
about 1 uA/um over at most 2.7 um at about 27 ohm/um, and drop about 0.1 mV.
Both are far below the bank's share of 0.5% (3.15 mV), so the pitch is the
platform's and is set by the top's M7 straps rather than by the drop.

The via arrays of the bank (V4 and V5 cuts 0.034 um apart) meet the cut
spacing of the kit's rules (0.033 um), so no cut pitch is given in the bank.
The top's M6 to M7 connection needs one, since V6 wants 0.045 um.

Top level
---------

``mfs_top`` holds the spine logic, the four banks and the sensor in an L
outline. The data flow sets the arrangement. Requests enter at the south
west, where the port registers, the stall check and the return muxes sit,
and the four request buses run north along the spine to the bank pins on
either side of it. The banks stand in two pairs with their pin edges facing
across the spine, so every bus runs straight from the spine into a bank.

.. list-table:: Macro placement (die coordinates of the lower-left corner)
   :header-rows: 1

   * - instance
     - place
     - orientation
     - x (um)
     - y (um)
   * - ``u_bank0``
     - west pair, north, on the north and west edges
     - R0
     - 0
     - 321.600
   * - ``u_bank1``
     - west pair, south, above the corridor
     - R0
     - 0
     - 126.912
   * - ``u_bank2``
     - east pair, north, under the notch
     - MY
     - 219.726
     - 195.072
   * - ``u_bank3``
     - east pair, south, on the south and east edges
     - MY
     - 219.726
     - 0.384
   * - ``u_sensor``
     - south end of the spine, west side
     - R0
     - 149.760
     - 3.270

The west pair keeps the bank layout as it is, with its pins on its east
edge. The east pair is mirrored about the vertical axis, which turns its pins
to the west and keeps the height of every pin, so a bus that serves one bank
of each pair runs across the spine on one track. The spine is the 70 um
column between the pairs. Below ``u_bank1`` lies the corridor, where the
ports of cores 0 to 3 and the sideband arrive, and north of ``u_bank2`` lies
the pocket, which the notch bounds on the east.

The floorplan script finds the banks and the sensor by their masters and
computes every position from the size of the bank abstract, so the figures
here follow from the sizes below.

Outline and margins
~~~~~~~~~~~~~~~~~~~

The bank abstract is 149.688 x 184.68 um at ``QUEUE_DEPTH`` 6. The outline
is derived from it as follows.

* The width is two banks and the 70 um spine, 369.376 um, rounded up to
  whole sites (0.054 um) to 369.414 um. The spine is then 70.038 um wide.
* The upper bank of a pair stands a bank height and 10 um above the lower
  one, rounded up to a multiple of 0.192 um, the common step of the M4 and
  M6 tracks. Bank pins on M4 and M6 then land on the top's tracks, and the
  channel between the banks of a pair is 10.008 um. A pair is 379.368 um
  tall.
* The corridor is a third of the pair height, 126.528 um after rounding,
  so that the notch, which stands over the east pair, is a quarter of the
  outline's height.
* The core starts one row (0.27 um) above the south edge and ends one row
  below the north edge, because pdngen drops the vias of a rail that lies on
  the die edge (PDN-0195). The lower banks therefore stand at 0.384 um, the
  first multiple of 0.192 um above the core edge. The die is 506.79 um
  tall.
* The notch is a fifth of the width, 73.926 um after rounding to sites, and
  starts at the first row boundary above the east pair, 379.89 um. It is
  126.9 um tall, 25.0% of the height.

OpenROAD holds the L outline as a polygon die and core, and rows are cut at
the notch. The notch is also blocked for routing on every layer, since it
is no part of the die. The core area is 177,655 um2.

Rows are cut 3 um beside and 5 um above and below every macro. This keeps
the sensor halo free of cells and leaves no rows in the channels between
the banks of a pair, where nothing would connect. Taps stand as in the
bank.

Sensor keep-out
~~~~~~~~~~~~~~~

The sensor stands at the west side of the spine's south end, 3 um above the
core edge, with its pins on its east edge facing the spine. No row lies
within 3 um of its body. M1 to M5 are blocked over the body by the
abstract's obstructions and again by routing blockages of the top. The
blockage on M5 stops 0.2 um short of the east edge, where the sensor's M5
pins are reached from M6.

Pins
~~~~

Every pin stands on a track of M4 (west edge) or M3 (south and north
edges). The top's power grid uses neither layer at the die edge, so no pin
meets a supply wire. Each group is in bus order and spread evenly over its
stretch of edge.

.. list-table:: Pin groups (die coordinates of the pin centres)
   :header-rows: 1

   * - pins
     - edge and layer
     - count
     - from (um)
     - to (um)
     - step (um)
   * - ``c1_*``
     - west, M4, y
     - 339
     - 2.364
     - 51.036
     - 0.144
   * - ``c0_*``
     - west, M4, y
     - 339
     - 61.644
     - 110.316
     - 0.144
   * - ``c2_*``
     - south, M3, x
     - 339
     - 2.097
     - 62.937
     - 0.180
   * - ``rst_n``
     - south, M3, x
     - 1
     - 64.953
     - 64.953
     - none
   * - ``c3_*``
     - south, M3, x
     - 339
     - 66.969
     - 127.809
     - 0.180
   * - ``sb_*``, ``sensor_clk``, ``sensor_rst_n``
     - south, M3, x
     - 15
     - 134.181
     - 145.269
     - 0.792
   * - ``clk``, ``scan_en``, ``scan_in``, ``scan_out``
     - north, M3, x
     - 50
     - 156.249
     - 212.049
     - 1.116

``rst_n`` stands alone in the gap between the pins of cores 2 and 3, the
middle of the stretch of south edge that the cores' pins take. A low
``rst_n`` must bring every ready and ``ret_valid`` output of the four cores
low within the cycle, through the synchronizer, and cores 0 and 1 allow
90 ps more for it than cores 2 and 3 (*Camogli-MFS budgets*, section Top
level). From the gap the path runs 62 um to the farthest of these outputs
of cores 2 and 3 (``c2_msg_ready``) and 174 um to the farthest of cores 0
and 1 (``c0_wr_ready``), which no other free stretch of the two edges
beats. The synchronizer ``u_reset_sync`` is left to the placer and should
stand within about 10 um of the pin, at the south edge of the corridor.

A core's valid and ready inputs leave 380 ps (cores 0 and 1) or 470 ps
(cores 2 and 3) of the cycle inside, and a clock gate is clocked some
200 ps ahead of the registers behind it. The placement stage therefore
holds, during global placement only, each port's message registers and
each core's return output stage (its valid register and payload clock
gate) at the pin of the input that drives them (``c<k>_msg_valid``,
``c<k>_ret_ready``), 6 um inside the edge, so that the logic in front of
them is placed at the pin as well. Repair and legalization move them
freely.

The east edge and the two notch edges carry no pins.

Power grid
~~~~~~~~~~

The top routes signals on M2 to M7 and keeps M8 and M9 for power. Its grid
repeats the bank's M1, M2, M5 and M6 grid over the spine, the corridor and
the pocket, and adds M7, M8 and M9 over the whole die. The M5 straps
start half a pitch in, so that their via stacks down to the rails stay
clear of the M4 pins of cores 0 and 1 on the west edge.

.. list-table:: Top power grid
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along every row boundary
     - 0.018
     - 0.54 for each net
   * - M5, M6
     - straps as in the bank, outside the banks, the first M5 pair 2.7 um
       in from the core's west edge
     - 0.12, 0.288
     - 5.4
   * - M7
     - vertical straps over the whole die, VDD and VSS 5.4 um apart,
       joined to the banks' M6 supply pins
     - 0.544
     - 10.8
   * - M8
     - horizontal straps, VDD and VSS 5 um apart
     - 1.6
     - 10
   * - M9
     - vertical straps, VDD and VSS 5 um apart, the top's supply pins
     - 1.6
     - 10
   * - M8, M9 over the sensor
     - ``VDD_SENSOR`` straps
     - 1.2
     - 5

The vias from M6 to M7 use a cut pitch of 0.34 by 0.08 um and those from M8
to M9 one of 0.114 um, since the default arrays break the cut spacing
rules. The platform gives M8 and M9 no resistance, so the power grid script
sets 8.4e-3 and 8.9e-3 ohm a square for any drop analysis in its session.

Each rail is fed from bumps on a 50 um grid, and the VSS bumps stand half a
pitch off the VDD bumps in x and in y. The lattice is placed so that the
sensor's centre falls on a free site of this checkerboard, where the
``VDD_SENSOR`` bump goes. The M8 and M9 straps are placed from the same
lattice, so that two straps of the bump's own rail pass under every 16 um
pad, at 4 and 6 um from its centre. A bump counts where its whole pad lies on
the die and off the notch. The grid script writes each bump as points every
4 um along those straps under its pad, in the form of the sign-off's
``power.sources``, to ``power_sources.toml`` in the build folder.

.. list-table:: Bumps
   :header-rows: 1

   * - rail
     - bumps
     - source points
   * - VDD
     - 68
     - 544
   * - VSS
     - 57
     - 456
   * - VDD_SENSOR
     - 1
     - 12

Over the sensor and its halo pdngen clears the core's M7, M8 and M9 straps,
and the sensor's own grid puts ``VDD_SENSOR`` straps on M8 and M9 there,
joined to the sensor's ``VDD_SENSOR`` pins on M7. The core's M6 straps run
on over the body and join the sensor's VSS pins on M7 from below, so the
shared ground is one net in metal. ``VDD_SENSOR`` gets a block pin on its M9
straps under its pad.
