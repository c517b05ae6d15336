#!/usr/bin/env bash
set -euo pipefail

top=$1
out_dir=$2
tag=$3
shift 3

sources=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  sources+=("$1")
  shift
done
[ $# -gt 0 ] && shift
plusargs=("$@")

for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "$tag: $tool not found" >&2
    exit 1
  fi
done

# kit cell views
kit_dir=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models=("$kit_dir/primitives.v" "$kit_dir/sky130_fd_sc_hd.v")
for file in "${sources[@]}" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$tag: missing $file" >&2
    exit 1
  fi
done

mkdir -p "$out_dir"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s "$top" -o "$out_dir/$top.vvp" "${sources[@]}" "${models[@]}" > "$out_dir/compile.log" 2>&1; then
  grep -v -e 'timescale' -e '^ *:' "$out_dir/compile.log" | head -20 >&2
  echo "$tag: compile failed, see $out_dir/compile.log" >&2
  exit 1
fi

status=0
vvp -n "$out_dir/$top.vvp" "${plusargs[@]}" > "$out_dir/sim.log" 2>&1 || status=$?
grep -v -e '^$' -e 'finish called' -e '^VCD' "$out_dir/sim.log" | tail -40

if [ $status -ne 0 ]; then
  echo "$tag: vvp exited with $status" >&2
  exit 1
fi
if grep -q "^$tag FAIL" "$out_dir/sim.log"; then
  exit 1
fi
if ! grep -q "^$tag PASS" "$out_dir/sim.log"; then
  echo "$tag: no result line in $out_dir/sim.log" >&2
  exit 1
fi
