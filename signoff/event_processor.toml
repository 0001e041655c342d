# Event processor sign-off configuration, 114 MHz grade

include = ["signoff/event_processor.limits.toml", "signoff/event_processor_common.toml"]
design = "design.json"

# Modes: one constraints file each, serving both grades. The functional
# constraints take the core period from CORE_PERIOD_NS, and the flow builds
# the layout to the period of the configuration that FLOW_CONFIG names.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.771" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
