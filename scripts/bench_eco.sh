#!/usr/bin/env bash
# the narrow-range bench of build/eco/src, built with Verilator on the RTL folder given by --rtl,
# with the verdict of each run held to --expect. run from the project root after make eco-src
set -euo pipefail

rtl=rtl
expect=pass
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    -*) echo "bench_eco: unknown option $1"; exit 2 ;;
    *) break ;;
  esac
done
tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=(narrow)
case $expect in pass|fail) ;; *) echo "bench_eco: --expect is pass or fail"; exit 2 ;; esac

bench=build/eco/src/tb/jorhat_fre_tb.sv
for file in "$bench" "$rtl/jorhat_fre.sv" "$rtl/models/fakeram_256x64.sv"; do
  [ -f "$file" ] || { echo "bench_eco: $file not found"; exit 2; }
done

work=build/eco/bench_$(echo "$rtl" | tr '/' '_')
rm -rf "$work"
mkdir -p "$work"

# the kit's clock gate, as a latch open while the clock is low
cat > "$work/icg.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic CLK,
    input  logic ENA,
    input  logic SE
);
    logic open_low;

    always_latch begin
        if (!CLK) open_low = ENA | SE;
    end

    assign GCLK = CLK & open_low;
endmodule
EOF

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module jorhat_fre_tb --Mdir "$work/obj" -o bench \
  "$work/icg.sv" "$rtl"/*.sv "$rtl"/models/*.sv "$bench" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "bench_eco: the bench did not build"; exit 2; }

status=0
for test in "${tests[@]}"; do
  log=$work/$test.log
  "$work/obj/bench" +test="$test" +period_ns=0.941 > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  if [ -z "$verdict" ]; then
    tail -5 "$log"
    echo "bench_eco: $test on $rtl: no verdict (crash or time-out), see $log"
    status=1
    continue
  fi
  echo "$test on $rtl: $verdict"
  grep -m 3 '^MISMATCH' "$log" || true
  case "$expect:$verdict" in
    pass:"BENCH PASS"*|fail:"BENCH FAIL"*) ;;
    *) echo "bench_eco: $test on $rtl was expected to $expect"; status=1 ;;
  esac
done
exit $status
