Protocol models
===============

The ordering and replay protocol of the store-forwarding cache is checked in
two Murphi models before its RTL is written. Both run at the smallest size at
which requests collide: 3-bit sequence numbers, so that numbers wrap and are
reused after a squash, at most three stores in flight (the window stays below
half the number space), and one set of two ways. ``make model`` compiles them
with Rumur and fails on any error, violated invariant or liveness property.
Output goes to ``$(BUILD)/model``.

Message model
-------------

``model/sfc_messages.m`` holds the cache and the core at the level of the
interface messages: stores presented, loads executed against the table or the
L1 cache, commits on ``cmt_``, L1 writes done on ``cmt_done``, retire checks
with their flags, squashes and the core reset. Each message is one atomic step,
and the cache asserts that the message is one its state expects.

The core is an in-order program of loads and stores over two addresses, in a
window of four instructions. It executes them speculatively and in any order,
retires them in order, re-executes a flagged load and squashes from it onward,
and may squash any unretired suffix at any time. Every interface rule of the
specification (section Commit filter and the interface document) is obeyed by
the core model:

- stores and loads retire in program order, so every store older than a
  retiring load is committed before it and no younger one,
- ``cmt_done`` follows ``cmt_`` in order, only for the oldest store, and only
  after the flags of every older load returned clear,
- a flagged load squashes from ``L + 1``, which may cover committed stores but
  never a done one,
- after a core reset the numbering restarts at 0 with loads carrying ``L = 7``.

The cache side holds the table (two entries with number, address, data and
valid), the pointers C, A and R, and one filter entry per hash.

Pipeline model
--------------

``model/sfc_pipeline.m`` is the block cycle by cycle. One rule is one clock
cycle, and its parameters are the pins of that cycle. It contains:

- the partial-tag array (two ways of one store port in one set, with valid,
  number and byte mask), the round-robin pointer and the choice of an invalid
  way first,
- the window tracker with C and A, the registered squash and ``cmt_done``,
  the per-entry stale clear with the S1 write winning, and the live check on
  the array read,
- store S0 and S1 with the drop by the registered squash,
- the load pipe L0 and L1 with a per-byte youngest pick over two bytes, and
  the macro read at the L1 edge with read-first behaviour,
- the commit filter with R, the registered commit written at ``c + 1``, the
  retire check read at ``r + 1`` and the same-cycle commit comparison.

The core side presents stores in program order, commits and dones in order,
loads with L up to one store ahead of the last presented one (a late store),
retire checks that obey the order rule, and squashes that never cover a done
store.

The whole pipeline runs for longer than five minutes, so the model is checked
in two parts selected by the ``PART`` constant. Part 1 drives loads against
the table and part 2 drives retire checks against the filter. Both parts see
stores, commits, dones and squashes.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Model
     - Check
   * - data
     - messages
     - A load whose flag returns clear received the data of the youngest
       older store in program order, or of the L1 cache.
   * - ownership
     - both
     - No load that survives forwards a squashed or done store. In the
       pipeline, a load may not use a store killed in or before the cycle in
       which the load was presented.
   * - order
     - both
     - Commits and dones arrive in order, a squash never covers a done
       store, and the window stays below half the number space. The filter
       flag of the pipeline equals the flag computed from the commits before
       and in the retire cycle.
   * - macro timing
     - pipeline
     - The data a load reads from the macros belongs to the array entry it
       read in the same cycle.
   * - progress
     - messages
     - A load with ``S = L`` is never flagged, and from every state the core
       can drain its window (Rumur liveness). Both models also fail on a
       state with no successor.

Each model keeps one constant per protocol mechanism that the checks depend
on. Setting one of them to its other value must make a check fail:

.. list-table::
   :header-rows: 1

   * - Constant
     - Model
     - Effect when changed
     - Check that fails
   * - ``WIDE_ENTRY_CHECK = false``
     - messages
     - filter entry checked only in (S, L]
     - unflagged load has wrong data
   * - ``WIDE_ENTRY_CHECK = false``
     - pipeline, part 2
     - macro entry checked only in (S, L]
     - filter flag differs from the commit order
   * - ``EARLY_DONE = true``
     - messages
     - ``cmt_done`` before older flags return
     - squash covers a done store
   * - ``LIVE_CHECK = false``
     - pipeline, part 1
     - array read without the live check
     - dead store forwarded
   * - ``MACRO_READ_FIRST = false``
     - pipeline, part 1
     - macro returns the word written at the read edge
     - macro data differs from the array entry read
   * - ``FILTER_BYPASS = false``
     - pipeline, part 2
     - same-cycle commit not compared
     - filter flag differs from the commit order

Results
-------

The figures below come from ``make model`` with four threads. The whole
target took 4 minutes 42 seconds, compilation included.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Result
   * - messages
     - 2,803,248
     - 18,878,016
     - 87
     - no error, liveness holds
   * - pipeline, part 1
     - 740,892
     - 41,176,344
     - 160
     - no error
   * - pipeline, part 2
     - 85,792
     - 5,035,176
     - 19
     - no error

Each constant of the mutation table was also run changed, one at a time, and
the expected check failed: ``WIDE_ENTRY_CHECK`` after 70,672 states in the
message model and 267 in part 2 of the pipeline, ``EARLY_DONE`` after 14,260,
``LIVE_CHECK`` after 13,440, ``MACRO_READ_FIRST`` after 12,015 and
``FILTER_BYPASS`` after 228. These counts change from run to run, because
the four threads reach the error in a different order. In part 2 of the
pipeline the narrow check fails after a commit, a squash that covers it and
a retire check whose S lies before the squashed number. The live
check failure is the done case: a load presented in the cycle of
``cmt_done`` reads the array two cycles later, when C has moved but the stale
clear has not yet removed the entry.

Decisions
---------

- Squashed commits leave their numbers in the filter (F1, see the
  counterexample below). The filter's entry check now flags a load when
  L - S is at least 1 and the entry holds any number after S, not only one
  in (S, L]. The same-cycle commit comparison keeps (S, L], because a
  younger store committed in the retire cycle is lawful. Lawful traffic
  without squashes never leaves a number after L in an entry at check time,
  so only loads behind a squashed commit get extra flags, and a load with
  ``S = L`` is still never flagged. No register is added to the filter.
- The filter check ORs the macro entry with the same-cycle commit. Picking
  only the newer of the two is wrong, because a younger store of the same hash
  committed in the retire cycle would then hide an older one committed just
  before it. The pipeline model found this as a fault of its own first
  expectation (F2), and the RTL must keep the OR.
- The round-robin pointer advances whenever the written way is the one it
  points to, including when that way was taken as an invalid way.
- Extended filter numbers are replaced by 3-bit numbers in the message model,
  and an entry is dropped once it lies at or before the lowest source number
  that a load can still be checked with. Such an entry can never flag again.
  This stands in for the wrap bits, which the models do not check. The
  16-bit compare "after S" becomes a 3-bit compare within half the number
  space. It holds because an entry is kept only while it lies at most three
  numbers after the lowest source still to be checked.
- In the message model the stale clear is applied in the same step as the
  pointer move, and data is kept relative to the L1 cache (which then always
  holds 0) to avoid carrying the cache contents in the state.
- In the pipeline model the data and tag macros are represented by the array
  entry they were written with, because both are written at the same edge.
  Stages L2 to L4 and the flag stages after ``r + 1`` only delay their
  results and are not modeled.
- In the message model the victim, when no way is free, is the way given by
  the store number, standing in for the round-robin pointer.

What the models leave out
-------------------------

- Three load ports, the second store port and two stores in one cycle. The
  pipeline model has one load port and one store port owning both ways.
- More than one set, partial-tag aliasing and the remainder-tag replay. Both
  models use one doubleword address class in which all requests collide.
  The message model has two addresses that share one filter hash, so that
  requests to different hashes are not checked.
- Byte masks in the message model (whole doublewords) and load sizes in the
  pipeline model (loads read both bytes, stores write byte 0 or both).
- Wrap aliasing of filter entries over many windows, since the extended
  numbers are abstracted.
- Data in the pipeline model. Its filter flag is compared with the rule, so
  only the message model shows that the widened entry check gives every
  unflagged load the right data.
- Both parts of the pipeline at once.
- ``FORWARD_OFF``, ``sfc_ready``, APB and the reset synchronizers. The core
  reset is only in the message model.

Counterexamples
---------------

Squashed commit hides an older store in the filter (F1)
   Found by the message model with ``WIDE_ENTRY_CHECK = false``, the filter
   as first specified. Numbers are those of the model, and X and Y share one
   hash.

   #. Store 0 (address X), load Z (X, ``L = 0``) and stores 1 and 2
      (address Y) are fetched. The three stores are presented, and store 2
      evicts store 0.
   #. Z executes, finds no older store for X and reads the stale L1 cache
      with ``S = C - 1 = 7``.
   #. Store 0 commits, Z retires and is flagged (entry 0 lies in (7, 0]).
      Store 1 commits before the flag returns, which the specification
      allows.
   #. The flag returns and the core squashes from 1. A and R return to 1,
      but the filter entry keeps 1.
   #. Z executes again. Store 0 is committed but not done and no longer in
      the table, so Z again reads the stale L1 cache with ``S = 7``.
   #. Z retires. Entry 1 is outside (7, 0] and Z is not flagged, with the
      wrong data.

   With the widened check, entry 1 lies after S and Z is flagged again at
   step 6. Once store 0 is done, Z misses with ``S = L = 0``, reads store 0's
   data from the L1 cache and retires clear.

   Testbench case (``+test=filter``): the same sequence at the full size,
   with enough younger stores to the set and store port to evict store 0 and
   the L1 write of store 0 held back by the testbench. A flag is expected at
   the second retire, and a clear retire with store 0's data after its L1
   write is done.

Early ``cmt_done``
   Found with ``EARLY_DONE = true``. Store 0 and load Z (``L = 0``, missed)
   are followed by store 1 to the same hash. All three retire, Z is flagged,
   and stores 0 and 1 are done before the flag returns. The squash from 1
   then covers a done store. Testbench case: the interface checker of the
   testbench rejects a ``cmt_done`` while an older load's flag is
   outstanding, and a directed run sets the sticky squash error.

Partial forwarding off
----------------------

``CONTROL.PARTIAL_OFF`` (bit 3) makes the block answer replay to a load
whose status would be partial, with data 0, byte valids 0 and S = C - 1.
Hit, miss and replay answers are unchanged, and with ``FORWARD_OFF`` set
nothing is forwarded, so the new bit has no effect. The release model is
kept as the record of release 1.0. The change is held as a patch against
it, ``eco/sfc_pipeline.m.patch``, which ``make model`` applies to a copy in
``$(MODEL_BUILD)`` and runs as part 3 of the pipeline model
(``sfc_pipeline_partial``). A patch that no longer applies without fuzz
fails the build.

Stages and sampling points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The release model answers at the array read. Part 3 carries each load on
through L2 and L3, so the bit is read in the cycle in which the RTL decodes
the status. For a load presented in cycle t:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Read in the model
   * - t+1
     - L0 decode
     - ``FORWARD_OFF``, captured at the closing edge as the L1 forward enable
   * - t+2
     - L1 array read
     - valid bits, C and A, the way compare and the byte pick
   * - t+3
     - L2
     - nothing
   * - t+4
     - L3 status
     - ``PARTIAL_OFF``
   * - t+5
     - response registers
     - not modelled, the answer of t+4 leaves unchanged

The RTL picks the youngest way per byte in L2 from the compare results
registered at the L1 edge, and no input is read between the two. The model
therefore picks in the L1 cycle and carries only the number of bytes
supplied, which does not move a sampling point.

Both CONTROL bits are rule parameters and may change in any cycle. To avoid
duplicate transitions they are driven only in the cycles in which the pipe
reads them (``FORWARD_OFF`` while a load is in L0, ``PARTIAL_OFF`` while a
load is in L3). In other cycles their value has no effect.

Followed load
~~~~~~~~~~~~~

Rumur's liveness holds when a state satisfying the property can be reached
from every reachable state, so a free bit would let every replay end by
clearing it. The core can therefore mark one load as followed when it
presents it. Until that load is answered other than replay:

- ``PARTIAL_OFF`` stays 1 and ``FORWARD_OFF`` stays 0,
- the core presents it again with the same L after each replay,
- no squash covers it,
- only stores at or before its L are done, because a younger store cannot
  retire before the load.

Loads that are not followed see free bits, so the safety checks keep every
bit sequence.

Reductions
~~~~~~~~~~

A first version with one load in flight, but without the other two cuts
below, reached 5.1 million states in 763 s before its liveness pass, which
was stopped. Part 3 is cut down in three ways, none of which changes what a
load is answered:

- One load is in the pipe at a time. A load's answer depends only on the
  array at its read and on the bit at its L3, and loads do not change the
  array, so back-to-back loads add states and no answers. Part 1 still runs
  loads back to back.
- Each store is taken as committed when it is presented, and ``cmt_`` is
  not driven. Only ``cmt_done`` moves C, and the earliest commit allows
  every done that a later one allows. The commit filter is not exercised.
- Every number is moved down by the next number to be done at the end of
  each cycle. Part 3 compares numbers only with each other, so the eight
  rotations of a state are one state. Traces print the moved numbers, and
  a done shifts every number by one.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Where
     - Meaning
   * - ``partial answered while PARTIAL_OFF is set``
     - L3
     - No load whose L3 sees the bit at 1 is answered partial.
   * - ``replay without a live store at the array read``
     - L3, supplier taken at L1
     - A replay is answered only if a valid and live store at or before L
       held one of the load's bytes at its array read, with ``FORWARD_OFF``
       low. The supplier is computed from the interface rules apart from
       the pick. Once no such store is live at the read, the load is not
       replayed.
   * - ``answer changed other than partial to replay``
     - L3
     - Hit and miss answers, and partial answers with the bit at 0, equal
       the release decode.
   * - ``answer other than miss under FORWARD_OFF``
     - L3, bit taken at the L1 capture
     - The interface rule for ``FORWARD_OFF``, so the new bit changes
       nothing while it is set.
   * - ``dead store forwarded`` and
       ``macro data differs from the array entry read``
     - L1
     - The release checks that no stale byte is forwarded, unchanged.
   * - liveness ``followed load answered``
     - every state
     - From every reachable state, the followed load can be answered other
       than replay.
   * - deadlock detection (``stuck``)
     - every state
     - Every state has a successor.

Progress rests on the order of the interface. Every store that can supply a
load is older than it, so it commits before the load retires, and its
``cmt_done`` does not wait for the load. Once C has passed the load's L, no
live store is at or before L, and the next presentation is answered miss,
as the replay check requires.

Four more constants of the patch each make one check fail, and the release
constant ``LIVE_CHECK`` was run again on part 3. The wrong copies were made
in the build folder only. The figures are from single-thread runs, which
give the shortest trace.

.. list-table::
   :header-rows: 1

   * - Constant
     - Effect when changed
     - Check that fails
     - States
     - Trace (cycles)
   * - ``PARTIAL_OFF_TERM = false``
     - the change left out
     - partial answered while PARTIAL_OFF is set
     - 23,280
     - 5
   * - ``PARTIAL_OFF_LATE = false``
     - bit read at the array read and carried to L3
     - partial answered while PARTIAL_OFF is set
     - 34,715
     - 5
   * - ``AFTER_FORWARD_OFF = false``
     - partial taken from the bytes before ``FORWARD_OFF``
     - replay without a live store at the array read
     - 25,920
     - 5
   * - ``DONE_FREE = false``
     - core holds ``cmt_done`` while a load is followed
     - liveness ``followed load answered``
     - 145,248
     - 12 to the state that cannot progress
   * - ``LIVE_CHECK = false``
     - array read without the live check
     - dead store forwarded
     - 3,910
     - 4

Results
~~~~~~~

The figures come from ``make model`` with four threads on a clean build
folder. The whole target took 6 minutes 42 seconds, compilation included.
The other runs gave the same state counts as in the results above.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Result
   * - messages
     - 2,803,248
     - 18,878,016
     - 87
     - no error, liveness holds
   * - pipeline, part 1
     - 740,892
     - 41,176,344
     - 139
     - no error
   * - pipeline, part 2
     - 85,792
     - 5,035,176
     - 17
     - no error
   * - pipeline, part 3
     - 264,041
     - 3,969,598
     - 142
     - no error, liveness holds

About 45 s of part 3 is the search and the rest is Rumur's liveness pass.
Cover runs, each a copy with one assertion added, reached a replay answer,
a hit with the bit at 1, ``FORWARD_OFF`` with the bit at 1, and a followed
load answered miss after a replay, so none of the checks holds vacuously.

Testbench cases
~~~~~~~~~~~~~~~

The traces below are given at the interface. X is one doubleword, stores
write byte 0 of X (size 0) and loads read bytes 0 and 1 of X (size 1), and
C starts at 0 after reset. The commit of each store is presented in the
cycle after the store. ``PARTIAL_OFF`` should be written before the load is
presented and held, because APB writes are not cycle-exact. A run with the
bit at 0 must give partial at t5 in the first and third cases. In the
second, ``FORWARD_OFF`` still gives miss.

Partial under the bit
   Found with ``PARTIAL_OFF_TERM = false``, and with ``PARTIAL_OFF_LATE =
   false`` when the bit is 0 during t2 and 1 during t4.

   #. t0: store 0 and load Z (``L = 0``) are presented.
   #. t2: Z reads the array, store 0 is valid and live and supplies byte 0.
   #. t4: Z is in L3 with ``PARTIAL_OFF`` at 1.
   #. t5: the answer must be replay (11), data 0, byte valids 0,
      S = 1023, and REPLAYS counts one.

Replay under ``FORWARD_OFF``
   Found with ``AFTER_FORWARD_OFF = false``. As above, with ``FORWARD_OFF``
   at 1 during t1. The answer at t5 must be miss with S = 1023, and
   REPLAYS does not count.

Replay ends once the store is done
   Reached by the checked model (a cover run of the followed load).

   #. t0: store 0 and load Z (``L = 0``) are presented.
   #. t5: Z is answered replay. Z is presented again, and ``cmt_done`` for
      store 0 is presented in the same cycle.
   #. t6: C moves to 1 at the closing edge.
   #. t7: Z reads the array. Store 0 is still valid, because its valid bit
      clears at the edge that ends t7, but it is not live.
   #. t10: the answer must be miss with S = 0, with the bit still at 1.

Replay without end
   Found with ``DONE_FREE = false``. A store supplies byte 0 of a followed
   load, the load is replayed, and the core holds ``cmt_done`` until the
   load is answered. Every later presentation is replayed. This is a rule
   for the core rather than a fault of the block: ``cmt_done`` of an older
   store must never wait for a load that is being replayed. The case above
   covers the block's side.

The testbench run ``+test=partial_off_model`` follows these traces cycle by
cycle, and sign-off runs it as a part of ``partial_off_all``. Each trace
starts from a core reset. For the last case the done is held back over 20
presentations of Z, one in the cycle of each replay answer, and Z is
answered miss with S = 0 once the done is presented beside it.

What part 3 leaves out
~~~~~~~~~~~~~~~~~~~~~~

- The remainder-tag replay, so the OR of the two replay reasons in the
  response registers is not checked.
- Data, byte valids, S and the REPLAYS counter. The model carries the
  status and the number of bytes supplied.
- Loads back to back, load sizes (every load asks for both bytes), three
  load ports and the second store port.
- The commit filter and ``cmt_``, as described under reductions.
- The APB write path and its clock crossing. The bits are free inputs.
- More than one followed load at a time, and squashes or bit changes while
  a load is followed.

Flag all
--------

``CONTROL.FLAG_ALL`` (bit 4, ``sfc_mo1`` only) adds rule (e) to the retire
check: a check whose cycle r+2 sees the bit at 1 is flagged when L differs
from S. A load with S = L is never flagged by it, so the oldest load, with
every older store done, always retires. Both models take the change as a
patch applied after the release sources, and the release runs are kept as
they were:

- ``eco/flag_all_messages.m.patch`` on the message model
  (``sfc_messages_flag_all``),
- ``eco/flag_all_pipeline.m.patch`` on the pipeline model after the
  PARTIAL_OFF patch, run as part 2 (``sfc_pipeline_flag_all``), since
  ``sfc_mo1`` holds both changes.

Message model
~~~~~~~~~~~~~

The bit is a parameter of the retire rule, the one message that reads it,
so every retire chooses 0 or 1. The checks therefore see the bit held at 0,
held at 1 and toggled between any two retires. A first version kept the bit
as a state variable with a rule of its own that toggles it. It gave the same
flag sequences with twice the states (8,822,336 states, 277 s with the
steady core below entered from any state), so it was not kept.

Rumur's liveness holds when a state satisfying the property can be reached
from every reachable state. In the release model a core reset, or a squash
of the whole window, empties the window from any state, so ``core drains``
holds whatever the filter flags. With a free bit the core could also clear
it before every retire. The patch therefore lets the core go steady from an
empty window, with the bit held at 0 or at 1. Until the window is empty
again, the steady core neither squashes nor resets and the bit does not
change. The flagged load's own squash still runs. ``core drains`` now
requires that every load retires clear and every store is done with the
bit held at 1.

To keep the run below five minutes, a load's S is undefined once its flag
is computed, and a cleared load keeps only its kind and stage. Neither is
read again.

Pipeline model
~~~~~~~~~~~~~~

The release model stops at the check in r+1. The patch adds the flag
stage R2 (cycle r+2), which reads the bit as a rule parameter and ORs rule
(e) into the flag of rules (a) and (b), and the output register R3, which
gives ``rexK_valid`` and ``rexK_flag`` in r+3. The core keeps its own copy of
each check for three cycles, with the expected flag of rules (a) and (b),
whether L differs from S and the bit as it was in r+2, and compares it with
the output in r+3. The bit is a parameter in every cycle of part 2. It is
stored only in the core's copy, so the cycles in which no check is in R2 add
rule firings and no states.

Rules (c) and (d) are not modelled, because the core side obeys the order
rule. One check is in R1 to R3 at a time: a run with checks back to back
reached 1,667,224 states in 1,473 s. The three stages hold no state shared
between checks, and back-to-back checks in the filter check itself are
still run by part 2 of the release model.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Model
     - Meaning
   * - ``load with S = L flagged``
     - messages
     - The release assertion, now over the flag with rule (e).
   * - liveness ``core drains``
     - messages
     - From every state the window can empty. In a steady core with the bit
       at 1 this needs every load to retire clear and every store to be
       done.
   * - ``check with S = L flagged by FLAG_ALL``
     - pipeline, r+3
     - A check with S = L is flagged only when rules (a) and (b) flag it.
   * - ``check with L != S not flagged under FLAG_ALL``
     - pipeline, r+3
     - A check with L different from S and the bit at 1 in r+2 is flagged.
   * - ``flag differs from rules (a), (b) and (e)``
     - pipeline, r+3
     - The flag equals rules (a), (b) and (e) with the bit of r+2, so a
       check is not flagged by the bit of another cycle.
   * - ``rexK_valid not in r+3``
     - pipeline, r+3
     - ``rexK_valid`` is high in r+3 for every check of r and in no other
       cycle.

The release invariants and assertions of both models are kept. In the
pipeline, ``filter flag differs from the commit order`` still checks rules
(a) and (b) in r+1.

Wrong copies
~~~~~~~~~~~~

``make model-cases`` builds each wrong copy from a checked copy by changing
one constant, runs it on one thread and passes only when the verifier stops
on the named check. The figures are from these single-thread runs, apart
from the liveness copy. Its figures come from a run of the same copy at four
threads, which searched the whole state space before the liveness pass
failed (223 s). It was not run on one thread.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Check that fails
     - States
     - Trace (steps)
   * - ``messages-oldest``
     - ``FLAG_ALL_SOURCE_CHECK = false``, rule (e) flags S = L as well
     - ``load with S = L flagged``
     - 110
     - 3
   * - ``messages-oldest-live``
     - as above, with that assertion taken out
     - liveness ``core drains``
     - 5,229,856
     - 35
   * - ``pipeline-oldest``
     - ``FLAG_ALL_SOURCE_CHECK = false``
     - ``check with S = L flagged by FLAG_ALL``
     - 1,471
     - 4
   * - ``pipeline-no-term``
     - ``FLAG_ALL_TERM = false``, rule (e) left out
     - ``check with L != S not flagged under FLAG_ALL``
     - 1,471
     - 4
   * - ``pipeline-early``
     - ``FLAG_ALL_STAGE = 1``, bit read in r+1
     - ``check with L != S not flagged under FLAG_ALL``
     - 1,983
     - 4
   * - ``pipeline-late``
     - ``FLAG_ALL_STAGE = 3``, bit read in r+3
     - ``flag differs from rules (a), (b) and (e)``
     - 1,471
     - 4
   * - ``pipeline-extra-stage``
     - ``EXTRA_FLAG_STAGE = true``, one more register before the pins
     - ``rexK_valid not in r+3``
     - 1,471
     - 4

The first message copy fails in three steps from reset: a load executed
with no store in flight has S = L = 7, and its retire with the bit at 1 is
flagged. The liveness copy shows that the core stops. In its trace, taken
at four threads, the core goes steady with the bit at 1 after two stores
are done, then fetches stores 2 and 3, load Z (L = 3) and store 4. Z takes
store 3's data (S = L = 3) and is flagged, its squash drops store 4, and
stores 2 and 3 are done. Z then runs again at the head of the window with
S = C - 1 = 3 = L and is flagged on every run. Nothing younger can retire
before it, and the done rule holds every younger store, so the window never
empties.

Results
~~~~~~~

The figures come from ``make model`` with four threads on a clean build
folder, the machine shared with other jobs. The whole target took 10
minutes 3 seconds, compilation included.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Result
   * - messages
     - 2,803,248
     - 18,878,016
     - 75
     - no error, liveness holds
   * - pipeline, part 1
     - 740,892
     - 41,176,344
     - 131
     - no error
   * - pipeline, part 2
     - 85,792
     - 5,035,176
     - 15
     - no error
   * - pipeline, part 3
     - 264,041
     - 3,969,598
     - 130
     - no error, liveness holds
   * - messages, FLAG_ALL
     - 5,319,248
     - 25,431,392
     - 126
     - no error, liveness holds
   * - pipeline, part 2, FLAG_ALL
     - 219,752
     - 7,045,680
     - 107
     - no error

The release runs gave the state counts of the results above. About 33 s of
the FLAG_ALL message run is the search and the rest is the liveness pass.

What the FLAG_ALL runs leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Rules (c) and (d), and checks back to back in the flag stages of the
  pipeline.
- The core reset's clear of the bit and the CONTROL write window over APB.
  The bit is a free input, which covers any value after a reset.
- The FLAGS counter and the three ports of the block.
- A steady core that starts with instructions in its window. It starts
  from every empty window that the free core reaches, with the table and
  the filter as earlier squashes and dones left them.
