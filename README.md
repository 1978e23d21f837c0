# ODC: overdrive frame compressor

ODC is the overdrive frame compressor of an automotive LCD timing controller, built in IHP SG13G2
at 117.5 MHz. It takes one RGB888 pixel of the current frame per clock, compresses the frame to about
8 bits per pixel into an external frame store, decodes the co-located pixel of the previous frame,
and emits one overdriven pixel per clock, 7 clocks after its input. Overdrive looks each colour up
in a 17x17 table indexed by the previous and the current level, with bilinear interpolation. The
block has 14 SRAM macros and, after synthesis, 29,994 logic cells in release 3.0 (buffers and ties
aside; 38,685 in release 2.x and 40,023 in release 1.2), and is laid out as one flat level, `odc`.

<img src="doc/images/routed_3_0.png" width="420" alt="routed layout of the odc block, release 3.0">

The picture is the routed layout of release 3.0 (`make r3-image`, which also draws
`doc/images/gates_3_0.png`, its clock gates with their banks and its scan-enable and reset trees).

**Release 3.0 is commit a2f8604.** It is release 1.2's function with its register banks
behind their own clock gates, laid out anew in release 2.0's outline, with the same pin order,
macro placement, supply grid and spare groups, so it drops into the place of release 2.x (design
`odc3`, RTL in `rtl3/`). It is signed off: `make signoff` gives SIGNOFF PASS, at the release bars too, with both of its goals met (30,378 cells against 35,000 and 55.4 mW against 57.6 mW). Release 1.1 is now judged in full and signed off as well, so every release but 2.1 is signed off; release 2.1 stays open on its cell goal, which release 3.0 recovers.

What changed since release 2.1:

- Clock gating (specification, section Clock gating): every register bank of 8 bits or more has
  its own gate, 136 in all beside the seven unit gates, enabled by its unit's enable AND its
  whole load condition, test enable on `scan_en`. 5,671 of the 7,081 register bits (80.1%) sit
  behind a bank gate, and their recirculating multiplexers are gone: 29,994 logic cells against
  38,685, and 55.4 mW against 72.3 mW on the peak workload.
- A register-by-register proof shows release 3.0's RTL equal to release 1.2's, with `scan_en` at 0
  and each gate read as its enable (`make r3-gate-equiv`), and it rejects two scratch copies, one
  with a bank gate lacking its unit's enable (DR-28) and one with the decoder's `running` on the
  free clock (DR-27).
- The scan-enable net has a planned tree of fanout 8 (1,022 buffers in 5 levels to 7,000 scan
  inputs and 143 gate test pins) in place of release 2.0's 1,260 repair-built buffers.
- The clock trees run from each root to the gates and the other registers, and from each gate to
  its bank; each gate is placed in the middle of its registers before the tree. `make
  r3-gate-timing` reports every gate's gating slack, the latency and skew of gated and free
  registers, the clock slew and the holds between banks, in each mode and corner.
- The scan check's capture now requires a register behind a closed gate to hold and one behind
  open gates to load, and the abstract's outline and pins are held to release 2.0's.

## Targets and results

Figures from the closing run of release 3.0: `make signoff` on a clean checkout of commit
499527b, which built release 3.0 from RTL to GDS and views, ran the whole sign-off command on
it and the project's own checks on its layout (run record "Release 3.0", runs table row 32).
The release commit a2f8604 builds the same layout byte for byte (see Status).
Timing is at the slow (1.08 V, 125 C), typical and fast corners, with extracted parasitics and 5%
OCV, in the func, shift and bist modes. Release 2.1's figures are from its closing run.

| target | specification | release 3.0, measured | release 2.1 | state |
| --- | --- | --- | --- | --- |
| core clock | 117.5 MHz (8.51 ns), setup at slow with OCV | setup slack +0.550 ns (func and bist, slow, `aresetn` to `s_axi_awready`) | +0.642 ns | met |
| hold | slow and fast corners, 50 ps uncertainty | +0.076 ns (every mode, fast, the TAP's status synchronizer) | +0.058 ns | met |
| clock gating checks | setup and hold at every gate, every mode and corner | 143 gates, worst setup +0.796 ns (func, slow, `pix_in_valid` into an encoder gate), worst hold +0.262 ns (fast) | 7 gates, +1.227 ns | met |
| modes | func, shift (with the capture cycle), bist | every mode timed at every corner; the status bound of DR-19 in func and bist | the same | met |
| flow against sign-off | within 20 ps (setup) and 40 ps (hold), or the cause named | func and bist within 4 and 1 ps; shift setup 24 to 27 ps on `trst_n`'s recovery, whose budget counts from the mean `tck` arrival that the flow's session of nine scenes takes differently | shift up to 142 ps, same cause | met, cause named |
| reset trees | at most 6 buffers or inverters from root to reset pin | core reset 5 at every clear (966 buffers), `trst_n` 4 from its port (14 buffers) | the same | met |
| scan-enable tree | planned, like the reset trees | 1,022 buffers in 5 levels to 7,143 sinks | 1,260 repair-built buffers | met |
| port budgets | pixel in 4.3 ns, pixel out 3.4, memory 3.8, AXI 6.8, test pins 40% | as constraints; sign-off's sdc and clocks checks pass | the same | met |
| latency | at most 9 core cycles | 7 cycles (bench, workload run) | the same | met |
| throughput | 1 pixel per cycle sustained | 1000 pixels per 1000 cycles, peak workload | the same | met |
| outline | release 2.0's, locked | die 2,759.04 x 1,844.64 um; LEF outline and all 370 pins equal to release 2.0's | the same | met |
| utilization | 53% within 2 points | 51.88% (cells and macros over the core; the specification estimated 51.5%) | 53.18% | met |
| static IR drop | 2% per rail at 1.25 x peak (1.6% at peak) | 0.34% VDD, 0.30% VSS at the workload's 55.4 mW (sign-off); 0.42% and 0.38% at 1.25 times (own check) | 0.42% VDD, 0.40% VSS at 72.3 mW | met |
| electromigration | under 70% of the LEF DC limit at 1.25 x peak | worst supply wire at 28% of the 70% bound; 50% under BIST, an estimate from the SRAM Liberty (own check) | 27%, 50% under BIST | met |
| memory BIST | passes on every macro, final netlist | bist run passes in gate-level simulation of both netlists, with the three fault runs | the same | met |
| DRC, LVS | clean, no waiver | no DRC marker (862 rules); LVS passes; no antenna fault | no DRC marker; LVS passes | met |
| scan | every flip-flop but the TAP's on 8 chains within 5%; a gated bank holds in capture with its enable low and loads with it high | 7,000 scan flip-flops on 8 chains of 875; shift passes; capture: 143 gates seen closed and 104 open, every register as its gate says (own checks) | 7,000 on 8 chains of 875 | met |
| equivalence | RTL equal to release 1.2's; netlists equal to the RTL | register by register with gates as enables (project's proof); the sign-off command's equiv and rtl checks pass on both netlists | netlist equal to release 1.2's RTL | met |
| size | at most 62,000 cells | 29,994 logic cells in the synthesis netlist (size check) | 38,685 | met |
| cells (goal) | at most 35,000 with the 384 spares | 30,378 | 39,069 against 39,000 | met |
| power (goal) | at most 70.0 mW, or the specification's estimate (56.6 mW) plus 1 mW: 57.6 mW | 55.40 mW (clock network 8.09, registers 22.87, logic 9.02, macros 15.42) | 72.34 mW against 73.5 | met |
| coverage | 90% of lines and branches | 99.0% of lines, 97.1% of branches | 99.0%, 97.0% | met |
| mutants | 26 of 30 caught, 14 of 20 in control | 29 of 30 (one more proved equivalent by the command), 14 of 20 (two proved, one set aside) | 26 of 30, 17 of 20 | met |

## Status

| release | design | judged | sign-off command | own checks |
|---|---|---|---|---|
| 3.0 (commit a2f8604) | `odc3` | `make signoff` in full on a clean clone, then `--release` | PASS; `--release` PASS | all pass |
| 2.1 (commit d9ded2c, release 2.0's layout) | `odc2` | in full at its release, not judged again | OPEN on the cell goal; `--release` FAIL on it | all pass |
| 1.2 (commit 22fc730) | `odc_eco2` | in full at release 2.1, not judged again | PASS; `--release` PASS | all pass |
| 1.1 (commit 7ea6d81) | `odc_eco` | `make signoff-1.1` in full on a clean clone of 243da62, then `--release` | PASS; `--release` PASS | all pass but the scan check, which fails by design (DR-22) |
| 1.0 (commit 6454414) | `odc` | in full at release 2.1, not judged again | PASS; `--release` PASS | all pass |

Release 3.0's closing run was made on a clean clone of commit 499527b. The release commit
a2f8604 adds to it a fix that lets the earlier releases' global placement read an empty gate
setting, the proofs of three survivors and documents; release 3.0 built again from RTL on a clean
clone of a2f8604 gives the same synthesis netlist, DEF, database, netlists, SPEF, LEF, Liberty,
SDCs and pin order, byte for byte, and a GDS equal record by record but for the creation dates
of the library and its cells (538 of 7,117,125 records). The layouts of releases 2.0 (2.1), 1.2,
1.1 and 1.0 were built again from RTL on a clean clone of 8214dea (the same flow as a2f8604) and
are byte-identical to their closing runs in the same way (GDS dates only: 532 and 534 records).

Closed for release 3.0: every check of the sign-off command on `signoff/odc3.toml`, on a layout
built from a clean checkout, with both goals (cells and power); the project's own checks on its
layout (scan shift and the capture behind the gates, reset depth, four-state reset of the RTL and
the netlist, utilization, the supply grid at 1.25 times the workload's and each BIST group's
power); the gating proof against release 1.2's RTL and its two failing cases; the routed
netlist's equivalence with the RTL; the abstract's outline and pins against release 2.0's; and the
proofs of survivors 16, 95 and 99. Release 1.1 is now judged in full and signed off.

Open:

- Release 2.1 stays open on its cell goal (39,069 against 39,000), listed in `signoff/pending`;
  release 3.0 is the layout that recovers it.
- Mutants 93 and 104 of release 3.0's control draw are observable and survive the locked bench
  (the check passes at 14 of 20). Each is caught by a scratch run that the bench lacks: a write
  stall before three cut frames for 93, and a pixel left in the colour stage with `CTRL.enable`
  at 0 for 104 (verification plan, section Release 3.0). A pending row for a passing check would
  fail the sign-off command, so they are listed there. Mutants 105 and 111 are argued, not proved;
  the proof of 95 rests on a bound on the parser read from its RTL.
- Release 1.x's and 2.x's mutants 15, 24 and 28 end undecided in the command's proof and are
  proved by `make mutant-proofs-eco2`; mutant 11 shows at no port; survivor 93 of those releases'
  control draws is argued.
- The scan capture holds the block's inputs idle, so 39 gates whose enable needs an input high
  were seen closed only.
- The fault runs hold one read bit of three macros; other memory faults stay in the MBIST unit
  bench, which has not been run on release 3.0's SRAM wrappers (they have new ports).
- The BIST groups' supply figures are estimates from the SRAM Liberty models, and dynamic drop is
  not analysed.

Verdict lines:

    make signoff, release 3.0 (clean clone of 499527b; 103 min, from RTL):
                                 SIGNOFF PASS odc3: 30 passed; not applicable: frozen, levels, faults, record
    signoff run signoff/odc3.toml --release:
                                 SIGNOFF PASS odc3: 31 passed; not applicable: frozen, levels, faults
    make signoff-1.1 (clean clone of 243da62, 114 min, from RTL):
                                 SIGNOFF PASS odc_eco: 32 passed; not applicable: levels, faults
    signoff run signoff/odc_eco.toml --release:
                                 `--release` PASS_LINE

Verdict lines of release 2.1's closing runs (commit d9ded2c), not run again:

    make signoff (release 2.1):  SIGNOFF OPEN odc2 (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults
    --release:                   SIGNOFF FAIL odc2 (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults
    make signoff-1.2:            SIGNOFF PASS odc_eco2: 32 passed; not applicable: levels, faults
    make signoff-1.0:            SIGNOFF PASS odc: 31 passed; not applicable: frozen, levels, faults


### RTL freeze

The RTL is frozen. The outline is fixed at a core of 2,745.6 x 1,829.52 um (1.50:1) and a die of
2,759.04 x 1,844.64 um (5.089 mm2), which gives 53% utilization with the routed cells. The south
edge's pin order, in the receiver's, panel transmitter's and memory controller's bit order, is in
`flow/pin_order_south.txt`, which the sign-off command holds to the one rebuilt from the layout. A
later change of the RTL needs a reason from a report, a review or a failing test.

## Hand-off

`make r3-views` builds the views of release 3.0 from the final database of its layout in
`build/odc3/views/` (`make views`, `eco-views`, `eco2-views` and `r2-views` build releases 1.0,
1.1, 1.2 and 2.0's). The sizes are those of the closing build of release 3.0. Its abstract LEF and
Liberty files are committed in `views/`, the earlier releases' in `views/release_1.0/`,
`release_1.1/`, `release_1.2/` and `release_2.0/`, and the integration notes describe every view,
the taps, the clocks, the chains and the spare cells. The LEF's outline and pins equal release
2.0's (`make r3-lef-pins`), so release 3.0 drops into its place.

| view | file | size |
|---|---|---|
| GDS | `odc.gds` | 70.2 MB |
| final netlist | `odc.v` | 13.8 MB |
| abstract LEF (committed; outline and pins as release 2.0's) | `odc.lef` | 154 kB |
| Liberty, slow 1.08 V 125 C (committed) | `odc_slow.lib` | 1.1 MB |
| Liberty, typical 1.2 V 25 C (committed) | `odc_typ.lib` | 1.1 MB |
| Liberty, fast 1.32 V -40 C (committed) | `odc_fast.lib` | 1.1 MB |
| SPEF, as extracted (the corners scale its capacitance) | `odc.spef` | 75.6 MB |
| SDC, func (with the status bound of DR-19) | `odc_func.sdc` | 171 kB |
| SDC, shift | `odc_shift.sdc` | 173 kB |
| SDC, bist (with the status bound of DR-19) | `odc_bist.sdc` | 171 kB |
| south-edge pin order | `pin_order_south.txt` | 10 kB |

The supply maps at 1.25 times the peak workload's power and the current at each tap are in the
integration notes (`doc/images/ir_*.png`, `em_*.png` and `doc/tables/power_taps.rst`, written by
`make r3-handoff` from release 3.0's layout and its sign-off run's power), with the port clock
table and the spare groups' map (`make r2-spare-table`; release 3.0 places the groups as release
2.0 does).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks on release 1.0,
its lock, design, bench and coverage checks on the patched copies of releases 1.1 and 1.2, synthesis
and the layout flow through detailed placement of releases 1.0 and 3.0, the equivalence check of
release 1.0's placed netlist against the RTL, the sign-off command's early checks on both placed
layouts, the floorplan check, the reset depth check on release 3.0's placed netlist with its fault
cases, and release 3.0's gating proof against release 1.2's RTL with its two failing cases.
It took 15 min 32 s on a clean clone of commit 6cc2e22 (the release commit a2f8604 with its records) with an empty HOME, while a layout shared the machine.

`make signoff` builds release 3.0 from a clean checkout to GDS and hand-off views, runs the whole
sign-off command on it, and then the project's own checks on its layout, the reset depth check,
the equivalence of its routed netlist with its RTL, the gating proof and its failing cases, the
outline and pin check against release 2.0's LEF and the proofs of its three equivalent survivors.
`make signoff-2.1`, `signoff-1.2`, `signoff-1.1` and `signoff-1.0` do the same for the earlier
releases, release 2.1 from release 1.2's RTL and the others from release 1.0 through its ECOs
(release 1.0's with the equivalence checks of its placed and routed netlists). `make signoff-1.1`
fails in the own scan check by design, since the chain trace finds release 1.1's 20 added
registers on no chain (DR-22); that release stays as it was built. `make r3-gate-timing` writes
the gate report of release 3.0's layout, `make r3-gate-table` the specification's gate table, and
`make r3-handoff` the supply maps and the port clock table.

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
| `rtl/` | SystemVerilog, one module per file (release 1.0; releases 1.1 and 1.2 patch it) |
| `rtl3/` | release 3.0's RTL, release 1.2's with its register banks behind clock gates |
| `tb/` | the self-checking top-level testbench, and the SRAM models that can hold a read bit stuck (`tb/macros/`) |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `eco/` | release 1.1: the RTL and test patches, the status bound's constraints and the ECO's make stages; release 1.2's in `eco/release_1.2/`, which release 2.0 builds and whose bench release 3.0 runs |
| `tests/` | test cases, the model's self-test, unit testbenches and bad inputs for the own checks |
| `flow/` | constraints by mode (`flow/sdc/`), layout scripts by stage, own checks (`flow/checks/`), release 2.0's and 3.0's settings (`flow/release_2_0.mk`, `flow/release_3_0.mk`) |
| `views/` | the committed abstract LEF and Liberty of the current release (3.0), and the earlier releases' in `views/release_1.0/`, `release_1.1/`, `release_1.2/` and `release_2.0/` |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `runs/` | run table and run records |
