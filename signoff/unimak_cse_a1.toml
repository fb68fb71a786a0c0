include = "signoff/unimak_cse.limits.toml"
design = "build/a1/src/design.json"
patience = 4

[vars]
layout = "build/a1/flow"

# A1 is a function change, so equivalence and the gate-level runs take the A1 RTL synthesized on its own. The routed
# database and GDS are the metal-only ECO of the A0 final database.
[files]
synth = "$layout/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# FROZEN A0 LAYOUT
# Spares are rewired on the signal metals only, so every cell, the clock tree, the pins and the outline stay as A0's.
# The layers listed are held as A0's too: the supply grid's TopMetal1 and its vias, and TopMetal2, which is the chip's.
# Metal1 to Metal5 and their vias carry the change.
[frozen]
start = "build/flow/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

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

# A1 TARGETS
# No cell is added, removed, moved or resized, and the zeroing adds no pipeline stage
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "bench_max_latency_cycles"
max = 14

[[goal]]
figure = "nets_rerouted"
