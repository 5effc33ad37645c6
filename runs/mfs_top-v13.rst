The send decision without the released-count lookup, and the top's layout v13
============================================================================

This record covers the RTL change that took the write check's lookup off
the send decision's path, the reset synchronizer's own last stage for the
ready outputs, the bench and model work that came with them, and the new
layout of the top. The bank's layout is unchanged. The figures of each run
are in ``runs/runs.csv`` under the run's name. Slack before routing is the
flow's, with estimated parasitics, so it is an estimate.

The send decision
-----------------

Sign-off on top-final-v12 (top-signoff-v12) missed setup in ``func`` at SS
by 85.2 ps on 141 endpoints, every one behind the send decision. The worst
path ran from a port's write column copy through the released-count
lookup of the four readers and the write check (some 560 ps at SS) into
``send_write`` and a broadcast valid register. In the same session the
read check's path from ``read_select_pointer`` missed by 58 ps, 137 ps of
it in the pointer's buffer tree in front of the committed-count lookup::

   Startpoint: core[0].u_port.write_column_copy_q[46]$_DFFE_PP_
   Endpoint: u_broadcast.core[0].bank[2].valid_q$_SDFF_PP0_
     0.7036 ^ core[0].u_port.write_column_copy_q[46]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
     1.2084 v _57698_/Y (OR3x1_ASAP7_75t_SL)
     1.4348 ^ _59963_/Y (AND4x2_ASAP7_75t_SL)
     1.6360 ^ u_broadcast.core[0].bank[2].valid_q$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)
    -0.0852   slack (VIOLATED)

Fix (``5bb6c0a``): the scoreboard checks both entries of each skid buffer
in every cycle. A write is sent on its entry's result of the cycle before,
which the port holds in a register for each entry (``write_pass_q``), so
it leaves its channel one cycle later than before. A read selects its
head's result behind the check with its own pointer copy. The workload run
still gives 4.00 accesses per cycle and the read latency stays 8
(top-bench-d). The one-cycle-old result is still true when used, because a
released count only rises except at a clear, which drops the waiting
writes of its slot. The assertion ``write_pass_still_holds`` states it,
and ``make assertions`` now checks every assertion of the RTL in every
bench test, since sign-off's bench builds without ``--assert``
(assertions-a, 16 of 16; assertions-negative-a, where a copy whose new
entries load a passing check fails 8 of 16 tests on that assertion). The
pipeline model follows the change and passes, and its new break
``NEW_WRITE_PASSES`` fails as expected (model-n).

Sign-off's mutant check on the new RTL caught 29 of 30 (top-mutants-e):
bit 2 of one reader's lookup in core 1's write entry 0, stuck at 1,
survived, since the bench's ring cases paired each writer with one last
reader per slot. The bench's new ``ring_lookup`` holds a write for every
writer, reader, row table entry and skid entry at a released count of 0,
and lets counts of 1, 2, 4 and so on to 256 pass; the mutant check then
caught 30 of 30 and 20 of 20 (top-mutants-f).

The reset synchronizer
----------------------

On v12 the four paths from ``rst_n`` to core 2's ready outputs missed
their one-cycle bound by 13.7 ps. Synthesis had folded the inversion of
the synchronizer's last stage into the spine's logic, so its QN drove some
2,000 loads, and core 2's ready inverter hung three buffers deep in that
tree::

   0.8637 ^ u_reset_sync.u_second/QN (DFFASRHQNx1_ASAP7_75t_SL)
   1.0201 ^ fanout48013/Y (BUFx4_ASAP7_75t_SL)
   1.0688 v core[2].u_ready_reset/Y (INVx2_ASAP7_75t_SL)
   1.1475 v c2_rd_ready (out)
  -0.0137   slack (VIOLATED)

Fix (``f1c441b``): the core clock's synchronizer has a third cell, a copy
of the last stage, whose QN drives the four ready inverters alone.

The top's layout v13
--------------------

``make top-place NUM_CORES=10`` (82 minutes with synthesis; 54,385 cells
synthesized, 3,400 more than v12 for the second check of each entry) gave
-21.7 ps in the flow's estimate on two endpoints, where v12 had read
-87.4 ps: core 3's registered write check (``write_pass_q``) and a return
select. The send decision is no longer among the worst paths.

The tree stage stopped once with ODB-0370: its repair buffered the enable
of a return payload clock gate, which the stage had marked do-not-touch
with the clock buffers. The gates' masters are all in the dont-use list,
so the mark now stays on the clock and delay buffers alone (``d7f4988``).
The second start (10 minutes; top-cts-v13) ended at -36.9 ps with hold
met at both corners (+24.0 ps SS, +9.5 ps FF). The worst paths are core
2's inputs (``c2_ret_ready`` into the return payload gate's enable,
``c2_msg_column`` into ``message_select``) and the return credit
registers. The global route (32 minutes; top-grt-v13) ended at -16.4 ps
with 0.12 ns of negative slack in all and no congestion marker, and
detailed routing went ahead on it.

The detailed route (71 minutes; top-route-v13) ended with 0 violations
and 0 antenna violations. The ECO stage (top-eco-v13) read -16.7 ps of
setup at SS and -12.3 ps of hold at FF on the extracted routed layout,
clocked seven registers later (all on port paths, where the skew window
bounds the move), sized the setup misses down to -7.85 ps on nine
endpoints (the worst a return select of core 3) and repaired hold to
+10.0 ps with 208 buffers. Its ECO route of every net was in its second
iteration when the machine was replaced, and layout v13 has no final
database and no sign-off figure.

The ECO stage's setup repair had stopped at 120 moves and a margin of
0, a limit set while the ECO route routed the changed nets alone. Since
the ECO route routes every net again, the repair now runs to every
failing endpoint with 12 ps of margin for up to 400 moves:
on top-final-v12 sign-off had read 12.4 ps worse than the ECO stage.

Layout v14: both levels again on a new machine
----------------------------------------------

The machine was replaced, and both levels were built again from an empty
build folder with the flow as committed. ``make bank-final bank-views
NUM_CORES=8`` (1 h 17 min; bank-final-z) gave the figures of bank-final-y
to the digit, with its ECO route in two starts as before, and the whole
sign-off run reads SIGNOFF PASS (bank-signoff-s, 42 minutes). The top's
synthesized netlist, placement and tree equal those of v13 to the digit
(top-place-v14, top-cts-v14); its global route reads -16.7 ps where v13
read -16.4 ps (top-grt-v14), and its detailed route ends with 0
violations (63 minutes at 14 threads; top-route-v14).

The ECO stage (top-eco-v14) read far worse figures on the extracted
routed layout than v13's had: -51.4 ps of setup at SS and -29.4 ps of
hold at FF, against -16.7 ps and -12.3 ps. The worst setup path leaves
bank 0's ``ret_core[0]`` at 851.8 ps and spends 225 ps in four BUFx12f
wire buffers before the return select's logic; the worst hold paths end
at bank 3's request data inputs, whose view asks 134.5 ps of hold at FF.
Sizing took the first path out within eight moves, and the repair ended
at -13.8 ps at ``u_return.core[3].select[4]``, 22 endpoints within the
margin of 12 ps; hold was repaired to +10.0 ps with 417 buffers, against
208 on v13. Timed on the repaired database with the routed layout's
parasitics and the new nets estimated (a session of its own, beside the
ECO route), that endpoint reads -17.6 ps on a path from bank 0's
``ret_core[0]`` through the same four wire buffers (225 ps at SS after a
clock-to-output of 419.3 ps), and the worst reads -22.8 ps at
``u_return.core[2].select[3]``; the twelve endpoints that the report listed all miss, return selects
and return credit registers::

   u_return.core[2].select[3]$_SDFF_PP0_/D        1475.9 1498.7  -22.8 (VIOLATED)
   u_return.core[3].select[4]$_SDFF_PP0_/D        1469.7 1487.2  -17.6 (VIOLATED)
   u_return.core[2].select[2]$_SDFF_PP0_/D        1478.3 1491.3  -13.0 (VIOLATED)
   u_broadcast.core[2].bank[1].return_count[1]$_SDFF_PP1_/D  1465.0 1473.3  -8.4 (VIOLATED)

After the ECO route (0 violations, one start of 79 minutes) the flow read
-26.2 ps of setup at SS and +8.7 ps of hold at FF (top-final-v14). The
timing checks of sign-off (top-signoff-v14-timing) read the same -26.2 ps
in ``func`` at SS on 36 endpoints, every one on the return path, with the
other 35 slack items passing. The skew-room report (top-skew-room-v14)
finds every one of the 28 missing registers with 50 to 81 ps of room for a
later clock. The ECO stage had given them none: its slack search took the
first path of a search that returns one path for each group, which for the
return selects was a reset path of the max-delay group at +694.6 ps, so the
loop that adds clock stages never started (probe-eco-skew-v14). The search
now takes the worst over every group; that change has not run on a layout.
