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

**Status: release 1.2, commit d05170a, open on one target.** Release 1.2 writes each level's
timing views with setup and hold tables that count the level's own derates, compares them with
flat timing pin by pin and edge by edge, and derives the constraints' and repairs' allowances
again from that comparison (specification, Clocking, "Timing models of both levels"; run record
`runs/release_1_2.rst`). Its first cut, d097cf7, missed the views' limits; the third attempt puts
the tile's port buffers and a clock buffer at the tile's pins, so that a single pin capacitance
describes each port's net, and the tiles' views now agree with flat timing on every pin and edge.
One `make signoff` run on a fresh clone of d05170a (`runs/release_1_2_signoff.txt`) passed 12 of
its 13 steps, with the other a listed miss, and gave SIGNOFF PASS for the tile (28 checks) and for
the quadrant (30 checks), with every goal met and `record` compared at both levels. Its layouts
equal tile trial s2 and quadrant trial t6 byte for byte. `make views` and its four checks then
passed in the same clone (see `runs/release_1_2.rst`, Release run). The quadrant's hand-off views
still miss release 1.2's limit on 268 of 76,854 items, listed in `tb/pending` after three
attempts. Every other target of releases 1.0, 1.1 and 1.2 holds. Release 1.2's first cut is
d097cf7 (`runs/release_1_2_first_signoff.txt`), release 1.1 is commit c6535c6
(`runs/release_1_1.rst`) and release 1.0 commit 82ec258 (`runs/release_1_0.rst`).

Every release 1.2 figure below comes from d05170a's release run unless its row names another, and
every release 1.1 figure from c6535c6's release run. Later commits change only documents and
records. For hand-off, read `doc/integration.rst`; the tools and which one runs each step are in
`tools/README.rst`.

## Targets and results

| Target | Limit | Release 1.1 (c6535c6) | Release 1.2 (d05170a) | Run |
|---|---|---|---|---|
| Tiles' views against flat timing, every pin and edge, `func` | 1.2: none more than 0.5 ps better; host inputs at most 3 ps worse, others 10 ps | setup up to 39.8 ps better, hold at FF up to 16.1 ps better | -1.0 to +0.2 ps, every item passes (first cut: up to 7.2 ps better) | `make views-compare` |
| Quadrant's hand-off views against flat timing, every port and edge | 1.2: as above | not compared | -3.6 to +1.2 ps, 268 of 76,854 items over 0.5 ps better (missed, `tb/pending`) | `make views-model-compare` |
| Hold at FF, quadrant, sign-off's reading | 1.1: at least +5 ps in both modes | func +3.4 ps, shift +2.8 ps | func +6.8 ps, shift +5.4 ps (`host_cmd_valid` into tile 0) | quadrant sign-off `slack`, `goals` |
| Hold at FF, flat timing | 1.1: at least +5 ps in both modes | func +7.7 ps, shift +7.0 ps | func +8.4 ps, shift +7.4 ps | `make flat-timing` |
| Setup at SS, flat timing, `func` | 1.2: at least +15 ps | +4.5 ps | +26.8 ps | `make flat-timing` |
| Allowances | 1.2: each derived from a figure of this release | 14 ps hold at the tiles' pins, 55 ps setup guard, 21 ps repair allowance | 9 ps (8 + 1, from 0.1 ps), 26 ps (0 + 15 + 11 ps), 30 ps (5 + 24.8 ps; the release layout needs 28 ps) | specification, Clocking; `make quadrant-grt-hold` |
| Top hold buffers | 1.1: at most 8,000 | 7,127 | 7,265 (4,785 tree, 2,480 global route) | `make quadrant-census` |
| Quadrant power under the virus workload | 1.1: below 135.83 mW | 134.62 mW | 134.70 mW | sign-off `power`, `goals` |
| Top's own power by class | recorded | hold buffers 1.17, clock tree 4.96, registers 10.97, other 6.79, total 23.89 mW | hold buffers 1.17, clock tree 4.60, registers 10.97, other 6.69, total 23.42 mW | `make quadrant-power-classes` |
| Top cells | recorded | 15,971 synthesized, 34,783 placed | 15,971 synthesized, 34,948 placed | `flow/report_cells.py` |
| Clock latency, top's registers | recorded | 642.6 ps SS, 417.3 ps FF | 655.0 ps SS, 425.7 ps FF | `make quadrant-latency` |
| Setup at SS, tile | slack at least 0 | +20.4 ps | +39.6 ps | tile sign-off `slack` |
| Hold at SS and FF, tile | slack at least 0 | +30.6 ps SS, +8.8 ps FF | +27.2 ps SS, +9.3 ps FF | tile sign-off `slack` |
| Setup at SS, quadrant | slack at least 0 | +55.7 ps, 27 ps too high (the tiles' pins lacked setup uncertainty) | +28.1 ps | sign-off `slack` |
| Hold at SS, quadrant | slack at least 0 | +36.3 ps | +41.5 ps | sign-off `slack` |
| Clock slew | at most 60 ps | 48.7 ps | 48.8 ps | sign-off `clocks` |
| Tile utilization over core less keep-out | 51% to 53% | 52.5% | 52.4% | `flow/check_plan.py` |
| Static IR drop, tile | at most 0.5% | 0.379% VDD, 0.400% VSS | 0.412% VDD, 0.381% VSS | sign-off `ir` |
| Static IR drop, quadrant | at most 2.0% | 1.549% VDD, 1.277% VSS | 1.493% VDD, 1.283% VSS | sign-off `ir` |
| Combined IR at 1.2 times the workload | at most 3% a rail | 2.313% VDD, 2.012% VSS | 2.286% VDD, 1.997% VSS | `make ir-combined` |
| SLVT share | at most 25% a level | 1.5% tile, 2.4% quadrant | 1.8% tile, 1.3% quadrant | `flow/report_cells.py` |
| Tile and quadrant die | at most 19,550 and 188,000 um2 | 19,534.9 and 185,470 um2 | unchanged | sign-off `goals` |
| Read latency, throughput, masked-write interval | 6 cycles, 281.6 Gb/s, 8 cycles | 3, 281.63, 6.49 | unchanged (testbench locked) | testbench |
| Line and branch coverage, mutants | 90%; 85% of 30, 70% of 20 | 100%, 100%; 30 of 30, 18 of 20 | unchanged | coverage and mutant checks |

Release 1.0's figures (82ec258) are in `runs/release_1_0.rst` and release 1.1's README table;
release 1.2's first cut (d097cf7) is in `runs/release_1_2.rst`, First release run.

The release run's excerpt (`runs/release_1_2_signoff.txt`) gives the figures this
table points to, and `runs/release_1_2_compare.txt` and `runs/release_1_2_compare_model.txt` the
views' comparisons. The routed tile is drawn in `runs/ecc_tile_route.png`, and the
routed quadrant in `runs/ecc_quadrant_route.png` and, around its middle channel, in
`runs/ecc_quadrant_route_middle.png`. The IR maps of both levels are
`runs/ecc_tile_VDD_ir.png`, `runs/ecc_tile_VSS_ir.png`, `runs/ecc_quadrant_VDD_ir.png`
and `runs/ecc_quadrant_VSS_ir.png`, read in `runs/ir_drop.rst`. The run records are
`runs/release_1_2.rst` (release 1.2: comparison on release 1.1's layouts, trials, allowances, the
third attempt and both release runs), `runs/release_1_1.rst` (release 1.1: baseline, trials and
release), `runs/quadrant_clock_trunk.rst`, `runs/quadrant_runs17_18.rst`,
`runs/rtl_counter_change.rst`, `runs/release_1_0.rst`, `runs/closing_signoff.rst` and the table
`runs/runs.csv`.

## What is closed and what is open

Closed:
- Specification, interface document, integration notes and design review (`doc/`), Python
  reference models and Murphi models of the command stream (`model/`).
- Full RTL of both levels, and the quadrant testbench with eleven runs that pass, with 100% line
  and branch coverage and the mutant bars met. The RTL and the testbench are frozen.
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

Open:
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

## Building and checking

The test command is `make ci`, which `.ci/run` calls. It runs these steps in three chains side
by side (`tests/run_steps.sh`), and counts them:

- the sign-off command's function checks (lock, design, bench, coverage,
  mutants) at both levels;
- the tile's synthesis and layout through detailed placement, with a gate
  that fails on an unconstrained endpoint, a constraint that matches nothing,
  an illegal placement or macro and an unconnected supply pin, shown failing
  on a bad constraints file;
- the floorplan and scan check on the placed tile (`flow/check_plan.py`),
  shown failing on a bad DEF and on a tile below the utilization band;
- the bad cases of the bump feed-point comparison, the combined IR drop, the
  pin-order tables and the prerequisite check;
- the equivalence proof of the placed tile against its RTL, shown failing on
  a netlist with one gate changed;
- the sign-off command's early run on the placed tile and on the quadrant's
  synthesized netlist;
- the four-state reset check of both levels at RTL, shown failing on an RTL
  copy with one valid register left out of reset.

On a fresh clone of d05170a with an empty home folder, `.ci/run` passed 10 of 10 steps in
9 minutes.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on the tile and then on the quadrant (the tile's views are
written between the two, from its sign-off extraction), and runs flat timing,
the comparisons of both levels' views with flat timing (the quadrant's a listed miss), the
scan shift simulation, the four-state reset check and the layout
reports with their bad cases. It also holds the routed tile to its
utilization band, compares the committed bump feed points with the routed
quadrant, and adds the two levels' IR drop at 1.2 times the workload's power.
Before its first step it checks every tool, the flow and the Python modules
listed below (`make prerequisites`), and stops there, naming each one that is
missing. It runs outside CI; on a fresh clone of d05170a with
`SIGNOFF_JOBS=12` it took 61 minutes. `make views` writes the hand-off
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
PyYAML, and Debian's `python3-matplotlib` for the IR maps; and, for
`make model`, rumur.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Quadrant testbench, its runs and the pending list (all three locked while a release that changes power, area or speed is open) |
| `model/` | Python reference models and Murphi models of the ordering rules |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, power grid, scan, placement, report and check scripts, and the flow's settings by level |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, the locked limits and design descriptions |
| `doc/` | Specification, interface, integration notes, design review and the generated pin tables |
| `runs/` | Run table, run records, report excerpts and pictures |
| `tests/` | The project's own checks (scan shift, reset X), their bad cases, and the CI step runner |
