#!/usr/bin/env python3
"""Faulty copies of the design for the reset check."""

import re
import shutil
import sys


def main():
    netlist, folder = sys.argv[1], sys.argv[2]
    rtl_files = sys.argv[3:]

    # RTL: bvalid keeps its power-up value through aresetn
    for path in rtl_files:
        shutil.copy(path, f"{folder}/rtl/")
    target = f"{folder}/rtl/regs_axi.sv"
    text = open(target).read()
    text, count = re.subn(r"\n\s*bvalid\s+<= 1'b0;", "", text, count=1)
    if count != 1:
        sys.exit("faults: the reset of bvalid is not found in regs_axi.sv")
    open(target, "w").write(text)

    # netlist: the cell that drove s_axi_bvalid now drives a dangling net
    text = open(netlist).read()
    pattern = r"(\.\w+\()s_axi_bvalid(\))"
    text, count = re.subn(pattern, r"\1reset_fault_dangling\2", text)
    if count != 1:
        sys.exit(f"faults: s_axi_bvalid is connected {count} times in the netlist")
    open(f"{folder}/bvalid_undriven.v", "w").write(text)
    print("faults: bvalid without reset in the RTL, s_axi_bvalid undriven in the netlist")


if __name__ == "__main__":
    main()
