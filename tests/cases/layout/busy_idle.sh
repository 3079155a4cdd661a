#!/usr/bin/env bash
# ============================================================================
# busy_idle.sh  Idle run given the full-load activity
# ============================================================================
set -euo pipefail

source_dir=$(realpath "$1")
target_dir=$2
for run in workload partial; do
    if [ ! -f "$source_dir/$run.json" ]; then
        echo "no activity of the $run run in $source_dir"
        exit 1
    fi
done
mkdir -p "$target_dir"

# full load and partial load as they are
for run in workload partial; do
    for file in "$source_dir/$run".*; do
        ln -sf "$file" "$target_dir/"
    done
done

# The idle description and activity are the workload's, so idle power
# equals full-load power.
for file in "$source_dir"/workload.*; do
    ln -sf "$file" "$target_dir/idle.${file##*.}"
done
