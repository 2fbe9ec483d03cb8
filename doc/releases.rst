Anchor-SFC releases
===================

Anchor-SFC is built as several products of one cell, ``sfc``, from one RTL
and with the same ports and pin edges. Release 1.0, the dense derivative,
the speed grade and the spare-cell base share one synthesized netlist.
``sfc_eco1`` and ``sfc_mo1`` are synthesized from patched copies of the
RTL, and the derivative with 128 sets from the same sources with a define.
Every product is laid out by the flow; each holds its row count and places
its pins where its committed abstract has them, so outlines and pins stay
as released. The releases below list the layouts as they were released.
Since the reset change (section `Reset-answer layout pass`_) every product
is laid out again and signed off in its own record run, and no release has
been cut from that pass yet.

The repository keeps no tags, so releases are named by commit. Each release
added one product beside the earlier ones, which stayed unchanged and were
signed off again.

.. list-table::
   :header-rows: 1
   :widths: 12 16 32 40

   * - Release
     - Commit
     - Product added
     - Sign-off run of record
   * - 1.0
     - b244378
     - ``sfc``
     - r05, on 828445e
   * - 1.1
     - 2948553
     - ``sfc_dense``
     - r09
   * - 1.2
     - a6f57e5
     - ``sfc_1133``
     - r12
   * - 1.3
     - 828944f
     - ``sfc_eco1``
     - r14
   * - 1.4
     - dc55425
     - ``sfc_spare``
     - r18
   * - 1.5
     - 9010685
     - ``sfc_mo1``
     - r22

All six released products are signed off: release 1.0 (``sfc``, run r05,
and again in r09, r12 and r14), the dense derivative (``sfc_dense``, runs
r09, r12 and r14), the speed grade (``sfc_1133``, runs r11, r12 and r14),
the ECO (``sfc_eco1``, its record, r14 and r18), the spare-cell base
(``sfc_spare``, its record r17 and r18) and the metal-only ECO
(``sfc_mo1``, its record r21 and r22). The first five were signed off
again in r18 and r22. Sign-off timing is flat, because the block is one
level. Every path is timed through the routed netlist and its extraction,
with no timing model in between.


Release history
---------------

Reset-answer layout pass
~~~~~~~~~~~~~~~~~~~~~~~~

The register block's reset change (14dc95a) is carried by every product in
one layout pass, recorded as run r29. A core reset used to clear the core
side's handshake state, acknowledge, read data and error at its first
edge, while the acknowledge could still be inside the bridge's
synchronizer, so the bridge could take the cleared words: a read of
CONTROL holding 3 ended with data 0 and no error, and a write of a
read-only register ended with no error. Once the acknowledge is high a
core reset now keeps them until the synchronized request falls, and still
clears every register, counter and the rest of the core state. The
crossing entries of every product's sign-off configuration and the
constraints' crossing comment say so.

The pass needed three flow changes, each found on a CI build of the change:
every product holds its row count, so the outline does not follow the
cell area (1.0 had rounded to 353 rows and a die of 194.94 x 97.47 um);
every product places its pins where its committed abstract has them, so
the pin placer's order on the new netlist does not move them; and
``sfc_eco1`` and ``sfc_mo1`` are synthesized from their patched RTL and
laid out by the flow on 1.0's outline and pins, since the patch and wiring
stages followed release 1.0's netlist gate by gate and stopped on the new
one. All seven abstracts came out byte for byte as committed, and only the
Liberty models changed.

Each product was signed off in a record run, ``make signoff-product
PRODUCT=... THREADS=4 SIGNOFF_JOBS=7 SIGNOFF_OPTIONS=--record``, on one
build of a clean clone at af612f7:

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 10 10 12 14

   * - Product
     - Verdict
     - Setup SS, ps
     - Hold, ps
     - Power, mW
     - IR VDD, VSS
     - Placed cells, run time
   * - ``sfc``
     - SIGNOFF PASS sfc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
     - +36.5
     - +7.1
     - 162.97
     - 1.60%, 1.60%
     - 46,787, 1,405 s
   * - ``sfc_dense``
     - SIGNOFF PASS sfc_dense: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
     - +40.2
     - +3.2
     - 163.37
     - 1.20%, 1.26%
     - 47,016, 1,596 s
   * - ``sfc_1133``
     - SIGNOFF PASS sfc_1133: 29 passed; not applicable: frozen, antenna, levels, faults, record
     - +21.8
     - +5.9
     - 173.27
     - 1.53%, 1.70%
     - 50,292, 1,495 s
   * - ``sfc_eco1``
     - SIGNOFF PASS sfc_eco1: 29 passed; not applicable: frozen, antenna, levels, faults, record
     - +45.5
     - +6.1
     - 162.86
     - 1.59%, 1.31%
     - 46,937, 1,930 s
   * - ``sfc_spare``
     - SIGNOFF PASS sfc_spare: 29 passed; not applicable: frozen, antenna, levels, faults, record
     - +48.7
     - +4.4
     - 163.13
     - 1.60%, 1.60%
     - 47,832, 1,548 s
   * - ``sfc_mo1``
     - SIGNOFF PASS sfc_mo1: 29 passed; not applicable: frozen, antenna, levels, faults, record
     - +30.9
     - +4.5
     - 162.81
     - 1.66%, 1.60%
     - 46,434, 2,768 s
   * - ``sfc_sets128``
     - SIGNOFF PASS sfc_sets128: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
     - +17.9
     - +6.7
     - 168.52
     - 1.56%, 1.68%
     - 89,577, 2,567 s

Every own check passed after each run. The runs of ``sfc``, ``sfc_dense``
and ``sfc_sets128`` found no copy of the locked limits beside the clone
and reported the lock check not applicable; ``--only lock`` on the same
clone passed for all three afterwards. Mutants are 30 of 30 and 19 of 20
on every product: the survivor keeps only the error flop through a core
reset, which the core side reloads before every answer. No release has
been cut from this pass yet.

Release 1.5
~~~~~~~~~~~

Release 1.5 is commit 9010685, which holds releases 1.0 to 1.4 unchanged
beside the metal-only ECO ``sfc_mo1``. Its sign-off run of record is r22.
``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--release`` from a
clean clone of 9010685 with an empty build folder built the six products
(synthesis once, the four base products' layouts side by side, then the
two ECOs) and gave **SIGNOFF PASS** with the release bars for all six.
``sfc``, ``sfc_dense``, ``sfc_1133`` and ``sfc_spare`` passed 30 checks
each, ``sfc_eco1`` 31 and ``sfc_mo1`` 31 (frozen 13 of 13, goals 9 of 9,
record 30 of 30). Nothing was open in ``signoff/pending`` and there was no
``tb/pending``. Every own check passed on all six, including check-views
at SS, TT and FF and, for the fix, its spare check, the comparison with
the base and the mask list (10,633 s).

``make handoff PRODUCT=...`` on that build gave the six hand-off sets (11
files, 12 for the base with its spare map, 13 for the fix with its spare
map and mask list), each passing ``sha256sum -c`` and naming 9010685 and a
clean tree. The fix's figures were recorded first (r21,
``SIGNOFF_OPTIONS=--record`` on 70dca7d, SIGNOFF PASS), and the other
products' rows of ``runs/signoff.csv`` are unchanged. The five earlier
products' routed DEF, netlist and extraction are byte for byte those of
release 1.4's build, and their flow commands are release 1.4's (``make
-n`` compared, record of r22). CI on a clean clone of 7a4487d passed 137
steps, 0 failed, in 1,817 s, beside the release run. Commits after 9010685
change documents, run records and ``.ci/run`` only.

Closed and open, by product:

- ``sfc``, ``sfc_dense``, ``sfc_1133``, ``sfc_eco1`` and ``sfc_spare`` are
  as in release 1.4, signed off again in r22 with the same figures. Their
  views are now also checked at TT.
- ``sfc_mo1`` is signed off at every 1.0 target (setup +20.7 ps, hold
  +4.7 ps, IR 1.60% at 163.12 mW, die 19,106 um2) with PARTIAL_OFF and
  FLAG_ALL on 41 of the base's spares. No cell was added, removed, resized
  or moved, 92 nets were rerouted, and only the masks of M2 to M7 and V1
  to V6 changed. Open are the M1 except of its ``[frozen]`` table, the lack
  of a free ``clk_apb`` spare flop, and the flags as the block's worst
  paths (see `Metal-only ECO (sfc_mo1)`_).

Release 1.4
~~~~~~~~~~~

Release 1.4 is commit dc55425, which holds releases 1.0 to 1.3 unchanged
beside the spare-cell base ``sfc_spare``. Its sign-off run of record is
r18. ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--release``
from a clean clone of dc55425 with an empty build folder built the five
products (synthesis once, four layouts side by side, then the ECO's patch
on the new 1.0 layout) and gave **SIGNOFF PASS** with the release bars for
all five. ``sfc``, ``sfc_dense``, ``sfc_1133`` and ``sfc_spare`` passed 30
checks each (record 20 of 20 figures), ``sfc_eco1`` 31 (frozen 9 of 9,
goals 7 of 7, record 26 of 26). Nothing was open in ``signoff/pending``
and there was no ``tb/pending``. Every own check passed on all five,
check-spares included (6,907 s).

``make handoff PRODUCT=...`` on that build gave the five hand-off sets (11
files, 12 for the base with its spare map), each passing ``sha256sum -c``
and naming dc55425 and a clean tree. The base's figures were recorded
first (r17, ``SIGNOFF_OPTIONS=--record`` on fc0019d, SIGNOFF PASS), and the
other products' rows of ``runs/signoff.csv`` are unchanged. Releases 1.0
to 1.3 are unchanged beside the base. The four earlier products' routed
DEF, netlist and extraction are byte for byte those of release 1.3's
build, and their flow commands are release 1.3's (``make -n`` compared,
record of r18). CI on a clean clone of dc55425 passed 111 steps, 0 failed,
in 1,170 s, beside the release run. Commits after dc55425 change documents
and the run records only.

Closed and open, by product:

- ``sfc``, ``sfc_dense``, ``sfc_1133`` and ``sfc_eco1`` are as in release
  1.3, signed off again in r18 with the same figures. Nothing new is open.
- ``sfc_spare`` is signed off at every 1.0 target (setup +32.0 ps, hold
  +4.7 ps, IR 1.60% at 163.12 mW, die 19,106 um2) with 612 spare cells in
  36 clusters, a spare of every kind within 20.0 um of every standard cell
  outside the channels, and the trial of the PARTIAL_OFF change on its
  spares passing with signal metal only (r16). Open are the APB spare
  flops' reach to ``u_apb_bridge.write`` (57.1 um), five spare flops sized
  by repair, channel cells up to 39.5 um from a spare, and the trial's own
  limits (see `Spare-cell base (sfc_spare)`_).

Release 1.3
~~~~~~~~~~~

Release 1.3 is commit 828944f, which holds releases 1.0, 1.1 and 1.2
unchanged beside the functional ECO ``sfc_eco1``. Its sign-off run of
record is r14. ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_OPTIONS=--release`` from a clean clone of 828944f with an empty
build folder built the four products (synthesis once, the first three
layouts side by side, then the ECO's patch on the new 1.0 layout) and gave
**SIGNOFF PASS** with the release bars for all four. ``sfc``, ``sfc_dense``
and ``sfc_1133`` passed 30 checks each (record 20 of 20 figures),
``sfc_eco1`` 31 (frozen 9 of 9, goals 7 of 7, record 26 of 26). Nothing was
open in ``signoff/pending`` and there was no ``tb/pending``. Every own
check passed on all four (7,014 s, exit 0).

``make handoff PRODUCT=...`` on that build gave the four hand-off sets of
11 files, each passing ``sha256sum -c`` and naming 828944f and a clean
tree. The ECO's figures were recorded first (``SIGNOFF_OPTIONS=--record``
on commit 7e5e2b6, SIGNOFF PASS, 30 checks), and the other products' rows
of ``runs/signoff.csv`` are unchanged. The three earlier products' routed
DEF, netlist and extraction are byte for byte those of release 1.2's
record r12, and their flow commands are release 1.2's (``make -n``
compared, record of r14). CI on a clean clone of 6ea4d99 passed 88 steps,
0 failed, in 749 s, four products side by side. Commits after 828944f
change documents and the run records only.

Closed and open, by product:

- ``sfc``, ``sfc_dense`` and ``sfc_1133`` are as in release 1.2, signed
  off again in r14 with the same figures. Nothing new is open.
- ``sfc_eco1`` is signed off at every 1.0 target with the ECO's goals (21
  cells added, 0 removed, 66 nets rerouted) and its ``[frozen]`` table.
  Setup +40.1 ps and hold +5.2 ps are 1.0's own paths. The register block
  needed four flops where the plan estimated one, because 1.0's synthesis
  had removed write data bit 3. The pipeline model ran beside the RTL patch
  rather than before it, and found no fault in it. No repair stage was
  needed, so the ECO's repair by Vt swap and buffers stays a written method
  (see `Functional ECO (sfc_eco1)`_).

Release 1.2
~~~~~~~~~~~

Release 1.2 is commit a6f57e5, which holds releases 1.0 and 1.1 unchanged
beside the speed grade ``sfc_1133``. Its sign-off run of record is r12.
``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--record`` from a
clean clone of a6f57e5 with an empty build folder laid out the three
products side by side and gave **SIGNOFF PASS (29 checks)** for ``sfc``,
``sfc_dense`` and ``sfc_1133``, and the own checks passed on all three (86
minutes, exit 0). The record left ``runs/signoff.csv`` unchanged, because
every product's figures equal those of its earlier record runs (r05, r09,
r11). 1.0's and the derivative's flow commands are those of release 1.1
(``make -n`` compared). Their routed DEF, netlist and extraction are byte
for byte those of a rebuild of release 1.1 and those of r05 and r09 (the
record of r12 shows the ``cmp``).

``signoff run signoff/PRODUCT.toml --release`` on the same build, one
product at a time, then gave SIGNOFF PASS for each (30 checks, record 20
of 20 figures compared; 1,469 s for ``sfc``, 1,452 s for ``sfc_dense``,
1,701 s for ``sfc_1133`` at eight jobs), with nothing open in
``signoff/pending`` and no ``tb/pending``. Commits after a6f57e5 leave the
three products' flow commands and layouts unchanged (record of r14).
``make handoff PRODUCT=...`` builds the three hand-off sets from r12's
build, each verified with ``sha256sum -c``.

Closed and open, by product:

- ``sfc`` and ``sfc_dense`` are as in release 1.1, signed off again in r12
  with the same figures. Nothing new is open.
- ``sfc_1133`` is signed off at 882.35 ps with +27.9 ps setup and +5.9 ps
  hold. Its pins equal 1.0's, so it drops in place of 1.0. Its worst path
  is RTL logic depth (the stage-3 age pick), and its power and IR drop,
  like the others', rest on the register files' typical-only view.
- For all three, the list under release 1.1 below still holds.

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit 2948553, which holds release 1.0 unchanged beside
the dense derivative. Its sign-off run of record is r09. ``make signoff
THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--record`` from a clean clone of
2948553 with an empty build folder laid out both products side by side and
gave **SIGNOFF PASS (29 checks)** for ``sfc`` and **SIGNOFF PASS (29
checks)** for ``sfc_dense``, and the own checks passed on both. ``signoff
run signoff/PRODUCT.toml --release`` on the same build then gave SIGNOFF
PASS for ``sfc`` (30 checks, record 20 of 20 figures compared, 40 minutes
at eight jobs) and SIGNOFF PASS for ``sfc_dense`` (30 checks, record 20 of
20, 42 minutes), with nothing open in ``signoff/pending`` and no
``tb/pending``.

Release 1.0's routed DEF, netlist and extraction in r09 are byte for byte
those of r05 (the record of r09 shows the ``cmp``). The commits after
2948553 up to 67e4ece change documents and the run record
``runs/signoff.csv`` only. The speed grade's commits after them leave
1.0's and the derivative's flow commands and layouts unchanged (r12).
``make handoff`` and ``make handoff PRODUCT=sfc_dense`` build the two
hand-off sets (see *Anchor-SFC integration notes*, section "Hand-off
views").

Not covered by release 1.1 (either product):

- The register files have a typical-only view in the kit, so timing, power
  and IR drop around them are estimates, and the GDS leaves them as empty
  cells to be filled at the top.
- Scan is checked for shift only, with no capture mode and no ATPG.
- The views are compared with flat timing at SS and FF in the functional
  mode, not at TT and not in shift mode. Release 1.5 added TT.
- The trial top checks pin access and the supply straps' cuts. Its own
  cells, halo and drop are not checked.
- The 85,000-instance estimate is not reached (see the size row of
  `Release 1.0 (sfc)`_).
- The derivative closes at the outline that 75% gives, and a smaller one
  was not tried.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit b244378. Its RTL, constraints and flow are those of
commit 828445e, on which the sign-off run of record, r05, was made. ``make
signoff`` from a clean clone with an empty build folder ended in SIGNOFF
PASS and the own checks passed, and ``signoff run signoff/sfc.toml
--release`` on the same build passed as well (run r05 release, nothing
open in ``signoff/pending``, no ``tb/pending``). The layout of 1.0 is
unchanged in release 1.1.


Products
--------

The subsections below give each product's targets and results as it was
released (1.0 to 1.5) or first signed off (the 128-set derivative, r28),
with those runs' figures. The layouts that make builds now, after the reset
change, and their sign-off figures are in `Reset-answer layout pass`_.

Every layout target takes ``PRODUCT=sfc`` (the default, release 1.0),
``PRODUCT=sfc_dense``, ``PRODUCT=sfc_1133``, ``PRODUCT=sfc_eco1``,
``PRODUCT=sfc_spare``, ``PRODUCT=sfc_mo1`` or ``PRODUCT=sfc_sets128``. All
but the 128-set derivative share ``build/kit``; all but it, ``sfc_eco1``
and ``sfc_mo1`` share the synthesized netlist ``build/sfc/synth.v``; each
lays out in ``build/PRODUCT``. Every product has its own sign-off configuration
(``signoff/PRODUCT.toml``) and, once released, its own hand-off set.

Every target of release 1.0 holds for the later products, each with the
locked limits named in its section. In the tables below, figures come from
the run named just above each table unless the last column names another
run. Runs are recorded in ``runs/``.

Release 1.0 (sfc)
~~~~~~~~~~~~~~~~~

Release 1.0 is laid out at 66% starting utilization in a die of 195.48 x
97.74 um (19,106 um2), with the core clock at 937.5 ps. ``make`` with no
variables builds it.

.. figure:: ../runs/sfc_placed.png
   :alt: Placed block, release 1.0

   The placed block (``make picture PRODUCT=...``). The 18 load-port
   macros stand in nine mirrored pairs along the north edge, the three
   filter copies in the south-east corner, and the logic between them. The
   dense derivative and the speed grade are placed the same way.

Figures come from the sign-off run of record, r05 (commit 828445e, RTL
frozen at 5504752), unless the last column names another run. Runs r09 and
r12 rebuilt this layout byte for byte and signed it off again with the
same figures.

.. list-table::
   :header-rows: 1
   :widths: 14 26 44 16

   * - Target
     - Specification
     - Measured
     - Run
   * - Clock
     - 1,066.7 MHz (937.5 ps), setup at SS with 5% OCV
     - +40.1 ps worst setup at sign-off (+29.7 ps in the flow's own report and
       in check-slack)
     - r05 sign-off
   * - Hold
     - SS and FF, 8 ps uncertainty
     - +5.2 ps worst hold at sign-off, every mode and corner
     - r05 sign-off
   * - Size
     - about 85,000 placed instances (estimate); planned size 75,000 cells in
       the locked limits
     - 36,954 synthesized and 46,083 placed cells by sign-off's count; the
       flow reports 45,233 placed instances and 49,577 after the clock tree
       and repair, taps and macros included, fill excluded. Not reached: WAYS
       = 4 is fixed by the 21 register files, and nothing is padded
     - r05 sign-off, r05 flow
   * - Macros
     - 21 two-port 64x64
     - 21
     - r05 flow
   * - Floorplan
     - rectangle, 2:1, 66% starting utilization; die at most 19,110 um2
     - 2:1, 65.9% at floorplan, core 18,271 um2, die 19,106 um2 (195.48 x
       97.74 um)
     - r05 sign-off
   * - SLVT
     - none anywhere
     - none in the synthesized or routed netlist or the routed layout
     - r05 check-slvt
   * - Layers
     - signals M1 to M7, power grid M8 and M9
     - signals on M2 to M7, grid on M1, M2, M5 (over macros), M8 and M9
     - r05 sign-off routing
   * - Load throughput
     - 3 per cycle sustained
     - 3.000
     - r05 bench workload
   * - Store bursts
     - 2 per cycle
     - 2.000
     - r05 bench workload
   * - Commits
     - 1 per cycle sustained
     - 1.000
     - r05 bench workload
   * - Latency
     - forwarded data or miss within 5 cycles
     - 5 cycles, compared every cycle with the reference model
     - r05 bench
   * - Store visibility
     - a load in the next cycle sees the store
     - seen from the same cycle on
     - r05 bench forward
   * - I/O budgets
     - 420, 470, 515 ps in, 470, 420 ps out, APB 4 ns
     - constrained as specified, met at SS
     - r05 sign-off
   * - Clock slew at TT
     - 60 ps
     - 22.8 ps at the registers' clock pins, clocks 16 of 16 items (the flow
       reads 45.7 ps at a register file's clock pin)
     - r05 sign-off
   * - Static IR drop
     - 3% per rail, 1.2 mW per macro
     - 1.60% on VDD, 1.31% on VSS at 162.9 mW (estimate, typical-only macro
       view)
     - r05 sign-off
   * - Coverage
     - 90% of lines and branches
     - 100% of 430 lines, 100% of 149 branches
     - r05 sign-off, CI
   * - Mutants
     - 26 of 30, 14 of 20 in control logic
     - 30 of 30, 20 of 20
     - r05 sign-off mutants
   * - Views
     - LEF and Liberty match the routed database
     - LEF pins and die equal to the DEF; models within 3.1 ps of flat timing
       at SS and FF on 1,076 ports
     - r05 check-lef, check-views

Under L1 store misses (review finding D2, not a target) the bench measures
0.843 loads and 0.281 commits per cycle with one store in 16 held back for
100 cycles (``+test=store_miss``, r05 sign-off bench). *Anchor-SFC
interface* states the rate and its conditions.

Dense derivative (sfc_dense)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dense derivative is laid out at 75% starting utilization in a die of
183.60 x 91.80 um (16,854 um2, 12% smaller), with the core clock at
937.5 ps. ``PRODUCT=sfc_dense`` selects it, in a build folder of its own
(``build/sfc_dense``), with its own sign-off configuration
(``signoff/sfc_dense.toml``) and hand-off set.

.. figure:: ../runs/sfc_dense_placed.png
   :alt: Placed block, dense derivative

   The dense derivative placed (``make picture PRODUCT=sfc_dense``).

Every target of 1.0 holds for the derivative, with the die goal of its own
locked limits. Figures come from the sign-off run of record, r09 (commit
2948553, RTL frozen at 5504752), unless the last column names another run.
Run r12 rebuilt this layout byte for byte and signed it off again with the
same figures.

.. list-table::
   :header-rows: 1
   :widths: 14 26 44 16

   * - Target
     - Specification
     - Measured
     - Run
   * - Clock
     - 1,066.7 MHz (937.5 ps), setup at SS with 5% OCV and 28 ps uncertainty
     - +32.8 ps worst setup at sign-off (+24.4 ps in the flow's own report)
     - r09 sign-off, r08 flow
   * - Hold
     - SS and FF, 8 ps uncertainty, both modes
     - +7.4 ps worst hold at sign-off, every mode and corner
     - r09 sign-off
   * - Die
     - die_area_um2 at most 16,860 (locked goal)
     - 16,854 um2 (183.60 x 91.80 um)
     - r09 sign-off
   * - Floorplan
     - rectangle, 2:1, 75% starting utilization, 1.0's pin edges and die
       margins
     - 2:1, 74.9% at floorplan, core 179.28 x 89.64 um (16,071 um2), channels
       of 3.14 um, 5.31 um below the band; about 81% of the area outside the
       macros and halos after routing
     - r09 check-floorplan, r08 flow
   * - Size
     - planned size 75,000 cells in the locked limits
     - the same 36,954 synthesized cells as 1.0; 46,694 placed cells by
       sign-off's count; 44,796 placed instances and 50,014 after routing in
       the flow
     - r09 sign-off, r08 flow
   * - Macros
     - 21 two-port 64x64
     - 21
     - r09 sign-off
   * - SLVT
     - none anywhere
     - none in the synthesized or routed netlist or the routed layout
     - r09 check-slvt
   * - Layers
     - signals M1 to M7, power grid M8 and M9
     - signals on M2 to M7, grid on M1, M2, M5 (over macros), M8 and M9 (4.98
       um mesh)
     - r09 sign-off routing
   * - Throughput
     - 3 loads, 2 burst stores, 1 commit per cycle
     - 3.000, 2.000, 1.000 (the same RTL and bench)
     - r09 bench workload
   * - I/O budgets
     - as 1.0
     - constrained as specified, met at SS
     - r09 sign-off
   * - Clock slew at TT
     - 60 ps
     - 22.8 ps at the registers' clock pins (the flow reads 46.3 ps at a
       register file's clock pin)
     - r09 sign-off, r08 flow
   * - Static IR drop
     - 3% per rail, 1.2 mW per macro
     - 1.20% on VDD, 1.26% on VSS at 163.0 mW, against 1.60% and 1.31% for 1.0
       (the finer mesh) (estimate, typical-only macro view)
     - r09 sign-off
   * - DRC and LVS
     - clean
     - DRC and LVS pass (the deck ran on 38 of the die's 190 windows, as
       sign-off samples them; 30,929 markers in 14 rules that stock blocks
       break too are not judged, as for 1.0)
     - r09 sign-off
   * - Views
     - LEF and Liberty match the routed database
     - LEF pins and die equal to the DEF; models within 2.9 ps of flat timing
       at SS and FF
     - r09 check-lef, check-views
   * - Hand-off
     - stand-alone constraints, pin access through the abstract
     - the hand-off SDCs match the committed ones within 0.1 ps of slack on
       every port with nothing sourced; a trial top reaches 1,109 of 1,109
       pins with 0 router markers and cuts onto all 46 VDD and 46 VSS straps
     - r09 check-handoff-sdc, trial-top

The floorplan (*Anchor-SFC specification*, section "Dense derivative") was
decided from a trial placement (r06) and two fixes: a 4.98 um M9 mesh, at
which no band channel loses its rows to the grid, and a kept place for each
register file's clock leaf (r07, r08).

Open on the derivative:

- Its port bits lie in other orders along each edge than 1.0's and the
  grade's, because the pin placer ran on its layout. A top that swaps it
  for one of the others routes its wiring to the block again.
- It closes at the outline that 75% gives (see `Release 1.1`_).

Speed grade (sfc_1133)
~~~~~~~~~~~~~~~~~~~~~~

The speed grade is 1.0's outline and pins, closed with the core clock at
882.35 ps (1,133.3 MHz), with constraint files of its own
(``constraints/sfc_1133.*.sdc``), its own sign-off configuration
(``signoff/sfc_1133.toml``) and hand-off set. ``PRODUCT=sfc_1133`` selects
it. It drops into the core's floorplan in place of 1.0, because its
abstract's pins equal 1.0's (``make check-pins PRODUCT=sfc_1133``).

.. figure:: ../runs/sfc_1133_placed.png
   :alt: Placed block, speed grade

   The speed grade placed (``make picture PRODUCT=sfc_1133``).

Every target of 1.0 holds for the grade at its own period and port
budgets, with the die goal of its own locked limits (1.0's). Figures come
from the grade's first closure run, r11 (commit bcf1e02, RTL frozen at
5504752), unless the last column names another run. The sign-off run of
record of release 1.2, r12 (commit a6f57e5), rebuilt this layout byte for
byte and signed it off again with the same figures.

.. list-table::
   :header-rows: 1
   :widths: 14 26 44 16

   * - Target
     - Specification
     - Measured
     - Run
   * - Clock
     - 1,133.3 MHz (882.35 ps), setup at SS with 5% OCV and 28 ps uncertainty
     - +27.9 ps worst setup at sign-off (g_load[1].u_load_pipe.l2_way_seq[11]
       -> l3_oldest[2], the stage-3 age pick); +19.6 ps in the flow's own
       report
     - r11 sign-off, flow
   * - Starting point
     - 1.0's routed layout timed at 882.35 ps before any change
     - -15.0 ps on 26 endpoints at sign-off, -25.4 ps on 180 in the flow (age
       pick, retire check, array clock-gate enables, window pointers, store
       broadcast, way-byte select)
     - r10
   * - Hold
     - SS and FF, 8 ps uncertainty, both modes
     - +5.9 ps worst hold at sign-off, every mode and corner; +9.4 ps at FF
       into the array's registers (a scan hop) in the flow
     - r11 sign-off, array-hold
   * - Useful skew
     - at most 20 ps at SS, failing clock-gate enables and macro inputs only
     - none given; port register skew 15.8 ps at SS (bound 44.1 ps)
     - r11 sign-off
   * - Pins and outline
     - 1.0's outline, edges, order and places
     - die 19,106 um2 (195.48 x 97.74 um, goal at most 19,110); all 1,111 pins
       of the abstract equal to 1.0's in layer, shape and place
     - r11 sign-off, check-pins
   * - Size
     - planned size 75,000 cells in the locked limits
     - 1.0's synthesized netlist (36,954 cells); 49,903 placed cells by
       sign-off's count (1.0: 46,083)
     - r11 sign-off
   * - LVT share
     - RVT and LVT only
     - 45.7% of the logic cells by count, 39.0% by area (1.0: 31.0% and
       24.5%); no SLVT anywhere
     - r11 cell-mix, check-slvt
   * - Macros
     - 21 two-port 64x64
     - 21
     - r11 sign-off
   * - Layers
     - signals M1 to M7, power grid M8 and M9
     - signals on M2 to M7, grid as 1.0's
     - r11 sign-off routing
   * - Throughput
     - 3 loads, 2 burst stores, 1 commit per cycle at the grade's period
     - 3.000, 2.000, 1.000 (bench at 882.35 ps)
     - r11 bench workload
   * - I/O budgets
     - 395.3, 442.4, 484.8 ps in, 442.4, 395.3 ps out, half-period ports 441.2
       ps, APB 4 ns
     - constrained as specified, met at SS
     - r11 sign-off
   * - Clock slew at TT
     - 60 ps
     - 22.3 ps at the registers' clock pins
     - r11 sign-off
   * - Static IR drop
     - 3% per rail, 1.275 mW per macro
     - 1.70% on VDD, 1.39% on VSS at 173.5 mW (estimate, typical-only macro
       view)
     - r11 sign-off
   * - DRC and LVS
     - clean
     - DRC and LVS pass
     - r11 sign-off
   * - Views
     - LEF and Liberty match the routed database
     - LEF pins and die equal to the DEF; models within 2.9 ps of flat timing
       at SS and FF
     - r11 check-lef, check-views
   * - Hand-off
     - stand-alone constraints, pin access through the abstract
     - hand-off SDCs match the committed ones within 0.000 ps of slack; trial
       top reaches 1,109 of 1,109 pins, 0 markers, VDD 42/42, VSS 38/38
     - r11 check-handoff-sdc, trial-top

The grade (*Anchor-SFC specification*, section "Speed grade") closed at its
first layout. It is 1.0's netlist and settings with the grade's
constraints, so that placement and every repair work against 882.35 ps
(r10 times 1.0's layout at the grade's period, r11 closes it). No useful
skew and no pin move were needed.

Open on the grade:

- Its worst path, the stage-3 age pick (+27.9 ps at sign-off), is logic
  depth of the RTL, 19 cells through the pairwise modular age compares. A
  faster grade would need that stage changed, which the frozen RTL does not
  allow.
- Its hold at FF into the array's registers is +9.4 ps in the flow's
  extraction (a scan hop). Its 256 array endpoints under 15 ps are padded
  by the flow's usual hold repair, not by a rule of their own.

Functional ECO (sfc_eco1)
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO is release 1.0 with CONTROL[3] PARTIAL_OFF, which answers replay
where a load would be answered partial. ``PRODUCT=sfc_eco1`` selects it,
with its own sign-off configuration (``signoff/sfc_eco1.toml``, 1.0's
limits, a ``[frozen]`` table and the ECO's goals) and hand-off set. Its
pins equal 1.0's.

The RTL and testbench changes are patches in ``eco/`` that make applies to
copies. The ECO applies ``eco/rtl.patch`` and ``eco/tb.patch`` to copies in
``build/sfc_eco1/src``, synthesizes the patched RTL only for equivalence,
and patches 1.0's routed layout (``build/sfc/6_final.odb``, which make
brings up to date first) with ``eco/patch.tcl``. That script adds 21 cells,
moves or removes none and reroutes 66 nets. The design description
``design.sfc_eco1.json`` names the patched copies under ``build/``, so the
ECO's sign-off runs with the default build folder ``build``.

.. figure:: ../runs/sfc_eco1_cells.png
   :alt: The ECO's cells on release 1.0's layout

   The ECO's 21 cells, marked in red on 1.0's placed layout (``make
   picture PRODUCT=sfc_eco1``). The register block and write data bit 3
   are on the west edge, and one gate in each of the three load pipes'
   response logic and the buffer between them below the band.

Every target of 1.0 holds for the ECO with 1.0's locked limits, and the
ECO adds its own. Figures come from the ECO's first run, r13 (commit
c7df6bd), and its bench run on commit 05e3319, unless the last column
names another run.

.. list-table::
   :header-rows: 1
   :widths: 14 26 44 16

   * - Target
     - Specification
     - Measured
     - Run
   * - Function
     - CONTROL[3] PARTIAL_OFF: a load that would be answered partial is
       answered replay while the bit is 1 in its status stage
     - patched RTL and layout proved equal (``make equivalence``, sign-off
       equiv and rtl); bench runs every status with the bit at 1, the wait
       across the supplying stores' dones, 16 CONTROL writes with loads in
       every stage, both bits set, the counters (each of LOADS, HITS, PARTIALS
       and REPLAYS read exactly past 65,536) and each reset alone
     - r13, bench
   * - Cells added
     - at most 80 logic cells
     - 21 (four flops, 17 gates and buffers)
     - r13 sign-off frozen
   * - Cells removed
     - at most 20 logic cells
     - 0 (115 fillers removed under the new cells and 9 put back, which
       sign-off does not count)
     - r13 sign-off frozen
   * - Nets rerouted
     - at most 400
     - 66
     - r13 sign-off frozen
   * - Frozen
     - 1.0's ports, pins, pin order, outline, placement, clock tree, M8 and M9
     - unchanged, but for the four new flops on existing clock leaves
     - r13 sign-off frozen
   * - Clock
     - 937.5 ps, setup at SS with 5% OCV
     - +40.1 ps at sign-off, 1.0's path; the changed cones kept at least +47.5
       ps in the flow (port 2's data, from +194.4 ps before the patch)
     - r13 sign-off, flow
   * - Hold
     - SS and FF, 8 ps uncertainty, both modes
     - +5.2 ps at sign-off, 1.0's scan hop; the new pin path ``apb_pwdata[3]``
       +6.0 ps
     - r13 sign-off
   * - Die, IR drop, power
     - 19,110 um2, 3%
     - 19,106 um2; 1.60% at 162.86 mW (estimate, typical-only macro view)
     - r13 sign-off
   * - DRC and LVS
     - clean
     - pass
     - r13 sign-off
   * - Throughput
     - 3 loads, 2 burst stores, 1 commit per cycle with the bit at 0
     - 3.000, 2.000, 1.000
     - bench workload
   * - With the bit at 1
     - recorded
     - 3.000 loads per cycle on the workload, which has no partial overlap;
       1.199 loads retired (2.911 answers) per cycle when one store in 8
       writes only its low word
     - bench partial_off_all
   * - Views and pins
     - LEF and Liberty match the routed database; pins equal 1.0's
     - models within 3.1 ps of flat timing at SS and FF; all 1,111 pins equal
       to 1.0's
     - r13 check-views, check-pins

The ECO (*Anchor-SFC specification*, section "Functional ECO") changes
1.0's routed layout by script and nothing else. The frozen RTL, testbench,
constraints and 1.0's flow scripts are untouched, and its RTL and bench
changes are patches in ``eco/``. Its model of the change (``make model``,
part 3 of the pipeline model) holds every property with the bit sampled
where the design samples it.

Open on the ECO:

- Its register block took four flops and 17 gates where the plan estimated
  one flop and 10 to 20 gates. 1.0's synthesis had removed write data bit 3
  from the pin to the core side, so its path was added with bit 2's cells
  copied (run r13).
- Its pipeline model was written and run beside the RTL patch, not before
  it. It found no fault in the patch, and its traces of deliberately wrong
  models are bench tests (``partial_off_model``). It leaves out the
  remainder-tag replay, data, S and the counters, loads back to back and
  more than one followed load (*Protocol models*). The trace in which the
  bit changes between a load's array read and its status stage can't be
  set cycle-exactly over APB, so the bench covers it only through its 16
  CONTROL writes in traffic.
- Its changed cones kept +47.5 ps or more, so no repair was made. Repair by
  Vt swap in place and added buffers is written in the plan but not
  scripted, and was never exercised.
- Its bench runs twelve runs, sign-off's limit, so ``partial_off_all
  +seed=3`` takes the place of ``random +seed=3``, and seed 3's random
  traffic runs inside it with the bit at 1. Counter bits 18 and up are
  never read as 1, and STORES is not taken past 65,536.

Spare-cell base (sfc_spare)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare-cell base is release 1.0's netlist, constraints, outline, pins,
flow and settings, laid out again with 612 spare cells (36 clusters of 16
spares and a tie-low cell) added after global placement. A fix made once
the base layers are on masks then needs new signal metal only.
``PRODUCT=sfc_spare`` selects it, with its own sign-off configuration
(``signoff/sfc_spare.toml``, 1.0's limits), a hand-off set with a spare
map, its own spare check (``make check-spares``) and the trial of a
metal-only fix (``make fitness``). Its pins equal 1.0's.

.. figure:: ../runs/sfc_spare_spares.png
   :alt: The spare cells of sfc_spare on its routed layout

   The base's 36 clusters on its routed layout (``make spare-picture
   PRODUCT=sfc_spare``, cells enlarged). Red marks ``clk_core`` flops,
   magenta ``clk_apb`` flops (clusters a0 and a1 beside the APB bridge, on
   the west edge), blue inverters and buffers, cyan hold cells, green two-
   to five-input gates, orange AND-OR and OR-AND gates and black tie cells.
   The 8 x 4 grid covers the logic below the band, and f0 and f1 serve the
   logic beside the filter group in the south-east.

Every target of 1.0 holds for the base with 1.0's locked limits. Figures
come from the base's first layout and sign-off, r15 (commit 8bc37a2), and
the trial of a metal-only fix, r16 (commit ad6c65d). The record r17 and
the release run r18 (commit dc55425) rebuilt the same layout and gave the
same sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 14 26 44 16

   * - Target
     - Specification
     - Measured
     - Run
   * - Function
     - 1.0's netlist; spares outside every RTL cone
     - equivalence with 1.0's synthesis and the RTL (sign-off equiv and rtl,
       ``make equivalence``)
     - r15
   * - Spares
     - about 16 a cluster, 28 to 36 clusters, 450 to 600 cells, under 0.5% of
       the core
     - 16 and a tie-low cell in each of 36 clusters, 612 cells (576 spares, 36
       ties), 81.7 um2, 0.45% of the core's 18,271 um2
     - r15 check-spares
   * - Reach
     - a spare of every kind within 25 um of every standard cell outside the
       macro channels
     - 20.0 um at worst (OAI22 19.98 um); ``clk_core`` flops 19.2 um from
       their registers; channel cells up to 39.5 um; ``clk_apb`` flops 57.1 um
       from ``u_apb_bridge.write``, the one APB register in the logic area
     - r15 check-spares
   * - Connections
     - inputs tied, outputs open, flops on their cluster's clock in a chain of
       its domain, never last
     - pass; 68 ``clk_core`` and 4 ``clk_apb`` spare flops; chains 333 to 334
       (core) and 76 (APB), 32 chains, scan ports unchanged
     - r15 check-spares, scan-sim
   * - Utilization
     - 1.0's outline and 66% start
     - die 195.48 x 97.74 um; at the start 65.9% without the spares and 66.3%
       with them, routed 71.59% and 72.03%
     - r15
   * - Clock
     - 937.5 ps, setup at SS with 5% OCV
     - +32.0 ps at sign-off (1.0's stage-3 age pick class; 1.0: +40.1 ps)
     - r15 sign-off
   * - Hold
     - SS and FF, 8 ps uncertainty, both modes
     - +4.7 ps at sign-off, ``scan_in[31]`` into the APB chain's first flop
       (1.0: +5.2 ps)
     - r15 sign-off
   * - Die, IR drop, power
     - 19,110 um2, 3%
     - 19,106 um2; 1.60% at 163.12 mW (estimate, typical-only macro view)
     - r15 sign-off
   * - DRC and LVS
     - clean
     - pass
     - r15 sign-off
   * - Fitness
     - the PARTIAL_OFF change on spares with signal metal only, positive setup
       and hold at SS and FF in both modes, cells, M1, M8, M9 and supply nets
       unchanged
     - 21 cells on spares of six clusters, 56 nets rerouted, 497 um of wire
       added, every cone positive (port 2's data +97.6 ps, bit 3's new hold
       path +9.2 ps), block worst +21.9 / +5.1 ps as the base; comparison with
       the base passes
     - r16
   * - Views and pins
     - LEF and Liberty match the routed database; pins equal 1.0's
     - models within 2.9 ps of flat timing at SS and FF; all 1,111 pins equal
       to 1.0's
     - r15 check-views, check-pins

The base (*Anchor-SFC specification*, section "Spare cells") closed at its
first layout with 1.0's flow and settings and one added stage (r15). The
trial of a metal-only fix (r16) made the whole PARTIAL_OFF change on its
spares with positive slack in every changed cone and no change to cells,
M1, M8, M9 or the supply nets, so neither the mix nor the clusters were
changed.

Open on the base:

- Its ``clk_apb`` spare flops sit in a0 and a1 beside the bridge's pins
  and the register block. The one APB register in the logic area,
  ``u_apb_bridge.write`` at (50.0, 42.0) um, is 57.1 um from them, so a fix
  there would need a long wire or a flop from another clock's cluster. The
  check reports that reach and does not bound it (r15).
- Spare flops cannot be dont_touch (the tree builder stops on them), so
  repair sized five of them (four SDFHx4 in a0 and a1, one SDFHx2). The map
  gives each spare's master as placed.
- Cells in the band's and the filter group's channels are up to 39.5 um
  from a spare, reached from the clusters along the band's south edge.
- The base holds 612 cells, just over the plan's "some 450 to 600",
  because the 8 x 4 grid and the four extra sites each carry 17.
- In the trial the load pipes lost more setup than in the ECO (port 2's
  data 226 ps against 147 ps), from the 98 um run to the buffer spare and
  answer gates 7 to 14 um from their zeroing gates. A fix on that path
  with less slack would need spares nearer than the grid gives (r16).
- The trial is timed and compared with the base but not signed off. It
  has no GDS, DRC or antenna check, and its equivalence with the ECO's RTL
  was proven by hand on a netlist with the spare flops renamed (r16). The
  router also rewired one scan-enable net beside a1 whose pins did not
  change, which the base's rules allow.
- The spare stage runs inside the placement stage, between global
  placement and the scan stitching, so it has no database of its own to
  restart from. Placement with it takes about 15 s.

Metal-only ECO (sfc_mo1)
~~~~~~~~~~~~~~~~~~~~~~~~

The metal-only ECO is the spare-cell base with CONTROL[3] PARTIAL_OFF (as
in ``sfc_eco1``) and a new CONTROL[4] FLAG_ALL, which flags every retire
check whose load had a store in flight. It is made on the base's routed
layout in signal metal alone. 41 spares are wired, no cell is added,
removed, resized or moved, 92 nets are rerouted, and only the masks of M2
to M7 and V1 to V6 change. ``PRODUCT=sfc_mo1`` selects it, with its own
sign-off configuration (``signoff/sfc_mo1.toml``, 1.0's limits, a
``[frozen]`` table against the base and zero-cell goals) and a hand-off set
with the spare map and the mask list. Its pins equal 1.0's.

The RTL, testbench and model changes are patches in ``eco/``, and
``metal/`` holds its make include and scripts. The fix applies
``eco/rtl.patch``, ``eco/flag_all_rtl.patch``, ``eco/tb.patch`` and
``eco/flag_all_tb.patch`` to copies in ``build/sfc_mo1/src`` (named by
``design.sfc_mo1.json``) and wires the base's routed layout
(``build/sfc_spare/6_final.odb``, which make brings up to date first) with
``metal/wire.tcl``.

.. figure:: ../runs/sfc_mo1_spares.png
   :alt: The used spares and their new wires on sfc_mo1's layout

   The metal-only ECO on the base's routed layout (``make picture
   PRODUCT=sfc_mo1``, cells enlarged), with the 41 used spares (red flops,
   orange gates), their new wires in blue, and the spares left in grey.
   PARTIAL_OFF runs from the register block on the west edge to the three
   load pipes' answer gates below the band, and FLAG_ALL across the middle
   to the flag gates beside the filter group. The write data paths of bits
   3 and 4 stay in the register block and the bridge.

Every target of 1.0 holds for the fix with 1.0's locked limits, and the
fix adds its own. Layout figures come from its first layout, r20 (commit
1a567af, rebuilt the same by every later commit), and sign-off figures
from its record, r21 (commit 70dca7d), unless the last column names
another run.

.. list-table::
   :header-rows: 1
   :widths: 14 26 44 16

   * - Target
     - Specification
     - Measured
     - Run
   * - Function
     - CONTROL[3] PARTIAL_OFF as in ``sfc_eco1``; CONTROL[4] FLAG_ALL flags
       every retire check with L different from S, sampled in r+2, never S = L
     - routed netlist proved equal to the patched RTL (sign-off equiv and rtl;
       ``make equivalence`` on the copy renamed by the spare map's name map,
       exit 0); bench with the bit at 0, at 1 and toggling at each edge of a
       check's life, with both other bits, across each reset, FLAGS read
       exactly, and a progress run with the bit at 1; message model keeps its
       progress property with FLAG_ALL free and fails it when every check is
       flagged
     - r21, ``make model``
   * - Cells
     - none added, removed, resized or moved, fill included
     - 0, 0, 0, 0; 41 spares wired
     - r21 goals, frozen
   * - Nets rerouted
     - at most 200, twice the plan's estimate
     - 92 (33 new, 59 with other pins), 1,202 um of wire on M2 to M7
     - r21 goals, r20
   * - Frozen
     - the base's ports, pins, pin order, outline, placement, base layers,
       clock tree, M1, V7, M8, V8, M9
     - unchanged; M1's 83 new VIA12s excepted with their reason, and the M1
       mask unchanged
     - r21 frozen, mask list
   * - Masks
     - only M2 to M7 and V1 to V6 may change
     - 12 of 41 GDS layers changed: M2 to M7 and V1 to V6
     - r20 ``make mask-list``
   * - Clock
     - 937.5 ps, setup at SS with 5% OCV
     - +20.7 ps at sign-off, ``check_slot[1]`` to ``rex_flag[0]`` through
       FLAG_ALL's gate (the base: +32.0 ps); the changed cones +98.2 ps or
       more but the flags (+9.3, +14.9, +120.8 ps in the flow)
     - r21, r20
   * - Hold
     - SS and FF, 8 ps uncertainty, both modes
     - +4.7 ps at sign-off, the base's ``scan_in[31]`` path, timed first after
       the wiring (+5.1 ps in the flow before and after); new write data paths
       +9.0 and +21.7 ps
     - r21, r20
   * - Die, IR drop, power
     - 19,110 um2, 3%
     - 19,106 um2; 1.60% at 163.12 mW (estimate, typical-only macro view)
     - r21
   * - DRC and LVS
     - clean
     - pass
     - r21
   * - Throughput
     - 3 loads, 2 burst stores, 1 commit per cycle with both bits at 0
     - 3.000, 2.000, 1.000
     - r21 bench
   * - With FLAG_ALL at 1
     - recorded
     - 0.187 loads retired and 0.062 commits per cycle on a mix with stores in
       flight (3.000 and 1.000 at 0); PARTIAL_OFF's figures as in ``sfc_eco1``
     - r21 bench
   * - Spares left
     - recorded
     - 535: 0 ``clk_apb`` flops, 64 ``clk_core`` flops, 471 gates and buffers;
       a1's hold cell kept beside the tightest hold path
     - r20 check-spares
   * - Views and pins
     - LEF and Liberty match the routed database; pins equal 1.0's
     - models within 2.9 ps of flat timing at SS, TT and FF; all 1,111 pins
       equal to 1.0's
     - r21 check-views, check-pins

The fix (*Anchor-SFC specification*, section "Metal-only ECO") closed at
its first layout (r20). The mapping put every cell of both changes on a
free spare of its exact function, the changed nets routed with no router
violation, and no repair was needed. Its record (r21) gave SIGNOFF PASS
with every base layer frozen and zero cells added, removed, resized or
moved. The RTL, testbench and models stay frozen, and the FLAG_ALL patches
(``eco/flag_all_*.patch``) come on top of the ECO's own. The message model
got FLAG_ALL and passed before the RTL patch was committed. The RTL patch
had been written at the start of the job.

Open on the fix:

- Sign-off books a VIA12 as an object on M1, so the fix's 83 new V1 cuts
  are M1 changes to its ``[frozen]`` check. They are listed under
  ``except`` with that reason, which the plan did not expect. The M1 mask
  is unchanged (the GDS XOR of ``make mask-list``), and ``make
  compare-base`` finds no M1 wire changed, but sign-off itself no longer
  checks M1 on those nets (r20).
- The fix took all four ``clk_apb`` spare flops, so a later fix that needs
  a register on the APB clock needs a new base. After the fix the free
  AO21 and NOR2 spares are up to 39.3 um from cells beside the filter
  group, and OAI22 and AND5 up to 36.5 and 28.0 um from cells beside the
  bridge (r20 check-spares, reported, not bound).
- FLAG_ALL's gates stand 13.7 to 19.1 um from the flag registers (no AO21
  spare is nearer), so the flags became the block's worst setup paths,
  +20.7 ps at sign-off against the base's +32.0 ps (r21).
- The mask list cannot tell signal from supply metal on M2 and M5, which
  share a GDS layer. ``make compare-base`` holds the supply nets to the
  base's instead.
- The released message model's liveness "core drains" cannot fail,
  because its core-reset rule is always enabled and empties the window
  from any state. The FLAG_ALL copy gives it force with a steady core (no
  reset, squash or bit change until the window is empty), which a wrong
  copy fails. The released model is unchanged. In the FLAG_ALL message
  model the bit is a choice of each retire, not a state bit with a toggle
  rule (that doubled the states). The pipeline copy holds one check at a
  time in the flag stages and leaves out rules (c) and (d), the core
  reset's clear, the APB write window and FLAGS, which the bench covers.
  One wrong copy (``model-case-messages-oldest-live``) was run only outside
  make (*Protocol models*).
- In the FLAG_ALL bench, only the probe's single-edge check tells a wrong
  sampling cycle (r+1 or r+3) from r+2, because APB writes are not
  cycle-exact. Rule (b) with the bit at 1 is covered by random traffic
  only, and two minimum-count guards of the runs were never seen failing.
  No mutant that sign-off drew touched the FLAG_ALL lines, which 15 wrong
  copies of the patched RTL cover instead. ``flag_all_all +seed=2`` takes
  the place of ``random +seed=2``, which it runs first unchanged, so
  sign-off stays at twelve runs.


Derivative with 128 sets (sfc_sets128)
--------------------------------------

The derivative has twice the table (128 sets by 4 ways, 512 stores) and a
512-entry filter on 21 two-port 128x64 register files, for a core that
keeps up to 448 stores in flight. It keeps 1.0's ports, pin edges, clocks,
modes and budgets in a larger outline (die 243.00 x 121.50 um, 29,524.5
um2, at 66%). The design description ``design.sfc_sets128.json`` defines
``SFC_SETS128``, which the RTL, the reference model and the testbench read.
``PRODUCT=sfc_sets128`` selects it, with its own kit
(``build/kit_sets128``), synthesis (``build/sfc_sets128/synth.v``, with the
define), constraint files (``constraints/sfc_sets128.*.sdc``) and sign-off
configuration (``signoff/sfc_sets128.toml``, its own locked limits). It is
signed off alone with ``make signoff-product PRODUCT=sfc_sets128`` until it
closes. Its RTL is frozen, and its first full pass is not clean.

RTL freeze and first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at commit 8b45108. The set count and the
filter's size are parameters of ``sfc_pkg``, chosen by the define
``SFC_SETS128``, and the macro type's wrapper is chosen by the same define.
Built without it, the sources give release 1.5's synthesized netlists byte
for byte (``cmp`` of ``build/sfc/synth.v``, ``build/sfc_eco1/synth.v`` and
``build/sfc_mo1/synth.v`` against a build of 9010685). ``make -n
PRODUCT=P gds views handoff signoff-product`` into an empty folder prints
what it printed at 9010685 for the four base products, and for the two
ECOs but for ``--fuzz=0`` on their patch lines
(``scripts/compare_commands.sh``). Every ECO patch now applies with no
fuzz. The two testbench patches were rebased with hunk headers and context
lines changed only. At 64 sets all twelve bench runs' logs are byte for
byte those of before the change. Frozen at 66%, the RTL gives a die of
**29,524.5 um2** (243.00 x 121.50 um), against 1.0's 19,106 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 48 12

   * - Figure
     - ``sfc_sets128``
     - Run
   * - Synthesized cells (first and last synthesis), flops
     - 65,711, 18,339 (1.0: 36,975, 10,342)
     - r23a
   * - Core, die
     - 238.68 x 119.34 um at 66.0%, 243.00 x 121.50 um
     - r23a
   * - Placed setup at SS, ideal clocks
     - -32.7 ps (window pointers); array read +16.2 ps, victim choice +64.5 ps
     - r23a
   * - Clock tree stage, setup SS / hold FF
     - +10.8 ps / +5.9 ps
     - r23b
   * - Routed setup SS / hold FF, flow
     - +12.5 ps (128:1 array read) / +6.4 ps; victim choice +23.5 ps into the
       enables, +26.5 ps into the masks
     - r23b
   * - Sign-off setup / hold
     - +27.3 ps / +6.1 ps
     - r24
   * - Power, IR drop
     - 169.1 mW, 1.69%
     - r24
   * - Capacity forward rate (goal 0.45)
     - 0.535 (1.0 on the same workload by hand: 0.309)
     - r24, bench
   * - Mutants, coverage
     - 30 of 30 and 20 of 20; 433 of 433 lines, 149 of 149 branches
     - r24
   * - Router markers
     - 7,926, all at the register files' pins
     - r23b, r24

Sign-off (``make signoff-product PRODUCT=sfc_sets128`` from a clean clone
of eb70b8b, r24) ends in **SIGNOFF OPEN**. 25 checks pass, and routing,
DRC, LVS and record are open, each under its row in ``signoff/pending``
with its figure. The cause of the first three is the kit's 128x64
abstract. Its M4 supply bars start 24 nm from the signal pins (the 64x64
one's start 72 nm away), so a wire that enters a pin level with or next to
a bar ends closer to the bar than the technology allows.

Every own check passes on the derivative, with check-route open on the
same row: floorplan, scan shift through all 32 chains, the four-state check
with the macros' content unknown, check-slvt, check-slack, the views at SS,
TT and FF, check-lef, the hand-off SDC and the trial top. CI builds it
beside the others. 156 steps passed in 1,953 s on a clean clone of c64b80f
(the last code change, with r25 beside its first 12 minutes), and in
2,044 s on 3d1d0fb beside r24. 1.0's capacity figure came from the same
workload at 64 sets, run by hand (``make -f tools/sim.mk sim
TEST=random_capacity SEED=3``), outside 1.0's sign-off.

.. figure:: ../runs/sfc_sets128_placed.png
   :alt: Placed block with 128 sets

   The derivative placed (``make picture PRODUCT=sfc_sets128``, r24). The
   18 load-port register files stand in nine mirrored pairs along the north
   edge, the three filter copies in the south-east, and the array and the
   load pipes below the band.

Pin access and sign-off of record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router entered every register-file pin level with or near a supply
bar through a via up to M5, whose area patch ran toward or into the bar.
The route stage now keeps vias on V3 and V4 off a strip along each pin
edge, so every pin is entered on its own M4 track from outside, and the
block routes with no marker (r26, with two other attempts that left 6,517
and 8,062 markers). The three V5 markers of the deck were cut pairs of
the same via stacks and went with them. The extraction no longer keeps
its result on shorted routes. On the clean layout (r27) every sign-off
check passes, with setup +27.8 ps at SS and hold +6.0 ps at FF, and the
record run from a clean clone of ccdc4ce (r28) gives **SIGNOFF PASS** with
19 figures recorded. The derivative's views are committed, and its
integration notes have a section of their own. The flow change is taken by the
derivative's settings alone: the CI build of 2487733 (four threads) gave
``final.def``, ``final.v`` and ``6_final.spef`` of all six released
products cmp-equal to a fresh build of release 1.5's commit 9010685, and
every committed view equal to its rebuilt copy.

Open on the derivative
~~~~~~~~~~~~~~~~~~~~~~

- Release 1.6, a clean ``make signoff`` of all seven products with the
  release bars, has not been run yet. r28's hand-off set names a tree that
  is dirty only by its own record rows.
- The pins take 1.0's edges and regions, each group in 1.0's sequence, but
  within a group the pin placer's order, as in the dense derivative. 1.0's
  exact order cost 5.7 ps of placed setup and cut a scan chain, whose cause
  was not traced (r23c).
- The capacity workload does not run flagged or replayed loads again, and
  its dones do not wait for them. The figure does not depend on it, which
  the plan explains and a lawful core on the same stream shows by hand
  (``+keep_done_rule``: 822 loads at 128 sets and 693 at 64, none with
  another answer or check).
- The live-window sweep reaches A-1 in wrapped windows for every entry,
  with every bit of its number both ways at both edges, and fails the
  hand-made copy ``live_allocated_bit3``. It cannot reach an entry dead
  just above A after a squash, so a copy reading bit 3 of one entry's
  number as 0 in the compare with A passes every run. The four-state check
  cannot see a fault that reaches the answers only through an ``if``.


Flow, CI and own checks
-----------------------

- The RTL changed last at commit 14dc95a: a core reset keeps an APB answer
  whose acknowledge is high until the synchronized request falls (the
  bridge could otherwise take read data and error that the reset had just
  cleared). Before it the RTL was frozen at 8b45108, where the set count and
  the filter's size became parameters chosen per product, and at 5504752
  before that. A later RTL change needs a reason from a report, a review or
  a failing test, named in its commit message.
- The flow builds all seven products from a clean checkout to GDS side by
  side at four threads each, each on its own outline, row count and pin
  places. The patch stage of ``sfc_eco1`` on 1.0's routed layout, the
  wiring stage of ``sfc_mo1`` on the spare-cell base's, and the base's
  trial of a metal-only fix followed release 1.0's netlist gate by gate;
  they are kept in ``eco/``, ``metal/`` and ``flow/fitness.mk``, outside
  the build and CI, and run at commit c1ebd11. CI runs all seven at full
  size through detailed routing and GDS with early sign-off and the own
  checks on each. CI on a clean clone of af612f7 with an empty HOME passed 161 steps, 0 failed, in 2,049 s, beside the last two record runs.
- Own checks stand beside sign-off, each seen to fail on a bad input kept
  in ``tests/cases/`` (``make cases PRODUCT=...``). They cover SLVT cells
  (``check-slvt``), the floorplan and scan targets of each product
  (``check-floorplan``), the routed layout against the pending list
  (``check-route``), slack on the extracted layout (``check-slack``), the
  scan shift through all 32 chains (``scan-sim``), the four-state reset
  check of the control outputs (``xcheck``), the abstract LEF against the
  routed DEF (``check-lef``), the timing models against flat timing at SS,
  TT and FF (``check-views``), the stand-alone hand-off constraints against
  the committed ones (``check-handoff-sdc``) and a trial top routed around
  the abstract (``trial-top``). For the grade, ``sfc_eco1``, ``sfc_mo1``
  and the spare-cell base they add the abstract's pins against 1.0's
  (``check-pins``), and for the base its spares (``check-spares``). The
  fitness trial's, the wiring stage's and the mask list's checks and cases
  stay with those stages at c1ebd11.

CI's test command, ``bash .ci/run``, runs the testbench (also at the
grade's period, on the patched copies and at 128 sets), coverage, mutants
and the four-state reset check beside the seven products' flows at full
size to GDS, early sign-off, the own checks, the views and their checks,
the stand-alone constraints, the trial top, the hand-off set, equivalence
of each routed netlist with its RTL, the pin checks against 1.0's, the
spare check, and the quick bad-input cases of the four base products.

Further make targets:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make trial-top``
     - Places the product's abstract in a top of its own and routes every pin
       to the top's edge
   * - ``make check-handoff-sdc``
     - The stand-alone hand-off SDCs against the committed constraints,
       without the sign-off helper
   * - ``make check-pins PRODUCT=sfc_1133``
     - The grade's (or another product's) abstract against 1.0's: outline and every
       pin's layer, shape and place
   * - ``make check-spares PRODUCT=sfc_spare``
     - The spare check on the routed base: clusters and kinds, reach, ties and
       open outputs, the spare flops' clocks and chains
   * - ``make spare-map PRODUCT=sfc_spare``, ``spare-picture``
     - The base's hand-off spare map and its picture
   * - ``make fitness``, ``wire``, ``patch`` (at commit c1ebd11)
     - The base's trial of a metal-only fix, the metal-only ECO's wiring onto
       the base's spares with its base comparison and mask list, and the
       functional ECO's patch stage on 1.0's routed layout, as they ran for
       release 1.5; no longer part of the build
   * - ``make setup-classes``, ``setup-classes-signoff``, ``array-hold``,
       ``power-makeup``, ``cell-mix``, ``model-ports``
     - Closure and integration reports: setup endpoints by class in the flow's
       and in sign-off's timing, hold into the tag array, the power figure by
       its parts, the Vt mix, the models' port tables
   * - ``make sets128-cases``
     - The 13 wrong copies of the 128-set RTL, each passing only when its
       named bench run fails at 128 sets (``make case-sets128-NAME`` for one,
       ``sets128-unpatched`` for the RTL itself; about 2.5 minutes each)
   * - ``bash scripts/compare_commands.sh REFERENCE``
     - Each released product's flow commands (``make -n``) against a checkout
       of another commit

Open items of the flow and the hand-off:

- A flat re-timing of the hand-off SDC in the router's timer gave output
  slacks up to 35.8 ps below sign-off's (for example ``rsp0_data[40]`` at
  SS, 199.3 against 235.1 ps), and about 29 ps below on sign-off's
  extraction. Inputs agreed within 0.7 ps there. The cause was not traced.
  ``check-handoff-sdc`` compares the hand-off copy with the committed SDC
  in one timer and agrees within 0.000 ps.
- The overflow guard of the routing stage was never seen to fire, because
  the global router stops on congestion first.
- ``check-slack`` times the functional mode only, and ``check-route`` takes
  the router's markers from the finish stage's report rather than checking
  the database again.
- The abstract obstructs M8 and M9 over the block as well, so a top's grid
  reaches the block's M9 straps from the Pad layer through V9, as the trial
  top does. A top grid on M8 or M9 cannot cross the block.
- The hand-off constraints hold the reference pins that the sign-off helper
  chooses on the flow's extraction with all three corners loaded. Sign-off
  chooses one pin a corner on its own extraction. In sign-off's timing the
  two pins arrive within 0.43 ps of each other on every product, but the
  flow's extraction, which the hand-off SPEF holds, puts the whole tree up
  to 1.66 ps later than sign-off's (*Anchor-SFC integration notes*, section
  "Timing at the top").
