#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
out=build/xcheck
patches=()

fail() {
  echo "xcheck: $1"
  echo "XCHECK FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --patch)
      [ $# -ge 2 ] && [ -f "$2" ] || fail "no patch file after --patch"
      patches+=("$(realpath "$2")")
      shift 2
      ;;
    --out)
      [ $# -ge 2 ] || fail "no folder after --out"
      out=$2
      shift 2
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
done

# The folder is named from here on by its absolute path, since the compile runs in the source folder.
out=$(realpath -m "$out")

# TOOLS AND SOURCES
for tool in iverilog vvp python3 patch timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json not readable"
files="$files tb/models/fakeram_256x128.sv tb/models/icg_model.sv tests/xcheck/xcheck_tb.sv"
for file in $files; do
  [ -f "$file" ] || fail "$file missing"
done
rm -rf $out
mkdir -p $out || fail "cannot create $out"

# PATCHED COPY
# A patch is applied to a copy of the sources, so the checkout stays as it is.
source_dir=$PWD
if [ ${#patches[@]} -gt 0 ]; then
  source_dir=$out/source
  mkdir -p $source_dir
  cp --parents $files $source_dir
  for patch_file in "${patches[@]}"; do
    echo "xcheck: applying $patch_file"
    patch -d $source_dir -p1 --batch --quiet < "$patch_file" || fail "$patch_file does not apply"
  done
fi

# COMPILE
echo "xcheck: $(iverilog -V 2>&1 | head -n 1)"
(cd $source_dir && iverilog -g2012 -o $out/xcheck.vvp -s xcheck_tb $files) > $out/compile.log 2>&1
if [ $? -ne 0 ]; then
  grep -v 'sorry: constant selects' $out/compile.log | grep -E 'error|sorry' | sort -u | head -n 20
  fail "iverilog could not build the simulation, see $out/compile.log"
fi

# SIMULATE
timeout 240 vvp -n $out/xcheck.vvp > $out/sim.log 2>&1
status=$?
cat $out/sim.log
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -qx "XCHECK PASS" $out/sim.log && ! grep -q "XCHECK FAIL" $out/sim.log || exit 1
