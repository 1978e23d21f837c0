# ODC: overdrive frame compressor

ODC is the overdrive frame compressor of an automotive LCD timing controller, built in IHP SG13G2
at 117.5 MHz. It takes one RGB888 pixel of the current frame per clock, compresses the frame to about
8 bits per pixel into an external frame store, decodes the co-located pixel of the previous frame,
and emits one overdriven pixel per clock, 7 clocks after its input. Overdrive looks each colour up
in a 17x17 table indexed by the previous and the current level, with bilinear interpolation. The
block holds about 39,500 logic cells and 14 SRAM macros, and is laid out as one flat level, `odc`.

<img src="doc/images/routed.png" width="420" alt="routed layout of the odc block">

**Release 1.0 is commit 6454414, and it is not signed off.** The sign-off command gives
SIGNOFF OPEN on it: every check passes but the mutant score, 25 of 30 where 26 are needed, and that
row in `signoff/pending` is now a fault of the command, with the project's own proofs of the three
equivalent survivors standing in (see Status).

**Release 1.1 is not made yet.** A review of release 1.0 found four defects (design review,
DR-16 to DR-19), and each was shown by a new directed test on the release 1.0 RTL. The fixes are
patches in `eco/`, and the ECO that brings them into release 1.0's routed layout is a scripted
stage (`eco/eco.mk`). The patched RTL passes the new tests and every bench run, but no ECO layout
has yet both routed clean, met timing and passed equivalence, so there is no release 1.1 layout,
views or closing run (run record "Release 1.1: functional ECO").

## Targets and results

Figures from the closing run: `make signoff` on a clean checkout of the release commit 6454414,
which rebuilt the layout from synthesis to GDS and views, then the whole sign-off command and the
project's own checks (run record "Sixth sign-off run: release 1.0", row 12 of the runs table).
Timing is at the slow (1.08 V, 125 C), typical and fast corners, with extracted parasitics and 5%
OCV, in the func, shift and bist modes.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns), setup at slow with OCV | setup slack +0.384 ns (func, slow) | met |
| hold | slow and fast corners, 50 ps uncertainty | worst hold slack +0.133 ns (func, shift and bist, fast) | met |
| modes | func, shift (with the capture cycle), bist | every mode timed at every corner, and repaired together on the routed layout | met |
| port budgets | pixel in 4.3 ns, pixel out 3.4, memory 3.8, AXI 6.8, test pins 40% | as constraints; sign-off's sdc and clocks checks pass (port skew at most 0.15 ns) | met |
| latency | at most 9 core cycles | 7 cycles (bench, workload run) | met |
| throughput | 1 pixel per cycle sustained | 1000 pixels per 1000 cycles, peak workload | met |
| outline | fixed at RTL freeze, about 1.5:1 | die 2,759.04 x 1,844.64 um (5,089,436 um2), core 1.50:1; the locked goal holds it | met |
| utilization | 53% | 53.26% (cells and macros over the core, own check) | met |
| routing layers | signals Metal1 to Metal5; grid Metal5, TopMetal1, TopMetal2 | routing check passes, no signal above Metal5 | met |
| static IR drop | 2% per rail at 1.25 x peak (1.6% at peak) | 0.45% VDD, 0.42% VSS at the workload's 75.8 mW; 0.56% and 0.53% at 1.25 times (own check) | met |
| electromigration | under 70% of the LEF DC limit at 1.25 x peak | worst supply wire at 35% of the 70% bound; 52% under BIST, an estimate from the SRAM Liberty (own check) | met |
| memory BIST | passes on every macro, final netlist | bist run passes in gate-level simulation of both netlists | met |
| DRC, LVS | clean, no waiver | no DRC marker (main and extra rules); LVS passes | met |
| size | about 31,000 cells first planned; 39,500 after trial synthesis | 39,541 logic cells, BP_VECTORS = 6 | over the first plan, corrected in the specification |
| coverage | 90% of lines and branches | 98.7% of lines, 96.6% of branches | met |
| mutants | 26 of 30 caught, 14 of 20 in control | 25 of 30 (83%), 18 of 20 | open |
| power | | 75.8 mW at the typical corner on the peak workload | |

## Status

Closed for release 1.0: every check of the sign-off command but mutants, on a layout rebuilt from a
clean checkout, and the project's own checks (scan shift and capture through all eight chains,
four-state reset of the RTL and both netlists, utilization, and the supply grid at 1.25 times the
workload's and each BIST group's power). The hand-off views are built from the released layout,
and the committed LEF and Liberty in `views/release_1.0/` are held to it by the sign-off command's
rebuilt check. `make mutant-proofs` proves mutants 15, 24 and 28 equivalent by unbounded SBY
proofs, where the command's own proof stops undecided at its fixed 20 s of CPU.

Release 1.1, the functional ECO:

| item | state |
|---|---|
| DR-16, words read before their write was accepted | defect on release 1.0 (bench, frames: 562 early reads); fixed in the patched RTL, which passes |
| DR-17, the sweep of an aborted frame landing on the next frame of its region | defect on release 1.0 (bench, regs: frame k+3 in bypass with no flag); fixed in the patched RTL, which passes |
| DR-18, BIST start clearing done and the fail flags on one edge | defect on release 1.0 (MBIST unit bench: 9 errors); fixed, passes |
| DR-19, the order of the BIST status crossing resting on path delays | bound of half a clk period in `eco/sdc/status_bundle.sdc`, met on every ECO layout built |
| DR-20, the packer's item queue losing a start and an abort in a sof storm | found while fixing DR-16, present in both releases, open |
| the ECO's bench, coverage and mutants on the patched copy | bench and coverage pass; mutants 25 of 30 with the same survivors, whose proofs pass on the patched RTL too (`make mutant-proofs-eco`) |
| ECO layout | open: see below |

The ECO stage synthesizes the patched RTL with the release's script, plans the edits by comparing
the two netlists register by register, applies them to release 1.0's routed database with every
released cell locked, reroutes incrementally, repairs antennas and fills. The plans built so far:
a plan of 246 changed registers and 814 cells routed clean and met timing (setup +0.386 ns, hold
+0.063 ns after extraction), but the sign-off equivalence check found 229 registers that differ,
because random simulation missed differences that occur only in rare cases (the packer's write
pointer carry). A stricter plan of 1,023 registers and 4,517 cells, which replaces the packer's
cones, routed clean but missed setup by 1.9 ns after extraction, its repair did not route clean,
and it still differed on 33 points. A fourth plan, which copies every changed cone down to the
registers (7,167 cells), left 3 points that differ and missed setup by 4.8 ns before repair. The
next step is a formal list of the changed registers from an equivalence run between
the two synthesis netlists, in place of the simulation, so that the ECO stays small.

Open:

- Release 1.1's layout (above). `make signoff` builds both releases and runs the sign-off command
  on both, and the ECO's run fails until its layout is equivalent and meets timing. `views/`
  therefore still holds release 1.0's LEF and Liberty.
- Mutants: 25 of 30 caught, 26 needed, after three attempts at better tests (verification plan,
  section Mutants). Mutants 15, 24 and 28 are proved equivalent by `make mutant-proofs`, which
  would make 28 of 30. The command's proofs stop undecided at a fixed 20 s of CPU, which the
  `patience` setting does not raise although the command's overview says that it multiplies every
  tool's time-out, so the row in `signoff/pending` starts with `tool:`. Mutants 11 and 13 change
  nothing that a port can show.
- The release bars: `signoff run signoff/odc.toml --release` fails on the same mutant score, since
  the pending list does not apply at a release.
- The BIST groups' supply figures are estimates from the SRAM Liberty models, since the bench's
  BIST run gives the power analysis no activity. Dynamic drop was not analysed.
- The locked limits now set the size ratio to 1, so the size check holds the netlist to the
  62,000-cell ceiling itself. The figures in the table above are from the closing run of release
  1.0, made before that change.

Verdict lines of release 1.0's closing run (commit 6454414):

    make signoff:                SIGNOFF OPEN odc (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    signoff run ... --release:   SIGNOFF FAIL odc (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

### RTL freeze

The RTL is frozen. The outline is fixed at a core of 2,745.6 x 1,829.52 um (1.50:1) and a die of
2,759.04 x 1,844.64 um (5.089 mm2), which gives 53% utilization with the routed cells. The south
edge's pin order, in the receiver's, panel transmitter's and memory controller's bit order, is in
`flow/pin_order_south.txt`, which the sign-off command holds to the one rebuilt from the layout. A
later change of the RTL needs a reason from a report, a review or a failing test.

## Hand-off

`make views` builds these from the final database of the layout in `build/odc/views/`. The sizes
are those of the release build. The abstract LEF and the Liberty files are also committed in
`views/`, and the integration notes describe every view, the taps and the clocks.

| view | file | size |
|---|---|---|
| GDS | `odc.gds` | 77.8 MB |
| final netlist | `odc.v` | 15.1 MB |
| abstract LEF (committed) | `odc.lef` | 158 kB |
| Liberty, slow 1.08 V 125 C (committed) | `odc_slow.lib` | 1.1 MB |
| Liberty, typical 1.2 V 25 C (committed) | `odc_typ.lib` | 1.1 MB |
| Liberty, fast 1.32 V -40 C (committed) | `odc_fast.lib` | 1.1 MB |
| SPEF, the one RC model of the kit's rules | `odc.spef` | 87.5 MB |
| SDC, func | `odc_func.sdc` | 168 kB |
| SDC, shift | `odc_shift.sdc` | 168 kB |
| SDC, bist | `odc_bist.sdc` | 168 kB |
| south-edge pin order | `pin_order_south.txt` | 10 kB |

The supply maps at 1.25 times the peak workload's power and the current at each tap are in the
integration notes (`doc/images/ir_*.png`, `em_*.png` and `doc/tables/power_taps.rst`, written by
`make power-handoff` from the released layout).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks on release 1.0,
its lock, design, bench and coverage checks on the patched copy of release 1.1, synthesis and the
layout flow through detailed placement, the equivalence check of the placed netlist against the
RTL, the sign-off command's early checks on the placed layout and the floorplan check. It took
8 min 26 s on a clean clone of commit f894131. `make signoff` rebuilds release 1.0 from a clean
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
| `tests/` | test cases, the model's self-test, unit testbenches and bad inputs for the own checks |
| `flow/` | constraints by mode (`flow/sdc/`), layout scripts by stage, own checks (`flow/checks/`) |
| `views/` | the committed abstract LEF and Liberty of the current release (1.0), and a copy for release 1.0 in `views/release_1.0/` |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `runs/` | run table and run records |
