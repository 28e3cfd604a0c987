# ============================================================================
# trf_top.toml    Sign-off configuration of the top level
# ============================================================================

include = "signoff/trf_top.limits.toml"
design  = "design.json"
patience = 4

# Partition views: the routed partition's by default; CI points this at the
# views written from the placed partition.
[vars]
part_views = "build/trf_part/abstract_final"

[files]
synth = "build/trf_top/synth/trf_top.v"
odb   = "build/trf_top/final/trf_top.odb"
gds   = "build/trf_top/final/trf_top.gds"

# ----------------------------------------------------------------------------
# Macros and black boxes
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.v"]

[[macro]]
name  = "trf_sensor"
lef   = "views/trf_sensor.lef"
lib   = { slow = "views/trf_sensor_ss.lib", typical = "views/trf_sensor_tt.lib", fast = "views/trf_sensor_ff.lib" }
model = ["views/trf_sensor_model.sv"]

# The sensor's Liberty views carry no internal or leakage power, so the
# assumed draw of the specification is added to u_sensor for power and drop
[power]
macro_mw = { trf_sensor = 1.0 }

# ----------------------------------------------------------------------------
# Scan and unused register bits
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become SDFH scan flops after synthesis, and the top's chains are stitched by location after placement"

# The register map's fields end at bit 14 on read and bit 11 on write, and
# the other bits of the 32-bit bus read as zero and are ignored on write.
[[allow]]
what   = "constant_output"
names  = ["reg_rdata[15]", "reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "reg_rdata bits 31 to 15 carry no register field and read as zero"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "reg_wdata bits 31 to 12 reach no register field and are ignored on write"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/trf_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trf_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["sensor_rst_n"]
modes  = ["func"]
reason = "sensor reset, asserted asynchronously and released through u_sensor_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["sensor_ok_reg"]
reason = "the sensor domain's out-of-reset state, into clk through u_sensor_if.u_sensor_ok_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sensor_if.trim_req_reg", "u_sensor_if.code_ack_reg"]
reason = "trim request and code acknowledge, from clk into sensor_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sensor_if.trim_ack_reg", "u_sensor_if.code_req_reg"]
reason = "trim acknowledge and code request, from sensor_clk into clk"

[[crossing]]
scheme = "qualified"
from   = ["u_sensor_if.trim_source*_reg"]
reason = "trim held from request to acknowledge, loaded on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_sensor_if.code_source*_reg"]
reason = "code held from request to acknowledge, taken on the synchronised request"

# ----------------------------------------------------------------------------
# Hardened partition
# ----------------------------------------------------------------------------

# The top is placed and routed on the routed partition's abstract and views
[[macro]]
name = "trf_part"
lef  = "$part_views/trf_part.lef"
gds  = "build/trf_part/eco/trf_part.gds"
lib  = { slow = "$part_views/trf_part_SS.lib", typical = "$part_views/trf_part_TT.lib", fast = "$part_views/trf_part_FF.lib" }

# ----------------------------------------------------------------------------
# Port drivers and loads, and budgets the limits leave to the implementation
# ----------------------------------------------------------------------------

# Neighbouring blocks drive each port with a mid-size buffer and load each
# output with about 4 fF of pin and wire.
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.10]
output_ns = [0.0, 0.10]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Shift mode keeps the functional budgets on the functional ports
[[timing.port]]
name      = ["op_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["ld_*", "st_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["opnd_*", "eng_*"]
modes     = ["shift"]
output_ns = [0.0, 0.39]

[[timing.port]]
name      = ["res_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.44]
output_ns = [0.0, 0.44]
