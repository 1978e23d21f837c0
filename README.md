# ODC: overdrive frame compressor

ODC is the overdrive frame compressor of an automotive LCD timing controller, built in IHP SG13G2
at 117.5 MHz. It takes one RGB888 pixel of the current frame per clock, compresses the frame to about
8 bits per pixel into an external frame store, decodes the co-located pixel of the previous frame,
and emits one overdriven pixel per clock, 7 clocks after its input. Overdrive looks each colour up
in a 17x17 table indexed by the previous and the current level, with bilinear interpolation. The
block has 14 SRAM macros and, after synthesis, 38,685 logic cells in release 2.0 (buffers and ties
aside; 40,023 in release 1.2), and is laid out as one flat level, `odc`.

<img src="doc/images/routed_2_0.png" width="420" alt="routed layout of the odc block, release 2.0">

The picture is release 2.0's routed layout (`make r2-image`, which also draws
`doc/images/reset_spares_2_0.png`, its reset trees by level and its spare groups).

**Release 2.0 is commit e408f4e, and it is not signed off.** It is a new full layout of release
1.2's RTL (release 1.2 is commit 22fc730, release 1.1 commit 7ea6d81, release 1.0 commit
6454414), for the findings of a review of release 1.2 (design review, RV-8 and RV-9) and for DR-21
and DR-24. The closing run gives SIGNOFF OPEN: every check passes but the mutant score, 25 of 30
where 26 are needed, whose row in `signoff/pending` is a fault of the command, and the cell goal,
missed by 69 cells (see Status).

Changes since release 1.2, with the function, bench, outline, pins, taps and grid unchanged:

- RV-8: the flow times the sign-off command's parasitic corners (capacitance x1.12 at the slow
  corner, x0.88 at the fast one) in its estimates and its extraction, and its final report adds
  the typical corner. Its final slack now agrees with sign-off's within 5 ps (setup) and 1 ps
  (hold) in func and bist; release 1.2's flow was 206 ps optimistic at the slow corner.
- DR-21: the core reset and `trst_n` are planned buffer trees of fanout 8, built after global
  placement and kept from repair: 966 buffers with every clear at depth 5, where release 1.2 had
  1,597 up to 39 deep. `make check-reset-depth` holds every reset to 6 levels.
- DR-24: the 32 spare groups are placed with the floorplan, fixed and dont_touch.
- Recovery: synthesis at high effort (38,685 logic cells against 40,034), clock trees of x2 to x8
  buffers (clock network 10.66 mW against 14.31), and hold margins set for the matched corners
  (2,047 hold cells against 2,307).
- RV-9: every cell and net count of releases 1.1 and 1.2 now says what it counts.

Release 2.0's views are in `views/`, release 1.2's move to `views/release_1.2/`. The LEF keeps
release 1.2's outline, pins and obstructions; only the pins' antenna figures differ.

## Targets and results

Figures from the closing run of release 2.0: `make signoff` on a clean checkout of commit
e408f4e, which built release 2.0 from synthesis to GDS and views, ran the whole sign-off command
on it and the project's own checks on its layout (run record "Release 2.0", row 26 of the runs
table). The release 1.2 column comes from release 1.2's closing run (commit 22fc730, row 21).
Releases 1.0, 1.1 and 1.2 rebuild to the same DEFs, byte for byte, as in their closing runs
(rebuilt on a clean clone of commit 885fd86, whose layout scripts are release 2.0's), and `make
signoff-1.0`, `signoff-1.1` and `signoff-1.2` judge them; those three were not run in full again. Timing is at the slow (1.08 V, 125 C),
typical and fast corners, with extracted parasitics and 5% OCV, in the func, shift and bist modes.

| target | specification | release 2.0, measured | release 1.2 | state |
|---|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns), setup at slow with OCV, not below release 1.2 | setup slack +0.642 ns (func and bist, slow, `aresetn` to `s_axi_awready`) | +0.180 ns | met |
| hold | slow and fast corners, 50 ps uncertainty | worst hold slack +0.058 ns (shift, fast, a port path) | +0.120 ns | met |
| modes | func, shift (with the capture cycle), bist | every mode timed at every corner; the status bound of DR-19 in func and bist | the same | met |
| flow against sign-off | within 20 ps (setup) and 40 ps (hold), or the cause named | func and bist within 5 and 1 ps; shift setup up to 142 ps on `trst_n`'s recovery from its port, whose budget counts from the mean `tck` arrival that the flow's session of nine scenes takes differently | 206 ps at slow | met, cause named |
| reset trees | at most 6 buffers or inverters from root to reset pin; recovery 1.85 ns, removal 0.24 ns | core reset 5 at every clear, `trst_n` 4; recovery 5.104 ns (core) and 3.188 ns (`trst_n`), removal 0.497 and 0.332 ns | 39; 1.815 and 0.238 ns | met |
| port budgets | pixel in 4.3 ns, pixel out 3.4, memory 3.8, AXI 6.8, test pins 40% | as constraints; sign-off's sdc and clocks checks pass (port skew at most 0.170 ns) | 0.148 ns | met |
| latency | at most 9 core cycles | 7 cycles (bench, workload run) | 7 | met |
| throughput | 1 pixel per cycle sustained | 1000 pixels per 1000 cycles, peak workload | 1000 | met |
| outline | fixed at RTL freeze, about 1.5:1 | die 2,759.04 x 1,844.64 um (5,089,436 um2), core 1.50:1; LEF outline and pins as release 1.2 | the same | met |
| utilization | 53% | 53.18% (cells and macros over the core, sign-off) | 53.69% | met |
| routing layers | signals Metal1 to Metal5; grid Metal5, TopMetal1, TopMetal2 | routing check passes, no signal above Metal5 | the same | met |
| static IR drop | 2% per rail at 1.25 x peak (1.6% at peak) | 0.42% VDD, 0.40% VSS at the workload's 72.3 mW; 0.53% and 0.50% at 1.25 times (own check) | 0.45% VDD, 0.43% VSS at 76.6 mW | met |
| electromigration | under 70% of the LEF DC limit at 1.25 x peak | worst supply wire at 27% of the 70% bound; 50% under BIST, an estimate from the SRAM Liberty (own check) | 36%, 52% | met |
| memory BIST | passes on every macro, final netlist | bist run passes in gate-level simulation of both netlists | the same | met |
| DRC, LVS | clean, no waiver | no DRC marker (862 rules); LVS passes | the same | met |
| scan | every flip-flop but the TAP's on 8 chains within 5% | 7,000 scan flip-flops on 8 chains of 875 with 2 lockup latches, shift and capture pass, no register off the chains but the TAP's and the 32 spares (own checks) | 871 to 885 | met |
| equivalence | final netlist equal to the RTL | equal to release 1.2's RTL with scan_en at 0, proved by the project's check (`make r2-equiv`), and the sign-off command's equiv and rtl checks pass | the same | met |
| size | at most 62,000 cells | 38,685 logic cells in the synthesis netlist (size check, buffers and ties aside, 42,172 with them), BP_VECTORS = 6 | 40,023 | met |
| cells (recovery) | at most 39,000 with the 384 spares | 39,069 (38,685 and 384 spares) | 40,407 | open |
| power (recovery) | at most 73.5 mW, typical corner, peak workload | 72.34 mW (clock network 10.66, registers 35.05, logic 11.21, macros 15.42) | 76.6 mW | met |
| coverage | 90% of lines and branches | 98.9% of lines, 96.9% of branches (release 1.2's copy) | 98.9%, 96.9% | met |
| mutants | 26 of 30 caught, 14 of 20 in control | 25 of 30 (83%), 17 of 20 (release 1.2's copy) | the same | open |

## Status

Closed for release 2.0: every check of the sign-off command on `signoff/odc2.toml` but mutants and
the cell goal, on a layout built from a clean checkout, among them the rebuilt check of the
committed views, the equivalence of its netlist with the synthesis netlist and the RTL, and the
power goal; and the project's own checks on its layout: scan shift and capture through all eight
chains with no register off them but the TAP's and the spares, the reset depth, four-state reset
of the RTL and the netlist, utilization, the supply grid at 1.25 times the workload's and each
BIST group's power, the equivalence of the routed netlist with the RTL and the proofs of the three
equivalent survivors. Releases 1.0, 1.1 and 1.2 rebuild as they were, to the same DEFs as in their
closing runs.

Open:

- Mutants: 25 of 30 caught in every release, 26 needed, after three attempts at better tests
  (verification plan, section Mutants). Mutants 15, 24 and 28 are proved equivalent by
  `make mutant-proofs`, `mutant-proofs-eco` and `mutant-proofs-eco2` on each release's RTL, which
  would make 28 of 30. The command's proofs stop undecided at a fixed 20 s of CPU, which the
  `patience` setting does not raise although the command's overview says that it multiplies
  every tool's time-out (tried again with version 1.6d of the command on release 1.2: the same
  three undecided), so the four rows in `signoff/pending` start with `tool:`. Mutant 11 changes
  nothing that a port can show. Mutant 13 shows at a port, in STATUS.bist_fail and its interrupt,
  only when a macro fails BIST, which the top-level bench cannot cause from the ports; the
  register unit bench catches it. In the control draw, survivor 93 (in the header count of
  DR-16) is argued unobservable and not proved.
- The cell target: 38,685 synthesized logic cells and the 384 spares make 39,069 against 39,000.
  High synthesis effort took 1,349 cells off; clock gates in place of the enable multiplexers
  (synthesis takes no enable for a gate), an area goal and a longer search gave no smaller
  netlist (run record "Release 2.0", section Targets). The row is in `signoff/pending`.
- The release bars: `signoff run signoff/odc2.toml --release` on the closing build fails on the
  mutant score and the cell goal, since the pending list does not apply at a release. Every other
  check passes, and the record check finds all 21 figures within 2% of `runs/signoff.csv`.
- The scan-enable nets keep repair-built buffer trees (1,260 buffers); only the resets are planned.
- The storm test of DR-20 bounds each frame's words loosely and would miss two short frames
  mixed together (verification plan, section Release 1.2).
- The BIST groups' supply figures are estimates from the SRAM Liberty models, since the bench's
  BIST run gives the power analysis no activity. Dynamic drop was not analysed.

Verdict lines of the closing run (commit e408f4e):

    make signoff, release 2.0 (84 min):
                                 SIGNOFF OPEN odc2 (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, levels, faults, record
    signoff run signoff/odc2.toml --release:
                                 SIGNOFF FAIL odc2 (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, levels, faults

The closing runs of the earlier releases gave SIGNOFF OPEN on mutants alone for release 1.0
(commit 6454414), release 1.1 (commit 7ea6d81) and release 1.2 (commit 22fc730).

### RTL freeze

The RTL is frozen. The outline is fixed at a core of 2,745.6 x 1,829.52 um (1.50:1) and a die of
2,759.04 x 1,844.64 um (5.089 mm2), which gives 53% utilization with the routed cells. The south
edge's pin order, in the receiver's, panel transmitter's and memory controller's bit order, is in
`flow/pin_order_south.txt`, which the sign-off command holds to the one rebuilt from the layout. A
later change of the RTL needs a reason from a report, a review or a failing test.

## Hand-off

`make r2-views` builds release 2.0's views from the final database of its layout in
`build/odc2/views/` (`make views`, `eco-views` and `eco2-views` build releases 1.0, 1.1 and
1.2's). The sizes are those of the closing build of release 2.0. Its abstract LEF and Liberty
files are committed in `views/`, the earlier releases' in `views/release_1.0/`, `release_1.1/`
and `release_1.2/`, and the integration notes describe every view, the taps, the clocks, the
chains and the spare cells.

| view | file | size |
|---|---|---|
| GDS | `odc.gds` | 78.5 MB |
| final netlist | `odc.v` | 15.1 MB |
| abstract LEF (committed; outline, pins and obstructions unchanged since release 1.0) | `odc.lef` | 155 kB |
| Liberty, slow 1.08 V 125 C (committed) | `odc_slow.lib` | 1.1 MB |
| Liberty, typical 1.2 V 25 C (committed) | `odc_typ.lib` | 1.1 MB |
| Liberty, fast 1.32 V -40 C (committed) | `odc_fast.lib` | 1.1 MB |
| SPEF, as extracted (the corners scale its capacitance) | `odc.spef` | 90.0 MB |
| SDC, func (with the status bound of DR-19) | `odc_func.sdc` | 175 kB |
| SDC, shift | `odc_shift.sdc` | 163 kB |
| SDC, bist (with the status bound of DR-19) | `odc_bist.sdc` | 175 kB |
| south-edge pin order | `pin_order_south.txt` | 10 kB |

The supply maps at 1.25 times the peak workload's power and the current at each tap are in the
integration notes (`doc/images/ir_*.png`, `em_*.png` and `doc/tables/power_taps.rst`, written by
`make r2-handoff` from release 2.0's layout and its sign-off run's power), with the port clock
table and the spare groups' map (`make r2-spare-table`).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks on release 1.0,
its lock, design, bench and coverage checks on the patched copies of releases 1.1 and 1.2 (whose
bench release 2.0 runs), synthesis and the layout flow through detailed placement of releases
1.0 and 2.0, the equivalence check of release 1.0's placed netlist against the RTL, the sign-off
command's early checks on both placed layouts, the floorplan check, and the reset depth check on
release 2.0's placed netlist with its fault cases. It took 12 min 21 s on a clean clone of commit fc3cc5c with an empty HOME.

`make signoff` builds release 2.0 from a clean checkout to GDS and hand-off views, runs the whole
sign-off command on it, and then the project's own checks on its layout, the reset depth check,
the equivalence of its netlist with its RTL and the mutant proofs on its RTL. `make signoff-1.2`,
`signoff-1.1` and `signoff-1.0` do the same for the earlier releases, each rebuilt from release
1.0 through its ECOs (release 1.0's with the equivalence checks of its placed and routed
netlists). `make signoff-1.1` fails in the own scan check by design, since the chain trace finds
release 1.1's 20 added registers on no chain (DR-22); that release stays as it was built.
`make r2-handoff` redraws the supply maps and the port clock table from release 2.0's layout and
its sign-off run's power.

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
| `eco/` | release 1.1: the RTL and test patches, the status bound's constraints and the ECO's make stages; release 1.2's in `eco/release_1.2/`, which release 2.0 builds |
| `tests/` | test cases, the model's self-test, unit testbenches and bad inputs for the own checks |
| `flow/` | constraints by mode (`flow/sdc/`), layout scripts by stage, own checks (`flow/checks/`), release 2.0's settings (`flow/release_2_0.mk`) |
| `views/` | the committed abstract LEF and Liberty of the current release (2.0), and the earlier releases' in `views/release_1.0/`, `release_1.1/` and `release_1.2/` |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `runs/` | run table and run records |
