#!/bin/bash
# Murphi model runs

out=build/murphi
mkdir -p $out
failed=0

# Run each model: name, model, constants, expected result
while read -r name model constants expect; do
    echo "model $name: $model $constants (expect $expect)"

    # Set the constants of this run
    cp formal/$model.m $out/$name.m
    for pair in ${constants//,/ }; do
        [ "$pair" = - ] && continue
        sed -i "s/^  ${pair%%=*}: [a-z0-9]*;/  ${pair%%=*}: ${pair#*=};/" $out/$name.m
        grep -q "^  ${pair%%=*}: ${pair#*=};" $out/$name.m || { echo "  no constant ${pair%%=*}"; exit 1; }
    done

    # Build and run the checker
    rumur --threads 4 --deadlock-detection stuck --output $out/$name.c $out/$name.m || exit 1
    gcc -std=c11 -O2 -mcx16 -o $out/$name $out/$name.c -lpthread || exit 1
    timeout 300 $out/$name > $out/$name.log 2>&1
    status=$?
    found=$(grep -v '^$' $out/$name.log | grep -A1 "error trace for" | tail -1)
    [ -z "$found" ] || echo " $found"
    grep "states, " $out/$name.log | tail -1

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
done <<'RUNS'
pipeline zrop_pipeline - pass
pipeline_r1 zrop_pipeline R1_LOAD_DURING_STALL=true fail
pipeline_r3 zrop_pipeline R3_CLEAR_AFTER_MERGE=true fail
messages zrop_messages - pass
messages_two_slots zrop_messages SLOTS=2,COMMITS=false pass
messages_test_only zrop_messages TEST_ONLY_QUADS=true,COMMITS=false pass
messages_test_only_two_slots zrop_messages TEST_ONLY_QUADS=true,SLOTS=2,COMMITS=false pass
messages_write_done zrop_messages WRITE_DONE_ON_LAST_BEAT=true fail
messages_clear_value zrop_messages CLEAR_VALUE_FROM_ACTIVE=true fail
messages_count_only zrop_messages CHIP_WAITS_FOR_COUNT_ONLY=true fail
messages_reset_ends_wait zrop_messages CHIP_ENDS_WAIT_ON_RESET=true fail
messages_quad_pending zrop_messages CLEAR_WITH_QUAD_PENDING=true fail
messages_short_reset zrop_messages SHORT_CORE_RESET=true fail
RUNS

exit $failed
