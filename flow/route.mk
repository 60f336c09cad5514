# ==============================================================
# route.mk  Routing and finishing settings
# ==============================================================

# The platform gives M8 and M9 no resistance, which stops the final
# report's drop analysis.
export PRE_FINAL_REPORT_TCL   = $(PRACH_FLOW)/final_rc.tcl

# Margins and held tree sinks for the repair after global routing
export PRE_GLOBAL_ROUTE_TCL   = $(PRACH_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(PRACH_FLOW)/grt_post.tcl
