Timing margins of the routed layout
===================================

This run decided how much margin the routed layout can win without an RTL change. The routed base
layout of the third machine's build (``2026-12-22-third-machine``, commit 369a6bb) missed setup by
20.3 ps before the ECO, and the signed-off layout ended with hold at +3.2 ps at FF.

Worst paths after detailed route
--------------------------------

``make paths`` extracts the routed base database (``base/6_final.odb``) and reports the worst path to
each of the ten worst endpoints, setup at SS and hold at FF, each corner in a session of its own. Setup
at SS, in ps:

.. code-block:: text

      slack   launch  arrival    cells    wires    macro   stages  startpoint -> endpoint
      -20.3    435.8   1362.4    800.4    126.2      0.0       11  u_calendar.slot_events[15]$_SDFF_PP0_/QN -> u_calendar.gen_bank[7].u_sram.u_macro/wmask_in[16]
      -20.0    435.8   1362.0    798.4    127.9      0.0       11  u_calendar.slot_events[15]$_SDFF_PP0_/QN -> u_calendar.gen_bank[7].u_sram.u_macro/wmask_in[15]
       -2.0    435.8   1344.1    772.5    135.8      0.0       12  u_calendar.slot_events[15]$_SDFF_PP0_/QN -> u_calendar.gen_bank[7].u_sram.u_macro/waddr_in[5]
        0.2    435.8   1341.8    770.6    135.5      0.0       12  ... -> u_calendar.gen_bank[7].u_sram.u_macro/waddr_in[3]
        0.5    435.8   1341.5    770.1    135.7      0.0       12  ... -> waddr_in[0]
        5.1    435.8   1336.9    768.9    132.3      0.0       12  ... -> waddr_in[4]
       13.1    435.8   1328.9    766.2    127.0      0.0       12  ... -> waddr_in[1]
       13.3    435.8   1328.8    761.7    131.4      0.0       12  ... -> wmask_in[13]
       16.4    435.8   1325.6    759.7    130.2      0.0       12  ... -> wmask_in[20]
       17.0    435.8   1325.0    757.4    131.9      0.0       11  ... -> wmask_in[21]

All ten start at one flip-flop, ``slot_events[15]`` of the calendar, and end at the write mask and address
of calendar bank 7. The launch clock reaches the flip-flop at 279.0 ps and bank 7's ``wclk`` at 236.1 ps,
since the macros are clocked early by design to meet their 50 ps input hold, which costs these paths
43 ps. The flip-flop is an SDFHx1 driving 18.8 fF, so its clock to output is 156.8 ps with a 244 ps slew.
The data path then has 10 cells (800 ps with the flip-flop) against 126 ps of wire, and the macro's
setup is 50 ps. Logic depth and the single-strength flip-flop dominate, not wire and not the SRAM's access;
the early macro clock adds the rest.

Hold at FF, in ps:

.. code-block:: text

      slack   launch  arrival    cells    wires    macro   stages  startpoint -> endpoint
        2.3    159.5    206.7     38.5      8.6      0.0        3  rc_class[14] -> gen_port[4].u_requeue.input_class[2]$_DFF_P_/D
        3.5    186.5    186.7      0.0      0.2      0.0        0  u_regs.gen_bucket[26].interval[7]$_DFF_P_/QN -> u_regs.gen_bucket[23].interval[7]$_DFF_P_/SI
        4.4    181.1    235.9     52.5      2.3      0.0        5  gen_port[7].u_requeue.gen_skid[1].entry_desc[34]$_DFF_P_/QN -> gen_port[7].u_requeue.u_sram.u_macro/wd_in[34]
        4.6    180.3    236.1     54.2      1.6      0.0        5  gen_port[7].u_requeue.gen_skid[1].entry_desc[0]$_DFF_P_/QN -> gen_port[7].u_requeue.u_sram.u_macro/wd_in[0]
        5.0    184.7    208.0     22.9      0.5      0.0        2  gen_port[4].u_requeue.gen_skid[0].entry_desc[24]$_DFF_P_/QN -> gen_port[4].u_requeue.input_desc[29]$_DFF_P_/SI
        5.2    181.3    236.6     53.5      1.8      0.0        5  gen_port[7].u_requeue.gen_skid[1].entry_desc[31]$_DFF_P_/QN -> gen_port[7].u_requeue.u_sram.u_macro/wd_in[31]
        5.6    159.5    197.3     29.0      8.7      0.0        2  rc_class[11] -> gen_port[3].u_requeue.input_class[2]$_DFF_P_/D
        5.7    181.8    237.1     52.7      2.6      0.0        5  gen_port[7].u_requeue.gen_skid[1].entry_desc[30]$_DFF_P_/QN -> gen_port[7].u_requeue.u_sram.u_macro/wd_in[30]
        5.9    197.0    197.0      0.0      0.1      0.0        0  gen_port[5].u_requeue.gen_head[0].stored_desc[37]$_DFF_P_/QN -> gen_port[5].u_requeue.gen_head[2].stored_desc[33]$_DFF_P_/SI
        6.0    202.0    206.0      0.0      4.0      0.0        0  gen_port[5].u_requeue.gen_skid[0].entry_desc[24]$_DFF_P_/QN -> gen_port[5].u_requeue.input_class[0]$_DFF_P_/SI

Three kinds of path hold the least margin: recirculation inputs with no delay outside the block at their
first register, scan links between neighbouring flip-flops whose clock arrivals differ, and the skid's
data into queue macro 7, where the macro's 50 ps hold is met only by the early macro clock and a few
delay cells. The tree and the hold repair after it were built to an 8 ps hold margin, and the routed
wires took part of it.

Fix
---

The ECO repaired to a setup margin of 5 ps and a hold margin of 3 ps, less than the repair after the
tree (20 ps and 8 ps), so it stopped as soon as the routed misses were closed. ``flow/eco.tcl`` now
repairs to the margins of the repair after the tree. Since the ECO routes every signal wire again from
the global routes, a larger repair costs no more routing. A placement or clock-tree change could win more
on the calendar path, by clocking bank 7 later or placing ``slot_events[15]`` nearer its fan-out. Either
would rebuild every stage from the tree on and move the macros' input hold, which the early macro clock is
there to meet. It was not tried, because a rebuild with its sign-off takes over three hours and the ECO
closes the path with margin.

The ECO on the same routed base database, with the new margins:

.. code-block:: text

   worst slack max -20.31
   worst slack min 1.90
   tns max -42.29
   [INFO RSZ-0094] Found 13 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 68 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 67 hold buffers.
   [INFO FLW-0970] 142 nets changed

The earlier ECO resized one instance and inserted one hold buffer. Detailed routing of the new ECO took
65 min, with a placement run, a release trial and the DRC draws beside it. The flow's final report of the
ECO layout:

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - ECO at 5 / 3 ps
     - ECO at 20 / 8 ps
   * - Worst setup slack
     - +16.83 ps
     - +25.83 ps
   * - Worst hold slack, both corners
     - -0.55 ps
     - +3.22 ps

That ECO trial's layout was not the one released. The release build (``2026-12-23-release``), with the
same flow, placement and route guides, took the other outcome of detailed routing
(``2026-12-22-repeatability``), so its ECO started at -23.49 ps with hold at +1.18 ps, found 8 setup and
74 hold endpoints, and inserted 73 hold buffers. Sign-off of the released layout against the third
machine's, which the ECO at 5 and 3 ps made:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Third machine, ECO at 5 / 3 ps
     - Release, ECO at 20 / 8 ps
   * - Setup slack, ``func`` at SS
     - +16.8 ps
     - +26.8 ps
   * - Hold slack, ``func`` at FF
     - +3.2 ps
     - +6.3 ps
   * - Hold slack, ``func`` at SS
     - +17.6 ps
     - +19.0 ps
   * - SLVT share
     - 3.7% (2136 cells)
     - 3.7% (2137 cells)

The hold repair to 8 ps at FF ends at 6.3 ps because the router moves wires again after the repair. The
worst hold path is still the skid's data into queue macro 7, whose 50 ps input hold is met by skew and a
few delay cells, so a larger hold margin there would need the macros clocked earlier still. That clock-tree change
costs setup on every path into a macro, where the calendar path into bank 7 was the setup limit before
the ECO, so it was not made. Uncertainty, derates and budgets were
left as the specification gives them.
