include = "signoff/unimak_cse.limits.toml"
design = "design.json"
patience = 4

[vars]
layout = "build/flow"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/unimak_cse.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/unimak_cse_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching are done on the placed database"

# KEPT AND UNUSED LOGIC
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite SEQ and NONSEQ transfers are served alike, so only htrans[1] is decoded"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["bridge/req_level"]
reason = "request level of the configuration handshake, from hclk into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["bridge/ack_level"]
reason = "acknowledge level of the configuration handshake, from pclk into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["output_stage/pipe_idle", "limiter/limited"]
reason = "STATUS.IDLE and STATUS.LIMITED levels read in hclk"

[[crossing]]
scheme = "qualified"
from = ["bridge.cfg_addr", "bridge.cfg_write", "bridge.cfg_wdata"]
gated_by = ["bridge.req_synchronizer.q"]
reason = "request payload, loaded at the launch edge and taken in pclk only once the request level is synchronized"

[[crossing]]
scheme = "qualified"
from = ["bridge.bus_rdata", "bridge.bus_error"]
gated_by = ["bridge.ack_synchronizer.q"]
reason = "response payload, loaded with the acknowledge and taken in hclk only once the acknowledge is synchronized"

[[crossing]]
scheme = "reset"
from = ["presetn", "hresetn"]
modes = ["func"]
reason = "resets asserted asynchronously and released through synchronizers in their own domains"

# DECKS
# The design has over 10,000 cells, so the kit's extra rules are left out as at a release. In the first whole run they
# had not finished one of their six decks after 80 minutes, and the five that finished found no marker.
[decks]
extra_rules = false

# BOUND CHECKS
# The read skip shows only at the SRAM pins, and the design's own bench may not hold a bind. The checkers bound to
# node_banks and in_curve therefore run in a second bench with the same runs and two more seeds of the reset run, which
# coverage runs on the RTL and fails on an assertion. The two seeds reach a first pixel after ENABLE 0 whose bank word
# equals the last one, which the eleven runs reach only at random. Mutants simulate a flattened copy of the design with neither instance, so the checkers are absent
# there and those runs only repeat the design's bench.
[[extra_bench]]
top = "unimak_cse_tb"
files = ["tb/ahb_master.sv", "tb/stream_checker.sv", "tb/ahb_checker.sv", "tb/unimak_cse_tb.sv", "tb/bank_skip_checks.sv",
         "tb/curve_skip_checks.sv"]
plusargs = [
  "+test=workload",
  "+test=backpressure +seed=1",
  "+test=backpressure +seed=2",
  "+test=tables",
  "+test=edges",
  "+test=nodes",
  "+test=preset",
  "+test=hreset",
  "+test=resets +seed=3",
  "+test=status",
  "+test=testmode",
  "+test=resets +seed=4",
  "+test=resets +seed=6",
]
