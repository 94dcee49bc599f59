#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
build=${1:-/var/cache/frome_tic/build21}
scratch=${2:-/var/cache/frome_tic/h2}
export FLOW_DIR=$PWD/flow NUM_CORES=4 FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
script=$PWD/scripts/rc_fit/compare_slack.tcl

# MEASUREMENT
for level in ftic_phase frome_tic; do
  openroad -python -no_splash -exit scripts/rc_fit/measure_wires.py $level $build $scratch
done
python3 scripts/rc_fit/generate_layer_rc.py

# SLACK AT GLOBAL ROUTE AGAINST THE FIRST EXTRACTION
# The endpoints come from the global route on the platform's values, and the
# other two sessions time the same ones, side by side.
for level in ftic_phase frome_tic; do
  export LEVEL_DIR=$build/$level
  if [ $level = frome_tic ]; then
    export PHASE_DIR=$build/ftic_phase
  fi
  out=$scratch/$level
  mkdir -p $out
  RC_STAGE=grt RC_VALUES=platform RC_OUT=$out/grt_platform \
    openroad -no_init -exit $script > $out/grt_platform.log 2>&1
  RC_STAGE=route RC_VALUES=platform RC_ENDPOINTS=$out/grt_platform.endpoints.csv RC_OUT=$out/route_platform \
    openroad -no_init -exit $script > $out/route_platform.log 2>&1 &
  RC_STAGE=grt RC_VALUES=$FLOW_DIR/layer_rc.tcl RC_ENDPOINTS=$out/grt_platform.endpoints.csv RC_OUT=$out/grt_fitted \
    openroad -no_init -exit $script > $out/grt_fitted.log 2>&1
  wait
  python3 scripts/rc_fit/summarise_slack.py $level --scratch $scratch
done
