# ODC: overdrive frame compressor

ODC is the overdrive frame compressor of an automotive LCD timing controller, built in IHP SG13G2
at 117.5 MHz. It takes one RGB888 pixel of the current frame per clock, compresses the frame to about
8 bits per pixel into an external frame store, decodes the co-located pixel of the previous frame,
and emits one overdriven pixel per clock, 7 clocks after its input. Overdrive looks each colour up
in a 17x17 table indexed by the previous and the current level, with bilinear interpolation. The
block has 14 SRAM macros and, after synthesis, 39,541 logic cells in release 1.0 and 40,023 in
release 1.2 (buffers and ties aside), and is laid out as one flat level, `odc`.

<img src="doc/images/routed_1_2.png" width="420" alt="routed layout of the odc block, release 1.2">

The picture is release 1.2's routed layout (`make eco2-image`, which also draws
`doc/images/eco_1_2.png`, the cells that the ECO added or remade, its new or rewired nets and the
spare groups).

**Release 1.2 is commit 22fc730, and it is not signed off.** It is a second functional ECO, on
release 1.1's routed layout (release 1.1 is commit 7ea6d81, release 1.0 commit 6454414), for the
findings of a review of release 1.1 and for DR-20 (design review, DR-20 to DR-26). The closing run
gives SIGNOFF OPEN on release 1.2: every check passes but the mutant score, 25 of 30 where 26 are
needed, and that row in `signoff/pending` is a fault of the command, with the project's own proofs
of the three equivalent survivors standing in (see Status).

Changes since release 1.1, all as patches in `eco/release_1.2/` that make applies after release
1.1's to a copy of the frozen sources, so that make still rebuilds releases 1.0 and 1.1 as they
were:

- DR-20: in a storm of sofs the packer's item queue no longer loses a start or an abort marker
  silently. A loss cuts the frame on hand, drops items up to the first start queued after it,
  and sets `STATUS.overflow`, so no frame carries another frame's codes (specification, section
  Encoder). The same test found that release 1.1 could also stall the packer until a reset.
- DR-22: release 1.1's 20 added registers and release 1.2's 5 are scan flip-flops on the chains,
  which now hold 871 to 885 flip-flops. DR-23: the chain trace fails on any register outside the
  TAP that is on no chain, and fails on release 1.1's netlist.
- DR-24: 32 groups of 12 spare cells (384, 0.9% of the layout's 43,245 other logic cells, buffers
  and ties aside) on a grid and over the units that the ECOs changed, inputs tied low, for later
  metal-only fixes (specification, section Spare cells, and the map in the integration notes).
- DR-21, DR-25 and DR-26 change records only: the reset distribution is open for the next full
  layout, mutant 13's wording is corrected, and the verification plan says what each
  equivalence check proves (section Netlist equivalence).
- The ECO, as the sign-off command's frozen check counts it: 5,583 cells added (the 384 spares and
  128 ties among them), 4,068 removed, 20 remade as scan cells, and 11,330 nets rerouted (7,262 of
  release 1.2 new or rewired and 4,068 of release 1.1 gone with the removed cells) on release
  1.1's routed database, with every other cell, the clock tree, the pins and the grid kept (run
  record "Release 1.2: second functional ECO"). It is again an all-layer ECO. The hand-off LEF is
  unchanged and the Liberty is new.

## Targets and results

Figures from the closing run of release 1.2: `make signoff` on a clean checkout of commit
22fc730, which rebuilt release 1.0 from synthesis to GDS and views, then the ECOs of releases 1.1
and 1.2 on it, ran the whole sign-off command on release 1.2 and the project's own checks on its
layout (run record "Release 1.2: second functional ECO", row 21 of the runs table). The release
1.1 column comes from release 1.1's closing run (commit 7ea6d81, row 18); releases 1.0 and 1.1
rebuilt here to the same DEFs as in their own closing runs, and `make signoff-1.0` and
`make signoff-1.1` judge them. Timing is
at the slow (1.08 V, 125 C), typical and fast corners, with extracted parasitics and 5% OCV, in
the func, shift and bist modes.

| target | specification | release 1.2, measured | release 1.1 | state |
|---|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns), setup at slow with OCV | setup slack +0.180 ns (func and bist, slow, the packer's accumulator) | +0.376 ns | met |
| hold | slow and fast corners, 50 ps uncertainty | worst hold slack +0.120 ns (func, shift and bist, fast) | +0.111 ns | met |
| modes | func, shift (with the capture cycle), bist | every mode timed at every corner; the status bound of DR-19 in func and bist | the same | met |
| port budgets | pixel in 4.3 ns, pixel out 3.4, memory 3.8, AXI 6.8, test pins 40% | as constraints; sign-off's sdc and clocks checks pass (port skew at most 0.148 ns) | 0.149 ns | met |
| latency | at most 9 core cycles | 7 cycles (bench, workload run) | 7 | met |
| throughput | 1 pixel per cycle sustained | 1000 pixels per 1000 cycles, peak workload | 1000 | met |
| outline | fixed at RTL freeze, about 1.5:1 | die 2,759.04 x 1,844.64 um (5,089,436 um2), core 1.50:1; kept by the frozen check | the same | met |
| utilization | 53% | 53.69% (cells and macros over the core, own check) | 53.39% | met |
| routing layers | signals Metal1 to Metal5; grid Metal5, TopMetal1, TopMetal2 | routing check passes, no signal above Metal5; TopVia1 to TopMetal2 unchanged | the same | met |
| static IR drop | 2% per rail at 1.25 x peak (1.6% at peak) | 0.45% VDD, 0.43% VSS at the workload's 76.6 mW; 0.56% and 0.54% at 1.25 times (own check) | 0.45% VDD, 0.43% VSS at 76.1 mW | met |
| electromigration | under 70% of the LEF DC limit at 1.25 x peak | worst supply wire at 36% of the 70% bound; 52% under BIST, an estimate from the SRAM Liberty (own check) | 36%, 52% | met |
| memory BIST | passes on every macro, final netlist | bist run passes in gate-level simulation of both netlists | the same | met |
| DRC, LVS | clean, no waiver | no DRC marker (main and extra rules); LVS passes | the same | met |
| scan | every flip-flop but the TAP's on 8 chains within 5% | 7,000 scan flip-flops on chains of 871 to 885, shift and capture pass, no register off the chains but the TAP's and the 32 spares (own checks) | 20 registers on no chain | met |
| equivalence | final netlist equal to the RTL | equal to release 1.2's RTL with scan_en at 0, proved by the project's check. Sign-off's check leaves 69 of 25,156 points to random cycles (verification plan, section Netlist equivalence) | the same kind, 69 of 25,144 points | met |
| ECO kept | what the ECO keeps, frozen check | 0 changes to ports, pins, pin order, outline, placement of kept cells, clock tree and top layers; 5,583 cells added (384 spares and 128 ties among them), 4,068 removed, 20 remade as scan cells and moved, 11,330 nets rerouted (7,262 new or rewired, 4,068 removed) | 1,555 added, 911 removed | met |
| size | at most 62,000 cells | 40,023 logic cells in release 1.2's synthesis netlist (size check, buffers and ties aside, 43,383 with them), BP_VECTORS = 6 | 39,673 | met |
| coverage | 90% of lines and branches | 98.9% of lines, 96.9% of branches (release 1.2's copy) | 98.8%, 96.8% | met |
| mutants | 26 of 30 caught, 14 of 20 in control | 25 of 30 (83%), 17 of 20 (release 1.2's copy) | 25 of 30, 17 of 20 | open |
| power | | 76.6 mW at the typical corner on the peak workload | 76.1 mW | |

## Status

Closed for release 1.2: every check of the sign-off command on `signoff/odc_eco2.toml` but
mutants, on a layout rebuilt from a clean checkout, among them the frozen check of what the ECO
keeps, the rebuilt check of the committed views and the equivalence of its netlist with its RTL
(with scan_en at 0, verification plan, section Netlist equivalence), and the project's own checks
on its layout: scan shift and capture through all eight chains with no register off them but the
TAP's and the spares, four-state reset of the RTL and the netlist, utilization, the supply grid
at 1.25 times the workload's and each BIST group's power, the equivalence of the routed netlist
with the RTL and the proofs of the three equivalent survivors. The bench, coverage and mutants of
release 1.2 are those of its patched copy, and the storm test of DR-20 was seen to fail on release
1.1's RTL. Releases 1.0 and 1.1 rebuild as they were, to the same DEFs as in their closing runs.

Open:

- Mutants: 25 of 30 caught in every release, 26 needed, after three attempts at better tests
  (verification plan, section Mutants). Mutants 15, 24 and 28 are proved equivalent by
  `make mutant-proofs`, `mutant-proofs-eco` and `mutant-proofs-eco2` on each release's RTL, which
  would make 28 of 30. The command's proofs stop undecided at a fixed 20 s of CPU, which the
  `patience` setting does not raise although the command's overview says that it multiplies
  every tool's time-out (tried again with version 1.6d of the command), so the three rows in
  `signoff/pending` start with `tool:`. Mutant 11 changes nothing that a port can show. Mutant 13
  shows at a port, in STATUS.bist_fail and its interrupt, only when a macro fails BIST, which the
  top-level bench cannot cause from the ports; the register unit bench catches it. In the control
  draw, survivor 93 (in the header count of DR-16) is argued unobservable and not proved.
- The release bars: `signoff run signoff/odc_eco2.toml --release` on the closing build fails on
  the same mutant score, since the pending list does not apply at a release. Every other check
  passes, and the record check finds all 20 figures within 2% of `runs/signoff.csv`.
- DR-21: the core reset reaches its flip-flops through chains of repair buffers up to 39 deep,
  with recovery met by 1.8 ns; a designed reset tree is left for the next full layout.
- The storm test of DR-20 bounds each frame's words loosely and would miss two short frames
  mixed together (verification plan, section Release 1.2).
- The BIST groups' supply figures are estimates from the SRAM Liberty models, since the bench's
  BIST run gives the power analysis no activity. Dynamic drop was not analysed.

Verdict lines of the closing run (commit 22fc730):

    make signoff, release 1.2:   SIGNOFF OPEN odc_eco2 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record
    signoff run signoff/odc_eco2.toml --release:
                                 SIGNOFF FAIL odc_eco2 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The closing runs of the earlier releases gave SIGNOFF OPEN on mutants alone for release 1.0
(commit 6454414) and release 1.1 (commit 7ea6d81). On release 1.2's closing build the sign-off
command was also run on the rebuilt release 1.0 (the first step of `make signoff-1.0`; its own
checks were not run there), and its record check found release 1.0's recorded figures again:

    signoff run signoff/odc.toml:  SIGNOFF OPEN odc (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

### RTL freeze

The RTL is frozen. The outline is fixed at a core of 2,745.6 x 1,829.52 um (1.50:1) and a die of
2,759.04 x 1,844.64 um (5.089 mm2), which gives 53% utilization with the routed cells. The south
edge's pin order, in the receiver's, panel transmitter's and memory controller's bit order, is in
`flow/pin_order_south.txt`, which the sign-off command holds to the one rebuilt from the layout. A
later change of the RTL needs a reason from a report, a review or a failing test.

## Hand-off

`make eco2-views` builds release 1.2's views from the final database of its layout in
`build/odc_eco2/views/` (`make views` and `make eco-views` build release 1.0's and 1.1's in
`build/odc/views/` and `build/odc_eco/views/`). The sizes are those of the closing build of
release 1.2. Its abstract LEF and Liberty files are committed in `views/`, release 1.1's in
`views/release_1.1/` and release 1.0's in `views/release_1.0/`, and the integration notes
describe every view, the taps, the clocks, the chains and the spare cells.

| view | file | size |
|---|---|---|
| GDS | `odc.gds` | 81.4 MB |
| final netlist | `odc.v` | 15.5 MB |
| abstract LEF (committed, unchanged since release 1.0) | `odc.lef` | 158 kB |
| Liberty, slow 1.08 V 125 C (committed) | `odc_slow.lib` | 1.1 MB |
| Liberty, typical 1.2 V 25 C (committed) | `odc_typ.lib` | 1.1 MB |
| Liberty, fast 1.32 V -40 C (committed) | `odc_fast.lib` | 1.1 MB |
| SPEF, the one RC model of the kit's rules | `odc.spef` | 94.7 MB |
| SDC, func (with the status bound of DR-19) | `odc_func.sdc` | 170 kB |
| SDC, shift | `odc_shift.sdc` | 166 kB |
| SDC, bist (with the status bound of DR-19) | `odc_bist.sdc` | 170 kB |
| south-edge pin order | `pin_order_south.txt` | 10 kB |

The supply maps at 1.25 times the peak workload's power and the current at each tap are in the
integration notes (`doc/images/ir_*.png`, `em_*.png` and `doc/tables/power_taps.rst`, written by
`make eco2-handoff` from release 1.2's layout and its sign-off run's power), with the port clock
table and the spare groups' map (`make spare-table`).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks on release 1.0,
its lock, design, bench and coverage checks on the patched copies of releases 1.1 and 1.2,
synthesis and the layout flow through detailed placement, the equivalence check of the placed
netlist against the RTL, the sign-off command's early checks on the placed layout and the
floorplan check. It took 9 min 52 s on a clean clone of commit b46cc63 with an empty HOME, beside another run.

`make signoff` rebuilds release 1.0 from a clean checkout to GDS and hand-off views, then the
ECOs of releases 1.1 and 1.2 on it, runs the whole sign-off command on release 1.2, and then the
project's own checks on its layout, the equivalence of its netlist with its RTL and the mutant
proofs on its RTL. `make signoff-1.0` and `make signoff-1.1` do the same for the earlier releases
(release 1.0's with the equivalence checks of its placed and routed netlists). `make signoff-1.1`
now fails in the own scan check by design, since the chain trace finds release 1.1's 20 added
registers on no chain (DR-22); that release stays as it was built.
`make eco2-handoff` redraws the supply maps and the port clock table from release 1.2's layout
and its sign-off run's power.

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under `$PDK_ROOT`, GNU make,
patch, Python 3 with NumPy and matplotlib in `/usr/bin/python3` (Debian's python3-numpy and
python3-matplotlib), Yosys, SBY, Verilator, OpenROAD and KLayout, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives
their versions and the step that each runs. `make signoff` checks for all of them before its first
stage (`make check-packages`), so that a missing one stops it at once.
`build/` is a link to a folder under /var/cache, made by hand and never committed.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `eco/` | release 1.1: the RTL and test patches, the status bound's constraints and the ECO's make stages; release 1.2's in `eco/release_1.2/` |
| `tests/` | test cases, the model's self-test, unit testbenches and bad inputs for the own checks |
| `flow/` | constraints by mode (`flow/sdc/`), layout scripts by stage, own checks (`flow/checks/`) |
| `views/` | the committed abstract LEF and Liberty of the current release (1.2), and the earlier releases' in `views/release_1.0/` and `views/release_1.1/` |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `runs/` | run table and run records |
