# ============================================================================
# views_sdc_missing_port.sed  Hand-off lane SDC naming a missing port
# ============================================================================

# Applied to the lane's func-mode SDC view: the stall's budget names a port
# that the lane does not have, so both of its output delays match nothing
s/\[get_ports wd_stall\]/[get_ports wd_stalled]/
