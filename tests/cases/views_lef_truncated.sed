# ============================================================================
# views_lef_truncated.sed  Lane abstract cut off inside its pin list
# ============================================================================

# Applied to the lane's LEF view: everything from pin sr_rsp_data[100] on is
# dropped, so the macro and the library are never closed
/^  PIN sr_rsp_data\[100\]$/,$d
