# ODC: overdrive frame compressor

ODC is the overdrive frame compressor of an automotive LCD timing controller, built in IHP SG13G2
at 117.5 MHz. It takes one RGB888 pixel of the current frame per clock, compresses the frame to about
8 bits per pixel into an external frame store, decodes the co-located pixel of the previous frame,
and emits one overdriven pixel per clock, 7 clocks after its input. Overdrive looks each colour up
in a 17x17 table indexed by the previous and the current level, with bilinear interpolation. The
block has 14 SRAM macros and, after synthesis, 38,685 logic cells in release 2.0 and 2.1 (buffers
and ties aside; 40,023 in release 1.2), and is laid out as one flat level, `odc`.

<img src="doc/images/routed_2_0.png" width="420" alt="routed layout of the odc block, release 2.0">

The picture is the routed layout of releases 2.0 and 2.1 (`make r2-image`, which also draws
`doc/images/reset_spares_2_0.png`, its reset trees by level and its spare groups).

**Release 2.1 is commit d9ded2c.** It is release 2.0's layout and views, unchanged, with a
stronger testbench: no RTL, constraint, layout script or committed view changed. With it,
releases 1.0 and 1.2 are signed off: `make signoff-1.0` and `make signoff-1.2` give SIGNOFF PASS,
at the release bars too. Release 2.1 itself (design `odc2`)
stays SIGNOFF OPEN on its cell goal alone, missed by 69 cells and listed in `signoff/pending`;
every other check of the sign-off command passes on it, the mutant score among them. Release 1.1
was judged by the function checks only (see Status).

What changed since release 2.0, in the bench and the records only:

- RV-10: the bist run makes a memory fail BIST at the top level. It holds one read bit stuck at
  the pins of a decoder line-buffer bank, the green table and the pointer table in turn, through
  the SRAM models (`tb/macros`, `signoff/macro_models.toml`), and checks from the ports and the
  TAP that macro's fail bit alone, `STATUS.bist_done` and `bist_fail`, the interrupt, and a clean
  run after the fault. Three copies of `odc.sv` with a fail path miswired each fail it, and
  mutant 13 is now caught: 26 of 30 in every release, so the mutants check passes everywhere.
- The storm test of DR-20 checks each frame's header and words against that frame's own codes,
  which the bench computes from the frame's pixels; the old bound by the largest group code would
  have missed two short frames mixed together. A scratch packer that mixes them passes release
  2.0's bench and fails this one.
- RV-12: the reset picture counts the `trst_n` tree from the port, as the records do: 14
  buffers (a port buffer and 13 in 3 levels with the root buffer), depth 4.
- Release 1.1's and 1.2's bench patches apply to the new bench (1.1's with one hunk header moved),
  so every release runs the new runs.

## Targets and results

Figures from the closing run of release 2.1: `make signoff` on a clean checkout of commit
d9ded2c, which built release 2.0's layout again from RTL to GDS and views, ran the whole sign-off
command on it and the project's own checks on its layout (run record "Release 2.1", runs table
row 27). The rebuilt DEF, database, netlists and views are byte-identical to release 2.0's
closing run; the GDS is identical record by record but for the creation dates that the stream
writer puts in each cell. Timing is at the slow (1.08 V, 125 C), typical and fast corners, with
extracted parasitics and 5% OCV, in the func, shift and bist modes.

| target | specification | release 2.1, measured | release 2.0 | state |
| --- | --- | --- | --- | --- |
| core clock | 117.5 MHz (8.51 ns), setup at slow with OCV, not below release 1.2 | setup slack +0.642 ns (func and bist, slow, `aresetn` to `s_axi_awready`) | the same | met |
| hold | slow and fast corners, 50 ps uncertainty | worst hold slack +0.058 ns (shift, fast, a port path) | the same | met |
| modes | func, shift (with the capture cycle), bist | every mode timed at every corner; the status bound of DR-19 in func and bist | the same | met |
| flow against sign-off | within 20 ps (setup) and 40 ps (hold), or the cause named | func and bist within 5 and 1 ps; shift setup up to 142 ps on `trst_n`'s recovery from its port, whose budget counts from the mean `tck` arrival that the flow's session of nine scenes takes differently | the same | met, cause named |
| reset trees | at most 6 buffers or inverters from root to reset pin; recovery 1.85 ns, removal 0.24 ns | core reset 5 at every clear (966 buffers with the root buffer), `trst_n` 4 from its port (14 buffers: a port buffer and 13 in 3 levels); recovery 5.104 ns (core) and 3.188 ns (`trst_n`), removal 0.497 and 0.332 ns | the same | met |
| port budgets | pixel in 4.3 ns, pixel out 3.4, memory 3.8, AXI 6.8, test pins 40% | as constraints; sign-off's sdc and clocks checks pass (port skew at most 0.170 ns) | the same | met |
| latency | at most 9 core cycles | 7 cycles (bench, workload run) | the same | met |
| throughput | 1 pixel per cycle sustained | 1000 pixels per 1000 cycles, peak workload | the same | met |
| outline | fixed at RTL freeze, about 1.5:1 | die 2,759.04 x 1,844.64 um (5,089,436 um2), core 1.50:1; LEF outline and pins as release 1.2 | the same | met |
| utilization | 53% | 53.18% (cells and macros over the core, sign-off) | the same | met |
| routing layers | signals Metal1 to Metal5; grid Metal5, TopMetal1, TopMetal2 | routing check passes, no signal above Metal5 | the same | met |
| static IR drop | 2% per rail at 1.25 x peak (1.6% at peak) | 0.42% VDD, 0.40% VSS at the workload's 72.3 mW; 0.53% and 0.50% at 1.25 times (own check) | the same | met |
| electromigration | under 70% of the LEF DC limit at 1.25 x peak | worst supply wire at 27% of the 70% bound; 50% under BIST, an estimate from the SRAM Liberty (own check) | the same | met |
| memory BIST | passes on every macro, final netlist | bist run passes in gate-level simulation of both netlists, and three runs with a stuck read bit show exactly that macro failing | passes; no run with a failing macro | met |
| DRC, LVS | clean, no waiver | no DRC marker (862 rules); LVS passes | the same | met |
| scan | every flip-flop but the TAP's on 8 chains within 5% | 7,000 scan flip-flops on 8 chains of 875 with 2 lockup latches, shift and capture pass, no register off the chains but the TAP's and the 32 spares (own checks) | the same | met |
| equivalence | final netlist equal to the RTL | equal to release 1.2's RTL with scan_en at 0, proved by the project's check (`make r2-equiv`), and the sign-off command's equiv and rtl checks pass | the same | met |
| size | at most 62,000 cells | 38,685 logic cells in the synthesis netlist (size check, buffers and ties aside, 42,172 with them), BP_VECTORS = 6 | the same | met |
| cells (recovery) | at most 39,000 with the 384 spares | 39,069 (38,685 and 384 spares) | the same | open |
| power (recovery) | at most 73.5 mW, typical corner, peak workload | 72.34 mW (clock network 10.66, registers 35.05, logic 11.21, macros 15.42) | the same | met |
| coverage | 90% of lines and branches | 99.0% of lines, 97.0% of branches (release 1.2's copy, which 2.0 and 2.1 build) | 98.9%, 96.9% | met |
| mutants | 26 of 30 caught, 14 of 20 in control | 26 of 30 (87%), 17 of 20 (release 1.2's copy) | 25 of 30, 17 of 20 | met |

## Status

Each release was judged again with the new bench, every run on a clean clone of commit d9ded2c
unless said otherwise (run record "Release 2.1"). The layouts of releases 2.0, 1.2 and 1.0 were
rebuilt from RTL in the clones of these runs, each to the same DEF, byte for byte, as in its
release's closing run; release 1.1's function checks read its netlists from release 1.2's closing
build, whose DEF for it is also that of release 1.1's closing run.

| release | design | judged | sign-off command | own checks |
|---|---|---|---|---|
| 2.1 (release 2.0's layout) | `odc2` | `make signoff` in full, then `--release` | OPEN on the cell goal; `--release` FAIL on the cell goal alone | all pass |
| 1.2 (commit 22fc730) | `odc_eco2` | `make signoff-1.2` in full, then `--release` | PASS; `--release` PASS | all pass |
| 1.1 (commit 7ea6d81) | `odc_eco` | the function checks only (lock, design, bench, gatesim, coverage, mutants), on a clean clone of 743d139, whose bench and RTL are d9ded2c's | 6 passed, not signed off | not run |
| 1.0 (commit 6454414) | `odc` | `make signoff-1.0` in full, then `--release` | PASS; `--release` PASS | all pass |

Closed for release 2.1: every check of the sign-off command on `signoff/odc2.toml` but the cell
goal, on a layout built again from a clean checkout, among them the mutant score (26 of 30, with
mutant 13 caught by the new fault runs), the gate-level simulation of both netlists with those
runs, the rebuilt check of the committed views, the equivalence of its netlist with the synthesis
netlist and the RTL, and the power goal; and the project's own checks on its layout: scan shift
and capture through all eight chains with no register off them but the TAP's and the spares, the
reset depth, four-state reset of the RTL and the netlist, utilization, the supply grid at 1.25
times the workload's and each BIST group's power, the equivalence of the routed netlist with the
RTL and the proofs of the three equivalent survivors.

Open:

- The cell target of release 2.0 and 2.1: 38,685 synthesized logic cells and the 384 spares make
  39,069 against 39,000. High synthesis effort took 1,349 cells off; an area goal and a longer
  search gave no smaller netlist (run record "Release 2.0", section Targets). The cause is the
  recirculating multiplexers of registers that load rarely (design review, RV-11), which the next
  full layout is to replace with banks of clock gates. The row is in `signoff/pending`, and
  `--release` fails on it, since the pending list does not apply at a release.
- Release 1.1 was not judged in full this time: its whole run was stopped when four whole runs
  side by side ran out of memory (run record "Release 2.1"), and its function checks pass. Its
  own scan check fails by design (DR-22), since release 1.1 stays as it was built.
- Mutants 15, 24 and 28 end undecided in the sign-off command's proof at its fixed 20 s of CPU,
  which `patience` does not raise; `make mutant-proofs-eco2` proves them equivalent. Mutant 11
  shows at no port. Survivor 93 of the control draws of releases 1.1 to 2.1 is argued
  unobservable and not proved. The mutants check passes without them.
- The fault runs hold one read bit of three macros; other memory faults are left to the memory
  BIST unit bench. The storm test does not predict where a cut frame ends, so a storm frame that
  writes fewer words than its codes passes (verification plan, section Release 1.2).
- The scan-enable nets keep repair-built buffer trees (1,260 buffers); only the resets are planned.
- The BIST groups' supply figures are estimates from the SRAM Liberty models, since the bench's
  BIST run gives the power analysis no activity. Dynamic drop was not analysed.

Verdict lines of the closing runs (commit d9ded2c):

    make signoff, release 2.1 (78 min; the layout rebuilt from RTL in the same clone before):
                                 SIGNOFF OPEN odc2 (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults
    signoff run signoff/odc2.toml --release:
                                 SIGNOFF FAIL odc2 (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults
    make signoff-1.2 (92 min; releases 1.0 to 1.2 rebuilt from RTL in the same clone before):
                                 SIGNOFF PASS odc_eco2: 32 passed; not applicable: levels, faults
    signoff run signoff/odc_eco2.toml --release:
                                 SIGNOFF PASS odc_eco2: 32 passed; not applicable: levels, faults
    make signoff-1.0 (108 min, with release 1.0 built from RTL):
                                 SIGNOFF PASS odc: 31 passed; not applicable: frozen, levels, faults
    signoff run signoff/odc.toml --release:
                                 SIGNOFF PASS odc: 31 passed; not applicable: frozen, levels, faults
    signoff run signoff/odc_eco.toml --only lock,design,bench,gatesim,coverage,mutants (commit 743d139):
                                 SIGNOFF PARTIAL odc_eco (not signed off): 6 passed; not run: size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record


### RTL freeze

The RTL is frozen. The outline is fixed at a core of 2,745.6 x 1,829.52 um (1.50:1) and a die of
2,759.04 x 1,844.64 um (5.089 mm2), which gives 53% utilization with the routed cells. The south
edge's pin order, in the receiver's, panel transmitter's and memory controller's bit order, is in
`flow/pin_order_south.txt`, which the sign-off command holds to the one rebuilt from the layout. A
later change of the RTL needs a reason from a report, a review or a failing test.

## Hand-off

`make r2-views` builds the views of release 2.0, which release 2.1 keeps, from the final database of its layout in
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
release 2.0's placed netlist with its fault cases. It took 20 min 12 s on a clean clone of commit d9ded2c with an empty HOME, while two whole
sign-off runs shared the machine (12 min 21 s for release 2.0's bench on a quiet machine).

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
| `tb/` | the self-checking top-level testbench, and the SRAM models that can hold a read bit stuck (`tb/macros/`) |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `eco/` | release 1.1: the RTL and test patches, the status bound's constraints and the ECO's make stages; release 1.2's in `eco/release_1.2/`, which release 2.0 builds |
| `tests/` | test cases, the model's self-test, unit testbenches and bad inputs for the own checks |
| `flow/` | constraints by mode (`flow/sdc/`), layout scripts by stage, own checks (`flow/checks/`), release 2.0's settings (`flow/release_2_0.mk`) |
| `views/` | the committed abstract LEF and Liberty of the current release (2.0), and the earlier releases' in `views/release_1.0/`, `release_1.1/` and `release_1.2/` |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `runs/` | run table and run records |
