#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tests/macro_models}
mkdir -p "$build"

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal \
  --x-initial unique --x-assign unique \
  --top-module macro_models_tb --Mdir "$build/obj" -o macro_models_tb \
  "$root/models/fakeram_256x64.sv" \
  "$root/models/fakeregfile_128x64.sv" \
  "$root/models/fakeregfile_32x46.sv" \
  "$root/rtl/rps_sram_256x64.sv" \
  "$root/rtl/rps_sram_128x64.sv" \
  "$root/rtl/rps_sram_32x46.sv" \
  "$root/tests/cases/macro_models_tb.sv" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  exit 1
}

# RUN
# Unwritten words start random, as the sign-off bench starts them.
status=0
"$build/obj/macro_models_tb" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
exit $status
