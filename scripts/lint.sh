#!/usr/bin/env bash
# Lint the whole design with Verilator

set -euo pipefail
command -v verilator >/dev/null || { echo "lint: verilator not found" >&2; exit 1; }

mapfile -t files < <(find rtl -name '*.v' -not -path 'rtl/include/*' | LC_ALL=C sort)
mapfile -t models < <(find sim/ecp5 -name '*.v' | LC_ALL=C sort)
mapfile -t includes < <(find rtl -name '*.vh' -printf '-I%h\n' | LC_ALL=C sort -u)
echo "lint: ${#files[@]} RTL files, ${#models[@]} primitive models"

# lint the full top with the primitive models as library cells
verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --timing --timescale 1ns/1ps "${includes[@]}" --top-module pocono_top \
    "${files[@]}" "${models[@]}" 2>&1 | tee build/lint.log
status=${PIPESTATUS[0]}
if grep -q -E "^%(Warning|Error)" build/lint.log; then
    echo "lint: FAIL, see build/lint.log"
    exit 1
fi
[ "$status" -eq 0 ] || { echo "lint: verilator exited $status"; exit 1; }
echo "lint: pass"
