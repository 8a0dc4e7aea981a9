#!/bin/bash
# Top bench on a patched copy of rtl/: scripts/bench_altered.sh PATCH TEST WORK, from the repository root

if [ $# -ne 3 ] || [ ! -f "$1" ] || [ -z "$2" ] || [ -z "$3" ]; then
  echo "usage: scripts/bench_altered.sh PATCH TEST WORK" >&2
  exit 2
fi
patch_file=$1
test_name=$2
work=$3
for tool in python3 patch verilator make timeout; do
  if ! command -v $tool > /dev/null; then
    echo "run.sh: $tool not found" >&2
    exit 2
  fi
done

# patched copy
rm -rf "$work/rtl" "$work/obj" "$work/run.log"
mkdir -p "$work" || exit 2
cp -r rtl "$work/rtl" || exit 2
if ! patch -p1 -d "$work/rtl" < "$patch_file" > "$work/patch.log" 2>&1; then
  cat "$work/patch.log"
  echo "run.sh: $patch_file does not apply" >&2
  exit 2
fi
if diff -rq rtl "$work/rtl" > /dev/null; then
  echo "run.sh: $patch_file leaves the RTL as it is" >&2
  exit 2
fi

# sources in the order that sign-off uses: packages, models, modules, bench
design_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 2
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") || exit 2
sources=""
for file in $design_files; do
  case $file in *_pkg.sv) sources="$sources $work/$file" ;; esac
done
for file in $bench_files; do
  case $file in *_pkg.sv) sources="$sources $file" ;; esac
done
sources="$sources tb/models/fakeram7_128x64.sv tb/models/ICGx1_ASAP7_75t_L.sv"
for file in $design_files; do
  case $file in *_pkg.sv) ;; *) sources="$sources $work/$file" ;; esac
done
for file in $bench_files; do
  case $file in *_pkg.sv) ;; *) sources="$sources $file" ;; esac
done

# build
# The root evaluation file is about 33 MB of C++, which takes minutes longer at -O1
# than the short run saves, so the fast classes are compiled at -O0.
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --cc --main --exe --build -j 4 --prefix Vbench --top-module hlu_top_tb -o bench --Mdir "$work/obj" \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS OPT_FAST=-O0 $sources > "$work/build.log" 2>&1; then
  tail -30 "$work/build.log"
  echo "run.sh: build failed, see $work/build.log" >&2
  exit 2
fi

# run
timeout 300 "$work/obj/bench" +verilator+seed+1 +test=$test_name +period_ns=0.909 > "$work/run.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -30 "$work/run.log"
  echo "run.sh: bench exited with status $status" >&2
  exit 2
fi
# exit 0 on BENCH PASS, 1 on BENCH FAIL with an ERROR line, 2 for everything else
verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$work/run.log" | tail -1)
if [ "$verdict" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL$" "$work/run.log"; then
  exit 0
fi
if [ "$verdict" = "BENCH FAIL" ] && grep -q "^ERROR " "$work/run.log"; then
  exit 1
fi
tail -30 "$work/run.log"
echo "run.sh: no verdict in $work/run.log" >&2
exit 2
