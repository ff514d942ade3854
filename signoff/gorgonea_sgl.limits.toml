# gorgonea-SGL targets from the statement of work (Targets; Function; Revision B)
kind = "block"
kit = "asap7"

# planned size 80,000 standard cells, one level; twice that as a ceiling
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
# signals on M1 to M7, M8 and M9 for power
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 2 mW per SRAM macro, all active
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_32x46 = 2.0
macro_mw.fakeram7_64x28 = 2.0
macro_mw.fakeram_256x64 = 2.0

[timing]
# one core clock period bounds every crossing and asynchronous input
max_delay_ns = 0.6779

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# south edge, abutting the host-DMA block
[[timing.port]]
name = ["wqe_*", "req_*", "cpl_*", "pl_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

# west edge, translation-agent miss port
[[timing.port]]
name = ["xlt_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# north edge, abutting the RDMA transport block
[[timing.port]]
name = ["sts_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

# scan ports in functional mode, where scan_en holds them idle: half the
# period of their chain's clock, as in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# east edge, APB at 100 MHz in both modes
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan shift at 100 MHz: every other port gets half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drivers and loads of the abutting blocks, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained payload rate with elements of 256 B or more (755 Gb/s)
[[goal]]
figure = "bench_payload_gbps"
min = 755.0

# the engine adds no loss of its own where the completion port bounds the rate
[[goal]]
figure = "bench_cpl_use_pct"
min = 99.0

# revision A's outline, fixed at RTL freeze: 219.942 x 146.61 um, 3:2
[[goal]]
figure = "die_area_um2"
max = 32246.0

# G1's case of the review of the grant rule change: the payload bus idles
# at most 2 cycles while another lane's complete packet is ready
[[goal]]
figure = "bench_grant_idle_cycles"
max = 2

# power of the workload run at TT with each macro's 2 mW allowance, the
# macro clocks gated by access (release 2.0; 298.6 mW ungated)
[[goal]]
figure = "power_mw"
max = 140.0
