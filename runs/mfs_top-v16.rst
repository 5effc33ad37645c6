The top's layout v16: each core's input stage held at its pins during global placement
======================================================================================

This record covers the top's layout v16 on the RTL at ``4e31e41``, which
the specification's section RTL freeze names. The RTL, the bench and the
bank are unchanged. The figures of each run are in ``runs/runs.csv`` under
the run's name. Slack before routing is the flow's, with estimated
parasitics, so it is an estimate.

A new machine
-------------

The build folder of layouts v15 and v15b did not carry over to this
machine, so the bank and the top were built again from the committed files.
``make bank-final bank-views NUM_CORES=8`` gave the figures of
bank-final-z to the digit in 74 minutes (bank-final-aa), and the bank's
whole sign-off run on it reads SIGNOFF PASS (bank-signoff-v). ``make
test`` passes at both levels with sign-off 1.6d (top-bench-h).

The placer's timing view
------------------------

Layout v15b left open why the placer's timing-driven iterations report a
worst slack of about -2 ns (GPL-0106). The repair limits of the placement
stage, a fanout of 16 and a transition of 320 ps, were set only after
global placement, so the placer's virtual repair worked without them. They
now stand before it (``8f31683``). In a scratch placement with that change
alone, on bank views written from the bank's stitched placement
(top-place-probe-v16a), GPL-0106 still read -2e-09 s at both
timing-driven iterations, and the worst path was core 2's return payload
gate enable again (-61.6 ps, with the gates' -200 ps latency)::

   c2_ret_ready (34,0) port
   wire65631    (72,24)  BUFx6f
   wire65630    (111,49) BUFx6f
   wire65629    (151,73) BUFx6f
   _073344_     (190,98) NOR2x2
   _073345_     (191,98) INVx4
   u_return.core[2].u_payload_gate.u_icg  (191,98)

(cell locations in um). The gate and the logic in front of its enable sat
in the spine, some 250 um of path from the pin. What the -2 ns is remains
open.

Input stages held at their pins
-------------------------------

Change (``8f31683``): before global placement, every register of a core's
port that takes one of the core's valid or ready inputs through logic
within the cycle, and the return output stage's valid register and payload
gate, are placed at that input's pin, 6 um inside the edge in a lane per
channel, and held there (FIRM) through global placement. They are free
again for repair and legalization. The return arbitration (selects and
grants) and the return buffers and credit counters at the banks are left
free, since they also take the banks' return outputs within the cycle.
84 cells are held: ten write-channel and six read-channel registers, three
message registers, and the return stage's valid register and gate, for
each core.

Placement (top-place-v16) read -48.0 ps, TNS -1.9 ns. The payload gates'
enables are no longer among the 40 worst endpoints (core 2's read -58.7 ps
in top-place-v15b). The worst path now runs from core 2's read entry
through the read check and the send decision in the spine to core 2's write
data pointer at the pins, and the next are the broadcast address registers
(-42.6 ps). A first start of this run stopped at its end with STA-0341,
because its script was replaced on disk while it ran; its reports read
-52.4 ps.

After the tree (top-cts-v16) setup reads -62.6 ps at SS, where v15b read
-123.2 ps, and core 2's payload gate enable -49.4 ps. The worst path is
core 1's message ready register::

   input external delay                      384.0 1104.5
   c1_msg_type[0] (in)                        26.9 1131.4
   input62322/Y (BUFx12f)                     21.9 1153.2
   _096043_/Y (NOR2x2)                        12.3 1165.5
   _096047_/Y (AND3x4)                        41.9 1207.5
   rebuffer62128/Y (BUFx12f)                  79.0 1286.5
   _096053_/Y (MAJx2)                         68.1 1354.5
   _096054_/Y (AO21x1)                        20.4 1374.9
   _096057_/Y (AO22x2)                        32.3 1407.3
   wire48983/Y (BUFx16f)                      30.1 1437.4
   _096058_/Y (AOI21x1)                      126.7 1564.1
   core[1].u_port.message_ready_q/D                  1564.2
   clock at the register 637.4, uncertainty -28.0, setup -50.8
   slack                                             -62.6

The register is held at the pin, but the logic that decides its next
value also reads the scoreboard's commit queue and was placed in the
spine, so the path runs out from the pin and back. The broadcast return
counters behind ``c1_ret_ready`` and core 2's return selects follow
(-53.6 ps and -47.5 ps).

Hold after the tree reads -82.0 ps at SS and -53.3 ps at FF at a single
endpoint, core 1's ``message_type[1]`` register, from its input pin. The
register is clocked 108 ps after the reference register of the port
budgets, and the hold repair left it (RSZ-0064), since the input buffer
that drives it also drives the setup-critical message ready logic. Every
other hold endpoint is met after the tree. The later stages repair hold
with the same command, which may leave this endpoint too; a delay cell in
front of that register's data pin alone (``insert_buffer -load_pins``)
would leave the message ready logic as it is. Neither has been tried.

Picture: ``runs/mfs_top-place-v16.png``, the placement stage's image of
v16 (``3_place.png``), scaled to 900 pixels wide with
``convert 3_place.png -resize 900x -colors 64``. The spine's logic fills
the corridor under the west pair and the lower half of the spine.

Only the message registers and the return output stage held
-----------------------------------------------------------

Holding the write and read channels' registers at the pins drew the
paths through the send decision, which lies in the spine, out to the pins
and back: the worst path of top-place-v16 runs from core 2's read entry
through the read check and the send decision to core 2's write data
pointer. A scratch placement on the same bank views as
top-place-probe-v16a held only the message registers of each port and
the return output stage's valid register and payload gate, 20 cells, and
read -6.1 ps with a single failing endpoint, core 1's message ready
register (top-place-probe-v16b), where the same build read -61.6 ps with
no cell held. Change (``4b0b0c6``): the placement stage holds these 20
cells alone, and the write and read channels' lanes stay empty, so that
the held cells stand where the scratch placement put them. Layout v17
runs from it.

Layout v17 on the routed bank's views read -47.0 ps after placement, TNS
-0.97 ns, half of v16's (top-place-v17), but its worst endpoints are core
2's write entry valid registers and pointers, as in v16, and not the
single message ready register of the scratch placement: the -6.1 ps of
top-place-probe-v16b, on other bank views, was not reproduced. After the
tree it reads -71.2 ps, TNS -5.7 ns, at core 1's message ready register,
then core 3's and core 0's return output valid register (top-cts-v17),
which is worse than v16 after the tree (-62.6 ps). Hold misses at core
1's ``message_type[1]`` register again (-72.7 ps at SS, -46.6 ps at FF),
for the reason given above; in v16 the repair after global route met it.

After global route v17 reads -44.4 ps, TNS -2.6 ns, with no congestion
(top-grt-v17), 8.8 ps worse than v16. Its worst endpoints are core 2's
return selects and message row registers and the broadcast address
registers. The repair after global route met the hold of core 1's
``message_type[1]`` register here too: +24.8 ps at SS and +11.0 ps at FF.
Detailed routing started on v17, since it is the layout of the present
placement script (``make top-route NUM_CORES=14``). Its third
optimization iteration ended with 62 violations (from 27,875 after the
first pass), and the route had not ended at this record's last change, so
v17 has no routed figures.
