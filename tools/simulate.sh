#!/bin/sh
# Simulator hook
# Usage: simulate.sh TOP SEED FILE_LIST unknown|zero [PLUSARGS...]
# zero starts every register at 0 instead of unknown.
set -eu
top=$1
seed=$2
files=$3
start=$4
shift 4

start_option=
if [ "$start" = zero ]; then
    start_option="--x-initial 0"
fi

exec poppy sim -f "$files" --top "$top" --seed "$seed" --threads "${THREADS:-2}" $start_option "$@"
