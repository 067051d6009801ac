Release 1.2: first patch and scratch route on the release 1.1 database
======================================================================

``eco/patch.py`` and ``eco/route.py`` were run by hand on a release 1.1 final database whose digests
equal the release record (``eco/6_final`` 1de41865bd8a3be5, order 08d2b10cc8cbe758, routes
0d64dbb042062495), from the working checkout at 69f7ad7 with these scripts uncommitted. They are not yet
called by make, and no final database, GDS or sign-off of release 1.2 exists yet.

Patch
-----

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
read from the DEF) and routed the 19 nets with the signal layers set to M2 to M4:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 173 um.
   Total wire length on LAYER M2 = 43 um.
   Total wire length on LAYER M3 = 62 um.
   Total wire length on LAYER M4 = 67 um.
   Total wire length on LAYER M5 = 0 um.
   Total number of vias = 343.
   route: 167 s

The first try stopped on a patch written with ``TAPER``, which the patch reader did not know, and the
second on the deprecated ``-bottom_routing_layer`` option of ``detailed_route``. Both were fixed in the
scripts before this run.

Not done yet
------------

The routed nets are not yet spliced into the patched DEF, so there is no release 1.2 final database,
GDS, timing, ``frozen`` figure, DRC draw or sign-off. The testbench patch is not committed.
