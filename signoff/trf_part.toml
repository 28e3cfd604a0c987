# ============================================================================
# trf_part.toml    Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/trf_part.limits.toml"
design  = "designs/trf_part.json"

[files]
synth = "build/trf_part/synth/trf_part.v"
odb   = "build/trf_part/eco/trf_part.odb"
gds   = "build/trf_part/eco/trf_part.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/trf_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trf_part_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.v"]

# The top's bench, which tests the partition where it stands, also holds
# the sensor
[[macro]]
name  = "trf_sensor"
model = ["views/trf_sensor_model.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become SDFH scan flops after synthesis, and chains are stitched by location after placement"

# ----------------------------------------------------------------------------
# Port budgets, one window for all four instances
# ----------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name     = ["cmd_*", "rst_n"]
input_ns = [0.020, 0.611]

[[timing.port]]
name      = ["ld_*", "st_*"]
input_ns  = [0.035, 0.611]
output_ns = [0.0, 0.611]

[[timing.port]]
name      = ["opnd_*"]
output_ns = [0.0, 0.420]

[[timing.port]]
name     = ["res_*"]
input_ns = [0.015, 0.470]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.020, 0.611]
output_ns = [0.0, 0.611]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.020, 3.0]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# test_mode reaches the partition for the top's scan wiring. Every clock
# gate here takes scan_en as its test enable, so no cell reads it.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "no cell of the partition needs test mode, since its clock gates open on scan_en"

# ----------------------------------------------------------------------------
# Bank read check
# ----------------------------------------------------------------------------

# The design's bench sees the ports alone, and extra bank reads change none.
# This bench repeats its runs with every macro read enable counted against
# the commands that the partitions register.
[[extra_bench]]
top      = "trf_bank_tb"
files    = ["rtl/trf_sync.sv", "rtl/trf_reset_sync.sv", "rtl/trf_op_queue.sv", "rtl/trf_rename.sv",
            "rtl/trf_cow_seq.sv", "rtl/trf_row_port.sv", "rtl/trf_reg_port.sv", "rtl/trf_sensor_if.sv",
            "rtl/trf_sensor.sv", "rtl/trf_top.sv", "tb/trf_ref_model.sv", "tb/trf_tb.sv", "tb/trf_bank_tb.sv"]
plusargs = ["+test=workload", "+test=cow", "+test=zero_mask", "+test=conflict +seed=1",
            "+test=backpressure +seed=2", "+test=protocol", "+test=regs_sensor", "+test=reset_core +seed=3",
            "+test=reset_sensor +seed=4", "+test=reset_min +seed=5", "+test=models", "+test=bank_fill"]
