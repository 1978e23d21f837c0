Sixth sign-off run: release 1.0
===============================

The closing run started from a clean clone at the release commit 6454414 with an empty build
folder. ``make signoff SIGNOFF_ARGS=--record`` synthesized the RTL, rebuilt the layout to GDS and
the hand-off views, ran the whole sign-off command, which rewrote runs/signoff.csv, and then the
project's own checks. The rebuild took about 5 minutes, and its final DEF was identical byte for
byte to the one that the fifth run judged and that the committed views came from. The whole
target took 82 minutes, of which DRC with the extra rules took 67. Then
``signoff run signoff/odc.toml --release`` ran on the same build.

Changes since the fourth whole run:

- The routed repair times and repairs all three modes at both corners (run record "Routed repair
  in every mode").
- The testbench checks that ``pix_out_sof`` and ``pix_out_sol`` are 0 without a pixel, and that
  the read port stays closed while the decoder sleeps after a reset, which the interface
  specification now states. The second check catches mutant 4.
- CI runs the coverage check. The locked limits hold the die area as a goal. The abstract LEF and
  the Liberty of three corners are committed under views/ and held to the layout.

Report lines of ``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  slack        63 of 63 items passed, 246 s
    PASS  coverage     3 of 3 items passed, 309 s
    PASS  gatesim      24 of 24 items passed, 481 s
    OPEN  mutants      1 of 2 items passed, 742 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 3990 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN odc (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

Own checks after it::

    scan shift: PASS, 8 chains shift in exactly their length and capture no unknown value
    reset check rtl: PASS, 15 control outputs known for 128 clk cycles after the resets
    reset check netlist: PASS, 15 control outputs known for 128 clk cycles after the resets
    utilization: PASS, 53.26% within 53% +/- 2 points
    power grid workload: PASS, every supply wire and via at most 35% of 70% of its DC limit at 1.25 times 75.8 mW
    power grid bist-u_enc: PASS, every supply wire and via at most 52% of 70% of its DC limit at 1.25 times 122.6 mW

The release run printed::

    FAIL  mutants      1 of 2 items passed, 562 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1307 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL odc (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

At a release the pending list does not apply, so the mutant miss that ``make signoff`` reported as
open fails there. Every other check passed again, and the record check compared the figures with
runs/signoff.csv as the closing run had just written it.

===========================  ===========  ===========
figure                       fourth run   closing run
===========================  ===========  ===========
setup slack (ns)             +0.385       +0.384
hold slack (ns)              +0.032       +0.133
mutants, all                 24 of 30     25 of 30
mutants, control             17 of 20     18 of 20
cell area (um2)              869,335      870,028
utilization                  53.24%       53.26%
power (mW)                   75.77        75.79
IR drop VDD, VSS             0.45%, 0.42% 0.45%, 0.42%
wire length (um)             3,484,780    3,486,710
===========================  ===========  ===========

The block is not signed off. The mutant score is the one open item, after three attempts at
better tests (verification plan, section Mutants), and the release bars fail on it. The BIST
supply figures are estimates from the SRAM Liberty models, and dynamic drop was not analysed.
