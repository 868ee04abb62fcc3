#!/bin/sh
# ============================================================================
# run.sh : build and run the reference model self-test
# ============================================================================
#
# Runs every model case, or the case files given as arguments. A wrong
# expected value makes it fail, which can be repeated with:
#   sed 's/^out 635 5 5 -18 01/out 635 5 5 -17 01/' tests/cases/model_echo.txt > /tmp/model_bad.txt
#   tests/model/run.sh /tmp/model_bad.txt

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/model"
mkdir -p "$build"

# build
# Loops are left rolled, which keeps the build near ten seconds.
verilator --binary --timing -j 2 --unroll-count 1 --unroll-stmts 1 -Wno-fatal -Wno-lint \
  --top-module ec_model_tb -Mdir "$build/obj" -o ec_model_tb \
  "$root/model/ec_model_pkg.sv" \
  "$root/model/ec_model_tile.sv" \
  "$root/model/ec_model.sv" \
  "$root/tests/model/ec_model_tb.sv" > "$build/build.log" 2>&1 || {
    cat "$build/build.log"
    exit 1
  }

# run
if [ $# -eq 0 ]; then
  set -- "$root"/tests/cases/model_*.txt
fi
status=0
for case in "$@"; do
  "$build/obj/ec_model_tb" "+case=$case" || status=1
done
exit $status
