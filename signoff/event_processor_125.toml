# Event processor sign-off configuration, 125 MHz grade

include = ["signoff/event_processor_125.limits.toml", "signoff/event_processor_common.toml"]
design = "design_125.json"

# Modes: one constraints file each, serving both grades. The functional
# constraints take the core period from CORE_PERIOD_NS, and the flow builds
# the layout to the period of the configuration that FLOW_CONFIG names.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
