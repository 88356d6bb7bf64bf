#!/usr/bin/env bash
# every level rebuilt from the sources, the sign-off command at each level, the
# partition first because the top's levels check reads its verdict, then the
# project's own checks; one line a level and check closes the run

set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
step_logs=build/signoff_run
mkdir -p "$step_logs"
source scripts/lib/steps.sh

# sources to GDS, ECO stages included, and the hand-off views
step synthesis make THREADS="$threads" synth
step layout-partition make THREADS="$threads" partition-final partition-views
step layout-top make THREADS="$threads" top-final top-views
step views make THREADS="$threads" views

# the sign-off command, a whole run at each level
step shg_partition signoff run signoff/shg_partition.toml -j "$threads"
step shg_top signoff run signoff/shg_top.toml -j "$threads"

# what the sign-off command does not measure
step floorplan make check-floorplan
step scan-shift make THREADS="$threads" check-scan-shift
step four-state make THREADS="$threads" check-xprop
step latency make THREADS="$threads" check-latency
step credit make THREADS="$threads" check-credit
step flat-timing make THREADS="$threads" check-flat-timing
step clock-slew make check-clock-slew
step slew-report make slew-report
step topmetal2 make check-tm2
step antenna make THREADS="$threads" check-antenna
step ir-sum make check-ir-sum
step power make power-breakdown
step equivalence make THREADS="$threads" eq-final
step rtl-trees make check-rtl-trees
step sky130-netlist make THREADS="$threads" sim-sky130-netlist
step hand-off make THREADS="$threads" check-views

close_steps
