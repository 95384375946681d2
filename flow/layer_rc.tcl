# ============================================================================
# layer_rc.tcl : layer resistance and capacitance for the flow
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Supply mesh layers, from the kit's extraction rules. The platform leaves
# them at zero resistance, which stops the flow's drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
