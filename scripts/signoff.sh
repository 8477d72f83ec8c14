#!/usr/bin/env bash
# Full build and sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

label=signoff
source scripts/steps.sh
jobs=${SIGNOFF_JOBS:-8}

# Run the sign-off command on one level and keep its verdict
verdict() {
    local config=$1
    shift
    local log=build/release/$(basename "$config" .toml).log
    signoff run "$config" "$@" -j "$jobs" > "$log" 2>&1
    local status=$?
    tail -n 60 "$log"
    [ $status -eq 0 ] && grep -q "^SIGNOFF PASS" "$log"
}

# The sky130 reference is synthesized only, so its layout checks stay on
# the pending list and its run can at best be open
reference() {
    local config=$1
    local log=build/release/$(basename "$config" .toml).log
    signoff run "$config" -j "$jobs" > "$log" 2>&1
    local status=$?
    tail -n 60 "$log"
    [ $status -eq 0 ] && grep -q "^SIGNOFF \(PASS\|OPEN\)" "$log"
}

mkdir -p build/release

# Build every level to GDS, the lane first, since the top reads its views
step "lane: RTL to GDS and views" make --no-print-directory views LEVEL=scp_lane
step "top: RTL to GDS and the hand-off views" make --no-print-directory views LEVEL=scp_top
step "lane: sky130 reference netlist" make --no-print-directory sky130 LEVEL=scp_lane
step "top: sky130 reference netlist" make --no-print-directory sky130 LEVEL=scp_top

# Run the sign-off command on every level, the lane before the top
step "lane: sign-off" verdict signoff/scp_lane.toml --record
step "top: sign-off" verdict signoff/scp_top.toml --record
step "sky130 lane: sign-off of the reference netlist" reference signoff/scp_lane_sky130.toml
step "sky130 top: sign-off of the reference netlist" reference signoff/scp_top_sky130.toml

# Run the project's own checks
step "lane: floorplan targets" make --no-print-directory check-routed LEVEL=scp_lane
step "top: floorplan targets" make --no-print-directory check-routed LEVEL=scp_top
step "both levels: four-state reset check" make --no-print-directory xcheck
step "lane: scan shift on broken chains" make --no-print-directory scan-shift-bad LEVEL=scp_lane
step "lane: scan shift" make --no-print-directory scan-shift LEVEL=scp_lane
step "top: scan shift" make --no-print-directory scan-shift LEVEL=scp_top
step "both levels: flat timing on its bad cases" make --no-print-directory flat-timing-bad
step "both levels: flat timing" make --no-print-directory flat-timing
step "top: TopMetal2 spacing" make --no-print-directory check-tm2

finish
