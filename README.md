# Anchor-SFC

Anchor-SFC is the store-forwarding cache of a server core's load-store
unit. In-flight stores are held in a set-associative table indexed by
physical address, so each of three load pipelines looks a load up in one
set instead of searching an age-ordered store queue. Forwarding is
speculative. A commit filter checks every retiring load and flags the loads
that may have read stale bytes, and the core re-executes them. The block is
one flat level, `sfc`, on ASAP7 with RVT and LVT cells only (no SLVT),
clocked at 1,066.7 MHz (937.5 ps), or at 1,133.3 MHz (882.35 ps) in its
speed grade, with 21 two-port 64x64 register files.

One RTL builds six released products and one signed-off derivative, all
of them the cell `sfc` with the same ports and pin edges. The release
history, each product's targets and results in full and the open items are
in `doc/releases.rst`.

| Product | What it is |
|---|---|
| `sfc` | Release 1.0, laid out at 66% starting utilization |
| `sfc_dense` | Dense derivative, the same netlist at 75% in a die 12% smaller |
| `sfc_1133` | Speed grade, 1.0's netlist, outline and pins closed at 882.35 ps |
| `sfc_eco1` | 1.0 with CONTROL[3] PARTIAL_OFF, from a patched copy of the RTL, on 1.0's outline and pins |
| `sfc_spare` | Spare-cell base, 1.0 laid out again with 612 spare cells |
| `sfc_mo1` | 1.0 with PARTIAL_OFF and CONTROL[4] FLAG_ALL, from a patched copy of the RTL, on 1.0's outline and pins |
| `sfc_sets128` | Derivative with 128 sets and a 512-entry filter on 21 two-port 128x64 register files, in a larger die |

<img src="runs/sfc_placed.png" alt="Placed block of sfc" width="500">

*`sfc` placed (`make picture` on the build of run r29, af612f7). The 18 load-port register files stand in nine mirrored pairs along
the north edge, the three filter copies in the south-east corner, and the
logic between them.*

## Targets and results

The first row gives the targets of release 1.0's locked limits. Every
product is held to them at its own clock, the dense derivative with a die
goal of its own and the 128-set derivative with its own limits. Each
product's figures come from the run and commit in its last column.
Setup is the worst at SS, hold the worst over every mode and corner, and
IR drop is the static drop on VDD and VSS.

| Product | Clock | Die | Cells, sign-off's count | Setup, hold | Power | IR drop | DRC, LVS | Sign-off | Run, commit |
|---|---|---|---|---|---|---|---|---|---|
| Target | 937.5 ps | at most 19,110 um2 | 75,000 planned | 0 or more | recorded | 3% per rail | clean | SIGNOFF PASS | |
| `sfc` | 937.5 ps | 19,106 um2 (195.48 x 97.74 um) | 36,879 synthesized, 46,787 placed | +36.5 ps, +7.1 ps | 163.0 mW | 1.60%, 1.60% | pass | SIGNOFF PASS | r29, af612f7 |
| `sfc_dense` | 937.5 ps | 16,854 um2 (183.60 x 91.80 um, goal at most 16,860) | 36,879 synthesized, 47,016 placed | +40.2 ps, +3.2 ps | 163.4 mW | 1.20%, 1.26% | pass | SIGNOFF PASS | r29, af612f7 |
| `sfc_1133` | 882.35 ps | 19,106 um2 | 36,879 synthesized, 50,292 placed | +21.8 ps, +5.9 ps | 173.3 mW | 1.53%, 1.70% | pass | SIGNOFF PASS | r29, af612f7 |
| `sfc_eco1` | 937.5 ps | 19,106 um2 | 37,158 synthesized, 46,937 placed | +45.5 ps, +6.1 ps | 162.9 mW | 1.59%, 1.31% | pass | SIGNOFF PASS | r29, af612f7 |
| `sfc_spare` | 937.5 ps | 19,106 um2 | 36,879 synthesized, 47,832 placed, 612 of them spare cells | +48.7 ps, +4.4 ps | 163.1 mW | 1.60%, 1.60% | pass | SIGNOFF PASS | r29, af612f7 |
| `sfc_mo1` | 937.5 ps | 19,106 um2 | 36,914 synthesized, 46,434 placed | +30.9 ps, +4.5 ps | 162.8 mW | 1.66%, 1.60% | pass | SIGNOFF PASS | r29, af612f7 |
| `sfc_sets128` | 937.5 ps | 29,524.5 um2 (243.00 x 121.50 um, goal at most 29,530) | 65,723 synthesized, 89,577 placed (limit 120,000) | +17.9 ps, +6.7 ps | 168.5 mW | 1.56%, 1.68% | pass | SIGNOFF PASS | r29, af612f7 |

In r29 every product was laid out at af612f7's flow on its released
outline and with every pin where its committed abstract has it; all seven
abstracts came out byte for byte as committed. Each product was then
signed off in its own record run on one build of a clean clone. No
release has been cut from these layouts: release 1.5, commit 9010685,
holds the six layouts as they were released, whose register block clears
an APB answer that the bridge may still be taking when a core reset
comes. Power and IR drop rest on the register files' typical-only view,
so they are estimates. CI on a clean clone of af612f7 with an empty HOME
passed 161 steps, 0 failed, in 2,049 s, beside the last two record runs.

## Closed and open

Closed:

- All seven products are signed off (SIGNOFF PASS) at every target of
  their locked limits in the record runs of r29, on one build of a clean
  clone at af612f7, each with every own check after it; equivalence of
  each routed netlist with its RTL passed in the CI build that the runs
  used.
- An APB transfer that meets a core reset has one outcome, normal or
  `apb_pslverr` = 1, by the rule of the interface (section "Registers and
  resets", row "APB transfer overlapping a core reset"); an answer whose
  acknowledge is high is kept through the reset until the bridge has
  taken it. The testbench sweeps a core reset across reads and writes at
  every core cycle of a transfer (`apb_core_reset`) and fails on a kept
  wrong copy of the register block that clears the answer in the reset
  (`make case-apb-core-reset-answer`).
- Outlines and pins are held by the flow, so the new layouts drop into the
  released products' places; check-pins holds the speed grade, the base,
  `sfc_eco1` and `sfc_mo1` to 1.0's pins.
- The 128-set derivative's register-file pin access: the route stage keeps
  vias off each register file's pin edge, so every pin is entered on its
  own M4 track, with no marker, short or DRC fault (r26 to r29).

Open:

- No release has been cut from r29: release 1.6 (a clean `make signoff`
  of all seven products with the release bars, and hand-off sets naming a
  clean tree) is still to run. The figures above come from record runs.
- Three record runs (`sfc`, `sfc_dense`, `sfc_sets128`) found no copy of
  the locked limits beside the clone and reported the lock check not
  applicable; the lock check passed alone on the same clone afterwards.
- One mutant of the register block survives (30 of 30 and 19 of 20): it
  keeps the error flop alone through a core reset, which the core side
  reloads before every answer, so no run sees it at the pins. It is argued
  equivalent there, not proven.
- The integration notes' port tables come from the new models; their
  power, IR drop, clock arrival, skew and model-check figures are still
  those of the released layouts and of r28.
- `sfc_eco1` and `sfc_mo1` are now laid out from their patched RTL, so
  they are no longer a patch of 1.0's layout and a metal-only change of
  the base; `sfc_mo1` has no spare cells. The patch and wiring stages and
  the base's trial of a metal-only fix run at c1ebd11 and were not tried
  on the new layouts.
- At power-on both resets stay low together for at least three `clk_apb`
  cycles (interface, "Resets and sfc_ready"), because the core side's
  handshake needs the bridge's request to be known when the core reset
  ends. That a core reset released first also settles, once the bridge's
  reset drops the request, is argued and not shown: four-state simulation
  cannot show it.
- The 128-set derivative keeps its released pin places, which came from
  the pin placer; 1.0's exact order cut a scan chain for a cause not
  traced (r23c).
- The live-window sweep cannot reach an entry that is dead just above A
  after a squash; a wrong copy reading bit 3 of one entry's number as 0 in
  the compare with A passes every run.
- The capacity workload does not keep done rule (c) or the squash rule;
  the figure does not depend on it, shown by hand (`+keep_done_rule`).
- Timing, power and IR drop around the register files are estimates on
  their typical-only view, and the GDS leaves them as empty cells.
- Scan is checked for shift only, with no capture mode and no ATPG. The
  views are not compared in shift mode, and `check-slack` times the
  functional mode only.
- The trial top checks pin access and the supply straps' cuts, and not
  its own cells, halo or drop.
- The 85,000-instance estimate is not reached, because WAYS = 4 is fixed
  by the 21 register files.
- The dense derivative closes at the outline that 75% gave, and a smaller
  one was not tried.
- The speed grade's worst path is RTL logic depth (the stage-3 age pick).
- CI aims at 30 minutes. A clean clone of 17fca4e (documents only after
  af612f7) took 3,958 s on this machine, 161 passed, 0 failed, about twice
  the 2,049 s above; its longest steps were the benches of `sfc_mo1`
  (2,685 s) and `sfc_eco1` (1,965 s), which run beside the seven layouts.
  The cause was not traced.
- A flat re-timing of the hand-off SDC in the router's timer gave output
  slacks up to 35.8 ps below sign-off's, for a cause not traced.

## Required tools

- `signoff`, the installed sign-off command, is the project's sign-off. A
  product is signed off only when it prints SIGNOFF PASS, and SIGNOFF OPEN
  or SIGNOFF FAIL leaves it open.
- Synthesis, the router, the simulator and the equivalence checker are
  installed on the machine and reached only through the variables of
  `tools/tools.mk`. `tools/README.rst` gives their versions and the step
  each one runs.
- Open tools merge the GDS, draw the pictures and the mask list (the
  KLayout Python module of `$PYTHON_EXE`) and run inside `signoff`.
  `make model` also needs the rumur package, outside CI.
- Python 3, Tcl and make. `.ci/run` installs them where they are missing.

## How to build

Every layout target takes `PRODUCT=` with one of the names above, and
`sfc` is the default. The base products share `build/kit` and the
synthesized netlist `build/sfc/synth.v`, and each product lays out in
`build/PRODUCT`. Every stage redoes only when the content of its inputs
changes.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command of CI: the testbench, coverage, mutants and the four-state check, all seven products' flows to GDS, early sign-off, the own checks, views, hand-off and equivalence, and the quick bad-input cases (the full list is in `doc/releases.rst`) |
| `make gds` | Kit set-up, synthesis, floorplan, placement, clock tree, routing, fill and GDS under `build/` |
| `make signoff` | Synthesis, all seven products' layouts side by side (the 128-set derivative and the two patched products on their own synthesis), then the full sign-off and the own checks of each product in turn (`SIGNOFF_OPTIONS=--record` or `--release` are passed on, `SIGNOFF_JOBS` sets sign-off's jobs, `SIGNOFF_PRODUCTS=sfc_1133` takes one product) |
| `make signoff-product` | The same for the one product that `PRODUCT` names |
| `make views` | Abstract LEF and the SS, TT and FF Liberty models of the routed layout in `build/PRODUCT/views/` (committed copies in `views/`) |
| `make handoff` | The hand-off set from the routed layout in `build/handoff/PRODUCT/`, with `manifest.txt` |
| `make bench` | Sign-off's lock, design, testbench and coverage checks only |
| `make cases` | Every own check on its bad input, each passing only when the check fails (`cases-quick` leaves out equivalence) |
| `make sim TEST=forward` | One testbench run in the simulator |
| `make model` | The two protocol models, `sfc_eco1`'s patched pipeline model and both models with FLAG_ALL (needs rumur, outside CI, about 10 minutes); `make model-cases` runs their wrong copies, each expected to fail |

The product-specific targets (`check-pins`, `check-spares`, `fitness`,
`patch`, `wire`, `sets128-cases` and the closure reports) are listed in
`doc/releases.rst`.

## Hand-off

`make handoff PRODUCT=...` collects in `build/handoff/PRODUCT/` what the
integrator receives, all from the routed database of one run and named
after the product. The set holds the GDS, the routed netlist, the netlist
with supply pins for the top's LVS, the parasitics, a stand-alone SDC for
each mode, the abstract LEF and the Liberty models at SS, TT and FF. The
spare-cell base adds its spare map. Every file describes the cell `sfc`,
so one product's set can take the place of another's. The speed grade,
`sfc_eco1`, `sfc_mo1` and the spare-cell base also keep 1.0's pin places.

`manifest.txt` gives each file's SHA-256 and the commit the build came
from, marked dirty if the tree had uncommitted changes, and `sha256sum -c
manifest.txt` checks a copy. The integration notes (`doc/integration.rst`)
give each product's files and what the top must constrain, balance and
connect.

## Documents

- `doc/releases.rst`: releases 1.0 to 1.5, each product's targets and
  results, the 128-set derivative, the flow, CI and own checks, and every
  open item with its run
- `doc/plan.rst`: the specification
- `doc/interface.rst`: the interface
- `doc/integration.rst`: the integration notes and hand-off views
- `doc/design_review.rst` and `doc/model.rst`: the design review and the
  protocol models
- `runs/README.rst`: one row per run, with each run's record beside it
- `tools/README.rst`: the tools, their versions and the step each runs
