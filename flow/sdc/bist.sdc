# ODC memory BIST mode: the sequencer and collars run on clk like the functional logic

# The macros' timing arcs do not depend on BIST_EN, so the functional
# constraints already time the collar paths; this mode differs only in activity.
source flow/sdc/func.sdc
