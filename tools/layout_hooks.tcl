# ============================================================================
# layout_hooks.tcl
# Router's own settings, sourced by every layout stage
# ============================================================================

# Repairs rebuild logic from the port nets too, which left an input port on
# a gate without its buffer. Every port keeps a buffer of its own.
set_opt_config -keep_port_buffers 1

# Estimates are forecast from the extraction rules where a level's settings
# ask for it, in place of the platform's figures per length.
if {[info exists ::estimate_from_rules] && $::estimate_from_rules} {
    set_extraction_rules_file -flow $::rcx_rules
}
