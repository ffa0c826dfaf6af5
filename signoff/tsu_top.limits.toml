kind = "block"
kit = "asap7"
# twice the planned 15,000 instances, since synthesis settings alone move the count by half
cells = 30000

[limits]
# measured at the virus power; times 1.25 this is 2.0 %, and the tile takes the other 1.0 % of the 3 % per rail
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "lkup_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "mem_rd_data*"
modes = ["func"]
input_ns = [0.0, 0.485]

[[timing.port]]
name = "mem_rd_en*"
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "mem_rd_addr*"
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "mem_wr_*"
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "upd_valid"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "upd_data*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "upd_ready"
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 51
