#!/bin/bash
set -eu

# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the resolved folder with the inputs one folder below.
work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=${3:+$(realpath "$3")}
file_list=$(realpath "$4")
scan=${5:-}
platform=$FLOW_HOME/platforms/asap7
project=$(cd "$(dirname "$0")/.." && pwd)

rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

libs=()
for vt in LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libs+=($(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*))
  done
done
for macro in fakeram7_128x64 fakeram_256x64 fakeram7_64x256; do
  libs+=($platform/lib/NLDM/$macro.lib)
done

sources=()
while read -r line; do
  case "$line" in ''|'#'*) continue ;; /*) sources+=("$line") ;; *) sources+=("$project/$line") ;; esac
done < "$file_list"

# RTL that differs from what was synthesized stops the run: a reference and a
# netlist of different builds never match, and the search then only runs out
# of time.
if [ -n "$stages" ]; then
  record=$(dirname "$stages")/sources.sha256
  if [ ! -f "$record" ]; then
    echo "eqcheck.sh: $record is missing, so the synthesized RTL is unknown" >&2
    exit 4
  fi
  if ! (cd "$project" && sha256sum --quiet -c "$record" >&2); then
    echo "eqcheck.sh: the RTL differs from the one synthesized in $(dirname "$stages")" >&2
    exit 4
  fi
fi
sha256sum "${sources[@]}" > sources.sha256

# With scan stitched, the scan outputs are left out of both designs.
ref_args=()
if [ "$scan" = scan ]; then
  ref_args+=(--remove-port scan_out)
fi
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top md_lane "${lib_args[@]}" "${ref_args[@]}" -o in/ref.v --findings in/findings.txt "${sources[@]}" > ref.log 2>&1 \
  || { tail -5 ref.log; exit 4; }

cp "$netlist" in/md_lane.v
if [ -n "$stages" ]; then
  cp -r "$stages" in/stages
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/md_lane.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'md_lane'"
  echo "verilog_design2_top: 'md_lane'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  # An x, an undriven net or a full or parallel case in the RTL lets either value pass there.
  if grep -qE '^(x|undriven|full_case|parallel_case) ' in/findings.txt; then
    echo "golden_x: dont_care"
  else
    echo "golden_x: free"
  fi
  echo "reset: {rst_n: 0, hresetn: 0}"
  echo "reset_cycles: 4"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'hclk']"
  echo "control_rule: off"
  if [ "$scan" = scan ]; then
    echo "constants: {scan_en: 0}"
  fi
  if [ -n "$stages" ]; then
    echo "hints: ['in/stages']"
  fi
  echo "budget_wall_s: ${EQCHECK_WALL_S:-1800}"
  echo "threads: ${NUM_CORES:-4}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
echo "eqcheck exit $status"
exit $status
