Release 1.1 builds: leaf clock buffers, the ECO's load repair and the release run
==============================================================================

These runs took the 1.1 flow from the first build's clock slew miss (``2026-12-23-spares``) to the build
whose views release 1.1 commits. Two builds ran side by side on one machine, each with ``NUM_CORES=8``:

- A, the release run: a clean clone of commit da3f0a5 with ``build/`` a link to an empty folder, which
  ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``.
- C, the repeatability build, in a second checkout of the same commits: synthesis and floorplan as in A,
  step 3_1 at ``NUM_CORES=4``, and then ``tests/cases/shuffle_free_slots.tcl`` (seed 20261223) created
  1,500 nets and 1,500 filler instances in ``3_2_place_iop.odb`` and deleted them in a random order, so
  that global placement started from shuffled free slots. The rest ran with ``make place``, ``make cts``
  and ``make final`` at ``NUM_CORES=8``.

C ran ahead of A by about 45 minutes and showed a load miss after its ECO (below). A's ECO was stopped
while it routed, the ECO script was changed (commit 987605b, which changes ``flow/eco.tcl`` and documents
only), A's checkout was moved to that commit and the same ``make signoff`` resumed: every stage of A
before the ECO is that of the clean build of da3f0a5, and the ECO and everything after it were built at
987605b. C's ECO was run again at 987605b as well.

Leaf clock buffers
------------------

``flow/cts_post.tcl`` now takes every clock buffer that drives register clock pins back to the centre of
its sinks when it stands more than 15 um from it or has a macro between (``CLOCK_LEAF_REACH_UM``). In C
it moved 32 buffers: 25 gated leaf buffers of the front-panel prefetch entries, all across the
front-panel macros, five of queue heads and two of skid entries, 15.0 to 24.3 um each. The largest move
in the detailed placement after it was 20.4 um. After the tree the placement estimate gave setup +58.7 ps
and hold +5.81 ps (the first build: +4.8 ps hold).

On C's layout after its first ECO, ``signoff run --only clocks,electrical`` gave the clock slew at TT as
53.2 ps at its worst pin, ``u_fp_buffer.gen_prefetch[3].entry_desc[89]`` (the first build: 62.2 ps),
with no pin over the 60 ps bar, and ``clocks`` passed 16 of 16 items.

Load miss after the ECO
-----------------------

The same run failed ``electrical`` on one pin:

.. code-block:: text

   fail capacitance/func/TT: 1 pins over; worst _85574_/Y 23.4 fF (at most 23.04)
   fail capacitance/func/FF: 1 pins over; worst _85574_/Y 23.92 fF (at most 23.04)

``_85574_`` is an AOI21x1 that drives nine gates spread over 20 um. The routed base layout already loaded
it with 24.11 fF at FF on the flow's own extraction (18.64 fF of wire), and the ECO repaired slew and load
only on the placement estimate, which put the net inside its 20% margin. C's first ECO (at da3f0a5)
started from setup +32.2 ps and hold +0.29 ps on the routed base, found 70 hold endpoints, inserted 56 hold
buffers, resized one cell for slew and changed 151 nets. A scratch run of ``repair_design -slew_margin 20
-cap_margin 20`` on the extracted wires of the routed base found the capacitance miss and 25 slew
violations inside the margin, and mended them with 24 buffers in 23 nets and 2 resizes. The ECO now runs
that repair first (commit 987605b, ``doc/plan.rst``, ECO).

The ECO at 987605b
------------------

Both builds made the same repair from the same routed base:

.. code-block:: text

   worst slack max 32.20
   worst slack min 0.29
   tns max 0.00
   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 24 buffers in 23 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 70 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 75 hold buffers.
   [INFO FLW-0970] 202 nets changed

In C the ECO script took 61 minutes, 50 min 11 s of it in the detailed route of every signal wire
(``DRT-0267 ... elapsed time = 00:50:11``, no violation left), with A's ECO beside it; the base layout's
detailed route had taken 49 min 13 s. ``make eco-frozen`` on C's layout (``signoff run
signoff/quena_rcs_eco.toml --only frozen``, 3 min 12 s) passed 3 of 3 items, with the routed base
database as its start and placement, pins and outline kept:

.. code-block:: text

   cells_added 99, cells_removed 0, cells_resized 2, cells_moved 0, nets_rerouted 32733

The 99 added cells are the 24 load and slew buffers and the 75 hold buffers; no start cell moved. All
32,733 routed signal nets count as rerouted, since the router lays every signal wire again
(``2026-12-23-eco-kept-wires``). ``signoff run --only clocks,electrical`` on C's final layout gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 625 s

Layout digests
--------------

``make layout-digest`` in each build folder gave the same lines for A and C at every saved stage, from
step 3_1 through the ECO's final database (placement, database order, free slots and routes), and the
two final DEF files are equal byte for byte:

.. code-block:: text

   base/3_1_place_gp_skip_io     57300 instances  109d8efc0d06c02d  order 41a627a7394f4c26  free 87f9fefb6618de68  routes none
   base/3_3_place_gp             57397 instances  21d0fdbd8f406ae5  order b988a838fa496ac2  free d6bfd534c8776b1b  routes none
   base/3_4_place_resized        57397 instances  21d0fdbd8f406ae5  order b988a838fa496ac2  free d6bfd534c8776b1b  routes none
   base/3_place                  57397 instances  31ec2da1972b62f9  order b988a838fa496ac2  free d6bfd534c8776b1b  routes none
   base/4_cts                    63497 instances  834f038863aec6ca  order c98f84227e8e7a3d  free none  routes none
   base/5_1_grt                  63808 instances  6bf4580958277410  order 763d75b1c60e7e94  free none  routes none
   base/5_route                 141732 instances  d7c11778a028f66e  order c765dd32ddaa8c0f  free none  routes be669e7396384c41
   base/6_final                 141732 instances  d7c11778a028f66e  order c765dd32ddaa8c0f  free none  routes be669e7396384c41
   eco/6_final                  141808 instances  1de41865bd8a3be5  order 08d2b10cc8cbe758  free none  routes 0d64dbb042062495

C's step 3_1 ran at 4 threads and gave A's free-slot digest, so another thread count did not change the
order there. The shuffle came after it: before global placement the ordering took 2,501 nets and 2,501
instances in C (``FLW-0941``), the 1,500 of the shuffle among them. By the checksums in the flow's logs,
C's databases of steps 3_3 to 3_5 differ from A's in their bytes while their digests are equal, and from
the tree on (``4_1_cts.odb``, ``eb3e89c1e67d``) they are equal to the byte. The first
build of the 1.1 flow (``2026-12-23-spares``), made before the ordering ran ahead of global placement,
had the same digests through step 3_5 (``31ec2da1972b62f9``, order ``b988a838fa496ac2``), and its shuffled
build did not. The global route (``e39e7695b2ba``), the detailed route (``83d84f5080e7``) and the routed
base after fill (``4296f40acc40``) are also equal to the byte in A and C.

So two builds from two free-slot orders, a clean one and a shuffled one, reached the same layout
through the ECO. The third order, the second clean-checkout build of the release commit, is yet to run;
until it agrees, ``layout_repeatability`` stays in ``signoff/pending``.
