# ------------------------------------------------------------------------------
# srp_1120.mk : synthesis settings of the 893 ps speed grade
# ------------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE                = $(PROJECT_DIR)/constraints/srp_1120_func.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 893
