Anchor-SFC integration notes
============================

Anchor-SFC is the store-forwarding cache of the load-store unit. It is
delivered as one flat hard block, ``sfc``, placed once in every core. It is
built on ASAP7 with RVT and LVT cells only and has two clocks, ``clk_core`` at
937.5 ps and ``clk_apb`` at 10 ns, asynchronous to each other. Release 1.0
holds 21 register files (``fakeregfile_64x64``) and 10,342 scan flops on 32
chains. The port behaviour is specified in *Anchor-SFC interface*.

The block comes as seven products of one cell:

- release 1.0 (``sfc``),
- the dense derivative ``sfc_dense``, which has a smaller die,
- the speed grade ``sfc_1133``, which is 1.0's outline and pins closed at a
  core clock of 882.35 ps,
- ``sfc_eco1``, which adds the control bit PARTIAL_OFF on 1.0's outline and
  pins,
- the spare-cell base ``sfc_spare``, which is 1.0 laid out again with spare
  cells for metal-only fixes,
- ``sfc_mo1``, which adds PARTIAL_OFF and FLAG_ALL on 1.0's outline and
  pins,
- the 128-set derivative ``sfc_sets128``, which has twice the table and
  filter in a larger die.

The sections up to `Scan`_ describe release 1.0, and the later sections
give what differs in each of the others. `Power make-up`_ gives the power
figures of the first three by their parts, and the 128-set derivative's
section gives its own.

The port timing tables and the model columns of the clock arrival tables
are read from the committed models in ``views/``, which CI built from the
layouts of commit 825238c. Every other figure of release 1.0 comes from the
layout of run r04 unless another source is named. The sign-off run of
record, r05, rebuilt that layout byte for byte from a clean clone and
signed it off with the same figures. Paths through the register files rest
on the kit's typical-only macro view (derated by 10% either way), so every
timing and power figure that involves them is an estimate.


Hand-off views
--------------

``make handoff`` collects the views of one routed database in
``build/handoff/PRODUCT/``, where ``PRODUCT`` is ``sfc`` for release 1.0 (the
default) or the name of another product (``sfc_dense``, ``sfc_1133``,
``sfc_eco1``, ``sfc_spare``, ``sfc_mo1`` or ``sfc_sets128``), given as in
``make handoff PRODUCT=sfc_dense``. Every file is named after its product.
The table gives the names of release 1.0:

================================================  ==========================================================
File                                              Contents
================================================  ==========================================================
``sfc.gds``                                       Layout with the kit's cell layouts. The register files
                                                  have no layout in the kit and are left as empty cells,
                                                  to be filled at the top.
``sfc.v``, ``sfc.pg.v``                           Routed netlist with the scan chains, without and with
                                                  supply connections
``sfc.spef``                                      Extracted parasitics of the routed block
``sfc.func.sdc``, ``sfc.shift.sdc``               The block's constraints of the functional and shift
                                                  modes, standing alone (see `Timing at the top`_)
``sfc.lef``                                       Abstract with the outline, pins, supply straps and
                                                  obstructions
``sfc_SS.lib``, ``sfc_TT.lib``, ``sfc_FF.lib``    Timing models of the ports, one corner each
``manifest.txt``                                  SHA-256 of every file and the commit it was built from
================================================  ==========================================================

The abstracts and the models of every product are also committed in
``views/``. Sign-off holds them to the views rebuilt from each product's
layout, and ``make check-lef`` holds each abstract to its routed DEF.


Outline and pins
----------------

The die is 195.48 x 97.74 um with its origin at the lower left corner. The
core is 191.16 x 95.58 um, inset by 2.16 um from the east and west edges and
by 1.08 um from the north and south edges. The pins are arranged for the block
to sit unrotated, with its loads and stores toward the address generation
units, its responses toward the L1 return mux and its commit side toward
retirement.

Every signal pin is a 24 nm wide, 84 nm deep shape at the die edge. North and
south pins are on M5, east and west pins on M4. Pins are mostly 96 nm (two
tracks) apart. Where a scan pin sits between two APB pins on the west edge
the spacing is 48 nm.

.. table:: Pins by edge (``views/sfc.lef``, run r04)

   =====  =====  ====  ================  ===========================================================
   Edge   Layer  Pins  Span (um)         Ports
   =====  =====  ====  ================  ===========================================================
   South  M5     430   x 8.5 to 167.2    ``sfc_ready`` at 8.5, then west to east ``ld0``, ``st0``,
                                         ``ld1``, ``st1``, ``ld2``
   North  M5     255   x 23.9 to 166.0   ``rsp0`` (x 23.9 to 62.7), ``rsp1`` (69.2 to 103.6),
                                         ``rsp2`` (132.8 to 166.0)
   East   M4     274   y 5.2 to 68.5     ``ret1`` and ``ret2`` (y 5.2 to 28.1), ``ret0`` (30.4 to
                                         56.3), then ``cmt_done``, ``cmt``, ``rex0`` to ``rex2``
                                         and ``sq`` interleaved (58.4 to 68.5)
   West   M4     150   y 1.6 to 67.0     ``scan_in`` and ``scan_out`` in pairs every 2.06 um (y 1.6
                                         to 67.0), ``rst_core_n`` at 21.1, ``clk_apb`` at 26.4,
                                         ``clk_core`` at 27.4, ``scan_en`` at 27.5, ``rst_apb_n`` at
                                         27.6, APB (27.7 to 60.7)
   =====  =====  ====  ================  ===========================================================

On the south edge the ports lie at x 17.3 to 46.7 (``ld0``), 46.8 to 88.2
(``st0``), 88.3 to 93.9 (``ld1``), 107.3 to 148.7 (``st1``) and 148.8 to
167.2 (``ld2``). The stretch east of x 167.2 lies under the filter macros
and has no pins.


Routing blockages and keep-outs
-------------------------------

- The abstract obstructs M1 to M9 and the threshold-voltage layers over the
  whole die. The top must not route over the block on any metal layer.
- M8 and M9 are obstructed too, so the top's supply grid cannot lay straps
  of its own on them over the block. V9 and the Pad layer above M9 are not
  obstructed, and the top's grid reaches the block's M9 straps from Pad
  through V9 (see `Power`_).
- The obstructions also cover the pin shapes, as the layout tool writes them
  with no cut-outs. The pins lie on the die edge, so the top's router reaches
  them from outside on the pin's own layer.
- ``make trial-top`` checks pin access. It places the abstract in a top of
  its own, wires every signal pin to a top pin on the facing edge and routes
  the top on M2 to M7. Its supply straps run on Pad and drop V9 cuts onto the
  block's M9 straps. With the release 1.0 views of run r05, the router
  reached 1,109 of 1,109 pins with 0 router markers, and VDD 42 of 42 and
  VSS 38 of 38 straps took a cut. Some routers refuse pin access through an
  obstruction on the pin's layer, so a top built with another router should
  be checked the same way.
- The abstract sets no halo. The block's rows stop inside its own die edge by
  the insets above, so the top's cells may abut it. A placement blockage
  along the busy south and east edges may help the top's pin access, but we
  have not sized one.


Power
-----

The block has one supply pair and no power domains, retention or power
switches. Inside, M1 and M2 rails reach the M9 mesh through stacked vias, and
M5 straps over each register file meet M8 straps that join the mesh.

The supply pins are the M9 straps themselves (``views/sfc.lef``):

- 36 VDD and 35 VSS straps, 0.96 um wide at a 5.4 um pitch, running north to
  south from about y 1.0 to 96.7 um. The first VDD strap is at x 2.68 um and the
  first VSS strap at x 4.24 um.
- 6 VDD and 3 VSS narrower pieces (0.12 to 0.48 um) over the macro band,
  from y 67.2 to 96.7 um.

That makes 42 VDD and 38 VSS shapes, the same as in the routed DEF. The top's
grid must connect to every strap along its length. M8 and M9 are obstructed
over the block, so the grid does it with Pad straps that run east to west
across the block and drop V9 cuts onto the M9 straps. The trial top's grid
(Pad straps 2.0 um wide at a 10 um pitch) put cuts on all 42 VDD and 38 VSS
straps.

Sign-off analyzed static IR drop with an ideal supply on every pin shape,
that is on the whole length of every M9 strap, and 162.9 mW from the
workload test at TT.

.. table:: Static IR drop (run r04 sign-off, 0.7 V)

   ====  ================  ================  ================================================
   Rail  Block's drop      Left to the top   Worst point
   ====  ================  ================  ================================================
   VDD   1.60% (11.2 mV)   1.40% (9.8 mV)    ``clkbuf_macro10105`` at (33.48, 94.77)
   VSS   1.31% (9.15 mV)   1.69% (11.8 mV)   a tag macro of load port 2 at (167.86, 82.56)
   ====  ================  ================  ================================================

The limit is 3% per rail (``signoff/sfc.limits.toml``), and the drops of the
levels add. The core's grid therefore gets what the block leaves, measured
from the supply to the block's straps. Feeding the straps only at their north
and south ends is not enough. By our estimate the straps alone would then drop
about 30 mV per rail (about 0.4 ohm per square over 95.6 um, 36 straps in
parallel, 233 mA spread evenly, I R / 8), more than the whole 3% (21 mV).

The drop is an estimate, because the register files' power is only what
their typical view and the 1.2 mW per macro of the limits give.


Clocks
------

==============  ========================================  ====================================
Pin             Functional mode                           Shift mode
==============  ========================================  ====================================
``clk_core``    1,066.7 MHz (937.5 ps)                    100 MHz
``clk_apb``     100 MHz, asynchronous to ``clk_core``     100 MHz, in phase with ``clk_core``
==============  ========================================  ====================================

Each clock pin drives a tree of its own inside the block. The port budgets
of *Anchor-SFC interface* count from the mean clock arrival at the block's
registers, measured from the clock pin. The core's tree must therefore reach
``clk_core`` at the block's pin earlier than at the core's own registers on
the port paths, by that mean arrival. A difference that is left over adds to
or takes from the core's share of each budget, and at FF it also moves the
hold margin.

.. table:: Clock arrival at the block's registers from its clock pin, in ps (run r04, model columns from the models of the CI build of 825238c)

   ============  ======  ============  ================  ==============  ==============
   Clock         Corner  Mean arrival  Sign-off figure   Model min tree  Model max tree
   ============  ======  ============  ================  ==============  ==============
   ``clk_core``  SS      225.2         224.4             200.7           236.8
   ``clk_core``  TT      167.3         167.0             151.8           176.4
   ``clk_core``  FF      135.4         135.3             123.1           143.9
   ``clk_apb``   SS      234.6         232.9             226.6           240.0
   ``clk_apb``   TT      170.2         169.1             166.2           175.3
   ``clk_apb``   FF      132.7         132.0             130.2           136.9
   ============  ======  ============  ================  ==============  ==============

- The mean arrival was measured in flat timing of the routed netlist with
  its parasitics and the functional constraints (``mean_clock_arrival``),
  over the rising-edge registers. It is midway between early and late
  arrival, and leaves out macros and clock gates.
- The sign-off figures (``clock_arrival_*``) come from sign-off's own
  extraction and differ from these by up to 1.7 ps.
- The model columns are the ``min_clock_tree_path`` and
  ``max_clock_tree_path`` rise values of the Liberty models at a 20 ps clock
  transition. They span the earliest to the latest register arrival and are
  written without derate. At a 0 ps transition they give the flat range
  without derate (194.8 to 230.9 ps on ``clk_core`` at SS).
- Sign-off gives 23.5 ps of register clock skew (``clock_skew_ns``). The
  registers on port paths are within 13.0 ps of the mean on ``clk_core`` at
  SS (11.2 ps at TT, 10.3 ps at FF) and within 0.5 ps on ``clk_apb``
  (``port_skew_ns``).


Port timing
-----------

The tables below give the worst setup and hold requirement at the block's
pin and the range of clock to output, for each port group and corner. Setup
and hold count from the clock edge at the block's clock pin, and a negative
setup means the data may arrive after that edge. Clock to output runs from
the clock pin to the output pin.

The tables are printed by ``make model-ports`` (``scripts/model_ports.py``)
from the hand-off models ``views/sfc_SS.lib``, ``sfc_TT.lib`` and
``sfc_FF.lib``. It interpolates them linearly at a clock pin transition of
20 ps, a data pin transition of 20 ps and 5 fF of load on each output's net.
As a timer does, it adds the output pin's own capacitance to those 5 fF
(5.0 fF on ``sfc_ready`` at SS), and the model's early timing groups give
the low end of each clock to output range. OpenSTA timed a wrapper around
each model at the same conditions and agreed to within 2.8 ps at SS and
1.7 ps at FF, and to within 0.5 ps on every clock to output range.

.. table:: Inputs, worst requirement at the pin in ps (models of the CI build of 825238c)

   ================================  =====  ========  ========  ========  =======  =======  =======
   Ports                             Clock  Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
   ================================  =====  ========  ========  ========  =======  =======  =======
   Loads (``ld*``)                   core   25.7      -6.9      -19.9     139.3    112.2    97.3
   Stores (``st*``)                  core   23.9      -4.6      -17.3     137.4    110.7    96.1
   Commit, done, retire, squash      core   12.1      -14.6     -26.1     147.9    114.7    96.6
   APB inputs                        apb    -82.8     -70.2     -61.0     176.2    132.1    106.2
   ``scan_en``                       core   156.1     99.7      72.9      139.9    107.4    92.3
   ``scan_en``                       apb    -29.3     -25.3     -24.7     191.3    136.0    107.4
   ``scan_in[30:0]``                 core   11.4      -12.8     -24.5     134.1    109.2    94.8
   ``scan_in[31]``                   apb    -76.3     -65.6     -54.8     158.9    120.9    96.5
   ``rst_core_n``                    core   -134.3    -106.9    -89.3     none     none     none
   ``rst_apb_n``                     apb    -149.3    -112.2    -88.5     none     none     none
   ================================  =====  ========  ========  ========  =======  =======  =======

.. table:: Outputs, clock to output in ps at 5 fF (models of the CI build of 825238c)

   ========================  =====  ==============  ==============  ==============
   Ports                     Clock  SS              TT              FF
   ========================  =====  ==============  ==============  ==============
   Responses (``rsp*``)      core   334.8 to 471.2  241.8 to 335.0  188.7 to 256.2
   Flags (``rex*``)          core   347.4 to 415.3  252.9 to 291.7  198.6 to 222.4
   ``sfc_ready``             core   404.8 to 437.4  286.9 to 306.7  219.3 to 232.4
   APB outputs               apb    332.4 to 392.8  238.4 to 274.0  182.9 to 205.3
   ``scan_out[30:0]``        core   333.1 to 408.0  243.1 to 289.6  191.5 to 222.7
   ``scan_out[31]``          apb    353.9 to 373.1  252.5 to 263.2  193.3 to 199.7
   ========================  =====  ==============  ==============  ==============

- The setup and hold values already include the block's derates. The clock
  to output arcs are written without derate and take the top's derates (see
  `Timing at the top`_).
- The 31 APB inputs that no register reads (``apb_paddr[1:0]``,
  ``apb_pwdata[31:3]``) have no arcs.

The comparison run of the views (``make check-views``) times a top with the
block as abstract and model against flat timing of the routed block at SS,
TT and FF. It fails when a port's slack or clock to output in the model is
more than 5 ps or 1% away from the flat figure. In run r04 it compared SS
and FF only, and all 1,076 compared ports a corner were within 3.1 ps. The
worst was the hold slack of ``rsp0_valid`` at SS, 338.1 ps flat against
335.1 ps in the model.

TT was added to the check after release 1.4. We ran it at all three
corners on the release 1.4 layouts of the five products, and it passed on
each. On ``clk_core`` the worst port was the hold slack of ``rsp0_valid``
at every corner, and on ``clk_apb`` no port differed by more than 1.0 ps.

.. table:: Largest slack difference between model and flat timing on the release 1.4 layouts, in ps

   =================  ====  ====  ====
   Product            SS    TT    FF
   =================  ====  ====  ====
   ``sfc``            3.1   2.1   1.9
   ``sfc_dense``      2.9   2.2   1.8
   ``sfc_1133``       2.9   2.2   1.8
   ``sfc_eco1``       3.1   2.1   1.9
   ``sfc_spare``      2.9   2.3   1.9
   =================  ====  ====  ====


Timing at the top
-----------------

The arcs of ``apb_*``, ``rst_apb_n``, ``scan_in[31]`` and ``scan_out[31]``
belong to ``clk_apb``. Those of every other data port and ``rst_core_n``
belong to ``clk_core``, and ``scan_en`` has arcs on both. No arc runs from
an input to an output or from one clock to the other. Every crossing
between the two clocks lies inside the block and was bounded and signed off
flat, so the top needs no exception on the block's pins for the crossing.

- **The top's own crossings.** Bound them as the block does, with
  ``set_max_delay -ignore_clock_latency 937.5`` and ``set_false_path -hold``
  in both directions. Clock groups or full false paths would remove the
  bound.
- **Resets.** Bound the path to each reset pin with ``set_max_delay 937.5``
  and ``set_false_path -hold``, without ``-ignore_clock_latency``. The
  model's reset check is a setup arc on the reset's own clock, measured from
  the block's clock pin, and it already subtracts the clock arrival at the
  synchronizer's first stage (200.4 ps for ``rst_core_n`` and 216.7 ps for
  ``rst_apb_n`` at SS, 124.5 and 123.1 ps at FF). Inside the block the bound
  without clock latency is met with 878.0 ps (``rst_core_n``) and 870.2 ps
  (``rst_apb_n``) of slack at SS.
- **Derates.** Give the block's instance the same 0.95 early and 1.05 late
  cell derates as the top's cells. The block's own register file derates
  apply inside it only and stay out of the top's constraints. In the
  comparison run the late arrival of ``apb_prdata[3]`` at SS fell from
  381.3 to 363.2 ps when the top's derate was 1.0.
- **Drivers and loads.** The budgets assume that every input is driven by
  ``BUFx4_ASAP7_75t_R`` and that every output drives 5 fF. A weaker driver
  or a larger load comes out of the core's share.
- **scan_en.** Hold it at 0 in the functional mode
  (``set_case_analysis 0``). Time the scan ports in the shift mode, as
  ``sfc.shift.sdc`` does.

The committed SDCs in ``constraints/`` source ``/opt/signoff/sdc.tcl``, a
sign-off helper, for ``at_mean_arrival``. It returns
``-clock CLOCK -reference_pin PIN``, where PIN is the clock pin of the
block register whose arrival is nearest the mean at every corner (macros and
clock gates left out). The input and output delays thus count from the mean
clock arrival at the block's registers. Before the clock tree is built it
returns ``-clock CLOCK`` alone.

The hand-off SDCs stand alone and need no helper. ``make handoff-sdc`` writes
a copy of each mode's SDC in which every reference pin is the helper's answer
on the routed layout, with SS, TT and FF loaded, written by name, and nothing
is sourced. In release 1.0, ``clk_core`` counts from
``u_tag_array.g_way[0].g_set[37].seq[1]$_DFF_P_/CLK``. ``make
check-handoff-sdc`` reads each copy with ``source`` refused and times it
against the committed SDC read with the helper, on the same layout. The
constraints, port delays and reference pins must be alike, and every port's
setup slack at SS and hold slack at FF must agree within 0.1 ps. Use these
copies to re-time the block flat. A top timed with the models does not need
them.

Sign-off takes its own reference pins. It reads the committed SDCs in one
session for each mode and corner, on an extraction of its own, so it may
take another register at each corner. The hand-off pins come from the
flow's extraction, the one in the hand-off SPEF, with all three corners
loaded. We compared the two on the release 1.4 layouts, in sign-off's
timing of the functional mode (the ``sink`` and ``reference`` rows of
``timing/func/CORNER/sta.tsv``). For ``sfc_1133``, ``sfc_eco1`` and
``sfc_spare`` that timing came from their last sign-off runs, and for
``sfc`` and ``sfc_dense`` from a run of sign-off's clock check alone
(``--only clocks``) on the same layouts. The shift mode takes the same
pins.

- At every corner the hand-off pin's clock arrival is within 0.43 ps of
  sign-off's pin on every product, so the pins need no change.
- The pins differ mostly because of the extraction. Sign-off's has about
  9% less net capacitance and 2% more resistance than the flow's (1.0,
  clock nets alike). With sign-off's extraction read in the flow's timer,
  the mean arrivals agree with sign-off's within 0.06 ps, and the helper
  takes a register within 0.19 ps of sign-off's pin on every product.
- One pin for three corners costs little. In sign-off's timing the best
  single register is within 0.17 ps of the mean at SS, TT and FF on every
  product.

A flat timing of the hand-off set reads other arrivals, because the whole
tree arrives later on the flow's extraction than on sign-off's, by up to
1.66 ps (``clk_apb`` at SS). Every register moves with it, so no choice of
pin makes up for it. We keep the pins nearest the mean on the extraction
that is handed off.

.. table:: Clock arrival at the hand-off reference pin against sign-off's pin, largest at SS, TT and FF, in ps

   =================  ============  ===================  ======================
   Product            Clock         Both in sign-off's   Hand-off pin in the
                                    timing               flow's timing
   =================  ============  ===================  ======================
   ``sfc``            ``clk_core``  +0.30                +0.81
   ``sfc``            ``clk_apb``   +0.04                +1.63
   ``sfc_dense``      ``clk_core``  +0.18                +1.46
   ``sfc_dense``      ``clk_apb``   -0.03                +1.29
   ``sfc_1133``       ``clk_core``  -0.21                +1.07
   ``sfc_1133``       ``clk_apb``   -0.03                +1.22
   ``sfc_eco1``       ``clk_core``  +0.29                +0.80
   ``sfc_eco1``       ``clk_apb``   +0.05                +1.66
   ``sfc_spare``      ``clk_core``  -0.43                +0.75
   ``sfc_spare``      ``clk_apb``   +0.15                +0.99
   =================  ============  ===================  ======================


Resets and sfc_ready
--------------------

Both resets are asynchronous, active low and synchronized inside the block by
two flops. Each must stay low for at least three cycles of its own clock,
with that clock running. At power-on, hold both low together for at least
three ``clk_apb`` cycles with both clocks running, then release them in
either order.

- ``sfc_ready`` goes low three ``clk_core`` cycles after ``rst_core_n`` is
  sampled low and high three cycles after it is sampled high. The core
  presents requests only while it is high. Requests presented while it is
  low are ignored.
- The core reset clears the table, the pointers, the filter and every
  register and counter. It must come with a flush of every load and store in
  flight in the core, and the store numbers restart at 0.
- ``rst_apb_n`` alone resets the APB bridge. The core domain runs on and
  its registers keep their values.
- A core reset alone leaves the APB side running. Which transfers it fails
  and which it lets end normally is in *Anchor-SFC interface*, section
  "Registers and resets", row "APB transfer overlapping a core reset".

The cycle-exact behaviour is in *Anchor-SFC interface*, section "Resets and
sfc_ready".


What the core must keep at the ports
------------------------------------

*Anchor-SFC interface*, section "Interface rules", gives the rules in full.
In short:

- fewer than 512 stores in flight, numbered in program order,
- no load that crosses a doubleword, and each store presented at most once
  and never after its done,
- every store older than a retiring load committed in the load's retire
  cycle or earlier, and no younger store before that cycle,
- every retiring load presented once on ``ret`` with the source number of
  the response it used,
- a store's L1 write done only in a cycle after its commit, once the L1
  cache returns its data to loads presented in that cycle, and once the
  flags of all older loads have come back clear,
- a squash at L + 1 for every flagged load, never covering a done store,
  with new-path requests from the next cycle.

The block never stalls. Loads are answered in exactly five cycles and retire
checks in three. Breaks of the commit, done and squash order set sticky bits
in STATUS. Breaks of the done rule's L1 and flag conditions are not detected,
and a load can then return stale L1 bytes without a flag.


Scan
----

The chains are stitched in the layout, so the RTL has none and ties
``scan_out`` to 0. Test with the routed netlist. ``scan_en`` is active high.
It selects the scan input of every flop and is the test enable of every clock
gate. The register files are not on the chains and have no built-in
self-test.

.. table:: Chains (run r04 routed netlist)

   ====================================  =====  ============  ==================================
   Chains                                Flops  Clock         ``scan_out`` against ``scan_in``
   ====================================  =====  ============  ==================================
   3, 6, 10, 13, 17, 20, 24, 27, 30      332    ``clk_core``  not inverted
   The other 22 of 0 to 30               331    ``clk_core``  inverted
   31                                    72     ``clk_apb``   not inverted
   ====================================  =====  ============  ==================================

- Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The stitcher shares
  the chains between the clock domains by flop count and cuts each domain's
  flops into strips of equal count by height. Chains 0 to 30 are numbered
  south to north, and chain 31 holds the APB domain.
- Each chain runs east along the lower half of its strip and back west along
  the upper half, so both of its pins are on the west edge. A synchronizer's
  first stage is never the last flop of a chain.
- ASAP7's scan flop (SDFH) has only a QN output, so every flop inverts.
  Between any two flops the chain has an even number of inverters (none on
  most). A bit shifted in therefore reaches ``scan_out`` inverted once per
  flop, and the flop at position k from ``scan_in`` holds it inverted
  k - 1 times. An ATPG tool that traces the chains in the netlist sees the
  same parity.
- In shift mode ``scan_en`` is 1 and the tester drives both clocks at
  100 MHz in one phase. The shift constraints time the two clocks together
  and give every scan port 4 ns outside the block.
- The scan shift simulation (``make scan-sim``, without cell delays) on the
  routed netlist passed 1,716 shifts at 10 ns with 32 of 32 chains intact.

The chain data come from the stitcher's log and from
``scripts/scan_chains.py`` on the routed netlist, which finds all 10,342 scan
flops on the 32 chains.


Dense derivative sfc_dense
--------------------------

The derivative ``sfc_dense`` is the same netlist laid out in a die 12%
smaller, for a core that pays for die area. It is the same cell ``sfc`` with
the same ports on the same edges, and it has the same clocks, modes,
constraints and budgets. Its abstract and models therefore replace those of
release 1.0 in a top without a change to the top's netlist. The pins move
with the smaller outline, so the top's floorplan and its routing to the
block must follow. The rules and methods of the sections above hold for the
derivative. Their figures are those of release 1.0, and this section gives
the derivative's own.

The figures below come from the routed derivative that the CI run at commit
d685111 built from a clean clone (run r08 layout, rebuilt in CI) and from the
views built from it, unless another source is named. Its sign-off figures
come from the derivative's sign-off run of record, r09, which rebuilt that
layout byte for byte.

``make handoff PRODUCT=sfc_dense`` writes the hand-off set to
``build/handoff/sfc_dense/``: ``sfc_dense.gds``, ``sfc_dense.v``,
``sfc_dense.pg.v``, ``sfc_dense.spef``, ``sfc_dense.func.sdc``,
``sfc_dense.shift.sdc``, ``sfc_dense.lef``, ``sfc_dense_SS.lib``,
``sfc_dense_TT.lib``, ``sfc_dense_FF.lib`` and ``manifest.txt``. Each holds
what its counterpart in `Hand-off views`_ holds. The stand-alone SDCs of the
derivative name reference registers of its own layout: in the CI run of
commit ad09ac5, ``u_tag_array.g_way[1].g_set[42].mask[5]$_DFF_P_/CLK`` for
``clk_core`` and ``u_apb_bridge.write_data_pin[2]$_DFF_P_/CLK`` for
``clk_apb``, each within 0.08 ps of the mean arrival at every corner, and
``make check-handoff-sdc PRODUCT=sfc_dense`` matched every port's slack with
the committed constraints'.

Outline and pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 183.60 x 91.80 um (16,854 um², against 19,106 um² for 1.0) with
its origin at the lower left corner. The core is 179.28 x 89.64 um, inset by
2.16 um from the east and west edges and by 1.08 um from the north and south
edges, as in 1.0. The die is that of the abstract and the routed DEF, and the
core is the extent of the DEF's rows.

The pins have the shapes, layers and spacing of 1.0's (24 x 84 nm, M5 on the
north and south edges, M4 on the east and west edges, mostly 96 nm apart and
48 nm where a scan pin sits between two APB pins). Every pin is on the same
edge as in 1.0, and the ports follow each other along each edge in the same
order, except that ``scan_en`` now lies just south of ``clk_core``. The
bits of a port are in another order, as the pin placer chose them for each
layout, so the top's wiring to the block must be routed again for the
derivative.

.. table:: Pins by edge (``sfc_dense.lef``, run r08 layout, rebuilt in CI)

   =====  =====  ====  ================  ===========================================================
   Edge   Layer  Pins  Span (um)         Ports
   =====  =====  ====  ================  ===========================================================
   South  M5     430   x 8.1 to 155.3    ``sfc_ready`` at 8.1, then west to east ``ld0``, ``st0``,
                                         ``ld1``, ``st1``, ``ld2``
   North  M5     255   x 19.1 to 154.6   ``rsp0`` (x 19.1 to 58.8), ``rsp1`` (65.0 to 96.8),
                                         ``rsp2`` (124.8 to 154.6)
   East   M4     274   y 6.2 to 72.3     ``ret1`` and ``ret2`` (y 6.2 to 28.1), ``ret0`` (30.4 to
                                         56.3), ``cmt_done`` (58.4 to 59.4), then ``cmt`` (59.5 to
                                         72.3) with ``rex0`` to ``rex2`` and ``sq`` among its pins
                                         (64.1 to 65.6)
   West   M4     150   y 1.5 to 61.1     ``scan_in`` and ``scan_out`` in pairs about every 1.9 um
                                         (y 1.5 to 61.1), ``rst_core_n`` at 19.3, ``clk_apb`` at
                                         23.2, ``scan_en`` at 24.7, ``clk_core`` at 24.8,
                                         ``rst_apb_n`` at 25.1, APB (25.3 to 55.5)
   =====  =====  ====  ================  ===========================================================

On the south edge the ports lie at x 18.1 to 43.9 (``ld0``), 44.0 to 82.8
(``st0``), 82.9 to 88.5 (``ld1``), 100.8 to 139.5 (``st1``) and 139.6 to
155.3 (``ld2``). The stretch east of x 155.3, toward the filter macros, has
no pins.

We read the table from the abstract with a scratch reader built on the LEF
reader of ``scripts/check_lef.py`` (not kept in the repository). Positions
are pin centres. In the same CI run, ``make check-lef PRODUCT=sfc_dense``
found all 1,109 signal pins at their places in the routed DEF.

Blockages and power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs M1 to M9 and the threshold-voltage layers over the
whole die and leaves V9 and Pad free, as 1.0's does. Each of those 13 layers
is covered over 100% of the die in ``sfc_dense.lef``. `Routing blockages and
keep-outs`_ applies unchanged.

``make trial-top PRODUCT=sfc_dense`` routed a top around the derivative's
abstract in the CI run of commit d685111: 1,109 of 1,109 block pins and
1,109 of 1,109 top pins reached, no unrouted net, no wire over the block,
0 router markers, and the top's Pad straps cut onto all 46 VDD and 46 VSS
M9 straps.

The supply pins are the M9 straps of the derivative's 4.98 um mesh
(``sfc_dense.lef``):

- 36 VDD and 36 VSS straps, 0.96 um wide at a 4.98 um pitch, running north
  to south from about y 1.0 to 90.7 um. The first VDD strap is at x 2.91 um
  and the first VSS strap at x 4.47 um.
- 10 VDD and 10 VSS narrow pieces, 0.12 um wide. Nine of each lie over the
  channels between the register files of the band, from y 61.3 to 90.7 um,
  and one of each over the channel between the two southern filter register
  files, from y 1.0 to 30.6 um.

That makes 46 VDD and 46 VSS shapes, the same as in the routed DEF, shape for
shape. The top's Pad straps reach them through V9 as they reach 1.0's.

.. table:: Static IR drop of the derivative (run r09 sign-off, 0.7 V)

   ====  ================  ================  =========================================================
   Rail  Block's drop      Left to the top   Worst point
   ====  ================  ================  =========================================================
   VDD   1.20% (8.39 mV)   1.80% (12.6 mV)   tag macro ``g_load[0].u_load_pipe.g_tag[1]`` at (37.78, 76.61)
   VSS   1.26% (8.79 mV)   1.74% (12.2 mV)   filter macro ``u_commit_filter.g_copy[1]`` at (177.22, 15.02)
   ====  ================  ================  =========================================================

Sign-off took 163.0 mW from the workload test at TT, as for 1.0, with an
ideal supply on every one of the 46 VDD and 46 VSS pin shapes. The drop is
lower than 1.0's (1.60% and 1.31%) although the current per unit of rail
length is higher, because the mesh is 8% finer and the narrow straps reach
every channel. It is an estimate for the same reason as 1.0's.

Clock arrival of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Clock arrival at the block's registers from its clock pin, in ps (run r08 layout, rebuilt in CI, model columns from the models of the CI build of 825238c)

   ============  ======  ============  ===========================  ==============  ==============
   Clock         Corner  Mean arrival  Sign-off figure              Model min tree  Model max tree
   ============  ======  ============  ===========================  ==============  ==============
   ``clk_core``  SS      229.3         227.9                        205.7           243.8
   ``clk_core``  TT      171.8         171.1                        155.4           185.1
   ``clk_core``  FF      139.9         139.6                        125.5           151.8
   ``clk_apb``   SS      233.8         232.5                        231.1           243.1
   ``clk_apb``   TT      169.5         168.7                        169.3           177.3
   ``clk_apb``   FF      132.0         131.4                        132.8           138.2
   ============  ======  ============  ===========================  ==============  ==============

- The mean arrival was measured as for 1.0, in flat timing of the routed
  netlist with its parasitics and the functional constraints, one corner per
  session (``mean_clock_arrival``). The same session on the 1.0 layout of the
  same CI run gives 225.2 ps on ``clk_core`` and 234.6 ps on ``clk_apb`` at
  SS, as in 1.0's table.
- On ``clk_core`` the mean is 4.1 to 4.5 ps later than in 1.0, and on
  ``clk_apb`` 0.7 to 0.8 ps earlier. A top that takes the derivative in
  place of 1.0 must bring ``clk_core`` to the block's pin that much earlier
  to keep the same share of each budget.
- The model columns are the ``min_clock_tree_path`` and
  ``max_clock_tree_path`` rise values of ``sfc_dense_SS.lib``, ``_TT.lib``
  and ``_FF.lib`` at a 20 ps clock transition.

- The sign-off figures (``clock_arrival_*``, run r09) come from sign-off's
  own extraction and differ from the flat means by up to 1.4 ps.
- Sign-off gives 19.3 ps of register clock skew (``clock_skew_ns``), against
  23.5 ps in 1.0. The registers on port paths are within 9.5 ps of the mean
  on ``clk_core`` at SS (8.8 ps at TT, 8.3 ps at FF) and within 1.2 ps on
  ``clk_apb`` (``port_skew_ns``, run r09).

Port timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables are printed by ``make model-ports PRODUCT=sfc_dense`` from
``sfc_dense_SS.lib``, ``_TT.lib`` and ``_FF.lib`` at the conditions of
`Port timing`_. OpenSTA (``sta``) timed a wrapper around each model at the
same conditions and agreed to within 2.9 ps at SS and 1.7 ps at FF.

.. table:: Inputs of the derivative, worst requirement at the pin in ps (models of the CI build of 825238c)

   ================================  =====  ========  ========  ========  =======  =======  =======
   Ports                             Clock  Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
   ================================  =====  ========  ========  ========  =======  =======  =======
   Loads (``ld*``)                   core   18.4      -9.9      -22.4     142.1    116.9    102.2
   Stores (``st*``)                  core   33.2      -0.4      -15.9     146.6    116.7    99.8
   Commit, done, retire, squash      core   19.0      -12.3     -24.8     131.1    109.7    98.9
   APB inputs                        apb    -95.4     -77.8     -64.2     177.4    132.8    106.5
   ``scan_en``                       core   144.7     91.8      65.7      160.9    118.4    97.7
   ``scan_en``                       apb    -71.3     -52.6     -41.1     206.9    148.2    117.3
   ``scan_in[30:0]``                 core   -12.2     -28.2     -35.6     135.2    111.3    100.4
   ``scan_in[31]``                   apb    -76.5     -65.8     -55.1     159.5    121.4    96.9
   ``rst_core_n``                    core   -144.2    -115.1    -96.9     none     none     none
   ``rst_apb_n``                     apb    -153.3    -114.8    -90.2     none     none     none
   ================================  =====  ========  ========  ========  =======  =======  =======

.. table:: Outputs of the derivative, clock to output in ps at 5 fF (models of the CI build of 825238c)

   ========================  =====  ==============  ==============  ==============
   Ports                     Clock  SS              TT              FF
   ========================  =====  ==============  ==============  ==============
   Responses (``rsp*``)      core   331.9 to 511.6  241.9 to 374.0  190.7 to 293.8
   Flags (``rex*``)          core   354.2 to 440.9  259.4 to 313.5  205.3 to 242.1
   ``sfc_ready``             core   491.6 to 536.4  353.4 to 385.3  274.4 to 298.7
   APB outputs               apb    337.0 to 384.8  241.5 to 269.5  185.1 to 202.5
   ``scan_out[30:0]``        core   336.6 to 414.2  245.7 to 296.5  193.5 to 229.7
   ``scan_out[31]``          apb    357.3 to 376.3  254.6 to 265.3  194.6 to 200.8
   ========================  =====  ==============  ==============  ==============

Against 1.0's tables, ``sfc_ready`` comes 55.1 to 99.0 ps later and the
slowest response 37.6 to 40.4 ps later at every corner, and ``scan_en``
needs 16.4 to 42.0 ps less setup on ``clk_apb``. Every other figure moves
by at most 25.6 ps (the slowest flag at SS), and 59 of the 90 by less than
8 ps.

The comparison run of the views in the same CI run (``make check-views
PRODUCT=sfc_dense``) compared 1,076 ports a corner at SS and FF, all within
2.9 ps. The worst was the hold slack of ``rsp0_valid`` at SS, 331.9 ps flat
against 329.0 ps in the model.

Scan of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative's chains have the lengths, clocks and inversion of the table
in `Scan`_. ``scripts/scan_chains.py`` on its routed netlist finds all 10,342
scan flops on the 32 chains. The chains were stitched in the derivative's
own layout, so test patterns must come from its own routed netlist.


Speed grade sfc_1133
--------------------

The speed grade ``sfc_1133`` is release 1.0's netlist, outline and pins,
laid out again and closed with ``clk_core`` at 882.35 ps (1,133.3 MHz). It
is the same cell ``sfc`` with the same ports, and its abstract keeps 1.0's
die and every pin's layer, shape and place: ``make check-pins
PRODUCT=sfc_1133`` compares the grade's abstract with ``views/sfc.lef`` and
found all 1,111 pins (1,189 shapes, supply straps included) equal in run
r11. The grade therefore drops into the core's floorplan in place of 1.0,
with the same routing to its pins, the same blockages (`Routing blockages
and keep-outs`_) and the same supply straps (42 VDD and 38 VSS shapes on
M9). What differs for the integrator is the timing only, and the power.
The rules and methods of the sections above hold; this section gives the
grade's own figures. They come from run r11 (the grade's layout and views,
rebuilt byte for byte by the later runs) unless another run is named.

``make handoff PRODUCT=sfc_1133`` writes ``sfc_1133.gds``, ``sfc_1133.v``,
``sfc_1133.pg.v``, ``sfc_1133.spef``, ``sfc_1133.func.sdc``,
``sfc_1133.shift.sdc``, ``sfc_1133.lef``, ``sfc_1133_SS.lib``,
``sfc_1133_TT.lib``, ``sfc_1133_FF.lib`` and ``manifest.txt`` to
``build/handoff/sfc_1133/``. The stand-alone SDCs count ``clk_core`` from
``g_load[1].u_load_pipe.rsp_data[36]$_SDFF_PP0_/CLK`` and ``clk_apb`` from
``u_apb_bridge.apb_pslverr$_SDFF_PP0_/CLK``, each within 0.08 ps of the
mean arrival at every corner, and ``make check-handoff-sdc
PRODUCT=sfc_1133`` matched every port's slack with the committed
constraints' (largest difference 0.000 ps).

Clock and constraints of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``clk_core`` is 882.35 ps in the functional mode, with the same 28 ps of
  setup and 8 ps of hold uncertainty and 5% OCV. ``clk_apb`` stays at
  10 ns, and the shift mode at 100 MHz on both clocks.
- The port budgets are 16/17 of 1.0's: load requests 395.3 ps in, store
  requests 442.4 ps in, responses 442.4 ps out, commit, done, retire and
  squash 484.8 ps in, re-execute flags 395.3 ps out, APB 4 ns. The ports
  held to half the period (``sfc_ready``, ``scan_en`` and the core chains'
  scan ports) take 441.2 ps.
- Bound the top's crossings and the paths to the reset pins at one grade
  period, 882.35 ps, as the grade's own constraint files
  (``constraints/sfc_1133.func.sdc`` and ``.shift.sdc``) do inside the
  block; `Timing at the top`_ holds with 882.35 in place of 937.5.

Clock arrival of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Clock arrival at the grade's registers from its clock pin, in ps (run r11, model columns from the models of the CI build of 825238c)

   ============  ======  ===============  ==============  ==============
   Clock         Corner  Sign-off figure  Model min tree  Model max tree
   ============  ======  ===============  ==============  ==============
   ``clk_core``  SS      222.8            206.0           255.9
   ``clk_core``  TT      166.7            159.7           196.9
   ``clk_core``  FF      135.6            132.8           163.7
   ``clk_apb``   SS      234.1            244.8           257.9
   ``clk_apb``   TT      169.9            179.4           188.1
   ``clk_apb``   FF      132.4            140.5           146.7
   ============  ======  ===============  ==============  ==============

- The sign-off figures are the mean arrival at the registers
  (``clock_arrival_*``, r11 sign-off). The model columns are the rise
  values of the clock tree paths in ``sfc_1133_SS.lib``, ``_TT.lib`` and
  ``_FF.lib`` at a 20 ps clock transition (``make model-ports
  PRODUCT=sfc_1133``).
- No useful skew was given in the grade, so its tree is an ordinary one:
  register clock skew 25.5 ps (``clock_skew_ns``), and the registers on
  port paths within 15.8 ps of the mean on ``clk_core`` at SS (15.0 ps at
  TT, 14.5 ps at FF) and within 0.9 ps on ``clk_apb`` (``port_skew/*``,
  r11 sign-off).

Port timing of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The tables are printed by ``make model-ports PRODUCT=sfc_1133`` from
``sfc_1133_SS.lib``, ``_TT.lib`` and ``_FF.lib`` at the conditions of
`Port timing`_. The comparison run of the views (``make check-views
PRODUCT=sfc_1133``, run r11) timed a wrapper around each model against flat
timing of the routed block: all 1,076 compared ports a corner within 2.9 ps
at SS and 1.8 ps at FF.

.. table:: Inputs of the grade, worst requirement at the pin in ps (models of the CI build of 825238c)

   ================================  =====  ========  ========  ========  =======  =======  =======
   Ports                             Clock  Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
   ================================  =====  ========  ========  ========  =======  =======  =======
   Loads (``ld*``)                   core   3.7       -20.1     -34.6     161.2    129.9    111.7
   Stores (``st*``)                  core   5.6       -22.4     -33.8     149.5    125.9    112.2
   Commit, done, retire, squash      core   4.4       -18.9     -30.1     149.1    119.7    109.3
   APB inputs                        apb    -103.3    -82.6     -70.7     194.9    146.5    116.5
   ``scan_en``                       core   117.4     74.4      54.3      153.7    120.2    101.5
   ``scan_en``                       apb    -93.2     -70.8     -53.5     233.1    165.7    129.7
   ``scan_in[30:0]``                 core   -30.1     -43.5     -46.9     148.6    122.0    108.4
   ``scan_in[31]``                   apb    -114.6    -91.4     -74.1     196.8    146.7    115.6
   ``rst_core_n``                    core   -148.2    -119.8    -101.2    none     none     none
   ``rst_apb_n``                     apb    -167.7    -125.4    -98.6     none     none     none
   ================================  =====  ========  ========  ========  =======  =======  =======

.. table:: Outputs of the grade, clock to output in ps at 5 fF (models of the CI build of 825238c)

   ========================  =====  ==============  ==============  ==============
   Ports                     Clock  SS              TT              FF
   ========================  =====  ==============  ==============  ==============
   Responses (``rsp*``)      core   354.0 to 477.8  260.1 to 339.0  204.8 to 258.7
   Flags (``rex*``)          core   370.0 to 452.9  273.5 to 324.7  218.4 to 252.5
   ``sfc_ready``             core   342.3 to 367.6  255.3 to 271.1  204.8 to 215.7
   APB outputs               apb    350.4 to 392.0  251.2 to 275.1  192.7 to 207.1
   ``scan_out[30:0]``        core   330.1 to 420.7  246.7 to 300.9  198.5 to 236.2
   ``scan_out[31]``          apb    423.8 to 439.3  297.9 to 308.7  225.0 to 232.5
   ========================  =====  ==============  ==============  ==============

Against 1.0's tables, every input needs 4.0 to 63.9 ps less setup, the most
on ``scan_en`` on ``clk_apb`` (63.9 ps at SS) and on the core chains' scan
inputs (41.5 ps at SS). Every hold requirement rises, by 1.2 to 41.8 ps, the
most on ``scan_en`` on ``clk_apb`` (41.8 ps), ``scan_in[31]`` (37.9 ps) and
the loads (21.9 ps), all at SS. ``sfc_ready`` comes 14.5 to 69.8 ps earlier,
while the flags come 19.8 to 37.6 ps later and ``scan_out[31]`` 31.7 to
69.9 ps later. The responses, the APB outputs and the core chains' scan
outputs move by at most 19.2 ps (the fastest response at SS). A top that
keeps 1.0's hold margins at the block's inputs must recheck every input's
hold with the grade's models, ``scan_en`` and ``scan_in[31]`` first.

Static IR drop of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Static IR drop of the grade (run r11 sign-off, 0.7 V)

   ====  ================  ================  ==============================================================
   Rail  Block's drop      Left to the top   Worst point
   ====  ================  ================  ==============================================================
   VDD   1.70% (11.9 mV)   1.30% (9.1 mV)    ``clkbuf_macro12786`` at (33.32, 94.77)
   VSS   1.39% (9.72 mV)   1.61% (11.3 mV)   tag macro ``g_load[2].u_load_pipe.g_tag[1]`` at (167.86, 82.56)
   ====  ================  ================  ==============================================================

Sign-off took 173.5 mW from the workload test at the grade's period, with an
ideal supply on every one of the 42 VDD and 38 VSS pin shapes. The core's
grid has 0.10 percentage points less on VDD and 0.08 less on VSS than with
1.0 (1.60% and 1.31%). The drop is an estimate for the same reason as
1.0's.

The grade's chains are stitched in its own layout, with the lengths, clocks
and inversion of `Scan`_; test patterns must come from its own routed
netlist.


PARTIAL_OFF product sfc_eco1
----------------------------

``sfc_eco1`` is release 1.0 with one more control bit, CONTROL[3]
PARTIAL_OFF. It is synthesized from a copy of 1.0's RTL with the bit
patched in (``eco/sources.mk``) and laid out by 1.0's flow. It is the same
cell ``sfc`` with the same ports, on 1.0's outline and pins. Its floorplan
holds 1.0's 354 rows and places every pin where 1.0's committed abstract
has it, and ``make check-pins PRODUCT=sfc_eco1`` finds all 1,111 pins
(1,189 shapes, supply straps included) of its abstract equal to
``views/sfc.lef``. It therefore drops into the core's floorplan in place of
1.0, with the same routing to its pins, the same blockages (`Routing
blockages and keep-outs`_) and the same supply straps. The sections on 1.0
above hold for it, with the differences below. ``make handoff
PRODUCT=sfc_eco1`` writes the same set of files as 1.0's, named
``sfc_eco1.*``, to ``build/handoff/sfc_eco1/``.

The scan chains are stitched in the product's own layout, so test patterns
must come from its own routed netlist. The earlier ``sfc_eco1`` of releases
1.3 to 1.5, patched by script into 1.0's routed layout, is recorded in runs
r13 and r14, and its patch stage runs at commit c1ebd11.

Register map change
~~~~~~~~~~~~~~~~~~~

CONTROL (0x000) gains bit 3, PARTIAL_OFF, read-write, reset to 0 by the
core reset and kept through an APB reset. While it is 1, a load that would
be answered partial is answered replay (data 0, byte valids 0, S = C - 1)
and counted in REPLAYS. *Anchor-SFC interface*, section "Partial forwarding
off", gives the rule in full. In every product but ``sfc_eco1`` and
``sfc_mo1`` the bit reads 0 and ignores writes, so software can test for it
by writing the bit and reading it back.

How software uses the bit
~~~~~~~~~~~~~~~~~~~~~~~~~

- Set it with a read-modify-write of CONTROL that keeps bits 0 and 1 and
  writes 0 to bit 2 (CLEAR_COUNTERS), for example ``(CONTROL & 0x3) |
  0x8``. Loads presented after the cycle in which ``apb_pready`` ends the
  write follow the new value. Loads in flight may get either answer.
- The core needs no change, because a partial answer already had to be
  handled and a replay answer was already presented again. With the bit at
  1 a load that overlaps a store in part waits until that store's L1 write
  is done and then reads the L1 cache. Throughput falls only where such
  overlaps occur.
- Clear it the same way. A core reset clears it, so software that wants
  it set must set it again after every core reset.

What differs in the views
~~~~~~~~~~~~~~~~~~~~~~~~~

``apb_pwdata[3]`` is read, so the models time it like bits 0 to 2 (a setup
requirement of -93.4 ps and a hold requirement of 172.6 ps at the pin at
SS). The 30 APB inputs that no register reads (``apb_paddr[1:0]``,
``apb_pwdata[31:4]``) have no arcs. The abstract is 1.0's, pin for pin, but
the layout is one of its own, so its models differ from 1.0's elsewhere
too. A top that was timed with 1.0's views must be timed again with the
product's. ``make model-ports PRODUCT=sfc_eco1`` on the committed models
gives these changes:

.. table:: Changes of 10 ps or more at SS in sfc_eco1's port models against 1.0's, ps

   ==================================================  ===================  ===================
   Figure                                              ``sfc_eco1``         ``sfc``
   ==================================================  ===================  ===================
   ``scan_in[31]``, setup requirement                  -98.3                -76.3
   ``scan_in[31]``, hold requirement                   178.5                158.9
   ``scan_en`` on ``clk_apb``, setup requirement       -41.7                -29.3
   ``scan_en`` on ``clk_apb``, hold requirement        211.6                191.3
   ``scan_en`` on ``clk_core``, setup requirement      134.8                156.1
   ``scan_en`` on ``clk_core``, hold requirement       152.6                139.9
   ``scan_in[30:0]``, setup requirement                -0.2                 11.4
   Commit, done, retire, squash, hold requirement      131.0                147.9
   Flags (``rex*``), clock to output                   393.4 to 448.1       347.4 to 415.3
   ``sfc_ready``, clock to output                      467.9 to 521.1       404.8 to 437.4
   APB outputs, clock to output                        332.0 to 411.7       332.4 to 392.8
   ``scan_out[30:0]``, clock to output                 331.6 to 396.2       333.1 to 408.0
   ``scan_out[31]``, clock to output                   386.2 to 403.9       353.9 to 373.1
   ==================================================  ===================  ===================

At TT and FF the same figures move the same way by less. The largest change
is on ``sfc_ready``, which comes out 55.5 to 83.7 ps later than in 1.0 at
every corner.

Spare-cell base sfc_spare
-------------------------

``sfc_spare`` is release 1.0's netlist, constraints, outline and pins laid
out again with 612 spare cells, so that a fix made after its base layers
are on masks needs new signal metal only. It is the same cell ``sfc``:
``make check-pins PRODUCT=sfc_spare`` found all 1,111 pins (1,189 shapes)
of its abstract equal to ``views/sfc.lef``, and the abstract's outline,
supply straps and obstructions are 1.0's. It drops into the core's
floorplan in place of 1.0. The sections on 1.0 above hold for it, with the
differences below. ``make handoff PRODUCT=sfc_spare`` writes 1.0's set of
files, named ``sfc_spare.*``, and the spare map
``sfc_spare.spares.csv``.

What the base holds
~~~~~~~~~~~~~~~~~~~

36 clusters of 16 spares and a tie-low cell each: 32 on an 8 x 4 grid over
the logic below the macro band (pitch 21.24 x 16.89 um), two beside the
filter group (f0, f1) and two beside the APB bridge (a0, a1). Every cluster
holds the same kinds, all RVT.

.. table:: One cluster

   ==================================  ==================================================
   Kind (map column ``kind``)          Master
   ==================================  ==================================================
   ``flop0``, ``flop1``                SDFHx1 (scan flop, no reset pin)
   ``inv1``, ``inv2``                  INVx1, INVx2
   ``buf2``, ``buf12``                 BUFx2, BUFx12f
   ``hold``                            HB2xp67
   ``nand2``, ``nor2``, ``or2``        NAND2x1, NOR2x1, OR2x2
   ``and4``, ``and5``                  AND4x1, AND5x1
   ``ao21``, ``oa21``                  AO21x2, OA21x2
   ``oai22``, ``ao33``                 OAI22x1, AO33x2
   ``tie``                             TIELOx1, drives every spare input of its cluster
   ==================================  ==================================================

The flops of a0 and a1 are ``clk_apb`` sinks in the APB chain; every other
spare flop is a ``clk_core`` sink in a core chain. The layout's repair may
have sized a spare flop, as it may any flop (in this layout four of a0's
and a1's flops are SDFHx4 and one of g20's is SDFHx2); the map gives each
spare's master as placed. The spare map has one line per spare cell with
the columns ``instance``, ``master``, ``kind``, ``clock``, ``cluster``,
``x`` and ``y`` (the cell's centre in um).

A spare of every kind lies within 20.0 um (Manhattan) of every standard
cell outside the band's and the filter group's channels, and a ``clk_core``
spare flop within 19.2 um of every ``clk_core`` register. Cells in the
channels are up to 39.5 um from a spare. The ``clk_apb`` spares serve the
bridge's pin side and the register block; the one APB register in the
logic area, ``u_apb_bridge.write``, is 57.1 um from them (``make
check-spares``, run r15).

How a fix uses a spare
~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix changes signal wires on M2 to M7 and signal vias V1 to
V6. It must not change any cell's master, place or orientation, M1, the
supply nets and their wires and vias (the grid on M1, M2, M5, M8 and M9),
the pins or the outline.

- A spare gate is used by cutting the tie at each input that the fix
  needs and connecting the pin to its net, and by connecting the output.
  An open output has no cut yet, so its first connection is a new V1.
- A spare flop is already a sink of its cluster's clock on the nearest
  leaf and sits inside a scan chain, never at a chain's end. A fix cuts
  the tie at D and connects D and QN; QN keeps driving the next flop's SI.
  A register that must reset takes its reset through a spare gate at D,
  as the design's own registers do.
- The spares and tie nets are dont_touch in the database, so a tool must
  lift the flag for the edit. Only the nets whose pins changed are routed
  again, the tie nets that lost pins included.

Trial of a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~

The trial of a metal-only fix (``make fitness PRODUCT=sfc_spare``) made the
PARTIAL_OFF change of ``sfc_eco1`` with spares and signal metal only on a
scratch copy of release 1.5's base (run r16). It is not part of the build
now and has not been made on the present base. It runs at commit c1ebd11.

What differs in the views
~~~~~~~~~~~~~~~~~~~~~~~~~

The base is a layout of its own, so its models differ from 1.0's although
its pins do not. A top that was timed with 1.0's views must be timed again
with the base's. ``make model-ports`` on the committed models gives these
changes:

.. table:: Changes of 10 ps or more at SS in the base's port models against 1.0's, ps

   ==================================================  ===================  ===================
   Figure                                              ``sfc_spare``        ``sfc``
   ==================================================  ===================  ===================
   ``scan_in[31]``, hold requirement                   148.8                158.9
   ``scan_en`` on ``clk_apb``, setup requirement       -52.6                -29.3
   ``scan_en`` on ``clk_apb``, hold requirement        214.2                191.3
   ``scan_en`` on ``clk_core``, setup requirement      130.6                156.1
   ``scan_in[30:0]``, setup requirement                -29.4                11.4
   Stores (``st*``), hold requirement                  150.1                137.4
   Loads (``ld*``), setup requirement                  7.8                  25.7
   Commit, done, retire, squash, setup requirement     1.7                  12.1
   Flags (``rex*``), clock to output                   348.4 to 428.1       347.4 to 415.3
   APB outputs, clock to output                        316.4 to 377.7       332.4 to 392.8
   ``scan_out[31]``, clock to output                   384.7 to 402.4       353.9 to 373.1
   ==================================================  ===================  ===================

At TT and FF the same figures move the same way by less, except two. The
slowest flag comes out 12.8 to 13.3 ps later at every corner, and
``scan_en``'s setup requirement on ``clk_core`` at FF is 0.4 ps above
1.0's (73.3 ps against 72.9). The largest change is on the core chains'
scan inputs, which need 40.8 ps less setup at SS than in 1.0.

PARTIAL_OFF and FLAG_ALL product sfc_mo1
----------------------------------------

``sfc_mo1`` is release 1.0 with two more control bits, CONTROL[3]
PARTIAL_OFF as in ``sfc_eco1`` and CONTROL[4] FLAG_ALL. It is synthesized
from a copy of 1.0's RTL with both bits patched in (``eco/sources.mk``) and
laid out by 1.0's flow, as ``sfc_eco1`` is. It is the same cell ``sfc``
with the same ports, on 1.0's outline and pins. Its floorplan holds 1.0's
354 rows and places every pin where 1.0's committed abstract has it, and
``make check-pins PRODUCT=sfc_mo1`` finds all 1,111 pins (1,189 shapes,
supply straps included) of its abstract equal to ``views/sfc.lef``. It
therefore drops into the core's floorplan in place of 1.0, like
``sfc_eco1``. It has no spare cells. The sections on 1.0 above hold for it,
with the differences below. ``make handoff PRODUCT=sfc_mo1`` writes the
same set of files as 1.0's, named ``sfc_mo1.*``, to
``build/handoff/sfc_mo1/``.

The scan chains are stitched in the product's own layout, so test patterns
must come from its own routed netlist. The earlier ``sfc_mo1`` of release
1.5, wired onto the spare-cell base's spares in signal metal alone, is
recorded in runs r20 and r21 with its spares, nets and masks, and its
wiring stage runs at commit c1ebd11.

Register map change
~~~~~~~~~~~~~~~~~~~

CONTROL (0x000) has bit 3, PARTIAL_OFF, as ``sfc_eco1`` has it, and gains
bit 4, FLAG_ALL, read-write, reset to 0 by the core reset and kept through
an APB reset. While FLAG_ALL is 1, every retire check whose load had a
store in flight (L different from S) is answered with ``rexK_flag`` = 1,
in the same cycle r+3 as any flag, and counted in FLAGS. A load with
S = L is never flagged by it, so the oldest load retires and the core
makes progress. The bit is sampled in the check's cycle r+2. *Anchor-SFC
interface*, section "Flag all", gives the rule in full. In every other
product CONTROL[4] reads 0 and ignores writes, so software can test for
the bit by writing it and reading it back.

How software uses the bits
~~~~~~~~~~~~~~~~~~~~~~~~~~

PARTIAL_OFF is used as in ``sfc_eco1`` (see `How software uses the bit`_).

FLAG_ALL is a safety valve. If the filter's hash or pointer rules were
ever found to miss a hazard in a system, software sets it, and the core
then runs again from the L1 cache every load that forwarding could have
touched, at a cost in throughput. Set and clear it with a read-modify-write
of CONTROL that keeps bits 0, 1 and 3 and writes 0 to bit 2, for example
``(CONTROL & 0xB) | 0x10``. A core reset clears it, as it clears
PARTIAL_OFF.

What differs in the views
~~~~~~~~~~~~~~~~~~~~~~~~~

``apb_pwdata[3]`` and ``apb_pwdata[4]`` are read, so the models time them
like bits 0 to 2 (setup requirements of -83.7 and -84.1 ps and hold
requirements of 160.6 and 161.0 ps at the pin at SS). The 29 APB inputs
that no register reads (``apb_paddr[1:0]``, ``apb_pwdata[31:5]``) have no
arcs. The abstract is 1.0's, pin for pin, but the layout is one of its own,
so its models differ from 1.0's elsewhere too. A top that was timed with
1.0's views must be timed again with the product's. ``make model-ports
PRODUCT=sfc_mo1`` on the committed models gives these changes:

.. table:: Changes of 10 ps or more at SS in sfc_mo1's port models against 1.0's, ps

   ==================================================  ===================  ===================
   Figure                                              ``sfc_mo1``          ``sfc``
   ==================================================  ===================  ===================
   APB inputs, setup requirement                       -50.2                -82.8
   APB inputs, hold requirement                        164.5                176.2
   ``scan_en`` on ``clk_apb``, hold requirement        164.4                191.3
   ``scan_en`` on ``clk_core``, hold requirement       153.8                139.9
   ``scan_in[30:0]``, setup requirement                -9.4                 11.4
   ``rst_apb_n``, setup requirement                    -138.5               -149.3
   Responses (``rsp*``), clock to output               332.1 to 457.3       334.8 to 471.2
   Flags (``rex*``), clock to output                   394.5 to 449.5       347.4 to 415.3
   ``sfc_ready``, clock to output                      384.8 to 412.7       404.8 to 437.4
   APB outputs, clock to output                        320.1 to 378.8       332.4 to 392.8
   ``scan_out[30:0]``, clock to output                 343.0 to 418.8       333.1 to 408.0
   ``scan_out[31]``, clock to output                   339.7 to 358.5       353.9 to 373.1
   ==================================================  ===================  ===================

At TT and FF the same figures move the same way by less, except the hold
requirement of ``scan_en`` on ``clk_core`` at FF, which is 1.4 ps below
1.0's (90.9 ps against 92.3). The APB inputs' worst setup requirement,
set by ``apb_paddr[11]``, rises to -50.2 ps at SS (-47.3 at TT, -42.6 at
FF). It stays negative, so the pins may still change after the clock edge.
The largest change is on the flags, which come out 20.5 to 47.1 ps later
than in 1.0 at every corner.


128-set derivative sfc_sets128
------------------------------

``sfc_sets128`` has twice release 1.0's table, 128 sets of four ways that
hold 512 stores, and a filter of 512 entries, on 21 two-port register files
``fakeregfile_128x64``. It is meant for a core that keeps up to 448 stores
in flight. It is the same cell ``sfc`` with 1.0's ports, pin edges, clocks,
modes and port budgets, in a die 24% larger on each side, so it does not
drop into 1.0's place. The top's floorplan, its routing to the pins and its
supply grid over the block must be made for the derivative, and the top
must be timed with the derivative's models. The sections on 1.0 hold for
it with the differences below.

The figures come from run r27, the first clean layout of the derivative,
built at commit 1e427e6, and from the views and the sign-off run made from
that layout, unless another source is named. The record run r28 rebuilt
the same layout byte for byte from a clean clone of ccdc4ce and signed it
off (SIGNOFF PASS).

``make handoff PRODUCT=sfc_sets128`` writes 1.0's set of files, named
``sfc_sets128.*``, to ``build/handoff/sfc_sets128/``. The stand-alone SDCs
count ``clk_core`` from ``u_tag_array.g_way[3].g_set[62].ptag[4]$_DFF_P_/CLK``
and ``clk_apb`` from ``u_apb_bridge.apb_prdata[24]$_SDFF_PP0_/CLK``, each
within 0.06 ps of the mean arrival at every corner, and ``make
check-handoff-sdc PRODUCT=sfc_sets128`` matched every port's slack with the
committed constraints' (largest difference 0.000 ps).

Outline and slot of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 243.00 x 121.50 um (29,524.5 um²) with its origin at the lower
left corner, against 195.48 x 97.74 um (19,106.2 um²) for 1.0, as the two
abstracts give it. Both sides grow by the same factor, 1.243, so the
block keeps 1.0's 2:1 shape. The core is 238.68 x 119.34 um, inset by
2.16 um from the east and west edges and by 1.08 um from the north and
south edges, as in 1.0. The core is the extent of the routed DEF's rows.

The derivative is 47.52 um wider and 23.76 um taller than 1.0, and takes
10,418.3 um² (55%) more area, so a core floorplan with a slot for 1.0 cannot
take it. The floorplan must reserve the whole 243.00 x 121.50 um for the
block, unrotated and facing the same way as 1.0: loads and stores toward
the address generation units on the south edge, responses toward the L1
return mux on the north edge and the commit side toward retirement on the
east edge. Around it the floorplan must leave the room that its own router
needs to reach pins on all four edges, 430 of them on the south edge. The
abstract sets no halo, as in 1.0. Every pin moves, so the top's wiring to
the block must be routed again.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The pins have 1.0's shapes, layers and spacing: 24 x 84 nm at the die
edge, M5 on the north and south edges, M4 on the east and west edges,
mostly 96 nm apart and 48 nm where a scan pin sits between two APB pins.
Every port is on its 1.0 edge, and the port groups follow each other along
each edge in 1.0's sequence. The one exception is the clock and reset pins
on the west edge, which lie together at y 33.85 to 34.91 um in the order
``clk_core``, ``scan_en``, ``clk_apb``, ``rst_core_n``, ``rst_apb_n``. In
1.0 ``rst_core_n`` is at 21.08 um and the other four follow at 26.36 to
27.61 um in the order ``clk_apb``, ``clk_core``, ``scan_en``,
``rst_apb_n``. Within a group the bits are in the pin placer's order, not
in index order, as in the dense derivative.

.. table:: Pins by interface (``sfc_sets128.lef``, run r27), centres along the edge in um, south and north edges west to east, east and west edges south to north

   ==========================================  =====  =====  ====  ======  ======  ===============
   Interface                                   Edge   Layer  Pins  First   Last    1.0
   ==========================================  =====  =====  ====  ======  ======  ===============
   ``sfc_ready``                               South  M5     1     10.04   10.04   8.51
   ``ld0``                                     South  M5     59    34.04   57.76   17.34 to 46.72
   ``st0``                                     South  M5     126   57.85   109.50  46.81 to 88.19
   ``ld1``                                     South  M5     59    109.60  115.26  88.28 to 93.95
   ``st1``                                     South  M5     126   133.50  185.15  107.29 to 148.67
   ``ld2``                                     South  M5     59    185.24  212.22  148.76 to 167.20
   ``rsp0``                                    North  M5     85    40.76   77.72   23.87 to 62.65
   ``rsp1``                                    North  M5     85    95.77   126.20  69.18 to 103.64
   ``rsp2``                                    North  M5     85    165.28  204.83  132.83 to 166.04
   ``ret1`` and ``ret2``, interleaved          East   M4     128   4.28    33.66   5.24 to 28.09
   ``ret0``                                    East   M4     64    45.56   67.55   30.40 to 56.32
   ``cmt_done``                                East   M4     11    69.66   70.62   58.43 to 59.39
   ``cmt``                                     East   M4     54    70.72   84.64   59.48 to 68.51
   ``rex0`` to ``rex2``, among ``cmt``'s pins  East   M4     6     71.58   72.16   60.54 to 61.02
   ``sq``, among ``cmt``'s pins                East   M4     11    72.25   73.31   61.12 to 63.42
   ``scan_in`` and ``scan_out``                West   M4     64    1.74    85.02   1.60 to 67.02
   Clocks, resets and ``scan_en``              West   M4     5     33.85   34.91   21.08 to 27.61
   APB (``apb_*``)                             West   M4     81    35.00   77.15   27.71 to 60.73
   ==========================================  =====  =====  ====  ======  ======  ===============

- The edges carry 430 (south), 255 (north), 274 (east) and 150 (west)
  signal pins, 1,109 in all, as in 1.0.
- On the south edge the stretch east of x 212.22 um lies under the filter
  register files and has no pins. On the north edge the responses leave
  gaps at x 77.7 to 95.8 um and 126.2 to 165.3 um.
- ``scan_in[i]`` lies just south of ``scan_out[i]``, the pairs every 2.64
  to 2.69 um with i rising to the north (chain i runs between them).
- 63 APB pins lie at y 35.00 to 48.83 um. The other 18 are inputs that no
  register reads (``apb_pwdata[25:10]``, ``apb_paddr[1:0]``), at 75.42 to
  77.15 um between two scan pairs.

We read the table from the abstract with a scratch reader (not kept in the
repository). Positions are pin centres. ``make check-lef
PRODUCT=sfc_sets128`` found all 1,109 signal pins at their places in the
routed DEF.

Blockages and supply straps of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs M1 to M9 and the threshold-voltage layers over the
whole die and leaves V9 and Pad free, as 1.0's does, so `Routing blockages
and keep-outs`_ applies unchanged.

The supply pins are the M9 straps of the block's mesh
(``sfc_sets128.lef``): 45 VDD and 44 VSS straps, all 0.96 um wide at a
5.4 um pitch, running north to south from about y 1.0 to 120.4 um. The
first VDD strap is at x 2.68 um and the first VSS strap at x 4.24 um, as in
1.0. The derivative has no narrow pieces over the macro band, where 1.0
has nine. The routed DEF has the same 45 VDD and 44 VSS shapes, and ``make
check-lef`` found them in the abstract. The top's grid must connect to
every strap along its length, as for 1.0 (see `Power`_).

``make trial-top PRODUCT=sfc_sets128`` routed a top around the abstract:
1,109 of 1,109 block pins and 1,109 of 1,109 top pins reached, no unrouted
net, no wire over the block, 0 router markers, and the top's Pad straps cut
onto all 45 VDD and 44 VSS straps.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off took 169.07 mW at TT from the workload test at 937.5 ps, 6.21 mW
(3.8%) more than 1.0's 162.86 mW. The table splits it as `Power make-up`_
splits 1.0's, by ``make power-makeup PRODUCT=sfc_sets128`` on r27's
sign-off folder. The standard-cell rows equal sign-off's own ``clock``,
``sequential`` and ``combinational`` figures to the 0.01 mW.

.. table:: Power make-up in mW at TT (run r27 for sfc_sets128, r12 for sfc)

   ==============================================  ======================  ======================
   Part                                            ``sfc_sets128``         ``sfc``
   ==============================================  ======================  ======================
   Register files, Liberty view (estimate):        123.50                  123.42
   internal / switching / leakage                  120.47 / 0.32 / 2.71    120.47 / 0.25 / 2.71
   Register files, allowance, 21 macros            25.20                   25.20
   (estimate)
   Clock network (tree buffers, clock gates):      7.24                    4.89
   internal / switching / leakage                  2.75 / 4.48 / 0.01      1.81 / 3.07 / 0.01
   Registers (18,339 and 10,342 scan flops):       7.09                    5.15
   internal / switching / leakage                  6.76 / 0.31 / 0.01      4.82 / 0.32 / 0.01
   Other logic (fill and taps draw nothing):       6.05                    4.19
   internal / switching / leakage                  1.83 / 4.17 / 0.05      1.15 / 3.03 / 0.02
   Standard cells                                  20.38                   14.23
   Per-instance sum                                143.87                  137.66
   Total, sign-off's ``power_mw``                  169.07                  162.86
   ==============================================  ======================  ======================

- The register files make up 88% of the total (148.70 mW of 169.07 mW,
  sign-off's ``macro_power_mw``). The kit's 128x64 register file has the
  power view of the 64x64 one, so its internal power and the allowance are
  1.0's, and only the switching on its pins moves (0.32 against 0.25 mW).
  That share is the kit's typical view and the limits' 1.2 mW per macro,
  not a measurement, so the total and the IR drop below are estimates.
- The standard cells draw 6.15 mW (43%) more than in 1.0: 2.35 mW in the
  clock network, 1.94 mW in the registers, which are 7,997 more, and
  1.86 mW in the other logic.
- Leakage is 2.78 mW, 2.71 mW of it in the register files' view.

IR drop budget of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off analyzed static IR drop with an ideal supply on every one of the
45 VDD and 44 VSS pin shapes, that is on the whole length of every M9
strap, and the 169.1 mW above.

.. table:: Static IR drop of the derivative (run r27 sign-off, 0.7 V)

   ====  ================  ================  ==============================================
   Rail  Block's drop      Left to the top   Worst point
   ====  ================  ================  ==============================================
   VDD   1.70% (11.9 mV)   1.30% (9.1 mV)    ``clkbuf_macro23927`` at (118.15, 118.53)
   VSS   1.66% (11.6 mV)   1.34% (9.4 mV)    ``clkbuf_macro23909`` at (65.12, 118.80)
   ====  ================  ================  ==============================================

The limit is 3% (21 mV) per rail (``signoff/sfc_sets128.limits.toml``),
and the drops of the levels add, so the core's grid gets what the block
leaves, measured from the supply to the block's straps. Against 1.0 (1.60%
and 1.31%) the top has about 0.1 percentage points less on VDD and 0.35
less on VSS. Both worst points lie near the north edge, in the register
files' band. The drop is an estimate for the same reason as the power.

Clock arrival and views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's
registers, as in 1.0 (see `Clocks`_). The clock trees reach more
registers over a larger die, and their mean arrival is later than 1.0's.
A core that moves from 1.0 to the derivative must bring each clock to the
block's pin earlier by the difference to keep the same share of each
budget.

.. table:: Mean clock arrival at the registers from the clock pin, sign-off figures (``clock_arrival_*``) in ps

   ============  ======  =====================  ===============  ========
   Clock         Corner  ``sfc_sets128`` (r27)  ``sfc`` (r04)    Later by
   ============  ======  =====================  ===============  ========
   ``clk_core``  SS      256.9                  224.4            32.5
   ``clk_core``  TT      194.7                  167.0            27.7
   ``clk_core``  FF      160.1                  135.3            24.8
   ``clk_apb``   SS      253.7                  232.9            20.8
   ``clk_apb``   TT      184.2                  169.1            15.1
   ``clk_apb``   FF      143.7                  132.0            11.7
   ============  ======  =====================  ===============  ========

- Sign-off gives 25.9 ps of register clock skew (1.0: 23.5 ps), and the
  registers on port paths are within 10.3 ps of the mean
  (``port_skew_ns``). Its worst setup is +27.8 ps at SS and its worst hold
  +6.0 ps at FF.
- The comparison run of the views (``make check-views
  PRODUCT=sfc_sets128``) compared 1,076 ports a corner at SS, TT and FF,
  all within 1.3 ps. The worst was the hold slack of ``rsp0_valid`` at SS,
  360.5 ps flat against 359.1 ps in the model.
- The port tables of `Port timing`_ have not been printed from these
  models. A top must be timed with ``sfc_sets128_SS.lib``, ``_TT.lib`` and
  ``_FF.lib``, not with 1.0's.
- The chains are stitched in this layout: 18,339 scan flops on 32 chains,
  589 to 590 flops on each of the 31 ``clk_core`` chains and 72 on chain 31
  (``clk_apb``). The scan shift simulation passed 3,006 shifts at 10 ns
  with 32 of 32 chains intact. Test patterns must come from this routed
  netlist.

What changes for the core
~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Table and filter (*Anchor-SFC interface*, section "Products with 128 sets")

   ======================================  ============================  ============================
   Item                                    1.0                           ``sfc_sets128``
   ======================================  ============================  ============================
   Sets, ways, stores held                 64, 4, 256 (64 per way)       128, 4, 512 (128 per way)
   Set index                               PA[8:3]                       PA[9:3]
   Partial tag, remainder tag              PA[18:9], PA[45:19]           PA[19:10], PA[45:20]
   Filter entries, hash                    256, 8-bit fold               512, 9-bit fold
   Capacity forward rate, 448 live stores  0.309 (by hand)               0.535 (r27 sign-off)
   ======================================  ============================  ============================

- **512 entries.** At 448 live stores a table of 256 keeps only about half
  of the stores that loads ask for, because each store port owns two ways
  of a set. The testbench's capacity workload keeps 448 stores live and
  sends three loads a cycle to the doublewords of the 448 youngest. Of its
  loads, 0.535 were answered hit with a clear retire check on the
  derivative, against 0.309 on the same workload at 64 sets, run by hand
  outside 1.0's sign-off.
- **Up to 448 live stores.** The numbering rule is 1.0's: fewer than 512
  stores in flight, with 10-bit numbers (*Anchor-SFC interface*, section
  "Interface rules", rule 1). A core that keeps up to 448 live is inside
  it, and a full table never holds two live stores with one number.
- **The 512-entry filter and its fold.** The retire checks use the hash
  ``a[8:0] ^ a[17:9] ^ a[26:18] ^ a[35:27] ^ {2'b0, a[42:36]}`` of
  a = PA[45:3], with the row hash[8:2] and the entry hash[1:0]. Rules (a)
  to (d) and the 16-bit extended numbers are 1.0's. The core does not
  compute the hash, but a model or testbench that predicts flags must use
  this fold for the derivative.
- **Aliasing.** Set index and partial tag now cover PA[19:3], so a load is
  answered replay for a store whose doubleword differs only in PA[45:20],
  a multiple of 1 MiB away (512 KiB in 1.0).
- **Clock arrival.** Each clock must reach the block's pin earlier than for
  1.0, by the differences in `Clock arrival and views of the derivative`_.

What does not change
~~~~~~~~~~~~~~~~~~~~

The ports, their widths, edges and budgets, the clocks, resets and modes,
and every rule of *Anchor-SFC interface* are 1.0's. In particular:

- **Latency.** A load is answered in exactly five cycles and a retire check
  in three, and the block never stalls. The array is still read in t+2 and
  the store's victim is still chosen in t+1.
- **Visibility.** A store is written at the edge that ends t+1 and seen by
  loads presented in t or later. A load presented in the cycle of a done no
  longer sees that store, and a squash drops covered stores presented in
  its own cycle (*Anchor-SFC interface*, section "Cycle timing").
- **Statuses.** Replay, hit, partial and miss, chosen in that order, with
  the same data, byte valids and S.
- **Registers.** Release 1.0's register map at the same addresses, with C
  and A (10 bits) in WINDOW and R (16 bits) in FILTER. The derivative is
  built from 1.0's RTL, not from the patched copies of ``sfc_eco1`` and
  ``sfc_mo1``, so CONTROL[3] and CONTROL[4] read 0 and ignore writes, as in
  ``sfc``. No register tells the derivative from
  1.0.

Register files' abstract
~~~~~~~~~~~~~~~~~~~~~~~~

The kit has no layout for its register files, so the block's GDS leaves the
21 of them as empty cells named ``fakeregfile_128x64``, as 1.0's leaves
``fakeregfile_64x64``. The integrator fills them at the top. The block was
routed to the kit's abstract, and the table gives what matters at its pin
edge.

.. table:: The kit's register file abstracts (kit LEF of each macro)

   ======================  ===================================  ===================================
   Figure                  ``fakeregfile_64x64``                ``fakeregfile_128x64``
   ======================  ===================================  ===================================
   Size                    8.36 x 28.00 um                      8.36 x 33.60 um
   Signal pins             208, 24 x 24 nm on M4 at the         210, the same shape and edge
                           cell's west edge
   M4 supply bars          37, 96 nm wide, from 96 nm to        88, 96 nm wide, from 48 nm to
                           8.264 um                             8.312 um
   Bars' ends to the pins  72 nm                                24 nm
   Obstructions            M1 to M3 over the cell, M4 from      the same
                           100 nm to 8.26 um
   ======================  ===================================  ===================================

A bar 96 nm wide needs 72 nm to any other net's M4, so the 128x64 abstract
already puts every pin closer to a bar than the technology allows. A via up
to M5 at the pin puts an M4 pad and its area patch into that gap, and in
the derivative's first passes that left 7,926 router markers (run r24).
The route stage therefore draws routing blockages on V3 and V4 along each
register file's pin edge, from 96 nm outside the cell to 100 nm inside it,
where the cell's M4 obstruction starts, over the height of its pins and
96 nm beyond. No via sits at or beside a pin, and every pin is entered by
an M4 wire on its own track from outside the cell, with no metal of its net
nearer a bar than the pin. ``make pin-access PRODUCT=sfc_sets128`` on the
routed layout found 4,338 of the 4,410 pins entered that way, the other 72
on nets with one pin (outputs that nothing reads), and no router marker.

An integrator who fills the empty cells must know the following.

- The layout must keep the abstract's pin edge: the pins on M4 at their
  places, and no other M4 within 100 nm of the edge but the bars, which
  must not start nearer the edge than 48 nm. Bars that start further in,
  72 nm or more from the pins as in the 64x64 one, only widen the gap to
  the block's wires, which stop at the pins.
- A layout drawn exactly to the kit's abstract, with its bars 24 nm from the
  pins, breaks the 72 nm spacing at the pins by itself, whatever the block
  does. Its owner must correct it.
- The block routes signal wires on M5 to M7 over the register files, and
  its grid has straps on M5, M6 and M8 over each. The layout must keep to
  M1 to M4.
- Sign-off's DRC and LVS took the register files as black boxes with their
  LEF pins, so nothing has checked the block's wiring against a real
  layout. Run DRC and LVS on the merged GDS at the top.


Power make-up
-------------

Sign-off gives each product's power at TT from the activity of the
workload test at the product's own period, as one figure (``power_mw``) and
by parts. Most of it is the register files' share, and that share is an
estimate: the kit's register file has a typical-only Liberty view, and the
limits add an allowance per macro (1.2 mW at 1,066.7 MHz, 1.275 mW at
1,133.3 MHz) for what the view leaves out. The table splits sign-off's
figure by its parts, from sign-off's per-instance power report (the
internal, switching and leakage power of every instance), the instances of
its clock network, and its figures (``make power-makeup PRODUCT=...`` on a
sign-off folder). The standard-cell rows equal sign-off's own ``clock``,
``sequential`` and ``combinational`` figures to the 0.01 mW.

.. table:: Power make-up in mW at TT (runs r12 for sfc and sfc_dense, r11 for sfc_1133, whose layout r12 rebuilt byte for byte)

   ==============================================  ======================  ======================  ======================
   Part                                            ``sfc``                 ``sfc_dense``           ``sfc_1133``
   ==============================================  ======================  ======================  ======================
   Register files, Liberty view (estimate):        123.42                  123.42                  131.09
   internal / switching / leakage                  120.47 / 0.25 / 2.71    120.47 / 0.25 / 2.71    128.12 / 0.26 / 2.71
   Register files, allowance, 21 macros            25.20                   25.20                   26.78
   (estimate)
   Clock network (tree buffers, clock gates):      4.89                    4.94                    5.31
   internal / switching / leakage                  1.81 / 3.07 / 0.01      1.87 / 3.06 / 0.01      2.01 / 3.29 / 0.01
   Registers (10,342 scan flops):                  5.15                    5.18                    5.54
   internal / switching / leakage                  4.82 / 0.32 / 0.01      4.83 / 0.34 / 0.01      5.19 / 0.33 / 0.01
   Other logic (fill and taps draw nothing):       4.19                    4.21                    4.79
   internal / switching / leakage                  1.15 / 3.03 / 0.02      1.20 / 3.00 / 0.02      1.40 / 3.36 / 0.03
   Standard cells                                  14.23                   14.33                   15.63
   Per-instance sum                                137.66                  137.75                  146.72
   Total, sign-off's ``power_mw``                  162.86                  162.95                  173.49
   ==============================================  ======================  ======================  ======================

- The register files make up 91% of each total (148.6 mW of 162.9 for 1.0,
  157.9 mW of 173.5 for the grade), and their view's internal power is
  nearly all of it. That share is the kit's typical view scaled by the
  clock, not a measurement of a real register file, so the totals, and the
  IR drops that follow from them, are estimates. The standard cells'
  14.2 to 15.6 mW rest on the kit's cell views and the bench's activity
  without cell delays (no glitch power).
- The grade's total is 10.6 mW (6.5%) above 1.0's: 7.7 mW from the
  register files' view at the faster clock, 1.6 mW more allowance, and
  1.4 mW from the standard cells (the clock and more, larger and LVT
  cells).
- Leakage is 2.74 to 2.75 mW in all three, 2.71 mW of it in the register
  files' view.


What the block does not do
--------------------------

- It does not keep stores for the L1 cache. The core's store buffer does,
  and the block may drop any store.
- It does not merge its bytes with L1 data. The core takes the bytes that
  ``rspK_byte_valid`` leaves out from the L1 cache.
- It does not re-execute loads. Replays and flags go back to the core.
- It translates no addresses and takes part in no coherence protocol.
- It has no parity or ECC on its macros.


Not checked
-----------

- The trial top checks pin access and a cut on every M9 supply strap, and
  nothing else. It has no cells and no timing, and the drop of its grid is
  not analyzed, so a halo or placement blockage at the top and the top's
  share of the drop are unchecked.
- No capture mode is constrained. The functional mode covers capture within
  one clock. Capture paths between the two clocks have no hold check (false
  in the functional mode and not selected in shift), so ATPG should not rely
  on a capture that crosses them.
- The register files' timing and power rest on the typical-only view, so the
  figures above that involve them are estimates.
- No real layout of the 128x64 register file has been placed in
  ``sfc_sets128``'s empty cells, so the block's wiring at their pins is
  checked against the kit's abstract only (see `Register files' abstract`_).
