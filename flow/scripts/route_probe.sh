#!/bin/bash
# Routability probe on a window: route_probe.sh DB "x0 y0 x1 y1" OUT_DIR [THREADS]
# (see flow/scripts/route_probe.tcl for the optional variables)
set -euo pipefail
if [ $# -lt 3 ]; then
  echo "usage: $0 DB 'x0 y0 x1 y1' OUT_DIR [THREADS]" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$3"
export FCA_PROBE_DB=$1 FCA_PROBE_WINDOW=$2 FCA_PROBE_DIR=$(cd "$3" && pwd)
export MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7
openroad=${OPENROAD_EXE:-/opt/orfs/tools/install/OpenROAD/bin/openroad}
status=0
"$openroad" -exit -no_init -no_splash -threads "${4:-4}" "$here/route_probe.tcl" > "$FCA_PROBE_DIR/probe.log" 2>&1 || status=$?
[ $status -eq 0 ] && grep -q "route_probe: detailed routing took" "$FCA_PROBE_DIR/probe.log" || {
  echo "route_probe: the probe did not finish, see $FCA_PROBE_DIR/probe.log" >&2
  exit 1
}
grep "route_probe:\|Number of violations" "$FCA_PROBE_DIR/probe.log"
