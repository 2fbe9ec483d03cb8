Run r11: the speed grade's first layout meets 882.35 ps
=======================================================

``make gds PRODUCT=sfc_1133`` at four threads, from the working tree that
became commit bcf1e02 (the flow include then lacked only three lines of
comment), followed by ``make signoff-product PRODUCT=sfc_1133 SIGNOFF_JOBS=8
SIGNOFF_OPTIONS=--record``: sign-off and every own check on the same build.
The flow was then run again at commit b7c6416 for all three products side
by side, and gave the same routed DEF, netlist and extraction byte for byte
(``md5sum`` before and after), so the run repeats.

The idea judged here is the simplest one: the grade is 1.0's netlist and
flow settings with the grade's constraints, so that timing-driven
placement, the placement stage's repair, the repair after the clock tree
and the routing stage's repair all work against 882.35 ps. It was judged at
placement (+4.5 ps with ideal clocks, no overflow later) and after the tree
(+18.6 ps setup, +4.9 ps hold at FF) before routing, and it closed. The
other fixes that the issue lists (placing the broadcast drivers toward the
band, cloning the gate-enable decode, moving hold buffers off the critical
branch, useful skew) were not needed and were not tried.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (937.5 ps)
     - Speed grade (882.35 ps)
   * - Placed setup WNS at SS, ideal clocks
     - +15.9 ps
     - +4.5 ps
   * - Placement stage's repair: buffers, resized (of them to another Vt)
     - 1,804; 8,259 (5,513)
     - 3,234; 24,323 (15,704)
   * - Repair after the tree: buffers, resized (Vt), hold buffers
     - 1,644; 26,759 (14,841); 1,056
     - 4,168; 28,361 (12,278); 1,041
   * - Setup / hold FF after the tree
     - +22.1 / +5.3 ps
     - +18.6 / +4.9 ps
   * - Global route: overflow; setup / hold FF before and after its repair
     - 0; +10.4 / -2.4, +10.4 / +7.1 ps
     - 0; +2.1 / +3.1, +2.1 / +6.8 ps
   * - Routed setup at SS / hold at FF (flow's extraction); router markers
     - +29.7 / +6.4 ps; 0
     - +19.6 / +6.2 ps; 0
   * - Cell area with macros after routing (flow)
     - 13,110 um²
     - 13,472 um²
   * - Logic cells placed (``make cell-mix``); LVT share by count / area
     - 46,083; 31.0% / 24.5%
     - 49,903; 45.7% / 39.0%
   * - Register clock insertion at SS, skew; macro pins from the mean
     - 225.1 ps, 23.7 ps; +2.5 to +16.4 ps
     - 223.8 ps, 25.2 ps; -1.1 to +14.8 ps
   * - Wire length
     - 471,345 um
     - 477,154 um

Sign-off (``signoff run signoff/sfc_1133.toml --record``, 1,331 s at eight
jobs): **SIGNOFF PASS**, 29 checks passed; frozen, antenna, levels, faults
and record not applicable (record written). Figures recorded in
``runs/signoff.csv``:

- Setup +27.9 ps at SS (g_load[1].u_load_pipe.l2_way_seq[11] ->
  l3_oldest[2], the stage-3 age pick); hold +5.9 ps at FF, in both modes.
- Die 19,106 um² (goal at most 19,110), core 18,271 um², cell area
  8,454.8 um²; 36,921 cells by sign-off's size count.
- Clock slew 22.3 ps at TT; port register skew 15.8 ps at SS (bound
  44.1 ps), 15.0 ps at TT, 14.5 ps at FF; APB 0.9 ps.
- IR drop 1.70% on VDD (11.9 mV), 1.39% on VSS (9.72 mV) at 173.49 mW.
- Bench at 882.35 ps: 3 loads, 2 burst stores, 1 commit per cycle;
  coverage, mutants, gate simulation, DRC, LVS, crossings and equivalence
  pass.

Own checks on the same build: check-slvt, check-floorplan (65.9%, 354
rows, 32 chains), check-slack (+19.6 / +6.2 ps), check-route, scan-sim,
xcheck, check-lef, check-views (models within 2.9 ps at SS and 1.8 ps at
FF), check-handoff-sdc (0.000 ps), trial-top (1,109 of 1,109 pins, 0
markers, VDD 42/42, VSS 38/38) and check-pins (1,111 pins, 1,189 shapes,
none differ from 1.0's abstract) all pass.

Burn-down by class
------------------

Endpoints under 0 ps, then the worst slack of each class (``make
setup-classes`` and ``setup-classes-signoff`` with ``CLASSES_SLACK=100``):

.. list-table::
   :header-rows: 1

   * - Class
     - r10 flow
     - r10 sign-off
     - r11 flow
     - r11 sign-off
   * - Age pick of stage 3
     - 28, -25.4 ps
     - 11, -15.0 ps
     - 0, +19.6 ps
     - 0, +27.9 ps
   * - Commit filter's retire check
     - 15, -23.8 ps
     - 9, -14.8 ps
     - 0, +38.4 ps
     - 0, +44.6 ps
   * - Clock-gate enables of the partial-tag array
     - 68, -24.2 ps
     - 2, -7.3 ps
     - 0, +31.1 ps
     - 0, +42.6 ps
   * - Window pointers
     - 8, -10.9 ps
     - 4, -5.6 ps
     - 0, +28.6 ps
     - 0, +34.3 ps
   * - Store broadcast into the load ports' tag macros
     - 21, -12.8 ps
     - 0
     - 0, +41.9 ps
     - 0, +54.1 ps
   * - Way-byte select of stage 2
     - 39, -9.0 ps
     - 0
     - 0, +32.3 ps
     - 0, +46.8 ps
   * - Store ports' round-robin victims
     - 0
     - 0
     - 0, +56.8 ps
     - 0, +70.2 ps
   * - All endpoints
     - 180, -25.4 ps
     - 26, -15.0 ps
     - 0, +19.6 ps
     - 0, +27.9 ps

Each class was fixed at its cause by the repairs of placement and the tree:
the failing paths' cells were sized up or moved to LVT (the launch register
of the age pick went from SDFHx1 to SDFHx4, 28 ps less clock to output), and
the broadcast and enable nets were buffered. No useful skew was given: the
macro pins lie -1.1 to +14.8 ps from the registers' mean, as the tree
builder and the leaf placement left them.

Hold into the array (review finding SG3): ``make array-hold`` on the routed
layout gives +9.4 ps at FF in each mode, a scan hop from
g_load[1].u_load_pipe.l1_set[0] into u_tag_array.g_way[1].g_set[63].ptag[7]
through its SI pin, with 256 array endpoints under 15 ps; they are padded by
the flow's hold repair, which works to 5 ps in both modes. Sign-off's worst
hold over the whole block is +5.9 ps at FF.

The worst path left, the age pick, is a chain of 19 cells after the launch
register: the stage-2 way sequence through three majority stages of the
pairwise modular compare and the oldest-candidate pick. It is logic depth
of the RTL, which this job does not change.
