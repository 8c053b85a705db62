#!/bin/sh
# Equivalence of a mutated module with the original

# MUTANT_TOP names the module, MUTANT_ORIGINAL and MUTANT_SOURCES its original and mutated files,
# MUTANT_CLOCKS its clocks and MUTANT_DIR the work folder. MUTANT_PROOF is paired (register by
# register, a combinational proof) or reset (free registers compared from MUTANT_RESETS, name=value,
# held for MUTANT_RESET_CYCLES ticks, a sequential proof), and MUTANT_UNSET what the registers that
# no reset sets may power up as. MUTANT_BUDGET is the checker's wall time.
# Exit 0 equivalent, 1 not equivalent, 2 undecided, 3 the proof could not run.
set -u
root=$(pwd)
for name in MUTANT_TOP MUTANT_ORIGINAL MUTANT_SOURCES MUTANT_CLOCKS MUTANT_PROOF MUTANT_DIR; do
  eval "value=\${$name:-}"
  [ -n "$value" ] || { echo "prove: $name is not set"; exit 3; }
done
for file in $MUTANT_ORIGINAL $MUTANT_SOURCES; do
  [ -f "$file" ] || { echo "prove: missing $file"; exit 3; }
done
case "$MUTANT_PROOF" in
  paired) mode=strict ;;
  reset) mode=reset ;;
  *) echo "prove: MUTANT_PROOF must be paired or reset"; exit 3 ;;
esac
lib=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
[ -f "$lib" ] || { echo "prove: missing the cell library $lib"; exit 3; }

# The checker refuses paths through links and inputs in its own folder
mkdir -p "$MUTANT_DIR"
work=$(cd "$MUTANT_DIR" && pwd -P)
rm -rf "$work/in" "$work/synth" "$work"/*.json "$work"/*.log "$work"/*.out "$work"/*.yaml
mkdir -p "$work/in"

# Synthesize the mutated module, one clock a line in its constraints
: > "$work/clocks.sdc"
for clock in $MUTANT_CLOCKS; do
  echo "create_clock -name $clock -period 10 [get_ports $clock]" >> "$work/clocks.sdc"
done
printf "%s\n" $MUTANT_SOURCES > "$work/files.f"
resets=$(printf "%s " ${MUTANT_RESETS:-} | sed 's/=[01]//g')
echo "prove: synthesizing the mutated $MUTANT_TOP"
SYNTH_TOP=$MUTANT_TOP SYNTH_RESETS="${resets:-none}" SYNTH_FILELIST="$work/files.f" SYNTH_SDC="$work/clocks.sdc" \
  SYNTH_OUT="$work/synth" SYNTH_THREADS=${MUTANT_THREADS:-4} \
  gatesyn "$root/tools/synth.tcl" > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 3; }
cp "$work/synth/$MUTANT_TOP.v" "$work/in/net.v"
cp -r "$work/synth/stages" "$work/in/stages"

# Write the references of both versions
echo "prove: writing the references"
gatesyn ref --top "$MUTANT_TOP" --lib "$lib" -o "$work/in/original.v" --findings "$work/in/original.findings" \
  $MUTANT_ORIGINAL > "$work/ref_original.log" 2>&1 || { tail -20 "$work/ref_original.log"; exit 3; }
gatesyn ref --top "$MUTANT_TOP" --lib "$lib" -o "$work/in/mutated.v" --findings "$work/in/mutated.findings" \
  $MUTANT_SOURCES > "$work/ref_mutated.log" 2>&1 || { tail -20 "$work/ref_mutated.log"; exit 3; }

# Fill in a job: $1 the reference, $2 the mode, $3 the job's name
write_job() {
  clocks=$(printf "'%s', " $MUTANT_CLOCKS | sed 's/, $//')
  {
    echo "input_paths:"
    echo "  - ['in/$1.v', 'in/$1.v.boxes']"
    echo "  - ['in/net.v', 'in/$1.v.boxes']"
    echo "verilog_design1_top: '$MUTANT_TOP'"
    echo "verilog_design2_top: '$MUTANT_TOP'"
    echo "liberty_files: ['$lib']"
    echo "mode: $2"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    if [ "$2" = reset ]; then
      echo "reset: {$(printf "%s, " $MUTANT_RESETS | sed 's/=/: /g; s/, $//')}"
      echo "reset_cycles: ${MUTANT_RESET_CYCLES:-2}"
      if [ -n "${MUTANT_UNSET:-}" ]; then
        echo "unset_registers: $MUTANT_UNSET"
      fi
    fi
    # Both sides gate their resets and cross their clocks alike, so the guard against pulses is off
    echo "control_rule: off"
    echo "hints: ['in/stages']"
    echo "threads: ${MUTANT_THREADS:-4}"
    echo "budget_wall_s: ${MUTANT_BUDGET:-900}"
    echo "report_json: $3.json"
    echo "log_file: $3.log"
  } > "$work/$3.yaml"
}

# Run a job and print its verdict; only exit 0 is a proof and 2 is no answer
run_job() {
  status=0
  (cd "$work" && eqcheck --config "$1.yaml") > "$work/$1.out" 2>&1 || status=$?
  grep -h "Verdict" "$work/$1.out" | sed 's/^.*\] //' | cut -c1-240
  return $status
}

# The netlist must stand for the mutated RTL
write_job mutated replace netlist
echo "prove: the netlist against the mutated RTL"
run_job netlist
status=$?
if [ $status -ne 0 ]; then
  echo "prove: the netlist does not match the mutated RTL (exit $status of the checker)"
  exit 3
fi

# Then against the original
write_job original $mode mutant
echo "prove: the mutated netlist against the original RTL, mode $mode"
run_job mutant
status=$?
case $status in
  0) echo "prove: $MUTANT_TOP EQUIVALENT"; exit 0 ;;
  1) echo "prove: $MUTANT_TOP NOT EQUIVALENT"; exit 1 ;;
  2) echo "prove: $MUTANT_TOP UNDECIDED"; exit 2 ;;
  *) echo "prove: $MUTANT_TOP no verdict (exit $status of the checker)"; exit 3 ;;
esac
