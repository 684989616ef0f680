#!/bin/bash
# Runs the chip bench's tests of the repair (spi_reset_frame, stop_restart, warm_after_idle) with a level's copy of
# the bench, on its RTL and, with -n, on its routed netlist as well: repair_tests.sh [-n] tpsmon|tpsmon_eco1.
# stop_restart reads the rotator's flip-flops, which only this script's bench build names, so sign-off's bench
# leaves it out. Exits 1 when any run fails.
cd "$(dirname "$0")/.."
netlist=0
if [ "${1:-}" = -n ]; then
    netlist=1
    shift
fi
level=${1:?usage: tests/repair_tests.sh [-n] tpsmon|tpsmon_eco1}
case $level in
    tpsmon) copy=build/tpsmon/src; build=build/tpsmon ;;
    tpsmon_eco1) copy=build/tpsmon_eco1/src; build=build/tpsmon_eco1 ;;
    *) echo "unknown level $level"; exit 1 ;;
esac
[ -f "$copy/tb/run_test.sh" ] || { echo "no $copy/tb/run_test.sh: run make tpsmon_src or eco1_src first"; exit 1; }

status=0
for test in spi_reset_frame stop_restart warm_after_idle; do
    bash "$copy/tb/run_test.sh" "$test" || status=1
    if [ $netlist -eq 1 ]; then
        [ -s "$build/final.v" ] || { echo "no $build/final.v"; exit 1; }
        bash "$copy/tb/run_test.sh" -n "$build/final.v" "$test" || status=1
    fi
done
exit $status
