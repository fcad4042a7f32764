#!/bin/bash
# Gordes-ULC: DRC check of the ECO's saved database
#
# With held routing, checks route.odb and eco.odb over the ECO's rerouted box, each in an OpenROAD
# session of its own (flow/scripts/eco_check.tcl), and fails on any marker that route.odb does not have
# (flow/scripts/eco_compare.tcl). When the ECO kept the wiring unchanged, or the router routed every
# net and counted the whole die itself, it says so and checks nothing more. Fails on a missing box file.
set -euo pipefail
: "${FLOW_DIR:?}" "${NUM_CORES:?}"
openroad_run() { openroad -no_splash -exit -threads "$NUM_CORES" "$@"; }
reports=$FLOW_DIR/reports
box=$(cat "$reports/eco_check_box.txt")
case "$box" in
    unchanged)
        echo "ECO DRC check: the ECO kept the routed wiring unchanged"
        exit 0 ;;
    rerouted)
        echo "ECO DRC check: the router routed every net, and its own count over the die stands"
        exit 0 ;;
esac
ECO_CHECK_DB=route.odb ECO_CHECK_OUT=$reports/eco_check_route.rpt openroad_run flow/scripts/eco_check.tcl
ECO_CHECK_DB=eco.odb ECO_CHECK_OUT=$reports/eco_check_eco.rpt openroad_run flow/scripts/eco_check.tcl
ECO_CHECK_BASE=$reports/eco_check_route.rpt ECO_CHECK_OUT=$reports/eco_check_eco.rpt \
    openroad_run flow/scripts/eco_compare.tcl
