Quena-RCS interface
===================

Quena-RCS grants the single slot of one packet pipeline in every core cycle to the front panel or to one
of eight recirculation ports, and passes the granted descriptor to the match stage. This document gives
what is seen at the ports and registers of ``quena_rcs``. The block diagram, the derivation of the sizes
and the physical design are in the plan.

``NUM_CLASSES`` (written C below) is the number of pass classes per recirculation port. It is a parameter
of ``quena_rcs``, fixed at 3 for this design (see the plan, section Size). Every rule below is written for any C from 3 to 6.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - input
     - Core clock, 1176 ps (850 MHz). Every unit but the APB interface runs on it.
   * - ``rst_n``
     - input
     - Core reset, active low, asynchronous at the pin. It must stay low for at least two ``clk`` periods.
   * - ``pclk``
     - input
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``presetn``
     - input
     - APB reset, active low, asynchronous at the pin. It must stay low for at least two ``pclk`` periods.

Each reset is synchronized in its own domain by three flip-flops and then acts synchronously. The ready
outputs take their reset one ``clk`` cycle ahead of the logic behind them, so no port accepts a transfer
while the logic behind it is in reset.

A core reset alone empties the front-panel path and every re-entry queue, returns every register to its
reset value, clears every counter, and clears the calendar by a sweep of 128 cycles that starts when the
reset ends. Descriptors that were accepted and had not yet appeared on ``ms_*`` are discarded. Counting
the first ``clk`` edge that samples ``rst_n`` low as the first, from the third edge until the reset ends, ``fp_in_ready``, ``rc_ready`` and
``ms_valid`` are low. The core reset ends at the third ``clk`` edge that samples ``rst_n`` high, at which
both ready outputs rise. The logic behind them and the 128-cycle sweep start at the next edge, so traffic
starts while the calendar is still being cleared.

The core side signals core-ready to the APB side. Core-ready is low from the core reset until the sweep
has ended. While the APB side sees it low, every APB access ends in its first access cycle with
``pslverr`` set and has no effect. The core side also ignores a request that it finds high at the end of
the sweep until it has seen the request low, so an access that was under way when the core was reset is
never performed, neither during the sweep nor after it. It ends within five ``pclk`` cycles after
``rst_n`` falls, without ``pslverr`` only if the core performed it before the reset, whose effect the reset
then clears.

An APB reset alone returns the APB interface and its handshake state to idle. ``pready``, ``pslverr``
and ``prdata`` are low from the fourth ``pclk`` edge after ``presetn`` falls until it rises. The APB reset
ends at the third ``pclk`` edge that samples ``presetn`` high. An access that starts earlier gets wait
states until then and is then served. Traffic, configuration and counters are not affected. An access under way
when the APB reset arrives is abandoned: if its write had already been performed in the core, it stays
performed. After the APB reset, the APB side raises no new request until it has seen the core side's
acknowledge low.

Ports
-----

Every input is registered inside the block before it is used, and every output comes straight from a
flip-flop. A transfer on a valid/ready interface takes place at a rising ``clk`` edge at which both valid
and ready are high.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``fp_in_valid``
     - 1
     - input
     - A front-panel descriptor is offered.
   * - ``fp_in_ready``
     - 1
     - output
     - The block can take a front-panel descriptor.
   * - ``fp_in_desc``
     - 128
     - input
     - Front-panel descriptor, passed to ``ms_desc`` unchanged.
   * - ``rc_valid``
     - 8
     - input
     - Bit p: port p offers a descriptor.
   * - ``rc_ready``
     - 8
     - output
     - Bit p: port p can take a descriptor.
   * - ``rc_desc``
     - 512
     - input
     - Port p's descriptor is ``rc_desc[64p+63:64p]``.
   * - ``rc_class``
     - 24
     - input
     - Port p's pass class is ``rc_class[3p+2:3p]``. A value of C or more is a class error.
   * - ``ms_valid``
     - 1
     - output
     - A granted descriptor is on ``ms_*`` in this cycle. There is no ready, since the pipeline never stalls.
   * - ``ms_desc``
     - 128
     - output
     - The descriptor (see below).
   * - ``ms_recirc``
     - 1
     - output
     - The descriptor comes from a recirculation port.
   * - ``ms_port``
     - 3
     - output
     - The recirculation port, 0 for the front panel.
   * - ``ms_class``
     - 3
     - output
     - The pass class, 0 for the front panel.
   * - ``paddr``
     - 12
     - input
     - APB byte address. Bits 1:0 are ignored.
   * - ``psel``, ``penable``, ``pwrite``
     - 1 each
     - input
     - APB3 control.
   * - ``pwdata``
     - 32
     - input
     - APB write data.
   * - ``prdata``
     - 32
     - output
     - APB read data, valid in the cycle in which ``pready`` ends a read without ``pslverr``, and 0 in every
       other cycle.
   * - ``pready``
     - 1
     - output
     - High for exactly one ``pclk`` cycle, the last of an access. Low outside an access.
   * - ``pslverr``
     - 1
     - output
     - High only together with ``pready``, for an access that was refused.
   * - ``scan_en``
     - 1
     - input
     - Scan shift enable. Low in functional operation.
   * - ``scan_in``
     - 16
     - input
     - Scan chain inputs. Not read in functional operation.
   * - ``scan_out``
     - 16
     - output
     - Scan chain outputs. Low in the RTL; the chains are stitched in the layout.

Match-stage output
~~~~~~~~~~~~~~~~~~

In a cycle with ``ms_valid`` high, a front-panel descriptor is given as:

* ``ms_desc`` equal to the accepted ``fp_in_desc``,
* ``ms_recirc``, ``ms_port`` and ``ms_class`` all 0.

A recirculated descriptor is given as:

* ``ms_desc[63:0]`` equal to the accepted ``rc_desc`` word, and ``ms_desc[127:65]`` all 0,
* ``ms_desc[64]`` 0 in release 1.1. In release 1.2 it is the excess mark: 1 when ``MARK_EXCESS`` is set
  and the descriptor was granted as an excess request, and 0 for a conforming grant,
* ``ms_recirc`` 1, ``ms_port`` the port, ``ms_class`` the class.

A front-panel descriptor is never marked, since its ``ms_desc[64]`` is the accepted bit, and with
``MARK_EXCESS`` clear no descriptor is marked. The match stage can use the mark to drop excess passes first when
it is congested.

In a cycle with ``ms_valid`` low (an idle slot), ``ms_desc``, ``ms_recirc``, ``ms_port`` and
``ms_class`` are all 0.

Slot grants
-----------

The block makes one grant decision in every ``clk`` cycle. Each decision grants the slot to at most one
source. A request is one of:

* the front panel, whenever it holds an accepted descriptor that has not been granted,
* a class of a recirculation port, whenever the class holds a descriptor at its head.

A class request is conforming when the class bucket and the port bucket of that class are both eligible
(see Shaper). A class request is excess when it is not conforming and either ``EXCESS_ENABLE`` is set for
its port or the class can never conform. A class can never conform when its class bucket or its port
bucket is disabled or has a quantum of zero. Here the quantum is the ``QUANTUM`` register, from the third
core cycle after its write, not the quantum of the bucket's refills.

The slot goes to the first of:

#. a conforming class request,
#. the front panel,
#. an excess class request.

If there is no request, the slot is idle. Among conforming requests, the grant is a two-level round robin:
each port picks one of its conforming classes in round-robin order, and one of the ports with a pick is
granted in round-robin order. Only the granted port's class pointer and the port pointer advance. Excess
requests are picked in the same way with pointers of their own. As a result, a port that keeps a
conforming request is granted before any other port is granted twice for conforming requests, and a
class that keeps a conforming request is granted before any other class of its port is granted twice.
No other order is promised.

Timing of a grant
~~~~~~~~~~~~~~~~~

* A front-panel descriptor accepted at edge e, when the front-panel path holds no earlier descriptor and
  no conforming request is present, is on ``ms_*`` after edge e+4.
* With the front panel backlogged and no recirculation traffic, ``ms_valid`` is high in every cycle, so
  the front panel is granted at 850 M slots/s.
* Two grants of the same class are at least four cycles apart. A class whose region holds another
  descriptor when it is granted requests the slot again from the fourth cycle after that grant. Grants of
  different classes and ports can follow each other in consecutive cycles.
* A recirculated descriptor accepted at edge e requests the slot from cycle e+2 at the earliest, and at the
  latest from the later of the fourth cycle after the grant of the descriptor ahead of it in its class and
  cycle e+4 plus one cycle for each grant of its port from edge e on.
* Descriptors of one class appear on ``ms_*`` in the order in which the port accepted them. Descriptors of
  the front panel appear in the order accepted.

Front-panel path
----------------

The front-panel path holds up to 69 descriptors: the input register, a 64-entry buffer and four prefetch
entries. ``fp_in_ready`` is low only while at least 64 front-panel descriptors have been accepted and have
not yet appeared on ``ms_*``, or while the core is in reset.

Re-entry queues
---------------

Each port has a queue macro of 256 entries, split into C regions of floor(256/C) entries, one region for
each class, and one head register for each class. A class therefore holds up to floor(256/C) + 1
descriptors in the queue. A port also has an input register and a two-entry skid.

A descriptor accepted on port p is handled in arrival order:

* if its ``rc_class`` is C or more, it is discarded and counted in ``CLASS_ERRORS[p]``,
* if its class already holds floor(256/C) + 1 descriptors, it is discarded and counted in
  ``DROPS[p][c]``,
* otherwise it is queued behind the earlier descriptors of its class.

A discarded descriptor never blocks another class or port. ``rc_ready[p]`` depends only on the skid of
port p: it is low only while the skid holds descriptors that wait for the queue macro or for a head register.
The macro serves one access a cycle and gives a head reload priority over a queue write. Every grant of a port can cause a
reload, so a port that is granted in consecutive cycles can hold its queue writes back. While a port is
granted at most once in two cycles and is offered descriptors at most once in two cycles, its
``rc_ready`` stays high.

A class counts as full when it holds floor(256/C) + 1 descriptors. A head that has been granted is
counted until the second edge after its grant.

Shaper
------

There are 8 + 8C token buckets. Bucket b is the port bucket of port b for b < 8, and the class bucket of
port p, class c for b = 8 + p C + c. Each bucket has:

* a token count, 16 bits in 8.8 fixed point (256 is one token), 0 after reset,
* a refill interval I in cycles (``INTERVAL``, 80 to 1023),
* a quantum Q in 8.8 fixed point (``QUANTUM``),
* a depth D in whole tokens (``DEPTH``, 1 to 255),
* an enable (``ENABLE``).

A bucket is eligible when it is enabled and its count is at least 256. A disabled bucket is never
eligible. A conforming grant of class c of port p debits 256 from the class bucket and 256 from the port
bucket. An excess grant takes no tokens.

Every enabled bucket is refilled once in every I cycles: the refill adds Q and caps the count at 256 D.
The refills of a bucket follow a fixed schedule of one every I cycles from the first, but each refill can
land up to L cycles after the cycle in which the calendar reads its due slot, where L is at most 16
cycles for a port bucket and 72 for a class bucket. Grants see a refill up to two cycles after it lands. The long-run rate of a bucket is therefore exactly
Q/I tokens per cycle. The first refill lands within L cycles after the bucket is enabled. An enable
cannot be written during the calendar sweep, since every access is refused while core-ready is low.

While a bucket is disabled it is neither refilled nor debited, and its count is kept. A bucket that is
disabled and enabled again before its next due slot keeps its old schedule and gets no extra refill. A
bucket whose due slot passes while it is disabled loses its schedule, and its next enable starts a new
one with a refill. Either way a bucket never holds two events in the calendar, and is never refilled
more than once per interval on average.

When a debit, a refill and a write of ``DEPTH`` meet on one bucket in one cycle, the debit applies first,
then the refill, then the cap at 256 times the new depth. No order of these loses a token beyond the cap.
A write of ``DEPTH`` caps the count at once. A new ``INTERVAL`` or ``QUANTUM`` takes effect at the
bucket's next refill.

Software keeps each port's class rates within its port rate, the sum of the port rates within 254.7 M
slots/s (0.2997 tokens per cycle), and each bucket's depth within the rules of the plan, section
Shaper depth rules. Under those rules ``fp_in_ready`` stays high with the front panel at 400 Gb/s of
64-byte frames (0.7003 descriptors per cycle).

Registers
---------

The registers are 32 bits wide and live in the core domain. The APB side completes each access with at
most five wait states at the rated clocks. An access ends with ``pslverr`` and no effect when:

* its address is unmapped,
* it writes a read-only register,
* it writes ``INTERVAL`` below 80 or ``DEPTH`` of 0, judged on the field's bits alone,
* core-ready is low.

A read with ``pslverr`` returns 0. Bits that a register does not define are ignored on a write and read
as 0. A write is performed in one core cycle, and grants use the new value from the third core cycle
after it at the latest. A bucket is not eligible in the cycle after a write of its ``DEPTH``.

Bucket registers exist for b from 0 to 7 + 8C. Per-class registers exist for c below C. Any other index
is unmapped.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000 + 4b
     - ``INTERVAL[b]``
     - RW
     - [9:0] refill interval in cycles, 80 to 1023
     - 1023
   * - 0x100 + 4b
     - ``QUANTUM[b]``
     - RW
     - [15:0] tokens added by a refill, 8.8 fixed point
     - 0
   * - 0x200 + 4b
     - ``DEPTH[b]``
     - RW
     - [7:0] cap in whole tokens, 1 to 255
     - 1
   * - 0x300 + 4b
     - ``BUCKET[b]``
     - RW
     - [0] ``ENABLE`` (RW); [1] ``SCHEDULED`` (RO), the bucket has an event in the calendar;
       [2] ``ELIGIBLE`` (RO); [31:16] ``TOKENS`` (RO), the token count. ``SCHEDULED`` is also 1 while a
       due bucket waits for its refill. ``ELIGIBLE`` and ``TOKENS`` can lag a grant by two cycles.
     - 0
   * - 0x400
     - ``EXCESS_ENABLE``
     - RW
     - [7:0] bit p lets port p take idle slots beyond its reservation; [8] ``MARK_EXCESS`` (release 1.2),
       excess grants are given with ``ms_desc[64]`` set
     - 0
   * - 0x404
     - ``INFO``
     - RO
     - [3:0] C; [15:8] number of buckets, 8 + 8C; [19:16] ``REVISION``, 1 in release 1.2 and 0 in
       release 1.1
     - C, 8 + 8C, revision
   * - 0x440 + 4p
     - ``CLASS_ERRORS[p]``
     - RO
     - [31:0] descriptors of port p discarded for a class of C or more
     - 0
   * - 0x480
     - ``GRANTS_FP``
     - RO
     - [31:0] front-panel grants
     - 0
   * - 0x484 + 4p
     - ``GRANTS_PORT[p]``
     - RO
     - [31:0] grants of port p, conforming and excess
     - 0
   * - 0x4A4
     - ``IDLE_SLOTS``
     - RO
     - [31:0] cycles with no grant, counted once the core reset has ended
     - 0
   * - 0x4C0
     - ``FP_FILL``
     - RO
     - [6:0] descriptors held in the front-panel buffer and prefetch entries, including those being read
       from the buffer into the prefetch, and not the input register
     - 0
   * - 0x500 + 4(8p + c)
     - ``DROPS[p][c]``
     - RO
     - [31:0] descriptors of port p, class c discarded because the class was full
     - 0
   * - 0x600 + 4(8p + c)
     - ``QUEUE_FILL[p][c]``
     - RO
     - [8:0] descriptors of port p, class c held in its region and head register
     - 0

``MARK_EXCESS`` follows the rules of every register: a write takes effect for grants from the third core
cycle after it at the latest, a core reset clears it, and an APB reset keeps it. Note that software
written for release 1.1 that writes 1 to the undefined bits of ``EXCESS_ENABLE`` turns marking on in
release 1.2. Such software should write those bits as 0, or read ``REVISION`` first.

The counters are 32 bits and wrap. A counter read returns the count of every event up to the core cycle
before the one in which the read is performed. An event in that cycle is counted but not returned. A
grant or an idle slot is an event of the cycle after its decision, the cycle before it is on ``ms_*``.
``FP_FILL`` and ``QUEUE_FILL`` are the state at the cycle of the read and change with traffic.

Resources shared by requests
----------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - Queue macro port (one a port)
     - head reload read, queue write
     - The reload goes first. The write waits in the skid, and ``rc_ready`` falls only when the skid is
       full.
   * - Head register of a class
     - reload from the region, direct load of an arriving descriptor
     - A descriptor is loaded directly only when its region and head are empty and no reload of the class
       is in flight. A descriptor whose class's head leaves in this cycle with the region empty waits one
       cycle in the skid and is then loaded directly. Otherwise it goes through the region, so order within
       a class is kept.
   * - Front-panel prefetch
     - buffer read, direct load from the input register
     - The direct load is used only while the buffer is empty and no buffer read is in flight, so order is
       kept.
   * - Token count
     - debit, refill, ``DEPTH`` write
     - Debit, then refill, then the cap at the new depth, in the same cycle.
   * - Calendar write port (one a macro)
     - sweep, clear of a slot already read, reschedule of a refilled bucket, first event of an enabled
       bucket
     - The sweep owns every port until it ends. Then a clear goes first; a reschedule or first event whose
       target is in the macro being cleared waits. No event is lost, and a bucket holds exactly one event
       while it is enabled and scheduled.
   * - Register
     - APB write, traffic
     - Grants use the new value from the third core cycle after the write at the latest; see the shaper
       for when a bucket uses new settings.
   * - Counter
     - APB read, counting event
     - As in Registers: the read sees events of earlier cycles only.
   * - Slot
     - front panel, conforming and excess class requests
     - The priority and round robin of Slot grants.
