#!/usr/bin/env bash
# ============================================================================
# moved_slack.sh  Routed timing report with one setup slack moved
# ============================================================================
set -euo pipefail

source_report=$1
target_report=$2
if ! grep -q '^max ' "$source_report"; then
    echo "no setup endpoints in $source_report"
    exit 1
fi
mkdir -p "$(dirname "$target_report")"

# The worst setup endpoint gains 0.25 ns, beyond the comparison's 0.1 ns.
awk '!moved && $1 == "max" { $3 = sprintf("%.6f", $3 + 0.25); moved = 1 } { print }' \
    "$source_report" > "$target_report"
