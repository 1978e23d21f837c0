# Simulator of the project's own checks; flow/checks.mk names only the variables below

SIM_VERSION := $(shell poppy --version 2>/dev/null)

# four-state run of a file list: $(SIMULATE) FILE_LIST TOP [PLUSARGS]
SIMULATE := tools/simulate.sh

# register-by-register equivalence of two RTL copies, clock gates read as
# enables: $(GATE_EQUIV) FOLDER GOLDEN_FOLDER CANDIDATE_FOLDER FILES
GATE_EQUIV := tools/gate_equiv.sh
