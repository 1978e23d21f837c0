# ODC memory BIST mode, release 4.0: the sequencer and collars run on clk like
# the functional logic, at 8.0 ns

# The macros' timing arcs do not depend on BIST_EN, so the functional
# constraints already time the collar paths; this mode differs only in activity.
source flow/release_4.0/func.sdc
