# kanpur-sst

kanpur-sst is the stripe-boundary seam stitcher of one render channel of a
mask-inspection render ASIC. It clips two streams of trapezoids per clock to
the current stripe, keeps the pieces that continue into the next stripe in a
four-way hashed carry table, and rejoins them with their carried crossings in
the next stripe, so that both sides of every seam use the same snapped
corners. The block is flat in ASAP7 at 1.152 GHz, with 51,000 cells, 20 SRAM
macros and the channel PLL as a black box. This is release 1.1. It hands
over the same netlist in two outlines: the release outline of release
1.0.1, frozen at RTL freeze at 53% starting utilization, and a compact
outline at 62%, which is 14.3% smaller. Both are signed off from a clean
checkout of commit `0dd1d95` (run 20), each with SIGNOFF PASS in its whole
sign-off run and its release run, and `tb/pending` holds no row (see
[Status](#status)).

![Routed layout of the release outline, run 10, rebuilt unchanged in run 20](runs/kanpur_sst_layout.png)

## Targets and results

The table compares the specification's targets with the measured figures
of each outline and names the check that gave each (records in `runs/`).
The release outline is the run 10 layout, rebuilt byte for byte in run 20,
and its power and `VDD_PLL` drop are those of run 15. The compact outline
is the layout of run 18, rebuilt byte for byte in run 20. Every layout
figure rests on the abstract SRAM models and the project's own PLL views,
so each is an estimate.

| Target                                         | Limit                 | Release outline (run 20)        | Compact outline (run 20)        | Check |
|------------------------------------------------|-----------------------|---------------------------------|---------------------------------|-------|
| Setup at SS, func / bypass / shift             | slack >= 0            | +28.4 / +764.1 / +3483.5 ps     | +39.6 / +768.1 / +3485.5 ps     | sign-off slack |
| Hold at SS, TT and FF, every mode              | slack >= 0            | +2.1 ps (FF)                    | +6.9 ps (FF)                    | sign-off slack |
| Clock insertion from `u_pll/clk_out`, core     | <= 350 ps             | 342.2 ps (SS), 225.7 ps (FF)    | 338.7 ps (SS), 223.3 ps (FF)    | clock_tree_check |
| Clock insertion through the control divider    | <= 420 ps             | 297.5 ps (SS), 185.9 ps (FF)    | 313.2 ps (SS), 196.0 ps (FF)    | clock_tree_check |
| Clock skew, every mode, SRAM clock pins included | <= 80 ps            | 61.4 ps (SS), 46.1 ps (FF)      | 54.1 ps (SS), 41.1 ps (FF)      | clock_tree_check |
| SLVT share of cells                            | <= 25%                | 10.9%                           | 7.8%                            | slvt_share |
| Static IR drop, VDD / VSS / VDD_PLL at SS      | <= 2%                 | 1.16% / 1.24% / 0.61%           | 1.51% / 1.27% / 0.61%           | sign-off ir, ir_check |
| VDD_PLL only on its bumps and the PLL pins     | no other connection   | met                             | met                             | vddpll_isolation, sign-off lvs |
| DRC and router markers                         | none beyond stock     | 0 and 0 (96 of 480 windows); one M9 width marker outside them (run 17) | 0 and 0 (80 of 396 windows)     | sign-off drc, routing |
| Die area                                       | <= 45,224 um2, compact <= 38,800 um2 | 45,223.7 um2 (232.956 x 194.130 um) | 38,763.4 um2 (215.568 x 179.820 um) | sign-off goals |
| Figures accepted per clock                     | >= 2.0                | 2.000                           | 2.000                           | bench +test=workload |
| Lookups per clock                              | >= 1.0                | 1.000                           | 1.000                           | bench +test=workload |
| Border lookup latency                          | <= 8 cycles           | 5                               | 5                               | bench +test=workload |
| Starting utilization, aspect                   | 53% (compact 62%), 1.2 : 1 | 53.0% at the floorplan, 1.200 | 61.9% at the floorplan, 1.199 | floorplan, utilization_check |
| Cells                                          | about 50,000          | 51,124 after synthesis          | 51,124 after synthesis          | sign-off size |
| Power on the workload at SS                    | none set              | 141.7 mW (110.0 mW in macros)   | 141.0 mW (110.0 mW in macros)   | sign-off power |
| Eight-copy test top, routing and neighbours    | clean, every check met | met, least hold +6.0 ps (run 20) | met, least hold +29.5 ps (runs 19, 20) | make chip-top |

## Status

Release 1.1 takes the figures of both outlines from commit `0dd1d95`. On a
clean clone of that commit with an empty build folder (run 20), `make
signoff` and `make OUTLINE=compact signoff` each rebuilt every stage to GDS,
built the hand-off views, ran the whole sign-off command and every own
check, and `make release` and `make OUTLINE=compact release` then ran the
release bars with the planted faults and the committed views. The release
outline's whole run ended in SIGNOFF PASS with 30 checks and every own check passed, and its
release run ended in SIGNOFF PASS with 31 checks, 9 of 9 planted faults
caught and 14 of 14 committed views equal to the build. The first whole run
of the compact outline was killed for lack of memory beside the release
outline's and was run again alone. It ended in SIGNOFF PASS with 30 checks,
every own check passed, and its release run ended in SIGNOFF PASS with 31 checks, 9 of 9
planted faults caught and 14 of 14 committed views equal to the build. The DEF,
netlists and GDS of the release outline equal those of run 10 byte for
byte, and those of the compact outline equal run 18's. `make chip-top`
passed on the views of both outlines. No check of the sign-off runs
failed, and `tb/pending` holds no row. One target is missed outside them:
the release outline's PLL ground strap breaks the kit deck's M9 width rule
in a window that the sampled DRC check does not run, as the first of the
known weaknesses below says. The compact outline does not carry that
strap.

The changes since release 1.0.1 are listed below. The RTL, the testbench,
the reference model and the constraints are unchanged, and the release
outline's DEF and netlists are byte for byte those of run 10.

* The compact outline is new. It is derived from the same netlist at 62%
  starting utilization and 1.2:1, frozen at 215.568 x 179.820 um, and keeps
  the floorplan of the release outline (specification, section 12.2). Each
  copy is 38,763.4 um2 against 45,223.7 um2, 6,460.3 um2 or 14.3% less, and
  eight copies take 310,107 um2 against 361,790 um2, 51,682 um2 less. It is
  built with `OUTLINE=compact` in `build/kanpur_sst-compact` and signed off
  as the variant `kanpur_sst-compact` (`signoff run signoff/kanpur_sst.toml
  -D outline=compact`) with its own area bound, bump feed points, views in
  `handoff/compact/`, faults and rows in `runs/signoff.csv`.
* The open items stand in `tb/pending` beside the locked testbench and
  reference model.
* The clock-tree stage hangs an SRAM clock pin again on earlier taps where
  its first tap lands it more than 30 ps late. In the compact outline this
  took the core insertion from 348.2 to 338.7 ps (runs 17 and 18). No SRAM
  pin of the release outline lands that late, so its tree is unchanged.
* The compact outline carries its PLL ground on three 4 um M9 straps, since
  the kit deck marks M9 wider than 4 um, and its bump pads may reach half a
  pad past the die edge, which brought its drop from 3.66% to 1.51% (run 17).
* The floorplan and utilization checks judge each outline against its own
  utilization and die area bound, and CI builds the compact outline through
  placement with its floorplan check, equivalence step and early sign-off
  run. The test top finds the PLL ground of either outline.

The sign-off command of the machine (`signoff`) is the project's sign-off
and a tool that the project needs, and only its SIGNOFF PASS counts. The
RTL is frozen at commit `e455388`. The release outline derived from its
first synthesis at 53% and 1.2:1 is frozen at 232.956 x 194.130 um
(specification, section 12.1), and the compact outline at 215.568 x
179.820 um (section 12.2). The tools that run each step are named in
tools/README.rst.

Known weaknesses are listed here, since no check fails on them.

* The PLL ground strap of the release outline is 16 um wide on M9, and the
  kit deck's M9 width rule marks anything over 4 um. The sign-off DRC check
  samples 96 of the 480 windows and has not drawn the ones over it. The kit
  deck, run on a clip of the release GDS around the PLL, gave the marker
  (run 17). The release outline must rebuild byte for byte, so it keeps the
  strap. The compact outline splits it.
* The compact outline starts at 62%, while the specification's floorplan
  sets 53% (design review, finding C1). It is a second hand-off of the same
  netlist, and the release outline stays the default build.
* The compact outline's drop assumes bumps that reach 5.7 um past the west
  die edge and 1.0 um past the east one (design review, finding C5). A chip
  bump grid that stops at the block edge would leave the west elastic
  buffers 36 um from their pads, where the first build dropped 3.66%.
* The gaps between the PLL halo and the elastic buffers (7.9 um) and under
  the carry table (9.3 um) of the compact outline are narrower than the
  10 um channels of the specification. They face no macro pins (design
  review, finding C3).

* The worst hold slack at FF is +2.1 ps in the release outline and +6.9 ps
  in the compact one. The eight-copy test top reads the rasterizer hold on
  `trap_out0_data` in shift at FF at +6.0 ps (release views) and +29.5 ps
  (compact views), because a chip timer cannot take the shared clock-path
  credit across model arcs.
* The CI equivalence step runs with free registers (tools/README.rst,
  section 3).
* The carry record's slopes, `y_bottom` and input flags are stored and never
  read (design review, finding F1), so the record check at the SRAM pins is
  their only test.
* The reference model places carry records one at a time in the lowest free
  way, while the RTL splits the ways between the lanes when both carry
  (specification, section 6.3). The record check therefore matches records
  by content and checks the way rules at the pins. A single-lane record
  written to way 2 while ways 0 and 1 are free looks legal there, and records
  kept in the overflow store are seen only through the lookups.
* After a return from bypass PLL_CONFIG reads its reset value (kanpur-sst
  interface, section 5.2). The bench run `+test=bypass` therefore sees the
  kept PLL settings only through the PLL model, fb_div in the core clock
  rate and both fields in a rewrite that starts no relock.
* In bypass, the internal core reset acts a few reference cycles after its
  pin. Figures that the testbench loads at the first reference edge of a
  core reset can be taken in that gap and lost without an error, since the
  model and the design agree. No run loads figures there.
* The SRAM power is the abstract Liberty power plus the specification's
  1.5 mW and 1.2 mW per macro, so the VDD and VSS drops overstate the
  specification's case. Power and drop are estimates.
* The sign-off DRC check ran 96 of 480 windows (release outline) and 80 of
  396 (compact outline), the tool's sampling.
* The testbench runs in Verilator, as the sign-off command runs it. In the
  simulator's four-state mode `tb/bench.f` needs the cell and SRAM models
  added, and the `+test=random_start` run reads STATUS as unknown there.

## Layout of the repository

| Folder        | Contents |
|---------------|----------|
| `rtl/`        | SystemVerilog RTL, one module per file, top `kanpur_sst` |
| `model/`      | reference model used by the testbench, bit-accurate at the ports |
| `tb/`         | self-checking top-level testbench (twelve runs) with a check of every carry record at the macro pins, and the list of open items |
| `views/`      | PLL abstract, Liberty views and simulation model; register-file model |
| `handoff/`    | committed hand-off views of the release outline (abstract LEF, Liberty models, SDC per mode, chip clock template), and of the compact outline in `handoff/compact/` |
| `constraints/`| one SDC per mode (func, bypass, shift) and the shared files |
| `flow/`       | floorplan, grid, scan, placement, clock tree, routing and ECO scripts |
| `scripts/`    | the project's own checks |
| `tools/`      | tool commands, the synthesis script and tool notes (see tools/README.rst) |
| `signoff/`    | sign-off configuration, its part for each outline in `signoff/outline/`, and the locked limits |
| `doc/`        | specification, interface, design review, integration note |
| `runs/`       | run table and records, layout and clock-tree pictures, sign-off figures |
| `tests/`      | test inputs and planted faults written by the project |

## Building

The flow needs the installed tools listed in tools/README.rst, the ASAP7 kit
of the flow scripts under /opt/orfs, and the `signoff` command. `build/` holds
every result and is not committed. Every command below builds the release
outline, and with `OUTLINE=compact` the compact outline, in
`build/kanpur_sst-compact`, with sign-off runs and views of its own.

| Command              | Result |
|----------------------|--------|
| `make place`         | synthesis, floorplan, grid, scan insertion and placement |
| `make finish`        | clock tree, routing, ECO stage and the merged GDS |
| `make handoff`       | GDS, abstract LEF, Liberty models, netlist, SPEF and SDC of each mode, timed on an extraction run of their own |
| `make handoff-views` | copies the built text views into `handoff/` (`handoff/compact/`) |
| `make handoff-sums`  | sizes and SHA-256 of the GDS, netlist and SPEF |
| `make chip-top`      | the eight-copy test top of the hand-off views (outside CI) |
| `make images`        | the layout and clock-tree pictures in `runs/` |
| `make timing-excerpts` | the path and clock-offset excerpts of the run records |
| `make signoff`       | everything from a clean checkout, the hand-off views, then the whole sign-off run and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release`       | the release run of the sign-off command, after `make signoff`, into `build/signoff_release` (`build/signoff_release-compact`) |
| `make ci`            | the test command (below) |

## Test command

    make ci

It runs the functional sign-off checks (lock, design, bench, coverage,
mutants), the four-state reset check, the scan shift simulation and, for
each outline, the flow through placement with its gate, the floorplan and
scan check, the equivalence step and the early sign-off run. `.ci/run`
calls it on a clean clone.
