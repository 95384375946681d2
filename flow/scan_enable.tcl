# ============================================================================
# scan_enable.tcl : scan_en free for port buffering and repair
# ============================================================================

# The SDC holds scan_en at 0 in func mode, and the flow neither buffers a
# port under case analysis nor repairs a constant net. Free it here, so that
# its net to every SE pin gets a buffer tree. Timing reports read the SDC
# again and see func mode.
unset_case_analysis [get_ports scan_en]
