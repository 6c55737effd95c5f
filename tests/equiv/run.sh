#!/bin/bash
# Equivalence of a mutated module against the RTL, or a property of the RTL, by PDR.
# tests/equiv/run.sh CASE [CASE ...]; a case ending in _control must fail.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/equiv
out=${EQUIV_DIR:-/tmp/huila_equiv}
seconds=${EQUIV_SECONDS:-2400}

queue_files="common/tm_sram.sv queue/tm_queue_order.sv queue/tm_queue_control.sv queue/tm_queue_enq_buffer.sv
  queue/tm_queue_heap_check.sv queue/tm_queue_heap_step.sv queue/tm_queue_heap_sram.sv queue/tm_queue_heap.sv
  queue/tm_queue_lookup.sv queue/tm_queue_sorter_pair.sv queue/tm_queue_sorter.sv queue/tm_queue.sv"
sched_files="common/tm_sram_lane.sv flow/tm_flow_sched.sv flow/tm_flow_sched_admit.sv flow/tm_flow_sched_fifo.sv
  flow/tm_flow_sched_lookup.sv flow/tm_flow_sched_regs.sv flow/tm_flow_sched_return.sv flow/tm_flow_sched_sweep.sv
  flow/tm_flow_sched_table.sv"

# a proof by PDR of every assertion, on the script's design
write_sby() {
  local work=$1 script=$2
  shift 2
  {
    printf '[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n%s\n\n[files]\n' "$script"
    printf '%s\n' "$@"
  } > "$work/proof.sby"
}

# both copies of a miter read the same files, the second with the patch applied
miter() {
  local work=$1 top=$2 files=$3 patch=$4 assume=$5
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$work/gold"
  cp -r "$root/rtl" "$work/gate"
  patch -s -p1 -d "$work/gate" < "$here/$patch"
  for side in gold gate; do
    local list=""
    for f in $files; do
      list="$list $work/$side/$f"
    done
    cat > "$work/$side.ys" <<EOS
read_verilog -lib $here/macros.v
read_slang --top $top --single-unit --ignore-assertions -I$work/$side/common -I$work/$side/queue -I$work/$side/flow -I$work/$side/top $list
proc
flatten
expose -evert t:fakeregfile_64x64 t:fakeregfile_128x64
bwmuxmap
memory_collect
memory_map
opt_clean
rename $top $side
write_json $work/$side.json
write_verilog -noattr $work/$side.v
EOS
    yosys -q -l "$work/$side.log" -s "$work/$side.ys" > /dev/null
  done
  python3 "$here/wrapper.py" "$work/gold.json" "$work/gate.json" "$work/wrapper.sv" $assume
  write_sby "$work" "$(printf 'read_verilog -sv gold.v\nread_verilog -sv gate.v\nread_verilog -formal wrapper.sv\nprep -top wrapper\nsetundef -zero -init\nopt_clean')" \
    "$work/gold.v" "$work/gate.v" "$work/wrapper.sv"
}

# a property of one module, stated in a bound checker, with the macros cut out as in a miter
property() {
  local work=$1 top=$2 files=$3 check=$4 define=$5
  rm -rf "$work"
  mkdir -p "$work"
  local list=""
  for f in $files; do
    list="$list $root/rtl/$f"
  done
  cat > "$work/design.ys" <<EOS
read_verilog -lib $here/macros.v
read_slang --top $top --single-unit -I$root/rtl/common -I$root/rtl/queue -I$root/rtl/top $define $list $here/$check
proc
chformal -remove a:src=*rtl/*
flatten
expose -evert t:fakeregfile_64x64 t:fakeregfile_128x64
bwmuxmap
memory_collect
memory_map
setundef -zero -init
opt_clean
write_rtlil $work/design.il
EOS
  yosys -q -l "$work/design.log" -s "$work/design.ys" > /dev/null
  write_sby "$work" "$(printf 'read_rtlil design.il\nprep -top %s' "$top")" "$work/design.il"
}

failed=0
for name in "$@"; do
  work=$out/$name
  case $name in
    flow4) miter "$work" tm_flow_meter_refresh "flow/tm_flow_meter_elapsed.sv flow/tm_flow_meter_refresh.sv" flow4.patch "" ;;
    queue13) miter "$work" tm_queue_heap_sram "common/tm_sram.sv queue/tm_queue_order.sv queue/tm_queue_heap_step.sv queue/tm_queue_heap_sram.sv" queue13.patch "" ;;
    queue13_control) miter "$work" tm_queue_heap_sram "common/tm_sram.sv queue/tm_queue_order.sv queue/tm_queue_heap_step.sv queue/tm_queue_heap_sram.sv" queue13_control.patch "" ;;
    flow103) miter "$work" tm_flow_cfg "flow/tm_flow_cfg.sv" flow103.patch "$here/flow103_assume.sv" ;;
    flow103_control) miter "$work" tm_flow_cfg "flow/tm_flow_cfg.sv" flow103.patch "" ;;
    flow103_top) property "$work" tm_top_regs "common/tm_sync2.sv top/tm_top_regs.sv" forward_check.sv "" ;;
    flow103_top_control) property "$work" tm_top_regs "common/tm_sync2.sv top/tm_top_regs.sv" forward_check.sv -DFORWARD_CHECK_CONTROL ;;
    queue24_clear) property "$work" tm_queue "$queue_files" clear_check.sv "" ;;
    queue24_clear_control) property "$work" tm_queue "$queue_files" clear_check.sv -DCLEAR_CHECK_CONTROL ;;
    top0) QUALIFY="enq_tag:enq_valid:18" miter "$work" tm_flow_sched "$sched_files" top0.patch "" ;;
    *) echo "equiv: no case $name"; exit 2 ;;
  esac
  (cd "$work" && timeout "$seconds" sby -f proof.sby > sby.log 2>&1) || true
  result=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$work/sby.log" | tail -n 1)
  result=${result:-TIMEOUT}
  want=PASS
  [[ $name == *_control ]] && want=FAIL
  seconds_taken=$(grep 'Elapsed clock time' "$work/sby.log" | tail -n 1 | sed 's/.*(\([0-9]*\))$/\1/')
  echo "equiv $name: $result, expected $want, ${seconds_taken:-?} s"
  [ "$result" = "$want" ] || failed=1
done
exit $failed
