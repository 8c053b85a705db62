#!/bin/sh
# Equivalence of a netlist with the RTL

# EQUIV_TOP, EQUIV_SOURCES, EQUIV_LIBS, EQUIV_NETLIST, EQUIV_STAGES and EQUIV_DIR name the design,
# EQUIV_CLOCKS its clocks, EQUIV_CONSTANTS the inputs held (name=value) and EQUIV_REMOVE the outputs
# that the netlist has and the comparison leaves out.
set -eu
root=$(pwd)
for name in EQUIV_TOP EQUIV_SOURCES EQUIV_LIBS EQUIV_NETLIST EQUIV_STAGES EQUIV_DIR EQUIV_CLOCKS; do
  eval "value=\${$name:-}"
  [ -n "$value" ] || { echo "equiv: $name is not set"; exit 1; }
done
for file in $EQUIV_SOURCES $EQUIV_LIBS $EQUIV_NETLIST; do
  [ -f "$file" ] || { echo "equiv: missing $file"; exit 1; }
done
[ -d "$EQUIV_STAGES" ] || { echo "equiv: missing the synthesis stages $EQUIV_STAGES"; exit 1; }

# The checker refuses paths through links and inputs in its own folder
mkdir -p "$EQUIV_DIR"
work=$(cd "$EQUIV_DIR" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Write the reference from the RTL, without the outputs that the comparison leaves out
removed=""
for port in ${EQUIV_REMOVE:-}; do removed="$removed --remove-port $port"; done
libs=""
for lib in $EQUIV_LIBS; do libs="$libs --lib $lib"; done
echo "equiv: writing the reference of $EQUIV_TOP from the RTL"
gatesyn ref --top "$EQUIV_TOP" $libs $removed -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
  $EQUIV_SOURCES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist without those outputs, and the synthesis stages as hints
if [ -n "${EQUIV_REMOVE:-}" ]; then
  python3 "$root/tests/drop_ports.py" "$EQUIV_NETLIST" "$work/in/net.v" $EQUIV_REMOVE
else
  cp "$EQUIV_NETLIST" "$work/in/net.v"
fi
cp -r "$EQUIV_STAGES" "$work/in/stages"

# Fill in the job: every clock, and with several of them no guard against pulses across them
clocks=$(printf "'%s', " $EQUIV_CLOCKS | sed 's/, $//')
constants=$(printf "%s, " ${EQUIV_CONSTANTS:-} | sed 's/=/: /g; s/, $//')
lib_list=$(printf "'%s', " $EQUIV_LIBS | sed 's/, $//')
sed -e "s|@TOP@|$EQUIV_TOP|g" -e "s|@LIBS@|$lib_list|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@CONSTANTS@|$constants|" -e "s|@THREADS@|${EQUIV_THREADS:-3}|" -e "s|@BUDGET@|${EQUIV_BUDGET:-1800}|" \
    "$root/tools/equiv_job.yaml" > "$work/job.yaml"
if [ $(echo $EQUIV_CLOCKS | wc -w) -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

# Only exit 0 is a proof; 2 is no answer
echo "equiv: proving $EQUIV_NETLIST equal to the RTL of $EQUIV_TOP"
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
grep -i "verdict\|difference for\|not decided" "$work/eqcheck.out" || tail -20 "$work/eqcheck.out"
if [ $status -ne 0 ]; then
  echo "equiv: FAIL, exit $status of the checker; see $work/eqcheck.log"
  exit 1
fi
echo "equiv: PASS, $EQUIV_TOP"
