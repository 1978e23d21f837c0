# ODC: overdrive frame compressor

ODC is the overdrive frame compressor of an automotive LCD timing controller, built in IHP SG13G2
at 117.5 MHz. It takes one RGB888 pixel of the current frame per clock, compresses the frame to about
8 bits per pixel into an external frame store, decodes the co-located pixel of the previous frame,
and emits one overdriven pixel per clock, 7 clocks after its input. Overdrive looks each colour up
in a 17x17 table indexed by the previous and the current level, with bilinear interpolation. The
block has 14 SRAM macros and, after synthesis, 29,994 logic cells in release 3.0, whose layout
release 3.1 keeps (buffers and ties aside; 38,685 in release 2.x and 40,023 in release 1.2), and is
laid out as one flat level, `odc`.

<img src="doc/images/routed_3_1.png" width="420" alt="routed layout of the odc block, release 3.1">

The picture is the routed layout of release 3.1 (`make r31-image`, which also draws
`doc/images/eco_3_1.png`, the ECO's spare cells and rerouted nets over the south-west corner).

**Release 3.1 is commit 43d7a20.** It is release 3.0 with its AXI4-Lite handshake taken
from registers, made as a block that has gone to mask is fixed: a metal-only ECO on release 3.0's
routed layout with 12 of the 384 spare cells that the layout has carried since release 1.2 (design
`odc3_eco`, `eco/release_3.1/`). No cell is added, moved, resized or removed, and only Metal1 to
Metal5 change. It is signed off: `make signoff` gives SIGNOFF PASS, at the release bars too, with release 3.0's goals
met (30,309 cells against 35,000 and 55.4 mW against 57.6 mW). Releases 3.0, 1.2, 1.1 and 1.0 stay
signed off, and release 2.1 stays open on its cell goal.

What changed since release 3.0:

- AXI4-Lite handshake (interface specification, section AXI4-Lite slave): `s_axi_awready`,
  `s_axi_wready` and `s_axi_arready` come from registers, high for one cycle in the cycle after
  the slave sees its valids, and `s_axi_bvalid` and `s_axi_rvalid` from their registers alone. No
  input reaches an output through logic (AMBA AXI protocol specification, section Handshake
  process); release 3.0's worst setup path, `aresetn` to `s_axi_awready` port to port, is gone. A
  transfer takes one `aclk` cycle more.
- Resets: `aresetn` clears the four registers behind the five handshake outputs as it falls and is released through the
  slave's registered reset, so the outputs are 0 from the first cycle of a reset, and a write held
  behind a table access no longer starts in that cycle (DR-33).
- The ECO (specification, section Release 3.1 ECO): one scripted stage on release 3.0's final
  database, rebuilt byte for byte from committed files, takes the spare groups nearest the slave by
  query (2 scan flip-flops, 4 NOR2, 2 NAND2, an AND-OR and 3 buffers), moves 51 pins off their tie
  nets and old drivers and routes 39 nets again. The used flip-flops take the slave's clock leaf,
  the clear, a scan-enable net with room and a place on chain 1.
- Checks: a port-path check and a Liberty view check (no input to a handshake output but through a
  clear; both fail on release 3.0), the proof of release 3.1's RTL against release 3.0's outside
  the slave, the bench's new reset, storm and starve cases (survivors 93 and 104 of release 3.0 now
  caught), the scan capture with driven inputs (all 143 gates seen closed and open), and the MBIST
  unit bench on the current SRAM wrappers.

## Targets and results

Figures from the closing run of release 3.1: `make signoff` on a clean clone of commit
6062acc, which built release 3.0 from RTL, the ECO on it and the views, ran the whole
sign-off command and the project's own checks (run record "Release 3.1", runs table row 37).
Timing is at the slow (1.08 V, 125 C), typical and fast corners, with extracted parasitics and 5%
OCV, in the func, shift and bist modes. Release 3.0's figures are from its closing run.

| target | specification | release 3.1, measured | release 3.0 | state |
| --- | --- | --- | --- | --- |
| AXI4-Lite handshake | no input to an output through logic | none in func, shift or bist; `aresetn` reaches the five handshake outputs through their registers' clears alone (own check) | 9, 4 and 9 pairs through logic | met |
| core clock | 117.5 MHz (8.51 ns), setup at slow with OCV | setup slack +0.674 ns (func and bist, slow, an SRAM read into the encoder's line-buffer capture register) | +0.550 ns (`aresetn` to `s_axi_awready`) | met |
| hold | slow and fast corners, 50 ps uncertainty | +0.066 ns (shift, fast, `s_axi_arvalid` into the read ready register) | +0.076 ns | met |
| reset clears | recovery timed; removal timed or proved | recovery +7.68 ns at the four new clears; removal untimed, the resets run checks that the registers load 0 at the release edge | no clear from `aresetn` | met |
| clock gating checks | setup and hold at every gate, every mode and corner | the sign-off command's slack check passes; the gates and their enables are release 3.0's | +0.796 / +0.262 ns | met |
| modes | func, shift (with the capture cycle), bist | every mode timed at every corner | the same | met |
| ECO | metal layers only, spare cells | 0 cells added, removed, resized or moved; 40 nets rerouted; the grid's top layers unchanged (frozen check) | n/a | met |
| port budgets | pixel in 4.3 ns, pixel out 3.4, memory 3.8, AXI 6.8, test pins 40% | as constraints; sign-off's sdc and clocks checks pass; a transfer takes one `aclk` cycle more | the same | met |
| latency | at most 9 core cycles | 7 cycles (bench, workload run) | the same | met |
| throughput | 1 pixel per cycle sustained | 1000 pixels per 1000 cycles, peak workload | the same | met |
| outline | release 2.0's, locked | LEF outline and all 370 pins equal to release 2.0's | the same | met |
| utilization | 53% within 2 points | 51.88% | 51.88% | met |
| static IR drop | 2% per rail at 1.25 x peak (1.6% at peak) | 0.34% VDD at the workload's 55.4 mW (sign-off); 0.42% and 0.38% at 1.25 times (own check) | 0.34% / 0.30% | met |
| electromigration | under 70% of the LEF DC limit at 1.25 x peak | worst supply wire at 28% of the 70% bound; 50% under BIST, an estimate from the SRAM Liberty (own check) | 28%, 50% under BIST | met |
| DRC, LVS | clean, no waiver | no DRC marker (862 rules); LVS passes; no antenna fault | no marker; LVS passes | met |
| scan | every flip-flop but the TAP's on 8 chains within 5% | 7,002 flip-flops on 8 chains of 875 to 877, both used spares on chain 1, the 30 others exempt; shift passes; capture sees all 143 gates closed and open, every register as its gate says (own checks) | 7,000 on chains of 875; 104 gates seen open | met |
| equivalence | netlists equal to the RTL; RTL equal to release 3.0's outside the slave | the ECO's netlist equals release 3.1's RTL (own proof and the command's equiv and rtl); the RTL equals release 3.0's with the slave at its pins (own proof) | gating proof against release 1.2 | met |
| size | at most 62,000 cells | 29,925 logic cells in the synthesis netlist of release 3.1's RTL; the layout keeps release 3.0's cells | 29,994 | met |
| cells (goal) | at most 35,000 with the 384 spares | 30,309 | 30,378 | met |
| power (goal) | at most 57.6 mW | 55.41 mW (clock network 8.09, registers 22.87, logic 9.02, macros 15.42) | 55.40 mW | met |
| coverage | 90% of lines and branches | 99.05% of lines, 97.13% of branches | 99.0%, 97.1% | met |
| mutants | 26 of 30 caught, 14 of 20 in control | 29 of 30 (one more proved equivalent by the command), 16 of 20 (two proved, one set aside); survivors 93 and 104 of release 3.0 caught | 29 of 30, 14 of 20 | met |

## Status

| release | design | judged | sign-off command | own checks |
|---|---|---|---|---|
| 3.1 (commit 43d7a20) | `odc3_eco` | `make signoff` in full on a clean clone of 6062acc, then `--release` | PASS; `--release` PASS | all pass; the scan check's fault cases after a fix of their harness (below) |
| 3.0 (commit a2f8604) | `odc3` | in full at its release; rebuilt byte-identical, not judged again | PASS; `--release` PASS | all pass |
| 2.1 (commit d9ded2c, release 2.0's layout) | `odc2` | in full at its release; rebuilt byte-identical, not judged again | OPEN on the cell goal; `--release` FAIL on it | all pass |
| 1.2 (commit 22fc730) | `odc_eco2` | in full at release 2.1; rebuilt byte-identical, not judged again | PASS; `--release` PASS | all pass |
| 1.1 (commit 7ea6d81) | `odc_eco` | in full at release 3.0; rebuilt byte-identical, not judged again | PASS; `--release` PASS | all pass but the scan check, which fails by design (DR-22) |
| 1.0 (commit 6454414) | `odc` | in full at release 2.1; rebuilt byte-identical, not judged again | PASS; `--release` PASS | all pass |

Release 3.1's closing run was made on a clean clone of commit 6062acc. The release commit 43d7a20 adds to it the run records, the verification plan, the integration notes, the hand-off
maps and tables, make targets for the survivor proofs and the ECO's tables, and a fix of the scan
check's fault cases: the closing run ran them in release 1.0's context, where no netlist had been
built, and in release 3.1's two cases that must pass counted the chained spares from zero; now
they run in release 3.1's context and count from the good netlist, and pass on release 3.1's and
3.0's netlists (run record "Release 3.1"). No RTL, constraint, layout script or view changed after
6062acc. Release 3.0 was built from RTL twice, on a clean clone of 44b50c6
and in the closing clone, and is byte-identical to its closing run but for the GDS's 538 date
records; releases 2.0 (2.1), 1.2, 1.1 and 1.0, built again on a clean clone of 44b50c6, are
byte-identical to their closing runs in the same way (GDS dates only: 532 and 534 records). No
flow file of those releases changed after 44b50c6.

Closed for release 3.1: every check of the sign-off command on `signoff/odc3_eco.toml`, on a layout
built from a clean checkout, with release 3.0's goals (cells and power) and the frozen check; the
project's own checks on its layout (scan chains with the used spares, shift and the capture with
driven inputs, reset depth, four-state reset of the RTL and the netlist, utilization, the supply
grid at 1.25 times the workload's and each BIST group's power); the port-path and view-arc checks
and their failing cases; the ECO's netlist against the RTL; the RTL against release 3.0's outside
the slave and its failing case; the abstract's outline and pins against release 2.0's; the MBIST
unit bench on the current wrappers; and the proofs of survivors 16, 95 and 99 on release 3.1's RTL.
RV-13, RV-14 and RV-16 are closed.

Open:

- RV-15: hold repair's extra buffers between gate subtrees need the next full layout; a metal-only
  fix cannot move a gate.
- Release 2.1 stays open on its cell goal (39,069 against 39,000), listed in `signoff/pending`.
- Mutants 105 and 112 (release 3.0's 111) are argued, not proved; the proof of 95 rests on a bound
  on the parser read from its RTL. Release 1.x's and 2.x's mutants 15, 24 and 28 end undecided in the
  command's proof and are proved by `make mutant-proofs-eco2`; survivor 93 of those releases'
  control draws is argued.
- The ECO leaves three of release 3.0's gates driving nothing (specification, section Release 3.1 ECO).
- The starve run's 200-cycle bound on a late group's word is the bench's; the specification states none.
- The BIST groups' supply figures are estimates from the SRAM Liberty models, and dynamic drop is
  not analysed.

Verdict lines:

    make signoff, release 3.1 (clean clone of 6062acc; 76 min after the layout stages):
                                 SIGNOFF PASS odc3_eco: 31 passed; not applicable: levels, faults, record
    signoff run signoff/odc3_eco.toml --release:
                                 SIGNOFF PASS odc3_eco: 32 passed; not applicable: levels, faults

Verdict lines of release 3.0's closing runs (commit 499527b for the whole run), not run again:

    make signoff (release 3.0):  SIGNOFF PASS odc3: 30 passed; not applicable: frozen, levels, faults, record
    --release:                   SIGNOFF PASS odc3: 31 passed; not applicable: frozen, levels, faults
    make signoff-1.1 (clean clone of 243da62):
                                 SIGNOFF PASS odc_eco: 32 passed; not applicable: levels, faults
    signoff run signoff/odc_eco.toml --release:
                                 SIGNOFF PASS odc_eco: 32 passed; not applicable: levels, faults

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

`make r31-views` builds the views of release 3.1 from the final database of its layout in
`build/odc3_eco/views/` (`make views`, `eco-views`, `eco2-views`, `r2-views` and `r3-views` build
releases 1.0, 1.1, 1.2, 2.0 and 3.0's). Its abstract LEF and Liberty files are committed in
`views/`, the earlier releases' in `views/release_1.0/` to `views/release_3.0/`, and the
integration notes describe every view, the taps, the clocks, the chains and the spare cells. The
LEF's outline and pins equal release 2.0's (`make r31-lef-pins`), so release 3.1 drops into the
place of releases 2.x and 3.0. Its Liberty views have no arc from an input to the five handshake
outputs but the clear from `aresetn` (`make check-view-arcs`).

| view | file |
|---|---|
| GDS | `odc.gds` |
| final netlist | `odc.v` |
| abstract LEF (committed; outline and pins as release 2.0's) | `odc.lef` |
| Liberty, slow 1.08 V 125 C, typical 1.2 V 25 C, fast 1.32 V -40 C (committed) | `odc_slow.lib`, `odc_typ.lib`, `odc_fast.lib` |
| SPEF, as extracted (the corners scale its capacitance) | `odc.spef` |
| SDC, func, shift and bist | `odc_func.sdc`, `odc_shift.sdc`, `odc_bist.sdc` |
| south-edge pin order | `pin_order_south.txt` |

The supply maps at 1.25 times the peak workload's power and the current at each tap are in the
integration notes (`doc/images/ir_*.png`, `em_*.png` and `doc/tables/power_taps.rst`, written by
`make r31-handoff` from release 3.1's layout and the power of a whole sign-off run on it), with the
port clock table and the spare groups' map.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks on release 1.0,
its lock, design, bench and coverage checks on the patched copies of releases 1.1, 1.2 and 3.1,
synthesis and the layout flow through detailed placement of releases 1.0 and 3.0, the equivalence
check of release 1.0's placed netlist against the RTL, the sign-off command's early checks on both
placed layouts, the floorplan check, the reset depth check on release 3.0's placed netlist with its
fault cases, release 3.0's gating proof against release 1.2's RTL with its two failing cases, and
the port-path check on release 3.1's synthesized netlist with its failing case on release 3.0's.
It took 17 min 52 s on a clean clone of commit 328bff1 (the release commit 43d7a20 adds documents
only) with an empty HOME, partly while release 3.1's `--release` run shared the machine, and 19 min
55 s on commit 3646978 beside the closing run.

`make signoff` builds release 3.0 from a clean checkout, the release 3.1 ECO on its routed
database, and release 3.1's views; runs the whole sign-off command on release 3.1 (`signoff/odc3_eco.toml`);
then the project's own checks on its layout, the reset depth check, the port-path and view-arc
checks with their failing cases, the equivalence of its routed netlist with its RTL, the proof of
its RTL against release 3.0's outside the AXI slave with its failing case, the outline and pin check
against release 2.0's LEF, and the MBIST unit bench on its wrappers. `make signoff-3.0`,
`signoff-2.1`, `signoff-1.2`, `signoff-1.1` and `signoff-1.0` do the same for the earlier
releases, release 3.0 from its RTL, release 2.1 from release 1.2's RTL and the others from
release 1.0 through its ECOs. `make signoff-1.1` fails in the own scan check by design, since the
chain trace finds release 1.1's 20 added registers on no chain (DR-22); that release stays as it
was built. `make r31-eco-table` writes the specification's tables of the ECO, `make r31-eco-timing`
the slack at every input pin of the registers it wired, and `make mutant-proofs-r31` the proofs of
the three equivalent survivors on release 3.1's RTL.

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
| `rtl3/` | release 3.0's RTL, release 1.2's with its register banks behind clock gates (release 3.1 patches it) |
| `tb/` | the self-checking top-level testbench, and the SRAM models that can hold a read bit stuck (`tb/macros/`) |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `eco/` | release 1.1: the RTL and test patches, the status bound's constraints and the ECO's make stages; release 1.2's in `eco/release_1.2/`, which release 2.0 builds and whose bench release 3.0 runs; release 3.1's in `eco/release_3.1/` (RTL and bench patches, func constraints, the ECO's edits and make stages) |
| `tests/` | test cases, the model's self-test, unit testbenches and bad inputs for the own checks |
| `flow/` | constraints by mode (`flow/sdc/`), layout scripts by stage, own checks (`flow/checks/`), release 2.0's and 3.0's settings (`flow/release_2_0.mk`, `flow/release_3_0.mk`) |
| `views/` | the committed abstract LEF and Liberty of the current release (3.1), and the earlier releases' in `views/release_1.0/` to `release_3.0/` |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `runs/` | run table and run records |
