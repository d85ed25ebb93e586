# vratsa-ecc

The on-die ECC encoder and decoder quadrant of an HBM base die, in ASAP7 at
1.1 GHz (909 ps). Eight identical tiles, one per pseudo-channel, protect
256-bit bursts with an RS(35,32) code over GF(2^8) that corrects one symbol
and detects two, and merge masked writes by read-modify-write. The quadrant
top registers every PHY-side bus once, decodes in-band configuration packets
and keeps each tile's error counts and first failing address. The tile
`ecc_tile` is hardened and placed eight times in a row under the top
`ecc_quadrant`.

![Routed tile, with the TSV keep-out at its northeast corner](runs/ecc_tile_route.png)

**Status: release 1.3, not signed off: one goal missed.** From commit 347bf48 the tile's
sign-off takes its power in the virus window of the workload run, as the quadrant's does and as the
specification's Power section requires; before, it took the whole run. With no layout changed, the
tile draws 16.57 mW in place of 13.91 mW, and every IR share still holds (tile 0.459%, quadrant
1.637%, 2.516% combined at 1.2 times). The quadrant now draws 156.02 mW (release 1.2's layout) and
156.04 mW (release 1.3's ECO), over release 1.1's goal of 135.82 mW, which was set against
whole-run tile figures. That goal is not changed: it is listed in `tb/pending` with both figures,
so the quadrant's and the ECO's sign-offs can at best be SIGNOFF OPEN (`runs/virus_window_power.rst`).
These figures come from sign-off run w1, `make signoff --record` from an empty build folder at
347bf48, whose records f3f373b commits: SIGNOFF PASS for the tile, and the quadrant's and the
ECO's sign-offs failed on the power goal alone, which f3f373b lists. The release run on a fresh
clone of f3f373b (196 minutes, `runs/virus_window_signoff.txt`) passed 19 of 21 steps with the two
listed view misses: SIGNOFF PASS for the tile (28 checks), SIGNOFF OPEN for the quadrant (29
passed, `goals` open on power) and the ECO (30 passed, `goals` open on power), `record` compared at
all three, and `make ir-combined` passed on both quadrants.

`make signoff` needs no plotting package: the IR maps are SVG files drawn with Python's standard
library (`flow/ir_map.py`), and its prerequisite check asks for no plotting module. The release run on a fresh clone of 930b305, on a machine whose Python has no
matplotlib (120 minutes, `runs/plain_python_signoff.txt`, read in `runs/plain_python_release.rst`),
found all 11 prerequisites and passed 19 of 21 steps with the two listed view misses, with the
verdicts and figures of the release run of f3f373b: SIGNOFF PASS for the tile, SIGNOFF OPEN for
the quadrant and the ECO on the listed power goal alone, `record` compared at all three.

Release 1.3 adds bit 2 (overflow) to
each tile's `FIRST_FAIL_STATUS` as a late change to release 1.2's frozen quadrant: release 1.2's
RTL, constraints, scripts and sign-off configurations are unchanged and still rebuild and sign off
release 1.2, and the change is the patches in `eco/` (RTL, reference model, testbench) and a
scripted ECO on release 1.2's routed quadrant, checked first against committed sums of release
1.2's outputs (specification, "Release 1.3: the overflow bit as an ECO"; run record
`runs/release_1_3.rst`). The ECO copies the cones of the eight changed and eight new registers
(127 cells) into the routed database, removes 17 old gates, moves no start cell, and routes the
changed nets incrementally. Release 1.3's own release run, on a fresh clone of 79b27db
(`runs/release_1_3_signoff.txt`), rebuilt release 1.2 byte for byte and gave SIGNOFF PASS at all
three with the tile's whole-run power. The quadrant's hand-off views, written again from the
ECO's database, still miss release 1.2's limit of 0.5 ps of optimism, as release 1.2's do, and both
misses stay listed in `tb/pending`. Every other target of releases 1.0 to 1.3 holds.

Release 1.2 is commit d05170a (`runs/release_1_2.rst`; its first cut d097cf7), release 1.1 commit
c6535c6 (`runs/release_1_1.rst`) and release 1.0 commit 82ec258 (`runs/release_1_0.rst`). Each
still builds from its own commit, and `make signoff` at release 1.3's commit rebuilds and signs off
release 1.2 before the ECO.

Every power and IR figure below comes from run w1 at 347bf48, which rebuilt release 1.2 byte for
byte and ran release 1.3's ECO on it with the tile's power in the virus window; every other
release 1.2 figure comes from d05170a's release run and every other release 1.3 figure from
79b27db's, which w1's timing and function figures equal. Of the later commits, 577eb29 to c7809d1
change how the IR maps are drawn and what the prerequisite check asks for, and the release run of
930b305 gave w1's figures again; the rest change only documents and records. For hand-off, read
`doc/integration.rst`; the tools and which one runs each step are in `tools/README.rst`.

## Targets and results

| Target | Limit | Release 1.2 (d05170a) | Release 1.3 (79b27db) | Run |
|---|---|---|---|---|
| ECO sign-off, same limits, `frozen` included | 1.3: SIGNOFF PASS | - | SIGNOFF OPEN (f3f373b): 30 checks pass, `goals` open on power alone (listed), `record` compared | `make eco-signoff` |
| Release 1.2's sign-off of both levels from the same checkout | 1.3: SIGNOFF PASS, figures within `record` | f3f373b: tile SIGNOFF PASS (28 checks); quadrant SIGNOFF OPEN, 29 pass, `goals` open on power alone (listed) | as release 1.2's column, `record` compared at both levels | `make signoff` |
| Start of the ECO against release 1.2's sums | 1.3: equal, stop on any difference | - | 8 of 8 files equal; a changed DEF stops it | `make eco-start-check`, `eco-start-check-bad` |
| Ports, pins, pin order, outline | 1.3: unchanged | - | unchanged (sign-off `frozen`; pin tables equal release 1.2's) | `frozen`, `make eco-pin-orders` |
| Start cells moved | 1.3: 0, listed exceptions aside | - | 0 moved, 0 resized; 17 removed and 8 clock sinks added, listed | sign-off `frozen` |
| Cells added | 1.3: at most twice the patch's 127 | - | 127 | sign-off `frozen`, `goals` |
| Nets rerouted | 1.3: recorded with reasons | - | 412: 127 new, 241 with changed pins, 17 removed, 27 moved aside by the router (sign-off `frozen`) | `make eco-nets` |
| Tiles' views against flat timing, every pin and edge, `func` | 1.2: none more than 0.5 ps better; host inputs at most 3 ps worse, others 10 ps | -1.0 to +0.2 ps, every item passes (first cut: up to 7.2 ps better) | unchanged (tile not touched) | `make views-compare` |
| Quadrant's hand-off views against flat timing, every port and edge | 1.2: as above | -3.6 to +1.2 ps, 268 of 76,854 items over 0.5 ps better (missed, `tb/pending`) | -3.7 to +1.2 ps, 269 of 76,854 items over 0.5 ps better (missed, `tb/pending`) | `make views-model-compare` |
| Hold at FF, quadrant, sign-off's reading | 1.1: at least +5 ps in both modes | func +6.8 ps, shift +5.4 ps (`host_cmd_valid` into tile 0) | func +6.9 ps, shift +5.7 ps | quadrant sign-off `slack`, `goals` |
| Hold at FF, flat timing | 1.1: at least +5 ps in both modes | func +8.4 ps, shift +7.4 ps | func +8.8 ps, shift +8.0 ps | `make flat-timing` |
| Setup at SS, flat timing, `func` | 1.2: at least +15 ps | +26.8 ps | +26.8 ps | `make flat-timing` |
| Allowances | 1.2: each derived from a figure of this release | 9 ps (8 + 1, from 0.1 ps), 26 ps (0 + 15 + 11 ps), 30 ps (5 + 24.8 ps; the release layout needs 28 ps) | unchanged (no constraint, derate, uncertainty or budget changes) | specification, Clocking; `make quadrant-grt-hold` |
| Top hold buffers | 1.1: at most 8,000 | 7,265 (4,785 tree, 2,480 global route) | unchanged (the ECO adds none) | `make quadrant-census` |
| Quadrant power under the virus workload | 1.1: below 135.83 mW (goal 135.82) | 156.02 mW, missed (`tb/pending`; 134.70 mW with whole-run tiles) | 156.04 mW, missed (`tb/pending`; 134.72 mW with whole-run tiles) | sign-off `power`, `goals` |
| Tile power under the virus workload | recorded | 16.57 mW in the virus window (13.91 mW over the whole run) | unchanged (tile not touched) | tile sign-off `power` |
| Top's own power by class | recorded | hold buffers 1.17, clock tree 4.60, registers 10.97, other 6.69, total 23.42 mW | not remeasured | `make quadrant-power-classes` |
| Top cells | recorded | 15,971 synthesized, 34,948 placed | 16,033 synthesized (patched), 35,058 placed (127 added, 17 removed) | `flow/report_cells.py` |
| Clock latency, top's registers | recorded | 655.0 ps SS, 425.7 ps FF | 655.0 ps SS, 425.7 ps FF (5,730 registers; w1) | `make quadrant-reports`, `eco-reports` |
| Setup at SS, tile | slack at least 0 | +39.6 ps | unchanged (tile not touched) | tile sign-off `slack` |
| Hold at SS and FF, tile | slack at least 0 | +27.2 ps SS, +9.3 ps FF | unchanged (tile not touched) | tile sign-off `slack` |
| Setup at SS, quadrant | slack at least 0 | +28.1 ps | +28.6 ps | sign-off `slack` |
| Hold at SS, quadrant | slack at least 0 | +41.5 ps | func +42.8 ps, shift +41.1 ps | sign-off `slack` |
| Clock slew | at most 60 ps | 48.8 ps | 48.8 ps | sign-off `clocks` |
| Tile utilization over core less keep-out | 51% to 53% | 52.4% | unchanged | `flow/check_plan.py` |
| Static IR drop, tile | at most 0.5% | 0.459% VDD, 0.437% VSS | unchanged | sign-off `ir` |
| Static IR drop, quadrant | at most 2.0% | 1.637% VDD, 1.523% VSS | 1.637% VDD, 1.523% VSS | sign-off `ir` |
| Combined IR at 1.2 times the workload | at most 3% a rail | 2.515% VDD, 2.353% VSS | 2.516% VDD, 2.353% VSS | `make ir-combined` |
| SLVT share | at most 25% a level | 1.8% tile, 1.3% quadrant | 1.8% tile (unchanged), 1.3% quadrant | `flow/report_cells.py` |
| Tile and quadrant die | at most 19,550 and 188,000 um2 | unchanged | unchanged | sign-off `goals` |
| Read latency, throughput, masked-write interval | 6 cycles, 281.6 Gb/s, 8 cycles | unchanged (testbench locked) | unchanged (patched testbench) | testbench |
| Line and branch coverage, mutants | 90%; 85% of 30, 70% of 20 | unchanged | 100%, 100%; 30 of 30, 18 of 20; 12 of 12 hand-written overflow mutants | coverage and mutant checks |

Release 1.0's figures (82ec258) are in `runs/release_1_0.rst`, release 1.1's (c6535c6) in
`runs/release_1_1.rst` and in the README at d05170a, and release 1.2's first cut (d097cf7) in
`runs/release_1_2.rst`, First release run.

Release 1.3's release run is excerpted in `runs/release_1_3_signoff.txt` and read in
`runs/release_1_3.rst`, with tile 0's configuration fence before and after the ECO in
`runs/eco1_csr0.png` and the ECO's IR maps in `runs/ecc_quadrant_eco1_VDD_ir.svg` and
`runs/ecc_quadrant_eco1_VSS_ir.svg` (redrawn with the tile's power in the virus window). Release 1.2's excerpt (`runs/release_1_2_signoff.txt`) gives the figures this
table points to, and `runs/release_1_2_compare.txt` and `runs/release_1_2_compare_model.txt` the
views' comparisons. The routed tile is drawn in `runs/ecc_tile_route.png`, and the
routed quadrant in `runs/ecc_quadrant_route.png` and, around its middle channel, in
`runs/ecc_quadrant_route_middle.png`. The IR maps of both levels are
`runs/ecc_tile_VDD_ir.svg`, `runs/ecc_tile_VSS_ir.svg`, `runs/ecc_quadrant_VDD_ir.svg`
and `runs/ecc_quadrant_VSS_ir.svg`, read in `runs/ir_drop.rst`. The run records are
`runs/release_1_2.rst` (release 1.2: comparison on release 1.1's layouts, trials, allowances, the
third attempt and both release runs), `runs/release_1_1.rst` (release 1.1: baseline, trials and
release), `runs/quadrant_clock_trunk.rst`, `runs/quadrant_runs17_18.rst`,
`runs/rtl_counter_change.rst`, `runs/release_1_0.rst`, `runs/closing_signoff.rst`,
`runs/virus_window_power.rst` (the tile's power in the virus window),
`runs/plain_python_release.rst` (the release run without a plotting package) and the table
`runs/runs.csv`.

## What is closed and what is open

Closed:
- Specification, interface document, integration notes and design review (`doc/`), Python
  reference models and Murphi models of the command stream (`model/`).
- Full RTL of both levels, and the quadrant testbench with eleven runs that pass, with 100% line
  and branch coverage and the mutant bars met. The RTL and the testbench are frozen at release
  1.2's, and release 1.3's changes to them are patches in `eco/`.
- Release 1.3's overflow bit: the patched RTL, reference model and testbench (a twelfth run,
  `+test=overflow`, with 100% coverage, the mutant bars and 12 of 12 hand-written mutants of the new
  logic), and the ECO on release 1.2's routed quadrant, started only after release 1.2's outputs
  equal their committed sums, with the changed registers found by an equivalence run of the two
  netlists, the cones copied into each tile's configuration fence, the new scan flip-flops clocked
  from their banks' leaves and stitched into the top's segments, and the changed nets routed
  incrementally. The ECO's own sign-off, scan shift simulation, four-state reset check, flat timing,
  hand-off views with their checks, pin tables and IR maps run in `make signoff`.
- Static IR drop with both levels' power taken in the virus window: tile 0.459%, quadrant 1.637%,
  2.516% combined at 1.2 times, every share met on both quadrants (`runs/ir_drop.rst`).
- The tile at the 52% outline and the quadrant's designed clock trunk, signed off in release 1.0.
- Release 1.1's repair of the top's hold: the hold cells freed at both repairs around a repair
  that fixes hold alone, shift mode repaired at both, the PHY write outputs repaired as sign-off
  times them, and setup into the tiles guarded.
- Release 1.2's timing models: the setup and hold tables of both levels' views count each level's
  own derates, measured in a derated session on sign-off's extraction, and the delay arcs stay
  plain for the parent to derate. The tile's port buffers stand at its pins and its clock pin has
  a buffer beside it, held by the plan check, and the tiles' views pass their comparison with flat
  timing on every pin and edge. The tiles' `clk` pins take 9 ps of hold uncertainty in place of 14,
  and the repair's hold allowance after global routing is derived again (30 ps) and checked on every
  layout (`make quadrant-grt-hold`). The quadrant's hold at FF is +6.8 ps in func and +5.4 ps in
  shift mode and flat setup +26.8 ps. The tile pads `host_cmd` bits 38 and 39 and `host_rd_ready`
  behind their input buffers. The tiles' `clk` pins take the clock's setup uncertainty, whose absence
  had read setup into the tiles 27 ps too well since release 1.0. A last slew repair after global
  routing runs with `scan_en` free, since the timer gives a constant net no transition.
- The comparisons of the tiles' views and of the quadrant's hand-off views with flat timing, pin by
  pin and edge by edge (`make views-compare`, `views-compare-bad`, `views-model-compare`), and
  flat timing's setup target.
- The hold census by path class and stage, the latency breakdown and the top's power by cell class
  (`make quadrant-census`, `quadrant-latency`, `quadrant-power-classes`), of releases 1.0 to 1.2.
- Flat timing across the hierarchy, in both modes at both corners, with sign-off's extraction and
  the port budgets resolved as sign-off resolves them.
- The project's checks: flat timing with its hold target, scan shift simulation, the four-state
  reset check, threshold share, utilization band, port buffers at the tile's pins, clock insertion
  and clock power, IR maps, combined IR, bump feed points, pin orders, the hold census with its
  count, the repair's hold allowance, the prerequisite check of `make signoff`, and the hand-off
  views with their Liberty and constraint checks, each seen to fail on a bad input.
- `make signoff` on a machine without a plotting package: nothing it runs imports one, and the
  release run of 930b305 passed on such a machine (`runs/plain_python_release.rst`).

Open:
- The quadrant's power goal of release 1.1 (at most 135.82 mW): 156.02 mW for release 1.2's
  quadrant and 156.04 mW for the ECO, with the tiles' power taken in the virus window (134.70 and
  134.72 mW with the tiles over the whole run, as when the goal was set). The layout is unchanged;
  the goal is listed in `tb/pending`, so the quadrant's and the ECO's sign-offs cannot pass and
  the design is not signed off.
- The quadrant's hand-off views miss release 1.2's limit of 0.5 ps of optimism on 268 of 76,854
  items (`tb/pending`): they read up to 1.2 ps better than flat timing (hold at FF on `scan_en`)
  and 0.5 ps better on the setup of much of the PHY read data. The cause is not traced, after three
  attempts; the integration notes give the integrator the uncertainty to add.
- The layout tool's estimate before routing reads hold into the tiles up to 24.8 ps better than the
  routed layout. Its cause is not found: a clock trunk without its rule of double width and spacing,
  which the router does not build, did not bring it nearer and lost flat setup. The repair carries
  a 30 ps allowance for it, checked on every layout.
- The larger allowance costs about 1,000 hold cells at global routing over 22 ps without lifting
  the worst hold, which the setup guard bounds (`host_cmd_valid` into tile 0).
- The top's registers' latency rose from 622.0 to 655.0 ps at SS over the first cut, with the tiles'
  insertion read at 245.5 ps from their views and the banks balanced to it; the tile's clock now
  starts at a buffer beside its pin, and the rise was not traced further.
- The trunk did not lower the clock latency (`runs/quadrant_clock_trunk.rst`).
- The typical-corner views are written but not signed off.
- The quadrant's hand-off views written again from release 1.3's ECO database miss the same limit
  (`tb/pending`, `eco-views-model-compare`; figure in `runs/release_1_3.rst`).
- A clear and a report of one tile in the same cycle cannot be driven from the quadrant's ports,
  so the patched testbench tests them two cycles apart. Sign-off's mutant draws placed no mutant in
  the new logic; the hand-written mutants stand in for them.
- The ECO's fence picture (`make eco-pictures`, outside `make signoff`) still imports matplotlib,
  and was not drawn again on a machine without it.

## Building and checking

The test command is `make ci`, which `.ci/run` calls. It runs these steps in three chains side
by side (`tests/run_steps.sh`), and counts them:

- the sign-off command's lock, design and bench checks on release 1.3's patched sources
  (`make bench-eco-ci`, which applies the patches first);
- the sign-off command's function checks (lock, design, bench, coverage,
  mutants) at both levels;
- the tile's synthesis and layout through detailed placement, with a gate
  that fails on an unconstrained endpoint, a constraint that matches nothing,
  an illegal placement or macro and an unconnected supply pin, shown failing
  on a bad constraints file;
- the floorplan and scan check on the placed tile (`flow/check_plan.py`),
  shown failing on a bad DEF and on a tile below the utilization band;
- the bad cases of the bump feed-point comparison, the combined IR drop, the
  pin-order tables and the prerequisite check, and the IR map script on a small case
  with known worst drops and on a voltage file with an unreadable line;
- the equivalence proof of the placed tile against its RTL, shown failing on
  a netlist with one gate changed;
- the sign-off command's early run on the placed tile and on the quadrant's
  synthesized netlist;
- the four-state reset check of both levels at RTL, shown failing on an RTL
  copy with one valid register left out of reset.

On a fresh clone of 1ad8e73 with an empty home folder, `.ci/run` passed 11 of 11 steps in 8 minutes; later commits change only documents.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on the tile and then on the quadrant (the tile's views are
written between the two, from its sign-off extraction), and runs flat timing,
the comparisons of both levels' views with flat timing (the quadrant's a listed miss), the
scan shift simulation, the four-state reset check and the layout
reports with their bad cases. It also holds the routed tile to its
utilization band, compares the committed bump feed points with the routed
quadrant, and adds the two levels' IR drop at 1.2 times the workload's power. Then it runs
release 1.3's ECO: the start check against `eco/release_1_2.sha256` and its bad case, the patched
top's synthesis, the ECO itself (`make eco`), the list of rerouted nets, the ECO's sign-off and its
timing reads, flat timing, scan shift simulation and the four-state reset check on the ECO's
netlist, the hand-written mutants, the hand-off views written again from the ECO's database with
their checks, the pin tables against release 1.2's, the IR maps, and the views' comparison with
flat timing (a listed miss).
Before its first step it checks every tool, the flow and the Python modules
listed below (`make prerequisites`), and stops there, naming each one that is
missing. It runs outside CI; on a fresh clone of 79b27db with
`SIGNOFF_JOBS=12` it took 105 minutes. `make views` writes the hand-off
views of both levels, `make views-check` compares the writer's timing models with
the quadrant's own timing on sign-off's extraction and `make views-sdc-check` the
constraint views with the project's constraints (13 minutes together in the clone of d05170a, with both layouts remade), and `make pin-orders` writes the pin tables
in `doc/pins/` (see `doc/integration.rst`). The stage targets of each level
(`tile-*`, `quadrant-*`), and the tools that run each step, are listed in
`tools/README.rst`. Build products go to `build/`, which may be a link to a
cache folder and is never committed.

The project needs these installed tools: the `signoff` command, which is
the project's sign-off (only its SIGNOFF PASS counts as signed off); the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and steps; OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform; OpenROAD for pictures; Verilator; Python 3 with
PyYAML (the IR maps are drawn with Python's standard library); and, outside `make signoff`,
rumur for `make model` and Debian's `python3-matplotlib` for the ECO's fence picture
(`make eco-pictures`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Quadrant testbench, its runs and the pending list (all three locked while a release that changes power, area or speed is open) |
| `model/` | Python reference models and Murphi models of the ordering rules |
| `eco/` | Release 1.3's patches of the RTL, reference model and testbench, and the sums of release 1.2's outputs that the ECO starts from |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, power grid, scan, placement, report and check scripts, and the flow's settings by level |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, the locked limits and design descriptions |
| `doc/` | Specification, interface, integration notes, design review and the generated pin tables |
| `runs/` | Run table, run records, report excerpts and pictures |
| `tests/` | The project's own checks (scan shift, reset X), their bad cases, and the CI step runner |
