Anchor-SFC specification
========================

Anchor-SFC is the store-forwarding cache of a server core's load-store unit.
In-flight stores are written into a set-associative table indexed by physical
address, and each of three load pipelines looks a load up in one set instead
of searching an age-ordered store queue. Forwarding is speculative. A commit
filter checks every retiring load and flags those that may have read stale
data. The table may therefore lose a store (eviction, a late store) without
breaking memory order, but it must never forward from a dead store.

The block is one flat level, ``sfc``, on ASAP7 with RVT and LVT cells only,
clocked at 1,066.7 MHz (937.5 ps). We keep it flat because the critical path
runs from the shared partial-tag array through every load pipeline, and a
partition boundary would cut it.

What the core sees at the pins is specified in *Anchor-SFC interface*. The protocol model, and what it leaves out, is
described in :doc:`model`.


Table organization
------------------

- 64 sets by ``WAYS`` ways, 64 stores per way. ``WAYS`` is a parameter,
  planned at 4 (256 stores) and accepted from 2 to 5.
- The granule is the doubleword. Set index PA[8:3], partial tag PA[18:9]
  (10 bits), remainder tag PA[45:19] (27 bits). The core splits accesses that
  cross a doubleword.
- Each entry keeps its partial tag (10), sequence number (10), byte mask (8)
  and valid bit (1) in flops. Data (64) and remainder tag (27) are in SRAM.
- Store port 0 owns the even ways and port 1 the odd ways. Each takes an
  invalid or stale way of its own first, and otherwise the way under its
  round-robin pointer for the set. A store always takes a new way, even when
  an older store to the same doubleword is present.

Sequence numbers are the core's 10-bit store numbers in program order. The
core keeps fewer than 512 stores in flight, so two live numbers compare
correctly modulo 1024. A load carries the number of the youngest store older
than it.

The lookup selects ways on the partial tag and confirms the full tag one
stage later, replaying the load on a mismatch. This follows the way select
and hit confirmation of the first-level data cache described in "Pipeline
Depth Tradeoffs and the Intel Pentium 4 Processor", section "L1 Data Cache".


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Unit
     - Job
     - State
   * - Load pipeline (x3), ``sfc_load_pipe``
     - Set decode, array read, partial-tag and age compares, per-byte
       youngest pick, SRAM byte mux, tag confirmation, response
     - Pipeline registers, own copy of the data and tag macros
   * - Store port (x2), ``sfc_store_port``
     - Victim choice, array write, data and tag macro writes into all three
       copies
     - 64 round-robin pointers, pipeline registers
   * - Partial-tag array, ``sfc_tag_array``
     - 64 sets by ``WAYS`` entries, three load read ports, two store read
       ports, two write ports, per-entry clock gate, stale clear
     - 7,424 flops at 4 ways
   * - Window tracker, ``sfc_window``
     - Committed pointer C and allocated pointer A, squash capture, error
       pulses
     - 20 pointer flops, one live comparator per entry
   * - Commit filter, ``sfc_commit_filter``
     - 256 hashed entries of the last committed number, one commit and three
       retire checks per cycle, commit pointer R
     - Three SRAM copies, 256 valid flops
   * - APB bridge and registers, ``sfc_apb_bridge``, ``sfc_regs``
     - Control, status, event counters, clock-domain crossing
     - APB and core domains


Pipelines
---------

Cycle t is the cycle in which a request is on the pins. Every input pin goes
into a register with no logic in front of it, so each pipeline starts with a
capture stage.

Load pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycle
     - Load pipeline K
   * - capture
     - t
     - Pins registered at the end of t
   * - L0
     - t+1
     - Accept check against the registered ``sfc_ready``. Set PA[8:3]
       decoded one-hot, request byte mask formed. Registered: one-hot set,
       set index, partial and remainder tags, L, byte mask
   * - L1
     - t+2
     - Array read through the one-hot select (64:1 per field and way). Per
       way: valid and live, partial tag equal, number at or before L, byte
       overlap. The set index goes to the read address of port K's macros.
       C - 1 is captured
   * - L2
     - t+3
     - Pairwise order of the candidate ways, then per byte the youngest
       candidate steers a ``WAYS``:1 byte mux on the data macro outputs.
       Remainder tags compared per way. Oldest used way found
   * - L3
     - t+4
     - Replay when a used way's remainder tag differs. Status, source number
       and zeroing of unused bytes. Response registers loaded at the end of
       t+4, beside the north edge
   * - out
     - t+5
     - Response on ``rspK``

Store pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycle
     - Store port P
   * - capture
     - t
     - Pins registered at the end of t
   * - S1
     - t+1
     - Dropped when not accepted or covered by the squash registered at the
       end of t. Otherwise the victim is chosen from the taken bits of the
       set (valid and live), and the array entry, the data macro of the way
       and the tag macro of the port are written in all three copies at the
       end of t+1. A moves past the store at the same edge

A load presented in cycle t reads the array in t+2 and its macros at the
end of t+2, so it sees every store presented in t or earlier without a
bypass. A load presented one cycle before a store reads the array in the
store's S1 cycle and its macros at the same edge as the store's write. The
macros are read-first, so that load gets the old word, which matches the
array state it read in L1.

Commit filter pipeline
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycle
     - Commit presented in c, retire check presented in r on port K
   * - capture
     - c, r
     - Pins registered
   * - C1
     - c+1
     - Extended number E from R, R moves to E + 1. Entry written into all
       three copies at the end of c+1
   * - R1
     - r+1
     - Hash formed, copy K read at the end of r+1
   * - R2
     - r+2
     - Entry picked from the row, window and order checks, bypass compare
       against the commit of cycle r. Flag registered
   * - out
     - r+3
     - Flag on ``rexK``

The commit of cycle r lands in the macro at the same edge at which the check
of cycle r reads it, so the check compares that commit separately. Earlier
commits are already in the macro.


Window tracker
--------------

C and A are 10-bit registers, reset to 0. A done presented in d sets C at
the end of d+1. A store written in S1 raises A past its number. A squash
presented in s pulls A back to the squash point at the end of s+1, and A is
never left behind C.

An entry is live when its number lies in [C, A). Every entry has one
comparator against the registered pointers. Its result does two things:

- it is ANDed into the entry's valid bit on every read, so that a load or a
  victim choice never sees a stale entry, even in the cycle in which the
  pointers moved,
- it clears the valid bit of a stale entry at the end of the cycle. An S1
  write to the entry at that edge wins over the clear.

The clear keeps a stale entry from coming back to life when the numbers
wrap. Squashed and done stores therefore leave the table without a walk, and
a reused number cannot revive a squashed store.


Commit filter
-------------

The filter has 256 entries addressed by an 8-bit XOR fold of PA[45:3]. The
row is hash[7:2] and the entry within the row hash[1:0]. An entry holds a
16-bit extended number, the 10-bit number under six bits that count the
wraps of R. A rarely written entry then aliases into a later window only
after 65,536 commits, and an alias gives a false flag, never a missed one.
Valid bits are in flops and are cleared by the core reset.

A store has two events on the east edge. Its commit (``cmt``) retires it into
the filter in program order with the retiring loads and moves R. Its L1 write
done (``cmt_done``) says that its data are in the L1 cache and moves C.
Between the two the store stays live in the table and keeps forwarding. A
load that misses such a store reads stale L1 data and is flagged, and the
core holds the done until older loads' flags have returned, so the flag
leads to a real re-execution.

A commit that is later squashed leaves its number in the filter. That number
can lie after the L of a new-path load and hide an older committed store
that it overwrote, so a check counts every valid entry number after S, not
only those up to L. Without squashes no entry is after L at check time, and
lawful flags are the same either way.

The oldest load is never flagged once every older store is done. It then
gets S = C - 1 = L, and its window is empty. The price of the split is paid
when an L1 store miss holds a done back. Until that done, a younger load
that misses the table and shares a hash with any store committed since is
flagged again on every execution. With 30 such stores that is about one
load in nine. This costs time only, and the block still takes three loads
per cycle.


Memories
--------

Every macro is the kit's two-port 64x64 register file
(``fakeregfile_64x64``, 8.36 x 28 um, signal pins on the west edge on M4),
or in the derivative with 128 sets its 128x64 one (see "Derivative with 128
sets").
Both its clocks are ``clk_core``. Each sits behind the wrapper
``sfc_sram_2p64x64``. The kit has a typical view only, so every timing figure
around the macros is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - Macro
     - Count
     - Contents
     - Writer
   * - Data D0..D3
     - one per way, per load port
     - 64-bit store data, row = set
     - Store port owning the way
   * - Tag T02, T13
     - two per load port
     - Remainder tags, two ways per row (27 bits each)
     - Store port 0, store port 1
   * - Filter F0..F2
     - three copies
     - Four 16-bit entries per row
     - Commit

Every macro has one writer, and each load port reads only its own copy.

The kit states no behaviour for a read and a write of one row at one edge,
and its behavioural model does not match the macro's ports. We assume the
read returns the old word and that the write mask works per bit, and our own
model does both. If the real macro returned the new word, a load presented
one cycle before a store could take that store's data with the array state
from before it.

Effect of ``WAYS``
~~~~~~~~~~~~~~~~~~

A fifth way does not fit beside ways 0 and 2 in one tag row and needs a third
tag macro per load port.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - ``WAYS``
     - Stores
     - Array flops
     - Macros per load port
     - Macros in all
     - Macro pairs in the band
   * - 2
     - 128
     - 3,712
     - 4
     - 15
     - 6
   * - 3
     - 192
     - 5,568
     - 5
     - 18
     - 8 (one single)
   * - 4
     - 256
     - 7,424
     - 6
     - 21
     - 9
   * - 5
     - 320
     - 9,280
     - 8
     - 27
     - 12

At 5 ways the band is 12 x 21.72 = 261 um long and no longer fits the
planned core, so the floorplan is redone for that size.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - Functional mode
     - Shift mode
   * - ``clk_core``
     - 0.9375 ns (1,066.7 MHz)
     - 10 ns
   * - ``clk_apb``
     - 10 ns, asynchronous to ``clk_core``
     - 10 ns

The core clock is one third of the DDR5-6400 I/O clock, so the cluster needs
no resynchronization to the memory controller.

- Setup uncertainty 28 ps, hold uncertainty 8 ps, 5% OCV. Setup is checked at
  SS (0.63 V, 100 C), hold at SS and FF.
- Modes are ``func`` and ``shift`` (scan shift at 100 MHz, ``scan_en`` = 1).
  The design is full scan with clock gating, and every clock gate takes
  ``scan_en`` as its test enable.
- ``rst_core_n`` and ``rst_apb_n`` are asynchronous, active low, synchronized
  by two flops into their own domain and used synchronously, because the
  kit's scan flops have no reset pin. ``sfc_ready`` is registered from the
  last stage of the core reset synchronizer and is itself the internal core
  reset. The reset then acts in the cycles in which ``sfc_ready`` is low,
  and the first stage feeds only the second. With the pin sampled in cycle t,
  ``sfc_ready`` falls or rises in t+3. One more flop marks each captured
  request as accepted.
- The APB bridge and the core-domain registers talk through a four-phase
  request and acknowledge handshake. Only the request and the acknowledge
  pass through synchronizers. Each side loads its held data (address, write
  flag and write data, or read data and error) one cycle of its own clock
  before it raises its signal and keeps them until the signal falls. The
  acknowledge falls only once the core side has seen the request fall, in a
  core reset too, so a reset never changes an answer that the bridge may be
  taking. The other side captures them directly once it sees the
  synchronized signal, at least two of its own cycles later. Every crossing path has a
  set_max_delay of one core period, so that the held data have settled long
  before they are captured.
- Every APB outcome is decided in the core domain, so a core reset during a
  transfer cannot give it two outcomes.


Floorplan
---------

Size
~~~~

The planning estimate was about 71,000 cells and 15,726 um² with macros,
which gave a core of 218 x 109 um. The first synthesis came out at about half
the cell area, and the core is sized from it. Flops are counted at the area of
their scan twin, because the swap runs on the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item (first synthesis)
     - Area
   * - Standard cells, 37,122 (10,342 flops at scan-flop area)
     - 7,103 um²
   * - Macros, 21 x 8.36 x 28 um
     - 4,916 um²
   * - Total
     - 12,019 um²
   * - Core at 66% utilization, 12,019 / 0.66
     - 18,211 um²
   * - Core at 2:1, sqrt(18,211 / 2) = 95.4 um high
     - 353 rows of 270 nm

Ten sites of 54 nm span two rows, so a whole number of rows keeps the ratio
exact. We take the row count nearest the target, which gives a core of
190.62 x 95.31 um (18,168 um², 66.2%). The die adds four rows north and south
and twice that east and west, 194.94 x 97.47 um. The floorplan script derives
all of this from the netlist, and the floorplan check holds the result to
66% within half a point and to 2:1 within 1%.

After placement and repair, 41,668 cells (7,520 um²) give 68.4%. With taps,
endcaps and macros the placed layout holds 45,155 instances.

Placement
~~~~~~~~~

- **North band.** The 18 load-port macros fill the top 28 um of the core in
  nine pairs, one to each slot of 190.62 / 9 = 21.18 um. The west macro of
  each pair is mirrored and sits at the west end of its slot, the east macro
  at the east end, so both pin edges face a shared channel of
  21.18 - 2 x 8.36 = 4.46 um (4.39 to 4.44 um after the pins are snapped to
  the M4 and M5 tracks). Pairs meet back to back, and the band runs from the
  west edge of the core to its east edge. Slice K (west, middle, east) holds
  port K's macros in the order D0 D2, T02 T13, D1 D3, so that each data
  channel carries the write bus of one store port. Each channel takes the
  hold buffers of its macros' inputs, the byte mux and the tag compares, and
  a density cap of 50% keeps other logic out of it during global placement.
  Port K's response pins are on the north edge above its slice, and their
  wires cross the macros on M5 to M7 (the macros block M1 to M4 only).
- **Filter group.** F0..F2 fill the south-east corner under the band's last
  slot. F0 stands on F1 against the east edge, both with their pins facing
  west. F2 is mirrored beside F1 and faces it across a 4.44 um channel, which
  gets the same density cap as the band channels. The group is one slot wide
  and 56 um high, and leaves an 11.2 um strip below the band (at least
  10 um is required). The filter logic sits in the pocket above F2, where it
  reaches F0's pins and the mouth of the F1 and F2 channel. The strip keeps
  room for the logic at the mouth of the band's last channel, directly
  above.
- **South middle.** The partial-tag array and its read muxes. Each load
  port's L0 and L1 logic sits on the side of the array toward its slice,
  with its request pins below.
- **Store buses.** The store pins are near the south middle. The write buses
  rise to the band in corridors beside the array on M5 and M7 and run along
  the band's south edge on M6. The array's read muxes keep to M2 to M4, so
  the two do not compete for the same tracks.
- **West.** The APB bridge and its synchronizers, the scan ports, clocks and
  resets.

Pins
~~~~

North and south pins are on M5 (vertical, 48 nm pitch), east and west pins
on M4 (horizontal, 48 nm pitch). At one pin every fourth track (192 nm) every
edge has room to spare.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 12 12 24

   * - Edge
     - Signals
     - Pins
     - Tracks
     - Share
     - Length at 192 nm
   * - South
     - Loads 3 x 59, stores 2 x 126, ``sfc_ready``
     - 430
     - 3,971
     - 10.8%
     - 83 of 168 um
   * - North
     - Responses 3 x 85
     - 255
     - 3,971
     - 6.4%
     - 16 um per 63.5 um slice
   * - East
     - Commit 54, done 11, retire 3 x 64, squash 11, flags 3 x 2
     - 274
     - 1,985
     - 13.8%
     - 53 of 95 um
   * - West
     - APB 81, scan 65, clocks and resets 4
     - 150
     - 1,985
     - 7.6%
     - 29 of 95 um

- The south edge under the filter group has no pins, because their wires
  would have to cross the macros. The load pins of port 2 therefore end at
  F2's halo, and 168 um of the edge remain.
- Retire pins enter at the height of the copy they read, ``ret0`` beside F0
  and ``ret1`` and ``ret2`` beside F1 and F2. Commit, done, squash and flag
  pins may use the edge above the group. The pin placer puts them in the
  strip below the band, at the two-track minimum spacing.

Dense derivative
~~~~~~~~~~~~~~~~

The derivative ``sfc_dense`` lays out the same netlist in a smaller outline
for a core that pays for die area. Ports, pin edges, clocks, modes, corners,
budgets and limits are those of release 1.0; ``PRODUCT=sfc_dense`` selects
its settings in the flow. The figures below are from run r08 unless marked.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.0
     - Derivative
   * - Starting utilization, rows
     - 66%, 354 rows
     - 75%, 332 rows
   * - Core, die
     - 191.16 x 95.58 um, 19,106 um²
     - 179.28 x 89.64 um, 16,854 um²
   * - Band slots, channels between pairs
     - 21.24 um, 4.49 um
     - 19.92 um, 3.14 um
   * - Free strip in a channel between the 1.08 um halos
     - 2.33 um
     - 0.98 um (0.76 um inside the end caps)
   * - Strip between band and filter group
     - 11.26 um
     - 5.31 um
   * - M9 mesh pitch and offset (M8 over the macros follows)
     - 5.4 um, 1.0 um
     - 4.98 um, 1.23 um
   * - Global placement density
     - 0.72
     - 0.80
   * - Standard cells after routing, over the area outside the halos
     - about 66%
     - about 81%

- **Channels.** The plan's 3.20 um channels come out at 3.14 um once each
  pair is snapped to the M4 and M5 tracks. They keep 1.0's 1.08 um halos,
  with which the register files' pins routed clean in r08; a narrower halo
  was not tried. A channel holds the clock leaves of its two macros and
  whatever the placer and hold repair put there, under the same 50% density
  cap as in 1.0 during global placement.
- **Grid.** At 1.0's 5.4 um pitch the mesh left three channels with a strap
  of one supply net only, and the grid removed their rows (run r06). At
  4.98 um, a quarter of a slot, every channel lies midway between two strap
  pairs and keeps its rows (run r08). The pitch is 8% finer than 1.0's,
  which lowers the drop a little and takes a few more tracks under the
  via stacks.
- **Clock leaves.** Each register file's leaf buffer must stand beside its
  clock pins, or its clock wire runs along the band (r06: leaves up to
  22 um away, 60.8 ps of slew at TT). A hard blockage of 0.70 x 1.08 um in
  the row segment that the pins face, inside its end caps, is kept from the
  floorplan until the clock tree stage frees it for the leaf. In r08 every
  leaf is within 3.2 um of its pins and the macros are clocked -0.8 to
  +12.2 ps from the registers' mean at SS.
- **Placement density.** The cells at placement need 0.745 of the free area
  (0.627 in 1.0). 0.80 leaves the placer the same kind of margin that 0.72
  left in 1.0, and routing shows no overflow (32.4% of M2 to M7, 41.2% on
  M6).
- **Hold buffers of the macro inputs.** Hold repair put them in the channels
  and beside the filter copies (in r08, 10 of the 23 that drive a macro pin
  stand in a band channel, the rest beside the filter group). None had to
  move south of the band, so no region is set aside for them there.

Speed grade
~~~~~~~~~~~

The speed grade ``sfc_1133`` is release 1.0 closed at a core clock of
1,133.3 MHz (882.35 ps), one third of a 3,400 MHz memory I/O clock, so that
the core needs no resynchronization to its memory controller. The frozen
RTL, the synthesized netlist, ports, pins, outline, modes, corners and scan
are 1.0's; ``PRODUCT=sfc_1133`` lays the netlist out with 1.0's flow
settings and the grade's own constraint files. Releases 1.0 and 1.1 stay
buildable and unchanged beside it.

- **Clock and budgets.** ``clk_core`` is 882.35 ps in the functional mode,
  with 28 ps of setup and 8 ps of hold uncertainty and 5% OCV as before.
  The port budgets keep their share of the period (16/17 of 1.0's): load
  requests 395.3 ps in, store requests 442.4 ps in, responses 442.4 ps
  out, commit, retire and squash 484.8 ps in, re-execute flags 395.3 ps
  out, APB 4 ns. The ports held to half the period (``sfc_ready``,
  ``scan_en``, the core chains' scan ports) take 441.2 ps. ``clk_apb`` and
  the shift mode stay at 100 MHz.
- **Bounds.** Every ``set_max_delay`` in both modes, the reset pins' and
  the two crossings', is one grade period, 882.35 ps. The grade therefore
  has its own functional and shift constraint files and its own copy of the
  sign-off configuration that 1.0 and the derivative share (review finding
  SG1).
- **Netlist and outline.** The grade starts from 1.0's synthesized netlist,
  so that 66% gives 1.0's 354 rows and its die of 195.48 x 97.74 um
  (19,106 um², under the 19,110 um² goal). A netlist synthesized at the
  grade's period would be used only if its area with the macros stayed
  below about 12,090 um², since one more row makes a 19,212 um² die (SG2).
  None was needed.
- **Pins.** The pins keep 1.0's edges, order and places, so that the grade
  drops into the core's floorplan in place of 1.0. The flow's pin placement
  gives them by itself from the same netlist and floorplan; ``check-pins``
  holds the grade's abstract to 1.0's.
- **Closure.** Timed at 882.35 ps before any change, 1.0's routed layout
  fails setup on 26 endpoints by up to 15.0 ps at sign-off and on 180 by up
  to 25.4 ps in the flow's report (run r10): the stage-3 age pick, the
  commit filter's retire check, the array's clock-gate enables, the window
  pointers, the store broadcast into the tag macros and the stage-2
  way-byte select. Placement, the tree's repair and the routing stage's
  repair all time against the grade's period, and they sized, buffered and
  moved to LVT the cells of those paths: the grade's first layout met
  setup with +27.9 ps at sign-off (run r11). No useful skew was given
  (SG3 allows at most 20 ps at SS, on failing clock-gate enables and macro
  inputs only), so the port registers' skew and the mean arrival that the
  budgets count from are those of an ordinary tree.
- **Limit.** The worst path left is the stage-3 age pick of load port 1,
  a chain of 19 cells from the stage-2 way sequence registers through the
  pairwise age compares (three majority stages of the modular compare)
  into the oldest-candidate registers. It is logic depth of the RTL; the
  five-cycle latency and next-cycle store visibility give it no cycle.
- **Power.** Dynamic power rises with the clock. Each register file is
  counted at 1.275 mW beyond its view at the full rate (1.2 mW x 1,133.3 /
  1,066.7), and the VDD drop rises from 1.60% to about 1.7%.

Functional ECO
~~~~~~~~~~~~~~

``sfc_eco1`` is release 1.0 with CONTROL[3] PARTIAL_OFF (see the interface
document, section Partial forwarding off), made as an ECO on 1.0's routed
layout. The frozen RTL, testbench and scripts stay as released, so make
still rebuilds 1.0 byte for byte. ``eco/rtl.patch`` and ``eco/tb.patch``
are applied to copies in the product's build folder; the patched RTL is
synthesized only for the equivalence proofs, and a script on 1.0's routed
database makes the layout change. The derivative and the speed grade stay
as released.

- **The patch in gates.** In each load pipe, 1.0's netlist has one replay
  net that feeds two gates: the zeroing gate of data and byte valids
  (with the not-valid and reset term, into the 72 response registers
  through its buffer tree) and the gate of status[1]'s next value. One
  AO21 a pipe takes its place at both: replay OR (PARTIAL_OFF AND
  status[0]'s next value). status[0]'s next value is 1.0's own partial
  decode, after the tag check and after FORWARD_OFF has acted, with
  replay ORed in, which the AO21 ORs in again (review finding E4).
  status[0] and the sequence number's select keep 1.0's nets, since S is
  C - 1 for partial and replay alike.
- **Register block.** CONTROL[3] is a scan flop loaded by a copy of
  CONTROL[0]'s load gate, so it takes CONTROL[0]'s reset (core reset only,
  E5). The read of CONTROL sets bit 3 by one term ORed in at read_data[3]'s
  input: a performed read of address 0 with PARTIAL_OFF at 1, six gates
  from the state, address and direction registers. The plan's estimate of
  one flop did not hold: 1.0's synthesis removed write data bit 3 from the
  pin to the core side, since no register read it. The ECO therefore adds
  bit 3's pin capture, the bridge's held copy and the core side's held
  copy, each with bit 2's cells copied (port buffer, hold cell, load
  gates). That is four flops and 17 gates and buffers, 21 cells.
- **Layout.** 1.0's rows are filled with one- and two-site fillers. Each
  new cell takes the nearest run of fillers that is wide enough beside the
  cell it serves, only those fillers are removed, and the gaps they leave
  are filled again (E1). Every start cell keeps its place. Each new flop is
  one more sink on its neighbour's clock leaf and is stitched into the
  chain right after it (CONTROL[3] after CONTROL[0]), so four chains grow
  by one flop and the scan ports stay. The bit reaches the three pipes
  through one buffer placed amid them. Only the nets whose pins changed are
  routed again, in an incremental session of the global router followed by
  the detailed router.
- **Repair.** Setup would be repaired on the changed cones by Vt swaps in
  place and added buffers, and by sizing only where the sites beside a cell
  are free, since a wider cell needs sites that start cells or fillers hold
  (E2). Hold would take buffers on new paths only. The first routed patch
  met every target, so no repair was made.
- **Targets.** 1.0's locked limits, unchanged: 937.5 ps, the same budgets,
  die 19,106 um² (goal 19,110), IR drop 3%. The ECO's own goals: at most 80
  logic cells added, 20 removed and 400 nets rerouted. Sign-off counts
  logic cells only (its first run counted none of the removed or added
  fillers and no placement change), so the bounds need no filler
  allowance. The [frozen] table keeps ports, pins, pin order, outline,
  placement, clock tree and the M8 and M9 straps of 1.0's routed layout,
  with the four new flops as its only exceptions.

Spare cells
~~~~~~~~~~~

``sfc_spare`` is release 1.0 laid out again with spare gates and flops, so
that a fix after the base layers are on masks can be made in signal metal
alone. It keeps 1.0's synthesized netlist (RTL frozen at 5504752), its
constraint files, outline, pins, flow and settings. One stage is added for
this product only: right after global placement, before the scan chains are
stitched and before any repair, the clusters are put at their places and the
legalizer settles them with the rest. The spares are not in the RTL, so
equivalence still compares 1.0's synthesis with the RTL, and every spare lies
outside every cone that the RTL defines.

- **Mix.** A cluster holds 16 spares and its own tie-low cell. Each kind is
  the RVT master that 1.0's netlist or the PARTIAL_OFF change uses.

  .. list-table::
     :header-rows: 1
     :widths: 18 30 52

     * - Kind
       - Master
       - Why
     * - flop0, flop1
       - SDFHx1_ASAP7_75t_R
       - The design's own scan flop (9,365 of its 10,342 flops); a new
         register bit, or a synchronizer stage
     * - inv1, inv2
       - INVx1, INVx2
       - The most used gate after the flops; the change used three
     * - buf2
       - BUFx2
       - Port and short-run buffer (the change's port buffer)
     * - buf12
       - BUFx12f
       - Drives the 180 um run from the register block to the east slice
         (the change's buffer to the three load pipes, about 31 fF of wire)
     * - hold
       - HB2xp67
       - Hold cell of a new path from a pin (APB write data, S1)
     * - nand2, nor2, or2
       - NAND2x1, NOR2x1, OR2x2
       - Two-input gates; OR2 for a term ORed in at a register's input
     * - and4, and5
       - AND4x1, AND5x1
       - Register decode (the change's CONTROL read of bit 3)
     * - ao21, oa21
       - AO21x2, OA21x2
       - AND-OR and OR-AND, the replay term of each load pipe
     * - oai22, ao33
       - OAI22x1, AO33x2
       - Load gates of held and control registers, copied from their
         neighbours
     * - tie
       - TIELOx1
       - Holds every spare input of its cluster low

- **Grid.** The logic area below the band and west of the filter group runs
  from (2.16, 1.08) to (172.10, 68.64) um, 169.94 x 67.56 um. Clusters stand
  at the centres of an 8 x 4 grid over it, a pitch of 21.24 x 16.89 um, so
  that the farthest point of the area lies half a pitch each way from a
  centre, 10.62 + 8.45 = 19.07 um (Manhattan). A cluster spans three rows
  (0.81 um) and about 3 um, which puts any kind within 1.6 um of its
  centre, and the legalizer moves a spare by 1.4 um at most, so every
  standard cell has a spare of every kind within about 22 um, against
  25 um (``make check-spares`` measured 20.0 um, run r15). Seven columns (24.28 um) would give 12.14 + 8.45 + 3.0 = 23.6 um
  before legalization and three rows 10.62 + 11.26 + 3.0 = 24.9 um, too
  close to the bound. The top row stands 8.4 um below the band, where the
  load pipes' response logic sits, and reaches the band's channel cells
  from their south end. Two clusters serve the logic beside the filter
  group that the grid's east column does not reach: f0 at (178.5, 43.3),
  west of filter copy 0 and above copy 2, and f1 at (186.5, 63.0), above
  the group.
- **APB clusters.** a0 at (5.0, 22.0) and a1 at (5.0, 31.0) stand beside
  the bridge's pin captures and the register block, where PARTIAL_OFF put
  17 of its 21 cells. Their flops are ``clk_apb`` sinks (S1). The grid
  cluster g08 at (12.78, 26.41) lies in the register block too, so the
  registers that PARTIAL_OFF changed (x 4 to 12 um, y 23 to 32 um) have
  three clusters around them, with six flops (four on ``clk_apb``), three
  AND5 and six inverters.
- **Count and area.** 36 clusters of 17 cells, 612 cells (576 spares and 36
  tie cells) of 81.36 um², 0.45% of the core's 18,271 um². 1.0's core and
  outline stay (die 195.48 x 97.74 um, 19,106 um²), so the starting
  utilization is 1.0's 65.9% without the spares and 66.3% with them
  ((7,117 + 81 + 4,916) / 18,271 um²). The spares are counted
  apart from the design's cells and never toward the size estimate.
- **Connections.** Every input of a spare gate is tied to its cluster's
  tie-low cell and every gate output is left open, so that a fix cuts one
  tie and connects the pin. Spare gates and tie nets are dont_touch, so no
  repair buffers or resizes them. Spare flops are not, because a dont_touch
  flop stops the clock tree builder, so repair may size one like any
  other flop (five in the first layout, four of them in a0 and a1). Each
  spare flop has D tied low, its clock on the free-running ``clk_core``
  port, or ``clk_apb`` in a0 and a1, and scan enable on ``scan_en``, so
  that the tree builder makes it a sink of the nearest leaf.
- **Scan.** The stitching takes the spare flops with the rest, by clock
  domain and strip, so the 68 core spares join the 31 core chains (333 and
  334 flops, against 1.0's 331 and 332) and the four APB spares the APB
  chain (76 flops, against 72). A chain never ends on a spare flop (S4):
  the stitching treats a spare like a synchronizer's first stage and moves
  it from the end. Chains stay 32, and the scan ports do not change.
- **Base.** A metal-only fix may not change any cell's master, place or
  orientation, M1, the supply nets with their wires and vias (the grid on
  M1, M2, M5, M8 and M9), the pins or the outline. It may change signal
  wires on M2 to M7 and signal vias V1 to V6. An open spare output has no
  cut yet, so its first connection is a new V1 (S3).
- **Fitness.** The PARTIAL_OFF change (21 cells: four flops, two on each
  clock, and 17 gates and buffers) is mapped onto the routed base's free
  spares, each spare once, each flop to a spare on its clock and each gate
  to a spare of its function, wired on a scratch copy with signal wires
  and vias only, extracted and timed at SS and FF in both modes. Setup and
  hold must be positive, and the trial's layout must show no change to
  cells, M1, M8, M9 or the supply nets against the base (S2). The base
  that is signed off is the layout that the trial ran on.
- **Targets.** 1.0's locked limits, unchanged: 937.5 ps, the same budgets,
  die 19,106 um² (goal 19,110), IR drop 3%.

Metal-only ECO
~~~~~~~~~~~~~~

``sfc_mo1`` is the fix that the spare-cell base exists for. It is made on
``sfc_spare``'s routed layout in signal metal alone, so that only the
changed metal and via masks are made again. It carries every change since
the base was laid out:

- CONTROL[3] PARTIAL_OFF, exactly as ``sfc_eco1`` defines it.
- CONTROL[4] FLAG_ALL (see the interface's section "Flag all"). While it is
  1, every retire check with L different from S is flagged. A load with
  S = L is never flagged, so the oldest load always retires (M1).

The RTL, testbench and models stay frozen. The ECO's patches and one more
patch each for FLAG_ALL are applied by make to copies, and the patched
RTL's synthesis is the reference for equivalence only.

- **What is mapped.** The difference, at the smallest point on the base's
  own nets (M2). PARTIAL_OFF is mapped as the fitness trial mapped it, with
  the netlist patch's own object search. FLAG_ALL is one AO21 ahead of each
  flag register, whose next value becomes the base's (the rules' term ANDed
  with the check's valid and reset) OR the span and FLAG_ALL ANDed with the
  same valid term. The span register has an inverted output only, and so
  has the CONTROL[4] register, so a NOR2 of the two gives the AND. Bit 4
  is read by one AND4 on bit 3's CONTROL select, ORed in at
  ``read_data[4]``, and written through bit 3's path copied once more: the
  bridge's pin capture and held data on ``clk_apb``, the core side's held
  data and the CONTROL bit on ``clk_core``, with their load gates,
  inverters, port buffer and hold cell. Every object is found by query and
  checked (the valid gate must be the one NOR2 on ``check_valid``'s output,
  with the same reset net for the three ports, and must feed the flag's
  gate).
- **Mapping.** A cell goes to the free spare of its function with the
  least summed distance to the cells it connects to that have a place,
  flops by clock. The two long-run buffers (PARTIAL_OFF to the three load
  pipes, FLAG_ALL to the filter group) are placed by their source alone and
  must be BUFx12f, so each stands at its register and drives the whole run.
  The answer gates of the pipes and the flag gates come first, because they
  sit ahead of the registers with the least setup slack.
- **Spares used.** 41 of 576, all eight registers included: four of the
  four ``clk_apb`` flops and four of the 68 ``clk_core`` flops, six AO21,
  four INVx1, four OAI22, three NOR2, three AND5, two each of AO33, OR2,
  AND4, BUFx2, BUFx12f and HB2xp67, and one INVx2. No ``clk_apb`` flop is
  left, so a later fix that needs a register on that clock needs a new
  base.
- **Layers.** Signal wires on M2 to M7 and signal vias V1 to V6 change.
  Cells (fill included), M1, V7, M8, V8, M9, the supply nets, the pins and
  the outline do not. A spare's first connection is a new V1 cut whose M1
  enclosure lies inside the cell's pin, so the M1 mask does not change.
- **Timing.** The flag path ends at the rex flag registers beside the
  filter group in the south-east, and CONTROL lives in the register block
  on the west edge, so FLAG_ALL's net runs about 180 um from one BUFx12f at
  the register, with its NOR2 and AO21 from the clusters next to each flag
  register (g23, g15 and f0). The signal is static during traffic, because
  it changes only on an APB write, but it is timed as a full-cycle path.
  The flag path's D input takes one AO21 more, against 51.7, 60.4 and
  171.0 ps of setup slack at SS in the base. Repair is only by the choice
  of spares, spare buffers and hold cells, and routing.
- **Hold beside the APB clusters (M6).** The base's worst hold path at FF
  (+5.1 ps in the flow, +4.7 ps at sign-off) runs from ``scan_in[31]`` to
  the bridge's address capture, next to clusters a0 and a1. It is timed
  first after every wiring round, and a1's hold cell, 4.9 um from that
  capture, is kept out of the mapping for a later fix of that path. Bit 4's
  hold cell comes from g08 instead.
- **Antennas (M5).** The kit's technology LEF has no antenna rules, so the
  router has none to meet and sign-off has none to check. No diode is
  added, because a diode is a base change.
- **Proof that the base is unchanged.** Sign-off's ``[frozen]`` table
  against the base's routed DEF keeps ports, pins, pin order, outline,
  placement, base layers and the clock tree, and freezes M1, V7, M8, V8 and
  M9. The goals hold cells added, removed, resized and moved at 0, and nets
  rerouted at 200, twice the estimate of about 100 (41 output nets, of
  which the eight flops keep their own, and about 60 base nets that gain
  or lose a pin). The project's comparison of the two DEFs and a
  layer-by-layer XOR of the two GDS files run beside it, and the XOR gives
  the mask list.
- **Targets.** 1.0's locked limits, unchanged.

Derivative with 128 sets
~~~~~~~~~~~~~~~~~~~~~~~~

``sfc_sets128`` is the block with twice the table, for a core that keeps up
to 448 stores in flight. At that depth a 64-set table keeps only about half
of the stores that loads ask for, because each store port owns two ways of
a set, and a 256-entry filter flags about half of the loads that do
forward. The derivative has 128 sets and a 512-entry filter on the kit's
two-port 128x64 register file, which has the pins, timing and power views
of the 64x64 one with a 7-bit address. Ports, pin edges and order, clocks,
modes, corners, budgets, the IR limit, layers and the cell choice are
release 1.0's. ``PRODUCT=sfc_sets128`` selects it, with its own synthesis,
constraint files, build folder and sign-off configuration
(``signoff/sfc_sets128.toml``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.0
     - ``sfc_sets128``
   * - Sets, stores at ``WAYS`` = 4
     - 64, 256
     - 128, 512
   * - Set index, partial tag, remainder tag
     - PA[8:3], PA[18:9], PA[45:19]
     - PA[9:3], PA[19:10], PA[45:20]
   * - Array flops, live compares
     - 7,424, 256
     - 14,848, 512
   * - Round-robin pointers per store port
     - 64
     - 128
   * - Tag macro row
     - two 27-bit tags, bits 63:54 written 0
     - two 26-bit tags, bits 63:52 written 0
   * - Filter entries, hash, rows
     - 256, 8-bit fold, 64 rows of four
     - 512, 9-bit fold, 128 rows of four
   * - Filter valid flops
     - 256
     - 512
   * - Macros
     - 21 ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 21 ``fakeregfile_128x64`` (8.36 x 33.6 um)

The 9-bit fold XORs a = PA[45:3] in chunks of nine bits, a[8:0] ^ a[17:9] ^
a[26:18] ^ a[35:27] ^ a[42:36], and the row is hash[8:2] and the entry in
the row hash[1:0], as at 256 entries. Each of the three filter copies is one
128x64 macro. The core keeps fewer than 512 stores in flight, so a full
table never holds two live stores with one number, and the 10-bit numbers,
the 16-bit extended numbers and the whole check pipeline are 1.0's.

- **One source.** ``sfc_pkg`` holds the set count and the filter's size,
  and a product with 128 sets is built with ``SFC_SETS128`` defined. The
  address fields, the one-hot select, the victim pointers, the filter's
  fold and valid bits follow from the package. Each macro type has its own
  wrapper (``sfc_sram_2p64x64``, ``sfc_sram_2p128x64``), chosen by the same
  define before elaboration, so that the instance names carry no generate
  scope and stay those of 1.0. Built without the define, the sources give
  release 1.5's synthesized netlists byte for byte, the two ECOs' included.
  The reference model, the core model and the testbench take the same
  define, and each macro type has its own bench model.
- **Pipeline.** The stages and their cycles are those of the pipeline
  tables above: capture in t, the array read through the one-hot select in
  t+2 (128:1 per field and way), the macros read at the end of t+2, the
  store's victim choice and write in S1 (t+1), the filter read at the end of
  r+1. A load presented in the cycle of a store still sees it, because the
  array is read one cycle later than the store is written.
- **Models.** The protocol models hold no set index or filter size: the
  message model works on two doublewords with one or two filter hashes, and
  the pipeline model on one set of two ways and one filter entry. With the pipeline, the victim rule and
  the retire rules unchanged, they stay as they are.
- **Size.** The first synthesis at the mission clock (937.5 ps) gave 65,711
  cells, 18,339 of them flops (run r23a), against the estimate of about
  60,000 and the locked 120,000. 1.0 has 36,975 cells and 10,342 flops.
  The registers added are the array's second half (7,424 flops), the
  second 64 round-robin pointers of each store port and the filter's 256
  more valid bits, and the cells added are mostly the wider read muxes
  and the live compares. The RTL did not move after that synthesis, so
  the last synthesis is the first.
- **Outline.** The floorplan sizes the core as for 1.0, with the flops at
  their scan twins' area: 12,903.2 um² of cells and 5,898.8 um² of macros
  (21 x 8.36 x 33.6 um) need 18,802.0 / 0.66 = 28,487.9 um² at 66%. At 2:1
  the height is sqrt(28,487.9 / 2) = 119.35 um, or 442 rows of 270 nm, so
  the core is 238.68 x 119.34 um (28,484.1 um², 66.0%). With 1.0's margins
  of four rows north and south and eight east and west the die is
  243.00 x 121.50 um, **29,524.5 um²**. The plan's 27,900 um² counted
  the flops at their synthesized size; at scan-flop area the cells are 9%
  larger.
- **Floorplan.** 1.0's arrangement, found by query in the same scripts:
  the 18 load-port macros in nine mirrored pairs along the north edge
  (26.52 um slots, channels of 9.77 um, a band 35.8 um deep with its
  halo), F0 over F1 on the east edge and F2 mirrored beside F1 in the
  south-east (26.50 um wide, 18.19 um below the band, where 1.0 has
  11.2 um), the array, its read muxes and each load port's L1 logic below
  the band, the store write buses in the channels, APB and scan on the
  west edge. The pins take 1.0's edges and 1.0's regions, each group in
  1.0's sequence along its edge, and the pin placer orders the pins within
  a group, as in the dense derivative. Dealing the placer's places out in
  1.0's exact pin order cost 5.7 ps of placed setup and broke a scan chain
  (run r23c), so it is not used.
- **L1 timing plan.** Two path classes get one more select level over an
  array of twice the area: the load's array read in t+2 (128:1) and the
  store's victim choice in S1, which reads the set's taken bits 128:1 and
  drives every clock-gate enable of the array and the tag macros' write
  masks. The fallbacks were fixed before the trial: for the load, a
  pre-select registered at the end of t+1 with the store of t+1 bypassed
  and the selected ways checked in t+2 against the done and squash of t+1
  (the models would carry both); for the store, the victim choice over the
  registered valid bits alone, then useful skew of at most 20 ps on the
  enables. S1 cannot move, because a load presented with the store reads
  the array one cycle later.
- **What was measured.** Placed at SS with ideal clocks (r23a), the worst
  path is -32.7 ps, in the window pointers (``u_window.allocated`` to
  itself, whose live bit now feeds 512 entries), within the 47 ps (5% of
  the period) that the clock tree stage may take back. The 128:1 array read
  has +16.2 ps and the victim choice +64.5 ps to the tag write masks and
  +145.5 ps to the array's clock-gate enables; the store's broadcast into
  the tag macros misses by 5.7 ps. After the clock tree the block has
  +10.8 ps, and routed in the flow's extraction +12.5 ps (the array read,
  ``l1_set_select[100]`` to ``l2_way_bytes[7]``), with the victim choice at
  +23.5 ps into the enables and +26.5 ps into the masks (r23b). Sign-off
  gives +27.3 ps setup and +6.1 ps hold. Neither fallback was needed, so
  the pipeline, the victim rule and the models stay as they are.
- **Register files.** The 128x64 abstract starts its M4 supply bars 48 nm
  from the pin edge, 24 nm from the signal pins, where the 64x64 one
  starts them at 96 nm. The bars are 96 nm wide, so the technology wants
  72 nm between them and any other net's M4, and every pin already lies
  closer than that in the abstract's own geometry. Metal of a pin's net
  that reaches further into the macro than the pin adds a fault of its
  own. In the first pass the router entered every pin level with a bar or
  within 24 nm of one through a via up to M5, which is free over the
  macro. The via's M4 pad is under the layer's minimum area, and the
  router's area patch on it runs into or toward the bar, which left 7,926
  markers and 588 shorts (r23b, r24).
- **Pin access.** Vias on V3 and V4 are kept off a strip along each
  register file's pin edge, from 96 nm outside the macro to its M4
  blockage 100 nm inside (routing blockages on the two cut layers, drawn
  by the route stage ahead of detailed routing). A via pad centred 47 nm
  or more outside the edge stays 72 nm from the bars, and the strip keeps
  cut centres at least 108 nm out. Every pin is then entered on its own
  track from outside, with no metal nearer a bar than the pin, and the
  block routes with no marker (r26). Pre-drawn M4 stubs across the halo
  and blocked M4 tracks beside the pin tracks were tried as well and left
  6,517 and 8,062 markers, because the router still chose the via at the
  pin.
- **RTL freeze.** The derivative's RTL is frozen at commit 8b45108, which
  its first full pass (r23b) and the pass at freeze (r24) were built from.
  At 66% it gives a die of 243.00 x 121.50 um, 29,524.5 um², which is the
  outline that joins the locked limits as a goal on ``die_area_um2``.
- **Capacity.** The bench run ``+test=random_capacity +seed=3`` runs the
  random traffic of seed 3 first, unchanged, and then the workload
  ``capacity``: one store per cycle, alternating between the two store
  ports, each to a new random doubleword, with 448 stores live (the done
  of store n comes about when store n + 448 is presented); every cycle
  three loads, each to the doubleword of a store chosen uniformly among the
  448 youngest stores presented at least one cycle earlier, full
  doubleword; every load retired through the filter. It prints
  ``FIGURE capacity_forward_rate``, the share of loads answered hit whose
  retire check is clear, over 3,000 cycles after the table fills. Every
  answer is compared with the reference model, and every load retired clear
  must hold the bytes of its youngest older store, forwarded or, once that
  store is done, read from the L1 cache. At 128 sets it gives 0.535 (9,000
  loads, 6,857 hits, 4,171 flagged, 4,811 hit and clear); the same workload
  at 64 sets, run by hand outside 1.0's sign-off, gives 0.309 (4,620 hits,
  2,781 hit and clear). The plan's table model gave 0.53 and 0.31. Of the
  flags at 128 sets, 2,046 fall on hits whose bytes are right but whose
  filter entry holds a younger store, 2,108 on misses of stores evicted
  before their done and 17 on misses of done stores (1,839, 4,341 and 18 at
  64 sets).

  Flagged and replayed loads are not run again, so no flag is followed by a
  squash and the dones do not wait for them as done rule (c) asks. The
  figure does not depend on that, because loads and retire checks change
  neither the table nor the filter. Each load's answer and check therefore
  follow from the stores, commits and dones before it, and a core that keeps
  both rules presents these in the same order if it holds its stream while a
  flagged load waits to run again. The same run given ``+keep_done_rule
  +capacity_cycles=100000`` by hand runs the workload on a copy of the
  reference model and then drives such a core, and none of its 822 loads
  (693 at 64 sets) gets another answer or check than in the workload. The
  core needs 203,865 cycles for 100,464 cycles of the stream and presents
  loads in only 274 of them, which is why the workload itself does not keep
  the rules.

Layers
~~~~~~

Signals use M1 to M7. M8 and M9 carry only the power grid.


Timing budget
-------------

The figures are for SS with LVT and rest on the planning estimate. Placed
timing at SS replaces them.

L1 stage
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ps
   * - Clock to output
     - 81
   * - Select drive (the index decode moved to L0, about 130 ps)
     - 103
   * - 64:1 read mux
     - 214
   * - Buffering
     - 48
   * - Modular compare, number at or before L
     - 212
   * - Setup, uncertainty and OCV
     - 107
   * - Sum before wire
     - 765
   * - Left for wire across the array and back (about 200 um needs 75 ps)
     - 172

The pairwise way order runs in L2, so L1 carries one compare only. The live
bit joins the read at the mux data inputs. Its comparator starts from the
registered pointers and drives 256 entries, so we estimate it arrives about
190 ps after the select. It leaves the mux into the final AND and skips the
age compare, so its path (81 + 103 + 190 + 214 + 48 + 25 + 107, about
768 ps) is as long as the number path and leaves the wire margin as it is.

Other stages
~~~~~~~~~~~~

- **L0.** The one-hot decode has a full cycle from the capture register.
- **L2.** SRAM clock to output is 240 ps (the typical 218 ps with a 10%
  derate), followed by the channel wire and the byte mux. The pairwise order
  and pick (about 310 ps) run beside the macro access and steer the mux.
- **S1.** Clock to output, the 64:1 taken-bit read with the late live bit,
  the victim pick and the drive to 18 macros about 200 um away come to about
  780 ps with the macro's 50 ps setup, leaving about 160 ps. The data and
  mask do not depend on the victim and leave the capture register
  directly.
- **Window.** A moves from registered store numbers. A same-cycle path from
  ``stP_seq`` through a modular compare to A would need about 545 ps against
  415 ps.

Ports
~~~~~

Budgets count from the mean clock arrival at the registers. Every input is
driven by BUFx4_ASAP7_75t_R and every output loads 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Budget
     - Left inside the block (period minus budget, uncertainty, setup or
       clock to output)
   * - Loads
     - in 420 ps
     - about 460 ps from pin to capture register
   * - Stores
     - in 470 ps
     - about 410 ps
   * - Commit, done, retire, squash
     - in 515 ps
     - about 365 ps
   * - Responses
     - out 470 ps
     - about 360 ps from register to pin
   * - Flags
     - out 420 ps
     - about 410 ps
   * - ``sfc_ready``
     - out 469 ps
     - about 360 ps
   * - APB
     - in and out 4 ns
     - about 5.9 ns on ``clk_apb``

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

- The macros need 50 ps hold on every input. Their clock pins join the tree
  after the register tree is built, each macro on its own leaf buffer hung
  above the register leaves, so that macros are never clocked early and the
  hold buffers stay in the channels.
- A macro adds 50 fF of clock pins (``rclk`` and ``wclk``). On a shared
  BUFx12 leaf that already drives 25 fF the typical slew would rise from
  24 ps to about 63 ps, past the 60 ps limit.


Power grid and IR drop
----------------------

Power runs on M1 and M2 rails, M5 straps over each macro to reach its M4
pins, and the main mesh on M8 and M9. The limit is 3% static drop per rail.

- We take the 3% at the SS supply of 0.63 V, the lowest, which gives 18.9 mV
  per rail (VDD and VSS each).
- Each macro draws 1.2 mW at full rate, 1.9 mA at 0.63 V. The 21 macros draw
  40 mA, of which 34 mA is in the north band (about 6.3 uA per um² of band).
- We give 10 mV of each rail to the M8 and M9 mesh and 8.9 mV to the straps,
  vias and rails below it.
- The mesh is M9 straps of 0.96 um at a 5.4 um pitch (about 40 per rail),
  with M8 straps over the macros to join their M5 straps. The kit's
  extraction rules give M9 8.9 ohm per um at its 40 nm minimum width, about
  0.36 ohm per square.
- As a worst case we feed the M9 straps only at their north and south ends.
  The drop of a uniformly loaded strap is then I R / 8, and the mesh acts as
  about 0.36 x 109 / 0.96 / (8 x 40) = 0.13 ohm. The macros alone give
  5 mV, and the 10 mV share allows about 80 mA in all (about 50 mW), leaving
  about 25 mW for the logic. These are estimates, and the first power run
  with the workload's activity checks them.


Verification
------------

The testbench is written from *Anchor-SFC interface* against a reference
model. Its runs, and the cases of the plan review that each covers, are
listed in *Anchor-SFC design review*.
