#!/bin/sh
# Gate-level simulation with SDF delays
# Usage: sim_gate_sdf.sh DELAYS:SCOPE=SDF FILE_LIST TOP [OPTIONS AND PLUSARGS...]
# DELAYS is min or max. Timing checks stay on, and each violation is listed
# in the log.
set -e
sdf=$1
files=$2
top=$3
shift 3
exec poppy sim -sdf "$sdf" --timescale 1ns/1ps --threads 4 -f "$files" --top "$top" "$@"
