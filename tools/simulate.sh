#!/bin/bash
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: tools/simulate.sh FILE_LIST TOP, with SIM_THREADS and SIM_TIMEOUT_S from the caller"
    exit 2
fi

# The seed and the thread count are pinned so that a run repeats exactly. Timing checks and
# specify paths are off because the cell models are used for function only.
timeout "${SIM_TIMEOUT_S:-1800}" poppy sim -f "$1" --top "$2" --seed 1 --threads "${SIM_THREADS:-4}" -nospecify
status=$?
if [ $status -eq 124 ]; then
    echo "simulation: timed out after ${SIM_TIMEOUT_S:-1800} s"
fi
exit $status
