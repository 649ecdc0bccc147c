# Layout tool settings, sourced by flow/open.tcl in every stage

# The router's own cures against coupling buffer every net into or over a hardened
# partition (RSZ-9972). No limit of the specification asks for them, and at the top
# they took 44,522 buffers and 250 ps of setup at global route.
set_signoff_parts -noise_cures 0
