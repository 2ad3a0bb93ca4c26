# ------------------------------------------------------------------------------
# srp_1120.mk : synthesis settings of the 893 ps speed grade
# ------------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Release 2.0's RTL, the patched copy that make writes from rtl/ and the
# table-error patch
RELEASE_RTL_DIR                = $(PROJECT_DIR)/build/eco/table_error/rtl

export VERILOG_FILES           = $(RELEASE_RTL_DIR)/srp_pkg.sv \
                                 $(filter-out %/srp_pkg.sv,$(sort $(wildcard $(RELEASE_RTL_DIR)/*.sv)))
export SDC_FILE                = $(PROJECT_DIR)/constraints/srp_1120_func.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 893
