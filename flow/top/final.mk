# Settings of the final stage. Routing reads routing.mk alone, so an edit
# here reruns only the final stage.
include $(dir $(lastword $(MAKEFILE_LIST)))routing.mk

# the layer resistances of layer_rc.tcl, and the die's reserved corner kept
export PRE_FINAL_REPORT_TCL = flow/top/final_report.tcl

# The lanes' register-file macros have no layout of their own in the kit;
# the lane's GDS carries them as empty cells, and so does the top's merge.
export GDS_ALLOW_EMPTY = fake.*
