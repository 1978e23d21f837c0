#!/bin/bash
# A scratch copy of release 3.1's RTL with one change outside the AXI slave,
# which the proof against release 3.0 (the slave boxed) must reject.
# Usage: run.sh FOLDER GOLDEN_FOLDER CANDIDATE_FOLDER FILE...
here=$(dirname "$0")
CASES=$here exec "$here/../gate_equiv/run.sh" "$@"
