#!/bin/bash
# Experiment of run record 062: the cycles without a beat that a sequencer
# needs after an early unload_last of k beats. It adds the tests of
# runs/r062_skip_wait.diff to a copy of the bench (not to the bench that
# sign-off runs), builds it with Verilator as the sign-off bench is built,
# with the kit's SRAM models, and runs the three cases at both rates side
# by side. Every trial prints one WAIT line, which goes to
# build/r062/wait.txt. The trials judge nothing: the WAIT lines are read.
# A run without BENCH PASS (a trial whose dump is misplaced, a time-out, a
# crash), or that prints no WAIT line, fails the script.
# Run from the repository's root: runs/r062_skip_wait.sh
set -euo pipefail
root=$(pwd)
out=$root/build/r062
rm -rf "$out"
mkdir -p "$out/tb"
cp tb/erc_axi_memory.sv tb/loggerhead_erc_tb.sv "$out/tb/"
(cd "$out" && patch -s -p1 < "$root/runs/r062_skip_wait.diff")
models=(build/sims/kit/sky130_sram_2kbyte_1rw1r_32x512_8.v build/sims/kit/sky130_sram_1kbyte_1rw1r_32x256_8.v)
make -s "${models[@]}"
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -v "$kit/primitives.v" -v "$kit/sky130_fd_sc_hd.v" --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
  --top-module loggerhead_erc_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -I"$out/tb" -Irtl "${models[@]}" $rtl "$out/tb/erc_axi_memory.sv" "$out/tb/loggerhead_erc_tb.sv" \
  > "$out/compile.log" 2>&1
# as for the sign-off bench, the C++ files of over 4 MB are compiled without
# optimization, which takes seconds where -O1 takes many minutes
python3 - "$out/obj" <<'PY'
import os, sys
obj = sys.argv[1]
path = os.path.join(obj, "Vbench_classes.mk")
lines = open(path).read().split("\n")
moved = []
for name in sorted(os.listdir(obj)):
    if name.startswith("Vbench___024root__") and name.endswith(".cpp") and "Slow" not in name:
        if os.path.getsize(os.path.join(obj, name)) > 4000000:
            entry = "  " + name[:-4] + " \\"
            if entry not in lines:
                sys.exit(f"{name} is not in the class list")
            lines.remove(entry)
            moved.append(name[:-4])
if not moved:
    sys.exit("no C++ file of over 4 MB, which the build here expects")
lines += [f"VM_CLASSES_SLOW += {name}" for name in moved]
open(path, "w").write("\n".join(lines) + "\n")
PY
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/build.log" 2>&1
pids=()
for test in wait_masks_fast wait_masks_slow wait_words_fast wait_words_slow wait_past_fast wait_past_slow; do
  "$out/obj/bench" +verilator+seed+1 +test=$test +watchdog_ns=2e8 +verilator+error+limit+1000 \
    +period_ns=12 > "$out/$test.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for test in wait_masks_fast wait_masks_slow wait_words_fast wait_words_slow wait_past_fast wait_past_slow; do
  verdict=$(grep '^BENCH ' "$out/$test.log" | tail -1)
  if [ "$verdict" != "BENCH PASS" ]; then
    echo "$test: no BENCH PASS line${verdict:+ (last: $verdict)}" >&2
    status=1
  fi
  if ! grep -q '^WAIT ' "$out/$test.log"; then
    echo "$test: no WAIT line" >&2
    status=1
  fi
  grep -h '^WAIT ' "$out/$test.log" >> "$out/wait.txt" || true
  grep -h 'BENCH\|%Error' "$out/$test.log" | sed "s/^/$test: /"
done
cat "$out/wait.txt"
exit $status
