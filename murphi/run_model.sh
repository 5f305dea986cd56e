#!/bin/sh
# Murphi model run
# usage: run_model.sh MODEL SIZE REVISION FAULT EXPECT BUILD_DIR

set -u
model=$1
size=$2
revision=$3
fault=$4
expect=$5
build=$6

source_dir=$(dirname "$0")
name=${model}_${size}_${revision}_$(echo "$fault" | tr 'A-Z=' 'a-z_')
verifier=$build/$name
log=$build/$name.log
mkdir -p "$build"

# Select revision, fault and size by rewriting constants
eco=false
[ "$revision" = eco ] && eco=true
: > "$verifier.sed"
case "$fault" in
    *=*)
        echo "s/^  ${fault%%=*} : .*;/  ${fault%%=*} : ${fault#*=};/" > "$verifier.sed"
        fault=NO_FAULT
        ;;
esac
if [ "$size" = deep ]; then
    cat >> "$verifier.sed" <<'EDITS'
s/^  QUEUE_DEPTH : .*;/  QUEUE_DEPTH : 8;/
s/^  TILES : .*;/  TILES : 3;/
s/^  SET0_TILES : .*;/  SET0_TILES : 2;/
s/^  TRACKERS : .*;/  TRACKERS : 2;/
EDITS
fi
if [ "$size" = staging ]; then
    cat >> "$verifier.sed" <<'EDITS'
s/^  QUEUE_DEPTH : .*;/  QUEUE_DEPTH : 4;/
s/^  SET0_TILES : .*;/  SET0_TILES : 2;/
s/^  TRACKERS : .*;/  TRACKERS : 4;/
s/^  RESET_TAGS_ANY : .*;/  RESET_TAGS_ANY : false;/
s/^  PROVE_LIVENESS : .*;/  PROVE_LIVENESS : false;/
s/^  VICTIM_NAMES_B : .*;/  VICTIM_NAMES_B : false;/
EDITS
fi
sed -e "s/^  ECO : .*;/  ECO : $eco;/" \
    -e "s/^  FAULT : .*;/  FAULT : $fault;/" \
    -f "$verifier.sed" \
    "$source_dir/$model.m" > "$verifier.m"
if ! grep -q "^  ECO : $eco;" "$verifier.m" || ! grep -q "^  FAULT : $fault;" "$verifier.m"; then
    echo "FAIL $name: revision or fault constant not found in $model.m"
    exit 1
fi
if [ "$size" != collide ] && ! grep -q "^  QUEUE_DEPTH : [48];" "$verifier.m"; then
    echo "FAIL $name: size constants not found in $model.m"
    exit 1
fi

# Generate, compile and run the verifier
if ! rumur --quiet --threads 4 --deadlock-detection off "$verifier.m" --output "$verifier.c" > "$log" 2>&1; then
    echo "FAIL $name: rumur rejected the model, see $log"
    exit 1
fi
if ! cc -O2 -mcx16 -o "$verifier" "$verifier.c" -lpthread >> "$log" 2>&1; then
    echo "FAIL $name: the verifier did not compile, see $log"
    exit 1
fi
start=$(date +%s)
timeout 300 "$verifier" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 124 ]; then
    echo "FAIL $name: ran past five minutes, cut the model down"
    exit 1
fi

# Judge the outcome
explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
found=$(sed -n -e '/error trace for the error:/{n;n;p;q;}' -e '/liveness property .* violated/{p;q;}' "$log" \
        | sed -e 's/^[[:space:]]*//')
if grep -q "No error found" "$log"; then
    if [ "$expect" = pass ]; then
        echo "PASS $name: no error, $explored, ${seconds} s"
        exit 0
    fi
    echo "FAIL $name: expected a $expect failure, found none ($explored)"
    exit 1
fi
if ! grep -q "error(s) found" "$log"; then
    echo "FAIL $name: the verifier gave no verdict, see $log"
    exit 1
fi
if [ "$expect" = pass ]; then
    echo "FAIL $name: $found, see $log"
    exit 1
fi
case "$found" in
    *"\"$expect:"*|"$expect:"*)
        echo "PASS $name: expected failure seen, $found ($explored, ${seconds} s)"
        exit 0
        ;;
esac
echo "FAIL $name: expected a $expect failure, got: $found"
exit 1
