Kale-BRE interface
==================

This document gives what is seen at the ports and registers of ``kale_top`` and
``kale_partition``, and the outcome wherever two requests meet on one queue, address or port.
The decision rules and the pipeline are those of the Kale-BRE specification.

Edges are rising edges of ``clk_core`` unless ``clk_reg`` is named. A signal that a register
drives after edge e is sampled by the receiver at edge e + 1. Every charge, reclaim, verdict
and pool bit of the top is registered beside its pin, and every partition input is captured by
a flop at the partition edge and every partition output comes from a flop.

Ports of kale_top
-----------------

Partition p uses bits [8p+7:8p] of each bus that has 8 bits per partition, bits [5p+4:5p] of
``charge_source`` and bit p of the one-bit-per-partition signals.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 12 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 800 MHz (100 MHz in ``shift``)
   * - ``clk_reg``
     - in
     - 1
     -
     - west
     - register clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - none
     - west
     - core reset, active low, asserted asynchronously
   * - ``rst_reg_n``
     - in
     - 1
     - none
     - west
     - register-side reset, active low, asserted asynchronously
   * - ``charge_valid``
     - in
     - 8
     - core
     - north
     - a charge for partition p
   * - ``charge_queue``
     - in
     - 64
     - core
     - north
     - queue of the partition (bits [7:6] are the port)
   * - ``charge_cells``
     - in
     - 64
     - core
     - north
     - cells asked for, 0 to 255
   * - ``charge_source``
     - in
     - 40
     - core
     - north
     - source port, 0 to 31
   * - ``charge_tag``
     - in
     - 64
     - core
     - north
     - returned with the verdict
   * - ``verdict_valid``
     - out
     - 8
     - core
     - north
     - a verdict of partition p, one cycle per charge
   * - ``verdict_tag``
     - out
     - 64
     - core
     - north
     - the charge's tag
   * - ``verdict_admit``
     - out
     - 8
     - core
     - north
     - the charge is admitted
   * - ``verdict_borrowed``
     - out
     - 8
     - core
     - north
     - admitted with a loan (x > 0)
   * - ``reclaim_valid``
     - in
     - 8
     - core
     - south
     - a reclaim for partition p
   * - ``reclaim_queue``
     - in
     - 64
     - core
     - south
     -
   * - ``reclaim_cells``
     - in
     - 64
     - core
     - south
     - cells returned, 0 to 255
   * - ``pool_status``
     - out
     - 16
     - core
     - north
     - free pool space in 16-cell units
   * - ``pool_ready``
     - out
     - 1
     - core
     - north
     - initialization done, charges and reclaims taken
   * - ``reg_req``
     - in
     - 1
     - reg
     - west
     - access request
   * - ``reg_write``
     - in
     - 1
     - reg
     - west
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - reg
     - west
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - west
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - west
     - access finished
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - west
     - read data, 0 for a write or an error
   * - ``reg_error``
     - out
     - 1
     - reg
     - west
     - access refused, no effect
   * - ``scan_en``
     - in
     - 1
     - none
     - west
     - scan shift enable, also clock-gate test enable
   * - ``scan_in``
     - in
     - 34
     - shift
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 34
     - shift
     - west
     - chain outputs

Scan chain 4p + j is chain j of partition p, chain 32 is the top's ``clk_core`` chain and chain
33 its ``clk_reg`` chain. The scan ports are timed in ``shift`` only. In the RTL ``scan_out`` is tied to 0, and the chains are inserted
by the flow.

Ports of kale_partition
-----------------------

All ports except the scan ports are timed against ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 10 56

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - west
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - west
     - the top's synchronized core reset, synchronous, active low, registered at the
       partition edge
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, also clock-gate test enable
   * - ``scan_in``
     - in
     - 4
     - west
     - chain inputs (unused in the RTL)
   * - ``scan_out``
     - out
     - 4
     - west
     - chain outputs (tied to 0 in the RTL)
   * - ``charge_valid``
     - in
     - 1
     - north
     - charge request
   * - ``charge_queue``
     - in
     - 8
     - north
     -
   * - ``charge_cells``
     - in
     - 8
     - north
     -
   * - ``charge_source``
     - in
     - 5
     - north
     - source port
   * - ``charge_tag``
     - in
     - 8
     - north
     -
   * - ``verdict_valid``
     - out
     - 1
     - north
     -
   * - ``verdict_tag``
     - out
     - 8
     - north
     -
   * - ``verdict_admit``
     - out
     - 1
     - north
     -
   * - ``verdict_borrowed``
     - out
     - 1
     - north
     -
   * - ``pool_threshold``
     - in
     - 128
     - north
     - class k threshold at [16k+15:16k]
   * - ``pool_refill``
     - in
     - 16
     - north
     - cells granted this cycle, 0 for none
   * - ``pool_allowance``
     - out
     - 16
     - north
     - allowance register A
   * - ``pool_repaid``
     - out
     - 8
     - north
     - repayment y of this cycle's reclaim decision, 0 for none
   * - ``reclaim_valid``
     - in
     - 1
     - south
     -
   * - ``reclaim_queue``
     - in
     - 8
     - south
     -
   * - ``reclaim_cells``
     - in
     - 8
     - south
     -
   * - ``cfg_valid``
     - in
     - 1
     - west
     - access request, one cycle
   * - ``cfg_write``
     - in
     - 1
     - west
     -
   * - ``cfg_addr``
     - in
     - 12
     - west
     - local word address
   * - ``cfg_wdata``
     - in
     - 32
     - west
     -
   * - ``cfg_done``
     - out
     - 1
     - west
     - response, one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - west
     - read data, with ``cfg_done``
   * - ``cfg_error``
     - out
     - 1
     - west
     - with ``cfg_done``
   * - ``init_done``
     - out
     - 1
     - west
     - initialization finished

Charges and verdicts
--------------------

A charge is presented for one cycle with ``charge_valid`` high and is sampled at edge c. It
is taken only if ``pool_ready`` was high in the cycle in which it was presented, and is
otherwise ignored without a verdict. Each charge taken receives exactly one verdict, with
``verdict_valid`` high for one cycle, sampled at edge c + 6, or c + 7 while its partition is in
the delayed state (section Register access against traffic). Verdicts of a partition come in
the order of their charges. At the pins of ``kale_top``, ``verdict_tag``, ``verdict_admit`` and
``verdict_borrowed`` read 0 in every cycle in which ``verdict_valid`` is 0. At the partition ports
the charge is sampled at edge c + 1 and the verdict at c + 5 (or c + 6); there ``verdict_admit``
and ``verdict_borrowed`` read 0 without a verdict, and ``verdict_tag`` keeps the last tag, which
the top's output register masks.

Reclaims
--------

A reclaim is presented like a charge and sampled at edge r, under the same ``pool_ready``
rule. It has no response. It is decided at edge r + 4 (r + 5 in the delayed state), and its
repayment y is in the free space after edge r + 8 and on ``pool_status`` after edge r + 9
(one edge later in the delayed state). A reclaim larger than the queue's occupancy is clamped
to it and counted in ``UNDERFLOW``.

Pool status and readiness
-------------------------

``pool_status`` after edge t is min(F >> 4, 65535) with F the free space after edge t - 1. A
grant made at edge g is therefore seen on ``pool_status`` after edge g + 1. F counts the
allowances as used, so ``pool_status`` can read 0 while the class thresholds, which count them
as free, are large.

``pool_ready`` falls at the first ``clk_core`` edge after ``rst_core_n`` is asserted. After the
reset is released, each partition initializes its table and ledgers in 256 cycles, and
``pool_ready`` rises at the edge after the last partition's ``init_done`` rises. That is the
261st ``clk_core`` edge, counting as the first the edge that samples ``rst_core_n`` high (two
edges in the top's reset synchronizer, one at the partition edge, 256 writes, ``init_done`` and
``pool_ready``). Because the release is asynchronous, that first edge can move by one, so
verification should wait for ``pool_ready``.

Register port
-------------

Handshake
~~~~~~~~~

The register port is a four-phase handshake in ``clk_reg``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and keeps
   them stable until ``reg_ack`` rises.
2. The block raises ``reg_ack`` with ``reg_rdata`` and ``reg_error``, which stay stable while
   ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host may then raise the next request.

``reg_rdata`` is 0 for a write and for an error. ``reg_error`` means that the access had no
effect. The block takes a new request only after its crossing has settled from the previous
one, so a request raised right after ``reg_ack`` falls may wait a few ``clk_reg`` cycles before
it is taken. An access that gets a slot at once is acknowledged about four ``clk_reg`` cycles
after ``reg_req`` is first sampled. A table or ledger access can wait up to the time-out of
1,025 ``clk_core`` cycles longer.

Timing in the core
~~~~~~~~~~~~~~~~~~

The core accepts an access at edge a. Accesses are served one at a time.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Timing
   * - Top register
     - A read returns the value after edge a. A write takes effect at edge a + 1.
   * - Partition, any
     - ``cfg_valid`` is high after edge a + 1 for one cycle. The partition samples it at edge
       t = a + 2. The top samples ``cfg_done`` at d + 1, where d is the partition's
       ``cfg_done`` edge, and completes at d + 2.
   * - Partition register or refused access
     - Served at edge t + 1. A write takes effect there, and a read returns the value after
       edge t. Unmapped addresses and writes to read-only registers also answer at t + 1,
       with ``cfg_error``.
   * - Table or ledger
     - Pending from the issue cycle after edge t, and issued at the first issue edge i >= t + 1
       at which an access may be inserted. A table write takes effect at edge i. The response
       is at edge i + 3.
   * - Time-out
     - An access still not issued at edge t + 1024 is dropped and answered at edge t + 1025
       with ``cfg_error`` and no effect.

``cfg_rdata`` is meaningful only for a read without error. The top never sends a second access
to a partition before the first one's ``cfg_done``, and sends none before ``pool_ready`` is
high.

Registers
---------

``reg_addr[15]`` = 0 selects the top registers. ``reg_addr[15]`` = 1 selects partition
``reg_addr[14:12]`` at local address ``reg_addr[11:0]``. Unmapped addresses and writes to
read-only registers answer with ``reg_error`` and have no effect. Bits above a register's width
are ignored on write and read as 0, except for ``POOL_SIZE``. All registers are reset by
``rst_core_n``.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 34 24

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0000
     - ``ID``
     - RO
     - [31:0] 0x4B420001
     -
   * - 0x0001
     - ``POOL_SIZE``
     - RW
     - [19:0] pool size in cells
     - 0x40000
   * - 0x0002
     - ``POOL_FREE``
     - RO
     - [19:0] free space F
     - 0x40000
   * - 0x0003
     - ``ALPHA``
     - RW
     - alpha[k] at [3k+2:3k]
     - 0x249249 (every alpha 1)
   * - 0x0004
     - ``REFILL_LOW``
     - RW
     - [15:0] low mark
     - 1024
   * - 0x0005
     - ``REFILL_CHUNK``
     - RW
     - [15:0] grant size
     - 512
   * - 0x0006
     - ``STATUS``
     - RO
     - [0] ``pool_ready``
     - 0
   * - 0x0010 + p
     - ``ALLOWANCE_p``
     - RO
     - [15:0] the top's copy Aq(p) of partition p's allowance
     - 0
   * - 0x0020 + k
     - ``THRESHOLD_k``
     - RO
     - [15:0] class k threshold at the top
     -

Three writes are checked against the pool, with the values held before the write's edge. A
refused write answers with ``reg_error`` and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Register
     - A write of v is refused if
   * - ``POOL_SIZE``
     - v >= 2^20, or F + v < ``POOL_SIZE`` + ``REFILL_CHUNK``, or v < 8 x H. Otherwise the free
       space changes by v minus the old size at the write's edge.
   * - ``REFILL_LOW``
     - v < 255, or v + 4 x ``REFILL_CHUNK`` > 65535, or 8 x (v + ``REFILL_CHUNK``) >
       ``POOL_SIZE``
   * - ``REFILL_CHUNK``
     - v = 0, or ``REFILL_LOW`` + 4 x v > 65535, or 8 x (``REFILL_LOW`` + v) > ``POOL_SIZE``

H is the larger of ``REFILL_LOW`` + ``REFILL_CHUNK`` and the largest partition level (an
allowance plus its grants in flight) of the refill decided at the edge before the write's edge
(Kale-BRE specification, section Refill). The last check of each row keeps the pool at eight
times every allowance or more, so that a partition whose allowance is too small for a borrow is
refilled once nothing is lent. After a core reset H is 1,536, so the least pool size is 12,288
cells. A lowered low mark or chunk leaves the allowances above the new refill level in place,
and H stays at the largest of them until its own partition borrows it down or the core is reset.
To shrink the pool, software lowers ``REFILL_LOW`` and ``REFILL_CHUNK`` first and then writes
``POOL_SIZE``, or writes the new size right after a core reset.

Because every access is refused while ``pool_ready`` is low, ``STATUS`` reads 1 whenever a read
of it is served.

Partition registers
~~~~~~~~~~~~~~~~~~~

Addresses are local to the partition. q is a queue (0 to 255) and e an estimator (0 to 47).
Table accesses and ledger reads take a pipeline slot, and all others, a write to a ledger
address included, are served at once. Table and
ledgers read 0 after initialization.

.. list-table::
   :header-rows: 1
   :widths: 16 24 8 52

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000 + q
     - ``TABLE_q``
     - RW
     - [11:0] reserve, [23:12] cap, [26:24] class, [30:27] estimator, [31] spare. Estimator
       values 12 to 15 select no estimator. Slot of the charge pipeline.
   * - 0x100 + q
     - ``CHARGED_C_q``
     - RO
     - [23:0] charged, [24] hold-off flag, through copy C
   * - 0x200 + q
     - ``DRAWN_C_q``
     - RO
     - [23:0] drawn, [24] hold-off flag, through copy C
   * - 0x300 + q
     - ``RETURNED_C_q``
     - RO
     - [23:0] returned, through copy C
   * - 0x400 + q
     - ``REPAID_C_q``
     - RO
     - [23:0] repaid, through copy C
   * - 0x500 + q to 0x800 + q
     - ``CHARGED_R_q`` to ``REPAID_R_q``
     - RO
     - the same four through copy R, in a slot of the reclaim pipeline
   * - 0xC00 + e
     - ``RATE_e``
     - RO
     - [23:0] rate average
   * - 0xD00 + e
     - ``FANIN_e``
     - RO
     - [5:0] fan-in, [8] incast
   * - 0xF00
     - ``EPOCH_LENGTH``
     - RW
     - [15:0] epoch in cycles, 0 stops epochs. A write of 1 to 47 is refused. Reset 1024.
   * - 0xF01
     - ``RATE_SHIFT``
     - RW
     - [2:0]. Reset 3.
   * - 0xF02
     - ``FANIN_THRESHOLD``
     - RW
     - [5:0]. Reset 63.
   * - 0xF03
     - ``RATE_THRESHOLD``
     - RW
     - [23:0]. Reset 0xFFFFFF.
   * - 0xF04
     - ``BOOST``
     - RW
     - boost[k] at [2k+1:2k]. Reset 0.
   * - 0xF05
     - ``ALLOWANCE``
     - RO
     - [15:0] allowance A
   * - 0xF06
     - ``UNDERFLOW``
     - RO
     - [15:0] clamped reclaims, saturating. In the metal revision a write clears it (section
       Metal revision).

Requests that meet
------------------

Charge and reclaim to one queue in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A charge and a reclaim of one partition sampled at the same edge are decided at the same edge,
in the delayed state too, because both pipelines are delayed together. Both commit and neither
sees the other. The charge is judged on the use and loan before the reclaim, and the reclaim's
clamp and repayment use the occupancy and loan before the charge. For example, with reserve
100, use 100, loan 0 and cap 0, a charge of 10 and a reclaim of 10 in one cycle give a refused
charge and a use of 90.

A reclaim sampled one cycle before a charge to the same queue is decided one edge before it,
so the charge sees it. In the example above, the charge is then admitted within the reserve.
A reclaim sampled one cycle after a borrowing charge sees the new loan and repays it first.

Back-to-back charges to one queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Charges in consecutive cycles are decided at consecutive edges, and each sees every earlier
decision, so a burst to one queue gives the same verdicts and counts as charges spaced apart
under the same limits. Each charge applies its own limits, with the threshold, incast flag and
``BOOST`` of its own decision edge (Kale-BRE specification, section Decision rules), even when
they change between two consecutive charges. Consecutive borrows of different queues in one
partition see each other's use of the allowance in the same way.

Register access against traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table or ledger access takes an issue slot from both pipelines of its partition at once. If
the partition is not in the delayed state, the access is inserted in the first issue cycle
after it arrives. The charge and the reclaim waiting in the partition's input registers then
move into the skids, and the partition enters the delayed state. In it, every charge and
reclaim is decided one edge late, so verdicts take 7 cycles, and no charge, reclaim or verdict
is lost or reordered. The verdict stream has one empty cycle at the slot. The delayed state
ends after the first cycle in which neither a charge nor a reclaim of that partition is sampled
at the top, and the next charge again takes 6 cycles. If no charge or reclaim is waiting when
the access is inserted, there is no delay.

While a partition is in the delayed state, a further table or ledger access to it waits. If the
state does not end within the time-out, the access is answered with ``reg_error`` and no effect.
Under unbroken line-rate traffic in both streams, one access is served and the next one to the
same partition times out. Accesses to partition registers, to top registers and to other
partitions are not affected by the delayed state.

Table write against charges to that queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let the write be issued at edge i. Every charge of that partition sampled at the top at edge
i - 2 or later uses the new word, and every charge sampled at edge i - 3 or earlier uses the
old one. Under traffic, the first charge that uses the new word is the first one decided one
edge late. Charges already in the pipeline keep the limits they read.

Ledger debug read against a write of the same entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A debug read issued at edge i returns the field as a charge issued at edge i would see it,
that is with every charge and reclaim of that partition sampled at the top at edge i - 3 or
earlier, and none sampled at i - 2 or later. It never returns the unknown value of a read and
a write meeting in a register file, even when the last charge or reclaim to that queue is
written at the edge of the read. Reads through copy C and copy R at the same point return the
same value.

Refill against borrow
~~~~~~~~~~~~~~~~~~~~~

A grant made at edge g is in the partition's refill input register after edge g + 1 and in
its allowance after edge g + 2, so a charge decided at edge g + 3 or later can use it. When a
refill and a borrow reach the allowance at the same edge, both apply, and the borrow was judged
against the allowance without that refill. The refill decision uses the top's copy of the
allowance, two edges old, plus the grants still in flight to that partition. Borrows made in
between can only lower the true allowance, so a grant can come a cycle or two late but never
makes the pool over-committed.

Register writes against charges and grants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A top register write takes effect at edge w = a + 1, and a partition register write at the
partition's edge w = t + 1.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Write
     - First use
   * - ``POOL_SIZE``
     - The change W is added to the free space at edge w, together with any grant and
       repayments of that edge. The refusal rule leaves at least one chunk free before a grant
       of the same edge, so the free space never goes below zero. A borrow decided at edge d
       lowers the largest level that the write is checked with if w >= d + 3.
   * - ``REFILL_LOW``, ``REFILL_CHUNK``
     - A grant made at edge w uses the old values, and grants from edge w + 1 the new ones.
       Grants in flight count with the amount they were made with.
   * - ``ALPHA``
     - Thresholds registered at edge w + 1, and charges decided at edge w + 4 or later.
   * - ``BOOST``
     - Charges decided at edge w + 2 or later.
   * - ``RATE_SHIFT``, ``FANIN_THRESHOLD``, ``RATE_THRESHOLD``
     - Estimators that close at edge w + 1 or later. In a sweep that spans the write, the
       estimators closed up to edge w use the old value.
   * - ``EPOCH_LENGTH``
     - The epoch counter is 0 after edge w, and a sweep already running completes. Whether
       edge w itself is an epoch end is decided from the counter and the length held before
       it. A write of 1 to 47 is refused with ``reg_error`` and no effect.

Repayments and grants
~~~~~~~~~~~~~~~~~~~~~

At most one grant is made per cycle, to the first eligible partition at or after the
round-robin pointer. The repayments of all eight partitions decided at one edge are added to
the free space together, so their order is free. Charges of different partitions affect one
another only through the free space and the allowances, that is through grants and thresholds.

A borrow decided at edge d lowers the thresholds of charges decided from edge d + 6, while its
partition's allowance is within one refill level. A grant made at edge g lowers them for the
charges decided at edges g + 4 to g + 7, and a repayment decided at edge d raises them from edge
d + 8 (Kale-BRE specification, section Thresholds and pool status).

Register access against each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``rst_core_n`` asserted while an access waits for its acknowledge
     - Answered with ``reg_error`` and ``reg_rdata`` 0. An access whose ``reg_ack`` rises within
       3 ``clk_reg`` cycles after ``rst_core_n`` is asserted may carry its own result from
       before the reset instead. The reset still clears what it changed.
   * - Access raised during ``rst_core_n`` or the initialization after it
     - Answered with ``reg_error`` and no effect.
   * - Access raised in the first ``clk_reg`` cycle after ``rst_core_n`` is released
     - Answered with ``reg_error`` and no effect, because ``pool_ready`` rises 261
       ``clk_core`` edges after the release.
   * - Access whose ``reg_req`` is first sampled at the fourth ``clk_reg`` edge after
       ``pool_ready`` rises, or later
     - Served normally. One sampled earlier may still be answered with an error.
   * - ``rst_reg_n`` asserted
     - ``reg_ack`` is low during the reset. Traffic, the core and all registers are unaffected.
   * - ``rst_reg_n`` asserted after the register side has taken the request and before
       ``reg_ack`` rises
     - The access is carried out with its effect and is never acknowledged. The register side
       holds the request for at least one ``clk_reg`` cycle, which the core always sees.
   * - ``rst_reg_n`` asserted while ``reg_req`` is high but not yet taken
     - The request has no effect.
   * - Access raised in the first ``clk_reg`` cycle after ``rst_reg_n`` is released
     - Held until the core reads idle, then served normally.
   * - ``reg_req`` still high when ``rst_reg_n`` is released
     - Taken as a new access. The host is expected to be reset with ``rst_reg_n``.

Charges and reclaims against the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Charges and reclaims in flight when ``rst_core_n`` is asserted are dropped without a verdict,
and those presented while ``pool_ready`` is low are ignored. The block keeps no record of
packets admitted before a core reset. Their reclaims must not be presented once ``pool_ready``
is high again (Kale-BRE specification, section Resets and initialization).

Metal revision
--------------

Release 1.2 adds a revision of each grade that is made in metal alone on the base layout. At the
ports and registers it differs from the base revision only in ``UNDERFLOW``, which software can
clear between measurement intervals without a core reset. Everything else in this document holds
for it as written. The late change revision keeps the base behaviour, in which ``UNDERFLOW`` is
read-only.

A write to ``UNDERFLOW`` is accepted whatever its data and sets the count to 0. It is served like
every other partition register write (section Timing in the core), so it takes effect at the
partition's edge w = t + 1 and is answered without ``reg_error`` and with ``reg_rdata`` 0. It
neither restarts the epoch nor changes any other register.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Count after the write
   * - A clamped reclaim decided at edge w
     - 0 after edge w. The clear takes precedence, and that reclaim is not counted.
   * - Clamped reclaims decided after edge w
     - Counted from 0, one per reclaim, and saturating at 65,535 as before.
   * - Count at 65,535 when the write is served
     - 0 after edge w, and the next clamped reclaim makes it 1.
   * - No reclaim in flight
     - 0 after edge w.

A read returns the count after edge t of its own access, as for every partition register. The
core serves one access at a time, so no read is served in the same access slot as a clearing
write, whose own response carries 0. A read that follows the write therefore returns the number
of clamped reclaims decided after edge w and up to its own edge t.

Around the resets the write behaves like any other access (section Register access against each
reset). A write raised during ``rst_core_n`` or the initialization after it, in the first
``clk_reg`` cycle after ``rst_core_n`` is released, or pending when ``rst_core_n`` is asserted, is
answered with ``reg_error``. The core reset clears the count in any case, so the count starts
from 0 when ``pool_ready`` rises again. A write that the register side has taken before
``rst_reg_n`` is asserted clears the count and is never acknowledged.
