kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.42

[routing]
top_layer = "Metal5"

[decks]
density = true

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "dec_*"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.225]


[[timing.clock]]
name = "core_clk"
modes = ["func150"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "adc_clk"
modes = ["func150"]
period_ns = 8.888
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "spi_sclk"
modes = ["func150"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "dec_*"
modes = ["func150"]
period_ns = 13.332
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = "dec_data*"
modes = ["func"]
output_ns = [-1.0, 6.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "dec_valid"
modes = ["func"]
output_ns = [-1.0, 6.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 22.0]
load_ff = 10000
against = "pin"


[[timing.port]]
name = "adc_data*"
modes = ["func150"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = "dec_data*"
modes = ["func150"]
output_ns = [-1.0, 6.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "dec_valid"
modes = ["func150"]
output_ns = [-1.0, 6.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func150"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func150"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func150"]
output_ns = [0.0, 22.0]
load_ff = 10000
against = "pin"

[[goal]]
figure = "decisions_per_cycle"
value = "bench_decisions / bench_cycles"
min = 0.999

[[goal]]
figure = "die_area_um2"
max = 5017600
