#!/usr/bin/env bash
# ==============================================================================
# gds_truncated.sh
# GDS cut off halfway through its records
# ==============================================================================

set -euo pipefail

size=$(stat -c %s "$1")
head -c $((size / 2)) "$1" > "$2"
