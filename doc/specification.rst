Kale-BRE specification
======================

Kale-BRE admits or refuses the buffer charge of each packet for a 12.8 Tb/s shared-buffer
switch. The switch has 32 ports of 400G, each with 64 egress queues. Every queue has a reserve
of its own and may borrow from a shared pool up to a loan cap. A charge asks for buffer cells
for one packet, and a reclaim returns them when the packet leaves. The block is built in ASAP7
and runs at 800 MHz (period 1.250 ns).

The block consists of eight identical hardened partitions (``kale_partition``, placed as
``u_partition_0`` to ``u_partition_7``) and a top level (``kale_top``). Each partition owns four
ports, that is 256 queues, and takes one charge and one reclaim per cycle. This is line rate at
250-byte packets, because 4 x 400 Gb/s divided by 2,000 bits is 800 million packets per second.
The top level holds the shared-pool accountant, the allowance refill, the register port and the
registered I/O of all partitions. Ports and registers are specified in the Kale-BRE interface.

Function
--------

A charge carries a queue (8 bits), a number of cells (8 bits), a source port (5 bits) and a
tag (8 bits). Its verdict returns the tag with two flags, admit and borrowed. A reclaim carries a
queue and a number of cells and has no response. Both are valid-only streams, which the block
never stalls.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Charge pipeline
     - Admits a charge against the queue's reserve, and otherwise borrows from the shared pool
       up to the queue's loan limit and the partition's allowance.
   * - Reclaim pipeline
     - Returns cells, repaying the queue's loan before it restores the reserve.
   * - Rate estimators
     - 48 units (``ESTIMATORS_PER_PORT`` per port) that measure arrival rate and source
       fan-in. An estimator's incast flag raises the loan cap of the queues that use it.
   * - Allowance counter
     - Holds the part of the shared pool handed to the partition. Borrows draw on it and the
       top refills it.
   * - Configuration
     - Partition registers, and table writes and ledger debug reads carried by pipeline slots.
   * - Pool accountant (top)
     - Keeps the free space of the shared pool and derives the eight class thresholds.
   * - Allowance refill (top)
     - Grants fixed chunks of free space to partitions whose allowance runs low.
   * - Register port (top)
     - Four-phase request and acknowledge in ``clk_reg``, crossed into ``clk_core``.

.. list-table:: Parameters (package ``kale_pkg``)
   :header-rows: 1
   :widths: 35 15 50

   * - Name
     - Value
     - Note
   * - ``PARTITIONS``
     - 8
     -
   * - ``QUEUES``
     - 256
     - per partition. Queue bits [7:6] give the port, bit 7 the ledger bank.
   * - ``ESTIMATORS_PER_PORT``
     - 12
     - the RTL supports 4 to 12 (section Cells and area)
   * - ``ESTIMATORS``
     - 48
     - per partition, 4 x ``ESTIMATORS_PER_PORT``
   * - ``CLASSES``
     - 8
     - threshold classes
   * - ``COUNT_W``
     - 24
     - ledger counters, which wrap modulo 2^24
   * - ``ALLOWANCE_W``, ``THRESHOLD_W``
     - 16
     -
   * - ``FREE_W``
     - 20
     - pool free space and pool size, in cells

Clocks and modes
~~~~~~~~~~~~~~~~

``clk_core`` runs at 800 MHz and ``clk_reg`` at 100 MHz. The two are asynchronous. The
functional mode is ``func``. In the scan shift mode ``shift``, both clocks run at 100 MHz with
``scan_en`` at 1. The partitions have ``clk_core`` only.

A 900 MHz grade runs ``clk_core`` at 1.111 ns with the same RTL, floorplan and port budgets. Its
verdict latency (6 cycles, 7 with the skid), charge rate, access time-out and start-up count
cycles and are unchanged in cycles. The estimators' ``EPOCH_LENGTH`` also counts core cycles, so
the same setting gives an epoch 8/9 as long at 900 MHz, and the count per epoch at a given traffic
rate falls by the same factor. Software keeps the 800 MHz epoch time by writing 9/8 of the
length, up to 65,535 cycles (72.8 us), or keeps the length and scales ``RATE_THRESHOLD`` by 8/9.
Where a figure below is given for 1,250 ps, the 900 MHz grade takes it at 1,111 ps, except the
port budgets, which stay in picoseconds.

Pipeline
--------

Edges below are rising edges of ``clk_core``, counted from the edge ``c`` at which the top's
input register captures the charge from the pins.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Edge
     - Stage
     - Action
   * - c
     - Top input
     - The charge is captured beside its pins. Its valid bit is taken as 0 while
       ``pool_ready`` is low.
   * - c + 1
     - Partition input
     - The partition's input register captures it. In the following cycle the issue
       multiplexer picks an access, the skid entry or the input register (section Access slots).
   * - c + 2
     - Read
     - The table and both copy C ledger macros capture the read address.
   * - c + 3
     - Merge
     - Read data is registered and merged with the decisions of edges c + 1 and c + 2. The
       effective cap, class threshold, loan limit and occupancy are computed here.
   * - c + 4
     - Decision
     - The decision (verdict, new ledger entry, allowance) is registered. It is merged with
       the decisions of edge c + 3 on the way.
   * - c + 5
     - Write and output
     - The ledger macros capture the write, and the top's output register captures the
       verdict.

The verdict is on the pins after edge c + 5, so it is sampled at edge c + 6, six cycles after
its charge. While a register access holds the skid (section Access slots), every stage from the
read onward is one edge later and the latency is 7 cycles. The requirement is 7. Verdicts leave
each partition in the order of their charges.

A reclaim passes the same stages against the copy R ledgers and has no table read. Its
decision at edge D drives the repayment ``pool_repaid`` to the top, which adds it into the free
space at edge D + 4 (section Allowance and pool accounting).

Ledgers, table and register files
---------------------------------

Each partition keeps two ledgers of running totals per queue. The charge ledger holds cells
charged and loan drawn, and the reclaim ledger holds cells returned and loan repaid. The
counters are 24 bits wide and wrap. For a queue:

- occupancy = (charged - returned) mod 2^24,
- loan = (drawn - repaid) mod 2^24,
- use = occupancy - loan, the part of the occupancy held in the reserve.

The decision rules keep the loan at or below the occupancy, so use is never negative.

.. list-table:: Ledger and table words
   :header-rows: 1
   :widths: 25 75

   * - Word
     - Fields
   * - Charge ledger (64 bits)
     - [23:0] charged, [47:24] drawn, [48] hold-off flag, [63:49] zero
   * - Reclaim ledger (64 bits)
     - [23:0] returned, [47:24] repaid, [63:48] zero
   * - Table (32 bits)
     - [11:0] reserve, [23:12] cap, [26:24] class, [30:27] estimator, [31] spare

The hold-off flag belongs to the late change. The base revision carries it through every
bypass register and writes it back as read, so it stays 0. The spare table bit is stored and
read back and has no function.

Each ledger is held twice, one copy for each pipeline that reads it. Copy C is read by the
charge pipeline and copy R by the reclaim pipeline. Every copy is banked by queue bit 7 across
two ``fakeregfile_128x64`` macros addressed by queue bits [6:0]. The charge pipeline writes both
copies of the charge ledger and the reclaim pipeline both copies of the reclaim ledger, with
all write-mask bits set. Every macro therefore has one writer and one reader, and both of its
ports can be used in every cycle. Both macro clocks are ``clk_core``.

.. list-table:: Memories of one partition
   :header-rows: 1
   :widths: 38 22 20 20

   * - Instance
     - Macro
     - Written by
     - Read by
   * - ``u_charge_ledger_c_0``, ``u_charge_ledger_c_1``
     - ``fakeregfile_128x64``
     - charge
     - charge
   * - ``u_charge_ledger_r_0``, ``u_charge_ledger_r_1``
     - ``fakeregfile_128x64``
     - charge
     - reclaim
   * - ``u_reclaim_ledger_c_0``, ``u_reclaim_ledger_c_1``
     - ``fakeregfile_128x64``
     - reclaim
     - charge
   * - ``u_reclaim_ledger_r_0``, ``u_reclaim_ledger_r_1``
     - ``fakeregfile_128x64``
     - reclaim
     - reclaim
   * - ``u_table``
     - ``fakeram7_256x32``
     - table writes
     - charge

The suffix is the bank. Each instance is a wrapper (``kale_ledger_ram`` or ``kale_table_ram``)
around the macro instance ``u_macro``. The 72 macros of the block are the eight partitions'
nine.

A read and a write of one register-file address at one edge return an unknown word. The
project's model of ``fakeregfile_128x64`` returns X in that case and holds its output while
``ren_in`` is low. A decision at edge D is written at edge D + 1. A read captured at edge i
therefore misses the decisions of edges i - 1 (whose write meets the read at edge i), i and
i + 1, while the charge that it serves is decided at i + 2. The merge stage replaces the read
word by the newest decision of edges i - 1 and i for the same queue, and the decision stage
does the same with edge i + 1, for both ledgers. The selects come from queue matches
registered one stage early, so a word from a colliding read is always discarded and never
reaches a register. Debug reads take the same path.

The table is a single-port macro that reads before it writes. It is read for every issued
charge, and written by table writes in access slots and by initialization. It needs no bypass,
because a charge issued in a later slot reads it after the write.

Admission loop
--------------

A charge or reclaim decided at edge D sees every charge and reclaim decided at earlier edges,
in both pipelines, and the allowance after edge D - 1. A charge and a reclaim decided at the
same edge both commit, whatever their queues, and neither sees the other. Only this visibility
is required of the RTL, and the reference model follows it.

Three decisions of each pipeline are in flight when a read is made, and the bypass covers
exactly those. The decisions of edges D - 3 and D - 2 are merged at the merge stage. The
decision of edge D - 1 closes the one-cycle loop in the decision stage, which takes the use and
loan forwarded from the charge decided at D - 1 for the same queue, the reclaim decided at
D - 1 for the same queue and the current allowance. Its path is the bypass select, the
occupancy subtract, the reserve and limit compares, the decision and the new-loan select.

The loop forwards the queue's use and loan, and each charge applies its own limits, because
thresholds and incast can move between two consecutive charges to one queue. Where a room
(limit minus use) is carried to save a subtract, the forwarded room is corrected by the
difference between the two charges' limits, computed one stage early. Rooms are 17-bit signed,
because a lowered reserve, cap or threshold can leave the use above its limit. The reclaim
decision stage reads the charge decision of the previous cycle in the same way. Both decision
stages and the allowance counter are placed as one cluster.

Decision rules
--------------

All arithmetic below is exact integer arithmetic.

Charge
~~~~~~

A charge of n cells to queue q decided at edge D uses:

- occupancy, loan and use of q, with the visibility of section Admission loop,
- R = reserve, the cap, class k and estimator field e from the table word of q, as read in
  pipeline order (section Access slots),
- incast = the incast flag after edge D - 2 of estimator ``q[7:6] * ESTIMATORS_PER_PORT + e``,
  or 0 when e is 12 to 15, which select no estimator,
- Ceff = cap << boost[k] when incast is set, else cap, with the ``BOOST`` register after edge
  D - 2 (boost is 0 to 3, so Ceff < 2^15),
- T = the class k threshold held in the partition's threshold input register after edge
  D - 2,
- L = min(Ceff, T),
- A = the allowance after edge D - 1.

If use + n <= R, the charge is admitted with x = 0. Otherwise it needs
x = n - max(0, R - use) cells of loan and is admitted if loan + x <= L and x <= A. An admitted
charge adds n to charged, x to drawn, and takes x from the allowance. A refused charge changes
no count, and its ledger entry is written back unchanged. The verdict carries the tag, admit,
and borrowed = admit and x > 0. Every valid charge, admitted or refused, updates its estimator
at edge D.

Reclaim
~~~~~~~

A reclaim of n cells to queue q decided at edge D returns n' = min(n, occupancy) cells. When
n exceeds the occupancy, the partition's underflow counter (16 bits, saturating) is
incremented. The repayment is y = min(n', loan). The reclaim adds n' to returned and y to
repaid, and drives y on ``pool_repaid`` from edge D (0 in a cycle without a reclaim decision).

Rate estimators
---------------

Each estimator holds a count (24 bits, saturating), a source map (32 bits, one per source
port), a rate average (24 bits), a fan-in (6 bits) and an incast flag, all reset to 0.
Estimator k = port x ``ESTIMATORS_PER_PORT`` + field serves the queues of that port whose table
word names it.

A 16-bit epoch counter counts from 0 to ``EPOCH_LENGTH`` - 1. An edge at which it holds
``EPOCH_LENGTH`` - 1 is an epoch end, and the counter returns to 0 there. After a core reset
the counter is 0 and counts from the edge at which the partition leaves reset (the fourth edge
of the release, counted as for ``pool_ready``), so the first epoch ends at edge
``EPOCH_LENGTH`` + 3. ``EPOCH_LENGTH`` = 0 stops the epochs. An epoch end at edge s starts a close sweep, in which estimator k closes at
edge s + k (k = 0 to ``ESTIMATORS`` - 1). Each estimator's epoch therefore runs from one of its
close edges to the next.

A charge decided at edge D that is not its estimator's close edge adds n to the count,
saturating, and sets bit ``source`` of the map. At its close edge, an estimator computes from
its own values and the registers held before that edge:

- average <= average + ((count - average) >>> ``RATE_SHIFT``), with a 25-bit signed
  difference and an arithmetic shift, which rounds towards minus infinity,
- fan-in <= popcount(map),
- incast <= (popcount(map) >= ``FANIN_THRESHOLD``) and (new average >= ``RATE_THRESHOLD``),
- count <= n and map <= the bit of its source, if a charge for this estimator is decided at the
  same edge, else count <= 0 and map <= 0.

A charge decided exactly at its estimator's close edge is therefore the first of the new
epoch. The reset values of the thresholds keep incast clear until software sets them.

The estimators share one closing unit, which closes one estimator per edge, and one adder for
the counts, because at most one charge per cycle updates an estimator. This replaces epoch
arithmetic in every estimator, which at the first synthesis came to 26,222 cells for 32
estimators, against a partition estimate of 21,000 cells.

A write to ``EPOCH_LENGTH`` restarts the counter at 0, and a sweep already running completes.
Whether the write edge is an epoch end is decided from the counter and length held before it.
A write of 1 to ``ESTIMATORS`` - 1 is refused with an error and no effect, so an epoch is never
shorter than a sweep and sweeps never overlap.

Allowance and pool accounting
-----------------------------

Allowance
~~~~~~~~~

Each partition's allowance A is a 16-bit register, reset to 0. At every edge t,
A(t) = A(t - 1) - x(t) + refill(t - 1), where x(t) is the loan drawn by a charge admitted at edge
t and refill(t - 1) is the partition's input register of ``pool_refill`` after edge t - 1. The
refill rules keep A within 16 bits. A is driven on ``pool_allowance``.

Free space
~~~~~~~~~~

Pool use is the allowances handed out plus the loans outstanding. The top keeps the free space
F as one 20-bit register, reset to the reset value of ``POOL_SIZE``. At every edge t,
F(t) = F(t - 1) - G(t) + S(t) + W(t), where:

- G(t) is the chunk granted at edge t, or 0,
- S(t) is the sum of the eight partitions' repayments decided at edge t - 4 (captured at t - 3,
  added in pairs at t - 2 and in total at t - 1),
- W(t) is the change of ``POOL_SIZE`` by a register write that takes effect at edge t.

A grant needs F(t - 1) to cover it, and a ``POOL_SIZE`` write that could leave F below one
chunk is refused (Kale-BRE interface, section Top registers), so F never goes below zero. The
repayments reach F four edges late, which errs on the safe side. F saturates at 2^20 - 1,
which a consistent pool size never reaches.

When no grant or repayment is in flight, F + the sum of all allowances + the sum of all loans
= ``POOL_SIZE``. The testbench checks this at the end of every run.

Thresholds and pool status
~~~~~~~~~~~~~~~~~~~~~~~~~~

The class thresholds count as free both the free space and the allowances, which are pool space
that no queue holds yet, each allowance up to one refill level, ``REFILL_LOW`` +
``REFILL_CHUNK``. An allowance above that level is left behind by a lowered low mark or chunk,
and only the queues of its own partition can draw on it. The top registers the counted total

U(t) = sum over p of min(Aq(p), ``REFILL_LOW`` + ``REFILL_CHUNK``), from the values after edge
t - 1,

and from it the thresholds, thr[k](t) = min((F(t - 1) + U(t - 1)) >> alpha[k], 65535), which
are sent to all eight partitions and registered again at each partition's input. A charge
decided at edge D therefore uses F after edge D - 4 and the allowances after edge D - 6. The
top may duplicate these registers for fan-out.

Apart from the amounts in flight, F + U is the pool size less the loans outstanding while every
allowance is within one refill level. A grant leaves F at once and reaches U four edges later,
a borrow lowers U two edges after it lowers an allowance within the level, and a repayment
reaches F four edges after the loan falls. With nothing lent and nothing in flight, F + U is
``POOL_SIZE`` if every allowance is within the level, and at least F + ``REFILL_LOW`` +
``REFILL_CHUNK`` otherwise. The thresholds therefore never fall to 0 while nothing is lent,
however much of the pool the allowances hold (at least 256 >> 7 = 2 at alpha 7).

The top's ``pool_status`` register is min(F(t - 1) >> 4, 65535), the free space in 16-cell
units.

Refill
~~~~~~

The refill is decided between edges t - 1 and t and registered at edge t. For each partition p:

- Aq(p) is the top's input register of partition p's ``pool_allowance``, so Aq(p) after edge
  t - 1 is A(p) after edge t - 2,
- inflight(p) is the sum of grants to p made at edges t - 3, t - 2 and t - 1, which have not
  reached Aq(p) yet,
- level(p) = Aq(p) + inflight(p), in 18 bits, and p is eligible if level(p) < ``REFILL_LOW``.

A round-robin pointer, reset to 0, picks the first eligible partition at or after it,
wrapping. If there is one and F(t - 1) >= ``REFILL_CHUNK``, that partition is granted
``REFILL_CHUNK`` at edge t (its ``pool_refill`` register holds the chunk for one cycle, all
others 0), G(t) is the chunk and the pointer moves to the granted partition plus one.
Otherwise nothing is granted and the pointer stays. At most one grant is made per cycle.

The refill runs from the edge after the top leaves reset, during the initialization, so at the
reset values every ``ALLOWANCE_p`` reads 1,024 and ``POOL_FREE`` 253,952 when ``pool_ready``
rises.

``REFILL_LOW`` is kept at 255 or more, the largest single borrow, so a partition whose
allowance is too small for a borrow is always eligible for a refill. The refill then needs F
>= ``REFILL_CHUNK``. ``REFILL_LOW`` + 4 x ``REFILL_CHUNK`` is kept within 65,535, so no
allowance wraps. Borrows lower A after Aq was taken, so the level can only overstate the
allowance, and a refill can come late but never over-commits the pool.

Allowances never flow back to the free space, and only repayments raise F. The pool is
therefore held large enough that the allowances can never take so much of it that a chunk is out
of reach. At each edge t the top registers Lmax, the largest level(p) of the refill decided at t,
and

H = max(Lmax, ``REFILL_LOW`` + ``REFILL_CHUNK``)

bounds every allowance. The checks of ``POOL_SIZE``, ``REFILL_LOW`` and ``REFILL_CHUNK`` writes
(Kale-BRE interface, section Top registers) keep ``POOL_SIZE`` at 8 x H or more, with H taken
from Lmax after the edge before the write's edge:

- A grant goes only to a partition below the low mark and leaves its level below the refill
  level in force when it was made. Grants made at a write's edge and the edge before it use the
  values before the write, which H counts, and earlier grants are in Lmax.
- Borrows only lower an allowance, and a lowered low mark or chunk lowers no level.

Once nothing is lent and nothing is in flight, F = ``POOL_SIZE`` minus the sum of the
allowances. For a partition p below the low mark the other seven hold at most 7 x H, so
F >= 8 x H - 7 x H - A(p) > H - ``REFILL_LOW`` >= ``REFILL_CHUNK``. The same bound holds after
each grant to another eligible partition, so the round robin reaches p within eight grants and
refills it up to the low mark. After any sequence of writes that the checks take, a partition
whose allowance is too small for a borrow is therefore refilled once nothing is lent.

Top register writes are more than four core edges apart, so the grants in flight at a write
were all made with the values in force and stay below ``REFILL_LOW`` + ``REFILL_CHUNK``. Lmax
counts them anyway, so that the bound does not rest on the register port's pace.

Access slots
------------

Table reads and writes and ledger debug reads through copy C use a slot of the charge
pipeline. Ledger debug reads through copy R use a slot of the reclaim pipeline. Partition
registers are served without a slot. Each pipeline has a one-entry skid register at its input,
and the partition has one ``delayed`` bit common to both pipelines. In each issue cycle:

- insert = an access is pending and ``delayed`` is 0,
- on insert, the targeted pipeline issues the access, the other issues nothing, and both input
  registers move into the skids,
- else, if ``delayed`` is 1, each pipeline issues its skid entry and moves its input register
  into the skid,
- else each pipeline issues its input register,
- the next ``delayed`` = (insert or ``delayed``) and (a charge or a reclaim is valid in the
  input registers).

Both pipelines are therefore delayed together, so charges and reclaims keep their relative
order, and the delayed state ends only in a cycle in which neither a charge nor a reclaim waits
at the inputs. No charge or reclaim is ever dropped. A further access waits until the delayed
state ends. An access that has not been issued 1,024 issue cycles after it arrived is dropped
and answered with an error and no effect.

A table write is seen by every charge issued in a later slot and by none issued earlier. A
ledger debug read returns the field as a charge issued in its slot would see it, that is with
every decision of earlier edges through the bypass.

Register port and clock-domain crossing
---------------------------------------

The register port is a four-phase request and acknowledge in ``clk_reg``. The request crosses
into ``clk_core`` as a synchronized level, and the address, direction and data are held in
``clk_reg`` registers that stay stable while that level is high, so they cross as a qualified
bus. The core returns two levels, busy and done, and the register side synchronizes them and
the core's ``pool_ready``. Every synchronizer is a ``kale_sync`` of two flops.

.. list-table:: Register side (``clk_reg``)
   :header-rows: 1
   :widths: 12 88

   * - State
     - Action
   * - IDLE
     - On ``reg_req`` with busy and done both read low, if ``pool_ready`` reads low, answer at
       once with an error and go to ACK. Otherwise capture ``reg_addr``, ``reg_write`` and
       ``reg_wdata``, raise the request level and go to WAIT.
   * - WAIT
     - If ``pool_ready`` reads low, drop the request level, answer with an error and go to ACK.
       Otherwise, when done reads high, take the result registers of the core and go to ACK.
   * - ACK
     - ``reg_ack`` is high. When ``reg_req`` is low, drop ``reg_ack`` and the request level and
       go to IDLE.

.. list-table:: Core side (``clk_core``)
   :header-rows: 1
   :widths: 12 88

   * - State
     - Action
   * - WAIT_LOW
     - Reset state. Go to IDLE when the request level reads low, so a request raised before
       the reset is never taken.
   * - IDLE
     - When the request reads high, capture address, direction and data, raise busy and go
       to SERVE.
   * - SERVE
     - Serve the access (top register, or a partition access over the ``cfg_`` bus). If
       ``pool_ready`` is low, finish with an error and no effect. Load the result registers,
       raise done and go to DONE.
   * - DONE
     - When the request reads low, drop busy and done and go to IDLE.

The result registers load only at the edge at which done rises, and have no reset, so they
hold their value whenever done is high and for as long as the register side can still read done
high. After a core reset has cleared done and ``pool_ready``, the register side can still read
both high at up to two of its edges, and then takes the result of the access as the core gave it
before the reset.

The busy synchronizer resets to 1 and the done and ready synchronizers to 0. The core
captures the access when it accepts it and keeps busy high until it has finished and seen the
request drop, so the register side never takes a new request while an older one is still in
the core. The timing of an access at both levels is given in the Kale-BRE interface.

Resets and initialization
-------------------------

``rst_core_n`` and ``rst_reg_n`` are active low, asserted asynchronously and released in their
own domain by a ``kale_reset_sync``. Every other flop has a synchronous reset, because the
ASAP7 scan flops have none. Each partition takes the top's synchronized core reset and
registers it at its edge, one register per unit, like every other partition input. The
partition therefore enters and leaves reset one edge after its reset pin.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_core_n`` clears all core state, including the top registers, the pool accountant, the
partitions, their ledgers and table. Charges and reclaims in flight are dropped without a
verdict. ``pool_ready`` falls, and while it is low the top's input registers take every charge
and reclaim as invalid. The register side keeps running. An access that is waiting or that
arrives during the core reset or the initialization is answered by the register side with an
error and no effect. An access that the core had answered just before the reset may instead
be acknowledged with that answer (Kale-BRE interface, section Register access against each
reset). After the reset the core takes a request only once it has seen the request level low.

The ledgers hold no record of packets admitted before a core reset. Those packets must be
drained or discarded before charges resume, and their reclaims must not be presented once
``pool_ready`` is high. Otherwise an old reclaim releases the space of a new packet and the
queue can exceed its reserve without a loan.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

``rst_reg_n`` resets only the register side. Traffic, the core and all registers continue. An
access already accepted by the core completes with its effect and is never acknowledged.
Because the busy synchronizer resets to 1, the register side takes no request until busy reads
low. A request raised in the first cycle after the reset is then served normally.

Initialization
~~~~~~~~~~~~~~

After the core reset is released, each partition writes zero into every table entry and
every ledger entry, address i in cycle i for 256 cycles (ledger address i[6:0] in bank i[7]). Its
``init_done`` rises at the edge after the last write. The top's ``pool_ready`` register is the
AND of the eight ``init_done`` outputs, registered once more. The table must then be loaded
before traffic, because until then every charge that needs cells is refused.

``pool_ready`` rises at the 261st ``clk_core`` edge after ``rst_core_n`` is released, counted
from the first edge that samples the pin high.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edges
     - Step
   * - 2
     - the top's reset synchronizer
   * - 1
     - the reset registers at the partition edge
   * - 256
     - initialization writes
   * - 1
     - ``init_done``
   * - 1
     - ``pool_ready``

Scan and clock gating
---------------------

The design is fully scanned. Flops are swapped to scan flops after the floorplan and stitched
by location after global placement. Chains stay within one clock domain. Each partition has
four chains on its own scan ports, brought to top ports, and the top adds one ``clk_core``
chain and one ``clk_reg`` chain, 34 in all. In the RTL the scan ports are declared and the
outputs tied to 0.

Clock gates use the ``ICGx1_ASAP7_75t_R`` family behind the wrapper ``kale_clock_gate``, with
the test enable driven by ``scan_en``. They gate the estimator state (enabled by a charge for
that estimator or by its close edge), the pipeline stage registers (enabled by the stage's valid
bit) and the configuration registers (enabled by a write). Register files, clock gates and
synchronizers each sit behind a wrapper.

Floorplan and clocking
----------------------

Partition
~~~~~~~~~

The partition is a near-square rectangle at 52% utilization, counted as cells and macros over
the core area, routed on M1 to M6. Its pins are placed by data flow:

- north: charge, verdict and the pool interface (thresholds and refill in, allowance and
  repayment out),
- south: reclaim,
- west: configuration bus, reset, scan and clock.

Macro pins are on M4 along one vertical edge of each macro, so macros are placed in R0 or MY
only, with a channel of at least 6 um in front of each pin edge. The copy C ledgers and the
table lie north of the middle, near the charge pins, and the copy R ledgers south of it, near
the reclaim pins. The loop cluster is at the centre between them, and the estimators on the
east side. The power grid uses M1 and M2 rails, M5 and M6 straps over the macros, and supply
pins on M6.

Top
~~~

The top is a rectangle routed on M1 to M7 with the partitions in two rows of four, all in R0.
Column k holds partitions 2k (north) and 2k + 1 (south), so the admission buses on the north
edge and the reclaim buses on the south edge run in partition order from west to east, above
and below their own column. The channels between partitions are 10 um, and the strips at the
edges at most 12 um, so no gap around or between partitions is wider than 12 um.

A north strip holds the admission I/O registers and the pool accountant, a south strip the
reclaim I/O registers, and a west strip the register port, clocks, resets and scan. The south
row's admission and pool signals, about 210 per partition, reach its north edge through the
vertical channels and over the north row on M7. The channels carry most of the wires between
the rows and between the columns, so they hold few cells: during global placement each column
channel, and the central channel within each column, takes cells up to a fifth of its area.
The top grid adds M7 straps over the partitions onto their M6 supply pins, one of each net
every 3.2 um, so that a partition's current runs at most 1.6 um along its pins to a strap.

Clocks
~~~~~~

``clk_core`` enters at the middle of the north edge, between the buses of partitions 3 and 4.
It runs down the middle channel to a trunk along the central channel, with a branch up and
down each vertical channel to each partition's west-edge clock pin. The I/O registers of the
north and south strips hang on spines along their strips, so the port registers of all
columns stay within the sign-off skew window around their mean arrival. ``clk_reg`` enters on the west edge.

Sizes and margins
-----------------

Timing conditions
~~~~~~~~~~~~~~~~~

Timing is closed at SS, 0.63 V, 100 C, with 5% OCV on cells and nets and 10% on the macros,
which have a typical view only. Setup uncertainty is 30 ps and hold uncertainty 10 ps, and hold
is also checked at FF. Figures that rest on the typical-only macro views are estimates. In
``shift`` every port of the top is timed at 5 ns against the 10 ns clock. ``scan_en`` is held
at 0 in ``func`` and left free in ``shift``, so that the shift paths, the capture paths and
``scan_en``'s own tree to the scan enable of every scan flop and the test enable of every clock
gate are all timed on the 10 ns clocks, ``scan_en`` with the 5 ns budget of every port.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, and every charge,
reclaim, verdict and pool status bit is registered beside its pin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Interface
     - External delay
     - Period
     - Left inside
   * - Charge in, verdict out
     - 810 ps (65%)
     - 1,250 ps
     - 440 ps
   * - Reclaim in
     - 560 ps
     - 1,250 ps
     - 690 ps
   * - Pool status out
     - 500 ps
     - 1,250 ps
     - 750 ps
   * - Register port
     - 5 ns
     - 10 ns
     - 5 ns

Partition boundary
~~~~~~~~~~~~~~~~~~

Every partition port has a register at both ends, one in the partition and one at the top,
so a path through a port has one ``clk_core`` period of 1,250 ps. The budgets count from the
mean clock arrival at the port registers on both levels. The top keeps 55% of the period for
its long wires, and the partition keeps 45% from pin to register, or from register to pin.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Side
     - Budget
     - Need
   * - Top
     - 687.5 ps (55%)
     - 200 to 300 ps of wire with repeaters, plus 70 ps clock-to-output and 30 ps of
       uncertainty
   * - Partition
     - 562.5 ps (45%)
     - about 50 ps from pin to register

The longest wires of the top are the south row's admission and pool buses, which run over the
north row on M7 to the north strip (about 130 um), and the configuration bus from the west
strip to column 3 (about 400 um). The partition is therefore constrained with 687.5 ps of
external delay on every port. Minimum delays are 0 on both sides, and hold across the boundary
is fixed at the top at the fast corner. In ``shift`` the same split leaves 5,500 ps outside the
partition.

Widths
~~~~~~

A queue's occupancy is below 2^16 (a reserve below 2^12 plus a loan below 2^15), so 24-bit
counters that wrap give exact differences. The use never exceeds the largest reserve, and the
loan limit L is below 2^15, so a room and its correction by a limit difference lie within
plus or minus 2^16, which 17-bit signed values hold. ``pool_status`` needs no saturation, since
F >> 4 is below 2^16. Each allowance stays below ``REFILL_LOW`` + ``REFILL_CHUNK`` after a
grant, which the register rules keep within 16 bits with three chunks to spare. The checks of a
``REFILL_LOW`` or ``REFILL_CHUNK`` write form low mark + 4 x chunk from the 16-bit written value
in 19 bits, which hold the largest sum, 65,535 + 4 x 65,535 = 327,675. The refill level
``REFILL_LOW`` + ``REFILL_CHUNK`` fits 16 bits, the counted allowance total U 19 bits
(8 x 65,535) and the threshold base F + U 21 bits. Lmax, like each level, has 18 bits, and the
pool size checks compare 8 x H in 21 bits with a written value below 2^20 and 8 x the new refill
level in 20 bits with ``POOL_SIZE``.

Latency and loop
~~~~~~~~~~~~~~~~

The verdict takes 6 cycles against the 7 allowed, and 7 while a register access holds the skid.
The loop is one cycle, and after routing the base revision keeps at least 40 ps of setup slack
in it for the logic that the late change adds there.

Cells and area
~~~~~~~~~~~~~~

Cell estimates are 21,000 per partition and 12,000 at the top, 180,000 in all. The sign-off
ceilings are twice these (42,000 and 24,000).

``ESTIMATORS_PER_PORT`` changes area and not throughput. It is set to 12, the value that brings
the partition nearest its estimate. Synthesis of the shared-unit estimators gave these counts,
at SS and before scan insertion and layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``ESTIMATORS_PER_PORT``
     - Estimators
     - Partition cells
   * - 4
     - 16
     - 10,314
   * - 8
     - 32
     - 13,368
   * - 12
     - 48
     - 15,891

Twelve is the largest value that the architecture accepts, so the partition stays about
5,000 cells below its estimate of 21,000.

The partition's first estimate is 102 x 102 um. Its nine macros take 2,598 um2 (eight
register files of 8.36 x 33.6 um and a table of 8.36 x 42.0 um), and its standard cells about
2,800 um2 after scan and clock tree. At 52% utilization the core needs 5,400 / 0.52 = 10,385
um2, a square of 102 um. The outline is set from the measured area after the first synthesis.

The top's first estimate is about 460 x 238 um:

- width 4 x 102 + 3 x 10 + 2 x 11 = 460 um (four partitions, three channels, west and east
  strips),
- height 2 x 102 + 10 + 2 x 12 = 238 um (two rows, the central channel, north and south
  strips).

This leaves about 26,000 um2 outside the partitions for about 1,600 um2 of top cells, most of
them I/O registers along the north and south strips.

The outlines were then set from the first synthesis (15,851 partition cells). The partition
is 111.24 x 111.24 um (12,374 um2). Its utilization in the current layout is given in the
README, with the run that measured it. The top is 491.78 x 254.61 um (125,212 um2), with column
channels of 9.72 to 10.15 um, an 11.88 um central channel, strips of 11.61 um (north), 8.64 um (south),
10.80 um (west) and 5.99 um (east), and 2,181 um2 of its own cells once routed. These two die
areas are the outline goals for later revisions.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Edge
     - Pins
     - Check
   * - Partition north
     - 209
     - 2,125 M5 tracks at 48 nm along 102 um, ten per pin
   * - Partition south
     - 17
     -
   * - Partition west
     - 92
     - clock, reset, scan, configuration bus, ``init_done``
   * - Top north
     - 345
     - eight admission buses of 41 pins, pool status and ready, along 460 um
   * - Top south
     - 136
     - eight reclaim buses of 17 pins
   * - Top west
     - 157
     - register port, clocks, resets and 68 scan pins along 238 um

Each south-row partition's 209 north-edge signals cross the north-row partition above it on
M7, which has about 1,590 tracks at 64 nm over 102 um.

Power and IR drop
~~~~~~~~~~~~~~~~~

Static IR drop is limited to 2% per rail and divided between the levels, whose drops add:
1.0% inside the partition and 1.0% at the top. Power assumes 2.0 mW per ledger macro and 1.0 mW
per table macro, so 17 mW of macros per partition and 136 mW for the block. Standard-cell power
comes from the sustained-workload activity.

Threshold voltage mix
~~~~~~~~~~~~~~~~~~~~~

SLVT cells are limited to 28% of cells and LVT is the main flavour. The base revision is held
to 26.5%. The difference of 1.5% of 21,000 cells is 315 cells, which covers the late change's
limit of 300 added or moved cells per partition even if all of them are SLVT.

RTL freeze
----------

The RTL was frozen at commit f1fda56, after both levels were routed and signed off with it (runs
P11 and T5), and signed off again from a clean checkout with the scan chains ordered by clock
leaf (runs P13 and T7 at f2d06ff). The partition's RTL has not changed since. The top's register
core and pool accountant were changed after it, up to commit c6aaffd, to repair three faults
(design review, RP-1, RP-6 and RP-7), and both grades' layouts were built again with them (runs
V1 and V2). The refill and the register core were changed again at b028f58 to repair RP-4, and
both grades' tops were laid out again (runs W1 and W2). The bench covers 99.4% of the lines and
98.3% of the branches of the whole RTL, with no exclusion (the 800 MHz top's sign-off in W1). A later
change to the RTL needs a reason from a report, a review or a failing test, and the late change
below is made as an ECO on the routed database.

Late change
-----------

After the base revision is routed, a revised burst policy is added as an ECO, and both
revisions are delivered and signed off, with the sign-off configurations
``kale_partition_eco`` and ``kale_top_eco``.

A queue whose loan reaches its effective cap may not borrow again until the loan falls below
half of the cap that each later charge applies. The hold-off flag is charge-ledger bit 48 and
is carried through the bypass with the rest of the entry. A charge decision, admitted or
refused, sets the flag when the loan after its own draw is at or above its Ceff. For a refused
charge, or one within the reserve, that is the loan that it sees. A cap that falls below the
loan, at the end of incast, by a table write of the cap or by a write of ``BOOST``, therefore
holds the queue off from the first charge decided while the loan is at or above Ceff. A set
flag is held while 2 x loan >= Ceff, with the loan that the charge sees and its own Ceff, and
the first charge that finds 2 x loan < Ceff clears it, unless its own draw sets it again. A
charge of at least one cell that does not fit the reserve (x > 0) is refused while the flag is
held, and charges within the reserve, and charges of 0 cells, are decided as before. A refused
charge writes back only the flag, which the base revision's write-back of every charge already
allows. The flag reads back in bit 24 of the ``CHARGED`` and ``DRAWN`` debug registers, through
either copy. A core reset clears it with the ledgers, and a register-side reset leaves it as it
is.

The hold compare is formed as the base revision forms its rooms, one stage early, so that the
decision stage takes only its sign. The merge stage registers Ceff, whose half (Ceff >> 1, with
Ceff's low bit as the carry in) is the room below half the cap. The decision stage corrects that
room by the decisions in flight as it corrects the loan room: it adds the repayment of the reclaim
decided at D - 1 for the same queue and subtracts the loan, and the flag is held where the result
is negative. The sum is formed twice, once with the loan forwarded from the charge decided at
D - 1 and once with the loan read, each straight from its register, and a copy of the bypass
select picks one sign. The hold term therefore waits neither for the bypassed loan nor for the
select of the loop's worst path, and it joins the admit decision beside the loan fits. The
decision register takes the held flag. The set compare reads the decision register: the decided
charge's loan after its own draw, at or above its own Ceff (registered beside it), sets the flag
of the decided entry that the next decision, the merge stage, the ledger write and debug reads
take. A borrow is admitted only up to L, so its loan reaches Ceff only where L is Ceff, and a
single compare serves every outcome.

The change was planned as about 70 gates and a few flops inside the loop. Macros, pins, power grid and
clock tree stay frozen. New flops join existing clock leaves and scan chains, at most 300 cells
per partition are added or moved, and the top is untouched. The frozen design's RTL and scripts
stay as they are, and the change is applied as a patch and a script on the routed database.

Implementation
~~~~~~~~~~~~~~

The RTL and testbench changes are patches in ``eco/``, which ``make eco-src`` applies to a
copy of the sources in ``build/eco/src``. The reference model holds the rule behind its
parameter ``LATE_CHANGE``, which the patched testbench sets to 1. It follows this section as
written: it clears the flag when 2 x loan < Ceff, which is the exact half for an odd cap,
refuses only a charge with x > 0, and sets the flag from the loan after the charge's own draw,
which is the loan itself for a refused charge. It therefore needed no change.

The held flag is decided in the decision stage (``kale_admission_loop``), and the set compare
reads the decision register. The merge stage registers Ceff one stage early, as it does for the
limits, and a copy of the bypass select. The decision register keeps Ceff beside the decided
entry. These are the only new flops, 31 in all (15 for Ceff at each stage and the select), on the
existing clock gates of the decision-stage operands and of the decision. The flag itself is bit
48 of the decided entry, which the base revision already registers, forwards and writes back. In
the table, loan is the loan that the charge sees.

.. list-table:: Hold-off compares
   :header-rows: 1
   :widths: 30 25 45

   * - True when
     - Stage
     - Used for
   * - 2 x loan >= Ceff, with the forwarded and with the read loan
     - decision
     - Keeps a set flag, which then refuses a charge that needs a loan
   * - loan after the draw >= Ceff
     - decision register
     - Sets the flag of the decided entry, for every outcome

The held flag is the forwarded or read flag and the first compare. A charge is refused when the
held flag is set, its cells do not fit the reserve and n > 0. The decided entry's flag is the held
flag or the set compare, and every reader of the decided entry takes that value, so the ledger's
contents are those of a flag decided with the charge.

As built on the routed partitions (trials M10 at 900 MHz and M11 at 800 MHz), the change takes 199
and 172 cells and the 31 flops, and setup repair of the patch sizes 32 and none of them and adds
none. Sign-off, which counts cells by instance name, finds 232 and 205 cells added, with the flag
register under its new name among them, and none moved (runs Q4, Q7). The patch joins the hold term
to the two loan fits of the decision, each through one AND gate.

Verification
~~~~~~~~~~~~

The patched testbench has twelve runs, the base ten and two more, and compares the design
with the model (``LATE_CHANGE`` = 1) cycle for cycle. In the two new
runs every partition steps one queue through charges and reclaims cycle by cycle, with caps of
40 to 47 (odd and even), and checks charged, drawn and the flag in bit 24 through debug reads
against the testbench's own copy of the rule.

.. list-table:: Late-change runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Cases
   * - ``+test=hold_off``
     - Loan one below the cap and at the cap, then borrows in the next two cycles through the
       bypass. A reclaim to half the cap (half a cell above it for an odd cap) and to one below,
       each followed at once by a borrow. A charge that clears the flag and sets it again with
       its own draw. Charges within the reserve, and a charge of no cells, while the flag is
       set, also with the reserve lowered under the use. Borrows that take the rest of the
       reserve to one below the cap and to the cap. A cap written below the loan, then raised
       so that the loan is at half of it and then below. Incast that doubles the cap, and its end
       after three epochs without a charge, which leaves the loan above the cap. The flag then
       holds a borrow that the doubled cap would allow, and, once reclaims have taken the loan
       under the cap but not under half of it, a borrow that the cap would allow. A class
       threshold below the cap, and a cap equal to it.
   * - ``+test=hold_resets``
     - A register-side reset alone and a core reset alone, each in mid-traffic over queues with
       caps of 7 to 40 while every partition holds a queue off, and an access in the first
       cycle after each. The flag survives the first and is cleared by the second.
   * - ``+test=workload``
     - Two queues a partition with caps of 12 to 40 join the sustained workload. The run prints
       how many times flags were set and cleared and fails unless both occurred.

Spare cells and the fix in metal
--------------------------------

Spare cells
~~~~~~~~~~~

Every base layout carries groups of spare cells, so that a fault found after tapeout can be
mended in metal alone. A group holds twelve LVT cells. The kinds follow the fixes that this
block's logic is likely to need: decode terms of the register decode (inverters, NAND, NOR),
the gating of a counter's or a pipeline register's next value, enable or valid (AND-OR and
OR-AND), the select of a pipeline's operand (AO22, which serves as the two-input multiplexer
that the library lacks), a counter or compare bit (exclusive OR), and one register. The sizes
are the smallest of each kind that the flow's cell list admits, with x2 inverters and OR-AND
and a BUFx2, which can drive a reset or enable net of a 16-bit register.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 22 26 14 38

   * - Cell
     - Kind
     - Count
     - Inputs held by
   * - ``TIEHIx1``, ``TIELOx1``
     - tie high, tie low
     - 1 each
     - none
   * - ``INVx2``
     - inverter
     - 2
     - TIELO
   * - ``BUFx2``
     - buffer
     - 1
     - TIELO
   * - ``NAND2x1``
     - two-input NAND
     - 1
     - TIEHI
   * - ``NOR2x1``
     - two-input NOR
     - 1
     - TIELO
   * - ``AO21x1``, ``OA21x2``
     - AND-OR, OR-AND
     - 1 each
     - TIELO, TIEHI
   * - ``AO22x1``
     - AND-OR of two pairs
     - 1
     - TIELO
   * - ``XOR2x1``
     - exclusive OR
     - 1
     - TIELO
   * - ``SDFHx1``
     - scan flop
     - 1
     - D on TIELO

Spare gates are dont_touch. The spare flop is clocked by an ungated leaf, takes the scan enable
of the flop it follows, which ``scan_en`` drives, and joins that leaf's chain right behind that
flop. It follows the nearest chained flop on an ungated ``clk_core`` leaf (at the top, in the
register port's strip, a ``clk_reg`` leaf), preferring one whose next scan flop is on the same
leaf and, by 10 um a spare, a leaf that has no spare yet. It never follows an output register or
an admission register, whose output would then also drive the spare's scan input, and it is
placed beside the flop it follows, which keeps its clock and scan wires short. The flop can
therefore lie away from its group's gates (up to 52 um in the partition). The late change's
patch and scan join pass over spares.

The groups are placed by a stage of their own after the routed hold repair and before fill, in
free sites with a free site on either side, with every other cell held in place. Only their tie,
clock and scan nets are new, so the placement, clock tree and repair of the layout carry over.
In the partition, groups stand on a staggered grid of pitch 26 um with rows 22.5 um apart,
which leaves no point of the core further than 15 um from a group. A point that falls on a macro
or in the loop cluster's region, which admits its own cells alone, moves to the nearest free
place, so the loop's cells are reached from groups along its edges. At the top, lines of groups
24 um apart run along the north, south, west and east strips and the channels. The admission
registers' rows, one box for each cluster of them along the north strip and the central channel,
take no spare, and the groups border them. Where a placed cell is still further than 15 um from
every spare cell, one more group goes to the free place nearest it.

The spare cells are counted apart from the function's cells: no cell count elsewhere in this
specification includes them. The distance check (``make spare-distance-LEVEL``) measures the
distance from the centre of every placed standard cell to the centre of the nearest spare cell.
It asks at most 15 um outside the loop region and the admission registers' rows, and 20 um inside
them.

The fix in metal
~~~~~~~~~~~~~~~~

The first fix made in metal alone lets software clear ``UNDERFLOW`` between measurement
intervals without a core reset (Kale-BRE interface, section Metal revision). It is applied to
the base revision of each grade; the late change revision keeps the base behaviour. In the RTL,
the register decode accepts a write to 0xF06 and clears the counter at the write's edge, ahead of
a clamp decided there, as the reset does.

The patch is found on the routed base partition's netlist (``flow/metal_patch.py``). The read
path's decode already holds the compare of the address with 0xF06, which the patch finds by
simulating every address, and the request, direction and reset registers give the rest. The
counter is cleared as its reset clears it: the reset pins inside the logic that feeds the counter
alone move to a net that is also low on the clear, and the error flag's next value takes the
timeout alone on a cleared write.

.. list-table:: Patch in spare cells
   :header-rows: 1
   :widths: 20 45 35

   * - Spare cell
     - Output
     - Loads
   * - NOR2
     - a request that writes (valid and write)
     - NAND2
   * - NOR2
     - the reset is off and the address is 0xF06
     - NAND2
   * - NAND2
     - clear, active low
     - INV, OA21, AO22
   * - INV
     - clear
     - AO22
   * - OA21, BUFx2
     - reset held off and no clear
     - the counter's 16 reset pins that take the reset as it is
   * - INV
     - its complement
     - the counter's reset pins that take it inverted (1 at 800 MHz, 3 at 900 MHz)
   * - AO22
     - the error flag's next value: the old one, or the timeout on a clear
     - the error flag's data pin
   * - INV (900 MHz only)
     - the timeout flag, true polarity
     - AO22

The metal stage connects spare cells and moves the pins that the patch names, and adds,
removes, resizes and moves no cell. The fix's nets, new ones and those whose pins change, are
then routed anew in a session of their own, in which every other net is a special net with its
wires as special wires, so that the router keeps off them and moves none of them. They are routed
on M2 to M4 only, so that no new wire reaches M5, M6 or their vias. Their wires are spliced into
the patched layout, which keeps its fill. A net of the fix whose old wire reached M5 or M6 loses
that wire, and the frozen check names these nets (7 at 800 MHz, 4 at 900 MHz). Kept in place
instead, their old wires shut in the pins they had to reach, and the router then added wire on
M5 to M7. Where the route leaves a violation on the fix's nets, or finds a spare pin shut in by
held wires, those spares are passed over and the patch is made again. Gates that the fix leaves
without a load stay in place with their inputs held.
The configurations are ``kale_partition_metal``, ``kale_top_metal``,
``kale_partition_900_metal`` and ``kale_top_900_metal``, whose tops are the base tops with the
patched partition inside.
