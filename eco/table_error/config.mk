# ------------------------------------------------------------------------------
# config.mk : synthesis settings of the patched RTL
# ------------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

# The patched copy that make writes from rtl/ and rtl.patch
ECO_RTL_DIR                    = $(PROJECT_DIR)/build/eco/table_error/rtl

export VERILOG_FILES           = $(ECO_RTL_DIR)/srp_pkg.sv \
                                 $(filter-out %/srp_pkg.sv,$(sort $(wildcard $(ECO_RTL_DIR)/*.sv)))
