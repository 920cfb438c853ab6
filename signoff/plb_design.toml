# Pseudolite beacon generator, chip level: views, memories and checks shared by every layout and speed grade

design = "design.json"

# core power at the workload, 20% below release 1.3's 39.820 mW
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 31.8

# kit views with the pad ring's cells and bond pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# pad views by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[timing]
max_fanout = 8

# output pads drive the board
[[timing.macro_pin]]
name = ["u_pad_dac_*/pad", "u_pad_pps_out/pad"]
reason = "The board loads the DAC bus and the 1PPS output with up to 8 pF, above the pad's Liberty limit of about 2 pF, while its delay tables reach 15 pF (16 mA) and 30 pF (30 mA)."

[[timing.macro_pin]]
name = ["u_pad_clean_*/pad"]
reason = "The board loads the cleaned bus with up to 8 pF, above the pad's Liberty limit of about 2 pF, while its delay tables reach 15 pF (16 mA) and 30 pF (30 mA)."

[[timing.macro_pin]]
name = ["u_pad_jtag_tdo/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "The board loads the host outputs with up to 8 pF, above the pad's Liberty limit of about 2 pF, while its delay tables reach 15 pF (16 mA) and 30 pF (30 mA)."

# crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi", "pps_in"]
modes = ["func", "bist"]
reason = "The SPI pins and the 1PPS input come from the board with no relation to clk, each through a two-stage synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_if.write_gray_q"]
reason = "The FIFO write pointer is Gray coded, so one bit changes a step, and it enters the core through a two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_if.entry_i_q", "u_core.u_rx_if.entry_q_q"]
reason = "The core reads a FIFO word only once the synchronized write pointer shows it written, and the word is held until the pointer wraps."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.start_q"]
reason = "The BIST start is a level from the TAP that enters the core through a two-stage synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_bist.done_q"]
reason = "The BIST done flag is a level that enters the TAP clock domain through a two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_bist.fail_q"]
reason = "The fail levels settle before done rises and are taken into the TAP only while the synchronized done is high."

[[crossing]]
scheme = "other"
from = ["rx_data"]
to = ["scan_lockup_in_*"]
modes = ["func", "bist"]
reason = "Each chain's input latch follows its receive bus pin while clk is high. Its output reaches only the scan data input of the chain's first flop, which scan_en deselects outside shift, so nothing takes it in operation, and the path is bounded by one functional period."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "The chip reset asserts asynchronously in the rx_clk and jtag_tck domains and at the second clk edge after its fall in the clk domain, and is released through two-stage synchronizers in all three."

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.rx_reset_q"]
modes = ["func", "bist"]
reason = "The receive reset bit asserts the receive domain reset asynchronously, and its release passes the receive domain reset synchronizer."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "In test mode the synchronizers are bypassed and rst_n is the reset of the clk and receive domains, timed against clk by the tester constraints. It reaches no jtag_tck flop, because jtag_trst_n alone resets the TAP in test mode."

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "The TAP reset is released with TMS high, so the TAP stays in Test-Logic-Reset whatever TCK edge the release meets, and BIST control and done stay cleared."

# scan
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "Scan flops, chain wiring and lockup latches are added after synthesis and are idle with scan_en low. The spare cell groups (spare_*) are added at placement for later metal-only changes: their inputs are tied, their outputs are open, and their flops sit on the chains behind a clock gate whose enable is tied low, so they take no clock with scan_en low."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches hold a chain's bit for half a cycle in shift. The latch at the head of every chain is open while its first flop's clock is high, so it passes the tester's bit only after the rising edge that the bit follows, and shift hold at the scan inputs needs no delay cells. The others stand where a chain passes from one clock tree to another."

# bench runs with checks bound to the memory macros and clock gates, and the power checks
[[extra_bench]]
top = "plb_tb"
files = ["tb/plb_spi_host.sv", "tb/plb_jtag_host.sv", "tb/plb_tb.sv", "tb/plb_macro_checks.sv",
         "tb/plb_power_checks.sv"]
plusargs = ["+test=bist", "+test=channels", "+test=workload"]

# channel increments written during a run under a nonzero loop correction, DAC_SCALE written during a run,
# memory codes read over two cycles, with checks bound to the code memories and the BIST collars, and the
# host settings of the 125 MHz grade
[[extra_bench]]
top = "plb_increment_tb"
files = ["tb/plb_spi_host.sv", "tb/plb_jtag_host.sv", "tb/plb_code_read_delay.sv", "tb/plb_collar_checks.sv",
         "tb/plb_increment_tb.sv", "tb/plb_dac_scale_test.sv", "tb/plb_delta_align_test.sv", "tb/plb_coef_write_test.sv",
         "tb/plb_pps_window_test.sv"]
plusargs = ["+test=increments", "+test=dac_scale", "+test=code_start", "+test=code_mem_sel",
            "+test=code_short_word", "+test=host_125", "+test=code_refetch", "+test=delta_align", "+test=coef_write",
            "+test=code_refetch_rates", "+test=code_refetch_rates2",
            "+test=pps_window", "+test=pps_window_wide", "+test=pps_window_change"]

# register landing edges, BIST_CTRL after rst_n, rst_n during the memory test and during memory
# accesses, with checks bound to the memory ports and the register groups' clock gates
[[extra_bench]]
top = "plb_timing_tb"
files = ["tb/plb_spi_host.sv", "tb/plb_jtag_host.sv", "tb/plb_reset_access.sv", "tb/plb_timing_tb.sv",
         "tb/plb_timing_checks.sv"]
plusargs = ["+test=register_landing", "+test=start_after_reset", "+test=bist_reset", "+test=reset_access"]

# the code fetch of release 1.6 with the code memory read over two cycles, which
# the second bench's code runs must fail (review row S2); the coverage check
# stops on a failing run instead of failing an item, so the runs are made by an
# own command
[[fault]]
patch = "tests/faults/fetch_one_cycle.patch"
command = "make code-runs"
says = "code-runs: FAIL"

# release 2.0's RTL for each fault mended in release 2.1, which the fault's own
# run must fail (review rows T1 to T4); the patches are made by git diff from
# the mend's commit to release 2.0's
[[fault]]
patch = "tests/faults/coef_write_any_edge.patch"
command = "make bench-runs BENCH_TOP=plb_increment_tb BENCH_RUNS=coef_write"
says = "bench-runs: FAIL"

[[fault]]
patch = "tests/faults/carrier_delta_early.patch"
command = "make bench-runs BENCH_TOP=plb_increment_tb BENCH_RUNS=delta_align"
says = "bench-runs: FAIL"

[[fault]]
patch = "tests/faults/refetch_late.patch"
command = "make bench-runs BENCH_TOP=plb_increment_tb BENCH_RUNS=code_refetch"
says = "bench-runs: FAIL"

[[fault]]
patch = "tests/faults/reset_in_cycle.patch"
command = "make bench-runs BENCH_TOP=plb_timing_tb BENCH_RUNS=reset_access"
says = "bench-runs: FAIL"

# release 2.2's RTL for each fault mended in release 2.3, which the fault's own
# run must fail (review row U1); the patch is made by git diff from the mend's
# commit to release 2.2's
[[fault]]
patch = "tests/faults/window_closed.patch"
command = "make bench-runs BENCH_TOP=plb_increment_tb BENCH_RUNS=pps_window"
says = "bench-runs: FAIL"

# release 2.3's RTL for the fault mended in release 2.4, which the fault's own
# run must fail (review row U3); the patch is made by git diff from the mend's
# commit to release 2.3's
[[fault]]
patch = "tests/faults/missing_at_point.patch"
command = "make bench-runs BENCH_TOP=plb_increment_tb BENCH_RUNS=pps_window_change"
says = "bench-runs: FAIL"
