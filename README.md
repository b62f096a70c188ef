# kanpur-sst

kanpur-sst is the stripe-boundary seam stitcher of one render channel of a
mask-inspection render ASIC. It clips two streams of trapezoids per clock to
the current stripe, keeps the pieces that continue into the next stripe in a
four-way hashed carry table, and rejoins them with their carried crossings in
the next stripe, so that both sides of every seam use the same snapped
corners. The block is flat in ASAP7 at 1.152 GHz, with 51,000 cells, 20 SRAM
macros and the channel PLL as a black box. This is release 1.0.1, a patch
of release 1.0 with the same RTL, constraints, flow and layout. It is
signed off: `make signoff` on a clean checkout of commit `0fa697f` (run 16)
gives SIGNOFF PASS and passes every own check, the release run on that
layout gives SIGNOFF PASS with the release bars, the nine planted faults and
the committed hand-off views judged, and `signoff/pending` is empty (see
[Status](#status)).

![Routed layout, run 10, rebuilt unchanged in run 16](runs/kanpur_sst_layout.png)

## Targets and results

The table compares the specification's targets with the measured figures
of run 16, the clean rebuild of commit `0fa697f` for release 1.0.1, and
names the check that gave each (records in `runs/`). The layout is that of
run 10, rebuilt byte for byte, so every layout figure equals run 10's; power
and the `VDD_PLL` drop changed, because the PLL now counts once (run 15).
Every layout figure rests on the abstract SRAM models and the project's own
PLL views, so each is an estimate.

| Target                                         | Limit                 | Measured (run 16)               | Check |
|------------------------------------------------|-----------------------|---------------------------------|-------|
| Setup at SS, func / bypass / shift             | slack >= 0            | +28.4 / +764.1 / +3483.5 ps     | sign-off slack |
| Hold at SS, TT and FF, every mode              | slack >= 0            | +2.1 ps (FF)                    | sign-off slack |
| Clock insertion from `u_pll/clk_out`, core     | <= 350 ps             | 342.2 ps (SS), 225.7 ps (FF)    | clock_tree_check |
| Clock insertion through the control divider    | <= 420 ps             | 297.5 ps (SS), 185.9 ps (FF)    | clock_tree_check |
| Clock skew, every mode, SRAM clock pins included | <= 80 ps            | 61.4 ps (SS), 46.1 ps (FF)      | clock_tree_check |
| SLVT share of cells                            | <= 25%                | 10.9%                           | slvt_share |
| Static IR drop, VDD / VSS / VDD_PLL at SS      | <= 2%                 | 1.16% / 1.24% / 0.61%           | sign-off ir, ir_check |
| VDD_PLL only on its bumps and the PLL pins     | no other connection   | met                             | vddpll_isolation, sign-off lvs |
| DRC and router markers                         | none beyond stock     | 0 and 0                         | sign-off drc, routing |
| Die area, outline frozen at RTL freeze         | <= 45,224 um2         | 45,223.7 um2 (232.956 x 194.130 um) | sign-off goals |
| Figures accepted per clock                     | >= 2.0                | 2.000                           | bench +test=workload |
| Lookups per clock                              | >= 1.0                | 1.000                           | bench +test=workload |
| Border lookup latency                          | <= 8 cycles           | 5                               | bench +test=workload |
| Starting utilization, aspect                   | 53%, 1.2 : 1          | 53.0% at the floorplan, 1.200   | floorplan, utilization_check |
| Cells                                          | about 50,000          | 51,124 after synthesis          | sign-off size |
| Power on the workload at SS                    | none set              | 141.7 mW (110.0 mW in macros)   | sign-off power |

## Status

Release 1.0.1 takes its layout and figures from commit `0fa697f`. On a
clean clone of that commit with an empty build folder (run 16), `make
signoff` rebuilt every stage to GDS, built the hand-off views, ran the whole
sign-off command, which ended in SIGNOFF PASS with 30 checks passed, and
ran every own check, which all passed. `make handoff` then found nothing to
build, and `make release` (`signoff run signoff/kanpur_sst.toml --release`
into a folder of its own) ended in SIGNOFF PASS with 31 checks passed, among
them the rebuilt check (the 14 committed views equal to the build) and the
faults check (9 of 9 planted faults caught). The DEF and both netlists of run 16 equal those of
run 10 byte for byte, and every recorded figure lies within 2% of
`runs/signoff.csv`. No target is missed and `signoff/pending` holds no row.
A first release attempt at commit `8f6b5d6` failed the faults check, because
its release run emptied the folder whose report the IR fault damages, so the
release now writes a folder of its own (run 16, section 1).

The changes since release 1.0 are listed below. The RTL, constraints and
layout are those of release 1.0, and the layout scripts changed only in how
the GDS and the ECO stage's copied database are written.

* The locked limits give the PLL no macro power, since its own Liberty view
  states its 4 mW. Power is now 141.7 mW (145.7 mW before) and the
  `VDD_PLL` drop 0.61% (1.21% before), and `runs/signoff.csv` holds the new
  power (run 15).
* The testbench compares every carry record as written, both words of every
  way and every field of the record table (specification, section 2), with
  the reference model's record at the SRAM pins, in the RTL and in both
  netlists, and prints the number of records compared. The carry record
  mutant that survived release 1.0 (bit 1 of `slope_right`) is now caught,
  30 of 30 drawn mutants in all, and a planted wrong `y_bottom` bit fails the
  testbench as a release fault.
* The `+test=bypass` run leaves bypass for functional mode twice, with a new
  PLL setting written in bypass in between, and checks the traffic, the
  first output of each lane and the first register read after every change.
* The text views that the chip reads (abstract LEF, Liberty models of each
  mode and corner, SDC of each mode and the chip clock template) are
  committed in `handoff/`, each with a banner that names its generator. The
  release run compares each with the build. The GDS, the netlist and the
  SPEF stay build products, and the run 16 record gives their sizes and
  SHA-256. The GDS and SPEF copies carry no date, so rebuilds of one layout
  give the same files.
* The planted IR fault sets the PLL drop to 2.5%, since the halved drop no
  longer crossed the limit when scaled, and the ECO stage no longer reruns at
  every `make`.

`make handoff` builds the views from the final layout, and `make chip-top`
places eight copies at a test top from the abstract and models only and
checks routing, supplies and the timing of every neighbour interface (runs
11 and 12, rebuilt from run 10). doc/integration.rst is the integration note
for the chip team. Each own check is seen to fail once on a planted fault
(run 13).

The sign-off command of the machine (`signoff`) is the project's sign-off
and a tool that the project needs, and only its SIGNOFF PASS counts. The
RTL is frozen at commit `e455388`, and the outline derived from its first
synthesis at 53% and 1.2:1 is frozen at 232.956 x 194.130 um
(specification, section 12.1). The tools that run each step are named in
tools/README.rst.

Known weaknesses are listed here, since no check fails on them.

* The worst hold slack at FF is +2.1 ps. The eight-copy test top reads the
  rasterizer hold on `trap_out0_data` at +6.0 ps in shift at FF, because a
  chip timer cannot take the shared clock-path credit across model arcs.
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
* The sign-off DRC check ran 96 of 480 windows, the tool's sampling.
* The testbench runs in Verilator, as the sign-off command runs it. In the
  simulator's four-state mode `tb/bench.f` needs the cell and SRAM models
  added, and the `+test=random_start` run reads STATUS as unknown there.

## Layout of the repository

| Folder        | Contents |
|---------------|----------|
| `rtl/`        | SystemVerilog RTL, one module per file, top `kanpur_sst` |
| `model/`      | reference model used by the testbench, bit-accurate at the ports |
| `tb/`         | self-checking top-level testbench (twelve runs) with a check of every carry record at the macro pins |
| `views/`      | PLL abstract, Liberty views and simulation model; register-file model |
| `handoff/`    | committed hand-off views: abstract LEF, Liberty models, SDC per mode, chip clock template |
| `constraints/`| one SDC per mode (func, bypass, shift) and the shared files |
| `flow/`       | floorplan, grid, scan, placement, clock tree, routing and ECO scripts |
| `scripts/`    | the project's own checks |
| `tools/`      | tool commands, the synthesis script and tool notes (see tools/README.rst) |
| `signoff/`    | sign-off configuration, locked limits and the pending list |
| `doc/`        | specification, interface, design review, integration note |
| `runs/`       | run table and records, layout and clock-tree pictures, sign-off figures |
| `tests/`      | test inputs and planted faults written by the project |

## Building

The flow needs the installed tools listed in tools/README.rst, the ASAP7 kit
of the flow scripts under /opt/orfs, and the `signoff` command. `build/` holds
every result and is not committed.

| Command              | Result |
|----------------------|--------|
| `make place`         | synthesis, floorplan, grid, scan insertion and placement |
| `make finish`        | clock tree, routing, ECO stage and the merged GDS |
| `make handoff`       | GDS, abstract LEF, Liberty models, netlist, SPEF and SDC of each mode, timed on an extraction run of their own |
| `make handoff-views` | copies the built text views into `handoff/` |
| `make handoff-sums`  | sizes and SHA-256 of the GDS, netlist and SPEF |
| `make chip-top`      | the eight-copy test top of the hand-off views (outside CI) |
| `make images`        | the layout and clock-tree pictures in `runs/` |
| `make timing-excerpts` | the path and clock-offset excerpts of the run records |
| `make signoff`       | everything from a clean checkout, the hand-off views, then the whole sign-off run and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release`       | the release run of the sign-off command, after `make signoff`, into `build/signoff_release` |
| `make ci`            | the test command (below) |

## Test command

    make ci

It runs the functional sign-off checks (lock, design, bench, coverage,
mutants), the flow through placement with its gate and the floorplan and scan
check, the equivalence step, the four-state reset check, the scan shift
simulation and the early sign-off run. `.ci/run` calls it on a clean clone.
