#!/usr/bin/env bash
# The project's own checks of the routed block, run by make signoff after the
# sign-off runs. Each logs to build/own/NAME.log; the script fails if any
# check fails or cannot run.
set -u
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
logs=build/own
rm -rf "$logs"
mkdir -p "$logs"

chan=build/bod_chan/results/asap7/bod_chan/base
top=build/bod_top/results/asap7/bod_top/base

check() {
    local name=$1
    shift
    echo "start $name: $*"
    "$@" > "$logs/$name.log" 2>&1
    local status=$?
    echo "$status" > "$logs/$name.status"
    if [ "$status" -eq 0 ]; then
        echo "PASS  $name"
    else
        echo "FAIL  $name (exit $status), see $logs/$name.log"
    fi
}

# Three lanes side by side: the flat sessions, which take longest, the
# clock trees and the port check, and the layout check and the
# simulations. The proof follows alone.
flat_lane() {
    # Timing across the hierarchy
    check flat_timing scripts/flat_timing.sh
}
clock_lane() {
    # The ports against fixed insertion
    check clock_port_check scripts/clock_port_check.sh
    # Clock trees, each level at each corner and mode
    for mode in func_f func_s shift; do
        check clock_tree_chan_$mode env CLOCK_CHECK_SPEF=$chan/6_final.spef \
            scripts/clock_tree_check.sh bod_chan $chan/6_final.odb constraints/bod_chan_$mode.sdc
        check clock_tree_top_$mode env CLOCK_CHECK_SPEF=$top/6_final.spef \
            scripts/clock_tree_check.sh --top bod_top $top/6_final.odb constraints/bod_top_$mode.sdc
    done
}
layout_lane() {
    # Ports and partition pins driven from their own unit
    check port_owner_chan scripts/port_owner_check.py --results $chan --design bod_chan \
        --report "$logs/port_owner_chan.tsv"
    check port_owner_top scripts/port_owner_check.py --results $top --design bod_top --partition bod_chan \
        --report "$logs/port_owner_top.tsv"
    # Simulations of the sources
    check xcheck scripts/xcheck_sim.sh
    check switch scripts/switch_sim.sh
    # Layout targets
    check final_layout openroad -python -exit scripts/check_floorplan.py --final
    # Scan chains of the routed netlists
    check scan_shift_chan scripts/scan_shift_sim.sh $chan/6_final.odb
    check scan_shift_top scripts/scan_shift_top.sh $top/6_final.odb $chan/6_final.odb
    # Clock muxes of the routed netlists with SDF delays
    check switch_gate scripts/switch_gate_sim.sh
}
flat_lane &
clock_lane &
layout_lane &
wait

# The proof of the sources runs alone: beside the lanes, one of its tasks
# ran out of its 30 minutes.
check mux_select_proof scripts/mux_select_proof.sh

expected="flat_timing clock_port_check mux_select_proof xcheck switch final_layout scan_shift_chan scan_shift_top switch_gate"
for mode in func_f func_s shift; do
    expected="$expected clock_tree_chan_$mode clock_tree_top_$mode"
done
for name in $expected; do
    if [ ! -f "$logs/$name.status" ]; then
        echo "FAIL  $name did not report"
        echo 1 > "$logs/$name.status"
    fi
done

passed=$(grep -lx 0 "$logs"/*.status | wc -l)
failed=$(grep -Lx 0 "$logs"/*.status | wc -l)
echo "own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
