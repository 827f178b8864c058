# ============================================================================
# layout_hooks.tcl
# Router's own settings, sourced by every layout stage
# ============================================================================

# Repairs rebuild logic from the port nets too, which left an input port on
# a gate without its buffer. Every port keeps a buffer of its own.
set_opt_config -keep_port_buffers 1
