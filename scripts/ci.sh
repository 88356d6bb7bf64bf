#!/usr/bin/env bash
# continuous integration: every step runs, each result is counted, and the
# closing line gives the totals; the exit status is non-zero on any failure

set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
step_logs=build/ci
mkdir -p "$step_logs"
source scripts/lib/steps.sh

signoff_function() {
    local level=$1
    signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_${level}_function -j "$threads"
}

signoff_early() {
    local level=$1
    local database=$2
    signoff run signoff/$level.toml --early "$database" --out build/signoff/ci_${level}_early -j "$threads"
}

signoff_layout() {
    local level=$1
    signoff run signoff/$level.toml --only sdc,constrained,exceptions,placement,macros,grid,routing,slack \
        --out build/signoff/ci_${level}_layout -j "$threads"
}

# the bench, its line and branch coverage, its mutants and the sources' description
step function-partition signoff_function shg_partition
step function-top signoff_function shg_top

# synthesis of both levels and its proof against the RTL
step synthesis make THREADS="$threads" synth-partition synth-top eq-partition eq-top

# the sky130 reference by level and flat, and one RTL tree for both kits
step rtl-trees make THREADS="$threads" synth-sky130 synth-sky130-levels check-rtl-trees check-rtl-trees-selftest

# the layout flow at full size, as far as each level goes
step flow-partition make THREADS="$threads" partition-final partition-views
step flow-top make THREADS="$threads" top-final top-views

# constraints and placement before routing, and the floorplan and scan targets
step early-partition signoff_early shg_partition build/shg_partition/place/place.def
step early-top signoff_early shg_top build/shg_top/place/shg_top.def
step floorplan make check-floorplan check-floorplan-selftest

# scan shift through every chain, and no unknown control output after reset
step scan-shift make THREADS="$threads" check-scan-shift check-scan-shift-selftest
step four-state make THREADS="$threads" check-xprop check-xprop-selftest
step latency make THREADS="$threads" check-latency check-latency-selftest check-credit check-credit-selftest

# the routed layout: unconstrained ends, stray constraints, macros, supplies,
# unrouted nets, router rules and slack, against signoff/pending
step layout-partition signoff_layout shg_partition
step layout-top signoff_layout shg_top

# timing of both levels linked flat, the clock trees' transitions by level and flat,
# the data transitions, the TopMetal2 spacing rule on both GDS files, and the
# antenna ratios of the merged top across the partitions' edges
step flat-timing make THREADS="$threads" FLAT_PARTITION_SIGNOFF=build/signoff/ci_shg_partition_layout \
    FLAT_TOP_SIGNOFF=build/signoff/ci_shg_top_layout check-flat-timing check-flat-timing-selftest
step clock-slew make FLAT_PARTITION_SIGNOFF=build/signoff/ci_shg_partition_layout \
    FLAT_TOP_SIGNOFF=build/signoff/ci_shg_top_layout check-clock-slew check-clock-slew-selftest
step slew-report make slew-report slew-report-selftest
step topmetal2 make check-tm2 check-tm2-selftest
step antenna make THREADS="$threads" check-antenna check-antenna-selftest


# the last netlist of the flow against the RTL
step equivalence make THREADS="$threads" eq-final

close_steps
