#!/bin/bash
# Runs every model and deliberate fault in protocol/runs.txt
set -u

out=${MODEL_DIR:-build/protocol}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
table=${MODEL_TABLE:-protocol/runs.txt}

mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
status=0

report() {
    printf '%-26s %-10s %12s states %7s s  %s\n' "$1" "$2" "$3" "$4" "$5" | tee -a "$summary"
}

while read -r name model settings expected; do
    case $name in
        '' | '#'*) continue ;;
    esac

    # copy of the model with its constants changed
    source=$out/$name.m
    cp "protocol/$model.m" "$source"
    if [ "$settings" != - ]; then
        for setting in ${settings//,/ }; do
            constant=${setting%%=*}
            value=${setting#*=}
            if ! grep -q "^  $constant: .*;" "$source"; then
                report "$name" FAIL - - "no constant $constant in $model.m"
                status=1
                continue 2
            fi
            sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
        done
    fi

    # A fault run takes one thread, so that it reports the same first error
    # every time.
    run_threads=$threads
    if [ "$expected" != pass ]; then
        run_threads=1
    fi

    # verifier
    if ! rumur --threads "$run_threads" --colour off --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
        report "$name" FAIL - - "rumur failed, see $out/$name.rumur.log"
        status=1
        continue
    fi
    if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
        report "$name" FAIL - - "cc failed, see $out/$name.cc.log"
        status=1
        continue
    fi

    # search
    start=$(date +%s%N)
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 < /dev/null
    code=$?
    tenths=$((($(date +%s%N) - start) / 100000000))
    seconds=$((tenths / 10)).$((tenths % 10))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired in .*/\1/p' "$out/$name.log" | tail -n 1)
    states=${states:--}

    if [ "$code" = 124 ]; then
        report "$name" FAIL "$states" "$seconds" "ran past $limit s"
        status=1
    elif [ "$expected" = pass ]; then
        if [ "$code" = 0 ] && grep -q 'No error found' "$out/$name.log"; then
            report "$name" pass "$states" "$seconds" ""
        else
            report "$name" FAIL "$states" "$seconds" "error found, see $out/$name.log"
            status=1
        fi
    else
        if [ "$code" = 1 ] && grep -qF -- "$expected" "$out/$name.log"; then
            report "$name" caught "$states" "$seconds" "$expected"
        else
            report "$name" FAIL "$states" "$seconds" "fault not caught: $expected"
            status=1
        fi
    fi
done < "$table"

exit $status
