Release 1.1 rebuilt as the base of release 1.2
==============================================

Release 1.2 is a change of the lower metal layers of the release 1.1 layout, so it needs release 1.1's
final database rebuilt exactly. A clean clone of 3134069, whose build inputs are those of the release
commit cb66a51, ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` with ``build/`` a link to an
empty folder. It started at 09:41 UTC and ended after 3 h 18 min 59 s (``time``), in one command.

The machine is of the same kind as the two earlier release runs, so this is not a build on another
machine:

.. code-block:: text

   processor: AMD EPYC, family 23, model 1
   processors visible: 15 of 15, memory 47 GiB
   kernel: 6.18.44-fc-v5701, C library 2.41
   openroad: 26Q2 , sha256 612d115f42d6b5f4
   yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
   signoff: signoff 1.6d

Verdict
-------

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        36 of 36 items passed, 189 s
   PASS  clocks       16 of 16 items passed, 875 s
   PASS  drc          3 of 3 items passed, 1160 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS quena_rcs: 30 passed; not applicable: lock, frozen, antenna, levels
   own checks: 0 of 5 failed
   FLOORPLAN CHECK PASS
   VIEWS CHECK PASS
   handoff timing: PASS

``lock`` was not applicable because the clone had no locked limits beside it to compare with. The same
check passed in the working checkout on the same day (``signoff run signoff/quena_rcs.toml --only lock``).
The figures equal release 1.1's: setup +35.1 ps at SS and +275.8 ps at FF, hold +22.9 ps at SS and
+3.7 ps at FF, IR drop 2.04%, SLVT 3.6% (2,119 of 58,880 cells), insertion 68.4 to 304.3 ps.

Layout digests
--------------

``make layout-digest`` printed the same lines as the second release run (``2026-12-24-release-1.1-second``)
at every stage, so the final database is release 1.1's:

.. code-block:: text

   base/5_route                 141732 instances  d7c11778a028f66e  order c765dd32ddaa8c0f  free none  routes be669e7396384c41
   base/6_final                 141732 instances  d7c11778a028f66e  order c765dd32ddaa8c0f  free none  routes be669e7396384c41
   eco/6_final                  141808 instances  1de41865bd8a3be5  order 08d2b10cc8cbe758  free none  routes 0d64dbb042062495

The release 1.2 patch (``eco/patch.py``) reads these three digests from ``eco/base_digests.txt`` and stops
on any other start database.

Read back from DEF
------------------

The change is written to the final database through a DEF, so the final DEF of release 1.1 was read
into a new database with the flow's LEF files and compared with the release 1.1 database by
``signoff run signoff/quena_rcs_r12.toml --only frozen`` (``keep`` = base_layers, pins, pin_order,
outline; ``layers`` = M5 to M7, V4 to V6):

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 160 s

with 0 cells added, removed, resized or moved and 0 nets rerouted. The read-back loses nothing that the
frozen check compares.
