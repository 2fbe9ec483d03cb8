Anchor-SFC integration notes
============================

Anchor-SFC is one flat hard block, ``sfc``, placed once in every core next
to the load-store unit. It is built on ASAP7 with RVT and LVT cells only, at
a die of 195.48 x 97.74 um (core 191.16 x 95.58 um, sized from the frozen
RTL at 66% utilization), and uses M1 to M9.
These notes cover what the core owner needs to place, clock, power and test
it. The full port behaviour is in *Anchor-SFC interface*.


Placement
---------

The pins are arranged for the block to sit unrotated in the core:

- south: load and store requests and ``sfc_ready``, toward the address
  generation units,
- north: responses, toward the L1 return mux,
- east: commit, L1 write done, retire, squash and re-execute flags, toward
  retirement,
- west: APB, scan, clocks and resets.

North and south pins are on M5, east and west pins on M4. Signal routing
inside the block uses M1 to M7, and M8 and M9 carry its power grid, so the
core must not route over the block.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pin
     - Functional
     - Scan shift
   * - ``clk_core``
     - 1,066.7 MHz (937.5 ps)
     - 100 MHz
   * - ``clk_apb``
     - 100 MHz, asynchronous to ``clk_core``
     - 100 MHz

The block has its own clock tree behind each pin. Its Liberty abstract gives
the insertion delay, and the port budgets below count from the mean clock
arrival at the block's registers, so the core's tree must be balanced to that
arrival. All crossings between the two clocks are inside the block.


Resets
------

Both resets are asynchronous, active low, and synchronized inside the block.
Each must stay low for at least three cycles of its own clock with that clock
running.

- At power-on, hold both resets low while both clocks start, then release
  them in either order.
- ``rst_core_n`` must come with a flush of every load and store in flight in
  the core, and the core restarts its store numbering at 0. The block clears
  its table, pointers, filter and registers.
- ``sfc_ready`` falls three cycles after the reset pin is sampled low and
  rises three cycles after it is sampled high. The core presents requests
  only while it is high.
- ``rst_apb_n`` alone resets the APB bridge. The core domain keeps running
  and its registers keep their values.
- A core reset alone leaves the APB side running. A transfer caught by it
  waits and then ends with ``apb_pslverr``.


Interface rules
---------------

The core must keep these rules, given in full in *Anchor-SFC interface*:

- fewer than 512 stores in flight, numbered in program order,
- no load that crosses a doubleword,
- every store older than a retiring load committed in the load's retire cycle
  or earlier, and no younger store before that cycle,
- every retiring load presented on ``ret`` with the source number of its
  response,
- a store's L1 write done presented only after its commit, once the L1 cache
  returns its data to loads presented in that cycle, and once the flags of
  all older loads have come back clear,
- a squash at L + 1 for every flagged load, never covering a done store, with
  new-path requests from the next cycle.

The block never stalls. Loads are answered in exactly five cycles and retire
checks in three. Breaks of the commit, done and squash order set sticky bits
in STATUS.


I/O budgets
-----------

Every input is timed as driven by BUFx4_ASAP7_75t_R and every output as
loading 5 fF. A stronger load or a weaker driver on the core side comes out
of the core's share.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Edge
     - Ports
     - Delay outside the block
   * - South
     - ``ld0_`` .. ``ld2_``
     - input 420 ps
   * - South
     - ``st0_``, ``st1_``
     - input 470 ps
   * - South
     - ``sfc_ready``
     - output 469 ps (half the period)
   * - North
     - ``rsp0_`` .. ``rsp2_``
     - output 470 ps
   * - East
     - ``cmt_``, ``cmt_done_``, ``ret0_`` .. ``ret2_``, ``sq_``
     - input 515 ps
   * - East
     - ``rex0_`` .. ``rex2_``
     - output 420 ps
   * - West
     - ``apb_``
     - input and output 4 ns on ``clk_apb``
   * - West
     - ``scan_``
     - input and output 4 ns in shift mode

Every input pin goes straight into a register and every output pin comes
straight from one, so no path crosses the block from pin to pin.


SRAM views
----------

The block holds 21 two-port 64x64 register files (``fakeregfile_64x64``). The
kit gives them a typical view only (218 ps clock to output, 50 ps setup and
hold). We derate the clock to output by 10% for the slow corner. Every timing
figure that passes through a macro, in the block's Liberty abstract and in
its reports, is therefore an estimate.


Power
-----

- The block's grid is a mesh of M9 straps over M1 and M2 rails, with M5 and
  M8 straps over the macros. Its supply pins are the M9 straps. Our IR
  estimate assumes, as a worst case, that the core's grid feeds them only at
  their north and south ends.
- The block keeps its own static drop within 3% of the supply per rail,
  counting 1.2 mW per macro at full rate. The drop in the core's grid adds to
  it, so the core's budget must leave room for the block's 3%.
- There are no power domains, retention or power switches.


Scan
----

- 32 chains, ``scan_in[31:0]`` to ``scan_out[31:0]``, about 340 flops each
  (estimate from the planned 11,000 flops).
- Shift mode: ``scan_en`` = 1, both clocks at 100 MHz. ``scan_en`` is also
  the test enable of every clock gate. It must be 0 in functional operation.
- Chains are stitched in the layout, so the RTL has no chains and drives
  ``scan_out`` to 0. The routed netlist is the one to test with.
- The register files are not in the chains and have no built-in self-test.


Hand-off views
--------------

The Makefile builds every view from the routed database of one run:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Use
   * - GDS
     - Layout, merged with the kit's cell and macro layouts
   * - LEF
     - Abstract with pins, obstructions and power pins
   * - Liberty
     - Timing abstract of the ports at each corner (macro paths estimated)
   * - Netlist
     - Routed gate-level netlist with scan chains
   * - SPEF
     - Extracted parasitics
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes

All of them match the routed database. Whether that database is signed off is
stated in the README.


What the block does not do
--------------------------

- It does not keep stores for the L1 cache. The core's store buffer does, and
  the block may drop any store.
- It does not merge its bytes with L1 data. The core takes the bytes that
  ``rspK_byte_valid`` leaves out from the L1 cache.
- It does not re-execute loads. Replays and flags go back to the core.
- It does not split accesses that cross a doubleword.
- It does not check the done rule's L1 and flag conditions. A core that
  breaks them can get stale data without a flag.
- It translates no addresses and takes part in no coherence protocol.
- It has no parity or ECC on its macros.
