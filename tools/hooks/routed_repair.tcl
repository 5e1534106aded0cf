# Routed repair hook of the detailed-routing stage: the layout tool's repair on extracted wires, which repairs
# limits, setup and hold, routes and extracts again, and undoes rounds that make things worse.
# Sourced by flow/route_detail.tcl through ROUTED_REPAIR (tools.mk), with the stage's settings in global variables.
repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::routed_hold_margin \
    -design_args "-cap_margin $::cap_margin -slew_margin $::slew_margin" \
    -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
