# The router's own settings for the top level's stages, sourced by each of them once the design and its
# libraries are read (ROUTER_SETTINGS). They use commands of laypnr's that OpenROAD lacks.

# Estimates foretell extraction from the platform's rules. With set_wire_rc and set_layer_rc alone, the
# clock tree stage priced the H-tree's bars on M6 at 34 ps where the routed and extracted top (route 6)
# gave 13 ps, so that the lanes' taps were estimated 26 ps late at SS and the top's own registers,
# balanced to them, ended up behind the lanes'. With the rules the same database read the taps at
# 130.7 ps against 129.5 ps extracted.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# No buffering against crosstalk: no limit of the specification asks for it, and the sign-off times
# without it. At the top's global route (route 5) it buffered 5,553 nets over the lanes and the register
# files, 5,133 buffers in all, which raised the cell count and crowded the spine's M6.
set_signoff_parts -noise_cures 0
