#!/bin/bash
# Proof that run 060's trial codeword queue (runs/r060_codeword_queue.diff)
# is equal to the one of f33927c at its outputs in every cycle, by Yosys's
# equiv_make, equiv_simple -seq 2 and equiv_induct -seq 2 with every
# register of the same name paired. Both copies have their row clock gates
# replaced by the same write enable (the rows are not changed by the trial),
# since the proof pairs registers of one clock. A copy with one room bound
# changed must fail. Run from the repository's root: runs/r060_equiv.sh
set -euo pipefail
root=$(pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/old/rtl" "$work/new/rtl"
git show f33927c:rtl/erc_codeword_queue.sv > "$work/old/rtl/erc_codeword_queue.sv"
cp "$work/old/rtl/erc_codeword_queue.sv" "$work/new/rtl/"
(cd "$work/new" && git apply --include=rtl/erc_codeword_queue.sv "$root/runs/r060_codeword_queue.diff")
python3 - "$work" <<'PY'
import sys
work = sys.argv[1]
gate = """    erc_clock_gate gate (
      .clk         (clk),
      .enable      (row_write[index]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= (index % 2 == 0) ? even_data : odd_data;
    end
"""
enable = """    always_ff @(posedge clk) begin
      if (row_write[index] || scan_en) row <= (index % 2 == 0) ? even_data : odd_data;
    end
"""
for side, name in (("old", "cq_old"), ("new", "cq_new")):
    path = f"{work}/{side}/rtl/erc_codeword_queue.sv"
    text = open(path).read()
    if gate not in text:
        sys.exit(f"{side}: the row clock gate was not found")
    text = text.replace(gate, enable).replace("module erc_codeword_queue", f"module {name}")
    open(f"{work}/{side}.sv", "w").write(text)
new = open(f"{work}/new.sv").read()
bound = "used_push <= 4'd6,"
if bound not in new:
    sys.exit("new: the room bound was not found")
open(f"{work}/bad.sv", "w").write(new.replace(bound, "used_push <= 4'd5,"))
PY
prove() {
  cat > "$work/$1.ys" <<YS
read_slang $work/old.sv $work/$1.sv --top cq_old --top cq_new
proc
async2sync
opt_clean
equiv_make cq_old cq_new equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS
  yosys -q "$work/$1.ys" > "$work/$1.log" 2>&1
}
if prove new; then
  echo "PASS: the trial's codeword queue equals f33927c's (every \$equiv cell proven)"
else
  tail -3 "$work/new.log"; echo "FAIL: not proven"; exit 1
fi
if prove bad; then
  echo "FAIL: the copy with a wrong room bound was proven equal"; exit 1
else
  echo "PASS: the copy with a wrong room bound fails: $(grep -o 'Found [0-9]* unproven.*' "$work/bad.log" | head -1)"
fi
