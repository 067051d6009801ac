Three free-slot orders
======================

These runs test whether the flow of release 1.1 gives one layout whatever order the database's free
slots are in when a build reaches them. Two builds of commit 75f89b9 ran beside the first build of the
flow (``2026-12-23-spares``, called A here) on this machine, each from a clean clone with ``build/`` a
link to an empty folder into which the synthesis results of A were copied:

- B ran ``make eco NUM_CORES=4``, so that its floorplan and step 3_1 ran at another thread count than A's
  8, which gave another free-slot order in release 1.0 (``2026-12-23-database-order``).
- C took A's floorplan and steps 3_1 and 3_2, and before step 3_3 a script created 1,500 nets and 1,500
  filler instances in ``3_2_place_iop.odb`` and deleted them in a random order (seed 20261223), so that
  global placement started from shuffled free slots. It ran ``make eco NUM_CORES=3``.

The comparison is ``make layout-digest`` in each build folder. B and C reached their ECO's detailed route
before this record was written, so the comparison ends at the routed base database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Placement, A = B
     - Placement, C
     - Order, A = B
     - Order, C
     - Routes, A = B
     - Routes, C
   * - 3_1_place_gp_skip_io
     - 109d8efc0d06c02d
     - (A's)
     - 41a627a7394f4c26
     - (A's)
     -
     -
   * - 3_3_place_gp
     - 21d0fdbd8f406ae5
     - 21d0fdbd8f406ae5
     - b988a838fa496ac2
     - 67fa19e6baa1ac36
     -
     -
   * - 3_place
     - 31ec2da1972b62f9
     - 31ec2da1972b62f9
     - b988a838fa496ac2
     - 67fa19e6baa1ac36
     -
     -
   * - 4_cts
     - d01b01e73fe521df
     - d01b01e73fe521df
     - fd16ff73121cdae0
     - 09b01285ee7eb7db
     -
     -
   * - 5_1_grt
     - 23d1fd7aeeec57ba
     - 079a1e6938ae37ac
     - e6bf2cd0cd0ed33e
     - c35bf4cfc1469277
     -
     -
   * - 5_route
     - 05ca7c244f56783a
     - 8aa9df6329abe0c5
     - 28a438caa5f3e1db
     - 8c88920f6ea7155c
     - 7769c7a25adcb8b7
     - d88d707d3ffab9c5

B equals A in every digest at every stage: placement, database order, free slots (87f9fefb6618de68 at
3_1, d6bfd534c8776b1b from 3_3 to 3_place, none from the tree on) and routes. The thread count of step
3_1, which gave release 1.0 two free-slot orders, no longer changes the layout, since the scan stitching
now removes nets in name order.

C equals A in placement through the clock tree, but its database order differs from step 3_3 on, and
from global route on the layouts part: the repair after global route left 63,827 instances against
63,836, and the routes differ. The ordering step put C's free slots in order (it filled 527 net slots
where A's filled 543), but it runs at the end of step 3_3. Global placement creates and deletes thousands
of buffers before it, and the ones it keeps took C's shuffled slots, so they hold other places in the
database order than A's, and detailed routing follows that order. The shuffle in C came before global
placement, where the release 1.0 builds had equal orders on two machines (``2026-12-23-database-order``),
so C is a harder case than the machines gave. It shows that the ordering must also run before global
placement, so that every object that step keeps takes its slot in order.

Follow-up
---------

The shuffle also left deleted slots above the highest net and instance alive, in random order. The
ordering stopped filling at the first id above that object, so it took none of C's slots before global
placement (``free slots put in order: 0 nets, 0 instances`` in a trial of that hook). In the real
stages checked (step 3_3 of A and of release 1.0, and A's tree), the ids above the highest object came out
in sequence, so only the shuffle had such slots. ``flow/slot_order.tcl`` now fills until every slot above
the highest object has been taken in one unbroken run that ends in 1,000 fresh ids, and the flow also
orders the slots before global placement (``flow/place_pre.tcl``). A check in a scratch session put the
slots of A's and C's ``3_2_place_iop.odb`` in order and then created 7,000 nets and 7,000 instances in
each. The ids of the nets, the instances and their pins came out the same in both (digests
c81445e8138c, 3b8e0f3669e1 and 0977cdc421ab), where before they followed the shuffle. The hook ran in
a trial of step 3_3 (``1017 nets and 1017 instances taken and handed back``). These changes give
another layout, so the comparison of three builds is to be repeated through the ECO's final database,
and the own row ``layout_repeatability`` stays in ``signoff/pending``.
