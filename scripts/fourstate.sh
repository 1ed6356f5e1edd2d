#!/usr/bin/env bash
# usage: scripts/fourstate.sh [--expect-unknown OUTPUT] part|top|netlist [plusargs...]
set -u -o pipefail

expected=
if [ "${1:-}" = "--expect-unknown" ]; then
  expected=${2:?output name}
  shift 2
fi
level=${1:?level part, top or netlist}
shift

out=${FOURSTATE_OUT:-build/fourstate}
designs=${FOURSTATE_DESIGNS:-designs}
name=$level${1:+_$(echo "$*" | tr -c 'a-z0-9_\n' '_')}
mkdir -p "$out"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || { echo "fourstate: $tool not found" >&2; exit 2; }
done
for file in tb/fourstate_tb.sv tb/models/fakeram7_256x32.v tb/models/fakeram7_256x34.v tb/models/fakeram_256x64.v \
            "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  [ -f "$file" ] || { echo "fourstate: $file not found" >&2; exit 2; }
done

rtl_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# sources of each level; the kit's cell models give the clock gate and the netlist's cells
case "$level" in
  part)
    bench=fourstate_part_tb
    design=$(rtl_files "$designs/osudm_part.json") || exit 2
    ;;
  top)
    bench=fourstate_top_tb
    design=$(rtl_files "$designs/osudm_top.json") || exit 2
    ;;
  netlist)
    bench=fourstate_part_tb
    odb=${ODB:-build/osudm_part/6_1_final.odb}
    [ -f "$odb" ] || { echo "fourstate: $odb not found" >&2; exit 2; }
    command -v openroad >/dev/null || { echo "fourstate: openroad not found" >&2; exit 2; }
    printf 'read_db %s\nwrite_verilog %s\n' "$odb" "$out/osudm_part_final.v" > "$out/write_netlist.tcl"
    openroad -exit -no_init -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
      || { echo "fourstate: write_verilog failed, see $out/write_netlist.log" >&2; exit 2; }

    # the kit models only the RVT cells, and the L and SL cells have the same functions
    sed -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' \
      "$out/osudm_part_final.v" > "$out/osudm_part_final_rvt.v"
    design="$out/osudm_part_final_rvt.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_OA_RVT_TT_201020.v
      $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/empty.v"
    ;;
  *)
    echo "fourstate: unknown level $level" >&2
    exit 2
    ;;
esac

# compile and run
iverilog -g2012 -o "$out/$name.vvp" -s "$bench" \
  tb/fourstate_tb.sv $design tb/models/*.v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/$name.compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$out/$name.compile.log"
[ $status -eq 0 ] || { echo "fourstate: compile failed, see $out/$name.compile.log" >&2; exit 2; }

timeout 120 vvp -n "$out/$name.vvp" "$@" > "$out/$name.log" 2>&1
status=$?
cat "$out/$name.log"
if [ $status -eq 124 ]; then
  echo "fourstate: $level timed out" >&2
  exit 2
fi

# verdict
passed=0
if [ $status -eq 0 ] && [ "$(grep "^FOURSTATE" "$out/$name.log" | tail -n 1)" = "FOURSTATE PASS" ] \
   && ! grep -q "^FOURSTATE FAIL" "$out/$name.log"; then
  passed=1
fi

if [ -z "$expected" ]; then
  [ $passed -eq 1 ] || { echo "fourstate: $level failed" >&2; exit 1; }
  echo "fourstate: $level passed"
elif [ $passed -eq 0 ] && [ $status -ne 0 ] && grep -q "^FOURSTATE FAIL $expected = .* unknown at" "$out/$name.log"; then
  echo "fourstate: $level $* failed on $expected unknown, as expected"
else
  echo "fourstate: $level $* did not fail on $expected unknown" >&2
  exit 1
fi
