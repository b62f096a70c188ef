# kanpur-sst

kanpur-sst is the stripe-boundary seam stitcher of one render channel of a
mask-inspection render ASIC. It clips two streams of trapezoids per clock
to the current stripe, keeps the pieces that continue into the next stripe
in a four-way hashed carry table, and rejoins them with their carried
crossings in the next stripe, so that both sides of every seam use the same
snapped corners. The block is flat in ASAP7 at 1.152 GHz, with 51,000
cells, 20 SRAM macros and the channel PLL as a black box. This is release
1.4.1. Its control divider stops only while the control reset register
holds 0, and while `scan_mode` is 1 the PLL pins hold enable 0, fb_div 8
and bw_sel 0 (kanpur-sst specification, sections 8, 10.4, 11 and 12.4). The
release and compact outlines, the 1.28 GHz grade and the 256x128 derivative
each carry this as a functional change on their routed database, with their
pins, outline and M9 unchanged. Release 1.4.1 takes its figures from run
34, a clean checkout of commit `a84f071` whose checks were completed on the
same build at commit `39cf37f`: the whole sign-off run and the release run
of every layout ended in SIGNOFF PASS, with `tb/pending` empty (see
[Status](#status)). Release 1.4 stands at commit `14734fc` (run 32),
release 1.3 at `c8077b0` (run 29) and release 1.2.1 at `9add0a9` (run 26).

![Routed layout of the release outline, run 34](runs/kanpur_sst-readback_layout.png)

## Targets and results

The table compares the specification's targets with the measured figures
of each outline, of the 1.28 GHz grade and of the 256x128 derivative, all
mended, and names the check that gave each (records in `runs/`). Every
figure comes from run 34 at the layout's own clocks and limits. Every layout
figure rests on the abstract SRAM models and the project's own PLL views,
so each is an estimate.

| Target                                         | Limit                 | Release outline         | Compact outline         | 1.28 GHz grade          | 256x128 derivative      | Check |
|------------------------------------------------|-----------------------|-------------------------|-------------------------|-------------------------|-------------------------|-------|
| Core clock                                     | 1.152 GHz, grade 1.28 GHz | 1.152 GHz (868 ps)  | 1.152 GHz (868 ps)      | 1.28 GHz (781.25 ps)    | 1.152 GHz (868 ps)      | sign-off sdc, slack |
| AXI readies and valids at power-up             | low after the 64 start-up edges and at the first `axi_clk` edge, from every state | met | met | met | met | bench start-up checks in every run, RTL and both netlists; powerup-check, 2,000 random starts and the failing state |
| PLL pins in scan shift and capture             | enable 0, fb_div 8, bw_sel 0 | held at 3,367 clock edges | held at 3,367 clock edges | held at 3,289 clock edges | held at 3,289 clock edges | scan-shift-check |
| PLL_CONFIG reads the setting that the PLL runs | every case of interface 5.2 | met               | met                     | met, at 6.25 and 6.944 ns | met                   | bench +test=bypass, in RTL and on both netlists |
| Setup at SS, func / bypass / shift             | slack >= 0            | +28.3 / +765.2 / +3477.0 ps | +39.5 / +770.1 / +3484.3 ps | +6.6 / +658.5 / +3520.1 ps | +28.9 / +724.8 / +3522.9 ps | sign-off slack |
| Hold at SS, TT and FF, every mode              | slack >= 0            | +2.1 ps (FF)            | +6.9 ps (FF)            | +10.4 ps (FF)           | +8.0 ps (FF)            | sign-off slack |
| Clock insertion from `u_pll/clk_out`, core     | <= 350 ps             | 342.3 ps (SS), 225.7 ps (FF) | 338.5 ps (SS), 223.2 ps (FF) | 338.6 ps (SS), 226.5 ps (FF) | 335.6 ps (SS), 226.7 ps (FF) | clock_tree_check |
| Clock insertion through the control divider    | <= 420 ps             | 300.6 ps (SS), 188.1 ps (FF) | 318.3 ps (SS), 200.2 ps (FF) | 325.7 ps (SS), 204.9 ps (FF) | 323.4 ps (SS), 202.6 ps (FF) | clock_tree_check |
| Clock skew, every mode, SRAM clock pins included | <= 80 ps            | 61.3 ps (SS), 46.1 ps (FF) | 54.1 ps (SS), 41.1 ps (FF) | 45.2 ps (SS), 30.4 ps (FF) | 43.4 ps (SS), 34.4 ps (FF) | clock_tree_check |
| SLVT share of cells                            | <= 25%                | 10.9%                   | 7.8%                    | 12.7%                   | 9.9%                    | slvt_share |
| Static IR drop, VDD / VSS / VDD_PLL at SS      | <= 2%                 | 0.82% / 0.95% / 0.61%   | 1.56% / 1.40% / 0.61%   | 0.91% / 1.06% / 0.61%   | 0.82% / 0.95% / 0.61%   | sign-off ir, ir_check |
| Bump pads inside the die, on every strap of their net under them | every pad | 19 VDD, 19 VSS and 3 PLL pads | 15 VDD, 11 VSS and 3 PLL pads | 19 VDD, 19 VSS and 3 PLL pads | 19 VDD, 19 VSS and 3 PLL pads | bump-sites-check, fault bump_pads_past_edge |
| VDD_PLL only on its bumps and the PLL pins     | no other connection   | met                     | met                     | met                     | met                     | vddpll_isolation, sign-off lvs |
| DRC and router markers                         | none beyond stock     | 0 and 0 (96 of 480 windows) | 0 and 0 (80 of 396 windows) | 0 and 0 (96 of 480 windows) | 0 and 0 (96 of 480 windows) | sign-off drc, routing |
| Metal width on M8 and M9                       | <= 2.000 um (kit)     | 0 shapes wider          | 0 shapes wider          | 0 shapes wider          | 0 shapes wider          | supply_width_check |
| Layout against its start                       | the patch and the mend alone | against release 1.1.1: 140 cells added, 2 removed, 0 resized or moved, 218 nets rerouted, M8 to M9 unchanged | against release 1.1.1: 140 cells added, 2 removed, 0 resized or moved, 229 nets rerouted, M8 to M9 unchanged | against the release outline: ports, pins, pin order, outline and M9 unchanged | against the release outline: ports, pins, pin order, outline and M9 unchanged | sign-off frozen |
| Die area                                       | <= 45,224 um2, compact <= 38,800 um2 | 45,223.7 um2 (232.956 x 194.130 um) | 38,763.4 um2 (215.568 x 179.820 um) | 45,223.7 um2 (232.956 x 194.130 um) | 45,223.7 um2 (232.956 x 194.130 um) | sign-off goals |
| Figures accepted per clock                     | >= 2.0                | 2.000                   | 2.000                   | 2.000                   | 2.000                   | bench +test=workload |
| Lookups per clock                              | >= 1.0                | 1.000                   | 1.000                   | 1.000                   | 1.000                   | bench +test=workload |
| Border lookup latency                          | <= 8 cycles           | 5                       | 5                       | 5                       | 5                       | bench +test=workload |
| Starting utilization, aspect                   | 53% (compact 62%), 1.2 : 1 | 53.0% at the floorplan, 1.200 | 61.9% at the floorplan, 1.199 | 54.9% in the release outline (band 51 to 55%), 1.200 | 54.7% in the release outline (band 51 to 55%), 1.200 | floorplan, utilization_check |
| Cells                                          | about 50,000          | 51,397 after synthesis of the mended RTL | 51,397 | 51,652 after synthesis of the mended RTL at 781.25 ps | 51,365 after synthesis of the mended RTL, 8 carry and 4 buffer SRAM macros | sign-off size |
| Power on the workload at SS                    | none set              | 141.7 mW (110.0 mW in macros) | 141.0 mW (110.0 mW in macros) | 157.4 mW (121.4 mW in macros) | 141.2 mW (109.7 mW in macros) | sign-off power |
| Eight-copy test top, routing and neighbours    | clean, every check met | met, least hold +6.0 ps | met, least hold +29.4 ps | met, least hold +19.3 ps | met with the release outline, least hold +21.9 ps (derivative) and +6.0 ps | make chip-top |

## Status

Release 1.4.1 takes its figures from run 34. On a clean clone of commit
`a84f071` with an empty build folder, `make finish handoff` built each of
the four layouts from synthesis, through its earlier patch or flow, to
the mend and its hand-off views. `make signoff SIGNOFF_FLAGS=--record`
then ran the whole sign-off command and every own check of each, and each
whole run ended in SIGNOFF PASS with 30 checks passed. Later commits,
pulled into the same clone, changed no layout input. Commit `7224a45` and
`49a87ef` start the four-state check's divider loop at a power-up state of
silicon and give its shift run the reference clock, commit `b0be7b8` lets
the scan chain tracer follow a CKINVDC inverter, which the grade's check
met on the mended netlist, and commit `39cf37f` gives the two new planted
faults a build step. The checks that those commits touch were run again on
the same build and passed. `make release` then ran the release bars of
each layout one at a time at `39cf37f`, and each ended in SIGNOFF PASS
with 32 checks: 13, 14, 15 and 15 planted faults caught (release, compact,
grade, derivative), every committed view equal to the build and 21 of 21
recorded figures unchanged. `make chip-top` placed eight copies
of each layout's views on the bump array (four of the derivative and four
of the release outline for the derivative), and every test top met its
checks with the least hold slacks of release 1.4. `make powerup-check`
also passed on each layout's final netlist from 40 random starts.
`signoff lock` passes, and `tb/pending` holds no row. The test command
passed on a clean clone of `cf82237` with an empty home folder and
`CI=true` in 1,137 s. Commits after `905adce` change documents only.

The changes since release 1.4 are listed below. The earlier patches and
stages stay in the build, since every mend starts from their layout, and
no script of an earlier patch was retired. The release outline and the
grade rebuilt their release 1.4 GDS byte for byte before the mend (run
33).

* `eco/powerup_rtl.patch` stops the control divider only while the
  control reset register holds 0, and holds the PLL pins at enable 0,
  fb_div 8 and bw_sel 0 while `scan_mode` is 1. Register names are
  unchanged.
* The mend stage (`flow/mend.tcl`, `make mend`) copies the fan-in cones of
  the divider's D pin and the nine PLL pin bits, listed in
  `eco/powerup_endpoints.txt`, from the synthesis of the mended copy
  (`flow/mend_plan.py`), removes the gates that then drive nothing, and
  routes only the touched nets. It runs after the readback patch of both
  outlines and after the supply stage of the grade and the derivative.
  The sign-off `equiv` and `rtl` checks prove each mended netlist against
  that synthesis and the mended RTL, and `frozen` holds every layout to its
  start (specification, section 12.4).
* The testbench's start-up, which every functional and bypass run uses,
  requires the AXI readies and valids low once `ctrl_rst_n` has been held
  for the start-up wait, and low at the first `axi_clk` edge after the
  release (`eco/powerup_bench.patch`, design review finding F3). `make
  powerup-check` runs its `+test=power_up` from 2,000 random power-up
  states and from the failing state of the finding; before the mend 28 of
  2,000 starts and the failing state fail it (planted fault
  `powerup_before_mend`).
* The scan shift check watches the PLL pins at every clock edge through a
  shift, a capture and a second shift (finding F4). On the layout before
  the mend it reads fb_div 63, bw_sel 3 and enable 1 (planted fault
  `scan_pll_pins_free`).
* With the PLL pins constant in scan mode, the shift mode's bound and hold
  exception between `scan_clk` and `ref_clk` and the static crossing entry
  of the PLL settings matched nothing. The exceptions now apply only to a
  layout without the mend's gates, and the crossing entry stays with the
  release 1.1.1 configuration.
* A layout stage's stamp holds the settings that make passes to it, not
  the text of the Makefile, so editing a target reruns no stage.
* The specification (sections 8, 10.2, 10.4, 11, 12.4 and 15), the
  interface (section 4 and the ports table), the integration note
  (section 6) and the design review (findings F3 and F4) state the mended
  behaviour. The interface and specification also correct three
  statements and add six rules of the block's existing behaviour
  (interface sections 4, 5.1, 5.2 and 6, specification sections 3.2, 5
  and 7).

Release 1.4 takes its figures from commit `14734fc`. On a clean clone of
that commit with an empty build folder (run 32), `make handoff-sums`,
`make OUTLINE=compact handoff-sums` and `make GRADE=1280 handoff-sums`
rebuilt the GDS, netlist and SPEF of release 1.2.1's two outlines and of
release 1.3's grade byte for byte. `make DERIVATIVE=256x128 signoff` built
the derivative from synthesis to its hand-off views, built release
1.2.1's release outline for the `frozen` check, and ran the whole sign-off
command with `--record` and every own check, the carry table proof
included. It ended in SIGNOFF PASS with 30 checks passed, and every own
check passed but the scan shift simulation, whose script named only the
256x64 macro's model. Commit `d194698` takes the table macro's model, and
on the same build the check then passed. `make DERIVATIVE=256x128 release` then ran the
release bars with the derivative's 13 planted faults and its 13 committed
views. Its first run failed only the planted fault `scan_shift_input_tied`,
whose clean copy stopped on the same missing model. Repeated at `d194698`
on the same build, it ended in SIGNOFF PASS with 32 checks, 13 of 13
planted faults caught, 13 of 13 committed views equal to the build and 21
of 21 recorded figures unchanged (run 32). `make DERIVATIVE=256x128 chip-top` placed four copies of
the derivative and four of release 1.2.1 on one bump array. `signoff lock`
passes, and `tb/pending` holds no row. The derivative's plan, its layout
attempts and its sign-off stand in runs 30, 31 and 32. The test command
passed on a clean clone of `8162bc5` with an empty home folder and
`CI=true` in 2,455 s, run beside the release builds; it now also builds
the derivative through placement with its bench, coverage, proof and
mutants.

The changes since release 1.3 are listed below. The two outlines, the
grade, their views, the testbench, the model and the bench patch are
those of release 1.3.

* A derivative with 256x128 carry macros (`make DERIVATIVE=256x128`,
  specification section 18): release 1.2's RTL with the carry table and
  SRAM wrapper of `rtl_256x128/`, one macro a way, under its own
  constraints (`constraints/kanpur_sst_256x128_*.sdc`, whose SRAM derate
  names `fakeram_256x128`), laid out in the release outline with release
  1.2.1's pins and M9, and signed off by `signoff/kanpur_sst_256x128.toml`
  against the locked limits of the derivative (6.2 mW added per 256x128
  macro). Its views stand in `handoff/256x128/`, and its abstract equals
  the release outline's byte for byte.
* The floorplan turns the inner carry columns to the strip between the
  sets, where every lookup read ends. Against the release's column plan
  the routed read wire of a lookup fell from 17.3 and 11.9 mm to 9.4 and
  8.7 mm and the global route's overflow edges from 4,187 to 548 (runs 30
  and 31). A plan with set 1 mirrored had the shortest wires but a clock
  branch across both columns of set 0, and missed the insertion target
  after routing.
* The record check reaches the 256x128 macros through the derivative's
  own bind (`tb_256x128/`), which feeds the locked record package both
  words of each write. Every bench run compares its records (22 to 1,809
  a run). Two planted faults require the record check's message: the
  `y_bottom` field, which no port reads, and the two words swapped on both
  sides of the wrapper, which no port sees.
* `make carry-table-proof` proves the derivative's carry table equal to
  release 1.2's with each macro cut out (both ways, 2,645 points), and
  `make DERIVATIVE=256x128 derivative-mutants` runs 11 mutants of the two
  changed units against every bench run and a new unit bench of the carry
  table (`tests/carry_table/`); all are caught.
* The eco stage swaps listed cells for another flavour or drive of the
  same footprint; the derivative's mode select inverter takes INVxp67 in
  SLVT, which closed a 6 ps slew miss at SS without moving a wire.
* The 256x64 macro's sign-off entry moved to `signoff/table_256x64.toml`,
  and the bench at another period reads the macro entries of several
  files, so `make GRADE=1280 bench-release-period` builds again.
* The eight-copy test top mixes versions: with `DERIVATIVE=256x128`,
  copies 4 to 7 are release 1.2.1, each version judged against its own
  block.
* The integration note gains section 13, and the design review the
  findings D1 to D5 of the derivative's plan.

Release 1.3 takes its figures from commit `c8077b0`. On a clean clone of
that commit with an empty build folder (run 29), `make handoff-sums` and
`make OUTLINE=compact handoff-sums` rebuilt the GDS, netlist and SPEF of
release 1.2.1 in both outlines byte for byte. `make GRADE=1280 signoff`
built the grade from synthesis to its hand-off views, built release
1.2.1's release outline for the `frozen` check, and ran the whole sign-off
command with `--record` and every own check, the bench at the release
reference period included. It ended in SIGNOFF PASS with 30 checks passed.
Both `handoff-sums` printed the sums and then stopped on a missing report
folder, which commit `6b5824e` makes; on the same build the target then
passed.
`make GRADE=1280 release` then ran the release bars with the grade's 13
planted faults and its 13 committed views, and ended in SIGNOFF PASS.
`make GRADE=1280 chip-top` placed eight copies of the grade's views on the
bump array. `signoff lock` passes, and `tb/pending` holds no row. The
grade's plan, its three layout attempts and its sign-off stand in runs 27,
28 and 29.

Release 1.3 made these changes against release 1.2.1. The two outlines,
their views, the testbench, the model and the bench patch were those of
release 1.2.1.

* A 1.28 GHz grade (`make GRADE=1280`, specification section 17): release
  1.2's RTL synthesized at 781.25 ps with its own constraints
  (`constraints/kanpur_sst_1280_*.sdc`), laid out in the release outline
  with release 1.2.1's pins and M9, and signed off by
  `signoff/kanpur_sst_1280.toml` against the locked limits of the grade.
  Its views stand in `handoff/1280/`, and its abstract equals the release
  outline's byte for byte.
* Timed at 781.25 ps, release 1.2.1 misses by up to 58.4 ps on 174
  endpoints in ten families (run 27, `make path-families`). A new synthesis
  at the grade's clock closed them all without an RTL change. A trial that
  moved logic in the crossing and lookup units gained nothing and was
  dropped (run 28).
* The grade's floorplan takes its pins from the release abstract, and its
  clock tree splits gate groups down to single registers, which brought
  the core insertion from 353.1 to 338.6 ps (run 28).
* `make bench-release-period` runs every bench run of the grade at the
  release reference period (6.944 ns) on its RTL and its final netlist,
  as an own check.
* The integration note gains the grade's section, and the design review
  the findings G1 to G4 of the grade's plan.

Release 1.2.1 takes the figures of both outlines from commit `9add0a9`.
On a clean clone of that commit with an empty build folder (run 26), `make
finish` and `make OUTLINE=compact finish` rebuilt the release 1.1.1
database of each outline from the frozen sources and patched it, to the
GDS of release 1.2 byte for byte. `make signoff` and `make OUTLINE=compact
signoff` then built the hand-off views, ran the whole sign-off command with
`--record` and every own check, and `make release` and `make
OUTLINE=compact release` ran the release bars with the planted faults and
the committed views. Each whole run ended in SIGNOFF PASS with 30 checks
passed, its figures equal to those of run 24 in `runs/signoff.csv`, and
every own check passed. Each release run ended in SIGNOFF PASS with 32
checks, 11 of 11 planted faults caught (12 of 12 in the compact outline,
with the new bump plan fault) and 14 of 14 committed views
equal to the build. `frozen` compared each patched layout with the release
1.1.1 database built in the same run, as in run 24. `make chip-top` passed
on the views of both outlines, and no stage or check failed. `tb/pending`
holds no row. Later commits change comments and documents only.

The changes since release 1.2 are listed below. The layout, the hand-off
views, the testbench, the model and the bench patch are those of release
1.2.

* The static drop is computed with the chip's bump array as it is built
  (specification, section 13.1). Every 16 um pad lies wholly inside the
  die and joins each M9 strap of its net under it at 5 points, three straps
  for a core pad, where release 1.2 fed one strap. The array origin of each
  outline was chosen from the drop map so that pad columns stand next to
  the west elastic buffers (run 25). The compact outline drops 1.56% on
  VDD and 1.39% on VSS with no pad past its edge, which closes design
  review finding C5, and the release outline 0.82% and 0.95%.
* `scripts/bump_sites.py` refuses a pad that crosses the die edge, as on
  the compact pads of release 1.2 (planted fault `bump_pads_past_edge`),
  and `make bump-sites-check` holds the committed feed points to the final
  DEF. `make drop-images` draws the drop maps with the pads.
* The eight-copy test top places the copies a whole number of bump pitches
  apart on one bump array and checks that every copy's pads lie inside it,
  match its drop model and land only on straps of their own net. The
  integration note states where each copy must stand on the chip's array
  (sections 3, 5 and 11.3).
* The project's own test inputs, the planted faults and the mutants, moved
  to `tests/cases/`.

Release 1.2 (commit `e1c09b8`, run 24) made PLL_CONFIG read back the
setting that the PLL runs, as a functional patch of the routed release
1.1.1 layout of each outline (45 registers and 78 gates added in free
sites, 182 and 192 nets rerouted, no old cell moved). The frozen RTL,
testbench, model, constraints and layout stage scripts are unchanged, and
make rebuilds the release 1.1.1 database from them byte for byte. The
change stands as patches of the frozen sources in `eco/`, which make
applies to a copy, and the patch stage (`flow/patch.tcl`, `make patch`)
takes the new registers and their gates from the synthesis of that copy
(specification, section 12.3). PLL_CONFIG follows a change at the PLL pins
within seven control edges and never returns a mix (kanpur-sst interface,
sections 5.2 and 6).
Release 1.1.1 (commit `04b108c`, run 22) held the top supply metal to the
kit's 2.000 um width, and release 1.1 (commit `0dd1d95`, run 20) added the
compact outline. The records of every release stand in `runs/`.

The sign-off command of the machine (`signoff`) is the project's sign-off
and a tool that the project needs, and only its SIGNOFF PASS counts. The
RTL is frozen at commit `e455388`, and release 1.2 changes it only through
the patches in `eco/`. The release outline derived from its
first synthesis at 53% and 1.2:1 is frozen at 232.956 x 194.130 um
(specification, section 12.1), and the compact outline at 215.568 x
179.820 um (section 12.2). The tools that run each step are named in
tools/README.rst.

Known weaknesses are listed here, since no check fails on them.

* The four-state reset check reads the file list of `design.json` from the
  mended copy, so in the derivative's own checks it judges the mended RTL
  with the 256x64 carry table, not the derivative's table (runs 32 and 34).
* The four-state reset check starts the control divider at 0 and the
  control reset register at 1, the power-up state that keeps the divider
  running until that register has captured the reset. Since the divider
  stops only while the register holds 0, and the register takes its value
  only from control clock edges, an unknown start of either never settles
  in four states, and the AXI outputs stayed unknown in func and bypass.
  Every other register starts unknown.
* `make powerup-check` runs with the RTL assertions off, because random
  power-up states fire the lane input, issue and output queue assertions
  before reset has acted (85 of 200 starts, the weakness below). The
  sign-off bench keeps them. Its fixed failing state is set by hierarchical
  names, so it runs on RTL only, and the own check runs no netlist by
  default. On the netlists the start-up checks run in the sign-off
  `gatesim` check, from three random starts and all ones for each of the
  twelve runs. Before the mend about 1.4% of random states failed, so
  those runs alone would seldom show the defect.
* The scan shift check's capture runs with all three resets asserted, and
  the second shift's `scan_out` is not compared. The release 1.1.1 base,
  which is not delivered, still drives the PLL pins from the chains, so
  CI's scan check of the base does not watch them.
* The shift constraints apply the scan-to-reference bound and hold
  exception of the PLL settings only to a layout without the mend's gates
  (`mend_cell_*`), so the layout stages before the mend are timed as in
  release 1.4. The hand-off shift SDC carries that condition too.
* The derivative's power and drop rest on the abstract 256x128 model,
  which states the same power as one 256x64 macro, and on the 6.2 mW added
  per macro to count the carry table as in release 1.2.1. Both are
  estimates, as are its SRAM timing paths.
* The carry table proof leaves the macro itself to the bench: that one
  256x128 macro stores and returns a row as two 256x64 macros do, its read
  latency and its timing. The proof's split of each 256x128 macro into two
  256x64 boxes (`tools/carry_table_halves.sv`) is stated, not proved.
* The locked testbench alone does not reach every way choice of the
  derivative's carry table: with set 1 way 1 written from way 2's record no
  run fails, since no test has lane 0 write way 1 of set 1 while lane 1
  carries. The unit bench of the carry table catches it.
* Random power-up state can fire the lane input, issue, output queue and
  carry table assertions at the first core edge, before the synchronized
  reset has acted: with `+test=random_start +verilator+seed+3` the run
  stops there on both release 1.2's and the derivative's RTL (seed 7, the
  listed run, passes). The assertions judge state before reset.

* The grade's worst setup slack is +6.6 ps at SS, on a way hash of the
  clip lane (C4 to C5), against +28.3 ps in the release outline. Its worst
  hold slack is +10.4 ps at FF.
* The grade's PLL at 1.28 GHz rests on the project's own PLL view, and its
  power and drop on the abstract SRAM models with the specification's SRAM
  figures scaled by 1280/1152, so all are estimates.
* The grade's bench runs at the release reference period start every
  register at 0 in the simulator, as the sign-off bench build does. The
  `+test=random_start` run therefore starts from 0 there too.
* The grade's RTL is release 1.2's, built from the same frozen sources and
  patches, so no equivalence proof between the two RTLs was run. The
  grade's netlists are proved against that RTL by the sign-off `equiv` and
  `rtl` checks and the CI equivalence step.

* The compact outline starts at 62%, while the specification's floorplan
  sets 53% (design review, finding C1). It is a second hand-off of the same
  netlist, and the release outline stays the default build.
* The drop holds only where the chip places each copy on its bump array
  at the stated origin, to within 0.75 um in x (integration note, sections
  5 and 11.3). The model ends at M9, so the pad's via stack, the bump and
  the package are left to the chip (specification, section 13.1). The
  compact outline drops 1.56% on VDD, 0.44 points inside the limit.
* On a 50 um bump array copies stand a whole number of bump pitches apart.
  The compact copies then take 250 x 200 um of the chip each, as do the
  release copies in x (250 x 250 um), so the compact outline saves chip
  area between rows only (eight-copy test top, run 26).
* The `frozen` check of both outlines holds the placement of every cell of
  release 1.1.1 but the two gates that the mend removes, the clock tree
  but for the 45 new flip-flops of the readback, the pins, the outline and
  M8 to M9. The base layers change, because the fillers give way to the new
  cells, and M1 to M7 change on the rerouted nets, so neither is held.
* The supply width check is the project's own stand-in for the stated
  maximum width on M8 and M9. The sign-off `drc` check does not judge that
  rule below 4 um.
* The gaps between the PLL halo and the elastic buffers (7.9 um) and under
  the carry table (9.3 um) of the compact outline are narrower than the
  10 um channels of the specification. They face no macro pins (design
  review, finding C3).

* The worst hold slack at FF is +2.1 ps in the release outline and +6.9 ps
  in the compact one. The eight-copy test top reads the rasterizer hold on
  `trap_out0_data` in shift at FF at +6.0 ps (release views) and +29.4 ps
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
* PLL_CONFIG follows a change that `ref_rst_n` makes at the PLL pins
  within seven control edges, so a read that busy low allows can still
  return the setting from before that reset (kanpur-sst interface, section
  5.2). The testbench waits that long before it requires the reset value.
* The sign-off mutants check leaves one survivor in the readback: the copy's
  reset branch disabled. The branch acts only in a control reset whose
  clock runs at least two more edges, so no read can see it, and the
  first-read-after-reset check of `+test=bypass` guards that margin.
* The locked testbench alone does not catch the derivative's mutant that
  writes set 1 way 1 with way 2's record. The two differ only when lane 0
  takes way 1 of set 1 while lane 1 carries, and no test or seed of the
  locked testbench does that. The carry table's unit bench
  (`tests/carry_table/`) writes every combination of ways in both sets and
  catches it, so `derivative-mutants` reports 11 of 11 mutants caught.
* In bypass a request that has risen is always applied, because the
  control reset stops the control clock with the request still high. Only
  a write accepted at the last edge before the clock stops is never
  performed. The comment on the clear flag in the frozen RTL describes the
  other order, and `+test=bypass` sees both outcomes only in that way.
* The patch stage moves the read path's loads by the rules of
  `eco/readback_rewire.txt`, a hand patch of nine registers, and copies the
  new registers' cones from the patched synthesis. The mend stage rebuilds
  only the cones of the ten pins listed in `eco/powerup_endpoints.txt`.
  Only the sign-off `equiv` and `rtl` checks prove either result, since no
  tool computes a functional patch.
* The 18 new scan flip-flops joined one chain, which now has 518 flip-flops
  against 500 or 501 in the others, so shift takes 3.4% longer.
* CI builds the base through placement and checks the mended sources, their
  bench and their mutants, but cannot build the patch or the mend, which
  need the routed base. The floorplan check judges the base's placement, which the
  patch leaves in place.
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
| `rtl_256x128/` | the derivative's carry table and 256x128 SRAM wrapper |
| `tb_256x128/` | the derivative's bind of the record check to the 256x128 macros |
| `handoff/`    | committed hand-off views of the release outline (abstract LEF, Liberty models, SDC per mode, chip clock template), of the compact outline in `handoff/compact/`, of the 1.28 GHz grade in `handoff/1280/` and of the 256x128 derivative in `handoff/256x128/` |
| `constraints/`| one SDC per mode (func, bypass, shift) and the shared files, the grade's own (`kanpur_sst_1280_*.sdc`, `crossings_1280.tcl`) and the derivative's (`kanpur_sst_256x128_*.sdc`, `clocks_256x128.tcl`) |
| `flow/`       | floorplan, grid, scan, placement, clock tree, routing, ECO and supply scripts, the functional patch stage and the mend stage |
| `eco/`        | the RTL and testbench patches of release 1.2 and the rules of its read path, and the RTL and testbench patches of release 1.4.1 and the pins that its mend rebuilds, applied by make to a copy of the frozen sources |
| `scripts/`    | the project's own checks |
| `tools/`      | tool commands, the synthesis script and tool notes (see tools/README.rst) |
| `signoff/`    | sign-off configurations of the patched block (`kanpur_sst_readback.toml`, parts in `signoff/readback/`), of the release 1.1.1 base (`kanpur_sst.toml`, parts in `signoff/outline/`) of the 1.28 GHz grade (`kanpur_sst_1280.toml`, parts in `signoff/grade/`) and of the 256x128 derivative (`kanpur_sst_256x128.toml`, parts in `signoff/derivative/`), the shared parts and the locked limits |
| `doc/`        | specification, interface, design review, integration note |
| `runs/`       | run table and records, layout, clock-tree and drop pictures, sign-off figures |
| `tests/`      | the benches of the scan shift and four-state checks (`scan/`, `xstate/`), the fixed power-up state of the power-up check (`powerup/`), the carry table's unit bench (`carry_table/`), and in `cases/` the test inputs written by the project: planted faults and the readback and derivative mutants. No test file was taken from elsewhere, so there is no `tests/fixtures/` |

## Building

The flow needs the installed tools listed in tools/README.rst, the ASAP7 kit
of the flow scripts under /opt/orfs, the `patch` command and the `signoff`
command. `build/` holds every result and is not committed. Every command
below builds the patched release outline in `build/kanpur_sst-readback`, and
with `OUTLINE=compact` the patched compact outline in
`build/kanpur_sst-compact-readback`, with sign-off runs and views of its own.
The release 1.1.1 base of each outline is built from the frozen sources in
`build/kanpur_sst` (`build/kanpur_sst-compact`), and `ECO=none` builds and
signs off that base alone.

| Command              | Result |
|----------------------|--------|
| `make place`         | the base's synthesis, floorplan, grid, scan insertion and placement |
| `make base`          | the release 1.1.1 database: clock tree, routing, ECO stage, supply stage and the merged GDS |
| `make patch`         | the patched sources, their synthesis, the patch plan and the patch stage on the base |
| `make mend`          | the mended sources, their synthesis, the mend plan and the mend stage on the patched layout (on the grade's and the derivative's supply stage with `GRADE=1280` or `DERIVATIVE=256x128`) |
| `make finish`        | the mended layout's merged GDS and picture |
| `make handoff`       | GDS, abstract LEF, Liberty models, netlist, SPEF and SDC of each mode, timed on an extraction run of their own |
| `make handoff-views` | copies the built text views into `handoff/` (`handoff/compact/`) |
| `make handoff-sums`  | sizes and SHA-256 of the GDS, netlist and SPEF |
| `make chip-top`      | the eight-copy test top of the hand-off views (outside CI) |
| `make powerup-check` | the power-up run of the mended bench from 2,000 random power-up states and from the failing state of design review finding F3, on the mended RTL (an own check of every mended layout); `POWERUP_NETLIST=FILE` adds 40 random starts of a netlist |
| `make readback-mutants` | the nine readback mutants of `tests/cases/mutants/readback/` against the bench runs that read PLL_CONFIG |
| `make bump-sites-update` | the bump pads of the final DEF and their feed points, written into `signoff/outline/*_grid.toml` (`make bump-sites-check` compares them, and is an own check) |
| `make drop-images`   | the VDD and VSS drop maps with the pads in `runs/`, from the voltages of the last whole sign-off run |
| `make images`        | the layout, clock-tree, PLL-corner supply, patched-cell and mended-cell pictures in `runs/` |
| `make timing-excerpts` | the path and clock-offset excerpts of the run records |
| `make signoff`       | everything from a clean checkout, the hand-off views, then the whole sign-off run and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release`       | the release run of the sign-off command, after `make signoff`, into `build/signoff_release-readback` (`build/signoff_release-compact-readback`) |
| `make GRADE=1280 ...` | the same targets for the 1.28 GHz grade in `build/kanpur_sst_1280`, from the patched copy of `make GRADE=1280 grade-sources`; `signoff` and `release` also build release 1.2.1's release outline for the `frozen` check |
| `make GRADE=1280 bench-release-period` | every bench run of the grade at 6.944 ns on its RTL and final netlist (an own check of the grade) |
| `make DERIVATIVE=256x128 ...` | the same targets for the 256x128 derivative in `build/kanpur_sst_256x128`, from the copy of `make DERIVATIVE=256x128 derivative-sources`; `signoff` and `release` also build release 1.2.1's release outline for the `frozen` check, and `chip-top` mixes four copies of each version |
| `make carry-table-proof` | the derivative's carry table proved against release 1.2's with each macro cut out |
| `make DERIVATIVE=256x128 derivative-mutants` | the mutants of `tests/cases/mutants/derivative/` in the derivative's carry table and 256x128 wrapper, each against every bench run with the record check bound and against the carry table's unit bench, which must first pass on both the 256x128 and the release's 256x64 table. A mutant counts as caught when either bench fails, and the table shows which did. The locked testbench alone misses set 1 way 1 written with way 2's record, which the unit bench catches |
| `make path-families` | failing endpoints of each mode and corner grouped by path family, against any mode constraints (`FAMILY_SDC`) |
| `make ci`            | the test command (below) |

## Test command

    make ci

It runs the functional sign-off checks (lock, design, bench, coverage,
mutants) on the mended sources, the readback mutants, the four-state reset
check of the mended RTL, the power-up check and, on the release 1.1.1 base
of each outline,
the flow through placement with its gate, the floorplan and scan check, the
equivalence step and the early sign-off run, with the scan shift simulation
of the release outline's placed chains. For the 1.28 GHz grade
it runs the design, bench and coverage checks at the grade's reference
period and the grade's flow through placement with the same steps. For the
256x128 derivative it runs the design, bench and coverage checks, the
carry table proof, the derivative's mutants and its flow through
placement. `.ci/run` calls it on a clean
clone.
