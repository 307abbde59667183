include = ["signoff/ellsworth_cfa.limits.toml", "signoff/ellsworth_cfa.sources.toml"]
design = "design.json"
patience = 3

# release 2.0: at most 85% of release 1.2's 129.9 mW on the testbench's workload (run 027)
[[goal]]
figure = "power_mw"
max = 110.4

[files]
synth = "build/ellsworth_cfa/synth/ellsworth_cfa.v"
def = "build/ellsworth_cfa/final/ellsworth_cfa.def"
gds = "build/ellsworth_cfa/final/ellsworth_cfa.gds"

[[mode]]
name = "func"
sdc = ["constraints/ellsworth_cfa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ellsworth_cfa.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# both error counts driven to 0xFFFF by traffic: about 137,000 cycles, so it stays out of the bench's twelve runs,
# which the netlists and mutants repeat many times. Its bench and model are patched copies (make saturation-sources).
[[extra_bench]]
top = "ellsworth_cfa_tb"
files = ["build/ellsworth_cfa/saturation/model/cfa_model_pkg.sv", "build/ellsworth_cfa/saturation/tb/ellsworth_cfa_tb.sv"]
plusargs = ["+test=count_saturation"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan enable tree are added in the layout after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from core_clk to pclk"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]",
  "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]",
  "pwdata[30]", "pwdata[31]"]
reason = "APB byte address bits 1:0 are ignored (word access) and every register is 16 bits or narrower, so write data bits 31:16 are ignored, as the interface specification states"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request_q", "u_config_sync.taken_q", "u_config_sync.withdrawn_q", "u_config_sync.status_request_q", "u_config_sync.status_acknowledge_q"]
reason = "four-phase handshakes of the configuration commit (pclk to core_clk) and the status snapshot (core_clk to pclk): each request and acknowledge crosses through a two-flop synchronizer, and the core answers a commit with two bits (taken, withdrawn). They change one at a time, except that a core reset after a completed transfer clears both at once. The pclk side takes the acknowledge only while its request is up, and pending is the request or the return phase, so a sample of that reset with either bit alone cannot raise pending, and a false acknowledge while the request is up drops it for one pclk cycle, after which the core reset seen next raises it again before the core leaves reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
modes = ["func"]
reason = "core reset: asserted at any time, released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1_q", "u_apb_reset_sync.stage2_q"]
modes = ["func"]
reason = "APB reset: asserted at any time, released through its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.commit_set_q"]
reason = "committed configuration: the pclk side holds it still from request to acknowledge, and the core side loads it only through clock gates enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.hold_q"]
reason = "status snapshot: the core side holds it still from request to acknowledge, and the pclk side loads it only through a clock gate enabled by the synchronized request"

# own checks, each shown failing on a planted fault
[[fault]]
name = "feed_point_off_crossing"
patch = "tests/cases/feed_point_off_crossing.patch"
command = "make --no-print-directory power-sources CHECK_ONLY=1"
says = "FAIL power sources"
needs = ["build/ellsworth_cfa/final/ellsworth_cfa.def"]

[[fault]]
name = "lane_register_out_of_slice"
build = "python3 tests/cases/plant.py move build/ellsworth_cfa/6_final.def \"gen_lane[1].u_lane.s05_m_secondary[10]\" 139.77"
command = "make --no-print-directory slice-check CHECK_ONLY=1"
says = "FAIL slice check: 1 of"
needs = ["build/ellsworth_cfa/6_final.def"]

[[fault]]
name = "memory_clock_delayed"
build = "make --no-print-directory fault-memory-clock"
command = "make --no-print-directory clock-report CHECK_ONLY=1"
says = "FAIL lead u_stats.gen_field[0].u_ram.u_macro"
needs = ["build/ellsworth_cfa/orfs/results/ihp-sg13g2/ellsworth_cfa/base/6_final.odb"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/cases/plant.py tie build/scan_shift/ellsworth_cfa.v 1000"
command = "make --no-print-directory scan-shift CHECK_ONLY=1"
says = "never delivered the marker"
needs = ["build/scan_shift/ellsworth_cfa.v"]

[[fault]]
name = "table_valid_without_reset"
patch = "tests/cases/table_valid_without_reset.patch"
command = "make --no-print-directory xcheck"
says = "XCHECK FAIL"
