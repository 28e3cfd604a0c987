# ------------------------------------------------------------------------------
# trf_top.limits.toml    Top-level limits from the specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.111

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["sensor_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["clk", "sensor_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------------------
# Port budgets by interface, functional mode
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["op_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["ld_*", "st_*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["opnd_*", "eng_*"]
modes     = ["func"]
output_ns = [0.0, 0.39]

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.44]
output_ns = [0.0, 0.44]

# ------------------------------------------------------------------------------
# Throughput and operand latency from the workload run
# ------------------------------------------------------------------------------

[[goal]]
figure = "rename_rate"
value  = "bench_sustained_renames / bench_sustained_cycles"
min    = 1.0

[[goal]]
figure = "row_read_rate"
value  = "bench_sustained_row_reads / bench_sustained_cycles"
min    = 2.0

[[goal]]
figure = "row_write_rate"
value  = "bench_sustained_row_writes / bench_sustained_cycles"
min    = 1.0

[[goal]]
figure = "bench_operand_latency_cycles"
max    = 7

# ------------------------------------------------------------------------------
# Outline: four partitions, channels of at most 12 um and the spine
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 141000
