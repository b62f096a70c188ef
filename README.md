# kanpur-sst

kanpur-sst is the stripe-boundary seam stitcher of one render channel of a
mask-inspection render ASIC. It clips two streams of trapezoids per clock to
the current stripe, keeps the pieces that continue into the next stripe in a
four-way hashed carry table, and rejoins them with their carried crossings in
the next stripe, so that both sides of every seam use the same snapped
corners. The block is flat in ASAP7 at 1.152 GHz, with 51,000 cells, 20 SRAM
macros and the channel PLL as a black box. This is release 1.1.1. It
hands over the same netlist in two outlines: the release outline, frozen at
RTL freeze at 53% starting utilization, and a compact outline at 62%, which
is 14.3% smaller. Release 1.1.1 redraws the supply straps on M9 of both
outlines to the kit's maximum metal width of 2.000 um, as a metal-only
stage on the finished database of release 1.1. Both outlines are signed
off from a clean checkout of commit `04b108c` (run 22), each with SIGNOFF
PASS in its whole sign-off run and its release run, and `tb/pending` holds
no row (see [Status](#status)).

![Routed layout of the release outline, run 22](runs/kanpur_sst_layout.png)

![M8, V8 and M9 over the PLL corner of the release outline, run 22](runs/kanpur_sst_supply_corner.png)

## Targets and results

The table compares the specification's targets with the measured figures
of each outline and names the check that gave each (records in `runs/`).
Both outlines are the layouts of release 1.1 (runs 10 and 18), rebuilt byte
for byte up to M8 and given the new M9 grid in run 22. Every layout figure
rests on the abstract SRAM models and the project's own PLL views, so each
is an estimate.

| Target                                         | Limit                 | Release outline (run 22)        | Compact outline (run 22)        | Check |
|------------------------------------------------|-----------------------|---------------------------------|---------------------------------|-------|
| Setup at SS, func / bypass / shift             | slack >= 0            | +28.3 / +764.1 / +3483.4 ps     | +39.5 / +768.1 / +3485.5 ps     | sign-off slack |
| Hold at SS, TT and FF, every mode              | slack >= 0            | +2.1 ps (FF)                    | +6.9 ps (FF)                    | sign-off slack |
| Clock insertion from `u_pll/clk_out`, core     | <= 350 ps             | 342.0 ps (SS), 225.6 ps (FF)    | 338.6 ps (SS), 223.2 ps (FF)    | clock_tree_check |
| Clock insertion through the control divider    | <= 420 ps             | 297.5 ps (SS), 185.9 ps (FF)    | 313.2 ps (SS), 196.0 ps (FF)    | clock_tree_check |
| Clock skew, every mode, SRAM clock pins included | <= 80 ps            | 61.3 ps (SS), 46.1 ps (FF)      | 54.1 ps (SS), 41.1 ps (FF)      | clock_tree_check |
| SLVT share of cells                            | <= 25%                | 10.9%                           | 7.8%                            | slvt_share |
| Static IR drop, VDD / VSS / VDD_PLL at SS      | <= 2%                 | 1.69% / 1.51% / 0.61%           | 1.42% / 1.42% / 0.61%           | sign-off ir, ir_check |
| VDD_PLL only on its bumps and the PLL pins     | no other connection   | met                             | met                             | vddpll_isolation, sign-off lvs |
| DRC and router markers                         | none beyond stock     | 0 and 0 (96 of 480 windows)     | 0 and 0 (80 of 396 windows)     | sign-off drc, routing |
| Metal width on M8 and M9                       | <= 2.000 um (kit)     | 0 shapes wider; no deck marker on M8 to M9 (run 21) | 0 shapes wider; no deck marker on M8 to M9 (run 21) | supply_width_check |
| Layout against release 1.1 up to V7            | metal-only change     | 0 cells changed, 2 nets rerouted | 0 cells changed, 2 nets rerouted | sign-off frozen |
| Die area                                       | <= 45,224 um2, compact <= 38,800 um2 | 45,223.7 um2 (232.956 x 194.130 um) | 38,763.4 um2 (215.568 x 179.820 um) | sign-off goals |
| Figures accepted per clock                     | >= 2.0                | 2.000                           | 2.000                           | bench +test=workload |
| Lookups per clock                              | >= 1.0                | 1.000                           | 1.000                           | bench +test=workload |
| Border lookup latency                          | <= 8 cycles           | 5                               | 5                               | bench +test=workload |
| Starting utilization, aspect                   | 53% (compact 62%), 1.2 : 1 | 53.0% at the floorplan, 1.200 | 61.9% at the floorplan, 1.199 | floorplan, utilization_check |
| Cells                                          | about 50,000          | 51,124 after synthesis          | 51,124 after synthesis          | sign-off size |
| Power on the workload at SS                    | none set              | 141.7 mW (110.0 mW in macros)   | 141.0 mW (110.0 mW in macros)   | sign-off power |
| Eight-copy test top, routing and neighbours    | clean, every check met | met, least hold +6.0 ps         | met, least hold +29.4 ps        | make chip-top |

## Status

Release 1.1.1 takes the figures of both outlines from commit `04b108c`. On a
clean clone of that commit with an empty build folder (run 22), `make
signoff` and `make OUTLINE=compact signoff` each rebuilt every stage to GDS,
the supply stage included, built the hand-off views, ran the whole sign-off
command and every own check, and `make release` and `make OUTLINE=compact
release` then ran the release bars with the planted faults and the committed
views. Each whole run ended in SIGNOFF PASS and every own check passed, and
each release run ended in SIGNOFF PASS with 32 checks, 10 of 10 planted
faults caught and 14 of 14 committed views equal to the build. The release
outline's whole run passed 30 checks with `lock` not applicable, because the
clone had no copy of the locked files beside it, and the compact outline's
passed 31. In every run the `frozen` check compared the final layout with
the finished database of release 1.1 that make had built in the same run,
and found 0 cells added, removed, resized or moved, 2 nets rerouted (VDD and
VSS) and every layer from M1 to V7 unchanged. `make chip-top` passed on the
views of both outlines. No check failed, and `tb/pending` holds no row.

The changes since release 1.1 are listed below. The RTL, the testbench,
the reference model, the constraints, the netlists and every shape up to M8
are unchanged.

* The supply stage (`flow/supply.tcl`, `make supply`) runs on the finished
  database and redraws the VDD and VSS straps on M9 2 um wide at 6.25 um
  for each net, the nets alternating every 3.125 um, in place of 4 um
  straps at 12.5 um. The PLL ground of both outlines is three 2 um straps
  that continue core VSS columns down over the PLL, in place of one 16 um
  strap (release) or three 4 um straps (compact). Every crossing of an M8
  and an M9 strap of one net carries a via array (specification, section
  13). Every supply shape on M8 and M9 is now at most 2.000 um wide.
* The static drop at SS, on bump sites derived again by the same script
  from the new straps, is 1.69% / 1.51% / 0.61% on VDD / VSS / `VDD_PLL` in
  the release outline (1.16% / 1.24% / 0.61% before) and 1.42% / 1.42% /
  0.61% in the compact outline (1.51% / 1.27% / 0.61% before). Each pad is
  still fed on one strap, which is now half as wide.
* The supply width check (`make supply_width_check`, among the own checks of
  `make signoff`) holds every merged shape on M8 and M9 of the final DEF to
  2.000 um. The kit's DRC deck states that maximum (rules M8.W.5 and M9.W.5)
  but marks only metal wider than 4 um, so this check covers what the deck
  leaves out, and the sign-off command's `drc` check stays the sign-off of
  DRC. The check failed on both outlines of release 1.1 (37 and 36 merged M9
  shapes, the widest 16 um), and a planted 4 um strap makes it fail. The kit
  deck, run on M8, V8 and M9 of the whole layout, gives no marker on either
  outline, where release 1.1 gave the M9.W.5 marker of the release outline's
  PLL ground strap (run 21).
* The hand-off views were built again. The abstracts give the new M9 pins,
  and the models and budget SDC follow the sign-off extraction, which takes
  the metal above M7 into the capacitance of 8,188 nets (at most 4.8% of a
  net). Setup slack at SS moved from +28.4 to +28.3 ps (release) and from
  +39.6 to +39.5 ps (compact), and every clock figure by 0.2 ps or less.
* The test top draws its M9 joining straps 2 um wide.

Release 1.1 (commit `0dd1d95`, run 20) added the compact outline. The
records of every release stand in `runs/`.

The sign-off command of the machine (`signoff`) is the project's sign-off
and a tool that the project needs, and only its SIGNOFF PASS counts. The
RTL is frozen at commit `e455388`. The release outline derived from its
first synthesis at 53% and 1.2:1 is frozen at 232.956 x 194.130 um
(specification, section 12.1), and the compact outline at 215.568 x
179.820 um (section 12.2). The tools that run each step are named in
tools/README.rst.

Known weaknesses are listed here, since no check fails on them.

* The compact outline starts at 62%, while the specification's floorplan
  sets 53% (design review, finding C1). It is a second hand-off of the same
  netlist, and the release outline stays the default build.
* The compact outline's drop assumes bumps that reach 4.1 um past the east
  die edge on VDD and 1.0 um on VSS (design review, finding C5). With every
  pad inside the die edge it drops 4.31% on VDD and 3.21% on VSS at the west
  elastic buffers (run 21), against the 2% limit.
* The release outline now drops 1.69% on VDD, 0.31 points inside the limit.
  The bump model feeds each 16 um pad on one 2 um strap, although two more
  straps of its net lie under the pad.
* The `frozen` check holds the layers up to M7 and V7. The new vias land on
  M8, so M8 is not held there, and its straps were compared with release
  1.1 wire by wire (31 and 28 segments equal, run 21).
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
| `flow/`       | floorplan, grid, scan, placement, clock tree, routing, ECO and supply scripts |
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
| `make finish`        | clock tree, routing, ECO stage, supply stage and the merged GDS |
| `make handoff`       | GDS, abstract LEF, Liberty models, netlist, SPEF and SDC of each mode, timed on an extraction run of their own |
| `make handoff-views` | copies the built text views into `handoff/` (`handoff/compact/`) |
| `make handoff-sums`  | sizes and SHA-256 of the GDS, netlist and SPEF |
| `make chip-top`      | the eight-copy test top of the hand-off views (outside CI) |
| `make images`        | the layout, clock-tree and PLL-corner supply pictures in `runs/` |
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
