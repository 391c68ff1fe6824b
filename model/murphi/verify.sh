#!/bin/sh
# verify.sh MODEL NAME [CONSTANT VALUE EXPECTED]
set -eu

model=$1
name=$2
out=build/model/murphi
mkdir -p $out

if ! command -v rumur > /dev/null; then
  echo "$name: FAIL, rumur is not installed (apt-get install -y rumur)"
  exit 1
fi

# VARIANT
source=$out/$name.m
if [ $# -eq 5 ]; then
  sed "s/^  $3 : [a-z]*;/  $3 : $4;/" $model > $source
  if ! grep -q "^  $3 : $4;" $source; then
    echo "$name: FAIL, no constant $3 in $model"
    exit 1
  fi
else
  cp $model $source
fi

# GENERATE AND COMPILE
rumur --threads 4 --deadlock-detection stuttering --output $out/$name.c $source
cc -O2 -mcx16 -o $out/$name $out/$name.c -lpthread

# RUN
start=$(date +%s)
status=0
timeout 300 $out/$name > $out/$name.out 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' $out/$name.out | tail -n 1 || true)

# A time-out or a crash is never a pass, and a variant must fail for the expected reason.
if [ $# -eq 5 ]; then
  if [ $status -eq 1 ] && grep -q "$5" $out/$name.out; then
    echo "$name: counterexample as expected ($5), $states, $seconds s"
  else
    echo "$name: FAIL, expected a counterexample with '$5', exit status $status"
    exit 1
  fi
elif [ $status -eq 0 ] && grep -q "No error found" $out/$name.out; then
  echo "$name: no error, $states, $seconds s"
else
  echo "$name: FAIL, exit status $status, see $out/$name.out"
  exit 1
fi
