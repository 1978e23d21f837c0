# ODC: overdrive frame compressor

ODC is the overdrive frame compressor of an automotive LCD timing controller, built in IHP SG13G2.
It takes one RGB888 pixel of the current frame per clock, compresses the frame to about 8 bits per
pixel into an external frame store, decodes the co-located pixel of the previous frame, and emits
one overdriven pixel per clock, 7 clocks after its input. Overdrive looks each colour up in a 17x17
table indexed by the previous and the current level, with bilinear interpolation. The block has 14
SRAM macros and, after synthesis, 30,288 logic cells in release 4.2 (buffers and ties aside), and
is laid out as one flat level, `odc`. Release 4.2 is the 125 MHz speed grade (AXI clock 62.5 MHz)
for panels up to 1920x720 at 75 Hz.

<img src="doc/images/routed_4_2.png" width="420" alt="routed layout of the odc block, release 4.2">

The picture is the routed layout of release 4.2 (`make r4-image`, which also draws
`doc/images/gates_4_2.png`, the clock gates and their copies over their banks).

**Release 4.2 is commit 6645138.** It is release 4.1 with its AXI slave mended against a fall
of `aresetn` between `aclk` edges, laid out anew with the same flow in release 2.0's outline, pins,
pin order, macro placement, supply grid and spare groups (design `odc4`, `flow/release_4_0.mk`).
It is signed off by the sign-off command: `make signoff` gives SIGNOFF PASS, at the release bars
too, with both goals met (30,672 cells against 35,000 and 61.164 mW against 61.3 mW). Two of the
project's own checks fail and stand in `signoff/pending` with their figures (Status, Open): the
scan capture check, as in releases 4.0 and 4.1, and the gate-lead check on one gate, 0.705 ns
against its 0.7 ns bound, so `make signoff` as a whole ends in failure.

**Releases 1.0 to 4.1 are withdrawn** from the hand-off and must not be integrated. Release 4.1's
AXI slave can leave `CTRL`, `IRQ_ENABLE` or a `FRAME_` register partly written for one `aclk`
cycle after a fall of `aresetn` (DR-44), and the earlier releases' RTL also has the faults that
release 4.1 mended (DR-38 to DR-42), releases 1.0 and 1.1 also those of DR-16 and DR-20. Their
views stay in `views/release_1.0/` to `views/release_4.1/` for reference only. Release 4.1's
layout builds with `make signoff` at commit 609f103; the older releases' sources, patches, ECO
scripts and make targets (`make signoff-4.0`, `signoff-3.1` and the rest) stay in the tree outside
the build and CI, run at commit 9d773e4 and stop at once on later commits.

What changed since release 4.1:

- AXI slave: the ten registers that `aresetn` clears as it falls (`aresetn_q`, the access state,
  the channel flags and the handshake registers) reach other registers only through single
  flip-flops, each of which takes either the state before the fall or after it, and banks that
  nothing reads before a whole load (the channel banks, read data, response codes). `in_reset`, on
  the ungated `aclk`, resets the other `aclk` registers, so the read-write registers hold their
  reset values and `irq` is low from the second edge after the fall. `register_write` decides a
  register write and the core strobes in the cycle the write starts, and the held address and
  data then select the register, which loads at the next edge, as the response is taken; a read
  served in that cycle returns the new value, so the port timing is unchanged. `table_busy`
  keeps the table request banks from loading while a request can rise. `aresetn_q` moved to the
  ungated `aclk`, which keeps its removal over the 0.24 ns floor (specification, section Reset
  distribution; interface specification, section AXI4-Lite slave).
- Test: no port-level simulation can show the fault, and `make check-cleared-reach` stands in. It
  walks the netlist from the cleared registers and fails on release 4.1's slave ("70 registers or
  outputs outside the list are reached": the read-write registers and the strobe register), and
  passes on release 4.2's netlists with only the listed single decisions and banks reached
  (verification plan, section Checks seen failing).
- Interface specification: the frame after a run of frames started in bypass by `force_bypass`,
  and which read requests count as queued behind a held one (sections Overdrive and bypass, Read
  port).

## Targets and results

Figures from the closing run of release 4.2: `make signoff SIGNOFF_ARGS=--record` on a clean clone
of the release commit 6645138, which built release 4.2 from RTL to its views, ran the whole
sign-off command and the project's own checks (run record "Release 4.2", runs table row 54).
Timing is at the slow (1.08 V, 125 C), typical and fast corners, with extracted parasitics and 5%
OCV, in the func, shift and bist modes. Release 4.1's figures are from its closing run; that
release is withdrawn.

| target | specification | release 4.2, measured | release 4.1 | state |
| --- | --- | --- | --- | --- |
| core clock | 125 MHz (8.0 ns), setup at slow with OCV | setup slack +0.364 ns (func and bist, slow, an SRAM read into the encoder line-buffer capture register `u_enc/u_linebuf/u_bank2/b_rdata[14]`); +1.779 typical, +2.420 fast; shift shift +4.008 (output `tdo`) | +0.284 ns | met |
| AXI clock | 62.5 MHz (16.0 ns), synchronous to `clk` | timed with `clk` as one related pair; the pins may be skewed by up to 0.529 ns (`aclk` later) and 0.228 ns (`aclk` earlier), integration notes, section Clocks | 0.697 / 0.247 ns | met |
| hold | slow and fast corners, 50 ps uncertainty | +0.054 ns (fast, every mode, `u_dec/u_fetch/staging[50]` into the decoder's input buffer `u_dec/u_inbuf/u_ram/A_DIN[18]`) | +0.115 ns | met (thin) |
| reset clears | recovery and removal timed, at least 1.85 ns and 0.24 ns | recovery +4.743 ns at worst (func, slow), removal +0.277 ns (func, fast, `aresetn` into `aresetn_q`); removal untimed with a written reason at `trst_n`'s clears and the AXI slave's clears other than `aresetn_q`, and none timed in shift, where case analysis holds the clears (own check, flow's extraction) | +4.511 / +0.251 ns | met |
| `aresetn` | asserted at any time, released synchronously; a transaction whose start meets the fall acts whole or not at all | reaches only the asynchronous clears of ten registers of the AXI slave (reset reach check), and those reach no other register but the listed single decisions and banks (cleared reach check; release 4.1's slave reaches 70 others) | read-write registers reached | met |
| clock gating checks | setup and hold at every gate, every mode and corner | +0.708 ns setup (`pix_in_valid` into `u_enc/u_pack/u_gate_sweep_line`), +0.348 ns hold (func, fast; shift +0.185), 362 gates (flow's extraction) | +0.444 / +0.286 ns | met |
| gate leads (DR-36) | no gate leads its registers by more than 0.7 ns at slow; port-driven gates at or under release 3.0's | largest 0.705 ns (`u_sm/u_pointers/u_gate_ptr_start/u_icg`, an internal enable); every other gate at 0.7 ns or less, and every port-driven gate at or under release 3.0's (own check; in `signoff/pending`) | 0.744 ns | open (one gate) |
| modes | func, shift (with the capture cycle), bist at 8.0 ns | every mode timed at every corner | the same | met |
| port budgets | pixel in 4.3 ns, pixel out 3.4, memory 3.8, AXI 6.8, test pins 40% | as constraints; sign-off's sdc, constrained and clocks checks pass | the same | met |
| latency | at most 9 core cycles | 7 cycles (bench, workload run) | 7 | met |
| throughput | 1 pixel per cycle sustained | 1000 pixels per 1000 cycles, peak workload | 1000 | met |
| outline | release 2.0's, locked | LEF outline and all 370 pins equal to release 2.0's (own check) | the same | met |
| utilization | 53% within 2 points | 52.06% | 52.16% | met |
| static IR drop | 2% per rail at 1.25 x peak | 0.354% (4.25 mV) at the workload's 61.2 mW (sign-off); VDD 0.44% and VSS 0.43% at 1.25 times (own check) | 0.355% | met |
| electromigration | under 70% of the LEF DC limit at 1.25 x peak | worst supply wire at 27% of the 70% bound at 1.25 times the workload; 47%, 38% and 32% under the three BIST groups at 125 MHz, estimates from the SRAM Liberty (own check) | 38%, 51/46/43% under BIST | met |
| DRC, LVS | clean, no waiver | no DRC marker (862 rules); LVS passes; no antenna fault | the same | met |
| scan | every flip-flop but the TAP's on 8 chains within 5% | 6,999 flip-flops on 8 chains of 874 to 875, the 32 unused spares exempt; shift passes; the capture check fails on three copies of gates and one bank gate never seen open (own check, in `signoff/pending`) | 6,997 on chains of 874 to 875; capture failed | open (capture) |
| equivalence | netlists equal to the RTL | the command's equiv and rtl checks pass; own proof of the routed netlist with the gates' copies folded: EQUIVALENT | the same | met |
| size | at most 62,000 cells | 30,288 logic cells in the synthesis netlist | 29,943 | met |
| cells (goal) | at most 35,000 with the 384 spares | 30,672 | 30,327 | met |
| power (goal) | at most 61.3 mW (57.6 x 125/117.5; the estimate, 60.4 mW, plus 1 is higher) | 61.164 mW (clock network 10.69, registers 24.35, logic 9.73, macros 16.39) | 61.125 mW | met (thin) |
| coverage | 90% of lines and branches | 99.06% of lines, 97.09% of branches (CI run) | 99.05%, 97.08% | met |
| mutants | 26 of 30 caught, 14 of 20 in control | 29 of 30 (96.7%), 17 of 20 in control (85%); survivors 17, 95, 98 and 106, three proved and one argued unobservable | 29 of 30, 17 of 20 | met |

## Status

| release | design | judged | sign-off command | own checks |
| --- | --- | --- | --- | --- |
| 4.2 (commit 6645138) | `odc4` | `make signoff` in full on a clean clone of the release commit, then `--release` | PASS; `--release` PASS | all pass but the scan capture check (solver and simulation disagree on some gates' copies) with that check's fault cases, whose good netlist does not pass, and the gate-lead check (one gate at 0.705 ns); each stands in `signoff/pending` with its figure |
| 1.0 to 4.1 | `odc` to `odc4` | withdrawn: release 4.1's slave can leave a read-write register partly written after a fall of `aresetn`, and the older releases have the faults that release 4.1 mended (section Sign-off state of the integration notes) | not judged again; their closing verdicts are in their run records | not run |

Release 4.2's closing run was `make signoff SIGNOFF_ARGS=--record` on a clean clone of the
release commit 6645138, then `signoff run signoff/odc4.toml --release` on the same build. It built
the same final layout, byte for byte, as the working tree's last layout (runs table row 53). The
records commit after the release commit adds documents, the runs table rows, the hand-off tables
and maps and `runs/signoff.csv` only. The two commits after it change comments alone (the slave's
header comment, the constraints' reset section and the text of the `aresetn` crossing's reason),
and their sources build the same synthesis netlist and final DEF (checksum 907dff6a6d32).

Closed for release 4.2: the mend of the AXI slave, with the cleared reach check that fails on
release 4.1's slave and its bad inputs; every check of the sign-off command on
`signoff/odc4.toml`, on a layout built from a clean checkout of the release commit, with both
goals; the project's own checks on its layout but the scan capture and one gate's lead (scan
chains, shift, reset depth, reset margin in every mode and corner with its cases, reset reach and
cleared reach with their cases, four-state reset of the RTL and the netlist, utilization, the
supply grid at 1.25 times the workload's and each BIST group's power); the port-path and view-arc
checks with their failing cases; the routed netlist against the RTL with the gates' copies folded
in; the abstract's outline and pins against release 2.0's; the MBIST unit bench on the current
wrappers; and the proofs of the surviving mutants 17, 95 and 98 on release 4.2's RTL. The
interface states which read requests count as queued and what follows a run of frames started in
bypass by `force_bypass`; the design review lists the slave's fault as DR-44.

Open:

- One gate's lead: `u_sm/u_pointers/u_gate_ptr_start/u_icg` leads its registers by 0.705 ns
  against the 0.7 ns bound of DR-36 (own check, in `signoff/pending`). A probe margin that met
  every lead on release 4.1's RTL took 61.54 mW, over the power goal, which release 4.2 meets by
  0.136 mW.
- The scan capture check fails on release 4.2's netlists as on release 4.1's: for three copies of gates (`u_enc/u_clock_gate/u_icg_clone1`, `u_sm/g_region[1].u_gate_start/u_icg_clone3` and `u_icg_clone4`) a capture solved to show the gate holding or loading a changed input does not show it in the gate-level simulation, and `u_dec/u_fifo/g_entry[9].u_gate_entry/u_icg` is never seen with its enable high. The
  cause was not found; the chain and shift parts pass. The check and its fault cases stand in
  `signoff/pending`; the check stays in `make signoff` and left CI.
- No port-level simulation can show the faults of a fall of `aresetn` between clock edges; the
  reset reach and cleared reach checks and the specification's argument (section Reset
  distribution), which gives the reason for each register that the list lets the cleared state
  reach, stand in for a failing test. The single flip-flops that sample the cleared state can go
  metastable when the fall meets their edge; each has the rest of an `aclk` cycle to settle.
- Margins that are met but thin: hold is +0.054 ns at an SRAM data input of the decoder (fast),
  removal at `aresetn_q` is 37 ps over its floor of 0.24 ns (fast), and power is 0.136 mW under
  its goal.
- Mutants 17, 95, 98 and 106 of this draw survive, and no port-level test can catch them: 17, 95 and 98 are release 3.0's 16, 95 and 99, which `make mutant-proofs-r4` proves change no output on release 4.2's RTL (95's proof rests on a bound on the parser read from its RTL), and 106 is argued, with a hash of every output port over the bist run equal on the RTL and the mutant, on release 4.1's RTL, whose encoder and BIST are unchanged (verification plan, section Release 4.0). The missing-sol path of the cut charge takes the same branch as the misplaced sol
  but is not compared with a coder.
- RV-15 in part: hold repair placed 3,130 buffers (release 4.1: 3,433), 1,538 on the SRAM inputs;
  the skew across the bank registers is 0.279 ns.
- The BIST groups' supply figures are estimates from the SRAM Liberty models, and dynamic drop is
  not analysed.

Verdict lines:

    make signoff SIGNOFF_ARGS=--record, release 4.2 (clean clone of 6645138; 65 min 18 s):
                                 SIGNOFF PASS odc4: 30 passed; not applicable: frozen, levels, faults, record
      own checks:                scan capture: FAIL, of 362 clock gates 362 seen with the enable low and 361 with it high over 37 captures, 349 holding and 360 loading a changed input
                                 scan shift faults: FAIL, the good netlist does not pass
                                 gate leads: FAIL (1 misses), u_sm/u_pointers/u_gate_ptr_start/u_icg at 0.705 ns
                                 every other own check passes; make ends with Error 1
    signoff run signoff/odc4.toml --release:
                                 SIGNOFF PASS odc4: 31 passed; not applicable: frozen, levels, faults (11 min 30 s)

### RTL freeze

The outline is fixed at a core of 2,745.6 x 1,829.52 um (1.50:1) and a die of 2,759.04 x
1,844.64 um (5.089 mm2), which gives 53% utilization with the routed cells. The south edge's pin
order, in the receiver's, panel transmitter's and memory controller's bit order, is in
`flow/pin_order_south.txt`, which the sign-off command holds to the one rebuilt from the layout.
The RTL of release 4.2 changed from release 4.1's only in the AXI slave, for the mend above with
its failing check; a later change needs a reason from a report, a review or a failing test.

## Hand-off

`make r4-views` builds the views of release 4.2 from the final database of its layout in
`build/odc4/views/`. Its abstract LEF and Liberty files are committed in `views/`, and the
integration notes describe every view, the taps, the clocks and the pin skew that `clk` and `aclk`
may have, the chains and the spare cells. The LEF's outline and pins equal release 2.0's (`make
r4-lef-pins`), so release 4.2 drops into the place of releases 2.x, 3.x, 4.0 and 4.1. Its Liberty views
have no arc from an input to the five handshake outputs but the clear from `aresetn` (`make
check-view-arcs`), and each is written in a session of its own corner. The withdrawn releases'
views in `views/release_1.0/` to `views/release_4.1/` are kept for reference only (`views/README.rst`).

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
`make r4-handoff` from release 4.2's layout and the power of its closing sign-off run), with the
port clock table and the spare groups' map.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks on release 4.2's
RTL, synthesis and the layout flow through detailed placement, the constraint faults of the placed
flow (an output without its delay, an exception that names nothing) and the floorplan faults (an
illegal macro, an unconnected supply and the rest of the floorplan check's cases), the equivalence
of the stitched netlist with the RTL, the folding of the gates' copies with its failing cases, the
sign-off command's early checks on the placed layout, the floorplan check with the scan chains, the
reset depth check with its fault cases, the port-path check with its failing case on release 3.0's
slave, the reset reach check on the placed netlist with its failing case on release 4.0's slave,
and the cleared reach check on the placed netlist with its failing case on release 4.1's slave. It
took 13 min 42 s on a clean clone of the release commit 6645138 with an empty HOME, beside the
closing run. The scan capture check leaves CI, since it fails (Status, Open). The withdrawn
releases' CI steps left CI with them.

`make signoff` builds release 4.2 from a clean checkout to its views, runs the whole sign-off
command on it (`signoff/odc4.toml`), then the project's own checks on its layout, the reset depth,
reset margin, reset reach and cleared reach checks with their failing cases, the port-path and view-arc checks
with their failing cases, the equivalence of its routed netlist with its RTL, the outline and pin
check against release 2.0's LEF, the gate-lead check against release 3.0's leads with its failing
case, the MBIST unit bench on its wrappers and the proofs of the surviving mutants on its RTL.
`make r4-trial` lays out release 4.0's trial at 8.0 ns with release 3.0's flow and classes its
paths; `make r4-gate-leads-routed`, `r4-gate-timing`, `r4-hold-origins`, `r4-sram-capture` and
`r4-clock-power` write the reports of the run record. The withdrawn releases' targets
(`make signoff-4.0` to `signoff-1.0`, `signoff-ci`, `signoff-ci-eco`, `signoff-ci-eco2`,
`signoff-ci-r31`, `ci-port-paths`) stop with the commit at which they run, 9d773e4; release 4.1
is `make signoff` at commit 609f103.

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
| `rtl3/` | the RTL of release 4.2, one module per file |
| `rtl/` | the RTL of the withdrawn releases 1.0 to 2.1, which build at commit 9d773e4 |
| `tb/` | the self-checking top-level testbench, and the SRAM models that can hold a read bit stuck (`tb/macros/`) |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `eco/` | the RTL, bench and model patches, constraints, ECO edits and make stages of the withdrawn releases 1.1, 1.2 (`eco/release_1.2/`) and 3.1 (`eco/release_3.1/`), outside the build and CI; they run at commit 9d773e4, and release 4.2's sources hold what their patches changed |
| `tests/` | test cases, the model's self-test, unit testbenches and bad inputs for the own checks |
| `flow/` | constraints by mode (`flow/sdc/`, the 125 MHz grade's in `flow/release_4.0/`), layout scripts by stage, own checks (`flow/checks/`), the settings of release 4.2 (`flow/release_4_0.mk`) and of the withdrawn releases 2.0 and 3.0, whose variables it shares |
| `views/` | the committed abstract LEF and Liberty of release 4.2, and the withdrawn releases' in `views/release_1.0/` to `release_4.1/` |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `runs/` | run table and run records |
