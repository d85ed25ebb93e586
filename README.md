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

**Status: release 1.1, commit c6535c6, open on one target.** Release 1.1 changes only
how the top's layout repairs hold (specification, Clocking, "Hold at the top"; run
record `runs/release_1_1.rst`). One `make signoff` run on a fresh clone of c6535c6
(`runs/release_1_1_signoff.txt`) passed 9 of 9 steps and gave SIGNOFF PASS for the tile
and SIGNOFF OPEN for the quadrant: its 29 checks passed, `record` among them, and its
`goals` check failed on release 1.1's goal for hold at FF (+5 ps), which reads +2.8 ps
and is listed in `tb/pending` with its cause. Every target of release 1.0 holds, and
`make views` and its checks passed on the same clone. Release 1.0 is commit 82ec258 (`runs/release_1_0.rst`,
closing run `runs/closing_signoff.rst`).

The layouts are tile run 16 (unchanged) and quadrant run g2. Every release 1.1 figure
below comes from the release run on c6535c6 unless its row names another run, and
every release 1.0 figure from the release run on 82ec258. Later commits change only
documents and records. For hand-off, read `doc/integration.rst`; the tools and which
one runs each step are in `tools/README.rst`.

## Targets and results

| Target | Limit | Release 1.0 (82ec258) | Release 1.1 (c6535c6) | Run |
|---|---|---|---|---|
| Hold at FF, quadrant, sign-off's reading | 1.1: at least +5 ps in both modes | func +2.5 ps, shift +1.2 ps | func +3.4 ps, shift +2.8 ps (missed, `tb/pending`) | quadrant sign-off `slack`, `goals` |
| Hold at FF, flat timing | 1.1: at least +5 ps in both modes | +4.8 ps | func +7.7 ps, shift +7.0 ps | `make flat-timing` with sign-off's extraction |
| Top hold buffers | 1.1: at most 8,000 | 10,672 (4,958 tree, 5,714 global route) | 7,127 (4,981 tree, 2,146 global route) | `make quadrant-census` (1.0 on its baseline rebuild) |
| Quadrant power under the virus workload | 1.1: below 135.83 mW | 135.83 mW | 134.62 mW | sign-off `power`, `goals` |
| Top's own power by class | recorded | hold buffers 3.25, clock tree 4.95, registers 10.99, other 5.91, total 25.10 mW (baseline rebuild) | hold buffers 1.17, clock tree 4.96, registers 10.97, other 6.79, total 23.89 mW | `make quadrant-power-classes` |
| Top cells | 30,000 setting | 15,971 synthesized, 38,473 placed | 15,971 synthesized, 34,783 placed | `flow/report_cells.py` |
| Clock latency, top's registers | recorded | 643.2 ps SS, 417.6 ps FF | 642.6 ps SS, 417.3 ps FF | `make quadrant-latency`, `runs/release_1_1_latency.txt` |
| Setup at SS, tile | slack at least 0 | +20.4 ps | +20.4 ps | tile run 16, sign-off `slack` |
| Hold at SS and FF, tile | slack at least 0 | +30.6 ps SS, +8.8 ps FF | +30.6 ps SS, +8.8 ps FF | tile run 16, sign-off `slack` |
| Setup at SS, quadrant | slack at least 0 | +41.9 ps | +55.7 ps | sign-off `slack` (tiles by their views) |
| Hold at SS, quadrant | slack at least 0 | +29.8 ps | +36.3 ps | sign-off `slack` |
| Flat setup at SS | slack at least 0 | +21.0 ps | +4.5 ps (`host_cmd` bit 38 into tile 0) | `make flat-timing` |
| Clock slew | at most 60 ps | 43.0 ps | 48.7 ps, at a lock-up latch at TT | sign-off `clocks` |
| Host and PHY port budgets | 410 and 360 ps | in the quadrant's SDC | unchanged | sign-off `sdc` |
| Read latency, throughput, masked-write interval | 6 cycles, 281.6 Gb/s, 8 cycles | 3, 281.63, 6.49 | unchanged (testbench locked) | testbench `+test=workload`, `+test=masked` |
| Tile die | at most 19,550 um2 | 19,534.9 um2 | 19,534.9 um2 | sign-off `goals` |
| Quadrant die | at most 188,000 um2 | 185,470 um2 | 185,470 um2 | sign-off `goals` |
| Tile utilization over core less keep-out | 51% to 53% | 52.5% | 52.5% | `flow/check_plan.py` |
| Static IR drop, tile | at most 0.5% | 0.379% VDD, 0.400% VSS | 0.379% VDD, 0.400% VSS | sign-off `ir` |
| Static IR drop, quadrant | at most 2.0% | 1.535% VDD, 1.279% VSS | 1.549% VDD, 1.277% VSS | sign-off `ir` |
| Combined IR at 1.2 times the workload | at most 3% a rail | 2.296% VDD, 2.015% VSS | 2.313% VDD, 2.012% VSS | `make ir-combined`, `runs/ir_drop.rst` |
| SLVT share | at most 25% a level | 1.5% tile, 0.6% quadrant | 1.5% tile, 2.4% quadrant | `flow/report_cells.py` |
| Line and branch coverage, mutants | 90%; 85% of 30, 70% of 20 | 100%, 100%; 30 of 30, 18 of 20 | unchanged | coverage and mutant checks |

The release run's excerpt (`runs/release_1_1_signoff.txt`) gives the figures this
table points to. The routed tile is drawn in `runs/ecc_tile_route.png`, and the
routed quadrant in `runs/ecc_quadrant_route.png` and, around its middle channel, in
`runs/ecc_quadrant_route_middle.png`. The IR maps of both levels are
`runs/ecc_tile_VDD_ir.png`, `runs/ecc_tile_VSS_ir.png`, `runs/ecc_quadrant_VDD_ir.png`
and `runs/ecc_quadrant_VSS_ir.png`, read in `runs/ir_drop.rst`. The run records are
`runs/release_1_1.rst` (release 1.1: baseline, trials and release), `runs/quadrant_clock_trunk.rst`,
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
- Hold at FF at the quadrant is +3.4 ps in func and +2.8 ps in shift mode, under release 1.1's
  +5 ps (`tb/pending`). The worst ends are `host_cmd` bits 38 and 39 into the tiles. The tiles'
  views read their setup into `front.closed` about 50 ps better than flat timing, and every trial
  that met +5 ps of hold broke flat setup by 3.4 to 14.3 ps (`runs/release_1_1.rst`). A fix needs
  the tile's views to carry the derates of their inputs' paths, or a shorter `front.closed` path
  in the tile, and a tile re-signoff.
- The layout tool estimates the clock trunk too fast before routing, which the repair makes up by
  21 ps of hold uncertainty at the tiles' pins. The trunk's wire model in the layout was not
  changed.
- The trunk did not lower the clock latency (`runs/quadrant_clock_trunk.rst`), and release 1.1
  did not change it.
- Setup into the tiles has no allowance in the constraints for the derates that the tiles' views
  leave out. The layout's repairs guard it, and flat timing checks it.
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
sign-off command on the tile and then on the quadrant, and runs flat timing,
the scan shift simulation, the four-state reset check and the layout
reports with their bad cases. It also holds the routed tile to its
utilization band, compares the committed bump feed points with the routed
quadrant, and adds the two levels' IR drop at 1.2 times the workload's power.
Before its first step it checks every tool, the flow and the Python modules
listed below (`make prerequisites`), and stops there, naming each one that is
missing. It runs outside CI; on a fresh clone of c6535c6 with
`SIGNOFF_JOBS=12` it took 121.1 minutes. `make views` writes the hand-off
views of both levels (2.2 minutes there), `make views-check` and `make views-sdc-check` compare
them with the layouts' own timing, and `make pin-orders` writes the pin tables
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
