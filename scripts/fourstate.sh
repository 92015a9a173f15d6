#!/bin/sh
# Four-state reset check of the router in Icarus
# usage: scripts/fourstate.sh [RTL_DIR]   (default rtl)
set -u
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
out=build/fourstate
mkdir -p "$out"

# list packages first, then every other module
files="$rtl/sbr_pkg.sv"
for f in "$rtl"/*_pkg.sv; do
  [ "$f" = "$rtl/sbr_pkg.sv" ] || files="$files $f"
done
for f in "$rtl"/*.sv; do
  case "$f" in *_pkg.sv) ;; *) files="$files $f" ;; esac
done

echo "fourstate: compiling $rtl with Icarus"
if ! iverilog -g2012 -o "$out/sbr_fourstate.vvp" -s sbr_fourstate_tb \
      $files tb/macros/*.sv tb/sbr_fourstate_tb.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "FOURSTATE FAIL: Icarus could not compile the design"
  exit 1
fi

echo "fourstate: simulating"
timeout 600 vvp -n "$out/sbr_fourstate.vvp" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q "^FOURSTATE PASS" "$out/sim.log" || grep -q "FOURSTATE FAIL" "$out/sim.log"; then
  echo "fourstate: failed (exit $status), log in $out/sim.log"
  exit 1
fi
echo "fourstate: passed"
