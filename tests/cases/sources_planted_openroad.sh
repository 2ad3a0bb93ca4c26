#!/bin/sh
# ------------------------------------------------------------------------------
# sources_planted_openroad.sh : OpenROAD in which the bump-source step of srp fails
# ------------------------------------------------------------------------------
# Given to make signoff in place of OpenROAD, to see that a failing bump-source
# step fails the target while every other step runs as usual:
#
#   make signoff -o layouts RECORD=1 THREADS=8 \
#       OPENROAD="$PWD/tests/cases/sources_planted_openroad.sh -no_init -no_splash -exit -threads 8"
#
# The call that runs flow/scripts/bump_sources.tcl for srp (no FLOW_DESIGN, or
# FLOW_DESIGN=srp) exits 1; every other call runs openroad with its arguments.
# It needs a build folder whose layouts are complete, and runs the whole
# sign-off (about 40 minutes on both designs), so CI does not run it.
case "$*" in
    *bump_sources.tcl*)
        if [ "${FLOW_DESIGN:-srp}" = srp ]; then
            echo "planted: bump_sources.tcl of srp fails"
            exit 1
        fi
        ;;
esac
exec openroad "$@"
