# The SRAM macros simulate as the kit's behavioural cores under our own pin
# wrappers, which can hold one read bit stuck when the bench asks for it in
# the BIST fault runs. With no fault asked for, a wrapper passes the core's
# read data through unchanged.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/macros/tb_fault_pkg.sv", "tb/macros/RM_IHPSG13_2P_512x32_c2_bm_bist.sv",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/macros/tb_fault_pkg.sv", "tb/macros/RM_IHPSG13_1P_256x32_c2_bm_bist.sv",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/macros/tb_fault_pkg.sv", "tb/macros/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
