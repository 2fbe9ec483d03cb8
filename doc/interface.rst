Anchor-SFC interface
====================

Anchor-SFC holds the load-store unit's in-flight stores in a set-associative
table indexed by physical address and forwards their bytes to loads. Every
cycle the core can present three loads, two stores, one commit, one L1 write
done, three retiring loads and one squash. Each load is answered five cycles
later and each retiring load three cycles later. No traffic port has
backpressure. The only flow control is ``sfc_ready``, which is low while the
core domain is in reset. Control and status registers are reached over APB on
their own clock.

The table has 64 sets of ``WAYS`` ways (parameter, 4 by default, 2 to 5),
64 stores per way. The derivative ``sfc_sets128`` has 128 sets and a filter
of 512 entries; `Products with 128 sets`_ says what that changes. Everything
else in this document holds for every product.


Products with 128 sets
----------------------

The set count and the filter's size are chosen per product. Release 1.0 and
the products built on it (``sfc``, ``sfc_dense``, ``sfc_1133``,
``sfc_eco1``, ``sfc_spare``, ``sfc_mo1``) have 64 sets and 256 filter
entries. The derivative ``sfc_sets128`` has 128 sets and 512 filter
entries, for a core that keeps up to 448 stores in flight. These differ:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 64 sets (1.0)
     - 128 sets (``sfc_sets128``)
   * - Set index
     - PA[8:3]
     - PA[9:3]
   * - Partial tag (10 bits)
     - PA[18:9]
     - PA[19:10]
   * - Remainder tag
     - PA[45:19] (27 bits)
     - PA[45:20] (26 bits)
   * - Capacity at ``WAYS`` = 4
     - 256 stores, 64 per way
     - 512 stores, 128 per way
   * - Round-robin pointers
     - one per set and store port (64)
     - one per set and store port (128)
   * - Filter entries
     - 256 (hash of 8 bits)
     - 512 (hash of 9 bits)
   * - Filter hash, a = PA[45:3]
     - a[7:0] ^ a[15:8] ^ a[23:16] ^ a[31:24] ^ a[39:32] ^ {5'b0, a[42:40]}
     - a[8:0] ^ a[17:9] ^ a[26:18] ^ a[35:27] ^ {2'b0, a[42:36]}

Nothing else changes: the ports, their timing and budgets, the clocks,
resets and modes, the latencies, the lookup, answer, victim, window and
retire-check rules, the registers and counters, and scan. In the rules
below, "set PA[8:3]", "partial tag PA[18:9]", "remainder PA[45:19]" and "256
entries" read as the derivative's fields in ``sfc_sets128``. The core
keeps fewer than 512 stores in flight (rule 1 of `Interface rules`_), so a
full table of 512 entries never holds two live stores with one number.


Conventions
-----------

- Every traffic port belongs to ``clk_core``. A value is *presented in cycle
  t* when it is on the pins during t and sampled by the rising edge that ends
  t. Every input pin goes straight into a register and every output pin is
  driven straight from a register.
- Input fields other than ``valid`` are ignored while ``valid`` is low and may
  be unknown. Output fields are 0 while their ``valid`` is low.
- Sequence numbers are the core's 10-bit store numbers, given in program
  order. All arithmetic on them is modulo 1024. We write *a before b* when
  (b - a) mod 1024 lies in 1..511, and *a at or before b* when
  (b - a) mod 1024 < 512. *After* is used the other way round.
- A load carries L, the number of the youngest store older than it. Store n
  is older than the load when n is at or before L.
- The granule is the doubleword, PA[45:3]. The set index is PA[8:3], the
  partial tag PA[18:9] and the remainder tag PA[45:19]. Byte b of a
  doubleword travels in bits [8b+7:8b] of every data bus.
- Store port 0 owns the even ways and store port 1 the odd ways.


Ports
-----

K runs over the load, response, retire and flag ports (0, 1, 2) and P over
the store ports (0, 1). The budget is the part of the 937.5 ps period used
outside the block, counted from the mean clock arrival at its registers.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 7 12 51

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - west
     -
     - Core clock, 1,066.7 MHz (937.5 ps)
   * - ``clk_apb``
     - in
     - 1
     - west
     -
     - APB clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - west
     -
     - Core-domain reset, active low, asynchronous
   * - ``rst_apb_n``
     - in
     - 1
     - west
     -
     - APB-domain reset, active low, asynchronous
   * - ``sfc_ready``
     - out
     - 1
     - south
     - out 469 ps
     - High when the traffic ports take requests
   * - ``ldK_valid``
     - in
     - 1
     - south
     - in 420 ps
     - Load request
   * - ``ldK_addr``
     - in
     - 46
     - south
     - in 420 ps
     - Physical address PA[45:0]
   * - ``ldK_size``
     - in
     - 2
     - south
     - in 420 ps
     - Access of 2\ :sup:`size` bytes (1, 2, 4 or 8)
   * - ``ldK_seq``
     - in
     - 10
     - south
     - in 420 ps
     - L of the load
   * - ``stP_valid``
     - in
     - 1
     - south
     - in 470 ps
     - Store request
   * - ``stP_addr``
     - in
     - 43
     - south
     - in 470 ps
     - Doubleword address PA[45:3]
   * - ``stP_data``
     - in
     - 64
     - south
     - in 470 ps
     - Store data in doubleword lanes
   * - ``stP_mask``
     - in
     - 8
     - south
     - in 470 ps
     - Bytes written (bit b for byte b)
   * - ``stP_seq``
     - in
     - 10
     - south
     - in 470 ps
     - Store number
   * - ``rspK_valid``
     - out
     - 1
     - north
     - out 470 ps
     - Response to the load presented on ``ldK`` five cycles earlier
   * - ``rspK_data``
     - out
     - 64
     - north
     - out 470 ps
     - Forwarded bytes in their lanes, other bytes 0
   * - ``rspK_byte_valid``
     - out
     - 8
     - north
     - out 470 ps
     - Forwarded bytes
   * - ``rspK_status``
     - out
     - 2
     - north
     - out 470 ps
     - Miss, partial, hit or replay (see `Load responses`_)
   * - ``rspK_seq``
     - out
     - 10
     - north
     - out 470 ps
     - Source number S
   * - ``cmt_valid``
     - in
     - 1
     - east
     - in 515 ps
     - Commit of a store
   * - ``cmt_addr``
     - in
     - 43
     - east
     - in 515 ps
     - Doubleword address PA[45:3] of the committed store
   * - ``cmt_seq``
     - in
     - 10
     - east
     - in 515 ps
     - Number of the committed store
   * - ``cmt_done_valid``
     - in
     - 1
     - east
     - in 515 ps
     - L1 write done: the store's data is in the L1 cache
   * - ``cmt_done_seq``
     - in
     - 10
     - east
     - in 515 ps
     - Number of that store
   * - ``retK_valid``
     - in
     - 1
     - east
     - in 515 ps
     - Check of a retiring load
   * - ``retK_addr``
     - in
     - 43
     - east
     - in 515 ps
     - Doubleword address PA[45:3] of the load
   * - ``retK_seq``
     - in
     - 10
     - east
     - in 515 ps
     - L of the load
   * - ``retK_src_seq``
     - in
     - 10
     - east
     - in 515 ps
     - S that the load's response carried
   * - ``sq_valid``
     - in
     - 1
     - east
     - in 515 ps
     - Squash
   * - ``sq_seq``
     - in
     - 10
     - east
     - in 515 ps
     - First squashed store number
   * - ``rexK_valid``
     - out
     - 1
     - east
     - out 420 ps
     - Answer to the check presented on ``retK`` three cycles earlier
   * - ``rexK_flag``
     - out
     - 1
     - east
     - out 420 ps
     - The load must re-execute
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - west
     - in 4 ns
     - APB3 control, on ``clk_apb``
   * - ``apb_paddr``
     - in
     - 12
     - west
     - in 4 ns
     - Byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - west
     - in 4 ns
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - west
     - out 4 ns
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - west
     - out 4 ns
     - High in the cycle that ends a transfer
   * - ``apb_pslverr``
     - out
     - 1
     - west
     - out 4 ns
     - Transfer failed
   * - ``scan_en``
     - in
     - 1
     - west
     - in 4 ns (shift)
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 32
     - west
     - in 4 ns (shift)
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - west
     - out 4 ns (shift)
     - Scan chain outputs, meaningful in shift mode only

``scan_en`` must be low in functional operation. In the RTL the chains are
not yet stitched, ``scan_in`` is unused and ``scan_out`` is 0.


Cycle timing
------------

The table gives the cycle in which every request takes effect. All requests
are assumed accepted (see `Resets and sfc_ready`_).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Presented in cycle t
     - Effect
   * - Load on ``ldK``
     - Response on ``rspK`` in t+5. The lookup reads the table and the
       pointers as they stand during t+2.
   * - Store on ``stP``
     - Written into the table at the edge that ends t+1, unless dropped.
       Seen by loads presented in t or later.
   * - Commit on ``cmt``
     - R moves at the edge that ends t+1, and the filter entry is written at
       the same edge. Counts for retire checks presented in t or later.
   * - L1 write done on ``cmt_done``
     - C moves to ``cmt_done_seq`` + 1 at the edge that ends t+1. Loads
       presented in t or later no longer see the store.
   * - Check on ``retK``
     - Answer on ``rexK`` in t+3.
   * - Squash on ``sq``
     - Covered stores presented in t are dropped. A moves at the edge that
       ends t+1, so loads presented in t or later see no covered store.
   * - APB transfer
     - Not cycle-exact, because of the clock crossing (see `APB`_).

Note that a load presented in the same cycle as a store sees that store, and
a load presented one cycle before it does not.


Loads
-----

Request bytes
~~~~~~~~~~~~~

A load asks for the 2\ :sup:`size` bytes that start at byte PA[2:0] of its
doubleword, that is the byte mask ((1 << (1 << size)) - 1) << PA[2:0].
Bits past byte 7 are dropped, because the core splits any access that
crosses a doubleword.

Lookup
~~~~~~

The block looks in set PA[8:3]. A way is a candidate for byte b of the load
when all of these hold for its entry:

- the entry is valid and live (see `Window pointers`_),
- its partial tag equals the load's PA[18:9],
- its number n is at or before L,
- its byte mask has byte b, and the load asks for byte b.

For each requested byte the youngest candidate supplies the byte. Way i is
younger than way j when n\ :sub:`j` is before n\ :sub:`i`. A lawful core never
gives two candidates one number. If it does, the lower way is taken as the
younger. A way is *used* when it supplies at least one byte.

The remainder tag of every used way is then compared with the load's
PA[45:19]. A mismatch means the partial tag matched another doubleword, and
the load is answered with replay.

Load responses
~~~~~~~~~~~~~~

The status is chosen in this order: replay, hit, partial, miss.

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 24 24

   * - Status
     - Code
     - When
     - ``rspK_data``, ``rspK_byte_valid``
     - ``rspK_seq`` (S)
   * - replay
     - 11
     - A used way's remainder tag differs
     - 0, 0
     - C - 1
   * - hit
     - 10
     - Every requested byte is supplied
     - Supplied bytes, supplied byte mask
     - Number of the oldest used way
   * - partial
     - 01
     - Some requested bytes are supplied
     - Supplied bytes, supplied byte mask
     - C - 1
   * - miss
     - 00
     - No byte is supplied
     - 0, 0
     - C - 1

C is the committed pointer as it stands during the load's t+2, so C - 1 is
the newest store whose data the L1 cache holds for this load. The core takes
the bytes that ``rspK_byte_valid`` leaves out from the L1 cache. Data are not
shifted, and byte b of the doubleword stays in bits [8b+7:8b].

While ``CONTROL.FORWARD_OFF`` is 1, every accepted load is answered miss with
S = C - 1.

A replayed load is presented again by the core. It is answered replay again
as long as the aliasing store stays live.

Partial forwarding off
~~~~~~~~~~~~~~~~~~~~~~

``CONTROL.PARTIAL_OFF`` exists in ``sfc_eco1`` and ``sfc_mo1`` only (see
`Register map`_).
While it is 1, a load whose status would be partial is answered replay
instead: data 0, byte valids 0, S = C - 1, status 11. Hit, miss and replay
answers do not change. The core then presents the load again, and it waits
in this way until the stores that would supply it are done, after which it
reads the L1 cache.

- The bit is sampled in the load's status stage, cycle t+4 for a load
  presented in t. The answer follows the value that PARTIAL_OFF holds during
  t+4, whatever it held earlier or later in the load's life.
- The stores that supply a load are sampled at its lookup, from the table and
  pointers as they stand during t+2. A store stops supplying loads presented
  in the cycle of its ``cmt_done`` or later (see `Cycle timing`_), so a
  replayed load that is presented again in that cycle or later is answered
  hit, partial or miss by the rules above, without that store.
- FORWARD_OFF acts on the candidates before the status is chosen. With both
  bits at 1 nothing is forwarded, every load is answered miss and
  PARTIAL_OFF changes nothing.
- The wait always ends. Every store that can supply a load is older than the
  load, so the core commits it before the load retires and its L1 write does
  not wait on the load. A load is therefore replayed at most until the
  youngest supplying store is done. A store older than the load that is
  presented after the load's first answer can extend the wait, but only by
  its own time to be done.
- A replay caused by PARTIAL_OFF counts in REPLAYS, not in PARTIALS. LOADS
  and HITS are unchanged.


Stores
------

A store presented in cycle t is dropped when it was presented while
``sfc_ready`` was low, or when a squash presented in the same cycle covers
its number (``sq_seq`` at or before n). Otherwise it is written at the edge
that ends t+1.

The store takes a way of its own port in set PA[8:3]:

- the lowest own way whose entry is not valid and live, if there is one,
- else the way under the round-robin pointer that the port keeps for that
  set, and the pointer advances to the next own way, wrapping.

A store always takes a new way, even when an older store to the same
doubleword is in the table. The store that was in the chosen way is lost.
The entry gets the partial tag, the number, the byte mask and a set valid
bit. The data and the remainder tag go to the macros at the same edge. A
store with an empty mask takes a way and forwards nothing.

Round-robin pointers reset to the port's lowest own way. At ``WAYS`` = 4 each
port owns two ways.


Window pointers
---------------

The window tracker keeps two 10-bit pointers, both reset to 0 and readable in
the WINDOW register.

- C, the committed pointer. A done presented in cycle d sets C to
  ``cmt_done_seq`` + 1 at the edge that ends d+1.
- A, the allocated pointer. A store written at the edge that ends t+1 sets A
  to n + 1 at that edge when n + 1 is after A. A squash presented in s sets A
  to ``sq_seq`` at the edge that ends s+1 when ``sq_seq`` is before A.
  Within one cycle the squash is applied first, then the stores. A is then
  raised to C whenever it would lie before C.

An entry with number n is live when (n - C) mod 1024 < (A - C) mod 1024,
with C and A as registered in the cycle of the read. Only live entries
forward and only live entries count as taken for the victim choice. Every
cycle, each valid entry that is not live has its valid bit cleared. A store
written into the entry at the same edge wins over the clear.


Commit filter
-------------

The filter catches a retiring load that may have read bytes older than a
store it should have seen. It holds 256 entries, each with a valid bit and a
16-bit extended number E (the 10-bit number under six bits that count wraps).

Hash
~~~~

With a = PA[45:3] as a 43-bit value (a[0] = PA[3]), the entry index is::

   hash = a[7:0] ^ a[15:8] ^ a[23:16] ^ a[31:24] ^ a[39:32] ^ {5'b0, a[42:40]}

Commits
~~~~~~~

The filter keeps R, a 16-bit extended commit pointer, reset to 0 and readable
in the FILTER register. A commit presented in cycle c gets the value

- E = R when ``cmt_seq`` equals R[9:0],
- else E = R + sext(``cmt_seq`` - R[9:0]), and COMMIT_ORDER is set,

where sext() extends the 10-bit difference as a signed number to 16 bits.
R becomes E + 1 and the entry of the commit's hash gets E and a set valid
bit, both at the edge that ends c+1.

A squash presented in cycle s with ``sq_seq`` before R[9:0] sets
R = R + sext(``sq_seq`` - R[9:0]) at the edge that ends s+1, after the commit
of cycle s. Entries written by squashed commits stay in the filter. Such an
entry can hold a number after the L of a new-path load while it hides an
older committed store that it overwrote, which is why rule (a) below counts
every entry number after S.

Retire checks
~~~~~~~~~~~~~

A check presented on ``retK`` in cycle r carries the load's address, L and S.
Let R\ :sub:`before` be R as left by the commits and squashes of cycles before
r, and R\ :sub:`after` be R\ :sub:`before` moved by the commit of cycle r, if
any. With S\ :sub:`ext` = R\ :sub:`after` + sext(S - R\ :sub:`after`\ [9:0]),
the load is flagged when any of these hold:

a. its hash entry is valid, (L - S) mod 1024 >= 1, and
   1 <= (E - S\ :sub:`ext`) mod 65536 <= 1023,
b. the commit of cycle r has the same hash and
   1 <= (E - S\ :sub:`ext`) mod 65536 <= (L - S) mod 1024,
c. R\ :sub:`before` is after L + 1, so a younger store committed before the
   load retired,
d. R\ :sub:`after` is before L + 1, so an older store had not committed by
   the load's retire cycle.

``rexK_valid`` is high in r+3 with ``rexK_flag`` set when the load is
flagged. A squash of cycle r does not change the checks of cycle r. The
three checks of one cycle are independent of each other.

In ``sfc_mo1`` a fifth rule is added (see `Flag all`_):

e. ``CONTROL.FLAG_ALL`` is 1 in cycle r+2 and (L - S) mod 1024 >= 1.

Without squashes, no entry in the macro holds a number after L at the time
of the check, so rule (a) then flags exactly the entries in (S, L]. Rule (b)
keeps the window (S, L] because a younger store may lawfully commit in the
load's own retire cycle. A load with S = L is never flagged by (a) or (b).

Rules (a) and (b) flag a load built from two stores, or partly from the L1
cache while a store to its doubleword was in flight, once those stores
commit. This is expected, and such a load reads the L1 cache when it runs
again. An entry not written for 65,536 commits aliases into the current
window and can give a false flag, never a missed one.

Flag all
~~~~~~~~

``CONTROL.FLAG_ALL`` exists in ``sfc_mo1`` only (see `Register map`_). While
it is 1, every retire check whose load had a store in flight, that is
L differs from S, is answered with ``rexK_flag`` = 1. The core then runs
every such load again from the L1 cache, at a cost in throughput, whatever
the hash and pointer rules found. It is meant as a safety valve for a system
in which those rules are found to miss a hazard.

- The bit is sampled in the check's flag stage, cycle r+2 for a check
  presented in r. The answer follows the value that FLAG_ALL holds during
  r+2, whatever it held earlier or later in the check's life. A CONTROL write
  that takes effect at the edge ending r+1 or earlier is seen by the check,
  and one that takes effect at the edge ending r+2 or later is not.
- ``rexK_valid`` and its cycle r+3 do not change, and rules (a) to (d) still
  apply. A check that they flag stays flagged with the bit at 0 or 1.
- A load with S = L is never flagged by rule (e). It is the oldest load in
  flight with every older store done, so it always retires and the core
  makes progress. Flagging it would run it again without end, and the done
  rule, which waits for older loads' flags to clear, would then hold every
  younger store as well.
- FLAGS counts the flags of rule (e) as any other. LOADS, HITS, PARTIALS,
  REPLAYS, STORES and every load answer are unchanged, and so are
  FORWARD_OFF and PARTIAL_OFF, which act on load answers only.
- The core reset clears FLAG_ALL from the edge that clears the core state.
  The APB reset leaves it as it is.

Throughput under L1 store misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While an L1 miss holds back the done of store n, C stays at n and every load
that misses the table is answered with S = n - 1. Its window (S, L] then
holds every store committed since n, so the load is flagged when one of them
shares its hash, even when its bytes are right, and again on every run until
the done. Dones are in program order, so the stores behind n wait as well.
These flags cost throughput only.

The testbench run ``+test=store_miss`` measures the cost. It drives the
traffic of the workload run (groups of three loads and a store, stores in
bursts of eight cycles) over twice as many doublewords as the table holds
stores (512 at 64 sets, 1,024 at 128), so that far loads reach doublewords
whose stores have left the table and share filter hashes with the stores in
their window. One store in 16 misses the L1 cache, and its done is presented 100 cycles (about 94 ns) after
its commit. Every other store is done as early as the done rule allows. Loads
are counted when they retire with a clear check and commits when a later
clear check confirms them, both over a window of 3,000 cycles. Sign-off runs
the default of 1 store in 16 and records its two figures. The rows with fewer
misses come from the same run given ``+miss_odds=0`` and ``+miss_odds=32`` by
hand, outside sign-off.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - L1 store misses
     - Loads per cycle
     - Commits per cycle
     - Flags in the run
   * - None
     - 2.490
     - 0.830
     - 41
   * - 1 store in 32
     - 1.024
     - 0.341
     - 229
   * - 1 store in 16
     - 0.843
     - 0.281
     - 251

Every flag in these runs fell on a load whose bytes were right. At 1 store
in 16, a missing store holds back the dones in 2,253 of the run's 3,921
cycles, and the load and commit rates drop to about a third of those without
misses.


Resets and sfc_ready
--------------------

Both resets are asynchronous at the pins, pass through two-flop
synchronizers and act synchronously. A reset must stay low for at least three
cycles of its clock, with the clock running. At power-on both stay low
together for at least three ``clk_apb`` cycles with both clocks running, and
are then released in either order. The cycle counts below assume
that the pin changes just after a rising edge. A change close to an edge can
act one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Pin sampled in cycle t
     - Effect
   * - ``rst_core_n`` low
     - ``sfc_ready`` is low from t+3. Core state is cleared at the edge
       that ends t+3 and held while the reset lasts. Requests presented in
       t+1 and t+2 are accepted and then lost. Responses and flags due up to
       t+3 appear, those due in t+4 or later never appear.
   * - ``rst_core_n`` high again
     - ``sfc_ready`` is high from t+3, and requests presented in t+3 are
       served.
   * - ``rst_apb_n`` low
     - The APB bridge is cleared at the edge that ends t+2 (``clk_apb``
       cycles), and ``apb_pready`` stays low from t+3.
   * - ``rst_apb_n`` high again
     - The bridge runs from t+2. It first waits for the core domain to drop
       any answer of a transfer that the reset cut off, then serves the
       transfer on the bus.

A request on any traffic port (load, store, commit, done, retire, squash) is
accepted when ``sfc_ready`` was high in the cycle it was presented. A request
presented while ``sfc_ready`` is low is ignored. It gets no response or flag
and changes no state.

The core reset clears the table, the victim pointers, C, A and R, the filter
valid bits, every register and every counter. The first request after it
sees an empty table. The APB reset clears the bridge only. The core domain
runs on and its registers keep their values.


APB
---

The APB side is an APB3 slave on ``clk_apb``. ``apb_pready`` is high only in
the cycle that ends a transfer, so every transfer has wait states.
``apb_prdata`` and ``apb_pslverr`` are 0 except in that cycle, and
``apb_prdata`` is 0 for writes. The bridge registers the bus pins and starts
a transfer from the first cycle of its access phase, the first cycle with
``apb_psel`` and ``apb_penable`` high. It takes ``apb_pwrite``, ``apb_paddr``
and ``apb_pwdata`` in that cycle and does not look at the bus again until it
has raised ``apb_pready``.

Every access is performed in the core domain through a four-phase request and
acknowledge handshake, so the number of wait states is not fixed. With the
core domain out of reset, a transfer ends within 16 ``clk_apb`` cycles of its
setup phase. The core-domain cycle at which a register is read or written is
not visible at the pins.

A transfer fails (``apb_pslverr`` = 1, nothing changed, read data 0) when:

- the address is not in the register map,
- it writes a read-only register,
- a core reset fails it (see `Registers and resets`_).

Register map
~~~~~~~~~~~~

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. Every
register is in the core domain and reset by the core reset only. The table
is that of ``sfc_mo1``. In ``sfc_eco1``, CONTROL[4] reads 0 and ignores
writes. In ``sfc``, ``sfc_dense``, ``sfc_1133``, ``sfc_spare`` and
``sfc_sets128``, CONTROL[3] and CONTROL[4] read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 8 60

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CONTROL
     - RW
     - 0
     - [0] FORWARD_OFF, every load is answered miss. [1] COUNT_OFF, the
       counters hold. [2] CLEAR_COUNTERS, writing 1 sets every counter to
       0, reads 0. [3] PARTIAL_OFF, a load that would be answered partial
       is answered replay (see `Partial forwarding off`_). [4] FLAG_ALL,
       every retire check with L different from S is flagged (see
       `Flag all`_).
   * - 0x004
     - STATUS
     - W1C
     - 0
     - [0] COMMIT_ORDER, [1] DONE_ORDER, [2] SQUASH_DONE (see `Error bits`_)
   * - 0x008
     - WINDOW
     - RO
     - 0
     - [9:0] C, [25:16] A
   * - 0x00C
     - FILTER
     - RO
     - 0
     - [15:0] R
   * - 0x010
     - LOADS
     - RO
     - 0
     - Responses sent, any status
   * - 0x014
     - HITS
     - RO
     - 0
     - Hit responses
   * - 0x018
     - PARTIALS
     - RO
     - 0
     - Partial responses
   * - 0x01C
     - REPLAYS
     - RO
     - 0
     - Replay responses
   * - 0x020
     - STORES
     - RO
     - 0
     - Stores written into the table
   * - 0x024
     - FLAGS
     - RO
     - 0
     - Re-execute flags raised (``rexK_flag`` = 1)

Counters are 32 bits and wrap. They count events in the cycle the event
leaves the pins (responses and flags) or is written (stores), up to three
per cycle. Misses are LOADS minus the other three response counters. Counter
values are exact only when read with the traffic ports idle.

Error bits
~~~~~~~~~~

The error bits in STATUS are sticky. Each is set by a break of an interface
rule and cleared only by writing 1 to it or by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Name
     - Set when
   * - 0
     - COMMIT_ORDER
     - ``cmt_seq`` differs from R[9:0]
   * - 1
     - DONE_ORDER
     - ``cmt_done_seq`` differs from C, or the store has not been committed
       in an earlier cycle (R[9:0] at or before ``cmt_done_seq``)
   * - 2
     - SQUASH_DONE
     - ``sq_seq`` is before C, so the squash covers a store already done

Protocol breaks
~~~~~~~~~~~~~~~

Transfers must follow APB3 (see `Interface rules`_). A master that breaks the
protocol gets the outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Break
     - Outcome
   * - ``apb_pwrite``, ``apb_paddr`` or ``apb_pwdata`` differ in the setup
       phase
     - The values of the first access cycle are used.
   * - ``apb_pwrite``, ``apb_paddr`` or ``apb_pwdata`` change while
       ``apb_pready`` is low
     - Ignored. The transfer is performed with the values of the first access
       cycle, and ``apb_prdata`` follows its direction.
   * - ``apb_psel`` and ``apb_penable`` rise together
     - Served as a normal transfer.
   * - Setup phase without an access phase
     - Nothing is performed, and ``apb_pready`` stays low.
   * - ``apb_psel`` and ``apb_penable`` fall before ``apb_pready``
     - The transfer is still performed, and ``apb_pready``, ``apb_prdata``
       and ``apb_pslverr`` come at the usual time. A transfer whose access
       phase is on the bus by then ends with that answer and is not
       performed, so the master must wait for that ``apb_pready``.


Interface rules
---------------

The core must keep these rules. The block checks some of them (see
`Rule breaks`_).

1. **Numbering.** Fewer than 512 stores are in flight, counted from the
   oldest store not yet presented on ``cmt_done`` to the youngest store with
   a number, so that every number the core presents compares correctly
   modulo 1024. Two stores in the table never share a number.
2. **Requests.** A load never crosses a doubleword. A store is presented on
   ``st`` at most once. It may be presented late or not at all, and loads
   that miss it are then flagged, but it must not be presented after its
   done.
3. **Order rule.** Every store older than a retiring load is presented on
   ``cmt`` in that load's retire cycle or earlier, and no store younger than
   the load is presented before that cycle. A younger store in the same cycle
   is allowed. Commits are in program order, at most one per cycle.
4. **Retire.** Every load that retires is presented on ``ret`` once, in its
   retire cycle, with its L and the S of the response it used. A load
   answered replay does not retire on that response.
5. **Done rule.** A store is presented on ``cmt_done`` only

   a. in a cycle after the one in which it was presented on ``cmt``,
   b. once the L1 cache returns its data to every load presented in that
      cycle or later, because a load presented in the done cycle no longer
      sees the store in the table,
   c. once the re-execute flags of every load older than the store are on
      the ``rex`` pins and all of them are clear.

   Dones are in program order, at most one per cycle. With a load retiring in
   the commit cycle c, the earliest lawful done of that store is in c+3.
6. **Squash rule.** A flagged load makes the core squash with ``sq_seq`` =
   L + 1. A squash may cover committed stores that are not done, which then
   never reach the L1 cache. It never covers a done store. Loads and stores
   of the new path are presented from the cycle after the squash. Responses
   and flags of covered loads that are already in flight still appear, and
   the core discards them.
7. **Core reset.** ``rst_core_n`` comes with a flush of every load and store
   in flight in the core, and numbering restarts. The first store after the
   reset has number 0, and loads before it carry L = 1023. No request is
   presented while ``sfc_ready`` is low.
8. **APB.** Transfers follow APB3, and the master holds a transfer until
   ``apb_pready`` is high. A transfer may start at any time, also during
   either reset.


Where requests meet
-------------------

Table, pointers and filter
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Load and store to one doubleword, same cycle
     - The load sees the store.
   * - Store in t, load in t+1
     - The load sees the store.
   * - Load in t-1, store in t
     - The load does not see the store. Its data are those of the table
       before the store, also when the store evicts a way that the load uses
       (the macro row read and write at one edge return the old word).
   * - Two stores in one cycle to one set
     - Both are written, each in a way of its own port. To one doubleword,
       later loads take each byte from the younger number, whatever the port.
   * - Stores from one port to one set in t and t+1
     - The second sees the first as taken.
   * - Store evicting an entry that goes stale at the same edge
     - The write wins, and later loads see the new store.
   * - Three loads to one set in one cycle
     - Each is answered as if alone.
   * - Store and squash in one cycle
     - A covered store is dropped and not counted. Any other store is written.
   * - Store in s-1, covering squash in s
     - Written at the edge that ends s. Live during s+1, so it is seen by
       loads presented in s-1 and counts as taken for stores presented in s.
       Stale from s+2 and cleared at the edge that ends s+2. Only loads
       presented before s can see it, and a
       load that does is covered by the same squash.
   * - Squash in s, store in s+1
     - Written normally, also when it reuses a squashed number.
   * - Squash in s, load in s
     - The load sees no covered store.
   * - Commit and retire check in one cycle
     - The commit counts for the check, rules (b) and (d).
   * - Commit in r+1 of a store older than a load retiring in r
     - The load is flagged by rule (d).
   * - Commit before r of a store younger than a load retiring in r
     - The load is flagged by rule (c).
   * - Commit and done of one store in one cycle
     - Breaks the done rule. DONE_ORDER is set and C moves to
       ``cmt_done_seq`` + 1.
   * - Commit and done of different stores in one cycle
     - Independent.
   * - Done and load in one cycle
     - The load does not see the done store, and its S is at or after that
       store's number when it is not a hit.
   * - Commit and squash in one cycle
     - The commit is taken first, then R moves back to ``sq_seq`` if that is
       before R.
   * - Squash and retire check in one cycle
     - The check uses the pointers before the squash.
   * - Squash and done of a covered store in one cycle
     - Breaks the squash rule. C moves past the store and A ends at C.
       SQUASH_DONE need not be set.
   * - Retire checks on one hash in one cycle
     - Independent, each reads its own copy.

Registers and resets
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - CONTROL written while loads are in flight
     - The order is free. The new value takes effect at one core edge
       between the start of the transfer's setup phase and the end of the
       cycle in which ``apb_pready`` is high. A load whose cycle t+4 (t+1
       for FORWARD_OFF, which is sampled at the request's decode) falls in
       that interval may be answered under either value. A load presented
       after that cycle uses the new one. The same holds for a retire
       check whose cycle r+2 falls in the interval and FLAG_ALL.
   * - CLEAR_COUNTERS or COUNT_OFF and events in one core cycle
     - The order is free. The events of that cycle may or may not be counted.
   * - Error and its W1C clear in one core cycle
     - The bit stays set, so no error is lost.
   * - Counter read during traffic
     - Returns the value at some core cycle inside the transfer.
   * - Core reset alone, in traffic
     - See `Resets and sfc_ready`_. The APB side runs on. Which transfers
       the reset fails is in the row "APB transfer overlapping a core
       reset". FORWARD_OFF, COUNT_OFF, PARTIAL_OFF and FLAG_ALL are 0 from
       the edge that clears the core state, so a load presented in the
       first cycle with ``sfc_ready`` high may be answered partial.
   * - APB transfer overlapping a core reset
     - One outcome, decided in the core domain, whose reset lasts while
       ``sfc_ready`` is low. The transfer ends normally when its answer
       left the core domain before the reset, or when its request reaches
       the core domain after the reset has ended: about four ``clk_apb``
       cycles after the setup phase or, when the bridge was itself in
       reset, once it runs again. Otherwise it ends with ``apb_pslverr`` = 1
       once the core domain is out of reset. An answer that has left keeps
       its data and error bit through the reset until the bridge has taken
       it. A request already raised when the core domain leaves reset is
       never performed, and every register holds its reset value
       afterwards.
   * - APB transfer after that
     - Served normally.
   * - APB reset alone, in traffic
     - The core domain runs on, traffic is unaffected and the registers keep
       their values, every CONTROL bit included. A read of CONTROL that
       starts in the first cycle after the reset ends returns the bits as
       they were written before it. A transfer that the master holds across the reset is
       served after it, and its access may then be performed twice. An
       answer cut off by the reset is never taken by a later transfer.
   * - Requests while ``sfc_ready`` is low
     - Ignored, with no response, flag or state change.
   * - Request in the first cycle with ``sfc_ready`` high
     - Served normally against an empty table and C = A = R = 0.
   * - Transfer started in the cycle the APB reset ends
     - Served normally once the bridge runs.


Rule breaks
-----------

The block never hangs on what the core presents. Every accepted load is
answered in five cycles and every accepted check in three. The pointers
always move to the number presented, so they follow the core again after a
break. An APB transfer always ends once the core domain is out of reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Break
     - What the block does
   * - Commit out of order
     - Sets COMMIT_ORDER. R jumps to the presented number plus one.
   * - Done out of order or before commit
     - Sets DONE_ORDER. C moves to ``cmt_done_seq`` + 1.
   * - Squash covering a done store
     - Sets SQUASH_DONE. A ends at C.
   * - Store presented after its done
     - Written and counted, never forwarded. It can evict a live store.
   * - Order rule broken
     - The load is flagged by rule (c) or (d). No error bit.
   * - Done rule (b) or (c) broken
     - Not detected. A load may return stale L1 bytes without a flag.
   * - Numbering kept across a core reset
     - COMMIT_ORDER or DONE_ORDER can be set, and retiring loads are flagged
       until the pointers have followed the core's numbers.
   * - Numbers outside the 512-store window, or two stores with one number
     - Forwarding results are not specified. The block keeps running.
   * - Load crossing a doubleword
     - Bytes past byte 7 are dropped.
   * - ``scan_en`` high in functional operation
     - Not specified.
