One write a cycle again, the reset synchronizer's ready stage, and the top's layout v15
=====================================================================================

This record covers two RTL changes, the bench runs that came with them, and
the new layout of the top on that RTL. The bank's RTL and layout are
unchanged. The figures of each run are in ``runs/runs.csv`` under the
run's name. Slack before routing is the flow's, with estimated
parasitics, so it is an estimate.

The write channel's rate
------------------------

Since the write check was registered (``5bb6c0a``), a write is checked in
the cycle after its transfer and sent on that held result one cycle later
at the earliest, so it holds its entry for two cycles. With two entries
and ``ready`` from a register, the channel was full in every third cycle.
The bench's new run ``write_rate`` offers 400 writes that pass their check
back to back and counts the cycles of their transfers. On the RTL at
``f1c441b`` it failed in every case (bench-write-rate-a)::

   write_rate: after a reset, each write to the next bank: core 0, 400 writes in 599 cycles, cycles 1499 to 2097
   write_rate: all four cores at once, each in another bank, 1600 writes in 599 cycles, 2.67 accesses per cycle
   test write_rate: 16894 cycles, 9600 writes, 4016 reads, 4016 returns, 0 sensor results, 12 errors

Fix (``4e31e41``): the write buffer has three entries under one-hot in and
out pointers. Every entry is checked in every cycle and holds its result
in a register, so the send decision still reads one register, and every
entry still loads whenever ``ready`` is high, so no load waits for the send
decision. A commit counts the open writes of its row in all three entries.
The drop flag now belongs to the entry rather than to the head and second
place. ``write_rate`` then reads 400 writes in 400 cycles in every case,
4.00 accesses a cycle with four cores (bench-write-rate-b), and every bench
test passes with every assertion of the RTL checked (assertions-b).

The bench's ``ring_lookup`` run chose a write's skid entry from the parity
of the core's write count, which no longer names the entry. It now counts
modulo three over twelve rounds and checks that every writer, reader, row
table entry and skid entry was held. Copies of the RTL with a fault in
the third entry's check only (always passing, blind to reader 3, or
missing count bit 8) fail the new run on that entry; the old run failed
them too, but by chance and under another entry's name
(bench-ring-entries-a). The shared run ``stall_rules,ring_lookup`` now
takes 33,970 of the bench's 40,000 cycles.

The ready stage of the reset synchronizer
-----------------------------------------

The whole sign-off run on top-final-v14 (top-signoff-v14) failed the
crossings check on ``rst_n``: the ready outputs' stage of the core
clock's synchronizer, added at ``f1c441b``, took its D from the first
stage, which then fed two flops. Fix (``4e31e41``): that stage takes the
synchronized reset instead. It still asserts with ``rst_n``, so the paths
from ``rst_n`` to the ready and return-valid outputs are as before, and it
releases one edge after the last stage, in the cycle in which the ports'
``ready`` registers first rise. The ``reset_core`` run passes unchanged.

Layout v15: the return payload gates after the tree
----------------------------------------------------

On the RTL at ``4e31e41`` synthesis gives 61,652 cells (54,385 at
``f1c441b``), most of the growth in the third write entry's data and in
the scoreboard's write check of it. Placement read -20.0 ps, on the
broadcast address registers behind core 0's read check
(top-place-v15), but after the tree setup read -143.2 ps and after the
global route -130.7 ps with 587 failing endpoints, nearly all in the
fanout of ``c2_ret_ready`` and ``c3_ret_ready`` (top-cts-v15,
top-grt-v15)::

   Startpoint: c2_ret_ready (input port clocked by clk)
   Endpoint: u_return.core[2].u_payload_gate.u_icg
                       469.1 1173.2 ^ input external delay
      1   18.6  147.6   77.4 1250.7 ^ c2_ret_ready (in)
      1   35.1   29.1   33.7 1284.4 ^ wire54928/Y (BUFx12f_ASAP7_75t_SL)
      1    1.3   67.9  107.8 1392.2 v _073344_/Y (NOR2x2_ASAP7_75t_SL)
                 61.0   16.1 1455.5 ^ u_return.core[2].u_payload_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                       469.3 1412.3   clock network delay (propagated)
                             -143.2   slack (VIOLATED)

The tree clocks each of the 36 clock gates 180 to 220 ps ahead of the
spine's registers (430 to 471 ps against a mean of 652 ps at SS), since
each gate drives a subtree of its own. With ideal clocks placement saw
the payload gates' enables with room to spare (+117.8 ps with the
constraints' uncertainty) and left core 2's output-valid register, the
NOR and the inverter in front of its gate at x = 190 um, y = 100 um, some
250 um from ``c2_ret_ready`` at x = 34 um on the south edge. On
top-final-v14 the same cells sat at about x = 146 um, y = 55 um. The
route was not started.

Fix (``12eaf0f``): the placement session sets a latency of -200 ps on
every clock gate's clock pin and of 0 on every register's, since a pin
latency otherwise reaches the registers behind a gate. On
top-place-v15's database the gate's enable then reads -82.2 ps with the
constraints' uncertainty, so timing-driven placement and the repair after
it see the path.

Layout v15b ran from this placement session. Its global placement ends
at the same iteration, HPWL and congestion as v15's, to the digit, so the
placer's timing-driven mode does not use the latency; only the repair
after global placement sees the enable paths. The gates' enables are
structurally tight: a gate is clocked by its own subtree's delay ahead of
its registers, and its enable comes from an input with a 470 ps budget,
so the pin-to-gate wire and the gate-to-register subtree share what is
left. On top-final-v14 the logic in front of core 2's gate sat about
170 um from the pin and met; in v15 it sat 334 um away along its path.
Keeping each core's return output stage near its pins (a placement
region), or weighting the ``ret_ready`` nets in global placement, is the
next step. A later clock at the payload gates alone cannot close it:
their registers have 85 ps (core 2) and 69 ps (core 3) of launch-side
room at the tree.

After the tree, v15b reads -123.2 ps where v15 read -143.2 ps
(top-cts-v15b). Its worst endpoints are again core 2's payload gate
enable, and also ordinary registers behind the core inputs: the broadcast
return counters behind ``c2_ret_ready`` (-113.9 ps) and core 1's message
ready register (-113.6 ps). The logic behind the core inputs therefore
sits too far from the pins for the input budgets as a whole, not only at
the gates. The placer's timing-driven iterations report a worst slack of
about -2 ns (GPL-0106) in their virtual repair, so these paths may carry
no weight there. Finding what that -2 ns is, and a placement region for
each core's input logic, are the next things to try.

After global route v15b reads -101.3 ps with no congestion, where v15 read
-130.7 ps, and TNS -13.7 ns (top-grt-v15b). It was not routed.

Picture: ``runs/mfs_top-place-v15b.png``, the placement stage's image of
v15b (``3_place.png``), scaled to 900 pixels wide with
``convert 3_place.png -resize 900x -colors 64``. The spine's logic fills
the south-west corner by the core ports and the lower corridor between
the banks.
