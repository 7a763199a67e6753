#!/bin/bash
set -euo pipefail
stepping=$1
out=$2
pipe=$HANDOFF_PIPE
top=$HANDOFF_TOP
python=${LAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
openroad="openroad -no_init -no_splash -threads 2 -exit"
start=$SECONDS

fail() {
  echo "handoff, stepping $stepping: $*"
  exit 1
}

# Runs a command with its output in logs/NAME.log, and shows the log's end if it fails.
run() {
  local name=$1
  shift
  if ! "$@" > "$out/logs/$name.log" 2>&1; then
    tail -20 "$out/logs/$name.log"
    fail "$name failed, see $out/logs/$name.log"
  fi
  grep -E '^(saved|(slow|fast) (max|min) worst|spare placement|worst distance|spares in use|base layers|compared|.*stands alone|.*scaled by)' \
    "$out/logs/$name.log" || true
}

# INPUTS
inputs=($pipe/6_final.{odb,gds,v,spef} $pipe/views/scl_pipe.lef $pipe/views/scl_pipe_{slow,typ,fast}.lib
  $top/6_final.{odb,gds,v,spef})
if [ "$stepping" = B ]; then
  inputs+=($HANDOFF_A_PIPE/6_final.gds $HANDOFF_A_TOP/6_final.gds $HANDOFF_PIPE_USED $HANDOFF_TOP_USED)
fi
missing=()
for file in "${inputs[@]}"; do
  [ -f "$file" ] || missing+=("$file")
done
[ ${#missing[@]} -eq 0 ] || fail "missing ${missing[*]}"

# The pipe's abstract and timing models are taken as the flow wrote them, and must come from the
# final database.
for view in $pipe/views/scl_pipe.lef $pipe/views/scl_pipe_{slow,typ,fast}.lib; do
  [ "$view" -nt "$pipe/6_final.odb" ] || fail "$view is older than $pipe/6_final.odb"
done
for corner in slow typ fast; do
  grep -q 'comment : "from 6_final.odb: extracted parasitics' $pipe/views/scl_pipe_$corner.lib \
    || fail "$pipe/views/scl_pipe_$corner.lib is not written from 6_final.odb with extracted parasitics"
done

rm -rf "$out"
mkdir -p "$out/scl_pipe" "$out/pawpaw_scl" "$out/logs"

# Layout, netlist, parasitics, constraints and spare report of one level
level_views() {
  local level=$1
  local source=$2
  local used=$3
  local folder=$out/$level
  cp "$source/6_final.gds" "$folder/$level.gds"
  cp "$source/6_final.v" "$folder/$level.v"
  for corner in slow typ fast; do
    run ${level}_${corner}_spef tclsh flow/handoff/scale_spef.tcl "$source/6_final.spef" "$folder/${level}_$corner.spef" $corner
  done
  for mode in func shift; do
    export HANDOFF_SDC_${mode^^}=constraints/$level.$mode.sdc
  done
  for mode in func shift; do
    run ${level}_$mode env HANDOFF_VIEW=$mode $openroad flow/handoff/views.tcl
    run ${level}_${mode}_check env HANDOFF_VIEW=check-$mode $openroad flow/handoff/views.tcl
  done
  run ${level}_spares env SPARE_DB="$source/6_final.odb" SPARE_REPORT="$folder/${level}_spare_placement.rpt" \
    SPARE_USED="$used" $openroad flow/write_spare_report.tcl
}

export HANDOFF_STEPPING=$stepping

# PIPE
export HANDOFF_LEVEL=scl_pipe HANDOFF_DB=$pipe/6_final.odb HANDOFF_OUT=$out/scl_pipe HANDOFF_PIPE_VIEWS=$out/scl_pipe
cp $pipe/views/scl_pipe.lef $pipe/views/scl_pipe_{slow,typ,fast}.lib $out/scl_pipe/
level_views scl_pipe "$pipe" "${HANDOFF_PIPE_USED:-}"

# TOP
# The top's abstract and each corner's timing model are written in sessions of their own, on the
# pipe's models of the same corner.
export HANDOFF_LEVEL=pawpaw_scl HANDOFF_DB=$top/6_final.odb HANDOFF_OUT=$out/pawpaw_scl
level_views pawpaw_scl "$top" "${HANDOFF_TOP_USED:-}"
run pawpaw_scl_abstract env HANDOFF_VIEW=abstract $openroad flow/handoff/views.tcl
for corner in slow typ fast; do
  run pawpaw_scl_$corner env HANDOFF_VIEW=$corner $openroad flow/handoff/views.tcl
done

# BASE-LAYER XOR
if [ "$stepping" = B ]; then
  run scl_pipe_xor $python scripts/xor_base.py $HANDOFF_A_PIPE/6_final.gds $pipe/6_final.gds \
    $out/scl_pipe/scl_pipe_base_layer_xor.rpt
  run pawpaw_scl_xor $python scripts/xor_base.py $HANDOFF_A_TOP/6_final.gds $top/6_final.gds \
    $out/pawpaw_scl/pawpaw_scl_base_layer_xor.rpt
fi

# MANIFEST
(cd "$out" && find scl_pipe pawpaw_scl -type f | sort | while read -r file; do
  printf '%12d  %s  %s\n' "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)" "$file"
done) > "$out/MANIFEST"
cat "$out/MANIFEST"
echo "handoff, stepping $stepping: $(wc -l < "$out/MANIFEST") files in $out from $pipe and $top, $((SECONDS - start)) s"
