# ODC: overdrive frame compressor

ODC is the overdrive frame compressor of an automotive LCD timing controller, built in IHP SG13G2
at 117.5 MHz. It takes one RGB888 pixel of the current frame per clock, compresses the frame to about
8 bits per pixel into an external frame store, decodes the co-located pixel of the previous frame,
and emits one overdriven pixel per clock, 7 clocks after its input. Overdrive looks each colour up
in a 17x17 table indexed by the previous and the current level, with bilinear interpolation. The
block holds about 39,600 logic cells and 14 SRAM macros, and is laid out as one flat level, `odc`.

<img src="doc/images/routed.png" width="420" alt="routed layout of the odc block">

## Targets and results

Figures from the fourth whole sign-off run, `make signoff` on commit 2edcc30, whose layout a clean
clone rebuilt byte for byte (runs/signoff_4.rst, row 9 of runs/README.rst). Its verdict is SIGNOFF OPEN,
with every check passed but mutants. Figures are at the
slow (1.08 V, 125 C), typical and fast corners, with extracted parasitics and 5% OCV.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns), setup at slow with OCV | setup slack +0.385 ns (func, slow) | met |
| hold | slow and fast corners, 50 ps uncertainty | worst hold slack +0.032 ns (shift, fast) | met |
| modes | func, shift (with the capture cycle), bist | all three timed at all three corners | met |
| port budgets | pixel in 4.3 ns, pixel out 3.4, memory 3.8, AXI 6.8, test pins 40% | as constraints; sign-off's sdc check passes | met |
| latency | at most 9 core cycles | 7 cycles (bench, workload run) | met |
| throughput | 1 pixel per cycle sustained | 1000 pixels per 1000 cycles, peak workload | met |
| utilization | 53% | 53.2% (cells and macros over the core) | met |
| routing layers | signals Metal1 to Metal5; grid Metal5, TopMetal1, TopMetal2 | routing check passes with Metal5 as top signal layer | met |
| static IR drop | 2% per rail at 1.25 x peak (1.6% at peak) | 0.45% VDD, 0.42% VSS at the workload's power | met |
| electromigration | under 70% of the LEF DC limit at 1.25 x peak | worst wire at 35.5% of the 70% bound (Metal1 rail), 52% under BIST; drop at 1.25 x peak 0.56% (own check, runs/power_grid.rst) | met |
| memory BIST | passes on every macro, final netlist | bist run passes in gate-level simulation of the final netlist | met |
| DRC, LVS | clean, no waiver | no DRC marker (main and extra rules); LVS passes | met |
| size | about 31,000 cells (ceiling 62,000) | 39,541 logic cells, BP_VECTORS = 6 (runs/sizing.rst) | over plan, within ceiling |
| mutants | 85% of 30 caught | 24 of 30 (80%) | open |
| power | | 75.8 mW at the typical corner on the peak workload | |


## Status

The RTL is frozen (see below). The block has been taken from RTL to GDS and through the whole
sign-off command in every mode at every corner. Every check that the layout decides passes: timing,
clocks, electrical limits, placement, routing, antennas, the power grid, the drop, DRC and LVS, as
do the bench, coverage, gate-level simulation of both netlists, equivalence and crossings. The
command's verdict is still **not SIGNOFF PASS**, so the block is not signed off:

- The mutants check catches 24 of 30 mutants where 26 are needed. The six survivors were studied
  one by one and none is reached by a legal input sequence (doc/verification.rst, section Mutants).
  The miss stands in `signoff/pending`.
- The block has about 39,500 logic cells against the plan's 31,000, with the fewest candidates
  that the plan allows (runs/sizing.rst). This is within the specification's ceiling of 62,000.
- The electromigration and BIST-power grid figures come from the project's own supply-grid check
  (flow/checks/README.rst). Its BIST power is an estimate from the SRAM Liberty models, not a
  simulated BIST activity.

The project's own checks (`make signoff` runs them after the command) cover the scan shift and
capture through all eight chains, a four-state reset check of the RTL and both netlists,
utilization and the supply grid. The level is flat, so no flat timing across a hierarchy applies.

### RTL freeze

The RTL is frozen from the commit that adds this section. The outline is fixed at a core of 2,745.6 x 1,829.52 um
(1.50:1) and a die of 2,759.04 x 1,844.64 um (5.089 mm2), which gives 53% utilization with the
routed cells. The south edge's pin order, in the receiver's, panel transmitter's and memory
controller's bit order, is in `flow/pin_order_south.txt`, which the sign-off command holds to the
one rebuilt from the layout. A later change of the RTL needs a reason from a report, a review or a
failing test.


## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutants checks, synthesis and the layout flow
through detailed placement, the equivalence check of the placed netlist against the RTL, the
sign-off command's early checks on the placed layout and the floorplan check. `make signoff`
rebuilds the level from a clean checkout to GDS and hand-off views, then runs the whole sign-off
command and the project's own checks (scan shift, four-state reset, utilization, supply grid).
`make views` writes the hand-off views (GDS, netlist, abstract LEF, Liberty per corner, SPEF, SDC
and the south-edge pin order).

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD,
KLayout and Verilator, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and the step that each runs.
`build/` is a link to a folder under /var/cache, made by hand and never committed.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | test cases, the model's self-test, unit testbenches and bad inputs for the own checks |
| `flow/` | constraints by mode (`flow/sdc/`), layout scripts by stage, own checks (`flow/checks/`) |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `runs/` | run table and run records |
