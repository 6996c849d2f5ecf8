#!/usr/bin/env bash
# ==============================================================================
# yosys.sh : Yosys run from the project root on relative sources
# ==============================================================================
#
# The Verilog frontend names a function's result and every src attribute after
# the source file as it was given. The flow therefore reads the sources by
# their path from the project root, so that no netlist or database holds the
# checkout's path and every checkout gives the same names.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if [[ -n ${VERILOG_FILES:-} ]]; then
    relative=()
    for file in $VERILOG_FILES; do
        case $file in
            "$root"/*) relative+=("${file#"$root"/}") ;;
            /*)        echo "yosys.sh: $file lies outside $root" >&2; exit 1 ;;
            *)         relative+=("$file") ;;
        esac
    done
    export VERILOG_FILES="${relative[*]}"
fi

exec yosys "$@"
