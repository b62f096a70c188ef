# kanpur-sst

kanpur-sst is the stripe-boundary seam stitcher of one render channel of a
mask-inspection render ASIC. It clips two streams of trapezoids per clock to
the current stripe, keeps the pieces that continue into the next stripe in a
four-way hashed carry table, and rejoins them with their carried crossings in
the next stripe, so that both sides of every seam use the same snapped
corners. The block is flat in ASAP7 at 1.152 GHz, with 51,000 cells, 20 SRAM
macros and the channel PLL as a black box. This is release 1.0. It is
signed off: the clean rebuild of run 10 gives SIGNOFF PASS and passes every
own check, the release run on the same layout (run 14) gives SIGNOFF PASS
with the release bars and the planted faults, and `signoff/pending` is
empty (see [Status](#status)).

![Routed layout, run 10](runs/kanpur_sst_layout.png)

## Targets and results

The table compares the specification's targets with the measured figures
of run 10, the clean rebuild of commit `d4e3673`, and names the check that
gave each (records in `runs/`). Every layout figure rests on the abstract
SRAM models and the project's own PLL views, so each is an estimate.

| Target                                         | Limit                 | Measured (run 10)               | Check |
|------------------------------------------------|-----------------------|---------------------------------|-------|
| Setup at SS, func / bypass / shift             | slack >= 0            | +28.4 / +764.1 / +3483.5 ps     | sign-off slack |
| Hold at SS, TT and FF, every mode              | slack >= 0            | +2.1 ps (FF)                    | sign-off slack |
| Clock insertion from `u_pll/clk_out`, core     | <= 350 ps             | 342.2 ps (SS), 225.7 ps (FF)    | clock_tree_check |
| Clock insertion through the control divider    | <= 420 ps             | 297.5 ps (SS), 185.9 ps (FF)    | clock_tree_check |
| Clock skew, every mode, SRAM clock pins included | <= 80 ps            | 61.4 ps (SS), 46.1 ps (FF)      | clock_tree_check |
| SLVT share of cells                            | <= 25%                | 10.9%                           | slvt_share |
| Static IR drop, VDD / VSS / VDD_PLL at SS      | <= 2%                 | 1.16% / 1.24% / 1.21%           | sign-off ir, ir_check |
| VDD_PLL only on its bumps and the PLL pins     | no other connection   | met                             | vddpll_isolation, sign-off lvs |
| DRC and router markers                         | none beyond stock     | 0 and 0                         | sign-off drc, routing |
| Die area, outline frozen at RTL freeze         | <= 45,224 um2         | 45,223.7 um2 (232.956 x 194.130 um) | sign-off goals |
| Figures accepted per clock                     | >= 2.0                | 2.000                           | bench +test=workload |
| Lookups per clock                              | >= 1.0                | 1.000                           | bench +test=workload |
| Border lookup latency                          | <= 8 cycles           | 5                               | bench +test=workload |
| Starting utilization, aspect                   | 53%, 1.2 : 1          | 53.0% at the floorplan, 1.200   | floorplan, utilization_check |
| Cells                                          | about 50,000          | 51,124 after synthesis          | sign-off size |
| Power on the workload at SS                    | none set              | 145.7 mW (114.0 mW in macros)   | sign-off power |

## Status

Release 1.0 takes its layout and figures from commit `d4e3673`. `make
signoff` on a clean clone of that commit (run 10) rebuilt every
stage to GDS, ran the whole sign-off command, which ended in SIGNOFF PASS
with 28 checks passed, and ran every own check, which all passed. No target
is missed and `signoff/pending` holds no row. Run 09 records the clock-tree
change that closed the control insertion and the test-mode skew of run 08,
and doc/design_review.rst lists those cases (L1 to L3).

`make handoff` builds the views from the final layout: GDS, an abstract that
the chip can route to on every signal pin, Liberty models per mode at SS, TT
and FF, the netlist, the SPEF of the sign-off extraction, one SDC per mode
and a chip constraint template. `make chip-top` places eight copies at a
test top from the abstract and models only and checks routing, supplies and
the timing of every neighbour interface (runs 11 and 12, rebuilt from run
10). doc/integration.rst is the integration note for the chip team. Each own
check is seen to fail once on a planted fault (run 13). The release run
(`signoff run signoff/kanpur_sst.toml --release`, run 14, at commit
`2e91463` on the run 10 layout) passed 30 checks, the eight planted faults
and the comparison with `runs/signoff.csv` included. Its first attempt
failed the faults check because one fault's project copy lacked the
extraction, which was fixed in the fault and the clock-tree script.

The sign-off command of the machine (`signoff`) is the project's sign-off
and a tool that the project needs, and only its SIGNOFF PASS counts. The
RTL is frozen at commit `e455388`, and the outline derived from its first
synthesis at 53% and 1.2:1 is frozen at 232.956 x 194.130 um
(specification, section 12.1). The tools that run each step are named in
tools/README.rst.

Known weaknesses are listed here, since no check fails on them.

* The PLL's 4 mW is counted twice in the power and drop figures, once by
  its own Liberty view and once by the configured macro power, so the
  VDD_PLL drop is conservative.
* The worst hold slack at FF is +2.1 ps. The eight-copy test top reads the
  rasterizer hold on `trap_out0_data` at +6.0 ps in shift at FF, because a
  chip timer cannot take the shared clock-path credit across model arcs.
* The CI equivalence step runs with free registers (tools/README.rst,
  section 3). The carry record's slopes, y_bottom and input flags are
  stored and never read (design review, section 4). The testbench checks
  every record written at the carry macro pins instead of at the ports,
  since no port shows those bits.
* After a return from bypass PLL_CONFIG reads its reset value (kanpur-sst
  interface, section 5.2). The bench run `+test=bypass` therefore sees the
  kept PLL settings only through the PLL model, fb_div in the core clock
  rate and both fields in a rewrite that starts no relock.

## Layout of the repository

| Folder        | Contents |
|---------------|----------|
| `rtl/`        | SystemVerilog RTL, one module per file, top `kanpur_sst` |
| `model/`      | bit-accurate reference model used by the testbench |
| `tb/`         | self-checking top-level testbench (twelve runs) with a check of every carry record at the macro pins |
| `views/`      | PLL abstract, Liberty views and simulation model; register-file model |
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
| `make handoff`       | GDS, abstract LEF, Liberty models, netlist, SPEF and SDC of each mode |
| `make chip-top`      | the eight-copy test top of the hand-off views (outside CI) |
| `make images`        | the layout and clock-tree pictures in `runs/` |
| `make timing-excerpts` | the path and clock-offset excerpts of the run records |
| `make signoff`       | everything from a clean checkout, then the whole sign-off run and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make ci`            | the test command (below) |

## Test command

    make ci

It runs the functional sign-off checks (lock, design, bench, coverage,
mutants), the flow through placement with its gate and the floorplan and scan
check, the equivalence step, the four-state reset check, the scan shift
simulation and the early sign-off run. `.ci/run` calls it on a clean clone.
