#!/bin/bash
set -o pipefail
filelist=$1
top=$2
seed=$3
shift 3
poppy sim -f "$filelist" --top "$top" --seed "$seed" --threads 1 "$@" 2>&1 | grep -v "^poppy: "
