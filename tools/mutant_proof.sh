#!/usr/bin/env bash
# Mutant proof against the frozen RTL

# Arguments: the patch, its build folder, and equal or different. The
# environment gives TOP, LIBS, REPO_ROOT and THREADS.
set -u

patch_file=$1
work=$2
expect=$3
name=$(basename "$patch_file" .patch)
template=$(dirname "$0")/mutant_proof.yaml.in
mux_view=$(dirname "$0")/clock_mux_view.py

say() { echo "mutant_proof: $name: $*"; }
fail() { say "$*"; exit 1; }

case $expect in
    equal | different) ;;
    *) fail "expected result '$expect' is neither equal nor different" ;;
esac
for tool in gatesyn eqcheck patch python3 taskset; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

# The checker starts more workers than its thread count, so every run is
# held to as many cores as it has threads
cpus=$(python3 -c "import os; print(','.join(map(str, sorted(os.sched_getaffinity(0))[:$THREADS])))")

# Copy the RTL and apply the patch with no fuzz
say "applying $patch_file"
rm -rf "$work"
mkdir -p "$work/input"
cp -r "$REPO_ROOT/rtl" "$work/rtl"
patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d "$work" < "$patch_file" > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; fail "the patch does not apply with fuzz 0"; }
if find "$work/rtl" -name '*.rej' -o -name '*.orig' | grep -q .; then
    fail "the patch left rejected hunks"
fi
if diff -rq "$REPO_ROOT/rtl" "$work/rtl" > /dev/null; then
    fail "the patch changes nothing"
fi
diff -ru "$REPO_ROOT/rtl" "$work/rtl" | grep '^[-+] ' | sed 's/^/  /'

# Take the boxes from the patch's header. A box is compared at its pins
# alone, so the patch must leave every boxed unit as it is.
boxes=$(sed -n 's/^Boxes: *//p' "$patch_file")
box_options=()
for unit in $boxes; do
    grep -qw "^module $unit" "$REPO_ROOT"/rtl/*.sv || fail "no module $unit in rtl/"
    box_options+=(--blackbox "$unit")
done
for changed in $(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$patch_file"); do
    for unit in $boxes; do
        if grep -qw "^module $unit" "$work/$changed"; then
            fail "the patch changes $unit, which cannot be a box"
        fi
    done
done
say "boxes: ${boxes:-none}"

# Hold the ring clock only where the ring node is a box
clocks="'core_clk', 'ring_clk'"
held=""
if [[ " $boxes " == *" tae_ring "* ]]; then
    clocks="'core_clk'"
    held=", ring_clk: 0"
fi

lib_options=()
lib_list=""
for lib in $LIBS; do
    lib_options+=(--lib "$lib")
    lib_list+="'$lib', "
done

frozen_sources=$(python3 "$REPO_ROOT/flow/filelist.py" "$REPO_ROOT/rtl/files.f" "$REPO_ROOT")
mutant_sources=$(python3 "$REPO_ROOT/flow/filelist.py" "$REPO_ROOT/rtl/files.f" "$(realpath "$work")")

# Write the reference of the frozen RTL, whose boxes file gives the box ports
say "writing the reference"
taskset -c "$cpus" gatesyn ref --top "$TOP" "${lib_options[@]}" "${box_options[@]}" --boxes-by-parameters \
    --all-boxes --threads "$THREADS" -o "$work/input/reference.v" $frozen_sources > "$work/reference.log" 2>&1 \
    || { tail -n 20 "$work/reference.log"; fail "the reference was not written"; }

# Write both designs in generic gates at the first bit stage, every
# register kept. The checker reads word-level cells in the golden alone.
for design in frozen mutant; do
    sources=$frozen_sources
    [[ $design == mutant ]] && sources=$mutant_sources
    say "reading the $design design"
    taskset -c "$cpus" gatesyn --top "$TOP" "${lib_options[@]}" "${box_options[@]}" --boxes-by-parameters \
        --same-polarity --registers keep --threads "$THREADS" \
        --dump "sweep=$work/input/$design.gates.v" --stop-after sweep $sources > "$work/$design.log" 2>&1 \
        || { tail -n 20 "$work/$design.log"; fail "the $design design was not read"; }
    python3 "$mux_view" "$work/input/$design.gates.v" "$work/input/$design.v" --select test_mode > /dev/null \
        || fail "the clock muxes of the $design design are not as expected"
done

sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@HELD@|$held|" -e "s|@THREADS@|$THREADS|" "$template" > "$work/job.yaml"

# Run the checker in the real folder, since it refuses the build link
say "eqcheck --config job.yaml in $(realpath "$work")"
start=$(date +%s)
(cd "$(realpath "$work")" && taskset -c "$cpus" eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -h 'Verdict:' "$work/run.log" | sed 's/.*Verdict: //')
[[ -n $verdict ]] || { tail -n 5 "$work/run.log"; verdict="none (exit $status)"; }
say "verdict after $seconds s: $verdict"
printf '%s\n' "$verdict" > "$work/verdict.txt"

# Pass on exit 0 alone for a proof, and on exit 1 alone for a difference
if [[ $expect == equal ]]; then
    [[ $status -eq 0 ]] || fail "not proved equal"
    say "proved equal to the frozen RTL"
else
    [[ $status -eq 1 && $verdict == NOT-EQUIVALENT* ]] || fail "no difference was shown"
    grep -h 'Found difference for' "$work/run.log" | sed 's/.*Found/  found/'
    say "difference shown, as expected"
fi
