#!/bin/bash
# ==============================================================
# mutant_proof.sh  Equivalence of one drawn mutant and the design
# ==============================================================
set -euo pipefail

folder=$1
print=$2
number=$3
top=oncilla_utx

[ -f "$print" ] || { echo "FAIL: no mutated design at $print"; exit 1; }
width=$(sed -n 's/^module signoff_select(output \[\([0-9]*\):0\] on);$/\1/p' "$print")
[ -n "$width" ] || { echo "FAIL: no mutant selector in $print"; exit 1; }
if [ "$number" = none ]; then
  select="'0"
elif [[ "$number" =~ ^[0-9]+$ ]] && [ "$number" -le "$width" ]; then
  select="$((width + 1))'(1) << $number"
else
  echo "FAIL: mutant $number is not one of 0 to $width"
  exit 1
fi

# eqcheck refuses paths through links and inputs in its own folder
folder=$(realpath -m "$folder")
rm -rf "$folder"
mkdir -p "$folder/in"
cd "$folder"

# designs with the selector tied to one mutant, and to none
for design in golden mutant; do
  sed '/^module signoff_select(/,$d' "$print" > in/$design.sv
  tied="'0"
  [ $design = mutant ] && tied=$select
  printf 'module signoff_select(output [%s:0] on);\n  assign on = %s;\nendmodule\n' \
    "$width" "$tied" >> in/$design.sv
done

# golden as the reference, the mutant through synthesis
lib_args=()
for lib in $SYNTH_LIBS; do
  lib_args+=(--lib "$lib")
done
$GATESYN ref --top $top "${lib_args[@]}" --threads "$FLOW_THREADS" \
  --findings in/ref.found -o in/ref.v in/golden.sv > ref.log 2>&1

env SYNTH_TOP=$top SYNTH_SOURCES="$folder/in/mutant.sv" SYNTH_SDC="$SYNTH_SDC" \
  SYNTH_OUT_DIR="$folder/in/synth" SYNTH_THREADS="$FLOW_THREADS" SYNTH_LIBS="$SYNTH_LIBS" \
  SYNTH_DONT_USE="$SYNTH_DONT_USE" SYNTH_CLOCK_GATE="$SYNTH_CLOCK_GATE" \
  SYNTH_GATE_REGISTERS="$SYNTH_GATE_REGISTERS" SYNTH_SDC_DIR="$SYNTH_SDC_DIR" \
  $GATESYN "$FLOW_ROOT/tools/synth.tcl" > synth.log 2>&1

liberty=$(printf "'%s', " $SYNTH_LIBS)
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|[${liberty%, }]|" -e "s|@THREADS@|$FLOW_THREADS|" \
  "$FLOW_ROOT/tools/mutant_job.yaml.in" > job.yaml
status=0
/usr/bin/time -f '%e s' -o eqcheck.time $EQCHECK --config job.yaml > eqcheck.log 2>&1 || status=$?
echo "mutant $number: exit $status, $(tail -1 eqcheck.time), $(grep -h 'Verdict' eqcheck.log | tail -1 | sed 's/.*Verdict: //')"
exit $status
