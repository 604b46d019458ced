#!/bin/bash
set -euo pipefail

files=$1
top=$2
shift 2

# Registers start unknown. Netlists run without their cells' timing, which only the
# sign-off's timing check covers.
exec poppy sim -f "$files" --top "$top" --seed "${SEED:-1}" --timescale 1ns/1ps -nospecify "$@"
