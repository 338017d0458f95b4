#!/usr/bin/env bash
# ===========================================================================
# stages.sh
# Restarts the flow by the content of each stage's inputs
# ===========================================================================
#
#   flow/stages.sh sync     RESULTS         before the flow: keep what is current
#   flow/stages.sh stamp    RESULTS STAGE   after a stage has finished
#
# ORFS decides by file dates, and a new checkout dates every source anew,
# so it would start again from synthesis. Each finished stage leaves a
# stamp: a hash of its inputs' contents and of the stamp before it. sync
# compares the stamps in flow order, dates the results of each current
# stage after its inputs, and removes the first stale stage and all
# after it, so that make runs again from there.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
stages=(synth floorplan place cts grt route finish)

# results of each stage, as globs in RESULTS
declare -A results=(
  [synth]="1_* clock_period.txt mem.json"
  [floorplan]="2_*"
  [place]="3_*"
  [cts]="4_*"
  [grt]="5_1_* route.guide updated_clks.sdc"
  [route]="5_2_* 5_3_* 5_route.* maze.log"
  [finish]="6_*"
)

# input files of each stage, from the project's root
declare -A inputs=(
  [synth]="rtl/*.v flow/synth_keep_macros.tcl flow/free_scan_enable.tcl flow/crsic.sdc"
  [floorplan]="flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl"
  [place]="flow/scan_stitch.tcl flow/pins.tcl flow/place_repair.tcl"
  [cts]="flow/clock_tree.tcl flow/clock_gates.tcl flow/port_clock.tcl flow/clock_repair.tcl flow/sram_clock.tcl flow/hold_cells.tcl flow/cell_padding.tcl"
  [grt]="flow/global_route.tcl flow/global_route_post.tcl flow/port_clock.tcl flow/hold_cells.tcl flow/cell_padding.tcl"
  [route]="flow/route_setup.tcl flow/route_passes.tcl"
  [finish]="flow/final_report.tcl"
)

# sections of flow/config.mk that each stage reads
declare -A sections=(
  [synth]="head|Libraries and corners|Synthesis"
  [floorplan]="Floorplan"
  [place]="Placement"
  [cts]="Clock tree"
  [grt]="Routing and final report"
  [route]="Detailed routing"
  [finish]="Routing and final report"
)

# one section of config.mk: the lines under its ruled title, up to the next
config_section() {
  awk -v want="$1" '
    /^# -----/  { rule = !rule; next }
    rule        { sub(/^# /, ""); name = $0; next }
    { if ((name == "" && want == "head") || name == want) print }
  ' "$root/flow/config.mk"
}

stage_hash() {
  local stage=$1 previous=$2 section
  {
    echo "$previous"
    echo "DONT_USE_CELLS=${DONT_USE_CELLS:-}"
    IFS='|' read -ra parts <<<"${sections[$stage]}"
    for section in "${parts[@]}"; do
      echo "## $section"
      config_section "$section"
    done
    (cd "$root" && for file in ${inputs[$stage]}; do
      test -f "$file" || { echo "stages.sh: input $file of $stage is missing" >&2; exit 1; }
      echo "## $file"
      cat "$file"
    done)
  } | sha256sum | cut -d' ' -f1
}

stage_files() {
  local dir=$1 stage=$2 pattern
  for pattern in ${results[$stage]}; do
    compgen -G "$dir/$pattern" || true
  done
}

sync() {
  local dir=$1 previous="" stage hash stamp when
  mkdir -p "$dir"
  when=$(date +%s)
  for stage in "${stages[@]}"; do
    hash=$(stage_hash "$stage" "$previous")
    stamp="$dir/.stamp_$stage"
    if [[ -f $stamp && $(cat "$stamp") == "$hash" && -n $(stage_files "$dir" "$stage") ]]; then
      stage_files "$dir" "$stage" | xargs -r touch -h -d "@$when"
      echo "stages.sh: $stage is current"
      when=$((when + 1))
      previous=$hash
      continue
    fi
    echo "stages.sh: $stage and later stages run again"
    local later=0 other
    for other in "${stages[@]}"; do
      [[ $other == "$stage" ]] && later=1
      if ((later)); then
        stage_files "$dir" "$other" | xargs -r rm -rf
        rm -f "$dir/.stamp_$other"
      fi
    done
    return 0
  done
}

stamp() {
  local dir=$1 want=$2 previous="" stage hash
  for stage in "${stages[@]}"; do
    hash=$(stage_hash "$stage" "$previous")
    if [[ $stage == "$want" ]]; then
      if [[ -z $(stage_files "$dir" "$stage") ]]; then
        echo "stages.sh: $stage has no results in $dir" >&2
        exit 1
      fi
      echo "$hash" >"$dir/.stamp_$stage"
      return 0
    fi
    if [[ ! -f $dir/.stamp_$stage || $(cat "$dir/.stamp_$stage") != "$hash" ]]; then
      echo "stages.sh: $stage before $want is not current" >&2
      exit 1
    fi
    previous=$hash
  done
  echo "stages.sh: no stage $want" >&2
  exit 1
}

case ${1:-} in
  sync)     sync "$2" ;;
  stamp)    stamp "$2" "$3" ;;
  *)        echo "usage: $0 sync RESULTS | stamp RESULTS STAGE" >&2; exit 2 ;;
esac
