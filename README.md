# ODC: overdrive frame compressor

ODC is the overdrive frame compressor of an automotive LCD timing controller, built in IHP SG13G2
at 117.5 MHz. It takes one RGB888 pixel of the current frame per clock, compresses the frame to about
8 bits per pixel into an external frame store, decodes the co-located pixel of the previous frame,
and emits one overdriven pixel per clock, 7 clocks after its input. Overdrive looks each colour up
in a 17x17 table indexed by the previous and the current level, with bilinear interpolation. The
block holds about 39,500 logic cells and 14 SRAM macros, and is laid out as one flat level, `odc`.

<img src="doc/images/routed_1_1.png" width="420" alt="routed layout of the odc block, release 1.1">

The picture is release 1.1's routed layout (`make eco-image`).

**Release 1.1 is commit 7ea6d81, and it is not signed off.** It is a functional ECO of release 1.0
(commit 6454414) for four defects that a review of release 1.0 found (design review, DR-16 to
DR-19). The closing run gives SIGNOFF OPEN on both releases: every check passes but the mutant
score, 25 of 30 where 26 are needed, and that row in `signoff/pending` is a fault of the command,
with the project's own proofs of the three equivalent survivors standing in (see Status).

Changes since release 1.0, all as patches in `eco/` that make applies to a copy of the frozen
sources, so that make still rebuilds release 1.0 as it was:

- DR-16: a region counts its words only from its own frame's header, so no word is read before
  its write is accepted when the rate buffer holds more than a frame.
- DR-17: a frame that a later start in its region has made stale sends no line or frame report,
  its sweep included.
- DR-18: the BIST fail flags clear one cycle after done falls at a start; the interface
  specification says how a poller reads the status (section Reading the BIST status).
- DR-19: each BIST status path into the TAP's synchronizers is held to half a clk period.
- The ECO: 1,555 cells added, 911 removed and none resized on release 1.0's routed database, with
  every other cell, the clock tree, the pins and the grid kept (run record "Release 1.1: functional
  ECO"). The block has no spare cells, so it is an all-layer ECO. The hand-off LEF is unchanged
  and the Liberty is new.

## Targets and results

Figures from the closing run of release 1.1: `make signoff` on a clean checkout of commit
7ea6d81, which rebuilt release 1.0 from synthesis to GDS and views, then the ECO on it, ran the
whole sign-off command on both, and the project's own checks on the ECO's layout (run record
"Release 1.1: functional ECO", row 18 of the runs table); the release 1.0 column comes from the
same run's sign-off of release 1.0, whose recorded figures equal those of release 1.0's own
closing run, and its own-check figures (utilization, grid) from that closing run. Timing is at the
slow (1.08 V, 125 C), typical and fast corners, with extracted parasitics and 5% OCV, in the func,
shift and bist modes.

| target | specification | release 1.1, measured | release 1.0 | state |
|---|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns), setup at slow with OCV | setup slack +0.376 ns (func, slow) | +0.384 ns | met |
| hold | slow and fast corners, 50 ps uncertainty | worst hold slack +0.111 ns (func, shift and bist, fast) | +0.133 ns | met |
| modes | func, shift (with the capture cycle), bist | every mode timed at every corner; the status bound of DR-19 in func and bist | the same, without the bound | met |
| port budgets | pixel in 4.3 ns, pixel out 3.4, memory 3.8, AXI 6.8, test pins 40% | as constraints; sign-off's sdc and clocks checks pass (port skew at most 0.149 ns) | 0.152 ns | met |
| latency | at most 9 core cycles | 7 cycles (bench, workload run) | 7 | met |
| throughput | 1 pixel per cycle sustained | 1000 pixels per 1000 cycles, peak workload | 1000 | met |
| outline | fixed at RTL freeze, about 1.5:1 | die 2,759.04 x 1,844.64 um (5,089,436 um2), core 1.50:1; kept by the frozen check | the same | met |
| utilization | 53% | 53.39% (cells and macros over the core, own check) | 53.26% | met |
| routing layers | signals Metal1 to Metal5; grid Metal5, TopMetal1, TopMetal2 | routing check passes, no signal above Metal5; TopVia1 to TopMetal2 unchanged | the same | met |
| static IR drop | 2% per rail at 1.25 x peak (1.6% at peak) | 0.45% VDD, 0.43% VSS at the workload's 76.1 mW; 0.56% and 0.53% at 1.25 times (own check) | 0.45%, 0.42% at 75.8 mW | met |
| electromigration | under 70% of the LEF DC limit at 1.25 x peak | worst supply wire at 36% of the 70% bound; 52% under BIST, an estimate from the SRAM Liberty (own check) | 35%, 52% | met |
| memory BIST | passes on every macro, final netlist | bist run passes in gate-level simulation of both netlists | the same | met |
| DRC, LVS | clean, no waiver | no DRC marker (main and extra rules); LVS passes | the same | met |
| equivalence | final netlist equal to the RTL | equal to the patched RTL with scan_en at 0, proved by the project's check. Sign-off's check leaves 69 of 25,144 points to random cycles (verification plan, section Netlist equivalence) | equal with scan_en at 0, but 70 of 25,084 points rest on random cycles in the routed netlist and are proved only in the placed one | met |
| ECO kept | what the ECO keeps, frozen check | 0 changes to ports, pins, pin order, outline, placement of kept cells, clock tree and top layers; 1,555 cells added, 911 removed, 0 resized or moved, 3,232 nets rerouted | n/a | met |
| size | at most 62,000 cells | 39,673 logic cells, BP_VECTORS = 6 | 39,541 | met |
| coverage | 90% of lines and branches | 98.8% of lines, 96.8% of branches (patched copy) | 98.7%, 96.6% | met |
| mutants | 26 of 30 caught, 14 of 20 in control | 25 of 30 (83%), 17 of 20 (patched copy) | 25 of 30, 18 of 20 | open |
| power | | 76.1 mW at the typical corner on the peak workload | 75.8 mW | |

## Status

Closed for release 1.1: every check of the sign-off command on `signoff/odc_eco.toml` but mutants,
on a layout rebuilt from a clean checkout, among them the frozen check of what the ECO keeps and
the equivalence of its netlist with the patched RTL (with scan_en at 0, verification plan,
section Netlist equivalence), and the project's own checks on the ECO's
layout (scan shift and capture through all eight chains, four-state reset of the RTL and both
netlists, utilization, and the supply grid at 1.25 times the workload's and each BIST group's
power). The bench, coverage and mutants of release 1.1 are those of the patched copy, and each new
test was seen to fail on the release 1.0 RTL. The committed LEF and Liberty in
`views/` come from the ECO's layout and are held to it by the rebuilt check; release 1.0's are in
`views/release_1.0/`. Release 1.0 rebuilds as it was and passes every check but mutants too.

Open:

- Mutants: 25 of 30 caught in both releases, 26 needed, after three attempts at better tests
  (verification plan, section Mutants). Mutants 15, 24 and 28 are proved equivalent by
  `make mutant-proofs` (release 1.0) and `make mutant-proofs-eco` (release 1.1), which would make
  28 of 30. The command's proofs stop undecided at a fixed 20 s of CPU, which the `patience`
  setting does not raise although the command's overview says that it multiplies every tool's
  time-out (tried again with version 1.6d of the command), so both rows in `signoff/pending` start
  with `tool:`. Mutant 11 changes nothing that a port can show. Mutant 13 shows at a port, in
  STATUS.bist_fail and its interrupt, only when a macro fails BIST, which the top-level bench
  cannot cause from the ports. The register unit bench catches it. In the control draw of
  release 1.1, survivor 93 (in the new header count of DR-16) is argued unobservable and not
  proved; two trial tests could not reach it.
- The release bars: `signoff run signoff/odc_eco.toml --release` on the closing build fails on the
  same mutant score, since the pending list does not apply at a release; every other check passes,
  and the record check finds all 20 figures within 2% of `runs/signoff.csv`.
- DR-20: in storms of sofs a few pixels apart the packer's item queue can lose a start and an abort
  marker and mix two frames' codes. It was found while the fixes were written, is present in both
  releases and is not fixed or tested by the bench.
- The BIST groups' supply figures are estimates from the SRAM Liberty models, since the bench's
  BIST run gives the power analysis no activity. Dynamic drop was not analysed.

Verdict lines of the closing run (commit 7ea6d81):

    make signoff, release 1.1:   SIGNOFF OPEN odc_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record
    make signoff, release 1.0:   SIGNOFF OPEN odc (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    signoff run signoff/odc_eco.toml --release:
                                 SIGNOFF FAIL odc_eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

### RTL freeze

The RTL is frozen. The outline is fixed at a core of 2,745.6 x 1,829.52 um (1.50:1) and a die of
2,759.04 x 1,844.64 um (5.089 mm2), which gives 53% utilization with the routed cells. The south
edge's pin order, in the receiver's, panel transmitter's and memory controller's bit order, is in
`flow/pin_order_south.txt`, which the sign-off command holds to the one rebuilt from the layout. A
later change of the RTL needs a reason from a report, a review or a failing test.

## Hand-off

`make eco-views` builds release 1.1's views from the final database of the ECO's layout in
`build/odc_eco/views/` (`make views` builds release 1.0's in `build/odc/views/`). The sizes are
those of the closing build of release 1.1. Its abstract LEF and Liberty files are committed in
`views/`, release 1.0's in `views/release_1.0/`, and the integration notes describe every view,
the taps and the clocks.

| view | file | size |
|---|---|---|
| GDS | `odc.gds` | 79.2 MB |
| final netlist | `odc.v` | 15.2 MB |
| abstract LEF (committed, unchanged from release 1.0) | `odc.lef` | 158 kB |
| Liberty, slow 1.08 V 125 C (committed) | `odc_slow.lib` | 1.1 MB |
| Liberty, typical 1.2 V 25 C (committed) | `odc_typ.lib` | 1.1 MB |
| Liberty, fast 1.32 V -40 C (committed) | `odc_fast.lib` | 1.1 MB |
| SPEF, the one RC model of the kit's rules | `odc.spef` | 91.0 MB |
| SDC, func (with the status bound of DR-19) | `odc_func.sdc` | 173 kB |
| SDC, shift | `odc_shift.sdc` | 175 kB |
| SDC, bist (with the status bound of DR-19) | `odc_bist.sdc` | 173 kB |
| south-edge pin order | `pin_order_south.txt` | 10 kB |

The supply maps at 1.25 times the peak workload's power and the current at each tap are in the
integration notes (`doc/images/ir_*.png`, `em_*.png` and `doc/tables/power_taps.rst`, written by
`make eco-handoff` from release 1.1's layout and its sign-off run's power; `make power-handoff`
writes release 1.0's).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks on release 1.0,
its lock, design, bench and coverage checks on the patched copy of release 1.1, synthesis and the
layout flow through detailed placement, the equivalence check of the placed netlist against the
RTL, the sign-off command's early checks on the placed layout and the floorplan check. It took
10 min 46 s on a clean clone of commit 292fc18. `make signoff` rebuilds release 1.0 from a clean
checkout to GDS and hand-off views, then the ECO of release 1.1 on it, runs the whole sign-off
command on both, and then the project's own checks on the ECO's layout, the equivalence of the
ECO's netlist with the patched RTL and the mutant proofs of both releases.
`make power-handoff port-clocks` redraws the supply maps and the port clock table from the
layout and the sign-off run's power (`make eco-handoff` does it for the ECO).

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
| `eco/` | release 1.1: the RTL and test patches, the status bound's constraints and the ECO's make stages |
| `tests/` | test cases, the model's self-test, unit testbenches and bad inputs for the own checks |
| `flow/` | constraints by mode (`flow/sdc/`), layout scripts by stage, own checks (`flow/checks/`) |
| `views/` | the committed abstract LEF and Liberty of the current release (1.1), and release 1.0's in `views/release_1.0/` |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `runs/` | run table and run records |
