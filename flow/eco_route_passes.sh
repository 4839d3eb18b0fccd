#!/usr/bin/env bash
# ECO route, part 2: run the routing session of flow/eco_route_nets.tcl until
# one finds no held shape facing a new wire too closely. Each session that
# finds some lists their nets, to be routed again in the next, and writes no
# database; the stage fails after four sessions without one.
set -euo pipefail

build=${BUILD_DIR:-build/pupil_tracker}
openroad=${OPENROAD:-openroad -no_init -exit}
rm -f "$build/7_eco_route_extra.txt" "$build/7_eco_route_nets.odb"
for session in 1 2 3 4; do
    echo "ECO route: routing session $session"
    $openroad flow/eco_route_nets.tcl
    if [ -f "$build/7_eco_route_nets.odb" ]; then
        echo "ECO route: routing session $session wrote $build/7_eco_route_nets.odb"
        exit 0
    fi
done
echo "ECO route: ERROR held shapes still face new wires too closely after $session routing sessions"
exit 1
