# Event processor sign-off configuration

include = "signoff/event_processor.limits.toml"
design = "design.json"

# Time-outs of a whole run at 114,000 cells
patience = 3

# The layout's build folder, for a partial run on another copy (-D build=...)
[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# The extra rules run on one core and take over an hour on this die
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_core_in*", "scan_core_out*", "scan_link_in*", "scan_link_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# Resets: each pin is released through its own reset synchroniser, and each
# domain's released reset reaches the other domain through another one
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
reason = "asynchronous reset pins, released through u_core_reset and u_link_reset"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.held", "u_link_reset.held"]
reason = "both halves of every crossing are reset by either domain, through u_core_link_reset, u_core_crossing_reset and u_link_crossing_reset"

# Pointers and toggles through two-flop synchronisers
[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.read_gray", "u_output_fifo.write_gray", "u_request_crossing.request_toggle", "u_request_crossing.answer_toggle"]
reason = "Gray pointers of the output FIFO and the toggles of a register request and its answer"

# Data held while its pointer or toggle crosses
[[crossing]]
scheme = "qualified"
from = ["u_output_fifo.g_entry[*].value"]
reason = "output FIFO words, read only once the synchronised write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_request_crossing.request_address", "u_request_crossing.request_data", "u_request_crossing.request_write"]
reason = "register request, held until the core side has seen the request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_request_crossing.done_data", "u_request_crossing.done_status"]
reason = "register answer, held until the link side has seen the answer toggle"
