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

**Status: release 1.2, commit d097cf7, open on two targets.** Release 1.2 writes each
level's timing views with setup and hold tables that count the level's own derates, compares them
with flat timing pin by pin and edge by edge, derives the constraints' and repairs' allowances again
from that comparison, and pads three tile inputs behind their input buffers (specification,
Clocking, "Timing models of both levels"; run record `runs/release_1_2.rst`). One `make signoff`
run on a fresh clone of d097cf7 (`runs/release_1_2_signoff.txt`) passed 11 of its 13 steps, with the other two listed misses, and gave SIGNOFF PASS for the tile (28 checks) and
for the quadrant (30 checks), with every goal met and `record` compared at both levels. Its layouts
equal tile trial r3 and quadrant trial q2 byte for byte. `make views` and its four checks passed in
the same clone with 0b0ade1 checked out, which corrects the views check to time the layout on
sign-off's extraction as the views now are (at d097cf7 it failed 20 of 40 checks a corner).
Release 1.2's limits on the views' agreement with flat timing are missed, and both comparisons are
listed in `tb/pending` with their figures and cause. Every other target of releases 1.0, 1.1 and
1.2 holds. Release 1.1 is commit c6535c6 (`runs/release_1_1.rst`) and release 1.0 commit 82ec258
(`runs/release_1_0.rst`).

The layouts are tile trial r3 and quadrant trial q2.
Every release 1.2 figure below comes from that run unless its row names another, and every release
1.1 figure from c6535c6's release run. Later commits change only the views check (7e4152d,
0b0ade1), documents and records. For
hand-off, read `doc/integration.rst`; the tools and which one runs each step are in
`tools/README.rst`.

## Targets and results

| Target | Limit | Release 1.1 (c6535c6) | Release 1.2 (d097cf7) | Run |
|---|---|---|---|---|
| Tiles' views against flat timing, every pin and edge, `func` | 1.2: none more than 0.5 ps better; host inputs at most 3 ps worse, others 10 ps | setup up to 39.8 ps better, hold at FF up to 16.1 ps better | hold up to 1.8 ps better on host and PHY inputs, 5.3 ps at FF and 7.2 ps at SS on the configuration inputs; setup of `csr_rsp_valid` 11.7 ps worse (missed, `tb/pending`) | `make views-compare` |
| Quadrant's hand-off views against flat timing, every port and edge | 1.2: as above | not compared | -2.9 to +1.4 ps (missed, `tb/pending`) | `make views-model-compare` |
| Hold at FF, quadrant, sign-off's reading | 1.1: at least +5 ps in both modes | func +3.4 ps, shift +2.8 ps | func +7.5 ps, shift +6.0 ps (`host_cmd_valid` into tile 5) | quadrant sign-off `slack`, `goals` |
| Hold at FF, flat timing | 1.1: at least +5 ps in both modes | func +7.7 ps, shift +7.0 ps | func +9.1 ps, shift +8.1 ps | `make flat-timing` |
| Setup at SS, flat timing, `func` | 1.2: at least +15 ps | +4.5 ps | +29.9 ps (`host_wr_valid` into tile 3) | `make flat-timing` |
| Allowances | 1.2: each derived from a figure of this release | 14 ps hold at the tiles' pins, 55 ps setup guard, 21 ps repair allowance | 6 ps (from 5.6 and 5.3 ps), 26 ps (0 + 15 + 11 ps), 21 ps not derived again (open) | specification, Clocking |
| Top hold buffers | 1.1: at most 8,000 | 7,127 | 6,754 (4,714 tree, 2,040 global route) | `make quadrant-census` |
| Quadrant power under the virus workload | 1.1: below 135.83 mW | 134.62 mW | 133.48 mW | sign-off `power`, `goals` |
| Top's own power by class | recorded | hold buffers 1.17, clock tree 4.96, registers 10.97, other 6.79, total 23.89 mW | hold buffers 1.13, clock tree 4.86, registers 11.00, other 6.69, total 23.67 mW | `make quadrant-power-classes` |
| Top cells | recorded | 15,971 synthesized, 34,783 placed | 15,971 synthesized, 34,809 placed | `flow/report_cells.py` |
| Clock latency, top's registers | recorded | 642.6 ps SS, 417.3 ps FF | 622.0 ps SS, 405.4 ps FF | `make quadrant-latency` |
| Setup at SS, tile | slack at least 0 | +20.4 ps | +28.6 ps | tile sign-off `slack` |
| Hold at SS and FF, tile | slack at least 0 | +30.6 ps SS, +8.8 ps FF | +16.2 ps SS, +9.2 ps FF | tile sign-off `slack` |
| Setup at SS, quadrant | slack at least 0 | +55.7 ps, 27 ps too high (the tiles' pins lacked setup uncertainty) | +30.8 ps | sign-off `slack` |
| Hold at SS, quadrant | slack at least 0 | +36.3 ps | +41.8 ps | sign-off `slack` |
| Clock slew | at most 60 ps | 48.7 ps | 34.1 ps | sign-off `clocks` |
| Tile utilization over core less keep-out | 51% to 53% | 52.5% | 52.5% | `flow/check_plan.py` |
| Static IR drop, tile | at most 0.5% | 0.379% VDD, 0.400% VSS | 0.455% VDD, 0.377% VSS | sign-off `ir` |
| Static IR drop, quadrant | at most 2.0% | 1.549% VDD, 1.277% VSS | 1.759% VDD, 1.267% VSS | sign-off `ir` |
| Combined IR at 1.2 times the workload | at most 3% a rail | 2.313% VDD, 2.012% VSS | 2.657% VDD, 1.973% VSS | `make ir-combined` |
| SLVT share | at most 25% a level | 1.5% tile, 2.4% quadrant | 2.3% tile, 0.9% quadrant | `flow/report_cells.py` |
| Tile and quadrant die | at most 19,550 and 188,000 um2 | 19,534.9 and 185,470 um2 | unchanged | sign-off `goals` |
| Read latency, throughput, masked-write interval | 6 cycles, 281.6 Gb/s, 8 cycles | 3, 281.63, 6.49 | unchanged (testbench locked) | testbench |
| Line and branch coverage, mutants | 90%; 85% of 30, 70% of 20 | 100%, 100%; 30 of 30, 18 of 20 | unchanged | coverage and mutant checks |

Release 1.0's figures (82ec258) are in `runs/release_1_0.rst` and release 1.1's README table.

The release run's excerpt (`runs/release_1_2_signoff.txt`) gives the figures this
table points to, and `runs/release_1_2_compare.txt` and `runs/release_1_2_compare_model.txt` the views' comparisons. The routed tile is drawn in `runs/ecc_tile_route.png`, and the
routed quadrant in `runs/ecc_quadrant_route.png` and, around its middle channel, in
`runs/ecc_quadrant_route_middle.png`. The IR maps of both levels are
`runs/ecc_tile_VDD_ir.png`, `runs/ecc_tile_VSS_ir.png`, `runs/ecc_quadrant_VDD_ir.png`
and `runs/ecc_quadrant_VSS_ir.png`, read in `runs/ir_drop.rst`. The run records are
`runs/release_1_2.rst` (release 1.2: comparison on release 1.1's layouts, trials, allowances and release), `runs/release_1_1.rst` (release 1.1: baseline, trials and release), `runs/quadrant_clock_trunk.rst`,
`runs/quadrant_runs17_18.rst`, `runs/rtl_counter_change.rst`, `runs/release_1_0.rst`,
`runs/closing_signoff.rst` and the table `runs/runs.csv`.

## What is closed and what is open

Closed:
- Specification, interface document, integration notes and design review (`doc/`), Python
  reference models and Murphi models of the command stream (`model/`).
- Full RTL of both levels, and the quadrant testbench with eleven runs that pass, with 100% line
  and branch coverage and the mutant bars met. The RTL and the testbench are frozen.
- The tile at the 52% outline and the quadrant's designed clock trunk, signed off in release 1.0.
- Release 1.1's repair of the top's hold: the hold cells freed at both repairs around a repair
  that fixes hold alone, shift mode repaired at both, the PHY write outputs repaired as sign-off
  times them, and setup into the tiles guarded. The top's hold buffers fell from 10,672 to 7,127,
  2,718 of them on the PHY write outputs to 19, and the quadrant's power from 135.83 to 134.62 mW.
- Release 1.2's timing models: the setup and hold tables of both levels' views count each level's
  own derates, measured in a derated session on sign-off's extraction, and the delay arcs stay
  plain for the parent to derate. The quadrant's hold at FF rose to +7.5 ps in func and +6.0 ps
  in shift mode and flat setup to +29.9 ps. The tile pads `host_cmd` bits 38 and 39 and
  `host_rd_ready` behind their input buffers. The tiles' `clk` pins take the clock's setup
  uncertainty, whose absence had read setup into the tiles 27 ps too well since release 1.0.
- The comparisons of the tiles' views and of the quadrant's hand-off views with flat timing, pin by
  pin and edge by edge (`make views-compare`, `views-compare-bad`, `views-model-compare`), and
  flat timing's setup target.
- The hold census by path class and stage, the latency breakdown and the top's power by cell class
  (`make quadrant-census`, `quadrant-latency`, `quadrant-power-classes`), of release 1.0 and 1.1.
- Flat timing across the hierarchy, in both modes at both corners, with sign-off's extraction and
  the port budgets resolved as sign-off resolves them.
- The project's checks: flat timing with its hold target, scan shift simulation, the four-state
  reset check, threshold share, utilization band, clock insertion and clock power, IR maps,
  combined IR, bump feed points, pin orders, the hold census with its count, the prerequisite
  check of `make signoff`, and the hand-off views with their Liberty and constraint checks, each
  seen to fail on a bad input.

Open:
- The views do not meet release 1.2's limit of 0.5 ps of optimism on every pin and edge
  (`tb/pending`). With the derates counted and sign-off's extraction, what is left is the pins'
  lumped load: the tiles' views read hold up to 5.3 ps better than flat timing at FF on the
  configuration inputs and up to 1.8 ps on host and PHY inputs, and the quadrant's hand-off views
  up to 1.4 ps at SS. The constraints' 6 ps at the tiles' pins covers the first; the integration
  notes give the integrator the second. A driver-dependent pin load is not modelled.
- The repair's 21 ps hold allowance at the tiles' pins after global routing is not derived again:
  the layout tool's estimate of the clock trunk before routing is not corrected.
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

On a fresh clone of c6535c6 with an empty home folder, `.ci/run` passed 10 of 10 steps in
13 minutes.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on the tile and then on the quadrant (the tile's views are
written between the two, from its sign-off extraction), and runs flat timing,
the comparisons of both levels' views with flat timing (a listed miss each), the
scan shift simulation, the four-state reset check and the layout
reports with their bad cases. It also holds the routed tile to its
utilization band, compares the committed bump feed points with the routed
quadrant, and adds the two levels' IR drop at 1.2 times the workload's power.
Before its first step it checks every tool, the flow and the Python modules
listed below (`make prerequisites`), and stops there, naming each one that is
missing. It runs outside CI; on a fresh clone of d097cf7 with
`SIGNOFF_JOBS=12` it took 113.4 minutes. `make views` writes the hand-off
views of both levels, `make views-check` compares the writer's timing models with
the quadrant's own timing on sign-off's extraction and `make views-sdc-check` the
constraint views with the project's constraints (15 minutes together there), and `make pin-orders` writes the pin tables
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
