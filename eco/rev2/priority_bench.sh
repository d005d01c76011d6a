#!/bin/bash
# Completion priority testbench run

set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 FOLDER (written by apply.sh)" >&2
  exit 2
fi
cd "$1"

# Build the arbiter and the completion queue with their testbench
echo "Building rxe_priority_tb in $PWD/obj_priority"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --build-jobs 2 \
  --top-module rxe_priority_tb -Mdir obj_priority -o bench \
  rtl/macros/fakeram_256x64.sv rtl/rxe_fifo.sv rtl/rxe_ram_256x64.sv rtl/rxe_wb_arbiter.sv \
  rtl/rxe_top_write_data.sv rtl/rxe_cpl_queue.sv tb/rxe_priority_tb.sv > obj_priority.log 2>&1 \
  || { tail -n 20 obj_priority.log; echo "rxe_priority_tb did not build"; exit 1; }

# Run it and pass only on its own verdict
echo "Running rxe_priority_tb"
./obj_priority/bench | tee priority.log | grep -v '^- '
tail -n 20 priority.log | grep -qx 'BENCH PASS'
