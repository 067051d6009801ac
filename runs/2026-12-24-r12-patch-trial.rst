Release 1.2: first patch and scratch route on the release 1.1 database
======================================================================

``eco/patch.py`` and ``eco/route.py`` were run by hand on a release 1.1 final database whose digests
equal the release record (``eco/6_final`` 1de41865bd8a3be5, order 08d2b10cc8cbe758, routes
0d64dbb042062495), from the working checkout at 69f7ad7 with these scripts uncommitted.

Patch
-----

On a copy of the database with one filler moved by one site (``tests/cases/r12_base_moved_cell.tcl``)
the patch stopped before any change and wrote nothing:

.. code-block:: text

   patch: STOP, build/checks/cases/r12_base_moved_cell.odb has digests 141808 6d801f58aaa75d7e 08d2b10cc8cbe758 0d64dbb042062495, release 1.1 has 141808 1de41865bd8a3be5 08d2b10cc8cbe758 0d64dbb042062495


The patch checked the digests (about 60 s), then connected eight spare cells and wrote the patched
database and DEF, the list of nets to route and release 1.2's chain record:

.. code-block:: text

   register spare_32_sdfhx1_11 at (97.28, 52.78) um, clock clknet_leaf_356_clk_regs
   chain 7: after u_shaper.keep_after_none\[15\]$_SDFF_PP0_, before u_shaper.bucket_tokens\[250\]$_SDFF_PP0_, 634 registers, inverting 0
   register island 32, output island 3
   patch: 8 spare cells used, 19 nets to route

.. list-table::
   :header-rows: 1

   * - Island
     - Spares
     - Function
   * - 32, at the ``EXCESS_ENABLE`` bits
     - ``SDFHx1``, two ``INVx2``, ``AO22x1``, ``NOR2x1``
     - ``MARK_EXCESS`` and its next state, cleared by the core reset
   * - 3, at ``ms_desc[64]``
     - ``NAND2x1``, ``INVx2``, ``OAI21x1``
     - the term of ``ms_desc[64]``, from the D net of ``ms_recirc`` and so inside the ready reset

The ``ms_desc[64]`` register stands at (38.8, 62.9) um, on the west side near ``fp_desc``, so its island is
island 3. Of the 19 nets, 7 only gain pins and keep their wires, with a branch to the existing pin nearest
the new ones (among them the leaf clock net, a scan-enable net and the inverted grant_conforming net,
which has M5 wiring). The other 12 are new nets, the two tie nets and the two nets that lose a pin (the
broken chain link and the old D net of ``ms_desc[64]``), and are routed whole. Both nets that lose a pin
lie on M1 to M4.

Scratch route
-------------

The scratch session read the patched DEF, held 59,327 nets as special wiring (1,288,260 shapes, patches
read from the DEF) and routed the changed nets with the signal layers set to M2 to M4.

In the first complete run the tapped nets kept their old wires as special wiring of their own. Neither
router took them then: global routing reported ``Routed nets: 12`` of 19, and the seven tapped nets came
out of the detailed route with no new wire, so the splice stopped (``splice: _00239_ has no routing``).
Their old wires are now held on a special net beside each of them (``NAME_held``), and the tapped net keeps
only the pin it is tapped at and its new pins. The second run routed all 19:

.. code-block:: text

   [INFO GRT-0014] Routed nets: 19
   [INFO DRT-0199]   Number of violations = 132.
   [INFO DRT-0199]   Number of violations = 22.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 342 um.
   Total wire length on LAYER M2 = 92 um.
   Total wire length on LAYER M3 = 93 um.
   Total wire length on LAYER M4 = 156 um.
   Total wire length on LAYER M5 = 0 um.
   route: 244 s

Because the router took the held wires of a tapped net as another net's, a new branch keeps a
different-net spacing from them, which is stricter than the kit asks of one net.

Two earlier tries stopped on a patch written with ``TAPER``, which the patch reader did not know, and on
the deprecated ``-bottom_routing_layer`` option of ``detailed_route``. Both were fixed in the scripts.

Splice
------

``eco/splice.py`` put the 19 routes into the patched DEF, whole for the 12 nets routed whole and as further
``NEW`` statements after the old wires for the 7 tapped nets, and ``eco/final.tcl`` read the result into
a new database with the flow's LEF files.

The change's ``frozen`` check (``signoff run signoff/quena_rcs_r12.toml --only frozen``), with the spliced
database standing in for the final one, held it to the rebuilt release 1.1 database with ``keep`` =
base_layers, pins, pin_order, outline and ``layers`` = M5, M6, M7, V4, V5, V6:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 196 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - ``cells_added``
     - 0
     - at most 0
   * - ``cells_removed``
     - 0
     - at most 0
   * - ``cells_resized``
     - 0
     - at most 0
   * - ``cells_moved``
     - 0
     - at most 0
   * - ``nets_rerouted``
     - 19
     - at most 60

So every cell and fill of release 1.1 keeps its type and place, and M5 to M7 with V4 to V6 are unchanged.

Not done yet
------------

The spliced database has not been through the flow's final report and GDS step, so there is no release
1.2 GDS, timing, DRC draw or sign-off yet. None of these steps is called by make yet. The testbench patch
is not committed.
