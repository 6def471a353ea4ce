#!/bin/bash
# Murphi model runs

# Take the models from a folder, formal/ by default, and the runs from its model_runs unless named
models=${1:-formal}
out=${2:-build/murphi}
list=${3:-$models/model_runs}
mkdir -p $out
failed=0

# Read the runs: name, model, constants, expected result
if [ ! -f $list ]; then
    echo "model_check: no list of runs $list"
    exit 1
fi
runs=$(cat $list)
echo "models from $models, runs from $list, logs in $out"

# Set the constants of every run
while read -r name model constants expect; do
    cp $models/$model.m $out/$name.m
    for pair in ${constants//,/ }; do
        [ "$pair" = - ] && continue
        sed -i "s/^  ${pair%%=*}: [a-z0-9]*;/  ${pair%%=*}: ${pair#*=};/" $out/$name.m
        grep -q "^  ${pair%%=*}: ${pair#*=};" $out/$name.m || { echo "model $name: no constant ${pair%%=*}"; exit 1; }
    done
done <<< "$runs"

# Translate and compile the checkers, four at a time
echo "translating and compiling $(wc -l <<< "$runs") checkers"
cut -d' ' -f1 <<< "$runs" | xargs -P 4 -I NAME sh -c \
    "rumur --threads 4 --deadlock-detection stuck --output $out/NAME.c $out/NAME.m && gcc -std=c11 -O2 -mcx16 -o $out/NAME $out/NAME.c -lpthread" \
    || exit 1

# Run each checker
while read -r name model constants expect; do
    echo "model $name: $model $constants (expect $expect)"
    start=$SECONDS
    timeout 300 $out/$name < /dev/null > $out/$name.log 2>&1
    status=$?
    found=$(grep -v '^$' $out/$name.log | grep -A1 "error trace for" | tail -1)
    [ -z "$found" ] || echo " $found"
    grep "states, " $out/$name.log | tail -1
    grep "cover .* not hit" $out/$name.log
    echo "  wall time $((SECONDS - start)) s"

    # Judge the run
    # A failing run must stop on one of the model's own checks, not on an undefined value or a range error.
    if [ $expect = pass ] && [ $status -eq 0 ] && grep -q "No error found" $out/$name.log; then
        echo "  PASS"
    elif [ $expect = fail ] && [ $status -eq 1 ] && [ -n "$found" ] \
         && ! grep -q "undefined value\|out-of-range\|overflow" <<< "$found"; then
        echo "  PASS (fails as expected)"
    else
        echo "  FAIL (exit $status, see $out/$name.log)"
        failed=1
    fi
done <<< "$runs"

exit $failed
