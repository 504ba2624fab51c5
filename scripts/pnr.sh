#!/usr/bin/env bash
# Pack or place and route the whole design
#
# usage: scripts/pnr.sh pack OUT
#        scripts/pnr.sh route OUT SEED

set -euo pipefail
mode=$1; out=$2; seed=${3:-1}
json=${SYNTH_JSON:-build/synth/pocono_top.json}
mkdir -p "$out"
[ -f "$json" ] || { echo "pnr: $json missing, run make synth" >&2; exit 1; }

common=(--85k --package CABGA756 --speed 8 --json "$json"
        --lpf constraints/pins.lpf --lpf constraints/clocks.lpf
        --report "$out/report.json" -l "$out/nextpnr.log")

if [ "$mode" = pack ]; then
    echo "pnr: packing for LFE5U-85F-8BG756"
    nextpnr-ecp5 "${common[@]}" --pack-only -q
    python3 scripts/check_util.py nextpnr "$out/report.json"
    exit 0
fi

# clear the last result, then record the inputs that the bitstream and crossing check match against
rm -f "$out"/{pocono_top.config,report.json,routed.json,routed.sdf,inputs.sha256} "$out"/heat_congestion_by_*.csv
sha256sum "$json" constraints/pins.lpf constraints/clocks.lpf constraints/floorplan.py > "$out/inputs.sha256"

# place with the static placer, route (with timing-driven rip-up unless TMG_RIPUP=0), write the configuration
echo "pnr: seed $seed, log in $out/nextpnr.log"
start=$(date +%s)
status=0
# Router2 with rip-up can go on ripping up for one failing arc, so a run is
# stopped after PNR_TIMEOUT seconds and counts as failed. TMG_RIPUP=0 routes
# for wires alone and leaves the timing to the report.
ripup=(--tmg-ripup)
[ "${TMG_RIPUP:-1}" = 1 ] || ripup=()
PLACEMENT_CSV=$out/placement.csv timeout "${PNR_TIMEOUT:-7200}" nextpnr-ecp5 "${common[@]}" --seed "$seed" --placer static \
    --router "${ROUTER:-router2}" "${ripup[@]}" --detailed-timing-report --pre-place constraints/floorplan.py \
    --pre-route scripts/placement_dump.py --router2-heatmap "$out/heat" \
    --placed-svg "$out/placed.svg" --textcfg "$out/pocono_top.config" \
    --sdf "$out/routed.sdf" --write "$out/routed.json" ${PNR_OPTS:-} -q || status=$?
echo "pnr: nextpnr exited $status after $(( $(date +%s) - start )) s"
[ "$status" -ne 124 ] || echo "pnr: nextpnr stopped at its time limit of ${PNR_TIMEOUT:-7200} s" >&2
python3 scripts/timing_report.py "$out" || status=1
python3 scripts/floorplan_report.py "$out" | tee "$out/floorplan.txt" || status=1

# where the router found too few wires, from its heat maps
python3 scripts/congestion_report.py "$out" > "$out/congestion.txt" || status=1

# every failing endpoint, as nextpnr names only the worst path of each clock
slack=0
python3 scripts/slack_report.py "$out" > "$out/slack.txt" || slack=$?
[ "$slack" -le 1 ] || { echo "pnr: slack report failed" >&2; status=1; }
grep -E "^clock|failing endpoints" "$out/slack.txt" || status=1
exit $status
