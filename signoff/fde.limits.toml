# Limits of the frequency-domain equalizer, from its requirements.
kind = "block"
kit = "asap7"
cells = 104000                  # twice the 52,000 placed cells estimated

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # supply straps on M8 and M9

[power]                         # 2 mW counted for each macro
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 2.0

[[timing.clock]]                # core clock, 1.125 GHz at SS
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]                # register ring, 100 MHz
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]                # scan shift, 100 MHz
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]                 # samples, from the abutting front end
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.310]

[[timing.port]]                 # ready, from the demodulator's far side
name = "soft_ready"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]                 # soft values
name = "soft_*"
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]                 # register ring, 4.5 ns of 10 ns
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[goal]]                        # throughput: a block every 256 cycles
figure = "bench_max_block_cycles"
max = 256

[[goal]]                        # tracking latency, without stalls
figure = "bench_max_track_latency_cycles"
max = 1200

[[goal]]                        # outline at 52% starting utilization, 4:1
figure = "die_area_um2"
max = 25600
