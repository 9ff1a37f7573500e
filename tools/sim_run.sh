#!/usr/bin/env bash
# Four-state simulation run

set -euo pipefail

list=$1
top=$2
shift 2

# Run from X with the cell models' specify blocks off
exec "${SIM:-poppy}" sim -nospecify --threads 1 --top "$top" -f "$list" "$@"
