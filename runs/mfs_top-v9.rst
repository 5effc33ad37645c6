Fourth machine: both levels rebuilt on the pointer RTL
=======================================================

The build folder of *Top on the 53% bank, and the port's skid buffers
under pointers* was lost with its machine. This record covers the
rebuild of both levels from committed files on a new machine, at the
commit ``54e94c7`` (RTL ``56f1519``), with each stage at the thread
count of the run it repeats. The figures of each run are in
``runs/runs.csv`` under the run's name. Slack before routing is the
flow's, with estimated parasitics, so it is an estimate.

The bank
--------

``make bank-final bank-views NUM_CORES=4`` from an empty build folder
took 2 h 03 min (bank-final-x): synthesis to the tree 13 minutes, detailed
route 46 minutes (12.0 GB peak), the ECO route 57 minutes in two starts
(the first stopped with DRT-1231 at ``u_queue3`` ``entry_q[71]`` SE, as
in bank-final-w, and ``eco_route.sh`` started it again), then the final
stage and the views of each corner in sessions of their own. Every
summary repeats bank-final-w to the digit; from ``6_final_summary.txt``::

   worst_setup_slack_slow_ps 19.8
   worst_hold_slack_slow_ps 24.7
   worst_setup_slack_fast_ps 237.1
   worst_hold_slack_fast_ps 10.0
   total_negative_slack_ps 0.0
   cells 16255
   cell_area_um2 2942.6

A whole sign-off run on it from the project folder (``signoff run
signoff/mfs_bank.toml -j 3``, 26 minutes; bank-signoff-n) ends::

   SIGNOFF PASS mfs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with lock 2 of 2, slack 36 of 36, +19.8 ps setup and +5.6 ps hold,
die 27,644 um2 and 58.3 mW. A second whole run with ``--record`` (-j 3,
26 minutes, beside the top's global route; bank-signoff-o) read
``SIGNOFF PASS mfs_bank: 27 passed`` (the record check does not apply to
a run that writes the figures) and wrote them to ``runs/signoff.csv``.

The top
-------

``make top-place NUM_CORES=12`` on bank-final-x's views, from synthesis
(51 minutes; top-place-v9). The floorplan is top-floorplan-v7's, and the
regenerated bump list equals the committed one. ``3_place_summary.txt``
repeats top-place-v8c to the digit::

   worst_setup_slack_ps -46.4
   total_negative_slack_ps -3859.0
   worst_hold_slack_ps -100.9
   cells 55222
   cell_area_um2 9837.2
   utilization_pct 68.00

``make top-cts NUM_CORES=14`` on it (13 minutes; top-cts-v9) and ``make
top-grt NUM_CORES=12`` (21 minutes; top-grt-v9) repeat top-cts-v8c and
top-grt-v8c to the digit: -55.0 ps setup at SS and -4.2 ns in all after
the tree, +9.0 ps hold at FF; -61.9 ps and -2.9 ns at global route, no
overflow and no congestion marker, +10.4 ps hold at FF.

The tree stage's endpoint report (``4_cts_setup_ends.rpt``, SS) begins::

   core[2].u_port.message_slot_row[30]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1493.28 1548.25  -54.98 (VIOLATED)
   core[2].u_port.message_slot_row[27]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1494.26 1548.35  -54.09 (VIOLATED)
   ...
   u_broadcast.req_addr[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1557.78 1610.61  -52.83 (VIOLATED)
   u_return.core[2].u_payload_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1334.46 1386.13  -51.67 (VIOLATED)
   u_broadcast.core[3].bank[3].valid_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1543.20 1592.06  -48.86 (VIOLATED)

and its worst path (``4_cts_setup_slow.rpt``) runs from the input
``c2_msg_slot[1]`` under its 472 ps budget through the decode of the slot
into the load enables of that slot's row copy::

   Fanout    Cap   Slew  Delay   Time   Description
                       706.4  706.4   clock network delay (propagated)
                       472.0 1178.4 v input external delay
      1   13.4   78.1   43.4 1221.8 v c2_msg_slot[1] (in)
      2    3.6   22.9   37.9 1259.7 v fanout52213/Y (BUFx2_ASAP7_75t_SL)
      4    9.8   59.7   59.1 1318.8 v hold57245/Y (BUFx2_ASAP7_75t_R)
     16   15.9   69.5   56.7 1375.5 v fanout52212/Y (BUFx2_ASAP7_75t_SL)
     11   11.2  181.3  113.7 1489.3 ^ _70305_/Y (NAND2x1_ASAP7_75t_R)
      1    0.7   21.0   59.0 1548.2 ^ _70310_/Y (AO21x1_ASAP7_75t_R)
                 21.0    0.0 1548.3 ^ core[2].u_port.message_slot_row[30]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                       615.4 1558.4   clock network delay (propagated)
                       -28.0 1530.4   clock uncertainty
                       -37.1 1493.3   library setup time
                             -55.0   slack (VIOLATED)

The decode and the enable's multiplexer take 173 ps of it. The row
table reads slot s's copy only in a cycle in which the message register
holds a message for slot s (``message_select`` is zero for every other
slot's entries; *Camogli-MFS specification*, section Scoreboard), so a
copy that loads ``msg_row`` in every cycle would give the same
behaviour with the input wired straight to the register. This is a
candidate for the next RTL change; it has not been made, since it
would need the top to be built again from synthesis.

``make top-route NUM_CORES=14`` on the global route took 63 minutes at a
peak of 29.2 GB and ends, as top-route-v8c did, with 2 router violations
(top-route-v9); the ECO stage's route starts from this database.

The ECO stage
-------------

``make top-final NUM_CORES=14`` started the ECO stage from the routed
database. On the extracted layout, before any repair
(``5_1_eco_repair_summary.txt``)::

   eco: before setup -96.1 ps (SS) 174.6 ps (FF), hold -13.1 ps (SS) -21.9 ps (FF), TNS -3600.1 ps
   eco: 0 of 10184 clock pins over 55 ps at SS, worst 41.635063 ps

so extraction costs 34 ps against the global route's estimate of
-61.9 ps (v6: -79.7 ps before its ECO stage). The worst endpoint before
repair is the return path's entry select (``u_return.core[0].select[2]``),
and the hold misses at FF are the inputs of bank 3
(``u_bank3/req2_data[68]``, -21.9 ps). The sizing repair (VT swaps and
sizing up only, 489 cells resized, 61 of them up) took setup to
-50.6 ps at SS and -1.5 ns of endpoint TNS on 88 endpoints, the worst at
``u_return.core[3].select[0]`` (v6: -62.1 ps after its repair), and 174
hold buffers took hold at FF to +5.1 ps; 1,839 nets were marked for the
ECO route. The repair took about 8 minutes.

The ECO route's first start stopped at once with DRT-1231 at a return
payload register's scan enable
(``u_return.bank[3].core[0].entry[1].payload_q[14]``, SE), as v6's did at
untouched return payload pins; ``eco_route.sh`` released the nets at that
pin and started the router again.
The second start kept the 2 markers of the detailed route and ended
after its iterations with them (top-eco-v9; ``5_1_eco_summary.txt``)::

   eco: after setup -50.4 ps (SS) 174.5 ps (FF), hold 14.2 ps (SS) 0.5 ps (FF), TNS -1564.7 ps
   eco: 0 clock pins still over 55 ps at SS
   eco: 2 router starts, 2 router markers

Both markers are shorts on M6 of the net ``bank_ret_data[216]`` (bank 1's
return data bit 88, whose pin lies on M4 at the bank's edge) with the
instance ``u_bank1``, at x 149.365 to 149.688 um, y 206.59 and 232.83 um
(``5_route_drc.rpt``): the wire reaches into the bank's outline, whose
last 0.5 um holds the pin. The router of the detailed route and the ECO
route could not clear them in 64 iterations each. v6 had no marker.

The final stage (fill, the GDS with the banks' layout, extraction; about
8 minutes) passes its flow check and keeps the ECO stage's figures
(top-final-v9; ``6_final_summary.txt``)::

   worst_setup_slack_slow_ps -50.4
   worst_hold_slack_slow_ps 14.2
   worst_setup_slack_fast_ps 174.5
   worst_hold_slack_fast_ps 0.5
   total_negative_slack_ps -1564.7
   cells 63192
   cell_area_um2 10617.7

The layout picture is ``runs/mfs_top-final-v9.png``. These are the
flow's figures with its own constraints; sign-off's slack and electrical
checks were started on this layout and their result is not part of this
record yet.

Sign-off and the project's scripts on top-final-v9
--------------------------------------------------

``signoff run signoff/mfs_top.toml --only slack,electrical -j 6`` (15
minutes; top-signoff-v9-timing)::

   PASS  electrical   13 of 13 items passed, 911 s
   OPEN  slack        35 of 36 items passed, 912 s
         fail setup/func/SS: -0.050424 ns (at least 0), u_bank0/ret_valid to u_return.core[3].select[0]$_SDFF_PP0_/D; 99 of 22740 endpoints miss, by 1.606 ns in all
   figures: period_ns=0.943 setup_slack_ns=-0.050424 hold_slack_ns=0.000522

On top-final-v6 the same checks had read -58.1 ps on 621 of 23,204
endpoints (12.2 ns) and a second miss of -10.5 ps at ``c3_ret_valid``;
that output now meets its budget, and hold is met in both modes at every
corner (+0.5 ps). The worst path now starts at bank 0's clock pin: 444 ps
of clock to the bank, 419 ps from its clock to ``ret_valid`` in the
bank's view, 203 ps of four repeaters across the spine, then 448 ps of
the return path's grant and entry select logic into
``u_return.core[3].select[0]``. The send decision's paths into the
broadcast address and valid registers, the worst after the tree and at
global route, are no longer first after the ECO stage's sizing.

``make flat-timing NUM_CORES=4`` (top-flat-v9), the top's and bank's
netlists with their extracted parasitics in one session for each mode
and corner::

   flat: func slow setup -60.8 ps hold 26.6 ps
   flat: func fast setup 157.2 ps hold -4.8 ps
   flat: shift slow setup 473.6 ps hold 28.1 ps
   flat: shift fast setup 626.5 ps hold -4.8 ps

The setup miss is the return payload clock gate's enable behind
``c2_ret_ready``; the hold misses are four input registers of bank 3's
queues fed from the broadcast address and data registers (-4.8 ps at
``u_bank3/u_queue1.input_q[139]``), which the bank's timing view meets at
the top. v6 read -101.4 ps and -9.5 ps.

``make check-floorplan`` on bank-final-x and top-final-v9: all passed
(top-floorplan-v9; bank 53.04% of its core, channels 10.008 um, SLVT
10.8% and 15.5%, the sensor's halo and routing blockage). ``make
four-state LEVEL=mfs_top`` on the RTL and the synthesized netlist: 12
passed, 0 failed (four-state-f). ``make scan-shift LEVEL=mfs_top`` on
the final netlists of both levels: 24 chains, 24 passed, 0 failed
(top-scan-v9).

Not run on top-final-v9: sign-off's drc, routing, clocks and every other
check of a whole run. The 2 router markers would stand in the drc and
routing checks.

``signoff run signoff/mfs_top.toml --only drc,routing -j 6``
(top-signoff-v9-routing) reads the two markers in its routing check::

   FAIL  routing      5 of 6 items passed, 2024 s
         fail rules/Short/M6: 2 in .../routing/violations.txt: bank_ret_data[216] and inst:u_bank1 at 149.526 209.488 um, bank_ret_data[216] and inst:u_bank1 at 149.526 226.896 um

Its drc check passes::

   PASS  drc          3 of 3 items passed, 4103 s
         note: the deck ran on 378 of the die's 1887 windows; --seed draws others
         note: 218765 markers lie in 15 rules that stock blocks break too, and are not judged

The two shorts
--------------

In the final DEF the net runs from its driver in the spine (x 174.2 um)
west on M6, then on an M7 track at x 149.392 um, which lies 0.3 um
inside bank 1's outline, and drops through VIA67 onto M6 stubs at
y 209.488 and 226.896 um; the bank's LEF obstructs M1 to M6 over its
whole outline and leaves M7 free. The global route's guides for the net
hold M7 in the gcell column x 149.340 to 149.910 um, which straddles the
bank's edge, from the pin's row (y 228.0 um) down to the driver's row
(y 214.9 um): the pin, on M4 in the bank's last 0.5 um, is left upwards
in its own gcell rather than eastwards into the channel.

Two scratch sessions on a copy of the ECO stage's database, neither kept:

* an M7 obstruction over the column for an incremental global route of
  the net: the guides came back unchanged, so the net was not routed
  again by the global router; the session was stopped before detailed
  routing;
* guides made by hand (east on M4 out of the pin's gcell, up on M5 in
  the channel at x 150.48 um, east on M6 to the driver) and a detailed
  route: 113, 109 and 108 markers after its first three iterations, in
  44 minutes; stopped.

A fix in the route stage itself, before the detailed route, is the next
step: pin access that leaves the bank's edge pins into the channel, or
an M7 blockage over the banks' edges for the global route of the whole
top.
