#!/bin/bash
# Activity of the routed netlist over the workload's idle window, in poppy
# NETLIST names another netlist, IDLE_BUILD another build folder, and IDLE_FROM_NS and
# IDLE_TO_NS another window.
here=$(cd "$(dirname "$0")" && pwd)
WINDOW=idle ACTIVITY_BUILD=${IDLE_BUILD:-$here/../build/docs/idle} ACTIVITY_FROM_NS=${IDLE_FROM_NS:-} \
  ACTIVITY_TO_NS=${IDLE_TO_NS:-} exec "$here/workload_activity.sh"
