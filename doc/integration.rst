Quena-RCS integration notes
===========================

Quena-RCS is placed once in each of the sixteen pipelines, between the parser, the traffic manager and the
match stage. These notes give what the pipeline assembly must provide and what it receives. Ports and
registers are specified in the interface document, and the design's sizes and margins in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 850 MHz (1176 ps). Port budgets count from the mean clock arrival at the block's registers, and the
       block's insertion delay is held to 350 ps at SS to match the parser's and the match stage's trees.
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - Active low, asynchronous at the pin, low for at least two ``clk`` periods.
   * - ``presetn``
     - Active low, asynchronous at the pin, low for at least two ``pclk`` periods.

Either reset can be applied alone. After a core reset the calendar is cleared for 128 cycles, and APB
accesses end with ``pslverr`` until the APB side sees core-ready, a few ``pclk`` cycles after the sweep.
Software therefore polls a register until it reads without ``pslverr`` before it configures the shaper.
Traffic can flow from the fifth ``clk`` cycle after ``rst_n`` rises.

Port timing
-----------

The block registers every input and drives every output from a flip-flop. The budgets outside the block
are those of the specification, and every port is timed against a ``BUFx2_ASAP7_75t_L`` driver and a
4 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Outside the block, ``func``
   * - ``fp_in_*``
     - west
     - 470 ps, both directions
   * - ``rc_*``
     - north, each port above its queue pair
     - 645 ps, both directions
   * - ``ms_*``
     - east, middle of the edge
     - 530 ps
   * - APB
     - south
     - 5 ns
   * - ``scan_*``
     - south
     - 5 ns in ``shift``
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - south, centre
     -

Constraints for each mode are in ``constraints/func.sdc`` and ``constraints/shift.sdc``.

Shaper configuration
--------------------

The block does not check the shaper settings against the rules that protect the front panel. Software
keeps the port rates within 0.2997 slots a cycle in total, each port's class rates within its port rate,
every depth within the delayed-refill rule, and the front-panel backlog bound at 63 descriptors or
fewer, as the plan's section Shaper depth rules gives them. ``model/bounds.py`` computes both bounds for
a proposed setting. Quanta are rounded down to the 8.8 grid.

Power
-----

VDD and VSS are reached on M7 straps that lie under the feed points of the chip's redistribution layer,
on a 30 um pitch for each rail with VSS offset 15 um from VDD. No layer above M7 is used. The SRAM
macros' power is taken as 2.0 mW for each ``fakeram_256x64`` and 1.2 mW for each regfile, since the
macros have no characterized power.

Test
----

Full scan in 16 chains: chain 15 holds the ``pclk`` domain and chains 0 to 14 the ``clk`` domain, balanced
by length. ``scan_en`` high shifts every chain, with both clocks driven at 10 ns by the tester. ASAP7's
scan flip-flop has only an inverted output, so a chain inverts its data once for each flip-flop; the
order and inversion of every chain are written by the flow with the layout.

Hand-off views
--------------

``make handoff`` writes these under ``build/handoff``, from the ECO's final layout:

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``quena_rcs.odb``
     - routed database
   * - ``quena_rcs.gds``
     - layout with the standard cells merged in; the kit has no drawn layout for the SRAM macros, whose
       cells stay empty
   * - ``quena_rcs.lef``
     - abstract, pins on M4, M5 and M7, obstructions over the occupied layers
   * - ``quena_rcs_slow.lib``, ``quena_rcs_fast.lib``
     - timing models at SS and FF, each written in a session with that corner alone, from ``func.sdc``
       without its driving cells
   * - ``quena_rcs.v``
     - final netlist without physical-only cells
   * - ``quena_rcs.spef``
     - the flow's extracted parasitics
   * - ``func.sdc``, ``shift.sdc``
     - constraints of the two modes
   * - ``make_platform.py``
     - the stack set-up script, which cuts the installed platform to M7

The abstract and the two timing models are also committed under ``handoff/``. The whole sign-off run
rebuilds them and its ``rebuilt`` check holds the committed copies to the new ones. The committed copies
are those of the signed-off layout. One earlier build machine placed the block slightly differently, and
its models differed in 993 entries at SS and 813 at FF (``fp_in_valid`` loads 11.18 fF there against
10.95 fF), so a rebuild elsewhere should be compared with them before it replaces them. The timing models rest on the SRAMs' typical-only views, so
their figures are estimates.
