#!/usr/bin/env bash
# enable rates of the clock gates and the macro enables in the power window of the workload run,
# on the RTL folder given (default rtl). usage: scripts/gate_rates.sh [RTL] FROM_NS TO_NS
# the window is the bench's odd_from_ns and odd_to_ns figures, which the sign-off's power uses.
set -euo pipefail
rtl=${1:-rtl}
from=${2:?from_ns}
to=${3:?to_ns}
work=build/gate_rates/$(echo "$rtl" | tr '/' '_')
rm -rf "$work"
mkdir -p "$work"
cat > "$work/icg.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
    logic open_low;
    always_latch begin
        if (!CLK) open_low = ENA | SE;
    end
    assign GCLK = CLK & open_low;
endmodule
MODEL
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP \
  --Mdir "$work/obj" -o sim "$work/icg.sv" "$rtl"/*.sv "$rtl"/models/*.sv tb/jorhat_fre_tb.sv scripts/gate_rates.sv \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "gate rates: the bench did not build"; exit 2; }
"$work/obj/sim" +test=workload +period_ns=0.941 +from_ns="$from" +to_ns="$to" > "$work/sim.log" 2>&1 || true
grep -q '^BENCH PASS' "$work/sim.log" || { tail -5 "$work/sim.log"; echo "gate rates: the workload run did not pass"; exit 1; }
grep -q '^GATE cycles [1-9]' "$work/sim.log" || { echo "gate rates: no cycle in the window"; exit 1; }
grep '^GATE' "$work/sim.log"
