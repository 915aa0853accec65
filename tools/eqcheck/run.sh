#!/bin/bash
# ==============================================================
# run.sh  Equivalence of the RTL and a layout netlist
# ==============================================================
set -euo pipefail

folder=$1
sources=$2
results=$3
synth=$4
layout_db=${5:-3_3_place_gp.odb}
top=oncilla_utx

# eqcheck refuses paths through links and inputs in its own folder
folder=$(realpath -m "$folder")
rm -rf "$folder"
mkdir -p "$folder/in"
cd "$folder"

# reference without the scan outputs
lib_args=()
for lib in $SYNTH_LIBS; do
  lib_args+=(--lib "$lib")
done
$GATESYN ref --top $top "${lib_args[@]}" --remove-port scan_out \
  --threads "$FLOW_THREADS" --findings in/ref.found -o in/ref.v $sources > ref.log 2>&1

# synthesized and layout netlists, scan outputs taken off
for stage in synth layout; do
  database=$results/1_synth.odb
  [ $stage = layout ] && database=$results/$layout_db
  FLOW_DB=$database FLOW_NETLIST=in/$stage.v \
    $LAYPNR -no_init -no_splash -exit -log netlist_$stage.log "$FLOW_ROOT/tools/eqcheck/netlist.tcl" > /dev/null
done
cp -r "$synth/stages" in/stages

# The RTL is proved against the synthesized netlist with the synthesis
# stages as hints, and that netlist against the layout one register by
# register. A single job from the RTL to the layout netlist found no
# relation between the registers within 600 s, where the two jobs take
# about a minute together.
liberty=$(printf "'%s', " $SYNTH_LIBS)
status=0
for job in rtl layout; do
  sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|[${liberty%, }]|" \
    "$FLOW_ROOT/tools/eqcheck/job_$job.yaml.in" > job_$job.yaml
  result=0
  $EQCHECK --config job_$job.yaml > eqcheck_$job.log 2>&1 || result=$?
  [ $result -eq 0 ] || status=$result
done
for job in rtl layout; do
  echo "job $job: $(grep -h 'Verdict' eqcheck_$job.log | tail -1 | sed 's/.*Verdict: //')"
done
exit $status
