ECO with the routed wires kept
==============================

The ECO stage of release 1.0 removes every signal wire and routes the whole block again from the global
routes (56 minutes of detailed routing in the release build, beside other runs). These two runs tried to
keep the routed wires and route only what the repair changed. Both started from the routed base database
of release 1.0 (``base/6_final.odb`` of the release build, ``2026-12-23-release``) on this machine, with
the flow's settings.

Changed nets only
-----------------

A copy of ``flow/eco.tcl`` destroyed the wires of the changed nets alone, ran the incremental global
route to its end and then ``detailed_route``, on 4 threads. The repair itself was that of the release:

.. code-block:: text

   worst slack max -23.49
   worst slack min 1.18
   [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 73 hold buffers.
   [INFO FLW-0970] 154 nets changed

The detailed router then reported violations over the whole die on wires that the ECO had not touched:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2168285.
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Min Area        220503      0  95801      0  17227      0   4650      0    723      0     94
   Rect Only       148132      0 499660      0 146025      0  31534      0  11636      0   1985
   Short           140009      4 370173      3 129085      3  45554      0  25542      0   5289

The total wire length, 458,360 um, was that of the base route (458,286 um), so the kept wires had not
been duplicated. The first optimization iteration held the count at 2,166,599 after 30% of the die, and the
run was stopped there, 18 minutes into the detailed route.

Nothing changed
---------------

To separate the repair from the router, a second run loaded the same database, removed the fillers, ran
the incremental global route with no change in between and then ``detailed_route`` on 2 threads. With
no net changed and no wire destroyed, the router stopped in its first pass on a pin that no ECO had
touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_regs.gen_bucket\[19\].interval\[9\]$_DFF_P_/SE does not have access point
   Error: plain.tcl, 6 DRT-1231

Result
------

The detailed router of the installed OpenROAD does not take the routed wires of this block back as it
reads them from the database: unchanged, it stops on pin access, and with 154 nets rerouted it reports
2.17 million violations. The ECO stage therefore keeps its full detailed route from the kept global routes
(``flow/eco.tcl``), and its other parts stay incremental: the global route reroutes only the changed nets,
and every cell that repair leaves as it is stays locked through detailed placement. Holding the wires
would need the untouched nets taken out of the router's view, as fixed special wiring in a scratch
session, and the new routes spliced back. That was not tried.
